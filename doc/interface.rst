Lupus-EFT interface
===================

Lupus-EFT keeps a surface of active events for one 128 x 256 pixel region of the
sensor, tests every event for a corner, and follows up to ``N_TRACKS`` (12)
features by template scores. This note gives what is seen at the ports and at the
ring registers, cycle by cycle where verification needs it. The plan gives the
implementation.

Ports
-----

Every port is registered at the block edge, with no logic between the pin and its
flip-flop. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Use
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``ev_valid``, ``ev_ready``
     - 1, 1
     - in, out
     - ``clk``
     - north
     - event handshake
   * - ``ev_data``
     - 64
     - in
     - ``clk``
     - north
     - event
   * - ``warp_valid``, ``warp_ready``
     - 1, 1
     - in, out
     - ``clk``
     - north
     - warp handshake
   * - ``warp_data``
     - 90
     - in
     - ``clk``
     - north
     - affine warp
   * - ``trk_valid``, ``trk_ready``
     - 1, 1
     - out, in
     - ``clk``
     - south
     - report handshake
   * - ``trk_data``
     - 48
     - out
     - ``clk``
     - south
     - track report
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - west
     - ring reset, active low, synchronous
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ``ring_clk``
     - west
     - ring bytes from the previous instance
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ``ring_clk``
     - west
     - ring bytes to the next instance
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - both
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

A transfer on a valid/ready port takes place at a rising edge at which both are 1.
We call the cycle that ends with that edge the transfer's *acceptance cycle*.

Event format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - x, sensor column
   * - ``[18:10]``
     - y, sensor row
   * - ``[19]``
     - polarity (1 is ON)
   * - ``[43:20]``
     - time in microseconds
   * - ``[63:44]``
     - ignored

The region holds x from ``ORIGIN_X`` to ``ORIGIN_X + 127`` and y from ``ORIGIN_Y``
to ``ORIGIN_Y + 255``. Local coordinates are ``xl = x - ORIGIN_X`` and
``yl = y - ORIGIN_Y``. An event outside the region is accepted, counted in
``STAT_OUTSIDE`` and has no other effect. While ``CONTROL.enable`` is 0 every event
is accepted and has no effect.

The event's tick is ``time[15:1]``. A tick of 0 is replaced by 1 at ingress, and
every rule below uses the replaced value ``e``.

Warp format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[15:0]``, ``[31:16]``
     - a00, a01
     - Q2.14
   * - ``[47:32]``, ``[63:48]``
     - a10, a11
     - Q2.14
   * - ``[76:64]``, ``[89:77]``
     - tx, ty
     - Q9.4

Q formats count the sign among the integer bits. The warp acts on region
coordinates, so the IMU unit folds the region origin into tx and ty.

Report format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - kind: 0 spawn, 1 move, 2 drop
   * - ``[6:2]``
     - track index
   * - ``[19:7]``
     - x, Q9.4, region coordinates
   * - ``[32:20]``
     - y, Q9.4, region coordinates
   * - ``[47:33]``
     - tick

A spawn report carries the spawning event's tick, a move report the tick of the
event that completed the 32, and a drop report the track's position and last tick as
they stand after the drop cycle.

Slots
-----

The core works in slots of five cycles. After a core reset the slot phase is fixed:
``ev_ready`` can be 1 only in phase 0, so every event's acceptance cycle ``a`` has
phase 0 and the cycle ``a + k`` has phase ``k mod 5``. The phase also runs while no
event arrives. An event is accepted in a phase-0 cycle when all of these hold:

* the clear sweep and the first configuration load after the core reset are done,
* the slot is not a patch slot (see Spawns),
* the report FIFO had, at the start of the previous cycle, at least two entries that
  were neither full nor reserved.

With reports always taken, the FIFO condition never removes a slot, so the peak rate
is exactly one event per five cycles, 200 Mev/s at 1.0 GHz.

While no warp is in flight, ``warp_ready`` is 1 in every second cycle from the end of
the reset sequence on, because the port registers ``warp_valid`` before it can see an
acceptance. It is 0 from the cycle after a warp's acceptance to that warp's commit
cycle ``c`` (see Warps), and 1 in ``c + 1``.
The warp handshake is free of the slot phase.

