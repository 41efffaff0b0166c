SRAM clock on the register tree
===============================

Release 1.0 clocked the nine SRAMs from a branch of their own, built from the clock port
and calibrated against the mean arrival of all registers. The branch shared only the port
with the register tree, so the 5% derates acted on about 250 ps of both clock paths, and
each bank talks to channel registers that sit up to 45 ps from that mean. Its final
database (route-lead70) carried 6,351 hold cells. Counted once each by the end they serve,
with the classes that the flow and the SRAM clock check now share:

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan
     - SRAM inputs
     - SRAM read data
     - Input ports
     - Register to register
     - Total
   * - tree
     - 40
     - 0
     - 2,679
     - 536
     - 20
     - 3,275
   * - route and ECO
     - 33
     - 2,953
     - 22
     - 7
     - 61
     - 3,076
   * - final database
     - 73
     - 2,953
     - 2,701
     - 543
     - 81
     - 6,351

The SRAM clock check of release 1.0 counted 125 cells on SRAM inputs, because it walked
back from each input pin only through buffers and stopped at the inverter ahead of the
pin. Both counts now come from ``flow/hold_cells.tcl``.

Window
------

"Lupus-EFT plan" (Sizes and margins, SRAM clock window) derives the lead that an SRAM may
have over its own registers: 16 to 179 ps at FF and -22 to 176 ps at SS. An offset of
buffers grows by about 1.8 from FF to SS, so it fits both corners from 16 to 98 ps at FF,
whose middle is 57 ps (about 103 ps at SS).

Tree
----

The SRAM clock pins still come off ``clk`` before the tree builder runs. Once the register
tree stands, ``flow/clock_sram.tcl`` finds each SRAM's own registers by query (within four
cells of its pins), and the tree pins where their clocks leave the tree: the clock gates of
the write data and the read data, and the ungated address and control registers. A tap
buffer takes the place of the leaf buffer that drove the gates, on the net above it, and
drives the SRAM and a branch buffer. The branch buffer drives the gates and, through a
chain matched to them at FF, the ungated registers. The SRAM thus leads its registers by
the branch buffer, the gate and the two levels of gated tree below it. The template SRAM
taps beside the leaf buffer of its patch gate and leads by the gate and its tree.

At FF on bank 3 of route-branch-a, pessimism removal takes 21.3 ps off the hold checks at
the SRAM inputs, and the write data has +48.8 ps of hold with no hold cell::

     34.0  169.7 ^ sram_tap_3/Y (BUFx12_ASAP7_75t_SL)
     21.3  190.9 ^ sram_branch_3/Y (BUFx12_ASAP7_75t_SL)
     15.1  206.0 ^ u_bank_3.u_write_gate.icg/GCLK (ICGx1_ASAP7_75t_L)
      1.2  241.3 ^ u_bank_3.write_data[158]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     11.0  201.9 ^ u_bank_3.u_sram.macro/clk (fakeram7_256x256)
    -21.3  188.6   clock reconvergence pessimism
     48.8   slack (MET)

The read data of the same bank has +58.9 ps at SS, also without a hold cell.

Attempts
--------

Three ways of building the branches failed at the tree stage before this one:

* Taps at the SRAM pins, moved up the tree until the registers arrived where the builder
  had put them (cts-tap-climb). Each move up lengthened the wire from a far trunk driver
  to the tap, the registers arrived 225 to 494 ps at FF against 240 to 253 ps before, and
  hold repair added 17,877 cells.
* Taps and branches built before the tree builder (cts-before-tree). The builder cloned the
  branch buffers and gave each tap net a tree of four levels of its own, so the SRAMs led
  their registers by -4.7 to 9.2 ps at FF, and hold repair added 9,270 cells, 7,457 of
  them at SRAM inputs.
* SRAM pins and branch buffers straight on the net above the leaf buffers
  (cts-parent-net). Four banks share that trunk net, which then drove 343 ps delays at SS,
  setup fell to -95.2 ps, and hold repair added 8,591 cells.

A branch buffer for the template SRAM too (route-branch-t) added 1,797 cells at the tree
stage, 1,252 of them on its patch registers, whose data come straight from the banks'
weight columns. The template SRAM taps beside its gate's leaf buffer since.

Routes
------

Each route below ran the whole flow from the netlist. The ECO's hold is its worst slack on
the sign-off extraction before it repairs anything.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree
     - Route
     - ECO
     - Total
     - ECO's hold before repair
   * - route-branch-a
     - first full route
     - 561
     - 283
     - 0
     - 844
     - +7.0 ps (sign-off -12.4 ps)
   * - route-branch-b
     - template tap moved beside its leaf buffer
     - 558
     - 282
     - 0
     - 840
     - +8.3 ps
   * - route-branch-c
     - no hold repair on global routes (not kept)
     - 558
     - 12
     - 526
     - 1,096
     - -16.2 ps
   * - route-branch-d
     - scan port registers kept on the tree
     - 553
     - 284
     - 0
     - 837
     - +8.9 ps
   * - route-branch-e
     - the ECO reads the constraints on the extraction
     - 553
     - 284
     - 429
     - 1,266
     - -8.5 ps
   * - route-branch-f
     - hold repair keeps nothing in hand at ends that meet the margin
     - 503
     - 318
     - 5
     - 826
     - -12.8 ps
   * - route-branch-g
     - matched chains on BUFx12
     - 496
     - 38
     - 7
     - 541
     - -9.9 ps
   * - route-branch-i
     - scan chain ends moved off the branches (release 1.1)
     - 471
     - 37
     - 7
     - 515
     - -12.4 ps

