mutants-4: the mutants item with the BIST port monitor
======================================================

``signoff run signoff/ellesmere_rect.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants4``
(signoff 1.6d) in a fresh clone of commit 277c630, which adds the port
monitor to the macro models and its four stimulus patches. The RTL is that
of commit 9fbc22a, and the draw is sign-off's, as in mutants-1 to mutants-3.

================ ========================================================
Item             Result
================ ========================================================
lock, design     pass
bench            17 of 17
coverage         7 of 7
mutants, all     27 of 30 caught (26 needed), 2 proved equivalent,
                 1 set aside: pass
mutants, control 18 of 20 caught (14 needed): pass
================ ========================================================

The item took 796 s, and the whole run 797 s. Sign-off noted that nothing
failed under the pending row ``ellesmere_rect:mutants:all``, so the row
was removed (commit 2334366).

Background survivors, now caught
--------------------------------

The three collar mutants of mutants-3 are caught by run faults, the first
run in sign-off's order that fails, and in each case the failure is the
port monitor's and not a fail bit::

    sram monitor: ...g_lane[1].u_line_cache.g_bank[0].u_sram.u_macro window 0: solid M0 write at address 0, written word differs in bits 0x0001000000000000
    sram monitor: ...g_lane[0].u_line_cache.g_bank[1].u_sram.u_macro window 0: checkerboard M0 write at address 0, written word differs in bits 0x0000000000200000
    sram monitor: ...g_lane[1].u_line_cache.g_bank[0].u_sram.u_macro window 0: checkerboard M0 write at address 1, written word differs in bits 0x0000000080000000

These are mutants 9 (bit 48 held at polarity 1), 29 (bit 21 with the
checkerboard's phase inverted) and 32 (bit 31 without the address term).
The monitor checks every bit of every macro alike, and no bit or macro was
taken from the mutants.

Survivors left
--------------

========= ======= ================================================ =====================================
Mutant    Draw    Change                                           What would reach it
========= ======= ================================================ =====================================
12        all     tile_start in the reset term of the output       Nothing at LANES = 2: the position is
                  packer's position                                already 0 at every tile start
16        all     Bit 25 of the busy counter's saturation          A run that holds the stream for
                  constant                                         4,261,412,864 cycles, then reads
                                                                   PERF_BUSY (days of simulation)
22        all     start_q in the front end's ``busy_q <= 1``       Nothing: the flag is read only with
                                                                   the tile state idle
93        control Reset value of the row tags' collision flag      Nothing: the flag is not read in the
                                                                   first cycle after reset
110       control The edge walker's range queue space stuck at 1   Nothing at LANES = 2: the queue never
                                                                   holds more than one entry when the
                                                                   walker could take a cell
========= ======= ================================================ =====================================

The arguments for 12, 22, 93 and 110 are those of mutants-1, read from the
RTL and not proved. Their proofs still end undecided at the check's fixed
CPU limit of 20 s, which patience does not raise (mutants-1, mutants-2).
That is no longer a failing item.
