mutants-5: the mutants item with the capture clock checker
==========================================================

``signoff run signoff/ellesmere_rect.toml --only
lock,design,bench,coverage,mutants -j 3`` (signoff 1.6d) in a fresh clone
of commit 1676616, which puts a capture clock checker
(``rtl/rect_capture_check.sv``) between each line-cache clock gate and its
capture registers. The testbench, the reference model and the design's
logic are release 1.3's, and the draw is release 1.3's mutant for mutant.

================ ========================================================
Item             Result
================ ========================================================
lock, design     pass
bench            17 of 17
coverage         7 of 7
mutants, all     27 of 30 caught (26 needed), 2 proved equivalent: pass
mutants, control 18 of 20 caught (14 needed), 1 proved equivalent: pass
================ ========================================================

The item took 658 s and the whole run 659 s, beside a flow build. An
earlier run of the same checker, with the pending row
``ellesmere_rect:mutants:all`` still in place, failed only because nothing
failed under that row, so the row is removed.

Survivors of release 1.3, now caught
------------------------------------

Mutants 20 and 23 hold the enable of an odd-word capture gate at 1, at its
register (lane 1, bank 0) and at the gate cell's GATE pin (lane 0, bank 2).
Both fail run newframe on the checker, in the first cycles after the bench
starts, since a stuck gate clocks the registers without a read::

    %Error: rect_capture_check.sv:41: Assertion failed in ...g_lane[1].u_line_cache.g_bank[0].g_pair.u_pair.u_odd_check: capture clock ...: 1 pulses where the reads call for 0
    %Error: rect_capture_check.sv:41: Assertion failed in ...g_lane[0].u_line_cache.g_bank[2].g_pair.u_pair.u_odd_check: capture clock ...: 1 pulses where the reads call for 0

Sign-off reads the RTL for its mutants without assertions and keeps the
checker whole (``[[mutants.keep]]``), so the checker's own assertion runs in
every mutant's simulation. A checker with no output was removed from that
netlist (a first attempt, with the checker beside the gate, left both
mutants surviving), which is why it lies in the clock path. With the
checker's nets named the other way round (the gate driving a new net and
the checker driving ``even_clock``), the draw changed: mutant 20 left it
for an inverted input pin of a checker. Names of nets enter the draw, so
the commit keeps the gate's net names.

Survivors left
--------------

The survivors are release 1.2's, and what would reach them is as in
mutants-4: 12, 16 and 22 in the draw over all modules, 93 and 110 in the
control draw.

Not checked
-----------

* The checker was not run on its own against a broken copy of the RTL. The
  two mutants are its failing inputs.
