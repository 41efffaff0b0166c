Fill and the time of the layout checks
======================================

The whole run signoff-first took 120 minutes. Its drc check ended 46 minutes in and the
routing check, which checked two of its tiles again in quarters, after 119. The final
database of route-third held 995,739 filler cells beside 100,418 placed cells, because
the final stage offered only ``FILLER`` (two sites) and ``FILLERxp5`` (one site).

Where the time goes
-------------------

We ran ``signoff run --only drc,routing -j 4`` on that layout (run checks-base). The drc
check cuts the GDS into 152 windows and runs the kit's deck on each in a KLayout process
of its own. Each window took 159 to 173 s (245 s while the machine was loaded), so the
check is about 152 window runs of three minutes, spread over the cores. The routing
check reads every shape of the database into the router's checker, tile by tile. Both
read every instance, and the fill cells were nine in ten of them.

Fix
---

Fill now goes in at the route stage, before the detailed route, widest cells first:
``DECAPx10`` (22 sites), ``DECAPx6``, ``DECAPx4``, ``DECAPx2``, ``DECAPx1``, then
``FILLER`` and ``FILLERxp5``, each in the three threshold-voltage flavours so that a gap
takes its neighbours' implant. Decaps have first-metal shapes, and the router keeps its
wires clear of them because they are placed before it runs. The ECO stage takes the fill
out before its repair and puts it back after legalization, and the final stage fills what
is left. Decaps also add capacitance between the rails, which the block had none of.

.. list-table::
   :header-rows: 1

   * - Figure
     - checks-base (plain fillers after routing)
     - checks-fill (decaps before detailed route)
   * - Fill cells
     - 995,739
     - 180,156
   * - Router markers after detailed route
     - 0
     - 0
   * - Routed worst setup, worst hold (ps)
     - +55.0, +9.7
     - +54.6, +9.7
   * - drc, first eight windows (s each)
     - 159 to 245
     - 105 to 125
   * - drc items in the first eight windows
     - 8,258, in 18 rule classes
     - 8,270, in the same classes

checks-fill is the layout of route-third with only the fill changed (commit of this
record, built in a scratch checkout at four threads). The drc windows carry the same
stock-block rule classes as before, and only the count of ``GCUT.AUX.1`` items moved
(by 1 to 3 a window). We stopped both drc runs after their first windows, so the
whole-run times of the new fill stand in the record of the recorded whole run.
