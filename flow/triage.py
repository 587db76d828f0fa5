#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

from unit_names import unit_of

CHECKS = ("setup", "hold", "recovery", "removal")
SIDES = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}

Path = collections.namedtuple("Path", "check at_port slack endpoint startpoint")


class TableError(Exception):
    pass


# TABLE READING
# Only the slack, worst, cell, cell_arc, port and end rows are read. Every other row kind is skipped,
# but a table without its end row is refused, because a run that stopped early leaves a table that
# parses cleanly and simply lacks paths.

def read_table(table):
    paths = []
    worst = {}
    masters = {}
    sequential = set()
    inputs = set()
    ended = False
    with table.open(encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            where = f"{table}:{number}"
            if ended:
                raise TableError(f"{where}: line after the end row")
            if not line.endswith("\n"):
                raise TableError(f"{where}: last line is cut short")
            fields = line[:-1].split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    side, role, port_flag, slack, endpoint, startpoint = fields[1:]
                    check = role.split()[-1]
                    if check not in CHECKS or SIDES[check] != side or port_flag not in ("0", "1") or not endpoint:
                        raise ValueError
                    paths.append(Path(check, port_flag == "1", float(slack), endpoint, startpoint))
                elif kind == "worst":
                    side, slack = fields[1:]
                    worst[side] = float(slack)
                elif kind == "cell":
                    float(fields[2])
                    for instance in fields[3:]:
                        masters[instance] = fields[1]
                elif kind == "cell_arc":
                    if fields[2] == "Reg Clk to Q":
                        sequential.add(fields[1])
                elif kind == "port":
                    if fields[2] == "input":
                        inputs.add(fields[1])
                elif kind == "end":
                    if len(fields) != 1:
                        raise ValueError
                    ended = True
                elif not kind:
                    raise ValueError
            except (ValueError, IndexError):
                raise TableError(f"{where}: cannot parse this {kind or 'empty'} line: {line.strip()[:120]}")

    if not ended:
        raise TableError(f"{table}: no end row, so the table is truncated or its run stopped")
    if not paths:
        raise TableError(f"{table}: no slack rows (an early run writes none)")
    if not masters:
        raise TableError(f"{table}: no cell rows, so endpoints cannot be classed")
    for side in ("max", "min"):
        slacks = [path.slack for path in paths if SIDES[path.check] == side]
        if side not in worst or not slacks:
            raise TableError(f"{table}: no {side} paths or no worst {side} row")
        if abs(min(slacks) - worst[side]) > 1e-5:
            raise TableError(f"{table}: worst {side} row says {worst[side]:.6f} ns but the paths give "
                             f"{min(slacks):.6f} ns")
    return paths, masters, sequential, inputs


# CLASSES

def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def classify(path, masters, sequential, inputs):
    if path.check in ("recovery", "removal"):
        group = "async reset"
    elif path.at_port or path.startpoint in inputs:
        group = "port"
    else:
        group = None

    if path.at_port:
        return group, unit_of(instance_of(path.startpoint)) if "/" in path.startpoint else "top"

    instance, pin = path.endpoint.rsplit("/", 1)
    if instance not in masters:
        raise TableError(f"endpoint {path.endpoint} belongs to no instance in the cell rows")
    master = masters[instance]
    unit = unit_of(instance)
    if group:
        return group, unit
    if master.startswith("RM_IHPSG13_"):
        return "SRAM input", unit
    if "lgcp" in master:
        return "clock gate enable", unit
    if master in sequential:
        return "register", unit
    return f"other ({master}/{pin})", unit


# TABLES

def rst_table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def report(mode, corner, table, margin):
    paths, masters, sequential, inputs = read_table(table)
    summary = []
    details = []
    for check in CHECKS:
        checked = [path for path in paths if path.check == check]
        if not checked:
            if check in ("setup", "hold"):
                raise TableError(f"{table}: no {check} paths")
            summary.append([mode, corner, check, 0, "none", 0])
            continue

        below = [path for path in checked if path.slack < margin]
        worst = min(path.slack for path in checked)
        summary.append([mode, corner, check, len({path.endpoint for path in checked}), f"{worst:.3f}",
                        len({path.endpoint for path in below})])
        if not below:
            continue

        groups = {}
        for path in below:
            key = classify(path, masters, sequential, inputs)
            group = groups.setdefault(key, {"endpoints": set(), "pins": set(), "worst": path})
            group["endpoints"].add(path.endpoint)
            group["pins"].add(path.endpoint.rsplit("/", 1)[-1])
            if path.slack < group["worst"].slack:
                group["worst"] = path
        rows = [[group_class, unit, len(group["endpoints"]), f"{group['worst'].slack:.3f}",
                 " ".join(sorted(group["pins"])), f"``{group['worst'].endpoint}``"]
                for (group_class, unit), group in sorted(groups.items(), key=lambda item: item[1]["worst"].slack)]
        header = ["class", "unit", "endpoints", "worst (ns)", "pins", "worst endpoint"]
        details.append(f"{mode}, {corner}, {check}, below {margin:.3f} ns:\n\n" + rst_table(header, rows, right={2, 3}))
    return summary, details


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Group the sign-off timing violators by class and unit.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/hakea_ipm", type=pathlib.Path,
                        help="sign-off folder of the block")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also list paths whose slack is below this many ns")
    arguments = parser.parse_args()

    timing = arguments.signoff / "timing"
    if not timing.is_dir():
        raise TableError(f"{timing}: no timing folder")
    modes = sorted(folder for folder in timing.iterdir() if folder.is_dir())
    if not modes:
        raise TableError(f"{timing}: no mode folders")
    corners = {mode.name: sorted(folder.name for folder in mode.iterdir() if folder.is_dir()) for mode in modes}
    for mode in modes:
        if not corners[mode.name]:
            raise TableError(f"{mode}: no corner folders")
        if corners[mode.name] != corners[modes[0].name]:
            raise TableError(f"{mode}: corners {corners[mode.name]} differ from {corners[modes[0].name]} "
                             f"in {modes[0].name}")

    summary = []
    details = []
    for mode in modes:
        for corner in corners[mode.name]:
            table = mode / corner / "sta.tsv"
            if not table.is_file():
                raise TableError(f"{table}: missing")
            rows, blocks = report(mode.name, corner, table, arguments.margin)
            summary.extend(rows)
            details.extend(blocks)

    header = ["mode", "corner", "check", "endpoints", "worst (ns)", f"below {arguments.margin:.3f} ns"]
    print(rst_table(header, summary, right={3, 4, 5}))
    for block in details:
        print("\n" + block)
    if not details:
        print(f"\nNo endpoint has a slack below {arguments.margin:.3f} ns.")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"triage: {error}", file=sys.stderr)
        sys.exit(1)
