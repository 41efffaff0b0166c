Lupus-EFT design review
=======================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it, and each finding below was shown with its failing
case. Every finding is fixed in the design as "Lupus-EFT interface" and "Lupus-EFT
plan" now state it. A second review worked the cases S1 to S4 through the design,
and the design as specified handles each of them.

Testbench runs are selected by ``+test=NAME``. Every run named below passes in the
sign-off bench check (run signoff-verify), and the layout runs have their records in
runs/.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - Ticks compared as newer when ``(a - b) mod 2^15`` is 1 to 16383. The cleared
       tick 0 then beats every event tick from 16385 to 32767, so a reset at sensor
       time 40,000 us (tick 20,000) leaves the surface blind for about 25 ms, and a
       pixel hit again 40 ms later keeps its old tick. Circle ticks 0, 11000 and
       22000 have no newest.
     - high
     - The code ``{0, 0}`` is empty and always replaced. A stored tick 1 to 255
       ticks ahead of the event's tick is newer, an equal one is kept, and every
       other one is older by its age. The merge, the corner test and the weights
       share this one order.
     - ``resets`` (a late sensor time after reset, a pixel hit again 40 ms later) and ``surface`` (stored ticks 1, R and R+1 ahead, circles of stale and fresh pixels)
   * - R2
     - A ring reset alone returned the configuration toggle to 0, so the core loaded
       the defaults and, with origin 0, dropped every event of its region. A core
       reset alone after two ring writes saw no toggle edge and kept the defaults.
     - high
     - The core pulls its copy by a request and acknowledge handshake after its own
       reset and on every edge of the synchronized write flag. The synchronized ring
       reset re-arms the edge detector without a load.
     - ``resets``: each reset alone in mid-traffic after one and two ring writes, and a ring write during a core reset
   * - R3
     - With ``trk_ready`` held low and the FIFO full, a warp moves a track from
       x = 127.5 to 128.0, out of the region, or drops 16 tracks at once, and the
       drop reports have no room.
     - high
     - A drop sets a report-pending bit on its entry. The report is pushed when the
       FIFO has room, and the entry stays taken until then. Each event reserves one
       entry at acceptance for its spawn or move report.
     - ``warps``: a warp that drops every track under held ``trk_ready``, and the FIFO margin case
   * - R4
     - A track moves to 41 in the cycle before a warp of +2 pixels commits. The
       commit writes 42 (move lost) or keeps 41 (warp lost) where 43 is right, and a
       spawn in that cycle is never checked against the warped positions.
     - medium
     - The table changes only in fixed phases of a slot. A warp commits in phase 4 of
       the first slot at or after ``w + 32`` with no spawn or move write, and a later
       move adds its shift to the warped position.
     - ``warps``: a move and a spawn in each cycle of the slot before the commit
   * - R5
     - The requirements drop a track that moves within 16 pixels of an older one.
       When the older track moves next to a younger one, a literal reading keeps
       both, and an event can then need two or three templates in one slot.
     - medium
     - After a move or a warp the younger of every pair within 16 is dropped, stated
       as a reading of the requirements.
     - ``tracks`` (an older track moving within 16 of a younger one) and ``warps`` and ``pairs`` (warps that close tracks)
   * - R6
     - The rate counted from reset gives 197.4 Mev/s over 20,000 cycles without a
       spawn, because the sweep and the synchronizer count, and the peak is exactly
       one event per slot.
     - medium
     - The rate counts from the first acceptance after the sweep to the end of the
       last accepted event's slot. No bubble other than a patch slot is allowed, and
       the FIFO holds 32 entries, so ``ev_ready`` stays high while reports are taken,
       even through a warp that drops every track ("Lupus-EFT plan", section
       Sizes and margins).
     - ``workload``: ``FIGURE rate_mevps`` and the bubble assertion
   * - R7
     - A 14 um channel held two banks' 1,324 registers and their logic, 61 to 82%
       full before repair. The 512 merge bits climbing 40 um and about 290 window and
       patch bits met about 500 free vertical tracks.
     - high
     - Channels are 24 um wide (20 um until the first routes showed the channels'
       logic spilling under the banks). Only the read-data register with its row
       select, the merge, the write-data register and the address logic stand in
       them. The window slices and the quantizers stand in the south band under the
       channel's mouth.
     - Run place-channels: channel cell density 50.8 to 54.4%, vertical tracks 44.5
       to 53.5% used, no global-route overflow; route-lead70 routed with 0 markers
   * - R8
     - A 50 ps SRAM clock offset of buffers at SS is about 28 ps at FF. With
       ``SDFH`` clock-to-QN at about 43 ps, the SRAM's 50 ps hold and 8 ps
       uncertainty leave about 4 ps on an average leaf and fail on early ones.
     - medium
     - Each SRAM taps the register tree above its own registers and leads them by its
       clock gate, the tree below it and, for a bank, a branch buffer, so the derates act
       only below the tap ("Lupus-EFT plan", SRAM clock window). Every SRAM input keeps
       room for two hold cells in the channel as a reserve.
     - Own check sram_clock on route-branch-i: offsets 46.5 to 70.0 ps at FF inside the
       window of 16 to 179 ps, worst SRAM input hold +22.5 ps at FF, no hold cell on an
       SRAM input
   * - R9
     - The 49,500 synthesized cells grow by scan-shift hold buffers (about 3,200),
       the clock tree, port buffers and repair to about 57,000 placed at 16 tracks.
     - medium
     - The target counts placed cells. ``N_TRACKS`` is set within 12 to 20 from the
       first synthesis count, and the planned size is corrected if it is still off.
     - Runs synth-first and place-first: 81,538 cells at 12 tracks, 92,674 placed,
       ``N_TRACKS`` 12, planned size corrected to about 100,000 placed cells
   * - R10
     - With a synchronous reset on the ready flip-flop, an event was accepted in the
       cycle in which ``rst_n`` fell and was lost inside logic in reset. A ring frame
       in the first cycle after ``ring_rst_n`` rose was dropped by a synchronizer.
     - medium
     - The ready flip-flops clear one cycle before the core logic resets, so no
       transfer is taken while the logic behind it is in reset. ``ring_rst_n`` is a
       synchronous ring input with the 5 ns budget, so the first frame after release
       is taken.
     - ``resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - S1
     - A warp commit between a spawn's range check and its table write breaks the
       17-pixel spacing. Track T is at (40,100) and a warp shifts x by +5. A corner
       at (60,100) is checked in the last cycle of a slot, the warp commits in that
       cycle, and the spawn is written unwarped in the next slot, 15 pixels from T.
     - medium
     - A spawn is checked in phase 0 and written in phase 1 of the same slot. A
       commit falls only in phase 4 of a slot without a spawn or move write, so it
       never falls between a check and its write. A move written after a commit adds
       its shift to the warped position.
     - ``warps``
   * - S2
     - One move can change three tracks, where the warp commit relied on one change
       a slot. A (oldest) is at (50,50), B at (67,50) and C at (50,67). A moves by
       (+1,+1), and B and C are dropped. D, the youngest, is within 16 only of C's
       shadow position.
     - medium
     - The warp unit keeps a close matrix for every pair of tracks and masks it with
       the valid bits at the start of the commit cycle. D survives and C stays
       dropped. The number of drops in a slot is not limited.
     - ``tracks``
   * - S3
     - An asynchronous reset assertion changes ``ev_ready`` and ``warp_ready`` too
       close to the sender's clock edge (``rst_n`` falls 200 ps before an edge).
     - high
     - ``rst_n`` is sampled by a two-stage synchronizer for assertion and release.
       The ready flip-flops clear first, at a clock edge, and the logic resets one
       cycle later. An event accepted before the ready falls is discarded by the
       reset.
     - ``resets``
   * - S4
     - An older event overwrote a newer one within one 2 us tick. ON at 101 us is
       stored as tick 50, then OFF at 100 us (tick 50) replaces it.
     - medium
     - A stored pixel with an equal tick is kept. Only an empty or older pixel is
       replaced.
     - ``surface``