Sign-off's timing of route-branch-a (``--only slack,electrical,clocks``) found three
things that the flow had not:

* Hold at FF missed by 12.4 ps at the scan input of chain 6, whose first flop is a window
  register of bank 0. The ECO timed the port budgets from another reference register than
  sign-off, because it read the constraints before the extracted parasitics, and found
  +7 ps there. It now reads them again once the parasitics are in, and found -8.5 ps on
  route-branch-e, with a reference register that arrives within 2.3 ps of sign-off's.
* The first flop of scan chain 0 is bank 1's ``sram_write``, which stood on its bank's
  matched chain 66.9 ps after the registers' mean at SS, against 50 ps for a port
  register. Registers that start or end a chain now stay on the tree.
* 20 clock pins had a slew of up to 85.1 ps at TT, against 60 ps: the ungated registers
  of banks 0 and 1 on a matched chain of ``BUFx4``. The chain now takes the tree's
  ``BUFx12``.

Sign-off's timing of route-branch-f passed slack and electrical, but its clocks check found
six chain ends behind the bank branches more than 50 ps after the registers' mean at SS
(own check clock_tree, +53.4 ps at ``u_bank_0.write_data[238]``). Without the branch buffer
(route-branch-h, not kept), the tap drove the SRAM pin and the gates on one net, the SRAMs
led by only 21 to 34 ps at FF, and the tree stage put 971 of its 2,250 hold cells on SRAM
inputs, so the branch stays and route-branch-i moves those chain ends instead.

The ECO of route-branch-e repaired two misses with 429 cells, because the router's hold
repair also pads ends that meet the margin narrowly. With the hook that keeps it to the
ends that miss, route-branch-f's ECO added 5.

Offsets
-------

Route-branch-a and -b differ in the place of the template SRAM's tap and in every route
that follows from it. ``make check-sram-clock`` on both:

.. list-table::
   :header-rows: 1

   * - Run
     - Offset at FF
     - Offset at SS
     - Largest move of one SRAM's offset
   * - route-branch-a
     - 48.1 to 71.0 ps
     - 80.6 to 118.4 ps
     -
   * - route-branch-b
     - 46.0 to 70.1 ps
     - 78.7 to 121.6 ps
     - 4.9 ps (template, capture side at SS); banks 3.2 ps at most

The banks lead their registers by 64 to 71 ps at FF and 108 to 122 ps at SS once routed,
against 53 to 61 ps and 98 to 108 ps at the tree stage. Both lie inside the window, near
the upper part of its middle at FF.

Release layout
--------------

Route-branch-i is the layout of release 1.1: the whole runs signoff-record-11 and
signoff-release-11 rebuilt it from their commits and found the same database. Its hold
cells, counted the same way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan
     - SRAM inputs
     - SRAM read data
     - Input ports
     - Register to register
     - Total
   * - tree
     - 53
     - 0
     - 0
     - 347
     - 71
     - 471
   * - route
     - 12
     - 0
     - 0
     - 0
     - 25
     - 37
   * - ECO
     - 7
     - 0
     - 0
     - 0
     - 0
     - 7
   * - final database
     - 72
     - 0
     - 0
     - 347
     - 96
     - 515

No hold cell serves an SRAM input or the SRAMs' read data. The input port cells sit behind
ports whose minimum delay of 0 counts from the register nearest the registers' mean, as in
release 1.0 (543 there). The scan cells sit where a chain passes from one branch of the
tree to the next, and the register to register cells on short paths between registers on
different leaves.

The three worst hold paths at FF and setup paths at SS of signoff-record-11, mode func::

    hold   +5.2 ps  u_update.stage_sum[81]          to u_update.offset_y[3]/SI
    hold   +6.3 ps  u_bank_4.sram_address[1]        to u_bank_4.write_data[239]/SI
    hold   +6.5 ps  u_bank_1.output_read            to u_bank_1.age_bound[15]/SI
    setup +80.2 ps  u_update.warp.product_00_low[0] to u_update.warp.sum_x_high[15]
    setup +101.8 ps u_sequencer.slot_phase[0]       to u_update.table_entries.hit[10]
    setup +104.1 ps u_update.warp.operand_x[3]      to u_update.warp.product_00_low[20]

All three worst hold paths are scan hops between registers on different leaves of the
tree, and none of them touches an SRAM. The worst setup paths are the warp unit's multipliers and the table's hit
compare, as in release 1.0 (+84.0 ps there).

Two routes of the release tree
------------------------------

Route-branch-i2 runs the scripts of route-branch-i with the global route's reserve on M3 to
M7 at 12% instead of 10%, so that the tree is the same and every route below it differs.
A run at four threads instead of eight gave route-branch-i again, cell for cell. Its
global route left 18 tracks of overflow against 1, and it carries 513 hold cells (tree
471, route 37, ECO 5). ``make check-sram-clock`` on both:

.. list-table::
   :header-rows: 1

   * - Run
     - Offset at FF
     - Offset at SS
     - Worst SRAM input hold at FF
   * - route-branch-i
     - 46.5 to 70.0 ps
     - 79.0 to 119.0 ps
     - +22.5 ps
   * - route-branch-i2
     - 46.2 to 69.9 ps
     - 78.7 to 118.7 ps
     - +22.2 ps

No SRAM's offset to its launching or capturing registers moved by more than 1.0 ps
between the two (bank 4, capture side, at SS).

