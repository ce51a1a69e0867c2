synth-1: first synthesis and the lane count
===========================================

Commit 2aefb60, ``make synth`` at LANES = 2 and again at LANES = 3
(``make synth LANES=3 FLOW_DIR=build/lanes3``), slow-corner Liberty, clock
at 8.333 ns, clock gating on ``sg13g2_slgcp_1``.

The two-lane build has 49,753 cells without ABC buffers and 7,531 flops,
55% over the 32,000 of the plan and within the ceiling of 64,000. The three
lane build has 59,504 cells. The lane-count rule of the specification gives:

====== ====== ====== =============================================
LANES  Cells  Macros \|cells / 32,000 - 1\| + \|macros / 10 - 1\|
====== ====== ====== =============================================
2      49,753 10     0.555
3      59,504 14     0.859 + 0.400 = 1.259
====== ====== ====== =============================================

LANES stays at 2.

Cells by unit at two lanes (from ``build/flow/reports/cells_by_unit.txt``):

===================== ======== ====== =====
Unit                  Planned  Cells  Flops
===================== ======== ====== =====
Lanes (two)           8,000    8,954  1,134
Line cache channels            5,562  1,224
Edge walker           3,000    4,053  368
Row tags and stall             3,442  246
Row loader and master 3,000    3,197  437
Output packer         2,000    1,989  339
Projection            6,000    10,067 860
Height stage                   3,395  833
Previous-row buffer            1,139  482
Triangle setup                 2,001  375
Register file         4,000    2,786  500
Tile control                   2,109  536
MBIST and TAP         4,000    611    126
===================== ======== ====== =====

The line-cache channels hold the ten collars' compare registers and the
read-capture registers (1,224 flops), which the plan counted under BIST
and wrappers. Projection is the largest overrun: two exact dividers of a
24-bit quotient and the 40-bit accumulators take 10,067 cells against
6,000. The row tags have no line of their own in the plan.

The scanned flops set the chains: 6,948 ``clk`` flops need
ceil(6,948 / 550) = 13 chains and 503 ``s_axil_aclk`` flops need 1 (the TAP is not scanned), so
SCAN_CHAINS is 14.
