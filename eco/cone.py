#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys

BUFFER_FUNCTIONS = {"A"}


def group_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        char = text[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        position += 1
    return text[start:position]


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins.setdefault(pin.group(1), direction.group(1) if direction else "input")
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[match.group(1)] = {"pins": pins, "sequential": sequential, "functions": functions}
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def parse_netlist(path):
    """Instances as name -> (master, {pin: [bit nets]}), and the ports with their direction."""
    stream = list(tokens(open(path).read()))
    instances = {}
    ports = {}
    index = 0

    def expression(position):
        # a net, a bit of one, a constant, or a concatenation; returns the bit nets, most significant first
        token = stream[position]
        if token == "{":
            bits = []
            position += 1
            while stream[position] != "}":
                part, position = expression(position)
                bits.extend(part)
                if stream[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            return ["1'b" + token.split("'")[1][-1]], position + 1
        name = token
        position += 1
        if stream[position] == "[":
            name += "[" + stream[position + 1] + "]"
            position += 3
        return [name], position

    while index < len(stream):
        token = stream[index]
        if token in ("input", "output", "inout"):
            index += 1
            width = None
            if stream[index] == "[":
                width = (int(stream[index + 1]), int(stream[index + 3]))
                index += 5
            while stream[index] != ";":
                if stream[index] != ",":
                    ports[stream[index]] = (token, width)
                index += 1
        elif token in ("wire", "assign", "module"):
            if token == "assign":
                raise SystemExit("cone: assign statements are not read")
            while stream[index] != ";":
                index += 1
        elif token in ("endmodule",):
            pass
        elif index + 2 < len(stream) and stream[index + 2] == "(" and re.match(r"[A-Za-z_]", token):
            master, name = token, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    index += 3
                    if stream[index] == ")":
                        bits = []
                    else:
                        bits, index = expression(index)
                    pins[pin] = bits
                    index += 1
                elif stream[index] == ",":
                    index += 1
                else:
                    raise SystemExit(f"cone: cannot read the pins of {name} at '{stream[index]}'")
            instances[name] = (master, pins)
            index += 1
        index += 1
    return instances, ports


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.ports = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"cone: no library describes {master}")
            for pin, bits in pins.items():
                direction = cells[master]["pins"].get(pin, "input")
                if direction == "output":
                    for position, net in enumerate(bits):
                        self.driver[net] = (name, pin, position)

    def is_boundary(self, name):
        # registers, latches, clock gates and macros end a cone
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or not re.search(r"_ASAP7_75t_", master)

    def is_inverter(self, master):
        kind = self.cells[master]
        outputs = [pin for pin, direction in kind["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in kind["pins"].items() if direction == "input"]
        return len(outputs) == 1 and len(inputs) == 1 and kind["functions"].get(outputs[0]) == "!" + inputs[0]

    def is_buffer(self, master):
        kind = self.cells[master]
        outputs = [pin for pin, direction in kind["pins"].items() if direction == "output"]
        return len(outputs) == 1 and kind["functions"].get(outputs[0]) in BUFFER_FUNCTIONS

    def source(self, net):
        """The net through buffers, and its driver: ('port', name), ('constant', value), ('boundary', inst, pin,
        position) or ('cell', inst)."""
        seen = set()
        while True:
            if net.startswith("1'b"):
                return net, ("constant", net[-1])
            if net not in self.driver:
                base = net.split("[")[0]
                if base in self.ports and self.ports[base][0] == "input":
                    return net, ("port", net)
                raise SystemExit(f"cone: net {net} has no driver")
            name, pin, position = self.driver[net]
            master = self.instances[name][0]
            if self.is_boundary(name):
                return net, ("boundary", name, pin, position)
            if self.is_buffer(master):
                if net in seen:
                    raise SystemExit(f"cone: buffer loop at {net}")
                seen.add(net)
                net = self.single_input(name)
                continue
            # an inverter behind an inverter passes the net, as a buffer does
            if self.is_inverter(master):
                inner_net, inner = self.source(self.single_input(name))
                if inner[0] == "cell" and self.is_inverter(self.instances[inner[1]][0]):
                    if net in seen:
                        raise SystemExit(f"cone: inverter loop at {net}")
                    seen.add(net)
                    net = self.single_input(inner[1])
                    continue
            return net, ("cell", name)

    def single_input(self, name):
        master, pins = self.instances[name]
        inputs = [p for p, d in self.cells[master]["pins"].items() if d == "input"]
        return pins[inputs[0]][0]

    def signatures(self):
        """Values of every net over random values at registers, macros and ports, which both netlists draw alike from
        the names, so that inputs of equal function get equal values whatever the gates and nets are called."""
        memo = {}
        mask = (1 << SIMULATION_BITS) - 1

        def boundary_value(key):
            digest = hashlib.sha512(repr(key).encode()).digest()
            return int.from_bytes(digest, "little") & mask

        def value(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net.startswith("1'b"):
                    memo[net] = mask if net.endswith("1") else 0
                    stack.pop()
                    continue
                if net not in self.driver:
                    base = net.split("[")[0]
                    if base not in self.ports or self.ports[base][0] != "input":
                        raise SystemExit(f"cone: net {net} has no driver")
                    memo[net] = boundary_value(("port", net))
                    stack.pop()
                    continue
                name, pin, position = self.driver[net]
                master, pins = self.instances[name]
                if self.is_boundary(name):
                    memo[net] = boundary_value(("boundary", name, pin, position))
                    stack.pop()
                    continue
                inputs = [p for p, d in self.cells[master]["pins"].items() if d == "input"]
                pending = [pins[p][0] for p in inputs if pins.get(p) and pins[p][0] not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.cells[master]["functions"].get(pin)
                if function is None:
                    raise SystemExit(f"cone: {master} has no function on {pin}")
                values = {p: memo[pins[p][0]] if pins.get(p) else 0 for p in inputs}
                memo[net] = evaluate(function, values) & mask
                stack.pop()
            return memo[start]

        return value


SIMULATION_BITS = 512


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}, dict(values))


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, bit by bit, and the output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.cells[master]
        if not netlist.is_boundary(name):
            continue
        for pin, bits in pins.items():
            if kind["pins"].get(pin) != "input":
                continue
            for position, net in enumerate(bits):
                found[(name, pin, position)] = net
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--libraries", required=True, help="list of Liberty files, one a line")
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_libraries([line.strip() for line in open(arguments.libraries) if line.strip()])
    before = Netlist(arguments.before, cells)
    after = Netlist(arguments.after, cells)

    before_signature = before.signatures()
    after_signature = after.signatures()
    before_ends = endpoints(before)
    after_ends = endpoints(after)
    missing = sorted(set(before_ends) ^ set(after_ends))
    if missing:
        raise SystemExit(f"cone: registers or pins differ between the netlists, first {missing[:5]}")

    changed = []
    for key in sorted(after_ends):
        if before_signature(before_ends[key]) != after_signature(after_ends[key]):
            changed.append(key)
    if not changed:
        raise SystemExit("cone: the netlists have the same logic, so there is nothing to change")

    # the new cones, cell by cell, with their boundaries
    copied = {}
    boundaries = {}
    nets = {}

    def net_name(net):
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
        return nets[net]

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            through, kind = after.source(current)
            if kind[0] == "cell":
                if kind[1] in copied:
                    continue
                master, pins = after.instances[kind[1]]
                connections = []
                for pin, bits in sorted(pins.items()):
                    if not bits:
                        continue
                    direction = cells[master]["pins"].get(pin)
                    if direction == "output":
                        connections.append((pin, net_name(bits[0])))
                    else:
                        source_net, _ = after.source(bits[0])
                        connections.append((pin, net_name(source_net)))
                        stack.append(bits[0])
                copied[kind[1]] = (master, connections)
            else:
                boundaries[net_name(through)] = kind

    for key in changed:
        copy_cone(after_ends[key])

    with open(arguments.out, "w") as out:
        out.write("# written by eco/cone.py from the synthesized netlists of the released and the patched RTL\n")
        out.write("set eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(copied.items())):
            pins = " ".join(f"{pin} {net}" for pin, net in connections)
            out.write(f"  {{eco_cell_{index} {master} {tcl_word(name)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundaries {\n")
        for net, kind in sorted(boundaries.items()):
            if kind[0] == "boundary":
                master = after.instances[kind[1]][0]
                out.write(f"  {{{net} register {tcl_word(kind[1])} {kind[2]} {kind[3]} {master}}}\n")
            else:
                out.write(f"  {{{net} {kind[0]} {tcl_word(kind[1])}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, position in changed:
            through, _ = after.source(after_ends[(name, pin, position)])
            out.write(f"  {{{tcl_word(name)} {pin} {position} {net_name(through)}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed inputs {len(changed)}\n")
        for name, pin, position in changed:
            report.write(f"  {name}/{pin}{'' if position == 0 else f'[{position}]'}\n")
        report.write(f"copied cells {len(copied)}\n")
        for name, (master, connections) in sorted(copied.items()):
            report.write(f"  {master} {name}\n")
        report.write(f"boundaries {len(boundaries)}\n")
        for net, kind in sorted(boundaries.items()):
            report.write(f"  {net} {' '.join(str(part) for part in kind)}\n")
    print(f"cone: {len(changed)} changed inputs, {len(copied)} cells, {len(boundaries)} boundary nets; "
          f"{arguments.report}")


if __name__ == "__main__":
    sys.exit(main())
