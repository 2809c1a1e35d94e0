#!/usr/bin/env python3
# Irwell-OPC flow summary

import argparse
import re
import sys
from pathlib import Path

STAGE = "asap7/irwell_opc/base"


def read(path):
    if not path.is_file():
        sys.exit(f"flow_report: {path} is missing")
    return path.read_text(errors="replace")


def need(lines, what, source):
    if not lines:
        sys.exit(f"flow_report: no {what} in {source}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="the flow's WORK_HOME")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    logs = work / "logs" / STAGE
    reports = work / "reports" / STAGE
    out = []

    # Clock tree and repair after it
    print("flow_report: reading the clock tree report")
    tree = read(reports / "4_clock_tree.txt")
    out.append("== Clock tree and repair (placement parasitics)")
    out += need([line for line in tree.splitlines() if line.strip()], "clock tree lines", "4_clock_tree.txt")

    # Global route overflow and repair
    print("flow_report: reading the global route log")
    grt = read(logs / "5_1_grt.log")
    totals = need(re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%.*$", grt, re.M), "congestion total", "5_1_grt.log")
    out.append("")
    out.append("== Global route (last congestion report)")
    out.append("Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow")
    out.append(totals[-1])
    holds = re.findall(r"^\[INFO RSZ-0046\].*$", grt, re.M)
    inserted = re.findall(r"^\[INFO RSZ-00(?:32|40)\].*$", grt, re.M)
    out += holds[-1:] + inserted

    # Detailed route
    print("flow_report: reading the detailed route log")
    drt = read(logs / "5_2_route.log")
    violations = need(re.findall(r"Number of violations = (\d+)", drt), "violation count", "5_2_route.log")
    out.append("")
    out.append(f"== Detailed route: {violations[-1]} violations after the last iteration")

    # Routed timing in each mode
    for mode in ("func", "shift"):
        print(f"flow_report: reading the routed timing in mode {mode}")
        text = read(work / "reports" / f"final_timing_{mode}.txt")
        out.append("")
        out.append(f"== Routed timing, mode {mode} (extracted parasitics)")
        wanted = [line for line in text.splitlines()
                  if re.match(r"(slack|clock|cells|  \w|hold|Design area)", line)]
        out += need(wanted, "slack lines", f"final_timing_{mode}.txt")

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"flow_report: wrote {args.out}")


if __name__ == "__main__":
    main()
