import re
import sys

# output pins of the reference's word cells and of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "H", "L", "GCLK"}

module = sys.argv[1]
cuts = []
for argument in sys.argv[2:]:
    name, msb, lsb = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", argument).groups()
    cuts.append((name, int(msb), int(lsb)))
text = sys.stdin.read()

start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M).start()
header_end = text.index(");", start)
end = text.index("endmodule", header_end)
body = text[header_end + 2:end]
ports = []
port_declarations = []
declarations = []


def vector_width(name):
    match = re.search(r"\bwire\s+\[(\d+):0\]\s+\\%s\s;" % re.escape(name), body)
    return int(match.group(1)) + 1 if match else None


def rename_drivers(net, driven):
    # a net is driven from an output pin of a cell or from the left side of an assign
    global body
    pattern = r"(\.(%s)\(\s*)%s(?=[\s)])" % ("|".join(OUTPUT_PINS), re.escape(net))
    body, count = re.subn(pattern, lambda match: match.group(1) + driven, body)
    pattern = r"(\bassign\s+)%s(?=\s)" % re.escape(net)
    body, assigned = re.subn(pattern, lambda match: match.group(1) + driven, body)
    if count + assigned != 1:
        sys.exit("cut_nets: %s has %d drivers in %s" % (net, count + assigned, module))


# each cut net is read from a free input, and its own driver goes to an output, so the sum before the cut
# and the logic behind it are compared apart
for index, (name, msb, lsb) in enumerate(cuts):
    port = "cut_%d" % index
    source = "cut_%d_source" % index
    size = msb - lsb + 1
    width = vector_width(name)
    ports += [port, source]
    port_declarations.append("  input [%d:0] %s;" % (size - 1, port))
    port_declarations.append("  output [%d:0] %s;" % (size - 1, source))
    if width:
        rename_drivers("\\%s " % name, "\\%s_driven " % name)
        port_declarations.append("  wire [%d:0] \\%s_driven ;" % (width - 1, name))
        for bit in range(width):
            value = "%s[%d]" % (port, bit - lsb) if lsb <= bit <= msb else "\\%s_driven [%d]" % (name, bit)
            declarations.append("  assign \\%s [%d] = %s;" % (name, bit, value))
        declarations.append("  assign %s = \\%s_driven [%d:%d];" % (source, name, msb, lsb))
    else:
        for bit in range(lsb, msb + 1):
            driven = "\\%s[%d]_driven " % (name, bit)
            rename_drivers("\\%s[%d] " % (name, bit), driven)
            port_declarations.append("  wire %s;" % driven)
            declarations.append("  assign \\%s[%d]  = %s[%d];" % (name, bit, port, bit - lsb))
            declarations.append("  assign %s[%d] = %s;" % (source, bit - lsb, driven))

header = text[start:header_end].rstrip() + "".join(", " + port for port in ports)
sys.stdout.write(text[:start] + header + ");\n" + "\n".join(port_declarations) + body + "\n".join(declarations) + "\n"
                 + text[end:])
