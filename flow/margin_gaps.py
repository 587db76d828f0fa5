#!/usr/bin/env python3
import argparse
import math
import sys


class InputError(Exception):
    pass


def read_dump(path):
    endpoints = {}
    nets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "ENDPOINT" and len(fields) == 3:
                endpoints[fields[1]] = float(fields[2])
            elif fields[0] == "NET" and len(fields) == 4:
                nets[fields[1]] = (float(fields[2]) * 1e12, float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not endpoints or not nets:
        raise InputError(f"{path}: no endpoints or no nets")
    return endpoints, nets


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)]


def spread(name, values, unit):
    if not values:
        raise InputError(f"{name}: no pairs to compare")
    print(f"{name}: {len(values)} pairs, median {quantile(values, 0.5):.3f}{unit}, "
          f"95th {quantile(values, 0.95):.3f}{unit}, 99th {quantile(values, 0.99):.3f}{unit}, "
          f"largest {max(values):.3f}{unit}")


def main():
    parser = argparse.ArgumentParser(description="Gaps between a stage's estimate and the extraction")
    parser.add_argument("--estimate", required=True, help="dump of the stage database")
    parser.add_argument("--extracted", required=True, help="dump of the routed database with sign-off's SPEF")
    parser.add_argument("--slack-below", type=float, default=0.3,
                        help="endpoints compared: extracted slack below this (ns)")
    parser.add_argument("--load-above", type=float, default=0.02, help="nets compared: extracted load above (pF)")
    parser.add_argument("--slew-above", type=float, default=0.3, help="drivers compared: extracted slew above (ns)")
    arguments = parser.parse_args()
    try:
        estimated_endpoints, estimated_nets = read_dump(arguments.estimate)
        extracted_endpoints, extracted_nets = read_dump(arguments.extracted)
        # An endpoint missing from the estimate was more than 1 ns from failing there
        slack_gaps = [estimated_endpoints.get(name, 1.0) - slack for name, slack in extracted_endpoints.items()
                      if slack < arguments.slack_below]
        load_ratios = []
        slew_ratios = []
        for name, (load, slew) in extracted_nets.items():
            if name not in estimated_nets:
                continue
            estimated_load, estimated_slew = estimated_nets[name]
            if load > arguments.load_above and estimated_load > 0:
                load_ratios.append(100 * (load / estimated_load - 1))
            if slew > arguments.slew_above and estimated_slew > 0:
                slew_ratios.append(100 * (slew / estimated_slew - 1))
        spread("slack, estimate less extraction", slack_gaps, " ns")
        spread("load, extraction over estimate", load_ratios, "%")
        spread("slew, extraction over estimate", slew_ratios, "%")
    except InputError as error:
        sys.exit(f"margin_gaps: {error}")


if __name__ == "__main__":
    main()
