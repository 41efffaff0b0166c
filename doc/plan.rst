Lupus-EFT plan
==============

Lupus-EFT is one flat ASAP7 macro built for 1.0 GHz at the SS corner (0.63 V,
100 C). Eight 256 x 256 SRAM banks hold the surface of active events for a
128 x 256 pixel region, and a 64 x 256 SRAM holds the track templates. Every
accepted event is merged into the surface and tested for a corner, and then it
scores, moves or spawns a track. The core takes one event per slot of five cycles
and never stalls after ingress, so every step sits a fixed number of cycles after
the event's acceptance. What is seen at the ports and ring registers is specified
in "Lupus-EFT interface", and the buses between the units in "Lupus-EFT units and
internal interfaces". The macro aims at about 50,000 placed cells.

Pipeline
--------

The surface side takes the event in, reads and merges the surface, and runs the
corner test. The track side holds the table, the scores and the templates, and
handles spawns, moves, drops, warps and reports. The two sides meet at the check
cycle ``T = a + 20``.

=================================================  ========  ==================================================
Unit                                               Side      Holds
=================================================  ========  ==================================================
``surface_sequencer``                              surface   event ingress register, region check and tick,
                                                             slot phase, static bank schedule, clear sweep,
                                                             patch slots, ``ev_ready``
``surface_bank`` (8)                               surface   one ``lupus_sram_256x256``, address and control
                                                             registers, read-data register, row select,
                                                             own-word merge, write-data register, window slice
                                                             register, 2-bit weight quantizer
``corner_detector``                                surface   window assembly from the nine column slices,
                                                             circle ranks, arc tests, the ``evt_*`` registers
``track_table``                                    track     ``N_TRACKS`` entries (valid, position, birth
                                                             order, count, last tick, nine scores, armed,
                                                             report pending), one range comparator pair and
                                                             one score adder set per entry
``track_update``                                   track     ``lupus_sram_64x256``, template reads, weights at
                                                             the nine shifts, move choice, separation, region
                                                             and inactivity drops, report generation
``spawn_unit``                                     track     free-entry choice, spawn write, ``spawn_*`` to
                                                             the surface side, template writes
``warp_unit``                                      track     warp ingress register, four multipliers, shadow
                                                             positions, close matrix, commit
``report_fifo``                                    track     32 entries, reservation count, ``trk_*`` port
                                                             registers
``config_ring``                                    ring      ring framing and forwarding, registers 0x00 to
                                                             0x12, configuration and status handshakes
``lupus_sram_256x256``, ``lupus_sram_64x256``      wrapper   the ``fakeram7`` macros
``lupus_clock_gate``                               wrapper   ``ICGx1`` with its test enable on ``scan_en``
``lupus_sync``                                     wrapper   two-stage synchronizer
``lupus_reset_sync``                               wrapper   ``rst_n`` synchronizer, ``ports_enable`` and
                                                             ``core_reset``
``lupus_eft``                                      top       the units and nothing else
=================================================  ========  ==================================================

The surface banks are read in ``a + 3`` to ``a + 6``. Each bank cuts its words to a
nine-row slice beside its pins, and the slices reach the hub two cycles later. The
corner detector then has about ten cycles (to ``a + 19``) for the ranks, the pairwise
compares and the arc tests, so each cycle holds one compare level.

The latencies below are fixed by "Lupus-EFT interface" and the units note. They are
gathered here because every unit is built around them.

========================  ==========  ===================================================
Cycle                     Phase       Step
========================  ==========  ===================================================
``a``                     0           acceptance, one report FIFO entry reserved
``a + 3`` to ``a + 6``    3, 4, 0, 1  surface accesses, own word written in ``a + 6``
``T = a + 20``            0           check against the table, ``evt_*`` valid
``T + 1``                 1           spawn write and spawn report, template reads in
                                      ``T + 1`` and ``T + 2``
``T + 4``                 4           score add, or release of the reservation
``T + 5``                 0           patch slot ``P`` after a spawn, surface reads in
                                      ``T + 8`` to ``T + 11``
``T + 7``                 2           move write and move report, drops after it in
                                      ``T + 8``
``T + 16``                1           ``patch_valid`` with the template
``T + 18``, ``T + 19``    3, 4        template words ``2t`` and ``2t + 1`` written
``T + 20``                0           the new track is armed and scores from this check
========================  ==========  ===================================================

