#!/usr/bin/env python3
"""Functional ECO patch of the final netlist"""

import argparse
import os
import random
import subprocess
import re
import sys
from collections import defaultdict

MACRO_OUTPUT = re.compile(r"^[AB]_DOUT$")
TIE_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
BUFFERS = {"sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"}
SYMMETRIC = {"sg13g2_and2", "sg13g2_and3", "sg13g2_and4", "sg13g2_or2", "sg13g2_or3", "sg13g2_or4",
             "sg13g2_nand2", "sg13g2_nand3", "sg13g2_nand4", "sg13g2_nor2", "sg13g2_nor3", "sg13g2_nor4",
             "sg13g2_xor2", "sg13g2_xnor2"}
AND_OR = {"sg13g2_a21o", "sg13g2_a21oi", "sg13g2_a22oi", "sg13g2_a221oi", "sg13g2_o21ai"}

# Random words of the signatures: blocks of different densities of ones, so that long
# carries and wide enables also toggle
WORD_BLOCKS = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]
BLOCK_BITS = 512
WIDTH = BLOCK_BITS * len(WORD_BLOCKS)
MASK = (1 << WIDTH) - 1

# Patterns of each counterexample of the proof: its leaves as it gives them, the rest at random
WITNESS_BITS = 64


def log(text):
    print(f"eco_cones: {text}", flush=True)


