#!/usr/bin/env python3
# Macro clock energy with the enables' joint states
import argparse
import re
import sys

PINS = ("A_MEN", "A_REN", "A_WEN")
CONSISTENCY = 0.01


class CheckError(Exception):
    pass


def read_activity(path):
    """Return {net or pin name: (toggles a second, duty)} from sign-off's activity.tcl."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the activity: {error}")
    with handle:
        applier = False
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # The file ends with the loop that hands the table to the timer; no value may follow it
            if line.startswith("foreach {objects setter}"):
                applier = True
            if applier:
                if pattern.match(line):
                    raise CheckError(f"{path}:{number}: a value after the loop that applies the table")
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed numbers: {line[:80]}")
    if not activity:
        raise CheckError(f"{path}: no activity")
    return activity


def read_instances(path, masters):
    """Return {instance: (master, internal mW)} of the macros from sign-off's power/instances.tsv."""
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the instance power: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            if fields[1] in masters:
                found[fields[0]] = (fields[1], float(fields[2]) * 1e3)
    return found


def clock_conditions(path):
    """Return [(condition, energy pJ)] of a macro Liberty's A_CLK rise power."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the Liberty: {error}")
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise CheckError(f"{path}: no pin A_CLK")
    # The pin's group ends where its braces balance
    depth = 0
    end = None
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    if end is None:
        raise CheckError(f"{path}: pin A_CLK does not end")
    body = text[start.end():end]
    groups = re.findall(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*"
                        r"rise_power\(\"scalar\"\)\s*\{\s*values\s*\(([^)]+)\)\s*;\s*\}\s*"
                        r"fall_power\(\"scalar\"\)\s*\{\s*values\s*\(([^)]+)\)\s*;\s*\}\s*\}", body)
    if len(groups) != len(re.findall(r"internal_power\s*\(", body)):
        raise CheckError(f"{path}: an internal_power group of A_CLK was not understood")
    if not groups:
        raise CheckError(f"{path}: A_CLK has no conditioned internal power")
    conditions = []
    for when, rise, fall in groups:
        if float(fall) != 0.0:
            raise CheckError(f"{path}: A_CLK falling power under {when} is not 0")
        conditions.append((when, float(rise)))
    return conditions


def evaluate(expression, state):
    """Evaluate a Liberty condition over PINS for one state {pin: 0 or 1}."""
    tokens = re.findall(r"A_[A-Z]+|[!&|()]|\S", expression)
    python = []
    for token in tokens:
        if token in PINS:
            python.append(str(state[token]))
        elif token == "!":
            python.append(" not ")
        elif token == "&":
            python.append(" and ")
        elif token == "|":
            python.append(" or ")
        elif token in "()":
            python.append(token)
        else:
            raise CheckError(f"unknown token {token!r} in the condition {expression!r}")
    value = eval("".join(python), {"__builtins__": {}})
    return 1 if value else 0


# A timer that knows each pin's duty but not the pins' joint states weights each condition by the
# product of the duties. The wrappers drive A_MEN as A_REN or A_WEN outside BIST, so that product
# counts a read or a write at A_MEN's duty, about half on the workload.
def independent(expression, duty):
    """Probability of a condition with each pin independent of the others (product of duties)."""
    # Sum over the eight states, each weighted by the product of its pins' duties
    total = 0.0
    for bits in range(8):
        state = {pin: (bits >> k) & 1 for k, pin in enumerate(PINS)}
        weight = 1.0
        for pin in PINS:
            weight *= duty[pin] if state[pin] else 1 - duty[pin]
        total += weight * evaluate(expression, state)
    return total


def joint(expression, duty):
    """Probability of a condition with A_MEN = A_REN | A_WEN, as the wrappers drive it."""
    both = duty["A_REN"] + duty["A_WEN"] - duty["A_MEN"]
    if both < -CONSISTENCY or both > min(duty["A_REN"], duty["A_WEN"]) + CONSISTENCY:
        raise CheckError(f"duties MEN {duty['A_MEN']:.4f}, REN {duty['A_REN']:.4f}, WEN {duty['A_WEN']:.4f} "
                         "do not fit A_MEN = A_REN | A_WEN")
    both = min(max(both, 0.0), duty["A_REN"], duty["A_WEN"])
    states = [({"A_MEN": 1, "A_REN": 1, "A_WEN": 0}, duty["A_REN"] - both),
              ({"A_MEN": 1, "A_REN": 0, "A_WEN": 1}, duty["A_WEN"] - both),
              ({"A_MEN": 1, "A_REN": 1, "A_WEN": 1}, both),
              ({"A_MEN": 0, "A_REN": 0, "A_WEN": 0}, 1 - duty["A_REN"] - duty["A_WEN"] + both)]
    return sum(weight * evaluate(expression, state) for state, weight in states)


def main():
    parser = argparse.ArgumentParser(description="Macro clock energy with the enables' joint states")
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("liberty", nargs="+", help="MASTER=LIBERTY of each macro at the power corner")
    parser.add_argument("--config", help="write a sign-off configuration that adds each master's largest "
                        "difference to its instances (macro_mw) to this file")
    parser.add_argument("--include", default="signoff/ellesmere_rect.toml", help="configuration that it includes")
    args = parser.parse_args()
    try:
        libraries = {}
        for item in args.liberty:
            master, _, path = item.partition("=")
            if not path:
                raise CheckError(f"expected MASTER=LIBERTY, got {item}")
            libraries[master] = clock_conditions(path)
        activity = read_activity(args.activity)
        instances = read_instances(args.instances, libraries)
        if not instances:
            raise CheckError("no macro of the given masters in the instance power")
        print("instance master signoff_internal_mw men ren wen clock_mhz product_mw joint_mw added_mw")
        added_total = 0.0
        added_by_master = {}
        for name in sorted(instances):
            master, reported = instances[name]
            duty = {}
            for pin in PINS:
                key = f"{name}.{pin}"
                if key not in activity:
                    raise CheckError(f"no activity for {key}")
                duty[pin] = activity[key][1]
            clock = f"{name}.A_CLK"
            if clock not in activity:
                raise CheckError(f"no activity for {clock}")
            rises = activity[clock][0] / 2
            product = sum(independent(when, duty) * energy for when, energy in libraries[master]) * rises * 1e-9
            together = sum(joint(when, duty) * energy for when, energy in libraries[master]) * rises * 1e-9
            if product > reported * 1.001:
                raise CheckError(f"{name}: the product of duties gives {product:.4f} mW, more than sign-off's "
                                 f"internal {reported:.4f} mW, so the activity or Liberty is not the run's")
            added = together - product
            added_total += added
            added_by_master[master] = max(added_by_master.get(master, 0.0), added)
            print(f"{name} {master} {reported:.4f} {duty['A_MEN']:.4f} {duty['A_REN']:.4f} {duty['A_WEN']:.4f} "
                  f"{rises / 1e6:.2f} {product:.4f} {together:.4f} {added:.4f}")
        print(f"total added {added_total:.3f} mW over {len(instances)} macros")
        for master in sorted(added_by_master):
            print(f"largest added {master} {added_by_master[master]:.4f} mW")
        if args.config:
            with open(args.config, "w") as handle:
                handle.write("# Generated by scripts/macro_power.py: the sign-off configuration with each macro's clock\n"
                             "# energy from its enables' joint states added (the largest difference of its master)\n")
                handle.write(f'include = "{args.include}"\nname = "ellesmere_rect"\n\n[power]\n')
                for master in sorted(added_by_master):
                    handle.write(f"macro_mw.{master} = {added_by_master[master]:.4f}\n")
    except CheckError as error:
        print(f"macro_power: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
