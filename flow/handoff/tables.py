#!/usr/bin/env python3
import argparse
import collections
import datetime
import json
import math
import os
import pathlib
import re
import sys
import textwrap

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import sdc

NAME = "hakea_ipm"
MODE = "func"
LABELS = {"slow": "slow", "typ": "typical", "fast": "fast"}
KINDS = [("input", "max", "input setup"), ("input", "min", "input hold"),
         ("output", "max", "output setup"), ("output", "min", "output hold")]
PERIOD = re.compile(r"create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]$")
DRIVER = re.compile(r"set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
PORT = re.compile(r"\[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
BRACE = re.compile(r"[{}]")
INNER = re.compile(r"\{[^{}]*\}")


class Unfilled(Exception):
    pass


def label(corner):
    return LABELS.get(corner.split("_")[0], corner)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unfilled(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unfilled(f"{where}: '{text}' is not a finite number")
    return value


def read(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unfilled(f"{path} is missing or empty")
    return path


# READ-BACK FIGURES
def readback_figures(work, corners):
    report = read(work / "readback.txt").read_text().splitlines()
    if not report or report[-1] != "READ-BACK PASS":
        raise Unfilled(f"{work / 'readback.txt'} does not end with READ-BACK PASS")
    arrivals = collections.defaultdict(dict)
    worst = {}
    boundary = {}
    path = read(work / "figures.txt")
    for number_line, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number_line}"
        if len(words) == 5 and words[0] == "arrival":
            arrivals[words[1]][words[2]] = (number(words[3], where), number(words[4], where))
        elif len(words) == 4 and words[0] == "worst" and words[2] in ("max", "min"):
            worst[(words[1], words[2])] = number(words[3], where)
        elif len(words) == 6 and words[0] == "boundary" and (words[2], words[3]) in [kind[:2] for kind in KINDS]:
            boundary[(words[1], words[2], words[3])] = number(words[5], where)
        else:
            raise Unfilled(f"{where}: cannot read '{line}'")
    for corner in corners:
        if not arrivals.get(corner):
            raise Unfilled(f"{path} has no reference arrival at {corner}")
        for side in ("max", "min"):
            if (corner, side) not in worst:
                raise Unfilled(f"{path} has no worst {side} slack at {corner}")
        for direction, side, kind in KINDS:
            if (corner, direction, side) not in boundary:
                raise Unfilled(f"{path} has no {kind} at {corner}")
    return arrivals, worst, boundary


# CONSTRAINTS
def clocks(lines, path):
    found = []
    for line in lines:
        if line.startswith("create_clock"):
            match = PERIOD.match(line)
            if not match:
                raise Unfilled(f"{path}: cannot read '{line}'")
            name, period, port = match.groups()
            found.append((name, number(period, path), port))
    if not found:
        raise Unfilled(f"{path} creates no clock")
    return found


def port_budgets(lines, path):
    """Budget of each port against each clock at its reference pin, {(clock, kind, pin, port): {side: (line, ns)}}."""
    budgets = collections.defaultdict(dict)
    for line in lines:
        if not line.startswith(sdc.PORT_DELAYS):
            continue
        match = sdc.DELAY.match(line)
        clock = CLOCK.search(line)
        port = PORT.search(line)
        options = line.split()
        sides = [side for side in ("max", "min") if f"-{side}" in options]
        if not match or not clock or not port or len(sides) != 1 or "-rise" in options or "-fall" in options:
            raise Unfilled(f"{path}: cannot read '{line}'")
        kind, value, pin = match.group(2), match.group(3), match.group(5)
        budgets[(clock.group(1), kind, pin, port.group(1))][sides[0]] = (line, number(value, path))
    if not budgets:
        raise Unfilled(f"{path} sets no port delay against a reference pin")
    for key, sides in budgets.items():
        if set(sides) != {"max", "min"}:
            raise Unfilled(f"{path}: {key[3]} has no {' and '.join({'max', 'min'} - set(sides))} delay against {key[0]}")
    return budgets


def clock_drivers(path, ports):
    drivers = {}
    for line in sdc.commands(read(path)):
        match = DRIVER.match(line)
        if match and match.group(2) in ports:
            drivers[match.group(2)] = match.group(1)
    missing = [port for port in ports if port not in drivers]
    if missing:
        raise Unfilled(f"{path} sets no driving cell on the clock ports {', '.join(missing)}")
    return drivers


# LIBERTY VIEWS
def groups(text, head):
    """Name and body of every group whose opening matches head, found by brace matching."""
    found = []
    for match in re.finditer(head, text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group(0) == "{" else -1
            if not depth:
                found.append((match.group(1) if match.groups() else "", text[match.end():brace.start()]))
                break
        else:
            raise Unfilled(f"unbalanced braces after '{match.group(0)}'")
    return found


def attribute(body, key):
    """A simple attribute of the group itself, not of the groups inside it."""
    top, inner = None, body
    while top != inner:
        top, inner = inner, INNER.sub("", inner)
    match = re.search(rf"^\s*{key}\s*:\s*([^;]+);", top, re.MULTILINE)
    return match.group(1).strip().strip('"') if match else None


def liberty_pins(path):
    """Direction, clock flag, capacitance and rising clock tree insertion of every pin of the model."""
    text = read(path).read_text()
    if not re.search(r'time_unit\s*:\s*"1ns"\s*;', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
        raise Unfilled(f"{path}: the time unit is not 1 ns or the capacitance unit not 1 pF")
    pins = {}
    try:
        for name, body in groups(text, r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{'):
            pin = {key: attribute(body, key) for key in ("direction", "clock", "capacitance")}
            pin["arcs"] = {}
            for unused, timing in groups(body, r"\btiming\s*\(\s*\)\s*\{"):
                kind = attribute(timing, "timing_type")
                if not kind or not kind.endswith("clock_tree_path"):
                    continue
                rise = re.search(r'\bcell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)', timing)
                if not rise:
                    raise Unfilled(f"{name} {kind} has no single rising value")
                pin["arcs"][kind] = number(rise.group(1), f"{name} {kind}")
            pins[name] = pin
    except Unfilled as error:
        raise Unfilled(f"{path}: {error}")
    if not pins:
        raise Unfilled(f"{path} has no pins")
    return pins


def clock_pin(pins, port, path):
    pin = pins.get(port)
    if pin is None or pin.get("clock") != "true" or pin.get("direction") != "input":
        raise Unfilled(f"{path}: {port} is not a clock input pin")
    if pin.get("capacitance") is None:
        raise Unfilled(f"{path}: {port} has no capacitance")
    for arc in ("min_clock_tree_path", "max_clock_tree_path"):
        if arc not in pin["arcs"]:
            raise Unfilled(f"{path}: {port} has no {arc}")
    return number(pin["capacitance"], path), pin["arcs"]["min_clock_tree_path"], pin["arcs"]["max_clock_tree_path"]


# SIGN-OFF REPORT
def signoff_report(folder, corners):
    path = read(pathlib.Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unfilled(f"{path}: {error}")
    if report.get("top") != NAME or "slack" in report.get("not_run", []) or "slack" not in report.get("checks", {}):
        raise Unfilled(f"{path} is not a run on the block {NAME} that timed its slack")
    if not report.get("verdict"):
        raise Unfilled(f"{path} has no verdict")
    figures = report.get("figures", {})
    slacks = {}
    for corner in corners:
        for check, side in (("setup", "max"), ("hold", "min")):
            key = f"{check}_slack_{MODE}_{corner}_ns"
            if key not in figures:
                raise Unfilled(f"{path} has no figure {key}")
            slacks[(corner, side)] = number(figures[key], path)
    return report["verdict"], slacks


# TABLES
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return lines + [""]


def slack(value):
    return f"{value:+.3f} ns"


def budget(value):
    text = f"{value:g}"
    return text if "." in text else f"{text}.0"


def port_names(ports, every):
    """Port bits as buses where a bus is whole, otherwise as ranges of bits."""
    bits = collections.defaultdict(list)
    names = []
    for port in sorted(ports):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            names.append(port)
    for base, indices in bits.items():
        whole = {int(match.group(1)) for name in every for match in [re.fullmatch(rf"{re.escape(base)}\[(\d+)\]", name)] if match}
        if set(indices) == whole:
            names.append(f"{base}[*]")
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            names.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return ", ".join(f"``{name}``" for name in sorted(names))


def generate(args):
    views = pathlib.Path(args.views)
    work = pathlib.Path(args.work)
    corners = args.corners
    slow = next((corner for corner in corners if label(corner) == "slow"), None)
    if slow is None:
        raise Unfilled(f"no slow corner among {corners}")

    arrivals, worst, boundary = readback_figures(work / "readback", corners)
    handoff_sdc = views / f"{NAME}_{MODE}.sdc"
    lines = sdc.commands(read(handoff_sdc))
    clock_list = clocks(lines, handoff_sdc)
    budgets = port_budgets(lines, handoff_sdc)
    drivers = clock_drivers(work / f"{MODE}_raw.sdc", [port for name, period, port in clock_list])
    models = {corner: liberty_pins(views / f"{NAME}_{corner}.lib") for corner in corners}
    verdict, signoff_slacks = signoff_report(args.signoff, corners)
    odb = read(args.odb)
    written = datetime.datetime.fromtimestamp(odb.stat().st_mtime, datetime.timezone.utc)

    references = {}
    for clock, kind, pin, port in budgets:
        references.setdefault(clock, set()).add(pin)
    for name, period, port in clock_list:
        if len(references.get(name, ())) != 1:
            raise Unfilled(f"{handoff_sdc}: {name} has reference pins {sorted(references.get(name, ()))}, one was expected")
    references = {clock: pins.pop() for clock, pins in references.items()}
    for corner in corners:
        for clock, pin in references.items():
            if pin not in arrivals[corner]:
                raise Unfilled(f"the read-back has no arrival at {pin} at {corner}")

    out = [".. Generated by \"make handoff\" with flow/handoff/tables.py from the hand-off views, their read-back",
           "   and sign-off's report. Edit the generator, not this file.", ""]

    # SOURCE
    source = (f"These tables were written by ``make handoff`` from the database ``{args.odb}`` (written "
              f"{written:%Y-%m-%d %H:%M} UTC) of run ``{args.run}``, with sign-off's report and parasitics in "
              f"``{args.signoff}`` (verdict {verdict}) and the views in ``{args.views}``.")
    out += [".. SOURCE", "", textwrap.fill(source, 110, break_long_words=False, break_on_hyphens=False), ""]

    # CLOCK PINS
    header = ["clock", "period", f"pin load ({label(slow)})"] + [f"insertion, {label(corner)}" for corner in corners]
    rows = []
    for name, period, port in clock_list:
        row = [f"``{port}``", f"{period:.2f} ns"]
        for corner in corners:
            capacitance, earliest, latest = clock_pin(models[corner], port, views / f"{NAME}_{corner}.lib")
            if corner == slow:
                row.insert(2, f"{capacitance * 1000:.1f} fF")
            row.append(f"{earliest:.3f} to {latest:.3f} ns")
        rows.append(row)
    out += [".. CLOCK PINS", ""] + list_table(header, rows)

    # CLOCK DRIVER
    driver_names = sorted(set(drivers.values()))
    driven = " and ".join(f"``{cell}``" for cell in driver_names)
    header = ["corner", f"setup, {driven} (sign-off)", "setup, ideal edge", f"hold, {driven} (sign-off)", "hold, ideal edge"]
    rows = []
    differences = {"max": [], "min": []}
    for corner in corners:
        row = [label(corner)]
        for side in ("max", "min"):
            row += [slack(signoff_slacks[(corner, side)]), slack(worst[(corner, side)])]
            differences[side].append(abs(signoff_slacks[(corner, side)] - worst[(corner, side)]))
        rows.append(row)
    out += [".. CLOCK DRIVER", ""] + list_table(header, rows)
    out += [f"The two differ by at most {max(differences['max']) * 1000:.1f} ps in setup and "
            f"{max(differences['min']) * 1000:.1f} ps in hold.", ""]

    # REFERENCE ARRIVALS
    header = ["clock", "reference pin"] + [f"{label(corner)}, late and early" for corner in corners]
    rows = []
    for name, period, port in clock_list:
        pin = references[name]
        rows.append([f"``{name}``", f"``{pin}``"] +
                    [f"{arrivals[corner][pin][0]:.3f}, {arrivals[corner][pin][1]:.3f} ns" for corner in corners])
    out += [".. REFERENCE ARRIVALS", ""] + list_table(header, rows, [10, 36] + [18] * len(corners))

    # PORT BUDGETS
    every = set(models[slow])
    groups = collections.defaultdict(list)
    for (clock, kind, pin, port), sides in budgets.items():
        groups[(clock, kind, pin, sides["max"][1], sides["min"][1])].append(port)
    order = [name for name, period, port in clock_list]
    header = ["clock", "ports", "budget, max and min"] + [f"at the clock pin, {label(corner)}" for corner in corners]
    rows = []
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], -key[3], key[4])):
        clock, kind, pin, late_budget, early_budget = key
        ports = groups[key]
        row = [f"``{clock}``", f"{kind}s {port_names(ports, every)}", f"{budget(late_budget)}, {budget(early_budget)} ns"]
        for corner in corners:
            values = []
            for side in ("max", "min"):
                line = budgets[(clock, kind, pin, ports[0])][side][0]
                resolved = sdc.resolve([line], arrivals[corner])[0]
                values.append(number(resolved.split()[1], handoff_sdc))
            row.append(f"{values[0]:.3f}, {values[1]:.3f} ns")
        rows.append(row)
    out += [".. PORT BUDGETS", ""] + list_table(header, rows, [8, 40, 13] + [13] * len(corners))

    # BOUNDARY SLACK
    header = ["corner"] + [kind for direction, side, kind in KINDS]
    rows = [[label(corner)] + [slack(boundary[(corner, direction, side)]) for direction, side, kind in KINDS]
            for corner in corners]
    out += [".. BOUNDARY SLACK", ""] + list_table(header, rows)
    clock_ports = {port for name, period, port in clock_list}
    inputs = sorted(((number(pin["capacitance"], name), name) for name, pin in models[slow].items()
                     if pin.get("direction") == "input" and name not in clock_ports and pin.get("capacitance")), reverse=True)
    if len(inputs) < 2:
        raise Unfilled(f"the {slow} model has fewer than two data inputs with a capacitance")
    out += [f"The heaviest inputs are ``{inputs[0][1]}`` at {inputs[0][0] * 1000:.1f} fF and ``{inputs[1][1]}`` at "
            f"{inputs[1][0] * 1000:.1f} fF at {label(slow)}.", "", ".. END", ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A failed run leaves no tables behind, so that none from an earlier database stands in
    out = pathlib.Path(args.out)
    try:
        text = "\n".join(generate(args))
    except (Unfilled, SystemExit) as error:
        out.unlink(missing_ok=True)
        sys.exit(f"tables.py: {error}")
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    os.replace(partial, out)
    print(f"{out}: tables of {args.odb}")


if __name__ == "__main__":
    main()
