#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import sdc
from abstract import antenna_areas, natural, read_facts, to_box

NAME = "hakea_ipm"
NM = 1000
END = "HANDOFF SESSION END"
KINDS = [("input", "max", "input setup"), ("input", "min", "input hold"),
         ("output", "max", "output setup"), ("output", "min", "output hold")]


class Unchecked(Exception):
    pass


class Readback:
    def __init__(self, args):
        self.args = args
        self.views = pathlib.Path(args.views)
        self.work = pathlib.Path(args.work) / "readback"
        self.work.mkdir(parents=True, exist_ok=True)
        self.failures = []
        self.report = []
        self.figures = []
        (self.work / "figures.txt").unlink(missing_ok=True)

    def fail(self, text):
        self.failures.append(text)
        self.report.append(f"FAIL {text}")

    def view(self, suffix):
        path = self.views / f"{NAME}{suffix}"
        if not path.is_file() or path.stat().st_size == 0:
            raise Unchecked(f"view {path} is missing or empty")
        return path

    def run(self, tool, script, log, **env):
        command = [tool, "-no_init", "-threads", str(self.args.threads), "-exit", str(HERE / script)]
        if tool == "openroad":
            command.insert(1, "-no_splash")
        with open(log, "w") as out:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT)
        text = pathlib.Path(log).read_text()
        if result.returncode != 0 or END not in text:
            raise Unchecked(f"{script} stopped (exit {result.returncode}), see {log}")
        return text


# VIEWS
def listing(check):
    suffixes = [".gds", ".lef", ".v", "_lvs.v"] + [f"_{mode}.sdc" for mode in ("func", "shift")]
    for corner in check.args.corners:
        suffixes += [f"_{corner}.lib", f"_{corner}.spef"]
    check.report.append("VIEWS")
    for suffix in suffixes:
        path = check.view(suffix)
        check.report.append(f"  {path.name:40s} {path.stat().st_size / 1e6:10.2f} MB")


# LEF AND NETLIST
def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(to_box(box))
    return result.merged()


