#!/usr/bin/env python3
"""Flush every scan chain of a placed or routed database in a gate-level simulation."""

import argparse
import glob
import os
import subprocess
import sys
import time

CHAINS = 8
HEADER_BITS = 32
WINDOW = 256
PERIOD_NS = 10
HERE = os.path.dirname(os.path.abspath(__file__))

TESTBENCH = """`timescale 1ns/1ps
module scan_flush_tb;
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire smp_out_valid;
  wire [63:0] smp_out_data;
  wire dfe_out_valid;
  wire [255:0] dfe_out_data;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  reg [7:0] pattern [0:{cycles}];
  integer cycle;
  integer trace;

  spc dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .smp_in_valid(1'b0), .smp_in_data(64'd0), .smp_out_valid(smp_out_valid), .smp_out_data(smp_out_data),
    .dfe_in_valid(1'b0), .dfe_in_data(256'd0), .dfe_out_valid(dfe_out_valid), .dfe_out_data(dfe_out_data),
    .ring_in_frame(1'b0), .ring_in_data(8'd0), .ring_out_frame(ring_out_frame), .ring_out_data(ring_out_data),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clk_core lags clk_ring by 1 ns, so that a chain that passes to clk_core without its lockup latch loses a bit
  always #{half} clk_ring = ~clk_ring;

  initial begin
    #1;
    forever #{half} clk_core = ~clk_core;
  end

  // sample and drive at the falling edge
  initial begin
    $readmemb("{pattern}", pattern);
    trace = $fopen("{trace}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk_core);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {index: [] for index in range(CHAINS)}
    latches = {index: 0 for index in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (4, 5) or not fields[0].isdigit() or int(fields[0]) not in chains:
                sys.exit(f"scan_flush: {path}:{number}: cannot read '{line.strip()}'")
            if len(fields) == 5:
                if fields[4] != "latch":
                    sys.exit(f"scan_flush: {path}:{number}: cannot read '{line.strip()}'")
                latches[int(fields[0])] += 1
            else:
                chains[int(fields[0])].append(fields[2])
    return chains, latches


def header(index):
    # a 16-bit lfsr seeded by the chain index, so that no two chains and no shift of one look alike
    state = 0xACE1 ^ (index * 0x1F35)
    bits = []
    for _ in range(HEADER_BITS):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def stimulus(cycles):
    patterns = []
    for index in range(CHAINS):
        bits = header(index)
        while len(bits) < cycles:
            bits.append((len(bits) - HEADER_BITS) // 2 % 2)
        patterns.append(bits[:cycles])
    return patterns


def measure(observed, pattern):
    """Shift and inversion at which the chain output repeats its input, or None."""
    cycles = len(observed)
    for shift in range(cycles - HEADER_BITS - WINDOW // 2 + 1):
        window = observed[shift:]
        if any(value not in "01" for value in window):
            continue
        for inversion in (0, 1):
            if all(int(value) == pattern[position] ^ inversion for position, value in enumerate(window)):
                return shift, inversion
    return None


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"scan_flush: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--memories", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, help="disconnect one flop's scan input in this chain")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    for path in (args.db, args.chains, args.kit):
        if not os.path.isfile(path):
            sys.exit(f"scan_flush: {path} not found")
    memories = sorted(glob.glob(os.path.join(args.memories, "*.v")))
    if not memories:
        sys.exit(f"scan_flush: no memory models in {args.memories}")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    chains, latches = read_chains(args.chains)
    lengths = [len(chains[index]) for index in range(CHAINS)]
    if min(lengths) == 0:
        sys.exit(f"scan_flush: {args.chains} has an empty chain")

    # netlist
    environment = dict(os.environ, IN_DB=args.db, OUT_NETLIST=os.path.join(args.out, "netlist.v"))
    if args.cut_chain is not None:
        flops = chains[args.cut_chain]
        environment["CUT_INSTANCE"] = flops[len(flops) // 2]
        print(f"scan_flush: scan input of {environment['CUT_INSTANCE']} in chain {args.cut_chain} left open")
    log = os.path.join(args.out, "netlist.log")
    run([args.openroad, "-exit", "-no_splash", "-threads", "2",
         os.path.join(HERE, "scan_flush_netlist.tcl")], log, environment)
    with open(log) as handle:
        counts = [line.split() for line in handle if line.startswith("scan_flush:") and "scan flops" in line]
    if len(counts) != 1:
        sys.exit(f"scan_flush: no scan flop count in {log}")
    flops, lockups = int(counts[0][1]), int(counts[0][5])
    if (flops, lockups) != (sum(lengths), sum(latches.values())):
        sys.exit(f"scan_flush: the database has {flops} scan flops and {lockups} lockup latches, "
                 f"the chains hold {sum(lengths)} and {sum(latches.values())}")

    # cell models
    models = os.path.join(args.out, "cells.v")
    run([sys.executable, os.path.join(HERE, "cell_models.py"), "--kit", args.kit, "--out", models, "--two-state"],
        os.path.join(args.out, "cell_models.log"))

    # stimulus and testbench
    cycles = max(lengths) + WINDOW
    patterns = stimulus(cycles)
    pattern_file = os.path.abspath(os.path.join(args.out, "pattern.txt"))
    trace_file = os.path.abspath(os.path.join(args.out, "scan_out.txt"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    testbench = os.path.join(args.out, "scan_flush_tb.v")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.replace("{cycles}", str(cycles)).replace("{half}", str(PERIOD_NS // 2))
                     .replace("{pattern}", pattern_file).replace("{trace}", trace_file))

    # simulation, two-state, since the pattern itself shows a broken chain
    if os.path.exists(trace_file):
        os.remove(trace_file)
    build = os.path.join(args.out, "obj")
    run([args.verilator, "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "scan_flush_tb", "-Mdir", build, testbench,
         os.path.join(args.out, "netlist.v"), models] + memories, os.path.join(args.out, "verilator.log"))
    run([os.path.join(build, "Vscan_flush_tb")], os.path.join(args.out, "simulation.log"))
    with open(trace_file) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if len(trace) != cycles or any(len(line) != CHAINS for line in trace):
        sys.exit(f"scan_flush: {trace_file} has {len(trace)} lines, expected {cycles} of {CHAINS} bits")

    # results
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'expected':>9} {'measured':>9} {'inverts':>8}  result")
    for index in range(CHAINS):
        observed = "".join(line[CHAINS - 1 - index] for line in trace)
        found = measure(observed, patterns[index])
        expected = (lengths[index], lengths[index] % 2)
        if found == expected:
            result = "pass"
        else:
            failures += 1
            result = "FAIL" if found else "FAIL, pattern not seen"
        measured = f"{found[0]:>9} {'yes' if found[1] else 'no':>8}" if found else f"{'-':>9} {'-':>8}"
        print(f"{index:>5} {lengths[index]:>6} {latches[index]:>7} {expected[0]:>9} {measured}  {result}")
    print(f"scan_flush: {cycles} shift cycles at {PERIOD_NS} ns, {time.time() - start:.0f} s")
    if failures:
        sys.exit(f"scan_flush: FAIL, {failures} of {CHAINS} chains")
    print("scan_flush: PASS")


if __name__ == "__main__":
    main()
