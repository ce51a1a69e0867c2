mutants-3: the mutants item with fault-injecting memory models
===============================================================

``signoff run signoff/ellesmere_rect.toml --only
lock,design,bench,coverage,mutants -j 4`` (signoff 1.6d, commit 93a285b,
RTL of commit 9fbc22a). The bench now has run ``faults`` and the macros
use the project's models (run faults-1). The fault cases were fixed from
the fault list before this run.

Result
------

================ ========================================================
Item             Result
================ ========================================================
lock, design     pass
bench            17 of 17
coverage         7 of 7
mutants, all     24 of 30 caught (26 needed), 2 proved equivalent,
                 1 set aside
mutants, control 18 of 20 caught (14 needed)
================ ========================================================

The mutants item took 796 s. The survivors are the same as in mutants-1
and mutants-2: 9, 12, 16, 22, 29 and 32 in the draw over all modules, 93
and 110 in the control draw.

Background survivors
--------------------

Each of the three collar survivors changes one bit of one macro's
background word, which the collar writes and expects alike. The mutated
netlist (``mutants/mutated.v``) gives the bit: the mutant's select line
feeds one element of the macro's ``A_BIST_DIN`` and of the collar's
expected word.

======= ==================== ============================ ============================================ ========
Mutant  Macro                Change                       Fault that shows it                          In list
======= ==================== ============================ ============================================ ========
9       Lane 1, bank 0 (6)   Bit 48 always at polarity 1, Stuck-at 1 at bit 48 of an even word, or a    yes
                             so the bit never changes     transition fault at bit 48 of any word
29      Lane 0, bank 1 (3)   Bit 21 with the              Bridge or opposite-state coupling between    yes
                             checkerboard's phase         bit 21 and bit 20 or 22 of any word, which
                             inverted, so it equals bits  now hold equal values in both backgrounds
                             20 and 22 in every word
32      Lane 1, bank 0 (6)   Bit 31 without the address   Bridge or opposite-state coupling between    yes
                             term, so it equals bit 30    bit 31 and bit 30 or 32 in an odd word; a
                             and bit 32 in odd words      stuck-open cell at bit 31 (not in the list)
======= ==================== ============================ ============================================ ========

Over the five passes of run ``faults`` macro 6 holds a stuck-at 1 at word 169 bit 21,
an alias of word 503 to 190, inversion coupling from word 509 bit 47, state
coupling from word 9 bit 32 and inversion coupling between bits 8 and 9 of
word 296. Macro 3 holds a read-destructive cell, an alias, idempotent
coupling, a bridge between words 371 and 368 at bit 42 and state coupling
between bits 44 and 45 of word 4. None of these is at the mutated bit, so
the fail flags come out as without the mutant.

The list includes each fault that shows these mutants, so a bench can reach
them with the project's models. The cases were not widened, because the
fail flag is one bit a macro: a case at every bit of every macro would take
64 passes a class, against the five that the bench's time holds, and a
case at the mutated bit alone would be shaped to the mutant.

Pending row
-----------

The row ``ellesmere_rect:mutants:all`` stays, with its reason brought up to
date: the two redundant survivors' proofs still end at the fixed 20 s
limit, the saturation needs four billion cycles, and the three background
survivors are reachable only by faults at their bits.
