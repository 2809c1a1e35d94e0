#!/usr/bin/env python3
# Irwell-OPC reference model

import argparse
import json
import random
import sys
import time
from bisect import bisect_right

REGISTER_BANKS = 4
UNIFORM_BANKS = 2
BANKS = REGISTER_BANKS + UNIFORM_BANKS
LANES = 16
REGISTERS = 1024
CONSTANTS = 1024
SOURCES = 3
TAGS = 64

QUEUE_ENTRIES = 2
INTAKE_ENTRIES = 3
DENIAL_LIMIT = 2
READ_LATENCY = 4
CREDIT_DELAY = 1
OPERAND_DELAY = 5

KIND_NONE, KIND_REGISTER, KIND_UNIFORM, KIND_UNUSED = range(4)
OLDEST, ROUND_ROBIN = 0, 1
POLICIES = {"oldest": OLDEST, "round-robin": ROUND_ROBIN}

PACKET_UNIFORM, PACKET_REMAP, PACKET_POLICY = 1, 2, 3

WORKLOAD_INSTRUCTIONS = 3000
SOURCE_COUNT_WEIGHTS = (20, 45, 35)
UNIFORM_PERCENT = 20
FULL_MASK_PERCENT = 75
WRITEBACK_PERCENT = 90
WRITEBACK_DELAY = 10


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# descriptor fields

def make_descriptor(tag, opcode, lane_mask, sources):
    descriptor = (tag & 0x3F) | (opcode & 0x3F) << 6 | (lane_mask & 0xFFFF) << 12
    for index, (kind, operand) in enumerate(sources):
        descriptor |= ((kind & 3) | (operand & 0x3FF) << 2) << (28 + 12 * index)
    return descriptor


def descriptor_tag(descriptor):
    return descriptor & 0x3F


def descriptor_sources(descriptor):
    fields = []
    for index in range(SOURCES):
        field = (descriptor >> (28 + 12 * index)) & 0xFFF
        fields.append((field & 3, field >> 2))
    return fields


def broadcast(word):
    row = 0
    for lane in range(LANES):
        row |= (word & 0xFFFFFFFF) << (32 * lane)
    return row


def initial_row(register):
    row = 0
    for lane in range(LANES):
        row |= ((register << 16) | lane) << (32 * lane)
    return row


# preload parser and configuration registers

class Configuration:
    def __init__(self):
        self.remap = [(False, 0)] * 32
        self.policy = OLDEST
        self.constants = [0] * CONSTANTS
        self.state = "header"
        self.pair = 0

    def beat(self, data, last):
        if self.state == "header":
            kind = data >> 60
            if kind == PACKET_UNIFORM:
                self.pair = data & 0x1FF
                if not last:
                    self.state = "uniform"
            elif kind == PACKET_REMAP:
                slot = (data >> 16) & 0x1F
                self.remap[slot] = (bool(data >> 15 & 1), data & 0x3FF)
                if not last:
                    self.state = "discard"
            elif kind == PACKET_POLICY:
                self.policy = data & 1
                if not last:
                    self.state = "discard"
            elif not last:
                self.state = "discard"
        elif self.state == "uniform":
            self.constants[2 * self.pair] = data & 0xFFFFFFFF
            self.constants[2 * self.pair + 1] = (data >> 32) & 0xFFFFFFFF
            self.pair = (self.pair + 1) % 512
            if last:
                self.state = "header"
        elif last:
            self.state = "header"

    def packet(self, beats):
        for index, data in enumerate(beats):
            self.beat(data, index == len(beats) - 1)

    def resolve(self, kind, operand):
        if kind == KIND_REGISTER:
            return ("register", operand & 3, operand)
        if kind == KIND_UNIFORM:
            valid, base = self.remap[operand >> 5]
            if valid:
                constant = (base + (operand & 0x1F)) % CONSTANTS
                return ("uniform", REGISTER_BANKS + (constant >> 1 & 1), constant)
        return ("zero", None, None)


def uniform_packet(first_pair, words):
    beats = [PACKET_UNIFORM << 60 | (first_pair & 0x1FF)]
    for index in range(0, len(words), 2):
        beats.append(words[index] | words[index + 1] << 32)
    return beats


