Recorded whole run
==================

Run signoff-record is the whole sign-off of route-extract, built from a clean checkout of
commit c744284 with an empty build folder: ``make signoff`` built synthesis and every
layout stage (the final DEF equals the one of route-extract built beside it, byte for
byte), and the whole run was then started by hand with ``--record`` after ``--release
--record`` together were refused (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). It wrote the 14 main figures into
``runs/signoff.csv``.

::

    SIGNOFF PASS lupus_eft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_rate_mevps=200.09 synth_cells=81529 die_area_um2=71738 core_area_um2=68864
      cell_area_um2=14114 wire_length_um=1.1757e+06 power_mw=96.729 period_ns=1
      setup_slack_ns=0.088411 hold_slack_ns=0.004601 timed_endpoints=66696 exceptions=12
      excepted_endpoints=480 max_delays_ns=1

Worst paths
-----------

Setup at SS, mode func (the report's three worst endpoints)::

    +88.4 ps  u_update.warp.product_00_low[0]  to u_update.warp.sum_x_high[15]
    +95.6 ps  u_sequencer.slot_phase[0]        to u_update.table_entries.hit[10]
   +103.5 ps  u_update.warp.operand_x[2]       to u_update.warp.product_10_low[21]

Hold at FF, mode func::

     +4.6 ps  u_bank_3.write_data[184] to u_bank_3.u_sram.macro/wd_in[184]
     +5.9 ps  u_bank_3.write_data[90]  to u_bank_3.u_sram.macro/wd_in[90]
     +8.4 ps  u_bank_6.write_data[178] to u_bank_6.u_sram.macro/wd_in[178]

Other figures of the run: port skew 19.1 ps (clk, SS, limit 50), worst clock slew 22.9 ps
at TT, worst signal slew 274 ps at SS (limit 320), static IR drop 0.85% on VDD and 0.83% on
VSS (limit 2%), power 96.7 mW at TT on the workload (SRAMs as their typical view and stated
figures, so an estimate), 0 opens, shorts and routing rule violations, DRC clean outside
the 14 rule classes that stock blocks break too, LVS clean, coverage 99.6% of lines and
99.1% of branches, mutants 28 of 30 and 19 of 20.

Time
----

The run took 51 minutes at 11 cores, with the own checks and the hand-off views running
beside it (``make signoff``), against 120 minutes for signoff-first. The routing check now
ends 41.5 minutes in (119 in signoff-first) and drc 48.8 minutes in (46), since drc shared
the machine with the views. Its peak memory was 18 GB.

Own checks
----------

Seven of the eight own checks passed on this layout. ``check-sram-clock`` failed: the SRAM
lead over the registers' mean at FF came to 43.1 ps against the plan's 45 ps, now that the
final SPEF is extracted as sign-off extracts it (52 to 54 ps on the router's extraction),
while sign-off's hold at every SRAM input passed (+4.6 ps at worst). The next commit aims
the lead at 70 ps instead of 64.