SRAM clock review
-----------------

The SRAM clock of release 1.1 ("Lupus-EFT plan", Sizes and margins, SRAM clock window)
was reviewed the same way, against the requirements and the plan alone. The review
recomputed the window (16 to 179 ps at FF, -22 to 176 ps at SS) and the setup bounds
and found them right, and found the shift mode and the functional port registers
unaffected. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - C1
     - The plan gave a clock to the gated and the address registers only. Bank write
       data registers on a plain leaf beside the branch would lead by about 12 ps and
       miss hold at every ``wd_in`` by 4 ps at FF. Template address and enable
       registers on the SRAM's own leaf net would miss by 13 ps.
     - medium
     - The plan lists each SRAM's registers with their clocks. The write data stands
       behind the bank's write gate on the branch. The template's registers on the
       tree reach its pins through the address and enable logic.
     - Own check sram_clock: offsets to the launching and the capturing registers of
       every SRAM at SS and FF, and the worst hold at the SRAM inputs
   * - C2
     - The clocks paragraph put each SRAM "one level above" its registers, where the
       window paragraph builds four stages. One leaf level (13 to 26 ps at FF) can
       miss the least lead of 16 ps. Nothing kept the tree builder from balancing the
       SRAM pins with the registers, which would fail hold on all 2,128 bank inputs.
     - medium
     - The plan names the four stages, and the SRAM clock pins come off ``clk``
       before the tree is built.
     - Own check sram_clock; run cts-before-tree shows the builder balancing the
       SRAM taps when they stand before it
   * - C3
     - The reason given for the template SRAM's tap (a branch buffer would delay its
       patch registers against their far sources) cannot put hold at risk on a long
       path.
     - low
     - The plan gives the measured reason instead: a branch buffer there cost 1,252
       hold cells on the patch registers.
     - Run route-branch-t
   * - C4
     - The constraints derate the SRAMs' delays by 10% but not their 50 ps setup and
       hold. With the derate on the checks too, the least lead at FF would be 21 ps.
     - low
     - No change to the constraints, which sign-off's checks accept. The plan says
       that the checks carry no derate, and the built offset (65 ps at FF) clears
       21 ps as well.
     - Sign-off check sdc; own check sram_clock
   * - C5
     - With the offset in the window, the two hold-cell sites of every SRAM input are
       no longer needed.
     - low
     - They stay as a reserve, as the plan says.
     - Own check sram_clock: hold cells serving SRAM inputs
   * - C6
     - The setup bounds at SS were worded as distances, where they are the bounds.
     - low
     - Reworded.
     - Plan text

