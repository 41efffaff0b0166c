Configuration ring repairs and the layout of release 1.5
========================================================

Release 1.5 mends four faults of the configuration ring and lays the design out again from
synthesis, with ``CONTROL.SPAWN_OFF`` in the RTL in place of release 1.4's spare cells.

Faults and repairs
------------------

Lost write in a burst
  The core copied ``write_flag_sync`` into ``flag_seen`` when a load started, and the ring
  took the snapshot when the synchronized request arrived, about three ``ring_clk`` cycles
  later. A write between the two was in the snapshot but still counted as not loaded. One
  more write before the next load could start turned the flag back to ``flag_seen``, and no
  load started. With frames sent back to back at a ring period of 10 ns, the last write of
  a run of exactly four or eight frames was lost, and with one idle cycle between frames
  the seventh of seven. The ring now puts the write flag into the snapshot
  (``load_data[81]``), and the core sets ``flag_seen`` from it when the load is done (commit
  59a786b). The first load after a core reset and the re-arm at a ring reset use the same
  detector.

Status copy in a core reset
  ``status_request`` was held at 0 for the whole core reset, and the ring's copies of
  ``STAT_OUTSIDE``, ``STAT_REFUSED`` and ``STAT_FLAGS`` bit 0 had no reset. A read during a
  core reset returned the counts from before it, and after power-up random values (X in
  the four-state bench). Only the ring reset now holds the request low, so the copy runs on
  with the cleared values, and the ring reset clears every ring copy, as it already cleared
  ``HELD``'s (59a786b). The four-state run of the own checks still passes (no unknown
  control output).

HELD's status copy
  ``core_to_ring_held`` in the crossings named every ring status copy but
  ``u_config_ring.u_node.stat_held``, so that ``clk`` to ``ring_clk`` path was timed as
  synchronous with a hold check, in sign-off and in the hand-off SDC. It is in the list now,
  and ``u_config_ring.flag_seen`` (which now takes ``load_data[81]``) and
  ``u_config_ring.cfg_spawn_off`` are in ``ring_to_core_held`` (63d0118).

Views' SDC
  ``make views`` described release 1.4's database but took the SDC of ``constraints/``, so
  the delivered SDC lacked the held-data exception of the spare flop that held the core's
  ``SPAWN_OFF``. The views now take the layout folder and each mode's SDC files from one
  sign-off configuration (``VIEW_CONFIG``) through ``flow/views_config.py`` (c285b61). For
  ``lupus_eft-eco`` it gives ``build/eco/pnr`` and ``build/eco/src/constraints/func.sdc``.

Tests
-----

The ring run sends runs of 1 to 9 writes back to back, one idle cycle apart and with a
read or another instance's frame between them, at a ``ring_clk`` period of 10 ns, and the
first two spacings also at 9.5 and 10.5 ns. The last write of each run goes to
``ORIGIN_X``, ``ORIGIN_Y`` or ``CONTROL``, and four events from the first phase-0 cycle at
or after ``w + 100`` lie just outside the region as last written, so an older origin or a
disabled core leaves ``STAT_OUTSIDE`` short when the group's count is read (dba591d).

The resets run reads ``STAT_OUTSIDE``, ``STAT_REFUSED`` and ``STAT_FLAGS`` 40 ``ring_clk``
cycles into a held core reset with all three non-zero before it, in the first frame after
a ring reset inside that reset and 30 cycles later, and at power-up with ``rst_n`` still
low, in the first frame after the ring reset and 30 cycles later. Each read must return 0
(643dc39). Its reads right after a ring reset accept 0 or the core's flags in both bits of
``STAT_FLAGS`` together (94f9ea3).

Three faults put back the old behaviour, and the four SPAWN_OFF faults now patch
``rtl/``. Each fails the bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - What it puts back
   * - ``load_flag_at_start``
     - the write flag copied when a load starts
   * - ``status_copy_core_reset``
     - the status request held low in a core reset
   * - ``status_copy_no_ring_clear``
     - ring copies of ``STAT_OUTSIDE``, ``STAT_REFUSED`` and bit 0 that the ring reset
       leaves as they are
   * - ``spawn_off_ignored``, ``spawn_off_not_loaded``, ``spawn_off_ring_reset``,
       ``spawn_off_late``
     - those of release 1.4, with their hunks made again against ``rtl/``

A scratch configuration with these seven faults alone gave faults 7 of 7 (678 s). The
first form of the bench failed on the repaired RTL in the resets run, whose reads of
``STAT_FLAGS`` right after a ring reset expected bit 0 to survive it.

Load times. A standalone simulation of ``config_ring`` at the nominal clocks, over 17
phases of ``ring_clk`` against ``clk`` and runs of 1 to 9 writes, gave these cycles from
``w`` to the new value in the core's copy. No write was lost.

