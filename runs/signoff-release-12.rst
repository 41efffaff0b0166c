Record and release runs of 1.2
==============================

Both runs are ``make signoff`` on a clean clone of main, with ``build/`` a link to an empty
folder, so every stage ran again from synthesis on: release 1.1's flow to its final
database and GDS (layout route-branch-i, 93,803 cells), the patched copy and its synthesis
(84,088 cells), and the ECO stages held_change, held_route, 9_eco and final on 1.1's final
database (layout eco-held, 93,822 cells). Both configurations then ran one after the other,
at 9 cores (record) and 8 (release), with the own checks of both databases beside them.
The report lines of the layout stages (those that start with ECO or FINAL, 54 in each
run) are the same in both runs, and give the figures of run eco-held
(``runs/eco-held.rst``): 19 cells added, 30 fillers taken out, 49 nets routed
again with 0 router markers, before repair setup +73.30 ps and hold +5.29 ps, so the repair
stage added nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flags
     - Flow
     - lupus_eft
     - lupus_eft-eco
     - Recipe
   * - signoff-record-12
     - d85f5ec
     - ``--record``, ``SIGNOFF_CORES=9``
     - 10 min
     - SIGNOFF PASS, 28 passed, 28 min
     - SIGNOFF PASS, 30 passed, 35 min
     - 63 min
   * - signoff-release-12
     - bd936f2
     - ``--release``
     - 11 min
     - SIGNOFF PASS, 29 passed, 33 min
     - SIGNOFF PASS, 31 passed, 34 min
     - 67 min

The record run wrote the 14 figures of each configuration into ``runs/signoff.csv``, and the
file came out byte for byte as committed: the rows of ``lupus_eft`` from signoff-record-11
and those of ``lupus_eft-eco`` from signoff-record-eco hold for this build too. The commits
between d85f5ec and bd936f2 run the two whole runs one after the other in every mode (a
release run had both side by side, which once ran out of memory: ``runs/eco-held.rst``),
let the own checks of the ECO'd database name their inputs by ``CHECK_`` variables, and
change documents. None of them touches the RTL, the patches, the constraints or a layout
script, and the release run's record check found every figure equal. Memory, read by
``free`` about once a minute and not at every moment, stood at up to 28 GB of the machine's
47 in the record run and 34 GB in the release run's ECO part, with the own checks beside
the sign-off runs.

