Hold cells
==========

Hold is repaired three times in the flow: at the tree stage with a 10 ps margin on the
placement estimate, at the route stage with 8 ps on global routes, and at the ECO stage with
5 ps on the extracted wires. Repair names every hold cell ``hold``. We count them by the pins
they reach through buffers and inverters: an SRAM input first, then the SI pin of a scan flop,
else a functional pin. The tree stage lists its own cells in ``reports/cts_hold_cells.txt``,
and the ECO stage counts the other hold cells of the routed layout as the route stage's.

Scan chains
-----------

The chains are stitched by location after the first global placement, before the clock tree
exists. Neighbours on a chain then hang from different leaf buffers, and a QN to SI path has
only the flop's clock-to-output (about 31 ps at FF) against the 8 ps hold uncertainty, the
library hold time, the 10 ps margin and up to 35 ps of skew between leaves. A path of
route-third at the tree stage, after repair, at FF::

    256.0  u_bank_7.weight_column[21]$_DFFE_PP_/CLK ^
    288.1  u_bank_6.g_window_row[0].window_column[13]$_DFF_P_/SI v
    291.4  clock network delay at the capture flop
    -26.5  clock reconvergence pessimism
     10.0  slack (MET)

The tree stage now reorders every chain once the tree is built and before any repair. Each
chain keeps its flops, its first and last flop and its ports, so the lengths, the clock
domains and the rule against ending on a synchronizer's first stage stay as stitched. Its
interior is restitched depth first through the clock tree. Siblings are visited in the order of
their flops' mean place along the chain's loop, so neighbours share a leaf buffer or a parent
and the wires stay short. ``scan_chains.csv`` is written again in the same format, and the 24
placement buffers that the old order left without loads are removed::

    CTS scan chain 0: 1893 flops, neighbours on one leaf 1233 before and 1785 after, on sibling leaves 415 and 80

Over the eight clk chains, 1,138 to 1,397 of about 1,892 neighbours shared a leaf before, and
1,731 to 1,785 after. ``make check-scan-shift`` shifts patterns through all nine chains of the routed
layout and passes.

Results
-------

Cts-noreorder-7 is cts-reorder-6 with the chains left as stitched, built from a scratch copy
of the same scripts, so the two differ by the reorder alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Scan (QN to SI)
     - SRAM inputs
     - Functional
     - Total
   * - route-third (d49ad0c)
     - tree
     - 1,666
     - 2,850
     - 609
     - 5,125
   * - route-third
     - route
     - 885
     - 21
     - 618
     - 1,524
   * - cts-noreorder-7
     - tree
     - 1,657
     - 0
     - 733
     - 2,390
   * - cts-noreorder-7
     - route
     - 181
     - 43
     - 1,590
     - 1,814
   * - cts-reorder-1 (274451d)
     - tree
     - 40
     - 2,863
     - 634
     - 3,537
   * - cts-reorder-1
     - route
     - 42
     - 786
     - 611
     - 1,439
   * - cts-reorder-6 (84ccb4b)
     - tree
     - 35
     - 18
     - 758
     - 811
   * - cts-reorder-6
     - route
     - 22
     - 0
     - 564
     - 586

The ECO stage found nothing to repair in all of these runs, so each total is the sum of its
two rows: 6,649 for route-third and 1,397 for cts-reorder-6. Route-third's log counts 5,118
cells at the tree, against 5,125 named hold cells, because repair also removed a few. The scan
cells left after the reorder sit at the chains' fixed ends and where a chain moves from one
branch of the tree to the next.

What remains
------------

The SRAM inputs need 50 ps of hold at every corner, and their share follows the SRAM clock
lead, which ``sram-clock.rst`` covers. With a lead of 50.9 ps at FF on the estimate
(cts-reorder-1) they took 3,649 cells, with 67.6 ps (cts-reorder-6) 18.

Of cts-reorder-6's 1,322 functional cells, 657 sit on input ports at the tree stage, whose
minimum delay of 0 counts from the registers' mean arrival (544 in route-third). 578 sit on
the read data of the SRAMs, where the larger lead now works against hold. 536 of them came at
the route stage, all on banks 4, 6 and 7. 87 are on register to register paths. The route
stage's share moves a lot from run to run: cts-reorder-5, with the same lead and only the
``scan_en`` tree different, had 2,526 cells there.

Not reached
-----------

The aim of fewer than 1,000 cells in total is met at the tree stage but not after routing. The
read data would need a lead set per bank against the registers that each bank talks to, or a
common clock path long enough for the pessimism removal to count, for example the register
tree and the SRAM branch sharing the trunk along the north band. Both change the register tree,
which the builder balances well only from the port, and neither was tried. The port cells
follow the port budgets in the constraints, which are not part of this work.

With 24 um channels and the ECO
-------------------------------

On the closing floorplan the tree stage still adds 683 cells (scan 35, SRAM 51, functional
597), and the route stage, which now repairs only failing ends, 65. The ECO on sign-off's
extraction then adds 4,627, nearly all ahead of SRAM inputs, so the recorded layout
(route-extract) carries 5,375 hold cells. The release layout (route-lead70), whose SRAM
lead aims at 70 ps, carries 6,351: 3,275 at the tree stage, nearly all on the SRAMs' read
data at SS, 36 at the route stage and 3,040 in the ECO. The scan share stays small (under
100). Why the SRAM inputs and read data need them, and what would remove them, is in
``hold-signoff.rst``. The aim of 1,000 is not met.

Not checked
-----------

The scan wire length after the reorder was not measured. The routed layout of cts-reorder-6
has no router markers, and its standard cell area is 14,105 um2 against 14,552 um2 in
route-third. The ECO stage's repair ran only in runs not kept here (cts-reorder-2, -4 and -5),
so its hold cell report was seen on those alone.
