import re
import sys

module = sys.argv[1]
names = set(sys.argv[2:])
text = sys.stdin.read()

# drop the ports from the module's header and declare them as wires
start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M).start()
header_end = text.index(");", start)
end = text.index("endmodule", header_end)
header = text[start:header_end]
for name in names:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(name), " ", header)
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:end]
for name in names:
    output = r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name)
    wire = r"\bwire(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name)
    body = re.sub(output, "" if re.search(wire, body) else r"wire\1 %s;" % name, body, count=1)
sys.stdout.write(text[:start] + header + body + text[end:])
