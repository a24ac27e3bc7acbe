#!/usr/bin/env python3
"""Cuts every flop of a flattened Yosys JSON netlist into the ports state_q and state_d."""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^\$(_?)(a?l?dff|sdff|dffe|dffsr|adlatch|dlatch|sr|mem|fsm|ff)", re.IGNORECASE)


def flop_label(cell_name, cell, netnames):
    name = cell_name
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    memory = re.match(r"^\$memory\\?(.*)\$\d+$", name)
    if memory:
        return memory.group(1)
    # an auto-named flop takes a public name of its output net
    q_bits = cell["connections"]["Q"]
    for net, info in sorted(netnames.items()):
        if not net.startswith("$") and info["bits"][: len(q_bits)] == q_bits:
            return net
    return name


def identifier(label):
    return re.sub(r"_+$", "", re.sub(r"[^A-Za-z0-9]", "_", label))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--name", required=True, help="name of the combinational module written")
    parser.add_argument("--prefix", required=True, help="prefix of the include's symbols")
    parser.add_argument("--json", required=True, help="netlist written for Yosys to read back")
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][arguments.module]
    cells = module["cells"]

    flops = []
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] == "$dff":
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit(f"{cell_name}: a flop on the falling edge")
            flops.append((cell_name, cell))
        elif SEQUENTIAL.match(cell["type"]):
            sys.exit(f"{cell_name}: cell type {cell['type']} left after flattening")
    if not flops:
        sys.exit("no flops found")

    clocks = {tuple(cell["connections"]["CLK"]) for _, cell in flops}
    if len(clocks) != 1:
        sys.exit(f"{len(clocks)} clocks among the flops, one expected")

    q_bits = []
    d_bits = []
    entries = []
    for cell_name, cell in flops:
        label = flop_label(cell_name, cell, module["netnames"])
        entries.append((label, len(q_bits), len(cell["connections"]["Q"])))
        q_bits.extend(cell["connections"]["Q"])
        d_bits.extend(cell["connections"]["D"])
        del cells[cell_name]

    module["ports"]["state_q"] = {"direction": "input", "bits": q_bits}
    module["ports"]["state_d"] = {"direction": "output", "bits": d_bits}
    design["modules"] = {arguments.name: module}
    with open(arguments.json, "w") as handle:
        json.dump(design, handle)

    prefix = arguments.prefix
    lines = [
        f"// written by tests/crossing/flops_to_ports.py from the netlist of {arguments.module}",
        f"localparam int {prefix}_STATE_BITS = {len(q_bits)};",
    ]
    for label, offset, width in entries:
        lines.append(f"localparam int {prefix}_LSB_{identifier(label)} = {offset};")
        lines.append(f"localparam int {prefix}_WIDTH_{identifier(label)} = {width};")
    lines.append("")
    lines.append(f"function automatic string {prefix.lower()}_flop_name(input int bit_index);")
    for label, offset, width in entries:
        lines.append(f"  if (bit_index < {offset + width}) begin")
        lines.append(f"    return $sformatf(\"{label}[%0d]\", bit_index - {offset});")
        lines.append("  end")
    lines.append("  return \"none\";")
    lines.append("endfunction")
    with open(arguments.header, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{arguments.module}: {len(flops)} flops, {len(q_bits)} state bits")


if __name__ == "__main__":
    main()