A warp accepted in cycle ``w`` commits in the first phase-4 cycle at or after
``w + 32`` whose slot has no spawn write and no move write. The 32 cycles cover one
warped track per cycle for 20 tracks, the close matrix, and the recompute of a track
that a spawn or move changed meanwhile.

Memories
--------

==========  ====================  =====  ============  ==============================  ============
Use         Macro                 Count  Size (um)     Access                          Power for IR
==========  ====================  =====  ============  ==============================  ============
surface     ``fakeram7_256x256``  8      33.25 x 84.0  one port, 256 x 256 bits, no    6 mW each
                                                       write mask
templates   ``fakeram7_64x256``   1      33.25 x 46.8  one port, 64 x 256 bits         3 mW
==========  ====================  =====  ============  ==============================  ============

Pixel ``(xl, yl)`` lies in bank ``xl mod 8`` at word ``16 (xl / 8) + yl / 16``, that
is address ``{xl[6:3], yl[7:4]}``, and row ``r = yl mod 16`` holds its code
``{polarity, tick}`` in bits ``16 r + 15`` down to ``16 r``. Without a write mask every
merge is a read, merge and write of the whole word. The template layout is given in
"Lupus-EFT interface", section Spawns. With at most 20 tracks the template SRAM uses
40 of its 64 words.

The macros come with a typical Liberty view only (read 218 ps, setup and hold 50 ps),
so every SRAM timing and power figure in this note is an estimate. All signal pins
are on the 84 um west edge on M4. In a bank ``rd_out`` spans 0.05 to 36.8 um and
``wd_in`` 39.7 to 76.5 um from the bottom, with the address, enables and clock
above 79.4 um. The M4 pins run horizontally, so the macros are placed in R0 or MY
only.

Clocks and resets
-----------------

============  =============  ==============  ================================================
Clock         Period (func)  Period (shift)  Reaches
============  =============  ==============  ================================================
``clk``       1.0 ns         10 ns           core, SRAMs, event, warp and report ports
``ring_clk``  10 ns          10 ns           ``config_ring`` and the ring ports
============  =============  ==============  ================================================

The clocks are asynchronous to each other. ``clk`` enters at the west edge and feeds
one tree. The SRAM clock pins are taken off ``clk`` before the tree is built, so that
the tree builder never balances them with the registers. Once the tree stands, each
SRAM taps it on a buffer that takes the place of the leaf buffer of its own clock
gates, four stages above its registers (a branch buffer, the gate and two levels of
gated tree), so that it leads them by a fixed offset and shares the clock path down
to the tap with them (see "SRAM clock window" below). Each SRAM input keeps room for
two hold cells in the channel, now a reserve. Clock gates in ``lupus_clock_gate``
switch the read-data, window, score and template registers.

``lupus_reset_sync`` samples ``rst_n`` in two stages on ``clk``, for assertion and
release alike, because an asynchronous assertion would move ``ev_ready`` and
``warp_ready`` too close to the sender's clock edge. The second stage gives
``ports_enable``, which clears the ready flip-flops at the next edge, and
``core_reset`` follows one cycle later. A transfer taken before the ready falls is
discarded by the reset. All other core registers reset synchronously, since no
ASAP7 scan flip-flop has an asynchronous reset. After release the clear sweep writes
the empty code to the eight banks in 256 cycles, the configuration is loaded, and
then the readies rise.

``ring_rst_n`` is a synchronous ring input with the 5 ns ring budget, so a frame
whose first byte arrives in the first cycle after release is taken. Both ring ports
are registered, so each instance passes a byte on after two ``ring_clk`` cycles.

