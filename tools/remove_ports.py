import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# drop the ports from the first module's header and declare them as wires
header_end = text.index(");", text.index("module "))
header = text[:header_end]
for name in names:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(name), " ", header)
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:]
for name in names:
    output = r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name)
    wire = r"\bwire(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name)
    body = re.sub(output, "" if re.search(wire, body) else r"wire\1 %s;" % name, body, count=1)
sys.stdout.write(header + body)
