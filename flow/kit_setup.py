#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys

import fit_layer_rc

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIB_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
]

# the platform's own bars, then ours
PLATFORM_DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
FLOW_DONT_USE = ["DFFHQx4*", "DFFLQx4*"]

# cells the flow places itself, freed after synthesis
FREED = ["SDFH*", "ICG*"]


def fail(message):
    sys.exit(f"kit_setup: {message}")


def existing(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    return path


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--synth-vts", nargs="+")
    parser.add_argument("--slvt-cap", type=float, default=28.0)
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--layers", nargs=2, default=["M2", "M7"])
    parser.add_argument("--clock-layers", nargs=2, default=["M4", "M7"])
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    for vt in args.vts + (args.synth_vts or []):
        if vt not in VT_TAGS:
            fail(f"unknown threshold flavour {vt}")
    primary = VT_TAGS[args.vts[0]]
    synth_vts = args.synth_vts or args.vts

    # liberty by corner, standard cells ahead of macros so that ps and fF are the units
    libs = {}
    for corner, tag in CORNERS.items():
        libs[corner] = []
        for vt in args.vts:
            for group in LIB_GROUPS:
                suffix = "" if group == "SEQ" else ".gz"
                name = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{LIB_DATES[group]}.lib{suffix}"
                libs[corner].append(existing(os.path.join(lib_dir, name)))
    macro_libs = [existing(os.path.join(lib_dir, f"{macro}.lib")) for macro in MACROS]
    synth_libs = [lib for lib in libs["ss"] if any(f"_{vt}_SS_" in lib for vt in synth_vts)]

    cells = sorted({cell for lib in libs["ss"] for cell in cell_names(lib)})
    dont_use = PLATFORM_DONT_USE + FLOW_DONT_USE
    for pattern in dont_use + FREED:
        if not fnmatch.filter(cells, pattern):
            fail(f"don't-use pattern {pattern} matches no cell")
    usable = [cell for cell in cells if not any(fnmatch.fnmatch(cell, p) for p in dont_use)]

    # every plain flop needs a scan twin of the same drive and flavour
    twins = []
    for cell in cells:
        match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", cell)
        if not match:
            continue
        edge, drive, flavour = match.groups()
        twin = f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"
        if twin not in cells:
            fail(f"{cell} has no scan twin")
        twins += [cell, twin]
    for cell in usable:
        if re.match(r"DFF[HL]Q", cell) and cell not in twins:
            fail(f"flop {cell} is usable but has no scan twin")

    clock_buffers = [c for c in usable if re.match(rf"BUFx(4|6f|8|12f|16f|24)_ASAP7_75t_{primary}$", c)]
    clock_inverters = [c for c in usable if re.match(rf"CKINVDCx\d+_ASAP7_75t_{primary}$", c)]
    if args.clock_gate not in cells:
        fail(f"clock gate {args.clock_gate} is not in the kit")

    # signals stay at or below M7, whatever a caller asks
    for low, high in (args.layers, args.clock_layers):
        if not (re.match(r"M[1-7]$", low) and re.match(r"M[1-7]$", high) and low <= high):
            fail(f"routing layers {low}-{high} are outside M1-M7")

    lefs = [existing(os.path.join(lef_dir, f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef")) for vt in args.vts]
    macro_lefs = [existing(os.path.join(lef_dir, f"{macro}.lef")) for macro in MACROS]

    os.makedirs(args.out, exist_ok=True)
    rc_tcl = fit_layer_rc.install(args.out)
    with open(os.path.join(args.out, "kit.tcl"), "w") as out:
        out.write(f"set kit(platform) {platform}\n")
        out.write("set kit(site) asap7sc7p5t\n")
        out.write(f"set kit(tech_lef) {existing(os.path.join(lef_dir, 'asap7_tech_1x_201209.lef'))}\n")
        out.write(f"set kit(cell_lefs) {tcl_list(lefs)}\n")
        out.write(f"set kit(macro_lefs) {tcl_list(macro_lefs)}\n")
        out.write(f"set kit(macros) {tcl_list(MACROS)}\n")
        out.write("\n# liberty by corner\n")
        for corner in CORNERS:
            out.write(f"set kit(lib,{corner}) {tcl_list(libs[corner] + macro_libs)}\n")
        out.write(f"set kit(synth_libs) {tcl_list(synth_libs)}\n")
        out.write(f"set kit(synth_macro_libs) {tcl_list(macro_libs)}\n")
        seq = [lib for lib in libs["ss"] if f"_SEQ_{args.vts[0]}_SS_" in lib][0]
        out.write(f"set kit(dff_lib) {seq}\n")
        out.write("\n# cell lists\n")
        out.write(f"set kit(dont_use) {tcl_list(dont_use)}\n")
        out.write(f"set kit(freed) {tcl_list(FREED)}\n")
        out.write(f"set kit(scan_twin) {tcl_list(twins)}\n")
        out.write(f"set kit(clock_buffers) {tcl_list(clock_buffers)}\n")
        out.write(f"set kit(clock_inverters) {tcl_list(clock_inverters)}\n")
        out.write(f"set kit(clock_gate) {args.clock_gate}\n")
        out.write(f"set kit(lockup_latch) DLLx1_ASAP7_75t_{primary}\n")
        out.write(f"set kit(buffer) BUFx2_ASAP7_75t_{primary}\n")
        out.write(f"set kit(port_buffer) BUFx4_ASAP7_75t_{primary}\n")
        out.write(f"set kit(tie_hi) {{TIEHIx1_ASAP7_75t_{primary} H}}\n")
        out.write(f"set kit(tie_lo) {{TIELOx1_ASAP7_75t_{primary} L}}\n")
        out.write(f"set kit(tap_cell) TAPCELL_ASAP7_75t_{primary}\n")
        out.write("set kit(tap_distance) 25\n")
        out.write("set kit(tap_halo) {2 2}\n")
        out.write(f"set kit(slvt_cap_pct) {args.slvt_cap}\n")
        out.write("\n# layers\n")
        out.write(f"set kit(signal_layers) {args.layers[0]}-{args.layers[1]}\n")
        out.write(f"set kit(clock_layers) {args.clock_layers[0]}-{args.clock_layers[1]}\n")
        out.write(f"set kit(max_layer) {args.layers[1]}\n")
        out.write("set kit(power_only_layers) {M8 M9}\n")
        out.write(f"set kit(tracks_tcl) {existing(os.path.join(platform, 'openRoad', 'make_tracks.tcl'))}\n")
        out.write(f"set kit(rc_tcl) {rc_tcl}\n")

    with open(os.path.join(args.out, "setup.tcl"), "w") as out:
        out.write(SETUP)
    with open(os.path.join(args.out, "design.tcl"), "w") as out:
        out.write(DESIGN)
    print(f"kit_setup: {len(usable)} usable cells, {len(twins) // 2} flops with scan twins, "
          f"primary {args.vts[0]}, synthesis {' '.join(synth_vts)}")


SETUP = """source [file join [file dirname [info script]] kit.tcl]
if {![info exists kit_corners]} {
  set kit_corners {ss ff tt}
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}

# the kit's liberty repeats one harmless warning thousands of times
suppress_message STA 1212
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach lib $kit(lib,$corner) {
    read_liberty -corner $corner $lib
  }
}
"""

DESIGN = """set_dont_use $kit(dont_use)

source $kit(rc_tcl)
# clock nets are estimated on M5, which the tree uses
set_wire_rc -clock -layer M5
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
"""


if __name__ == "__main__":
    main()
