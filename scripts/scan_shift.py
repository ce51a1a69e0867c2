#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate

progress = gate.Progress("scan_shift")
problems = []
MAX_LENGTH = 600


def problem(message):
    problems.append(message)
    progress(f"FAIL {message}")


def is_scan_flop(netlist, cell):
    pins = netlist.cells[cell]["pins"]
    return "SCD" in pins and "SCE" in pins and "CLK" in pins


def output_pin(netlist, instance):
    outputs = [pin for pin, (direction, _) in netlist.cells[instance.cell]["pins"].items() if direction == "output"]
    return netlist.pin_net(instance, outputs[0]) if len(outputs) == 1 else None


# Scan endpoints reached from flop outputs or a port through buffers and inverters
def scan_endpoints(netlist, starts):
    endpoints = []
    stack = list(starts)
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for load in netlist.loads.get(net, ()):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    endpoints.append(("port", load[1], parity))
                continue
            index, pin = load
            instance = netlist.instances[index]
            if pin == "SCD" and is_scan_flop(netlist, instance.cell):
                endpoints.append(("flop", index, parity))
            elif pin == "A" and gate.BUFFER_RE.match(instance.cell):
                stack.append((output_pin(netlist, instance), parity))
            elif pin == "A" and gate.INVERTER_RE.match(instance.cell):
                stack.append((output_pin(netlist, instance), parity ^ 1))
    return endpoints


def trace_chain(netlist, chain, owner):
    starts = [(netlist.find(f"scan_in[{chain}]"), 0)]
    parity = 0
    flops = []
    while True:
        endpoints = scan_endpoints(netlist, starts)
        if len(endpoints) != 1:
            where = f"after {netlist.instances[flops[-1]].name}" if flops else "at scan_in"
            found = ", ".join(describe(netlist, endpoint) for endpoint in endpoints[:4]) or "no scan input"
            problem(f"chain {chain} cannot be traced {where} (flop {len(flops)}): reaches {found}")
            return flops, parity, False
        kind, target, parity = endpoints[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                problem(f"chain {chain} ends at {target}")
                return flops, parity, False
            return flops, parity, True
        if target in owner:
            problem(f"chain {chain} reaches {netlist.instances[target].name}, already in chain {owner[target]}")
            return flops, parity, False
        owner[target] = chain
        flops.append(target)
        instance = netlist.instances[target]
        starts = [(netlist.pin_net(instance, "Q"), parity), (netlist.pin_net(instance, "Q_N"), parity ^ 1)]


def describe(netlist, endpoint):
    kind, target, parity = endpoint
    name = target if kind == "port" else netlist.instances[target].name
    return name + (" inverted" if parity else "")


# Clock source of a net through buffers, inverters and clock gates
def clock_root(netlist, net, memo):
    if net in memo:
        return memo[net]
    driver = netlist.driver(net)
    if driver is None:
        result = ("undriven", 0)
    elif driver[0] in ("port", "constant"):
        result = (driver[1], 0)
    else:
        instance = netlist.instances[driver[0]]
        if gate.BUFFER_RE.match(instance.cell):
            result = clock_root(netlist, netlist.pin_net(instance, "A"), memo)
        elif gate.INVERTER_RE.match(instance.cell):
            root, inverted = clock_root(netlist, netlist.pin_net(instance, "A"), memo)
            result = (root, inverted ^ 1)
        elif gate.CLOCK_GATE_RE.match(instance.cell):
            result = clock_root(netlist, netlist.pin_net(instance, "CLK"), memo)
        else:
            result = (f"{instance.cell} {instance.name}", 0)
    memo[net] = result
    return result


def tied_clock(netlist, instance):
    driver = netlist.driver(netlist.pin_net(instance, "CLK"))
    if driver is None:
        return False
    return driver[0] == "constant" or (driver[0] != "port" and netlist.instances[driver[0]].cell in gate.TIE_CELLS)


# Source of a scan enable net through buffers
def enable_root(netlist, net, memo):
    if net in memo:
        return memo[net]
    driver = netlist.driver(net)
    if driver is None:
        result = "undriven"
    elif driver[0] in ("port", "constant"):
        result = driver[1]
    else:
        instance = netlist.instances[driver[0]]
        if gate.BUFFER_RE.match(instance.cell):
            result = enable_root(netlist, netlist.pin_net(instance, "A"), memo)
        else:
            result = f"{instance.cell} {instance.name}"
    memo[net] = result
    return result


def read_report(path, chains):
    if not os.path.isfile(path):
        raise gate.CheckError(f"missing scan report {path}")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)\s*$", line)
            if match is None:
                raise gate.CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            first, last = (re.sub(r"\\(.)", r"\1", name) for name in match.group(4, 5))
            entries[int(match.group(1))] = (match.group(2), int(match.group(3)), first, last)
    if sorted(entries) != list(range(chains)):
        problem(f"scan report lists chains {sorted(entries)}, the netlist has {chains}")
    return entries