Review of the HELD change
-------------------------

The plan of release 1.2's change (STAT_FLAGS bit 1, HELD, made as an ECO on the database of
release 1.1) was reviewed before work began. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - E1
     - A new bench run for HELD makes thirteen runs, where sign-off's design check allows
       twelve.
     - high
     - HELD is tested inside the existing runs: the backpressure run, the reset run, and
       a ``STAT_FLAGS`` read at the end of every run.
     - The patched bench of release 1.2 (in tb/ since release 1.3), bench 16 of 16 in runs
       signoff-record-eco, signoff-release-12 and signoff-release-13
   * - E2
     - A variant that keeps the run name ``lupus_eft`` shares the record rows with 1.1;
       ``[frozen]`` in a shared file would bind the 1.1 run too.
     - high
     - The ECO configuration is named ``lupus_eft-eco``; ``[frozen]`` and its goals stand
       in it alone; the 1.1 configuration keeps ``lupus_eft``.
     - Rows of ``lupus_eft-eco`` in runs/signoff.csv (run signoff-record-eco, written again unchanged by signoff-record-12); record check of both configurations in signoff-release-12
   * - E3
     - The new logic loads existing nets, so an existing path can fail hold (+5.2 ps in
       1.1), and repairing only new paths cannot close.
     - medium
     - Every path that fails after the change is repaired, new or existing, with added
       cells only, counted in the change's budget.
     - Run eco-held: repair stage found no failing path, 0 repair cells; the same in the ECO stages of signoff-release-12
   * - E4
     - A refusal "by the FIFO condition alone" is not predictable from the ports, and a
       ring reset returns every ring register to its reset value.
     - medium
     - HELD is defined from the ports, outside patch slots, after the first ``ev_ready``;
       the ring's copy returns to 0 at a ring reset and shows the core's flag again.
     - Backpressure and reset runs; fault "HELD cleared by a ring reset"
   * - E5
     - Sign-off draws its mutants over the whole RTL, so mutants on the new logic cannot
       be counted.
     - medium
     - The ECO configuration lists three faults that must fail ``bench``; the mutants
       check passes on the patched RTL.
     - faults 3 of 3 and mutants 2 of 2 in runs signoff-record-eco and signoff-release-12

Review of the plan of release 1.3
---------------------------------

