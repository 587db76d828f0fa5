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

STAGES = ["2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place"]
DUMP = pathlib.Path(__file__).parent / "scripts" / "cell_dump.tcl"

# Classes of the cells that the flow adds, by the name that each script gives them
ADDED = [
    ("clock gate clones", re.compile(r"_(group|sram)\d+$")),
    ("clock leaf buffers", re.compile(r"_leaf\d+$")),
    ("clock balancing buffers", re.compile(r"_balance\d+$")),
    ("clock pin buffers", re.compile(r"^h?clk_pin_buffer$")),
    ("clock gate enable trees", re.compile(r"_enable(_\d+)*$")),
    ("reset trees", re.compile(r"^reset_tree\d+")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^(scan_in|scan_out)_\d+_buffer$|^test_mode_buffer$")),
    ("spare clusters", re.compile(r"^spare_\d+_\d+_")),
]


def dump(odb, folder):
    target = pathlib.Path(folder) / (odb.stem + ".tsv")
    environment = dict(os.environ, IPM_ODB=str(odb), IPM_CELL_DUMP=str(target))
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(DUMP)], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        sys.exit(f"area_table: cell dump of {odb} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    cells = {}
    for line in target.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"area_table: unparsed line in the dump of {odb}: {line!r}")
        cells[fields[0]] = (fields[1], float(fields[2]))
    return cells


def synthesized_class(master):
    if master.startswith("RM_"):
        return "SRAMs"
    if re.match(r"sg13g2_s?df", master):
        return "registers"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffers and inverters"
    if "gcp" in master:
        return "clock gates"
    return "logic"


def classify(stages):
    """Class of every cell at the last stage, and the area that resizing added at each stage."""
    first = stages[0][1]
    last = stages[-1][1]
    added_at = {}
    for name in last:
        for stage, cells in stages:
            if name in cells:
                added_at[name] = stage
                break
    rows = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, area) in last.items():
        if name in first and re.match(r"sg13g2_tie", master):
            key = ("tie cells", "")
        elif name in first:
            kind = synthesized_class(master)
            key = (kind, part_of(name) if kind in ("registers", "logic") else "")
            area = first[name][1]
        else:
            kind = next((label for label, pattern in ADDED if pattern.search(name.split("/")[-1])), None)
            if kind is None:
                kind = f"repair buffers, {added_at[name]}"
            key = (kind, "")
        rows[key][0] += 1
        rows[key][1] += area

    previous = first
    for stage, cells in stages[1:]:
        grown = [cells[name][1] - previous[name][1] for name in cells
                 if name in previous and cells[name][0] != previous[name][0]]
        if grown:
            rows[(f"resized cells, {stage}", "")] = [len(grown), sum(grown)]
        previous = cells
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=pathlib.Path, help="the flow's results folder of one variant")
    args = parser.parse_args()
    odbs = [args.results / f"{stage}.odb" for stage in STAGES]
    missing = [str(odb) for odb in odbs if not odb.exists()]
    if missing:
        sys.exit(f"area_table: missing {' '.join(missing)}")
    with tempfile.TemporaryDirectory() as folder:
        stages = [(odb.stem, dump(odb, folder)) for odb in odbs]
    rows = classify(stages)

    total = sum(area for _, area in rows.values())
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - class\n     - unit\n     - cells\n     - area (um2)")
    for (kind, unit), (count, area) in sorted(rows.items(), key=lambda item: (item[0][0], -item[1][1])):
        print(f"   * - {kind}\n     - {unit}\n     - {count:,}\n     - {area:,.0f}")
    print(f"   * - total at {STAGES[-1]}\n     -\n     - {len(stages[-1][1]):,}\n     - {total:,.0f}")


if __name__ == "__main__":
    main()
