Record and release runs of 1.3
==============================

Both runs are ``make signoff`` on a clean clone of main, with ``build/`` a link to an empty
folder, so every stage ran again from synthesis on: the patched RTL to 84,088 cells, the
floorplan on the fixed outline, the pins of release 1.2, the spare cells, the tree, the
route, the repair stage and the final database and GDS (layout route-pins-d, 97,937
placed cells of which 720 are spares). Both used eight threads for the flow and eight cores
for sign-off, with the own checks beside the whole run. The report lines of the layout
stages (198 lines) are the same in both runs, and the final DEF of both builds is the same
file, byte for byte, as that of the working build of route-pins-d.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flags
     - Whole recipe
     - lupus_eft
     - Own checks
   * - signoff-record-13
     - 5ce8871
     - ``--record``
     - 40 min
     - SIGNOFF PASS, 29 passed (record not compared, 14 figures written)
     - 10 of 10
   * - signoff-release-13
     - 797f58f
     - ``--release``
     - 38 min
     - SIGNOFF PASS, 30 passed, record 16 of 16
     - 10 of 10

The record run wrote the 14 figures of ``lupus_eft`` into ``runs/signoff.csv``, and commit
797f58f holds that file alone, so the release run compared against the figures of the same
design. Its record check found all 16 items within their bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 row (before)
     - Release 1.3 row
   * - Synthesized cells
     - 81,529
     - 84,088
   * - Cell area (um²)
     - 13,744.7
     - 14,067.2
   * - Setup slack (ns)
     - 0.080187
     - 0.081702
   * - Hold slack (ns)
     - 0.00525
     - 0.005375
   * - Power (mW)
     - 96.8227
     - 97.3787
   * - Timed endpoints
     - 66,696
     - 66,904
   * - Wire length (um)
     - 1,167,270
     - 1,177,090

