#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from unit_names import part_of  # noqa: E402

DUMP = pathlib.Path(__file__).parent / "scripts" / "power_dump.tcl"
UNITS = ["pose_est", "peak_find", "vote_array", "edge_rx", "frame_ctrl", "ahb_regs",
         "warp_engine.coord", "warp_engine.cache", "warp_engine.blend", "warp_engine"]
GROUPS = ["registers", "clock network", "logic", "SRAMs"]
Register = collections.namedtuple("Register", "gate holder opened clocked changed milliwatt unchanged")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The sign-off script applies the activity with this loop at the end of its file
APPLIER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def fail(message):
    sys.exit(f"power_table: {message}")


def unit_name(instance):
    return part_of(instance, ("warp_engine",))


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# INPUTS

def read_power(path):
    power = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}:1: header {header} is not {POWER_HEADER}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or fields[0] in power:
                    raise ValueError
                parts = [float(field) for field in fields[2:5]]
                total = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if abs(sum(parts) - total) > 1e-6 * abs(total) + 1e-12:
                fail(f"{path}:{number}: internal, switching and leakage power do not add up to the total: "
                     f"{line.rstrip()}")
            power[fields[0]] = (fields[1], total * 1e3)
    return power


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text in APPLIER:
                continue
            match = ACTIVITY.match(text)
            try:
                if not match:
                    raise ValueError
                pin = match.group(1).replace("\\", "")
                if pin in activity:
                    raise ValueError
                activity[pin] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity line: {text}")
    return activity