def layout(check, facts):
    clocks = sdc.clock_ports(sdc.commands(check.view("_func.sdc")))
    dump = check.work / "layout_dump.txt"
    check.run("openroad", "check_layout.tcl", check.work / "layout.log", HANDOFF_LEFS=" ".join(check.args.lefs),
              HANDOFF_NETLIST=str(check.view(".v")), HANDOFF_LEF=str(check.view(".lef")), HANDOFF_DUMP=str(dump))
    netports, counts, pins, shapes, obstructions, size = {}, {}, {}, collections.defaultdict(set), [], None
    for line in dump.read_text().splitlines():
        words = line.split()
        if words[0] == "netport":
            netports[words[1]] = words[2]
        elif words[0] == "instances":
            counts[words[1]] = int(words[2])
        elif words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            pins[words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            shapes[words[1]].add((words[2],) + tuple(round(float(value), 3) for value in words[3:7]))
        elif words[0] == "obs":
            obstructions.append((words[2], tuple(float(value) for value in words[3:7])))

    check.report.append("LEF AND NETLIST")
    signals = {name: kind for name, (kind, signal) in facts["ports"].items() if signal not in ("POWER", "GROUND")}
    if netports != signals:
        check.fail(f"netlist ports differ from the database's: {sorted(set(netports) ^ set(signals))[:5]}")
    expected = {master: count for (master, kind), count in facts["instances"].items() if kind != "CORE_SPACER"}
    if counts != expected:
        check.fail("netlist instances per master differ from the database's, fill cells aside")
    check.report.append(f"  netlist: {len(netports)} ports, {sum(counts.values())} instances, linked")

    for name in sorted(set(pins) | set(facts["ports"]), key=natural):
        if name not in pins:
            check.fail(f"abstract has no pin {name}")
            continue
        if name not in facts["ports"]:
            check.fail(f"abstract has pin {name}, which the block lacks")
            continue
        direction, use = facts["ports"][name]
        wanted = (direction, "CLOCK" if name in clocks else use)
        if pins[name] != wanted:
            check.fail(f"pin {name} is {pins[name]} in the abstract, {wanted} in the database and SDC")
        drawn = {(layer,) + tuple(round(value, 3) for value in box) for layer, box in facts["shapes"].get(name, [])}
        if shapes[name] != drawn:
            check.fail(f"pin {name} has other shapes than in the database")

    points = facts["outline"][:-1] if facts["outline"][0] == facts["outline"][-1] else facts["outline"]
    outline = db.Region(db.Polygon([db.Point(round(x * NM), round(y * NM)) for x, y in points]))
    bounds = outline.bbox()
    if size != (bounds.width() / NM, bounds.height() / NM):
        check.fail(f"abstract size {size} is not the outline's bounding box")
    by_layer = collections.defaultdict(list)
    for layer, box in obstructions:
        by_layer[layer].append(box)
    if not (region(by_layer.pop("OVERLAP", [])) ^ outline).is_empty():
        check.fail("the overlap obstruction is not the die outline")

    order = [layer for layer, kind, spacing in facts["layers"]]
    spacing = {layer: value for layer, kind, value in facts["layers"]}
    pin_layers = {layer for boxes in facts["shapes"].values() for layer, box in boxes}
    top = max(order.index(layer) for layer in pin_layers)
    owned = [layer for layer in order if order.index("Metal1") <= order.index(layer) <= top]
    if sorted(by_layer, key=order.index) != owned:
        check.fail(f"obstructed layers {sorted(by_layer)} are not the block's layers {owned}")
    for layer in owned:
        blocked = region(by_layer.get(layer, []))
        pins_here = db.Region()
        halos = db.Region()
        for boxes in facts["shapes"].values():
            for shape_layer, box in boxes:
                if shape_layer == layer:
                    pins_here.insert(to_box(box))
                    halos.insert(to_box(box, spacing[layer]))
        if not (blocked - outline).is_empty():
            check.fail(f"{layer} is obstructed outside the block's own area")
        if not (blocked & pins_here).is_empty():
            check.fail(f"{layer} obstruction covers a pin")
        if not (outline - blocked - halos).is_empty():
            check.fail(f"{layer} is open inside the block away from its pins")
    above = [layer for layer in order[order.index(owned[-1]) + 1:]]
    if any(layer in by_layer for layer in above):
        check.fail(f"the abstract obstructs the chip's layers {above}")
    notch = db.Region(bounds) - outline
    check.report.append(f"  abstract: {len(pins)} pins, outline {len(points)} corners, notch "
                        f"{notch.bbox().width() / NM:g} x {notch.bbox().height() / NM:g} um free, obstructions on "
                        f"{', '.join(owned)}, none on {', '.join(above)}")

    for name, boxes in facts["shapes"].items():
        if name not in signals:
            continue
        for layer, box in boxes:
            shape = db.Region(to_box(box))
            if not (shape - outline).is_empty() or (db.Region(to_box(box, 0.001)) - outline).is_empty():
                check.fail(f"pin {name} does not lie on the block's edge")
    # Antenna areas of the cells on each port's net, as the abstract states them
    areas = antenna_areas(check.args.lefs)
    stated = collections.defaultdict(dict)
    pin = None
    for line in check.view(".lef").read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and pin:
            stated[pin][words[0]] = float(words[1])
    for name in signals:
        connected = facts["connects"].get(name, [])
        for index, key in enumerate(("ANTENNAGATEAREA", "ANTENNADIFFAREA")):
            total = sum(areas.get(entry, (0.0, 0.0))[index] for entry in connected)
            if abs(stated[name].get(key, 0.0) - total) > 1e-3:
                check.fail(f"pin {name} states {key} {stated[name].get(key, 0.0)}, its cells have {total:.4f}")
    check.report.append(f"  antenna areas: gate area on {sum('ANTENNAGATEAREA' in entry for entry in stated.values())} pins, "
                        f"diffusion area on {sum('ANTENNADIFFAREA' in entry for entry in stated.values())}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {layer for layer, box in facts["shapes"].get(name, [])}
        if pins.get(name, (None, None))[1] != use or not layers:
            check.fail(f"supply pin {name} is missing or not {use}")
        check.report.append(f"  supply pin {name}: {len(facts['shapes'].get(name, []))} shapes on {', '.join(sorted(layers))}")


# GDS AND LVS NETLIST
def layout_stream(check, facts):
    check.report.append("GDS AND LVS NETLIST")
    layout = db.Layout()
    layout.read(str(check.view(".gds")))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [NAME]:
        check.fail(f"GDS top cells are {tops}")
        return
    top = layout.top_cell()
    points = facts["outline"]
    bounds = (min(x for x, y in points), min(y for x, y in points), max(x for x, y in points), max(y for x, y in points))
    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != bounds:
        check.fail(f"GDS extent {box} is not the outline's bounding box")
    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    expected = collections.Counter()
    for (master, kind), count in facts["instances"].items():
        expected[master] += count
    for master, count in expected.items():
        if placed[master] != count:
            check.fail(f"GDS places {placed[master]} {master}, the database {count}")
    for macro in check.args.macros:
        cell = layout.cell(macro)
        if cell is None or cell.is_empty():
            check.fail(f"GDS has no layout for {macro}")
    fill = sum(count for (master, kind), count in facts["instances"].items() if kind == "CORE_SPACER")
    check.report.append(f"  GDS: top {NAME}, {sum(expected.values())} instances as in the database, "
                        f"{fill} of them filler, macros {', '.join(f'{m} x{placed[m]}' for m in check.args.macros)}")

    listed = collections.Counter()
    masters = set(expected)
    supplies = set()
    for line in check.view("_lvs.v").read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in masters:
            listed[words[0]] += 1
        elif len(words) == 2 and words[0] == "inout":
            supplies.add(words[1].rstrip(";"))
    if listed != expected:
        check.fail("LVS netlist instances per master differ from the database's")
    if supplies != {"VDD", "VSS"}:
        check.fail(f"LVS netlist supply ports are {sorted(supplies)}")
    check.report.append(f"  LVS netlist: {sum(listed.values())} instances, fill and diodes included, "
                        f"supply ports {', '.join(sorted(supplies))}")


# SDC
def constraints(check):
    check.report.append("SDC")
    for mode in ("func", "shift"):
        path = check.view(f"_{mode}.sdc")
        text = path.read_text()
        for word in ("source ", "::env", "at_mean_arrival", "clock_arrival", "proc ", "{*}"):
            if word in text:
                check.fail(f"{path.name} holds '{word.strip()}'")
        for command in ("create_clock -name clk", "create_clock -name hclk", "set_clock_uncertainty", "set_timing_derate",
                        "set_max_delay", "set_case_analysis 1 [get_ports {scan_en}]" if mode == "shift" else
                        "set_case_analysis 0 [get_ports {scan_en}]", "[get_ports {test_mode}]", "set_input_delay", "set_output_delay"):
            if command not in text:
                check.fail(f"{path.name} lacks {command}")
        log = check.work / f"read_{mode}.log"
        text = check.run("sta", "read_sdc.tcl", log, HANDOFF_LIBS=" ".join(check.args.corner_libs[check.args.corners[0]]),
                         HANDOFF_NETLIST=str(check.view(".v")), HANDOFF_SDC=str(path))
        complaints = [line for line in text.splitlines() if path.name in line or line.startswith("Error")]
        for line in complaints:
            check.fail(f"plain sta on {path.name}: {line}")
        slacks = re.findall(r"worst slack (max|min) (\S+)", text)
        check.report.append(f"  {path.name}: reads in plain sta with the netlist; worst slack without parasitics "
                            + ", ".join(f"{side} {value} ns" for side, value in slacks))


# TIMING
def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        port, clock, side, value = line.split()
        slacks[(port, clock, side)] = float(value)
    return slacks


def port_bits(netlist):
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                netlist.read_text(), re.MULTILINE):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def wrapper(netlist, path):
    declarations = re.findall(r"^\s*(input|output)\s+((?:\[\d+:\d+\]\s+)?)(\w+)\s*;", netlist.read_text(), re.MULTILINE)
    names = [name for direction, width, name in declarations]
    lines = [f"module {NAME}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {NAME} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def liberty_pins(path):
    pins, current = {}, None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and current:
            pins[current] = match.group(1)
            current = None
    return pins


def port_clocks(lines):
    clocks = collections.defaultdict(set)
    for line in lines:
        match = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", line)
        if match:
            clocks[match.group(2)].add(match.group(1))
    return clocks


def timing(check):
    netlist = check.view(".v")
    handoff_sdc = sdc.commands(check.view("_func.sdc"))
    references = sdc.reference_pins(handoff_sdc)
    if not references:
        raise Unchecked("the func SDC names no reference pin")
    (check.work / "reference_pins.txt").write_text("\n".join(references) + "\n")
    directions = port_bits(netlist)
    clocked = port_clocks(handoff_sdc)
    wrapper(netlist, check.work / "wrapper.v")
    rows = []
    check.report.append("TIMING: flat netlist, SPEF and SDC against the Liberty model, func mode")
    for corner in check.args.corners:
        prefix = check.work / f"{corner}_"
        liberty = check.view(f"_{corner}.lib")
        pins = liberty_pins(liberty)
        if pins != directions:
            check.fail(f"{liberty.name} pins differ from the netlist's ports: {sorted(set(pins) ^ set(directions))[:5]}")
        transitions = pathlib.Path(check.args.work) / f"{corner}_transitions.sdc"
        if not transitions.is_file():
            raise Unchecked(f"{transitions} is missing")
        check_sdc, context_sdc = sdc.split(handoff_sdc, transitions.read_text().splitlines())
        sdc.write(f"{prefix}check.sdc", check_sdc)
        sdc.write(f"{prefix}context.sdc", context_sdc)

        text = check.run("sta", "time_flat.tcl", f"{prefix}flat.log", HANDOFF_LIBS=" ".join(check.args.corner_libs[corner]),
                         HANDOFF_NETLIST=str(netlist), HANDOFF_SPEF=str(check.view(f"_{corner}.spef")),
                         HANDOFF_CHECK_SDC=f"{prefix}check.sdc", HANDOFF_CONTEXT_SDC=f"{prefix}context.sdc",
                         HANDOFF_REFERENCE_PINS=str(check.work / "reference_pins.txt"), HANDOFF_OUT_PREFIX=str(prefix))
        missing = [line for line in text.splitlines() if line.startswith("Warning") and "not found" in line]
        if missing:
            check.fail(f"{corner}: {len(missing)} SPEF names not in the netlist, first: {missing[0]}")
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        bare = re.search(r"Found (\d+) unannotated drivers", text)
        if not partial or not bare:
            raise Unchecked(f"{corner}: no parasitic annotation report")
        if int(partial.group(1)):
            check.fail(f"{corner}: {partial.group(1)} nets partly without parasitics")

        for flavour, lines in (("check", check_sdc), ("context", handoff_sdc)):
            arrivals = sdc.read_arrivals(f"{prefix}{flavour}_arrivals.txt")
            if flavour == "check":
                check.figures += [f"arrival {corner} {pin} {late:.6f} {early:.6f}" for pin, (late, early) in arrivals.items()]
            sdc.write(f"{prefix}model_{flavour}.sdc", sdc.resolve(lines, arrivals))
            check.run("sta", "time_model.tcl", f"{prefix}model_{flavour}.log",
                      HANDOFF_LIBS=" ".join(check.args.corner_libs[corner][:1] + [str(liberty)]),
                      HANDOFF_WRAPPER=str(check.work / "wrapper.v"), HANDOFF_SDC=f"{prefix}model_{flavour}.sdc",
                      HANDOFF_SLACKS=f"{prefix}model_{flavour}_slacks.txt")

        worst = pathlib.Path(f"{prefix}context_worst.txt")
        if not worst.is_file():
            raise Unchecked(f"{worst} is missing")
        for line in worst.read_text().splitlines():
            side, value = line.split()
            check.figures.append(f"worst {corner} {side} {float(value):.4f}")
        flat = read_slacks(f"{prefix}check_slacks.txt")
        model = read_slacks(f"{prefix}model_check_slacks.txt")
        flat_context = read_slacks(f"{prefix}context_slacks.txt")
        model_context = read_slacks(f"{prefix}model_context_slacks.txt")
        crossing = {key for key in set(flat) | set(model) if key[1] not in clocked.get(key[0], set())}
        for key in sorted((set(flat) ^ set(model)) - crossing):
            where = "flat" if key in flat else "in the model"
            check.fail(f"{corner}: {key[0]} {key[2]} against {key[1]} is timed only {where}")
        compared = sorted((set(flat) & set(model)) - crossing)
        if len(compared) < 50:
            raise Unchecked(f"{corner}: only {len(compared)} boundary checks to compare")
        tolerance = check.args.tolerance_ps / 1000
        for kind in KINDS:
            keys = [key for key in compared if directions.get(key[0]) == kind[0] and key[2] == kind[1]]
            if not keys:
                check.fail(f"{corner}: no {kind[2]} to compare")
                continue
            both = [key for key in keys if key in flat_context and key in model_context]
            if len(both) != len(keys):
                check.fail(f"{corner}: {kind[2]} is missing from the run with drivers")
                continue
            offsets = [model[key] - flat[key] for key in keys]
            context_offsets = [model_context[key] - flat_context[key] for key in both]
            check.figures.append(f"boundary {corner} {kind[0]} {kind[1]} {len(both)} "
                                 f"{min(flat_context[key] for key in both):.4f}")
            rows.append((corner, kind[2], len(keys), min(flat[key] for key in keys), min(model[key] for key in keys),
                         min(offsets), max(offsets), min(flat_context[key] for key in both),
                         min(model_context[key] for key in both), min(context_offsets), max(context_offsets)))
            for key in keys:
                difference = model[key] - flat[key]
                if difference > 0 or difference < -tolerance:
                    check.fail(f"{corner}: {kind[2]} of {key[0]} against {key[1]}: flat {flat[key]:.4f} ns, "
                               f"model {model[key]:.4f} ns, {difference * 1000:+.1f} ps")
        for key in sorted(crossing):
            if key in flat:
                check.report.append(f"  {corner}: {key[0]} {key[2]} against {key[1]} is a clock crossing, "
                                    f"bounded flat ({flat[key]:.3f} ns) and not by the model")
        check.report.append(f"  {corner}: {bare.group(1)} drivers without parasitics (no wire), none partly annotated")

    check.report.append("  Slack in ns under the SDC's derates, each data input at its driver's transition. On every boundary")
    check.report.append(f"  check the model must read no more slack than the netlist and at most {check.args.tolerance_ps:g} ps less.")
    check.report.append("  With the SDC's drivers as well the difference (model less flat) is shown and not judged.")
    check.report.append(f"  {'':37s} {'derates':^36s}   {'derates and drivers':^36s}")
    check.report.append(f"  {'corner':17s} {'check':13s} {'pairs':>5s} {'flat':>8s} {'model':>8s} {'diff ps':>18s}   "
                        f"{'flat':>8s} {'model':>8s} {'diff ps':>18s}")
    for corner, kind, count, flat_worst, model_worst, low, high, flat_context, model_context, context_low, context_high in rows:
        check.report.append(f"  {corner:17s} {kind:13s} {count:5d} {flat_worst:8.3f} {model_worst:8.3f} "
                            f"{low * 1000:+8.1f} to {high * 1000:+5.1f}   {flat_context:8.3f} {model_context:8.3f} "
                            f"{context_low * 1000:+8.1f} to {context_high * 1000:+5.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, help="corner name and its Liberty files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance-ps", type=float, default=3)
    args = parser.parse_args()
    args.corners = [entry[0] for entry in args.corner]
    args.corner_libs = {entry[0]: entry[1:] for entry in args.corner}

    check = Readback(args)
    facts_path = pathlib.Path(args.work) / "layout.txt"
    steps = [listing, constraints, timing]
    if facts_path.is_file():
        facts = read_facts(facts_path)
        steps[1:1] = [lambda check: layout(check, facts), lambda check: layout_stream(check, facts)]
    else:
        check.fail(f"{facts_path} is missing, so the layout views are not checked")
    for step in steps:
        try:
            step(check)
        except Unchecked as error:
            check.fail(f"check could not run: {error}")

    check.report.append("READ-BACK " + ("FAIL" if check.failures else "PASS"))
    text = "\n".join(check.report) + "\n"
    (check.work / "readback.txt").write_text(text)
    # The tables of the integration notes are written only from a read-back that passed
    if not check.failures:
        (check.work / "figures.txt").write_text("\n".join(check.figures) + "\n")
    print(text, end="")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
