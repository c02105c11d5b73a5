#!/usr/bin/env python3
"""design.json of a patched copy of the sources, with its paths under that copy."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip('/')
    if prefix.startswith('/'):
        sys.exit(f'eco_design: {prefix} must be relative to the project root')

    def moved(path):
        if path.split('/')[0] in ('rtl', 'tb'):
            return f'{prefix}/{path}'
        return path

    design['files'] = [moved(path) for path in design['files']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    with open(args.output, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print(f'eco_design: {len(design["files"])} RTL files and {len(bench["files"])} bench files under {prefix}')


if __name__ == '__main__':
    main()
