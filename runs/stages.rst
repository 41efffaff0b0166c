Layout stages by content
========================

Each layout stage had a hash of its script, the shared scripts and its own inputs, chained
through the stages before it, but its database also depended on those input files and on
the previous database by date. A synthesis that wrote the same netlist again, or a fresh
checkout whose files are all newer than the build, then reran every stage from the
floorplan, about seven minutes at eight threads.

Fix
---

A stage's database now depends on its hash alone, and on the previous stage's database
only for its order (an order-only prerequisite). The hash rule still reads every input, so
make builds the netlist first and then compares content. The GDS has a hash of its own,
chained to the final stage's. The pictures and reports that read a database still follow
its date, which changes only when the stage runs.

.. list-table::
   :header-rows: 1

   * - Case, on the routed layout of commit d49ad0c
     - Before
     - After
   * - ``touch`` on the netlist and every flow script, then ``make final gds``
     - every stage and the GDS rerun, by the date rule (not run again here)
     - nothing runs
   * - a flow script changed
     - that stage and the later ones rerun
     - the same
