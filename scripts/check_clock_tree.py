#!/usr/bin/env python3
# Irwell-OPC clock tree check

import os
import re
import subprocess
import sys
from pathlib import Path

from check_common import (PLATFORM, CheckError, design_env, finish, liberty_files, say, timer_arguments,
                          write_result)

KEYS = ["clock_insertion_ps", "clock_skew_ps", "clock_transition_ps"]
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
TRANSITION_LIMIT_PS = 75.0
MAX_ROOT_LOADS = 4
CORNERS = ("slow", "typical", "fast")
SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"
RESULT = re.compile(r"^clock_tree: result (\S+) (\S+) flops (\d+) macros (\d+) unreached (\d+) "
                    r"root_loads (\d+) insertion (\S+) earliest (\S+) skew (\S+)$", re.M)
TRANSITION = re.compile(r"^clock_tree: transition (\S+) pins (\d+) worst (\S+) at (\S*)$", re.M)
SLOW_PIN = re.compile(r"^clock_tree: slow clock pin (\S+) (\S+) (\S+)$", re.M)


def main():
    args = timer_arguments("a database after the clock tree")
    work = Path(args.out) / "clock_tree"
    work.mkdir(parents=True, exist_ok=True)

    def body():
        # Start one timer session a corner
        sessions = {}
        for corner in CORNERS:
            env = dict(os.environ, CHECK_CORNER=corner, CHECK_PLATFORM=str(PLATFORM),
                       CHECK_LIBERTY=" ".join(str(path) for path in liberty_files(corner)))
            env.update(design_env(args))
            log = work / f"{corner}.log"
            say(KEYS[0], f"timing the {corner} corner (log {log})")
            handle = open(log, "w")
            process = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "2", str(SCRIPT)],
                                       stdout=handle, stderr=subprocess.STDOUT, env=env)
            sessions[corner] = (process, handle, log)

        # Collect the arrivals
        figures = {}
        transitions = {}
        for corner, (process, handle, log) in sessions.items():
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                for other, _, _ in sessions.values():
                    other.kill()
                raise CheckError(f"the {corner} session timed out after {args.timeout} s (log {log})")
            finally:
                handle.close()
            text = Path(log).read_text(errors="replace")
            if code != 0 or re.search(r"^\[ERROR", text, re.M):
                raise CheckError(f"the {corner} session failed with {code} (log {log})")
            for line in text.splitlines():
                if line.startswith("clock_tree:") and " result " not in line:
                    print(f"{corner}: {line}", flush=True)
            for clock, found_corner, flops, macros, unreached, loads, insertion, earliest, skew in RESULT.findall(text):
                figures[(clock, found_corner)] = {"flops": int(flops), "macros": int(macros),
                                                  "unreached": int(unreached), "root_loads": int(loads),
                                                  "insertion_ps": float(insertion),
                                                  "earliest_ps": float(earliest), "skew_ps": float(skew)}
            for found_corner, pins, worst, pin in TRANSITION.findall(text):
                transitions[found_corner] = {"pins": int(pins), "worst_ps": float(worst), "pin": pin,
                                             "over_limit": {}}
            for found_corner, pin, slew in SLOW_PIN.findall(text):
                if found_corner not in transitions:
                    raise CheckError(f"a slow clock pin at the {found_corner} corner before its summary (log {log})")
                transitions[found_corner]["over_limit"][pin] = float(slew)
        for corner in CORNERS:
            for clock in ("clk_shader", "clk_fabric"):
                if (clock, corner) not in figures:
                    raise CheckError(f"no result for {clock} at the {corner} corner")
            if corner not in transitions or transitions[corner]["pins"] == 0:
                raise CheckError(f"no clock-net transition measured at the {corner} corner")

        # Refuse a block without a tree
        # A built tree leaves the port net with one root buffer, so many loads there mean the tree is missing.
        root_loads = figures[("clk_shader", CORNERS[0])]["root_loads"]
        if root_loads > MAX_ROOT_LOADS:
            raise CheckError(f"clk_shader drives {root_loads} loads straight from its port, so there is no tree")

        # Judge clk_shader at every corner
        say(KEYS[0], "clock       corner  flops  macros  insertion  earliest  skew (ps)")
        for (clock, corner), figure in sorted(figures.items()):
            say(KEYS[0], f"{clock:11s} {corner:6s} {figure['flops']:6d} {figure['macros']:6d} "
                         f"{figure['insertion_ps']:10.1f} {figure['earliest_ps']:9.1f} {figure['skew_ps']:6.1f}")
        shader = [figures[("clk_shader", corner)] for corner in CORNERS]
        reached = all(figure["unreached"] == 0 and figure["flops"] > 0 for figure in shader)
        if not reached:
            say(KEYS[0], "FAIL some clk_shader sinks have no arrival, or there are none")
        insertion = max(figure["insertion_ps"] for figure in shader)
        skew = max(figure["skew_ps"] for figure in shader)
        details = {"corners": {f"{clock}/{corner}": figure for (clock, corner), figure in figures.items()},
                   "parasitics": args.spef or "placement estimate with the platform's setRC.tcl",
                   "information": "clk_fabric is reported, not judged"}
        insertion_ok = reached and insertion <= INSERTION_LIMIT_PS
        skew_ok = reached and skew <= SKEW_LIMIT_PS
        write_result(args.out, KEYS[0], round(insertion, 1), INSERTION_LIMIT_PS, insertion_ok, **details)
        write_result(args.out, KEYS[1], round(skew, 1), SKEW_LIMIT_PS, skew_ok, **details)

        # Judge the clock-net transition at every corner
        for corner in CORNERS:
            figure = transitions[corner]
            say(KEYS[2], f"{corner:8s} {figure['pins']} clock pins, worst {figure['worst_ps']:.1f} ps at {figure['pin']}, "
                         f"{len(figure['over_limit'])} over {TRANSITION_LIMIT_PS:.0f} ps")
        transition = max(figure["worst_ps"] for figure in transitions.values())
        transition_ok = transition <= TRANSITION_LIMIT_PS
        write_result(args.out, KEYS[2], round(transition, 1), TRANSITION_LIMIT_PS, transition_ok,
                     corners=transitions, parasitics=details["parasitics"])
        return 0 if insertion_ok and skew_ok and transition_ok else 1

    limits = {KEYS[0]: INSERTION_LIMIT_PS, KEYS[1]: SKEW_LIMIT_PS, KEYS[2]: TRANSITION_LIMIT_PS}
    return finish(args.out, limits, body)


if __name__ == "__main__":
    sys.exit(main())
