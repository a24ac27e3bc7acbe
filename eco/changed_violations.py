import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="router violations that name a changed net")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        sys.exit("changed_violations: no changed net listed")

    violations = 0
    named = []
    kind = None
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type:"):
                violations += 1
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                for source in line.split(":", 1)[1].split():
                    match = re.match(r"^net:(.*)$", source)
                    if match and match.group(1).replace("\\", "") in changed:
                        named.append(f"line {number}: {kind} on {match.group(1)}")
                        break
    for entry in named:
        print(f"FAIL {entry}")
    print(f"changed_violations: {violations} violations in the report, {len(named)} of them on a changed net")
    sys.exit(1 if named else 0)


main()
