#!/usr/bin/env python3
# Reset domain check

import argparse
import json
import re
import sys
import time
from collections import defaultdict

# Clock pin, asynchronous pins and data pins of each storage cell
STORAGE = [
    (r"\$_DFF_[NP]_", "C", (), ("D",)),
    (r"\$_DFF_[NP][NP][01]_", "C", ("R",), ("D",)),
    (r"\$_DFFE_[NP][NP]_", "C", (), ("D", "E")),
    (r"\$_DFFE_[NP][NP][01][NP]_", "C", ("R",), ("D", "E")),
    (r"\$_SDFF_[NP][NP][01]_", "C", (), ("D", "R")),
    (r"\$_SDFFC?E_[NP][NP][01][NP]_", "C", (), ("D", "R", "E")),
    (r"\$_DFFSR_[NP]{3}_", "C", ("S", "R"), ("D",)),
    (r"\$_DFFSRE_[NP]{4}_", "C", ("S", "R"), ("D", "E")),
    (r"\$_ALDFF_[NP]{2}_", "C", ("L", "AD"), ("D",)),
    (r"\$_ALDFFE_[NP]{3}_", "C", ("L", "AD"), ("D", "E")),
    (r"\$_DLATCH_[NP]_", "E", (), ("D",)),
    (r"\$_DLATCH_[NP]{2}[01]_", "E", ("R",), ("D",)),
    (r"\$_DLATCHSR_[NP]{3}_", "E", ("S", "R"), ("D",)),
    (r"\$_SR_[NP]{2}_", None, ("S", "R"), ()),
    (r"\$_FF_", None, (), ("D",)),
]
STORAGE = [(re.compile(pattern + "$"), clock, asynchronous, data)
           for pattern, clock, asynchronous, data in STORAGE]

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
         "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_"}

# The kit's clock gates latch GATE (and SCE) while CLK is low and pass CLK to GCLK
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

SYNCHRONIZER = "sync_2ff"


def say(text):
    print("reset_domains: " + text, flush=True)


