#!/usr/bin/env python3
"""Writes run-time copies of the SRAM Liberty views with derated output load limits."""
import argparse
import pathlib
import re
import sys

LIMIT = re.compile(r"(max_capacitance\s*:\s*)([0-9.]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("libs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        text = lib.read_text()
        derated, count = LIMIT.subn(lambda m: f"{m.group(1)}{float(m.group(2)) * args.factor:.6f}", text)
        if count == 0:
            sys.exit(f"sram_views: no max_capacitance in {lib}")
        target = args.out / lib.name
        target.write_text(derated)
        print(f"sram_views: {lib.name}: {count} output limits times {args.factor}")


if __name__ == "__main__":
    main()
