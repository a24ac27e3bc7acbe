import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?([^;]+);", re.M)
CELL_OUTPUTS = ("Y", "QN", "Q", "GCLK")
GATES = ("u_update.u_fields_clockgate.u_icg", "u_update_clockgate.u_icg")
FAULTS = ("fields_0", "copies_0", "fields_1", "copies_1")
CAPTURES = ("open", "closed")

# register values of the open pattern, first match wins, and every other flop loads 0. A loop update in the first
# clk_core cycle of clk_div4 (div_count 0) enables the fields' gate, and load_q enables the copies' gate. The gated
# registers load the complement of what they would capture.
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

# the closed pattern differs in div_count (1) and load_q (0), so no load condition holds and both enables are 0. A
# gate stuck open then passes an edge on which every gated register must hold its value.
CLOSED = (
    (r"u_reset\.reset_top", 0),
    (r"u_clocks\.div_count\[0\]", 1),
    (r"u_clocks\.div_count\[1\]", 0),
    (r"u_update\.armed_q", 0),
    (r"u_update\.load_q", 0),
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
            sys.exit(f"capture_faults: no driver of {prefix}{net} in {module.name}")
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
            sys.exit(f"capture_faults: {prefix}{instance} ({cell}) on a scan path")


def source(module, net):
    inversions = 0
    while net not in module.inputs:
        instance, pin = module.driver.get(net, (None, None))
        if instance is None:
            return (net if "'" in net else None), inversions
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
            sys.exit(f"capture_faults: scan_out[{chain}] leads back to {port}")
        flops.reverse()

        # flop i holds the bit shifted in at load cycle (load - 1 - i), inverted where parity[i] is 1
        parity = [entry]
        for index in range(1, len(flops)):
            parity.append(parity[-1] ^ 1 ^ flops[index - 1]["after"])
        chains.append({"port": chain, "flops": [flop["name"] for flop in flops], "parity": parity,
                       "polarity": parity[-1] ^ 1 ^ flops[-1]["after"]})
    return chains


def pattern_rows(chains, load, rules, label):
    matched = {pattern: 0 for pattern, _ in rules}
    compiled = [(re.compile(pattern + "$"), pattern, value) for pattern, value in rules]
    rows = [[0] * len(chains) for _ in range(load)]
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            value = 0
            for rule, pattern, wanted in compiled:
                if rule.match(register(flop)):
                    value = wanted
                    matched[pattern] += 1
                    break
            rows[load - 1 - index][chain["port"]] = value ^ chain["parity"][index]
    for pattern, count in matched.items():
        if count == 0:
            sys.exit(f"capture_faults: no flop matches {pattern} in the {label} pattern")
        print(f"{label} pattern: {count:4d} flops {pattern}")
    return rows


def command_no_hold(arguments):
    text = open(arguments.netlist).read()
    top = read_modules([arguments.netlist])[arguments.top]
    edits = []
    for wanted in arguments.registers:
        instances = [instance for instance in top.instances if register(instance) == wanted]
        if len(instances) != 1:
            sys.exit(f"capture_faults: {len(instances)} flops named {wanted}")
        cell, pins, match = top.instances[instances[0]]
        if not cell.startswith("SDF") or "QN" not in pins:
            sys.exit(f"capture_faults: {wanted} is a {cell}")
        qn = pins["QN"] if re.fullmatch(r"\w+", pins["QN"]) else f"\\{pins['QN']} "
        edits.append((match, pins["D"], qn))
        print(f"no-hold: {wanted} ({cell}) D {pins['D']} -> {pins['QN']} (its own QN)")
    for match, old, new in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        updated, replaced = re.subn(r"\.D\(\\?%s ?\)" % re.escape(old), lambda _: f".D({new})", match.group(3))
        if replaced != 1:
            sys.exit(f"capture_faults: D of {match.group(2).strip()} not found")
        text = text[:match.start(3)] + updated + text[match.end(3):]
    with open(arguments.out, "w") as out:
        out.write(f"// faulty copy of {arguments.netlist}: {', '.join(arguments.registers)} toggle on every clock edge\n")
        out.write(text)


def command_pattern(arguments):
    modules = read_modules([arguments.lane, arguments.netlist])
    top = modules[arguments.top]
    chains = chains_of(modules, top, arguments.chains)

    lengths = [len(chain["flops"]) for chain in chains]
    if arguments.expect_lengths:
        expected = [int(line, 16) for line in open(arguments.expect_lengths) if not line.startswith("//")]
        if expected != lengths:
            sys.exit(f"capture_faults: traced chain lengths {lengths}, stitch logs give {expected}")

    load = max(lengths)
    for label, rules, out in (("open", PATTERN, arguments.open), ("closed", CLOSED, arguments.closed)):
        rows = pattern_rows(chains, load, rules, label)
        with open(out, "w") as stream:
            for row in rows:
                stream.write("".join(str(bit) for bit in reversed(row)) + "\n")

    gates = {}
    for gate in GATES:
        if gate not in top.instances:
            sys.exit(f"capture_faults: no instance {gate}")
        se_source, inversions = source(top, top.instances[gate][1]["SE"])
        gates[gate] = se_source if inversions == 0 else f"!{se_source}"
        print(f"gate: {gate} SE from {gates[gate]}")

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


def print_differences(title, found, show):
    print(f"{title}: {len(found)} scan output bits differ from the fault-free run")
    for capture, chain, strobe, flop, good, faulty in found[:show]:
        print(f"  {capture} scan_out[{chain}] bit {strobe}: {register(flop)} is {good} fault-free and {faulty} "
              f"with the fault")
    if len(found) > show:
        print(f"  ... {len(found) - show} more")
    if found:
        print(f"  flops: {compress(flop for _, _, _, flop, _, _ in found)}")


def command_verdict(arguments):
    layout = json.load(open(arguments.map))
    chains = {chain["port"]: chain for chain in layout["chains"]}
    differences = {fault: [] for fault in FAULTS}
    enables = {}
    finished = False
    for line in open(arguments.log):
        words = line.split()
        if line.startswith("differs "):
            fault, capture, chain, strobe = words[1], words[2], int(words[4]), int(words[6])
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
            good, faulty = (value if value not in "01" else str(int(value) ^ flip) for value in (words[8], words[10]))
            differences[fault].append((capture, chain, strobe, flop, good, faulty))
        elif line.startswith("gate "):
            enables[(words[1], words[2])] = dict(word.split("=") for word in words[3:])
        elif line.startswith("CAPTURE DONE"):
            finished = True

    if not finished or set(enables) != {(gate, capture) for gate in GATES for capture in CAPTURES}:
        print(f"{arguments.name}: the capture bench did not finish, see {arguments.log}")
        print("CAPTURE BROKEN")
        return 2

    failures = 0
    for fault, found in differences.items():
        for capture in CAPTURES:
            if any(strobe < 0 for seen, _, strobe, *_ in found if seen == capture):
                print(f"{arguments.name}: the fault {fault} changes the {capture} load itself")
                failures += 1

    # the open capture must pass each gate's edge fault-free and the closed one must not
    for gate in GATES:
        for capture, wanted in zip(CAPTURES, "10"):
            values = enables[(gate, capture)]
            print(f"{gate}: {capture} capture, ENA {values['ENA']} (stuck copies {values['stuck0']} and "
                  f"{values['stuck1']}) SE {values['SE']}, SE from {layout['gates'][gate]}")
            if values["ENA"] != wanted:
                print(f"{arguments.name}: the {capture} pattern leaves ENA of {gate} at {values['ENA']}, not {wanted}")
                failures += 1
            if values["stuck0"] != "0" or values["stuck1"] != "1":
                print(f"{arguments.name}: the stuck copies' ENA of {gate} are {values['stuck0']} and "
                      f"{values['stuck1']}, not 0 and 1")
                failures += 1

    for gate, low, high in zip(GATES, FAULTS[:2], FAULTS[2:]):
        found = differences[low]
        print_differences(f"{gate} ENA stuck at 0", found, arguments.show)
        shown = bool(found) and not any("x" in good + faulty or "z" in good + faulty for *_, good, faulty in found)
        if arguments.expect == "shown" and not shown:
            print(f"{arguments.name}: expected the stuck-at-0 fault at {gate} to show at a scan output; it does not")
            failures += 1
        if arguments.expect == "hidden" and found:
            print(f"{arguments.name}: expected the stuck-at-0 fault at {gate} to leave every scan output bit unchanged")
            failures += 1

        # a gate stuck open stays hidden
        found = differences[high]
        print_differences(f"{gate} ENA stuck at 1", found, arguments.show)
        if found:
            print(f"{arguments.name}: expected the stuck-at-1 fault at {gate} to leave every scan output bit unchanged")
            failures += 1
    print(f"CAPTURE {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)


no_hold = commands.add_parser("no-hold")
no_hold.add_argument("netlist")
no_hold.add_argument("out")
no_hold.add_argument("--registers", nargs="+", required=True)
no_hold.add_argument("--top", default="prstx")

pattern = commands.add_parser("pattern")
pattern.add_argument("--netlist", required=True)
pattern.add_argument("--lane", required=True)
pattern.add_argument("--top", default="prstx")
pattern.add_argument("--chains", type=int, default=8)
pattern.add_argument("--expect-lengths")
pattern.add_argument("--open", required=True)
pattern.add_argument("--closed", required=True)
pattern.add_argument("--map", required=True)

verdict = commands.add_parser("verdict")
verdict.add_argument("--log", required=True)
verdict.add_argument("--map", required=True)
verdict.add_argument("--expect", choices=("shown", "hidden"), required=True)
verdict.add_argument("--name", default="check-capture")
verdict.add_argument("--show", type=int, default=6)

arguments = parser.parse_args()
if arguments.command == "no-hold":
    command_no_hold(arguments)
elif arguments.command == "pattern":
    command_pattern(arguments)
else:
    sys.exit(command_verdict(arguments))
