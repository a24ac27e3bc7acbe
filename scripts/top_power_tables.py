import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

WINDOWS = ("full", "idle")
PARTS = ("internal", "switching", "leakage", "total")
BITS_PER_GATE = 32

# registers behind the lanes' update, gain and run pins, and the update register's fields, which change only on
# an update or a configuration commit
LANE_PIN_REGISTERS = re.compile(r"^((upd_(phase|fcw|delay)|gain_pin|run_pin|upd_strobe)\[|u_update\.(phase_q|fcw_q|delay_q)\[)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(file):
    try:
        with open(file, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {file}: {error.strerror}")


def milliwatts(row, window, part):
    return 1e3 * float(row[f"{window}_{part}_w"])


def toggles(value):
    return float(value) if value else 0.0


def write_table(file, heading, rows):
    with open(file, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(heading)
        for row in rows:
            writer.writerow([f"{value:.4f}" if isinstance(value, float) else value for value in row])


def power_columns():
    return [f"{window}_{part}_mw" for window in WINDOWS for part in PARTS]


def sums(rows):
    return [sum(milliwatts(row, window, part) for row in rows) for window in WINDOWS for part in PARTS]


# parts of the ungated clk_core branch
def free_branch(cells, folder):
    parts = defaultdict(list)
    for row in cells:
        if row["branch"] != "clk_core_free":
            continue
        if row["detail"] in ("branch roots", "tree"):
            part = "root gate and tree buffers"
        elif row["detail"] == "synthesis gates":
            part = "synthesis clock gates"
        elif row["detail"] == "tree behind synthesis gates":
            part = "tree buffers behind synthesis gates"
        elif row["class"] == "registers" and row["gate"]:
            part = "registers behind synthesis gates"
        elif row["class"] == "registers" and LANE_PIN_REGISTERS.match(row["instance"]):
            part = "lane-pin and update registers, ungated"
        elif row["class"] == "registers":
            part = "other registers, ungated"
        else:
            part = "logic, hold and repair cells"
        parts[part].append(row)
    write_table(folder / "free_branch.tsv", ["part", "cells"] + power_columns(),
                [[part, len(rows)] + sums(rows) for part, rows in sorted(parts.items())])


# what toggles in the idle window: clock tree cells and registers by the toggles at their clock, other cells by
# their outputs
def idle_activity(cells, folder):
    groups = defaultdict(list)
    for row in cells:
        if row["class"] == "clock tree":
            count = toggles(row["idle_out_toggles"])
            part = "clock tree cells"
        elif row["kind"] == "register":
            count = toggles(row["idle_clock_toggles"])
            part = "registers clocked"
        else:
            count = toggles(row["idle_out_toggles"])
            part = f"{row['class']} cells toggling"
        if count > 0:
            groups[(row["branch"], part)].append((row, count))
    table = []
    for (branch, part), members in sorted(groups.items()):
        rows = [row for row, _ in members]
        data = sum(toggles(row["idle_out_toggles"]) for row in rows) if part == "registers clocked" else ""
        table.append([branch, part, len(rows), int(max(count for _, count in members)),
                      int(data) if data != "" else "", sum(milliwatts(row, "idle", "total") for row in rows),
                      sum(milliwatts(row, "full", "total") for row in rows)])
    write_table(folder / "idle_activity.tsv",
                ["branch", "part", "cells", "toggles_per_cell", "register_output_toggles", "idle_total_mw",
                 "full_total_mw"], table)


def activity_state(full_toggles, idle_toggles):
    full = "toggles at full" if toggles(full_toggles) > 0 else "static at full"
    idle = "toggles at idle" if toggles(idle_toggles) > 0 else "static at idle"
    return f"{full}, {idle}"


# leakage by the cells' activity in the two windows, against the libraries' state mean
def leakage_states(cells, lanes, folder):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in cells:
        kind = "registers" if row["kind"] == "register" else "clock tree" if row["class"] == "clock tree" else "other"
        key = ("top", kind, activity_state(row["full_out_toggles"], row["idle_out_toggles"]))
        group = groups[key]
        group[0] += 1
        group[1] += milliwatts(row, "full", "leakage")
        group[2] += milliwatts(row, "idle", "leakage")
        group[3] += 1e3 * float(row["average_leakage_w"])
    full = {}
    for row in lanes:
        if row["window"] == "full":
            full[(row["scope"], row["instance"])] = row
    for row in lanes:
        if row["window"] != "idle":
            continue
        first = full[(row["scope"], row["instance"])]
        kind = {"register": "registers", "buffer": "buffers and gates", "gate": "buffers and gates"}.get(row["kind"], "other")
        key = ("four lanes", kind, activity_state(first["out_toggles"], row["out_toggles"]))
        group = groups[key]
        group[0] += 1
        group[1] += 1e3 * float(first["leakage_w"])
        group[2] += 1e3 * float(row["leakage_w"])
        group[3] += 1e3 * float(row["average_leakage_w"])
    write_table(folder / "leakage_states.tsv",
                ["level", "cells", "activity", "count", "full_leakage_mw", "idle_leakage_mw", "average_leakage_mw"],
                [list(key) + values for key, values in sorted(groups.items())])


# registers that a clock tree cell clocks, through further tree cells
def tree_sinks(cells):
    by_name = {row["instance"]: row for row in cells}
    children = defaultdict(list)
    for row in cells:
        if row["clock_driver"]:
            children[row["clock_driver"]].append(row["instance"])
    found = {}

    def sinks(name):
        if name not in found:
            result = []
            for child in children[name]:
                if by_name[child]["kind"] == "register":
                    result.append(child)
                elif by_name[child]["class"] == "clock tree":
                    result.extend(sinks(child))
            found[name] = result
        return found[name]

    return {row["instance"]: sinks(row["instance"]) for row in cells if row["class"] == "clock tree"}


def chip_totals(check_folder):
    totals = dict.fromkeys(WINDOWS, 0.0)
    for file in sorted(Path(check_folder).glob("power_*.tsv")):
        for row in read_rows(file):
            totals[row["window"]] += 1e3 * float(row["cells_w"])
    if totals["full"] <= 0.0:
        fail(f"no chip totals in {check_folder}")
    return totals


# savings of gating a set of registers: their own power, the tree cells that clock nothing else (low) or each
# tree cell's share by the registers that it clocks (high), less one new gate for each 32 bits, each costing what
# a synthesis gate of the top costs now, scaled by the rate of the registers' clock
def gating_saving(cells, sinks, members):
    gates = [row for row in cells if row["detail"] == "synthesis gates"]
    gate_clock = max(toggles(row["idle_clock_toggles"]) for row in gates)
    names = {row["instance"] for row in members}
    clock = max(toggles(row["idle_clock_toggles"]) for row in members)
    new_gates = math.ceil(len(members) / BITS_PER_GATE)
    result = {}
    for window in WINDOWS:
        own = sum(milliwatts(row, window, "total") for row in members)
        low = high = 0.0
        for row in cells:
            loads = sinks.get(row["instance"], [])
            if not loads:
                continue
            share = sum(1 for name in loads if name in names) / len(loads)
            power = milliwatts(row, window, "total")
            high += share * power
            low += power if share == 1.0 else 0.0
        cost = new_gates * clock / gate_clock * sum(milliwatts(row, window, "total") for row in gates) / len(gates)
        result[window] = (own + low - cost, own + high - cost)
    return len(members), new_gates, result


def estimates(cells, average, totals, folder):
    sinks = tree_sinks(cells)
    rows = []

    def add(name, cells_count, saving, note):
        idle_low, idle_high = saving["idle"]
        full_low, full_high = saving["full"]
        ratio_low = (totals["idle"] - idle_high) / (totals["full"] - full_high)
        ratio_high = (totals["idle"] - idle_low) / (totals["full"] - full_low)
        rows.append([name, cells_count, idle_low, idle_high, full_low, full_high, 100 * ratio_low, 100 * ratio_high,
                     note])

    groups = [
        ("gate the lane-pin and update registers", lambda row: LANE_PIN_REGISTERS.match(row["instance"])),
        ("gate the configuration registers left ungated",
         lambda row: row["unit"] == "u_config" and row["branch"] == "clk_core_free" and not row["gate"]),
        ("gate the APB registers by their write enables",
         lambda row: row["branch"] == "pclk_muxed" and row["instance"].endswith("$_DFFE_PP_")),
        ("stop the clk_div4_free registers at idle", lambda row: row["branch"] == "clk_div4_free"),
    ]
    for name, test in groups:
        members = [row for row in cells if row["class"] == "registers" and test(row)]
        count, new_gates, saving = gating_saving(cells, sinks, members)
        add(name, count, saving, f"{new_gates} new gates")

    def class_saving(test):
        chosen = [row for row in cells if test(row)]
        return len(chosen), {window: (sum(milliwatts(row, window, "total") for row in chosen),) * 2
                             for window in WINDOWS}

    for name, test, note in [
        ("remove the balance buffers", lambda row: row["detail"] == "balance", "whole class, upper bound"),
        ("remove the hold buffers of scan shift paths", lambda row: row["class"] == "hold" and row["shift_only"] == "1",
         "chains reordered within branches"),
        ("remove the functional hold buffers", lambda row: row["class"] == "hold" and row["shift_only"] == "0",
         "whole class, upper bound"),
        ("remove the slew and load buffers", lambda row: row["detail"] == "slew and load", "whole class, upper bound"),
        ("remove the rebuffering", lambda row: row["detail"] == "rebuffering", "whole class, upper bound"),
    ]:
        count, saving = class_saving(test)
        add(name, count, saving, note)

    # low threshold cells at the regular threshold, by the libraries' state mean
    low_vt = [row for row in cells if row["master"].endswith("_L")]
    mean = sum(1e3 * float(row["average_leakage_w"]) for row in low_vt)
    regular = sum(1e3 * average[row["master"][:-1] + "R"] for row in low_vt)
    clock = [row for row in low_vt if row["class"] == "clock tree"]
    clock_mean = sum(1e3 * float(row["average_leakage_w"]) for row in clock)
    clock_regular = sum(1e3 * average[row["master"][:-1] + "R"] for row in clock)
    add("regular threshold for the low threshold cells", len(low_vt), {window: (mean - regular,) * 2 for window in WINDOWS},
        "leakage by state mean, upper bound")
    add("regular threshold for the low threshold clock tree cells", len(clock),
        {window: (clock_mean - clock_regular,) * 2 for window in WINDOWS}, "leakage by state mean")

    write_table(folder / "fix_estimates.tsv",
                ["candidate", "cells", "idle_saving_low_mw", "idle_saving_high_mw", "full_saving_low_mw",
                 "full_saving_high_mw", "chip_ratio_low_pct", "chip_ratio_high_pct", "note"], rows)


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder of the measurement's tables")
parser.add_argument("check_folder", help="folder of the idle power check, for the chip totals")
arguments = parser.parse_args()
folder = Path(arguments.folder)
cells = read_rows(folder / "instances.tsv")
lanes = read_rows(folder / "lane_instances.tsv")
average = {row["master"]: float(row["average_leakage_w"]) for row in read_rows(folder / "library_leakage.tsv")}
totals = chip_totals(arguments.check_folder)
free_branch(cells, folder)
idle_activity(cells, folder)
leakage_states(cells, lanes, folder)
estimates(cells, average, totals, folder)
print(f"chip standard cells: full {totals['full']:.3f} mW, idle {totals['idle']:.3f} mW, "
      f"ratio {100 * totals['idle'] / totals['full']:.2f}%")
