import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

# A 0.2 x 0.6 um gate whose net carries 150 um of Metal2 (ratio about 250). The diode is 0.36 um2 of
# bare active, joined by Metal1 in one case and only by Metal3 in the other.
CASES = {
    "bare": (0, None, True),
    "diode_metal1": (200, "metal1", False),
    "diode_metal3": (400, "metal3", True),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, layers):
    for layer in layers:
        size = 0.1 if layer in (CONT, VIA1, VIA2) else 0.25
        box(cell, layout, layer, x - size, y - size, x + size, y + size)


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    for name, (x, diode, _) in CASES.items():
        box(top, layout, ACTIV, x, 0, x + 2, 0.6)
        box(top, layout, GATPOLY, x + 0.9, -0.3, x + 1.1, 1.6)
        box(top, layout, GATPOLY, x + 0.75, 1.2, x + 1.25, 1.7)
        via_stack(top, layout, x + 1, 1.45, [CONT, METAL1, VIA1, METAL2])
        box(top, layout, METAL2, x + 0.9, 1.45, x + 150.9, 1.65)
        if diode is None:
            continue
        box(top, layout, ACTIV, x + 10, 5, x + 10.6, 5.6)
        if diode == "metal1":
            via_stack(top, layout, x + 10.3, 5.3, [CONT, METAL1])
            box(top, layout, METAL1, x + 1, 1.3, x + 1.2, 5.5)
            box(top, layout, METAL1, x + 1, 5.2, x + 10.5, 5.45)
        else:
            via_stack(top, layout, x + 10.3, 5.3, [CONT, METAL1, VIA1, METAL2, VIA2, METAL3])
            via_stack(top, layout, x + 10.3, 1.55, [VIA2, METAL3])
            box(top, layout, METAL3, x + 10.2, 1.4, x + 10.45, 5.45)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    gds = args.out / "antenna_cases.gds"
    draw(gds)

    result = subprocess.run(
        [sys.executable, str(Path(__file__).with_name("antenna_strict.py")), "--gds", str(gds),
         "--top", "antenna_cases", "--out", str(args.out / "strict"), "--threads", "1"],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if "ANTENNA" not in result.stdout:
        print(result.stderr, end="")
        sys.exit("antenna cases: the strict check gave no verdict")

    # CASES
    flagged = set()
    for line in (args.out / "strict/markers.tsv").read_text().splitlines()[1:]:
        x = float(line.split("\t")[2])
        flagged.update(name for name, (origin, _, _) in CASES.items() if origin - 5 <= x <= origin + 160)
    failures = 0
    for name, (_, _, expected) in CASES.items():
        seen = name in flagged
        print(f"{name}: {'flagged' if seen else 'clean'}, expected {'flagged' if expected else 'clean'}")
        failures += seen != expected
    if (result.returncode != 0) != bool(flagged):
        print("the strict check's exit code disagrees with its markers")
        failures += 1
    if failures:
        print("ANTENNA CASES FAIL")
        sys.exit(1)
    print("ANTENNA CASES PASS")


if __name__ == "__main__":
    main()