The core's configuration copy is loaded by a four-phase request and acknowledge
handshake through ``lupus_sync``. A ring write to 0x00 to 0x06 toggles a write flag,
which is synchronized into ``clk``. The end of a core reset raises the request, and so
does a synchronized flag that differs from the flag of the last loaded snapshot. The
ring side takes a snapshot of the registers with the write flag and raises the
acknowledge, and the core copies the snapshot, which has been stable for the two
synchronizer cycles, and keeps its flag. A write that lands after a snapshot leaves the
kept flag different from the ring's and starts the next load. The handshake is idle
again three ``ring_clk`` cycles and a few ``clk`` cycles after a snapshot, within the
four cycles of a frame, so no second write can turn the flag back before that load
starts. A flag copied when a load started would count a write between the start and the
snapshot as not loaded, and the next write would turn the flag back to the copy and
start no load. The worst case is a write just after a snapshot, which waits for the
running handshake to finish. Two crossings into ``ring_clk`` of up to 30 ns and three
into ``clk`` of up to 3 ns come to about 70 ns with the registers, inside the 100
cycles that the interface allows. The ring reset reaches the core through its own
``lupus_sync``, and while it is asserted the core abandons a load in flight and re-arms
its detector from the flag's reset value without loading.

The status words go the other way by the same handshake, repeated continuously. Only
the ring reset stops it, so during a core reset the ring copies the cleared counters and
flags. The ring reset clears the ring's copies, which also gives them a value at
power-up.

Test
----

The design has full scan in eight ``clk`` chains and one ``ring_clk`` chain, so no
chain mixes clocks. At the size estimate a ``clk`` chain holds about 1,400
flip-flops. Flip-flops are swapped for ``SDFHx1`` after the floorplan and the chains
are stitched by location after the first global placement. ``SDFH`` has only a QN
output, so every chain inverts, and the shift simulation must allow for it. The clock
gates take ``scan_en`` as their test enable. The ``lupus_reset_sync`` stages and the
``lupus_sync`` stages stay off the chains, because their first stages capture
``rst_n`` or another clock's signal, which no pattern can predict.

Floorplan
---------

The die is 4:1. The surface banks stand upright in one row across the middle, four
west and four east of the hub, in mirrored pairs (the west bank of a pair in MY, the
east one in R0), so each pair faces its pins into a common channel of 24 um. The
backs of neighbouring pairs face each other. The hub holds the template SRAM, the
corner detector, the track side and the report FIFO. The ring logic and the reset
synchronizers sit at the west end of the bands.

::

                         ev_*, warp_* (north, over the hub)
     +---------------------------------------------------------------+
     | north band, about 14 um: ingress, sequencer, address, clock   |
     +----+--+----+----+--+----+-----------+----+--+----+----+--+----+
   W | B0 |ch| B1 | B2 |ch| B3 |    hub    | B4 |ch| B5 | B6 |ch| B7 |
   e | MY |  | R0 | MY |  | R0 | template, | MY |  | R0 | MY |  | R0 |
   s |    |  |    |    |  |    | corners,  |    |  |    |    |  |    |
   t |    |  |    |    |  |    | tracks    |    |  |    |    |  |    |
     +----+--+----+----+--+----+-----------+----+--+----+----+--+----+
     | south band, about 26 um: window slices, quantizers, FIFO      |
     +---------------------------------------------------------------+
                          trk_* (south, under the hub)
     west edge: clk, rst_n, ring_*, scan_*

Bank ``b`` is placed at position ``b`` from the west. The channel holds only the
read-data registers, the row select, the merge, the write-data registers and the
address registers, in bit-ordered slices of two flip-flops a row beside their pins.
Only the nine-row slice (144 bits) of a bank leaves the channel. It goes down to the
south band, where the window slice registers and the quantizers stand under the
channel's mouth, and from there to the hub.

Pins and layers:

* ``ev_*`` and ``warp_*`` (158 pins) are on the north edge over the hub,
* ``trk_*`` (50 pins) are on the south edge under the hub,
* ``clk``, ``rst_n``, ``ring_*`` and ``scan_*`` (41 pins) are on the west edge,
* signals route on M1 to M7,
* the supply mesh uses M8 and M9, whose straps are the power pins, and it reaches
  the SRAMs' M4 power stripes through M5 to M7, which are free over the macros.

Sizes and margins
-----------------

Macro area:

* banks: 8 x 33.25 x 84.0 = 22,344 um²,
* template: 33.25 x 46.8 = 1,556 um²,
* total ``A_macro`` = 23,900 um².

We count utilization as standard cells after scan replacement plus macros, over the
core, and start at 53%. The die is 4:1 with a margin of ``m = 2.16`` um (eight rows)
on every side for the pins. For a standard-cell area ``A_cell`` the core height ``H``
follows from