Release run
-----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  parasitics   3 of 3 items passed, 548 s
    PASS  electrical   13 of 13 items passed, 548 s
    PASS  corners      11 of 11 items passed, 550 s
    PASS  slack        36 of 36 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 592 s
    PASS  bench        16 of 16 items passed, 609 s
    PASS  macros       11 of 11 items passed, 708 s
    PASS  power        4 of 4 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 1042 s
    PASS  constrained  19 of 19 items passed, 1057 s
    PASS  exceptions   3 of 3 items passed, 1057 s
    PASS  clocks       16 of 16 items passed, 1057 s
    PASS  sdc          23 of 23 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  routing      6 of 6 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 1825 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 165 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=84088 die_area_um2=71738 core_area_um2=68864 cell_area_um2=14067 wire_length_um=1.1771e+06 power_mw=97.379 period_ns=1 setup_slack_ns=0.081702 hold_slack_ns=0.005375 timed_endpoints=66904 exceptions=12 excepted_endpoints=480 max_delays_ns=1
    SIGNOFF PASS lupus_eft: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst paths in the release run (sign-off's slack check)::

    setup/func/SS         +81.7 ps  u_update.warp.product_10_low[0]$_DFF_P_/QN to u_update.warp.sum_y_high[8]$_DFF_P_/D
    setup/shift/SS       +782.9 ps  u_config_ring.u_node.load_data[59]$_DFFE_PP_/QN to u_config_ring.cfg_age1[10]$_DFFE_PP_/D
    output_setup/func/SS +313.8 ps  u_corner.u_outer.single[18]$_DFF_P_/QN to scan_out[7]
    hold/func/SS          +25.3 ps  u_bank_5.sram_write$_SDFF_PP1_/QN to u_bank_5.write_data[232]$_SDFF_PP0_/SI
    hold/func/FF           +5.4 ps  u_bank_3.write_data[233]$_SDFF_PP0_/QN to u_bank_1.sram_write$_SDFF_PP1_/SI
    output_hold/func/FF   +38.3 ps  u_report_fifo.trk_data[32]$_DFF_P_/QN to trk_data[32]

The worst hold path at FF is a scan shift path between two banks' chains, which hold
repair left at +5.4 ps.

Power by group (``make power-groups`` on the release run)::

    power_groups: clock tree         6.65 mW    1075 cells    6.8%
    power_groups: registers          9.09 mW   15411 cells    9.3%
    power_groups: combinational      5.04 mW   79683 cells    5.2%
    power_groups: hold cells         0.04 mW    1048 cells    0.0%
    power_groups: SRAMs             76.45 mW       9 cells   78.5%
    power_groups: spares             0.12 mW     720 cells    0.1%
    power_groups: total 97.38 mW

Own checks beside the release run (the PASS line of each)::

    scan_shift: PASS 9 chains, 15492 flops, lengths and inversions as traced (3874 shift cycles)
    xprop: PASS RTL: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    xprop: PASS synthesized netlist: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    slvt_share: PASS SLVT 0.04% of 84088 cells (LVT 84053, SLVT 35, RVT 0; 9 macros and 0 physical cells not counted), limit 32% in synth/lupus_eft.v
    slvt_share: PASS SLVT 2.37% of 97937 cells (LVT 95618, SLVT 2319, RVT 0; 9 macros and 189104 physical cells not counted), limit 32% in pnr/final.def
    utilization: PASS utilization 53.29% (84088 cells with 15396 scan flops 12797.5 um2, macros 23900.1 um2, core 531.360 x 129.600 um = 68864.3 um2), target 53% +-1.0 in pnr/2_scan_swap.def
    slices: PASS 7480 slice registers, largest distance 0.000 um, limit 1.0 um, 0 beyond it, 0 missing, 0 in another orientation in pnr/final.def
    sram_clock: PASS SRAM offset to the mean of its own registers 64.1 to 73.5 ps at FF (window 16 to 179); 107.9 to 119.4 ps at SS (window -22 to 176); worst hold at 2392 SRAM inputs 29.0 ps at u_bank_0.u_sram.macro/we_in at FF; hold cells serving SRAM inputs 3; spef parasitics from pnr/final.def
    clock_tree: PASS port registers farthest from their clock's mean: clk SS -28.5 ps; ring_clk SS +8.6 ps; clk FF -19.7 ps; ring_clk FF +9.3 ps (limit the larger of 5% of the period and 30 ps) in pnr/final.def
    scan_enable: PASS scan_en must change SS clk 480 before / 233 after; SS ring_clk 617 before / 12 after; FF clk 354 before / 169 after; FF ring_clk 508 before / 20 after the edge at the pin (ps), in pnr/final.def
    views: PASS SS largest -1.16 ps (ring_out_data[5] clock-to-output min) over 149 setup, 148 hold and 138 clock-to-output figures; FF largest +1.04 ps (scan_in[2] hold) over 149 setup, 148 hold and 138 clock-to-output figures, limit 2 ps
    spares: PASS 15411 registers, largest distance to the nearest spare of a master 33.26 um (BUFx4_ASAP7_75t_L from u_bank_0.write_data[254]$_SDFF_PP0_), 0 registers beyond 40 um; 720 spare cells of 97937 placed cells, share 0.74% (limit 1%) in pnr/final.def
    10 passed, 0 failed

The spare check's line in full: 15,411 registers, the largest distance to the nearest spare
of a master 33.26 um (``BUFx4``), none beyond 40 um, 720 spare cells of 97,937 placed
cells (0.74%). The scan shift, ``scan_en``, clock tree and views checks each counted 96 of
96 spare flops. The pin, outline and strap tables that ``flow/views_tables.py`` wrote from
the release run's views equal those of release 1.2 (commit bd936f2), line for line.

``make checks-bad`` (each own check on a broken copy of its input) is not part of ``make
signoff``. It ran on the working build of route-pins-d, whose final DEF equals the release
build's, and every check failed on its bad input as it must. The spare check's copy without
the hub's spares left 3,657 registers beyond 40 um (up to 65.80 um). The drc check's deck
ran on 152 of the die's 756 windows, as it samples them.
