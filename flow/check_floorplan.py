#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_DIR = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"

UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.03
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SOUTH_PORTS = ("axi_", "view_", "scan_", "clk", "rst_n", "test_mode")
WEST_PORTS = ("ahb_", "hclk", "hresetn", "irq")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def liberty_flops(path):
    flops = set()
    scan = set()
    cell = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            flops.add(cell)
        elif cell and re.match(r'\s*pin\s*\(\s*"?SCE"?\s*\)', line):
            scan.add(cell)
    return {name: name in scan for name in flops}


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []

    components = []
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components.append({"name": words[1], "master": words[2], "status": place.group(1) if place else "UNPLACED",
                           "x": int(place.group(2)) / units if place else None,
                           "y": int(place.group(3)) / units if place else None,
                           "orient": place.group(4) if place else None})
    pins = []
    for item in section("PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
                     "x": int(place.group(2)) / units if place else None,
                     "y": int(place.group(3)) / units if place else None})
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", "\n".join(section("SPECIALNETS"))))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.MULTILINE)]
    blockages = [(layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units) for layer, x0, y0, x1, y1 in
                 re.findall(r"- LAYER (\w+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(section("BLOCKAGES")))]
    return components, pins, special_layers, rows, blockages


def layers_between(lowest, highest):
    return LAYERS[LAYERS.index(lowest):LAYERS.index(highest) + 1]


def flow_setting(name):
    match = re.search(rf"^export {name} = (\S+)", (ROOT / "flow/config.mk").read_text(), re.MULTILINE)
    return match.group(1) if match else None


def die_outline(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"^DIEAREA ([^;]*);", text, re.MULTILINE)
    if not match:
        sys.exit(f"check_floorplan: no DIEAREA in {path}")
    numbers = [float(value) / units for value in re.findall(r"-?\d+", match.group(1))]
    return list(zip(numbers[0::2], numbers[1::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--die", type=float, nargs=2, default=(floorplan.DIE_WIDTH, floorplan.DIE_HEIGHT),
                        metavar=("WIDTH", "HEIGHT"), help="the outline's bounding rectangle in um")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE,
                        help="how far utilization may lie from the target")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff/hakea_ipm.limits.toml")
    args = parser.parse_args()

    components, pins, special_layers, rows, blockages = read_def(args.def_file)
    plan = floorplan.build(*args.die)
    notch_width, notch_height = floorplan.notch_size(*args.die)
    sizes = lef_sizes([PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM_DIR / "lef" / f"{name}.lef" for name in
                                                              (floorplan.CACHE_MACRO, floorplan.ACCUMULATOR_MACRO)])
    flops = liberty_flops(PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    limits = tomllib.loads(args.limits.read_text())
    failures = []

    # OUTLINE
    die = die_outline(args.def_file)
    print(f"die outline {' '.join(f'({x:g}, {y:g})' for x, y in die)}")
    if sorted(die) != sorted(plan["die"]):
        failures.append(f"the die outline is not the fixed {args.die[0]:g} x {args.die[1]:g} um "
                        f"with its {notch_width:g} x {notch_height:g} um northeast notch")
    macro_masters = {slot["master"] for slot in plan["slots"]}

    # UTILIZATION
    # Filler is empty space, not cells
    cells = [item for item in components
             if item["master"] not in macro_masters and not item["master"].startswith("sg13g2_fill")]
    macros = [item for item in components if item["master"] in macro_masters]
    unknown = sorted({item["master"] for item in components if item["master"] not in sizes})
    if unknown:
        failures.append(f"masters without a LEF size: {' '.join(unknown)}")
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells if item["master"] in sizes)
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros)
    utilization = (cell_area + macro_area) / plan["core_area"]
    print(f"utilization {utilization:.3f} of the notched core ({cell_area / 1e6:.3f} mm2 cells, "
          f"{macro_area / 1e6:.3f} mm2 macros, {plan['core_area'] / 1e6:.3f} mm2 core)")
    if abs(utilization - UTILIZATION_TARGET) > args.tolerance:
        failures.append(f"utilization {utilization:.3f} is more than {args.tolerance:g} from {UTILIZATION_TARGET}")

    # MACROS
    # Each bank sits in its slot, and each row of a quad has its pins toward the other row.
    for master in macro_masters:
        placed = sorted((item for item in macros if item["master"] == master), key=lambda item: natural_key(item["name"]))
        slots = [slot for slot in plan["slots"] if slot["master"] == master]
        if len(placed) != len(slots):
            failures.append(f"{master}: {len(placed)} instances for {len(slots)} slots")
            continue
        middle = sum(item["y"] for item in placed) / len(placed)
        for item, slot in zip(placed, slots):
            orientation = ORIENTATIONS.get(item["orient"], item["orient"])
            if (abs(item["x"] - slot["x"]) > 0.001 or abs(item["y"] - slot["y"]) > 0.001
                    or orientation != slot["orientation"] or item["status"] not in ("FIXED", "FIRM", "COVER")):
                failures.append(f"{item['name']} is at ({item['x']}, {item['y']}) {orientation} {item['status']}, "
                                f"not fixed in {slot['role']} bank {slot['bank']} ({slot['x']}, {slot['y']}) {slot['orientation']}")
            facing = {"R0": "south", "MX": "north"}.get(orientation)
            wanted = "north" if item["y"] < middle else "south"
            if facing != wanted:
                failures.append(f"{item['name']} has its pins toward the {facing or 'side'}, away from its channel")

    # KEEP-OUTS
    # The rows stay inside the notched core and out of every macro's halo. Once the cells
    # are legalized, no cell meets a halo either; before that the rows alone hold them out.
    core_x0, core_y0, core_x1, _, _, core_notch_y, core_notch_x, _, _, core_y1, _, _ = [
        value for point in plan["core"] for value in point]
    core_boxes = [(core_x0, core_y0, core_x1, core_notch_y), (core_x0, core_y0, core_notch_x, core_y1)]
    halo_boxes = [floorplan.grow(slot["box"], floorplan.HALO) for slot in plan["slots"]]
    row_boxes = [(x, y, x + length, y + floorplan.ROW_HEIGHT) for x, y, length in rows]
    if not row_boxes:
        failures.append("the DEF has no rows")
    for box in row_boxes:
        if not floorplan.inside(box, core_boxes):
            failures.append(f"row at ({box[0]}, {box[1]}) leaves the notched core")
        if any(floorplan.overlap(box, halo) for halo in halo_boxes):
            failures.append(f"row at ({box[0]}, {box[1]}) enters a macro halo")
    notch_box = (plan["notch"][0], plan["notch"][1], plan["width"], plan["height"])
    for layer in layers_between(flow_setting("MIN_ROUTING_LAYER"), flow_setting("MAX_ROUTING_LAYER")):
        if not any(name == layer and floorplan.inside(notch_box, [box]) for name, *box in blockages):
            failures.append(f"no routing blockage over the notch on {layer}")
    placed_cells = [item for item in cells if item["x"] is not None and item["master"] in sizes]
    legal = all(abs((item["x"] - core_x0) / floorplan.SITE_WIDTH - round((item["x"] - core_x0) / floorplan.SITE_WIDTH)) < 1e-3
                and abs((item["y"] - core_y0) / floorplan.ROW_HEIGHT - round((item["y"] - core_y0) / floorplan.ROW_HEIGHT)) < 1e-3
                for item in placed_cells)
    if legal:
        for item in placed_cells:
            width, height = sizes[item["master"]]
            box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
            if not floorplan.inside(box, core_boxes) or any(floorplan.overlap(box, halo) for halo in halo_boxes):
                failures.append(f"cell {item['name']} leaves the rows' keep-outs")
    else:
        print("cells are not legalized yet: keep-outs are held by the rows")
    unplaced = sum(1 for item in components if item["x"] is None)
    if unplaced:
        failures.append(f"{unplaced} instances unplaced")

    # PINS
    zones = plan["zones"]
    notch_x, notch_y = plan["notch"]
    order = [line.strip() for line in (ROOT / "flow/edge_pin_order.txt").read_text().splitlines() if line.strip()]
    path = {}
    for pin in pins:
        name, x, y = pin["name"], pin["x"], pin["y"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != limits["routing"]["top_supply_layer"]:
                failures.append(f"supply pin {name} on {pin['layer']}")
            continue
        if x is None or pin["layer"] not in layers_between(flow_setting("MIN_ROUTING_LAYER"), flow_setting("MAX_ROUTING_LAYER")):
            failures.append(f"pin {name} is unplaced or on {pin['layer']}")
            continue
        if name.startswith("edge_"):
            if abs(x - notch_x) < 1.0 and y >= notch_y:
                path[name] = -(y - notch_y)
            elif abs(y - notch_y) < 1.0 and x >= notch_x:
                path[name] = x - notch_x
            else:
                failures.append(f"pin {name} at ({x}, {y}) is off the notch's inner edges")
        elif name.startswith(SOUTH_PORTS):
            if not (y < 1.0 and zones["south"]["from"] <= x <= zones["south"]["to"]):
                failures.append(f"pin {name} at ({x}, {y}) is outside the south gap between the cache banks")
        elif name.startswith(WEST_PORTS):
            if not (x < 1.0 and zones["west"]["from"] <= y <= zones["west"]["to"]):
                failures.append(f"pin {name} at ({x}, {y}) is outside the west band between the quads")
        else:
            failures.append(f"pin {name} belongs to no side")
    if sorted(path) != sorted(order):
        failures.append("the notch pins are not exactly the ports of the edge pin order file")
    elif [path[name] for name in order] != sorted(path[name] for name in order):
        failures.append("the notch pins do not follow the edge pin order file")

    # ROUTING LAYERS
    if flow_setting("MAX_ROUTING_LAYER") != limits["routing"]["top_layer"]:
        failures.append(f"MAX_ROUTING_LAYER {flow_setting('MAX_ROUTING_LAYER')} is not {limits['routing']['top_layer']}")
    top_supply = LAYERS.index(limits["routing"]["top_supply_layer"])
    above = sorted(layer for layer in special_layers if layer in LAYERS and LAYERS.index(layer) > top_supply)
    if above:
        failures.append(f"supply wiring on {' '.join(above)}")

    # SCAN
    # Spare flops stay out of the chains, and a change lists each one it uses as a coverage loss
    flop_cells = [item for item in cells if item["master"] in flops]
    spares = [item for item in flop_cells if item["name"].startswith("spare_")]
    flop_cells = [item for item in flop_cells if not item["name"].startswith("spare_")]
    plain = sorted({item["master"] for item in flop_cells if not flops[item["master"]]})
    scan_count = sum(1 for item in flop_cells if flops[item["master"]])
    print(f"{scan_count} scan flops, {len(flop_cells) - scan_count} other flops, {len(spares)} spare flops")
    if plain or not scan_count:
        failures.append(f"flops without scan: {' '.join(plain) or 'no scan flops at all'}")

    for failure in failures:
        print(f"FLOORPLAN FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("FLOORPLAN PASS")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
