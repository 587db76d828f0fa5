#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

SCRIPTS = Path(__file__).resolve().parent / "scripts"
UNIT_SCALE = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
LENGTH_BINS = (0, 20, 100, 500)

# A layer with less than this share of the signal wire gets no line in the
# output, because its fitted value would be mostly noise.
MIN_LENGTH_SHARE = 0.002

# Every net is weighted by its extracted value to the power -0.4, so short nets
# count for more than in a plain least-squares fit. Global routing draws short
# nets up to half again longer than the router does, mostly on Metal2, and an
# unweighted fit leaves them about 30 % heavy. A gate is sized to its load, so
# the delay error follows the relative error of the load. The exponent was set
# by the setup slack of the global route estimate against the extraction.
WEIGHT_EXPONENT = 0.4

# Weights stop growing below this percentile of the extracted values, so a
# few near-empty nets cannot steer the fit. A percentile keeps the fit
# independent of the corner's capacitance scale.
WEIGHT_FLOOR_PERCENTILE = 10

# Probe values in the liberty units (kohm/um, pF/um), so a net's estimated
# capacitance in fF or resistance in ohm is its length in um.
PROBE = 1e-3
PROBE_OFF = 1e-12


class InputError(Exception):
    pass


# DATABASES

def openroad(script, environment, what):
    run = subprocess.run(
        ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
        env=dict(os.environ, **environment), capture_output=True, text=True)
    if run.returncode != 0:
        raise InputError(f"{what} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return run.stdout


def check_odb(odb):
    if not Path(odb).is_file():
        raise InputError(f"database {odb} not found")


def dump_wire_lengths(odb, directory):
    check_odb(odb)
    output = Path(tempfile.mkdtemp(dir=directory)) / f"{Path(odb).stem}_wires.tsv"
    openroad(SCRIPTS / "wire_lengths.tcl",
             {"WIRE_ODB": str(odb), "WIRE_LENGTHS_FILE": str(output)}, f"wire dump of {odb}")
    if not output.is_file():
        raise InputError(f"wire dump of {odb} wrote nothing")
    return output


def read_wire_lengths(path):
    """Type, macro flag, pins and routed row of every net."""
    if not Path(path).is_file():
        raise InputError(f"wire length table {path} not found")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "net" not in rows[0] or "pins" not in rows[0]:
        raise InputError(f"{path} is not a wire length table from wire_lengths.tcl")
    return {unescape(row["net"]): row for row in rows}


def unescape(name):
    return name.replace("\\", "")


# ESTIMATE PROBES

PROBE_SCRIPT = """
set off {off}
set probe {probe}
read_db $::env(PROBE_ODB)
set tech [ord::get_db_tech]

set metals {{}}
set cuts {{}}
foreach layer [$tech getLayers] {{
  if {{ [$layer getType] == "ROUTING" }} {{
    lappend metals [$layer getName]
  }} elseif {{ [$layer getType] == "CUT" && [$layer getLowerLayer] != "NULL"
              && [[$layer getLowerLayer] getType] == "ROUTING" }} {{
    lappend cuts [$layer getName]
  }}
}}
if {{ $::env(PROBE_MODE) == "-placement" }} {{
  set corners {{wire}}
}} else {{
  set corners [concat $metals $cuts]
}}
define_corners {{*}}$corners
puts "CORNERS $corners"

# The liberty sets the command units, which set_wire_rc needs
read_liberty -corner [lindex $corners 0] $::env(PROBE_LIBERTY)

foreach corner $corners {{
  foreach layer $metals {{
    set_layer_rc -corner $corner -layer $layer -resistance $off -capacitance $off
  }}
  foreach layer $cuts {{
    set_layer_rc -corner $corner -via $layer -resistance $off
  }}
  set_wire_rc -corner $corner -signal -resistance $probe -capacitance $probe
  set_wire_rc -corner $corner -clock -resistance $probe -capacitance $probe
  if {{ [lsearch $metals $corner] >= 0 }} {{
    set_layer_rc -corner $corner -layer $corner -resistance $probe -capacitance $probe
  }} elseif {{ [lsearch $cuts $corner] >= 0 }} {{
    set_layer_rc -corner $corner -via $corner -resistance $probe
  }}
}}
estimate_parasitics $::env(PROBE_MODE) -spef_file $::env(PROBE_SPEF)
"""


def probe_estimate(odb, mode, liberty, directory):
    """Per-net length seen by estimate_parasitics, from one corner per layer.

    Each corner gives one metal or via a unit value and every other layer almost
    nothing, so the corner's SPEF holds that layer's length or via count per net.
    """
    check_odb(odb)
    script = Path(directory) / "probe.tcl"
    script.write_text(PROBE_SCRIPT.format(off=PROBE_OFF, probe=PROBE))
    stem = Path(directory) / f"{Path(odb).stem}_probe"
    log = openroad(script, {"PROBE_ODB": str(odb), "PROBE_MODE": mode, "PROBE_LIBERTY": str(liberty),
                    "PROBE_SPEF": f"{stem}.spef"},
                   f"estimate_parasitics {mode} on {odb}")
    corners = next((line.split()[1:] for line in log.splitlines() if line.startswith("CORNERS ")), None)
    if not corners:
        raise InputError(f"probe of {odb} reported no corners")
    paths = {corner: Path(f"{stem}_{corner}.spef") for corner in corners}
    if len(corners) == 1 and not paths[corners[0]].is_file():
        paths = {corners[0]: Path(f"{stem}.spef")}
    with ThreadPoolExecutor(4) as pool:
        spefs = dict(zip(paths, pool.map(read_spef, paths.values())))
    lengths = {}
    for corner, spef in spefs.items():
        for net, (cap, res) in spef.items():
            lengths.setdefault(net, {})[corner] = (cap / (PROBE * 1e-12), res / (PROBE * 1e3))
    return corners, lengths


# EXTRACTION

def unit(words, path):
    try:
        return float(words[1]) * UNIT_SCALE[words[2].upper()]
    except (IndexError, KeyError, ValueError):
        raise InputError(f"{path}: cannot read unit line '{' '.join(words)}'")


def read_spef(path):
    """Wire capacitance (F, summed *CAP entries) and summed resistance (ohm) of every net."""
    if not Path(path).is_file():
        raise InputError(f"SPEF {path} not found")
    cap_unit = res_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path, errors="replace") as spef:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise InputError(f"{path} does not start with a *SPEF header")
        for number, line in enumerate(spef, 2):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "*C_UNIT":
                    cap_unit = unit(words, path)
                elif key == "*R_UNIT":
                    res_unit = unit(words, path)
                elif key == "*D_NET":
                    net = [0.0, 0.0]
                    nets[unescape(names.get(words[1], words[1]))] = net
                    section = None
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                elif key == "*END":
                    net = section = None
                elif net is not None and section == "*CAP":
                    net[0] += float(words[-1])
                elif net is not None and section == "*RES":
                    net[1] += float(words[3])
                elif net is None and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                    names[key] = words[1]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if cap_unit is None or res_unit is None:
        raise InputError(f"{path} has no *C_UNIT or *R_UNIT line")
    if not nets:
        raise InputError(f"{path} has no *D_NET section")
    return {name: (cap * cap_unit, res * res_unit) for name, (cap, res) in nets.items()}


