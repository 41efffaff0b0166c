Runs
====

Every run of the flow that reached a stage worth judging, in order. Slacks are the worst over
the corners that the stage times, in ps, and a positive WNS column gives the worst setup slack.
Area is the standard cells, taps included from placement on, plus the 23,900 um2 of macros.
Each run has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - synth-first
     - 4276660
     - synthesis (N_TRACKS 12)
     - +3 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - 35,047
   * - place-first
     - 9459676
     - detailed placement
     - +110.8
     - 0
     - not judged
     - 0
     - not run
     - 37,588
   * - route-first
     - uncommitted
     - detailed route
     - +73.5 (sign-off +87.2)
     - 0
     - +7.8 (sign-off +7.9)
     - 1
     - 8
     - 39,116
   * - route-second
     - uncommitted
     - detailed route
     - +76.4
     - 0
     - +6.6
     - 1
     - 2
     - not taken
   * - route-third
     - uncommitted
     - final database and GDS
     - +55.0
     - 0
     - +9.7
     - 3
     - 0
     - 38,452
   * - signoff-first
     - uncommitted
     - whole sign-off of route-third
     - +69.3
     - 0
     - +6.5
     - not measured
     - 0
     - 38,247
