#!/usr/bin/env python3
"""Holds a placed spc DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

UTILIZATION = (51.0, 53.0)
ASPECT = 1.5
DIE_AREA_MAX = 39300.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SIGNAL_LAYER = "M7"
ROUTING_GAP = 5.0
DFE_BAND = 26.0
CHAINS = 8
ROW_HEIGHT = 0.27

failures = []


def check(rule, passed, text):
    print(f"{'pass' if passed else 'FAIL'}  {rule:12} {text}")
    if not passed:
        failures.append(rule)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "direction": "", "boxes": []}
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["boxes"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def sections(path):
    with open(path) as stream:
        text = stream.read()
    found = {"units": 1000}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        found["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    found["die"] = tuple(int(value) for value in match.groups()) if match else None
    found["rows"] = [tuple(int(value) for value in row) for row in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        statements = [statement.strip() for statement in match.group(1).split(" ;")] if match else []
        found[name] = [statement[1:].strip() for statement in statements if statement.startswith("-")]
    return found


def clean(name):
    return name.replace("\\", "")


ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF written from the placed database")
    parser.add_argument("--settings", default="flow/spc/config.mk")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", nargs="*", help="default: every LEF of the asap7 platform")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
    for path in [arguments.def_file, arguments.settings] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: cannot read {path}")
    if not lefs:
        sys.exit("check_floorplan: no LEF")
    masters = read_lefs(lefs)
    design = sections(arguments.def_file)
    units = design["units"]
    if not design["die"] or not design["rows"] or not design["COMPONENTS"]:
        sys.exit(f"check_floorplan: {arguments.def_file} has no die, rows or components")

    settings = {}
    with open(arguments.settings) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)

    # placement
    instances = {}
    for statement in design["COMPONENTS"]:
        words = statement.split()
        name, master = clean(words[0]), words[1]
        if master not in masters:
            sys.exit(f"check_floorplan: no LEF for {master}")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        width, height = masters[master]["size"]
        x, y, orient = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else (None, None, "N")
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        instances[name] = {"master": master, "x": x, "y": y, "orient": orient, "w": width, "h": height,
                           "fixed": bool(re.search(r"\+ (FIXED|FIRM|COVER) ", statement)),
                           "halo": tuple(int(value) / units for value in halo.groups()) if halo else None}
    unplaced = [name for name, inst in instances.items() if inst["x"] is None]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", e.g. {unplaced[0]}" if unplaced else ""))
    if unplaced:
        sys.exit(1)

    core_x0 = min(row[0] for row in design["rows"]) / units
    core_y0 = min(row[1] for row in design["rows"]) / units
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"]) / units
    core_y1 = max(row[1] / units + row[3] * ROW_HEIGHT for row in design["rows"])
    # rows are cut around macros, so the core is the die less its margin on each side
    die = tuple(value / units for value in design["die"])
    margin_x, margin_y = core_x0 - die[0], core_y0 - die[1]
    core_x1, core_y1 = max(core_x1, die[2] - margin_x), max(core_y1, die[3] - margin_y)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    macros = {name: inst for name, inst in instances.items() if masters[inst["master"]]["class"].startswith("BLOCK")}
    logic = {name: inst for name, inst in instances.items()
             if masters[inst["master"]]["class"] == "CORE" and name not in macros}

    # outline, exactly 3:2 and wider east to west, on the database grid
    die_width, die_height = (design["die"][2] - design["die"][0]), (design["die"][3] - design["die"][1])
    die_area = die_width * die_height / units ** 2
    check("outline", die_width * 2 == die_height * 3 and die_area <= DIE_AREA_MAX,
          f"die {die_width / units:g} x {die_height / units:g} um, ratio {die_width / die_height:.5f} "
          f"(target exactly {ASPECT:g}), {die_area:.0f} um2 (at most {DIE_AREA_MAX:g})")

    # utilization, without the clock leaf drivers that global placement adds for the tree
    leaf_drivers = {name for name, inst in logic.items()
                    if name.startswith("clock_leaf_") or (inst["master"].startswith("ICG") and re.search(r"_leaf\d+$", name))}
    cell_area = sum(inst["w"] * inst["h"] for name, inst in logic.items() if name not in leaf_drivers)
    macro_area = sum(inst["w"] * inst["h"] for inst in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{utilization:.2f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core "
          f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), target {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")
    check("macros", len(macros) == 13, f"{len(macros)} macros")

    # keep-outs
    no_halo = [name for name, inst in macros.items() if not inst["halo"] or min(inst["halo"]) <= 0]
    check("halos", not no_halo, f"{len(macros) - len(no_halo)} of {len(macros)} macros have a halo")
    stages = {}
    for stage in (1, 2):
        members = [inst for name, inst in instances.items()
                   if re.match(rf"u_dfe[./]stage{stage}_(valid|data)", name) and masters[inst["master"]]["class"] == "CORE"]
        stages[stage] = members
    if not all(len(members) == 257 for members in stages.values()):
        check("fences", False, f"DFE stages hold {len(stages[1])} and {len(stages[2])} flops, expected 257 each")
        sys.exit(1)
    channel_x = sum(inst["x"] + inst["w"] / 2 for inst in stages[1] + stages[2]) / 514
    regions = {}
    for statement in design["REGIONS"]:
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        regions[statement.split()[0]] = [tuple(int(value) / units for value in box) for box in boxes]
    for stage, fraction in ((1, 0.75), (2, 0.25)):
        boxes = regions.get(f"dfe_stage{stage}", [])
        outside = [inst for inst in stages[stage] if not any(
            box[0] - 1e-6 <= inst["x"] and inst["x"] + inst["w"] <= box[2] + 1e-6
            and box[1] - 1e-6 <= inst["y"] and inst["y"] + inst["h"] <= box[3] + 1e-6
            for box in boxes)]
        middle = sum(inst["y"] + inst["h"] / 2 for inst in stages[stage]) / 257
        height = (middle - core_y0) / (core_y1 - core_y0)
        check(f"fence{stage}", boxes and not outside and abs(height - fraction) < 0.05,
              f"dfe_stage{stage}: {len(outside)} flops outside {len(boxes)} region boxes, "
              f"band at {100 * height:.1f}% of the height (target {100 * fraction:g}%)")
    # the bands keep other logic out by being full of fixed cells
    for stage in (1, 2):
        for box in regions.get(f"dfe_stage{stage}", []):
            area = sum(max(0.0, min(row[0] / units + row[2] * row[4] / units, box[2]) - max(row[0] / units, box[0]))
                       * max(0.0, min(row[1] / units + ROW_HEIGHT, box[3]) - max(row[1] / units, box[1]))
                       for row in design["rows"])
            fixed = sum(max(0.0, min(inst["x"] + inst["w"], box[2]) - max(inst["x"], box[0]))
                        * max(0.0, min(inst["y"] + inst["h"], box[3]) - max(inst["y"], box[1]))
                        for name, inst in instances.items() if inst["fixed"] and name not in macros)
            check("fence_keepout", fixed >= 0.95 * area,
                  f"dfe_stage{stage}: fixed cells fill {100 * fixed / max(area, 1e-9):.1f}% of the rows in its band")
    partial = []
    for statement in design["BLOCKAGES"]:
        match = re.match(r"PLACEMENT.*?\+ PARTIAL (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            partial.append((float(match.group(1)),) + tuple(int(value) / units for value in match.groups()[1:]))
    covered = sum(box[4] - box[2] for box in partial if box[1] < channel_x < box[3])
    check("channel", covered >= 0.5 * (core_y1 - core_y0),
          f"partial blockages cover {covered:.1f} um of the channel at x = {channel_x:.2f} um "
          f"({100 * (channel_x - core_x0) / (core_x1 - core_x0):.1f}% of the width)")

    # pin sides
    pins = {}
    for statement in design["PINS"]:
        name = clean(statement.split()[0])
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
                      "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}

    def edge(at):
        distances = {"W": at[0] - die[0], "E": die[2] - at[0], "S": at[1] - die[1], "N": die[3] - at[1]}
        return min(distances, key=distances.get)

    height = core_y1 - core_y0
    rules = [
        ("smp_in_", "W", lambda at: True),
        ("smp_out_", "E", lambda at: True),
        ("dfe_in_", "N", lambda at: abs(at[0] - channel_x) <= DFE_BAND / 2),
        ("dfe_out_", "S", lambda at: abs(at[0] - channel_x) <= DFE_BAND / 2),
        ("ring_", "W", lambda at: at[1] < core_y0 + 0.25 * height),
        ("clk_ring", "W", lambda at: at[1] < core_y0 + 0.25 * height),
        ("rst_ring_n", "W", lambda at: at[1] < core_y0 + 0.25 * height),
        ("clk_core", "S", lambda at: at[0] < channel_x - DFE_BAND / 2),
        ("rst_core_n", "S", lambda at: at[0] < channel_x - DFE_BAND / 2),
        ("scan_", "S", lambda at: at[0] < channel_x - DFE_BAND / 2),
        ("test_mode", "S", lambda at: at[0] < channel_x - DFE_BAND / 2),
    ]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for prefix, side, inside in rules:
        group = {name: pin for name, pin in signals.items() if name.startswith(prefix)}
        wrong = [name for name, pin in group.items() if not pin["at"] or edge(pin["at"]) != side or not inside(pin["at"])]
        check("pins", group and not wrong, f"{prefix}*: {len(group) - len(wrong)} of {len(group)} on edge {side}"
              + (f", {wrong[0]} is not" if wrong else ""))
    stray = [name for name in signals if not any(name.startswith(rule[0]) for rule in rules)]
    check("pins", not stray, f"{len(stray)} signal pins without a side" + (f", e.g. {stray[0]}" if stray else ""))

    # connectivity
    nets, wired = {}, []
    for statement in design["NETS"]:
        name = clean(statement.split()[0])
        connections, _, routing = statement.partition("+")
        nets[name] = [(clean(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        if re.search(r"\b(M8|M9|Pad)\b", routing):
            wired.append(name)
    net_of = {}
    for name, connections in nets.items():
        for connection in connections:
            net_of[connection] = name

    # macro orientation and the routing gap in front of the pins
    for name, inst in sorted(macros.items()):
        master = masters[inst["master"]]
        width, height_r0 = master["size"]
        transform = ORIENTATIONS[inst["orient"]]
        points = [transform((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width, height_r0)
                  for pin in master["pins"].values() if pin["use"] == "SIGNAL" for box in pin["boxes"]]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        if max(xs) < inst["w"] / 10:
            side = "W"
        elif min(xs) > inst["w"] * 0.9:
            side = "E"
        elif max(ys) < inst["h"] / 10:
            side = "S"
        elif min(ys) > inst["h"] * 0.9:
            side = "N"
        else:
            check("orientation", False, f"{name}: signal pins are not on one edge")
            continue
        cells = []
        for pin, data in master["pins"].items():
            net = net_of.get((name, pin))
            if data["use"] != "SIGNAL" or not net or len(nets[net]) > 40:
                continue
            cells += [instances[other] for other, _ in nets[net] if other in logic]
        if not cells:
            check("orientation", False, f"{name}: no logic on its signal nets")
            continue
        # the centroid of its logic must not lie behind the back edge
        centre_x = sum(cell["x"] + cell["w"] / 2 for cell in cells) / len(cells)
        centre_y = sum(cell["y"] + cell["h"] / 2 for cell in cells) / len(cells)
        toward = {"E": centre_x > inst["x"], "W": centre_x < inst["x"] + inst["w"],
                  "N": centre_y > inst["y"], "S": centre_y < inst["y"] + inst["h"]}[side]
        if side in ("E", "W"):
            front = inst["x"] + inst["w"] if side == "E" else inst["x"]
            limit = core_x1 if side == "E" else core_x0
            gaps = [abs(limit - front)] + [
                (other["x"] - front) if side == "E" else (front - other["x"] - other["w"])
                for key, other in macros.items() if key != name
                and other["y"] < inst["y"] + inst["h"] and other["y"] + other["h"] > inst["y"]
                and ((other["x"] >= front) if side == "E" else (other["x"] + other["w"] <= front))]
        else:
            front = inst["y"] + inst["h"] if side == "N" else inst["y"]
            limit = core_y1 if side == "N" else core_y0
            gaps = [abs(limit - front)] + [
                (other["y"] - front) if side == "N" else (front - other["y"] - other["h"])
                for key, other in macros.items() if key != name
                and other["x"] < inst["x"] + inst["w"] and other["x"] + other["w"] > inst["x"]
                and ((other["y"] >= front) if side == "N" else (other["y"] + other["h"] <= front))]
        check("orientation", toward and min(gaps) >= ROUTING_GAP,
              f"{name} {inst['orient']}: pins face {side}, its logic lies {'ahead' if toward else 'behind'}, "
              f"gap {min(gaps):.2f} um")

    # scan chains, through buffers, inverters and lockup latches
    def hops(net, depth):
        if ("PIN", end) in nets[net]:
            return [([], None)]
        found = []
        for other, pin in nets[net]:
            if other not in instances:
                continue
            cell = instances[other]["master"]
            if cell.startswith("SDF") and pin == "SI":
                found.append(([other], other))
            elif depth and ((cell.startswith(("DLL", "DHL")) and pin == "D")
                            or (cell.startswith(("BUF", "INV", "HB")) and pin == "A")):
                output = net_of.get((other, "Q" if cell.startswith("D") else "Y"))
                if output:
                    found += [(path, flop) for path, flop in hops(output, depth - 1)]
        return found

    lengths = []
    for index in range(CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = net_of.get(("PIN", start))
        flops, problem = [], None
        while net and not problem:
            found = hops(net, 4)
            if len(found) != 1:
                problem = f"{'branches' if found else 'stops'} at net {net}"
            elif found[0][1] is None:
                break
            else:
                flop = found[0][1]
                if flop in flops:
                    problem = f"loops at {flop}"
                flops.append(flop)
                net = net_of.get((flop, "QN" if "QN" in masters[instances[flop]["master"]]["pins"] else "Q"))
        if not net and not problem:
            problem = "stops on an unconnected output"
        meta = [flop for flop in flops if "meta_q" in flop]
        if meta and not problem:
            problem = f"passes {meta[0]}"
        check("chains", problem is None and flops, f"{start} to {end}: {len(flops)} flops" + (f", {problem}" if problem else ""))
        lengths.append(len(flops))
    check("chains", min(lengths) > 0 and max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    check("layers", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {top}, expected {TOP_SIGNAL_LAYER}")
    high = [name for name, pin in signals.items() if pin["layer"] not in ROUTING_LAYERS]
    check("layers", not high, f"{len(high)} signal pins above {TOP_SIGNAL_LAYER}" + (f", e.g. {high[0]}" if high else ""))
    check("layers", not wired, f"{len(wired)} signal nets routed above {TOP_SIGNAL_LAYER}")

    # a miss listed in the pending file is printed but does not stop the flow
    pending = set()
    if Path(arguments.pending).exists():
        for line in Path(arguments.pending).read_text().splitlines():
            if line.startswith("floorplan."):
                pending.add(line.split()[0].removeprefix("floorplan."))
    open_failures = sorted(set(failures) - pending)
    listed = sorted(set(failures) & pending)
    unused = sorted(pending - set(failures))
    if listed:
        print(f"check_floorplan: pending ({', '.join(listed)})")
    if unused:
        print(f"check_floorplan: pending rows with nothing failing ({', '.join(unused)}): remove them")
    if open_failures or unused:
        print(f"check_floorplan: {len(open_failures)} failed ({', '.join(open_failures)})")
        sys.exit(1)
    print("check_floorplan: all passed" if not listed else "check_floorplan: open, all misses pending")


if __name__ == "__main__":
    main()