def remap_packet(slot, valid, base):
    return [PACKET_REMAP << 60 | slot << 16 | int(valid) << 15 | base]


def policy_packet(policy):
    return [PACKET_POLICY << 60 | policy]


# functional model

class FunctionalModel:
    # An instruction accepted at edge a sees every write-back presented in cycle a+1 or earlier.
    def __init__(self, configuration, rows):
        self.configuration = configuration
        self.rows = list(rows)
        self.history = {}

    def write_back(self, cycle, address, data):
        cycles, rows = self.history.setdefault(address, ([], []))
        check(not cycles or cycles[-1] <= cycle, "write-backs out of order")
        cycles.append(cycle)
        rows.append(data)

    def row(self, register, last_cycle):
        if register not in self.history:
            return self.rows[register]
        cycles, rows = self.history[register]
        index = bisect_right(cycles, last_cycle)
        return rows[index - 1] if index else self.rows[register]

    def operands(self, descriptor, accept_edge):
        values = []
        for kind, operand in descriptor_sources(descriptor):
            source, _, index = self.configuration.resolve(kind, operand)
            if source == "register":
                values.append(self.row(index, accept_edge + 1))
            elif source == "uniform":
                values.append(broadcast(self.configuration.constants[index]))
            else:
                values.append(0)
        return values


# cycle model

class Instruction:
    def __init__(self, number, descriptor, accept_edge, sources):
        self.number = number
        self.descriptor = descriptor
        self.tag = descriptor_tag(descriptor)
        self.accept_edge = accept_edge
        self.sources = sources
        self.collector = None
        self.allocated = None
        self.completed = None
        self.denials = 0
        self.operands = None


