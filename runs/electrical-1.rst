electrical-1: a macro pin over its capacitance limit on release 1.3
===================================================================

Release 1.3's layout (route-15) reached sign-off with the height-stage
macro's A_DOUT[10] at 64.72 fF against the Liberty's 64 fF at
slow_1p08V_125C, in every mode, although every routed repair round runs
repair_design with a 10% capacitance margin and none of them buffered the
pin. This run compares the flow's electrical view with sign-off's on
route-15's databases, finds why the flow left the pin, and checks the fix.

Flow against sign-off
---------------------

The flow's extraction (``flow/parasitics.tcl``) and sign-off's give the
same parasitics. Both run OpenRCX with the kit's pattern rules, the
technology LEF's cut resistances and 12% more capacitance at slow. On
route-15's final database, with the flow's constraints read both times, the
20 pins nearest their capacitance limit and the 20 nearest the flow's slew
limit agree to 0.1 ps and 0.1 fF between the two SPEFs. The first rows:

===================================================== ======= ======= ========
Pin (slow_1p08V_125C)                                 Limit   Flow    Sign-off
===================================================== ======= ======= ========
height stage A_DOUT[10] (fF)                          64.0    64.7    64.7
height stage A_DOUT[3] (fF)                           64.0    61.5    61.5
height stage A_DOUT[8] (fF)                           64.0    59.1    59.1
height stage A_DOUT[6] (fF)                           64.0    58.8    58.8
height stage A_DOUT[14] (fF)                          64.0    58.7    58.7
lane 1 bank 3 A_DOUT[2] (fF)                          64.0    57.0    57.0
span generator 0 ``cell_909/B`` (ns)                  0.75    0.9434  0.9435
lane 0 ``cell_1062/B`` (ns)                           0.75    0.9434  0.9434
===================================================== ======= ======= ========

Sign-off's own reports give the worst pin of each check and its violators.
Its worst slew pin is lane 1 bank 1's A_BIST_DIN[16] at 0.584 ns against the
macro's 0.595 ns, which the flow's view also reads, and its worst fanout
pins are clock buffers at their limit of 8, as in the flow's view. The
standard-cell pins above 0.75 ns are not near sign-off's slew limit, which is
the Liberty's 2.5 ns. The 0.75 ns limit is the flow's own (constraints, flow
mode), set so that placement repair builds proper fanout trees.

Why the flow left the pin
-------------------------

Two things together. The pin was 63.9 fF on the detailed route (route-15's
first round read it 0.1 fF inside its limit) and 64.7 fF from the first
round's routes on.

* The rounds' checks print ``report_check_types -violators``, and its
  violator filter compares the slack with zero under the timer's tolerance of
  1e-15 in base units, which for capacitance is 1 fF. A slack of -0.72 fF
  counts as zero, so the third round's check listed slews and no
  capacitance at all. The same report without ``-violators`` prints the pin
  as violated, and that is the line sign-off reads:

  ::

     max capacitance (sign-off, func, slow_1p08V_125C)
     u_front_end.u_height_stage.u_sram.u_macro/A_DOUT[10]   64.000000   64.723885   -0.723881 (VIOLATED)

* repair_design does see the pin. On a copy of the second round's input,
  with that round's SPEFs, it reports the macro's five worst pins against
  its margin and leaves them as they were:

  ::

     [INFO RSZ-0034] Found 32 slew violations.
     [INFO RSZ-0036] Found 5 capacitance violations.
     [INFO RSZ-0039] Resized 16 instances.
     [INFO RSZ-0038] Inserted 2 buffers in 35 nets.
     (A_DOUT[10] afterwards: Total capacitance: 0.0645-0.0647)

  It counts a violation from the extracted loads but decides where to buffer
  on a Steiner estimate of the net with the platform's per-unit wire values.
  That estimate puts the net's wire at 45.1 fF, against 52.9 fF extracted at
  nominal and 59.2 fF at slow, so with its pins the net stays under the
  margin's 57.6 fF in its eyes. The 18 pins over the flow's 0.75 ns slew limit
  that the third round's check lists have the same cause.

