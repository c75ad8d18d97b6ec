import os
import re
import sys

import pya


# klayout drops the text of a SystemExit and exits with 0 unless the code is a number
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


def kit_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set kit\((\S+)\)\s+(.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def main():
    kit = kit_values(kit_file)
    platform = kit["platform"][0]
    lefs = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"]
    # cell layouts sit beside the LEFs under the same names, less the 1x tag
    gds_files = [os.path.join(platform, "gds", os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds"))
                 for lef in kit["cell_lefs"]]
    for path in lefs + gds_files:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Absolute LEF paths, because klayout resolves relative ones from the DEF folder
    # and drops the vias of a DEF it cannot match, with a warning only.
    tech = pya.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {def_file}")

    # cell abstracts from the LEFs give way to the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(layout.cell(top_name))

    allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and re.fullmatch(allowed, cell.name):
                print(f"stream: {cell.name} has no layout and stays empty")
            else:
                print(f"stream: error, {cell.name} has no layout")
                errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream: error, orphan cell {cell.name}")
            errors += 1
    if errors:
        fail(f"{errors} errors, no GDS written")

    result.write(out_file)
    print(f"stream: wrote {out_file} with {result.cells()} cells")


# kit_file, def_file, top_name and out_file are set by klayout -rd
main()
