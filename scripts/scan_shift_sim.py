#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py
# Gate-level scan shift through every chain
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT             = Path(__file__).resolve().parent.parent
STDCELL_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CLOCK_PORTS      = ["clk", "xb_clk", "reg_clk"]
SCAN_PORTS       = ["scan_en", "scan_in", "scan_out"]
SRAM_PORTS       = """  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in"""

# Shift clock and the bits compared behind each chain's fill
PERIOD_NS        = 10
COMPARED_BITS    = 96

# Output delay of every scan flop in the simulation, in ns. With zero-delay
# cells a flop behind a clock gate or a deeper tree branch takes its
# neighbour's new value in the same time step, and the chain loses a bit.
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

def read_chains(report):
    summary = {}
    links = {}
    chain = None
    summary_row = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
    flop_row = re.compile(r"^\s*(\d+)\s+[-\d.]+\s+[-\d.]+\s+(QN|Q)\s+(inverts|keeps)\s+(\S+)\s*$")
    for line in report.read_text().splitlines():
        match = summary_row.match(line)
        if match and chain is None:
            number, clock, length, inversions, port_in, port_out = match.groups()
            if not number == port_in == port_out:
                fail(f"chain {number} is not between scan_in[{number}] and scan_out[{number}]")
            summary[int(number)] = (clock, int(length), int(inversions))
            continue
        match = re.match(r"^chain (\d+)\s*$", line)
        if match:
            chain = int(match.group(1))
            links[chain] = []
            continue
        match = flop_row.match(line)
        if match and chain is not None:
            links[chain].append(match.group(3) == "inverts")

    if not summary:
        fail(f"no chains in {report}")
    chains = {}
    for number, (clock, length, inversions) in sorted(summary.items()):
        listed = links.get(number, [])
        if len(listed) != length or sum(listed) != inversions:
            fail(f"chain {number}: summary and flop list of {report} disagree")
        chains[number] = {"clock": clock, "length": length, "invert": inversions % 2}
    return chains


# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

def write_netlist(design, work):
    if design.suffix == ".odb":
        script = work / "write_netlist.tcl"
        netlist = work / "design_from_db.v"
        script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not netlist.exists():
            fail(f"openroad could not write the netlist of {design}: {result.stdout[-400:]}{result.stderr[-400:]}")
        return netlist
    return design


def prepare_netlist(source, target):
    # The kit ships RVT models only. Every Vt has the same function, so cells
    # are renamed to RVT, and scan flops to wrappers with an output delay.
    text = source.read_text()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    scan_cells = sorted(set(re.findall(r"^\s*(SDF[HL]x\d+_ASAP7_75t_R)\s", text, re.M)))
    text = re.sub(r"^(\s*)(SDF[HL]x\d+_ASAP7_75t_R)(\s)", r"\1\2_shift\3", text, flags=re.M)
    target.write_text(text)

    header = re.search(r"^module\s+dimapur_ctx\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        fail(f"no module dimapur_ctx in {source}")
    inputs = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M)
    return scan_cells, inputs


def write_wrappers(scan_cells, path):
    lines = ["`timescale 1ns/1ps"]
    for cell in scan_cells:
        lines += [
            "",
            f"module {cell}_shift (output QN, input D, input SE, input SI, input CLK);",
            "  wire qn_cell;",
            f"  {cell} u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"  assign #{CLOCK_TO_OUTPUT_NS} QN = qn_cell;",
            "endmodule",
        ]
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def write_bench(inputs, cycles, path):
    connections = [f"    .{port:<9} (clock)" for port in CLOCK_PORTS]
    connections += ["    .scan_en   (1'b1)", "    .scan_in   (scan_in)", "    .scan_out  (scan_out)"]
    for msb, lsb, name in inputs:
        if name in CLOCK_PORTS or name in SCAN_PORTS:
            continue
        width = int(msb) - int(lsb) + 1 if msb else 1
        connections.append(f"    .{name:<9} ({width}'d0)")
    port_map = ",\n".join(connections)
    path.write_text(f"""`timescale 1ns/1ps

module scan_shift_tb;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [{cycles}];

  dimapur_ctx dut (
{port_map}
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS * 0.4};
      $display("SAMPLE %0d %b", cycle, scan_out);
      #{PERIOD_NS * 0.1} clock = 1'b1;
      #{PERIOD_NS * 0.5} clock = 1'b0;
    end
    $finish;
  end

endmodule
""")


def pattern(chain, length):
    state = 0xACE1 ^ (0x1F3 * (chain + 1))
    bits = []
    for _ in range(length):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("report", type=Path, help="chain report of the layout")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--sram-model", type=Path, default=ROOT / "tb/fakeram7_256x256.sv")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in (args.design, args.report):
        if not path.exists():
            fail(f"{path} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    stdcell = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = []
    for family in STDCELL_FAMILIES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not found:
            fail(f"no {family} cell models in {stdcell}")
        models.append(found[0])
    models.append(stdcell / "empty.v")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.report)

    # Netlist, wrappers and the SRAM
    netlist = work / "netlist.v"
    scan_cells, inputs = prepare_netlist(write_netlist(args.design.resolve(), work), netlist)
    if not scan_cells:
        fail("no scan flops in the netlist")
    wrappers = work / "scan_cells.v"
    write_wrappers(scan_cells, wrappers)

    # The SRAMs are no part of any chain, so a black box serves without the model.
    if args.sram_model.exists():
        sram = args.sram_model.resolve()
    else:
        sram = work / "sram_black_box.v"
        sram.write_text(f"module fakeram7_256x256 (\n{SRAM_PORTS}\n);\nendmodule\n")

    # Stimulus
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + COMPARED_BITS
    streams = {number: pattern(number, cycles) for number in chains}
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(streams[number][cycle] << number for number in streams)
            stimulus.write(f"{word:08b}\n")
    bench = work / "scan_shift_tb.sv"
    write_bench(inputs, cycles, bench)

    # Compile and simulate
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "scan_shift_tb",
               str(bench), str(wrappers), str(netlist), str(sram)] + [str(model) for model in models]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")

    sim_log = work / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], cwd=work, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    sim_log.write_text(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^SAMPLE (\d+) ([01xz]{8})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if result.returncode != 0 or len(samples) != cycles:
        fail(f"simulation stopped after {len(samples)} of {cycles} cycles, see {sim_log}")

    # Compare
    failed = 0
    for number, chain in chains.items():
        length = chain["length"]
        mismatches = []
        for cycle in range(length, cycles):
            expected = str(streams[number][cycle - length] ^ chain["invert"])
            if samples[cycle][number] != expected:
                mismatches.append(cycle)
        status = "ok" if not mismatches else f"{len(mismatches)} mismatches, first in cycle {mismatches[0]}"
        print(f"chain {number}  {chain['clock']:<8} {length:6d} flops  {'inverting' if chain['invert'] else 'non-inverting':<13}  "
              f"{cycles - length} bits compared  {status}")
        failed += bool(mismatches)

    if failed:
        fail(f"{failed} of {len(chains)} chains do not shift as the chain report says")
    total = sum(chain["length"] for chain in chains.values())
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {total} flops, {cycles} shift cycles at {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
