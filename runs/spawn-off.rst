SPAWN_OFF in metal alone on release 1.3
=======================================

Release 1.4 adds ``CONTROL.SPAWN_OFF`` ("Lupus-EFT interface", Configuration ring) as a
change in the metal and via layers of release 1.3's final database. The cells, their
places, the fill and the supply mesh stay those of 1.3. 17 spare cells of 1.3 take the
change's logic and keep their names, and 42 nets are routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Result
   * - base-13-main, base-13-797f58f
     - 48644e4 (main, with build/ empty); 797f58f in a checkout of its own
     - ``make final gds``, the base of the change
     - final DEF SHA-256 ``5d36d014...0c408d`` both times, in 4.3 and 4.6 minutes
   * - eco-spawn-a
     - 14b548a (built just before that commit, from the same files)
     - ``make eco``: change, route, final database, GDS
     - 17 spares used, 42 nets routed again, router markers 0, flow setup +61.4 ps and
       hold +2.0 ps, as on 1.3
   * - signoff-eco-a
     - same build
     - ``signoff run`` of ``lupus_eft-eco`` on the logic and timing groups
     - FAIL crossings (one unlisted crossing), every other check PASS: equiv, rtl,
       structure, slack (setup +81.7 ps, hold +5.6 ps), electrical, sdc, exceptions
   * - signoff-eco-b
     - 14b548a
     - the crossing, ``[frozen]`` and goals in ``lupus_eft-eco``; crossings, frozen, goals,
       routing, placement, grid, antenna and lvs
     - PASS but goals, which lacked the bench's rate in a run without the bench; frozen 7
       of 7, cells added, removed, moved and resized 0, nets rerouted 43
   * - checks-eco-a
     - f8f1277 (checks uncommitted before it)
     - ``make checks-eco``
     - 9 of 10: scan shift failed, the ECO's chain list numbered from 1
   * - eco-spawn-b
     - 433829c
     - chain list numbered from 0; ``make eco`` again
     - final DEF byte-identical to eco-spawn-a (SHA-256 ``9cdf09bb...b2c38c``)
   * - checks-eco-b
     - 433829c
     - ``make checks-eco``
     - 10 of 10
   * - drc-seed-1 to drc-seed-7
     - layout of eco-spawn-a and -b
     - ``signoff run signoff/lupus_eft-eco.toml --only drc --seed N``
     - PASS each, 152 windows each; drc-seed-6 first stopped on the full disk below and
       ran again
   * - signoff-record-14
     - 433829c, clean clone, ``build/`` empty
     - ``make signoff SIGNOFF_FLAGS=--record``
     - ``lupus_eft`` PASS (29 passed); ``lupus_eft-eco`` 29 passed and faults failed, its
       compiles stopped by a full disk; own checks 10 of 10 on both databases; 83 minutes
   * - signoff-record-14-faults
     - the same build, the disk cleared
     - ``signoff run signoff/lupus_eft-eco.toml --only faults``
     - faults 3 of 3
   * - signoff-release-14
     - 8220f5a, clean clone, ``build/`` empty
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS for ``lupus_eft`` (30 passed) and ``lupus_eft-eco`` (31 passed,
       record 16 of 16 each), own checks 10 of 10 on both databases

Start database
--------------

``eco/base_final_def.sha256`` holds the SHA-256 of release 1.3's final DEF, and the ECO's
first stage runs only when the base build matches it. Before the first ECO stage we built
the base three ways from an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - Build
     - final DEF SHA-256
   * - main 48644e4, before this release (the figure the plan gave)
     - ``5d36d01468531a6733b6833ce1fb29466f683d9ac5facb2dba3e035f0d0c408d``
   * - 797f58f, the release commit of 1.3, in a checkout of its own
     - ``5d36d01468531a6733b6833ce1fb29466f683d9ac5facb2dba3e035f0d0c408d``
   * - main 48644e4 with the first ECO edits of the Makefile (no layout stage changed), the
       base of eco-spawn-a
     - ``5d36d01468531a6733b6833ce1fb29466f683d9ac5facb2dba3e035f0d0c408d``

The merge of the spare and slice scripts' row search and register test (commit 510cbf6)
gave the same digest on a clean build before and after it, with every stage DEF equal.

The change
----------

``eco/spawn_off_cells.txt`` maps the patched RTL's synthesis onto the spares' kinds, a line
a spare. The flops give only QN, so the synthesis's multiplexers (AO32 with an inverted
select) become two NOR2 into an AO21, or a NAND2 and an inverter into an OA21. Synthesis put
the core's copy into the spawn candidate's AND4; the change gates the candidate's
``event_corner`` input instead, which feeds only the candidate and the register's own hold
multiplexer. Two existing pins are rewired: ``read_data[1]``'s D and that input of the
candidate (``_091660_/B``).

