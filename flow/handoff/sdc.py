#!/usr/bin/env python3
import argparse
import pathlib
import re

NUMBER = re.compile(r"-?\d+\.\d+")
DELAY = re.compile(r"^(set_(input|output)_delay) (\S+) (.*?) -reference_pin \[get_pins \{(.*?)\}\] (.*)$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(.*?)\}\]")
CLOCK = re.compile(r"create_clock .*\[get_ports \{(\S+)\}\]")
DRIVERS = ("set_driving_cell",)
PORT_DELAYS = ("set_input_delay", "set_output_delay")


def commands(path):
    """The file's commands, each on one line."""
    joined = []
    for line in pathlib.Path(path).read_text().splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1].rstrip() + " " + line.strip()
        else:
            joined.append(line)
    return joined


def write(path, lines):
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def tidy(line):
    words = line.split(" ")
    return " ".join(f"{float(word):.4f}".rstrip("0").rstrip(".") if NUMBER.fullmatch(word) else word for word in words)


def clock_ports(lines):
    return {match.group(1) for line in lines for match in [CLOCK.match(line)] if match}


def reference_pins(lines):
    return sorted({pin for line in lines for pin in REFERENCE.findall(line)})


def handoff(raw, mode, sources):
    lines = commands(raw)
    clocks = clock_ports(lines)
    if not clocks:
        raise SystemExit(f"{raw} creates no clock")
    names = " and ".join(pathlib.Path(name).name for name in sources)
    out = [
        f"# Mode {mode} of hakea_ipm, written by flow/handoff/constraints.tcl from {names} on the",
        "# routed database and cleaned by flow/handoff/sdc.py. Port delays count from the clock arrival",
        "# at the named register clock pin, the register nearest the mean arrival at the slow corner.",
        "# The clock ports have no driving cell, because the chip's clock tree drives them.",
        "set_units -time ns -capacitance pF",
    ]
    for line in lines:
        if line.startswith("#") and ("Created by" in line or set(line) == {"#"}):
            continue
        if line.startswith(DRIVERS) and any(line.endswith(f"[get_ports {{{clock}}}]") for clock in clocks):
            continue
        out.append(tidy(line))
    return out


def characterize(lines, transitions):
    """For the model: no port drivers or loads, since the chip brings its own. The derates stay for
    the measured check arcs. The port delays go, because write_timing_model sets its own and the
    measurement launches every input from an ideal clock edge."""
    kept = [line for line in lines if not line.startswith(DRIVERS + PORT_DELAYS + ("set_load",))]
    return kept + transitions


def split(lines, transitions):
    """The SDC with data inputs at their drivers' transitions, and the drivers apart."""
    check = [line for line in lines if not line.startswith(DRIVERS)] + transitions
    context = [line for line in lines if line.startswith(DRIVERS)]
    return check, context


def read_arrivals(path):
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"\{(.*)\} (\S+) (\S+)", line)
        if not match:
            raise SystemExit(f"{path}: cannot read '{line}'")
        arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return arrivals


def resolve(lines, arrivals):
    """Port delays against the clock at the block's clock port, for a session without the netlist.
    A maximum delay counts from the late arrival at the reference pin and a minimum from the early."""
    out = []
    for line in lines:
        if line.startswith("current_design"):
            continue
        match = DELAY.match(line)
        if match:
            command, kind, value, options, pin, ports = match.groups()
            if pin not in arrivals:
                raise SystemExit(f"no clock arrival for {pin}")
            late, early = arrivals[pin]
            shift = late if "-max" in options.split() else early
            delay = float(value) + shift if kind == "input" else float(value) - shift
            line = f"{command} {delay:.6f} {options} {ports}"
        elif "-reference_pin" in line:
            raise SystemExit(f"cannot resolve '{line}'")
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("handoff")
    step.add_argument("--raw", required=True)
    step.add_argument("--mode", required=True)
    step.add_argument("--source", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("characterize")
    step.add_argument("--sdc", required=True)
    step.add_argument("--transitions", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.step == "handoff":
        write(args.out, handoff(args.raw, args.mode, args.source))
    else:
        transitions = pathlib.Path(args.transitions).read_text().splitlines()
        if not transitions:
            raise SystemExit(f"{args.transitions} is empty")
        write(args.out, characterize(commands(args.sdc), transitions))


if __name__ == "__main__":
    main()
