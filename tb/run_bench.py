#!/usr/bin/env python3
# Bench runs

import json
import pathlib
import subprocess
import sys
import time


def main():
    sim = sys.argv[1]
    design = json.load(open("design.json"))
    if len(sys.argv) > 2:
        runs = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    else:
        runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    logs = pathlib.Path("build/bench/logs")
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    total = 0.0
    for args in runs:
        name = ",".join(arg.lstrip("+") for arg in args.split())
        command = [sim] + args.split() + [f"+period_ns={period}", "+verilator+rand+reset+2"]
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace") + "\ntimed out\n"
            code = -1
        seconds = time.time() - start
        total += seconds
        (logs / f"{name}.log").write_text(output)

        # Verilator closes every run with its own report lines, which begin with "- ".
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else "(no output)"
        passed = (code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in output
                  and "%Error" not in output and "Assertion failed" not in output)
        if not passed:
            failed += 1
        figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
        print(f"{name:24s} {seconds:6.2f} s  {'pass' if passed else 'FAIL'}  {last}  {figures}".rstrip(), flush=True)

    print(f"{len(runs)} runs, {failed} failed, {total:.1f} s in all")
    sys.exit(1 if failed or not runs else 0)


if __name__ == "__main__":
    main()
