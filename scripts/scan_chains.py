import argparse
import re
import sys

CHAINS = 8


def stitched_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"stitch: chain (\d+) (\d+) flops\s*$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


parser = argparse.ArgumentParser()
parser.add_argument("--stitch-log", required=True)
parser.add_argument("--lane-stitch-log")
parser.add_argument("--lanes", type=int, default=0)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

own = stitched_lengths(arguments.stitch_log)
lane = stitched_lengths(arguments.lane_stitch_log) if arguments.lanes else [0] * CHAINS

# a lockup latch is open while the clock is low, so it adds no shift cycle
with open(arguments.out, "w") as out:
    out.write(f"// written by scripts/scan_chains.py from {arguments.stitch_log}\n")
    for chain in range(CHAINS):
        length = own[chain] + arguments.lanes * lane[chain]
        out.write(f"{length:08x}\n")
        parts = f"{own[chain]} + {arguments.lanes} x {lane[chain]} = " if arguments.lanes else ""
        print(f"chain {chain}: {parts}{length} flops, {'inverting' if length % 2 else 'not inverting'}")
