First synthesis
===============

The first synthesis of the whole design ran at the SS corner with the LVT and SLVT
libraries, registers kept under their names and in their polarity, and the
functional SDC at 1000 ps. We ran it at 16 tracks and again at 12, to set
``N_TRACKS`` as the plan asks.

.. list-table::
   :header-rows: 1

   * - ``N_TRACKS``
     - Cells
     - Registers
     - Area (um2, with macros)
     - SLVT cells
     - Estimated slack
   * - 16
     - 86,632
     - 16,203
     - 35,670
     - 29
     - +8 ps
   * - 12
     - 81,538
     - 15,407
     - 35,047
     - 31
     - +3 ps

From the log at 12 tracks::

   [FLOW-040] 81538 cells, 15407 of them registers, area 35046.7; the clock of 1000 ps
   is met with 3 ps to spare, by an estimate of the layout

A track costs about 1,270 cells, not the 550 of the plan's estimate, because the
warp unit keeps a close matrix and comparators per track and the table keeps nine
scores and two comparator pairs per track. The surface banks and the corner detector
are each about twice the estimate. The units synthesized alone gave the same
picture: about 5,600 cells a bank and 17,000 for the corner detector.

Decision
--------

With about 15% added in layout, 12 tracks give about 94,000 placed cells and 16 give
about 100,000. No value in 12 to 20 comes near 50,000, so we take the nearest, 12,
and correct the planned size to about 100,000 placed cells, the size that the
sign-off limits carry. No logic was removed to approach the estimate.

Not checked here: the estimate of slack is the synthesis tool's own layout estimate,
not a placed timing. The first placement is recorded separately.
