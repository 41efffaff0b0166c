Global-route hot spot at the bank pin edges
===========================================

Route-first to route-third had no global-route overflow, but their fullest gcells sat at
bank 4's pin edge beside the hub, at 120 to 123% of what detailed routing can fill. The
placement of run place-base (commit d49ad0c, the floorplan of those routes) showed the
same spot::

    [INFO GRT-9011] Tightest area (391.0, 51.3) (393.3, 53.6) um: 121% of what detailed
    routing can fill; 8.2% of the die is above 100%.

Cause
-----

We wrote the global route's guides out and counted, for each gcell, the wires that cross
it against the tracks that the layers leave there (``flow/congestion_map.py``, run by
``make picture``). The spot lies on the last 2.5 um of bank 4, where only M5 to M7 are
free. Of the 200 wires through the gcells at (390.5 to 393.9, 35.9 to 39.3), 130 belonged
to bank 4 itself: M5 and M7 verticals running from the channel's read-data and merge
cells down to logic that the placer had put in the south band under the bank, and M4
stubs to the pins. The rest were M6 wires of banks 5 to 7 on their way to the window in
the hub. The placement showed why. The 20 um channel was 55% full of cells before
repair and 56% of its vertical tracks were used, so part of the row select and merge
logic spilled out of the channel's mouth under the bank, and the window-column slice
stood under the bank as well. Every wire between them and the channel then climbed over
the bank's pin edge. The other pin edges had the same pattern at 115 to 121%.

Fix
---

Each channel is 24 um wide, and the window-column slices start at the middle of the
channel's mouth and run out towards their banks, so that their bits drop straight down
the channel. The four extra microns of each channel come from the west strip (16.2 to
8.1 um, 1.5% full) and from the hub (168.7 to 160.6 um). The die does not change. We
tried five other floorplans at placement first (four threads each, same netlist):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Tightest area
     - Die above 100%
     - Placed worst setup (ps)
   * - place-base: 20 um channels, slices under the banks
     - 121% at bank 4's pin edge
     - 8.2%
     - +95.6
   * - south band two rows taller
     - 119% at bank 6's pin edge
     - 7.3%
     - +81.7
   * - template SRAM at the top of the hub
     - 121% at bank 3's pin edge
     - 8.2%
     - +111.1
   * - hub window at the bottom of the bank row
     - 120% at bank 4's pin edge
     - 9.2%
     - +105.4
   * - slices under the channel's mouth
     - 122% at bank 4's pin edge
     - 6.8%
     - +105.2
   * - 24 um channels
     - 122% at bank 5's pin edge
     - 7.0%
     - +112.6
   * - place-channels: 24 um channels, slices under the mouth
     - 118% over bank 3's hub edge
     - 6.3%
     - +108.3
   * - 26 um channels, slices under the mouth
     - 119% over bank 4's hub edge
     - 6.5%
     - +96.6

Only the wider channel and the moved slices together took the spot off the pin edges.
By the count of ``flow/congestion_map.py`` on the placement's guides, the gcells above
100% went from 3.48% to 2.17% of the die, and those above 80% from 11.2% to 9.8%. The
channels' vertical tracks are 45 to 54% used (from 50 to 61%).

.. image:: ../doc/figures/congestion_before.png

.. image:: ../doc/figures/congestion_after.png

What remains
------------

The fullest gcells now lie over the backs of banks 3 and 4, where the slices of the
outer banks cross into the hub on M6, the only horizontal layer over a bank. They reach
118% at placement and 120% at the route stage's global route (4.6% of the die above
100%), and detailed routing ends with 0 markers. Moving the window in the hub down or
the template SRAM up did not lower them, so we left the hub as it is.
