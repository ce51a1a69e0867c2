#!/usr/bin/env python3
# Skew allowance between the core clock pins, from the rerun timing sessions
import glob
import math
import os
import sys

out, run = sys.argv[1], sys.argv[2]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def fail(message):
    print(f"clock_skew: FAIL {message}")
    sys.exit(1)


# Read the worst slack that sign-off itself recorded for a session
def signoff_worst(path, side):
    values = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            values.append(float(fields[4]))
    if not values:
        fail(f"no {side} slacks in {path}")
    return min(values)


# Collect the crossing paths of every session
worst = {}
sessions = sorted(glob.glob(os.path.join(out, "*", "*", "crossings.tsv")))
if not sessions:
    fail(f"no crossings.tsv under {out}")
for path in sessions:
    corner = os.path.basename(os.path.dirname(path))
    mode = os.path.basename(os.path.dirname(os.path.dirname(path)))
    rerun = {}
    paths = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            rerun[fields[1]] = float(fields[2])
        elif fields[0] == "path":
            _, launch, capture, side, role, is_port, slack, end, start, bounded = fields
            registers = "/" in start and is_port == "0"
            for scope in ("all", "registers") if registers else ("all",):
                key = (mode, corner, launch, capture, side, scope)
                if key not in worst or float(slack) < worst[key][0]:
                    worst[key] = (float(slack), start, end)
            paths += 1
        else:
            fail(f"unparsed line in {path}: {line.strip()}")

    # Hold the rerun to sign-off's own figures for the same session
    recorded = os.path.join(run, "timing", mode, corner, "sta.tsv")
    for side in ("max", "min"):
        if side not in rerun:
            fail(f"{path} has no worst {side} slack")
        expected = signoff_worst(recorded, side)
        if abs(rerun[side] - expected) > 1e-4:
            fail(f"{mode} {corner} worst {side} {rerun[side]:.4f} ns, sign-off recorded {expected:.4f} ns")
    print(f"clock_skew: {mode} {corner}: {paths} crossing endpoints, worst slacks as sign-off's")

# Late s_axil_aclk eats hold of clk to s_axil_aclk and setup of s_axil_aclk to clk, early the other two
print()
print(f"{'corner':8} {'scope':10} {'late':>8} {'early':>8}   limiting paths")
for name, corner in CORNERS:
    for scope in ("all", "registers"):
        def least(launch, capture, side):
            found = [worst[key] for key in worst
                     if key[1] == corner and key[2:] == (launch, capture, side, scope)]
            if not found:
                fail(f"no {launch} to {capture} {side} paths at {corner} ({scope})")
            return min(found)
        late = min(least("clk", "s_axil_aclk", "min"), least("s_axil_aclk", "clk", "max"))
        early = min(least("s_axil_aclk", "clk", "min"), least("clk", "s_axil_aclk", "max"))
        print(f"{name:8} {scope:10} {math.floor(late[0] * 1000) / 1000:8.3f} {math.floor(early[0] * 1000) / 1000:8.3f}"
              f"   late {late[1]} -> {late[2]}, early {early[1]} -> {early[2]}")
print("clock_skew: PASS")
