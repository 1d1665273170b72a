#!/usr/bin/env python3
"""Either-side netlist for asynchronous reset crossings

Every data input that a foreign asynchronous net reaches (a sink) gets a private copy of
the logic between those nets and the pin. A select bit of the sink chooses whether the copy
sees each such net as it is now or as it was just after the last rising edge of the sink's
clock, so two sinks of one edge can take different sides of one asynchronous change.
The pins of the reference SRAMs are sinks of their own domain's reset as well, with a
select bit for each net that the reset changes between edges.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

RESET_DOMAIN = {"est_rst_n": "est_clk", "smp_rst_n": "smp_clk", "apb_rst_n": "apb_clk"}
CONSTANT_PORTS = {"scan_mode": 0, "scan_en": 0}
CLOCK_PORTS = ("est_clk", "smp_clk", "apb_clk", "scan_clk")
MACRO_PREFIX = "RM_IHPSG13_"
RESET_MACROS = r"u_reference\."
SAMPLE_DELAY_NS = 0.001
SEED_MIX = 0x9E3779B9


def say(text):
    print(f"split: {text}", flush=True)


class Library:
    """Pin directions, output functions, flops and clock gates of the Liberty cells."""

    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.flops = {}
        self.clock_gates = {}
        for path in paths:
            self.read(path)
        self.tables = {}

    def read(self, path):
        cell = pin = None
        group = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin, group = match.group(1), None, None
                    continue
                if not cell:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)", line)
                if match:
                    pin, group = match.group(2), None
                    continue
                match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
                if match:
                    group = match.group(1)
                    # A latch counts as a flop of the clock on its enable
                    if group in ("ff", "latch"):
                        self.flops[cell] = {"clock": None, "data": "0", "async": []}
                    continue
                match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    self.clock_gates[cell] = {}
                elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin") and value == "true":
                    self.clock_gates.setdefault(cell, {})[key] = pin
                elif group in ("ff", "latch") and key in ("clocked_on", "enable"):
                    self.flops[cell]["clock"] = value
                elif group in ("ff", "latch") and key in ("next_state", "data_in"):
                    self.flops[cell]["data"] = value
                elif group in ("ff", "latch") and key in ("clear", "preset"):
                    self.flops[cell]["async"] += variables(value)
                elif key == "direction" and pin:
                    self.directions[cell][pin] = value
                elif key == "function" and pin:
                    self.functions[cell][pin] = value

    def is_output(self, cell, pin):
        return self.directions[cell].get(pin.split("[")[0]) == "output"

    def table(self, cell, pin):
        """Output value of a combinational pin for every input assignment."""
        return self.expression_table(self.functions[cell][pin])

    def expression_table(self, expression):
        key = expression
        if key not in self.tables:
            names = variables(expression)
            text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            function = eval(f"lambda v: ({text}) & 1")
            rows = {}
            for values in itertools.product((0, 1), repeat=len(names)):
                rows[values] = function(dict(zip(names, values)))
            self.tables[key] = (names, rows)
        return self.tables[key]


def variables(expression):
    return list(dict.fromkeys(name for name in re.findall(r"[A-Za-z_]\w*", expression)))


def bits_of(text, widths):
    """Nets of one connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    items = [item.strip() for item in re.findall(r"\\\S+\s|[^\s,{}]+", text + " ")]
    bits = []
    for item in items:
        if item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            bits += [f"{item}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(item)
    return bits


class Netlist:
    """A flat gate netlist of one module."""

    def __init__(self, path, library):
        self.library = library
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.header = text[:text.index(";") + 1]
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.declarations = []
        self.inputs = []
        self.outputs = []
        widths = {}
        self.instances = {}
        self.order = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                self.declarations.append(statement)
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        widths[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if match.group(1) == "input":
                        self.inputs += bits
                    elif match.group(1) == "output":
                        self.outputs += bits
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"split: can't read a statement of {path}: {statement[:80]}")
            cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            if cell not in library.directions:
                raise SystemExit(f"split: no Liberty cell {cell} for instance {name}")
            pins = []
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                pins.append((pin, bits_of(net, widths)))
            self.instances[name] = (cell, pins)
            self.order.append(name)

        # Index every bit of every pin
        self.driver = {}
        self.readers = defaultdict(list)
        self.pin_net = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins:
                for position, net in enumerate(bits):
                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.pin_net[(name, bit)] = net
                    if library.is_output(cell, pin):
                        if net in self.driver:
                            raise SystemExit(f"split: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.readers[net].append((name, bit))

    def cell(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        return self.cell(name).startswith(MACRO_PREFIX)

    def is_combinational(self, name):
        cell = self.cell(name)
        return not (cell in self.library.flops or cell in self.library.clock_gates or self.is_macro(name))


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.pins_by_instance = defaultdict(dict)
        for (name, bit), net in netlist.pin_net.items():
            self.pins_by_instance[name][bit] = net
        self.constants = {}
        self.propagate_constants()
        self.sensitive = {}
        self.domains = {}
        self.clock_roots = {}
        self.assign_domains()

    def pins(self, name):
        return self.pins_by_instance[name]

    # Fold scan_mode, scan_en and the tie cells through the logic
    def propagate_constants(self):
        netlist = self.netlist
        work = []
        for port, value in CONSTANT_PORTS.items():
            if port in netlist.inputs:
                self.constants[port] = value
                work.append(port)
        for name in netlist.order:
            if netlist.is_combinational(name):
                for bit, net in self.pins(name).items():
                    if self.library.is_output(netlist.cell(name), bit):
                        names, rows = self.library.table(netlist.cell(name), bit)
                        if not names:
                            self.constants[net] = rows[()]
                            work.append(net)
        while work:
            net = work.pop()
            for name, _ in netlist.readers[net]:
                cell = netlist.cell(name)
                pins = self.pins(name)
                if cell in self.library.clock_gates:
                    roles = self.library.clock_gates[cell]
                    enable = self.constants.get(pins[roles["clock_gate_enable_pin"]])
                    test = self.constants.get(pins[roles["clock_gate_test_pin"]])
                    out = pins[roles["clock_gate_out_pin"]]
                    if enable == 0 and test == 0 and out not in self.constants:
                        self.constants[out] = 0
                        work.append(out)
                    continue
                if not netlist.is_combinational(name):
                    continue
                for bit, out in pins.items():
                    if not self.library.is_output(cell, bit) or out in self.constants:
                        continue
                    names, rows = self.library.table(cell, bit)
                    known = {pin: self.constants.get(pins[pin]) for pin in names}
                    values = {rows[key] for key in rows
                              if all(known[pin] is None or known[pin] == value for pin, value in zip(names, key))}
                    if len(values) == 1:
                        self.constants[out] = values.pop()
                        work.append(out)

    def live_inputs(self, name):
        """Input nets of a gate whose change can change its output, given the constants."""
        if name not in self.sensitive:
            cell = self.netlist.cell(name)
            pins = self.pins(name)
            out = [bit for bit in pins if self.library.is_output(cell, bit)][0]
            self.sensitive[name] = [pins[pin] for pin in self.live_pins(pins, self.library.functions[cell][out])]
        return self.sensitive[name]

    def live_pins(self, pins, expression):
        names, rows = self.library.expression_table(expression)
        known = {pin: self.constants.get(pins[pin]) for pin in names}
        live = []
        for index, pin in enumerate(names):
            if known[pin] is not None:
                continue
            for key in rows:
                if key[index] or any(known[other] not in (None, value) for other, value in zip(names, key)):
                    continue
                flipped = key[:index] + (1,) + key[index + 1:]
                if rows[key] != rows[flipped]:
                    live.append(pin)
                    break
        return live

    # Trace every clock pin back to a clock port
    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        path = []
        root = None
        while True:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            if net in self.constants:
                root = "constant"
                break
            if net in self.netlist.inputs:
                if net not in CLOCK_PORTS:
                    raise SystemExit(f"split: clock path reaches port {net}, which is no clock")
                root = net
                break
            if net not in self.netlist.driver:
                raise SystemExit(f"split: clock net {net} has no driver")
            name, _ = self.netlist.driver[net]
            cell = self.netlist.cell(name)
            if cell in self.library.clock_gates:
                net = self.pins(name)[self.library.clock_gates[cell]["clock_gate_clock_pin"]]
                continue
            if not self.netlist.is_combinational(name):
                raise SystemExit(f"split: clock net {net} comes from {cell} {name}")
            live = self.live_inputs(name)
            if len(live) != 1:
                raise SystemExit(f"split: clock net {net} at {cell} {name} has {len(live)} live inputs")
            net = live[0]
        for step in path:
            self.clock_roots[step] = root
        return root

    def assign_domains(self):
        library = self.library
        for name in self.netlist.order:
            cell = self.netlist.cell(name)
            pins = self.pins(name)
            if cell in library.flops:
                self.domains[name] = self.clock_root(pins[variables(library.flops[cell]["clock"])[0]])
            elif cell in library.clock_gates:
                self.domains[name] = self.clock_root(pins[library.clock_gates[cell]["clock_gate_clock_pin"]])
            elif self.netlist.is_macro(name):
                for port in "AB":
                    if f"{port}_CLK" in pins:
                        self.domains[(name, port)] = self.clock_root(pins[f"{port}_CLK"])

    def pin_domain(self, name, bit):
        if self.netlist.is_macro(name):
            return self.domains.get((name, bit[0]))
        return self.domains[name]

    def source_domain(self, net):
        """Clock domain of a register output, or None for other nets."""
        if net not in self.netlist.driver:
            return None
        name, bit = self.netlist.driver[net]
        if self.netlist.is_combinational(name) or self.netlist.cell(name) in self.library.clock_gates:
            return None
        return self.pin_domain(name, bit)

    def leaves(self, net, memo, keep=None):
        """Ports and register outputs in the live combinational fan-in of a net, those that keep accepts."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in self.constants:
                memo[top] = frozenset()
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None or not self.netlist.is_combinational(driver[0]):
                memo[top] = frozenset([top]) if keep is None or keep(top) else frozenset()
                stack.pop()
                continue
            live = self.live_inputs(driver[0])
            missing = [child for child in live if child not in memo]
            if missing:
                stack += missing
                continue
            memo[top] = frozenset().union(*(memo[child] for child in live))
            stack.pop()
        return memo[net]


def find_crossings(analysis, reset_macros):
    netlist = analysis.netlist
    library = analysis.library
    flops = [name for name in netlist.order if netlist.cell(name) in library.flops]
    memo = {}

    # Mark the flops that a foreign reset clears or sets
    cleared = set()
    changed = True
    while changed:
        changed = False
        for name in flops:
            if name in cleared:
                continue
            domain = analysis.domains[name]
            pins = analysis.pins(name)
            for pin in library.flops[netlist.cell(name)]["async"]:
                for leaf in analysis.leaves(pins[pin], memo):
                    if RESET_DOMAIN.get(leaf, domain) != domain or foreign(analysis, leaf, domain, cleared):
                        cleared.add(name)
                        changed = True
                        break
                if name in cleared:
                    break
    cleared_nets = output_nets(analysis, cleared)

    # Mark the flops that any reset changes between edges of their clock
    # A clear that comes from a register alone changes the flop only at that
    # register's edge, so such a flop stays out unless its register has a reset.
    changing = set()
    changed = True
    while changed:
        changed = False
        for name in flops:
            if name in changing:
                continue
            pins = analysis.pins(name)
            for pin in library.flops[netlist.cell(name)]["async"]:
                if any(leaf in RESET_DOMAIN or netlist.driver.get(leaf, (None,))[0] in changing
                       for leaf in analysis.leaves(pins[pin], memo)):
                    changing.add(name)
                    changed = True
                    break
    reset_nets = output_nets(analysis, changing) | set(RESET_DOMAIN)

    # Collect the sinks of each domain
    foreign_memo = defaultdict(dict)
    sinks = []
    for name in netlist.order:
        cell = netlist.cell(name)
        pins = analysis.pins(name)
        if cell in library.flops:
            # Scan flops with scan_en at 0 take D alone
            candidates = [(bit, "data") for bit in analysis.live_pins(pins, library.flops[cell]["data"])]
        elif cell in library.clock_gates:
            candidates = [(library.clock_gates[cell]["clock_gate_enable_pin"], "enable")]
        elif netlist.is_macro(name):
            candidates = [(bit, "macro") for bit in pins
                          if not library.is_output(cell, bit) and not bit.endswith("_CLK")]
        else:
            continue
        own = netlist.is_macro(name) and reset_macros.match(name.lstrip("\\"))
        for bit, kind in candidates:
            domain = analysis.pin_domain(name, bit)
            net = pins[bit]
            if domain in (None, "constant") or net in analysis.constants:
                continue

            # Take the domain's own reset changes too at the pins of the kept macros
            if own:
                cone = f"{domain} reset"
                nets = sorted(analysis.leaves(net, foreign_memo[cone],
                                              lambda leaf: foreign_net(analysis, leaf, domain, cleared_nets)
                                              or leaf in reset_nets))
                own_nets = [leaf for leaf in nets if not foreign_net(analysis, leaf, domain, cleared_nets)]
            else:
                cone = domain
                nets = sorted(analysis.leaves(net, foreign_memo[cone],
                                              lambda leaf: foreign_net(analysis, leaf, domain, cleared_nets)))
                own_nets = []
            if not nets:
                continue
            if kind == "data" and through_buffers(analysis, net) in nets:
                continue
            sinks.append({"instance": name, "pin": bit, "kind": kind, "domain": domain, "net": net,
                          "sources": nets, "own": own_nets, "cone": cone})
    return cleared, changing, sinks, foreign_memo


def output_nets(analysis, names):
    nets = set()
    for name in names:
        cell = analysis.netlist.cell(name)
        nets.update(net for bit, net in analysis.pins(name).items() if analysis.library.is_output(cell, bit))
    return nets


def foreign(analysis, net, domain, cleared):
    source = analysis.source_domain(net)
    if source is None:
        return False
    name = analysis.netlist.driver[net][0]
    return source != domain or name in cleared


def foreign_net(analysis, net, domain, cleared_nets):
    if net in RESET_DOMAIN:
        return RESET_DOMAIN[net] != domain
    source = analysis.source_domain(net)
    return source is not None and (source != domain or net in cleared_nets)


def through_buffers(analysis, net):
    while True:
        driver = analysis.netlist.driver.get(net)
        if driver is None or not analysis.netlist.is_combinational(driver[0]):
            return net
        cell = analysis.netlist.cell(driver[0])
        if analysis.library.functions[cell].get(driver[1]) != "A":
            return net
        net = analysis.pins(driver[0])["A"]


def escape(net):
    return net + " " if net.startswith("\\") else net


def number_selects(sinks):
    selects = []

    # Give each sink one select for its foreign nets
    for sink in sinks:
        sink["selects"] = {}
        nets = [net for net in sink["sources"] if net not in sink["own"]]
        if nets:
            sink["selects"].update((net, len(selects)) for net in nets)
            selects.append({"domain": sink["domain"], "kind": sink["kind"], "name": sink_name(sink), "sources": nets})

    # Give each own-reset net of a pin a select of its own, after all the sinks' selects
    # One reset clears its flops through separate branches of the tree and reaches the
    # pin through separate gates, so a pin can see one flop cleared and another not yet.
    # Placed last, the selects leave each seed's sides of the foreign nets as they were.
    for sink in sinks:
        for net in sink["own"]:
            sink["selects"][net] = len(selects)
            selects.append({"domain": sink["domain"], "kind": "reset", "name": f"{sink_name(sink)}:{net}",
                            "sources": [net]})
    return selects


def write_netlist(analysis, sinks, selects, foreign_memo, path):
    netlist = analysis.netlist
    library = analysis.library
    late = {}
    late_by_domain = defaultdict(list)
    statements = []
    replaced = {}
    copies = 0

    # Give every pair of foreign net and domain its late copy
    for sink in sinks:
        for net in sink["sources"]:
            key = (net, sink["domain"])
            if key not in late:
                late[key] = (sink["domain"], len(late_by_domain[sink["domain"]]))
                late_by_domain[sink["domain"]].append(net)

    # Copy the cone of every sink between its foreign nets and its pin
    for index, sink in enumerate(sinks):
        sources = set(sink["sources"])
        domain = sink["domain"]
        names = {}

        def foreign_part(net):
            return bool(foreign_memo[sink["cone"]].get(net))

        def copy_of(net):
            if net in sources:
                if net not in names:
                    names[net] = f"split_{index}_m{len(names)}"
                    late_domain, position = late[(net, domain)]
                    statements.append(f"wire {names[net]}")
                    statements.append(f"assign {names[net]} = split_late_sel[{sink['selects'][net]}] ? "
                                      f"split_late_{late_domain}[{position}] : {escape(net)}")
                return names[net]
            if not foreign_part(net):
                return net
            if net in names:
                return names[net]
            names[net] = f"split_{index}_n{len(names)}"
            statements.append(f"wire {names[net]}")
            return names[net]

        todo = [sink["net"]]
        done = set()
        root = copy_of(sink["net"])
        while todo:
            net = todo.pop()
            if net in done or net in sources:
                continue
            done.add(net)
            gate = netlist.driver[net][0]
            cell = netlist.cell(gate)
            live = set(analysis.live_inputs(gate))
            connections = []
            for pin, bits in netlist.instances[gate][1]:
                target = bits[0]
                if library.is_output(cell, pin):
                    connections.append(f".{pin}({copy_of(target)})")
                elif target in live and (target in sources or foreign_part(target)):
                    connections.append(f".{pin}({escape(copy_of(target))})")
                    todo.append(target)
                else:
                    connections.append(f".{pin}({escape(target)})")
            statements.append(f"{cell} split_{index}_g{len(done)} ({', '.join(connections)})")
            copies += 1
        replaced[(sink["instance"], sink["pin"])] = root

    # Rewrite the instances with the sinks on their copies
    lines = ["`timescale 1ns / 1ps", netlist.header]
    lines += [f"  {declaration} ;" for declaration in netlist.declarations]
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        connections = []
        for pin, bits in pins:
            new = []
            for position, net in enumerate(bits):
                bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                new.append(escape(replaced.get((name, bit), net)))
            text = new[0] if len(new) == 1 else "{ " + ", ".join(new) + " }"
            connections.append(f"    .{pin}({text})")
        lines.append(f"  {cell} {escape(name)} (\n" + ",\n".join(connections) + "\n  );")

    # Sample each foreign net just after every rising edge of the domain, or a window before the next
    lines.append(select_block(len(selects)))
    for domain, nets in late_by_domain.items():
        width = len(nets)
        lines.append(f"  wire [{width - 1}:0] split_source_{domain};")
        lines.append(f"  reg [{width - 1}:0] split_late_{domain};")
        lines.append(f"  realtime split_edge_{domain};")
        lines.append(f"  realtime split_period_{domain};")
        lines.append(f"  assign split_source_{domain} = {{ " +
                     ", ".join(escape(net) for net in reversed(nets)) + " };")
        lines.append(f"""  initial split_edge_{domain} = -1.0;
  initial split_period_{domain} = 0.0;
  always @(posedge {domain}) begin
    if (split_edge_{domain} >= 0.0) split_period_{domain} = $realtime - split_edge_{domain};
    split_edge_{domain} = $realtime;
    if (split_window_ns > 0.0 && split_period_{domain} > split_window_ns) #(split_period_{domain} - split_window_ns);
    else #{SAMPLE_DELAY_NS};
    split_late_{domain} = split_source_{domain};
  end""")
    lines += [f"  {statement};" for statement in statements]
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return late, copies


def select_block(count):
    # The same generator as late_bits(), so that the run script knows each select's side
    return f"""  reg [{count - 1}:0] split_late_sel;
  real split_window_ns;
  initial begin : split_select
    integer all;
    integer seed;
    integer index;
    integer late;
    reg [31:0] state;
    reg [31:0] signature;
    reg [8*256-1:0] file;
    reg split_file_bits [0:{count - 1}];
    split_late_sel = 0;
    if ($value$plusargs("split_all=%d", all)) begin
      for (index = 0; index < {count}; index = index + 1) split_late_sel[index] = all != 0;
    end else if ($value$plusargs("split_seed=%d", seed)) begin
      state = seed * 32'h{SEED_MIX:08X} + 1;
      for (index = 0; index < {count}; index = index + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        split_late_sel[index] = state[0];
      end
    end else if ($value$plusargs("split_file=%s", file)) begin
      $readmemb(file, split_file_bits);
      for (index = 0; index < {count}; index = index + 1) split_late_sel[index] = split_file_bits[index];
    end
    late = 0;
    signature = 0;
    for (index = 0; index < {count}; index = index + 1) begin
      if (split_late_sel[index] !== 1'b0 && split_late_sel[index] !== 1'b1) $fatal(1, "split: select %0d unknown", index);
      if (split_late_sel[index]) begin
        late = late + 1;
        signature = signature * 31 + index + 1;
      end
    end
    if (!$value$plusargs("split_window_ns=%f", split_window_ns)) split_window_ns = 0.0;
    $display("split: %0d of {count} selects late, signature %08x", late, signature);
    if (split_window_ns > 0.0) $display("split: late side for changes within %0.3f ns of an edge", split_window_ns);
    else $display("split: late side for changes within one cycle of an edge");
  end"""


def late_bits(count, seed=None, every=None):
    if every is not None:
        return [every] * count
    state = (seed * SEED_MIX + 1) & 0xFFFFFFFF
    bits = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        bits.append(state & 1)
    return bits


def signature(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value = (value * 31 + index + 1) & 0xFFFFFFFF
    return value


def sink_name(sink):
    return f"{sink['instance']}/{sink['pin']}"


def main():
    parser = argparse.ArgumentParser(description="Write the either-side netlist and its list of selects")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="transformed netlist")
    parser.add_argument("--sinks", required=True, help="list of selects to write, with each one's sink and nets")
    parser.add_argument("--reset-macros", default=RESET_MACROS,
                        help="SRAM instances, by a regular expression on the start of their name, whose pins also "
                             "take either side of their own domain's reset changes (default %(default)s). "
                             "The reference entries are the only state that the interface keeps over a reset, "
                             "so only those macros must see no pin move between two edges.")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = Library(args.liberty)
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, library)
    analysis = Analysis(netlist)
    say(f"{len(netlist.instances)} instances, {len(analysis.constants)} constant nets")

    # Report the clock domains
    counts = defaultdict(int)
    for key, domain in analysis.domains.items():
        counts[domain] += 1
    for domain, count in sorted(counts.items()):
        say(f"domain {domain}: {count} flops, clock gates and macro ports")

    reset_macros = re.compile(args.reset_macros)
    kept = [name for name in netlist.order if netlist.is_macro(name) and reset_macros.match(name.lstrip("\\"))]
    if not kept:
        raise SystemExit(f"split: no SRAM instance matches '{args.reset_macros}'")
    say(f"{len(kept)} macros keep their words over a reset: {', '.join(kept)}")
    cleared, changing, sinks, foreign_memo = find_crossings(analysis, reset_macros)
    say(f"{len(cleared)} flops cleared by a foreign reset")
    say(f"{len(changing)} flops changed by a reset between edges")
    selects = number_selects(sinks)
    late, copies = write_netlist(analysis, sinks, selects, foreign_memo, args.out)
    by_domain = defaultdict(lambda: defaultdict(int))
    for sink in sinks:
        by_domain[sink["domain"]][sink["kind"]] += 1
    for domain, kinds in sorted(by_domain.items()):
        say(f"sinks of {domain}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    say(f"{len(sinks)} sinks, {len(late)} late samples, {copies} gates copied")
    own = [sink for sink in sinks if sink["own"]]
    say(f"{len(own)} own-reset macro sinks at {len({sink['instance'] for sink in own})} of {len(kept)} macros, "
        f"{sum(len(sink['own']) for sink in own)} own-reset selects, {len(selects)} selects")

    with open(args.sinks, "w") as out:
        for index, select in enumerate(selects):
            out.write(f"{index} {select['domain']} {select['kind']} {select['name']} "
                      f"{' '.join(select['sources'])}\n")
    say(f"wrote {args.out} and {args.sinks}")


if __name__ == "__main__":
    main()