def dump(odb, work):
    target = pathlib.Path(work) / "power_dump.tsv"
    target.unlink(missing_ok=True)
    environment = dict(os.environ, IPM_ODB=str(odb), IPM_POWER_DUMP=str(target))
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(DUMP)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        fail(f"dump of {odb} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    design = {"register": {}, "macro": {}, "port": set(), "cell": {}, "sink": {}, "other": []}
    for number, line in enumerate(target.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "register" and len(fields) == 5:
            design["register"][fields[1]] = (fields[2], fields[3].split(","), fields[4])
        elif kind == "macro" and len(fields) == 4:
            design["macro"][fields[1]] = (fields[2], fields[3].split(","))
        elif kind == "port" and len(fields) == 2:
            design["port"].add(fields[1])
        elif kind == "cell" and len(fields) == 6:
            design["cell"][fields[1]] = (fields[2], fields[4], fields[5])
        elif kind == "sink" and len(fields) == 5:
            design["sink"][fields[1]] = (fields[3], fields[4])
        elif kind == "other" and len(fields) == 5:
            design["other"].append(fields[1:])
        else:
            fail(f"{target}:{number}: unparsed dump line: {line}")
    return design


# CHECKS

def check_design(design, power, activity):
    if design["other"]:
        fail("the clock reaches pins that are neither a buffer, a gate nor a register: "
             + ", ".join(f"{name}/{pin} ({master})" for name, master, pin, _ in design["other"][:10]))
    if design["port"] & set(design["cell"]):
        fail(f"a clock port and a clock cell share a name: {design['port'] & set(design['cell'])}")
    listed = set(design["register"]) | set(design["macro"]) | set(design["cell"])
    missing = sorted(listed - set(power))
    if missing:
        fail(f"{len(missing)} instances of the database have no power, first {missing[0]}")
    unclocked = sorted((set(design["register"]) | set(design["macro"])) - set(design["sink"]))
    if unclocked:
        fail(f"{len(unclocked)} registers or macros are not reached from a clock port, first {unclocked[0]}")
    for name, (master, _) in power.items():
        if name in listed:
            continue
        if re.match(r"sg13g2_\w*df", master) or master.startswith("RM_") or "gcp" in master:
            fail(f"{name} ({master}) has power but is not a register, macro or clock cell of the database")
    for name, (_, pins, _) in design["register"].items():
        for pin in pins:
            if pin_key(name, pin) not in activity:
                fail(f"register pin {name}/{pin} has no activity")
    for name, (_, output, _) in design["cell"].items():
        if pin_key(name, output) not in activity:
            fail(f"clock pin {name}/{output} has no activity")


# CLOCK NETWORK SHARES

def clock_shares(design):
    children = collections.defaultdict(list)
    for name, (_, _, parent) in design["cell"].items():
        children[parent].append(name)
    pins = collections.defaultdict(collections.Counter)
    for name, (_, parent) in design["sink"].items():
        pins[parent][unit_name(name)] += 1

    # Clock pins below every cell, children before parents
    order = []
    stack = list(design["port"])
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(children[node])
    leaves = set()
    for node in reversed(order):
        if not any(pins[child] for child in children[node]):
            leaves.add(node)
        for child in children[node]:
            pins[node].update(pins[child])

    # A dummy load drives no register, so it goes with the registers of the net that it loads
    shares = {}
    stack = [(child, {"clock root": 1.0}) for port in design["port"] for child in children[port]]
    while stack:
        node, above = stack.pop()
        shares[node] = share_of(pins[node], node in leaves) if pins[node] else above
        stack.extend((child, shares[node]) for child in children[node])
    return shares


# A cell with several units below it is shared by clock pins when it is a leaf that mixes
# neighbours or when the units are parts of one (the warp engine's gate and its clones). Above the
# leaves, a cell that serves several units is counted as the clock root.
def share_of(pins, leaf):
    if len(pins) == 1 or leaf or len({unit.split(".")[0] for unit in pins}) == 1:
        total = sum(pins.values())
        return {unit: count / total for unit, count in pins.items()}
    return {"clock root": 1.0}


# CLOCK GATES ABOVE REGISTERS

def gate_above(name, design):
    parent = design["sink"][name][1]
    while parent in design["cell"]:
        master, _, above = design["cell"][parent]
        if "slgcp" in master:
            return parent
        parent = above
    return None


# TABLES

def list_table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    print()


def milliwatts(values):
    return f"{sum(values):.3f}" if values else "none"


def mean(values):
    return sum(values) / len(values) if values else None


# An exact zero is printed as 0, so that it cannot be taken for a small fraction rounded away
def fraction(value):
    if value == 0:
        return "0"
    return f"{value:.4f}" if value >= 1e-4 else f"{value:.1e}"


def ordered(units):
    extra = sorted(set(units) - set(UNITS) - {"top", "clock root"})
    return [unit for unit in UNITS + extra + ["top", "clock root"] if unit in units or unit in UNITS]


def power_by_unit(design, power, shares):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (_, milliwatt) in power.items():
        if name in design["cell"]:
            for unit, share in shares[name].items():
                groups[unit]["clock network"].append(milliwatt * share)
        elif name in design["register"]:
            groups[unit_name(name)]["registers"].append(milliwatt)
        elif name in design["macro"]:
            groups[unit_name(name)]["SRAMs"].append(milliwatt)
        else:
            groups[unit_name(name)]["logic"].append(milliwatt)

    rows = []
    sums = collections.defaultdict(float)
    for unit in ordered(groups):
        if unit not in groups:
            fail(f"no instance of unit {unit} in the power table")
        row = [unit]
        for group in GROUPS:
            row.append(milliwatts(groups[unit][group]))
            sums[group] += sum(groups[unit][group])
        row.append(f"{sum(sum(values) for values in groups[unit].values()):.3f}")
        rows.append(row)
    total = sum(sums.values())
    expected = sum(milliwatt for _, milliwatt in power.values())
    if abs(total - expected) > 0.01:
        fail(f"the groups add up to {total:.3f} mW, the power table to {expected:.3f} mW")
    rows.append(["total"] + [f"{sums[group]:.3f}" for group in GROUPS] + [f"{total:.3f}"])
    list_table("Power by unit and group (mW)", ["unit"] + GROUPS + ["total"], rows)


def gating_row(unit, registers):
    gated = [register.opened for register in registers if register.gate]
    return [
        unit,
        f"{len(registers):,}",
        f"{len(gated):,}",
        f"{sum(1 for register in registers if register.holder):,}",
        fraction(mean([register.clocked for register in registers])),
        fraction(mean(gated)) if gated else "no gates",
        fraction(mean([register.changed for register in registers])),
        f"{sum(register.milliwatt for register in registers):.3f}",
        f"{sum(register.unchanged for register in registers):.3f}",
    ]


def clock_gating(design, power, activity, frequency):
    units = collections.defaultdict(list)
    for name, (_, _, holder) in design["register"].items():
        clocked = activity[pin_key(name, design["sink"][name][0])][0] / (2 * frequency)
        changed = activity[pin_key(name, "Q")][0] / frequency
        gate = gate_above(name, design)
        opened = activity[pin_key(gate, design["cell"][gate][1])][0] / (2 * frequency) if gate else None

        # All of a register's power is taken as clock-pin power and scaled by the clocked cycles in
        # which Q keeps its value. A reset can change Q without a clock, so the share stops at zero.
        milliwatt = power[name][1]
        unchanged = milliwatt * max(0.0, clocked - changed) / clocked if clocked > 0 else 0.0
        units[unit_name(name)].append(Register(gate, holder, opened, clocked, changed, milliwatt, unchanged))

    rows = []
    for unit in ordered(units):
        if unit not in units:
            fail(f"unit {unit} has no registers")
        rows.append(gating_row(unit, units[unit]))
    rows.append(gating_row("total", [register for registers in units.values() for register in registers]))
    header = ["unit", "registers", "behind a clock gate", "with a hold multiplexer", "cycles clocked",
              "cycles gates open", "cycles Q changes", "register power (mW)", "clocked unchanged (mW)"]
    list_table(f"Clock gating by unit (fractions of {frequency / 1e6:.1f} MHz cycles)", header, rows)


def srams(design, power, activity):
    rows = []
    for name, (master, pins) in sorted(design["macro"].items()):
        ports = [port for port in "AB" if f"{port}_MEN" in pins]
        if not ports:
            fail(f"macro {name} ({master}) has no connected memory enable")
        enabled, written, read = [], [], []
        for port in ports:
            for pin in (f"{port}_MEN", f"{port}_WEN"):
                if pin_key(name, pin) not in activity:
                    fail(f"macro pin {name}/{pin} has no activity")
            men = activity[pin_key(name, f"{port}_MEN")][1]
            wen = activity[pin_key(name, f"{port}_WEN")][1]
            if wen > men:
                fail(f"macro {name} has {port}_WEN high for longer than {port}_MEN, so its writes "
                     "cannot be told from the duties")
            label = f"{port} " if len(ports) > 1 else ""
            enabled.append(label + fraction(men))
            written.append(label + fraction(wen))
            read.append(label + fraction(men - wen))
        rows.append([name, master, ", ".join(enabled), ", ".join(written), ", ".join(read),
                     f"{power[name][1]:.3f}"])
    rows.append(["total", "", "", "", "", f"{sum(power[name][1] for name in design['macro']):.3f}"])
    header = ["instance", "cell", "cycles enabled", "write cycles", "read cycles", "power (mW)"]
    list_table("SRAMs", header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, required=True,
                        help="sign-off folder with power, activity and layout")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the database dump")
    parser.add_argument("--period-ns", type=float, help="clock period, else from the activity of port clk")
    args = parser.parse_args()

    inputs = [args.signoff / "power" / "instances.tsv", args.signoff / "activity" / "activity.tcl",
              args.signoff / "layout" / "final.odb"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    power = read_power(inputs[0])
    activity = read_activity(inputs[1])
    if args.period_ns is not None:
        frequency = 1e9 / args.period_ns
    elif "clk" in activity and activity["clk"][0] > 0:
        frequency = activity["clk"][0] / 2
    else:
        fail(f"{inputs[1]} has no activity for port clk, so give --period-ns")

    if args.work is None:
        with tempfile.TemporaryDirectory() as folder:
            design = dump(inputs[2], folder)
    else:
        args.work.mkdir(parents=True, exist_ok=True)
        design = dump(inputs[2], args.work)
    check_design(design, power, activity)
    shares = clock_shares(design)

    power_by_unit(design, power, shares)
    clock_gating(design, power, activity, frequency)
    srams(design, power, activity)


if __name__ == "__main__":
    main()
