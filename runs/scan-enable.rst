Scan enable tree
================

``scan_en`` enters at the west edge and reaches 15,517 pins: the SE pin of every scan flop
and of the 125 clock gates. Both modes hold it by case analysis (0 in func, 1 in shift), so no
path through it is timed, and repair sees only its fanout and slew. Repair at placement built
it as a string of buffers and inverters, and the tree stage's repair lengthened it::

    CTS scan_en tree: 30 levels, at most 95 loads a net

Timed without the case analysis on the database of route-third (placement estimate), that
string gave the last SE pin 1,282 ps after the port at SS, with a worst slew of 198 ps.

Fix
---

The tree stage now removes the placement's buffers (386, with 18 inverters among them, all in
pairs) and builds the tree before any repair. A buffer at the port feeds a trunk of BUFx24
repeaters along the south band, one in the middle of each of three equal slices of the core's
width. Each trunk buffer feeds the loads nearest to it in x through two levels: leaves of at
most 32 loads (BUFx4), grouped by bisection into nets of at most 16 leaves (BUFx12f). A top
buffer farther than 100 um from its trunk buffer is reached through repeaters. The tree's
nets and buffers are marked dont_touch, so that repair leaves them as built.

The figures are taken at SS with the func setup less the case analysis, which is how shift
mode sees the tree, since both modes drive the port with the same cell.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Levels
     - Loads a net (most)
     - Insertion at SS
     - Worst slew at SS
     - Routed slew misses
   * - route-third (d49ad0c)
     - 30
     - 95
     - 1,282 ps
     - 198 ps
     - 0
   * - cts-reorder-1 (274451d)
     - 9
     - 32
     - 319 ps
     - 105 ps
     - 0
   * - cts-reorder-5 (uncommitted)
     - 6
     - 32
     - 293 ps
     - 105 ps
     - 1
   * - cts-reorder-6 (84ccb4b)
     - 7
     - 32
     - 312 ps
     - 105 ps
     - 0

Cts-reorder-1 had a trunk repeater every 110 um and three levels in each slice. Cts-reorder-5
had one every 180 um and two levels, with each trunk buffer feeding the slice east of it, and
its routed layout broke the cells' slew limit on one net that repair could not touch::

    scan_en_tree_3_1_6/A                  320.00  329.51   -9.51 (VIOLATED)

That top buffer stood about 265 um from its trunk buffer. Cts-reorder-6 centres the slices
and adds the repeaters on such edges. The depth is uneven, from four levels in the west slice
to seven for a top reached through a repeater.

Not checked
-----------

Insertion and slew above come from the placement estimate at the tree stage. Sign-off does
not time the tree, since both modes hold ``scan_en`` constant, so ``make check-scan-enable``
now times it on the routed layout with the sign-off extraction at SS and FF. On the release
1.0 layout (route-lead70) it read 174.0 to 642.8 ps of insertion at SS and 99.3 to 460.6 ps at
FF, about twice the estimate at its latest load, with a worst slew of 157.0 ps at a load at
SS. The budget that this gives a change of ``scan_en`` around a capture edge is in
"Lupus-EFT integration notes" (Scan). The testbench does not switch ``scan_en`` on the
routed netlist, so that budget rests on timing alone.
