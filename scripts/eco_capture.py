import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?([^;]+);", re.M)
CELL_OUTPUTS = ("Y", "QN", "Q", "GCLK")
GATES = ("u_update.u_fields_clockgate.u_icg", "u_update_clockgate.u_icg")

# register values of the capture pattern, first match wins, and every other flop loads 0. A loop update in the first
# clk_core cycle of clk_div4 enables the fields' gate under both the ECO's enable and the release's (div_count 0),
# and load_q enables the copies' gate. The gated registers load the complement of what they would capture.
PATTERN = (
    (r"u_reset\.reset_top", 0),
    (r"u_clocks\.div_count\[\d+\]", 0),
    (r"u_update\.armed_q", 0),
    (r"u_update\.load_q", 1),
    (r"u_loop\.u_filter\.update_request", 1),
    (r"u_loop\.u_filter\.update_carrier\[\d+\]", 0),
    (r"u_loop\.u_filter\.update_(phase|delay)\[\d+\]", 0),
    (r"u_update\.(fcw|phase|delay)_q\[\d+\]", 1),
    (r"upd_(fcw|phase|delay)\[\d+\]", 0),
)


def name(text):
    return text.strip().lstrip("\\").strip()


def register(instance):
    return instance.split("$")[0]


class Module:
    def __init__(self, text, outputs_of):
        self.name = re.match(r"\s*module\s+(\w+)", text).group(1)
        self.inputs = set()
        for direction, high, low, names in PORT.findall(text):
            for port in names.split(","):
                port = port.strip()
                if direction == "input" and high:
                    self.inputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
                elif direction == "input":
                    self.inputs.add(port)
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, instance = match.group(1), name(match.group(2))
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                if value.startswith("{"):
                    nets = [name(net) for net in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif value:
                    pins[pin] = name(value)
            self.instances[instance] = (cell, pins, match)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs_of.get(cell, CELL_OUTPUTS):
                    self.driver[net] = (instance, pin)


def read_modules(paths):
    bodies = []
    for path in paths:
        bodies += re.findall(r"^module .*?^endmodule", open(path).read(), re.M | re.S)
    outputs_of = {}
    for body in bodies:
        module_name = re.match(r"\s*module\s+(\w+)", body).group(1)
        outputs_of[module_name] = tuple(port.strip() for direction, _, _, names in PORT.findall(body)
                                        if direction == "output" for port in names.split(","))
    modules = {}
    for body in bodies:
        module = Module(body, outputs_of)
        modules[module.name] = module
    return modules


def trace(modules, module, net, prefix, flops, inversions):
    # walk back from a scan output to its scan input and list the flops from the output end; each flop keeps the
    # inversions between its QN and the next element of the chain
    while True:
        if net in module.inputs:
            return net, inversions
        if net not in module.driver:
            sys.exit(f"eco_capture: no driver of {prefix}{net} in {module.name}")
        instance, pin = module.driver[net]
        cell, pins, _ = module.instances[instance]
        if cell in modules:
            port, inversions = trace(modules, modules[cell], pin, f"{prefix}{instance}.", flops, inversions)
            net = pins[port]
        elif cell.startswith("SDF"):
            flops.append({"name": prefix + instance, "after": inversions})
            inversions = 0
            net = pins["SI"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions ^= 1
            net = pins["A"]
        elif cell.startswith(("DLL", "DHL")):
            net = pins["D"]
        elif cell.startswith("AND2") and instance.startswith("scan_gate"):
            net = pins["A"]
        else:
            sys.exit(f"eco_capture: {prefix}{instance} ({cell}) on a scan path")


def source(module, net):
    inversions = 0
    while net not in module.inputs:
        instance, pin = module.driver.get(net, (None, None))
        if instance is None:
            return None, inversions
        cell, pins, _ = module.instances[instance]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions ^= 1
            net = pins["A"]
        else:
            return f"{instance} ({cell})", inversions
    return net, inversions


def chains_of(modules, top, count):
    chains = []
    for chain in range(count):
        flops = []
        port, entry = trace(modules, top, f"scan_out[{chain}]", "", flops, 0)
        if port != f"scan_in[{chain}]":
            sys.exit(f"eco_capture: scan_out[{chain}] leads back to {port}")
        flops.reverse()

        # flop i holds the bit shifted in at load cycle (load - 1 - i), inverted where parity[i] is 1
        parity = [entry]
        for index in range(1, len(flops)):
            parity.append(parity[-1] ^ 1 ^ flops[index - 1]["after"])
        chains.append({"port": chain, "flops": [flop["name"] for flop in flops], "parity": parity,
                       "polarity": parity[-1] ^ 1 ^ flops[-1]["after"]})
    return chains


def command_stand_in(arguments):
    text = open(arguments.netlist).read()
    modules = read_modules([arguments.netlist])
    top = modules[arguments.top]
    counts = {}
    for instance, (cell, pins, _) in top.instances.items():
        if cell.startswith("ICG") and "clockgate$" in instance:
            port, inversions = source(top, pins["SE"])
            if port == "scan_en" and inversions == 0:
                counts[pins["SE"]] = counts.get(pins["SE"], 0) + 1
    if not counts:
        sys.exit("eco_capture: no clock gate of synthesis takes scan_en")
    edits = []
    for gate in GATES:
        cell, pins, match = top.instances[gate]
        # the gate of synthesis in the same unit, else the most used copy of scan_en
        unit = gate.rsplit(".", 2)[0] + "." if gate.count(".") > 1 else ""
        nearby = [top.instances[other][1]["SE"] for other in top.instances
                  if unit and other.startswith(unit + "clockgate$") and top.instances[other][1]["SE"] in counts]
        net = nearby[0] if nearby else max(counts, key=counts.get)
        edits.append((match, pins["SE"], net))
        print(f"stand-in: {gate} SE {pins['SE']} (from {source(top, pins['SE'])[0]}) -> {net} (from scan_en)")
    for match, old, new in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        block = match.group(3)
        updated, replaced = re.subn(r"\.SE\(%s\)" % re.escape(old), f".SE({new})", block)
        if replaced != 1:
            sys.exit(f"eco_capture: SE of {match.group(2).strip()} not found")
        text = text[:match.start(3)] + updated + text[match.end(3):]
    with open(arguments.out, "w") as out:
        out.write(f"// stand-in for the ECO netlist: {arguments.netlist} with the update gates' SE on scan_en\n")
        out.write(text)


def command_pattern(arguments):
    modules = read_modules([arguments.lane, arguments.netlist])
    top = modules[arguments.top]
    chains = chains_of(modules, top, arguments.chains)

    lengths = [len(chain["flops"]) for chain in chains]
    if arguments.expect_lengths:
        expected = [int(line, 16) for line in open(arguments.expect_lengths) if not line.startswith("//")]
        if expected != lengths:
            sys.exit(f"eco_capture: traced chain lengths {lengths}, stitch logs give {expected}")

    matched = {pattern: 0 for pattern, _ in PATTERN}
    rules = [(re.compile(pattern + "$"), pattern, value) for pattern, value in PATTERN]
    load = max(lengths)
    rows = [[0] * arguments.chains for _ in range(load)]
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            value = 0
            for rule, pattern, wanted in rules:
                if rule.match(register(flop)):
                    value = wanted
                    matched[pattern] += 1
                    break
            rows[load - 1 - index][chain["port"]] = value ^ chain["parity"][index]
    for pattern, count in matched.items():
        if count == 0:
            sys.exit(f"eco_capture: no flop matches {pattern}")
        print(f"pattern: {count:4d} flops {pattern}")

    gates = {}
    for gate in GATES:
        if gate not in top.instances:
            sys.exit(f"eco_capture: no instance {gate}")
        se_source, inversions = source(top, top.instances[gate][1]["SE"])
        gates[gate] = se_source if inversions == 0 else f"!{se_source}"
        print(f"gate: {gate} SE from {gates[gate]}")

    with open(arguments.out, "w") as out:
        for row in rows:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(arguments.map, "w") as out:
        json.dump({"load": load, "gates": gates, "chains": chains}, out)
    for chain in chains:
        print(f"chain {chain['port']}: {len(chain['flops'])} flops, "
              f"{'inverting' if chain['polarity'] else 'not inverting'}")
    print(f"load cycles {load}")


def compress(names):
    groups = {}
    for flop in names:
        base = register(flop)
        match = re.match(r"(.*)\[(\d+)\]$", base)
        key, bit = (match.group(1), int(match.group(2))) if match else (base, None)
        groups.setdefault(key, []).append(bit)
    parts = []
    for key, bits in sorted(groups.items()):
        bits = sorted(bit for bit in bits if bit is not None)
        parts.append(f"{key}[{len(bits)} bits {bits[0]}..{bits[-1]}]" if bits else key)
    return ", ".join(parts)


def command_verdict(arguments):
    layout = json.load(open(arguments.map))
    chains = {chain["port"]: chain for chain in layout["chains"]}
    differences = {"fields": [], "copies": []}
    enables = {}
    finished = False
    for line in open(arguments.log):
        words = line.split()
        if line.startswith("differs "):
            fault, chain, strobe = words[1], int(words[3]), int(words[5])
            flops = chains[chain]["flops"]
            index = len(flops) - 1 - strobe
            if strobe < 0:
                flop = "the load, before the capture edge"
            elif index < 0:
                flop = "beyond the chain"
            else:
                flop = flops[index]
            # scan output bits back to register values
            flip = chains[chain]["parity"][index] ^ chains[chain]["polarity"] if 0 <= index < len(flops) else 0
            good, faulty = (value if value not in "01" else str(int(value) ^ flip) for value in (words[7], words[9]))
            differences[fault].append((chain, strobe, flop, good, faulty))
        elif line.startswith("gate "):
            enables[words[1]] = dict(word.split("=") for word in words[2:])
        elif line.startswith("CAPTURE DONE"):
            finished = True

    if not finished or set(enables) != set(GATES):
        print(f"{arguments.name}: the capture bench did not finish, see {arguments.log}")
        print("CAPTURE BROKEN")
        return 2

    failures = 0
    for fault, found in differences.items():
        if any(strobe < 0 for _, strobe, *_ in found):
            print(f"{arguments.name}: the stuck enable at the {fault} gate changes the load itself")
            failures += 1
    for gate in GATES:
        values = enables[gate]
        print(f"{gate}: ENA {values['ENA']} (stuck copy {values['stuck']}) SE {values['SE']} at the capture edge, "
              f"SE from {layout['gates'][gate]}")
        if values["ENA"] != "1":
            print(f"{arguments.name}: the pattern leaves ENA of {gate} at {values['ENA']}, not 1")
            failures += 1
        if values["stuck"] != "0":
            print(f"{arguments.name}: the stuck copy's ENA of {gate} is {values['stuck']}, not 0")
            failures += 1
    for fault, gate in zip(("fields", "copies"), GATES):
        found = differences[fault]
        print(f"{gate} ENA stuck at 0: {len(found)} scan output bits differ from the fault-free run")
        for chain, strobe, flop, good, faulty in found[:arguments.show]:
            print(f"  scan_out[{chain}] bit {strobe}: {register(flop)} is {good} fault-free and {faulty} with the fault")
        if len(found) > arguments.show:
            print(f"  ... {len(found) - arguments.show} more")
        if found:
            print(f"  flops: {compress(flop for _, _, flop, _, _ in found)}")
        shown = bool(found) and not any("x" in good + faulty or "z" in good + faulty for *_, good, faulty in found)
        if arguments.expect == "shown" and not shown:
            print(f"{arguments.name}: expected the fault at {gate} to show at a scan output; it does not")
            failures += 1
        if arguments.expect == "hidden" and found:
            print(f"{arguments.name}: expected the fault at {gate} to leave every scan output bit unchanged")
            failures += 1
    print(f"CAPTURE {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

stand_in = commands.add_parser("stand-in")
stand_in.add_argument("netlist")
stand_in.add_argument("out")
stand_in.add_argument("--top", default="prstx")

pattern = commands.add_parser("pattern")
pattern.add_argument("--netlist", required=True)
pattern.add_argument("--lane", required=True)
pattern.add_argument("--top", default="prstx")
pattern.add_argument("--chains", type=int, default=8)
pattern.add_argument("--expect-lengths")
pattern.add_argument("--out", required=True)
pattern.add_argument("--map", required=True)

verdict = commands.add_parser("verdict")
verdict.add_argument("--log", required=True)
verdict.add_argument("--map", required=True)
verdict.add_argument("--expect", choices=("shown", "hidden"), required=True)
verdict.add_argument("--name", default="eco-capture")
verdict.add_argument("--show", type=int, default=6)

arguments = parser.parse_args()
if arguments.command == "stand-in":
    command_stand_in(arguments)
elif arguments.command == "pattern":
    command_pattern(arguments)
else:
    sys.exit(command_verdict(arguments))