The plan of release 1.3 (the HELD change in the RTL, a new layout with spare cells) was
reviewed once before work started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - F1
     - The plan said that the lock holds the patched testbench while it still held that
       of 1.1. Rolling in the testbench patch then fails the lock comparison on every
       landing, and keeping the old bench lets the fault "HELD stuck at 0" pass it.
     - high
     - The lock holds the 1.1 testbench with the patch applied, equal to the patched copy
       of the 1.2 release build. The roll-in of both patches is the first landing, with
       the lock comparison passing on it.
     - ``signoff lock`` in CI on the first landing of this release (commit 2e1a30c
       rolls the bench in); faults 3 of 3 in CI
       and in runs signoff-record-13 and signoff-release-13
   * - F2
     - The floorplan script sizes the die from the netlist's area, with about 37 um² of
       margin before the core gains a row. The patched RTL synthesizes to about 160 um²
       more, so the die grows to 481 rows, fails the outline goal and every pin moves.
     - high
     - The outline is fixed at that of 1.2. The starting utilization is derived from the
       patched netlist (53.29%, 53.42% with the spares) and meets the floorplan check and
       the own check before layout. Every signal pin is fixed at its place of 1.2.
     - The floorplan check in CI (53.29% within 53.0 ± 0.5); the own utilization check;
       the pin, outline and strap tables regenerated from the views of the release build,
       equal to those of 1.2
   * - F3
     - A ``dont_touch`` spare flop stops the tree builder, and a spare flop with its clock
       tied is an unclocked register that the constrained check and the early run count.
     - high
     - Spare flops hang on the ungated ``clk`` net before the tree is built and carry no
       ``dont_touch``. Spare gates and tie cells keep it.
     - The tree stage; the constrained check in runs signoff-record-13 and
       signoff-release-13; the early run in CI; the own clock tree check (96 of 96 spare
       flops clocked from the tree)
   * - F4
     - A spare flop with SE tied fails the own ``scan_en`` check, one off the chains fails
       the CI floorplan check, and a later change that uses it leaves a functional flop
       outside full scan.
     - medium
     - Each spare flop is a working scan flop: SE on ``scan_en``, stitched into a ``clk``
       chain within the chains' balance, and only D tied.
     - The own scan shift check through every chain and the own ``scan_en`` check (96 of
       96 spare flops each); the floorplan check in CI (chain balance)
   * - F5
     - A release run at the commit of the record run still reads the 1.1 rows of
       ``lupus_eft`` (81,529 synthesized cells), about 3% off the patched design, and
       fails the record check.
     - medium
     - The record run comes first, from a clean checkout, and ``runs/signoff.csv`` is
       committed alone. The release run then runs at that commit.
     - Runs signoff-record-13 and signoff-release-13 ("Lupus-EFT releases", Commits)

Review of the plan of release 1.4
---------------------------------

The plan of release 1.4 (``CONTROL.SPAWN_OFF`` as a change in metal alone on the layout of
release 1.3) was reviewed once before work started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - G1
     - A change file in the manner of 1.2 gives each new register its synthesis name. A
       spare so renamed counts as one cell removed and one added, which breaks the goals
       of 0. If the spares keep their names, the held-data exceptions and the qualified
       crossing of the load words do not reach them: the load copy of the new bit is timed
       as a synchronous ``ring_clk`` to ``clk`` path and misses hold at FF, and the
       crossings check finds an unlisted crossing.
     - high
     - Every spare keeps its name. ``eco/constraints.patch`` adds the core copy's spare
       (``spare_hub_07_sdfh_0``) to the held-data exceptions with the same reason, and
       ``lupus_eft-eco`` has its own qualified crossing from the load copy's spare
       (``spare_hub_04_sdfh_0``). Main's constraints stay as they are.
     - The goals (cells added, removed, moved and resized 0), frozen, crossings, sdc,
       exceptions and slack checks of ``lupus_eft-eco``. The first timing run without the
       crossing entry failed crossings with exactly that unlisted crossing
       (``runs/spawn-off.rst``).
   * - G2
     - The spare check and the power groups found spares by name, so used spares still
       counted, and six masters stand once in a cluster: using the ``BUFx4`` of the
       north-band cluster at (74.0, 120.0) leaves its own register about 46 um from the next.
     - medium
     - A spare counts as used once an input has left its tie net or its output drives a
       load (``checks/spare_use.py``). The 17 spares were chosen against the cluster table
       so that every register stays within 40 um of an unused spare of each master.
     - The spare check on the ECO'd database (37.42 um at the worst, 0 beyond 40 um), its
       bad input ``use-spare`` (fails, 5 registers beyond 40 um), and the change's own
       power group
   * - G3
     - The drc check runs the deck on a fifth of the die's windows, by its seed, so a window
       that the change touches is checked with a chance of about one in five, while the
       changed layers are the ones that go to new masks.
     - medium
     - drc runs alone with further seeds, and ``make eco-drc-windows`` reads every draw
       against the 31 windows that the changed wires touch. A window that no draw checked
       is listed in the README as unchecked.
     - The drc runs with their seeds in ``runs/spawn-off.rst``
   * - G4
     - No digest of 1.3's final database was recorded, so a tool or machine that no longer
       rebuilds 1.3 exactly would put the metal change on a database that differs from the
       masks.
     - medium
     - ``eco/base_final_def.sha256`` holds the final DEF's SHA-256, and the ECO's first
       stage runs only when the base build matches it. Clean builds of 797f58f and of main
       gave the same digest.
     - The digests in ``runs/spawn-off.rst``; the ECO base step in every build

