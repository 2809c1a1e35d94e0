#!/usr/bin/env python3
# Irwell-OPC flow log check

import re
import sys

FAILURES = [
    (re.compile(r"WARNING STA-\d+\].*not found"), "constraint names nothing"),
    (re.compile(r"^Warning: .*line \d+, .*not found"), "constraint names nothing"),
    (re.compile(r"\[ERROR "), "tool error"),
    (re.compile(r"checks: FAIL"), "failed check"),
]
REQUIRED = {"_checks": re.compile(r"^checks: all passed")}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_log.py LOG...")
    failed = 0
    for path in sys.argv[1:]:
        print(f"log: reading {path}")
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            print(f"log: FAIL {path}: {error}")
            failed += 1
            continue
        for number, line in enumerate(lines, 1):
            for pattern, what in FAILURES:
                if pattern.search(line):
                    print(f"log: FAIL {what}: {path}:{number}: {line.strip()}")
                    failed += 1
        for stem, pattern in REQUIRED.items():
            if stem in path and not any(pattern.search(line) for line in lines):
                print(f"log: FAIL {path} has no line matching '{pattern.pattern}'")
                failed += 1
    if failed:
        print(f"log: {failed} problems")
        sys.exit(1)
    print("log: PASS")


if __name__ == "__main__":
    main()
