Releases
========

A release is one commit that a ``make signoff`` run built from a fresh clone into an empty build folder on eight threads, with ``make views`` and ``make view-check`` run on the same build. No release is signed off yet, because no run has given SIGNOFF PASS. Releases 1.0 and 1.1 judge one configuration, ``signoff/nlc.toml``. Releases 1.2 and 1.3 also make ECO 1 on release 1.0's routed database and judge it with ``signoff/nlc_eco1.toml``, and their hand-off views come from ECO 1's database. Release 1.4 builds layout 2, the whole flow on the frozen RTL with the patches of ECO 1, ECO 2 and ECO 3, and judges it with ``signoff/nlc_layout2.toml``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - ``make signoff``
     - verdict
     - record
   * - 1.0
     - ``ddd5724``
     - 5
     - 134 minutes
     - SIGNOFF FAIL on the record check only, then SIGNOFF OPEN after ``signoff run --record`` on the same build (27 passed, mutants open)
     - Release 1.0
   * - 1.1
     - ``845ca18``
     - 6
     - 143.5 minutes
     - SIGNOFF OPEN, 28 passed, mutants open
     - Release 1.1
   * - 1.2
     - ``0a21f28``
     - 7
     - 241.6 minutes
     - release 1.0's database SIGNOFF OPEN (28 passed, mutants open), ECO 1's SIGNOFF FAIL (26 passed, routing, LVS and record failed, mutants open)
     - Release 1.2
   * - 1.3
     - ``d82a56d``
     - 8
     - 198.3 minutes
     - release 1.0's database SIGNOFF OPEN (28 passed), ECO 1's SIGNOFF OPEN (29 passed), mutants open in both
     - Release 1.3
   * - 1.4
     - ``74548aa``
     - 14
     - 102.3 minutes
     - SIGNOFF OPEN, 28 passed, mutants open; own checks pass
     - Layout 2: the whole flow on the patched RTL (Run 14)

Each record gives the run's verdict lines, its figures at SS, TT and FF, the view check and what stayed open. The runs that led to release 1.0 are recorded in First whole sign-off (run 3, commit ``f778034``) and in Closure after the first sign-off (runs 4 and 5).

Layout 2 was the hand-off database from commit ``78c85ab`` on before it was a release: runs 11 and 12 built it on the build folder of runs 9 and 10, run 12 began at the clock tree, and run 13 judged it with ``make signoff`` from a fresh clone of ``971b1f9`` without rebuilding. Release 1.4 is the first build of layout 2 from a fresh clone into an empty build folder (Layout 2: the whole flow on the patched RTL).

What each release adds
----------------------

Release 1.0 is the first complete hand-off. Every sign-off check passes in run 5 except the mutant score (25 of 30, bar 85%), the own checks pass on its final database, and the views and the integration notes come from it. Its Liberty models fail the view check on hold at ``cfg_in_tready`` and ``cfg_out_tvalid`` by up to 201 ps.

Release 1.1 changes no stage of the flow, and run 6 repeats run 5's layout and figures. It adds the mutant survivors' proofs with more time, SRAM power by access rate, the scan order of every chain (``make scan-order``) and the ``core_clk`` insertion target of 355 ps at SS that ``make clock-report`` checks.

Release 1.2 adds ECO 1, which drives ``cfg_in_tready`` and ``cfg_out_tvalid`` from one flop each (ECO 1: registered configuration handshake). Its ECO script left four router markers on M2, so routing and LVS failed on ECO 1's database. The views from that database agree with the flat block on hold at every port within 45 ps.

Release 1.3 builds the ECO script of commit ``9623c96``, which keeps each checker pass's obstructions for the later passes and routes both nets of a short again. ECO 1's database is clean in routing, DRC and LVS, and its configuration passes every check but the mutant score (24 of 30).

Release 1.4 is layout 2. It adds ECO 2's SRAM clock gates and ECO 3's mend for a request behind a deferred ``SWAP_NOW`` to release 1.3, laid out by the whole flow from synthesis instead of by ECO scripts, and a buffer distance for the tree builder that brings the ``core_clk`` tree back within the plan's bounds (322.6 ps mean insertion and 80.4 ps skew at SS). Its configuration passes every check but the mutant score (24 of 30), the project's own checks pass, and its views pass the view check at SS, TT and FF.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures that sign-off's record check compares later runs with. Release 1.0's configuration keeps those of run 5's ``signoff run --record``. ECO 1's configuration has those of its first ``signoff run --record``, on the development build of the script of commit ``9623c96`` (ECO 1: registered configuration handshake, Sign-off of the routed database). Run 8's ECO 1 database has the same final DEF as that build apart from the header, and its record check passed against them. Layout 2's configuration has those of ``signoff run signoff/nlc_layout2.toml --record`` on run 14's build, after ``make signoff`` had passed the record check against the figures that run 12 recorded; that recording run gave SIGNOFF OPEN with 27 checks passed and the mutant score open, the same figures, in 17.5 minutes.
