#!/usr/bin/env python3
# Irwell-OPC check summary

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("keys", nargs="+")
    args = parser.parse_args()

    passed = 0
    failed = 0
    print(f"{'key':24s} {'value':>10s}  {'limit':16s} result")
    for key in args.keys:
        path = Path(args.out) / f"{key}.json"
        try:
            record = json.loads(path.read_text())
            value, limit, ok = record["value"], record["limit"], record["pass"] is True
        except (OSError, ValueError, KeyError):
            value, limit, ok = None, None, False
        print(f"{key:24s} {str(value):>10s}  {str(limit):16s} {'PASS' if ok else 'FAIL'}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