Surface
-------

The surface holds one 16-bit code for every pixel of the region: ``{polarity, tick}``.
The code ``{0, 0}`` means empty. After a core reset every pixel is empty.

Times are judged from the event's own tick ``e``. For a stored tick ``s`` let
``d = (s - e) mod 2^15``. With ``R = 255``:

* a stored tick with ``d`` in 1 to ``R`` lies ahead of the event and is newer,
* a stored tick with ``d = 0`` is equal,
* every other stored tick is older, by its age ``(e - s) mod 2^15``.

This gives one total order for the merge, the corner test and the template weights.
For comparisons we use the key ``k(s) = (d - R - 1) mod 2^15``, where a larger key
is newer. A pixel left alone for more than 65.5 ms aliases, because the tick has 15
bits.

Merge
~~~~~

An in-region enabled event writes its own pixel with ``{polarity, e}`` when the
stored code is empty or older (``d > R``). A stored pixel that is equal (``d = 0``)
or newer is kept, whatever its polarity. The other 15 pixels of the word are
unchanged.

An event sees the writes of every event accepted before it, and of none accepted
after it. Two events on one pixel, on one word or on one bank are therefore taken in
acceptance order, and so are an event and the word that the previous event writes.

Corner test
~~~~~~~~~~~

The test reads the surface as the event's merge finds it, that is after every earlier
event. It runs only for ``xl`` in 4 to 123 and ``yl`` in 4 to 251. The circles are
taken in this order, as ``(dx, dy)`` offsets from the event:

* inner, 16 pixels: (0,3) (1,3) (2,2) (3,1) (3,0) (3,-1) (2,-2) (1,-3) (0,-3) (-1,-3)
  (-2,-2) (-3,-1) (-3,0) (-3,1) (-2,2) (-1,3)
* outer, 20 pixels: (0,4) (1,4) (2,3) (3,2) (4,1) (4,0) (4,-1) (3,-2) (2,-3) (1,-4)
  (0,-4) (-1,-4) (-2,-3) (-3,-2) (-4,-1) (-4,0) (-4,1) (-3,2) (-2,3) (-1,4)

Each circle pixel gets the 16-bit rank ``{1, k(s)}`` when it is non-empty and of the
event's polarity, and 0 otherwise, so empty and other-polarity pixels are older than
every same-polarity pixel and equal among themselves. For a circle pixel ``p`` let
``S(p)`` be the set of circle pixels whose rank is at least that of ``p``. A circle
passes when some same-polarity pixel ``p`` has an ``S(p)`` that is one contiguous arc
of the circle (wrapping round) with a length in the range below. The event is a
corner when both circles pass.

.. list-table::
   :header-rows: 1

   * - Circle
     - Arc
     - Complement
   * - inner (16)
     - 3 to 6
     - 10 to 13
   * - outer (20)
     - 4 to 8
     - 12 to 16

Equal ranks are never split, so a tie group is always wholly inside or outside an arc.

Tracks
------

Each entry holds a valid bit, a Q9.4 position ``(px, py)``, its birth order, a count
of scored events, the last tick, nine 10-bit scores and an armed bit. A pixel
position is ``round(p) = floor((p + 8) / 16)``, rounding halves up. Distances are
Chebyshev distances between an event's ``(xl, yl)`` and the rounded positions, or
between two rounded positions.

Table order
~~~~~~~~~~~

The track table changes only in fixed phases of a slot, and every check reads the
table as it stands at the start of its cycle. Let ``T = a + 20`` be the *check
cycle* of the event accepted in cycle ``a``. ``T`` has phase 0.

.. list-table::
   :header-rows: 1

   * - Phase
     - Operation
   * - 0
     - check of the event whose check cycle this is: tracks within 8 (valid and armed),
       tracks within 16 (valid)
   * - 1
     - spawn write of that event
   * - 2
     - move write of a track whose 32nd event was scored in the previous slot
   * - 3
     - drops after that move; inactivity drops
   * - 4
     - score add of the event checked in phase 0; warp commit

Scores
~~~~~~

