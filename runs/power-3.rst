power-3: macro clock energy with the enables' joint states
==========================================================

The macros' Liberty gives the energy of a rising A_CLK under conditions on
A_MEN, A_WEN and A_REN: 68.9 pJ for a read of the 512x64 macro at typical,
80.0 pJ for a write and 91.4 pJ for both. Sign-off's power check knows each
pin's duty from the workload but not the pins' joint states, and weights
each condition by the product of the duties. A small OpenSTA session with
one macro showed it: with A_MEN and A_REN both at a duty of 0.5 the read
energy counts a quarter of the cycles, not a half. The wrappers drive
A_MEN as A_REN or A_WEN, so each read and write is counted at A_MEN's
duty, about half on the workload.

``scripts/macro_power.py`` reads the sign-off run's activity and instance
power and the macros' typical Liberty, and gives each macro's clock energy
both ways: as the product of duties, which must not exceed sign-off's
internal power of the instance, and from the joint states that
A_MEN = A_REN | A_WEN allows. It fails on duties that do not fit that
relation, a missing enable, a condition that it cannot read and a sign-off
figure below its own product (``make macro-power-broken``). ``make
macro-power`` then adds each master's largest difference to its instances
(sign-off's ``macro_mw``) in a generated configuration, runs sign-off's
power and IR checks with it, and runs the supply EM check on that run.

Lane 0's bank 0 on route-14 shows the size of it:

=============================== ========= ========= =========
Figure                          A_MEN     A_REN     A_WEN
=============================== ========= ========= =========
Duty on the workload            0.497     0.339     0.157
=============================== ========= ========= =========

Sign-off's product gives 1.98 mW of clock energy for it and the joint
states 4.32 mW. Reads and writes almost never meet, since A_MEN's duty is
the sum of the other two within 0.001.

Results
-------

Both runs are sign-off's power and IR checks with the differences added,
on the final layout and workload activity of release 1.2 (route-13) and of
route-14, each followed by the supply EM check at 1.25 times the currents.

================================= ============ ============ ============ ============
Figure                            Release 1.2  Release 1.2  route-14     route-14
                                  sign-off     joint        sign-off     joint
================================= ============ ============ ============ ============
Power at typical, workload        89.06 mW     105.51 mW    64.95 mW     84.07 mW
Macros                            38.21 mW     54.67 mW     17.94 mW     37.07 mW
Added, each 512x64 macro                       2.020 mW                  2.354 mW
Static IR drop, worst rail        0.36%        0.43%        0.31%        0.35%
Tap current at 1.25 times         11.9 to      12.9 to      10.3 to      11.4 to
                                  18.1 mA      21.8 mA      12.5 mA      16.9 mA
Supply EM, worst share            0.81 (VDD    0.89 (VDD    0.63 (VSS    0.69 (VDD
                                  Metal1)      Metal1)      Metal1)      Metal1)
================================= ============ ============ ============ ============

The 256x48 and 256x32 macros add 0.21 and 0.09 mW. Every item of both
supply EM runs passes, but release 1.2's four reads a sample take taps 1
and 2 of VSS to 21.3 and 21.8 mA against the 22 mA that the straps and via
arrays are sized for. A tile whose every pair straddles a word reads four
banks a sample with the line cache reading by need as well, so that is the
bound for such a tile.

Measured with the joint states, the line cache's change from four reads a
sample to reads by need takes the block from 105.5 to 84.1 mW (20.3%
less), and with sign-off's products from 89.1 to 65.0 mW (27.1% less). The
power goal of release 1.3 stays on sign-off's figure, which is how release
1.2's 89.06 mW was measured.

Not checked
-----------

* The joint states assume A_MEN = A_REN | A_WEN, which the wrappers give
  outside BIST. BIST runs were not measured.
* The other pins' conditions (A_ADDR, A_DIN and A_BM under A_MEN) are
  weighted by products too. Their energy is below 0.01 pJ a toggle and was
  left as sign-off gives it.
* The added power is each master's largest difference, given to every
  instance of it, which is up to 0.016 mW a macro more than its own.