Release run, lupus_eft (the database of release 1.1)
----------------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  crossings    8 of 8 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  macros       11 of 11 items passed, 543 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  electrical   13 of 13 items passed, 610 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  bench        16 of 16 items passed, 852 s
    PASS  power        4 of 4 items passed, 1036 s
    PASS  rtl          7 of 7 items passed, 1132 s
    PASS  exceptions   3 of 3 items passed, 1141 s
    PASS  constrained  19 of 19 items passed, 1141 s
    PASS  clocks       16 of 16 items passed, 1141 s
    PASS  sdc          23 of 23 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  gatesim      24 of 24 items passed, 1369 s
    PASS  routing      6 of 6 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  mutants      2 of 2 items passed, 1976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=81529 die_area_um2=71738 core_area_um2=68864 cell_area_um2=13745 wire_length_um=1.1673e+06 power_mw=96.823 period_ns=1 setup_slack_ns=0.080187 hold_slack_ns=0.00525 timed_endpoints=66696 exceptions=12 excepted_endpoints=480 max_delays_ns=1
    SIGNOFF PASS lupus_eft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run, lupus_eft-eco (the ECO'd database)
------------------------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 218 s
    PASS  crossings    8 of 8 items passed, 219 s
    PASS  frozen       4 of 4 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  electrical   13 of 13 items passed, 470 s
    PASS  parasitics   3 of 3 items passed, 472 s
    PASS  slack        36 of 36 items passed, 476 s
    PASS  corners      11 of 11 items passed, 476 s
    PASS  macros       11 of 11 items passed, 481 s
    PASS  bench        16 of 16 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 747 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  constrained  19 of 19 items passed, 964 s
    PASS  exceptions   3 of 3 items passed, 964 s
    PASS  clocks       16 of 16 items passed, 964 s
    PASS  sdc          23 of 23 items passed, 965 s
    PASS  power        4 of 4 items passed, 1210 s
    PASS  routing      6 of 6 items passed, 1245 s
    PASS  gatesim      24 of 24 items passed, 1271 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1670 s
    PASS  mutants      2 of 2 items passed, 1829 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 180 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=84088 die_area_um2=71738 core_area_um2=68864 cell_area_um2=13748 wire_length_um=1.1684e+06 power_mw=96.773 period_ns=1 setup_slack_ns=0.080189 hold_slack_ns=0.00525 timed_endpoints=66712 exceptions=12 excepted_endpoints=480 max_delays_ns=1
    SIGNOFF PASS lupus_eft-eco: 31 passed; not applicable: antenna, rebuilt, levels

Worst paths of lupus_eft-eco in the release run (sign-off's slack check)::

    setup/func/SS        +80.2 ps  u_update.warp.product_00_low[0]$_DFF_P_/QN to u_update.warp.sum_x_high[15]$_DFF_P_/D
    output_setup/func/SS +315.9 ps u_update.warp.warp_ready$_SDFF_PP0_/QN to warp_ready
    hold/func/FF         +5.25 ps  u_update.stage_sum[81]$_DFF_P_/QN to u_update.offset_y[3]$_DFFE_PP_/SI
    output_hold/func/FF  +30.6 ps  u_report_fifo.trk_data[30]$_DFF_P_/QN to trk_data[30]
    setup/shift/SS       +801.8 ps rst_n to u_reset_sync.stage1$_DFF_P_/D

None of them starts or ends at a flop of the change; the worst paths through the change's
cells are in ``runs/eco-held.rst``.

From the report of the ECO's configuration: cells added 19, removed 0, moved 0, resized
0; sign-off counts 50 nets rerouted, against the stage's 49 touched nets. Equivalence
(``equiv``) proved all 60 outputs, 15,411 registers and 2,401 macro inputs of the ECO'd
netlist equal to the synthesized netlist of the patched copy; ``rtl`` proved all but 272 of
48,694 compare points against the patched RTL and ran 64 random runs of 20,000 cycles
without a difference on the rest. The count left to random runs differs between runs of
the same design (435 in the record run; 269 of 48,682 for the 1.1 database in both), and
README lists it as a weakness.
The three faults failed ``bench`` in the runs resets (ring reset), warps (stuck at 0) and
workload (patch slot).

Clock tree
----------

The tree gained only the four new flops as sinks: ``ready_seen`` and ``stat_held`` on
``clknet_leaf_75_clk``, ``status_data[33]`` on ``clknet_leaf_39_clk`` and the ring's copy on
``clknet_leaf_5_ring_clk``. Sign-off's ``clocks`` sees 15,420 clock pins (15,416 in 1.1),
port skew at SS 26.5 ps on ``clk`` (26.9 in 1.1) and 3.5 ps on ``ring_clk``, and a clock
slew of 47.1 ps at TT (46.7). The own clock checks see the SRAM offsets unchanged, 46.5 to
70.0 ps at FF and 79.0 to 119.0 ps at SS, and the port registers at most 26.5 ps from
their clock's mean at SS.

Power by group
--------------

``make power-groups`` on each run's table of instances (TT, the workload run)::

    lupus_eft (1.1 database)
    power_groups: clock tree         6.38 mW    1038 cells    6.6%
    power_groups: registers          9.09 mW   15407 cells    9.4%
    power_groups: combinational      4.89 mW   76843 cells    5.1%
    power_groups: hold cells         0.01 mW     515 cells    0.0%
    power_groups: SRAMs             76.45 mW       9 cells   79.0%
    power_groups: total 96.82 mW
    lupus_eft-eco (ECO'd database)
    power_groups: clock tree         6.37 mW    1038 cells    6.6%
    power_groups: registers          9.07 mW   15407 cells    9.4%
    power_groups: combinational      4.87 mW   76843 cells    5.0%
    power_groups: hold cells         0.01 mW     515 cells    0.0%
    power_groups: SRAMs             76.45 mW       9 cells   79.0%
    power_groups: change             0.00 mW      19 cells    0.0%
    power_groups: total 96.77 mW

The change's 19 cells form a group of their own and draw under 0.005 mW.

Own checks
----------

The own checks ran beside the two runs, first on the 1.1 database (views in
``build/views-11``), then on the ECO'd one (the hand-off views)::

    ##### own checks of lupus_eft (release 1.1 database)
    scan_shift: PASS 9 chains, 15392 flops, lengths and inversions as traced (3850 shift cycles)
    xprop: PASS RTL: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    xprop: PASS synthesized netlist: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    slvt_share: PASS SLVT 0.04% of 81529 cells (LVT 81498, SLVT 31, RVT 0; 9 macros and 0 physical cells not counted), limit 32% in build/synth/lupus_eft.v
    slvt_share: PASS SLVT 2.93% of 93803 cells (LVT 91051, SLVT 2752, RVT 0; 9 macros and 187374 physical cells not counted), limit 32% in build/pnr/final.def
    utilization: PASS utilization 53.06% (81529 cells with 15392 scan flops 12636.3 um2, macros 23900.1 um2, core 531.360 x 129.600 um = 68864.3 um2), target 53% +-1.0 in build/pnr/2_scan_swap.def
    slices: PASS 7480 slice registers, largest distance 0.000 um, limit 1.0 um, 0 beyond it, 0 missing, 0 in another orientation in build/pnr/final.def
    sram_clock: PASS SRAM offset to the mean of its own registers 46.5 to 70.0 ps at FF (window 16 to 179); 79.0 to 119.0 ps at SS (window -22 to 176); worst hold at 2392 SRAM inputs 22.5 ps at u_update.spawn.template_sram.macro/wd_in[238] at FF; hold cells serving SRAM inputs 0; spef parasitics from build/pnr/final.def
    clock_tree: PASS port registers farthest from their clock's mean: clk SS -26.9 ps; ring_clk SS -3.6 ps; clk FF -19.0 ps; ring_clk FF -2.0 ps (limit the larger of 5% of the period and 30 ps) in build/pnr/final.def
    scan_enable: PASS scan_en must change SS clk 458 before / 286 after; SS ring_clk 708 before / -54 after; FF clk 342 before / 208 after; FF ring_clk 595 before / -40 after the edge at the pin (ps), in build/pnr/final.def
    views: PASS SS largest -0.96 ps (ring_out_data[1] clock-to-output min) over 149 setup, 148 hold and 138 clock-to-output figures; FF largest +0.59 ps (ring_in_data[7] hold) over 149 setup, 148 hold and 138 clock-to-output figures, limit 2 ps
    9 passed, 0 failed
    ##### own checks of lupus_eft-eco (ECO database)
    scan_shift: PASS 9 chains, 15396 flops, lengths and inversions as traced (3856 shift cycles)
    xprop: PASS RTL: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    xprop: PASS synthesized netlist: no unknown control output; 13 control outputs over 2750 cycles after the clear sweep, ev_ready first 1 in cycle 252, warp_ready in 250, 381 events, 52 warps, 0 reports
    slvt_share: PASS SLVT 0.04% of 84088 cells (LVT 84053, SLVT 35, RVT 0; 9 macros and 0 physical cells not counted), limit 32% in build/eco/synth/lupus_eft.v
    slvt_share: PASS SLVT 2.93% of 93822 cells (LVT 91070, SLVT 2752, RVT 0; 9 macros and 187396 physical cells not counted), limit 32% in build/eco/pnr/final.def
    utilization: PASS utilization 53.06% (81529 cells with 15392 scan flops 12636.3 um2, macros 23900.1 um2, core 531.360 x 129.600 um = 68864.3 um2), target 53% +-1.0 in build/pnr/2_scan_swap.def
    slices: PASS 7480 slice registers, largest distance 0.000 um, limit 1.0 um, 0 beyond it, 0 missing, 0 in another orientation in build/eco/pnr/final.def
    sram_clock: PASS SRAM offset to the mean of its own registers 46.5 to 70.0 ps at FF (window 16 to 179); 79.0 to 119.0 ps at SS (window -22 to 176); worst hold at 2392 SRAM inputs 22.5 ps at u_update.spawn.template_sram.macro/wd_in[238] at FF; hold cells serving SRAM inputs 0; spef parasitics from build/eco/pnr/final.def
    clock_tree: PASS port registers farthest from their clock's mean: clk SS -26.5 ps; ring_clk SS -3.5 ps; clk FF -18.9 ps; ring_clk FF -2.0 ps (limit the larger of 5% of the period and 30 ps) in build/eco/pnr/final.def
    scan_enable: PASS scan_en must change SS clk 458 before / 286 after; SS ring_clk 708 before / -54 after; FF clk 342 before / 208 after; FF ring_clk 595 before / -40 after the edge at the pin (ps), in build/eco/pnr/final.def
    views: PASS SS largest -0.96 ps (ring_out_data[1] clock-to-output min) over 149 setup, 148 hold and 138 clock-to-output figures; FF largest +0.60 ps (ring_in_data[7] hold) over 149 setup, 148 hold and 138 clock-to-output figures, limit 2 ps
    9 passed, 0 failed

Before the release run, ``make checks-eco`` at commit bd936f2 on the record run's build
passed 9 of 9 with the same lines and without make's warning of a second recipe for the
ECO netlist, which the ``CHECK_`` variables removed. In that form the clock checks took
``CHECK_DEF``, so ``make checks CHECK_DEF=<placed layout>`` would have timed the placed
layout's clocks; commit fad674c hands them ``CHECK_FINAL_DEF`` instead, and ``make
checks-both`` at fad674c on the release run's build passed 9 of 9 on each database, with
the clock checks on ``build/pnr/final.def`` and ``build/eco/pnr/final.def``.

``doc/integration.rst``'s generated tables (``make views-tables``) come from the ECO'd
views of the release build; the record build gave the same tables.