``(A_macro + A_cell) / 0.53 = (4 (H + 2 m) - 2 m) H``

and is rounded to whole rows of 0.27 um.

====================  ====================  ==========  ==========
``A_cell`` (um²)      ``A_core`` (um²)      Core (um)   Die (um)
====================  ====================  ==========  ==========
6,000                 56,415                482 x 117   486 x 122
8,600                 61,321                502 x 122   507 x 127
11,000                65,849                520 x 127   524 x 131
====================  ====================  ==========  ==========

The estimate of 49,500 cells gives ``A_cell``. About 11,700 of them are ``SDFHx1``
at 0.365 um², and the rest average about 0.115 um², so
``A_cell = 11,700 x 0.365 + 37,800 x 0.115 = 8,600 um²``. The core is then 453 rows
(122.3 um) high and 502.2 um wide. The first synthesis fixed ``A_cell``, and the
floorplan followed the formula up to release 1.2.

Since release 1.3 the outline is fixed at that of releases 1.1 and 1.2, because ten
instances of the macro are placed in the chip: a die of 535.68 x 133.92 um and a core of
531.36 x 129.60 um (480 rows, 68,864.3 um²). The starting utilization is now derived from
the netlist instead of setting the die. The RTL of release 1.5 gives ``A_cell`` =
12,656.5 um² after scan replacement, so

``(12,656.5 + 23,900.1) / 68,864.3 = 53.08%``.

The 735 spare cells (92.9 um², see "Spare cells") are placed after the first global
placement and are not in this figure. Counted in, they give 53.22%. Both lie inside
the floorplan check (53.0 ± 0.5%) and the own utilization check (53.0 ± 1.0%).

The bank row takes 84 um of the height, which leaves about 38 um for the two bands,
split 14 to 26. The split follows the wiring. The south band carries four 144-bit
slices on each side of the hub, 576 wires, on M4 and M6 with 36.5 tracks per um. At
80% use they need 576 / (0.8 x 36.5) = 20 um, so the south band must not shrink
below 20 um, and the rest leaves room for its cells and for local routing on M4. It
is about 25 um at the estimate and 21 um at the low end of the table. The north band
carries about 150 address, control and clock wires and the ingress registers, and
13 to 14 um is ample. In width, the four pairs take 4 x (2 x 33.25 + 24) = 362 um,
and the west strip, which holds only the first cells behind the west pins, takes
8 um. The hub is about 160 um wide.

The channel was first planned at 20 um, with 555 M3, 416 M5 and 312 M7 tracks
(pitches 36, 48 and 64 nm), 1,283 in all. The 512 merge bits of a pair climb about
40 um from ``rd_out`` to ``wd_in``, and about 290 slice bits go down, so about 800
tracks (62%) are used, with M5 and M7 over the banks as the reserve. The first
routes used that reserve more than we planned: the placer moved part of the
channel's logic into the south band under the banks, and its wires climbed back
over the pin edges, where only M5 to M7 are free. Those were the fullest gcells of
the global route. At 24 um the channel has 1,540 tracks (52% used) and 2,020 um²
of rows, and its cells (about 710 um² a pair: 1,024 ``SDFHx1``, 512 merge cells,
about 1,400 row-select cells and 1,064 hold-cell sites) fill 35% of them. The window
slices stand in the south band under the channel's mouth, so their bits drop
straight down the channel.

The farthest bank is about 280 um from the hub by Manhattan distance, about 180 ps
buffered at SS, which is one registered hop.

SRAM clock window. An SRAM's clock pin must sit early against the registers that
launch into it, for the 50 ps input hold, and not so early against the registers that
capture its read data that its one typical clock-to-output (218 ps, 196.2 ps with the
early derate of 0.9) arrives before their hold. Let ``D`` be the SRAM's lead over such
a register, ``q`` the early delay from the launching register's clock pin to the SRAM
pin (clock-to-QN of ``SDFHx1``, one ``INVx1`` and the wire), ``h`` the capturing
register's hold time, and ``n`` the clock path below the common tap, on both sides
together. Pessimism removal takes the derates off the common path, so the 5% early and
late derates act on ``n`` alone:

