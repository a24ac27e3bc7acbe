import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 0.63
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % .*?, ([0-9.]+) mV at (.*)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# worst drop per rail
def level_drops(report_file):
    try:
        report = json.loads(Path(report_file).read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no drop figures in {report_file}: {error}")
    drops = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if rail in RAILS and match:
            drops[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
    for rail in RAILS:
        if rail not in drops:
            fail(f"{report_file} gives no drop on {rail}")
    return drops


# top's drop at the lane pins
def lane_pin_drops(folder):
    drops = {}
    for rail in RAILS:
        try:
            with open(Path(folder, f"{rail}.voltage.csv")) as file:
                volts = [float(row["Voltage"]) for row in csv.DictReader(file) if row["Instance"].startswith("u_lane")]
        except (OSError, KeyError, ValueError) as error:
            fail(f"no node voltages of {rail} in {folder}: {error}")
        if not volts:
            fail(f"{folder}/{rail}.voltage.csv has no lane pin")
        drops[rail] = 1e3 * (SUPPLY_V - min(volts) if rail == "VDD" else max(volts))
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("lane_report")
parser.add_argument("top_report")
parser.add_argument("--top-ir", help="the ir folder of the top's sign-off run")
arguments = parser.parse_args()
lane = level_drops(arguments.lane_report)
top = level_drops(arguments.top_report)
at_lanes = lane_pin_drops(arguments.top_ir) if arguments.top_ir else {}

failed = []
print("| rail | lane (mV) | top (mV) | sum (mV) | sum (% of 0.63 V) | limit | top at the lane pins (mV) |")
print("|---|---|---|---|---|---|---|")
for rail in RAILS:
    total_pct = lane[rail][0] + top[rail][0]
    total_mv = 10 * SUPPLY_V * total_pct
    pins = f"{at_lanes[rail]:.2f}" if rail in at_lanes else "not read"
    print(f"| {rail} | {lane[rail][1]:.2f} | {top[rail][1]:.2f} | {total_mv:.2f} | {total_pct:.3f}% | {LIMIT_PCT:.0f}% "
          f"| {pins} |")
    if total_pct > LIMIT_PCT:
        failed.append(f"{rail}: lane and top drop {total_pct:.2f}% together, over {LIMIT_PCT:.0f}%")
for rail in RAILS:
    print(f"worst {rail}: lane at {lane[rail][2]}, top at {top[rail][2]}")
for text in failed:
    print(f"FAIL {text}")
if failed:
    sys.exit(1)
print(f"PASS static drop of both levels at most {LIMIT_PCT:.0f}% per rail")
