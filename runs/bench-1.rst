bench-1: testbench, mutants and the lane-to-stream latency
==========================================================

Commit 1267265. ``make bench`` (sign-off's bench check), ``make test``
(with mutants), ``make unit-bench``, ``make bench-lanes3`` and ``make
model-selftest``.

All eleven runs pass at two lanes (16 of 16 items of sign-off's bench
check, 78 s with the build) and at three lanes. Figures from the runs:

============================== ============ ============ ==============
Figure                         LANES = 2    LANES = 3    Run
============================== ============ ============ ==============
resident_px_per_lane_cycle     1.0000       1.0000       resident
stall_cycles_per_row           66.9         64.5         workload
busy cycles of the workload    13,070       10,180       workload
step_to_stream_latency         12           12           unit bench
============================== ============ ============ ==============

The resident figure is the stream's pixels per lane per cycle from the last
row fill to TLAST, on a 32 x 1 tile (255 beats in 1,020 cycles) and on a
tile one cell wide (105 beats in 420 cycles). The latency is an upper
bound: the unit bench takes a pixel's step as one cycle after its cell
record is accepted plus its place in the walk, because the step is not
seen at the unit's ports. It sits exactly at the limit of 12.

The scoreboard was seen to fail on a bad input: with the model's rounding
constant changed from 32768 to 32767 the workload run fails at tile 0,
beat 31 (expected 65, seen 66).

Mutants
-------

The first draw caught 19 of 30 mutants over all modules and 16 of 20 in
control logic. The bench then gained checks of PERF_STALL and PERF_FILLS,
an error row in each of the 16 slots under heavy back-pressure, posts at
u = -2048.0 and 2048.0 and just inside, and a sweep of every unlisted
register address, checked for SLVERR with data 0. The draw then caught 22
of 30 and 17 of 20 (CI check of commit 74e58ae): the control bar (14) is met
and the all-modules bar (26) is not.

The remaining survivors were worked through one by one:

* Three change the background pattern of an MBIST collar. The collar
  writes and compares with the same pattern, so only a faulty memory would
  show them, and the kit's memory model has no faults.
* The busy counter's saturation needs 2\ :sup:`32` cycles.
* The packer's position clear at tile start is redundant at two lanes,
  where every cell fills whole beats, and the front end's busy flag only
  gates the BIST grant, which tile control also gates.
* Two narrow the prefetch row range of a cell (``max_v`` of triangle setup
  and the loader's ``range_last_q``). They cost fetches and cycles, which
  the specification does not bound. Three control survivors (the collision
  register's reset value, ``max_u`` and the walker's range space) are of
  the same kind.

The all-modules item stays in the pending list with this reason.

Not run
-------

Coverage, gate-level simulation and the netlist checks wait for the first
routed database.
