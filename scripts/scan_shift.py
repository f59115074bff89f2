#!/usr/bin/env python3
# ============================================================================
#  scan_shift.py
#  Scan chain tracing and shift simulation of a netlist
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time

from check_floorplan import read_settings

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
EXTRA_CYCLES = 64

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]",
                   re.S)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

def statements(text):
    position = 0
    current = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure("cannot parse netlist line %d: %s" % (line, text[position:].split("\n")[0][:60]))
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token[0] == "\\":
            token = token[1:]
        if token == "endmodule":
            yield [token]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        raise Failure("netlist ends inside a statement")


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        for tokens in statements(text):
            self.statement(tokens)
        if self.top is None:
            raise Failure("%s holds no module" % path)

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            if self.top is not None:
                raise Failure("more than one module: %s" % tokens[1])
            self.top = tokens[1]
        elif head in ("input", "output", "inout", "wire"):
            rest = [token for token in tokens[1:-1] if token not in ("wire", "logic", "reg")]
            bits = None
            if rest[0] == "[":
                if rest[2] != ":" or rest[4] != "]":
                    raise Failure("cannot read declaration %s" % " ".join(tokens))
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if bits:
                    self.vectors[name] = bits
                if head != "wire":
                    self.ports[name] = head
        elif head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:-1])
            if len(left) != len(right):
                raise Failure("assign of unequal widths: %s" % " ".join(tokens))
            for target, source in zip(left, right):
                self.alias[target] = source
        elif head == "endmodule":
            pass
        else:
            self.instance(tokens)

    def instance(self, tokens):
        if len(tokens) < 5 or tokens[2] != "(" or tokens[-2] != ")":
            raise Failure("unexpected statement: %s" % " ".join(tokens)[:80])
        master, name = tokens[0], tokens[1]
        pins = {}
        body = tokens[3:-2]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise Failure("cannot read the pins of %s" % name)
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] in "({":
                    depth += 1
                elif body[end] in ")}":
                    depth -= 1
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.expression(body[position + 3:end]) if end > position + 3 else []
            position = end + 1
        self.instances[name] = (master, pins)

    def expression(self, tokens):
        """Bits of a net expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            start = 1
            for index in range(1, len(tokens)):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    if depth == 0:
                        bits += self.expression(tokens[start:index])
                        break
                    depth -= 1
                elif token == "," and depth == 0:
                    bits += self.expression(tokens[start:index])
                    start = index + 1
            return bits
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            if re.search("[xXzZ]", value):
                return ["1'bx"] * int(width)
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = tokens[0]
        if len(tokens) == 1:
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return ["%s[%s]" % (name, tokens[2])]
            if len(tokens) == 6 and tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        raise Failure("cannot read net expression %s" % " ".join(tokens))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise Failure("assign loop at %s" % net)
        return net


# ----------------------------------------------------------------------------
#  Liberty functions
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty Boolean function as a tree of ('var', n), ('const', v), ('not', a), (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure("unbalanced function %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure("cannot read function %s" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and (peek() in "*&" or peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_01]", peek())):
            if peek() in "*&":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() is not None and peek() in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure("cannot read function %s" % text)
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % verilog_of(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_of(tree[1]), operator, verilog_of(tree[2]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flops = []
        self.clock_gate = False

    def single_input(self):
        """(input, inverting) for a buffer or inverter, else None."""
        if self.flops or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        tree = list(self.outputs.values())[0]
        if tree == ("var", self.inputs[0]):
            return self.inputs[0], False
        if tree == ("not", ("var", self.inputs[0])):
            return self.inputs[0], True
        return None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = liberty_cell(name, text[start:end])
    return cells


def liberty_cell(name, text):
    cell = Cell(name)
    cell.clock_gate = "clock_gating_integrated_cell" in text
    if re.search(r"^\s*(latch|statetable)\s*\(", text, re.M) and not cell.clock_gate:
        raise Failure("cell %s holds a latch or state table, which has no model here" % name)

    groups = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    for index, (start, pin) in enumerate(groups):
        end = groups[index + 1][0] if index + 1 < len(groups) else len(text)
        body = text[start:end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", body)
        if not direction:
            raise Failure("pin %s of %s has no direction" % (pin, name))
        function = re.search(r"(?:^|\s)function\s*:\s*\"([^\"]*)\"", body)
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            if cell.clock_gate:
                cell.outputs[pin] = None
            elif not function:
                raise Failure("output %s of %s has no function" % (pin, name))
            else:
                cell.outputs[pin] = parse_function(function.group(1))
        elif direction.group(1) != "internal":
            raise Failure("pin %s of %s is %s" % (pin, name, direction.group(1)))

    for match in re.finditer(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S):
        state, complement, body = match.groups()
        if re.search(r"\b(clear|preset)\s*:", body):
            raise Failure("flop %s has an asynchronous clear or preset, which has no model here" % name)
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
        if not clocked_on or not next_state:
            raise Failure("flop %s lacks clocked_on or next_state" % name)
        clock = clocked_on.group(1).strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip("() ")
        if clock not in cell.inputs:
            raise Failure("flop %s is clocked on '%s'" % (name, clocked_on.group(1)))
        cell.flops.append((state, complement, edge, clock, parse_function(next_state.group(1))))
    return cell


def cell_models(cells, path):
    """Verilog models of the cells, written for the simulator."""
    lines = []
    for name in sorted(cells):
        cell = cells[name]
        ports = ", ".join(["output %s" % pin for pin in cell.outputs] + ["input %s" % pin for pin in cell.inputs])
        lines.append("module %s (%s);" % (name, ports))
        if cell.clock_gate:
            # Latch open while the clock is low, as the cell's state table.
            (output,) = cell.outputs
            lines.append("  reg state;")
            lines.append("  always_latch if (!CLK) state = ENA | SE;")
            lines.append("  assign %s = CLK & state;" % output)
        for state, complement, edge, clock, tree in cell.flops:
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (complement, state))
            lines.append("  always @(%s %s) %s <= %s;" % (edge, clock, state, verilog_of(tree)))
        if not cell.clock_gate:
            for pin, tree in cell.outputs.items():
                lines.append("  assign %s = %s;" % (pin, verilog_of(tree)))
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.clock_cache = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.expression([name]):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(netlist.resolve(bit), []).append(("port", bit))
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) != 1:
                    raise Failure("pin %s of %s has %d bits" % (pin, name, len(bits)))
                net = netlist.resolve(bits[0])
                if pin in cell.outputs:
                    if net in self.driver:
                        raise Failure("net %s has two drivers, %s and %s/%s" % (net, self.driver[net][0], name, pin))
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise Failure("%s has no pin %s in the library" % (master, pin))

    def is_scan_flop(self, name):
        cell = self.cells.get(self.netlist.instances[name][0])
        return cell is not None and cell.flops and "SI" in cell.inputs and "SE" in cell.inputs

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin)
        if not bits:
            return None
        return self.netlist.resolve(bits[0])

    def scan_polarity(self, name, output):
        """True when the output shows the complement of SI in shift."""
        cell = self.cells[self.netlist.instances[name][0]]
        results = []
        for value in (0, 1):
            values = {pin: 0 for pin in cell.inputs}
            values.update({"SE": 1, "SI": value})
            state = {}
            for flop_state, complement, _, _, tree in cell.flops:
                state[flop_state] = evaluate(tree, values)
                state[complement] = 1 - state[flop_state]
            values.update(state)
            results.append(evaluate(cell.outputs[output], values))
        if results == [0, 1]:
            return False
        if results == [1, 0]:
            return True
        raise Failure("%s output %s does not follow SI in shift" % (name, output))

    def forward(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, False, 0)]
        visited = set()
        while stack:
            current, inverted, buffers = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in self.loads.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, buffers))
                    continue
                if pin == "SI" and self.is_scan_flop(name):
                    found.append((name, pin, inverted, buffers))
                    continue
                cell = self.cells[self.netlist.instances[name][0]]
                through = cell.single_input()
                if through and through[0] == pin:
                    output = self.pin_net(name, list(cell.outputs)[0])
                    if output:
                        stack.append((output, inverted != through[1], buffers + 1))
        return found

    def clock_source(self, net):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        cache = self.clock_cache
        start = net
        for _ in range(100):
            if net in cache:
                break
            driver = self.driver.get(net)
            if driver is None:
                cache[net] = "undriven %s" % net
                break
            name, pin = driver
            if name == "port":
                cache[net] = pin
                break
            cell = self.cells[self.netlist.instances[name][0]]
            if cell.clock_gate:
                net = self.pin_net(name, "CLK")
            elif cell.single_input():
                net = self.pin_net(name, cell.single_input()[0])
            else:
                cache[net] = "logic %s" % name
                break
        cache[start] = cache.get(net, "too deep")
        return cache[start]

    def trace(self, chain, problems):
        """Flops of one chain in shift order, and the inversion from scan_in to scan_out."""
        port = "scan_in[%d]" % chain
        net = self.netlist.resolve(port)
        if port not in self.driver:
            problems.append("chain %d: no input port %s" % (chain, port))
            return None
        flops = []
        inverted = False
        on_chain = set()
        while True:
            reached = self.forward(net)
            if len(reached) != 1:
                where = flops[-1] if flops else port
                if not reached:
                    problems.append("chain %d: %s reaches no scan input or scan_out" % (chain, where))
                else:
                    ends = ", ".join("%s/%s" % (name, pin) for name, pin, _, _ in reached[:4])
                    problems.append("chain %d: %s reaches %d scan inputs or outputs: %s" % (chain, where, len(reached), ends))
                return None
            name, pin, path_inverted, _ = reached[0]
            inverted ^= path_inverted
            if name == "port":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                    return None
                return flops, inverted
            if name in on_chain:
                problems.append("chain %d loops back to %s" % (chain, name))
                return None
            on_chain.add(name)
            flops.append(name)
            cell = self.cells[self.netlist.instances[name][0]]
            outputs = [pin for pin in cell.outputs if self.pin_net(name, pin)]
            if len(outputs) != 1:
                problems.append("chain %d: %s has %d connected outputs" % (chain, name, len(outputs)))
                return None
            inverted ^= self.scan_polarity(name, outputs[0])
            net = self.pin_net(name, outputs[0])


# ----------------------------------------------------------------------------
#  Shift simulation
# ----------------------------------------------------------------------------

def escaped(netlist, net):
    """A net as Verilog writes it."""
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.vectors:
        return "%s[%s]" % (escaped(netlist, match.group(1)), match.group(2))
    if re.match(r"^[A-Za-z_][\w$]*$", net) or net.startswith("1'b"):
        return net
    return "\\%s " % net


def write_cone(design, path):
    """The part of the netlist that scan shift uses: the fan-in of scan_out,
    entering scan flops by SI, SE and CLK alone. Every other input is tied
    low, so a flop that is not in shift, or a clock gate that does not pass
    the clock, corrupts the chain instead of hiding behind its logic."""
    netlist = design.netlist
    outputs = [bit for bit in netlist.expression(["scan_out"])]
    kept = set()
    pending = [netlist.resolve(bit) for bit in outputs]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in kept:
            continue
        name = driver[0]
        kept.add(name)
        master, pins = netlist.instances[name]
        cell = design.cells[master]
        follow = ("SI", "SE", "CLK") if design.is_scan_flop(name) else cell.inputs
        for pin in follow:
            if pins.get(pin):
                pending.append(netlist.resolve(pins[pin][0]))

    driven = {net for net, driver in design.driver.items() if driver[0] == "port" or driver[0] in kept}
    wires = set()
    body = []
    for name in sorted(kept):
        master, pins = netlist.instances[name]
        cell = design.cells[master]
        follow = ("SI", "SE", "CLK") if design.is_scan_flop(name) else cell.inputs
        connections = []
        for pin, bits in sorted(pins.items()):
            if not bits:
                continue
            net = netlist.resolve(bits[0])
            if pin in cell.outputs or (pin in follow and net in driven):
                port = re.match(r"^(.*)\[\d+\]$", net)
                if net not in netlist.ports and not (port and port.group(1) in netlist.ports) \
                        and not net.startswith("1'b"):
                    wires.add(net)
                connections.append(".%s(%s)" % (pin, escaped(netlist, net)))
            else:
                connections.append(".%s(1'b0)" % pin)
        body.append("  %s %s (%s);" % (master, escaped(netlist, name), ", ".join(connections)))
    for bit in outputs:
        net = netlist.resolve(bit)
        if net != bit:
            body.append("  assign %s = %s;" % (escaped(netlist, bit), escaped(netlist, net)))

    ports = []
    for name, direction in sorted(netlist.ports.items()):
        width = ""
        if name in netlist.vectors:
            width = "[%d:%d] " % netlist.vectors[name]
        ports.append("  %s %s%s" % (direction, width, escaped(netlist, name)))
    with open(path, "w") as handle:
        handle.write("module %s (\n%s\n);\n" % (netlist.top, ",\n".join(ports)))
        for net in sorted(wires):
            handle.write("  wire %s;\n" % escaped(netlist, net))
        handle.write("\n".join(body) + "\nendmodule\n")
    return len(kept)


def write_bench(netlist, path, cycles):
    declarations = []
    connections = []
    for name, direction in sorted(netlist.ports.items()):
        width = ""
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            width = "[%d:%d] " % (high, low)
        kind = "wire" if direction == "output" else "logic"
        declarations.append("  %s %s%s;" % (kind, width, name))
        connections.append("    .%s(%s)" % (name, name))
    chains = len(CHAIN_CLOCKS)
    inputs = sorted(name for name, direction in netlist.ports.items()
                    if direction == "input" and name not in ("clk", "hclk", "scan_in", "scan_en", "rst_n", "hresetn"))
    text = """module scan_shift_tb;
