import argparse
import re
import sys
import time
import traceback
from pathlib import Path

import netlist

CLK_HALF = 3.65
HCLK_HALF = 7.575
CLOCK_START = 10
RESET_CYCLES = 20
CONTROL = {
    "edge_tready": "clk",
    "axi_arvalid": "clk",
    "axi_rready": "clk",
    "view_tvalid": "clk",
    "view_tuser": "clk",
    "view_tlast": "clk",
    "ahb_hreadyout": "hclk",
    "ahb_hresp": "hclk",
    "irq": "hclk",
}
IDLE = {"axi_arready": 1, "view_tready": 1, "ahb_hready": 1}
# The memory port is reset only once both reset pins have been low for two clk edges (interface,
# Resets), so its outputs are judged from the second rising edge of clk on.
PORT_RESET_EDGES = {"axi_arvalid": 2, "axi_rready": 2}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")

BENCH = """\
`timescale 1ns/1ps
module reset_x_bench;
{declarations}

  integer sample_file;
  reg released;

  hakea_ipm dut (
{connections}
  );

  initial begin
    #{clock_start};
    forever #{clk_half} clk = ~clk;
  end

  initial begin
    #{clock_start};
    forever #{hclk_half} hclk = ~hclk;
  end

  // SAMPLES
  // Each output is sampled at the falling edge of its own clock, halfway between the edges
  // that change it.
{samples}

  initial begin
    $timeformat(-9, 3, "", 1);
{settings}
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    released = 0;
    sample_file = $fopen("{sample_file}", "w");

    // ASYNCHRONOUS RESET
    // The first sample comes before any clock edge, so it sees only what the reset pins set.
    #{first_sample};
{first_samples}

    // RELEASE
    #{release};
    rst_n = 1;
    hresetn = 1;
    released = 1;
    #{run};

    $fclose(sample_file);
    $finish;
  end
endmodule
"""


def break_reset(source, module, ports, output, out_dir):
    driven = netlist.drivers(module, ports)
    net = output
    while net in driven:
        cell, name, _ = driven[net]
        if cell == "assign":
            net = name
        elif PASS_THROUGH.match(cell):
            net = module.connections[name]["A"]
        elif "RESET_B" in module.connections[name]:
            break
        else:
            raise netlist.NetlistError(f"{output} comes from {cell} {name}, not from a flop in the top module")
    else:
        raise netlist.NetlistError(f"{output} has no driver in the top module")
    text = source.read_text()
    start, end = module.spans[name]
    statement = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
    broken = out_dir / f"{source.stem}_break_reset_{output}.v"
    broken.write_text(text[:start] + statement + text[end:])
    print(f"break: {output} flop {name} RESET_B {module.connections[name]['RESET_B']} -> 1'b1")
    return broken


def simulate(module, files, release, run, out_dir):
    declarations, connections = netlist.bench_ports(module)
    settings = []
    for port in module.ports:
        if module.directions[port] == "input" and port not in ("clk", "hclk", "rst_n", "hresetn"):
            settings.append(f"    {port} = {IDLE.get(port, 0)};")
    samples = []
    first_samples = []
    for output, clock in CONTROL.items():
        first_samples.append(f"    $fdisplay(sample_file, \"{output} 0 %t %b\", $realtime, {output});")
        samples.append(f"  always @(negedge {clock})\n"
                       f"    if ($realtime > 0)\n"
                       f"      $fdisplay(sample_file, \"{output} %0d %t %b\", released, $realtime, {output});")
    sample_file = out_dir / "reset_samples.txt"
    sample_file.unlink(missing_ok=True)
    bench = out_dir / "reset_x_bench.v"
    bench.write_text(BENCH.format(declarations=declarations, connections=connections,
                                  settings="\n".join(settings), samples="\n".join(samples),
                                  first_samples="\n".join(first_samples), clock_start=CLOCK_START,
                                  first_sample=CLOCK_START / 2, clk_half=CLK_HALF, hclk_half=HCLK_HALF,
                                  release=round(release - CLOCK_START / 2, 3), run=run, sample_file=sample_file))

    binary = out_dir / "reset_x.vvp"
    netlist.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "reset_x_bench",
                 str(bench), str(module.path)] + [str(name) for name in files], out_dir / "iverilog.log")
    netlist.run(["vvp", "-n", str(binary)], out_dir / "vvp.log")
    if not sample_file.is_file():
        raise netlist.NetlistError(f"the simulation wrote no {sample_file}")
    return [line.split() for line in sample_file.read_text().splitlines()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--break-reset", metavar="OUTPUT", choices=sorted(CONTROL))
    args = parser.parse_args()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # The release falls between clock edges, as an asynchronous reset pin would.
    release = round(CLOCK_START + RESET_CYCLES * 2 * CLK_HALF + 1.3, 3)
    run = round(args.cycles * 2 * CLK_HALF, 3)

    try:
        netlist.require_tool("iverilog")
        netlist.require_tool("vvp")
        source = netlist.write_netlist(args.netlist, out_dir)
        files = netlist.cell_models(out_dir) + netlist.sram_models()
        ports = netlist.model_ports(files + [source])
        module = netlist.parse_top(source)
        netlist.check_models(module, ports)
        missing = [output for output in CONTROL if module.directions.get(output) != "output"]
        if missing:
            raise netlist.NetlistError("no output ports " + ", ".join(missing))
        if args.break_reset:
            source = break_reset(source, module, ports, args.break_reset, out_dir)
            module = netlist.parse_top(source)
        samples = simulate(module, files, release, run, out_dir)
    except netlist.NetlistError as error:
        print(f"FAIL {error}")
        print("RESET X FAIL")
        return 1

    # CHECK
    print(f"resets asserted from 0 ns, first sample at {CLOCK_START / 2} ns before any clock edge, "
          f"released at {release} ns, checked to {release + run} ns ({args.cycles} clk cycles after release)")
    failures = []
    for output, edges in PORT_RESET_EDGES.items():
        print(f"{output} judged from {CLOCK_START + (2 * edges - 1) * CLK_HALF:.3f} ns, the clk edge {edges} "
              f"that resets the memory port")
    for output, clock in CONTROL.items():
        rows = [(int(phase), float(at), value) for name, phase, at, value in samples if name == output]
        judged_from = CLOCK_START + (2 * PORT_RESET_EDGES[output] - 1) * CLK_HALF if output in PORT_RESET_EDGES else 0
        unknown = [(phase, at) for phase, at, value in rows
                   if value not in ("0", "1") and (phase or at > judged_from)]
        after = sum(1 for phase, _, _ in rows if phase == 1)
        values = sorted({value for _, _, value in rows})
        if after == 0:
            result = "FAIL (no samples after release)"
            failures.append(f"{output} never sampled after release")
        elif unknown:
            phase, first = unknown[0]
            last = unknown[-1][1]
            when = "after release" if phase else "in reset"
            result = f"FAIL X or Z from {first:.3f} ns ({when}) to {last:.3f} ns, {len(unknown)} samples"
            failures.append(f"{output} X or Z at {first:.3f} to {last:.3f} ns")
        else:
            result = "PASS"
        print(f"{output:14} {clock:5} samples {len(rows):4}  values {','.join(values):5}  {result}")

    print(f"run time {time.time() - began:.0f} s")
    if failures:
        print("RESET X FAIL: " + "; ".join(failures))
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("RESET X FAIL")
        sys.exit(1)
