#!/usr/bin/env python3
# Irwell-OPC reset X-propagation check

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from check_common import LIBERTY_DIR, MACROS, CheckError, finish, need_file, run, say, sram_models, write_result

KEY = "xprop_control"
ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v"
TESTBENCH = ROOT / "tb" / "xprop_tb.v"
SUMMARY = re.compile(r"^xprop: (\d+) samples, unknown: iss_ready (\d+), iss_credit_valid (\d+), opd_valid (\d+), "
                     r"pre_credit (\d+), scan_out (\d+)$", re.M)


def try_rtl(work):
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / name) for name in design["files"]]
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(work / "rtl.vvp"), "-s", "xprop_tb",
               str(TESTBENCH), str(ICG_MODEL), *map(str, sram_models(work)), *files]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (work / "rtl_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return work / "rtl.vvp"
    first = next((line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()),
                 f"exit code {result.returncode}")
    say(KEY, f"Icarus cannot read the RTL ({first.strip()})")
    return None


def build_netlist(work, netlist):
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", netlist.read_text())))
    vt = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    liberty = []
    for flavour in flavours:
        liberty += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt[flavour]}_SS_nldm_2*.lib*"))
    models = work / "cells.v"
    run([sys.executable, str(ROOT / "scripts" / "liberty_models.py"), "--liberty", *map(str, liberty),
         "--netlist", str(netlist), "--skip", "irwell_opc", "ICGx1_ASAP7_75t_L", *MACROS, "--out", str(models)],
        work / "models.log", 600)
    for line in (work / "models.log").read_text().splitlines():
        print(line, flush=True)
    run(["iverilog", "-g2012", "-o", str(work / "netlist.vvp"), "-s", "xprop_tb", str(TESTBENCH), str(ICG_MODEL),
         *map(str, sram_models(work)), str(models), str(netlist)], work / "netlist_compile.log", 900)
    return work / "netlist.vvp"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the synthesized netlist, used when Icarus cannot read the RTL")
    parser.add_argument("--source", choices=("auto", "rtl", "netlist"), default="auto")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    work = Path(args.out) / "xprop"
    work.mkdir(parents=True, exist_ok=True)

    def body():
        # Pick the design to simulate
        program = None
        if args.source in ("auto", "rtl"):
            program = try_rtl(work)
            if program is None and args.source == "rtl":
                raise CheckError("the RTL was asked for and Icarus cannot read it")
        if program is not None:
            ran = "RTL"
        else:
            netlist = need_file(args.netlist, "synthesized netlist")
            ran = f"synthesized netlist {netlist}"
            say(KEY, f"compiling the {ran} with Liberty cell models")
            program = build_netlist(work, netlist)
        say(KEY, f"simulating the {ran} in Icarus")

        # Run from reset
        text = run(["vvp", "-n", str(program)], work / "sim.log", args.timeout)
        for line in text.splitlines():
            if line.startswith("xprop:") or line.startswith("XPROP"):
                print(line, flush=True)
        summary = SUMMARY.search(text)
        verdicts = re.findall(r"^XPROP (PASS|FAIL)$", text, re.M)
        if summary is None or len(verdicts) != 1:
            raise CheckError(f"the simulation gave no summary (log {work / 'sim.log'})")
        samples = int(summary.group(1))
        counts = dict(zip(("iss_ready", "iss_credit_valid", "opd_valid", "pre_credit", "scan_out"),
                          map(int, summary.groups()[1:])))
        unknown = sum(counts.values())
        passed = verdicts[0] == "PASS" and unknown == 0 and samples > 0
        write_result(args.out, KEY, unknown, 0, passed, unit="samples with an unknown control output",
                     samples=samples, unknown=counts, simulated=ran)
        return 0 if passed else 1

    return finish(args.out, {KEY: 0}, body)


if __name__ == "__main__":
    sys.exit(main())
