#!/usr/bin/env python3
"""Writes the change's design description, with its paths inside the patched copy."""
import argparse
import json
import pathlib


def inside(value, tree):
    if isinstance(value, list):
        return [inside(item, tree) for item in value]
    return f"{tree}/{value}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads((pathlib.Path(args.tree) / "design.json").read_text())
    for key in ("files", "inc", "spec", "model"):
        design[key] = inside(design[key], args.tree)
    for key in ("files", "inc", "data"):
        design["bench"][key] = inside(design["bench"][key], args.tree)
    design["flow"] = {key: inside(value, args.tree) for key, value in design["flow"].items()}
    design["bench"]["defines"] = [f'CASE_ROOT="{args.tree}/tests/change_cases"']
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
