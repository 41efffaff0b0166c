First placement
===============

We ran the physical flow (``make place``) from the synthesized netlist to detailed placement,
in func mode at SS with ideal clocks and the 1.0 GHz clock of the constraints. The netlist
is the full design with N_TRACKS at 12: 81,538 cells, of them 15,407 registers. The reports
are in ``build/pnr/reports`` and the pictures in ``build/pnr``.

Floorplan
---------

The core is sized so that the cells, with every flop counted as its scan twin, and the nine
macros fill 53% of it. The die is 4:1 with a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area after scan replacement
     - 12,636 um2
   * - Macro area
     - 23,900 um2
   * - Die
     - 535.680 x 133.920 um
   * - Core
     - 531.360 x 129.600 um (68,864 um2)
   * - Utilization at the floorplan
     - 53.06%
   * - North band, bank row, south band
     - 16.17, 84.00 and 29.43 um
   * - Channels
     - 20.048 um
   * - Hub
     - 168.926 um
   * - West strip
     - 16.200 um

Of the 15,407 registers, 15,392 became SDFH scan flops. The twelve stages of the six
``lupus_sync`` instances and the three flops of ``lupus_reset_sync`` stay off the chains. The
eight ``clk`` chains hold 1,892 or 1,893 flops each, and the ``ring_clk`` chain holds 251.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst slack, func at SS
     - +110.8 ps
   * - TNS
     - 0
   * - Placed cells (taps not counted)
     - 92,674
   * - SLVT share
     - 1.6%
   * - Utilization (cells, taps and macros)
     - 54.6%
   * - Global route overflow
     - 0 (17.97% of the resources used)

.. list-table::
   :header-rows: 1

   * - Region
     - Cell density
     - Vertical tracks
     - Horizontal tracks
   * - Channel 0-1
     - 49.4%
     - 49.5%
     - 20.8%
   * - Channel 2-3
     - 53.6%
     - 54.4%
     - 25.4%
   * - Channel 4-5
     - 54.8%
     - 53.5%
     - 24.8%
   * - Channel 6-7
     - 51.4%
     - 53.4%
     - 21.9%
   * - Hub
     - 40.7%
     - 23.3%
     - 24.3%
   * - North band
     - 13.1%
     - 4.5%
     - 8.3%
   * - South band
     - 29.0%
     - 20.6%
     - 31.4%

Track shares are taken from the global route guides in each region. The channels stay near
half full, with the read-data and write-data slices, the merge and the hold room in them.

Cause and fix
-------------

On the netlist before N_TRACKS was lowered (86,632 cells), the first placement missed by
43.6 ps. Both failing paths ran from a bank's age bound or read data through the comparator
chain of the weight quantizer (seven OA332 stages) to ``weight_column``. The placer put the
comparator at the top of the channel, beside the write-data slice, so its result travels
about 80 um down to the quantizer register in the south band. In both paths an x1 inverter
drove that wire, at 140 and 185 ps of slew::

     1   16.1  184.8  101.0  877.9 ^ _157504_/Y (INVx1_ASAP7_75t_SL)
     1    0.9   23.1   74.7  952.6 ^ _157505_/Y (AO32x1_ASAP7_75t_L)
                                 -12.5   slack (VIOLATED)

A setup repair limited to the failing paths changed nothing there. We now size and buffer
the whole design for 50 ps of setup slack after repair_design, without rebuilding logic, so
the equivalence check of the placed netlist keeps its speed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Repair
     - Worst slack
     - TNS
     - SLVT
   * - 86,632 cells
     - failing paths only
     - -43.6 ps
     - -56.1 ps
     - 2.3%
   * - 86,632 cells
     - sizing and buffering, 50 ps
     - +106.6 ps
     - 0
     - 1.2%
   * - 81,538 cells
     - none
     - +7.4 ps
     - 0
     -
   * - 81,538 cells
     - sizing and buffering, 50 ps
     - +110.8 ps
     - 0
     - 1.6%

The worst paths after the fix are the same quantizer paths (+110.8 ps), the merge from read
data to write data (+115.8 ps) and the corner detector's circle compares (+117.4 ps). The
worst path through an SRAM has 272.8 ps.

Open points
-----------

* The design places 92,674 cells at the lower end of N_TRACKS, against about 50,000 planned.
  The die follows the 53% rule, so it is 536 x 134 um rather than 500 x 125 um.
* The global route estimate finds no overflow, but its tightest cells lie along the SRAM
  edges (this run: bank 4's edge beside the hub, at 119% of what detailed routing can fill),
  and 7.9% of the die is above 100%. Routing has not been tried.
* The north band beside the banks and the west strip stay nearly empty (13% and 1.5%), since
  the ring logic and most of the sequencer gather at the hub. We have not moved them.
* Hold, shift mode and the clock tree are not judged at this stage, and the chains have not
  been shifted in simulation.
