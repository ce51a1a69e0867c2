model-1: Murphi models of the row protocol
==========================================

Commit f5bb3ca, ``make model`` and ``make -C model/murphi plan`` (Rumur,
four threads, stuttering deadlock detection).

Both models of the final protocol pass:

============= ========= ======== =====================================
Model         States    Time     Result
============= ========= ======== =====================================
row_messages  4,304,484 43 s     pass
row_pipeline  1,597,705 24 s     pass
============= ========= ======== =====================================

The same models with the protocol of the first draft fail, as they must:

============== ===================================================
Model          Counterexample
============== ===================================================
plan_messages  a slot keeps its tag while the next row's first beat
               overwrites it, which breaks the tag invariant
plan_reads     the same, with the invariant removed: a split group
               hits on the old tag and reads half of the new row
plan_pipeline  a prefetch that protects only the walker's cell and the
               next one evicts the row of a held group in the cycle it
               is released, and the group reads the wrong row
============== ===================================================

Each led to a rule of the specification (Line cache and row tags, Row
loader): the tag is dropped when a fill is decided, and the current cell is
the oldest cell with an unread group. The back-end RTL was written to both
rules. The steep run of the testbench drives both conditions at full size
(two lanes of a group 16 rows apart, cells of up to 138 rows); neither
trace was replayed cycle for cycle on the RTL.

The models leave out pixel data, the real sizes (two beats a row, four
slots, rows 0 to 4), bus latency beyond one idle cycle in the pipeline
model, height bursts, read errors, output back-pressure and tile
boundaries in the pipeline model.
