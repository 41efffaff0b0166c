First route
===========

We took the placed design through the clock tree, global and detailed routing, the ECO stage,
fill and the final database (``make gds picture``), with the router on 8 threads. Every stage
from the tree on times the SS and FF corners in one session, repairs setup at SS and hold at
both, and reads the func SDC again once the tree is built, so the port budgets count from the
registers' mean clock arrival. Reports are in ``build/pnr/reports`` and the pictures are
``build/pnr/final.png`` and ``final_small.png``.

Three routes were needed, each with a floorplan fix found in the one before. The tables name
them route-first, route-second and route-third. Route-third is the layout that went to
sign-off. Slacks in this record come from the flow's own extraction unless a line says
otherwise.

Clock tree
----------

The ``clk`` tree is built with BUFx12 (SLVT) from the port on the west edge, with clock
wires priced on M5 and the builder's skew bound at 25 ps. The nine SRAM clock pins are taken
off ``clk`` before the tree, and after it they get a small tree of their own, hung from the
``clk`` port net. We tried two other ways first:

* A buffer per SRAM on the nearest tap of the register tree. The middle levels of the tree
  arrive at about 266 ps at SS, but a tap within 80 um of the outer banks (0, 1, 6 and 7)
  gave 340 to 355 ps at the SRAM pin, against a target of 300 ps.
* A separate SRAM tree from a trunk tap near the hub. The builder's tree for nine pins over
  480 um takes 180 to 195 ps from its root, so a hub tap at 130 to 240 ps put the SRAMs at
  348 to 450 ps.

From the port, the SRAM tree lands at 324 to 329 ps with 1.6 ps between the nine pins. The
offset then follows the register tree's own latency, which moved between runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Register latency SS (mean)
     - SRAM offset SS
     - Register latency FF (mean)
     - SRAM offset FF
     - Hold cells at the tree
   * - route-first
     - 367.6 ps
     - 43.4 to 45.0 ps
     - 245.1 ps
     - 26.0 to 29.5 ps
     - 9,014
   * - route-third
     - 400.9 ps
     - 71.4 to 72.9 ps
     - 270.0 ps
     - 47.5 to 50.9 ps
     - 5,118

Route-third meets the 45 ps at FF, but not by construction. Hold at the SRAM inputs is
repaired to the same 10 ps margin as everywhere else, so the shortfall of route-first was
made up by hold cells, about 3,900 more of them. ``ring_clk`` has 1.2 ps of skew at 196 ps
latency, and ``scan_en`` is buffered as a tree of 27 to 31 levels with at most 165 loads a
net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-first
     - route-second
     - route-third
   * - Bank row, template y
     - 31.632, 50.256 um
     - 32.400, 51.840 um
     - 32.400, 51.840 um
   * - Gap between banks 1-2 and 5-6
     - 0.014 um
     - 0.068 um
     - 0.122 um
   * - ``clk`` tree skew (builder), latency at SS
     - 37.3 ps, 332.5 to 369.9 ps
     - 23.7 ps, 331.9 to 355.6 ps
     - 26.5 ps, 367.2 to 393.7 ps
   * - Worst slack after the tree, setup / hold
     - +94.1 / +10.0 ps
     - +76.6 / +10.0 ps
     - +84.8 / +10.0 ps
   * - Global route, before repair: WNS, TNS, hold
     - -47.3, -170.7, -27.5 ps
     - -51.6, -173.6, -10.1 ps
     - -1.0, -1.0, -16.0 ps
   * - Global route overflow
     - 1
     - 1
     - 3
   * - Worst slack after repair on global routes, setup / hold
     - +75.5 / +8.8 ps
     - +66.1 / +9.0 ps
     - +56.9 / +8.9 ps
   * - Router markers after detailed route
     - 8
     - 2
     - 0
   * - Worst slack routed, setup / hold (TNS 0)
     - +73.5 / +7.8 ps
     - +76.4 / +6.6 ps
     - +55.0 / +9.7 ps
   * - Cells (taps and fill not counted)
     - 108,609
     - not taken
     - 100,418
   * - Cell area with taps, and with macros
     - 15,215.5 and 39,115.6 um2
     - not taken
     - 14,551.6 and 38,451.7 um2
   * - Utilization (cells, taps and macros)
     - 56.8%
     - not taken
     - 55.8%

Global routing used 22% of the tracks on M2 to M7. Its fullest cells stay at bank 4's pin
edge beside the hub, at 120 to 123% of what detailed routing can fill, and the few
overflowing edges there were cleared by the detailed route in every run. Detailed routing took
1.5 to 2.4 minutes on 8 threads.

The worst path at global route in route-first ran from the sequencer's ``patch_row_last`` to
``u_patch.template_low[16]``, with the launch clock 54 ps later than the capture clock and two
x1 inverters driving 14 and 17 fF::

     11   13.7  188.9  132.6 1000.0 ^ rebuffer13344/Y (INVx1_ASAP7_75t_L)
                             -47.3   slack (VIOLATED)

The repair on global routes sizes and buffers such paths without rebuilding logic, and they
met by 55 to 76 ps once routed.

Cause and fix
-------------

Before route-first, a trial route of the first tree stopped in detailed routing with DRT-0073:
4,705 SRAM pins had no access point. With the bank row at 31.590 um the M4 pins fell between
M4 tracks (0.012 um plus a multiple of 0.048 um), since an SRAM's pins sit on that grid only
when its bottom edge is a multiple of 0.048 um from the core's. Route-first moved the row to
31.632 um and routed.

Route-first ended with 8 markers, all metal spacing between the obstructions of banks 1 and 2
and of banks 5 and 6 on M1 to M4::

    violation type: Metal Spacing
        srcs: inst:u_bank_1.u_sram.macro inst:u_bank_2.u_sram.macro
        bbox = (104.9080, 31.6320) - (104.9220, 115.6320) on Layer M4

The SRAM is 33.25 um wide, no whole number of 0.054 um sites, so rounding the second bank of
each pair to a site left 14 nm between them. We fixed the floorplan in two steps:

* The macros go on a grid of 2.16 um in y, which is both eight rows and 45 M4 tracks, because
  the floorplan check holds macros to the row grid. The bank row is now at 32.400 um and the
  template SRAM at 51.840 um.
* The two banks that meet keep at least 0.08 um apart, rounded up to a site. A gap of
  0.068 um (route-second) still broke the 0.072 um spacing of wide M4 on 2 markers; 0.122 um
  routes clean.

The ECO stage found nothing to repair on route-third (worst setup +55.0 ps, hold +9.7 ps, no
limit violation), so it passed the routed database on unchanged.

Sign-off's own timing of route-first (``--only slack,electrical``) passed both groups, with
+87.2 ps of setup slack and +7.9 ps of hold slack::

    PASS  electrical   13 of 13 items passed, 1581 s
    PASS  slack        36 of 36 items passed, 1584 s
    figures: period_ns=1 setup_slack_ns=0.08715 hold_slack_ns=0.007887

Open points
-----------

* The SRAM offset is what the register tree leaves, 43 to 73 ps at SS in these runs. A
  repeated SRAM trunk of our own from the port, with each bank's tap set by its distance,
  would make it a fixed value.
* Hold repair adds 5,000 to 9,000 cells (about 2% of the area), most of them on scan paths
  from QN to SI, which the func mode times.
* The tightest global-route cells sit at bank 4's pin edge by the hub. They route clean, but
  they are where the next growth of the hub will overflow first.
* The stage rules of the layout include the netlist's date, so a synthesis run that writes
  the same netlist again still reruns every stage (about 8 minutes to the route).
