Runs
====

Every run of the flow that reached a stage worth judging, in order. Slacks are the worst over
the corners that the stage times, in ps, and a positive WNS column gives the worst setup slack.
Area is the standard cells, taps included from placement on, plus the 23,900 um2 of macros.
Each run has its own record in this folder.

``runs/signoff.csv`` holds the figures that sign-off's record check compares against. The
rows of ``lupus_eft`` come from signoff-record-15 (release 1.5). The rows of
``lupus_eft-eco`` come from signoff-record-14 (release 1.4, the SPAWN_OFF change) and serve
that configuration at commit 27f6ab3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - synth-first
     - 4276660
     - synthesis (N_TRACKS 12)
     - +3 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - 35,047
   * - place-first
     - 9459676
     - detailed placement
     - +110.8
     - 0
     - not judged
     - 0
     - not run
     - 37,588
   * - route-first
     - uncommitted
     - detailed route
     - +73.5 (sign-off +87.2)
     - 0
     - +7.8 (sign-off +7.9)
     - 1
     - 8
     - 39,116
   * - route-second
     - uncommitted
     - detailed route
     - +76.4
     - 0
     - +6.6
     - 1
     - 2
     - not taken
   * - route-third
     - uncommitted
     - final database and GDS
     - +55.0
     - 0
     - +9.7
     - 3
     - 0
     - 38,452
   * - signoff-first
     - uncommitted
     - whole sign-off of route-third
     - +69.3
     - 0
     - +6.5
     - not measured
     - 0
     - 38,247
   * - place-base
     - d49ad0c
     - detailed placement (four threads, same as eight)
     - +95.6
     - 0
     - not judged
     - 0
     - not run
     - 37,631
   * - place-channels
     - 80de537
     - detailed placement, 24 um channels
     - +108.3
     - 0
     - not judged
     - 0
     - not run
     - 37,588
   * - route-fill
     - d3a9033 (route-third's floorplan)
     - final database, decap fill
     - +54.6
     - 0
     - +9.7
     - 17
     - 0
     - 38,452
   * - route-channels
     - d3a9033
     - final database and GDS
     - +86.6 (sign-off +100.4)
     - 0
     - +8.6 (sign-off +5.4)
     - 8
     - 0
     - 38,472
   * - cts-reorder-6
     - 84ccb4b (route-third's floorplan)
     - final database
     - +77.5
     - 0
     - +7.9
     - not taken
     - 0
     - 38,005
   * - route-merged-8
     - abc5bf1
     - final database
     - +81.6
     - 0
     - +9.5
     - not kept
     - 0
     - 38,173
   * - route-merged-m1
     - abc5bf1 with hold margin -1 at routing
     - final database
     - +81.1
     - 0
     - +5.1 (sign-off -3.7)
     - 4
     - 0
     - 37,869
   * - route-extract
     - c744284 (also 85b38b3)
     - final database, GDS and whole sign-off (signoff-record)
     - +81.0 (sign-off +88.4)
     - 0
     - +9.5 on the router's extraction (sign-off +4.6)
     - 4
     - 0
     - 38,219
   * - route-lead70
     - 1c2c624
     - final database, GDS and whole sign-off (signoff-release)
     - +72.1 (sign-off +84.0)
     - 0
     - +9.7 on the router's extraction (sign-off +6.6)
     - 19
     - 0
     - 38,298
   * - route-merged-4
     - abc5bf1 with hold margin 4 at routing
     - final database
     - +81.4
     - 0
     - +8.2
     - 8
     - 0
     - 38,105
   * - route-merged-2
     - abc5bf1 with hold margin 2 at routing
     - final database
     - +81.0
     - 0
     - +5.2
     - 5
     - 0
     - 38,088
   * - route-lead80
     - 85b38b3 with an SRAM lead of 80 ps (not kept)
     - clock tree: 5,286 hold cells, all read data at SS
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not taken
   * - route-lead72
     - 85b38b3 with an SRAM lead of 72 ps (not kept)
     - final database; ECO read -3.72 ps and added 3,771 cells
     - +79.5
     - 0
     - +10.0 on the router's extraction
     - not kept
     - 0
     - 38,337
   * - release-first
     - 139774d (SRAM lead 70 ps)
     - final database and a release run, stopped after electrical failed (ring_rst_n without a port buffer)
     - +71.7
     - 0
     - +8.1 on the router's extraction
     - not kept
     - 0
     - not taken
   * - cts-tap-climb
     - 531989e with SRAM taps moved up the tree (not kept)
     - clock tree: 17,877 hold cells
     - +4.4 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - not taken
   * - cts-before-tree
     - 531989e with the branches built before the tree builder (not kept)
     - clock tree: 9,270 hold cells, 7,457 at SRAM inputs
     - +68.6 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - not taken
   * - cts-parent-net
     - 531989e with the SRAMs on the trunk net above their leaves (not kept)
     - clock tree: 8,591 hold cells
     - -95.2 (estimate)
     - -2,279.1
     - not judged
     - not run
     - not run
     - not taken
   * - route-branch-t
     - 6075a7f with a branch buffer for the template SRAM too (not kept)
     - clock tree: 1,797 hold cells, 1,252 on the patch registers
     - +52.9 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - not taken
   * - route-branch-a
     - 6075a7f
     - final database, GDS and sign-off timing (``--only slack,electrical,clocks``)
     - +51.6 (sign-off +69.5)
     - 0
     - +7.3 on the router's extraction (sign-off -12.4)
     - not kept
     - 0
     - 37,865
   * - route-branch-b
     - 6075a7f with the template's tap beside its leaf buffer
     - final database and GDS
     - +71.9
     - 0
     - +8.8 on the router's extraction
     - 1
     - 0
     - 37,874
   * - route-branch-c
     - route-branch-b without hold repair on global routes (not kept)
     - final database and GDS
     - +71.7
     - 0
     - +10.4 on the router's extraction
     - 1
     - 0
     - 37,892
   * - route-branch-d
     - route-branch-b with scan port registers kept on the tree
     - final database and GDS
     - +58.3
     - 0
     - +9.4 on the router's extraction
     - 3
     - 0
     - 37,871
   * - route-branch-e
     - route-branch-d with the ECO reading its constraints on the extraction
     - final database and GDS; ECO read -8.45 ps and added 429 cells
     - +58.3
     - 0
     - +10.0 on the router's extraction
     - not kept
     - 0
     - 37,903
   * - route-branch-f
     - 7e85d7d
     - final database, GDS and sign-off timing (``--only slack,electrical,clocks``)
     - +66.9 (sign-off slack passed)
     - 0
     - +9.5 on the router's extraction (sign-off slack passed)
     - 1
     - 0
     - 37,873
   * - route-branch-g
     - 7e85d7d with the matched chains on BUFx12
     - final database and GDS
     - +50.9
     - 0
     - +3.4 on the router's extraction
     - 2
     - 0
     - 37,844
   * - route-branch-h
     - route-branch-g without the branch buffer (not kept)
     - clock tree: 2,250 hold cells, 971 at SRAM inputs; stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not taken
   * - route-branch-i
     - 91b46ba
     - final database and GDS
     - +67.1
     - 0
     - +4.2 on the router's extraction
     - 1
     - 0
     - 37,850
   * - route-branch-i2
     - 426df9e with a global-route reserve of 12% on M3 to M7 (not kept)
     - final database
     - +75.2
     - 0
     - +2.4 on the router's extraction
     - 18
     - 0
     - 37,848
   * - release-try-11
     - c885416 (layout route-branch-i)
     - whole sign-off with ``--release`` and ``--record`` together, refused at once
     - not run
     - not run
     - not run
     - 1
     - 0
     - not taken
   * - signoff-record-11
     - c885416 (layout route-branch-i)
     - whole sign-off with ``--record`` and the own checks
     - +80.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 1
     - 0
     - 37,645 (sign-off)
   * - signoff-release-11
     - 426df9e (layout route-branch-i, built from an empty build)
     - whole sign-off with ``--release`` and the own checks
     - +80.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 1
     - 0
     - 37,645 (sign-off)

   * - eco-held
     - 480a66c (ECO on layout route-branch-i, built from an empty build)
     - ECO stages to final and GDS (HELD change)
     - +67.1 (flow)
     - 0
     - +4.2 (flow)
     - not read
     - 0 (router markers)
     - 37,853 (flow, taps included)
   * - signoff-record-eco
     - 480a66c (layout eco-held)
     - whole sign-off of lupus_eft-eco with ``--record``, by ``signoff run``
     - +80.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - not read
     - 0
     - 37,648 (sign-off)
   * - signoff-release-eco-try
     - 998a6dd (layout eco-held)
     - whole sign-off of lupus_eft-eco with ``--release``, killed by the out-of-memory
       killer after 7 minutes
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not reached
   * - signoff-release-11-try
     - 998a6dd (layout route-branch-i, from the eco-held build)
     - whole sign-off of lupus_eft with ``--release``: SIGNOFF FAIL, drc and lvs in error
       for want of the 1.1 GDS
     - +80.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - not read
     - error (no GDS)
     - 37,645 (sign-off)
   * - signoff-record-12
     - d85f5ec (layouts route-branch-i and eco-held, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone: SIGNOFF PASS for lupus_eft
       (28 passed) and lupus_eft-eco (30 passed), own checks 9 of 9 on each database; the
       figures written equal the committed record, so ``runs/signoff.csv`` did not change
     - +80.2 (sign-off, both)
     - 0
     - +5.3 (sign-off, both)
     - not read
     - 0
     - 37,645 and 37,648 (sign-off)
   * - signoff-release-12
     - bd936f2 (layouts route-branch-i and eco-held, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone: SIGNOFF PASS for
       lupus_eft (29 passed) and lupus_eft-eco (31 passed), record check 16 of 16 for
       each, own checks 9 of 9 on each database; release 1.2
     - +80.2 (sign-off, both)
     - 0
     - +5.3 (sign-off, both)
     - not read
     - 0
     - 37,645 and 37,648 (sign-off)
   * - place-spares-a
     - 56bee80 (release 1.3: patched RTL, fixed outline, spare cells)
     - final database and GDS; the template SRAM's tap at its gate's leaf buffer
     - +51.5 (flow)
     - 0
     - +5.5 (flow)
     - not read
     - 0 (router markers)
     - 38,297 (flow)
   * - tree-nospares
     - 56bee80 without the spare stage (uncommitted)
     - clock tree, as a control
     - not kept
     - not kept
     - not kept
     - not read
     - not run
     - 37,732 (flow, at placement)
   * - route-spares-b
     - 9eeb53e
     - final database and GDS; the template SRAM's tap at its gate
     - +60.2 (flow)
     - 0
     - +5.7 (flow)
     - not read
     - 0 (router markers)
     - 38,251 (flow)
   * - signoff-spares-b
     - b25b92c (layout route-spares-b)
     - ``make signoff``: SIGNOFF FAIL, electrical (three ``scan_en`` slews) and record
       (the rows of 1.1); own checks 10 of 10
     - +72.3 (sign-off)
     - 0
     - +4.8 (sign-off)
     - not read
     - 0
     - 38,046 (sign-off)
   * - route-scan-en-c
     - 0913e06 (built uncommitted from route-spares-b's placement)
     - final database; ``signoff run --only electrical,slack`` passed
     - +79.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - not read
     - 0 (router markers)
     - 38,346 (flow)
   * - route-nospares-c
     - 0913e06 without the spare stage (uncommitted)
     - final database, as a control
     - +64.2 (flow)
     - 0
     - +7.2 (flow)
     - not read
     - not read
     - 38,072 (flow)
   * - signoff-record-13-try
     - 0913e06
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, stopped after about 30
       minutes because the pins had moved
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not reached
   * - place-pins-d
     - 3d817ab
     - global placement; the spare cover stopped (8 registers beyond every allowed centre)
     - not reached
     - not reached
     - not reached
     - not read
     - not reached
     - not reached
   * - route-pins-d
     - 5ce8871 (signal pins of release 1.2)
     - final database and GDS
     - +61.4 (flow)
     - 0
     - +2.0 (flow)
     - not read
     - 0 (router markers)
     - 38,172 (flow)
   * - route-nospares-d
     - 5ce8871 without the spare stage (uncommitted)
     - final database, as a control
     - +70.1 (flow)
     - 0
     - +3.8 (flow)
     - not read
     - 0 (router markers)
     - 38,052 (flow)
   * - signoff-record-13
     - 5ce8871 (layout route-pins-d, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone: SIGNOFF PASS (29 passed),
       own checks 10 of 10; wrote the rows of ``lupus_eft`` in ``runs/signoff.csv``
     - +81.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not read
     - 0
     - 37,967 (sign-off)
   * - signoff-release-13
     - 797f58f (layout route-pins-d, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone: SIGNOFF PASS (30
       passed), record check 16 of 16, own checks 10 of 10; release 1.3
     - +81.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not read
     - 0
     - 37,967 (sign-off)
   * - eco-spawn-a
     - 14b548a (built just before that commit, on 1.3's final database)
     - SPAWN_OFF in metal alone: change, route and final database (``runs/spawn-off.rst``)
     - +61.4 (flow)
     - 0
     - +2.0 (flow)
     - not read
     - 0 (router markers)
     - 38,172 (flow)
   * - signoff-eco-a
     - 14b548a (layout eco-spawn-a)
     - ``lupus_eft-eco`` on the logic and timing groups: FAIL crossings, the load copy's
       spare unlisted
     - +81.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - not read
     - not run
     - not read
   * - signoff-eco-b
     - 14b548a (layout eco-spawn-a)
     - crossing, frozen and goals added: crossings, frozen, routing, placement, grid and
       lvs PASS, cells added, removed, moved and resized 0
     - not run
     - not run
     - not run
     - not read
     - 0
     - 37,967 (sign-off)
   * - eco-spawn-b
     - 433829c
     - the ECO's chain list numbered from 0; final DEF byte-identical to eco-spawn-a
     - +61.4 (flow)
     - 0
     - +2.0 (flow)
     - not read
     - 0 (router markers)
     - 38,172 (flow)
   * - drc-seed-1 to drc-seed-7
     - layout of eco-spawn-a and -b
     - ``--only drc --seed N`` on ``lupus_eft-eco``: PASS each, 152 windows each
       (drc-seed-6 first stopped on a full disk and ran again)
     - not run
     - not run
     - not run
     - not read
     - 0
     - not read
   * - checks-eco-b
     - 433829c (layout eco-spawn-b)
     - ``make checks-eco``: 10 of 10
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - signoff-record-14
     - 433829c (layouts of 1.3 and eco-spawn-b, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone: ``lupus_eft`` SIGNOFF PASS
       (29 passed); ``lupus_eft-eco`` 29 passed, faults failed on a full disk (3 of 3 in
       signoff-record-14-faults on the same build); own checks 10 of 10 on both; wrote the
       rows of ``lupus_eft-eco``
     - +81.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - not read
     - 0
     - 37,967 (sign-off)
   * - signoff-release-14
     - 8220f5a (the same layouts, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone: SIGNOFF PASS for ``lupus_eft`` (30 passed) and ``lupus_eft-eco`` (31 passed,
       record 16 of 16 each), own checks 10 of 10 on both databases; release 1.4
     - +81.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - not read
     - 0
     - 37,967 (sign-off)
   * - mutants-NAME-1 to -4
     - 909ed49 (the bench of release 1.4)
     - ``--only mutants --seed N`` on both configurations: seed 1 failed the bar (23 of 30
       caught), seeds 2 to 4 passed; 8, 8 and 5 survivors (``runs/bench-cases.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - drc-seed-8 to -14
     - 8220f5a (the build of signoff-release-14)
     - ``--only drc --seed N`` on ``lupus_eft-eco``: 8, 9, 10, 12 and 14 PASS; 11 and 13
       stopped after their clips; the last two windows of the change checked by 12 and 14
     - not run
     - not run
     - not run
     - not read
     - 0
     - not read
   * - final-mutants-NAME-1 to -4
     - 2f40ff3 (the bench with the new cases)
     - ``--only mutants --seed N`` on both configurations: all pass; survivors 6, 2, 1
       and 2, of which seed 1's 30 needed one more case and 21 is equivalent
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff-bench-14a
     - 2f40ff3 (the same layouts, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, stopped by hand after
       ``lupus_eft``'s gatesim (24 of 24) and 23 other checks had passed, since the draw
       of seed 1 called for one more case
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - final2-mutants-NAME-1
     - 27f6ab3
     - ``--only mutants --seed 1`` on both configurations: pass; survivors 0, 21, 96, 104
       and 107, all equivalent
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - signoff-bench-14
     - 27f6ab3 (the same layouts, built from an empty build)
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone: ``lupus_eft-eco`` SIGNOFF
       PASS (31 passed, record 16 of 16), own checks 10 of 10 on both databases;
       ``lupus_eft`` stopped by the out-of-memory killer, and run again on the same build:
       SIGNOFF PASS (30 passed, record 16 of 16) (``runs/bench-cases.rst``)
     - +81.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - not read
     - 0
     - 37,967 (sign-off)
   * - signoff-bench-a
     - 63d0118
     - ``signoff run --only design,bench`` on the repaired RTL: bench 15 of 16, the resets
       run's ring reset expectation (``runs/config-ring.rst``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route-ring-a
     - 63d0118 (the RTL of release 1.5)
     - final database and GDS, from an empty build
     - +66.6 (flow)
     - 0
     - +4.7 (flow)
     - 2.37% of gcells above 100%
     - 0 (router markers)
     - 37,989 (flow)
   * - signoff-layout-a
     - the build of route-ring-a
     - ``signoff run --only`` the layout, timing and logic groups: clocks failed, slew
       79.9 ps at TT on one pin; stopped before drc
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
   * - route-ring-b
     - dac3b7c (a second matched chain for far ungated registers)
     - final database and GDS, from the tree stage
     - +73.8 (flow)
     - 0
     - +4.5 (flow)
     - 2.22% of gcells above 100%
     - 0 (router markers)
     - 37,997 (flow)
   * - signoff-layout-b
     - dac3b7c
     - ``signoff run --only`` the same groups: 20 passed; own checks 10 of 10
     - +81.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - not read
     - 0
     - 37,792 (sign-off)
   * - signoff-record-15a
     - 4134a15 (the build of route-ring-b)
     - ``make signoff SIGNOFF_FLAGS=--record``: every group that ended passed; stopped by
       the out-of-memory killer in the faults group (``runs/config-ring.rst``)
     - +81.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - not read
     - 0
     - 37,792 (sign-off)
   * - signoff-record-15
     - 036860b (the build of route-ring-b)
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS (29 passed), faults 18 of 18, own checks 10 of 10, 92 minutes; wrote the rows of
       ``lupus_eft`` in ``runs/signoff.csv``
     - +81.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - not read
     - 0
     - 37,792 (sign-off)
   * - signoff-release-15
     - 784e1ed (a clean clone, ``build/`` empty)
     - ``make signoff SIGNOFF_FLAGS=--release``: every stage built again from synthesis, final
       DEF SHA-256 equal to route-ring-b's; SIGNOFF PASS (30 passed), record 16 of 16,
       faults 26 of 26, own checks 10 of 10, 101 minutes; release 1.5
     - +81.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - not read
     - 0
     - 37,792 (sign-off)