An in-region enabled event whose check finds a track ``t`` within 8 (valid and
armed) adds weights to ``t``'s nine scores in cycle ``T + 4``, when ``t`` is still
valid then. Tracks are at least 17 apart, so at most one track is within 8. Let
``dx = xl - round(px)`` and ``dy = yl - round(py)``, where ``(px, py)`` is the position
that the check in ``T`` read. The score of shift ``(sx, sy)``,
each in -1 to 1, gains ``W[dx - sx + 8][dy - sy + 8]``, or nothing when an index
lies outside 0 to 15. Scores saturate at 1023. The same add sets the track's last
tick to ``e`` and increments its count.

When the count reaches 32, the track moves in cycle ``T + 7`` by 16 times the shift
with the highest score. A tie goes to the centre ``(0, 0)`` when it is among the
highest, else to the first highest in raster order (``sy`` from -1, then ``sx`` from
-1). The move clears the scores and the count. A move is cancelled when its track is
dropped before ``T + 7``. The shift is added to the position held at ``T + 7``, so a
warp that commits between the 32nd event and its move is applied before the move. The
moved position saturates to -256 to 255.9375, as a warp's does.

Spawns
~~~~~~

An in-region enabled corner whose check finds no valid track within 16 spawns a
track in ``T + 1`` when an entry is free. An entry is free when it is not valid and
owes no drop report. The lowest free index is taken. The new track has position
``(16 xl, 16 yl)``, count 0, scores 0, last tick ``e``, is younger than every valid
track, and is not armed. A corner with no track within 16 and no free entry is
counted in ``STAT_REFUSED``. While ``CONTROL.SPAWN_OFF`` is set, no corner spawns (see
Configuration ring).

The phase-0 cycle ``P = T + 5`` becomes a patch slot: no event is accepted in it.
The patch reads the surface after every event accepted up to ``T``, and the template
is built from the 16 x 16 pixels with ``xl - 8 + i`` and ``yl - 8 + j`` for ``i`` and
``j`` in 0 to 15. Each pixel's weight is, by age from the spawning tick ``e``:

* 0 for an empty pixel, one of the other polarity, or one outside the region,
* 3 for a pixel that is equal or newer, or whose age is at most ``AGE_3``,
* else 2 when the age is at most ``AGE_2``, 1 when it is at most ``AGE_1``, and 0.

The track is armed, and scores, from the check cycle ``T + 20`` on. Events checked in
``T + 5``, ``T + 10`` and ``T + 15`` see it for the spawn rule but add no score. One
spawn stalls ingress for exactly one slot (five cycles).

Template layout: word ``2t`` holds columns 0 to 7 and word ``2t + 1`` columns 8 to 15
of track ``t``. Weight ``W[i][j]`` is at bits ``2 (16 (i mod 8) + j) + 1`` down to
``2 (16 (i mod 8) + j)``.

Separation and drops
~~~~~~~~~~~~~~~~~~~~

Valid tracks are kept at least 17 apart. After a move, in phase 3 of the same slot,
the younger of every pair of valid tracks within 16 of each other is dropped. Only
pairs with the moved track can be that close. A moved track whose rounded position
leaves the region (x outside 0 to 127 or y outside 0 to 255) is dropped too.

In phase 3 of every slot, a valid track whose age ``(now - last) mod 2^15`` exceeds
``INACTIVE`` is dropped, unless its last tick lies 1 to ``R`` ahead of ``now``.
``now`` is the tick of the last in-region enabled event checked, and 0 after reset.

Warps
~~~~~

A warp accepted in cycle ``w`` commits in the first phase-4 cycle ``c`` such that
``c >= w + 32`` and no spawn write (phase 1) or move write (phase 2) took place in
``c``'s slot. At the commit every track valid at the start of ``c`` gets

``x' = round_q94(a00 px + a01 py + tx)`` and ``y' = round_q94(a10 px + a11 py + ty)``

from the positions held at the start of ``c``. ``round_q94`` rounds the exact sum to
1/16 pixel, ties away from zero, and saturates to -256 to 255.9375. In the same cycle,
a track whose new rounded position is outside the region is dropped, and so is every
track within 16 of an older track that was valid at the start of ``c``. The younger of
every close pair is dropped, even when the older one is dropped by the same warp.

A warp never stalls event ingress. A move or a spawn that is written after a commit
uses the warped table, so a spawn is never written between a check and a commit.

