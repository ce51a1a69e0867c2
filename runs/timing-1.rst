timing-1: flow timing against sign-off on release 1.2
=====================================================

The flow repairs the block with its own OpenSTA sessions (``flow/common.tcl``,
the flow mode of the constraints, corner SPEFs from ``flow/parasitics.tcl``)
and sign-off judges it in sessions of its own. On release 1.2's final
database (route-13) the flow read setup at -0.073 ns at slow_1p08V_125C
where sign-off reads +0.194 ns. Its worst endpoint, lane 0's bilinear
``select_down[8]`` behind the line-cache pair select, read 0.334 ns worse
than at sign-off, so the repair rounds worked on paths that sign-off
passes. This run traces the gap and checks the fix on the same database.

Method
------

Sign-off's func timing scripts for slow and fast were rerun from the
release build with only their output folder changed, and every slack line
equalled the recorded one. The flow side opened ``6_final.odb`` as
``open_stage_corners`` does, with the corner SPEFs that
``write_corner_spefs`` writes, and each session changed one setting. Each
endpoint keeps its worst slack over the path groups. The gap is the largest
difference over the union of both sides' 20 worst endpoints.

Cause
-----

The flow read the standard cells from the kit's Liberty (revision 0.1.4),
and sign-off reads the platform's copy (revision 0.1.3). In 0.1.4, 392 of
412 input pins have a capacitance range with a real spread (median 19% at
slow), and OpenSTA loads late arrivals with the top of the range and early
arrivals with the bottom. The launch clock and data path get slower and the
capture clock faster at every stage:

================================================ ========= ========== ==========
Part of ``select_down[8]``'s path (ns)           Kit 0.1.4 Platform   Difference
                                                           0.1.3
================================================ ========= ========== ==========
Launch clock at the capture register's CLK       2.997     2.961      +0.036
Data, CLK to ``select_down[8]/D``                7.539     7.293      +0.245
Capture clock at ``select_down[8]/CLK``          11.088    11.139     -0.051
Slack                                            -0.073    +0.261     -0.334
================================================ ========= ========== ==========

A copy of the kit's Liberty without its capacitance ranges times every
endpoint within 0.0016 ns of the platform's copy, so the ranges are the
whole difference. Reconvergence credit was on in both (on-chip variation,
same_pin). This path's branches part at the clk port, where neither gives
credit, and elsewhere the wider spread made paths that part at the port the
flow's worst ones, which is why its reports showed no credit.

A second, smaller cause is the order of reading. The routed repair stages
read the SDC before their SPEFs, and the SDC picks the reference register of
the port budgets (the one nearest the mean clock arrival) from the timing it
finds. Without wires it picked another register than sign-off, and all 403
clk input endpoints lost 0.083 ns.

One setting at a time
---------------------

===================================================== ========= ============= ======== ============
Set-up (ns)                                           Setup WNS Top-20 setup  Hold WNS Top-20 hold
                                                                gap                    gap
===================================================== ========= ============= ======== ============
Sign-off, func                                        +0.194                  +0.048
Flow as built                                         -0.073    0.334         +0.041   0.061
Sign-off's SPEFs in the flow                          -0.073    0.334         +0.041   0.061
Func mode in place of flow mode                       -0.073    0.334         +0.041   0.061
One corner a session                                  -0.073    0.334         +0.033   0.065
False path from test_mode                             -0.073    0.334         +0.041   0.061
SPEF before the SDC                                   -0.073    0.334         +0.041   0.061
Platform Liberty                                      +0.110    0.084         +0.048   0.000
Platform Liberty and SPEF before the SDC              +0.193    0.000         +0.048   0.000
===================================================== ========= ============= ======== ============

Derates, uncertainty, driving cells, loads and the macro views are the same
in both, and the flow's corner files differ from sign-off's by under 1 ps on
every endpoint.

Fix
---

The flow now reads the platform's standard-cell Liberty in synthesis, in
every OpenSTA stage and in the hand-off views, and the routed stages read
their SPEFs before the SDC (commit 4cd0ac5). On the same database all
15,861 setup and 15,852 hold endpoints in func then agree with sign-off
within 0.001 ns. The worst of the 20 worst:

================================================== ======== ====== ======
Setup endpoint at slow, func (ns)                  Sign-off Before After
================================================== ======== ====== ======
``g_lane[1].u_lane.head[113]/D``                   0.194    0.047  0.193
``u_output_packer.m_axis_tdata[51]/D``             0.194    -0.026 0.193
``u_row_tags.tag_row[4]/D``                        0.195    0.028  0.195
``u_projection.u_divider_v.sum_q[40]/D``           0.213    0.003  0.213
``g_lane[0].u_lane.u_bilinear.select_down[8]/D``   0.261    -0.073 0.261
================================================== ======== ====== ======

======================================================== ======== ====== ======
Hold endpoint at fast, func (ns)                         Sign-off Before After
======================================================== ======== ====== ======
``g_lane[0].u_lane.u_bilinear.select_across[8]/SCD``     0.048    0.041  0.048
``u_triangle_setup.cell_b_u[9]/SCD``                     0.077    0.051  0.077
``u_height_stage.u_sram.u_macro/A_DIN[2]``               0.096    0.048  0.096
``u_triangle_setup.cell_b_gy_v[8]/SCD``                  0.113    0.052  0.113
======================================================== ======== ====== ======

The hold endpoints that sat at the flow's 0.05 ns margin before read 0.089
to 0.113 ns at sign-off, so hold repair padded them by the Liberty
difference. Because the flow no longer hides a margin of its own, its repair
margins are now the release's slack targets and a little more: setup
0.20 ns after the tree and 0.21 ns on the routed block, hold 0.06 ns.

In flow mode 490 setup and 8 hold endpoints still read more than 0.03 ns
below func. Each is a path that sign-off times in another mode (the reset
bypass in shift, the BIST enable in bist) and has at least 4.37 ns of setup
or 0.62 ns of hold slack in the flow.

test_mode
---------

test_mode reaches only the two reset bypass muxes, and through the reset
trees 1,940 register inputs and three clock-gate enables. The flow had
buffered its net (``input8907``, ``wire16329`` and ``load_slew16328``),
sized ``wire16329`` up to sg13g2_buf_16 at the tree, and ended the tree's
setup repair at -0.093 ns on five register-file endpoints that were
test_mode paths. A clk-launched input into s_axil_aclk is checked from
clk's edge at 8.333 ns to s_axil_aclk's at 16.666 ns, which leaves about
5 ns after the budget. With the false path from test_mode (commit 2eca45e)
those endpoints have 4.6 ns or more, and the change moves no endpoint among
the 20 worst. A case analysis would also have cut the reset pins' bypass
paths, which shift mode times.

Not checked
-----------

* The comparison was made in func at slow and fast only, not in shift,
  bist or jtag, nor at typical.
* The global routing stage still picks its port budgets before any wires
  exist.
* scan_en into s_axil_aclk is checked over the same 8.333 ns edge pair in
  the flow (worst +0.537 ns), while shift gives it 24 ns. It was left as it
  is.
* No flow stage was rerun for this comparison. The new flow's own results
  are in the release record.
