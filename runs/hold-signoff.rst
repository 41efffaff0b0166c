Hold at the SRAM inputs against sign-off
========================================

With the 24 um channels, the reordered chains and the SRAM branch of ``sram-clock.rst``
merged (route-merged-8, commit abc5bf1), the route stage's hold repair added 3,809 cells,
3,489 of them ahead of SRAM inputs, although the routed layout had +9.5 ps of hold on the
flow's extraction. The repair at the route stage pads every end within its margin, and the
global-route estimate put about 900 SRAM inputs within a few ps of it:

.. list-table::
   :header-rows: 1

   * - Route-stage hold margin
     - Hold cells at the route stage
     - Routed worst hold, flow's extraction
   * - 8 ps (route-merged-8)
     - 3,809
     - +9.5 ps
   * - 4 ps
     - 2,857
     - +8.2 ps
   * - 2 ps
     - 2,647
     - +5.2 ps
   * - -1 ps (route-merged-m1)
     - 65
     - +5.1 ps

Sign-off on route-merged-m1 (``--only slack``) then failed hold at FF by 3.7 ps, at SRAM
inputs of banks 4 and 5, where the flow read +10.6 ps::

    0.2441  u_bank_4.sram_write$_SDFF_PP1_/CLK
    0.2367  u_bank_4.u_sram.macro/clk
   -0.0037  slack (VIOLATED) at we_in

Cause
-----

The flow's timing of the same path, read with sign-off's SPEF instead of its own, gave
-3.7 ps as well, so the difference lay in the parasitics. Sign-off extracts in OpenROAD with
the kit's rules and cut resistance. The router's own extraction, with the same rules and
cut resistance, gave the SRAM branch's long trunk nets up to 10% less capacitance (11.8
against 13.2 fF on the first trunk net), and the SRAM clock came 16 ps earlier at FF. The
launching registers are the bank's channel registers, which sit up to 45 ps ahead of the
registers' mean, so their own lead over the SRAM is small.

Fix
---

The make rules now extract the routed layout and the final layout in OpenROAD
(``flow/extract.tcl``), and the ECO stage reads that SPEF. Its repair starts below a hold of
3 ps and repairs to a margin of 4 ps. The final SPEF, which the own checks read, comes from
the same extraction. On route-extract (commit 85b38b3) the ECO read -3.69 ps before its
repair, sign-off's own figure, and added 4,627 hold cells (4,525 ahead of SRAM inputs),
which routed with 0 markers. Sign-off's hold on that layout is in ``signoff-record.rst``.

A larger lead does not help. A target of 80 ps put hold cells on every read-data register at
SS (5,244 at the tree stage), since the SRAMs' clock-to-output is one typical figure at every
corner while the lead grows from FF to SS. A target of 72 ps (route-lead72, not kept) added
2,711 cells at the tree stage and still left -3.72 ps for the ECO, which added 3,771.

What remains
------------

The hold cells of route-extract come to 5,375 (tree 683, route 65, ECO 4,627), far from the
aim of 1,000. Its routed lead at FF on sign-off's extraction was 43.1 ps, under the plan's
45, so the release layout (route-lead70) aims at 70 ps: its lead is 52.4 ps, and its hold
cells come to 6,351 (tree 3,275 on the read data at SS, route 36, ECO 3,040). Nearly all stand ahead of SRAM inputs, one to three each, because the branch
is calibrated against the mean of all registers while each bank's inputs come from channel
registers clocked well before it. A lead set for each bank against its own channel
registers, or a trunk that the SRAM branch shares with the register tree so that common
path pessimism removal counts, would remove most of them. Neither was built.