* SRAM input hold: ``D >= 50 + 8 - q + 0.05 n``.
* Read data hold: ``D <= 196.2 - h - 8 - 0.05 n``.
* The setup checks at SS bound ``D`` only at about 818 ps (SRAM inputs) and -700 ps
  (read data), far outside this range.

The 10% derate of the SRAM's typical view acts on its clock-to-output, as the
constraints set it. Its 50 ps setup and hold carry none.

On the routed layout route-branch-a (bank 3, sign-off's extraction) ``q`` is 46.0 ps at
FF and 86.5 ps at SS, ``h`` is 5.0 and 5.4 ps, and ``n`` is about 86 ps at FF and
135 ps at SS. That gives the window of the SRAM's lead over its own registers:

======  ===========  ===========
Corner  Least lead   Most lead
======  ===========  ===========
FF      16 ps        179 ps
SS      -22 ps       176 ps
======  ===========  ===========

The offset is built of buffers, a clock gate and the tree below it, whose delays
grow by about 1.8 from FF to SS, while the SRAM's clock-to-output stays the same. So
the FF bound sets the least offset and the SS bound the most, and an offset of
buffers fits both corners from 16 to 98 ps at FF (29 to 176 ps at SS). Its middle is
57 ps at FF, which is about 103 ps at SS.

Each SRAM's own registers and their clocks are as follows:

=================  ===============================  =====================================
SRAM               Registers                        Clock
=================  ===============================  =====================================
each bank          write data (256)                 the bank's write gate, on the branch
each bank          read data (256)                  the bank's read gate, on the branch
each bank          address, enable, write (10)      a chain on the branch, matched at FF
                                                    to the gates and their trees
template           patch (512), the write data      the patch gate, beside the tap
template           slot phase, write index and      the register tree; they reach the
                   valid, table hits (22)           SRAM's address and enables through
                                                    the address and enable logic
template           weights (18), from the read      the register tree, behind the pick
                   data                             logic
=================  ===============================  =====================================

For a bank the offset is the branch buffer, the clock gate and the two levels of the
gated tree below it, about 57 ps at FF once placed (65 to 70 ps routed). The common
path covers everything above the tap, about 170 ps at FF, so the derates cost about
4 ps where they cost about 20 ps on the separate branch of release 1.0. The branch
clocks the bank's registers about a level after the registers' mean, so a scan chain
never starts or ends on one of them, because its first and last flops are the port
registers of its scan ports and must stay within 50 ps of that mean.

The template SRAM taps the tree on the net above the leaf buffer of its patch gate,
with no branch buffer, and leads its patch registers by the gate and the tree below
it, about 45 ps at FF. With a branch buffer, the tree stage added 1,252 hold cells on
the patch registers (run route-branch-t). The tap stands at the patch gate. When it
stood at the leaf buffer, a leaf that the tree builder shared with two gates across
the hub put it 52 um west of the gate, and the lead fell to 12 ps at FF (run
place-spares-a in runs/). Its registers on the tree have their logic as
hold margin, and its inputs kept at least 22 ps of hold at FF on route-branch-i.

Report FIFO depth. An event holds its reservation from acceptance to ``T + 7`` at
the latest, 27 cycles, so at most six events hold one at a time. The acceptance test
keeps two entries in hand. ``trk_valid`` and ``trk_ready`` are both registered at the
edge, so the port can offer a report only every second cycle. Spawn and move reports
come at most one per event, well under that rate. Drop reports are pushed one per
cycle, so a burst fills the FIFO by half an entry per cycle. A warp can drop every
track at once, up to 20 at the largest ``N_TRACKS``, which leaves at most 10 queued
while the port drains the rest. Six reservations, two in hand and a burst of 20 fit
in 28 entries, so we take 32, and ``ev_ready`` never falls while reports are taken.

Throughput. One event per slot of five cycles is 200 Mev/s at 1.0 GHz. A spawn costs
its patch slot, five cycles, against the eight that the requirements allow for it.
Nothing else removes a slot while reports are taken.

Size estimate
~~~~~~~~~~~~~

====================================  ======  =========  ===============
Unit                                  Cells   Registers  Placed (x 1.15)
====================================  ======  =========  ===============
sequencer and ingress                 2,000   300        2,300
bank slices (8)                       18,400  5,300      21,160
corner detector                       12,000  1,500      13,800
track table and update (16 tracks)    9,000   2,300      10,350
spawn and template                    3,000   800        3,450
warp                                  2,500   500        2,875
FIFO, ring, configuration             2,500   1,000      2,875
total                                 49,500  11,700     56,900
====================================  ======  =========  ===============

The target counts placed cells. Scan-shift hold buffers (about 3,200), the clock
tree, port buffers and repair add about 15% to the synthesized count. A track costs
about 550 cells (630 placed), so the range of 12 to 20 tracks moves the total by
about 5,000 placed cells. ``N_TRACKS`` is set within 12 to 20 to bring the placed
count nearest 50,000, from the first synthesis count at 16 tracks:

``N_TRACKS = 16 + round((50,000 / 1.15 - S16) / 550)``, limited to 12 to 20.

The first synthesis of the whole design (run record "First synthesis" in runs/)
gave 86,632 cells at 16 tracks and 81,538 at 12, that is about 1,270 cells a track.
The banks and the corner detector are about twice their estimates, because every
bank compares all 16 rows of a word against five tick bounds and the corner test
compares every pair of circle pixels. With about 15% added in layout, 12 tracks give
about 94,000 placed cells and 16 give about 100,000, so ``N_TRACKS`` is 12, the
nearest to 50,000 in the range. No value in the range comes near 50,000, so the
planned size is corrected to about 100,000 placed cells, which is the size that the
sign-off limits carry, and no logic was removed to approach the estimate.

Spare cells
-----------

A change after masks can be made in the metal layers alone only if the cells that it
needs are already placed. Release 1.2 had none, so its HELD change needed new base
layers. Since release 1.3 the layout carries clusters of spare cells for such a change.
They are the one kind of cell that serves no function today. We keep them because a
metal-only change costs a fraction of new base layers, and the spares cost 0.13 points
of utilization and their leakage (reported as a power group of their own).

Masters. A cluster holds 15 cells:

================  =====  ================================================
Master            Count  Use
================  =====  ================================================
``SDFHx1``        2      a register, the design's scan flop
``INVx1``         2      inversion, and AND and OR with a NAND or NOR
``NAND2x1``       2      two-input logic
``NOR2x1``        2      two-input logic
``NAND3x1``       1      three-input logic
``NOR3x1``        1      three-input logic
``AO21x1``        1      AND-OR
``OA21x2``        1      OR-AND
``BUFx4``         1      repair buffer
``BUFx2``         1      hold buffer, the master that hold repair uses most
``TIELOx1``       1      holds every spare input and the flops' D low
================  =====  ================================================

The kinds cover the 19 cells of the release 1.2 change without a new master. Its
four scan flops map onto ``SDFHx1``, its two inverters, two NOR2, two NOR3, the NAND2
and the OA21 onto their own kinds, and the rest as follows:

===========  =====  =====================================================
Cell of 1.2  Count  Built from spares
===========  =====  =====================================================
AND2         2      NAND2 and INV
AND3         1      NAND3 and INV
AND5         1      NAND3 and NAND2 into NOR2
AO22         1      AO21 with an AND2 (NAND2 and INV) on its B input
AO31         1      NAND3 and INV into NAND2
AO32         1      NAND3 and NAND2 into NAND2
===========  =====  =====================================================

That is 4 ``SDFHx1``, 7 INV, 8 NAND2, 3 NOR2, 4 NAND3, 2 NOR3, one AO21 and one OA21,
which four clusters hold.

Clusters. The script finds the regions from the macros' places (west strip, north
band, the four channels, the hub and the south band) and reads every register's place
after the first global placement. The centres are register places, chosen by greedy
cover: each one is the place that brings the most registers not yet covered within
30 um (Manhattan), until all are covered. No centre is taken in the band of y 31.5 to
45.5 um, the fullest gcells of release 1.1's global route along the banks' lower edges
(up to 145%), or over a macro and 3 um around it. A register inside such a keep-out
offers the points just beyond its edges instead. A cluster's cells stand in three rows
a site apart, the flops in the middle row. No cell is more than 4 um from its centre
but in one cluster beside the hub's score slices, whose flops stand 8.2 um away. The
10 um between the 30 um cover and the 40 um aim leave room for that and for the moves
of legalization, repair and the tree.

