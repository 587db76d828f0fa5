#!/usr/bin/env python3
import argparse
import pathlib
import re

import klayout.db as db

NM = 1000


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_facts(path):
    facts = {"outline": [], "layers": [], "ports": {}, "shapes": {}, "connects": {}, "instances": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "outline":
            values = [float(word) for word in words[1:]]
            facts["outline"] = list(zip(values[0::2], values[1::2]))
        elif words[0] == "layer":
            facts["layers"].append((words[1], words[2], float(words[3])))
        elif words[0] == "port":
            facts["ports"][words[1]] = (words[2], words[3])
        elif words[0] == "connects":
            facts["connects"].setdefault(words[1], []).append((words[2], words[3]))
        elif words[0] == "shape":
            box = tuple(float(word) for word in words[3:7])
            facts["shapes"].setdefault(words[1], []).append((words[2], box))
        elif words[0] == "instances":
            facts["instances"][(words[1], words[2])] = int(words[3])
    return facts


def antenna_areas(paths):
    """Gate and diffusion area of each cell pin, in square microns."""
    areas = {}
    for path in paths:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                gate, diff = areas.get((master, pin), (0.0, 0.0))
                if words[0] == "ANTENNAGATEAREA":
                    gate += float(words[1])
                else:
                    diff += float(words[1])
                areas[(master, pin)] = (gate, diff)
    return areas


def clock_ports(sdc):
    return set(re.findall(r"create_clock .*\[get_ports \{(\S+)\}\]", pathlib.Path(sdc).read_text()))


def to_box(box, grow=0.0):
    return db.Box(*(round((value + sign * grow) * NM) for value, sign in zip(box, (-1, -1, 1, 1))))


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def um(value):
    return microns(value / NM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="hakea_ipm")
    args = parser.parse_args()

    facts = read_facts(args.facts)
    points = facts["outline"]
    if points and points[0] == points[-1]:
        points = points[:-1]
    outline = db.Polygon([db.Point(round(x * NM), round(y * NM)) for x, y in points])
    if not facts["ports"] or outline.num_points() < 4:
        raise SystemExit("layout facts hold no outline or no ports")
    clocks = clock_ports(args.sdc)
    areas = antenna_areas(args.cell_lefs)
    bounds = outline.bbox()

    # BLOCK LAYERS
    # Every layer from Metal1 up to the highest pin layer is the block's. The layers above it
    # are left to the chip.
    order = [layer for layer, kind, spacing in facts["layers"]]
    pin_layers = {layer for shapes in facts["shapes"].values() for layer, box in shapes}
    top = max(order.index(layer) for layer in pin_layers)
    owned = [entry for entry in facts["layers"] if order.index("Metal1") <= order.index(entry[0]) <= top]

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {NM} ;",
        "END UNITS",
        "",
        f"MACRO {args.name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {args.name} 0 0 ;",
        f"  SIZE {um(bounds.width())} BY {um(bounds.height())} ;",
    ]

    # PINS
    for name in sorted(facts["ports"], key=natural):
        direction, signal = facts["ports"][name]
        use = {"POWER": "POWER", "GROUND": "GROUND"}.get(signal, "CLOCK" if name in clocks else "SIGNAL")
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]

        # The cells on the port's net inside the block, so that the chip's antenna check sees them.
        gate = sum(areas.get(pin, (0.0, 0.0))[0] for pin in facts["connects"].get(name, []))
        diff = sum(areas.get(pin, (0.0, 0.0))[1] for pin in facts["connects"].get(name, []))
        if diff:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if gate:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        lines.append("    PORT")
        by_layer = {}
        for layer, box in facts["shapes"].get(name, []):
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer, key=order.index):
            lines.append(f"      LAYER {layer} ;")
            for box in sorted(by_layer[layer]):
                lines.append("        RECT " + " ".join(microns(value) for value in box) + " ;")
        lines += ["    END", f"  END {name}"]

    # OBSTRUCTIONS
    # The overlap polygon is the notched outline, so the chip can place in the notch. Each layer of
    # the block is blocked over the outline only, less every pin of that layer and its spacing, so
    # that a router reaches each pin from outside.
    lines += ["  OBS", "    LAYER OVERLAP ;"]
    lines.append("      POLYGON " + " ".join(f"{um(point.x)} {um(point.y)}" for point in outline.each_point_hull()) + " ;")
    area = db.Region(outline)
    for layer, kind, spacing in owned:
        blocked = area.dup()
        if kind == "ROUTING":
            cuts = db.Region()
            for shapes in facts["shapes"].values():
                for shape_layer, box in shapes:
                    if shape_layer == layer:
                        cuts.insert(to_box(box, spacing))
            blocked -= cuts
        lines.append(f"    LAYER {layer} ;")
        for piece in blocked.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = piece.bbox()
            if not piece.is_box():
                raise SystemExit(f"obstruction on {layer} is not rectilinear")
            lines.append(f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    lines += ["  END", f"END {args.name}", "", "END LIBRARY", ""]
    pathlib.Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
