import os
import re
import shutil
import subprocess
from pathlib import Path

TOP = "hakea_ipm"
HERE = Path(__file__).resolve().parent
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
EMPTY_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def require_tool(name):
    if shutil.which(name) is None:
        raise NetlistError(f"{name} not found on PATH")


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


# NETLIST FROM A DATABASE
def write_netlist(path, out_dir):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} not found")
    if path.suffix != ".odb":
        return path
    require_tool("openroad")
    verilog = out_dir / (path.stem + ".v")
    script = out_dir / "write_netlist.tcl"
    script.write_text(
        f"read_db {{{path}}}\n"
        "set empty {}\n"
        "foreach master [[ord::get_db] getLibs] {\n"
        "  foreach cell [$master getMasters] {\n"
        f"    if {{[regexp {{{EMPTY_CELL.pattern}}} [$cell getName]]}} {{ lappend empty [$cell getName] }}\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $empty {{{verilog}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out_dir / "write_netlist.log")
    if not verilog.is_file():
        raise NetlistError(f"openroad wrote no netlist from {path}")
    return verilog


# CELL AND SRAM MODELS
def cell_models(out_dir):
    require_tool("yosys")
    liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    if not liberty.is_file():
        raise NetlistError(f"cell Liberty {liberty} not found")
    models = out_dir / "sg13g2_cells.v"

    # The latch clock gates have a statetable, which read_liberty cannot model; they come from our own file.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        out_dir / "cell_models.log")
    return [models, HERE / "sg13g2_clock_gates.v"]


def sram_models():
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [sram_dir / f"{name}.v" for name in SRAMS + SRAM_CORES]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise NetlistError("SRAM models not found: " + ", ".join(missing))
    return files


def model_ports(files):
    ports = {}
    for path in files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\S+?)\s*[(#;]", line)
            if match:
                module = match.group(1)
                ports[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if module and match:
                names = re.sub(r"\[[^]]*\]|\b(wire|reg|logic)\b|;", " ", match.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        ports[module][name] = match.group(1)
    return ports


# NETLIST PARSER
class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.connections = {}
        self.spans = {}
        self.assigns = []
        self.text_span = None


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        yield kind, match.group(kind), match.start()


def expression(stream, index, stop):
    parts = []
    depth = 0
    while True:
        kind, value, _ = stream[index]
        if depth == 0 and value in stop:
            return " ".join(parts).replace(" [ ", "[").replace(" ]", "]").replace(" : ", ":"), index
        if value in "({[":
            depth += 1
        elif value in ")}]":
            depth -= 1
        parts.append(value)
        index += 1


def parse_top(path, top=TOP):
    text = Path(path).read_text(errors="replace")
    stream = list(tokens(text))
    index = 0
    while index < len(stream):
        if stream[index][1] == "module" and stream[index + 1][1].lstrip("\\") == top:
            break
        index += 1
    else:
        raise NetlistError(f"module {top} not found in {path}")
    module = Module(top, path)
    start = stream[index][2]
    index += 2
    if stream[index][1] == "(":
        index += 1
        while stream[index][1] != ")":
            if stream[index][1] != ",":
                module.ports.append(stream[index][1])
            index += 1
        index += 1
    index += 1

    while True:
        kind, value, position = stream[index]
        if value == "endmodule":
            module.text_span = (start, position + len(value))
            return module
        if value in ("input", "output", "inout", "wire", "reg"):
            index += 1
            width = 1
            if stream[index][1] in ("wire", "reg"):
                index += 1
            if stream[index][1] == "[":
                msb, lsb = int(stream[index + 1][1]), int(stream[index + 3][1])
                width = abs(msb - lsb) + 1
                index += 5
            while stream[index][1] != ";":
                if stream[index][1] != ",":
                    if value in ("input", "output", "inout"):
                        module.directions[stream[index][1]] = value
                        module.widths[stream[index][1]] = width
                index += 1
            index += 1
        elif value == "assign":
            lhs, index = expression(stream, index + 1, ("=",))
            rhs, index = expression(stream, index + 1, (";",))
            module.assigns.append((lhs, rhs))
            index += 1
        elif kind in ("name", "escaped"):
            cell = value
            start_statement = position
            name = stream[index + 1][1]
            index += 2
            if stream[index][1] == "#":
                _, index = expression(stream, index + 1, ("(",))
                index += 1
                _, index = expression(stream, index, (")",))
                index += 1
                name = stream[index][1]
                index += 1
            if stream[index][1] != "(":
                raise NetlistError(f"cannot parse statement at {cell} {name} in {path}")
            index += 1
            connections = {}
            while stream[index][1] != ")":
                if stream[index][1] == ".":
                    pin = stream[index + 1][1]
                    net, index = expression(stream, index + 3, (")",))
                    connections[pin] = net
                index += 1
            module.instances.append((cell, name, connections))
            module.connections[name] = connections
            index += 1
            module.spans[name] = (start_statement, stream[index][2] + 1)
            index += 1
        else:
            raise NetlistError(f"unexpected '{value}' in module {top} of {path}")


def check_models(module, ports):
    unknown = sorted({cell for cell, _, _ in module.instances if cell not in ports})
    if unknown:
        raise NetlistError("no model for cells: " + ", ".join(unknown))


def drivers(module, ports):
    driven = {}
    for cell, name, connections in module.instances:
        for pin, net in connections.items():
            if ports.get(cell, {}).get(pin) == "output":
                driven[net] = (cell, name, pin)
    for lhs, rhs in module.assigns:
        driven[lhs] = ("assign", rhs, None)
    return driven


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def bench_ports(module):
    declarations = []
    for port in module.ports:
        width = module.widths[port]
        kind = "reg" if module.directions[port] == "input" else "wire"
        declarations.append(f"  {kind} [{width - 1}:0] {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return "\n".join(declarations), connections