On the placement of release 1.5 the cover gives 49 clusters:

==============  ========  =====
Region          Clusters  Cells
==============  ========  =====
channel 0-1     3         45
channel 2-3     4         60
channel 4-5     4         60
channel 6-7     3         45
hub             11        165
north band      8         120
south band      16        240
west strip      0         0
total           49        735
==============  ========  =====

The west strip needs none, since its registers are within reach of the bands'
clusters. By master that is 98 ``SDFHx1``, INV, NAND2 and NOR2, and 49 of each other
kind, tie cells included.

Budget. The 735 spare cells are 0.79% of the 93,574 placed cells after placement,
against 1%, and take 92.9 um². The starting utilization with them is 53.22% (see
"Floorplan").

Connections. Spare gates and tie cells are ``dont_touch``, so repair and buffering
leave them alone. Each gate has its inputs on the cluster's tie net and its output
open. A spare flop is a working scan flop. It hangs on the ungated ``clk`` net before
the tree is built, so the tree builder gives it the nearest leaf, and its SE is on
``scan_en``. The location stitch puts it on a ``clk`` chain within the chains'
balance, and only its D is tied. A later change then rewires D and QN and keeps full
scan. The flops carry no ``dont_touch``, because a ``dont_touch`` sink stops the tree
builder, and a flop with its clock tied would be an unclocked register.

