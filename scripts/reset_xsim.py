#!/usr/bin/env python3
"""Four-state reset simulation of the synthesized netlist: no control output may be unknown after reset."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"reset_xsim: {command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"reset_xsim: {command[0]} failed, see {log}")


def remove_modules(path, names):
    with open(path) as handle:
        text = handle.read()
    for name in names:
        text, count = re.subn(r"^module " + re.escape(name) + r" .*?^endmodule\n", "", text, flags=re.S | re.M)
        if count != 1:
            sys.exit(f"reset_xsim: {name} is not a generated cell model")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--memories", required=True, help="folder of the macros' simulation models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-reset-cycles", type=int, required=True)
    parser.add_argument("--core-release-edges", type=int, required=True,
                        help="clk_core edges after rst_core_n rises until the core domain leaves reset")
    parser.add_argument("--ring-reset-cycles", type=int, required=True)
    parser.add_argument("--core-cycles", type=int, default=600, help="core cycles simulated after the core reset")
    parser.add_argument("--replace-models", help="Verilog file whose cell models replace the generated ones")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.kit):
        if not os.path.isfile(path):
            sys.exit(f"reset_xsim: {path} not found")
    memories = sorted(glob.glob(os.path.join(args.memories, "*.v")))
    if not memories:
        sys.exit(f"reset_xsim: no memory models in {args.memories}")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # cell models
    models = os.path.join(args.out, "cells.v")
    run([sys.executable, os.path.join(HERE, "cell_models.py"), "--kit", args.kit, "--out", models],
        os.path.join(args.out, "cell_models.log"))
    sources = [os.path.join(HERE, "reset_xsim_tb.v"), args.netlist, models] + memories
    if args.replace_models:
        with open(args.replace_models) as handle:
            replaced = re.findall(r"^module (\w+)", handle.read(), flags=re.M)
        remove_modules(models, replaced)
        sources.append(args.replace_models)
        print(f"reset_xsim: models of {', '.join(replaced)} taken from {args.replace_models}")

    # simulation
    executable = os.path.join(args.out, "reset_xsim.vvp")
    run(["iverilog", "-g2012", "-o", executable, "-s", "reset_xsim_tb"] + sources,
        os.path.join(args.out, "iverilog.log"))
    log = os.path.join(args.out, "vvp.log")
    run(["vvp", "-n", executable, f"+core_reset_cycles={args.core_reset_cycles}",
         f"+core_release_edges={args.core_release_edges}",
         f"+ring_reset_cycles={args.ring_reset_cycles}", f"+core_cycles={args.core_cycles}"], log, args.timeout)

    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("reset_xsim:")]
    for line in lines:
        print(line)
    print(f"reset_xsim: {time.time() - start:.0f} s")
    releases = [line for line in lines if " released at " in line]
    if len(releases) != 2 or lines[-1] not in ("reset_xsim: PASS", "reset_xsim: FAIL"):
        sys.exit(f"reset_xsim: the simulation did not finish, see {log}")
    if lines[-1] != "reset_xsim: PASS":
        sys.exit("reset_xsim: FAIL, an output is unknown where it must be known")


if __name__ == "__main__":
    main()
