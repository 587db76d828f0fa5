#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed base, as edits for OpenROAD."""
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "gate"))
import netlist as nl  # noqa: E402

WIDTH = int(__import__("os").environ.get("CHANGE_PATTERNS", 65536))
MASK = (1 << WIDTH) - 1
FANOUT = 8
SPARE_LOGIC = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21o_1", "sg13g2_xor2_1",
               "sg13g2_mux2_1"]
SPARE_FLOP = "sg13g2_dfrbpq_1"
# ABC needs a buffer in its library
MAP_CELLS = SPARE_LOGIC + ["sg13g2_buf_2"]
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
INSERTED_OUTPUTS = ("scan_out",)


class ChangeError(Exception):
    pass


def canon(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


# LIBERTY FUNCTIONS
def liberty_cells(path):
    text = Path(path).read_text()
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cell = {"inputs": [], "outputs": {}, "state": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("\n    pin")[0])
            if direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction:
                cell["inputs"].append(pin.group(1))
        cells[name] = cell
    return cells


def compile_function(expression):
    code = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", expression):
        if token == "!":
            code.append("~")
        elif token == "*":
            code.append("&")
        elif token == "+":
            code.append("|")
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("MASK")
        elif token in "^()":
            code.append(token)
        else:
            code.append(f"v[{token!r}]")
    return eval("lambda v: (" + " ".join(code) + ") & MASK", {"MASK": MASK})


# NETLIST AND SIMULATION
def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


# A net that is 1 only when many inputs agree (a count at its top, say) would read 0 in every
# pattern at even odds and match a constant, and one that needs a whole address matched would match
# another by chance on a few patterns, so the patterns come in blocks of several odds: 1/2, 15/16,
# 31/32 and 1/8, made by OR and AND of even words.
BLOCK = WIDTH // 4


SALT = [""]


def keyed(key):
    generator = random.Random(SALT[0] + key)

    def word():
        return generator.getrandbits(BLOCK)

    high = word() | word() | word() | word()
    higher = high | word()
    low = word() & word() & word()
    return word() | (high << BLOCK) | (higher << (2 * BLOCK)) | (low << (3 * BLOCK))


class Design:
    """A flat netlist whose nets are simulated on random register, SRAM and port values."""

    def __init__(self, path, cells, macros):
        module = nl.parse_top(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.cells = {}
        self.connections = {}
        self.revision = {}
        for cell, name, connections in module.instances:
            inst = canon(name)
            self.cells[inst] = cell
            pins = {}
            for pin, expression in connections.items():
                pin_bits = bits(expression)
                if len(pin_bits) == 1:
                    pins[pin] = canon(pin_bits[0]) if pin_bits[0] else None
                else:
                    for position, net in enumerate(reversed(pin_bits)):
                        pins[f"{pin}[{position}]"] = canon(net) if net else None
            self.connections[inst] = pins
            if cell in cells:
                self.add_cell(inst, cell, cells[cell], pins)
            elif cell in macros:
                for pin, net in pins.items():
                    if net and macros[cell].get(pin.split("[")[0]) == "output":
                        self.driver[net] = ("key", f"macro:{inst}/{pin}")
                    elif net:
                        self.loads[net].append((inst, pin))
        for lhs, rhs in module.assigns:
            self.driver[canon(lhs)] = ("alias", canon(rhs))
        for port in module.ports:
            if module.directions[port] != "input":
                continue
            width = module.widths[port]
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit_name in names:
                held = HELD_PORTS.get(port)
                self.driver[bit_name] = ("const", held) if held is not None else ("key", f"port:{bit_name}")
        self.other = None
        self.outputs = [canon(lhs) for lhs, _ in module.assigns]
        for port in module.ports:
            if module.directions[port] == "output":
                width = module.widths[port]
                self.outputs += [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        self.values = {}

    def add_cell(self, inst, cell, model, pins):
        for pin in model["inputs"]:
            if pins.get(pin):
                self.loads[pins[pin]].append((inst, pin))
        if "g_revision" in inst:
            net = pins.get(next(iter(model["outputs"])))
            if net:
                self.driver[net] = ("key", f"revision:{inst}")
                self.revision[inst] = net
            return
        if model["state"]:
            if "D" in pins:
                self.flops[inst] = {"cell": cell, "pins": pins}
            for pin in model["outputs"]:
                if pins.get(pin):
                    key = f"state:{inst}"
                    self.driver[pins[pin]] = ("nkey" if pin.endswith("_N") else "key", key)
            return
        for pin, function in model["outputs"].items():
            if pins.get(pin) and function is not None:
                self.driver[pins[pin]] = ("gate", inst, cell, pin)

    def rename(self, old, new):
        self.flops[new] = self.flops.pop(old)
        self.cells[new] = self.cells.pop(old)
        self.connections[new] = self.connections.pop(old)
        for net, kind in self.driver.items():
            if kind[0] in ("key", "nkey") and kind[1] == f"state:{old}":
                self.driver[net] = (kind[0], f"state:{new}")
        for net, loads in self.loads.items():
            self.loads[net] = [(new if inst == old else inst, pin) for inst, pin in loads]

    def value(self, net, functions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.driver.get(current, ("const", 0))
            if kind[0] == "const":
                self.values[current] = MASK if kind[1] else 0
            elif kind[0] == "key":
                self.values[current] = keyed(kind[1])
            elif kind[0] == "nkey":
                self.values[current] = MASK ^ keyed(kind[1])
            elif kind[0] == "base":
                self.values[current] = self.other.value(kind[1], functions)
            elif kind[0] == "alias":
                if kind[1] not in self.values:
                    stack.append(kind[1])
                    continue
                self.values[current] = self.values[kind[1]]
            else:
                _, inst, cell, pin = kind
                inputs = {p: n for p, n in self.connections[inst].items() if p in functions[cell]["inputs"]}
                missing = [n for n in inputs.values() if n and n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                self.values[current] = functions[cell]["compiled"][pin](
                    {p: (self.values[n] if n else 0) for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


# LAYOUT
def read_layout(path):
    instances, nets = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst":
            instances[canon(fields[1])] = {"odb": fields[1], "master": fields[2], "x": int(fields[3]),
                                           "y": int(fields[4]), "dont_touch": fields[6] == "1"}
        elif fields[0] == "net":
            nets[canon(fields[1])] = {"odb": fields[1], "type": fields[2], "loads": int(fields[3]),
                                      "ports": int(fields[4])}
        else:
            raise ChangeError(f"unparsed layout line: {line[:80]}")
    return instances, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# PATCH
class Report(list):
    def append(self, line):
        print(line, flush=True)
        super().append(line)


def live_new_flops(change, functions, new_flops):
    """New registers whose outputs reach a base register, an output or a live new register; the rest
    are dead, as the floorplan's sweep found them in the base."""
    outputs = set(change.outputs)
    reach = {}
    for inst in new_flops:
        stack = [n for p, n in change.flops[inst]["pins"].items() if p.startswith("Q") and n]
        seen, found = set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.add(None)
            for load, pin in change.loads.get(net, []):
                if load in change.flops:
                    found.add(load)
                elif change.cells[load] in functions:
                    stack.extend(n for p, n in change.connections[load].items()
                                 if p in functions[change.cells[load]]["outputs"] and n)
                else:
                    found.add(None)
        reach[inst] = found
    live = set()
    while True:
        grown = {i for i in new_flops if i not in live and
                 any(r is None or r not in reach or r in live for r in reach[i])}
        if not grown:
            return sorted(live)
        live |= grown


# RECTIFICATION
# A register whose next state changed keeps the base's logic where it can. If the change's next state
# equals the base's D input combined by OR, AND or XOR with one net of the change's cone, or with its
# complement, the patch builds only that net's cone and one gate, and the base's own paths up to the old
# D input stay as they are, with their timing.
RECTIFIERS = {"or": ("sg13g2_or2_1", lambda b, x: b | x), "and": ("sg13g2_and2_1", lambda b, x: b & x),
              "xor": ("sg13g2_xor2_1", lambda b, x: b ^ x)}


def cone_nets(change, functions, net, new_q, by_value, limit=None):
    """The gates that the patch needs to build net, and the nets on the way; None past the limit or at
    a net that no gate drives and no base net matches."""
    gates, nets, seen, stack = [], [], set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append(current)
        if current in new_q:
            continue
        if change.value(current, functions) in by_value:
            continue
        kind = change.driver.get(current)
        if kind is None or kind[0] != "gate":
            return None
        gates.append(kind[1])
        if limit is not None and len(gates) > limit:
            return None
        stack.extend(n for p, n in change.connections[kind[1]].items()
                     if p in functions[kind[2]]["inputs"] and n)
    return gates, nets


def rectify(change, base, functions, changed, new_q, by_value, report):
    rectified = {}
    for index, inst in enumerate(changed):
        target = change.flops[inst]["pins"]["D"]
        base_net = base.flops[inst]["pins"].get("D")
        if not base_net or target in rectified:
            continue
        whole = cone_nets(change, functions, target, new_q, by_value)
        if whole is None:
            continue
        want = change.value(target, functions)
        have = base.value(base_net, functions)
        best, best_cost = None, len(whole[0])
        for net in whole[1]:
            if net == target:
                continue
            value = change.value(net, functions)
            for inverted in (False, True):
                operand = value ^ MASK if inverted else value
                for op, (cell, function) in RECTIFIERS.items():
                    # the operand's cone, the gate and the inverter must undercut the best so far
                    limit = best_cost - 2 - inverted
                    if limit < 0 or function(have, operand) != want:
                        continue
                    cone = cone_nets(change, functions, net, new_q, by_value, limit)
                    if cone is not None:
                        best_cost = len(cone[0]) + 1 + inverted
                        best = (best_cost, net, inverted, op, cone[0])
        if best is None:
            continue
        cost, net, inverted, op, cone = best
        name = f"rectify{index}"
        stand_in = f"{name}_base"
        change.driver[stand_in] = ("base", base_net)
        operand = net
        gates = [name]
        if inverted:
            operand = f"{name}_operand"
            change.cells[f"{name}_inv"] = "sg13g2_inv_1"
            change.connections[f"{name}_inv"] = {"A": net, "Y": operand}
            gates.append(f"{name}_inv")
        cell, function = RECTIFIERS[op]
        change.cells[name] = cell
        change.connections[name] = {"A": stand_in, "B": operand, "X": target}

        def value(stand_in=stand_in, net=net, inverted=inverted, function=function):
            operand = change.value(net, functions)
            return function(change.value(stand_in, functions), operand ^ MASK if inverted else operand)

        rectified[target] = {"gates": gates, "inputs": [stand_in, net], "value": value}
        report.append(f"rectify: {inst} takes the base's D {op} {'not ' if inverted else ''}{net}: "
                      f"{cost} gates in place of {len(whole[0])}")
    return rectified


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final database, or its flat netlist")
    parser.add_argument("--layout", required=True, help="instances and nets of that database")
    parser.add_argument("--change", required=True, help="flat netlist of the resynthesized change")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    functions = liberty_cells(args.liberty)
    for model in functions.values():
        model["compiled"] = {pin: compile_function(f) for pin, f in model["outputs"].items() if f}
    macros = nl.model_ports(args.macro_models)
    base = Design(nl.write_netlist(args.base, args.work), functions, macros)
    change = Design(args.change, functions, macros)
    instances, layout_nets = read_layout(args.layout)
    report = Report()

    # Revision bits: the base's loads read the cell that the change's loads read
    flips = []
    for inst, net in change.revision.items():
        if change.loads.get(net) and not base.loads.get(base.revision.get(inst, "")):
            bit = inst.rsplit(".", 1)[0]
            other = next(i for i in base.revision if i.startswith(bit + ".") and i != inst)
            flips.append((other, inst))
            base.driver[base.revision[other]] = ("key", f"revision:{inst}")
    for old, new in flips:
        report.append(f"revision: the loads of {old} move to {new}")

    # Every base net by its value
    by_value = defaultdict(list)
    for net in list(base.driver):
        if layout_nets.get(net, {}).get("type") == "CLOCK":
            continue
        value = base.value(net, functions)
        if value not in (0, MASK):
            by_value[value].append(net)

    # Registers that synthesis left unnamed (a recoded state machine) pair up in order within their unit
    spare_names = {i for i in base.flops if i.startswith("spare_")}
    anonymous = re.compile(r"(.*/)_(\d+)_$")
    unpaired = defaultdict(lambda: ([], []))
    for side, names in ((0, set(base.flops) - set(change.flops) - spare_names),
                        (1, set(change.flops) - set(base.flops))):
        for name in names:
            match = anonymous.match(name)
            if match:
                unpaired[match.group(1)][side].append((int(match.group(2)), name))
    for unit, (base_names, change_names) in sorted(unpaired.items()):
        if len(base_names) != len(change_names):
            raise ChangeError(f"{len(base_names)} unnamed registers in {unit} of the base, {len(change_names)} in the change")
        for (_, base_name), (_, change_name) in zip(sorted(base_names), sorted(change_names)):
            change.rename(change_name, base_name)
        report.append(f"registers: {len(base_names)} unnamed registers of {unit} paired in order")

    # Changed and new registers
    new_flops = live_new_flops(change, functions, sorted(set(change.flops) - set(base.flops)))
    lost = sorted(set(base.flops) - set(change.flops) - spare_names)
    if lost:
        raise ChangeError(f"{len(lost)} registers of the base are not in the change, first {lost[0]}")
    changed = []
    for inst in sorted(change.flops):
        if inst not in base.flops:
            continue
        for pin in ("D", "RESET_B"):
            change_net = change.flops[inst]["pins"].get(pin)
            base_net = base.flops[inst]["pins"].get(pin)
            if change_net is None and base_net is None:
                continue
            if change.value(change_net, functions) != base.value(base_net, functions):
                if pin == "RESET_B":
                    raise ChangeError(f"the reset of {inst} changed, which the change flow does not map")
                changed.append(inst)
    for port in change.outputs:
        if port.startswith(INSERTED_OUTPUTS):
            continue
        if port in base.driver and change.value(port, functions) != base.value(port, functions):
            raise ChangeError(f"output {port} changed outside a register, which the change flow does not map")
    report.append(f"registers: {len(new_flops)} new, {len(changed)} with a new next state")

    # The cone that the base lacks, from each target back to matched nets
    new_q = {}
    for inst in new_flops:
        for pin, net in change.flops[inst]["pins"].items():
            if pin.startswith("Q") and net:
                new_q[net] = inst
    targets = [change.flops[i]["pins"]["D"] for i in changed + new_flops]
    change.other = base
    rectified = rectify(change, base, functions, changed, new_q, by_value, report)
    cut, gates, seen = {}, [], set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_q:
            continue
        if net in rectified:
            gates.extend(rectified[net]["gates"])
            stack.extend(rectified[net]["inputs"])
            continue
        value = change.value(net, functions)
        if value in by_value and net not in targets:
            cut[net] = by_value[value]
            continue
        if net in targets and value in by_value:
            cut[net] = by_value[value]
            continue
        kind = change.driver.get(net)
        if kind is None or kind[0] != "gate":
            raise ChangeError(f"net {net} of the change matches no base net and has no gate driver ({kind})")
        gates.append(kind[1])
        model = functions[kind[2]]
        stack.extend(n for p, n in change.connections[kind[1]].items() if p in model["inputs"] and n)
    report.append(f"patch: {len(gates)} gates of the change between {len(cut)} matched nets and the targets")

    # Mapping onto the spare functions
    verilog = ["module patch ("]
    ports, body, names = [], [], {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = sorted(set(cut) - set(targets)) + sorted(new_q)
    outputs = sorted(set(targets) - set(cut))
    for net in inputs:
        ports.append(f"  input {local(net)}")
    for net in outputs:
        ports.append(f"  output o_{local(net)}")
    for index, inst in enumerate(gates):
        cell = change.cells[inst]
        pins = ", ".join(f".{p}({local(n)})" for p, n in change.connections[inst].items() if n)
        body.append(f"  {cell} g{index} ({pins});")
    for net in outputs:
        body.append(f"  assign o_{local(net)} = {local(net)};")
    verilog[0] += "\n" + ",\n".join(ports) + "\n);"
    verilog += [f"  wire {n};" for n in names.values() if f"  input {n}" not in ports]
    verilog += body + ["endmodule", ""]
    rename, joined, local_to_net = {}, {}, {v: k for k, v in names.items()}
    mapped_instances = []
    if gates:
        (args.work / "patch.v").write_text("\n".join(verilog))
        dont_use = " ".join(f"-dont_use {name}" for name in functions if name not in MAP_CELLS)
        script = (f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {args.work / 'patch.v'}; "
                  f"hierarchy -top patch; flatten; opt; techmap; opt; abc -liberty {args.liberty} {dont_use}; "
                  f"opt_clean -purge; stat; write_verilog -noattr {args.work / 'mapped.v'}")
        result = subprocess.run(["yosys", "-q", "-l", str(args.work / "map.log"), "-p", script])
        if result.returncode != 0:
            raise ChangeError(f"yosys failed mapping the patch, see {args.work / 'map.log'}")
        mapped = nl.parse_top(args.work / "mapped.v", top="patch")
        mapped_instances = mapped.instances
        bad = [c for c, _, _ in mapped.instances if c not in MAP_CELLS]
        if bad:
            raise ChangeError(f"the patch mapped onto cells without spares: {sorted(set(bad))}")

        # A gate output that drives a target takes the target's name, and a target that the mapping
        # joined straight to an input takes that input's net
        aliases = {canon(lhs): canon(rhs) for lhs, rhs in mapped.assigns}

        def source(name):
            name = canon(name)
            while name in aliases:
                name = aliases[name]
            return name

        for net in outputs:
            target, driver = net, source(f"o_{local(net)}")
            if driver in local_to_net and local_to_net[driver] in new_q:
                joined[target] = local_to_net[driver]
            elif driver in local_to_net:
                cut[target] = cut[local_to_net[driver]]
            else:
                rename[driver] = target

    def resolve(name):
        name = source(name) if gates else canon(name)
        if name in rename:
            return rename[name]
        if name in local_to_net:
            return local_to_net[name]
        return f"patch:{name}"

    # Nets of the mapped patch: base nets (cut), new flop outputs, targets, and new internal nets
    mapped_gates = []
    for cell, name, connections in mapped_instances:
        pins = {p: resolve(n) for p, n in connections.items() if n}
        mapped_gates.append({"cell": cell, "name": canon(name), "pins": pins})
    report.append(f"mapped: {len(mapped_gates)} gates: " +
                  ", ".join(f"{c} {sum(g['cell'] == c for g in mapped_gates)}" for c in MAP_CELLS))

    # Spares by master, with places
    free = defaultdict(list)
    for inst, data in instances.items():
        if inst.startswith("spare_") and not inst.split("_")[-1].startswith(("tie", "high")):
            free[data["master"]].append(inst)
    cluster_ties = {}
    for inst, data in instances.items():
        if inst.startswith("spare_") and (inst.endswith("_high") or "_tie" in inst):
            cluster_ties.setdefault(inst.rsplit("_", 1)[0], {})[inst.rsplit("_", 1)[1]] = inst

    def place_of(inst):
        data = instances[inst]
        return (data["x"], data["y"])

    def driver_place(net):
        kind = base.driver.get(net)
        if kind and kind[0] == "gate":
            return place_of(kind[1])
        if kind and kind[0] in ("key", "nkey") and kind[1].startswith(("state:", "macro:", "revision:")):
            inst = kind[1].split(":", 1)[1].split("/")[0] if kind[1].startswith("macro:") else kind[1].split(":", 1)[1]
            inst = kind[1].split(":", 1)[1].rsplit("/", 1)[0] if kind[1].startswith("macro:") else inst
            if inst in instances:
                return place_of(inst)
        for load_inst, _ in base.loads.get(net, []):
            if load_inst in instances:
                return place_of(load_inst)
        return None

    # Places: targets and matched nets are fixed, the rest settle between them
    fixed = {}
    for inst in changed:
        fixed[change.flops[inst]["pins"]["D"]] = place_of(inst)
    net_users = defaultdict(list)
    nodes = [("gate", index) for index in range(len(mapped_gates))] + [("flop", inst) for inst in new_flops]
    for index, gate in enumerate(mapped_gates):
        for net in gate["pins"].values():
            net_users[net].append(("gate", index))
    for inst in new_flops:
        pins = change.flops[inst]["pins"]
        for pin in ("D",) + tuple(p for p in pins if p.startswith("Q")):
            if pins.get(pin):
                net_users[pins[pin]].append(("flop", inst))
    cut_places = {net: [p for p in (driver_place(c) for c in candidates) if p] for net, candidates in cut.items()}
    all_fixed = list(fixed.values()) + [p for places in cut_places.values() for p in places[:1]]
    start = centre(all_fixed) or (0, 0)
    place = {node: start for node in nodes}

    def node_nets(node):
        if node[0] == "gate":
            return list(mapped_gates[node[1]]["pins"].values())
        pins = change.flops[node[1]]["pins"]
        return [n for p, n in pins.items() if n and (p == "D" or p.startswith("Q"))]

    def net_place(net, node):
        if net in fixed:
            return fixed[net]
        if net in cut_places and cut_places[net]:
            return min(cut_places[net], key=lambda p: distance(p, place[node]))
        others = [place[user] for user in net_users[net] if user != node]
        return centre(others)

    # A new flop is drawn to the leaves of its own clock with room, so that its clock pin is a short
    # wire from one of them
    def clock_leaves(inst):
        clock = change.flops[inst]["pins"].get("CLK")
        siblings = [f for f, data in change.flops.items() if data["pins"].get("CLK") == clock and f in base.flops]
        return {base.flops[f]["pins"]["CLK"] for f in siblings}

    leaf_centres = {}
    for inst in new_flops:
        roomy = [n for n in clock_leaves(inst) if n in layout_nets and layout_nets[n]["loads"] < FANOUT]
        leaf_centres[inst] = [c for c in (centre([place_of(i) for i, _ in base.loads[n] if i in instances])
                                          for n in roomy) if c]

    for _ in range(30):
        for node in nodes:
            points = [net_place(net, node) for net in node_nets(node)]
            points = [p for p in points if p]
            if node[0] == "flop" and leaf_centres[node[1]]:
                points += 2 * [min(leaf_centres[node[1]], key=lambda c: distance(c, place[node]))]
            if points:
                place[node] = centre(points)

    # New flops first, then gates, each onto the nearest free spare of its master. A new flop takes the
    # free spare flop nearest to a driver of its clock's leaves with room: a spare buffer can repeat a
    # long data wire, but nothing can repeat a clock leaf, and in run change_2 a flop 413 um from its
    # leaf's driver broke the clock slew limit at the typical corner.
    leaf_drivers = {}
    for inst in new_flops:
        roomy = [n for n in clock_leaves(inst) if n in layout_nets and layout_nets[n]["loads"] < FANOUT]
        leaf_drivers[inst] = [d for d in (driver_place(n) for n in roomy) if d]
    assigned = {}
    for node in [n for n in nodes if n[0] == "flop"] + [n for n in nodes if n[0] == "gate"]:
        master = SPARE_FLOP if node[0] == "flop" else mapped_gates[node[1]]["cell"]
        if not free[master]:
            raise ChangeError(f"no free spare {master} left")
        if node[0] == "flop" and leaf_drivers[node[1]]:
            spare = min(free[master], key=lambda i: min(distance(place_of(i), d) for d in leaf_drivers[node[1]]))
        else:
            spare = min(free[master], key=lambda i: distance(place_of(i), place[node]))
        free[master].remove(spare)
        assigned[node] = spare
        place[node] = place_of(spare)

    # EDITS
    edits = ["set block [ord::get_db_block]", "set touched {}",
             "proc change_net {block name} {",
             "  set net [$block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
             "  return $net", "}",
             "# A spare is dont_touch, which also bars its pins from changing, so it is lifted for the edit",
             "proc change_pin {block name pin net} {",
             "  global touched",
             "  set inst [$block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"change: no instance $name\" }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} { error \"change: no pin $name/$pin\" }",
             "  set kept [$inst isDoNotTouch]",
             "  $inst setDoNotTouch 0",
             "  if {[$iterm getNet] ne \"NULL\"} { lappend touched [[$iterm getNet] getName]; $iterm disconnect }",
             "  $iterm connect $net",
             "  $inst setDoNotTouch $kept",
             "  lappend touched [$net getName]", "}"]
    added_loads = defaultdict(int)
    used_pairs = set()
    table = ["function\tspare\tdistance_um"]
    new_nets = {}

    def odb_net(net, user_place):
        """The base net, or a copy of it by value, nearest to the user with room under the fanout limit."""
        if net in new_q or net not in cut:
            if net not in new_nets:
                # A new register's output is named as in the change, so that its crossing has the word's name
                register = re.sub(r"\$_.*$", "", new_q.get(net, ""))
                named = register.replace("[", "\\[").replace("]", "\\]")
                new_nets[net] = named if register and register not in layout_nets else f"change_net{len(new_nets)}"
            return new_nets[net], True
        value = change.value(net, functions)
        if value in (0, MASK):
            raise ChangeError(f"constant {net} in the patch, which the change flow leaves to the cluster ties")
        choices = [c for c in cut[net] if c in layout_nets and
                   layout_nets[c]["loads"] + added_loads[c] < FANOUT and driver_place(c)]
        if not choices:
            raise ChangeError(f"no copy of {net} with room for another load")
        best = min(choices, key=lambda c: distance(driver_place(c), user_place))
        added_loads[best] += 1
        used_pairs.add((net, best))
        return layout_nets[best]["odb"], False

    def net_ref(net, user_place):
        name, created = odb_net(net, user_place)
        return f"[change_net $block {{{name}}}]" if created else f"[$block findNet {{{name}}}]"

    for node, spare in assigned.items():
        spare_odb = instances[spare]["odb"]
        if node[0] == "gate":
            gate = mapped_gates[node[1]]
            points = []
            for pin, net in gate["pins"].items():
                edits.append(f"change_pin $block {{{spare_odb}}} {pin} {net_ref(net, place_of(spare))}")
                point = net_place(net, node)
                if point:
                    points.append(point)
            span = max((distance(p, place_of(spare)) for p in points), default=0) / 1000
            table.append(f"{gate['cell']}\t{spare}\t{span:.0f}")
        else:
            inst = node[1]
            pins = change.flops[inst]["pins"]
            edits.append(f"change_pin $block {{{spare_odb}}} D {net_ref(joined.get(pins['D'], pins['D']), place_of(spare))}")
            for pin in [p for p in pins if p.startswith("Q") and pins[p]]:
                edits.append(f"change_pin $block {{{spare_odb}}} Q {net_ref(pins[pin], place_of(spare))}")
            reset = pins.get("RESET_B")
            if reset and change.value(reset, functions) != MASK:
                candidates = [c for c in by_value.get(change.value(reset, functions), [])
                              if c in layout_nets and layout_nets[c]["loads"] + added_loads[c] < FANOUT]
                if not candidates:
                    raise ChangeError(f"no reset net with room for {inst}")
                best = min(candidates, key=lambda c: distance(driver_place(c) or (0, 0), place_of(spare)))
                added_loads[best] += 1
                edits.append(f"change_pin $block {{{spare_odb}}} RESET_B [$block findNet {{{layout_nets[best]['odb']}}}]")
            clock = pins.get("CLK")
            leaves = clock_leaves(inst)
            current = base.connections[spare].get("CLK")
            if current not in leaves:
                roomy = [n for n in leaves if n in layout_nets and layout_nets[n]["loads"] + added_loads[n] < FANOUT]
                if not roomy:
                    raise ChangeError(f"no clock leaf of {clock} with room for {inst}")
                leaf_places = {n: driver_place(n) or centre([place_of(i) for i, _ in base.loads[n] if i in instances])
                               for n in roomy}
                current = min(roomy, key=lambda n: distance(leaf_places[n], place_of(spare)))
                added_loads[current] += 1
                edits.append(f"change_pin $block {{{spare_odb}}} CLK [$block findNet {{{layout_nets[current]['odb']}}}]")
            # A register's distance is its clock pin's from the driver of its leaf
            leaf_driver = driver_place(current)
            span = distance(leaf_driver, place_of(spare)) / 1000 if leaf_driver else 0
            table.append(f"register {inst}\t{spare}\t{span:.0f}")
    for inst in changed:
        inst_odb = instances[inst]["odb"]
        target = change.flops[inst]["pins"]["D"]
        edits.append(f"change_pin $block {{{inst_odb}}} D {net_ref(joined.get(target, target), place_of(inst))}")
    for old, new in flips:
        old_net = layout_nets[base.revision[old]]["odb"]
        new_net = layout_nets[base.revision[new]]["odb"]
        for load_inst, pin in base.loads[base.revision[old]]:
            edits.append(f"change_pin $block {{{instances[load_inst]['odb']}}} {pin} [$block findNet {{{new_net}}}]")
        edits.append(f"lappend touched {{{old_net}}}")
    # Every pairing that the edits use holds again on patterns of a new seed
    SALT[0] = "check:"
    base.values, change.values = {}, {}
    wrong = [(c, b) for c, b in sorted(used_pairs) if change.value(c, functions) != base.value(b, functions)]
    if wrong:
        raise ChangeError(f"{len(wrong)} pairings fail on new patterns, first {wrong[0][0]} with {wrong[0][1]}")
    for target, entry in sorted(rectified.items()):
        if change.value(target, functions) != entry["value"]():
            raise ChangeError(f"the rectified next state {target} fails on new patterns")
    if rectified:
        report.append(f"check: {len(rectified)} rectified next states hold on patterns of a new seed")
    report.append(f"check: {len(used_pairs)} pairings of change and base nets hold on patterns of a new seed")
    edits.append("set touched [lsort -unique $touched]")
    (args.work / "edits.tcl").write_text("\n".join(edits) + "\n")
    (args.work / "mapping.tsv").write_text("\n".join(table) + "\n")
    report.append(f"edits: {len(assigned)} spares used, {len(new_nets)} new nets")
    (args.work / "patch.txt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ChangeError, nl.NetlistError) as error:
        sys.exit(f"change: {error}")
