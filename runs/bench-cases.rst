Testbench cases for surviving mutants and the SPAWN_OFF window ends
===================================================================

Release 1.4 was signed off with three mutants left in each whole run, and which three
depended on the draw (7, 31 and 104 in signoff-release-14, 7, 9 and 104 in
signoff-record-14's ``lupus_eft-eco``). Mutant 31 read the inner circle's arc bound as 4 for
one pixel, and no run failed, so the bench never showed whether an inner arc of 5 or 6
makes a corner. We drew more mutants, gave every survivor a case or a reason, and added
cases at the ends of the SPAWN_OFF window. The RTL, the constraints and both layouts are
unchanged: the final DEFs keep ``5d36d014...0c408d`` (``lupus_eft``) and
``9cdf09bb...b2c38c`` (``lupus_eft-eco``).

Corner bounds
-------------

``tests/cases/generate.py`` writes ``tests/cases/corner_bounds.hex`` from the rule of
"Lupus-EFT interface", Corner test, and still writes the three older inputs byte for byte.
Each of its 328 windows (160 corners) gives one circle a newest arc of a length at or next
to a bound and the other circle a plain passing arc:

* inner arcs of 2, 3, 6 and 7 pixels and complement forms of 9, 10, 13 and 14,
* outer arcs of 3, 4, 8 and 9 pixels and complement forms of 11, 12, 16 and 17,
* arcs of distinct ticks that grow newer towards both ends, so that the arc's oldest pixel
  alone has a qualifying ``S(p)``, with that pixel on every position of the circle,
* tie-group arcs, and arcs followed by a tie group that a bound would split (inner 2 + 5
  and 9 + 5, outer 2 + 7 and 11 + 6), which must not pass,
* both polarities, with empty, other-polarity or older pixels outside the arc.

The corners run plays them after its edge windows on a clean surface for every grid of 98
spots. For each window it checks the model's decision against the generator's and the
spawn count against it, so every case shows at the ports as a spawn or its absence.

Sixteen faults of ``lupus_eft`` read each bound of each circle one pixel narrower and one
wider, and each fails the bench. The eight narrower ones run in CI, and the eight wider
ones (``release = true``) run in the whole run only.

Cases for the other survivors
-----------------------------

We drew ``signoff run signoff/NAME.toml --only mutants --seed N`` for seeds 1 to 4 on both
configurations, with the bench of commit 909ed49. The two configurations drew the same
mutants at each seed (numbers differ by one in a few places, since the patched RTL has more
lines). Each survivor was planted by hand in a scratch copy of the RTL to show that its case
fails, and the cases were written from the interface document, checked at the ports
against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 12 42 14 32

   * - Draw, number
     - Mutant
     - Verdict
     - Case
   * - whole runs, 31
     - inner ``ARC_MAX`` read as 4 for one pixel
     - killed
     - corner bounds (corners run)
   * - seed 1, 1; seed 4, 6
     - ``event_tested`` without the column bounds or without ``event_valid``
     - killed
     - a south corner at (3, 40) (surface run), an east corner at ``xl`` 2 after an
       empty window (templates run)
   * - seed 1, 8
     - the report FIFO's ``offered`` without its reset
     - killed
     - one-cycle core resets 19, 20, 30 and 31 cycles after a corner's acceptance with six
       reports held (edges run)
   * - seed 1, 10
     - ``STAT_OUTSIDE`` bit 9 held at 0
     - killed
     - 500 more outside events and a read of 0x10 (edges run)
   * - seed 3, 105
     - bank 6's ``patch_own[4]`` held at 1
     - killed
     - a spawn at word row 15 with a fresh pixel in word row 4 above the patch, which
       alone decides a move (templates run)
   * - seed 1, 28; seed 3, 1
     - the single-arc test of one outer pixel broken
     - killed
     - corner bounds (corners run)
   * - seed 1, 30
     - track 7's move left out of ``younger[5]``
     - killed
     - track 5 expires alone, is spawned again 17 columns from track 7, and track 7 moves
       onto it (pairs run)
   * - seed 2, 7
     - ``STAT_REFUSED`` saturation lost (the counter wraps)
     - killed
     - with the table full, one corner is refused 65,541 times (edges run, about 328,000
       cycles)
   * - seed 2, 21; seed 3, 4; seed 4, 28
     - a bank's age compare under the wrap of the spawn tick (banks 4, 6 and 3)
     - killed
     - spawn ticks near the wrap with pixels just inside and outside ``AGE_3`` and
       ``AGE_1`` in those word rows (surface and templates runs)
   * - seed 2, 25
     - track 4's ``distance_y`` sign held
     - killed
     - a track warped to ``py`` = -8 and a corner 12 rows below it (pairs run)
   * - seed 2, 94
     - ``patch_tick`` loaded in the wrong phase
     - killed
     - a spawn followed at once by a far event with a later tick (surface run)
   * - seed 2, 105 and 112; seed 3, 97 and 104; seed 4, 25
     - close-matrix pairs 7/11, 2/8, 4/6 and 1/7, and a warp's ``outside`` flag
     - killed
     - twelve tracks spawned by index and warps that close each pair or push a track out
       (pairs and templates runs)
   * - seed 3, 98
     - ``slot_age_wrap`` loaded in the wrong phase
     - killed at the nominal clocks
     - a write of ``AGE_3`` whose load lands in the phase where the patch bounds are set
       (templates run); at other clock periods the case passes and only checks the
       template
   * - seed 3, 101
     - the next window column valid past column 15
     - killed
     - a spawn at ``xl`` 123 with a fresh pixel in column 0 (templates run)
   * - whole runs, 7 and 9 and 104; seed 1, 0, 21, 96, 104 and 107; seed 2, 0 and 90;
       seed 3, 23; seed 4, 98 and 105
     - see "Lupus-EFT design review", Mutants that no case can kill
     - equivalent
     - none: no port can show them

Draws and their survivors
-------------------------

A case was first shown to kill its mutant with the mutant planted by hand, and then the
draws were made again with the bench of commit 2f40ff3. That second draw of seed 1 still
left mutant 21 and mutant 30, because the hand plants had been broader than the drawn
mutants. The mutated netlist showed that 21 changes only word row 3's compare, which is
equivalent (M10), and that 30 leaves out only ``younger[5]``, which the full-table case
did not reach. The case of commit ab2061d kills 30, and seed 1 was drawn once more on
commit 27f6ab3.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Draw
     - Survivors with the bench of 909ed49
     - Survivors with the new bench
   * - whole runs (default seed)
     - 7, 31 and 104 (signoff-release-14); 7, 9 and 104 (signoff-record-14,
       ``lupus_eft-eco``)
     - 7, 9 and 104 in both configurations of signoff-bench-14
   * - seed 1
     - 0, 1, 8, 10, 21, 28, 30, 96, 104 and 107 (9 and 11 for 8 and 10 in
       ``lupus_eft-eco``); 23 of 30 caught in the draw over all modules
     - 0, 21, 30, 96, 104 and 107 on 2f40ff3; 0, 21, 96, 104 and 107 on 27f6ab3
   * - seed 2
     - 0, 7, 21, 25, 90, 94, 105 and 112
     - 0 and 90
   * - seed 3
     - 1, 4, 23, 97, 98, 101, 104 and 105
     - 23
   * - seed 4
     - 6, 25, 28, 98 and 105 (97 and 104 for the last two in ``lupus_eft-eco``)
     - 98 and 105 (97 and 104)

Every survivor that is left stands in "Lupus-EFT design review", Mutants that no case can
kill. Seed 1 with the bench of 909ed49 failed the mutants bar (23 of 30 caught, at least
26 needed), and every draw with the new bench passes both bars.

SPAWN_OFF window ends
---------------------

The patched bench (``eco/tb.patch``) now ends its ring run with eight corners accepted
exactly at ``w - 21``, ``w - 20``, ``w + 100`` and ``w + 101`` for writes of 1 and of 0.
Core resets released on chosen cycles move the five-cycle slot grid against the ring's
sampling edges (the release to the first phase-0 cycle measured 263 cycles), and the bench
fails with a test setup message when a centre event is not accepted at its cycle or the
model's rule does not give the intended value. The copy shows a new value at ``w + 43``,
and the spawn decision of the ``w + 101`` corner reads it at ``w + 122``.

The fault ``spawn_off_late`` passes the loaded bit through 85 flops before the core's copy.
The bench before this change passed it, and the new one fails it in the ring run. The
largest delay that the new bench passes is 79 cycles (43 + 79 = 122), and the existing
mid-stream SPAWN_OFF stream already failed from 89 cycles.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
   * - edges
     - 6
     - 341
   * - corners
     - 72
     - 117
   * - surface
     - 6.9
     - 8.2
   * - pairs
     - 29
     - 31
   * - templates
     - 203
     - 206
   * - ring (patched bench)
     - 15.3
     - 17.5

Release run
-----------

signoff-bench-14 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
27f6ab3, with ``build/`` empty. It rebuilt both layouts from synthesis on, with the same
final DEF SHA-256 as release 1.4, and ran the two whole runs one after the other with the
own checks of both databases beside them. The out-of-memory killer stopped the
``lupus_eft`` run after 21 minutes (a local CI run and two mutant draws shared the machine
with it), so the make recipe ended in a failure. ``lupus_eft-eco`` ran to the end, and
``lupus_eft`` was run again on the same build with the command that the recipe uses
(``signoff run signoff/lupus_eft.toml --release --out build/signoff-full``, at ``-j 4``),
started while the last quarter hour of ``lupus_eft-eco`` still ran.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Function checks
   * - ``lupus_eft``
     - SIGNOFF PASS in the second run, 30 passed, record 16 of 16
     - bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 28 of 30 and 19 of 20
       caught (survivors 7, 9 and 104, M1 to M3), faults 19 of 19
   * - ``lupus_eft-eco``
     - SIGNOFF PASS, 31 passed, record 16 of 16, frozen 7 of 7, goals 7 of 7
     - bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 28 of 30 and 19 of 20
       caught (survivors 7, 9 and 104, M1 to M3), faults 4 of 4
   * - own checks
     - 10 of 10 on each database
     - not applicable

From the report of ``lupus_eft`` in its second run::

    PASS  gatesim      24 of 24 items passed, 3108 s
    PASS  mutants      2 of 2 items passed, 4133 s
    PASS  faults       19 of 19 items passed, 858 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lupus_eft: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the report of ``lupus_eft-eco``::

    PASS  gatesim      24 of 24 items passed, 1915 s
    PASS  mutants      2 of 2 items passed, 2488 s
    PASS  faults       4 of 4 items passed, 251 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lupus_eft-eco: 31 passed; not applicable: antenna, rebuilt, levels

The main figures equal those of signoff-release-14 (setup +81.7 ps at SS, hold +5.6 ps at
FF, 97.38 mW, 200.09 Mev/s), and the twelve runs took 21.5 s of simulation together.
