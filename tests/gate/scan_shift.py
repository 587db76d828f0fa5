import argparse
import random
import re
import sys
import time
import traceback
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SHIFT_PINS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "hresetn": 1}

BENCH = """\
`timescale 1ns/1ps
module scan_shift_bench;
{declarations}

  reg [{top}:0] pattern [0:{last}];
  integer cycle;
  integer out_file;

  hakea_ipm dut (
{connections}
  );

  initial begin
{settings}
    clk = 0;
    hclk = 0;
    $readmemb("{pattern_file}", pattern);
    out_file = $fopen("{out_file}", "w");

    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      #5;
      scan_in = pattern[cycle];
      $fdisplay(out_file, "%b", scan_out);
      #15;
      clk = 1;
      hclk = 1;
      #20;
      clk = 0;
      hclk = 0;
    end

    $fclose(out_file);
    $finish;
  end
endmodule
"""


def trace_chain(module, driven, chain):
    flops = []
    inverted = 0
    net = f"scan_out[{chain}]"
    visited = set()
    while True:
        if net in visited:
            return flops, inverted, f"loop at {net}"
        visited.add(net)
        if net == f"scan_in[{chain}]":
            return flops, inverted, None
        if net.startswith("scan_in["):
            return flops, inverted, f"reaches {net} after {len(flops)} flops"
        if net not in driven:
            return flops, inverted, f"stops at {net}, which has no driver"
        cell, name, pin = driven[net]
        if cell == "assign":
            net = name
            continue
        connections = module.connections[name]
        if SCAN_FLOP.match(cell) and pin == "Q":
            flops.append(name)
            net = connections["SCD"]
        elif BUFFER.match(cell):
            net = connections["A"]
        elif INVERTER.match(cell):
            inverted ^= 1
            net = connections["A"]
        else:
            return flops, inverted, f"stops at {net}, driven by {cell} {name}"


def trace_chains(module, ports):
    count = module.widths.get("scan_in", 0)
    if count == 0 or module.widths.get("scan_out") != count:
        raise netlist.NetlistError("no scan_in and scan_out ports of one width")
    driven = netlist.drivers(module, ports)
    return [trace_chain(module, driven, chain) for chain in range(count)]


def break_chain(source, module, chains, chain, out_dir):
    # The middle flop of the chain takes its SCD from the middle of the next chain, which cuts
    # the first half of the chain off its scan output.
    if not 0 <= chain < len(chains):
        raise netlist.NetlistError(f"there is no chain {chain} to break")
    flops = chains[chain][0]
    other_flops = chains[(chain + 1) % len(chains)][0]
    if not flops or not other_flops:
        raise netlist.NetlistError(f"chain {chain} or the next one has no flops to break")
    victim = flops[len(flops) // 2]
    other_q = module.connections[other_flops[len(other_flops) // 2]]["Q"]
    text = source.read_text()
    start, end = module.spans[victim]
    statement = re.sub(r"\.SCD\([^)]*\)", lambda _: f".SCD({netlist.verilog_name(other_q)})", text[start:end])
    broken = out_dir / f"{source.stem}_break_chain_{chain}.v"
    broken.write_text(text[:start] + statement + text[end:])
    print(f"break: {victim} SCD {module.connections[victim]['SCD']} -> {other_q}")
    return broken


def simulate(module, models, srams, chains, cycles, seed, out_dir):
    count = len(chains)
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    pattern_file = out_dir / "scan_pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    declarations, connections = netlist.bench_ports(module)
    settings = []
    for port in module.ports:
        if module.directions[port] == "input" and port not in ("clk", "hclk"):
            settings.append(f"    {port} = {SHIFT_PINS.get(port, 0)};")
    out_file = out_dir / "scan_out.txt"
    out_file.unlink(missing_ok=True)
    bench = out_dir / "scan_shift_bench.v"
    bench.write_text(BENCH.format(declarations=declarations, connections=connections,
                                  settings="\n".join(settings), top=count - 1, last=cycles - 1,
                                  pattern_file=pattern_file, out_file=out_file))

    # Verilator builds at -O0 because the C++ compile of the flat netlist, not the run, takes the time.
    build = out_dir / "verilator"
    netlist.run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-DFUNCTIONAL", "--top-module", "scan_shift_bench", "-Mdir", str(build),
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 str(bench), str(module.path)] + [str(name) for name in models + srams],
                out_dir / "verilator.log")
    netlist.run([str(build / "Vscan_shift_bench")], out_dir / "simulation.log")

    lines = out_file.read_text().split()
    if len(lines) != cycles or any(len(line) != count for line in lines):
        raise netlist.NetlistError(f"{out_file} holds {len(lines)} of {cycles} cycles")
    sent = ["".join(str(row[chain]) for row in pattern) for chain in range(count)]
    seen = ["".join(line[count - 1 - chain] for line in lines) for chain in range(count)]
    return sent, seen


def first_delay(sent, seen, inverted, minimum):
    if inverted:
        sent = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(seen) - minimum + 1):
        if seen[delay:] == sent[:len(seen) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    began = time.time()

    try:
        netlist.require_tool("verilator")
        source = netlist.write_netlist(args.netlist, out_dir)
        models = netlist.cell_models(out_dir)
        srams = netlist.sram_models()
        ports = netlist.model_ports(models + srams)
        module = netlist.parse_top(source)
        netlist.check_models(module, ports)

        # TRACE
        chains = trace_chains(module, ports)
        if args.break_chain is not None:
            source = break_chain(source, module, chains, args.break_chain, out_dir)
            module = netlist.parse_top(source)
            chains = trace_chains(module, ports)
        lengths = [len(flops) for flops, _, problem in chains if problem is None]
        if not lengths:
            problems = [f"chain {chain} {problem}" for chain, (_, _, problem) in enumerate(chains)]
            raise netlist.NetlistError("no scan chain traced from scan_out to scan_in\n" + "\n".join(problems))
        scan_flops = {name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)}
        on_chains = [name for flops, _, _ in chains for name in flops]

        # SHIFT
        cycles = 2 * max(lengths) + 100
        sent, seen = simulate(module, models, srams, chains, cycles, args.seed, out_dir)
    except netlist.NetlistError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # COMPARE
    failed = False
    for chain, (flops, inverted, problem) in enumerate(chains):
        delay = first_delay(sent[chain], seen[chain], inverted, 100)
        shown_delay = "none" if delay is None else delay
        if problem is None:
            chain_length = len(flops)
            bits = cycles - chain_length
            expected = sent[chain][:bits]
            if inverted:
                expected = expected.translate(str.maketrans("01", "10"))
            mismatches = sum(1 for want, got in zip(expected, seen[chain][chain_length:]) if want != got)
            result = "PASS" if mismatches == 0 else "FAIL"
            print(f"chain {chain}  length {chain_length}  delay seen {shown_delay}  bits {bits}  "
                  f"mismatches {mismatches}  {result}")
        else:
            result = "FAIL"
            print(f"chain {chain}  length unknown, trace from scan_out[{chain}] {problem}  "
                  f"delay seen {shown_delay}  FAIL")
        failed |= result == "FAIL"

    # COVERAGE
    doubled = len(on_chains) - len(set(on_chains))
    missing = len(scan_flops - set(on_chains))
    print(f"scan flops {len(scan_flops)}  on chains {len(set(on_chains))}  off chains {missing}  "
          f"on two chains {doubled}  {'PASS' if missing == 0 and doubled == 0 else 'FAIL'}")
    failed |= missing != 0 or doubled != 0

    print(f"run time {time.time() - began:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL")
        sys.exit(1)