class Block:
    def __init__(self, collectors, configuration, rows):
        check(collectors in (2, 3, 4), "COLLECTORS must be 2, 3 or 4")
        self.collectors = collectors
        self.configuration = configuration
        self.rows = list(rows)
        self.cycle = 0
        self.ready = True
        self.input_register = None
        self.queue = []
        self.occupant = [None] * collectors
        self.pending = [set() for _ in range(collectors)]
        self.first = [False] * collectors
        self.slots = [[None] * SOURCES for _ in range(collectors)]
        self.slot_users = [[] for _ in range(collectors)]
        self.pointer = [0] * BANKS
        self.writeback = None
        self.landings = {}
        self.credits = {}
        self.dispatch_reads = {}
        self.dispatched = {}
        self.accepted = 0
        self.trace = []

    def outputs(self):
        return {
            "iss_ready": self.ready,
            "credit": self.credits.get(self.cycle),
            "operands": self.dispatched.get(self.cycle),
        }

    def log(self, text):
        self.trace.append("cycle %d: %s" % (self.cycle, text))

    def arbitrate(self):
        policy = self.configuration.policy
        busy = None
        if self.writeback is not None:
            address, data = self.writeback
            self.rows[address] = data
            busy = address & 3
            self.log("write-back r%d takes bank %d" % (address, busy))

        granted = [set() for _ in range(self.collectors)]
        for bank in range(BANKS):
            if bank == busy:
                continue
            requests = {}
            for collector, instruction in enumerate(self.occupant):
                if instruction is None:
                    continue
                sources = [s for s in self.pending[collector] if instruction.sources[s][1] == bank]
                if sources:
                    requests[collector] = min(sources)
            if not requests:
                continue
            if policy == OLDEST:
                winner = min(requests, key=lambda c: self.occupant[c].number)
            else:
                winner = next(c % self.collectors
                              for c in range(self.pointer[bank], self.pointer[bank] + self.collectors)
                              if c % self.collectors in requests)
                self.pointer[bank] = (winner + 1) % self.collectors
            source = requests[winner]
            granted[winner].add(source)
            instruction = self.occupant[winner]
            kind, _, index = instruction.sources[source]
            if kind == "register":
                value = self.rows[index]
            else:
                value = broadcast(self.configuration.constants[index])
            self.landings.setdefault(self.cycle + READ_LATENCY, []).append(
                (winner, source, instruction.number, value))
            self.log("bank %d grants i%d source %d" % (bank, instruction.number, source))
        return granted

    def complete(self, granted):
        candidates = [c for c, instruction in enumerate(self.occupant)
                      if instruction is not None and not (self.pending[c] - granted[c])]
        for collector, instruction in enumerate(self.occupant):
            if instruction is not None:
                self.pending[collector] -= granted[collector]
        if not candidates:
            return None
        firsts = [c for c in candidates if self.first[c]]
        check(len(firsts) <= 1, "two candidates in their first arbitration cycle")
        winner = firsts[0] if firsts else min(candidates, key=lambda c: self.occupant[c].number)

        for collector in candidates:
            if collector == winner:
                continue
            # a denied candidate asks again for the reads granted to it in this cycle
            self.pending[collector] = set(granted[collector])
            self.occupant[collector].denials += 1
            self.log("i%d denied (%d)" % (self.occupant[collector].number,
                                          self.occupant[collector].denials))

        instruction = self.occupant[winner]
        instruction.completed = self.cycle
        self.credits[self.cycle + CREDIT_DELAY] = instruction
        self.dispatch_reads[self.cycle + READ_LATENCY] = (winner, instruction)
        self.occupant[winner] = None
        self.pending[winner] = set()
        self.log("i%d completes in collector %d" % (instruction.number, winner))
        return winner

    def allocate(self):
        if not self.queue:
            return False
        free = [c for c in range(self.collectors) if self.occupant[c] is None]
        if not free:
            return False
        collector = free[0]
        instruction = self.queue[0]
        instruction.collector = collector
        instruction.allocated = self.cycle
        self.occupant[collector] = instruction
        self.pending[collector] = {s for s, source in enumerate(instruction.sources)
                                   if source[0] != "zero"}
        self.first[collector] = True
        self.slot_users[collector].append(instruction.number)
        self.log("i%d allocated to collector %d" % (instruction.number, collector))
        return True

    def dispatch(self):
        if self.cycle not in self.dispatch_reads:
            return
        collector, instruction = self.dispatch_reads.pop(self.cycle)
        check(self.slot_users[collector][0] == instruction.number,
              "collector %d slots hold i%d at the dispatch of i%d"
              % (collector, self.slot_users[collector][0], instruction.number))
        self.slot_users[collector].pop(0)
        values = []
        for source, (kind, _, _) in enumerate(instruction.sources):
            if kind == "zero":
                values.append(0)
                continue
            owner, value = self.slots[collector][source]
            check(owner == instruction.number,
                  "slot %d of collector %d holds i%d at the dispatch of i%d"
                  % (source, collector, owner, instruction.number))
            values.append(value)
        instruction.operands = values
        self.dispatched[self.cycle + 1] = instruction

    def land(self, edge):
        for collector, source, number, value in self.landings.pop(edge, []):
            check(self.slot_users[collector] and self.slot_users[collector][0] == number,
                  "read of i%d lands in collector %d while its slots belong to %s"
                  % (number, collector, self.slot_users[collector][:1]))
            self.slots[collector][source] = (number, value)

    def clock(self, iss_valid, iss_desc, writeback):
        self.dispatch()
        granted = self.arbitrate()
        self.complete(granted)
        for collector in range(self.collectors):
            self.first[collector] = False
        allocated = self.allocate()

        # intake at the next edge
        if allocated:
            self.queue.pop(0)
        if self.input_register is not None and len(self.queue) < QUEUE_ENTRIES:
            self.queue.append(self.input_register)
            self.input_register = None
        accepted = None
        if iss_valid and self.ready:
            check(self.input_register is None, "input register overrun")
            sources = [self.configuration.resolve(kind, operand)
                       for kind, operand in descriptor_sources(iss_desc)]
            accepted = Instruction(self.accepted, iss_desc, self.cycle + 1, sources)
            self.accepted += 1
            self.input_register = accepted

        # iss_ready flop
        intake = len(self.queue) + (self.input_register is not None)
        guard = any(i is not None and i.denials >= DENIAL_LIMIT for i in self.occupant)
        if guard and self.ready:
            self.log("starvation guard lowers iss_ready")
        self.ready = intake < INTAKE_ENTRIES and not guard

        self.writeback = writeback
        self.credits.pop(self.cycle, None)
        self.dispatched.pop(self.cycle, None)
        self.cycle += 1
        self.land(self.cycle)
        return accepted


# port log and figures

