Lupus-EFT releases
==================

Every release of Lupus-EFT is a commit that a release run signed off. The release run is
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of that commit, from release 1.1 on
a clean one with ``build/`` empty, so every stage runs again from synthesis on. Its record
check compares the main figures with ``runs/signoff.csv``, which a record run
(``SIGNOFF_FLAGS=--record``) wrote at an earlier commit of the same design and flow. The
release commits of 1.1, 1.3 and 1.4 hold the record run's ``runs/signoff.csv`` and nothing
else. Release 1.5's commit 784e1ed follows the record run's commit 036860b with that file,
the documents of the release and a guard in the Makefile's views target (commit 15988db),
which the release run ran. Each run has its record in ``runs/``.

Commits
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Database and layout
     - Build
     - Release run, record run (commit)
     - Built again since
   * - 1.0
     - 1c2c624
     - ``lupus_eft``, route-lead70
     - ``make gds``
     - signoff-release, signoff-record (c744284)
     - no
   * - 1.1
     - 426df9e
     - ``lupus_eft``, route-branch-i
     - ``make gds``
     - signoff-release-11, signoff-record-11 (c885416)
     - as the first half of signoff-release-12 (commit bd936f2), with the figures of
       signoff-release-11
   * - 1.2
     - bd936f2
     - ``lupus_eft-eco``, eco-held on route-branch-i
     - ``make eco``
     - signoff-release-12, signoff-record-12 (d85f5ec)
     - no. The final DEF of signoff-release-12's build gave the pin places that 1.3 keeps.
   * - 1.3
     - 797f58f
     - ``lupus_eft``, route-pins-d
     - ``make gds``
     - signoff-release-13, signoff-record-13 (5ce8871)
     - yes, from clean checkouts of 797f58f and of main at 48644e4, and as the base of
       signoff-record-14 and signoff-release-14, with final DEF SHA-256
       ``5d36d014...0c408d`` each time
   * - 1.4
     - 8220f5a
     - ``lupus_eft-eco``, eco-spawn-b on route-pins-d
     - ``make eco``
     - signoff-release-14, signoff-record-14 (433829c)
     - no. Commit 27f6ab3 builds the same layouts (final DEF SHA-256
       ``5d36d014...0c408d`` and ``9cdf09bb...b2c38c``) with the testbench's new cases,
       signed off by signoff-bench-14 (``runs/bench-cases.rst``)
   * - 1.5
     - 784e1ed
     - ``lupus_eft``, route-ring-b
     - ``make gds``
     - signoff-release-15, signoff-record-15 (036860b)
     - as signoff-release-15 itself, from a clean checkout with ``build/`` empty, with final
       DEF SHA-256 ``80fbf617...29b0d4``, that of route-ring-b; current release

Releases 1.2 and 1.4 are ECO'd databases, which ``make eco`` built in ``build/eco`` after
the database that they start from. Main builds release 1.5 with ``make gds``. Release 1.3
and 1.4 are built at commit 27f6ab3, with ``make gds`` and ``make eco``.
The release run of 1.0 took the layout stages up to placement from the build of
signoff-record, whose inputs they share, and built the rest.

Figures at sign-off
-------------------

