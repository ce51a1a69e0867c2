#!/usr/bin/env python3
"""Cell count by unit"""

import json
import sys


def main():
    netlist_path, top, units_path, report_path = sys.argv[1:5]
    with open(netlist_path) as handle:
        modules = json.load(handle)["modules"]

    rows = []

    def walk(module_name, path, parent, depth):
        module = modules[module_name]
        own = {"cells": 0, "flops": 0, "gates": 0, "buffers": 0}
        children = []
        for cell_name, cell in module["cells"].items():
            cell_type = cell["type"]
            if cell_type in modules and "blackbox" not in modules[cell_type]["attributes"]:
                child_path = f"{path}.{cell_name}" if path else cell_name
                children.append((cell_type, child_path))
                continue
            if cell_type.startswith("sg13g2_buf_"):
                own["buffers"] += 1
                continue
            own["cells"] += 1
            if "_df" in cell_type or "_sdf" in cell_type:
                own["flops"] += 1
            if "slgcp" in cell_type:
                own["gates"] += 1
        row = {"path": path or top, "name": path[len(parent) + 1:] if parent else (path or top),
               "module": module_name.split("$")[0], "depth": depth}
        rows.append(row)
        total = dict(own)
        for child_type, child_path in sorted(children, key=lambda item: item[1]):
            sub = walk(child_type, child_path, path, depth + 1)
            for key in total:
                total[key] += sub[key]
        row.update(total)
        return total

    top_module = next(name for name in modules if name == top or name.startswith(top + "$"))
    walk(top_module, "", "", 0)

    with open(units_path, "w") as handle:
        for row in rows:
            handle.write(f"{row['path']}\t{row['module']}\n")

    with open(report_path, "w") as handle:
        handle.write("Cells by unit at synthesis, ABC buffers left out\n\n")
        handle.write(f"{'unit':<58} {'module':<24} {'cells':>7} {'flops':>6} {'gates':>5} {'buffers':>7}\n")
        for row in rows:
            name = "  " * row["depth"] + row["name"]
            handle.write(f"{name:<58} {row['module']:<24} {row['cells']:>7} {row['flops']:>6} "
                         f"{row['gates']:>5} {row['buffers']:>7}\n")
    print(f"units: {len(rows)} instances, {rows[0]['cells']} cells without buffers, {rows[0]['flops']} flops")


if __name__ == "__main__":
    main()
