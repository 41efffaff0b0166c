Release run
===========

Run signoff-release is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
1c2c624, layout route-lead70. The layout stages up to placement were taken from the build
of signoff-record, whose inputs they share; the stage hashes found them equal, and the
clock tree, routing, ECO, final database and GDS were built in this run. The SRAM lead aims
at 70 ps (64 in signoff-record), and every data input now reaches a buffer first.

A first release run on commit 139774d failed one item, and we stopped it::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

In signoff-record a hold cell had stood after ``ring_rst_n``; with the new lead the hold
repair no longer put one there, and the port drove a register directly. The route stage now
puts a buffer after every data input whose net reaches anything but a buffer (seven ports).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 115 s
    PASS  size         2 of 2 items passed, 156 s
    PASS  structure    7 of 7 items passed, 207 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  bench        16 of 16 items passed, 536 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  crossings    8 of 8 items passed, 637 s
    PASS  macros       11 of 11 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 748 s
    PASS  electrical   13 of 13 items passed, 1313 s
    PASS  parasitics   3 of 3 items passed, 1324 s
    PASS  slack        36 of 36 items passed, 1337 s
    PASS  corners      11 of 11 items passed, 1339 s
    PASS  lvs          7 of 7 items passed, 1409 s
    PASS  rtl          7 of 7 items passed, 2201 s
    PASS  power        4 of 4 items passed, 2284 s
    PASS  gatesim      24 of 24 items passed, 2519 s
    PASS  ir           2 of 2 items passed, 2914 s
    PASS  exceptions   3 of 3 items passed, 3088 s
    PASS  constrained  19 of 19 items passed, 3089 s
    PASS  clocks       16 of 16 items passed, 3090 s
    PASS  sdc          23 of 23 items passed, 3090 s
    PASS  routing      6 of 6 items passed, 3254 s
    PASS  mutants      2 of 2 items passed, 3604 s
    PASS  drc          3 of 3 items passed, 3626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=81529 die_area_um2=71738 core_area_um2=68864 cell_area_um2=14193 wire_length_um=1.1801e+06 power_mw=96.828 period_ns=1 setup_slack_ns=0.084019 hold_slack_ns=0.006571 timed_endpoints=66696 exceptions=12 excepted_endpoints=480 max_delays_ns=1
    SIGNOFF PASS lupus_eft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with those of signoff-record in
``runs/signoff.csv`` and found them within 2% (a slack within 20 ps).

Worst paths
-----------

Setup at SS, mode func::

    +84.0 ps  u_update.warp.operand_y[1]       to u_update.warp.product_11_low[20]
    +87.4 ps  u_update.warp.product_00_low[0]  to u_update.warp.sum_x_high[15]
    +98.0 ps  u_update.warp.operand_y[1]       to u_update.warp.product_11_low[22]

Hold at FF, mode func::

     +6.6 ps  u_bank_4.write_data[128] to u_bank_4.u_sram.macro/wd_in[128]
     +7.3 ps  u_bank_4.write_data[148] to u_bank_4.u_sram.macro/wd_in[148]
     +8.1 ps  u_bank_4.write_data[180] to u_bank_4.u_sram.macro/wd_in[180]

Own checks
----------

The own checks' log also held two lines of the stopped first release run, whose checks went
on writing into the same file until the new views replaced the old ones under them. Those
lines are left out here. Every own check of this run passed:

::

    scan_shift: PASS 9 chains, 15392 flops, lengths and inversions as traced (3850 shift cycles)
    xprop: PASS RTL: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    xprop: PASS synthesized netlist: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    slvt_share: PASS SLVT 0.04% of 81529 cells (LVT 81498, SLVT 31, RVT 0; 9 macros and 0 physical cells not counted), limit 32% in build/synth/lupus_eft.v
    slvt_share: PASS SLVT 1.66% of 99591 cells (LVT 97940, SLVT 1651, RVT 0; 9 macros and 183672 physical cells not counted), limit 32% in build/pnr/final.def
    utilization: PASS utilization 53.06% (81529 cells with 15392 scan flops 12636.3 um2, macros 23900.1 um2, core 531.360 x 129.600 um = 68864.3 um2), target 53% +-1.0 in build/pnr/2_scan_swap.def
    slices: PASS 7480 slice registers, largest distance 0.000 um, limit 1.0 um, 0 beyond it, 0 missing, 0 in another orientation in build/pnr/final.def
    sram_clock: PASS SRAM clock lead over the registers' mean at FF 52.4 ps at least (limit 45); hold slack at 2392 SRAM inputs worst 6.6 ps at u_bank_4.u_sram.macro/wd_in[128] (0 unconstrained); 125 buffers and delay cells on SRAM inputs, 125 of them hold cells, at most 3 on one input; spef parasitics from build/pnr/final.def
    clock_tree: PASS port registers farthest from their clock's mean: clk SS +19.3 ps; ring_clk SS -4.1 ps; clk FF +14.8 ps; ring_clk FF -2.4 ps (limit the larger of 5% of the period and 30 ps) in build/pnr/final.def
    views: PASS SS largest -1.17 ps (ev_ready clock-to-output min) over 149 setup, 148 hold and 138 clock-to-output figures; FF largest +0.85 ps (ring_in_data[3] hold) over 149 setup, 148 hold and 138 clock-to-output figures, limit 2 ps
    8 passed, 0 failed

Time
----

The whole run took 61 minutes at 11 cores, and ``make signoff`` ended after 61
minutes, the own checks and the hand-off views (30 minutes) running beside it.
