#!/usr/bin/env python3
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    # write_timing_model lists the supply ports as data inputs and leaves the semicolon off the
    # cell's area. The supply pins go, as in the kit's own cell views, and the area is closed,
    # because strict Liberty readers refuse it.
    out = []
    depth = 0
    for line in pathlib.Path(args.liberty).read_text().splitlines():
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and match.group(1) in args.supplies:
            depth = line.count("{") - line.count("}")
            continue
        out.append(re.sub(r"^(\s*area : [0-9.]+)\s*$", r"\1;", line))
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
