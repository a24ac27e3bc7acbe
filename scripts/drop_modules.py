import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# modules named on the command line are left out, so they stay black boxes
kept = []
position = 0
for match in re.finditer(r"^module\s+([\w$\\]+)\s*\(.*?^endmodule\b[^\n]*\n?", text, re.M | re.S):
    kept.append(text[position:match.start()])
    if match.group(1) not in names:
        kept.append(match.group(0))
    position = match.end()
kept.append(text[position:])
sys.stdout.write("".join(kept))
