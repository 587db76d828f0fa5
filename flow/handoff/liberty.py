#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re

CHECKS = {"setup_rising": ("max", "rise"), "setup_falling": ("max", "fall"),
          "hold_rising": ("min", "rise"), "hold_falling": ("min", "fall")}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
AGREEMENT_NS = 0.001
GUARD_NS = 0.0005
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\((\w+)\)\s*\{')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"\s*\)')


class Mismatch(Exception):
    pass


def read_figures(path):
    checks, outputs = {}, collections.defaultdict(dict)
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "check":
            label, port, edge, clock, capture, side, value = words[1:]
            checks[(label, port, edge, clock, capture, side)] = float(value)
        elif words[0] == "output":
            port, edge, clock, launch, load = words[1:6]
            late, early, late_slew, early_slew = (float(word) for word in words[6:])
            outputs[(port, edge, clock, launch)][float(load)] = (late, early, late_slew, early_slew)
        else:
            raise Mismatch(f"{path}: cannot read '{line}'")
    return checks, outputs


def up(value):
    return f"{math.ceil(round(value * 1e5, 6)) / 1e5:.5f}"


def down(value):
    return f"{math.floor(round(value * 1e5, 6)) / 1e5:.5f}"


def bounded(loads, measured, slot, sense, name):
    """Table values at the given total loads, moved to the safe side of the timer's straight-line
    interpolation: up for the latest path (sense 1), down for the earliest (sense -1), by the largest
    miss of a measurement midway between two indices. The cells' own tables bend between the
    measured points by a few hundredths of a picosecond, so GUARD_NS is added. An index below the
    output pin's own capacitance lies on the line from that capacitance to the next index, so that
    the table is this chord over the loads the pin can see."""
    points = sorted(measured.items())
    if len(points) < 2:
        raise Mismatch(f"{name}: fewer than two measured loads")

    def exact(load):
        rows = [row for total, row in points if abs(total - load) < 1e-6]
        if not rows:
            raise Mismatch(f"{name}: no measurement at {load} pF")
        return rows[0]

    low, low_row = points[0]
    high = next((load for load in loads if load > low + 1e-6), points[1][0])
    high_row = exact(high)
    values = []
    for load in loads:
        if load < low - 1e-6:
            values.append(low_row[slot] + (high_row[slot] - low_row[slot]) * (load - low) / (high - low))
        else:
            values.append(exact(load)[slot])
    shifts = []
    for left, right, start, end in zip(loads, loads[1:], values, values[1:]):
        worst = 0.0
        for total, row in points:
            if left < total < right:
                line = start + (end - start) * (total - left) / (right - left)
                worst = max(worst, sense * (row[slot] - line))
        shifts.append(worst)
    return [value + sense * (max(shifts[max(0, position - 1):position + 1]) + GUARD_NS)
            for position, value in enumerate(values)]


