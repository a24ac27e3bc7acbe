#!/usr/bin/env python3
"""Put the wires of the changed nets, routed in a scratch session, into the patched DEF of the change."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section: name -> (first line, last line), and the section's bounds."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no net starts here: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries, start, end


def connections(lines, first, last):
    """The pins of an entry, from its text up to the first wiring statement."""
    text = " ".join(line.strip() for line in lines[first:last + 1])
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the change, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")

    patched_entries, _, _ = net_entries(patched)
    routed_entries, _, _ = net_entries(routed)

    replacements = {}
    for net in changed:
        # DEF escapes the brackets of bus bits
        name = net.replace("[", "\\[").replace("]", "\\]")
        name = name if name in patched_entries else net
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: net {net} is missing from one of the DEFs")
        old_first, old_last = patched_entries[name]
        new_first, new_last = routed_entries[name]
        if connections(patched, old_first, old_last) != connections(routed, new_first, new_last):
            sys.exit(f"splice: net {net} has other pins in the scratch session")
        old_text = " ".join(patched[old_first:old_last + 1])
        if "ROUTED" in old_text:
            sys.exit(f"splice: net {net} still has wires in the patched DEF")
        new_text = " ".join(routed[new_first:new_last + 1])
        if "ROUTED" not in new_text:
            sys.exit(f"splice: net {net} has no wires in the scratch session")
        replacements[old_first] = (old_last, routed[new_first:new_last + 1])

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new_lines = replacements[index]
            out.extend(new_lines)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: wires of {len(replacements)} nets taken from the scratch session")


if __name__ == "__main__":
    main()
