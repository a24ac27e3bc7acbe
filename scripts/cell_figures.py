import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
STARTING_UTILIZATION = {"prstx_lane": 0.58, "prstx": 0.52}
LANE_MASTER = "prstx_lane"
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_file(name):
    try:
        return Path(name).read_text()
    except OSError as error:
        fail(f"cannot read {name}: {error.strerror}")


# standard cells by threshold voltage
def threshold_counts(netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    for line in read_file(netlist).splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        vt = CELL_NAME.search(match.group(1))
        if vt and not PHYSICAL.match(match.group(1)):
            counts[vt.group(1)] += 1
    if sum(counts.values()) == 0:
        fail(f"{netlist} has no standard cell")
    return counts


def slvt(arguments):
    rows = []
    chip = {"R": 0, "L": 0, "SL": 0}
    for entry in arguments.levels:
        level, netlist, copies = entry.split(":")
        counts = threshold_counts(netlist)
        rows.append((level, int(copies), counts))
        for vt in chip:
            chip[vt] += int(copies) * counts[vt]
    rows.append(("chip", 1, chip))

    failed = []
    print("| level | copies | RVT | LVT | SLVT | SLVT share |")
    print("|---|---|---|---|---|---|")
    for level, copies, counts in rows:
        share = counts["SL"] / sum(counts.values())
        print(f"| {level} | {copies} | {counts['R']} | {counts['L']} | {counts['SL']} | {100 * share:.2f}% |")
        if share > SLVT_LIMIT:
            failed.append(f"{level}: SLVT is {100 * share:.2f}% of cells, over {100 * SLVT_LIMIT:.0f}%")
    for text in failed:
        print(f"FAIL {text}")
    if failed:
        sys.exit(1)
    print(f"PASS SLVT share at most {100 * SLVT_LIMIT:.0f}%")


def read_lefs(files):
    sites = {}
    masters = {}
    for file in files:
        name = None
        kind = None
        for line in read_file(file).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and len(words) == 2:
                kind, name = words
            elif words[0] == "CLASS" and kind == "MACRO":
                masters.setdefault(name, {})["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name is not None:
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters.setdefault(name, {})["size"] = size
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
                kind = None
    return sites, masters


def level_utilization(def_file, sites, masters):
    text = read_file(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        fail(f"{def_file} has no units")
    scale = float(units.group(1))

    # core from the rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / scale + height
        boxes.append((x0, y0, x1, y1))
    if not boxes:
        fail(f"{def_file} has no rows")
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{def_file} has no components")
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0, "outlines": 0.0}
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE):
        if master not in masters or "size" not in masters[master]:
            fail(f"master {master} is in no LEF")
        width, height = masters[master]["size"]
        kind = masters[master].get("class", "")
        if master == LANE_MASTER:
            group = "outlines"
        elif kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        else:
            group = "cells"
            count += 1
        areas[group] += width * height
    if count == 0:
        fail(f"{def_file} has no standard cell")
    return count, core, areas


def utilization(arguments):
    sites, masters = read_lefs(arguments.lef)
    rows = []
    for entry in arguments.levels:
        level, def_file = entry.split(":")
        if level not in STARTING_UTILIZATION:
            fail(f"no starting figure for {level}")
        rows.append((level, *level_utilization(def_file, sites, masters)))

    print("| level | standard cells | cell area (um2) | SRAM area (um2) | tap area (um2) | region (um2) | utilization "
          "| with taps | starting figure |")
    print("|---|---|---|---|---|---|---|---|---|")
    for level, count, core, areas in rows:
        region = core - areas["outlines"]
        counted = areas["cells"] + areas["macros"]
        print(f"| {level} | {count} | {areas['cells']:.1f} | {areas['macros']:.1f} | {areas['taps']:.1f} | {region:.1f} "
              f"| {100 * counted / region:.1f}% | {100 * (counted + areas['taps']) / region:.1f}% "
              f"| {100 * STARTING_UTILIZATION[level]:.0f}% |")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("slvt")
command.add_argument("levels", nargs="+", help="LEVEL:NETLIST:COPIES")
command.set_defaults(run=slvt)
command = commands.add_parser("utilization")
command.add_argument("levels", nargs="+", help="LEVEL:DEF")
command.add_argument("--lef", nargs="+", required=True)
command.set_defaults(run=utilization)
arguments = parser.parse_args()
arguments.run(arguments)
