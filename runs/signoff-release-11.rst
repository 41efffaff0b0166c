Release run of 1.1
==================

Run signoff-release-11 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 426df9e, with ``build/`` empty, so every stage ran again from synthesis on. It built
layout route-branch-i, the same database as the record run signoff-record-11 on commit
c885416 (93,803 cells, 13,949.8 um2 of cells with taps in the flow's count). The flow took
10 minutes, the whole run 57, and the recipe 67 with the own checks beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 124 s
    PASS  size         2 of 2 items passed, 135 s
    PASS  structure    7 of 7 items passed, 169 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  crossings    8 of 8 items passed, 558 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  coverage     3 of 3 items passed, 860 s
    PASS  electrical   13 of 13 items passed, 1208 s
    PASS  parasitics   3 of 3 items passed, 1213 s
    PASS  slack        36 of 36 items passed, 1222 s
    PASS  corners      11 of 11 items passed, 1222 s
    PASS  lvs          7 of 7 items passed, 1298 s
    PASS  macros       11 of 11 items passed, 1545 s
    PASS  rtl          7 of 7 items passed, 2023 s
    PASS  gatesim      24 of 24 items passed, 2200 s
    PASS  exceptions   3 of 3 items passed, 2376 s
    PASS  constrained  19 of 19 items passed, 2378 s
    PASS  clocks       16 of 16 items passed, 2378 s
    PASS  sdc          23 of 23 items passed, 2379 s
    PASS  power        4 of 4 items passed, 2417 s
    PASS  ir           2 of 2 items passed, 2883 s
    PASS  routing      6 of 6 items passed, 2922 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  mutants      2 of 2 items passed, 3398 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=81529 die_area_um2=71738 core_area_um2=68864 cell_area_um2=13745 wire_length_um=1.1673e+06 power_mw=96.823 period_ns=1 setup_slack_ns=0.080187 hold_slack_ns=0.00525 timed_endpoints=66696 exceptions=12 excepted_endpoints=480 max_delays_ns=1
    SIGNOFF PASS lupus_eft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with those that signoff-record-11 wrote
into ``runs/signoff.csv`` and found them equal.

Record run and a refused first try
----------------------------------

A first run on commit c885416 gave ``--release`` and ``--record`` together, and sign-off
refused at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recipe's power split then failed for want of the run's report, and the recipe waited on
for its own checks. The record run (``SIGNOFF_FLAGS=--record``) was started in the same
build before they ended, so two sets of own checks wrote into one build for about 40
minutes until the first was stopped. The record run gave SIGNOFF PASS (28 passed, 62
minutes), and its own checks passed but for ``check-scan-enable``, which read a report that
both had written into. Its figures are the ones above. The release run then started from an
empty build, and its nine own checks all passed.

Own checks
----------

::

    scan_shift: PASS 9 chains, 15392 flops, lengths and inversions as traced (3850 shift cycles)
    slvt_share: PASS SLVT 2.93% of 93803 cells (LVT 91051, SLVT 2752, RVT 0; ...)
    utilization: PASS utilization 53.06% ... target 53% +-1.0
    slices: PASS 7480 slice registers, largest distance 0.000 um, limit 1.0 um
    sram_clock: PASS SRAM offset to the mean of its own registers 46.5 to 70.0 ps at FF
      (window 16 to 179); 79.0 to 119.0 ps at SS (window -22 to 176); worst hold at 2392
      SRAM inputs 22.5 ps at u_update.spawn.template_sram.macro/wd_in[238] at FF
    clock_tree: PASS port registers farthest from their clock's mean: clk SS -26.9 ps; ...
    scan_enable: PASS scan_en must change SS clk 458 before / 286 after; ... FF clk 342
      before / 208 after the edge at the pin (ps)
    views: PASS SS largest -0.96 ps (ring_out_data[1] clock-to-output min) ...; FF largest
      +0.59 ps (ring_in_data[7] hold) ..., limit 2 ps
    9 passed, 0 failed

The X propagation check passed on the RTL and the synthesized netlist. ``make views`` ran
inside the own checks and wrote every view, and the views' SPEF is a copy of the final
layout's sign-off extraction.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (signoff-release)
     - Release 1.1 (signoff-release-11)
   * - clock tree
     - 6.26 mW
     - 6.38 mW
   * - registers
     - 9.10 mW
     - 9.09 mW
   * - combinational
     - 4.86 mW
     - 4.89 mW
   * - hold cells
     - 0.15 mW (6,351 cells)
     - 0.01 mW (515 cells)
   * - SRAMs (typical view and stated figures)
     - 76.46 mW
     - 76.45 mW
   * - total
     - 96.83 mW
     - 96.82 mW

The hold cells of release 1.0 drew little, and the clock tree of 1.1, with a tap and a
branch buffer for each bank and ten more tree cells, takes most of it back.

Worst paths
-----------

Setup at SS and hold at FF, mode func, as in signoff-record-11::

    setup +80.2 ps  u_update.warp.product_00_low[0] to u_update.warp.sum_x_high[15]
    setup +101.8 ps u_sequencer.slot_phase[0]       to u_update.table_entries.hit[10]
    setup +104.1 ps u_update.warp.operand_x[3]      to u_update.warp.product_00_low[20]
    hold   +5.2 ps  u_update.stage_sum[81]          to u_update.offset_y[3]/SI
    hold   +6.3 ps  u_bank_4.sram_address[1]        to u_bank_4.write_data[239]/SI
    hold   +6.5 ps  u_bank_1.output_read            to u_bank_1.age_bound[15]/SI

Not checked
-----------

The drc check ran the deck on 152 of the die's 756 windows, as it samples them. The SRAM
timing and power rest on the macros' typical-only views and are estimates.