class Model:
    def __init__(self, checks, outputs):
        self.checks = checks
        self.outputs = outputs
        self.raised = collections.defaultdict(list)
        self.changed = []
        self.spread = []

    def check_arc(self, pin, clock, kind, group):
        side, capture = CHECKS[kind]
        out = []
        for line in group:
            match = TABLE.match(line)
            if match:
                if match.group(2) != "scalar":
                    raise Mismatch(f"{pin} {kind} against {clock} is a table, a single value was expected")
                edge = match.group(1).split("_")[0]
            values = VALUES.match(line)
            if values:
                key = (pin, edge, clock, capture, side)
                if ("derated",) + key not in self.checks or ("nominal",) + key not in self.checks:
                    raise Mismatch(f"no measured {kind} of {pin} ({edge}) against {clock}")
                written = float(values.group(2))
                nominal = self.checks[("nominal",) + key]
                if abs(written - nominal) > AGREEMENT_NS:
                    raise Mismatch(f"{pin} {kind} ({edge}) against {clock}: the model has {written:.5f} ns, "
                                   f"the measurement without derates {nominal:.5f} ns")
                # The guard keeps the model from reading the flat block's slack by a rounding of the
                # port's transition (0.1 ps on one AHB input at slow in run signoff_7)
                derated = self.checks[("derated",) + key] + GUARD_NS
                self.raised[side].append(derated - written)
                line = values.group(1) + up(derated) + values.group(3)
            out.append(line)
        return out

    def output_arc(self, pin, clock, kind, group):
        launch = LAUNCHES[kind]
        late, early = [], []
        loads = None
        for line in group:
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            index = INDEX.match(line)
            if index:
                loads = [float(value) for value in index.group(1).split(",")]
            values = VALUES.match(line)
            if values:
                edge = table.split("_")[-1] if table.startswith("cell") else table.split("_")[0]
                measured = self.outputs.get((pin, edge, clock, launch))
                if not measured:
                    raise Mismatch(f"no measured delay from {clock} to {pin} ({edge})")
                slot = 0 if table.startswith("cell") else 2
                latest = bounded(loads, measured, slot, 1, f"{pin} {table}")
                earliest = bounded(loads, measured, slot + 1, -1, f"{pin} {table}")
                if slot == 0:
                    self.changed += [new - float(old) for new, old in zip(latest, values.group(2).split(","))]
                    self.spread += [high - low for high, low in zip(latest, earliest)]
                late.append(values.group(1) + ",".join(up(value) for value in latest) + values.group(3))
                early.append(values.group(1) + ",".join(down(value) for value in earliest) + values.group(3))
                continue
            late.append(line)
            early.append(line)
        # OpenSTA merges two arcs that differ only in their tables, so the early one carries its own
        # SDF condition. A timer that ignores min_delay_arc still takes it only where it is shorter.
        indent = re.match(r"\s*", group[1]).group(0)
        return late + early[:1] + [f"{indent}min_delay_arc : true;", f'{indent}sdf_cond : "early";'] + early[1:]

    def rewrite(self, lines):
        out, group, pin, depth = [], None, None, 0
        for line in lines:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
            if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group, depth = [], 0
            if group is None:
                out.append(line)
                continue
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth:
                continue
            text = "\n".join(group)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
            kind = kind.group(1) if kind else "combinational"
            if kind in CHECKS:
                group = self.check_arc(pin, related.group(1), kind, group)
            elif kind in LAUNCHES:
                group = self.output_arc(pin, related.group(1), kind, group)
            out += group
            group = None
        return out


def span(values):
    return f"{min(values) * 1000:+.1f} to {max(values) * 1000:+.1f} ps" if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    # SUPPLY PINS AND AREA
    # write_timing_model lists the supply ports as data inputs and leaves the semicolon off the
    # cell's area. The supply pins go, as in the kit's own cell views, and the area is closed,
    # because strict Liberty readers refuse it.
    out = []
    depth = 0
    for line in pathlib.Path(args.liberty).read_text().splitlines():
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and match.group(1) in args.supplies:
            depth = line.count("{") - line.count("}")
            continue
        out.append(re.sub(r"^(\s*area : [0-9.]+)\s*$", r"\1;", line))

    # DERATED CHECKS AND EARLY OUTPUT ARCS
    try:
        model = Model(*read_figures(args.figures))
        out = model.rewrite(out)
    except Mismatch as error:
        raise SystemExit(f"liberty.py: {error}")
    if not model.raised["max"] or not model.raised["min"] or not model.changed:
        raise SystemExit(f"liberty.py: {args.liberty} has no setup, hold or clock-to-output arc to rewrite")
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: setup checks raised by {span(model.raised['max'])}, hold checks by {span(model.raised['min'])}")
    print(f"{args.out}: clock-to-output delays moved by {span(model.changed)} from write_timing_model's, "
          f"earliest path {span(model.spread)} below the latest")


if __name__ == "__main__":
    main()
