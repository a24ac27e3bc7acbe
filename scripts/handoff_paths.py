import argparse
import pathlib
import re
import sys

# a path outside the folder: absolute, from a home folder, a parent folder, or from the environment. each pattern
# begins with its own character so that the search stays fast on parasitics files, and the character before a match
# must end a word
DELIMITERS = " \t\n\"'{}[]()=,;:"
OUTSIDE = [
    ("an absolute path", re.compile(r"/[\w.+~-]+(?:/[\w.+~-]*)*"), DELIMITERS),
    ("a path in a home folder", re.compile(r"~[\w.-]*/"), DELIMITERS),
    ("a path through a parent folder", re.compile(r"\.\.(?=[/\\\s\"'{}\[\]]|$)", re.MULTILINE), DELIMITERS + "/\\"),
    ("a path from the environment", re.compile(r"getenv\b|env\s*\("), DELIMITERS + "$"),
    ("a path from the environment", re.compile(r"\$\{?[A-Z][A-Z0-9_]*\b"), None),
]

# in Tcl and SDC a file named without a folder variable is taken from the reader's working folder
SCRIPT_READ = re.compile(
    r"^[^#\n]*?\b(?:source|open|read_sdc|read_liberty|read_lef|read_verilog|read_spef)\s+(?!\.\.)([^\s$\[{\"/~][^\s;\]]*)",
    re.MULTILINE)
SCRIPT_SUFFIXES = {".sdc", ".tcl"}
READ_SUFFIXES = {".lib", ".sdc", ".tcl"}
SHOWN = 20


def is_text(path):
    with path.open("rb") as stream:
        return b"\0" not in stream.read(65536)


def outside_names(path):
    """(line, kind, text) of every name of a path outside the folder, in the order of the file."""
    text = path.read_text(encoding="utf-8", errors="replace")
    patterns = list(OUTSIDE)
    if path.suffix in SCRIPT_SUFFIXES:
        patterns.append(("a file in the reader's working folder", SCRIPT_READ, None))
    hits = []
    for kind, pattern, before in patterns:
        for match in pattern.finditer(text):
            group = match.lastindex or 0
            start = match.start(group)
            if before is not None and start > 0 and text[start - 1] not in before:
                continue
            hits.append((text.count("\n", 0, start) + 1, kind, match.group(group)))
    return sorted(hits)


def main():
    parser = argparse.ArgumentParser(description="names in a hand-off set of paths outside its folder")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("read", nargs="*", help="files of the set that the read-in sessions read")
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.folder.iterdir() if path.is_file())
    faults = 0
    scanned = 0
    if not files:
        print(f"fault: {arguments.folder} holds no file")
        faults += 1

    for path in files:
        if not is_text(path):
            continue
        scanned += 1
        hits = outside_names(path)
        for line, kind, text in hits[:SHOWN]:
            print(f"fault: {path.name}:{line} names {kind} outside the set: {text}")
        if len(hits) > SHOWN:
            print(f"fault: {path.name}: {len(hits) - SHOWN} more such names")
        faults += len(hits)

    # every view, constraint and Tcl file is one that a session reads
    for path in files:
        if path.suffix in READ_SUFFIXES and path.name not in arguments.read:
            print(f"fault: {path.name} is read by no session of the read-in")
            faults += 1
    for name in arguments.read:
        if not (arguments.folder / name).is_file():
            print(f"fault: {name} is not in the set")
            faults += 1

    print(f"{arguments.folder.name}: {len(files)} files, {scanned} of them text, searched for paths outside the folder")
    print(f"FAIL: {faults} faults" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
