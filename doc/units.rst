Lupus-EFT units and internal interfaces
=======================================

The core is split into a surface side (ingress, banks, corner test, patch reads) and a
track side (table, scores, moves, spawns, warps), joined by the buses below. All
cycle numbers count from the event's acceptance cycle ``a`` (phase 0), and
``T = a + 20`` is its check cycle, as in the interface note.

Common signals
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Meaning
   * - ``core_reset``
     - ``lupus_reset_sync``
     - synchronous core reset, active high, one cycle after ``ports_enable`` falls
   * - ``ports_enable``
     - ``lupus_reset_sync``
     - 0 while ``rst_n`` is sampled low (two-stage synchronizer output); gates the
       ready flip-flops
   * - ``slot_phase[4:0]``
     - ``surface_sequencer``
     - one-hot slot phase, bit 0 is phase 0; phase 0 is the first cycle after
       ``core_reset`` falls and then every fifth cycle
   * - ``cfg_*``
     - ``config_ring``
     - the core's copy: ``cfg_origin_x[9:0]``, ``cfg_origin_y[8:0]``,
       ``cfg_age3[14:0]``, ``cfg_age2[14:0]``, ``cfg_age1[14:0]``,
       ``cfg_inactive[14:0]``, ``cfg_enable``, ``cfg_loaded``
   * - ``stat_outside_inc``, ``stat_refused_inc``
     - sequencer, track side
     - one-cycle pulses that count the status registers

Surface side to track side
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``evt_slot``
     - ``T``
     - an event was accepted for this check slot
   * - ``evt_valid``
     - ``T``
     - it is in the region and enabled
   * - ``evt_x[6:0]``, ``evt_y[7:0]``
     - ``T``
     - local coordinates
   * - ``evt_pol``, ``evt_tick[14:0]``
     - ``T``
     - polarity and tick ``e``
   * - ``evt_corner``
     - ``T``
     - the corner test passed (0 where it is not run)
   * - ``patch_valid``, ``patch_weights[511:0]``
     - ``T + 16``
     - template of the spawn written in ``T + 1``; bits 255 to 0 are word ``2t``,
       511 to 256 are word ``2t + 1``

All of them are registered at their source and held for one cycle.

Track side to surface side
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``spawn_valid``
     - ``T + 1``
     - a track was spawned; ``P = T + 5`` is a patch slot
   * - ``spawn_x[6:0]``, ``spawn_y[7:0]``, ``spawn_pol``, ``spawn_tick[14:0]``
     - ``T + 1``
     - the spawning event, for the patch reads and the quantizers

Report FIFO
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``fifo_reserve``
     - in
     - an event was accepted (``ev_valid & ev_ready``); takes one reservation
   * - ``fifo_push``, ``fifo_push_reserved``, ``fifo_push_data[47:0]``
     - in
     - a report; ``fifo_push_reserved`` 1 uses a reservation (spawn, move), 0 needs
       ``fifo_drop_room``
   * - ``fifo_release``
     - in
     - return one reservation without a push
   * - ``fifo_event_room``
     - out
     - registered: at least two entries neither full nor reserved
   * - ``fifo_drop_room``
     - out
     - registered: at least three entries neither full nor reserved
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - port
     - the report port, registered at the edge

At most one of ``fifo_push`` and ``fifo_release`` comes in a cycle.

Template SRAM
-------------

The track side owns the template SRAM. Reads for the event checked in phase 0 use
phases 1 and 2, and the spawn's two words are written in phases 3 and 4 of the
slot of ``T + 18`` and ``T + 19``.

Schedule of the surface banks
-----------------------------

Each bank makes at most four accesses a slot, in the cycles ``a + 3`` to ``a + 6``
(phases 3, 4, 0 and 1), and none in phase 2. For the event at ``(xl, yl)``:

* bank ``xl mod 8`` reads the own word in ``a + 3`` and the second word of column
  ``xl`` in ``a + 4``, merges, and writes the own word in ``a + 6``,
* bank ``(xl + 4) mod 8`` reads two words of column ``xl - 4`` and two of ``xl + 4``,
* every other bank reads two words of its one window column.

A patch slot reads, in every bank, two words of each of its two columns among
``xl - 8`` to ``xl + 7``, in ``P + 3`` to ``P + 6``. The clear sweep writes the empty
code to word ``k`` of all eight banks in the ``k``-th cycle after ``core_reset``
falls.
