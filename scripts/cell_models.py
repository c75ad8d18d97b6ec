#!/usr/bin/env python3
"""Verilog models of the kit's standard cells, built from their Liberty functions."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][\w]*\s*\([^()]*\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_][\w]*\s*:\s*(?:"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|\n))
  | (?P<complex>[A-Za-z_][\w]*\s*\([^()]*\)\s*;)
  | (?P<other>\S)
""", re.VERBOSE)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.lastgroup == "open":
            head = match.group("open")
            kind = head[:head.index("(")].strip()
            name = head[head.index("(") + 1:head.rindex(")")].strip().strip('"')
            group = Group(kind, name)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.lastgroup == "close":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.lastgroup == "attribute":
            key, value = match.group("attribute").strip().rstrip(";").split(":", 1)
            stack[-1].attributes[key.strip()] = value.strip().strip('"')
        elif match.lastgroup == "other":
            raise ValueError(f"{path}: cannot read '{text[match.start():match.start() + 40]}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def expression(function):
    """Liberty boolean syntax to a Verilog expression."""
    result = function.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"\b1\b", "1'b1", result)
    result = re.sub(r"\b0\b", "1'b0", result)
    if re.search(r"[^\w\s~&|^()']", result):
        raise ValueError(f"unsupported function '{function}'")
    # juxtaposition means and
    result = re.sub(r"([\w)])\s+(?=[~\w(])", r"\1 & ", result)
    return result


def signal_pins(cell):
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output"):
            pins.append((pin.name, direction, pin.attributes.get("function")))
    return pins


def header(cell, pins):
    names = [name for name, direction, _ in pins if direction == "output"] + \
            [name for name, direction, _ in pins if direction == "input"]
    lines = [f"module {cell.name} ({', '.join(names)});"]
    for name, direction, _ in pins:
        lines.append(f"  {direction} {name};")
    return lines


def outputs(pins):
    lines = []
    for name, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"output {name} has no function")
            lines.append(f"  assign {name} = {expression(function)};")
    return lines


def flop(group, two_state):
    state, inverse = [name.strip() for name in group.name.split(",")]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    clear_expression = expression(clear) if clear else "1'b0"
    preset_expression = expression(preset) if preset else "1'b0"
    if two_state:
        return flop_two_state(group, state, inverse, clear_expression, preset_expression)
    lines = [
        f"  reg {state};",
        "  reg clock_last;",
        f"  wire {inverse} = ~{state};",
        f"  wire clock = {expression(group.attributes['clocked_on'])};",
        f"  wire next = {expression(group.attributes['next_state'])};",
    ]

    # an edge that may have happened loads x unless the state would not change
    edge = [
        "if (clock_last === 1'b0 && clock === 1'b1)",
        f"  {state} <= next;",
        "else if (clock_last !== 1'b1 && clock !== 1'b0 && clock_last !== clock)",
        f"  {state} <= ({state} === next) ? {state} : 1'bx;",
    ]
    if not (clear or preset):
        lines.append("  always @(clock) begin")
        lines += ["    " + line for line in edge]
    else:
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}"}
        both_value = both.get(group.attributes.get("clear_preset_var1"), "1'bx")
        lines += [
            f"  wire clear = {clear_expression};",
            f"  wire preset = {preset_expression};",
            "  always @(clock or clear or preset) begin",
            "    if (clear === 1'b1 && preset === 1'b1)",
            f"      {state} <= {both_value};",
            "    else if (clear === 1'b1)",
            f"      {state} <= (preset === 1'b0) ? 1'b0 : 1'bx;",
            "    else if (preset === 1'b1)",
            f"      {state} <= (clear === 1'b0) ? 1'b1 : 1'bx;",
            "    else if (clear !== 1'b0 || preset !== 1'b0)",
            f"      {state} <= 1'bx;",
            "    else begin",
        ]
        lines += ["      " + line for line in edge]
        lines.append("    end")
    lines.append("    clock_last = clock;")
    lines.append("  end")
    return lines


