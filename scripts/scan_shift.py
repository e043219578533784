#!/usr/bin/env python3
"""Scan shift test of the final netlist: a random pattern through every chain."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ["LVT", "RVT", "SLVT"]
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SHIFT_BITS = 200


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"]:
            number, clock, length, _, inversions = fields[1:6]
            chains.append((int(number), clock, int(length), int(inversions)))
    if not chains:
        raise SystemExit(f"scan shift: no chain in {path}")
    return sorted(chains)


def cell_models(platform, work):
    """Behaviour of every cell from its Liberty function, by Yosys."""
    libraries = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"scan shift: no {group} {flavour} library in {platform}")
            text = work / found[0].name.replace(".gz", "")
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as source:
                text.write_text(source.read())
            libraries.append(text)
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {work / 'cells.v'}"], check=True)
    return work / "cells.v"


def clock_gate_models(netlist_text, work):
    """Yosys leaves the integrated clock gates out: a latch on the low phase, then an AND."""
    names = sorted(set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", netlist_text, re.M)))
    text = []
    for name in names:
        text.append(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    path = work / "clock_gates.v"
    path.write_text("\n".join(text))
    return path


def macro_stubs(netlist_text, platform, work):
    """SRAMs take no part in shifting: their outputs are held at 0."""
    text = []
    for name in sorted(set(re.findall(r"^\s*(fakeram\w+)\s", netlist_text, re.M))):
        lef = (platform / "lef" / f"{name}.lef").read_text()
        pins = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(INPUT|OUTPUT)", lef)
        buses = {}
        for pin, direction in pins:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            width = buses.get(base, (direction, -1))[1]
            buses[base] = (direction, max(width, bit if bit is not None else -1))
        ports = []
        ties = []
        for base, (direction, top) in buses.items():
            span = f"[{top}:0] " if top >= 0 else ""
            ports.append(f"{'input' if direction == 'INPUT' else 'output'} {span}{base}")
            if direction == "OUTPUT":
                ties.append(f"  assign {base} = '0;")
        text.append(f"module {name} ({', '.join(ports)});\n" + "\n".join(ties) + "\nendmodule\n")
    path = work / "macros.v"
    path.write_text("\n".join(text))
    return path


def testbench(chains, work):
    longest = max(length for _, _, length, _ in chains)
    checks = []
    for number, _, length, inversions in chains:
        checks.append(f"""    for (int t = {length}; t < {length} + SHIFT_BITS; t++)
      if (seen[t][{number}] !== (sent[t - {length}][{number}] ^ 1'b{inversions % 2})) begin
        errors[{number}]++;
        if (errors[{number}] == 1) $display("chain {number}: bit %0d out as %b", t - {length}, seen[t][{number}]);
      end""")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int SHIFT_BITS = {SHIFT_BITS};
  localparam int CYCLES = {longest} + SHIFT_BITS;
  logic clk_core = 0, clk_ring = 0, scan_en = 1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] sent [CYCLES];
  logic [15:0] seen [CYCLES];
  int errors [16];

  ubedal_cse dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .cap_tdata('0), .cap_tuser('0), .cap_tid('0), .cap_tlast(1'b0), .cap_tvalid(1'b0), .cap_tready(),
    .pt_in_data('0), .pt_in_valid(1'b0), .pt_out_data(), .pt_out_valid(),
    .cand_data(), .cand_valid(), .cand_ready(1'b0),
    .fft_data('0), .fft_tag('0), .fft_last(1'b0), .fft_valid(1'b0), .fft_ready(),
    .res_data(), .res_valid(), .res_ready(1'b0),
    .ring_si(1'b0), .ring_shift(1'b0), .ring_update(1'b0), .ring_capture(1'b0), .ring_so(), .ring_busy(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Shift: new bits after each falling edge, outputs read before each rising edge
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      sent[t] = 16'($urandom);
      scan_in = sent[t];
      #4;
      seen[t] = scan_out;
      #1 clk_core = 1; clk_ring = 1;
      #5 clk_core = 0; clk_ring = 0;
    end
{chr(10).join(checks)}
    for (int chain = 0; chain < 16; chain++)
      $display("chain %0d: %0d of %0d bits wrong", chain, errors[chain], SHIFT_BITS);
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    args = parser.parse_args()
    if not args.platform:
        raise SystemExit("scan shift: PLATFORM_DIR is not set")
    platform = Path(args.platform)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    if [number for number, *_ in chains] != list(range(16)):
        raise SystemExit(f"scan shift: {args.chains} lists chains {[number for number, *_ in chains]}, not 0 to 15")
    netlist_text = Path(args.netlist).read_text()
    sources = [testbench(chains, work), Path(args.netlist), cell_models(platform, work),
               clock_gate_models(netlist_text, work), macro_stubs(netlist_text, platform, work)]

    build = ["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--x-initial", "unique", "--x-assign", "unique",
             "--Mdir", str(work / "obj"), "-o", "scan_shift"] + [str(source) for source in sources]
    subprocess.run(build, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         check=True, capture_output=True, text=True)
    print(run.stdout, end="")

    wrong = {int(number): int(count) for number, count in re.findall(r"chain (\d+): (\d+) of \d+ bits wrong", run.stdout)}
    if sorted(wrong) != list(range(16)):
        raise SystemExit("scan shift: the simulation did not report every chain")
    passed = sum(1 for count in wrong.values() if count == 0)
    for number, clock, length, _ in chains:
        print(f"scan shift: chain {number:2d} on {clock}, {length} registers, {'passed' if wrong[number] == 0 else 'FAILED'}")
    print(f"{passed} passed, {16 - passed} failed")
    sys.exit(0 if passed == 16 else 1)


if __name__ == "__main__":
    main()
