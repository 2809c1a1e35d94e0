#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.function = {}
        self.storage = []
        self.statetable = False


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, wanted, cells):
    stack = []
    cell = None
    pin = None
    with open_text(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name) if name in wanted else None
                    if cell:
                        cells[name] = cell
                elif cell and len(stack) == 3:
                    if kind == "pin":
                        pin = name
                        cell.pins.append(name)
                    elif kind in ("ff", "latch"):
                        pin = None
                        names = [part.strip() for part in name.split(",")]
                        cell.storage.append({"kind": kind, "names": names})
                    elif kind == "statetable":
                        cell.statetable = True
                if "}" in line[group.end():]:
                    stack.pop()
                continue
            if cell and len(stack) == 3:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if stack[2] == "pin" and key in ("direction", "function", "state_function"):
                        if key == "direction":
                            cell.direction[pin] = value
                        else:
                            cell.function[pin] = value
                    elif stack[2] in ("ff", "latch"):
                        cell.storage[-1][key] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None


def expression(text):
    tokens = [match for match in TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"~{primary()}"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in '{text}'")
    return result


def write_cell(cell):
    ports = [pin for pin in cell.pins if cell.direction.get(pin) in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell.direction[pin]} {pin};")
    for storage in cell.storage:
        state, inverse = storage["names"][0], storage["names"][1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = storage.get("clear")
        preset = storage.get("preset")
        if storage["kind"] == "ff":
            clock = expression(storage["clocked_on"])
            if re.fullmatch(r"~?\w+", clock):
                events = [f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"]
            else:
                lines.append(f"  wire {state}_clock = {clock};")
                events = [f"posedge {state}_clock"]
            if clear:
                lines.append(f"  wire {state}_clear = {expression(clear)};")
                events.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"  wire {state}_preset = {expression(preset)};")
                events.append(f"posedge {state}_preset")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear:
                branches.append(f"if ({state}_clear) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({state}_preset) {state} <= 1'b1;")
            branches.append(f"{state} <= {expression(storage['next_state'])};")
            lines.append("    " + " else ".join(branches))
        else:
            if clear or preset:
                raise ValueError(f"{cell.name}: latch with clear or preset")
            lines.append(f"  always @*")
            lines.append(f"    if ({expression(storage['enable'])}) {state} = {expression(storage['data_in'])};")
    for pin in ports:
        if cell.direction[pin] == "output":
            if pin not in cell.function:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(cell.function[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_masters(paths):
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in paths:
        masters.update(match.group(1) for match in instance.finditer(Path(path).read_text()))
    return masters - {"module", "input", "output", "wire", "reg", "assign"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--skip", nargs="*", default=[], help="modules that come from other files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the masters that need a model
    wanted = netlist_masters(args.netlist) - set(args.skip)
    print(f"models: {len(wanted)} masters in {', '.join(Path(path).name for path in args.netlist)}", flush=True)

    # Read the Liberty functions
    cells = {}
    for path in args.liberty:
        read_liberty(path, wanted, cells)
    print(f"models: {len(cells)} found in {len(args.liberty)} Liberty files", flush=True)

    # Write one module for each master
    text = []
    missing = []
    for name in sorted(wanted):
        cell = cells.get(name)
        if cell is None:
            if PHYSICAL.match(name):
                text.append(f"module {name} ();\nendmodule\n")
            else:
                missing.append(name)
            continue
        if cell.statetable:
            missing.append(name + " (statetable)")
            continue
        try:
            text.append(write_cell(cell))
        except (KeyError, ValueError) as error:
            missing.append(f"{name} ({error})")
    if missing:
        print(f"models: FAIL no model for {', '.join(sorted(missing))}", flush=True)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print(f"models: wrote {len(text)} modules to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
