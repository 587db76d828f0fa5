#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Buffers and ties are left out of the logic count, as in the plan's estimates
NOT_LOGIC = re.compile(r"sg13g2_(buf|tiehi|tielo|dlygate)")
FLOP = re.compile(r"sg13g2_s?df")


def modules(text):
    found = {}
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        name, body = match.groups()
        if name == "design":
            continue
        cells = re.findall(r"^\s+(\d+)\s+[\d.E+-]+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", body, re.M)
        if not cells and "cells" not in body:
            sys.exit(f"cell_table: module {name} has no cell list")
        logic = sum(int(count) for count, master in cells if not NOT_LOGIC.match(master) and not master.startswith("RM_"))
        flops = sum(int(count) for count, master in cells if FLOP.match(master))
        found[name] = (logic, flops)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", type=pathlib.Path, help="synth_stat.txt of the flow")
    args = parser.parse_args()
    if not args.stat.exists():
        sys.exit(f"cell_table: no {args.stat}")
    found = modules(args.stat.read_text())
    if "hakea_ipm" not in found:
        sys.exit("cell_table: no top-level module in the statistics")

    units = {}
    for name, (logic, flops) in found.items():
        unit, _, path = name.partition("$")
        instance = path.removeprefix("hakea_ipm.") if path else "(top level)"
        units.setdefault((unit, instance), [0, 0])
        units[(unit, instance)][0] += logic
        units[(unit, instance)][1] += flops

    rows = sorted(units.items(), key=lambda item: item[0][1])
    total_logic = sum(value[0] for _, value in rows)
    total_flops = sum(value[1] for _, value in rows)
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - module\n     - instance\n     - logic cells\n     - flops")
    for (unit, instance), (logic, flops) in rows:
        print(f"   * - ``{unit}``\n     - ``{instance}``\n     - {logic:,}\n     - {flops:,}")
    print(f"   * - total\n     -\n     - {total_logic:,}\n     - {total_flops:,}")


if __name__ == "__main__":
    main()