.. list-table::
   :header-rows: 1

   * - Cluster (centre, um)
     - Spares used
     - Function
   * - north_03 (218.4, 120.0)
     - ``sdfh_1``, ``nor2_0``
     - ``u_node.spawn_off``, the ring's register, moved to ``ring_clk``
   * - north_02 (206.4, 118.4)
     - ``nor2_0``, ``ao21_0``, ``nor3_0``
     - its next state; the read decode of 0x06
   * - hub_04 (256.4, 109.0)
     - ``sdfh_0``, ``inv_0``, ``nand2_0``
     - ``load_data[80]``, the ring's load copy, moved to ``ring_clk``
   * - hub_03 (233.7, 82.5)
     - ``oa21_0``, ``nor3_0``, ``ao21_0``
     - the load copy's next state; the read multiplexer into ``read_data[1]``
   * - hub_07 (290.4, 111.4)
     - ``sdfh_0``, ``inv_0``, ``nand2_0``, ``oa21_0``, ``inv_1``, ``nand2_1``
     - ``cfg_spawn_off``, the core's copy on ``clk``; the gate of the spawn candidate

By master that is 3 ``SDFHx1``, 3 ``INVx1``, 3 ``NAND2x1``, 2 ``NOR2x1``, 2 ``NOR3x1``, 2
``AO21x1`` and 2 ``OA21x2``. No repeater and no hold buffer was needed, so every ``BUFx2``
and ``BUFx4`` is unused. The one-of-a-kind masters come from clusters whose neighbours cover
their registers, and neither hub_04 nor north_03 gives up both of a pair, which would leave
registers 41 to 43 um from the next one.

Cover that remains (checks-eco-b), from every register, the three used flops included:

======  ===========  ===========
Master  Used         Farthest register from an unused one (um)
======  ===========  ===========
INV     3 of 96      36.13
NAND2   3 of 96      36.64
NAND3   0 of 48      32.99
NOR2    2 of 96      31.08
NOR3    2 of 48      32.24
AO21    2 of 48      32.10
OA21    2 of 48      37.42
BUFx2   0 of 48      32.89
BUFx4   0 of 48      33.26
SDFHx1  3 of 96      33.16
======  ===========  ===========

Clocks and scan
---------------

The ring register and its load copy are ``ring_clk`` registers, and every spare flop of 1.3
hangs on ``clk``. The change stage moves each one's clock pin to the nearest ``ring_clk``
leaf net, takes it out of its ``clk`` chain (the neighbours are joined in metal) and puts
it into the ``ring_clk`` chain ahead of the nearest chain flop:

* ``spare_north_03_sdfh_1`` from ``clknet_leaf_61_clk`` to ``clknet_leaf_5_ring_clk``,
  whose buffer stands 28.0 um away; out of chain 0 at position 13, into chain 8 ahead of
  ``ring_reset_hold``,
* ``spare_hub_04_sdfh_0`` from ``clknet_leaf_103_clk`` to ``clknet_leaf_12_ring_clk``, 4.0 um
  away; out of chain 0, into chain 8 ahead of ``load_data[70]``.

Chain 0 now holds 1,903 flops, chains 1 to 7 hold 1,905 each (the balance allows 19), and
chain 8 holds 254. The core's copy stays on ``clk`` and in its chain. That is the cost of a
ring register without a ``ring_clk`` spare: four clock nets routed again, a ring flop 28 um
from its leaf buffer (``ring_clk`` skew 11.4 ps at SS, 258 registers), and the ring
register's logic in clusters 30 to 50 um from the ring node. The next base layout can
decide on ``ring_clk`` spares from this.

Nets and layers
---------------

The change stage touched 42 nets: the 14 new nets, the nets of the two rewired pins, the
five clusters' tie nets, the four clock leaf nets, the scan nets where the flops left and
joined chains, and the existing nets that gained loads. The route stage destroyed their
wires, laid guides for them alone and routed them again, in about a minute. The router
also rerouted one neighbour (``_077801_``), so sign-off counts 43 nets rerouted.

``make eco-masks`` compares the final DEFs of 1.3 and 1.4, wire by wire:

=====  ======  =======
Layer  Added   Removed
=====  ======  =======
M2     257     213
M3     250     179
M4     160     97
M5     154     43
M6     44      12
M7     12      4
V1     106     92
V2     230     148
V3     139     92
V4     111     37
V5     61      11
V6     21      5
=====  ======  =======

