#!/usr/bin/env python3
# Power and cell area by group, unit and kind
import argparse
import collections
import glob
import json
import os
import re
import sys

TOLERANCE = 0.001

# Units by the hierarchical path of an instance, first match wins
UNITS = [
    ("MBIST collars", r"u_(back|front)_end\..*\.u_sram\.u_collar"),
    ("Line cache, lane 0", r"u_back_end\.g_lane\[0\]\.u_line_cache"),
    ("Line cache, lane 1", r"u_back_end\.g_lane\[1\]\.u_line_cache"),
    ("Lane 0 logic", r"u_back_end\.g_lane\[0\]\.u_lane"),
    ("Lane 1 logic", r"u_back_end\.g_lane\[1\]\.u_lane"),
    ("Row tags", r"u_back_end\.u_row_tags"),
    ("Row loader", r"u_back_end\.u_row_loader"),
    ("Edge walker", r"u_back_end\.u_edge_walker"),
    ("Read master", r"u_back_end\.u_read_master"),
    ("Output packer", r"u_back_end\.u_output_packer"),
    ("Back end, other", r"u_back_end"),
    ("Height stage", r"u_front_end\.u_height_stage"),
    ("Previous row", r"u_front_end\.u_prev_row"),
    ("Projection", r"u_front_end\.u_projection"),
    ("Triangle setup", r"u_front_end\.u_triangle_setup"),
    ("Front end, other", r"u_front_end"),
    ("Tile control", r"u_tile_control"),
    ("Register file", r"u_registers"),
    ("MBIST controller", r"u_mbist"),
    ("TAP", r"u_tap"),
    ("Reset synchronizers", r"u_(axil|core)_reset"),
]
SPARE_UNIT = "Spare cells"
SPARE_PATTERN = re.compile(r"spare_\d+_\w+$")
UNIT_PATTERNS = [(label, re.compile(pattern + r"(\.|$)")) for label, pattern in UNITS]
OTHER_HIERARCHY = "Other hierarchy"
TOP_LEVEL = "Top level (ports only)"
SHARED_CLOCK = "Clock tree shared by units"
SHARED_OTHER = "Buffers shared by units"

# Cells that the flow inserts, by the names that its stages give them
FLOW_NAMES = [
    ("skew", r"skew_buf_\d+"),
    ("clock tree", r"(clkbuf_|clock_split_|clock_lift_|clock_pad_|macro_clock_|gate_clock_|delaybuf_).*"),
    ("hold", r"hold\d+"),
    ("repair", r"(fanout|load_slew|max_cap|max_length|wire|rebuffer|split|buffer|clone)\d+"),
    ("channel feed", r"channel_feed_\d+"),
    ("port", r"(input|output)\d+"),
]
FLOW_PATTERNS = [(kind, re.compile(pattern + "$")) for kind, pattern in FLOW_NAMES]

KINDS = [
    ("logic", "Logic"),
    ("scan flop", "Scan flops"),
    ("flop", "Flops without scan"),
    ("clock gate", "Clock gates"),
    ("clock tree", "Clock-tree buffers and inverters"),
    ("skew", "Useful-skew buffers"),
    ("hold", "Hold buffers"),
    ("repair", "Repair buffers"),
    ("channel feed", "Channel feed buffers"),
    ("port", "Port buffers"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("spare", "Spare cells"),
]
CLOCK_KINDS = {"clock gate", "clock tree", "skew"}


def fail(message):
    print(f"power_tables: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"power_tables: {message}", file=sys.stderr)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    with open(path) as handle:
        return handle.read()


def plain(name):
    return name.strip().replace("\\", "")


def close(value, expected):
    if expected == 0:
        return abs(value) < 1e-9
    return abs(value - expected) <= TOLERANCE * abs(expected)


# Read the power table of the sign-off run
def read_power(path):
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no end, so the file was cut off: {text[-80:]!r}")
    lines = text.split("\n")[:-1]
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the first line is not the header {' '.join(columns)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed line: {line[:120]}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-12):
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            fail(f"{path} line {number}: {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], *watts)
    say(f"{len(instances):,} instances in {path}")
    return instances


# Read areas, pin directions and register kinds from Liberty
def read_liberty(path):
    text = read_text(path)
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    if not starts:
        fail(f"{path}: no cell in the Liberty file")
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
        if not area:
            fail(f"{path}: cell {match[1]} has no area")
        pins = {}
        pin_starts = list(re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
        for pin_index, pin in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():pin_end])
            pins[pin[1]] = direction[1] if direction else "input"
        cells[match[1]] = {
            "area": float(area[1]),
            "pins": pins,
            "register": bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M)),
            "gate": "clock_gating_integrated_cell" in body,
            "filler": bool(re.search(r"is_filler_cell\s*:\s*true", body)),
        }
    say(f"{len(cells)} cells in {path}")
    return cells