class PortLog:
    def __init__(self):
        self.accepts = []
        self.credits = []
        self.operands = []
        self.writebacks = []

    def record(self, cycle, outputs, iss_valid, iss_desc, writeback):
        if iss_valid and outputs["iss_ready"]:
            self.accepts.append((cycle + 1, iss_desc))
        if outputs["credit"] is not None:
            self.credits.append((cycle, outputs["credit"].tag))
        if outputs["operands"] is not None:
            instruction = outputs["operands"]
            self.operands.append((cycle, instruction.descriptor, instruction.operands))
        if writeback is not None:
            self.writebacks.append((cycle, writeback[0]))


def instruction_banks(descriptor, configuration):
    banks = []
    for kind, operand in descriptor_sources(descriptor):
        source, bank, _ = configuration.resolve(kind, operand)
        if source != "zero":
            banks.append(bank)
    return banks


def match_port_log(log):
    # Tags are unique among instructions in flight, so they pair credits and operands with acceptances.
    records = []
    events = sorted([(edge, 0, descriptor) for edge, descriptor in log.accepts] +
                    [(cycle, 1, tag) for cycle, tag in log.credits] +
                    [(cycle, 2, descriptor_tag(d)) for cycle, d, _ in log.operands])
    uncredited = {}
    credited = {}
    for moment, kind, value in events:
        if kind == 0:
            tag = descriptor_tag(value)
            check(tag not in uncredited, "tag %d reused while in flight" % tag)
            record = {"accept": moment, "descriptor": value, "credit": None, "operand": None}
            uncredited[tag] = record
            records.append(record)
        elif kind == 1:
            check(value in uncredited, "credit for tag %d in cycle %d matches no instruction"
                  % (value, moment))
            record = uncredited.pop(value)
            record["credit"] = moment
            credited[value] = record
        else:
            check(value in credited, "operands for tag %d in cycle %d follow no credit"
                  % (value, moment))
            credited.pop(value)["operand"] = moment
    return records


def figures(log, configuration, collectors):
    records = match_port_log(log)
    for record in records:
        check(record["credit"] is not None and record["operand"] is not None,
              "instruction accepted at edge %d never completed" % record["accept"])
        check(record["operand"] == record["credit"] + READ_LATENCY,
              "operands of the instruction accepted at edge %d are not four cycles after its credit"
              % record["accept"])
    credit_cycles = [c for c, _ in log.credits]
    check(len(credit_cycles) == len(set(credit_cycles)), "two credits in one cycle")

    writeback_banks = {}
    for cycle, address in log.writebacks:
        writeback_banks.setdefault(cycle, set()).add(address & 3)

    first = min(r["accept"] for r in records)
    last = max(r["operand"] for r in records)
    ipc_permille = round(1000 * len(records) / (last - first))

    # conflict-free instructions, judged at the ports only
    latencies = []
    slow = []
    for index, record in enumerate(records):
        edge = record["accept"]
        banks = instruction_banks(record["descriptor"], configuration)
        earlier = [r for r in records[max(0, index - TAGS):index] if r["credit"] > edge + 2]
        record["latency"] = record["operand"] - edge
        record["conflict_free"] = (
            len(set(banks)) == len(banks)
            and len(earlier) < collectors
            and not any(set(banks) & set(instruction_banks(r["descriptor"], configuration))
                        for r in earlier)
            and not set(banks) & writeback_banks.get(edge + 1, set()))
        if record["conflict_free"]:
            latencies.append(record["latency"])
            if record["latency"] != 7:
                slow.append((edge, record["latency"]))
    return {
        "ipc_permille": ipc_permille,
        "latency_cycles": max(latencies) if latencies else None,
        "conflict_free": len(latencies),
        "slow": slow,
        "cycles": last - first,
        "records": records,
    }


# shader-trace workload

def load_configuration(rng):
    configuration = Configuration()
    words = [rng.getrandbits(32) for _ in range(CONSTANTS)]
    configuration.packet(uniform_packet(0, words))
    for slot in range(32):
        configuration.packet(remap_packet(slot, True, rng.randrange(CONSTANTS)))
    return configuration