def check_chains(netlist, report):
    chains = netlist.port_width("scan_in")
    if netlist.port_width("scan_out") != chains:
        raise gate.CheckError("scan_in and scan_out differ in width")
    owner = {}
    traced = {}
    clock_memo = {}
    enable_memo = {}

    # Trace every chain from scan_in to scan_out
    for chain in range(chains):
        flops, parity, complete = trace_chain(netlist, chain, owner)
        domains = {}
        for index in flops:
            instance = netlist.instances[index]
            root, inverted = clock_root(netlist, netlist.pin_net(instance, "CLK"), clock_memo)
            key = root + (" inverted" if inverted else "")
            domains[key] = domains.get(key, 0) + 1
            enable = enable_root(netlist, netlist.pin_net(instance, "SCE"), enable_memo)
            if enable != "scan_en":
                problem(f"chain {chain}: SCE of {instance.name} comes from {enable}")
        domain = " ".join(sorted(domains)) or "none"
        progress(f"chain {chain}: {len(flops)} flops, clock {domain}"
                 + (", inverted at scan_out" if parity else "") + ("" if complete else ", incomplete"))
        if len(domains) > 1:
            problem(f"chain {chain} mixes clocks {domain}")
        if len(flops) > MAX_LENGTH:
            problem(f"chain {chain} has {len(flops)} flops, more than {MAX_LENGTH}")
        traced[chain] = {"flops": flops, "parity": parity, "complete": complete, "domain": domain}

    # Compare with the flow's own account
    for chain in range(chains):
        if chain not in report:
            continue
        domain, length, first, last = report[chain]
        entry = traced[chain]
        if not entry["complete"]:
            continue
        names = [netlist.instances[index].name for index in entry["flops"]]
        if len(names) != length or entry["domain"] != domain:
            problem(f"chain {chain}: traced {len(names)} flops on {entry['domain']}, "
                    f"the report {length} on {domain}")
        elif (names[0], names[-1]) != (first, last):
            problem(f"chain {chain}: traced ends {names[0]} .. {names[-1]} differ from the report")

    # Check that every scan flop is on a chain and every clock gate opens in shift
    # Spare flops, whose clock pin is on a tie cell, belong to no chain
    scan_flops = [index for index, instance in enumerate(netlist.instances) if is_scan_flop(netlist, instance.cell)]
    spares = [index for index in scan_flops if index not in owner and tied_clock(netlist, netlist.instances[index])]
    loose = [netlist.instances[index].name for index in scan_flops if index not in owner and index not in spares]
    progress(f"{len(scan_flops)} scan flops, {len(owner)} on chains, {len(spares)} spares with a tied clock")
    if loose:
        problem(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    other = {}
    for instance in netlist.instances:
        cell = netlist.cells[instance.cell]
        if cell["sequential"] and not is_scan_flop(netlist, instance.cell):
            root, inverted = clock_root(netlist, netlist.pin_net(instance, "CLK"), clock_memo)
            key = root + (" inverted" if inverted else "")
            other[key] = other.get(key, 0) + 1
        elif gate.CLOCK_GATE_RE.match(instance.cell):
            enable = enable_root(netlist, netlist.pin_net(instance, "SCE"), enable_memo) \
                if "SCE" in instance.pins else "no SCE pin"
            if enable != "scan_en":
                problem(f"clock gate {instance.name} takes its test enable from {enable}")
    if other:
        progress("flops outside scan: " + ", ".join(f"{count} on {root}" for root, count in sorted(other.items())))
    return traced


# Shift bench, driving every input port by name
def write_bench(netlist, directory, cycles, period):
    chains = netlist.port_width("scan_in")
    # Hold the TAP in reset, as the shift mode does
    fixed = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "s_axil_aresetn": 1, "trst_n": 0}
    clocks = [name for name in ("clk", "s_axil_aclk") if name in netlist.ports]
    if not clocks:
        raise gate.CheckError("the netlist has no clk or s_axil_aclk port")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for name in netlist.port_order:
        width = netlist.port_width(name)
        vector = f"[{width - 1}:0] " if name in netlist.vectors else ""
        if netlist.ports[name] == "input":
            value = fixed.get(name, 0)
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, out_file;",
        "",
        f"  {netlist.module} dut (" + ", ".join(connections) + ");",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    #{period};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        '      $fdisplay(out_file, "%b", scan_out);',
        "      scan_in = pattern[cycle];",
        f"      #{period / 4};",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines += [f"      #{period / 2};"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        f"      #{period / 4};",
        '      if (cycle % 200 == 0) $display("scan_shift: cycle %0d", cycle);',
        "    end",
        '    $fdisplay(out_file, "%b", scan_out);',
        "    $fclose(out_file);",
        '    $display("scan_shift: bench done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(directory, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, clocks


def simulate(netlist, traced, report, arguments):
    directory = arguments.out
    chains = netlist.port_width("scan_in")

    # Use the traced length, or the report's where the trace broke off
    lengths = {}
    for chain in range(chains):
        if traced[chain]["complete"]:
            lengths[chain] = (len(traced[chain]["flops"]), traced[chain]["parity"])
        elif chain in report:
            lengths[chain] = (report[chain][1], 0)
            progress(f"chain {chain}: simulated against the report's {report[chain][1]} flops")
    longest = max(length for length, _ in lengths.values())
    cycles = 2 * longest + 64

    # Write one pseudo-random sequence a chain
    streams = {}
    for chain in range(chains):
        generator = random.Random(7919 * (chain + 1))
        streams[chain] = [generator.getrandbits(1) for _ in range(cycles)]
    with open(os.path.join(directory, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    bench, clocks = write_bench(netlist, directory, cycles, arguments.period)
    progress(f"shifting {cycles} cycles on {' and '.join(clocks)} together, period {arguments.period} ns")
    sources = gate.simulation_sources(netlist, directory, arguments.clock_to_q, progress)
    image = gate.compile_bench(sources + [bench], "scan_shift_tb", directory, arguments.timeout, progress)
    os.chdir(directory)
    gate.run_bench(image, directory, arguments.timeout, progress, "scan_shift: bench done")

    with open(os.path.join(directory, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles + 1 or any(len(sample) != chains for sample in samples):
        raise gate.CheckError(f"scan_out.txt holds {len(samples)} samples, expected {cycles + 1}")

    # Compare every chain's output with its input, delayed by the length
    for chain in range(chains):
        if chain not in lengths:
            continue
        length, parity = lengths[chain]
        column = [sample[chains - 1 - chain] for sample in samples]
        mismatches = []
        for cycle in range(length, cycles + 1):
            expected = str(streams[chain][cycle - length] ^ parity)
            if column[cycle] != expected:
                mismatches.append((cycle, expected, column[cycle]))
        compared = cycles + 1 - length
        if mismatches:
            cycle, expected, got = mismatches[0]
            problem(f"chain {chain}: scan_out[{chain}] wrong in {len(mismatches)} of {compared} cycles, "
                    f"first at cycle {cycle} ({got}, expected {expected})")
        else:
            progress(f"chain {chain}: scan_out[{chain}] returns {compared} bits after exactly {length} cycles")


def write_broken(netlist, arguments):
    owner = {}
    flops, _, complete = trace_chain(netlist, arguments.chain, owner)
    if not complete or len(flops) < 3:
        raise gate.CheckError(f"chain {arguments.chain} cannot be broken, it does not trace")
    victim = netlist.instances[flops[len(flops) // 2]]
    with open(netlist.path) as handle:
        text = handle.read()
    original = gate.pin_text(text, victim.raw, "SCD")
    text = gate.replace_pins(text, victim.raw, {"SCD": "1'b0"})
    os.makedirs(os.path.dirname(os.path.abspath(arguments.write_broken)), exist_ok=True)
    with open(arguments.write_broken, "w") as handle:
        handle.write(text)
    progress(f"wrote {arguments.write_broken}: chain {arguments.chain} flop {len(flops) // 2} "
             f"{victim.name} SCD tied to 1'b0 instead of {original}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist and shift them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the flow's scan chain report")
    parser.add_argument("--out", help="work folder for the simulation")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--clock-to-q", type=float, default=0.1, help="flop output delay in ns")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--write-broken", help="write a copy with one chain link tied off, then stop")
    parser.add_argument("--chain", type=int, default=5, help="chain to break")
    arguments = parser.parse_args()

    try:
        netlist = gate.read_netlist(os.path.abspath(arguments.netlist), progress)
        for name in ("scan_in", "scan_out"):
            if netlist.vectors.get(name, (0, 1))[1] != 0 or netlist.ports.get(name) is None:
                raise gate.CheckError(f"the netlist has no {name}[N-1:0] port")
        if arguments.write_broken:
            write_broken(netlist, arguments)
            return 0
        if not arguments.report or not arguments.out:
            raise gate.CheckError("--report and --out are needed for the check")
        arguments.out = os.path.abspath(arguments.out)
        os.makedirs(arguments.out, exist_ok=True)
        report = read_report(arguments.report, netlist.port_width("scan_in"))
        traced = check_chains(netlist, report)
        simulate(netlist, traced, report, arguments)
    except gate.CheckError as error:
        problem(str(error))

    print()
    if problems:
        progress(f"FAILED with {len(problems)} problems in {progress.elapsed():.0f} s")
        return 1
    progress(f"PASS in {progress.elapsed():.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
