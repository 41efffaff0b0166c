First sign-off
==============

We ran the whole sign-off once (``signoff run signoff/lupus_eft.toml --out
build/signoff-full``) on route-third, the layout of the first route record: the final DEF with
fill, the GDS merged from the kit's cell layouts, and the synthesized netlist. The run took
120 minutes, far more than the 20 to 40 that we planned for. drc ended 46 minutes in, the
timing groups after 93 minutes and the routing check, which checked two of its tiles again in
quarters, after 119. The die holds about 996,000 filler cells beside the 100,418 placed
cells.

Verdict
-------

The run fails, but every check of the layout, the timing and the decks passed on its own
items. Those groups are listed as failed only because their pending rows said that no routed
layout existed yet, and a row under which nothing fails fails the check. We removed those rows.
What still fails belongs to the testbench, the RTL and the run itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - bench
     - 13 of 16 items
     - test=resets and test=templates: ``warp_ready`` high two cycles after ``rst_n`` was
       sampled low; test=pairs stops in its setup (the lattice holds 11 tracks)
   * - coverage
     - error
     - the coverage run needs test=resets to pass
   * - mutants
     - open
     - test=resets fails with no mutant on
   * - structure
     - open, 6 of 7
     - 9 unread inputs outside [[allow]]: ``ev_data[20]`` and ``ev_data[43:36]``
   * - record
     - open
     - the run was made without ``--record``

The unread inputs follow from the interface: the tick is ``time[15:1]``, so ``time[0]``
(``ev_data[20]``) and ``time[23:16]`` (``ev_data[43:36]``) are never needed, and they now
stand under [[allow]] with that reason.

The bench failures were not the design's. The testbench was being extended with the runs
``corners``, ``pairs`` and ``templates`` while this run read it, and it took a half-finished
copy. With the finished bench and the [[allow]] entry, a later partial run
(``--only lock,design,bench,coverage,structure --out build/signoff-verify``) passed all five
checks, with 16 of 16 bench items and coverage above 90% of lines and branches, and a mutant
run (``--only mutants``) caught 28 of 30 mutants over all modules and 18 of 20 in control
logic. Those two runs did not repeat gatesim, power or any layout check, which took the
earlier bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS (FF, TT)
     - +69.3 ps (+338.0, +302.2 ps)
   * - Setup slack, shift at SS
     - +806.6 ps
   * - Hold slack at FF (SS, TT), both modes
     - +6.5 ps (+26.5, +16.7 ps)
   * - Clock latency at SS, skew, clock-pin slew
     - 377 ps, 43.5 ps, 20.6 ps
   * - Port skew
     - 16.4 ps
   * - Router violations, DRC violations
     - 0, 0 (91,048 markers in 14 rules that stock blocks break too)
   * - IR drop
     - 0.69% (4.9 mV)
   * - Power
     - 97.5 mW, of it 76.4 mW in the SRAMs
   * - Placed cells, logic cells
     - 100,418, 81,390
   * - Cell area, utilization
     - 14,347 um2, 55.8%
   * - Wire length, vias
     - 1.214 m, 1,279,331
   * - Bench rate
     - 200.09 Mevents/s (goal at least 200)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, route-third
     - Sign-off
   * - Worst setup slack
     - +55.0 ps
     - +69.3 ps
   * - Worst hold slack
     - +9.7 ps
     - +6.5 ps
   * - Router markers
     - 0
     - 0

The flow's extraction reads setup 14 ps worse and hold 3 ps better than sign-off, so the hold
margin of 10 ps in the flow leaves about 6 ps at sign-off. The ECO stage had nothing to repair,
and sign-off found nothing either. DRC ran on 152 of the die's 756 windows, and the SRAMs were
checked as black boxes from their LEF pins in drc and lvs.

Open points
-----------

* We have not measured how much of the run time the fillers take. Decap cells placed before
  detailed routing would cut their count, since decap cells added after routing can break
  spacing to the wires.
* The hand-off views were not part of this run.
* The next whole run takes ``--record``, and its row in ``runs/signoff.csv`` is committed.
