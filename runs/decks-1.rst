decks-1: the kit's extra DRC decks on the released layout
=========================================================

The sign-off configuration leaves the kit's extra DRC decks out, as a
release does above 10,000 cells, and they had never read the whole block.
This run read them once, on route-11's GDS and database (commit c72f294,
the same layout as route-12), in a scratch copy of the configuration that
differs only in ``extra_rules = true`` and ``patience = 64``, with an
output folder of its own::

    signoff run signoff/extra_decks.toml --only decks -j 4 --out OUT

It started at 14:37 on a machine shared with a flow build, the sign-off
runs and the benches of this release. The database check came first, and
the decks started at 14:46, each single-threaded.

============ ======== ========= ================= =========================
Deck         Rules    Markers   Finished          Time
============ ======== ========= ================= =========================
front        41       0         15:27             41 min
back         540      0         15:34             48 min
wells        9        0         15:31             45 min
extra0       179      0         17:12             2 h 26 min
extra1       1        0         15:02             16 min
extra2       1        0         15:03             17 min
extra3       1        0         15:19             33 min
extra4       2        0         19:09             4 h 23 min
extra5       88       0         15:19             33 min
============ ======== ========= ================= =========================

The rules are the categories of each deck's marker database. LVS, which
the decks group also runs, passed 12 of 12 items (the macros as black
boxes). The kit's density rules were not run, and the block has no metal
fill.

The drc check passed 3 of 3 items in 16,368 s, and the run ended at
19:09 with exit status 0::

    PASS  drc          3 of 3 items passed, 16368 s
    SIGNOFF PARTIAL extra_decks (not signed off): 2 passed; not run: ...

On route-4 (runs signoff-3 and signoff-4) extra0 and the latch-up deck
extra4 had been stopped after two hours and more without a result. Here
extra0 took 2 hours 26 minutes and extra4 (LU.c and LU.c1) 4 hours 23
minutes, single-threaded. Sign-off's release rule for the extra decks is
unchanged, so they stay out of the sign-off runs.