def shader_trace(collectors, seed, policy=OLDEST, instructions=WORKLOAD_INSTRUCTIONS, progress=None):
    rng = random.Random(seed)
    configuration = load_configuration(rng)
    configuration.packet(policy_packet(policy))
    rows = [initial_row(r) for r in range(REGISTERS)]
    block = Block(collectors, configuration, rows)
    functional = FunctionalModel(configuration, rows)
    log = PortLog()

    offered = None
    issued = 0
    in_flight = {}
    reading = {}
    outstanding = {}
    writebacks = {}
    cycle = 0
    seen = 0

    def hold(descriptor, amount):
        for kind, operand in descriptor_sources(descriptor):
            if kind == KIND_REGISTER:
                reading[operand] = reading.get(operand, 0) + amount
                if not reading[operand]:
                    del reading[operand]

    while seen < instructions:
        outputs = block.outputs()

        credit = outputs["credit"]
        if credit is not None:
            hold(in_flight.pop(credit.tag), -1)
            if rng.randrange(100) < WRITEBACK_PERCENT:
                while True:
                    address = rng.randrange(REGISTERS)
                    if address not in reading and address not in outstanding:
                        break
                outstanding[address] = cycle + WRITEBACK_DELAY
                writebacks[cycle + WRITEBACK_DELAY] = (address, rng.getrandbits(512))

        writeback = writebacks.pop(cycle, None)
        if writeback is not None:
            functional.write_back(cycle, *writeback)
        for address in [a for a, c in outstanding.items() if c < cycle]:
            del outstanding[address]

        if offered is None and issued < instructions:
            count = rng.choices((1, 2, 3), SOURCE_COUNT_WEIGHTS)[0]
            sources = []
            for _ in range(count):
                if rng.randrange(100) < UNIFORM_PERCENT:
                    sources.append((KIND_UNIFORM, rng.randrange(32) << 5 | rng.randrange(32)))
                else:
                    while True:
                        register = rng.randrange(REGISTERS)
                        if register not in outstanding:
                            break
                    sources.append((KIND_REGISTER, register))
            if rng.randrange(100) < FULL_MASK_PERCENT:
                mask = 0xFFFF
            else:
                mask = rng.randrange(0xFFFF)
            offered = make_descriptor(issued % TAGS, rng.randrange(64), mask, sources)
            hold(offered, 1)

        iss_valid = offered is not None
        log.record(cycle, outputs, iss_valid, offered, writeback)

        instruction = outputs["operands"]
        if instruction is not None:
            expected = functional.operands(instruction.descriptor, instruction.accept_edge)
            check(instruction.operands == expected,
                  "i%d operands differ from the functional model" % instruction.number)
            seen += 1
            if progress and seen % 1000 == 0:
                progress("  %d instructions dispatched by cycle %d" % (seen, cycle))

        accepted = block.clock(iss_valid, offered, writeback)
        if accepted is not None:
            in_flight[accepted.tag] = offered
            offered = None
            issued += 1
        cycle += 1
        check(cycle < 100 * instructions + 1000, "workload does not finish")

    return figures(log, configuration, collectors), block


# directed sequences