%(declarations)s

  logic [%(top)d:0] stimulus [0:%(last)d];
  logic [%(top)d:0] expected [0:%(last)d];
  logic [%(top)d:0] checked [0:%(last)d];
  int errors [%(chains)d];
  int compared [%(chains)d];
  int first_error [%(chains)d];

  %(module)s dut (
%(connections)s
  );

  initial begin
    $readmemb("%(directory)s/stimulus.mem", stimulus);
    $readmemb("%(directory)s/expected.mem", expected);
    $readmemb("%(directory)s/checked.mem", checked);
    clk = 0;
    hclk = 0;
    rst_n = 1;
    hresetn = 1;
    scan_en = 1;
    scan_in = '0;
%(idle)s
    for (int chain = 0; chain < %(chains)d; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle <= %(last)d; cycle++) begin
      #2;
      for (int chain = 0; chain < %(chains)d; chain++) begin
        if (checked[cycle][chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      scan_in = stimulus[cycle];
      #3;
      clk = 1;
      hclk = 1;
      #5;
      clk = 0;
      hclk = 0;
    end
    for (int chain = 0; chain < %(chains)d; chain++) begin
      $display("SHIFT chain %%0d compared %%0d errors %%0d first %%0d", chain, compared[chain], errors[chain], first_error[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""" % {
        "declarations": "\n".join(declarations),
        "connections": ",\n".join(connections),
        "module": netlist.top,
        "top": chains - 1,
        "last": cycles - 1,
        "chains": chains,
        "directory": os.path.dirname(os.path.abspath(path)),
        "idle": "\n".join("    %s = '0;" % name for name in inputs),
    }
    with open(path, "w") as handle:
        handle.write(text)


def write_patterns(directory, chains, cycles, seed):
    generator = random.Random(seed)
    count = len(CHAIN_CLOCKS)
    stimulus = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    expected = [[0] * count for _ in range(cycles)]
    checked = [[0] * count for _ in range(cycles)]
    for chain, (flops, inverted) in chains.items():
        length = len(flops)
        for cycle in range(length, cycles):
            expected[cycle][chain] = stimulus[cycle - length][chain] ^ int(inverted)
            checked[cycle][chain] = 1
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(os.path.join(directory, name + ".mem"), "w") as handle:
            for row in rows:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s, see %s" % (command[0], timeout, log_path))
        except OSError as error:
            raise Failure("cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        raise Failure("%s exited with %d, see %s" % (os.path.basename(command[0]), result.returncode, log_path))


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def check(options):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    liberty = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavor))))
            if not found:
                raise Failure("no %s %s Liberty file in %s" % (group, flavor, library))
            liberty += found

    start = time.time()
    netlist = Netlist(options.netlist)
    with open(options.design) as handle:
        macros = json.load(handle)["macros"] or []
    masters = {master for master, _ in netlist.instances.values()}
    cells = read_liberty(liberty, masters)
    connected = {}
    for master, pins in netlist.instances.values():
        connected[master] = connected.get(master, False) or bool(pins)
    unknown = sorted(masters - set(cells) - set(macros))
    missing = [master for master in unknown if connected[master]]
    if missing:
        raise Failure("no Liberty function for %s" % ", ".join(missing))
    empty = [master for master in unknown if not connected[master]]
    print("Netlist %s: %d instances, %d cell types, read in %.0f s"
          % (options.netlist, len(netlist.instances), len(masters), time.time() - start))

    # chains
    design = Design(netlist, cells)
    problems = []
    chains = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        traced = design.trace(chain, problems)
        if traced is None:
            continue
        flops, inverted = traced
        if not flops:
            problems.append("chain %d holds no flop" % chain)
            continue
        sources = {}
        for name in flops:
            clock_net = design.pin_net(name, "CLK")
            source = design.clock_source(clock_net) if clock_net else "no clock"
            sources[source] = sources.get(source, 0) + 1
        if set(sources) != {clock}:
            problems.append("chain %d should be on %s, its flops are clocked by %s" % (chain, clock, sources))
        chains[chain] = (flops, inverted)
        print("  chain %d  %-4s  %5d flops  %s" % (chain, clock, len(flops), "inverting" if inverted else "non-inverting"))

    # Spare flops are on no chain.
    try:
        prefix = read_settings(options.settings)["spare_prefix"]
    except (OSError, KeyError) as error:
        raise Failure("cannot read spare_prefix from %s: %s" % (options.settings, error))
    stitched = {name for flops, _ in chains.values() for name in flops}
    spares = {name for name in netlist.instances if name.startswith(prefix) and design.is_scan_flop(name)}
    loose = sorted(name for name in netlist.instances
                   if design.is_scan_flop(name) and name not in stitched and name not in spares)
    if loose and len(chains) == len(CHAIN_CLOCKS):
        problems.append("%d scan flops on no chain, first %s" % (len(loose), loose[0]))
    if spares & stitched:
        problems.append("%d spare flops on a chain, first %s" % (len(spares & stitched), sorted(spares & stitched)[0]))
    plain = sorted(name for name in netlist.instances
                   if cells.get(netlist.instances[name][0]) and cells[netlist.instances[name][0]].flops
                   and not design.is_scan_flop(name))
    if plain:
        problems.append("%d flops without scan, first %s" % (len(plain), plain[0]))
    print("  %d scan flops, %d on the traced chains, %d spare flops (%s*) on none"
          % (len(stitched | spares) + len(loose), len(stitched), len(spares - stitched), prefix))

    if not chains:
        raise Failure("; ".join(problems))

    # simulation
    directory = options.build
    os.makedirs(directory, exist_ok=True)
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = 2 * longest + EXTRA_CYCLES
    models = os.path.join(directory, "cells.v")
    cell_models({name: cells[name] for name in masters if name in cells}, models)
    with open(models, "a") as handle:
        for name in empty:
            handle.write("module %s;\nendmodule\n" % name)
    simulated = os.path.abspath(options.netlist)
    if not options.full:
        simulated = os.path.join(directory, "shift_cone.v")
        kept = write_cone(design, simulated)
        print("  shift cone: %d of %d instances (--full simulates every one)" % (kept, len(netlist.instances)))
    bench = os.path.join(directory, "scan_shift_tb.sv")
    write_bench(netlist, bench, cycles)
    write_patterns(directory, chains, cycles, options.seed)

    sram_models = sorted(glob.glob("rtl/models/*.v"))
    binary = os.path.join(directory, "obj", "Vscan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    start = time.time()
    run([options.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(directory, "obj"),
         "-j", str(options.threads), "-CFLAGS", "-O0", "--output-split", "20000",
         models] + sram_models + [simulated, bench],
        os.path.join(directory, "build.log"), options.timeout)
    built = time.time() - start

    start = time.time()
    log_path = os.path.join(directory, "shift.log")
    run([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % (options.seed + 1)], log_path, options.timeout)
    with open(log_path) as handle:
        log = handle.read()
    if "SHIFT DONE" not in log:
        raise Failure("the shift simulation did not finish, see %s" % log_path)
    print("  simulation: built in %.0f s, %d shift cycles in %.0f s" % (built, cycles, time.time() - start))

    for chain, (flops, inverted) in sorted(chains.items()):
        result = re.search(r"^SHIFT chain %d compared (\d+) errors (\d+) first (-?\d+)$" % chain, log, re.M)
        if not result:
            problems.append("chain %d: no result in %s" % (chain, log_path))
            continue
        compared, errors, first = (int(value) for value in result.groups())
        print("  chain %d  %5d flops  %5d bits compared at scan_out  %d wrong" % (chain, len(flops), compared, errors))
        if compared != cycles - len(flops):
            problems.append("chain %d: %d bits compared, expected %d" % (chain, compared, cycles - len(flops)))
        if errors:
            problems.append("chain %d: %d of %d bits wrong at scan_out, first in cycle %d" % (chain, errors, compared, first))

    if problems:
        raise Failure("; ".join(problems))
    lengths = ", ".join(str(len(chains[chain][0])) for chain in sorted(chains))
    return "%d chains shift (lengths %s)" % (len(chains), lengths)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each")
    parser.add_argument("netlist", nargs="?", default="build/flow/8_detail_place.v")
    parser.add_argument("--design", default="design.json", help="names the macros")
    parser.add_argument("--settings", default="flow/settings.tcl", help="gives the spare cells' prefix")
    parser.add_argument("--build", default="build/own/scan", help="folder for models, bench and logs")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not the shift cone")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    options = parser.parse_args()
    try:
        summary = check(options)
    except Failure as failure:
        print("scan_shift: FAIL %s" % failure)
        return 1
    print("scan_shift: PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
