SRAM clock lead
===============

The nine SRAM clock pins are taken off ``clk`` before the register tree is built. Until
route-third they then got a small tree of their own from a tap chosen by search: the port net
or one of the two latest trunk taps near the middle of the SRAMs, plus delay buffers where the
tap was early. No tap was early enough, so the builder's tree from the port stood, and the lead
was whatever the register tree left::

    CTS SRAM tree on clk with 0 delay buffers: mean arrival at SS 328.7 ps against 316.2
    CTS fast register latency 270.0 ps, SRAM offset 47.5 to 50.9 ps

Route-first had 26.0 to 29.5 ps at FF from the same search.

Branch
------

The branch is now built by hand from the port. A BUFx24 at the port drives a trunk of two
repeaters along the north band, right above the macros' clock pins, to the middle of the bank
row. From there a tree symmetric about the middle, built level by level, reaches the eight bank
pins through a repeater on each 171 um arm and one buffer for each pair of facing pins. The
template SRAM hangs on the tree's root through a run of buffers matched to the banks' mean
arrival (eight buffers against four). At the placement estimate the banks arrive within 2.5 ps
of each other at FF, and the branch alone leads the registers' mean by 52.9 ps.

The lead is set at FF by two chains at the port. While the branch alone is short of the
target, SLVT stages of about 13 ps go ahead of the register tree's root. The branch then takes
a chain of up to three stages from a ladder of six buffers (x2, x3 and x4, SLVT and LVT), whose
delays are measured one by one, and the chain that comes closest above the target is kept.
Cts-reorder-4 asked for 58 ps and got one register stage and a BUFx3 LVT, 59.0 ps. The final
target of 64 ps takes the register stage alone (67.6 ps), since the shortest ladder stage
would drop below it.

The target is well above the 45 ps of the check because of how the hold check sees it. The
derates (5 % early and late) apply to the whole of both clock paths, whose only common part is
the port, so about 20 ps of the lead is lost at every SRAM input. In cts-reorder-3 at FF::

    251.6  u_bank_2.write_data[168]$_SDFF_PP0_/CLK (early)
    237.9  u_bank_2.u_sram.macro/clk (late), clock reconvergence pessimism 0.0
      2.2  slack at wd_in[168]

Runs
----

Cts-reorder-2 to -5 ran from states between the commits 274451d and 84ccb4b, and differ from
the latter only in the settings named here. Cts-noreorder-7 ran the scripts of 84ccb4b from a
scratch copy with the reorder left out.

A lead of 50.9 ps at the estimate (cts-reorder-1) gave 47.7 to 52.6 ps once routed, which
passes by 2.7 ps and left 3,649 hold cells on SRAM inputs. Giving the branch's nets the
register tree's double-spacing rule (cts-reorder-2) made global routing see hold at -10.2 ps
and add 3,603 cells at SRAM inputs, so we dropped the rule. 66 to 68 ps (cts-reorder-3, -5 and
-6) cleared the SRAM inputs, at the price of hold cells on the banks' read data.

.. list-table::
   :header-rows: 1

   * - Run
     - Lead at FF, estimate
     - Lead at FF, routed
     - Lead at SS, estimate
     - Register mean at FF, routed
   * - route-third (d49ad0c)
     - 47.5 to 50.9 ps
     - 58.7 to 60.8 ps
     - 71.4 to 72.9 ps
     - 251.5 ps
   * - cts-reorder-1 (274451d)
     - 47.2 to 58.9 ps
     - 47.7 to 52.6 ps
     - 76.8 to 86.6 ps
     - 252.7 ps
   * - cts-reorder-6 (84ccb4b)
     - 64.2 to 75.9 ps
     - 62.7 to 69.3 ps
     - 108.4 to 118.2 ps
     - 265.2 ps
   * - cts-noreorder-7
     - 64.2 to 75.9 ps
     - 64.1 to 69.3 ps
     - 108.4 to 118.2 ps
     - 264.3 ps

The estimate columns are taken after repair and legalization, the routed ones from ``make
check-sram-clock``. Cts-reorder-6 and cts-noreorder-7 differ only in the scan reorder, so their
routes differ in every scan net and in 2,807 hold cells. Between them the smallest routed lead
moved by 1.4 ps, and no SRAM's lead by more than that. The template leads by 69.3 ps in
both, the banks by 62.7 to 65.7 ps. At SS the routed lead is 105.5 to 109.4 ps. The check
finds no buffer on the SRAM input nets (the tree stage's 18 hold cells for SRAM inputs sit
ahead of the inverters) and a worst hold slack there of +18.4 ps. ``make
check-clock-tree`` passes on both, with the port registers of ``clk`` at most 16.8 ps from
the mean (limit 50 ps).

Sign-off
--------

Sign-off's timing (``--only slack,electrical``, output folder ``build/signoff-cts``, on
cts-reorder-6) passes electrical and setup (+92.4 ps) and hold at SS and TT, but fails hold at
FF in both modes. 295 of 33,272 endpoints miss, by 299 ps in all, every one an SRAM input of
bank 2 (181) or bank 3 (114)::

    0.2449  u_bank_3.write_data[158]$_SDFF_PP0_/CLK (behind u_bank_3.u_write_gate.icg)
    0.2356  u_bank_3.u_sram.macro/clk
   -0.0027  slack (VIOLATED) at wd_in[158]

The write data registers sit behind their bank's clock gate and are clocked about 20 ps before
the registers' mean, so their own lead over the SRAM is near 9 ps there. The flow's extraction
gave these inputs at least +18.4 ps, so its repair left them alone. This layout does not
pass sign-off. ``hold-signoff.rst`` traces the difference to the router's extraction and
closes it with an ECO on parasitics extracted as sign-off extracts them.

Two routes with 24 um channels
------------------------------

On the floorplan of ``hot-spot.rst`` the branch keeps the 64 ps target. ``make
check-sram-clock`` on two routes that differ in their hold repair at the route stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Lead at FF, estimate
     - Smallest lead at FF, routed
   * - route-merged-8 (route-stage hold margin 8 ps)
     - 58.1 to 70.8 ps
     - 52.4 ps
   * - route-merged-m1 (margin -1 ps)
     - 58.1 to 70.8 ps
     - 53.8 ps

The smallest routed lead moved by 1.4 ps between them and stays above 45 ps.

Not checked
-----------

The lead is set on the placement estimate. The routed lead of this branch came out a few ps
below the estimate, while the builder's tree of route-third gained about 10 ps once routed.
Each bank's lead against the registers that it talks to is not calibrated, and the read data
of the eastern banks needs hold cells where that of the western banks does not. The larger
lead also takes about 35 ps of setup from the SRAM inputs at SS, which the routed slack
(+77.5 ps) absorbs.
