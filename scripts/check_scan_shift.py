#!/usr/bin/env python3
# Irwell-OPC scan shift check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import (LIBERTY_DIR, MACROS, CheckError, finish, need_file, run, say, sram_models,
                          write_result)

KEY = "scan_shift"
CHAINS = 32
SHADER_CHAINS = 30
ROOT = Path(__file__).resolve().parent.parent
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
FOLLOW = re.compile(r"^(BUF|HB|INV)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = need_file(path, "netlist").read_text()
    if "module irwell_opc" not in text:
        raise CheckError(f"{path} holds no module irwell_opc")
    if re.search(r"^\s*assign\s", text, re.M):
        raise CheckError(f"{path} has assign statements, which the chain trace does not follow")
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body + ",")}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    return cells, loads


def next_stage(net, cells, loads):
    # Follow buffers and inverters to the next scan input or the chain's port
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif FOLLOW.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if master.startswith("INV") else 0)))
    return found


def clock_port(net, cells, drivers):
    for _ in range(64):
        if net in ("clk_shader", "clk_fabric"):
            return net
        if net not in drivers:
            return None
        master, pins = cells[drivers[net]]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif FOLLOW.match(master):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chains(cells, loads):
    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            found = next_stage(net, cells, loads)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise CheckError(f"chain {index} branches or stops after {where}: {found[:4]}")
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != index:
                    raise CheckError(f"chain {index} ends on scan_out[{target}]")
                break
            if target in flops or len(flops) > 4096:
                raise CheckError(f"chain {index} loops at {target}")
            flops.append(target)
            inversions += 1
            net = cells[target][1].get("QN", "")
        chains.append({"index": index, "flops": flops, "invert": inversions % 2})

    # Trace each flop's clock back to its port
    drivers = {pins[pin]: name for name, (master, pins) in cells.items() for pin in ("Y", "GCLK") if pin in pins}
    for chain in chains:
        chain["clocks"] = sorted({str(clock_port(cells[flop][1].get("CLK", ""), cells, drivers))
                                  for flop in chain["flops"]})
    return chains


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if not match:
            raise CheckError(f"unread line in {path}: {line}")
        lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def write_netlist(odb, netlist, out):
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    say(KEY, f"writing the netlist of {odb}")
    run(["openroad", "-exit", "-no_splash", str(script)], out / "write_netlist.log", 600)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database; its netlist is written under --out")
    source.add_argument("--netlist", help="stitched netlist")
    parser.add_argument("--report", help="the flow's scan_chains.rpt; default: beside the database")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out)
    work = out / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)

    def body():
        # Get the netlist
        if args.odb:
            odb = need_file(args.odb, "database").resolve()
            netlist = work / "irwell_opc.v"
            write_netlist(odb, netlist.resolve(), work)
            report = args.report or Path(str(odb.parent).replace("/results/", "/reports/")) / "scan_chains.rpt"
        else:
            netlist = need_file(args.netlist, "netlist")
            report = args.report
        if args.report:
            need_file(args.report, "chain report")

        # Trace the chains
        cells, loads = read_netlist(netlist)
        say(KEY, f"{len(cells)} instances in {netlist}")
        chains = trace_chains(cells, loads)
        misclocked = []
        for chain in chains:
            clock = "clk_shader" if chain["index"] < SHADER_CHAINS else "clk_fabric"
            say(KEY, f"chain {chain['index']:2d} {'+'.join(chain['clocks']):10s} {len(chain['flops']):4d} flops, "
                     f"{'inverting' if chain['invert'] else 'direct'}")
            if chain["clocks"] != [clock]:
                say(KEY, f"FAIL chain {chain['index']} should be on {clock} alone")
                misclocked.append(chain["index"])
        scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
        chained = sum(len(chain["flops"]) for chain in chains)
        if chained != scan_flops:
            raise CheckError(f"{scan_flops} scan flops, but the chains hold {chained}")

        # Compare with the flow's chain report
        if report and Path(report).is_file():
            lengths = read_report(report)
            for chain in chains:
                listed = lengths.get(chain["index"])
                clock = "clk_shader" if chain["index"] < SHADER_CHAINS else "clk_fabric"
                if listed is None or listed != (clock, len(chain["flops"])):
                    raise CheckError(f"chain {chain['index']} has {len(chain['flops'])} flops, "
                                     f"the report {report} lists {listed}")
            say(KEY, f"chain lengths agree with {report}")
        else:
            say(KEY, "note: no chain report to compare with")
        table = work / "chains.hex"
        table.write_text("".join(f"{(chain['invert'] << 31) | len(chain['flops']):08x}\n" for chain in chains))

        # Build the models and the simulation
        flavours = sorted({match for master, _ in cells.values()
                           for match in re.findall(r"_ASAP7_75t_(SL|L|R)$", master)})
        vt = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
        liberty = []
        for flavour in flavours:
            liberty += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt[flavour]}_SS_nldm_2*.lib*"))
        models = work / "cells.v"
        run([sys.executable, str(ROOT / "scripts" / "liberty_models.py"), "--liberty", *map(str, liberty),
             "--netlist", str(netlist), "--skip", "irwell_opc", "ICGx1_ASAP7_75t_L", *MACROS,
             "--out", str(models)], work / "models.log", 600)
        srams = sram_models(work)
        say(KEY, "building the simulation with Verilator")
        run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "-o", "sim", str(ROOT / "tb" / "scan_shift_tb.sv"),
             str(ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v"), *map(str, srams), str(models), str(netlist)],
            work / "verilator.log", args.timeout)

        # Shift through every chain
        say(KEY, "shifting")
        text = run([str(work / "obj" / "sim"), f"+chains={table}", "+verilator+seed+7",
                    "+verilator+rand+reset+2"], work / "sim.log", args.timeout)
        for line in text.splitlines():
            if line.startswith("scan:") or line.startswith("SCAN"):
                print(line, flush=True)
        verdicts = [line for line in text.splitlines() if line.startswith("SCAN ")]
        if len(verdicts) != 1:
            raise CheckError(f"the simulation gave no verdict (log {work / 'sim.log'})")
        results = re.findall(r"^scan: chain (\d+) .* mismatches \d+\s+(good|bad)$", text, re.M)
        if len(results) != CHAINS:
            raise CheckError(f"the simulation summarized {len(results)} chains")
        shifted = {int(index) for index, verdict in results if verdict == "good"}
        good = len(shifted - set(misclocked))
        passed = verdicts[0].startswith("SCAN PASS") and good == CHAINS
        write_result(out, KEY, good, CHAINS, passed, unit="chains", netlist=str(netlist),
                     lengths=[len(chain["flops"]) for chain in chains],
                     inverting=[chain["invert"] for chain in chains])
        return 0 if passed else 1

    return finish(out, {KEY: CHAINS}, body)


if __name__ == "__main__":
    sys.exit(main())