def flop_two_state(group, state, inverse, clear, preset):
    clocked_on = expression(group.attributes["clocked_on"])
    edge = "negedge" if clocked_on.startswith("~") else "posedge"
    clock = clocked_on.lstrip("~").strip("()")
    if not re.fullmatch(r"\w+", clock):
        raise ValueError(f"clock '{clocked_on}'")
    lines = [
        f"  reg {state};",
        f"  wire {inverse} = ~{state};",
        f"  wire next = {expression(group.attributes['next_state'])};",
    ]
    if clear == preset == "1'b0":
        lines += [
            f"  always @({edge} {clock})",
            f"    {state} <= next;",
        ]
        return lines
    both = {"L": "1'b0", "H": "1'b1"}
    both_value = both.get(group.attributes.get("clear_preset_var1"), "1'b0")
    lines += [
        f"  wire clear = {clear};",
        f"  wire preset = {preset};",
        f"  always @({edge} {clock} or posedge clear or posedge preset)",
        "    if (clear && preset)",
        f"      {state} <= {both_value};",
        "    else if (clear)",
        f"      {state} <= 1'b0;",
        "    else if (preset)",
        f"      {state} <= 1'b1;",
        "    else",
        f"      {state} <= next;",
    ]
    return lines


def latch(group, two_state):
    state, inverse = [name.strip() for name in group.name.split(",")]
    enable = expression(group.attributes["enable"])
    data = expression(group.attributes["data_in"])
    if two_state:
        return [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            "  always_latch",
            f"    if ({enable})",
            f"      {state} = {data};",
        ]
    return [
        f"  reg {state};",
        f"  wire {inverse} = ~{state};",
        f"  wire enable = {enable};",
        f"  wire data = {data};",
        "  always @(enable or data)",
        "    if (enable === 1'b1)",
        f"      {state} = data;",
        f"    else if (enable !== 1'b0 && {state} !== data)",
        f"      {state} = 1'bx;",
    ]


def clock_gate(cell, two_state):
    # the statetable is written out by hand: the latch is open while CLK is low and holds ENA | SE
    kind = cell.attributes.get("clock_gating_integrated_cell")
    if kind != "latch_posedge_precontrol":
        raise ValueError(f"clock gate type {kind}")
    pins = {name for name, _, _ in signal_pins(cell)}
    if pins != {"CLK", "ENA", "SE", "GCLK"}:
        raise ValueError(f"clock gate pins {sorted(pins)}")
    if two_state:
        return [
            "  reg IQ;",
            "  always_latch",
            "    if (!CLK)",
            "      IQ = ENA | SE;",
            "  assign GCLK = CLK & IQ;",
        ]
    return [
        "  reg IQ;",
        "  always @(CLK or ENA or SE)",
        "    if (CLK === 1'b0)",
        "      IQ = ENA | SE;",
        "    else if (CLK !== 1'b1 && IQ !== (ENA | SE))",
        "      IQ = 1'bx;",
        "  assign GCLK = CLK & IQ;",
    ]


def model(cell, two_state):
    pins = signal_pins(cell)
    lines = header(cell, pins)
    if "clock_gating_integrated_cell" in cell.attributes:
        lines += clock_gate(cell, two_state)
    else:
        flops = cell.find("ff")
        latches = cell.find("latch")
        if cell.find("statetable") or len(flops) + len(latches) > 1 or cell.find("ff_bank") or cell.find("latch_bank"):
            raise ValueError("sequential structure not modelled")
        if flops:
            lines += flop(flops[0], two_state)
        if latches:
            lines += latch(latches[0], two_state)
        lines += outputs(pins)
    lines.append("endmodule")
    return lines


def kit_libraries(kit_tcl, corner):
    with open(kit_tcl) as handle:
        text = handle.read()
    match = re.search(r"set kit\(lib," + corner + r"\) \{([^}]*)\}", text)
    if not match:
        raise ValueError(f"{kit_tcl}: no kit(lib,{corner})")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--out", required=True)
    parser.add_argument("--two-state", action="store_true", help="plain edge and latch models for Verilator")
    args = parser.parse_args()

    libraries = [path for path in kit_libraries(args.kit, args.corner) if "/fake" not in path]
    if not libraries:
        sys.exit("cell_models: no standard cell libraries in the kit")

    written = {}
    refused = []
    for path in libraries:
        for library in parse_liberty(path).find("library"):
            for cell in library.find("cell"):
                if cell.name in written:
                    continue
                if not signal_pins(cell):
                    written[cell.name] = [f"module {cell.name};", "endmodule"]
                    continue
                try:
                    written[cell.name] = model(cell, args.two_state)
                except (ValueError, KeyError) as error:
                    refused.append(f"{cell.name}: {error}")

    with open(args.out, "w") as handle:
        handle.write(f"// generated by scripts/cell_models.py from the kit's {args.corner} Liberty\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(written):
            handle.write("\n".join(written[name]) + "\n\n")
    print(f"cell_models: {len(written)} cells from {len(libraries)} libraries written to {args.out}")
    for line in refused:
        print(f"cell_models: not modelled, {line}")


if __name__ == "__main__":
    main()