def bit_ranges(indices):
    runs = []
    for index in sorted(set(indices), reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(str(high) if high == low else "%d:%d" % (high, low) for high, low in runs)


def fold_names(names):
    # Merge names that differ in one bracketed index, such as generate blocks
    families = defaultdict(list)
    for name in names:
        indices = tuple(int(number) for number in re.findall(r"\[(\d+)\]", name))
        families[re.sub(r"\[\d+\]", "[#]", name)].append(indices)
    folded = []
    for pattern, members in sorted(families.items()):
        varying = [position for position in range(len(members[0]))
                   if len({member[position] for member in members}) > 1]
        if len(members) == 1 or len(varying) != 1:
            for member in sorted(members):
                text = pattern
                for number in member:
                    text = text.replace("[#]", "[%d]" % number, 1)
                folded.append(text)
            continue
        text = pattern
        for position, number in enumerate(members[0]):
            if position == varying[0]:
                number = bit_ranges(member[position] for member in members)
            text = text.replace("[#]", "[%s]" % number, 1)
        folded.append(text)
    return folded


class Design:
    def __init__(self, module, resets, cuts):
        self.module = module
        self.resets = resets
        self.cuts = cuts
        self.errors = []
        self.driver = {}
        self.storage = []
        self.clock_gates = []
        self.cut_cells = []
        self.scope_module = {}
        self.undriven = set()
        self.read_cells()
        self.read_names()

    # Record the driver of every bit
    def read_cells(self):
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.drive(bit, ("port", name), name)

        for cell_name, cell in self.module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind == "$scopeinfo":
                attributes = cell.get("attributes", {})
                self.scope_module[attributes.get("hdlname", cell_name)] = attributes.get("module", "")
            elif kind in GATES:
                inputs = [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]
                for bit in pins["Y"]:
                    self.drive(bit, ("gate", inputs), cell_name)
            elif CLOCK_GATE.match(kind):
                number = len(self.clock_gates)
                self.clock_gates.append((pins["CLK"], pins.get("GATE", []) + pins.get("SCE", [])))
                for bit in pins["GCLK"]:
                    self.drive(bit, ("clock_gate", number), cell_name)
            elif kind in self.cuts:
                self.cut_cells.append(cell_name)
                directions = cell.get("port_directions", {})
                if not directions:
                    self.errors.append("cut cell %s (%s) has no port directions" % (cell_name, kind))
                for pin, direction in directions.items():
                    if direction != "input":
                        for bit in pins.get(pin, []):
                            self.drive(bit, ("cut", cell_name), cell_name)
            else:
                for pattern, clock, asynchronous, data in STORAGE:
                    if pattern.match(kind):
                        self.add_storage(cell_name, cell, clock, asynchronous, data)
                        break
                else:
                    self.errors.append("unknown cell type %s (%s)" % (kind, cell_name))

    def drive(self, bit, source, owner):
        if bit in self.driver:
            self.errors.append("bit %d has two drivers (%s)" % (bit, owner))
        self.driver[bit] = source

    def add_storage(self, cell_name, cell, clock, asynchronous, data):
        pins = cell["connections"]
        asynchronous_bits = [bit for pin in asynchronous for bit in pins[pin] if not isinstance(bit, str)]
        # Drop AD when L is constant, since that flop never loads asynchronously
        if "L" in asynchronous and all(isinstance(bit, str) for bit in pins["L"]):
            asynchronous_bits = []
        number = len(self.storage)
        self.storage.append({
            "cell": cell_name,
            "hdlname": cell.get("attributes", {}).get("hdlname", ""),
            "clock": pins[clock] if clock else [],
            "asynchronous": asynchronous_bits,
            "data": [bit for pin in data for bit in pins[pin]],
            "q": pins["Q"][0],
        })
        self.drive(pins["Q"][0], ("storage", number), cell_name)

    # Index the public names of every bit
    def read_names(self):
        self.names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            port = "port_wire" in net.get("attributes", {})
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.names[bit].append((name, index if width > 1 else None, port))

    # Prefer the register the cell was named after, then a wire that is no port
    def bit_name(self, bit, preferred=()):
        candidates = self.names.get(bit, [])
        for wanted in preferred:
            for name, index, port in candidates:
                if name == wanted:
                    return name, index
        if candidates:
            name, index, port = min(candidates, key=lambda c: (c[2], -c[0].count("."), len(c[0]), c[0]))
            return name, index
        return "bit %s" % bit, None

    def label(self, bit):
        name, index = self.bit_name(bit)
        return name if index is None else "%s[%d]" % (name, index)

    def register_name(self, number):
        flop = self.storage[number]
        if not flop["hdlname"]:
            return self.bit_name(flop["q"])
        # A cell named after part of a wire carries the part select, as in value[31:24]
        named = ".".join(flop["hdlname"].split(" ")).split("$")[0]
        return self.bit_name(flop["q"], (named, re.sub(r"\[\d+:\d+\]$", "", named)))

    def scope_of(self, number):
        parts = self.storage[number]["hdlname"].split(" ")[:-1]
        return " ".join(parts) if parts else None

    def reset_mask(self, port):
        return 1 << self.resets.index(port) if port in self.resets else 0

    def mask_text(self, mask):
        return "{" + ", ".join(port for port in self.resets if mask & self.reset_mask(port)) + "}"

    # OR the leaf values over a cone, with a memo and loop detection
    def fold(self, start, memo, expand, what):
        if isinstance(start, str):
            return 0
        on_path = set()
        stack = [(start, False)]
        while stack:
            bit, leaving = stack.pop()
            if leaving:
                value, children = expand(bit)
                for child in children:
                    if not isinstance(child, str):
                        value |= memo[child]
                memo[bit] = value
                on_path.discard(bit)
                continue
            if bit in memo or bit in on_path:
                continue
            on_path.add(bit)
            stack.append((bit, True))
            for child in expand(bit)[1]:
                if isinstance(child, str) or child in memo:
                    continue
                if child in on_path:
                    self.errors.append("loop through %s in a %s cone" % (self.label(child), what))
                    memo[child] = 0
                    continue
                stack.append((child, False))
        return memo[start]

    # Step towards the reset ports through logic and the clear-to-output arcs of flops
    def expand_assertion(self, bit):
        return self.expand(bit, True)

    # Step through logic only and take A(s) at every flop
    def expand_data(self, bit):
        return self.expand(bit, False)

    def expand(self, bit, through_flops):
        source = self.driver.get(bit)
        if source is None:
            if through_flops:
                self.errors.append("undriven bit %s on a reset path" % self.label(bit))
            else:
                self.undriven.add(bit)
            return 0, []
        kind = source[0]
        if kind == "port":
            return self.reset_mask(source[1]), []
        if kind == "gate":
            return 0, source[1]
        if kind == "clock_gate":
            clock, enables = self.clock_gates[source[1]]
            return 0, clock + enables
        if kind == "storage":
            if through_flops:
                return 0, self.storage[source[1]]["asynchronous"]
            return self.assertion[source[1]], []
        return 0, []

    # Find the clock port of a clock pin and the enables of the gates on the way
    def trace_clock(self, bits):
        roots = set()
        enables = []
        seen = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                roots.add(source[1])
            elif source[0] == "gate":
                pending.extend(source[1])
            elif source[0] == "clock_gate":
                clock, gate_enables = self.clock_gates[source[1]]
                pending.extend(clock)
                enables.extend(gate_enables)
            elif source[0] == "storage":
                roots.add(self.label(bit))
        return roots, enables

    # List the flops and ports of a cone, only those outside a mask if one is given
    def sources(self, bits, allowed=None):
        found = []
        seen = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if allowed is not None and not self.data_mask.get(bit, 0) & ~allowed:
                continue
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                found.append(("port " + source[1], None, self.reset_mask(source[1])))
            elif source[0] == "storage":
                name, index = self.register_name(source[1])
                found.append((name, index, self.assertion[source[1]]))
            else:
                pending.extend(self.expand_data(bit)[1])
        return found

    def check(self):
        # Trace every asynchronous pin to the reset ports
        memo = {}
        self.assertion = []
        for number, flop in enumerate(self.storage):
            mask = 0
            for bit in flop["asynchronous"]:
                mask |= self.fold(bit, memo, self.expand_assertion, "reset")
            self.assertion.append(mask)
            if flop["asynchronous"] and not mask:
                name, index = self.register_name(number)
                self.errors.append("reset of %s%s reaches no reset port"
                                   % (name, "" if index is None else "[%d]" % index))
        judged = [number for number, flop in enumerate(self.storage) if flop["asynchronous"]]
        say("%d flops and latches, %d with an asynchronous clear or preset, %d clock gates, %d cut cells"
            % (len(self.storage), len(judged), len(self.clock_gates), len(self.cut_cells)))

        # Judge the cone of every flop with an asynchronous clear or preset
        self.data_mask = {}
        reported = []
        first_stages = 0
        first_stages_crossing = 0
        for number in judged:
            flop = self.storage[number]
            roots, enables = self.trace_clock(flop["clock"])
            if flop["clock"] and not roots:
                self.errors.append("clock of %s not traced to a port" % self.label(flop["q"]))
            cone = flop["data"] + enables
            mask = 0
            for bit in cone:
                mask |= self.fold(bit, self.data_mask, self.expand_data, "data")
            crossing = bool(mask & ~self.assertion[number])

            # Leave out the first stage of a synchronizer, the flop that takes d from outside it
            scope = self.scope_of(number)
            if scope and self.scope_module.get(scope, "").split("$")[0] == SYNCHRONIZER:
                prefix = ".".join(scope.split(" ")) + "."
                if not any(name.startswith(prefix) for name, index, source_mask in self.sources(cone)):
                    first_stages += 1
                    first_stages_crossing += crossing
                    continue
            if crossing:
                clock = ", ".join(sorted(roots)) + (" (gated)" if enables else "")
                reported.append((number, clock, self.sources(cone, self.assertion[number])))

        # Group reported bits by register, clock, A(r) and source registers
        groups = defaultdict(lambda: (set(), defaultdict(set)))
        for number, clock, sources in reported:
            name, index = self.register_name(number)
            key = (name, clock, self.assertion[number],
                   frozenset((source_name, source_mask) for source_name, source_index, source_mask in sources))
            indices, source_indices = groups[key]
            if index is not None:
                indices.add(index)
            for source_name, source_index, source_mask in sources:
                if source_index is not None:
                    source_indices[source_name].add(source_index)
        for key in sorted(groups, key=lambda key: (key[0], min(groups[key][0], default=0))):
            name, clock, mask, sources = key
            indices, source_indices = groups[key]
            by_mask = defaultdict(list)
            for source_name, source_mask in sources:
                bits = source_indices.get(source_name)
                by_mask[source_mask].append(source_name + ("[%s]" % bit_ranges(bits) if bits else ""))
            text = "; ".join("%s %s" % (self.mask_text(source_mask), ", ".join(fold_names(by_mask[source_mask])))
                             for source_mask in sorted(by_mask))
            register = name + ("[%s]" % bit_ranges(indices) if indices else "")
            print("REPORTED %s  clock %s  A(r) %s  from %s" % (register, clock, self.mask_text(mask), text),
                  flush=True)

        # Summarize
        if self.undriven:
            say("%d undriven bits in data cones, taken as constants: %s"
                % (len(self.undriven), ", ".join(fold_names(sorted({self.label(bit) for bit in self.undriven}))[:8])))
        say("not judged as receivers: %d flops without an asynchronous clear or preset"
            % (len(self.storage) - len(judged)))
        say("not judged as receivers: %d first stages of %s, %d of them taking another reset's signals"
            % (first_stages, SYNCHRONIZER, first_stages_crossing))
        say("cones cut at the outputs of %d cells (%s)" % (len(self.cut_cells), ", ".join(sorted(self.cuts)) or "none"))
        self.errors = list(dict.fromkeys(self.errors))
        for error in self.errors[:40]:
            say("ERROR " + error)
        registers = len({key[0] for key in groups})
        say("%d registers (%d bits) reported, %d analysis errors" % (registers, len(reported), len(self.errors)))
        return not reported and not self.errors


def main():
    parser = argparse.ArgumentParser(description="Reset domain check on a flat gate-level Yosys JSON netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--cut", nargs="*", default=[])
    arguments = parser.parse_args()

    # Read the netlist
    start = time.time()
    try:
        with open(arguments.netlist) as file:
            module = json.load(file)["modules"][arguments.top]
    except (OSError, ValueError, KeyError) as problem:
        say("cannot read %s: %r" % (arguments.netlist, problem))
        print("CHECK FAIL")
        return 1
    missing = [port for port in arguments.resets if port not in module["ports"]]
    if missing:
        say("no reset port %s on %s" % (", ".join(missing), arguments.top))
        print("CHECK FAIL")
        return 1
    say("top %s, %d cells, resets %s" % (arguments.top, len(module["cells"]), ", ".join(arguments.resets)))

    # Judge every register
    design = Design(module, arguments.resets, set(arguments.cut))
    passed = design.check()
    say("analysed in %.1f s" % (time.time() - start))
    print("CHECK PASS" if passed else "CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