repair_design takes nets that a macro drives (the placement repair put a
sg13g2_buf_4 at every A_DOUT pin of the previous-row macro and at the height
stage's A_DOUT[0]), so the macro driver is not the reason. No route changed
the pin's net after the third round's check.

Fix
---

Every routed round, the third as well, now runs ``mend_limits``
(``flow/electrical.tcl``) after repair_design. It reads the limit report of
the 500 pins nearest their capacitance limits, without ``-violators``, and
mends each driver within 10% of its limit: a standard cell takes the next
drive strength of its family, and a macro pin or a cell of the strongest
size gets a sg13g2_buf_4 beside it that takes over its loads. Clock nets,
ports and nets that a port drives are reported and left. The changed nets
are routed again with the round's other changes.

The first version mended slew against the flow's 0.75 ns as well. Trials on
copies of route-15's databases, before the clean build:

=========================================== =============== ============== ===============
Round (4 threads)                           First, with     First, load    Third, with
                                            slew            only           slew
=========================================== =============== ============== ===============
Input                                       detailed route  detailed route skew stage
Drivers within the margin                   28              5              26
Buffered, of which macro pins               22, 5           5, 5           13, 5
Resized                                     6               0              13
Setup after the round's route (ns)          -0.6457         -0.2801        +0.1974
Route-15 after the same round (ns)          -0.29           -0.29          +0.199 (sign-off)
Hold after the round's route (ns)           +0.058          +0.058         +0.060
Worst macro pin load after (fF)             57.0            57.0           57.0
Height stage A_DOUT[10] after (fF)          42.6, buffered  42.6, buffered 47.9, buffered
=========================================== =============== ============== ===============

In the first round the slew mend buffered 17 select outputs of the
line-cache pair selects, whose wires run from the channels to the lanes in
the spine, and the worst path after the round passes one of those buffers
and a repair buffer behind it that drives 205 fF at 1.06 ns::

   u_pair.cell_224/Y (sg13g2_nand2_2)        0.074    0.108    6.891 v
   limit_buffer_10459/X (sg13g2_buf_8)       0.037    0.140    7.031 v
   wire10432/X (sg13g2_buf_1)                1.062    0.824    7.855 v
   ...
   select_lower_across[8]/D                                   11.063   slack -0.646

So the step mends load alone, and slew above the flow's 0.75 ns is left to
repair_design and the timing repair. Sign-off's slew limit for these pins is
the Liberty's 2.5 ns. Mending load alone, the first round buffers the five
height-stage pins and ends within 0.01 ns of route-15's round (-0.2801
against -0.29 ns, TNS -1.46 against -1.50 ns). The worst macro pin after it
is lane 1 bank 3's A_DOUT[2] at 57.0 fF, just inside the margin's 57.6 fF.

The placement
-------------

The height stage's capture registers (``word_q``) and the collar's compare
gates sit 124 um on average and up to 261 um from their A_DOUT pins
(route-15's placed database, Manhattan distance to the farthest load). Bit 10
has its pin at x = 991 um and both loads at x = 1195 to 1201 um. The compare
gate's other input is a select net of the collar's compare logic with eight
loads around x = 1200 um, and its output joins the next gate there, so the
placer draws the compare gates together and each register follows the gate
on its data net. The previous-row macro's loads lie as far away, but the
placement repair buffered each of its pins.

Bounds for the pins' loads were tried in three forms and with a smaller
initial density penalty, each a region eight
rows deep under the A_DOUT pins of the two north-band macros, holding the
160 loads found from the pins' nets, and each stopped the installed global
placer:

=========================================== ===========================================
Regions                                     Global placement
=========================================== ===========================================
80 exclusive, one per pin, half way to the  GPL-0304, diverged at the first iteration
neighbouring pins
80 inclusive, the same boxes on the row     GPL-0304, diverged at the first iteration
grid
20 inclusive, one per run of four pins      GPL-0305, diverged in the gradient descent
The same, initial density penalty 1e-5      GPL-0305, diverged in the gradient descent
=========================================== ===========================================

::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The bounds are therefore not in the flow, and release 1.4 relies on the
routed rounds' mend for these pins. A single band under each macro would
leave the drift along the band, which is what puts bit 10 205 um from its
pin.

Release 1.4's build
-------------------

Route-16, release 1.4's clean build, ran the load mend in all three routed
rounds. Its netlist differs from route-15's (the capture clock checker
moves ABC's mapping), so other pins are the long ones. The first round
buffered the height-stage macro's A_DOUT[1], [9] and [11], and the second
and third rounds found no driver within the margin::

   electrical: pass 1, 3 drivers within the margin
   electrical: u_front_end.u_height_stage.u_sram.u_macro/A_DOUT[9] (RM_IHPSG13_1P_256x32_c2_bm_bist) buffered
   electrical: u_front_end.u_height_stage.u_sram.u_macro/A_DOUT[11] (RM_IHPSG13_1P_256x32_c2_bm_bist) buffered
   electrical: u_front_end.u_height_stage.u_sram.u_macro/A_DOUT[1] (RM_IHPSG13_1P_256x32_c2_bm_bist) buffered

Sign-off's electrical item passes 37 of 37 (signoff-14 and release-1.4).
Its worst capacitance pin is A_DOUT[4] at 55.64 fF against 64 fF, which the
flow's view of the final database reads to the same digit, and the three
mended pins carry 5.0 to 5.8 fF. No pin of route-16 is above the flow's own
0.75 ns slew limit (worst 0.674 ns). The Release 1.4 run record gives the
pins nearest their limits against release 1.3's.

Not checked
-----------

* The bounds were not tried with a lower placement density, which the
  placer's last message suggests.
* The third round was trialled only with the slew mend. The load-only step
  ran in all three rounds of release 1.4's clean build (route-16) and was not
  trialled on its own there.
* The trials ran at four threads and the builds at eight, so their routes
  are not the builds' routes.