# Read sizes, classes and pin directions from LEF files or folders of them
def read_lef(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lef")))
        elif os.path.isfile(path):
            files.append(path)
        else:
            fail(f"no such file or folder: {path}")
    masters = {}
    for path in files:
        master = None
        pin = None
        for line in read_text(path).split("\n"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = {"class": "", "size": None, "pins": {}}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = {"direction": "input", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters and masters[words[1]] is master:
                    master = None
    say(f"{len(masters)} masters in {len(files)} LEF files")
    return masters


# Read a flat gate netlist: instances, their pins and nets, ports and aliases
def read_netlist(path):
    text = read_text(path)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path}: a flat netlist has exactly one module")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = set()
    aliases = {}
    instance_pattern = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in body.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == "endmodule":
            continue
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"\s*\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[\w$]+)\s*$", statement)
            if not declaration:
                fail(f"{path}: unparsed declaration: {statement.strip()[:120]}")
            name = plain(declaration[4])
            if declaration[1]:
                high, low = int(declaration[2]), int(declaration[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            assignment = re.match(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", statement)
            if not assignment:
                fail(f"{path}: unparsed assign: {statement.strip()[:120]}")
            aliases[plain(assignment[1])] = plain(assignment[2])
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement.strip()[:120]}")
        connections = []
        for pin, net in pin_pattern.findall(match[3]):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                connections.append((pin, plain(net)))
        name = plain(match[2])
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (match[1], connections)
    say(f"{len(instances):,} instances and {len(ports)} port bits in {path}")
    return instances, ports, aliases


def unit_of_path(name):
    if SPARE_PATTERN.match(name):
        return SPARE_UNIT
    if "." not in name:
        return None
    path = name.rsplit(".", 1)[0]
    for label, pattern in UNIT_PATTERNS:
        if pattern.match(path):
            return label
    if path.startswith("u_"):
        return OTHER_HIERARCHY
    return None


def macro_kind(cell):
    match = re.search(r"_(\d+x\d+)_", cell)
    return match[1] if match else cell


def fmt_mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def fmt_pct(part, whole):
    if not whole:
        return "n/a"
    share = 100 * part / whole
    return f"{abs(share):.1f}" if abs(share) < 0.05 else f"{share:.1f}"


def fmt_area(um2):
    return f"{um2:,.1f}"


# Print a simple reStructuredText table under a table directive
def table(title, header, rows, total=None, text_columns=(0,)):
    width = [len(text) for text in header]
    body = rows + ([total] if total else [])
    for row in body:
        width = [max(size, len(str(cell))) for size, cell in zip(width, row)]

    def line(cells):
        text = "  ".join(str(cell).ljust(size) if index in text_columns else str(cell).rjust(size)
                         for index, (cell, size) in enumerate(zip(cells, width)))
        return "   " + text.rstrip()

    rule = "   " + "  ".join("=" * size for size in width)
    print(f".. table:: {title}")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    if total:
        print("   " + "  ".join("-" * size for size in width))
        print(line(total))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power and cell area by group, unit and kind, as reStructuredText")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off run")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("netlist", help="final gate netlist (6_final.v)")
    parser.add_argument("liberty", help="standard-cell Liberty of the power corner")
    parser.add_argument("run", help="run name for the tables' heading")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder (cells and macros)")
    parser.add_argument("--groups", help="sign-off's group list (default: clocks.log beside instances.tsv)")
    parser.add_argument("--synth", help="synthesis netlist, to count cells resized since")
    parser.add_argument("--logs", help="flow log folder, to count what each stage inserted")
    parser.add_argument("--dump", help="write each instance's kind, unit, group, area and power to this file")
    arguments = parser.parse_args()
    for path in (arguments.synth, arguments.groups):
        if path and not os.path.isfile(path):
            fail(f"no such file: {path}")
    if arguments.logs and not os.path.isdir(arguments.logs):
        fail(f"no such folder: {arguments.logs}")

    # Read the inputs
    power = read_power(arguments.instances)
    report = json.loads(read_text(arguments.report))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{arguments.report}: no figures")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2",
              "macro_area_um2", "placed_cells"]
    for key in needed:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{arguments.report}: no figure {key}")
    liberty = read_liberty(arguments.liberty)
    lef = read_lef(arguments.lef)
    netlist, ports, aliases = read_netlist(arguments.netlist)

    # Check that the netlist is the one that the power run read
    missing = sorted(set(power) - set(netlist))
    extra = sorted(set(netlist) - set(power))
    if missing or extra:
        sides = [f"{len(names):,} only in {where} ({', '.join(names[:3])})"
                 for names, where in ((missing, "the power table"), (extra, "the netlist")) if names]
        fail(f"the netlist and the power table name different instances: {'; '.join(sides)}")
    for name, (cell, *_) in power.items():
        if netlist[name][0] != cell:
            fail(f"{name} is {cell} in the power table and {netlist[name][0]} in the netlist")

    # Describe each master: area, class, pin directions
    masters = {}
    area_notes = []
    for cell in sorted({cell for cell, *_ in power.values()}):
        entry = lef.get(cell)
        library = liberty.get(cell)
        if entry and entry["size"]:
            area = entry["size"][0] * entry["size"][1]
            if library and abs(library["area"] - area) > 1e-3:
                area_notes.append((cell, library["area"], area))
        elif library:
            area = library["area"]
        else:
            fail(f"no Liberty cell and no LEF size for {cell}")
        if library:
            directions = library["pins"]
        else:
            directions = {pin: data["direction"] for pin, data in entry["pins"].items()}
        lef_class = entry["class"] if entry else ""
        macro = lef_class.startswith("BLOCK") or (library is None)
        if entry:
            signals = any(data["use"] not in ("POWER", "GROUND") for data in entry["pins"].values())
        else:
            signals = bool(library["pins"])
        masters[cell] = {
            "area": area, "macro": macro, "directions": directions,
            "register": bool(library and library["register"] and not library["gate"]),
            "gate": bool(library and library["gate"]),
            "scan": bool(library and library["register"] and "SCE" in library["pins"]),
            "filler": bool(library and library["filler"]) or lef_class.startswith("CORE SPACER"),
            "antenna": lef_class.startswith("CORE ANTENNACELL") or "antenna" in cell,
            "tie": bool(re.search(r"_tie(hi|lo)\b", cell)),
            "counted": signals and not macro,
        }
    for cell, library_area, lef_area in area_notes:
        say(f"{cell}: Liberty area {library_area:g}, LEF {lef_area:g} um2; the LEF size is used")

    # Index the nets: driver and loads of each
    def canonical(net):
        seen = 0
        while net in aliases and seen < 8:
            net = aliases[net]
            seen += 1
        return net

    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (cell, connections) in netlist.items():
        directions = masters[cell]["directions"]
        for pin, net in connections:
            net = canonical(net)
            direction = directions.get(pin, directions.get(pin.split("[")[0], "input"))
            if direction == "output":
                drivers[net] = name
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)

    # Trace the clocks from their ports, through every cell but registers and macros
    # Sign-off counts a cell in the clock group when one of its outputs carries a clock. The clock names
    # come from the report's period figures, and each clock must enter at the port of its own name.
    clock_ports = sorted(key[len("period_"):-len("_ns")] for key in figures
                         if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns")
    if not clock_ports:
        fail(f"{arguments.report}: no period_CLOCK_ns figure names a clock")
    for port in clock_ports:
        if port not in ports:
            fail(f"clock {port} of {arguments.report} is not a port of the netlist")
    clocked = set()
    pending = list(clock_ports)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, _ in loads.get(net, []):
            master = masters[netlist[name][0]]
            if master["macro"] or master["register"] or not outputs[name]:
                continue
            clocked.add(name)
            pending.extend(outputs[name])
    say(f"clocks {', '.join(clock_ports)} reach {len(clocked):,} cells that pass them on")

    # Sort every instance into its power group and kind
    group = {}
    kind = {}
    for name, (cell, *_) in power.items():
        master = masters[cell]
        if master["macro"]:
            group[name] = "macro"
        elif name in clocked:
            group[name] = "clock"
        elif master["register"]:
            group[name] = "sequential"
        else:
            group[name] = "combinational"
        named = next((label for label, pattern in FLOW_PATTERNS if pattern.match(name)), None)
        if master["macro"]:
            kind[name] = "macro"
        elif SPARE_PATTERN.match(name):
            kind[name] = "spare"
        elif master["filler"] or not master["counted"]:
            kind[name] = "fill"
        elif master["antenna"]:
            kind[name] = "antenna"
        elif master["tie"]:
            kind[name] = "tie"
        elif master["gate"]:
            kind[name] = "clock gate"
        elif master["register"]:
            kind[name] = "scan flop" if master["scan"] else "flop"
        elif named:
            kind[name] = named
        elif name in clocked:
            kind[name] = "clock tree"
        else:
            kind[name] = "logic"

    # Compare the groups with sign-off's own list, where it is there
    groups_path = arguments.groups or os.path.join(os.path.dirname(arguments.instances), "clocks.log")
    if os.path.isfile(groups_path):
        listed = {}
        for line in read_text(groups_path).split("\n"):
            match = re.match(r"GROUP (\w+) (\S+)$", line)
            if match:
                listed[match[2]] = match[1]
        differ = [name for name in power if group[name] != "macro"
                  and listed.get(name, "combinational") != group[name]]
        say(f"groups agree with {groups_path} on {len(power) - len(differ):,} of {len(power):,} instances")
        if differ:
            say(f"they differ on {len(differ)}: {', '.join(differ[:5])}")
    else:
        say(f"{groups_path} is not there, so the groups were not compared instance by instance")

    # Give each instance a unit, by its path or else by what it drives
    unit = {}
    for name in power:
        unit[name] = unit_of_path(name)
    memo = {}

    def driven_units(name, depth=0):
        if name in memo:
            return memo[name]
        if unit[name]:
            return {unit[name]}
        if depth > 200:
            return set()
        memo[name] = set()
        found = set()
        for net in outputs[name]:
            for load, _ in loads.get(net, []):
                found |= driven_units(load, depth + 1)
        memo[name] = found
        return found

    def driver_unit(name, depth=0):
        for net in inputs[name]:
            source = drivers.get(net)
            if source is None or depth > 200:
                continue
            if unit[source]:
                return unit[source]
            found = driver_unit(source, depth + 1)
            if found:
                return found
        return None

    # Settle every driven set before any cell gets a shared row
    unplaced = [name for name in power if not unit[name] and kind[name] != "fill"]
    driven = {name: driven_units(name) for name in unplaced}
    attributed = collections.Counter()
    for name in unplaced:
        found = driven[name]
        if len(found) == 1:
            unit[name] = next(iter(found))
            attributed["one unit"] += 1
        elif found:
            unit[name] = SHARED_CLOCK if kind[name] in CLOCK_KINDS else SHARED_OTHER
            attributed["several units"] += 1

    # Give cells that drive only ports, or nothing, their driver's unit
    for name in unplaced:
        if not driven[name]:
            unit[name] = driver_unit(name) or TOP_LEVEL
            attributed["by driver"] += 1
    say(f"cells without a unit path: {attributed['one unit']:,} drive one unit, {attributed['several units']:,} "
        f"several, {attributed['by driver']:,} only ports (given their driver's unit)")
    strays = sorted({name.rsplit(".", 1)[0] for name in power if unit[name] == OTHER_HIERARCHY})
    if strays:
        say(f"paths in no unit of the table: {', '.join(strays[:8])}")

    # Sum power by group and check it against sign-off
    total = sum(entry[4] for entry in power.values())
    by_group = collections.Counter()
    parts = collections.Counter()
    by_macro = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, watts) in power.items():
        by_group[group[name]] += watts
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        if group[name] == "macro":
            by_macro[macro_kind(cell)][0] += 1
            by_macro[macro_kind(cell)][1] += watts
    checks = [
        ("power_mw", total * 1e3),
        ("internal_power_mw", parts["internal"] * 1e3),
        ("switching_power_mw", parts["switching"] * 1e3),
        ("leakage_power_mw", parts["leakage"] * 1e3),
        ("clock_power_mw", by_group["clock"] * 1e3),
        ("sequential_power_mw", by_group["sequential"] * 1e3),
        ("combinational_power_mw", by_group["combinational"] * 1e3),
        ("macro_power_mw", by_group["macro"] * 1e3),
    ]

    # Sum area by kind and check it against sign-off
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, *watts) in power.items():
        entry = by_kind[kind[name]]
        entry[0] += 1
        entry[1] += masters[cell]["area"]
        entry[2] += watts[3]
    counted = [name for name in power if kind[name] not in ("fill", "macro")]
    cell_area = sum(masters[power[name][0]]["area"] for name in counted)
    checks += [
        ("cell_area_um2", cell_area),
        ("macro_area_um2", by_kind["macro"][1]),
        ("placed_cells", len(counted)),
    ]
    wrong = []
    for key, value in checks:
        expected = figures[key]
        good = value == expected if key == "placed_cells" else close(value, expected)
        say(f"{key}: {value:,.4f} here, {expected:,.4f} in sign-off's report, {'agrees' if good else 'DIFFERS'}")
        if not good:
            wrong.append(key)
    if wrong:
        fail(f"the sums do not reproduce sign-off's {', '.join(wrong)} within {100 * TOLERANCE:g}%")

    # Write the instances with what they were given
    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            handle.write("instance\tcell\tkind\tunit\tgroup\tarea_um2\ttotal_w\n")
            for name, (cell, *watts) in power.items():
                if kind[name] != "fill":
                    handle.write(f"{name}\t{cell}\t{kind[name]}\t{unit[name]}\t{group[name]}\t"
                                 f"{masters[cell]['area']:.4f}\t{watts[3]:.6g}\n")
        say(f"instances written to {arguments.dump}")

    # Print the power by group
    print(f".. Tables of run {arguments.run}, generated by scripts/power_tables.py")
    print()
    rows = []
    clock_kinds = collections.Counter()
    for name in power:
        if group[name] == "clock":
            clock_kinds[kind[name]] += power[name][4]
    rows.append(["Clock network", fmt_mw(by_group["clock"]), fmt_pct(by_group["clock"], total),
                 f"{figures['clock_power_mw']:.3f}"])
    for key, label in KINDS:
        if clock_kinds[key]:
            rows.append([f"Clock network: {label[0].lower()}{label[1:]}", fmt_mw(clock_kinds[key]),
                         fmt_pct(clock_kinds[key], total), ""])
    rows.append(["Sequential (flops)", fmt_mw(by_group["sequential"]), fmt_pct(by_group["sequential"], total),
                 f"{figures['sequential_power_mw']:.3f}"])
    rows.append(["Combinational", fmt_mw(by_group["combinational"]), fmt_pct(by_group["combinational"], total),
                 f"{figures['combinational_power_mw']:.3f}"])
    rows.append(["Macros", fmt_mw(by_group["macro"]), fmt_pct(by_group["macro"], total),
                 f"{figures['macro_power_mw']:.3f}"])
    for size, (count, watts) in sorted(by_macro.items(), key=lambda item: -item[1][1]):
        rows.append([f"Macros: {count} x {size}", fmt_mw(watts), fmt_pct(watts, total), ""])
    table("Power by group (mW)", ["Group", "Power", "Share (%)", "Sign-off"], rows,
          ["Total", fmt_mw(total), "100.0", f"{figures['power_mw']:.3f}"])

    # Print the power by unit
    labels = [label for label, _ in UNITS] + [SPARE_UNIT, OTHER_HIERARCHY, SHARED_CLOCK, SHARED_OTHER, TOP_LEVEL]
    by_unit = collections.defaultdict(collections.Counter)
    macros_of = collections.defaultdict(collections.Counter)
    for name, (cell, *watts) in power.items():
        if kind[name] == "fill":
            continue
        by_unit[unit[name]][group[name]] += watts[3]
        by_unit[unit[name]]["all"] += watts[3]
        if group[name] == "macro":
            macros_of[unit[name]][macro_kind(cell)] += 1
    rows = []
    for label in labels:
        if label not in by_unit:
            continue
        sums = by_unit[label]
        rows.append([label, fmt_mw(sums["clock"]), fmt_mw(sums["sequential"]), fmt_mw(sums["combinational"]),
                     fmt_mw(sums["macro"]) if sums["macro"] else "", fmt_mw(sums["all"]),
                     fmt_pct(sums["all"], total)])
    table("Power by unit (mW)", ["Unit", "Clock", "Sequential", "Combinational", "Macros", "Total", "Share (%)"],
          rows, ["Total", fmt_mw(by_group["clock"]), fmt_mw(by_group["sequential"]),
                 fmt_mw(by_group["combinational"]), fmt_mw(by_group["macro"]), fmt_mw(total), "100.0"])

    # Print the cell area by kind
    rows = []
    for key, label in KINDS:
        count, area, watts = by_kind[key] if key in by_kind else (0, 0.0, 0.0)
        rows.append([label, f"{count:,}", fmt_area(area), fmt_pct(area, cell_area), fmt_mw(watts)])
    kind_power = sum(by_kind[key][2] for key, _ in KINDS)
    rows_total = ["Total (sign-off's cell area)", f"{len(counted):,}", fmt_area(cell_area), "100.0",
                  fmt_mw(kind_power)]
    table("Cell area by kind", ["Kind", "Cells", "Area (um2)", "Share (%)", "Power (mW)"], rows, rows_total)
    outside = []
    for key, label in (("macro", "Macros"), ("fill", "Fill")):
        count, area, watts = by_kind[key]
        outside.append([label, f"{count:,}", fmt_area(area), fmt_mw(watts)])
    table("Placed outside the cell area", ["Kind", "Instances", "Area (um2)", "Power (mW)"], outside)

    # Print the cell area by unit
    area_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, *_) in power.items():
        if kind[name] == "fill":
            continue
        entry = area_unit[unit[name]]
        if kind[name] == "macro":
            entry[3] += masters[cell]["area"]
            continue
        entry[0] += 1
        entry[1] += kind[name] in ("scan flop", "flop")
        entry[2] += masters[cell]["area"]
    rows = []
    for label in labels:
        if label not in area_unit:
            continue
        cells, flops, area, macro_area = area_unit[label]
        macros = ", ".join(f"{count} x {size}" for size, count in sorted(macros_of[label].items()))
        rows.append([label, f"{cells:,}", f"{flops:,}", fmt_area(area), fmt_pct(area, cell_area), macros])
    table("Cell area by unit", ["Unit", "Cells", "Flops", "Area (um2)", "Share (%)", "Macros"], rows,
          ["Total", f"{len(counted):,}", f"{by_kind['scan flop'][0] + by_kind['flop'][0]:,}", fmt_area(cell_area),
           "100.0", f"{by_kind['macro'][0]} macros"], text_columns=(0, 5))

    # Count the inserted cells by the names and masters that the stages give them
    names = collections.Counter()
    masters_of = collections.defaultdict(collections.Counter)
    for name, (cell, *_) in power.items():
        if kind[name] in ("fill", "macro", "logic", "scan flop", "flop", "clock gate"):
            continue
        family = re.sub(r"\d+$", "", name) if kind[name] in ("repair", "hold", "port") else kind[name]
        names[(kind[name], family)] += 1
        masters_of[(kind[name], family)][cell] += 1

    # Follow each useful-skew chain to the register that it clocks
    skewed = set()
    for name in power:
        if kind[name] != "skew":
            continue
        net = outputs[name][0] if outputs[name] else None
        for _ in range(16):
            if net is None:
                break
            sinks = loads.get(net, [])
            ahead = [load for load, _ in sinks if kind.get(load) == "skew"]
            for load, pin in sinks:
                if masters[netlist[load][0]]["register"]:
                    skewed.add(load)
            net = outputs[ahead[0]][0] if ahead and outputs[ahead[0]] else None
    rows = []
    for (key, family), count in sorted(names.items(), key=lambda item: (KINDS.index(next(
            entry for entry in KINDS if entry[0] == item[0][0])), item[0][1])):
        cells = ", ".join(f"{number:,} {cell.replace('sg13g2_', '')}"
                          for cell, number in masters_of[(key, family)].most_common())
        label = dict(KINDS)[key] if family == key else f"{dict(KINDS)[key]}: {family}"
        rows.append([label, f"{count:,}", cells])
    table("Inserted cells in the final netlist", ["Cells", "Count", "Masters (sg13g2)"], rows, text_columns=(0, 2))
    say(f"useful-skew buffers: {by_kind['skew'][0]} ahead of {len(skewed)} registers")
    print(f"The {by_kind['skew'][0]} useful-skew buffers clock {len(skewed)} registers.")
    print()

    # Count the cells resized since synthesis
    if arguments.synth:
        synthesized = {}
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\(", read_text(arguments.synth), re.M):
            synthesized[plain(match[2])] = match[1]
        resized = swapped = 0
        for name, cell in synthesized.items():
            if name not in power or power[name][0] == cell:
                continue
            if re.sub(r"_\d+$", "", power[name][0]) == re.sub(r"_\d+$", "", cell):
                resized += 1
            else:
                swapped += 1
        kept = sum(1 for name in synthesized if name in power)
        say(f"{len(synthesized):,} cells at synthesis, {kept:,} kept, {resized:,} resized, {swapped:,} other master")
        print(f"Of the {len(synthesized):,} synthesized cells, {kept:,} are in the final netlist under their own "
              f"names, {resized:,} of them in another drive strength and {swapped:,} on another master "
              f"(scan flops for plain ones).")
        print()

    # Count what each stage inserted, from its log
    if arguments.logs:
        figures_of = [
            ("Ties", r"RSZ-0042\] Inserted (\d+) tie|^resize: \d+ pins on sg13g2_tie\w+ now share (\d+) tie cells"),
            ("Port buffers", r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers"),
            ("Channel feeds", r"^resize: (\d+) channel feed buffers"),
            ("Buffers", r"RSZ-00(?:38|40)\] Inserted (\d+) buffers"),
            ("Removed", r"RSZ-0059\] Removed (\d+) buffers"),
            ("Resized", r"RSZ-00(?:39|51)\] Resized (\d+) instances"),
            ("Hold buffers", r"RSZ-0032\] Inserted (\d+) hold buffers"),
            ("Diodes", r"GRT-0015\] Inserted (\d+) diodes"),
            ("Skewed registers", r"^skew: (\d+) registers skewed"),
        ]
        order = ["floorplan", "scan_stitch", "resize", "detail_place", "cts", "global_route", "detail_route",
                 "eco", "eco_reopen", "eco2", "eco2_reopen", "skew", "skew_reopen", "skew2", "skew2_reopen", "eco3", "eco3_reopen", "trunks",
                 "final"]
        logs = sorted(glob.glob(os.path.join(arguments.logs, "*.log")),
                      key=lambda path: (order.index(os.path.basename(path)[:-4])
                                        if os.path.basename(path)[:-4] in order else len(order), path))
        if not logs:
            fail(f"no log in {arguments.logs}")
        sums = collections.Counter()
        rows = []
        for path in logs:
            text = read_text(path)
            counts = [sum(int("".join(value) if isinstance(value, tuple) else value)
                          for value in re.findall(pattern, text, re.M)) for _, pattern in figures_of]
            if any(counts):
                rows.append([os.path.basename(path)[:-4]] + [f"{count:,}" if count else "" for count in counts])
                for (label, _), count in zip(figures_of, counts):
                    sums[label] += count
        netlist_row = ["Final netlist", f"{by_kind['tie'][0]:,}", f"{by_kind['port'][0]:,}",
                       f"{by_kind['channel feed'][0]:,}", f"{by_kind['repair'][0]:,} left", "", "",
                       f"{by_kind['hold'][0]:,}", f"{by_kind['antenna'][0]:,}", f"{len(skewed)}"]
        table("What the stages inserted, by their logs", ["Stage"] + [label for label, _ in figures_of],
              rows + [["All stages"] + [f"{sums[label]:,}" for label, _ in figures_of]], netlist_row)
        say(f"read {len(logs)} stage logs in {arguments.logs}")
        if sums["Buffers"] - sums["Removed"] != by_kind["repair"][0]:
            say(f"repair buffers: {sums['Buffers'] - sums['Removed']:,} inserted less removed by the logs, "
                f"{by_kind['repair'][0]:,} in the netlist")
        if sums["Hold buffers"] != by_kind["hold"][0]:
            say(f"hold buffers: {sums['Hold buffers']:,} by the logs, {by_kind['hold'][0]:,} in the netlist")

    say("done")


if __name__ == "__main__":
    main()