def run_case(case, verbose=False):
    # Sources are given as ["reg", p], ["uni", slot, offset] or ["none"].
    configuration = Configuration()
    for slot, base in case.get("remap", {}).items():
        configuration.packet(remap_packet(int(slot), True, base))
    configuration.packet(policy_packet(POLICIES[case.get("policy", "oldest")]))
    collectors = case.get("collectors", 3)
    rows = [initial_row(r) for r in range(REGISTERS)]
    block = Block(collectors, configuration, rows)
    functional = FunctionalModel(configuration, rows)
    log = PortLog()

    pending = []
    for index, entry in enumerate(case["instructions"]):
        sources = []
        for source in entry["sources"]:
            if source[0] == "reg":
                sources.append((KIND_REGISTER, source[1]))
            elif source[0] == "uni":
                sources.append((KIND_UNIFORM, source[1] << 5 | source[2]))
            else:
                sources.append((KIND_NONE, 0))
        descriptor = make_descriptor(index % TAGS, 0, 0xFFFF, sources)
        pending.append((entry["offer"], entry["name"], descriptor))
    writebacks = {w["cycle"]: (w["addr"], w.get("data", 0)) for w in case.get("writebacks", [])}

    instructions = {}
    cycle = 0
    total = len(pending)
    while len(log.operands) < total:
        outputs = block.outputs()
        writeback = writebacks.pop(cycle, None)
        if writeback is not None:
            functional.write_back(cycle, *writeback)
        offer = pending[0] if pending and pending[0][0] <= cycle else None
        iss_valid = offer is not None
        log.record(cycle, outputs, iss_valid, offer[2] if offer else 0, writeback)
        accepted = block.clock(iss_valid, offer[2] if offer else 0, writeback)
        if accepted is not None:
            instructions[offer[1]] = accepted
            pending.pop(0)
        cycle += 1
        check(cycle < 1000, "directed case does not finish")

    result = figures(log, configuration, collectors)
    at_ports = {r["accept"]: r for r in result["records"]}
    outcome = {}
    for name, instruction in instructions.items():
        expected = functional.operands(instruction.descriptor, instruction.accept_edge)
        check(instruction.operands == expected, "%s operands differ from the functional model" % name)
        outcome[name] = {
            "accept": instruction.accept_edge,
            "complete": instruction.completed,
            "credit": instruction.completed + CREDIT_DELAY,
            "operands": instruction.completed + OPERAND_DELAY,
            "latency": instruction.completed + OPERAND_DELAY - instruction.accept_edge,
            "wait": instruction.completed - instruction.accept_edge,
            "denials": instruction.denials,
            "conflict_free": at_ports[instruction.accept_edge]["conflict_free"],
        }
    if verbose:
        for line in block.trace:
            print("  " + line)
    return outcome, result


def round_robin_case(collectors=2):
    # Younger bank-0 reads take their turns at bank 0 ahead of A's, and none of them is a denial.
    instructions = [{"name": "A", "offer": 0, "sources": [["reg", 0], ["reg", 4], ["reg", 8]]}]
    for index in range(1, 13):
        instructions.append({"name": "B%d" % index, "offer": index,
                             "sources": [["reg", 8 + 4 * index]]})
    writebacks = [{"cycle": cycle, "addr": 400 + 4 * cycle}
                  for cycle in range(2, 22) if cycle % 3 != 1]
    expect = {"A": {"accept": 1, "denials": 0}}
    if collectors == 2:
        expect = {"A": {"accept": 1, "complete": 17, "denials": 0}}
    return {
        "name": "round robin: write-backs take bank 0 in two of three cycles",
        "collectors": collectors,
        "policy": "round-robin",
        "instructions": instructions,
        "writebacks": writebacks,
        "expect": expect,
    }


def round_robin_wait_case(collectors=3):
    # P leaves the bank-0 pointer just past collector 0, where A goes, so every read of A
    # waits for a grant to each other collector. The block is idle again before A is offered.
    start = 10
    instructions = [{"name": "P", "offer": 0, "sources": [["reg", 60]]},
                    {"name": "A", "offer": start, "sources": [["reg", 0], ["reg", 4], ["reg", 8]]}]
    for index in range(1, 13):
        instructions.append({"name": "B%d" % index, "offer": start + index,
                             "sources": [["reg", 8 + 4 * index]]})
    writebacks = [{"cycle": start + cycle, "addr": 400 + 4 * cycle}
                  for cycle in range(2, 30) if cycle % 3 != 1]
    case = {
        "name": "round-robin wait: A behind every other collector at bank 0",
        "collectors": collectors,
        "policy": "round-robin",
        "instructions": instructions,
        "writebacks": writebacks,
    }

    # The testbench bound of 28 cycles holds for three collectors only
    if collectors == 3:
        case["expect"] = {"A": {"accept": start + 1, "wait": 28, "denials": 0}}
    return case


def compare_case(case, outcome):
    failures = []
    for name, expected in case.get("expect", {}).items():
        for field, value in expected.items():
            actual = outcome[name][field]
            if actual != value:
                failures.append("%s %s is %s, expected %s" % (name, field, actual, value))
    return failures


R1_CASE = {
    "name": "R1: a write-back delays A, B must still take 7 cycles",
    "collectors": 3,
    "instructions": [
        {"name": "A", "offer": 0, "sources": [["reg", 0]]},
        {"name": "B", "offer": 1, "sources": [["reg", 1]]},
    ],
    "writebacks": [{"cycle": 2, "addr": 100}],
    "expect": {"A": {"accept": 1, "complete": 5, "latency": 9, "denials": 1},
               "B": {"accept": 2, "complete": 4, "latency": 7, "conflict_free": True}},
}


