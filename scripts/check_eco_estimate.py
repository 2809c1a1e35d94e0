#!/usr/bin/env python3
# Irwell-OPC B0 ECO estimate

import math
import os
import re
import sys
import time
from pathlib import Path

from check_common import (LIBERTY_DIR, MACROS, PLATFORM, CheckError, design_env, finish, kit_lefs, need_file, run,
                          say, timer_arguments, write_result)

KEYS = ["b0_eco_instances_pct", "b0_hold_endpoints", "b0_slew_nets", "b0_eco_area_pct"]
INSTANCE_LIMIT_PCT = 4.0
MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")
KINDS = ("sram", "scan", "data", "port")
HOLD_BUCKETS = (("<-10", -10.0), ("-10..-5", -5.0), ("-5..-2", -2.0), ("-2..0", 0.0))
SLEW_BUCKETS = (("75-80", 80.0), ("80-90", 90.0), ("90-100", 100.0), (">100", math.inf))
HOLD_CELLS = ("HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L")
SLEW_CELL = "BUFx4_ASAP7_75t_L"
# The ECO's resize list: the flow's repair list with the scan flops allowed but SDFHx4, whose clock pin loads the
# tree more. The xp cells other than the HB delay cells are added from the LEFs.
DONT_USE = ("*x1p*_ASAP7*", "SDFHx4_ASAP7*", "ICG*", "DFFHQx4_ASAP7*")
SLEW_MARGIN_PS = 2.0
SETUP_MARGIN_PS = 10.0
ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_estimate.tcl"
THREADS = 4

LINES = {
    "root": re.compile(r"^(clk_shader|clk_fabric) loads (\d+)$"),
    "reading": re.compile(r"^(\S+)$"),
    "clocks": re.compile(r"^(propagated|ideal)$"),
    "hold": re.compile(r"^(sram|scan|data|port) (-?[\d.]+) (\S+)$"),
    "path": re.compile(r"^(\S+) ?(.*)$"),
    "setup": re.compile(r"^(-?[\d.]+|INF|-INF|inf|-inf) (\S+)$"),
    "slew": re.compile(r"^(clock|data) ([\d.]+) ([\d.]+) (\S+) (\S+)$"),
    "resized": re.compile(r"^(\S+) (\S+) (\S+) (\S+)$"),
    "unsized": re.compile(r"^(\S+) (\S+)$"),
    "instances": re.compile(r"^(\d+) (\d+) (\d+) (\d+) (\d+)$"),
    "area": re.compile(r"^([\d.]+)$"),
    "master": re.compile(r"^(\S+) ([\d.]+)$"),
    "probe": re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$"),
    "done": re.compile(r"^(?:hold (\d+) slew (\d+))?$"),
}


