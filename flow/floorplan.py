#!/usr/bin/env python3
import argparse
import math
import os
import pathlib
import re
import sys

# OUTLINE
# Fixed at RTL freeze. A netlist that grows or shrinks is judged against it through the expected
# utilization, never by moving the outline. The four-lane derivative gives its own rectangle (--die)
# with the same notch: the northeast 35% of the width by 40% of the height.
DIE_WIDTH = 2760.0
DIE_HEIGHT = 1620.0
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
UTILIZATION = 0.53
UTILIZATION_LIMIT = 0.58

# Scan replacement swaps every flop for its scan twin, and repair adds about 5% more up to detailed
# placement, where the outline is judged (1.091 to 1.149 mm2 on the run that set this figure).
REPAIR_GROWTH = 1.05
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# KIT GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# MARGINS
CORE_MARGIN = 10.0
MACRO_MARGIN = 20.0
HALO = 10.0
EDGE_PIN_PITCH = 7.56  # two rows

CACHE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ACCUMULATOR_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def macro_size(name):
    lef = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{name}.lef"
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"floorplan: no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def snap(value, origin, step, direction):
    rounding = {"down": math.floor, "up": math.ceil, "near": round}[direction]
    return round(origin + rounding(round((value - origin) / step, 6)) * step, 3)


def inside(box, polygon_boxes):
    x0, y0, x1, y1 = box
    return any(x0 >= px0 - 1e-6 and y0 >= py0 - 1e-6 and x1 <= px1 + 1e-6 and y1 <= py1 + 1e-6 for px0, py0, px1, py1 in polygon_boxes)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def notch_size(die_width, die_height):
    return round(die_width * NOTCH_WIDTH_SHARE, 3), round(die_height * NOTCH_HEIGHT_SHARE, 3)


def build(die_width=DIE_WIDTH, die_height=DIE_HEIGHT):
    notch_width, notch_height = notch_size(die_width, die_height)
    notch_x = round(die_width - notch_width, 3)
    notch_y = round(die_height - notch_height, 3)
    die = [(0.0, 0.0), (die_width, 0.0), (die_width, notch_y), (notch_x, notch_y), (notch_x, die_height), (0.0, die_height)]

    # CORE
    core_x0 = snap(CORE_MARGIN, 0.0, SITE_WIDTH, "up")
    core_y0 = snap(CORE_MARGIN, 0.0, ROW_HEIGHT, "up")
    core_x1 = snap(die_width - CORE_MARGIN, core_x0, SITE_WIDTH, "down")
    core_y1 = snap(die_height - CORE_MARGIN, core_y0, ROW_HEIGHT, "down")
    core_notch_x = snap(notch_x - CORE_MARGIN, core_x0, SITE_WIDTH, "down")
    core_notch_y = snap(notch_y - CORE_MARGIN, core_y0, ROW_HEIGHT, "down")
    core = [(core_x0, core_y0), (core_x1, core_y0), (core_x1, core_notch_y), (core_notch_x, core_notch_y),
            (core_notch_x, core_y1), (core_x0, core_y1)]
    core_boxes = [(core_x0, core_y0, core_x1, core_notch_y), (core_x0, core_y0, core_notch_x, core_y1)]
    core_area = (core_x1 - core_x0) * (core_notch_y - core_y0) + (core_notch_x - core_x0) * (core_y1 - core_notch_y)

    # MACRO SLOTS
    # The cache quad fills the full-width part below the notch and the accumulator quad the part
    # beside it. In each part the columns start at the margin and at half the part's width, and the
    # two rows face the logic channel between them: the lower row is mirrored so that its pins face
    # north, the upper row keeps them south. The gap between the lower cache banks takes the south pins.
    cache_width, cache_height = macro_size(CACHE_MACRO)
    accumulator_width, accumulator_height = macro_size(ACCUMULATOR_MACRO)
    cache_columns = [MACRO_MARGIN, die_width / 2]
    cache_rows = [(MACRO_MARGIN, "MX"), (notch_y / 2, "R0")]
    accumulator_columns = [MACRO_MARGIN, notch_x / 2]
    accumulator_rows = [(notch_y + MACRO_MARGIN, "MX"), (die_height - MACRO_MARGIN - accumulator_height, "R0")]

    slots = []
    for role, master, width, height, columns, rows in (
            ("cache", CACHE_MACRO, cache_width, cache_height, cache_columns, cache_rows),
            ("accumulator", ACCUMULATOR_MACRO, accumulator_width, accumulator_height, accumulator_columns, accumulator_rows)):
        for row_index, (row_y, orientation) in enumerate(rows):
            for column_index, column_x in enumerate(columns):
                x = snap(column_x, core_x0, SITE_WIDTH, "near")
                y = snap(row_y, core_y0, ROW_HEIGHT, "near")
                slots.append({"role": role, "bank": 2 * row_index + column_index, "master": master, "x": x, "y": y,
                              "orientation": orientation, "box": (x, y, round(x + width, 3), round(y + height, 3))})

    for slot in slots:
        if not inside(slot["box"], core_boxes):
            sys.exit(f"floorplan: {slot['role']} bank {slot['bank']} leaves the core")
        for other in slots:
            if other is not slot and overlap(grow(slot["box"], HALO), other["box"]):
                sys.exit(f"floorplan: {slot['role']} bank {slot['bank']} meets {other['role']} bank {other['bank']}")

    def box_of(role, bank):
        return next(slot["box"] for slot in slots if slot["role"] == role and slot["bank"] == bank)

    # PIN ZONES
    # South: the gap between the lower cache banks. West: the band between the quads.
    # Edge stream: along the notch's inner edges, centred on its inner corner.
    south = (box_of("cache", 0)[2] + HALO, box_of("cache", 1)[0] - HALO)
    west = (box_of("cache", 2)[3] + HALO, box_of("accumulator", 0)[1] - HALO)
    zones = {
        "south": {"layer": "Metal2", "line": 0.0, "from": south[0], "to": south[1]},
        "west": {"layer": "Metal3", "line": 0.0, "from": west[0], "to": west[1]},
        "notch_west": {"layer": "Metal3", "line": notch_x, "from": die_height - MACRO_MARGIN, "to": notch_y},
        "notch_south": {"layer": "Metal2", "line": notch_y, "from": notch_x, "to": die_width - MACRO_MARGIN},
    }

    macro_area = sum((slot["box"][2] - slot["box"][0]) * (slot["box"][3] - slot["box"][1]) for slot in slots)
    return {"die": die, "core": core, "core_area": core_area, "notch": (notch_x, notch_y), "slots": slots,
            "zones": zones, "macro_area": macro_area, "width": die_width, "height": die_height}


