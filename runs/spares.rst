Spare cells
===========

Release 1.3 lays the design out again from the patched RTL, on the fixed outline of
release 1.2, with 48 clusters of spare cells placed after the first global placement
("Lupus-EFT plan", Spare cells). The runs below decided the flow. Each started from the
same synthesis (84,088 cells), floorplan, grid and slices, at eight threads; the pins are
those of release 1.2 from route-pins-d on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Result
   * - place-spares-a
     - 56bee80
     - spares placed; the template SRAM's tap at its gate's leaf buffer
     - tree stage 2,047 hold cells, 491 of them at the template SRAM's inputs
   * - tree-nospares
     - 56bee80 without the spare stage (uncommitted)
     - control without spares, to the tree stage
     - template lead 63.0 ps at FF, 1,171 hold cells at the tree stage
   * - route-spares-b
     - 9eeb53e
     - the template SRAM's tap at its gate
     - lead 43.2 ps at FF, 1,803 hold cells at the tree stage, routed with 0 markers
   * - signoff-spares-b
     - b25b92c (layout route-spares-b)
     - ``make signoff``
     - SIGNOFF FAIL: electrical (three ``scan_en`` pins over the slew limit) and record
       (the rows of 1.1); 28 passed, own checks 10 of 10
   * - route-scan-en-c
     - 0913e06 (built uncommitted, from route-spares-b's placement)
     - ``scan_en`` trunk in slices of 120 um, tree tops beyond 60 um through repeaters
     - electrical and slack PASS in a run of those two checks (setup +79.6 ps, hold +7.8 ps)
   * - route-nospares-c
     - 0913e06 without the spare stage (uncommitted)
     - control without spares, to the final database
     - 97,169 cells, flow setup +64.2 ps and hold +7.2 ps, 0 markers
   * - signoff-record-13-try
     - 0913e06
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - stopped after about 30 minutes: the pin table from the views of route-spares-b
       differed from that of release 1.2 (see "Pins" below)
   * - place-pins-d
     - 3d817ab
     - every signal pin fixed at its place of release 1.2
     - the cover stopped: 8 registers beyond 30 um of every allowed centre
   * - route-pins-d
     - 5ce8871
     - centres also just beyond a keep-out
     - 48 clusters, 720 cells; 1,048 hold cells; routed with 0 markers; the layout of
       the record and release runs
   * - route-nospares-d
     - 5ce8871 without the spare stage (uncommitted)
     - control without spares, to the final database
     - 96,974 cells, 843 hold cells, flow setup +70.1 ps and hold +3.8 ps, 0 markers

Placement and cover
-------------------

In route-pins-d the cover chose 48 centres among the registers' places after global
placement, at most 30 um (Manhattan) from every register and outside the keep-outs. The
centres in um, from its placement log (the record and release runs place the same)::

    ch01   3  (46.5, 80.0) (55.0, 45.5) (59.5, 88.5)
    ch23   4  (137.5, 61.5) (144.5, 46.0) (146.0, 92.0) (154.5, 101.5)
    ch45   3  (389.0, 58.0) (398.0, 92.0) (399.0, 46.0)
    ch67   3  (483.5, 88.0) (486.0, 46.0) (497.0, 80.5)
    hub   11  (207.5, 76.0) (214.5, 46.0) (231.0, 75.0) (235.0, 82.5) (256.5, 109.0)
              (261.5, 46.0) (284.5, 46.0) (290.5, 111.5) (314.5, 76.0) (335.0, 115.5)
              (340.5, 76.0)
    north  8  (74.0, 120.0) (193.5, 120.0) (206.5, 118.5) (218.5, 120.0) (297.0, 121.0)
              (365.5, 120.0) (413.0, 120.0) (454.0, 120.0)
    south 16  (59.0, 26.5) (100.5, 29.0) (151.0, 26.5) (201.5, 10.0) (205.5, 31.5)
              (216.0, 31.0) (261.0, 31.0) (295.0, 4.0) (300.0, 24.5) (306.5, 6.5)
              (329.0, 30.5) (350.0, 29.0) (391.5, 27.0) (437.0, 29.0) (480.5, 26.5)
              (481.0, 29.5)

``doc/figures/placement_spares.png`` (``make picture``, placement map of route-pins-d)
draws the spare cells as yellow squares over the placement coloured by region, with the
slice registers in red and white.

No spare cell lies between y 32 and 45 um: the cells nearest the band stand at y 31.59
(top 31.86) and 45.09 um. One cluster, at (314.5, 76.0) beside the hub's score slices,
has its flops 8.2 um from its centre; every other cell is within 4.1 um. The greedy
cover leaves some clusters close together (two south-band centres 3.5 um apart, at
(480.5, 26.5) and (481.0, 29.5)), so a tighter cover would need fewer clusters.

On the routed layout the own spare check gives, for every register, the nearest spare of
each master:

.. list-table::
   :header-rows: 1

   * - Master
     - Spares
     - Farthest register from its nearest spare (um)
   * - ``SDFHx1``
     - 96
     - 33.05
   * - ``INVx1``
     - 96
     - 31.70
   * - ``NAND2x1``
     - 96
     - 32.10
   * - ``NOR2x1``
     - 96
     - 31.08
   * - ``NAND3x1``
     - 48
     - 32.99
   * - ``NOR3x1``
     - 48
     - 32.24
   * - ``AO21x1``
     - 48
     - 32.10
   * - ``OA21x2``
     - 48
     - 32.51
   * - ``BUFx2``
     - 48
     - 32.89
   * - ``BUFx4``
     - 48
     - 33.26

No register lies beyond 40 um. The 720 spare cells are 0.74% of the 97,937 placed cells
of route-pins-d. The check fails, as it must, on a copy of route-spares-b's layout without
the hub's spares (4,220 registers beyond 40 um, up to 74.79 um).

Template SRAM tap
-----------------

place-spares-a clocked the template SRAM 12 ps ahead of its patch registers at FF, against
39 ps in release 1.1, and the tree stage put 491 hold cells at its inputs. The tree
builder had given the patch gate a leaf buffer shared with the window and rank gates across
the hub, 52 um west of the patch gate, and the SRAM's tap stood beside that leaf::

    CTS SRAM u_update.spawn.template_sram.macro on sram_tap_net_8 leads its registers by 11.8 ps at FF and 51.7 ps at SS
    CTS cells added by hold repair: 2047 (scan 54, sram input 491, read data 0, input port 440, register 1062, total 2047)

The control tree-nospares led by 63.0 ps with the leaf next to the gate. The tap now stands
at the gate, as a bank's does at its gates, so a shared leaf no longer moves it::

    CTS SRAM u_update.spawn.template_sram.macro on sram_tap_net_8 leads its registers by 43.2 ps at FF and 83.6 ps at SS
    CTS cells added by hold repair: 1803 (scan 53, sram input 0, read data 0, input port 440, register 1310, total 1803)

scan_en slew
------------

signoff-spares-b failed electrical on three pins of the ``scan_en`` tree, which is
dont_touch, so that no repair reached them::

    fail slew/func/SS: 3 pins over; worst scan_en_trunk_2/A 0.3801 ns (at most 0.32), scan_en_tree_2_1_9/A 0.3406 ns (at most 0.32)

The trunk's repeaters stood 177 um apart in the south band, and tree tops hung up to 100 um
away on the trunk nets. Slices of at most 120 um give six trunk repeaters, and tops beyond
60 um are reached through repeaters. On the same placement (route-scan-en-c) electrical
passed 13 of 13, and the own ``scan_en`` check passed with a spread of 388 ps at SS, where
route-spares-b spread 493 ps.

Pins
----

The pin placer of the pin stage spreads the pins by the netlist, and on the patched
netlist it moved all signal pins of release 1.2 but the scan inputs. The views of
route-spares-b gave, for example, ``ev_data[63:0]`` at 193.548 to 350.220 um where 1.2 has
193.548 to 238.572, and ``clk`` at 83.052 um where 1.2 has 90.252. The pin stage now
places each signal pin at its centre and size in release 1.2's final DEF, from a file that
``flow/pin_plan.py`` wrote. The pin, outline and strap tables regenerated from the views
of route-pins-d equal those of release 1.2. The moved pins were also behind most of the
hold cells of route-spares-b and route-scan-en-c: with the pins of 1.2 (and the cover
change below) the tree stage added 1,005 and the route stage 43, against 1,803 and 1,282.

With those pins, eight registers of banks 6 and 7 placed in the north band within 3 um of
the bank row, inside a macro's keep-out box, and no other register place lay within
30 um, so the cover stopped (place-pins-d)::

    spare_sites: 8 registers lie beyond 30.0 um of every allowed centre, such as u_bank_6.access_read$_SDFF_PP0_

A register inside a keep-out now offers the points 0.5 um beyond its edges as candidates.

What the spares cost
--------------------

route-nospares-d runs the flow of route-pins-d without the spare stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares (route-pins-d)
   * - Density at placement, channels and hub
     - 49.6 to 54.1%, hub 45.2%
     - 49.9 to 54.4%, hub 45.4%
   * - Track use at placement (vertical, horizontal), fullest channel
     - 54.2%, 26.4%
     - 54.4%, 26.6%
   * - Worst setup at placement
     - +90.7 ps
     - +91.5 ps
   * - Hold cells at the tree stage, on global routes
     - 774, 69
     - 1,005, 43
   * - Flow setup and hold at the final database
     - +70.1 ps, +3.8 ps
     - +61.4 ps, +2.0 ps
   * - Placed cells at the final database
     - 96,974
     - 97,937 (720 of them spares)
   * - Route gcells above 80%, 90%, 100%
     - 10.64%, 5.47%, 2.13%
     - 10.93%, 5.75%, 2.30%

The spares cost 0.3 points of density and of track use at most, about 0.3 points of
gcells above 80 to 100%, and 205 hold cells, since the 96 spare flops on ``clk`` change the
tree builder's clusters. Setup at the final database is 8.7 ps lower by the router's
extraction. The gcells above 100% rose from release 1.1 (1.86%, ``runs/eco-held.rst``)
to 2.13% in the control too, so most of that follows the new netlist. The fullest gcells
stay at y 32 to 45 um along the banks' lower edges (145%), where no spare stands
(``doc/figures/congestion_route_13.png``, the route guides of route-pins-d).
