import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

# the settings are read by Tcl itself, so that the register and group patterns keep Tcl's regular expressions
SETTINGS_READER = r"""
set platform [lindex $argv 1]
source [lindex $argv 0]
foreach name {spare_prefix spare_clusters spare_max_distance spare_cluster_spread spare_cover_masters spare_tie_low
  spare_tie_high} {
  puts "setting\t$name\t[set $name]"
}
dict for {group patterns} $spare_control_groups {
  puts "group\t$group"
}
foreach {master copies high} $spare_cluster_cells {
  puts "cell\t$master\t$copies\t[join $high \t]"
}
while {[gets stdin line] >= 0} {
  lassign [split $line \t] name master
  if {![regexp $spare_cover_masters $master]} {
    continue
  }
  set groups {}
  dict for {group patterns} $spare_control_groups {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend groups $group
        break
      }
    }
  }
  puts "register\t$name\t[join $groups \t]"
}
"""

PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
COMPONENT_PROPERTIES = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                        "EEQMASTER", "PROPERTY", "MASKSHIFT"}
SECTION = re.compile(r"^([A-Z]+)\s+(\d+)\s*;$")
PLUS = re.compile(r"(?:^|\s)\+(?=\s|$)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTSIDE_PLACED = ("FILLER", "DECAP", "TAPCELL")
CHAIN_PIN = re.compile(r"^(SI|scan_in\[\d+\]|scan_out\[\d+\])$")


class Fatal(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Fatal(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = None
    if not masters:
        raise Fatal("no cell found in the LEF files")
    return masters


def read_settings(path, platform, candidates):
    if not os.path.isfile(path):
        raise Fatal(f"settings {path} are missing")
    environment = dict(os.environ)
    environment.setdefault("LANE_VIEWS_DIR", "views")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(SETTINGS_READER)
        script.flush()
        try:
            result = subprocess.run(["tclsh", script.name, path, platform], input="".join(candidates), text=True,
                                    capture_output=True, env=environment)
        except OSError as error:
            raise Fatal(f"cannot run tclsh: {error.strerror}")
    if result.returncode != 0:
        raise Fatal(f"settings {path} cannot be read: {result.stderr.strip().splitlines()[0]}")

    plan = {"groups": [], "cells": [], "registers": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "setting" and len(fields) == 3:
            plan[fields[1]] = fields[2]
        elif fields[0] == "group" and len(fields) == 2:
            plan["groups"].append(fields[1])
        elif fields[0] == "cell" and len(fields) >= 3 and fields[2].isdigit():
            plan["cells"].append((fields[1], int(fields[2]), [pin for pin in fields[3:] if pin]))
        elif fields[0] == "register" and len(fields) >= 2:
            plan["registers"][fields[1]] = [group for group in fields[2:] if group]
        else:
            raise Fatal(f"settings reader gave a line that cannot be parsed: {line}")
    try:
        plan["spare_clusters"] = int(plan["spare_clusters"])
        plan["spare_max_distance"] = float(plan["spare_max_distance"])
        plan["spare_cluster_spread"] = float(plan["spare_cluster_spread"])
    except (KeyError, ValueError):
        raise Fatal(f"settings {path} give no usable spare_clusters, spare_max_distance or spare_cluster_spread")
    if not plan["groups"] or not plan["cells"]:
        raise Fatal(f"settings {path} give no control group or no cluster cell")
    return plan


def statements(lines, start, end):
    """(line number, head) of each statement, the head being its text before the first +, and its properties."""
    current = None
    for number in range(start, end):
        text = lines[number].strip()
        if not text:
            continue
        if current is None:
            if not text.startswith("- "):
                raise Fatal(f"line {number + 1} cannot be parsed: {text[:80]}")
            current = [number + 1, [], [], False]
        finished = text.endswith(";")
        if finished:
            text = text[:-1]
        parts = PLUS.split(text)
        if not current[3]:
            current[1].append(parts[0])
            if len(parts) > 1:
                current[3] = True
        current[2].extend(part.strip() for part in parts[1:])
        if finished:
            yield current[0], " ".join(current[1]).split(), current[2]
            current = None
    if current is not None:
        raise Fatal(f"statement at line {current[0]} has no end")


def read_def(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Fatal(f"cannot read DEF {path}: {error.strerror}")

    units = None
    sections = {}
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;$", text)
        if match:
            units = int(match.group(1))
        match = SECTION.match(text)
        if match:
            name = match.group(1)
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {name}":
                end += 1
            if end == len(lines):
                raise Fatal(f"section {name} at line {index + 1} has no END")
            sections[name] = (index + 1, end, int(match.group(2)))
            index = end
        index += 1
    if units is None:
        raise Fatal(f"{path} gives no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise Fatal(f"{path} has no {name} section")

    components = {}
    start, end, declared = sections["COMPONENTS"]
    for number, head, properties in statements(lines, start, end):
        if len(head) != 3:
            raise Fatal(f"component at line {number} cannot be parsed")
        name = head[1].replace("\\", "")
        component = {"name": name, "master": head[2], "place": None}
        for item in properties:
            keyword = item.split()[0] if item else ""
            if keyword not in COMPONENT_PROPERTIES:
                raise Fatal(f"component {name} at line {number} has a property that cannot be parsed: {item}")
            match = PLACEMENT.match(item)
            if keyword in ("PLACED", "FIXED", "COVER"):
                if not match:
                    raise Fatal(f"component {name} at line {number} has a placement that cannot be parsed: {item}")
                component["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
        if name in components:
            raise Fatal(f"component {name} at line {number} is given twice")
        components[name] = component
    if len(components) != declared:
        raise Fatal(f"COMPONENTS declares {declared} cells, {len(components)} found")

    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        if section not in sections:
            continue
        start, end, declared = sections[section]
        count = 0
        for number, head, properties in statements(lines, start, end):
            count += 1
            words = head[2:]
            if len(words) % 4 or any(words[at] != "(" or words[at + 3] != ")" for at in range(0, len(words), 4)):
                raise Fatal(f"net at line {number} cannot be parsed")
            pins = [(words[at + 1].replace("\\", ""), words[at + 2].replace("\\", ""))
                    for at in range(0, len(words), 4)]
            name = head[1].replace("\\", "")
            nets.setdefault(name, []).extend(pins)
        if count != declared:
            raise Fatal(f"{section} declares {declared} nets, {count} found")
    return units, components, nets


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def nearest(point, places):
    """(distance, name) of the nearest of places, a dict of name to point."""
    return min((distance(point, place), name) for name, place in places.items())


def main():
    parser = argparse.ArgumentParser(description="spare cells of one level against its settings")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"), required=True,
                        help="limits of the spare cells' share of the placed cells, in percent")
    parser.add_argument("--list")
    parser.add_argument("--used", help="mapping of a change onto the spares: gate, function, finding, spare, ...")
    arguments = parser.parse_args()

    faults = []
    try:
        if not arguments.lef:
            raise Fatal("no LEF file given")
        masters = read_lef(arguments.lef)
        units, components, nets = read_def(arguments.layout)

        # every cell that could be a register goes to the settings reader
        candidates = [f"{name}\t{component['master']}\n" for name, component in components.items()
                      if not component["master"].startswith(OUTSIDE_PLACED)]
        plan = read_settings(arguments.settings, arguments.platform, candidates)
        try:
            log_lines = open(arguments.stitch_log).read().splitlines()
        except OSError as error:
            raise Fatal(f"cannot read stitch log {arguments.stitch_log}: {error.strerror}")
    except Fatal as error:
        print(f"FAIL {error}")
        sys.exit(1)

    prefix = plan["spare_prefix"]
    spare_name = re.compile(rf"^{re.escape(prefix)}(\d+)_(.+)$")
    clusters = [f"{prefix}{index:02d}" for index in range(plan["spare_clusters"])]

    # planned cells, each with its master and its inputs tied high
    planned = {}
    for cluster in clusters:
        planned[f"{cluster}_tie_low"] = (plan["spare_tie_low"], None)
        planned[f"{cluster}_tie_high"] = (plan["spare_tie_high"], None)
        for master, copies, high in plan["cells"]:
            kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master).lower()
            for copy in range(copies):
                planned[f"{cluster}_{kind}_{copy}"] = (master, high)
    ties = {plan["spare_tie_low"]: "low", plan["spare_tie_high"]: "high"}

    def box(component):
        x, y, orientation = component["place"]
        width, height = masters[component["master"]]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    def centre(component):
        left, bottom, right, top = box(component)
        return (left + right) / 2, (bottom + top) / 2

    # spare cells and their pins
    spares = {}
    for name, component in components.items():
        match = spare_name.match(name)
        if match:
            spares[name] = component
            cluster = f"{prefix}{match.group(1)}"
            if cluster not in clusters:
                faults.append(f"{name} belongs to no planned cluster")
            elif name not in planned:
                faults.append(f"{name} ({component['master']}) is not in the plan of {cluster}")
            if component["master"] not in masters:
                faults.append(f"{name} has master {component['master']}, which no LEF file holds")
            elif component["place"] is None:
                faults.append(f"{name} is not placed")
    pin_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                pin_nets.setdefault((instance, pin), []).append(net)
    chain_nets = {net for net, pins in nets.items() if any(CHAIN_PIN.match(pin) for instance, pin in pins)}

    # clusters against the plan
    found = {}
    for cluster in clusters:
        members = sorted(name for name in planned if name.startswith(cluster + "_"))
        present = [name for name in members if name in spares]
        if not present:
            faults.append(f"cluster {cluster} is missing, none of its {len(members)} cells is in the layout")
            continue
        for name in members:
            if name not in spares:
                faults.append(f"cluster {cluster} differs from the plan: {name} ({planned[name][0]}) is missing")
            elif spares[name]["master"] != planned[name][0]:
                faults.append(f"cluster {cluster} differs from the plan: {name} is {spares[name]['master']}, "
                              f"planned {planned[name][0]}")
        placed = [name for name in present if spares[name]["place"] and spares[name]["master"] in masters]
        if placed:
            boxes = [box(spares[name]) for name in placed]
            found[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
            # a cluster serves a fix only while its cells stay together
            for name in placed:
                spread = distance(centre(spares[name]), found[cluster])
                if spread > plan["spare_cluster_spread"]:
                    faults.append(f"{name} lies {spread:.1f} um from the centre of {cluster}, over the "
                                  f"{plan['spare_cluster_spread']:.1f} um that a cluster may spread")

    # tie cells and the loads of their nets
    for cluster in clusters:
        if not any(name.startswith(cluster + "_") for name in spares):
            continue
        for level in ("low", "high"):
            tie = f"{cluster}_tie_{level}"
            net = f"{cluster}_{level}"
            if tie not in spares:
                faults.append(f"tie cell {tie} is missing")
            elif spares[tie]["master"] in masters:
                outputs = [pin for pin, shape in masters[spares[tie]["master"]]["pins"].items()
                           if shape["use"] not in ("POWER", "GROUND")]
                for pin in outputs:
                    driven = pin_nets.get((tie, pin), [])
                    if driven != [net]:
                        faults.append(f"tie cell {tie}/{pin} drives {', '.join(driven) or 'no net'}, not {net}")
            if net not in nets:
                faults.append(f"tie net {net} is missing")
                continue
            for instance, pin in nets[net]:
                if instance == tie:
                    continue
                if instance == "PIN":
                    faults.append(f"tie net {net} reaches port {pin} outside cluster {cluster}")
                elif not instance.startswith(cluster + "_") or instance not in spares:
                    faults.append(f"tie net {net} reaches {instance}/{pin} outside cluster {cluster}")

    # spares that a change uses: gate of the change by spare
    used = {}
    if arguments.used:
        with open(arguments.used) as handle:
            header = handle.readline().strip().split(",")
            for line in handle:
                row = dict(zip(header, line.strip().split(",")))
                if row.get("spare", "") not in spares:
                    faults.append(f"change gate {row.get('gate', '?')} names {row.get('spare', '?')}, not a spare of "
                                  f"this level")
                elif row["spare"] in used:
                    faults.append(f"spare {row['spare']} serves two gates of the change")
                else:
                    used[row["spare"]] = row["gate"]
        if not used:
            faults.append(f"the change's mapping {arguments.used} lists no spare")

    # inputs on the planned tie net, outputs open, no pin on another net; a used spare's output drives a net of the
    # change, never a tie net or a scan chain, and its inputs may read any net
    for name, component in sorted(spares.items()):
        master = masters.get(component["master"])
        match = spare_name.match(name)
        cluster = f"{prefix}{match.group(1)}"
        if master is None:
            continue
        high = planned[name][1] if name in planned and planned[name][1] is not None else []
        for (instance, pin), on in pin_nets.items():
            if instance == name and pin not in master["pins"]:
                faults.append(f"{name}/{pin} is not a pin of {component['master']}, on net {on[0]}")
        if component["master"] in ties:
            continue
        for pin, shape in sorted(master["pins"].items()):
            if shape["use"] in ("POWER", "GROUND"):
                continue
            on = pin_nets.get((name, pin), [])
            if name in used:
                if len(on) != 1:
                    faults.append(f"{name}/{pin} of change gate {used[name]} is on {len(on)} nets")
                elif shape["direction"] != "INPUT" and on[0] in chain_nets:
                    faults.append(f"{name}/{pin} of change gate {used[name]} drives scan chain net {on[0]}")
                elif shape["direction"] != "INPUT" and re.match(rf"^{re.escape(prefix)}\d+_(low|high)$", on[0]):
                    faults.append(f"{name}/{pin} of change gate {used[name]} drives tie net {on[0]}")
                continue
            if shape["direction"] != "INPUT":
                if on:
                    faults.append(f"{name}/{pin} drives net {on[0]}, a spare output must be open")
                continue
            level = "high" if high == ["*"] or pin in high else "low"
            tie_net = f"{cluster}_{level}"
            if not on:
                faults.append(f"{name}/{pin} is not connected, planned on {tie_net}")
            elif len(on) > 1:
                faults.append(f"{name}/{pin} is on {len(on)} nets: {', '.join(on)}")
            elif on[0] in chain_nets:
                faults.append(f"{name}/{pin} is on scan chain net {on[0]}")
            elif on[0] != tie_net:
                faults.append(f"{name}/{pin} is on net {on[0]}, planned on {tie_net}")

    # spares named in the scan chains of the stitch stage
    chain_lines = 0
    for number, line in enumerate(log_lines, 1):
        if re.match(r"^stitch: chain \d+ ", line):
            chain_lines += 1
        for word in re.findall(rf"\b{re.escape(prefix)}\d+_\w+", line):
            faults.append(f"stitch log line {number} names {word}")
    if chain_lines == 0:
        faults.append(f"stitch log {arguments.stitch_log} lists no chain")

    # registers of the level and of its control logic
    registers = {}
    control = {group: [] for group in plan["groups"]}
    for name, groups in plan["registers"].items():
        component = components[name]
        if name in spares:
            continue
        if component["master"] not in masters or component["place"] is None:
            faults.append(f"register {name} ({component['master']}) has no place or no size in the LEF files")
            continue
        registers[name] = centre(component)
        for group in groups:
            control[group].append(registers[name])
    control_registers = {name: registers[name] for name, groups in plan["registers"].items()
                         if groups and name in registers}
    if not registers:
        faults.append("the level has no placed register")
    for group, places in control.items():
        if not places:
            faults.append(f"control group {group} has no register")

    # the list
    rows = []
    for name, component in sorted(spares.items()):
        if component["place"] is None or component["master"] not in masters:
            continue
        tied = []
        for pin, shape in sorted(masters[component["master"]]["pins"].items()):
            on = pin_nets.get((name, pin), [])
            level = re.match(rf"^{re.escape(prefix)}\d+_(low|high)$", on[0]) if len(on) == 1 else None
            if shape["use"] not in ("POWER", "GROUND") and level:
                tied.append(f"{pin}={level.group(1)}")
        reach = nearest(centre(component), control_registers)[0] if control_registers else float("nan")
        x, y, orientation = component["place"]
        rows.append([name, component["master"], f"{x / units:.3f}", f"{y / units:.3f}", orientation,
                     f"{prefix}{spare_name.match(name).group(1)}", " ".join(tied), f"{reach:.2f}",
                     used.get(name, "")])

    # summary
    gates = {}
    tie_cells = {}
    for component in spares.values():
        counts = tie_cells if component["master"] in ties else gates
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    print(f"spares: {arguments.layout}, {len(found)} clusters placed of {len(clusters)} planned")
    for title, counts in (("gates", gates), ("tie cells", tie_cells)):
        print(f"spares: {title}: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))

    worst = None
    if found and registers:
        reaches = {name: nearest(place, found) for name, place in registers.items()}
        worst = max(reaches.items(), key=lambda item: item[1][0])
        print(f"spares: largest distance from a register to its nearest cluster {worst[1][0]:.1f} um "
              f"({worst[0]} to {worst[1][1]}), limit {plan['spare_max_distance']:.1f} um")
        over = [name for name, reach in reaches.items() if reach[0] > plan["spare_max_distance"]]
        if over:
            faults.append(f"{len(over)} of {len(registers)} registers are farther than "
                          f"{plan['spare_max_distance']:.1f} um from their nearest cluster, the worst {worst[0]} at "
                          f"{worst[1][0]:.1f} um from {worst[1][1]}")
        group_reaches = []
        for group, places in control.items():
            if places:
                middle = (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
                reach = nearest(middle, found)
                group_reaches.append((reach[0], group))
                print(f"spares: control group {group}, {len(places)} registers, centre ({middle[0]:.1f}, "
                      f"{middle[1]:.1f}) um, {reach[0]:.1f} um from {reach[1]}")
        if group_reaches:
            largest = max(group_reaches)
            print(f"spares: largest distance from a control group centre to its nearest cluster {largest[0]:.1f} um "
                  f"({largest[1]})")
    elif not found:
        faults.append("no cluster is placed")

    placed_cells = sum(1 for component in components.values()
                       if STANDARD_CELL.search(component["master"])
                       and not component["master"].startswith(OUTSIDE_PLACED))
    share = 100.0 * len(spares) / placed_cells if placed_cells else 0.0
    low, high = arguments.share
    print(f"spares: {len(spares)} spare cells of {placed_cells} placed cells, {share:.2f} %, "
          f"limits {low:g} % to {high:g} %")
    if not low <= share <= high:
        faults.append(f"spare cells are {share:.2f} % of the placed cells, outside {low:g} % to {high:g} %")

    for fault in faults:
        print(f"FAIL {fault}")
    if arguments.list:
        if faults:
            if os.path.exists(arguments.list):
                os.remove(arguments.list)
        else:
            with open(arguments.list, "w") as out:
                out.write("instance,master,x_um,y_um,orientation,cluster,tied_pins,control_register_distance_um,"
                          "used_by\n")
                for row in rows:
                    out.write(",".join(row) + "\n")
    if faults:
        print(f"spares: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        sys.exit(1)
    print(f"spares: PASS {len(found)} clusters, {len(spares)} cells ({share:.2f} % of placed cells), largest "
          f"register distance {worst[1][0]:.1f} um" + (f", {len(used)} used by the change" if used else ""))


main()
