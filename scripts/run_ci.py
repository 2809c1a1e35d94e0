#!/usr/bin/env python3
"""Irwell-OPC continuous integration steps"""

import subprocess
import sys
import time

GP_ODB = "build/flow/results/asap7/irwell_opc/base/3_3_place_gp.odb"

STEPS = [
    ("function sign-off", ["signoff", "run", "signoff/irwell_opc.toml", "--only",
                           "lock,design,bench,coverage,mutants", "--out", "build/ci/function"]),
    ("bench self-test", ["make", "--no-print-directory", "bench-selftest"]),
    ("reset bench self-test", ["make", "--no-print-directory", "bench-reset-selftest"]),
    ("own checks self-test", ["make", "--no-print-directory", "checks-selftest"]),
    ("ECO retry self-test", ["make", "--no-print-directory", "eco-retry-selftest"]),
    ("stale placement self-test", ["make", "--no-print-directory", "placed-current-selftest"]),
    ("coupling list self-test", ["make", "--no-print-directory", "coupling-selftest"]),
    ("model self-test", ["make", "--no-print-directory", "model-selftest"]),
    ("flow through global placement", ["make", "--no-print-directory", "ci-place"]),
    ("placement check self-test", ["make", "--no-print-directory", "ci-selftest"]),
    ("early sign-off", ["make", "--no-print-directory", "early", f"PLACED_ODB={GP_ODB}"]),
    ("floorplan check self-test", ["make", "--no-print-directory", "check-floorplan-selftest",
                                   f"PLACED_ODB={GP_ODB}", "PLACED_STAGE=--stage global"]),
]


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        print(f"ci: {name}: {' '.join(command)}", flush=True)
        start = time.time()
        done = subprocess.run(command)
        seconds = time.time() - start
        if done.returncode == 0:
            passed += 1
            print(f"ci: {name}: PASS in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"ci: {name}: FAIL (exit {done.returncode}) in {seconds:.0f} s", flush=True)
    for name in failed:
        print(f"ci: failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
