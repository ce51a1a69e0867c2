#!/usr/bin/env python3
# Split-net cases
#
# Writes the two small SPEF files that make spef-split-cases runs scripts/spef_split_nets.py on:
# two_nets.spef, whose whole_net reaches every load through its resistors and whose split_net
# leaves load u_load_b off its network, and no_net.spef, which holds no net at all.
# Run as: tests/cases/spef_split_cases.py OUT_DIR

import os
import sys

TWO_NETS = """*SPEF "IEEE 1481-1998"
*DESIGN "spef_split_case"
*DATE "case"
*VENDOR "ellesmere-rect tests"
*PROGRAM "hand-written case for scripts/spef_split_nets.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 whole_net
*2 split_net
*3 u_drive
*4 u_load_a
*5 u_load_b

*D_NET *1 0.003
*CONN
*I *3:X O
*I *4:A I
*I *5:A I
*CAP
1 *1:1 0.001
2 *1:2 0.002
*RES
1 *3:X *1:1 1.0
2 *1:1 *4:A 2.0
3 *1:1 *1:2 2.0
4 *1:2 *5:A 1.0
*END

*D_NET *2 0.003
*CONN
*I *3:Y O
*I *4:B I
*I *5:B I
*CAP
1 *2:1 0.001
2 *2:2 0.002
*RES
1 *3:Y *2:1 1.0
2 *2:1 *4:B 2.0
3 *2:2 *5:B 1.0
*END
"""

NO_NET = """*SPEF "IEEE 1481-1998"
*DESIGN "spef_split_case"
*DIVIDER /
*DELIMITER :
*NAME_MAP
*1 lonely
"""

root = sys.argv[1]
os.makedirs(root, exist_ok=True)
for name, text in (("two_nets.spef", TWO_NETS), ("no_net.spef", NO_NET)):
    with open(os.path.join(root, name), "w") as handle:
        handle.write(text)