Reports and drops
~~~~~~~~~~~~~~~~~

Every accepted event reserves one report FIFO entry at acceptance. The spawn report
is pushed in ``T + 1`` and the move report in ``T + 7``, each into its event's
reserved entry. An event that neither spawns nor completes 32 releases its entry in
``T + 4``, and a cancelled move in ``T + 7``.

A drop of any cause clears the valid bit at once and sets the entry's report-pending
bit. One pending drop report, the lowest index first, is pushed in each cycle that
has no spawn or move push, when at the end of the previous cycle at least three
entries were neither full nor reserved. The third entry covers a reservation that
lands after that judgement. The entry
becomes free when its report has been pushed. No report is ever lost under
backpressure, and the FIFO holds 32 entries.

``trk_ready`` is registered at the port, so the core learns of a transfer one cycle
after it. ``trk_valid`` is therefore 1 for one cycle at a time: after every cycle in
which it was 1 it is 0 for a cycle, and a report that was not taken is offered again
in the cycle after that. The receiver must take a report only in a cycle in which
``trk_valid`` is 1, and must not expect ``trk_valid`` to hold until it is taken. The
port carries at most one report every two cycles, well above the report rate.

Spawn and move reports leave in the order of their push cycles. A drop report can be
delayed by backpressure, so its place among other reports is free, except that it
always leaves after its own track's spawn and move reports and before the spawn report
of a track that reuses its index.

Configuration ring
------------------

The ring is a daisy chain of ten instances on ``ring_clk``. A frame is four bytes on
four consecutive cycles with ``ring_in_valid`` at 1: hop count, command, data low,
data high. A fifth consecutive byte starts the next frame, and a cycle with
``ring_in_valid`` at 0 ends any partial frame. Each instance
passes every byte on two ``ring_clk`` cycles later, with the hop count decremented
(0 becomes 255). A frame that arrives with hop count 0 is this instance's own.

The command byte holds read (bit 7 is 1) or write (bit 7 is 0) and the register
address in bits 6 to 0. A write takes the two data bytes as the new register value
when the frame's last byte arrives. A read replaces each data byte on its way out
with the matching byte of the register value, also in a frame that is cut short.
Unused bits read as 0, and unknown addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Use
   * - 0x00
     - ``ORIGIN_X``
     - 9:0
     - 0
     - region origin, sensor column
   * - 0x01
     - ``ORIGIN_Y``
     - 8:0
     - 0
     - region origin, sensor row
   * - 0x02
     - ``AGE_3``
     - 14:0
     - 25
     - largest age with weight 3, in ticks
   * - 0x03
     - ``AGE_2``
     - 14:0
     - 100
     - largest age with weight 2
   * - 0x04
     - ``AGE_1``
     - 14:0
     - 400
     - largest age with weight 1
   * - 0x05
     - ``INACTIVE``
     - 14:0
     - 5000
     - inactivity limit, in ticks
   * - 0x06
     - ``CONTROL``
     - 1:0
     - 1
     - bit 0: enable, bit 1: ``SPAWN_OFF``
   * - 0x10
     - ``STAT_OUTSIDE``
     - 15:0
     - 0
     - events outside the region, saturating, read only
   * - 0x11
     - ``STAT_REFUSED``
     - 15:0
     - 0
     - spawns refused for want of an entry, saturating, read only
   * - 0x12
     - ``STAT_FLAGS``
     - 1:0
     - 0
     - bit 0: 1 once the core holds a configuration, 0 from a core reset until its
       first load, bit 1: ``HELD``, read only

The core works on its own copy of registers 0x00 to 0x06. It loads the copy by a
request and acknowledge handshake after its own reset and after every ring write to
those registers. The load crosses between unrelated clocks, so its cycle is not
fixed: it takes effect within 100 ``clk`` cycles after the write's last byte and
changes the whole copy in one cycle, so the core may see either value in that window.
The event accepted in cycle ``a`` reads ``ORIGIN_X``, ``ORIGIN_Y`` and
``CONTROL.enable`` in ``a + 1``, and the patch of a spawn reads ``AGE_3``, ``AGE_2``
and ``AGE_1`` in ``T + 8``. The inactivity drops in phase 3 of a slot read
``INACTIVE`` in phase 1 of that slot. A ring write during core traffic
is otherwise harmless. A testbench that needs one value waits 100 cycles.

