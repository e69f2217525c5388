==========================================
Miss-table size against the slice estimate
==========================================

The plan sets ``MISS_ENTRIES`` from 4 to 16 to bring the slice nearest its
estimate of 24,000 instances as placed. Each value was synthesized with the
project's synthesis script at 4 threads, on the slice RTL before and after
commit 841a14d (which changed only how two SRAM lines are assembled).

.. list-table::
   :header-rows: 1

   * - ``MISS_ENTRIES``
     - Cells at synthesis, before 841a14d
     - Cells at synthesis, at 841a14d
   * - 4
     - 25,606
     - 25,578
   * - 8
     - 29,246
     - 29,093
   * - 16
     - 36,901
     - not run

Each entry costs about 900 cells (the entry's key, translation, list
pointers and state, its share of the search, and the park queue's slots).
Even at 4 entries the slice is about 1,600 cells over the estimate at
synthesis, before placement adds buffers (r03 added about 2,600 at 8
entries). The default was set to 4 in commit 4fa6f34, and the plan's
estimate is corrected to the placed count at 4 once that placement is run.

Four entries still meet the specification's range (4 to 16). Hits sustain
one beat per cycle at any value, because a full table stalls only a miss
that finds no entry. With 4 entries the bench's resources run passed once its
reference model was set to 4 entries. The R10 case measured 15.80 bytes per
cycle over the whole stream and 16.00 over its tail, the same as at 8.
