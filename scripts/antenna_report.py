"""Summary of the GDS antenna check's report (scripts/antenna_gds.sh)

Usage: python3 scripts/antenna_report.py REPORT.lyrdb SUMMARY.txt

Writes one line for each gate that the deck marked: the lowest rule that it breaks, the
cumulative ratio there and the highest ratio of any rule it breaks, with the cell that the deck reports
the gate in and the gate's location in microns in that cell. Exit 0 only when the report was read and holds no item; an unreadable report, an item
without a location or a rule that this script does not know fails.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each rule of the deck compares, in the order of the layers
RATIO_OF = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
# Rules without a per-gate ratio in the report; the deck's diode flag is always 0 in this copy,
# so Ant.e and Ant.f cannot fire, and are listed here only so that an item of theirs is reported
OTHER_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {
    f"Ant.{rule}_{layer}" for rule in "ef" for layer in
    ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
     "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")}
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    report, summary = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna-gds: FAIL report {report} not read: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"antenna-gds: FAIL report {report} has no items section")
        return 1
    gates = {}
    problems = []
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        location = None
        ratios = {}
        for text in values:
            polygon = POLYGON.match(text)
            if polygon:
                points = [tuple(float(c) for c in point.split(",")) for point in polygon.group(1).split(";")]
                location = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                continue
            value = VALUE.match(text)
            if value:
                ratios[value.group(1)] = float(value.group(2))
        if location is None:
            problems.append(f"item of {rule} without a polygon")
            continue
        if rule in RATIO_OF:
            if RATIO_OF[rule] not in ratios:
                problems.append(f"item of {rule} at {location} without its ratio {RATIO_OF[rule]}")
                continue
            ratio = ratios[RATIO_OF[rule]]
        elif rule in OTHER_RULES:
            ratio = None
        else:
            problems.append(f"item of an unknown rule {rule}")
            continue
        gates.setdefault((cell, location), []).append((rule, ratio))

    order = list(RATIO_OF) + sorted(OTHER_RULES)
    lines = []
    for (cell, location), broken in sorted(gates.items()):
        broken.sort(key=lambda entry: order.index(entry[0]))
        rule, ratio = broken[0]
        highest = max((r for _, r in broken if r is not None), default=None)
        limit = LIMITS.get(rule.split("_")[0])
        text = f"FAIL gate in {cell} at ({location[0]:.3f}, {location[1]:.3f}): {rule}"
        if ratio is not None:
            text += f" ratio {ratio:.1f} against {limit:.0f}, highest {highest:.1f}"
        text += f" ({len(broken)} rules)"
        lines.append(text)
    lines += [f"FAIL {problem}" for problem in problems]
    verdict = "PASS" if not lines else "FAIL"
    lines.append(f"antenna-gds: {verdict}, {len(gates)} gates over a rule, {len(problems)} unread items")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
