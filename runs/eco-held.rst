ECO held: STAT_FLAGS bit 1 on the database of release 1.1
=========================================================

Run eco-held is ``make eco eco-picture`` on commit 480a66c with ``build/`` empty: the flow
rebuilt release 1.1 to its final database (93,803 cells, router markers 0, the same as
release 1.1), then ran the ECO stages held_change, held_route, 9_eco and final on a copy of
it. Run signoff-record-eco is ``signoff run signoff/lupus_eft-eco.toml --record`` on that
build, at the same commit.

The patch
---------

``eco/rtl.patch`` adds the HELD flag ("Lupus-EFT interface", STAT_FLAGS, from release 1.2):
``ready_seen`` and the set condition in the surface sequencer, the core's ``stat_held`` and
status word bit 33 in the configuration ring, and the ring node's copy with its read
multiplexer. ``eco/tb.patch`` adds HELD to the reference model and tests it inside the
twelve existing runs. ``eco/held_cells.txt`` names each added cell, its master, its
neighbour and its connections, read from the synthesis of the patched copy.

Cells added and where
---------------------

19 cells, 30 filler cells taken out to make room, no other cell moved or removed
(sign-off ``frozen`` and ``goals``: cells moved 0, removed 0, added 19).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Where (um)
   * - Scan flops
     - 4: ``u_sequencer.ready_seen``, ``u_config_ring.stat_held``,
       ``u_config_ring.status_data[33]``, ``u_config_ring.u_node.stat_held``
     - (241.9, 125.0), (240.8, 124.2), (190.5, 125.3), (188.7, 123.9)
   * - Logic
     - 15 (``eco_*``)
     - within 2 um of the flop or read register that each joins
   * - Buffers
     - 0
     -
   * - Hold cells (repair)
     - 0: no path failed after the change
     -

One existing pin was rewired: ``u_config_ring.u_node.read_data[1]`` D. The flops are
stitched into the scan chains ahead of their nearest chain flop of the same clock: chain 0
at 141, 144 and 351, chain 8 at 64. Clock sinks: ``ready_seen`` and ``stat_held`` on
``clknet_leaf_75_clk``, ``status_data[33]`` on ``clknet_leaf_39_clk``, the ring copy on
``clknet_leaf_5_ring_clk``; nothing else joined the tree.

Nets rerouted and repair
------------------------

49 nets routed again by the incremental router, 0 router markers. Before repair, on the
OpenROAD extraction of held_route: worst setup +73.30 ps, worst hold +5.29 ps, no limit
violations, so the repair stage added no cell.

Paths through the new logic (held_route extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup SS clk
     - 694.4
     - ``slot_phase[1]`` to ``stat_held``
   * - setup SS clk
     - 719.2
     - ``status_request`` to ``status_data[33]``
   * - setup SS clk
     - 794.3
     - ``ready_sampled`` to ``ready_seen``
   * - setup SS ring_clk
     - 373.3
     - ``status_data[33]`` to the ring's ``stat_held``
   * - hold FF clk
     - 16.0
     - ``stat_held`` to ``cfg_origin_y[8]`` scan input
   * - hold FF clk
     - 21.0
     - ``ready_seen`` to ``ready_sampled`` scan input
   * - hold FF clk
     - 33.8
     - ``status_data[33]`` to itself

Congestion after
----------------

``make eco-picture`` draws the global route guides of held_route (doc/figures,
congestion_eco_held.png, the ECO nets in magenta) and the same script on the routed
database of release 1.1 (congestion_route_11.png). Both give gcells above 80% 9.74%, above
90% 5.10%, above 100% 1.86%. The fullest gcells (145%) lie at (379.6, 36.5), (378.5, 37.0),
(166.4, 32.5) and (160.2, 34.2) um, all at y 32 to 45 um along the bottom edges of the
banks. The ECO's nets run in the hub's north band, x 47 to 302 um, y 98 to 132 um (49 nets); their
fullest gcell is 77%.

Sign-off
--------

signoff-record-eco: SIGNOFF PASS lupus_eft-eco, 30 passed (frozen 4 of 4, goals 6 of 6,
faults 3 of 3, mutants 2 of 2 with survivors 7, 31 and 104), not applicable antenna,
rebuilt, levels, record; setup +80.189 ps, hold +5.25 ps, power 96.773 mW, 84,088
synthesized cells, rate 200.09 Mev/s. Equivalence of the ECO netlist with the patched RTL
passed in the run (equiv, rtl with scan_en 0). The own checks (``make checks-eco``, same
build) passed 9 of 9: scan shift 9 chains, 15,396 flops; SRAM clock 46.5 to 70.0 ps at FF;
clock tree; scan_en; slices 7,480; views within 0.96 ps.

Guard against a second sign-off in one build
--------------------------------------------

On commit 998a6dd, in a clone with ``build/`` empty, a first ``make signoff`` was started
(it began synthesis), and a second one eight seconds later refused at once::

    signoff: another make signoff holds build, so this one does not start
    make: *** [Makefile:176: signoff] Error 1

The first was then stopped.

Release tries on commit 998a6dd
-------------------------------

Both ran with ``signoff run`` on the build of run eco-held, not through ``make signoff``.
``signoff run signoff/lupus_eft-eco.toml --release -j 8`` passed lock, size, placement,
structure, grid, design, crossings, frozen and equiv, and was then killed by the machine's
out-of-memory killer (13.6 GB resident) after 7 minutes. ``signoff run
signoff/lupus_eft.toml --release -j 6`` beside it ended with SIGNOFF FAIL: 27 passed,
record 16 of 16 equal to the 1.1 rows, and drc and lvs in error because
``build/pnr/final.gds`` had not been built. Neither was repeated.
