import argparse
import re
import sys
from pathlib import Path

WINDOWS = ("full", "idle")
ANNOTATION_FLOOR = 0.95
IDLE_LIMIT = 0.15
# the release's own target, under the specification's limit
IDLE_TARGET = 0.125
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

NET_LINE = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_figures(log_file):
    try:
        text = Path(log_file).read_text()
    except OSError as error:
        fail(f"cannot read {log_file}: {error.strerror}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the netlist run in {log_file} did not pass")
    printed = dict(re.findall(r"^FIGURE (\w+)_ns ([0-9.]+)$", text, re.MULTILINE))
    times = {}
    for window in WINDOWS:
        for end in ("start", "end"):
            name = f"{window}_{end}"
            if name not in printed:
                fail(f"{log_file} has no FIGURE {name}_ns")
            times[name] = float(printed[name])
        if times[f"{window}_end"] - times[f"{window}_start"] < 1000.0:
            fail(f"the {window} window is shorter than 1 us")
    if times["full_end"] >= times["idle_start"]:
        fail("the full-load window overlaps the idle one")
    return times


# the windows are taken from a first run of the same binary, because the power-up time depends on the
# netlist's random start state
def plusargs(arguments):
    times = run_figures(arguments.times)
    print(" ".join(f"+window={arguments.folder}/{window}@{times[window + '_start']:.3f}@{times[window + '_end']:.3f}"
                   for window in WINDOWS))


# window activity by subtraction
def difference(earlier_file, later_file, out_file):
    nets = 0
    with open(earlier_file) as earlier, open(later_file) as later, open(out_file, "w") as out:
        for first, second in zip(earlier, later, strict=True):
            first = first.rstrip("\n")
            second = second.rstrip("\n")
            match_first = NET_LINE.match(first)
            if match_first:
                match_second = NET_LINE.match(second)
                if not match_second or match_second.group(1) != match_first.group(1):
                    fail(f"{earlier_file} and {later_file} differ at {first.strip()}")
                low, high, toggles = (int(match_second.group(index)) - int(match_first.group(index))
                                      for index in (2, 3, 4))
                out.write(f"{match_first.group(1)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            duration_first = DURATION_LINE.match(first)
            if duration_first:
                duration_second = DURATION_LINE.match(second)
                if not duration_second:
                    fail(f"{later_file} has no duration where {earlier_file} has")
                out.write(f"(DURATION {int(duration_second.group(1)) - int(duration_first.group(1))})\n")
                continue
            if first != second:
                fail(f"{earlier_file} and {later_file} differ at {first.strip()}")
            # primitives inside a cell model come unnamed, which the timer's reader takes for an error
            out.write(first.replace("(INSTANCE $", "(INSTANCE unnamed_") + "\n")
    return nets


def windows(arguments):
    times = run_figures(arguments.times)
    again = run_figures(arguments.log)
    for name, time in times.items():
        if abs(again[name] - time) > 0.0005:
            fail(f"the run gives {name} {again[name]:.3f} ns, the windows were cut at {time:.3f} ns")
    folder = Path(arguments.folder)
    for window in WINDOWS:
        nets = difference(folder / f"{window}_start.saif", folder / f"{window}_end.saif", folder / f"{window}.saif")
        print(f"{window}: {times[window + '_start']:.3f} to {times[window + '_end']:.3f} ns, {nets} signals")


def read_results(folder):
    rows = {}
    for file in sorted(Path(folder).glob("power_*.tsv")):
        for line in file.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "scope":
                continue
            scope, window, annotated, pins, cells_w, leakage_w, macros_w = fields
            rows[(scope, window)] = (int(annotated), int(pins), float(cells_w), float(leakage_w), float(macros_w))
    return rows


def ratio(arguments):
    rows = read_results(arguments.folder)
    scopes = ["prstx"] if "prstx" in arguments.levels else []
    if "prstx_lane" in arguments.levels:
        scopes += LANES
    failed = []
    totals = {window: 0.0 for window in WINDOWS}
    table = ["| scope | window | annotated pins | standard cells (mW) | of which leakage (mW) | macros (mW) |",
             "|---|---|---|---|---|---|"]
    for scope in scopes:
        for window in WINDOWS:
            if (scope, window) not in rows:
                fail(f"no power of {scope} over the {window} window")
            annotated, pins, cells_w, leakage_w, macros_w = rows[(scope, window)]
            share = annotated / pins if pins else 0.0
            if share < ANNOTATION_FLOOR:
                failed.append(f"{scope} {window}: activity on {100 * share:.1f}% of pins, "
                              f"floor {100 * ANNOTATION_FLOOR:.0f}%")
            totals[window] += cells_w
            table.append(f"| {scope} | {window} | {annotated} of {pins} ({100 * share:.1f}%) "
                         f"| {1e3 * cells_w:.3f} | {1e3 * leakage_w:.3f} | {1e3 * macros_w:.3f} |")
    if totals["full"] <= 0.0:
        fail("no power at full load")
    idle_ratio = totals["idle"] / totals["full"]
    summary = (f"standard-cell power at full load {1e3 * totals['full']:.3f} mW, idle {1e3 * totals['idle']:.3f} mW, "
               f"ratio {100 * idle_ratio:.2f}% (limit {100 * IDLE_LIMIT:.0f}%, target {100 * IDLE_TARGET:.1f}%)")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(table + ["", summary, ""]))
    print("\n".join(table))
    print(summary)
    if idle_ratio > IDLE_LIMIT:
        failed.append(f"idle ratio {100 * idle_ratio:.2f}% is over {100 * IDLE_LIMIT:.0f}%")
    elif idle_ratio > IDLE_TARGET:
        failed.append(f"idle ratio {100 * idle_ratio:.2f}% is over the target of {100 * IDLE_TARGET:.1f}%")
    if arguments.below is not None and 100 * idle_ratio >= arguments.below:
        failed.append(f"idle ratio {100 * idle_ratio:.2f}% is not below {arguments.below:.2f}%")
    for text in failed:
        print(f"FAIL {text}")
    if failed:
        sys.exit(1)
    print("PASS idle power")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("plusargs")
command.add_argument("times")
command.add_argument("folder")
command.set_defaults(run=plusargs)
command = commands.add_parser("windows")
command.add_argument("times")
command.add_argument("log")
command.add_argument("folder")
command.set_defaults(run=windows)
command = commands.add_parser("ratio")
command.add_argument("folder")
command.add_argument("levels", nargs="+")
command.add_argument("--out")
command.add_argument("--below", type=float, help="a ratio in percent that this layout must improve on")
command.set_defaults(run=ratio)
arguments = parser.parse_args()
arguments.run(arguments)