def starvation_case(collectors):
    instructions = [{"name": "A", "offer": 0, "sources": [["reg", 0], ["reg", 4], ["reg", 8]]}]
    for index in range(1, 13):
        instructions.append({"name": "B%d" % index, "offer": index,
                             "sources": [["reg", 1 + 4 * index]]})
    return {
        "name": "starvation: A reads bank 0 three times behind a stream of bank-1 instructions",
        "collectors": collectors,
        "instructions": instructions,
        "writebacks": [{"cycle": 5, "addr": 200}],
        "expect": {"A": {"accept": 1, "complete": 11, "denials": 5}},
    }


# self-test

def functional_check():
    configuration = Configuration()
    configuration.packet(uniform_packet(10, [0x11111111, 0x22222222, 0x33333333, 0x44444444]))
    configuration.packet([PACKET_UNIFORM << 60 | 12])
    configuration.packet(remap_packet(3, True, 18))
    configuration.packet(remap_packet(4, True, 1022))
    configuration.packet(remap_packet(6, True, 20) + policy_packet(ROUND_ROBIN))
    configuration.packet([7 << 60, PACKET_REMAP << 60 | 5 << 16 | 1 << 15 | 7])
    check(configuration.policy == OLDEST, "a beat after a remap header was taken as a policy packet")
    check(not configuration.remap[5][0], "a beat inside an ignored packet wrote the remap table")
    check(configuration.constants[24] == 0, "a one-beat uniform packet wrote a constant")

    rows = [initial_row(r) for r in range(REGISTERS)]
    functional = FunctionalModel(configuration, rows)
    functional.write_back(5, 9, 0xABC)
    descriptor = make_descriptor(1, 0, 0xFFFF, [(KIND_UNIFORM, 3 << 5 | 3),
                                                (KIND_UNIFORM, 4 << 5 | 24),
                                                (KIND_UNIFORM, 5 << 5 | 0)])
    expected = [broadcast(0x22222222), broadcast(0x33333333), 0]
    check(functional.operands(descriptor, 0) == expected, "uniform operands")
    descriptor = make_descriptor(2, 0, 0xFFFF, [(KIND_REGISTER, 9), (KIND_UNUSED, 9), (KIND_NONE, 9)])
    check(functional.operands(descriptor, 3)[0] == rows[9], "write-back seen before it was presented")
    check(functional.operands(descriptor, 4) == [0xABC, 0, 0], "write-back in the must-see window")


def directed_checks(say):
    failures = []
    for collectors in (2, 3, 4):
        case = dict(R1_CASE, collectors=collectors)
        outcome, _ = run_case(case)
        problems = compare_case(case, outcome)
        failures += ["R1, %d collectors: %s" % (collectors, p) for p in problems]
        say("R1, %d collectors: B latency %d, A completes in cycle %d, %s"
            % (collectors, outcome["B"]["latency"], outcome["A"]["complete"],
               "pass" if not problems else "FAIL"))

    for collectors in (2, 3, 4):
        case = starvation_case(collectors)
        outcome, result = run_case(case)
        problems = compare_case(case, outcome)
        a = outcome["A"]
        if a["denials"] > DENIAL_LIMIT + INTAKE_ENTRIES + collectors - 1:
            problems.append("A denied %d times" % a["denials"])
        for name, row in outcome.items():
            if row["conflict_free"] and row["latency"] != 7:
                problems.append("%s is conflict-free but takes %d" % (name, row["latency"]))
        others = [n for n in outcome if n != "A"]
        if not all(outcome[n]["conflict_free"] for n in others):
            problems.append("not every bank-1 instruction counts as conflict-free")
        failures += ["starvation, %d collectors: %s" % (collectors, p) for p in problems]
        say("starvation, %d collectors: A accepted at edge %d, completes in cycle %d after %d denials,"
            " %d conflict-free instructions all take 7: %s"
            % (collectors, a["accept"], a["complete"], a["denials"],
               sum(r["conflict_free"] for r in outcome.values()),
               "pass" if not problems else "FAIL"))
    return failures