The own spare check measures the distance from every register to the nearest unused spare
of each master on the routed layout, and the spares' share of the placed cells. A spare
keeps its name when a change uses it, so the checks tell a used spare by its connections:
an input off the cluster's tie net or an output that drives a load. For a flop these are
D off the tie net, or QN driving more than its chain. The scan shift, scan_en, clock tree
and views checks count a used spare flop as a register of the clock that its CLK net comes
from, and the unused ones as spares on ``clk``.

Timing
------

Paths that need care:

* the SRAM read into its slice, about 240 ps derated, with the read register placed
  beside ``rd_out``,
* the corner compares, split so that each cycle holds one compare level,
* the broadcast of the event coordinates to every track comparator and score adder,
* the wires from the far banks to the hub.

Each of them has a register at both ends and no more than one hop of wire between.

============  ===================================================  ============  ==============
Interface     Ports                                                Clock         External delay
============  ===================================================  ============  ==============
event         ``ev_valid``, ``ev_data``, ``ev_ready``              ``clk``       400 ps
warp          ``warp_valid``, ``warp_data``, ``warp_ready``        ``clk``       500 ps
reports       ``trk_valid``, ``trk_data``, ``trk_ready``           ``clk``       450 ps
ring          ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``        ``ring_clk``  5 ns
scan (shift)  ``scan_en``, ``scan_in``, ``scan_out``               both          4 ns
============  ===================================================  ============  ==============

The ready of each handshake carries the budget of its interface. ``rst_n`` goes only
to the first stage of ``lupus_reset_sync``. Its wire is bounded to one ``clk`` period
and has no hold check, because it has no clock. The signals that cross between the
two clocks (the bits into ``lupus_sync`` and the held configuration and status
words) are bounded the same way, without a hold check. The handshake keeps the
words stable while they are sampled, so one period is enough.

Budgets:

* setup uncertainty 30 ps on ``clk`` and 300 ps on ``ring_clk``, hold uncertainty
  8 ps,
* 5% OCV derate at every corner, with setup closed at SS and hold at SS and FF,
* 10% in place of 5% on the SRAM arcs, whose model is typical only,
* SLVT on at most 32% of the cells, LVT unrestricted.

Readings of the requirements
----------------------------

"Lupus-EFT interface" settles these cases, where the requirements are open:

* After a move or a warp, the younger of two tracks within 16 pixels is dropped,
  whichever of them moved. This keeps every event within 8 pixels of at most one
  track.
* A stored pixel with a tick equal to the event's is kept, since the requirements
  replace a pixel only by a newer time.
* The warp acts on region coordinates, and the IMU unit folds the region origin into
  ``tx`` and ``ty``.
* A ring byte takes two ``ring_clk`` cycles through each instance, because both ring
  ports are registered at the edge.
* The inactivity "now" is the tick of the last in-region enabled event checked, and
  0 after a reset.
* A Q9.4 position rounds to its pixel with halves up.
