import argparse
import sys


def endpoint_slacks(path, delay):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) < 6:
                raise SystemExit(f"slack_changes: unparsed line in {path}: {line.strip()[:80]}")
            endpoint = fields[5]
            slack = float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise SystemExit(f"slack_changes: no {delay} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="endpoint slacks of two timing runs that differ")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--delay", choices=("max", "min"), required=True)
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    arguments = parser.parse_args()

    before = endpoint_slacks(arguments.before, arguments.delay)
    after = endpoint_slacks(arguments.after, arguments.delay)
    missing = sorted(set(before) ^ set(after))
    if missing:
        print(f"slack_changes: {len(missing)} endpoints in one run only, such as {missing[0]}")
    changes = []
    for endpoint in set(before) & set(after):
        delta = (after[endpoint] - before[endpoint]) * 1000
        if abs(delta) >= arguments.threshold_ps:
            changes.append((delta, endpoint))
    print(f"{arguments.delay}: {len(changes)} of {len(set(before) & set(after))} endpoints moved by "
          f"{arguments.threshold_ps:g} ps or more; worst before {min(before.values()) * 1000:.1f} ps, "
          f"after {min(after.values()) * 1000:.1f} ps")
    for delta, endpoint in sorted(changes):
        print(f"{endpoint}\t{before[endpoint] * 1000:.1f}\t{after[endpoint] * 1000:.1f}\t{delta:+.1f}")


main()