So the masks of M2 to M7 and V1 to V6 change. M1, V7, M8, V8 and M9 do not, and sign-off's
``frozen`` check holds M8, M9 and V8 (0 changes) with the base layers, pins, pin order and
outline. The changed wires touch 31 of the die's 756 windows (9.92 x 9.57 um), all in the
north band and the top of the hub between x 198 and 317 um
(``doc/figures/eco_spawn_off.png``: added wires by layer, removed ones in grey, used spares
in yellow).

Timing of the new paths
-----------------------

On the final extraction with the ECO's constraints, one corner a session:

==============================================================  =========  ==========
Path                                                            Check      Slack (ps)
==============================================================  =========  ==========
``event_corner`` through the spawn gate to the FIFO count       setup SS   146.5
the same path on release 1.3, without the gate                  setup SS   205.0
``load_data[80]`` to the core's copy, against the 1 ns bound    max delay  822.6
ring paths through the change                                   setup SS   above 9,000
core copy to its chain neighbour's scan input                   hold FF    17.9
core copy to itself                                             hold FF    38.1
``load_data[80]`` to ``load_data[70]``'s scan input             hold FF    29.4
``spawn_off`` to ``ring_reset_hold``'s scan input               hold FF    43.4
==============================================================  =========  ==========

No path failed, so nothing was repaired. Sign-off on the whole layout gave setup +81.7 ps
and hold +5.6 ps (signoff-eco-a), against +81.7 and +5.4 ps on 1.3.

What failed on the way
----------------------

* The first change stage stopped on ``ODB-0370``: the spare gates carry ``dont_touch``,
  which also refuses a rewire. The stage now lifts it from a spare only while it rewires
  that spare.
* signoff-eco-a failed crossings: ``spare_hub_04_sdfh_0`` (``ring_clk``) to
  ``spare_hub_07_sdfh_0`` (``clk``) had no entry, as the plan's review foresaw. The ECO's
  own qualified crossing names both, with the reason of the load words.
* checks-eco-a failed the scan shift check: the change stage numbered the chain list from
  1, the flow from 0. Fixed in eco-spawn-b, with the same final DEF.
* The first draft of the change file rewired both loads of ``event_corner``'s QN. A timing
  report on 1.3 showed that one of them (``_106348_``) is the register's own hold
  multiplexer, so only the candidate's input is rewired.

DRC windows
-----------

The drc check runs the deck on 152 of the 756 windows, drawn by its seed. The whole runs
draw the same windows each time (signoff-record-14 and signoff-release-14), and seven further
draws (drc-seed-1 to drc-seed-7) each passed. ``make eco-drc-windows`` reads all of them
against the 31 windows of the change: 29 were checked by some draw, and 2 by none,
at (x, y) in um of their lower left corners: (238.08, 95.66) and (238.08, 105.22). The changed wires there
belong to the ring register's, the load copy's and the read decode's nets between hub_03
and the ring node, and to ``clknet_leaf_5_ring_clk``.

Further draws on release 1.4's database, rebuilt from a clean clone of 8220f5a (the build
of signoff-release-14), checked both. Seeds 8 to 14 were drawn in order
(``signoff run signoff/lupus_eft-eco.toml --only drc --seed N``). The draw favours windows
that hold more wires, and these two hold few, so seeds 8 to 11 drew neither. A draw whose
clips held no window that was still unchecked was stopped once its clips were written
(seeds 11 and 13). The draws that ran to the end all passed.

.. list-table::
   :header-rows: 1

   * - Draw
     - (238.08, 95.66)
     - (238.08, 105.22)
     - drc
   * - drc-seed-8, 9 and 10
     - no
     - no
     - pass (2601, 2656 and 2662 s)
   * - drc-seed-11
     - no
     - no
     - stopped after its clips
   * - drc-seed-12
     - checked
     - no
     - pass (2504 s)
   * - drc-seed-13
     - in its clips
     - no
     - stopped after its clips
   * - drc-seed-14
     - no
     - checked
     - pass (2674 s)

``flow/drc_windows.py`` over the whole runs' draw, drc-seed-1 to drc-seed-10, drc-seed-12
and drc-seed-14 reports::

    drc windows: window 24 10 (238.08, 95.66 um): checked by drc-seed-12
    drc windows: window 24 11 (238.08, 105.22 um): checked by drc-seed-14
    drc windows: 429 of 756 windows checked by some run
    drc windows: 31 of 31 windows of the change checked, 0 unchecked

Power
-----

At the workload at TT (signoff-record-14, ``make power-groups`` with the change's list),
release 1.4 draws 97.38 mW, as 1.3: clock tree 6.65 mW, registers 9.09, combinational 5.04,
hold cells 0.04, SRAMs 76.45, the 703 unused spares 0.12 and the change's 17 cells below
0.01 mW. The two flops that moved off the ``clk`` tree took their share of its load with
them, and the bit changes only when the ring writes ``CONTROL``.