def corner_liberty(corner):
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))
            if not found:
                raise CheckError(f"no {group} {vt} {corner} Liberty in {LIBERTY_DIR}")
            files.append(found[0])
        files.append(need_file(LIBERTY_DIR / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", "SEQ Liberty"))
    return files + [need_file(LIBERTY_DIR / f"{macro}.lib", "SRAM Liberty") for macro in MACROS]


def dont_use():
    names = list(DONT_USE)
    for lef in kit_lefs():
        names += [name for name in re.findall(r"^MACRO (\S*xp\S*_ASAP7_75t_S?L)$", lef.read_text(), re.M)
                  if not name.startswith("HB")]
    return names


def probe_netlist():
    lines = ["module eco_probe (clk, d, q);", "  input clk;", "  input d;", f"  output [{len(HOLD_CELLS) - 1}:0] q;"]
    for index, cell in enumerate(HOLD_CELLS):
        lines.append(f"  wire {cell}_n0, {cell}_n1, {cell}_n2;")
        lines.append(f"  {cell} {cell}_0 (.A(d), .Y({cell}_n0));")
        lines.append(f"  {cell} {cell}_1 (.A({cell}_n0), .Y({cell}_n1));")
        lines.append(f"  {cell} {cell}_2 (.A({cell}_n1), .Y({cell}_n2));")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L {cell}_sink (.CLK(clk), .D({cell}_n2), .QN(q[{index}]));")
    return "\n".join(lines + ["endmodule", ""])


def parse(text, log):
    # Read every line the script wrote, and refuse any that does not fit
    found = {"root": {}, "hold": {}, "path": {}, "setup": {}, "slew": [], "resized": {}, "unsized": {},
             "master": {}, "probe": {}}
    for line in text.splitlines():
        if not line.startswith("eco_estimate: "):
            continue
        kind, _, rest = line[len("eco_estimate: "):].partition(" ")
        pattern = LINES.get(kind)
        match = pattern.match(rest) if pattern else None
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        if kind == "root":
            found["root"][match[1]] = int(match[2])
        elif kind == "reading":
            found["spef"] = match[1]
        elif kind == "clocks":
            found["clocks"] = match[1]
        elif kind == "hold":
            found["hold"][match[3]] = (match[1], float(match[2]))
        elif kind == "path":
            found["path"][match[1]] = match[2].split()
        elif kind == "setup":
            found["setup"][match[2]] = float(match[1])
        elif kind == "slew":
            found["slew"].append((match[1], float(match[2]), float(match[3]), match[4], match[5]))
        elif kind == "resized":
            found["resized"][match[1]] = (match[2], match[3], match[4])
        elif kind == "unsized":
            found["unsized"][match[1]] = match[2]
        elif kind == "instances":
            found["instances"] = dict(zip(("cells", "macros", "taps", "fillers", "decaps"), map(int, match.groups())))
        elif kind == "area":
            found["area"] = float(match[1])
        elif kind == "master":
            found["master"][match[1]] = float(match[2])
        elif kind == "probe":
            found["probe"][match[1]] = tuple(float(value) for value in match.groups()[1:])
        elif kind == "done":
            found["done"] = match.groups()
    if "done" not in found:
        raise CheckError(f"the session stopped before its end (log {log})")
    if re.search(r"^\[ERROR", text, re.M):
        raise CheckError(f"the session reported an error (log {log})")
    return found


def histogram(values, buckets):
    counts = {name: 0 for name, _ in buckets}
    for value in values:
        for name, top in buckets:
            if value < top:
                counts[name] += 1
                break
    return counts


def hold_plan(needs, paths, setup, early, late):
    """Place hold cells where several failing endpoints share a path.

    needs maps each endpoint to its shortfall at each corner, paths to the drivers along its worst path, and setup to
    the worst setup slack at each point at SS. A point takes as many cells of the longest hold cell as its worst
    endpoint needs, if the cells' late delay at SS leaves the setup margin there. A single cell is the smallest that
    covers them.
    """
    cell = max(HOLD_CELLS, key=lambda name: early[name]["FF"])

    def cells_for(endpoint):
        return max(math.ceil(need / early[cell][corner]) for corner, need in needs[endpoint].items())

    def setup_cost(ends, count):
        # One cell takes the smallest hold cell that covers every endpoint at every corner
        if count > 1:
            return count * late[cell]["SS"]
        for name in sorted(HOLD_CELLS, key=lambda name: late[name]["SS"]):
            if all(need <= early[name][corner] for endpoint in ends for corner, need in needs[endpoint].items()):
                return late[name]["SS"]
        return late[cell]["SS"]

    own = {endpoint: cells_for(endpoint) for endpoint in needs}
    covers = {}
    for endpoint in needs:
        covers.setdefault(endpoint, set()).add(endpoint)
        for driver in paths.get(endpoint, []):
            covers.setdefault(driver, set()).add(endpoint)
    open_ends = set(needs)
    chosen = []
    while open_ends:
        best = None
        for point, ends in covers.items():
            ends = ends & open_ends
            if not ends:
                continue
            count = max(own[endpoint] for endpoint in ends)
            if setup.get(point, -math.inf) < setup_cost(ends, count) + SETUP_MARGIN_PS:
                continue
            score = (len(ends) / count, len(ends))
            if best is None or score > best[0]:
                best = (score, point, ends, count)
        if best is None:
            break
        _, point, ends, count = best
        chosen.append((point, len(ends), count))
        open_ends -= ends
    return cell, own, chosen, sorted(open_ends)


def main():
    args = timer_arguments("the routed database")
    work = Path(args.out).resolve() / "eco_estimate"
    limits = {KEYS[0]: INSTANCE_LIMIT_PCT, KEYS[1]: None, KEYS[2]: None, KEYS[3]: None}

    def body():
        # Set up one session a mode and corner, and one a corner for the hold cells
        base = dict(os.environ, CHECK_PLATFORM=str(PLATFORM), PLATFORM_DIR=str(PLATFORM),
                    CHECK_PROBE_CELLS=" ".join([*HOLD_CELLS, SLEW_CELL]), CHECK_DONT_USE=" ".join(dont_use()),
                    CHECK_SLEW_MARGIN=str(SLEW_MARGIN_PS))
        base.update(design_env(args))
        work.mkdir(parents=True, exist_ok=True)
        probe = work / "eco_probe.v"
        probe.write_text(probe_netlist())
        points_file = work / "points.txt"
        points_file.unlink(missing_ok=True)
        results = {}
        seconds = {}

        def session(name, env):
            log = work / f"{name}.log"
            say(KEYS[0], f"timing {name} (log {log})")
            started = time.monotonic()
            text = run(["openroad", "-exit", "-no_splash", "-threads", str(THREADS), str(SCRIPT)], log, args.timeout,
                       cwd=ROOT, env=env)
            seconds[name] = round(time.monotonic() - started, 1)
            say(KEYS[0], f"{name} took {seconds[name]:.0f} s")
            return parse(text, log)

        # Time the hold cells at each corner
        early = {}
        late = {}
        for corner in CORNERS:
            env = {key: value for key, value in base.items() if key not in ("CHECK_ODB", "CHECK_DEF", "CHECK_SPEF")}
            env.update(CHECK_LEF=" ".join(str(path) for path in kit_lefs()), CHECK_VERILOG=str(probe),
                       CHECK_PROBE_CELLS=" ".join(HOLD_CELLS),
                       CHECK_LIBERTY=" ".join(str(path) for path in corner_liberty(corner)))
            found = session(f"probe_{corner}", env)
            for cell in HOLD_CELLS:
                if cell not in found["probe"]:
                    raise CheckError(f"the {corner} probe gave no delay for {cell}")
                delays = found["probe"][cell]
                if min(delays) <= 0:
                    raise CheckError(f"the {corner} probe gave {cell} a delay of {min(delays)} ps")
                early.setdefault(cell, {})[corner] = min(delays[:2])
                late.setdefault(cell, {})[corner] = max(delays[2:])

        # Time the block, fast corners first, so that the slow sessions give setup slack at their hold points
        for corner in CORNERS:
            for mode in MODES:
                env = dict(base, CHECK_SDC=str(ROOT / "constraints" / "b0" / f"{mode}.sdc"),
                           CHECK_POINTS=str(points_file),
                           CHECK_LIBERTY=" ".join(str(path) for path in corner_liberty(corner)))
                results[(mode, corner)] = found = session(f"{mode}_{corner}", env)
                if corner != "SS":
                    known = set(points_file.read_text().split()) if points_file.exists() else set()
                    for endpoint, drivers in found["path"].items():
                        known.update([endpoint, *drivers])
                    points_file.write_text("".join(f"{name}\n" for name in sorted(known)))

        # Check that every session read the same block the same way
        first = results[(MODES[0], CORNERS[0])]
        for name, found in results.items():
            hold, slew = found["done"]
            if hold is None or int(hold) != len(found["hold"]):
                raise CheckError(f"the {name[0]} {name[1]} session listed other counts than it wrote")
            if found.get("clocks") != first.get("clocks") or found.get("instances") != first.get("instances"):
                raise CheckError(f"the {name[0]} {name[1]} session read another block or clocks")
            if args.spef and found.get("spef") is None:
                raise CheckError(f"the {name[0]} {name[1]} session did not read {args.spef}")
        if "instances" not in first or first["instances"]["cells"] == 0:
            raise CheckError("the block has no standard cells")
        if first["clocks"] == "ideal":
            say(KEYS[0], f"clocks ideal, because the block has no clock tree (root loads {first['root']})")
        instances = first["instances"]
        base_count = instances["cells"] + instances["macros"]
        report = []

        # Histogram the hold endpoints
        needs = {}
        paths = {}
        hold_counts = {}
        report.append("failing hold endpoints with the B0 constraints, by slack in ps")
        report.append(f"  {'mode':6s} {'corner':6s} {'kind':6s}" + "".join(f" {name:>8s}" for name, _ in HOLD_BUCKETS)
                      + f" {'total':>6s}")
        for (mode, corner), found in results.items():
            hold_counts[f"{mode}/{corner}"] = len(found["hold"])
            for kind in KINDS:
                slacks = [slack for found_kind, slack in found["hold"].values() if found_kind == kind]
                counts = histogram(slacks, HOLD_BUCKETS)
                report.append(f"  {mode:6s} {corner:6s} {kind:6s}" + "".join(f" {counts[name]:8d}"
                              for name, _ in HOLD_BUCKETS) + f" {len(slacks):6d}")
            for endpoint, (_, slack) in found["hold"].items():
                # The session lists only misses, with slack to 0.01 ps, so a miss printed as -0.00 still needs 0.01 ps
                need = max(-slack, 0.01)
                shortfall = needs.setdefault(endpoint, {})
                if need > shortfall.get(corner, 0.0):
                    shortfall[corner] = need
                    if corner == "FF" or endpoint not in paths:
                        paths[endpoint] = found["path"].get(endpoint, [])

        # Take the setup slack of each point from both modes at SS
        setup = {}
        for mode in MODES:
            for point, slack in results[(mode, "SS")]["setup"].items():
                setup[point] = min(slack, setup.get(point, math.inf))

        # Plan the hold cells
        cell, own, chosen, unfixed = hold_plan(needs, paths, setup, early, late)
        hold_cells = sum(count for _, _, count in chosen)
        own_total = sum(own.values())
        shared = [(point, ends, count) for point, ends, count in chosen if ends > 1]

        # Histogram the transitions and count the pins over
        slew_counts = {}
        slow_nets = {}
        report.append("pins over the transition limit, by transition in ps")
        report.append(f"  {'mode':6s} {'corner':6s} {'kind':6s}" + "".join(f" {name:>8s}" for name, _ in SLEW_BUCKETS)
                      + f" {'pins':>6s} {'nets':>6s}")
        for (mode, corner), found in results.items():
            for kind in ("data", "clock"):
                pins = [(slew, net) for found_kind, slew, _, _, net in found["slew"] if found_kind == kind]
                counts = histogram([slew for slew, _ in pins], SLEW_BUCKETS)
                report.append(f"  {mode:6s} {corner:6s} {kind:6s}" + "".join(f" {counts[name]:8d}"
                              for name, _ in SLEW_BUCKETS) + f" {len(pins):6d} {len({net for _, net in pins}):6d}")
                slew_counts[f"{kind}/{mode}/{corner}"] = len(pins)
                for slew, net in pins:
                    slow_nets[net] = (kind, max(slew, slow_nets.get(net, (kind, 0.0))[1]))

        # Fix each slow data net by a resize where every session found one, else by a buffer
        data_nets = sorted(net for net, (kind, _) in slow_nets.items() if kind == "data")
        clock_nets = sorted(net for net, (kind, _) in slow_nets.items() if kind == "clock")
        resized = {}
        buffered = []
        for net in data_nets:
            choices = [found["resized"].get(net) for found in results.values()
                       if net in found["resized"] or net in found["unsized"]]
            if choices and all(choices):
                resized[net] = choices[-1]
            else:
                buffered.append(net)
        swaps = sum(1 for instance, before, after in resized.values()
                    if before.rsplit("_", 1)[0] == after.rsplit("_", 1)[0])

        # Estimate the added instances
        added = hold_cells + len(buffered)
        share = 100.0 * added / base_count
        passed = share <= INSTANCE_LIMIT_PCT and not unfixed
        area = hold_cells * first["master"][cell] + len(buffered) * first["master"][SLEW_CELL]
        report.append("estimate")
        report.append(f"  base: {base_count} instances, the {instances['cells']} standard cells and {instances['macros']}"
                      f" macros; left out: {instances['taps']} taps, {instances['fillers']} fillers and"
                      f" {instances['decaps']} decaps")
        report.append("  hold cell delays in ps, early at each corner and late at SS: "
                      + ", ".join(f"{name} {early[name]['FF']:.2f}/{early[name]['TT']:.2f}/{early[name]['SS']:.2f}"
                                  f" late {late[name]['SS']:.2f}" for name in HOLD_CELLS))
        report.append(f"  hold: {len(needs)} endpoints; {own_total} {cell} one endpoint at a time; {hold_cells} at"
                      f" {len(chosen)} points where endpoints share a path, {len(shared)} of them shared by"
                      f" {sum(ends for _, ends, _ in shared)} endpoints; {own_total - hold_cells} instances saved")
        if unfixed:
            report.append(f"  hold: {len(unfixed)} endpoints with no point that keeps {SETUP_MARGIN_PS:g} ps of setup:"
                          f" {' '.join(unfixed[:10])}")
        report.append(f"  transition: {len(data_nets)} data nets over; {len(resized)} fixed by resizing the driver"
                      f" ({swaps} by a Vt swap alone), {len(buffered)} need a {SLEW_CELL}")
        report.append(f"  transition: {len(clock_nets)} clock nets over, left to the frozen tree: {' '.join(clock_nets)}")
        report.append(f"  added: {hold_cells} + {len(buffered)} = {added} instances, {share:.2f}% of {base_count}"
                      f" (allowance {INSTANCE_LIMIT_PCT:g}%); {area:.2f} um2, "
                      f"{100.0 * area / first['area']:.2f}% of {first['area']:.2f} um2 of standard cells")
        report.append("shared hold points (point, endpoints, cells)")
        for point, ends, count in sorted(shared, key=lambda item: -item[1])[:40]:
            report.append(f"  {point} {ends} {count}")
        report.append("sessions")
        for name, taken in seconds.items():
            report.append(f"  {name:10s} {taken:7.1f} s")

        # Write the figures
        parasitics = args.spef or "placement estimate with the platform's setRC.tcl and flow/parasitics.tcl"
        header = [f"Irwell-OPC B0 ECO estimate on {args.odb or args.def_path}",
                  "constraints: constraints/b0/func.sdc and shift.sdc, one session a mode and corner",
                  f"parasitics: {parasitics}",
                  f"clocks: {first['clocks']}" + ("" if first["clocks"] == "propagated" else " (no clock tree)")]
        text = "\n".join(header + report) + "\n"
        (Path(args.out) / "b0_eco_estimate.txt").write_text(text)
        for line in text.splitlines():
            say(KEYS[0], line)
        details = {"parasitics": parasitics, "clocks": first["clocks"], "database": str(args.odb or args.def_path),
                   "report": str(Path(args.out) / "b0_eco_estimate.txt")}
        write_result(args.out, KEYS[1], len(needs), None, True, per_mode_corner=hold_counts,
                     rule="endpoints with negative hold slack under the B0 constraints, in any mode or corner",
                     **details)
        write_result(args.out, KEYS[2], len(slow_nets), None, True, pins=slew_counts, data_nets=len(data_nets),
                     clock_nets=clock_nets, rule="nets with a pin over the B0 transition limit in any mode or corner",
                     **details)
        write_result(args.out, KEYS[3], round(100.0 * area / first["area"], 3), None, True, added_area_um2=round(area, 3),
                     cell_area_um2=first["area"], rule=f"area of the added instances; {KEYS[0]} holds the allowance",
                     **details)
        write_result(args.out, KEYS[0], round(share, 3), INSTANCE_LIMIT_PCT, passed, added=added,
                     base_instances=base_count, instances=instances, hold_cell=cell, hold_cells=hold_cells,
                     hold_cells_one_by_one=own_total, hold_points=len(chosen), hold_unfixed=unfixed,
                     resized=len(resized), vt_swaps=swaps, buffered_nets=len(buffered), seconds=seconds, **details)
        return 0 if passed else 1

    return finish(args.out, limits, body)


if __name__ == "__main__":
    sys.exit(main())
