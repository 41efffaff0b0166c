Record and release runs of 1.4
==============================

Both runs are ``make signoff`` on a clean clone of main, with ``build/`` a link to an empty
folder, so every stage ran again from synthesis on: release 1.3's layout (route-pins-d,
final DEF SHA-256 ``5d36d014...0c408d`` in both builds, as recorded in
``eco/base_final_def.sha256``), then the synthesis of the patched copy and the ECO stages on
it (layout eco-spawn-b, final DEF SHA-256 ``9cdf09bb...b2c38c`` in both builds). Both used
eight threads for the flow and eight cores for sign-off, ran ``lupus_eft`` and then
``lupus_eft-eco``, and ran the own checks of both databases beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flags
     - Whole recipe
     - lupus_eft
     - lupus_eft-eco
     - Own checks
   * - signoff-record-14
     - 433829c
     - ``--record``
     - 83 min
     - SIGNOFF PASS, 29 passed
     - 29 passed; faults failed, their compiles stopped by a full disk
     - 10 of 10 on each database
   * - signoff-record-14-faults
     - the same build
     - ``--only faults``
     - 4 min
     - not run
     - faults 3 of 3
     - not run
   * - signoff-release-14
     - 8220f5a
     - ``--release``
     - 75 min (sign-off 68)
     - SIGNOFF PASS, 30 passed, record 16 of 16
     - SIGNOFF PASS, 31 passed, record 16 of 16, frozen 7 of 7, faults 3 of 3
     - 10 of 10 on each database

In the record run the machine's disk filled up while the faults of ``lupus_eft-eco`` were
compiling (``No space left on device`` in each fault's compile log), so that check failed
with no result. We cleared old build folders of earlier sessions and ran the faults alone on
the same build, where all three failed the bench as they must. The figures of both
configurations were written by the record run; those of ``lupus_eft`` equal the rows of
1.3, and those of ``lupus_eft-eco`` replace release 1.2's:

.. list-table::
   :header-rows: 1

   * - Figure of ``lupus_eft-eco``
     - Release 1.2 row (before)
     - Release 1.4 row
   * - Synthesized cells (the patched RTL)
     - 84,088
     - 80,583
   * - Cell area (um²)
     - 13,747.8
     - 14,067.2
   * - Setup slack (ns)
     - 0.080189
     - 0.081702
   * - Hold slack (ns)
     - 0.00525
     - 0.005572
   * - Power (mW)
     - 96.7726
     - 97.3776
   * - Timed endpoints
     - 66,712
     - 66,910
   * - Excepted endpoints
     - 480
     - 484
   * - Wire length (um)
     - 1,168,420
     - 1,177,990

Release run of lupus_eft-eco
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  crossings    9 of 9 items passed, 274 s
    PASS  frozen       7 of 7 items passed, 305 s
    PASS  bench        16 of 16 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 405 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 491 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  corners      11 of 11 items passed, 492 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  macros       11 of 11 items passed, 801 s
    PASS  exceptions   3 of 3 items passed, 1086 s
    PASS  constrained  19 of 19 items passed, 1087 s
    PASS  clocks       16 of 16 items passed, 1087 s
    PASS  sdc          23 of 23 items passed, 1088 s
    PASS  rtl          7 of 7 items passed, 1135 s
    PASS  power        4 of 4 items passed, 1162 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  routing      6 of 6 items passed, 1265 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1818 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 176 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_rate_mevps=200.09 synth_cells=80583 die_area_um2=71738 core_area_um2=68864 cell_area_um2=14067 wire_length_um=1.178e+06 power_mw=97.378 period_ns=1 setup_slack_ns=0.081702 hold_slack_ns=0.005572 timed_endpoints=66910 exceptions=12 excepted_endpoints=484 max_delays_ns=1
    SIGNOFF PASS lupus_eft-eco: 31 passed; not applicable: antenna, rebuilt, levels

Worst paths of ``lupus_eft-eco`` in the release run (sign-off's slack check), the same ends as
on release 1.3, with hold at FF 0.2 ps better::

    setup/func/SS         +81.7 ps  u_update.warp.product_10_low[0]$_DFF_P_/QN to u_update.warp.sum_y_high[8]$_DFF_P_/D
    setup/shift/SS       +782.6 ps  u_config_ring.u_node.load_data[59]$_DFFE_PP_/QN to u_config_ring.cfg_age1[10]$_DFFE_PP_/D
    hold/func/FF           +5.6 ps  u_bank_3.write_data[233]$_SDFF_PP0_/QN to u_bank_1.sram_write$_SDFF_PP1_/SI

``lupus_eft`` gave SIGNOFF PASS with 30 passed and the figures of release 1.3 (setup +81.7 ps,
hold +5.4 ps, 84,088 synthesized cells, 97.38 mW). Both configurations' mutants passed with
28 of 30 and 19 of 20 caught; the survivors were 7, 31 and 104 in each (9 took the place of
31 in signoff-record-14's ``lupus_eft-eco``). The rtl check left 273 of 48,753 compare points
to random runs for ``lupus_eft`` and 276 of 48,760 for ``lupus_eft-eco``. ``signoff lock``
passed on the release clone.

Surviving mutants
-----------------

Each configuration's mutants check ended with three survivors. From the release run's
report of ``lupus_eft`` (that of ``lupus_eft-eco`` names the same mutants in the patched
copy)::

    note: all: set aside by rule, without proof, and redrawn: 9, 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 7 (all): rtl/track_update.sv:325: u_update.stage_sum[19] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 10)
    note: survivor 31 (all): rtl/corner_circle.sv:107: bit 1 of a constant inverted in 'length[p] <= COUNT_BITS'(ARC_MAX)', in the logic of u_corner.u_inner.pixel_pass (Yosys's $le, pin B, bit 1 of 3)
    note: survivor 104 (control): rtl/surface_bank.sv:101: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_bank_0.data_patch

In signoff-record-14's ``lupus_eft-eco``, 9 survived in place of 31.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench passes
   * - 7, bit 9 of a score stuck at 0
     - A score never sets bit 9, since 32 events of weight 3 reach 96.
   * - 9, the test pin of bank 7's slot clock gate inverted
     - The slot registers load every cycle, but each extra load is overwritten before the
       bank reads it.
   * - 31, the inner circle's arc bound ``ARC_MAX`` read as 4 in place of 6
     - The mutant changes one pixel's compare, and no window had an inner arc of 5 or 6
       whose only qualifying pixel was that one. The corner bound windows added after the
       release kill it (``runs/bench-cases.rst``).
   * - 104, bank 0's ``data_patch`` reset to 1
     - It only opens the weight register during the core reset, when zeros are loaded, and
       every patch rewrites the column before it is used.
