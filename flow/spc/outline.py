#!/usr/bin/env python3
"""Core and die outline of spc from its synthesized netlist and the kit's LEFs."""

import argparse
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
ASPECT = 1.5
MARGIN = 2.16
# die of the freeze netlist at 52% starting utilization (commit ca95cbe)
FREEZE_DIE_AREA = 39278.0


def read_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return sizes, classes


def read_modules(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        cells = []
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, flags=re.S)
            if found and found.group(1) not in ("assign", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                cells.append(found.group(1).lstrip("\\"))
        modules[name.lstrip("\\")] = cells
    return modules


def flatten(modules, top):
    counts = {}

    def walk(module, times):
        for master in modules[module]:
            if master in modules:
                walk(master, times)
            else:
                counts[master] = counts.get(master, 0) + times

    walk(top, 1)
    return counts


def scan_twin(master, sizes):
    # DFFHQNx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R, and the same for the negative edge flops
    found = re.match(r"DFF([HL])QN?(x\d+)(_\S+)$", master)
    if not found:
        return master
    twin = f"SDF{found.group(1)}{found.group(2)}{found.group(3)}"
    if twin not in sizes:
        twin = f"SDF{found.group(1)}x4{found.group(3)}"
    return twin if twin in sizes else master


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="spc")
    parser.add_argument("--lef", nargs="*", help="default: every LEF of the asap7 platform")
    parser.add_argument("--die-area", type=float, default=FREEZE_DIE_AREA)
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
    if not lefs:
        sys.exit("outline: no LEF found")
    sizes, classes = read_sizes(lefs)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"outline: no module {arguments.top} in {arguments.netlist}")
    counts = flatten(modules, arguments.top)
    unknown = sorted(master for master in counts if master not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF for {', '.join(unknown[:5])}")

    # cells at their scan twin's area, macros as they are
    cell_area = macro_area = 0.0
    flops = macros = cells = 0
    for master, count in counts.items():
        if classes.get(master) == "BLOCK":
            width, height = sizes[master]
            macro_area += count * width * height
            macros += count
            continue
        # synthesis buffers are removed as placement starts
        if master.startswith("BUFx"):
            continue
        twin = scan_twin(master, sizes)
        flops += count if twin != master else 0
        cells += count
        width, height = sizes[twin]
        cell_area += count * width * height

    # The outline is fixed at RTL freeze: a die of exactly 3:2 at the freeze area, with whole
    # rows between margins of 2.16 um and whole sites from the west margin, so the east margin
    # comes out slightly wider. A margin of 2.16 um holds the pins clear of macros flush with
    # the core edge and puts every eighth row on an M4 track, where the macros' pins land.
    x0, y0 = snap(MARGIN, SITE_WIDTH), snap(MARGIN, ROW_HEIGHT)
    rows = math.floor((math.sqrt(arguments.die_area / ASPECT) - 2 * y0) / ROW_HEIGHT)
    die_height = round(rows * ROW_HEIGHT + 2 * y0, 3)
    die_width = round(die_height * ASPECT, 4)
    sites = math.floor((die_width - 2 * x0) / SITE_WIDTH + 1e-9)
    width, height = round(sites * SITE_WIDTH, 3), round(rows * ROW_HEIGHT, 3)
    core = (x0, y0, round(x0 + width, 3), round(y0 + height, 3))
    die = (0.0, 0.0, die_width, die_height)
    utilization = (cell_area + macro_area) / (width * height)
    if abs(die_width * 1000 - round(die_width * 1000)) > 1e-6:
        sys.exit(f"outline: die width {die_width} is off the database grid")

    print(f"cells {cells} ({flops} flops at scan twin area), cell_area_um2 {cell_area:.0f}", file=sys.stderr)
    print(f"macros {macros}, macro_area_um2 {macro_area:.0f}", file=sys.stderr)
    print(f"core {width:g} x {height:g} um, {width * height:.0f} um2, {height / ROW_HEIGHT:.0f} rows, "
          f"utilization {100 * utilization:.2f}%", file=sys.stderr)
    print(f"die {die_width:g} x {die_height:g} um, {die_width * die_height:.0f} um2", file=sys.stderr)
    print("DIE_AREA " + " ".join(f"{value:g}" for value in die))
    print("CORE_AREA " + " ".join(f"{value:g}" for value in core))


if __name__ == "__main__":
    main()