# FIT

def nnls(matrix, target, iterations=200):
    """Lawson-Hanson non-negative least squares."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * numpy.abs(gradient).max()
    for _ in range(iterations):
        if active.all() or gradient[~active].max() <= tolerance:
            break
        active[numpy.argmax(numpy.where(active, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if trial[active].min() > 0:
                solution = trial
                break
            blocked = active & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-18
            solution[~active] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def weighted_nnls(matrix, target, exponent):
    weight = numpy.maximum(target, numpy.percentile(target, WEIGHT_FLOOR_PERCENTILE)) ** -exponent
    return nnls(matrix * weight[:, None], target * weight)


def quality(fitted, extracted, length):
    residual = ((extracted - fitted) ** 2).sum()
    total = ((extracted - extracted.mean()) ** 2).sum()
    ratio = fitted[extracted > 0] / extracted[extracted > 0]
    bins = []
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:] + (numpy.inf,)):
        inside = (length >= low) & (length < high)
        if inside.any():
            bins.append((low, high, inside.sum(), extracted[inside].sum() / fitted[inside].sum()))
    return {
        "r2": 1.0 - residual / total,
        "median": numpy.median(ratio),
        "p10": numpy.percentile(ratio, 10),
        "p90": numpy.percentile(ratio, 90),
        "bins": bins,
    }


def usable(names, stage, final, pre_eco, spef, kind):
    """Nets of one type with the same pins at the stage and in the extracted database."""
    chosen = []
    for name in names:
        row = stage.get(name)
        if row is None or row["type"] != kind or row["macro"] == "1":
            continue
        if name not in final or final[name]["pins"] != row["pins"] or name not in spef:
            continue
        if pre_eco is not None and pre_eco.get(name) != final[name]:
            continue
        chosen.append(name)
    return chosen


def fit_global_route(corners, lengths, nets, spef):
    metals = [corner for corner in corners if corner.startswith(("Metal", "TopMetal"))]
    cuts = [corner for corner in corners if corner not in metals]
    cap_length = numpy.array([[lengths[name].get(metal, (0.0, 0.0))[0] for metal in metals] for name in nets])
    res_length = numpy.array([[lengths[name].get(metal, (0.0, 0.0))[1] for metal in metals] for name in nets])
    vias = numpy.array([[lengths[name].get(cut, (0.0, 0.0))[1] for cut in cuts] for name in nets])
    cap = numpy.array([spef[name][0] for name in nets])
    res = numpy.array([spef[name][1] for name in nets])
    keep = cap_length.sum(axis=1) > 0
    cap_length, res_length, vias, cap, res = (array[keep] for array in (cap_length, res_length, vias, cap, res))
    if len(cap) < 100:
        raise InputError(f"only {len(cap)} globally routed signal nets match the SPEF")

    share = cap_length.sum(axis=0) / cap_length.sum()
    layers = [index for index, value in enumerate(share) if value >= MIN_LENGTH_SHARE]
    via_layers = [index for index in range(len(cuts)) if vias[:, index].sum() >= 100]

    # The resistance columns hold the pin stubs of the estimate as well, which
    # carry resistance on the lowest routing layer but no capacitance.
    cap_per_um = weighted_nnls(cap_length[:, layers], cap, WEIGHT_EXPONENT)
    res_matrix = numpy.hstack([res_length[:, layers], vias[:, via_layers]])
    res_values = weighted_nnls(res_matrix, res, WEIGHT_EXPONENT)
    total = cap_length.sum(axis=1)
    return {
        "nets": len(cap),
        "share": dict(zip(metals, share)),
        "cap": {metals[index]: value for index, value in zip(layers, cap_per_um)},
        "res": {metals[index]: value for index, value in zip(layers, res_values)},
        "via": {cuts[index]: value for index, value in zip(via_layers, res_values[len(layers):])},
        "cap_quality": quality(cap_length[:, layers] @ cap_per_um, cap, total),
        "res_quality": quality(res_matrix @ res_values, res, total),
    }


def fit_wire(lengths, nets, spef, kind):
    """Per-micron C and R of the placement estimate on its Steiner lengths.

    R is fitted without weights, so the long nets set it. Most vias sit on short
    nets, where a weighted fit would fold them into every micron of a long net.
    """
    length = numpy.array([lengths[name]["wire"][0] for name in nets])
    cap = numpy.array([spef[name][0] for name in nets])
    res = numpy.array([spef[name][1] for name in nets])
    keep = length > 0
    length, cap, res = length[keep], cap[keep], res[keep]
    if len(cap) < 100:
        raise InputError(f"only {len(cap)} placed {kind.lower()} nets match the SPEF")
    cap_per_um = weighted_nnls(length[:, None], cap, WEIGHT_EXPONENT)[0]
    res_per_um = nnls(length[:, None], res)[0]
    return {
        "nets": len(cap),
        "cap": cap_per_um,
        "res": res_per_um,
        "cap_quality": quality(length * cap_per_um, cap, length),
        "res_quality": quality(length * res_per_um, res, length),
    }


# OUTPUT

def write_tcl(path, sources, fits):
    lines = [f"# Generated by flow/fit_layer_rc.py from {sources}", ""]
    for corner, fit in fits.items():
        route = fit["global_route"]
        lines.append(f"# {corner.upper()}")
        for layer, cap in route["cap"].items():
            # kohm/um and pF/um, the liberty units; zero is rejected, so a floor stays
            res_value = max(route["res"][layer] * 1e-3, 1e-9)
            cap_value = max(cap * 1e12, 1e-10)
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {res_value:.5E} -capacitance {cap_value:.5E}")
        for cut, res in route["via"].items():
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {max(res * 1e-3, 1e-9):.5E}")
        for kind in ("signal", "clock"):
            wire = fit[kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} "
                         f"-resistance {wire['res'] * 1e-3:.5E} -capacitance {wire['cap'] * 1e12:.5E}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def print_quality(label, q):
    bins = ", ".join(f"{low:g}-{high:g} um {ratio:.3f}" for low, high, _, ratio in q["bins"])
    print(f"  {label}: R2 {q['r2']:.4f}, fitted/extracted median {q['median']:.3f},"
          f" p10 {q['p10']:.3f}, p90 {q['p90']:.3f}")
    print(f"    extracted/fitted by length: {bins}")


def report(fits):
    for corner, fit in fits.items():
        route = fit["global_route"]
        print(f"{corner}: global route, {route['nets']} signal nets")
        print(f"  {'layer':10} {'share':>7} {'C fF/um':>9} {'R ohm/um':>9}")
        for layer, cap in route["cap"].items():
            print(f"  {layer:10} {route['share'][layer]:7.3f} {cap * 1e15:9.4f} {route['res'][layer]:9.4f}")
        for cut, res in route["via"].items():
            print(f"  {cut:10} {'':7} {'':9} {res:9.3f} ohm/cut")
        print_quality("cap", route["cap_quality"])
        print_quality("res", route["res_quality"])
        for kind in ("signal", "clock"):
            wire = fit[kind]
            print(f"  {kind} wire, {wire['nets']} nets: {wire['cap'] * 1e15:.4f} fF/um, {wire['res']:.4f} ohm/um")
            print_quality("cap", wire["cap_quality"])
            print_quality("res", wire["res_quality"])


def main():
    parser = argparse.ArgumentParser(
        description="Fit the estimate's layer and wire RC to an extraction of the routed block.")
    parser.add_argument("--global-route", required=True, help="global route database (5_1_grt.odb)")
    parser.add_argument("--placement", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--clock-tree", required=True, help="clock tree database (4_cts.odb)")
    parser.add_argument("--final", required=True, help="routed database the SPEF was extracted from")
    parser.add_argument("--pre-eco", help="routed database before the ECO; nets it routed differently are left out")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="extracted SPEF of one corner, repeatable")
    parser.add_argument("--liberty", default=(os.environ.get("LIB_FILES", "").split() or [None])[0],
                        help="any standard cell liberty, for units (default: first of LIB_FILES)")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    try:
        spefs = {}
        for item in arguments.spef:
            corner, separator, path = item.partition("=")
            if not separator or not corner or not path:
                raise InputError(f"--spef {item} is not CORNER=FILE")
            spefs[corner] = path
        if not arguments.liberty or not Path(arguments.liberty).is_file():
            raise InputError(f"liberty {arguments.liberty} not found")
        databases = [arguments.global_route, arguments.placement, arguments.clock_tree, arguments.final]
        if arguments.pre_eco:
            databases.append(arguments.pre_eco)
        for odb in databases:
            check_odb(odb)

        with tempfile.TemporaryDirectory() as directory:
            with ThreadPoolExecutor(4) as pool:
                dumps = list(pool.map(lambda odb: read_wire_lengths(dump_wire_lengths(odb, directory)), databases))
            route_corners, route_lengths = probe_estimate(arguments.global_route, "-global_routing", arguments.liberty, directory)
            _, place_lengths = probe_estimate(arguments.placement, "-placement", arguments.liberty, directory)
            _, tree_lengths = probe_estimate(arguments.clock_tree, "-placement", arguments.liberty, directory)
        route_rows, place_rows, tree_rows, final_rows = dumps[:4]
        pre_eco_rows = dumps[4] if arguments.pre_eco else None

        fits = {}
        for corner, path in spefs.items():
            extracted = read_spef(path)
            route_nets = usable(route_lengths, route_rows, final_rows, pre_eco_rows, extracted, "SIGNAL")
            place_nets = usable(place_lengths, place_rows, final_rows, pre_eco_rows, extracted, "SIGNAL")
            tree_nets = usable(tree_lengths, tree_rows, final_rows, pre_eco_rows, extracted, "CLOCK")
            fits[corner] = {
                "global_route": fit_global_route(route_corners, route_lengths, route_nets, extracted),
                "signal": fit_wire(place_lengths, place_nets, extracted, "SIGNAL"),
                "clock": fit_wire(tree_lengths, tree_nets, extracted, "CLOCK"),
            }
    except InputError as error:
        print(f"fit_layer_rc: error: {error}", file=sys.stderr)
        return 1

    report(fits)
    sources = (f"{Path(arguments.global_route).stem}, {Path(arguments.placement).stem} and "
               f"{Path(arguments.clock_tree).stem} against the {' and '.join(spefs)} extraction of "
               f"{Path(arguments.final).stem}")
    write_tcl(arguments.output, sources, fits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
