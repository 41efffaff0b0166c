Lupus-EFT protocol models
=========================

Two Murphi models check the two places where the core's fixed timing carries
ordering rules: the surface bank schedule, and the order of events, spawns,
moves, drops and warps at the track table. Both are small on purpose. They keep
every cycle and every rule of the interface note that bears on ordering, and
shrink the sizes until a search takes minutes. They run outside CI with ``make
model`` (that is, ``make -C model``), which builds each model with rumur,
compiles the checker with ``-O2 -mcx16`` and fails on any error, counterexample
or time-out. ``make -C model faults`` builds the broken variants listed below and fails unless every one of
them is caught. Rumur is the Debian package of that name.

Slot schedule model
-------------------

``model/slot_schedule.m`` steps the surface side one clock cycle at a time. It
holds the phase, the clear sweep, the two slots whose bank accesses can be in
flight (the slot that began in the last phase-0 cycle and the one before it), the
spawn check pipeline and the patch slot. Each cycle it collects every access
that the schedule of the units note makes (own-word read in ``a + 3``, second
word in ``a + 4``, write-back in ``a + 6``, the window reads of the other banks,
the four reads per bank of a patch slot in ``P + 3`` to ``P + 6``, the sweep
writes) and counts them per bank.

Data is followed for one word only. The word is chosen freely at the start, so
every word of every bank is followed in some run, and since no access mixes two
words this covers the whole surface. The followed word is compared on every read
with an abstract surface that takes the events in acceptance order, and the
write-back is compared with the merge of the interface note written a second way
(by the key ``k(s)``, where the bank slice uses ``d > R``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Banks
     - 8
     - 4
   * - Columns per bank
     - 16
     - 2
   * - Words per column, rows per word
     - 16, 16
     - 2, 2
   * - Window columns either side
     - 4
     - 2
   * - Patch columns
     - ``xl - 8`` to ``xl + 7``
     - ``xl - 4`` to ``xl + 3``
   * - Tick modulus, ``R``
     - 2^15, 255
     - 3, 1
   * - Slots from acceptance to check
     - 4
     - 1
   * - Sweep
     - 256 cycles
     - 4 cycles

Events arrive in every slot in which ingress is ready, at any position and with
any polarity and tick (tick 0 is replaced by 1 at ingress), or outside the
region. Any event in the corner-test range can spawn, and the patch position is
chosen freely within that range. A core reset can come in any cycle, and the
surface holds arbitrary data before the first sweep.

The model checks that:

* no bank makes two accesses in one cycle,
* every window, second-word and patch read of the followed word finds the
  abstract surface after every earlier-accepted event and none later,
* every write-back keeps the newest pixel by the merge rule,
* the sweep leaves the followed word empty before the first acceptance,
* ingress accepts again within ``CHECK_SLOTS + 1`` phase-0 cycles (the longest
  run of patch slots), and from every state an acceptance can still be reached.

We had to decide the following, because the units note leaves it open:

* the banks that read one window column read its two words in ``a + 3`` and
  ``a + 4``, and bank ``(xl + 4) mod 8`` reads column ``xl - 4`` in ``a + 3`` and
  ``a + 4`` and column ``xl + 4`` in ``a + 5`` and ``a + 6``,
* an event outside the corner-test range makes only its own-word read and its
  write-back, and a window or patch column outside the region is not read,
* the sweep writes word ``k`` in the ``k``-th cycle after the reset, counting the
  first phase-0 cycle as 0.

The model leaves out the configuration load (ingress is ready at the first phase-0
cycle after the sweep), the report FIFO condition on acceptance, the corner test
and the quantizer themselves, and the relation between a spawn and its event's
position. A spawn is taken as possible for every in-range event, which is more
than the track side allows.

Ordering model
--------------

``model/ordering.m`` steps the track side one cycle at a time through the phase
order of the interface note: check in phase 0, spawn write in phase 1, move write
in phase 2, move and inactivity drops in phase 3, score add and warp commit in
phase 4. Each entry holds its valid and report-pending bits, position, birth rank,
count and warp shadow. The report FIFO is kept as a fill level and a reservation
count with the two room flags of the units note. An acceptance is judged on the
free count at the start of the previous cycle (``fifo_event_room``, then
``ev_ready``), and a drop push on the free count at the end of the previous cycle
(``fifo_drop_room``). The reservation of an event accepted in ``a`` is counted in
``a + 1``, so ``fifo_drop_room`` in ``a`` and ``a + 1`` does not show it.

The warp is modelled as the design builds it. At acceptance every valid entry
is marked stale, and the shadow engine computes one stale entry a cycle, the
lowest first. A spawn or move write marks its entry stale again. The commit takes
positions and close pairs from the shadows, and is compared with the warp applied
directly to the table at the start of the commit cycle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Track entries
     - 16
     - 4
   * - Region
     - 128 x 256 pixels
     - 4 x 3 grid
   * - Separation (drop within), score radius
     - 16, 8
     - 1, 0
   * - Scored events per move
     - 32
     - 2
   * - Move
     - 16 x shift, one pixel
     - one grid step
   * - Warp latency ``L``
     - 32
     - 8
   * - Warps
     - affine, Q9.4
     - shift by +1 or -1 in x, or ``x' = round(0.75 x - 0.25)``
   * - Report FIFO
     - 32
     - 6
   * - Slots from acceptance to check, to arming
     - 4, 4
     - 1, 1

A model event that completes a move holds its reservation from ``a + 2`` to
``a + 12``, so steady events keep two or three reservations outstanding. With 4
entries or fewer the drop room then stays at 0 although nothing is full, and a
drop report waits without bound. With 6 entries an empty FIFO still has the three
free entries that a drop push needs.

The environment chooses in every cycle whether ``trk_ready`` is 1 and whether a
warp is offered, in phase 0 whether an event is offered and what the checked
event does (nothing, a score on any valid track, or a corner at any position with
no valid track within the separation), in phase 2 the move's shift, and in phase
3 any set of valid tracks that fall inactive. The squeeze warp is there because a
pure shift never brings two tracks together, so it alone exercises the close-pair
drops of a commit.

The model checks that:

* no two valid tracks are within the separation at the start of a phase-0 cycle,
* no spawn is written after a commit that its check did not see,
* every commit equals the warp of the table at the start of its cycle, with the
  drops of the interface note (out of the region, or close to an older track
  valid at the start of the cycle), and no entry dropped earlier is touched,
* every drop is reported exactly once, and no entry is reused before its report,
* the full and reserved entries, with a reservation not yet counted, never
  exceed the FIFO,
* a due warp waits at most ``GAP_LIMIT`` (6) slots, and a pending drop report
  waits at most ``DRAIN_LIMIT`` (4) cycles while ``trk_ready`` is 1.

The last two are bounds and not liveness properties, because the search of this
model is cut at a depth (see the results) and a liveness check means nothing at
the cut.

Besides the reset, the search starts from three states that put the hard cases
within its depth:

* Warp due. One track is at x = 0 with a warp of +1 due in the next slot and an
  event waiting for its check, which is the scaled form of the track at 40,
  warp +5 and corner at 60.
* Four tracks. Tracks stand at (0,0), (2,0), (1,2) and (3,2), oldest first,
  with the oldest one event short of its move and the FIFO empty. Its move to
  (1,1) drops the tracks at (2,0) and (1,2) in phase 3. Its move to (0,1) drops
  only the track at (1,2), and a squeeze warp then brings (3,2) next to that
  dropped track, so the commit a slot later must keep the track at (3,2) and
  leave the one at (1,2) dropped. On this grid the squeeze also brings (3,2)
  next to (1,1), so the two-drop move and the surviving track cannot both be
  shown in one run of this size. ``trk_ready`` is held at 1 in this run.
* FIFO near full. Tracks A, B and C stand at (0,0), (2,0) and (0,2), with A one
  event short of its move and that event waiting for its check. The FIFO holds
  3 reports and the event's reservation, so 2 entries are free,
  ``fifo_event_room`` is 1 and ``fifo_drop_room`` is 0. This is the FIFO case
  below. No warp is offered in this run.

We had to decide the following:

* a drop report is pushed from the cycle after the drop on, because its pending
  bit is set at the end of the drop cycle,
* an entry pushed in a cycle leaves the FIFO no earlier than the next cycle,
* the shadow engine starts in the cycle after the warp is accepted.

The model leaves out scores and templates (the move's shift is free), ticks (an
inactivity drop is free), the report contents and the order among reports, the
port's one report every two cycles (a report can leave in every cycle), and the
surface side (a patch slot only blocks ingress).

Results
-------

Both models were run with rumur 2025.02.02 and two checker threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Search
     - States
     - Rules fired
     - Time
     - Result
   * - ``slot_schedule``
     - complete
     - 1,160,480
     - 4,487,232
     - 56 s
     - no error
   * - ``ordering``
     - 30 steps (15 cycles) from each start state
     - 6,182,296
     - 10,587,606
     - 107 s
     - no error

The ordering model counts two steps a cycle, because the port inputs are latched
in a step of their own. Fifteen cycles is the least depth that holds the
four-track case (a move in ``c + 7`` and a commit in ``c + 14``), and the search
is cut there. Even at that depth the search does not end within five minutes with
every choice open. From the four-track start with free ``trk_ready`` it had
6.7 million states and 2 million queued after 250 s on one thread, and from the
FIFO start with warps it had 12 million after 300 s. With ``trk_ready`` held at 1
the four-track start takes 4.2 million states, and without warps the FIFO start
takes 1.9 million. The run therefore leaves out:

* backpressure during the four-track moves and commits, so drop reports of a
  move or a commit are never held there,
* warp drops and commits while the FIFO is near full. A drop push does not
  depend on the drop's cause, and inactivity drops give any set of drops in
  phase 3, but a commit that drops tracks against a full FIFO is not shown,
* anything later than 15 cycles after a start state, for example a warp accepted
  after the reset followed by four spawns,
* liveness. Rumur's liveness pass did not end over this state space, so only the
  two bounds above are checked.

Report FIFO margins
-------------------

An acceptance is judged a cycle before it happens, and its reservation is
counted a cycle after it, so for three cycles the free count that a drop push is
judged on shows an entry that the acceptance already owns. Under the earlier
rule, a drop report was pushed whenever one entry was free at the start of its
cycle. Drop pushes in the phase-4 cycle before an acceptance and in the accepting
phase-0 cycle then used the entries that the acceptance counted on, and the FIFO
overflowed by one. The interface note (sections Reports and drops, and Slots) now
keeps three entries in hand for a drop and two for an event. The model runs with
this rule and finds no overflow.

Variant 7 puts the one-entry rule back, and the FIFO start reaches the overflow
in 6 cycles (7,442 states):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Event
     - Full, reserved after the cycle
   * - ``c``
     - 0
     - the waiting event is checked and scores A
     - 3, 1
   * - ``c + 3``
     - 3
     - B and C fall inactive
     - 3, 1
   * - ``c + 4``
     - 4
     - A's count completes, the reservation is kept for the move, B's report is
       pushed on 2 free entries
     - 4, 1
   * - ``c + 5``
     - 0
     - E2 is accepted on the 2 entries free at the start of ``c + 4``, C's report
       is pushed on 1 free entry
     - 5, 1

At the start of ``c + 6`` the FIFO of 6 holds 5 reports, the reservation for A's
move and E2's reservation, which is counted only in this cycle. The check fails
there, because A's move report in ``c + 7`` or E2's own report would find no
entry. With the specification's rule neither drop report is pushed, because the
drop room is 0 from ``c + 4`` on, and A's move report fills its own reserved
entry.

The directed testbench test for this case runs the same sequence at full size:

#. ``trk_ready`` is held at 0 and ``INACTIVE`` is 100. Tracks A, B and C are
   valid. A has 31 scored events, and B and C are stale. The FIFO holds 29 of its
   32 reports.
#. Event E1 is accepted near A in ``c - 20``, and no event is accepted from
   ``c - 15`` to ``c``, so E1 holds the only reservation.
#. In ``c + 3``, B and C are dropped for inactivity.
#. In ``c + 4`` the free count is 2, ``fifo_event_room`` is 1 and
   ``fifo_drop_room`` is 0. B's report is not pushed, and E1's reservation stays
   for A's move.
#. In ``c + 5``, E2 is accepted and C's report is not pushed.
#. In ``c + 7``, A's move report fills E1's entry.
#. ``ev_ready`` is 0 in ``c + 10``.
#. ``trk_ready`` then rises, every report arrives, and full plus reserved never
   exceeds 32.

Broken variants
---------------

Each check was run once on a broken copy of its model (``FAULT`` set to the
variant's number), and each copy failed on the check it was made for.
``make -C model faults`` repeats this.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Caught by
     - States
   * - slot schedule
     - 1, own bank reads its second word in ``a + 6``
     - two accesses in one cycle
     - 2,999
   * - slot schedule
     - 2, write-back in ``a + 9``
     - read misses an earlier event
     - 63,581
   * - slot schedule
     - 3, merge also overwrites a pixel ``R`` ahead
     - merge keeps the newest
     - 3,045
   * - slot schedule
     - 4, sweep skips its last word
     - sweep clears every word
     - 171
   * - slot schedule
     - 5, patch slot never ends
     - ingress accepts again
     - 1,000,156
   * - ordering
     - 1, commit in phase 0, between a check and its spawn write
     - spawn written after a commit
     - 129,764
   * - ordering
     - 2, entry free as soon as it is dropped
     - entry reused before its report
     - 39,220
   * - ordering
     - 3, no shadow recompute on spawn or move
     - stale shadow at the commit
     - 1,534,251
   * - ordering
     - 4, commit takes closeness to a track already dropped
     - commit drops the wrong tracks
     - 1,467,924
   * - ordering
     - 7, drop report pushed on one free entry
     - reservations fit the FIFO
     - 7,442

The counts vary from run to run, because two threads share the search. Variant 3 stops on a read of the never-computed shadow
at the stale-shadow comparison, which is the same check.

Variant 5 lets the commit fall in a slot with a spawn or move write. It is not
caught (6,397,425 states, 119 s, no error) and is
left out of the list. The model's shadow engine recomputes a written entry in
the next cycle, so a commit in phase 4 still finds every shadow current after a
write in phase 1 or 2. The rule of the interface note is therefore margin for a
shadow recompute and separation check that take more than one cycle, and the
model does not show it to be needed. The liveness property of the slot schedule
model was not run broken, because variant 5 trips the bounded wait first.

Variant 6 (``fifo_event_room`` on one free entry) and variant 8
(``fifo_drop_room`` on two) are not caught either (6,531,117 states in 112 s and
5,693,462 states in 89 s, no error), and they are left out of the list because
each is harmless while the other flag keeps its specified margin. Let ``F`` be the
free count at the start of a cycle. Reports leaving, releases and spawn or move
pushes never lower ``F``. A drop push lowers it by one, at most once a cycle. The
only entry that ``F`` does not show is the reservation of an event accepted in
``a``, from the acceptance to the end of ``a + 1``. Even with a drop margin of two
and an event margin of one:

* ``F >= 1`` at the start of ``a``, because the acceptance needed ``F >= 1`` at the
  start of ``a - 1``, and a push in ``a - 1`` needed ``F >= 2``,
* a push in ``a`` or ``a + 1`` needs ``F >= 2`` and leaves an entry for the
  uncounted reservation, and without a push that entry is there already,
* in every other cycle a push leaves ``F >= 1`` and nothing is uncounted.

The full and reserved entries therefore stay within the FIFO, and each of the
specified margins holds one entry more than the model needs. Only a drop margin
of one fails, as variant 7 shows.