def liberty_areas():
    areas = {}
    cell = None
    for line in LIBERTY.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell:
            areas[cell] = float(match.group(1))
            cell = None
    return areas


def placed_cell_area(stat):
    """Standard-cell area expected at detailed placement: synthesized area, scan twins, repair."""
    text = stat.read_text()
    match = re.search(r"Chip area for top module '\\?hakea_ipm':\s+([\d.]+)", text)
    if not match:
        sys.exit(f"floorplan: no top-level area in {stat}")
    macro_area = sum(width * height * 4 for width, height in (macro_size(CACHE_MACRO), macro_size(ACCUMULATOR_MACRO)))
    cell_area = float(match.group(1)) - macro_area

    # Flop counts of the whole hierarchy, each with the area its scan twin adds
    areas = liberty_areas()
    hierarchy = text[text.find("=== design hierarchy ==="):]
    scan_area = 0.0
    for count, master in re.findall(r"^\s+(\d+)\s+[\d.E+-]+\s+(sg13g2_df\w+)", hierarchy, re.MULTILINE):
        twin = "sg13g2_s" + master[len("sg13g2_"):]
        if twin not in areas:
            sys.exit(f"floorplan: {master} has no scan twin in {LIBERTY.name}")
        scan_area += int(count) * (areas[twin] - areas[master])
    return cell_area, (cell_area + scan_area) * REPAIR_GROWTH


def tcl_points(points):
    return " ".join(f"{x:g} {y:g}" for x, y in points)


def write_if_changed(path, text):
    # The flow's stages follow file dates, so an unchanged outline keeps its date
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "floorplan.mk",
                     f"export DIE_AREA = {tcl_points(plan['die'])}\n"
                     f"export CORE_AREA = {tcl_points(plan['core'])}\n")

    lines = [
        f"set floorplan_die {{{tcl_points(plan['die'])}}}",
        f"set floorplan_core {{{tcl_points(plan['core'])}}}",
        f"set floorplan_core_area {plan['core_area']:.3f}",
        f"set floorplan_notch {{{plan['notch'][0]:g} {plan['notch'][1]:g}}}",
        f"set floorplan_halo {HALO:g}",
        f"set floorplan_edge_pin_pitch {EDGE_PIN_PITCH:g}",
        "set floorplan_slots {",
    ]
    for slot in plan["slots"]:
        lines.append(f"  {{{slot['role']} {slot['bank']} {slot['master']} {slot['x']:g} {slot['y']:g} {slot['orientation']}}}")
    lines.append("}")
    lines.append("set floorplan_zones {")
    for name, zone in plan["zones"].items():
        lines.append(f"  {name} {{{zone['layer']} {zone['line']:g} {zone['from']:g} {zone['to']:g}}}")
    lines.append("}")
    write_if_changed(out / "floorplan.tcl", "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--synth-stat", type=pathlib.Path, help="synthesis statistics, to judge the expected utilization")
    parser.add_argument("--die", type=float, nargs=2, default=(DIE_WIDTH, DIE_HEIGHT), metavar=("WIDTH", "HEIGHT"),
                        help="the outline's bounding rectangle in um (default: the two-lane block's)")
    args = parser.parse_args()
    plan = build(*args.die)
    if args.synth_stat:
        synthesized, placed = placed_cell_area(args.synth_stat)
        utilization = (placed + plan["macro_area"]) / plan["core_area"]
        print(f"synthesized cells {synthesized / 1e6:.3f} mm2, {placed / 1e6:.3f} mm2 expected at placement, "
              f"utilization {utilization:.3f} of the notched core")
        if utilization > UTILIZATION_LIMIT:
            sys.exit(f"floorplan: expected utilization {utilization:.3f} is over {UTILIZATION_LIMIT} in the fixed outline")
    write(plan, args.out)
    for slot in plan["slots"]:
        print(f"{slot['role']:12} bank {slot['bank']}  ({slot['x']:8.2f}, {slot['y']:8.2f})  {slot['orientation']}")
    print(f"notched core {plan['core_area'] / 1e6:.3f} mm2, macros {plan['macro_area'] / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