def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    latches = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*latch\s*\(", line):
                    latches.add(cell)
                if cell and "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
    return directions, functions, sequential, latches


def compile_function(expression):
    """A Liberty function as a Python function of a dict of words."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    if text.strip() in ("0", "1"):
        text = "0" if text.strip() == "0" else "-1"
    return eval(f"lambda v: ({text}) & MASK")


def split_connection(text):
    """Nets of one pin connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [item.strip().rstrip(",").strip() for item in re.findall(r"\\\S+\s|[^\s,]+", text + " ")
            if item.strip() not in ("", ",")]


def read_netlist(path):
    """Text, ports, instances and their connections of a flat gate netlist."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = body[body.index(";") + 1:body.rindex("endmodule")]
    inputs = set()
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            bits = []
            for name in (name.strip() for name in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
                else:
                    bits.append(name)
            if match.group(1) == "input":
                inputs.update(bits)
            elif match.group(1) == "output":
                outputs.update(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: can't read a statement of {path}: {statement[:80]}")
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            nets = split_connection(net)
            for position, bit in enumerate(nets):
                pins[pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"] = bit
        instances[name] = (cell, pins)
    return text, inputs, outputs, instances


def base_pin(pin):
    return pin.split("[")[0]


class Netlist:
    """A flat netlist whose nets get structural keys and simulated signatures."""

    def __init__(self, path, library, table):
        self.text, self.inputs, self.outputs, self.instances = read_netlist(path)
        self.directions, self.functions, self.sequential, self.latches = library
        self.table = table
        self.negations = {}
        self.compiled = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
        self.order = self.topological_order()
        self.keys = {}
        for net in self.order:
            self.keys[net] = self.make_key(net)

    def is_output(self, cell, pin):
        if cell in self.directions:
            return self.directions[cell].get(base_pin(pin)) == "output"
        return bool(MACRO_OUTPUT.match(base_pin(pin)))

    def is_leaf(self, net):
        """Ports, state cells, macros and ties start the logic."""
        if net not in self.driver:
            return True
        cell = self.instances[self.driver[net][0]][0]
        return self.is_box(cell) or cell in TIE_CELLS

    def is_box(self, cell):
        """State cells and macros, whose outputs the logic starts from."""
        return cell in self.sequential or not self.functions.get(cell)

    def gate_inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(cell, pin)}

    def topological_order(self):
        order = []
        done = set()
        for start in sorted(self.driver.keys() | self.inputs):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.is_leaf(net):
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                for input_net in self.gate_inputs(self.driver[net][0]).values():
                    if input_net not in done:
                        stack.append((input_net, False))
        return order

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.table)
        return self.table[item]

    def make_key(self, net):
        """Equal keys mean equal logic, for any drive strength, input order or buffering."""
        if net not in self.driver:
            return self.intern(("port", net) if net in self.inputs else ("undriven",))
        name, output = self.driver[net]
        cell, pins = self.instances[name]
        if cell in TIE_CELLS:
            return self.intern(("constant", TIE_CELLS[cell]))
        if self.is_leaf(net):
            return self.intern(("state", name, output))
        family = re.sub(r"_\d+$", "", cell)
        inputs = self.gate_inputs(name)
        if family in BUFFERS:
            return self.keys[inputs["A"]]
        if family == "sg13g2_inv":
            inner = self.keys[inputs["A"]]
            if inner in self.negations:
                return self.negations[inner]
            key = self.intern(("not", inner))
            self.negations[key] = inner
            return key
        groups = defaultdict(list)
        for pin, input_net in inputs.items():
            if re.fullmatch(r"[A-D]", pin) and family in SYMMETRIC:
                groups["_"].append(self.keys[input_net])
            elif re.fullmatch(r"[A-D]\d", pin) and family in AND_OR:
                groups[pin[0]].append(self.keys[input_net])
            else:
                groups[pin].append(self.keys[input_net])
        terms = defaultdict(list)
        for group, keys in groups.items():
            if re.fullmatch(r"[A-D]", group) and family in AND_OR:
                terms[len(keys)].append(tuple(sorted(keys)))
            else:
                terms[group].append(tuple(sorted(keys)))
        inputs_key = tuple(sorted((str(group), tuple(sorted(items))) for group, items in terms.items()))
        return self.intern(("gate", family, output, inputs_key))

    def simulate(self, leaf_words):
        """Signature of every net, from the same random words at equally named leaves."""
        words = {}
        for net in self.order:
            if self.is_leaf(net):
                if net in self.driver and self.instances[self.driver[net][0]][0] in TIE_CELLS:
                    words[net] = MASK if TIE_CELLS[self.instances[self.driver[net][0]][0]] else 0
                else:
                    words[net] = leaf_words(self.leaf_name(net))
                continue
            name, output = self.driver[net]
            cell = self.instances[name][0]
            values = {pin: words[input_net] for pin, input_net in self.gate_inputs(name).items()}
            words[net] = self.function(cell, output)(values)
        return words

    def leaf_name(self, net):
        if net not in self.driver:
            return ("port", net)
        return ("state",) + self.driver[net]

    def readers(self):
        """Input pins on each net."""
        found = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not self.is_output(cell, pin):
                    found[net].append((name, pin))
        return found

    def cone(self, net):
        """Gates and leaves of the logic in front of a net."""
        gates = set()
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_leaf(current):
                leaves.add(current)
                continue
            name = self.driver[current][0]
            gates.add(name)
            stack.extend(self.gate_inputs(name).values())
        return gates, leaves

    def evaluate(self, net, words, override):
        """Signature of a net with some nets forced to other words."""
        values = dict(override)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if self.is_leaf(current):
                values[current] = words[current]
                stack.pop()
                continue
            name, output = self.driver[current]
            inputs = self.gate_inputs(name)
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.instances[name][0]
            values[current] = self.function(cell, output)({pin: values[n] for pin, n in inputs.items()})
            stack.pop()
        return values[net]

    def function(self, cell, output):
        if (cell, output) not in self.compiled:
            self.compiled[(cell, output)] = compile_function(self.functions[cell][output])
        return self.compiled[(cell, output)]

    def is_buffer(self, name):
        return re.sub(r"_\d+$", "", self.instances[name][0]) in BUFFERS


def verilog_name(name):
    """A name as Verilog writes it, escaped where it needs to be."""
    if name.startswith("\\"):
        return f"{name} "
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def plain_name(name):
    return name.lstrip("\\").strip()


def without_ports(text, ports):
    """A netlist whose named output ports are inner wires, for the proof."""
    header_end = text.index(");", text.index("module "))
    header = text[:header_end]
    for port in ports:
        header = re.sub(rf",\s*{port}\b", "", header)
        text = re.sub(rf"output(\s*\[\d+:\d+\])?\s*{port}\s*;", rf"wire\1 {port};", text, count=1)
    return header + text[header_end:]


def connect(text, instance, pin, net):
    """Move one pin of an instance onto another net, in the netlist's text."""
    start = re.search(rf"\n\s*\S+\s+{re.escape(verilog_name(instance))}\s*\(", text)
    if not start:
        raise SystemExit(f"eco_cones: instance {instance} is not in the netlist's text")
    end = text.index(");", start.end())
    block, count = re.subn(rf"\.{pin}\((?:\\\S+\s|[^()])*\)", f".{pin}({verilog_name(net)})",
                           text[start.end():end])
    if count != 1:
        raise SystemExit(f"eco_cones: pin {pin} of {instance} is not in the netlist's text")
    return text[:start.end()] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--points", required=True, help="compare points whose logic differs, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-ports", nargs="*", default=[], help="output ports left out of the proof")
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--proof-dir", required=True, help="folder of the proof; its inputs go to in/")
    parser.add_argument("--prove", help="command that proves the folder's two netlists equal (exit 0), or "
                        "lists the points that differ in differ.txt (exit 1)")
    args = parser.parse_args()

    # Read the libraries and both netlists
    library = read_liberty(args.liberty)
    table = {}
    layout = Netlist(args.layout, library, table)
    changed = Netlist(args.changed, library, table)
    log(f"layout netlist {len(layout.instances)} cells, changed netlist {len(changed.instances)}")

    # Read the registers whose next state differs
    registers = []
    for line in open(args.points):
        point = line.strip()
        if not point:
            continue
        name, pin = point.rsplit(":", 1)
        instance = next((candidate for candidate in changed.instances if plain_name(candidate) == name), None)
        if pin != "data" or instance is None or instance not in layout.instances:
            raise SystemExit(f"eco_cones: point {point} is not the data input of a register of both netlists")
        registers.append(instance)
    groups = sorted({re.sub(r"\[\d+\]\$.*", "", plain_name(name)) for name in registers})
    log(f"{len(registers)} registers with a new next state: {' '.join(groups)}")

    # Buffered copies of a leaf, and the registers and ports that a gate feeds
    readers = layout.readers()

    def copies(leaf):
        found = {leaf}
        stack = [leaf]
        while stack:
            for name, _ in readers.get(stack.pop(), []):
                if layout.is_buffer(name):
                    output = next(net for pin, net in layout.instances[name][1].items()
                                  if layout.is_output(layout.instances[name][0], pin))
                    if output not in found:
                        found.add(output)
                        stack.append(output)
        return found

    def fed_registers(name):
        found = set()
        seen = set()
        stack = [net for pin, net in layout.instances[name][1].items()
                 if layout.is_output(layout.instances[name][0], pin)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in layout.outputs:
                found.add(("port", net))
            for reader, pin in readers.get(net, []):
                cell = layout.instances[reader][0]
                if layout.is_box(cell):
                    found.add((reader, pin))
                else:
                    stack.extend(net for output_pin, net in layout.instances[reader][1].items()
                                 if layout.is_output(cell, output_pin))
        return found

    # Build the patch, prove it and build it again until the proof holds. Where the proof
    # finds a register wrong, its counterexample joins the random patterns, so that the
    # guess by signature that failed is not made again; a register that fails once more
    # takes a copy of its cone that meets the layout by structure alone.
    witnesses = []
    witnessed = set()
    strict = set()
    for attempt in range(1, 6):
        if attempt > 1:
            log(f"attempt {attempt}: {len(witnesses)} counterexamples among the patterns, "
                f"{len(strict)} registers joined by structure alone")
        layout_words, changed_words = simulate(layout, changed, args.seed, witnesses)

        # Index the nets of the layout by structure and by signature
        by_key = {}
        by_word = {}
        for net in layout.order:
            if net in layout.driver:
                name, pin = layout.driver[net]
                if layout.instances[name][0] in TIE_CELLS:
                    continue
                place = ("pin", name, pin)
            elif net in layout.inputs:
                place = ("port", net)
            else:
                continue
            by_key.setdefault(layout.keys[net], place)
            if layout_words[net] not in (0, MASK):
                by_word.setdefault(layout_words[net], place)

        # Cost of a new net: the gates that the patch needs for it
        def new_gates(net, known):
            count = 0
            seen = set(known)
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if changed.is_leaf(current) or changed.keys[current] in by_key:
                    continue
                if changed_words[current] in by_word:
                    continue
                count += 1
                stack.extend(changed.gate_inputs(changed.driver[current][0]).values())
            return count

        # Look for leaves of each old cone that a new net can stand in for, among the nets of all
        # new cones. Where a leaf keeps its value the cone keeps its old one, so the leaf must
        # change wherever the new next state differs from the old.
        candidates = {}
        for register in registers:
            gates, _ = changed.cone(changed.instances[register][1]["D"])
            for name in sorted(gates):
                for pin, net in changed.instances[name][1].items():
                    if changed.is_output(changed.instances[name][0], pin):
                        candidates.setdefault(changed_words[net], net)
        options = {}
        nets_of = {}
        for register in registers:
            old_data = layout.instances[register][1]["D"]
            target = changed_words[changed.instances[register][1]["D"]]
            differs = layout_words[old_data] ^ target
            _, leaves = layout.cone(old_data)
            options[register] = set()
            for leaf in sorted(leaves):
                if leaf not in layout.driver and leaf not in layout.inputs:
                    continue
                for value, net in candidates.items():
                    if differs & ~(value ^ layout_words[leaf]) & MASK:
                        continue
                    if layout.evaluate(old_data, layout_words, {leaf: value}) == target:
                        options[register].add((leaf, value))
                        nets_of.setdefault((leaf, value), net)

        # Take first the substitutions that serve the most registers, then the cheapest
        substitutions = {}
        chosen = {}
        while True:
            counts = defaultdict(int)
            for register, found in options.items():
                if register not in substitutions:
                    for option in sorted(found):
                        counts[option] += 1
            if not counts:
                break
            best = max(counts, key=lambda option: (counts[option], -new_gates(nets_of[option], chosen.values())))
            chosen[best] = nets_of[best]
            for register, found in options.items():
                if register not in substitutions and best in found:
                    substitutions[register] = best
        log(f"{len(substitutions)} registers take a new net in place of one leaf of their old cone, "
            f"{len(chosen)} new nets in all")

        # Move the pins that read each replaced leaf, where those gates feed no register but
        # the ones that want the same net
        while True:
            rewires = {}
            owners = defaultdict(set)
            refused = set()
            for register, (leaf, value) in substitutions.items():
                gates, _ = layout.cone(layout.instances[register][1]["D"])
                leaf_copies = copies(leaf)
                for name in sorted(gates):
                    if layout.is_buffer(name):
                        continue
                    for pin, net in layout.gate_inputs(name).items():
                        if net not in leaf_copies:
                            continue
                        for fed, fed_pin in fed_registers(name):
                            same = substitutions.get(fed) == (leaf, value) and fed_pin == "D"
                            if not same and (fed not in registers or fed in substitutions or fed_pin != "D"):
                                refused.add(register)
                        rewires[(name, pin)] = chosen[(leaf, value)]
                        owners[(name, pin)].add(register)
            if not refused:
                break
            names = " ".join(sorted(plain_name(register) for register in refused))
            log(f"refused, since a moved pin also feeds other registers: {names}")
            for register in refused:
                del substitutions[register]
        log(f"{len(rewires)} gate pins move to new nets; {len(registers) - len(substitutions)} registers "
            "take a copy of their new cone")

        # A register whose moved pins serve others takes those others with it
        grown = True
        while grown:
            grown = False
            for pin, names in owners.items():
                if names & strict and not names <= strict:
                    strict |= names
                    grown = True
        kept = {pin: net for pin, net in rewires.items() if not owners[pin] & strict}
        patch = build_patch(args, layout, changed, by_key, by_word, changed_words, substitutions, kept,
                            registers, strict)
        if not args.prove:
            return 0
        log("proving the patched layout netlist")
        status = subprocess.run(f"{args.prove} {args.proof_dir}", shell=True).returncode
        if status == 0:
            log(f"the patched layout netlist equals the changed netlist; {patch}")
            return 0
        differ = f"{args.proof_dir}/differ.txt"
        if status != 1 or not os.path.exists(differ):
            raise SystemExit(f"eco_cones: the proof ended with code {status}")
        wrong = set()
        for line in open(differ):
            name = line.strip().rsplit(":", 1)[0]
            wrong.update(register for register in registers if plain_name(register) == name)
        if not wrong or wrong <= strict:
            raise SystemExit("eco_cones: the proof fails where the patch holds no guess")
        log(f"the proof fails at {len(wrong)} registers: {' '.join(sorted(plain_name(r) for r in wrong))}")
        found = read_witnesses(f"{args.proof_dir}/witness.txt")
        if found and not wrong & witnessed:
            witnesses += found
            witnessed |= wrong
        else:
            strict |= wrong
    raise SystemExit("eco_cones: no patch was proved")


def simulate(layout, changed, seed, witnesses):
    """Signatures of both netlists from the same words at equally named leaves."""
    global WIDTH, MASK
    random_bits = BLOCK_BITS * len(WORD_BLOCKS)
    WIDTH = random_bits + WITNESS_BITS * len(witnesses)
    MASK = (1 << WIDTH) - 1
    generator = random.Random(seed)
    leaf_words = {}

    def word(leaf):
        if leaf not in leaf_words:
            value = 0
            for block, density in enumerate(WORD_BLOCKS):
                bits = sum(1 << bit for bit in range(BLOCK_BITS) if generator.random() < density)
                value |= bits << (block * BLOCK_BITS)
            name = f"{plain_name(leaf[1])}:{leaf[2].lower()}" if leaf[0] == "state" else plain_name(leaf[1])
            for index, witness in enumerate(witnesses):
                if name in witness:
                    bits = (1 << WITNESS_BITS) - 1 if witness[name] else 0
                else:
                    bits = generator.getrandbits(WITNESS_BITS)
                value |= bits << (random_bits + index * WITNESS_BITS)
            leaf_words[leaf] = value
        return leaf_words[leaf]

    layout_words = layout.simulate(word)
    changed_words = changed.simulate(word)
    log(f"simulated {WIDTH} patterns on {len(layout.order)} and {len(changed.order)} nets")
    return layout_words, changed_words


def read_witnesses(path):
    """Leaf values under which the proof found the netlists apart, one block each."""
    if not os.path.exists(path):
        return []
    witnesses = [{}]
    for line in open(path):
        if not line.strip():
            witnesses.append({})
            continue
        leaf, value = line.split()
        if ":" in leaf:
            name, pin = leaf.rsplit(":", 1)
            leaf = f"{name}:{pin.lower()}"
        witnesses[-1][leaf] = int(value)
    return [witness for witness in witnesses if witness]


def build_patch(args, layout, changed, by_key, by_word, changed_words, substitutions, rewires, registers, strict):
    """Write the patch for the layout script and the netlists of its proof."""
    copied = [register for register in registers if register not in substitutions or register in strict]
    # Walk the new cones back to nets that the layout already has, first those that may
    # meet the layout by structure alone
    gates = {}
    nets = {}
    ties = {}
    references = {}

    def reference(net, exact):
        place = by_key.get(changed.keys[net]) or (None if exact else by_word.get(changed_words[net]))
        if place:
            return place
        if net in changed.driver and changed.instances[changed.driver[net][0]][0] in TIE_CELLS:
            cell = changed.instances[changed.driver[net][0]][0]
            if cell not in ties:
                ties[cell] = f"{args.prefix}net_{len(nets) + len(ties)}_tie"
            return ("net", ties[cell])
        if changed.is_leaf(net):
            raise SystemExit(f"eco_cones: {net} of the changed netlist starts no logic of the layout")
        if net not in nets:
            nets[net] = f"{args.prefix}net_{len(nets) + len(ties)}"
        return ("net", nets[net])

    exact_starts = [changed.instances[register][1]["D"] for register in copied if register in strict]
    other_starts = [changed.instances[register][1]["D"] for register in copied if register not in strict]
    other_starts += sorted(set(rewires.values()))
    for starts, exact in ((exact_starts, True), (other_starts, False)):
        pending = list(starts)
        while pending:
            net = pending.pop()
            if net in references:
                continue
            references[net] = reference(net, exact)
            if references[net][0] != "net" or net not in nets:
                continue
            name = changed.driver[net][0]
            gates[name] = f"{args.prefix}{name.strip('_')}"
            pending.extend(changed.gate_inputs(name).values())
    usage = defaultdict(int)
    for name in gates:
        usage[changed.instances[name][0]] += 1
    for cell in ties:
        usage[cell] += 1
    log(f"{len(gates) + len(ties)} new cells on {len(nets) + len(ties)} new nets, {len(rewires)} gate pins "
        f"moved, {len(copied)} registers on a copy of their new cone")
    log("new cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(usage.items())))

    # Write the patch for the layout script
    def field(place):
        return "\t".join(plain_name(str(item)) for item in place)

    connections = [("endpoint", register, "D", references[changed.instances[register][1]["D"]])
                   for register in copied]
    connections += [("rewire", name, pin, references[net]) for (name, pin), net in sorted(rewires.items())]
    with open(args.patch, "w") as patch:
        for new_name in list(nets.values()) + list(ties.values()):
            patch.write(f"net\t{new_name}\n")
        for cell, net in ties.items():
            patch.write(f"gate\t{net}_cell\t{cell}\n")
            patch.write(f"pin\t{net}_cell\t{'L_HI' if TIE_CELLS[cell] else 'L_LO'}\tnet\t{net}\n")
        for name, new_name in gates.items():
            cell, pins = changed.instances[name]
            patch.write(f"gate\t{new_name}\t{cell}\n")
            for pin, net in sorted(pins.items()):
                patch.write(f"pin\t{new_name}\t{pin}\t{field(references[net])}\n")
        for kind, name, pin, place in connections:
            patch.write(f"{kind}\t{plain_name(name)}\t{pin}\t{field(place)}\n")
    log(f"patch written to {args.patch}")

    # Apply the patch to the layout's netlist, for the proof against the changed netlist
    def layout_net(place):
        if place[0] in ("net", "port"):
            return place[1]
        return layout.instances[place[1]][1][place[2]]

    text = layout.text
    for kind, name, pin, place in connections:
        text = connect(text, name, pin, layout_net(place))
    lines = []
    for cell, net in ties.items():
        lines.append(f"  {cell} {net}_cell (.{'L_HI' if TIE_CELLS[cell] else 'L_LO'}({net}));")
    for name, new_name in gates.items():
        cell, pins = changed.instances[name]
        pin_text = ", ".join(f".{pin}({verilog_name(layout_net(references[net]))})"
                             for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {verilog_name(new_name)} ({pin_text});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    header = text.index(");", text.index("module ")) + 3
    wires = "".join(f"  wire {name};\n" for name in list(nets.values()) + list(ties.values()))
    text = text[:header] + wires + text[header:]
    os.makedirs(f"{args.proof_dir}/in", exist_ok=True)
    with open(f"{args.proof_dir}/in/layout.v", "w") as proof:
        proof.write(scan_latches_as_buffers(without_ports(text, args.proof_ports), layout))
    with open(f"{args.proof_dir}/in/changed.v", "w") as proof:
        proof.write(without_ports(changed.text, args.proof_ports))
    log(f"netlists for the proof written to {args.proof_dir}/in")
    return f"{len(gates) + len(ties)} new cells, {len(rewires)} gate pins moved"


def scan_latches_as_buffers(text, layout):
    """Lock-up latches of the scan chains as buffers, which scan_en at 0 can't tell apart."""
    readers = layout.readers()
    for name, (cell, pins) in layout.instances.items():
        if cell not in layout.latches or "D" not in pins:
            continue
        output = next(net for pin, net in pins.items() if layout.is_output(cell, pin))
        ends = []
        stack = [output]
        while stack:
            for reader, pin in readers.get(stack.pop(), []):
                if layout.is_buffer(reader):
                    stack.append(layout.instances[reader][1]["X"])
                else:
                    ends.append(pin)
        if ends and all(pin == "SCD" for pin in ends):
            start = re.search(rf"\n\s*{cell}\s+{re.escape(verilog_name(name))}\s*\(", text)
            end = text.index(");", start.end())
            text = (text[:start.start()] + f"\n  sg13g2_buf_1 {verilog_name(name)} "
                    f"(.A({verilog_name(pins['D'])}), .X({verilog_name(output)})" + text[end:])
            log(f"lock-up latch {plain_name(name)} stands as a buffer in the proof")
    return text


if __name__ == "__main__":
    sys.exit(main())
