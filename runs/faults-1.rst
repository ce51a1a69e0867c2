faults-1: memory fault injection, models and lockstep bench
===========================================================

The memory BIST had been shown to pass on fault-free memories and to report
an injected compare error, but nothing showed which memory faults it
detects. The design specification (Test) now lists those faults, and the
bench injects them through the project's own models of the three macros
(``tb/macros``), which sign-off uses in place of the kit's models for the
bench, gate simulation and mutants. The RTL, constraints and flow are
unchanged.

Models against the kit's
------------------------

``make lockstep`` (commit c1f2b21, models as committed in ea6be3a) drives
each model and the kit's model of the same macro with the same random
traffic and compares ``A_DOUT`` in every cycle: fills, functional and BIST
traffic with random masks, back-to-back reads and writes with
write-through, ``A_BIST_EN`` changes with the two clocks in five phases, and
(under Icarus) X on the inputs. The kit's files are compiled with
``-DFUNCTIONAL``.

=========== ================= ================= ==========
Simulator   Cycles a macro    Mismatches        Result
=========== ================= ================= ==========
Icarus      20,000            0                 pass
Verilator   100,000           0                 pass
=========== ================= ================= ==========

The same target injects each of the 33 fault subtypes in each macro (and
in one macro under Icarus) and sees the reads change, and runs the
rotation for 30 passes. ``make lockstep-broken`` breaks copies of the model
and every check fails as it must::

    lockstep 512x64: MISMATCH at 11.5 ns (tick 0, clock phase 0, functional traffic): model xxxxxxxxxxxxxxxx kit 51212772cc24ef35
    lockstep 256x32: MISMATCH at 2631.5 ns (tick 0, clock phase 0, functional traffic): model e963f649 kit e963f71b
    fault bench: ERROR pass 0 256x48 reads back unchanged with a fault injected
    sram checks: zero start caught

Run faults
----------

``signoff run signoff/ellesmere_rect.toml --only design,bench`` (commit
ea6be3a): 17 of 17 items pass. Each pass holds one fault in every macro,
class (p + i) mod 5, and every fail bit is set::

    [96439000] test=faults: pass 0 done after 10451 cycles, classes by macro 0 1 2 3 4 0 1 2 3 4, fail bits 0x03ff
    [186239000] test=faults: pass 1 done after 10451 cycles, classes by macro 1 2 3 4 0 1 2 3 4 0, fail bits 0x03ff
    [275989000] test=faults: pass 2 done after 10445 cycles, classes by macro 2 3 4 0 1 2 3 4 0 1, fail bits 0x03ff
    [365739000] test=faults: pass 3 done after 10446 cycles, classes by macro 3 4 0 1 2 3 4 0 1 2, fail bits 0x03ff
    [455539000] test=faults: pass 4 done after 10451 cycles, classes by macro 4 0 1 2 3 4 0 1 2 3, fail bits 0x03ff

The 50 injected faults cover 31 of the 33 subtypes (class 4 misses
``wbridgeand`` and ``wcfiddown1`` at seed 1). The run takes 6.1 s, and the
twelve runs together 32.7 s of Verilator wall time in the same sign-off run,
with the machine loaded by a flow build. The bench was first seen failing
with the kit's models in place, which inject nothing: every pass reported
fail bits 0x0000 against 0x03ff.

Patches
-------

``signoff run signoff/ellesmere_rect.toml --only faults`` (commit ea6be3a):
5 of 5 items pass, each patch caught by the faults run in 631 s. The faults
that escape under each patch come from bench-only runs of patched scratch
copies with the same models and seed:

========================= ==========================================================
Patch                     Escaped faults (pass, macro, subtype)
========================= ==========================================================
no_checkerboard           Class 4: p0 m4 wcfst11, p0 m9 wcfiddown0, p1 m8 wcfidup1,
                          p3 m1 wcfst00, p4 m0 wbridgeor. Class 1: afnone in p1 m5,
                          p3 m8, p4 m2
no_complement_compare     12 faults: class 0 tfup in p4 m1, 4 of class 2, 3 of
                          class 3, 4 of class 4
final_read_only           22 faults: afalias in p1 m0 and p3 m3, afmulti in p4 m7,
                          1 of class 0, 9 of class 2, 5 of class 3, 4 of class 4
down_elements_upward      Class 2: cfidup0 in p0 m7
no_m3_compare             Class 3: cfst11 in p0 m8. Class 2: cfiddown1 in p3 m4
========================= ==========================================================

Under ``no_checkerboard`` the class 4 faults that need equal states
(``wcfst01``, ``wcfst10``, ``wcfidup0``) and the inversion couplings are
still caught, as the fault list says. A fault escapes under
``no_m3_compare`` only if its aggressor is at 0 when the fault appears,
which depends on the start contents; the RTL bench starts the arrays at 0.
No single element's compare hides a stuck-at or transition fault, and
single-read faults escape only with every compare removed.

Gate simulation
---------------

``signoff run --only gatesim`` with the models of commit ea6be3a, on
route-11's synthesised and final netlists (same RTL, scratch configuration
pointing at that build): 24 of 24 items pass in 355 s, run ``faults``
included, from three random starts and from all ones, with the same five
fail masks. Each model prints a hash of its array at time 0, and the logs
show that the random starts fill the models' arrays (run ``faults``, both
netlists alike):

=========== ============== ============== =====================
Start       Height stage   Previous row   Lane 0, bank 0
=========== ============== ============== =====================
seed1       0xd0f81d9f     0x20621bec     0xc0cf57c0
seed2       0x9907c4c0     0xa2d9c6e0     0xc7b0a27b
seed3       0xa639d278     0xf2e4edc2     0xe24d6d41
ones        0x5406bd6d     0x30738702     0xdda2ddcc
=========== ============== ============== =====================

Every macro's hash differs between the three seeds. From all ones the
eight 512x64 macros give the same hash, as they must. The RTL bench starts
the arrays at 0. The faults are drawn from a hash of the seed, macro and
pass rather than from ``$urandom``, so the gate runs inject the same cells
as the RTL runs.

Not done
--------

Every subtype was not injected in every macro in one run: the bench's time
holds five passes (see the design specification, Fault cases). Faults
between bits of one word further apart than b and b+1 are not injected. The
lockstep bench puts no X on the clock pins.