Each column gives the figures of the release run and of the own checks beside it. For 1.5
the record run signoff-record-15 measured the same figures, faults aside. Releases
1.2 and 1.4 are ECO'd databases (``lupus_eft-eco``), and the same runs gave ``lupus_eft``
the figures of 1.1 and 1.3 again, record check 16 of 16. Slacks are in ps, power in mW at
TT on the workload.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
   * - Release run
     - signoff-release
     - signoff-release-11
     - signoff-release-12
     - signoff-release-13
     - signoff-release-14
     - signoff-release-15
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed (``lupus_eft`` 29)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (``lupus_eft`` 30)
     - SIGNOFF PASS, 30 passed
   * - Function
     - bench 16 of 16
     - bench 16 of 16
     - HELD as an ECO, patched bench 16 of 16, faults 3 of 3
     - HELD in ``rtl/``, bench 16 of 16, faults 3 of 3
     - HELD and SPAWN_OFF, patched bench 16 of 16, faults 3 of 3
     - HELD and SPAWN_OFF in ``rtl/``, ring repairs, bench 16 of 16, faults 26 of 26
   * - Setup at SS, func and shift
     - +84.0, +802.5
     - +80.2, +801.9
     - +80.2, +801.8
     - +81.7, +782.9
     - +81.7, +782.6
     - +81.2, +778.7
   * - Hold at FF
     - +6.6
     - +5.3
     - +5.3
     - +5.4
     - +5.6
     - +3.7
   * - Port skew at SS, clock slew at TT (ps)
     - 19.3, 23.4
     - 26.9, 46.7
     - 26.5, 47.1
     - 28.5, 55.8
     - 28.4, 55.8
     - 30.3, 27.5
   * - Static IR drop, VDD and VSS
     - 0.79%, 0.82%
     - 1.05%, 1.03%
     - 1.05%, 1.02%
     - 0.67%, 0.68%
     - 0.67%, 0.68%
     - 0.69%, 0.70%
   * - DRC, router markers, LVS, slices at their sites, rate
     - pass, 0, pass, 7,480 at 0 um, 200.09 Mev/s
     - the same
     - the same
     - the same
     - the same
     - the same
   * - Cells synthesized, placed
     - 81,529 and 99,591
     - 81,529 and 93,803
     - 84,088 and 93,822
     - 84,088 and 97,937 with 720 spares
     - 80,583 and 97,937 with 720 spares, 17 of them used
     - 82,190 and 95,500 with 735 spares, none used
   * - Standard cell area at sign-off (um2)
     - 14,193
     - 13,745
     - 13,748
     - 14,067
     - 14,067
     - 13,892
   * - Hold cells in the final database
     - 6,351
     - 515 (input ports 347, register to register 96, scan 72, SRAM inputs and read
       data 0)
     - 515 (those of 1.1)
     - 1,048 (input ports 368, register to register 578, scan 99, SRAM inputs 3)
     - 1,048 (those of 1.3)
     - 629 (input ports 378, register to register 182, scan 69, SRAM inputs 0)
   * - Starting utilization
     - 53.06%
     - 53.06%
     - 53.06% (1.1's floorplan)
     - 53.29%, 53.42% with the spares
     - 53.29% (1.3's floorplan)
     - 53.08%, 53.22% with the spares
   * - SLVT share of placed cells
     - 1.66%
     - 2.93%
     - 2.93%
     - 2.37%
     - 2.37%
     - 2.80%
   * - SRAM clock
     - lead over the registers' mean at least 52.4 ps at FF (limit 45), SRAM input hold
       +6.6 ps
     - 46.5 to 70.0 ps at FF, 79.0 to 119.0 ps at SS, SRAM input hold +22.5 ps
     - as 1.1
     - 64.1 to 73.5 ps at FF, 107.9 to 119.4 ps at SS, SRAM input hold +29.0 ps
     - as 1.3
     - 57.3 to 76.3 ps at FF, 95.2 to 120.2 ps at SS, SRAM input hold +22.1 ps
   * - Spare cells
     - none
     - none
     - none
     - 720 in 48 clusters, 0.74% of the cells, every register within 33.26 um of one of
       each master
     - 17 used in 5 clusters, every register within 37.42 um of an unused one of each
       master
     - 735 in 49 clusters, 0.77% of the cells, every register within 34.18 um of one of each
       master
   * - Scan chains
     - 9, 15,392 flops
     - 9, 15,392 flops
     - 9, 15,396 flops
     - 9, 15,492 flops with the spares, 1,905 in each ``clk`` chain and 252 in chain 8
       (``ring_clk``)
     - as 1.3, but 1,903 in chain 0 and 254 in chain 8
     - 9, 15,498 flops with the spares, 1,906 in chains 0, 2 and 5, 1,905 in the other
       ``clk`` chains and 255 in chain 8
   * - Base layers against the release before
     - new layout
     - new layout
     - 1.1's, 19 cells added and 30 fillers taken out, 0 moved or removed
     - new layout, with the outline and pins of 1.2
     - 1.3's, 0 cells added, removed, moved or resized, and only M2 to M7 and V1 to V6
       changed
     - new layout, with the outline and pins of 1.2
   * - Nets routed again
     - not applicable
     - not applicable
     - 50 (the 49 that the change touched and one more)
     - not applicable
     - 43 (the 42 that the change touched and one neighbour)
     - not applicable
   * - Power, total
     - 96.83
     - 96.82
     - 96.77
     - 97.38
     - 97.38
     - 97.34
   * - Clock tree, registers, combinational, hold cells
     - 6.26, 9.10, 4.86, 0.15
     - 6.38, 9.09, 4.89, 0.01
     - 6.37, 9.07, 4.87, 0.01
     - 6.65, 9.09, 5.04, 0.04
     - 6.65, 9.09, 5.04, 0.04
     - 6.71, 9.08, 4.96, 0.03
   * - SRAMs, spares, the change's cells
     - 76.46, none, none
     - 76.45, none, none
     - 76.45, none, 0.00 (19 cells)
     - 76.45, 0.12, none
     - 76.45, 0.12 (703 unused), 0.00 (17 cells)
     - 76.45, 0.12 (735 unused), none
   * - Compare points that the ``rtl`` check left to random runs
     - not recorded
     - 269 of 48,682
     - 272 of 48,694
     - 273 of 48,753
     - 276 of 48,760
     - 464 of 48,768
   * - Own checks
     - 8 of 8
     - 9 of 9
     - 9 of 9 on each database
     - 10 of 10 (the spare check added)
     - 10 of 10 on each database
     - 10 of 10

The ``rtl`` check leaves a different number of points to random runs in runs of the same
layout. For release 1.2's database it was 435 in signoff-record-12. For release 1.3's it
was 273 in signoff-record-13, signoff-release-13, signoff-record-14 and signoff-release-14,
and 485 in a clean rebuild of main at 48644e4 before release 1.4. For release 1.4's it was
276 in signoff-eco-a, signoff-record-14 and signoff-release-14. Every such point rests on
64 random runs of 20,000 cycles with no difference.

Changes
-------

Release 1.0
~~~~~~~~~~~

The first signed-off layout. The SRAMs were clocked from a branch of their own off the
clock port, with a lead over the registers' mean aimed at 70 ps, and the route stage puts a
buffer after every data input whose net reaches anything but a buffer. Hold repair left
6,351 cells against an aim of 1,000, nearly all on the SRAMs' read data and inputs.

Release 1.1
~~~~~~~~~~~

Each SRAM is clocked from the register tree, one tap above the registers that it talks
to, so the derates act only on the clock path below the tap, and the SRAMs lead their own
registers by a built offset inside the window that "Lupus-EFT plan" derives. The hold cells
fell from 6,351 to 515. Power fell by only 0.01 mW, because the hold cells of 1.0 drew
0.15 mW and the larger clock tree of 1.1, with a tap and a branch buffer for each bank,
takes most of it back. The power target of 1.1 is met by that margin alone. The views
hand over the sign-off extraction as their SPEF and give ``rst_n`` an arc in the Liberty
views. The ``scan_en`` tree is timed on the routed layout, and the own checks stop when
``make signoff`` is stopped.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the HELD flag ("Lupus-EFT interface", STAT_FLAGS) as an ECO on the final
database of release 1.1. The RTL, testbench and scripts of 1.1 stayed as they were, and
``eco/`` held the patches that make applied to a copy, with a file that named each added
cell with its place and connections. The change took 19 cells (15 of logic and 4 scan
flops), and no path failed after it, so none was repaired. ``make signoff`` signed off both
configurations one after the other, with the own checks on both databases, and from this
release refuses to start while another ``make signoff`` holds the build.

Synthesis of the patched RTL gave 84,088 cells against 81,529 for release 1.1, 2,559 more
for a change of 19 cells and 161 um2 more area. The mapper chose AO21, OA21 and OAI21
across the design where it had taken AO332 and OAI22, with about 1,990 more AO21 and 1,290
more OA21. The starting utilization stays inside its check, so we did not pursue it.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new base layout of release 1.2's function. HELD is in ``rtl/`` and the
testbench in ``tb/``, rolled in from the patches of 1.2 at commits 50f6fa8 and 2e1a30c, and
the layout is built again with 720 spare cells for changes in metal alone ("Lupus-EFT
plan", Spare cells). Ten instances of the macro stand in the chip, so the outline and every
signal pin keep the places and shapes of release 1.2, and the pin, outline and strap tables
from the views of 1.3 equal those of 1.2. The ECO configuration of 1.2 left main, and the
three HELD faults run in ``lupus_eft`` and in CI. The commits after 797f58f, up to 48644e4,
changed documents and the placement map's drawing, not the design, the constraints or a
layout stage.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds ``CONTROL.SPAWN_OFF`` ("Lupus-EFT interface", Configuration ring) as the
first change in metal alone on the spare cells of 1.3. Its base layers are those of 1.3,
cell for cell and site for site. The change is a patch of the RTL, the testbench and the
constraints in ``eco/`` that make applies to a copy, so ``rtl/``, ``tb/``,
``constraints/`` and the layout stages on main still build the database of 1.3. The
ECO's first stage runs only when that database's final DEF has the SHA-256 recorded for
1.3. ``eco/spawn_off_cells.txt`` lists the 17 spare cells and the 2 rewired pins of the
change. Two spare flops moved from ``clk`` chain 0 into the ``ring_clk`` chain 8. The
patched RTL synthesizes to 80,583 cells, 3,505 fewer than the RTL of 1.3 for three more
registers.

In the record run signoff-record-14 the faults check of ``lupus_eft-eco`` failed with no
result, because the disk filled up while the faults compiled. The faults alone then passed
3 of 3 on the same build once space was freed (signoff-record-14-faults), and the release
run passed them too. The commits after 8220f5a change documents, pictures and the report
behind ``make eco-masks`` (``flow/mask_changes.py``), not the design, the constraints or a
layout stage.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new base layout. ``SPAWN_OFF`` is in ``rtl/`` and the testbench in ``tb/``,
rolled in from the patches of 1.4 at commits 84df439 and ddf5611, and four faults of the
configuration ring are repaired ("Configuration ring repairs and the layout of release
1.5", in ``runs/``). Every write of a run of ring frames sent back to back now reaches the
core's copy, the status copy runs on through a core reset and a ring reset clears the
ring's copies, ``HELD``'s ring copy has its crossing exception, and the views take the SDC
of the sign-off configuration of their database. The outline and every signal pin keep the
places of release 1.2, and the pin, outline and strap tables from the views of 1.5 equal
those of 1.2. The tree stage gives a far group of a bank's ungated registers a clock chain
of its own, after the first layout broke the clock slew limit at TT on one pin. The ECO
files of 1.4 stay in the tree, outside the build and CI.

RTL freeze
----------

The RTL was frozen at commit 4276660, once coverage was above 90% of lines and branches.
It has changed twice since. The HELD change of release 1.2 was rolled in at commits
50f6fa8 and 2e1a30c with the change record of 1.2 ("ECO held: STAT_FLAGS bit 1 on the
database of release 1.1") as its reason. For release 1.5, ``SPAWN_OFF`` was rolled in at
84df439 with the change record of 1.4 ("SPAWN_OFF in metal alone on release 1.3") as its
reason, and the ring repairs at 59a786b with the faults that the change record of 1.5
("Configuration ring repairs and the layout of release 1.5") describes. A later RTL change
needs a reason from a report, a review or a failing test.