The status registers are copied back to the ring domain the same way, continuously and
also while the core is in reset, so a read returns a value at most 20 ``ring_clk`` cycles
old. A ring reset returns the ring's copies to 0, and the next copy shows the core's values
again.

From release 1.2 on, ``STAT_FLAGS`` bit 1 is the flag ``HELD``. It is 1 once a phase-0
cycle has had ``ev_valid`` at 1 and ``ev_ready`` at 0 in a slot that is not a patch
slot, after the first ``ev_ready`` since the last core reset. These are the slots that
the report FIFO condition of the slot rule refuses (see Slots). The flag is stated from
the ports because a testbench can then predict it wherever it observes ``ev_ready``.
Only the core reset clears the core's flag. The flag reaches the ring by the same copy
as the other status registers, within the same 20 ``ring_clk`` cycles. Bits 15 to 2
read 0, and so does bit 1 in release 1.1.

From release 1.4 on, ``CONTROL`` bit 1 is ``SPAWN_OFF``, which stops new tracks while the
camera turns fast. While the core's copy of the bit is 1, an in-region enabled corner
whose check finds no valid track within 16 spawns nothing. It makes no spawn write,
template, patch slot or spawn report and is not counted in ``STAT_REFUSED``. Its report
entry is released in ``T + 4``, as for any event that neither spawns nor completes 32.
Scores, moves, separation and inactivity drops, warps and ``HELD`` are unchanged. The core
holds the bit in its copy like registers 0x00 to 0x05, so a ring reset alone leaves the
core's value in force until the next ring write, and a core reset loads the ring's value.
Bits 15 to 2 read 0, and so does bit 1 in releases 1.0 to 1.3.

A ring write to any of 0x00 to 0x06 loads the whole copy, so each of them can change the
bit. Let ``w`` be the ``clk`` cycle in which ``ring_clk`` samples the write's last byte.
The copy holds the old value up to cycle ``w`` and the new one from cycle ``w + 100`` on.
The spawn decision of the event accepted in cycle ``a`` reads the copy in the event's
spawn cycle ``T + 1 = a + 21``, so an event accepted before ``w - 20`` sees the old value.
Events accepted from cycle ``w - 20`` to cycle ``w + 100`` may see either value, and every
event accepted after ``w + 100`` sees the new one. The window is that of ``ORIGIN_X``,
``ORIGIN_Y`` and ``CONTROL.enable``, extended back by the 20 cycles from acceptance
to check. With the nominal
clocks the load takes 43 or 44 cycles (four ``ring_clk`` cycles and three or four ``clk``
cycles after the byte is sampled). A write that lands while the load of an earlier one
runs waits for it, so the load of the last of several writes takes up to 64 cycles when
their frames follow back to back and up to 74 when they are one idle cycle apart. That
leaves room for synchronizers that resolve late.

Resets
------

Both resets are asserted together at power-up.

``rst_n`` is sampled by a two-stage synchronizer on ``clk``. Two cycles after a low
``rst_n`` is sampled, ``ev_ready`` and ``warp_ready`` are 0, and the core logic is
reset one cycle later. An event or warp accepted before the ready falls is discarded
by the reset. So no port accepts a transfer while the logic behind it is in reset.
The reset clears the surface (by the clear sweep of 256 cycles after release), the
tracks, the FIFO (reports in it are lost and ``trk_valid`` falls), the status
counters and ``HELD``, and the core then loads its configuration from the ring.
``ev_ready`` and ``warp_ready`` rise when both are done, and the first ``warp_ready``
comes from three cycles before the first ``ev_ready`` to one cycle after it. The ring
keeps its registers.

``ring_rst_n`` is sampled like the ring's data, so a byte that arrives while
``ring_rst_n`` is low is not passed on, and a frame whose first byte arrives in the
first cycle after the reset ends is taken. A ring reset alone returns the ring
registers to their reset values and ends any partial frame. The core keeps running
on its copy until the ring writes it again. It does not load the reset values.

A ring write during a core reset is loaded by the core when its reset ends.
