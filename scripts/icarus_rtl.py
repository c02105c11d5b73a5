#!/usr/bin/env python3
"""Copy of the RTL that Icarus Verilog can read."""

# Icarus refuses two constructs of the RTL. It takes a ternary of two enum
# labels for a plain vector and then refuses to assign it to the enum, so
# every enum becomes a vector type with one localparam per label. It cannot
# parse named struct patterns ('{valid: 1'b1, ...}), so they become
# positional, after a check that the names match the struct's members in
# order. Nothing else is changed, and anything unexpected stops the copy.

import argparse
import json
import os
import re
import sys

ENUM = re.compile(r'typedef\s+enum\s+(logic\s*\[[^\]]+\])\s*\{([^}]*)\}\s*(\w+)\s*;')
STRUCT = re.compile(r'typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;', re.S)
MEMBER = re.compile(r'(\w+)\s*;')
LABEL = re.compile(r'(\s*)([A-Za-z_]\w*)\s*:(?!:)(.*)$', re.S)


class Refused(Exception):
    pass


def strip_comments(text):
    return re.sub(r'//[^\n]*', '', text)


def rewrite_enums(text, name):
    count = 0

    def replace(match):
        nonlocal count
        base, labels, type_name = match.groups()
        labels = [label.strip() for label in strip_comments(labels).split(',') if label.strip()]
        if any('=' in label for label in labels):
            raise Refused(f'{name}: enum {type_name} has explicit values')
        count += 1
        values = ' '.join(f'localparam {type_name} {label} = {index};' for index, label in enumerate(labels))
        return f'typedef {base} {type_name}; {values}' + '\n' * match.group(0).count('\n')

    text = ENUM.sub(replace, text)
    if re.search(r'\benum\b', strip_comments(text)):
        raise Refused(f'{name}: an enum of an unexpected form is left')
    return text, count


def split_items(body):
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(body):
        if char in '([{':
            depth += 1
        elif char in ')]}':
            depth -= 1
        elif char == ',' and depth == 0:
            items.append(body[start:index])
            start = index + 1
    items.append(body[start:])
    return items


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    raise Refused('unbalanced braces in an assignment pattern')


def rewrite_patterns(text, name, structs):
    count = 0
    output = []
    position = 0
    while True:
        start = text.find("'{", position)
        if start < 0:
            output.append(text[position:])
            break
        end = closing(text, start + 1)
        output.append(text[position:start])
        inner, inner_count = rewrite_patterns(text[start + 2:end], name, structs)
        items = split_items(inner)
        labelled = [LABEL.match(item) for item in items]
        if all(labelled):
            labels = [match.group(2) for match in labelled]
            if labels not in structs.values():
                raise Refused(f'{name}: pattern with members {", ".join(labels)} matches no struct in order')
            inner = ','.join(match.group(1) + match.group(3) for match in labelled)
            count += 1
        elif any(labelled):
            raise Refused(f'{name}: pattern mixes named and positional members')
        output.append("'{" + inner + '}')
        count += inner_count
        position = end + 1
    return ''.join(output), count


def convert(files, output):
    os.makedirs(output, exist_ok=True)
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()

    structs = {}
    for text in texts.values():
        for body, type_name in STRUCT.findall(text):
            structs[type_name] = MEMBER.findall(strip_comments(body))

    written = []
    enums = 0
    patterns = 0
    for path, text in texts.items():
        name = os.path.basename(path)
        text, enum_count = rewrite_enums(text, name)
        text, pattern_count = rewrite_patterns(text, name, structs)
        enums += enum_count
        patterns += pattern_count
        target = os.path.join(output, name)
        with open(target, 'w') as handle:
            handle.write(text)
        written.append(target)
    return written, enums, patterns


def design_files(design, rtl):
    with open(design) as handle:
        files = json.load(handle)['files']
    if rtl:
        files = [os.path.join(rtl, os.path.basename(path)) for path in files]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Refused(f'{len(missing)} RTL files missing, {", ".join(missing[:3])}')
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--rtl', help='folder that replaces the one design.json names')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    try:
        written, enums, patterns = convert(design_files(args.design, args.rtl), args.output)
    except Refused as problem:
        print(f'icarus_rtl: FAIL, {problem}')
        sys.exit(1)
    print(f'icarus_rtl: {len(written)} files to {args.output}, {enums} enums and {patterns} struct patterns rewritten')


if __name__ == '__main__':
    main()
