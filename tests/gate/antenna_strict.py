import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LIMIT = 200.0
MARKER = re.compile(r"Ant\.[a-z]")

# STRICT DECK
# The kit's deck lets any diffusion on the net protect every layer, and relaxes the limit to Ant.e's
# once a net has one. A driver or diode inside a macro then protects a gate that only a higher metal
# joins it to. This copy counts a layer's metal only where no diffusion joins the gate's net up to
# that layer, and holds every net to Ant.b's limit.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna: the kit's deck holds {text.count(old)} copies of '{old}', not one")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text)
    if count == 0:
        sys.exit("antenna: the kit's deck sets no script_dir")
    out.write_text(text)


LAYERS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def gates(report):
    """Each flagged gate with its first layer over the limit and its ratio there."""
    root = ElementTree.parse(report).getroot()
    found = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        if not MARKER.match(category):
            continue
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
            else:
                named = re.match(r"\[#(\w+)\] float: (\S+)", text)
                if named:
                    ratios[named.group(1)] = float(named.group(2))
        layer = category.split("_", 1)[-1]
        ratio = ratios.get(LAYERS.get(layer, ""), float("nan"))
        order = list(LAYERS).index(layer) if layer in LAYERS else len(LAYERS)
        key = polygon or f"{category} {len(found)}"
        if key not in found or order < found[key][0]:
            found[key] = (order, category, ratio, centre(polygon or ""))
    return list(found.values())


def centre(polygon):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", polygon)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# Inside a macro the flagged gate is named by the macro and its nearest pin.
PLACE_TCL = """\
read_db {odb}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open {names} w]
set in [open {points} r]
while {{[gets $in line] >= 0}} {{
  lassign $line x y
  set px [expr {{round($x * $scale)}}]
  set py [expr {{round($y * $scale)}}]
  set name -
  foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    if {{$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]}} {{
      continue
    }}
    set name [$inst getName]
    if {{[[$inst getMaster] isBlock]}} {{
      set best -1
      foreach iterm [$inst getITerms] {{
        if {{[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]}} {{
          continue
        }}
        set pin [$iterm getBBox]
        set distance [expr {{abs(([$pin xMin] + [$pin xMax]) / 2 - $px)}}]
        if {{$best < 0 || $distance < $best}} {{
          set best $distance
          set name "[$inst getName]/[[$iterm getMTerm] getName] (nearest pin, net [[$iterm getNet] getName])"
        }}
      }}
    }}
    break
  }}
  puts $out $name
}}
close $out

set bare_inputs 0
set bare_loads 0
proc has_diode {{net}} {{
  foreach iterm [$net getITerms] {{
    if {{[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}} {{
      return 1
    }}
  }}
  return 0
}}
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]}} {{
      continue
    }}
    if {{[$iterm isInputSignal]}} {{
      incr bare_inputs
    }} elseif {{[$iterm isOutputSignal]}} {{
      incr bare_loads
    }}
  }}
}}
puts "macro nets without a diode: $bare_inputs at macro inputs, $bare_loads from macro outputs"
"""


def place(odb, lines, out):
    points = out / "points.txt"
    names = out / "names.txt"
    points.write_text("".join(" ".join(line.split("\t")[2:4]) + "\n" for line in lines))
    script = out / "place.tcl"
    script.write_text(PLACE_TCL.format(odb=odb, names=names, points=points))
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("macro nets"):
            print(f"antenna: {line}")
    if result.returncode != 0 or not names.is_file():
        print(f"antenna: the instances under the markers were not found ({result.stderr.strip()[-200:]})")
        return lines
    return [f"{line}\t{name}" for line, name in zip(lines, names.read_text().splitlines())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", default="hakea_ipm")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--odb", type=Path, help="names the instance under each flagged gate")
    args = parser.parse_args()
    args.gds, args.out = args.gds.resolve(), args.out.resolve()

    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / "strict_antenna.drc"
    report = args.out / "antenna.lyrdb"
    log = args.out / "antenna.log"
    report.unlink(missing_ok=True)
    strict_deck(DECKS / "antenna.drc", deck)
    if not args.gds.is_file():
        sys.exit(f"antenna: no GDS at {args.gds}")

    start = time.time()
    with log.open("w") as stream:
        result = subprocess.run(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
             "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
            stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    # KLayout can end with code 0 after a Ruby error, so its log is read too
    if result.returncode != 0 or not report.is_file() or "ERROR:" in log.read_text():
        sys.exit(f"antenna: klayout ended with code {result.returncode} after {minutes:.1f} min (see {log})")

    # RESULTS
    failures = sorted(gates(report), key=lambda gate: -gate[2])
    lines = []
    for _, category, ratio, point in failures:
        where = f"{point[0]:.2f}\t{point[1]:.2f}" if point else "-\t-"
        lines.append(f"{category}\t{ratio:.1f}\t{where}")
    if args.odb:
        lines = place(args.odb, lines, args.out)
    (args.out / "markers.tsv").write_text("rule\tratio\tx_um\ty_um\tinstance\n" + "".join(line + "\n" for line in lines))
    print(f"antenna: {len(failures)} gates over the strict deck's limit of {LIMIT:g} on {args.gds.name}, "
          f"{minutes:.1f} min")
    for line in lines[:40]:
        print("  " + line)
    if failures:
        print("ANTENNA FAIL")
        sys.exit(1)
    print("ANTENNA PASS")


if __name__ == "__main__":
    main()