def selftest(say):
    failures = []
    try:
        functional_check()
        say("functional check: pass")
    except ModelError as error:
        failures.append("functional check: %s" % error)
        say("functional check: FAIL")
    failures += directed_checks(say)
    for collectors in (2, 3, 4):
        case = round_robin_case(collectors)
        outcome, _ = run_case(case)
        problems = compare_case(case, outcome)
        failures += ["round robin, %d collectors: %s" % (collectors, p) for p in problems]
        say("round robin, %d collectors: A completes in cycle %d after %d denials, %s"
            % (collectors, outcome["A"]["complete"], outcome["A"]["denials"],
               "pass" if not problems else "FAIL"))

    case = round_robin_wait_case(3)
    outcome, _ = run_case(case)
    problems = compare_case(case, outcome)
    a = outcome["A"]
    ahead = sum(row["complete"] < a["complete"] for name, row in outcome.items() if name.startswith("B"))
    if not ahead:
        problems.append("no younger instruction completes before A")
    failures += ["round-robin wait, 3 collectors: %s" % p for p in problems]
    say("round-robin wait, 3 collectors: A completes %d cycles after acceptance,"
        " behind %d younger instructions, after %d denials, %s"
        % (a["wait"], ahead, a["denials"], "pass" if not problems else "FAIL"))

    for collectors, policy in ((2, ROUND_ROBIN), (4, OLDEST)):
        try:
            result, _ = shader_trace(collectors, 7, policy, instructions=300)
            say("short trace, %d collectors, %s: %d instructions match the functional model, ipc %d"
                % (collectors, "round robin" if policy else "oldest", len(result["records"]),
                   result["ipc_permille"]))
        except ModelError as error:
            failures.append("short trace: %s" % error)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Irwell-OPC reference model")
    parser.add_argument("--collectors", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--policy", choices=sorted(POLICIES), default="oldest")
    parser.add_argument("--instructions", type=int, default=WORKLOAD_INSTRUCTIONS)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--case", metavar="FILE")
    parser.add_argument("--directed", choices=("r1", "starvation", "round-robin",
                                               "round-robin-wait"))
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()

    def say(text):
        print(text, flush=True)

    if args.selftest:
        failures = selftest(say)
        for failure in failures:
            say("FAIL " + failure)
        say("selftest: %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    if args.case or args.directed:
        if args.case:
            with open(args.case) as handle:
                case = json.load(handle)
        elif args.directed == "r1":
            case = dict(R1_CASE, collectors=args.collectors)
        elif args.directed == "round-robin":
            case = round_robin_case(args.collectors)
        elif args.directed == "round-robin-wait":
            case = round_robin_wait_case(args.collectors)
        else:
            case = starvation_case(args.collectors)
        say("case: %s" % case.get("name", args.case))
        try:
            outcome, _ = run_case(case, verbose=args.trace)
        except ModelError as error:
            say("FAIL %s" % error)
            return 1
        for name, row in outcome.items():
            say("  %-4s accept %3d  complete %3d  credit %3d  operands %3d  latency %2d  wait %2d"
                "  denials %d  %s" % (name, row["accept"], row["complete"], row["credit"],
                                      row["operands"], row["latency"], row["wait"], row["denials"],
                                      "conflict-free" if row["conflict_free"] else ""))
        failures = compare_case(case, outcome)
        for failure in failures:
            say("FAIL " + failure)
        say("case: %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    say("shader trace: %d instructions, %d collectors, policy %s, seed %d"
        % (args.instructions, args.collectors, args.policy, args.seed))
    started = time.time()
    try:
        result, _ = shader_trace(args.collectors, args.seed, POLICIES[args.policy],
                                 args.instructions, progress=say)
    except ModelError as error:
        say("FAIL %s" % error)
        return 1
    say("  %d cycles, %d conflict-free instructions, %.1f s"
        % (result["cycles"], result["conflict_free"], time.time() - started))
    for edge, latency in result["slow"][:10]:
        say("  conflict-free instruction accepted at edge %d takes %d cycles" % (edge, latency))
    say("FIGURE ipc_permille %d" % result["ipc_permille"])
    say("FIGURE latency_cycles %s" % result["latency_cycles"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
