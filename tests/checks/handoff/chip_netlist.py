import argparse

BLOCKS = 2
FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx12f_ASAP7_75t_R"
LOADS_PER_BUFFER = 32
DELAY_BUFFER = "BUFx4f_ASAP7_75t_R"
DELAY_STAGES = 10

# pins of the block that the neighbour drives or takes, with their widths
SENT = [(f"s{carrier}_axis_tdata", 64) for carrier in range(4)] + [(f"s{carrier}_axis_tvalid", 1) for carrier in range(4)]
SENT += [("fb_data", 32), ("fb_valid", 1), ("prs_occasion", 1)]
TAKEN = [(f"s{carrier}_axis_tready", 1) for carrier in range(4)]

# pins of the block on the chip's own ports, and the pins that every block shares
OWN_INPUTS = [("apb_paddr", 16), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_pwdata", 32),
              ("scan_in", 8)]
OWN_OUTPUTS = [("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1), ("dac_data", 32), ("dac_valid", 1),
               ("scan_out", 8)]
SHARED = ["clk_core", "pclk", "presetn", "rst_n", "sync_in", "scan_mode", "scan_en"]
SCAN = ["scan_in", "scan_out"]
CHAINS = 8


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def declaration(direction, name, width):
    return f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};"


def neighbour(lines):
    ports = ["clk_core", "sync_in"]
    body = [declaration("input", "clk_core", 1), declaration("input", "sync_in", 1)]
    for block in range(BLOCKS):
        for name, width in SENT:
            ports.append(f"b{block}_{name}")
            body.append(declaration("output", f"b{block}_{name}", width))
        for name, width in TAKEN:
            ports.append(f"b{block}_{name}")
            body.append(declaration("input", f"b{block}_{name}", width))

    # the neighbour's clk_core comes late by about the blocks' own insertion, as a chip's tree balances them
    source = "clk_core"
    for stage in range(DELAY_STAGES):
        body.append(f"  {DELAY_BUFFER} u_clock_delay{stage} (.A({source}), .Y(clk_core_delayed{stage}));")
        source = f"clk_core_delayed{stage}"

    # sync register and divider: a two-bit Johnson counter on clk_core, cleared while the sampled sync is high,
    # whose second flop's output is the neighbour's clk_div4
    body += [
        f"  {FLOP} u_sync (.CLK({source}), .D(sync_in), .QN(sync_n));",
        "  INVx1_ASAP7_75t_R u_sync_inverter (.A(sync_n), .Y(sync));",
        "  OR2x2_ASAP7_75t_R u_divider_next0 (.A(divided1), .B(sync), .Y(next0));",
        "  NAND2x1_ASAP7_75t_R u_divider_next1 (.A(divided0), .B(sync_n), .Y(next1));",
        f"  {FLOP} u_divider0 (.CLK({source}), .D(next0), .QN(divided0));",
        f"  {FLOP} u_divider1 (.CLK({source}), .D(next1), .QN(divided1));",
    ]

    flops = []
    for block in range(BLOCKS):
        for name, width in SENT:
            for bit, signal in enumerate(bits(f"b{block}_{name}", width)):
                flops.append((f"u_send_b{block}_{name}_{bit}", signal, "send"))
        for name, width in TAKEN:
            flops.append((f"u_take_b{block}_{name}", f"b{block}_{name}", "take"))

    # every flop on a buffered branch of clk_div4; a sending flop toggles, a taking flop samples tready
    body.append(f"  {CLOCK_BUFFER} u_clock_root (.A(divided1), .Y(clk_div4));")
    for index, (instance, signal, role) in enumerate(flops):
        branch = index // LOADS_PER_BUFFER
        if index % LOADS_PER_BUFFER == 0:
            body.append(f"  {CLOCK_BUFFER} u_clock_branch{branch} (.A(clk_div4), .Y(clk_div4_{branch}));")
        if role == "send":
            body.append(f"  {FLOP} {instance} (.CLK(clk_div4_{branch}), .D({signal}), .QN({signal}));")
        else:
            body.append(f"  {FLOP} {instance} (.CLK(clk_div4_{branch}), .D({signal}), .QN());")

    lines.append(f"module prstx_neighbour ({', '.join(ports)});")
    lines += body
    lines.append("endmodule")
    lines.append("")