Mutants that no case can kill
-----------------------------

The mutants check draws single-bit mutants of the RTL, and every survivor of the whole
runs of release 1.4 (signoff-release-14 and signoff-record-14) and of the further draws of
seeds 1 to 4 on both configurations was worked through. Most got a testbench case that
kills them (``runs/bench-cases.rst``). The ones below change no output under any input that
"Lupus-EFT interface" allows, so they stand as equivalent mutants. The number is the one
that the draw gives, and the same change drawn in both configurations is listed once. The
whole runs of release 1.5 (signoff-record-15) drew the RTL of 1.5 and left the same three
survivors, 7, 9 and 104 (M1 to M3).

.. list-table::
   :header-rows: 1
   :widths: 5 14 31 50

   * - ID
     - Draw
     - Mutant
     - Why no port can show it
   * - M1
     - whole runs, 7; seed 1, 0; seed 3, 23
     - a high bit of a score held at 0 (``stage_sum`` bit 9, track 8's score bit 7) or
       inverted where the update reads it (track 2, bit 8)
     - A score is cleared by every spawn and every move, and the 32nd add requests the
       move, so it takes at most 32 adds of at most 3 and never passes 96. Bits 7 to 9 are
       always 0. The argmax reads only the sums of the 32nd add, which the inverted read
       leaves exact after an even number of adds, and no port or register shows a score.
   * - M2
     - whole runs, 9
     - the test pin of bank 7's slot clock gate inverted
     - The slot registers then load in every cycle, but the slot bus changes once a slot,
       and every read of those registers falls in the four cycles after its own slot's
       load, so each extra load is replaced before it is read. This holds with
       ``scan_en`` at 0, as functional mode requires.
   * - M3
     - whole runs, 104; seed 2, 0
     - the reset value of bank 0's ``data_patch`` or bank 1's ``access_patch`` set to 1
     - The weight register then loads zeros during the reset or just after it. Only the
       template loads of a patch read it, each patch rewrites all 16 rows in its two read
       passes before them, and no patch can start before the clear sweep ends.
   * - M4
     - seed 1, 107
     - ``evt_corner`` without its reset
     - The flag reaches only the register of the checked event's corner bit. Every use of
       that register is gated by the event's valid bit, which the same reset clears, and
       the register is loaded again at the next slot boundary.
   * - M5
     - seed 1, 104
     - ``command_column_next_valid`` held at 1 for a window past column 127
     - The term is 0 only for events at ``xl`` 124 to 127, which are not corner tested.
       The extra reads of column 0 load only read data and window slices that no ranked
       window uses, since every tested event reloads all nine window rows and the east
       column, and merges and patch weights use only their own reads.
   * - M6
     - seed 1, 96
     - the enable of ``offset_x`` held at 1
     - The offset feeds only the weight register, which loads in phases 2 and 3 of a slot
       with a hit. Its inputs (the event's column, the hit vector and the hit track's
       position) cannot change between phases 1 and 2, because a move writes in phase 2, a
       warp commits in phase 4, and a spawn cannot happen in a slot with a hit.
   * - M7
     - seed 2, 90
     - the phase condition of ``patch_tick_first`` inverted
     - The spawn tick changes only at the end of phase-0 cycles, so the register takes the
       same value in phase 0 that it would take in phase 1, and its only reader loads in
       phase 1. A core reset in between clears every pending patch.
   * - M8
     - seed 4, 98 (97 in ``lupus_eft-eco``)
     - bank 2's ``row[3]`` held at 1 in ``patch_own[7]``
     - For word row 7 both arms of the rule hold for every row, so ``patch_own[7]`` is 1
       whatever ``row[3]`` is.
   * - M9
     - seed 4, 105 (104 in ``lupus_eft-eco``)
     - bank 4's ``data_window`` without its reset
     - It takes ``output_window``, which the reset clears in its first cycle, so it can
       differ for one cycle after a one-cycle reset. The clear sweep of 256 cycles follows,
       and every corner test reloads all slice rows from its own reads before the window
       registers load.
   * - M10
     - seed 1, 21
     - bank 5's ``patch_own[3]`` compared against ``row + 3`` in place of ``row + 7``
     - The mutant changes only the adder of word row 3's compare, and for the rows 0 to 7
       that reach it ``3 <= row + 3`` holds as ``3 <= row + 7`` does.