.. list-table::
   :header-rows: 1

   * - Frames
     - Last write of a run
   * - one write alone
     - 43 or 44
   * - back to back
     - 23 to 64
   * - one idle cycle apart
     - 23 to 74
   * - two or three idle cycles apart
     - 43 or 44

With one idle cycle the writes come every 50 ns and a load cycle takes about 66 ns, so each
load waits for the one before until a write lands ahead of a snapshot. The simulation
is not in the repository, and it was not run on the old RTL.

Layout
------

The RTL of 1.5 synthesizes to 82,190 cells (84,088 for release 1.3's RTL and 80,583 for
1.4's patched copy). The first layout, route-ring-a, closed in the flow but failed
sign-off's clock slew at TT on one pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2274 s
           fail slew/func/TT: 79.898 ps (at most 60), u_bank_1.sram_enable$_SDFF_PP1_/CLK; 1 of 15513 pins over

The placer had put bank 1's enable register at x = 67.6 um, beside its SRAM, and the
bank's eight address registers at 232 to 245 um, and the matched chain that clocks these
ungated registers stood at their centre (217.8 um). The flow now gives a group of them
that lies more than 40 um from every other one a chain of its own with the same stages
(dac3b7c). Banks 0, 1, 2, 6 and 7 got a second chain in route-ring-b, and the worst clock
slew at TT fell to 27.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-pins-d (1.3)
     - route-ring-a
     - route-ring-b (1.5)
   * - Setup and hold after the tree (flow, ps)
     - not kept
     - +77.9, +8.1
     - +81.2, +9.2
   * - Hold cells added at the tree
     - not kept
     - 606
     - 599
   * - Setup and hold routed, after the ECO stage (flow, ps)
     - +61.4, +2.0
     - +66.6, +4.7
     - +73.8, +4.5
   * - Router markers
     - 0
     - 0
     - 0
   * - Placed cells, spare cells
     - 97,937, 720 in 48 clusters
     - 95,436, 735 in 49 clusters
     - 95,500, 735 in 49 clusters
   * - Global-route gcells above 100%, fullest
     - 2.30%, 145%
     - 2.37%, 145%
     - 2.22%, 145% (``doc/figures/congestion_route_15.png``)
   * - Sign-off setup and hold (ps), clock slew at TT
     - +81.7, +5.4, 55.8 ps
     - not read, 79.9 ps
     - +81.2, +3.7, 27.5 ps

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Result
   * - signoff-bench-a
     - 63d0118 (the repaired RTL)
     - ``signoff run --only design,bench``
     - bench 15 of 16: the resets run read ``STAT_FLAGS`` bit 0 as 0 right after a ring
       reset, which the ring reset now clears. The bench's expectation was changed (94f9ea3)
   * - route-ring-a
     - 63d0118
     - ``make gds`` from an empty build, eight threads
     - flow setup +66.6 ps, hold +4.7 ps, 0 markers
   * - signoff-layout-a
     - the same build
     - ``signoff run --only`` the layout, timing and logic groups
     - 18 passed, clocks failed (slew at TT, above); stopped before drc when the layout
       was built again
   * - route-ring-b
     - dac3b7c
     - ``make gds`` from the tree stage
     - flow setup +73.8 ps, hold +4.5 ps, 0 markers
   * - signoff-layout-b
     - dac3b7c
     - ``signoff run --only`` the same groups
     - SIGNOFF PARTIAL, 20 passed: setup +81.2 ps, hold +3.7 ps, clock slew 27.5 ps at
       TT, port skew 30.3 ps, IR drop 0.69% and 0.70%, drc and lvs pass
   * - checks-ring-b
     - dac3b7c
     - ``make checks``
     - 10 of 10
   * - load-times-15
     - 02f7f83
     - a standalone simulation of ``config_ring`` at the nominal clocks, 17 phases, runs of
       1 to 9 writes at 0 to 3 idle cycles apart (not in the repository)
     - no write lost; 43 or 44 cycles alone, up to 64 back to back, up to 74 one idle
       cycle apart (Tests, above)
   * - faults-ring-15
     - 5280ad4, on a scratch configuration with the seven new and moved faults alone
     - ``signoff run --only faults``
     - faults 7 of 7, 678 s
   * - signoff-record-15a
     - 4134a15, in the build of route-ring-b, bench without the status reads
     - ``make signoff SIGNOFF_FLAGS=--record``
     - every group that ended passed (mutants 28 of 30 and 19 of 20, survivors 7, 9 and
       104; gatesim 24 of 24; drc; own checks 10 of 10); the out-of-memory killer stopped
       it in the faults group, while the scratch faults above ran beside it, so neither
       faults nor record was judged and ``runs/signoff.csv`` was not written
   * - signoff-record-15b
     - 5280ad4, the same build
     - ``signoff run --only`` the figure groups ``--record``
     - stopped when the out-of-memory killer ended its routing check, while a local CI
       run compiled the faults beside it; nothing written
   * - ci-local-15a
     - 5280ad4, a clean clone, HOME empty
     - ``.ci/run`` beside signoff-record-15b
     - 4 of 5: place, eq, early and check-floorplan passed; ci-bench failed on one fault
       whose compile the out-of-memory killer stopped (bench, coverage and mutants passed,
       faults 17 of 18)
   * - signoff-record-15
     - 036860b, the same build, nothing else running
     - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 passed: bench 16 of 16, gatesim 24 of 24, mutants 28 of 30 and 19 of 20 (survivors 7, 9 and 104), faults 18 of 18, drc, lvs, setup +81.2 ps, hold +3.7 ps, 97.34 mW; own checks 10 of 10; wrote the rows of lupus_eft in runs/signoff.csv; 92 minutes
   * - signoff-release-15
     - 784e1ed, a clean clone with ``build/`` empty, nothing else running
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed: every stage built again from synthesis to the final DEF of
       route-ring-b (SHA-256 ``80fbf617...29b0d4``); record 16 of 16, faults 26 of 26 (the 18
       of the record run and the 8 wider corner bounds with ``release = true``), the other
       figures those of signoff-record-15; own checks 10 of 10; 101 minutes; release 1.5

Sign-off excerpt
----------------

signoff-record-15, check summary and worst paths (``build/signoff-full/report.json``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  crossings    8 of 8 items passed, 1026 s
   PASS  coverage     3 of 3 items passed, 1116 s
   PASS  electrical   13 of 13 items passed, 1345 s
   PASS  parasitics   3 of 3 items passed, 1354 s
   PASS  slack        36 of 36 items passed, 1361 s
   PASS  corners      11 of 11 items passed, 1361 s
   PASS  bench        16 of 16 items passed, 1537 s
   PASS  macros       11 of 11 items passed, 1695 s
   PASS  rtl          7 of 7 items passed, 2058 s
   PASS  equiv        6 of 6 items passed, 2167 s
   PASS  power        4 of 4 items passed, 2409 s
   PASS  exceptions   3 of 3 items passed, 2611 s
   PASS  constrained  19 of 19 items passed, 2612 s
   PASS  clocks       16 of 16 items passed, 2612 s
   PASS  sdc          23 of 23 items passed, 2613 s
   PASS  gatesim      24 of 24 items passed, 3152 s
   PASS  ir           2 of 2 items passed, 3184 s
   PASS  routing      6 of 6 items passed, 3861 s
   PASS  drc          3 of 3 items passed, 4085 s
   PASS  mutants      2 of 2 items passed, 4348 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 1118 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lupus_eft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS: 0.081201 ns (at least 0), u_update.warp.product_10_low[0]$_DFF_P_/QN to u_update.warp.sum_y_high[8]$_DFF_P_/D
   hold/func/FF: 0.003736 ns (at least 0), scan_in[0] to u_bank_1.sram_write$_SDFF_PP1_/SI
   setup/shift/SS: 0.77872 ns (at least 0), u_config_ring.u_node.load_data[33]$_DFFE_PP_/QN to u_config_ring.cfg_age3[14]$_DFFE_PP_/D
   port_skew/func/SS/clk: 0.030331 ns (at most 0.05), u_update.warp.warp_data_q[66]$_DFF_P_/CLK at 0.3408, mean 0.3711; 0 of 195 port registers over
   slew/func/TT: 27.489 ps (at most 60), u_sequencer.stage_y[3][3]$_DFFE_PP_/CLK; 0 of 15513 pins over

signoff-release-15, check summary (``build/signoff-full/report.json`` and the run's log). Its
worst paths and figures are those of signoff-record-15 above:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  crossings    8 of 8 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 917 s
   PASS  bench        16 of 16 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 992 s
   PASS  macros       11 of 11 items passed, 1229 s
   PASS  electrical   13 of 13 items passed, 1484 s
   PASS  parasitics   3 of 3 items passed, 1492 s
   PASS  corners      11 of 11 items passed, 1496 s
   PASS  slack        36 of 36 items passed, 1497 s
   PASS  rtl          7 of 7 items passed, 2008 s
   PASS  power        4 of 4 items passed, 2654 s
   PASS  exceptions   3 of 3 items passed, 2933 s
   PASS  constrained  19 of 19 items passed, 2934 s
   PASS  clocks       16 of 16 items passed, 2935 s
   PASS  sdc          23 of 23 items passed, 2935 s
   PASS  routing      6 of 6 items passed, 3184 s
   PASS  ir           2 of 2 items passed, 3288 s
   PASS  gatesim      24 of 24 items passed, 3865 s
   PASS  drc          3 of 3 items passed, 4062 s
   PASS  mutants      2 of 2 items passed, 4311 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       26 of 26 items passed, 1757 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lupus_eft: 30 passed; not applicable: frozen, antenna, rebuilt, levels