# nets of the joined chains at each block's scan_in and scan_out
def scan_join(join, body):
    body.append(declaration("input", "scan_in", CHAINS))
    body.append(declaration("output", "scan_out", CHAINS))
    body.append(f"  wire [{CHAINS - 1}:0] scan_join;")
    last = "scan_join"

    # a flop of the chip on the undelayed clk_core, with an inverter to keep the polarity
    if join == "flop":
        body.append(f"  wire [{CHAINS - 1}:0] scan_join_n;")
        body.append(f"  wire [{CHAINS - 1}:0] scan_join_retimed;")
        for chain in range(CHAINS):
            body.append(f"  {FLOP} u_scan_join{chain} (.CLK(clk_core), .D(scan_join[{chain}]), "
                        f".QN(scan_join_n[{chain}]));")
            body.append(f"  INVx1_ASAP7_75t_R u_scan_join_inverter{chain} (.A(scan_join_n[{chain}]), "
                        f".Y(scan_join_retimed[{chain}]));")
        last = "scan_join_retimed"
    return [[("scan_in", "scan_in"), ("scan_out", "scan_join")], [("scan_in", last), ("scan_out", "scan_out")]]


def chip(lines, join):
    # each block's scan pins on ports of its own, or its chains joined to the other block's
    own_inputs = [(name, width) for name, width in OWN_INPUTS if join == "ports" or name not in SCAN]
    own_outputs = [(name, width) for name, width in OWN_OUTPUTS if join == "ports" or name not in SCAN]
    ports = list(SHARED) + ([] if join == "ports" else SCAN)
    body = [declaration("input", name, 1) for name in SHARED]
    for block in range(BLOCKS):
        for name, width in own_inputs:
            ports.append(f"b{block}_{name}")
            body.append(declaration("input", f"b{block}_{name}", width))
        for name, width in own_outputs:
            ports.append(f"b{block}_{name}")
            body.append(declaration("output", f"b{block}_{name}", width))
    chains = [[]] * BLOCKS if join == "ports" else scan_join(join, body)
    for block in range(BLOCKS):
        for name, width in SENT + TAKEN:
            body.append(f"  wire {'' if width == 1 else f'[{width - 1}:0] '}b{block}_{name};")

    connections = ["    .clk_core(clk_core)", "    .sync_in(sync_in)"]
    connections += [f"    .b{block}_{name}(b{block}_{name})" for block in range(BLOCKS) for name, _ in SENT + TAKEN]
    body.append("  prstx_neighbour u_neighbour (\n" + ",\n".join(connections) + "\n  );")

    for block in range(BLOCKS):
        connections = [f"    .{name}({name})" for name in SHARED]
        connections += [f"    .{name}(b{block}_{name})" for name, _ in own_inputs + own_outputs + SENT + TAKEN]
        connections += [f"    .{pin}({net})" for pin, net in chains[block]]
        body.append(f"  prstx u_block{block} (\n" + ",\n".join(connections) + "\n  );")

    lines.append(f"module prstx_chip ({', '.join(ports)});")
    lines += body
    lines.append("endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan-join", choices=["ports", "direct", "flop"], default="ports")
    arguments = parser.parse_args()
    option = "" if arguments.scan_join == "ports" else f" --scan-join {arguments.scan_join}"
    lines = [f"// generated by tests/checks/handoff/chip_netlist.py{option}", ""]
    neighbour(lines)
    chip(lines, arguments.scan_join)
    with open(arguments.netlist, "w") as sink:
        sink.write("\n".join(lines) + "\n")


main()
