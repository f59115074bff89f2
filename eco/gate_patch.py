#!/usr/bin/env python3
# ============================================================================
#  gate_patch.py
#  Gate-level patch from the resynthesized netlist
# ============================================================================

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"
CLOCK_AND_SCAN_PINS = ("CLK", "SE", "SI", "rclk", "wclk")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
#  Cell functions
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                self.read(channel.read())

    def read(self, text):
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M)) \
                or "clock_gating_integrated_cell" in body or "memory" in body
            inputs, outputs = [], {}
            pins = list(re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
            buses = {}
            for bus in re.finditer(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)', body, re.M):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():])
                buses[bus.group(1)] = direction.group(1) if direction else None
            if buses:
                sequential = True
            self.cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential,
                                "buses": buses, "functions": {}}

    def cell(self, master):
        if master not in self.cells:
            raise Failure(f"no Liberty view of {master}")
        return self.cells[master]

    def is_output(self, master, pin):
        cell = self.cell(master)
        if pin in cell["outputs"]:
            return True
        return cell["buses"].get(pin.split("[")[0]) == "output"

    def evaluator(self, master, pin):
        cell = self.cell(master)
        if pin not in cell["functions"]:
            text = cell["outputs"].get(pin)
            if text is None:
                raise Failure(f"{master}/{pin} has no function")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            if re.search(r"[^\w\s()~&|^]", expression):
                raise Failure(f"unread function {text!r} of {master}/{pin}")
            arguments = ", ".join(cell["inputs"])
            cell["functions"][pin] = eval(f"lambda {arguments}: ({expression}) & MASK",
                                          {"MASK": MASK})
        return cell["functions"][pin]

    def same_logic(self, first, second):
        one, two = self.cell(first), self.cell(second)
        return one["inputs"] == two["inputs"] and one["outputs"] == two["outputs"] \
            and not one["sequential"] and not two["sequential"]

    def is_buffer(self, master):
        cell = self.cell(master)
        return not cell["sequential"] and len(cell["inputs"]) == 1 \
            and list(cell["outputs"].values()) == [f"{cell['inputs'][0]}"]


# ----------------------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs, self.outputs = [], []
        text = open(path).read()
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise Failure(f"no module in {path}")
        body = module.group(2)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = [master, pins]
        if not self.cells:
            raise Failure(f"no cells read from {path}")
        self.index()

    def index(self):
        self.driver, self.loads = {}, defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            cell = self.library.cell(master)
            for pin, net in pins.items():
                if self.library.is_output(master, pin):
                    if net in self.driver:
                        raise Failure(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def is_source(self, name):
        return self.library.cell(self.cells[name][0])["sequential"]

    # Every register, macro and clock gate output, and every input port, gets
    # the same random word in both netlists, keyed by its name.
    def simulate(self, seed):
        values = {}
        for port in self.inputs:
            values[port] = 0 if port == "scan_en" else random_word(seed, "port", port)
        order, waiting, ready = [], {}, []
        for name, (master, pins) in self.cells.items():
            cell = self.library.cell(master)
            if cell["sequential"]:
                for pin, net in pins.items():
                    if self.library.is_output(master, pin):
                        values[net] = random_word(seed, name, pin)
                continue
            needed = {pins[pin] for pin in cell["inputs"] if pin in pins}
            waiting[name] = needed
            if not needed:
                ready.append(name)
        users = defaultdict(list)
        for name, needed in waiting.items():
            for net in needed:
                users[net].append(name)
        known = set(values)
        for net in known:
            for name in users.get(net, []):
                waiting[name].discard(net)
        ready = [name for name, needed in waiting.items() if not needed]
        done = set()
        while ready:
            name = ready.pop()
            if name in done:
                continue
            done.add(name)
            master, pins = self.cells[name]
            cell = self.library.cell(master)
            arguments = [values.get(pins.get(pin), 0) for pin in cell["inputs"]]
            for pin in cell["outputs"]:
                if pin in pins:
                    net = pins[pin]
                    values[net] = self.library.evaluator(master, pin)(*arguments)
                    for user in users.get(net, []):
                        waiting[user].discard(net)
                        if not waiting[user]:
                            ready.append(user)
        stuck = [name for name in waiting if name not in done]
        if stuck:
            raise Failure(f"{len(stuck)} gates are on a loop or an undriven net, such as {stuck[0]}")
        return values

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            cell = self.library.cell(master)
            if not cell["sequential"]:
                continue
            for pin, net in pins.items():
                if not self.library.is_output(master, pin) and pin not in CLOCK_AND_SCAN_PINS:
                    points[(name, pin)] = net
        for port in self.outputs:
            if port.startswith("scan_out"):
                continue
            points[("port", port)] = port
        return points

    def cone(self, net, limit=200000):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                break
            driver = self.driver.get(current)
            if not driver or driver[0] == "port" or self.is_source(driver[0]):
                continue
            master, pins = self.cells[driver[0]]
            for pin in self.library.cell(master)["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        return seen

    def support(self, net):
        found = set()
        for current in self.cone(net):
            driver = self.driver.get(current)
            if driver and (driver[0] == "port" or self.is_source(driver[0])):
                found.add(driver)
        return found


def random_word(seed, name, pin):
    return random.Random(f"{seed}/{name}/{pin}").getrandbits(WIDTH)


# ----------------------------------------------------------------------------
#  Reference netlists of the RTL
# ----------------------------------------------------------------------------

# Word-level cells of the reference netlist are evaluated bit by bit. Any
# other cell is taken as an unknown function of its inputs, so that equal
# logic in the two references still gets equal words.
BITWISE = {"$and": lambda a, b: a & b, "$or": lambda a, b: a | b, "$xor": lambda a, b: a ^ b,
           "$xnor": lambda a, b: ~(a ^ b) & MASK}


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([hdbo])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    # x and z bits are read as 0 in both references alike
    digits = re.sub(r"[xXzZ]", "0", digits)
    value = int(digits, {"h": 16, "d": 10, "b": 2, "o": 8}[base])
    return [("const", (value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Reference:
    def __init__(self, path, seed):
        self.seed = seed
        text = open(path).read()
        self.widths = {}
        for width, names in re.findall(r"^\s*(?:wire|input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = unescape(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.widths[name] = (high, low)
                else:
                    self.widths.setdefault(name, None)
        self.driver = {}
        self.cells = []
        pattern = re.compile(r"^\s*(\\\$\w+|\w+)\s*(?:#\((.*?)\))?\s*(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            kind, parameters, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: self.bits(expression) for pin, expression in
                    re.findall(r"\.(\w+)\(\s*((?:[^()]|\([^()]*\))*?)\s*\)\s*(?=,|$)", body, re.S)}
            cell = {"kind": unescape(kind), "name": unescape(name), "pins": pins,
                    "signed": "A_SIGNED(32'd1)" in (parameters or "")}
            self.cells.append(cell)
            for pin in ("Y", "Q"):
                for index, bit in enumerate(pins.get(pin, [])):
                    self.driver[bit] = (cell, pin, index)
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
            for target, source in zip(self.bits(left), self.bits(right)):
                self.alias[target] = source
        self.values = {}
        self.keys = {}
        self.registers = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            found = []
            for part in re.findall(r"\\\S+\s*(?:\[[\d:]+\])?|[^,{}\s]+(?:\s*\[[\d:]+\])?", expression[1:-1]):
                found += self.bits(part)
            return found
        constant = constant_bits(expression)
        if constant is not None:
            return constant
        match = re.fullmatch(r"(\\\S+|[^\s\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise Failure(f"unread connection {expression!r}")
        name = unescape(match.group(1))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def resolve(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def register_name(self, bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"

    # Value and structural key of one bit, evaluated on demand
    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current[0] == "const":
                self.values[current] = MASK if current[1] else 0
                self.keys[current] = f"const{current[1]}"
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current], self.keys[current] = self.values[source], self.keys[source]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                key = self.register_name(current)
                word = random_word(self.seed, "port", key)
                self.values[current], self.keys[current] = word, "port/" + key
                stack.pop()
                continue
            cell, pin, index = driver
            if cell["kind"] in ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$adffe") \
                    or cell["kind"].startswith("fakeregfile") or cell["kind"].startswith("ICG"):
                self.values[current], self.keys[current] = self.source(cell, pin, index, current)
                stack.pop()
                continue
            inputs = [bit for name, bits in cell["pins"].items() if name not in ("Y", "Q") for bit in bits]
            missing = [bit for bit in inputs if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.evaluate(cell)
            stack.pop()
        return self.values[bit]

    def source(self, cell, pin, index, bit):
        if cell["kind"].startswith("$"):
            name = self.registers.get(self.register_name(bit), self.register_name(bit))
            return ~random_word(self.seed, name, "QN") & MASK, "register/" + name
        width = len(cell["pins"][pin])
        name = f"{pin}[{width - 1 - index}]" if width > 1 else pin
        return random_word(self.seed, cell["name"], name), f"macro/{cell['name']}/{name}"

    def evaluate(self, cell):
        kind, pins = cell["kind"], cell["pins"]
        words = {name: [self.values[bit] for bit in bits] for name, bits in pins.items() if name != "Y"}
        keys = {name: [self.keys[bit] for bit in bits] for name, bits in pins.items() if name != "Y"}
        outputs = pins.get("Y", [])
        width = len(outputs)

        def extend(values):
            values = list(values)
            return ([0] * (width - len(values)) + values)[-width:] if width else values

        result = None
        if kind in BITWISE:
            result = [BITWISE[kind](a, b) for a, b in zip(extend(words["A"]), extend(words["B"]))]
        elif kind == "$not":
            result = [~a & MASK for a in extend(words["A"])]
        elif kind == "$mux":
            select = words["S"][0]
            result = [(a & ~select | b & select) & MASK for a, b in zip(words["A"], words["B"])]
        elif kind in ("$eq", "$ne", "$logic_not", "$reduce_or", "$reduce_and", "$reduce_bool",
                      "$logic_and", "$logic_or"):
            if kind in ("$eq", "$ne"):
                size = max(len(words["A"]), len(words["B"]))
                a = [0] * (size - len(words["A"])) + words["A"]
                b = [0] * (size - len(words["B"])) + words["B"]
                equal = MASK
                for x, y in zip(a, b):
                    equal &= ~(x ^ y)
                bit = equal & MASK if kind == "$eq" else ~equal & MASK
            else:
                any_a = 0
                all_a = MASK
                for x in words["A"]:
                    any_a |= x
                    all_a &= x
                if kind == "$logic_not":
                    bit = ~any_a & MASK
                elif kind in ("$reduce_or", "$reduce_bool"):
                    bit = any_a
                elif kind == "$reduce_and":
                    bit = all_a
                else:
                    any_b = 0
                    for x in words["B"]:
                        any_b |= x
                    bit = any_a & any_b if kind == "$logic_and" else any_a | any_b
            result = extend([bit])
        if result is not None and not cell["signed"]:
            for bit, word in zip(outputs, result):
                self.values[bit] = word
                self.keys[bit] = None
            return
        # unknown function: a word from the structural key of the inputs
        key = kind + "(" + ";".join(f"{name}:{','.join(self.key(bits))}" for name, bits in sorted(pins.items())
                                    if name != "Y") + ")"
        for index, bit in enumerate(outputs):
            self.values[bit] = random_word(self.seed, key, str(index))
            self.keys[bit] = f"{key}[{index}]"

    def key(self, bits):
        found = []
        for bit in bits:
            if self.keys.get(bit) is None:
                self.keys[bit] = f"w{self.values[bit] & 0xffffffffffffffff:x}"
            found.append(self.keys[bit])
        return found

    def cone_cells(self, bit):
        seen, cells, stack = set(), [], [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.alias:
                stack.append(self.alias[current])
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0]["kind"].startswith(("$dff", "$adff", "$sdff", "fakeregfile", "ICG")):
                continue
            cells.append(driver[0])
            stack.extend(bit for name, bits in driver[0]["pins"].items() if name != "Y" for bit in bits)
        return cells


# Module outputs that the RTL patch changes, as reference bits. The patched
# files name the modules, and the RTL's instances give their paths.
def changed_module_outputs(patch_path, rtl_dir, top):
    changed = re.findall(r"^\+\+\+ b/(\S+)", open(patch_path).read(), re.M)
    modules, instances, outputs = {}, defaultdict(list), {}
    sources = {}
    import glob
    import os
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        text = open(path).read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            sources[name] = (os.path.basename(path), text)
    touched = {os.path.basename(path) for path in changed}
    for name, (file_name, text) in sources.items():
        body = text[text.index("module " + name):]
        header = body[:body.index(");")]
        outputs[name] = re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\w+::\w+\s+|\w+_t\s+)?(?:\[[^\]]+\]\s*)?(\w+)", header)
        for child, instance in re.findall(r"^\s*(pc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body, re.M):
            if child != name:
                instances[name].append((child, instance))
    paths = {}

    def walk(module, prefix):
        for child, instance in instances.get(module, []):
            path = f"{prefix}{instance}"
            paths.setdefault(child, []).append(path)
            walk(child, path + ".")
    walk(top, "")
    found = []
    for name, (file_name, _) in sorted(sources.items()):
        if file_name not in touched or name == top:
            continue
        if name not in paths:
            raise Failure(f"module {name} of the patch has no instance")
        for path in paths[name]:
            for port in outputs[name]:
                found.append(f"{path}.{port}")
    return found


# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, new, base, library, seed):
        self.new, self.base, self.library, self.seed = new, base, library, seed
        self.new_values = new.simulate(seed)
        self.added = {}
        self.added_values = {}
        self.base_values = base.simulate(seed)
        self.counter = 0
        self.notes = []
        self.built = {}
        self.moved = []
        self.rounds = []

    def mismatches(self, values):
        new_points, base_points = self.new.endpoints(), self.base.endpoints()
        missing = [point for point in new_points if point not in base_points]
        if missing:
            raise Failure(f"{len(missing)} endpoints of the new netlist are not in the layout, such as {missing[0]}")
        return sorted(point for point, net in new_points.items()
                      if self.new_values.get(net) != values.get(base_points[point]))

    def candidates(self, values, missed):
        new_points = self.new.endpoints()
        return [(point, new_points[point]) for point in missed]

    def match(self, net, signatures):
        for base_net in signatures.get(self.new_values[net], []):
            if self.new.support(net) == self.base.support(base_net):
                return base_net
        return None

    def build(self, net, signatures):
        if net in self.built:
            return self.built[net]
        found = self.match(net, signatures)
        if found is not None:
            self.built[net] = found
            return found
        driver = self.new.driver.get(net)
        if not driver or driver[0] == "port" or self.new.is_source(driver[0]):
            raise Failure(f"{net} of the new netlist has no counterpart in the layout")
        master, pins = self.new.cells[driver[0]]
        name = PREFIX + re.sub(r"[^\w.]", "_", driver[0])
        output = PREFIX + "net_" + re.sub(r"[^\w.]", "_", net)
        self.built[net] = output
        connections = {}
        for pin in self.library.cell(master)["inputs"]:
            connections[pin] = self.build(pins[pin], signatures)
        connections[driver[1]] = output
        self.added[name] = [master, connections]
        return output

    # A changed module output that the layout carries on one net is rebuilt
    # from the patched reference, and that net's loads move to the new net.
    def reference_points(self, base_reference, new_reference, outputs):
        for reference in (base_reference, new_reference):
            reference.registers = {name.split("$")[0]: name for name in self.base.cells
                                   if self.base.is_source(name) and "$" in name}
        values = self.base.simulate(self.seed)
        signatures = self.signatures(values)
        changed = []
        for output in outputs:
            bits = new_reference.bits(output)
            for bit in bits:
                driver = new_reference.driver.get(new_reference.resolve(bit))
                if driver and driver[0]["kind"].startswith(("$dff", "$adff", "$sdff")):
                    continue
                if base_reference.value(bit) != new_reference.value(bit):
                    changed.append(bit)
        cones = {bit: {id(cell) for cell in new_reference.cone_cells(bit)} for bit in changed}
        primary = [bit for bit in changed
                   if not any(other != bit and self.reference_driver(new_reference, other) in cones[bit]
                              for other in changed)]
        for bit in primary:
            name = new_reference.register_name(bit)
            old_word, new_word = base_reference.value(bit), new_reference.value(bit)
            carriers = [(net, False) for net in signatures.get(old_word, []) if self.is_root(net)]
            carriers += [(net, True) for net in signatures.get(~old_word & MASK, []) if self.is_root(net)]
            if not carriers:
                self.notes.append(f"{name}: no net of the layout carries it, so its endpoints are patched")
                continue
            saved = (dict(self.added), dict(self.added_values), self.counter)
            try:
                positive = self.map_bit(new_reference, bit, signatures)
                sources = [self.literal(positive, new_word ^ (MASK if inverted else 0), signatures)
                           for _, inverted in carriers]
            except Failure as failure:
                self.added, self.added_values, self.counter = saved
                self.notes.append(f"{name}: {failure}, so its endpoints are patched")
                continue
            for (carrier, _), source in zip(carriers, sources):
                for load in sorted(self.base.loads.get(carrier, [])):
                    if load[0] == "port":
                        raise Failure(f"{carrier} drives port {load[1]} directly")
                    self.moved.append({"pin": list(load), "from": carrier, "to": source, "change": name})
                    self.connect(load, source)
            self.commit_added()
            self.base_values = self.base.simulate(self.seed)
            self.added_values = {}
            signatures = self.signatures(self.base_values)
            self.rounds.append({"round": 0, "change_point": name,
                                "carriers": [net for net, _ in carriers]})

    def reference_driver(self, reference, bit):
        driver = reference.driver.get(reference.resolve(bit))
        return id(driver[0]) if driver else None

    def is_root(self, net):
        driver = self.base.driver.get(net)
        return bool(driver) and driver[0] != "port" and not self.base.is_source(driver[0]) \
            and not self.library.is_buffer(self.base.cells[driver[0]][0])

    def signatures(self, values):
        found = defaultdict(list)
        for net, value in values.items():
            found[value].append(net)
        for net, value in self.added_values.items():
            found[value].append(net)
        return found

    # A net that carries the reference bit or its complement
    def map_bit(self, reference, bit, signatures):
        word = reference.value(bit)
        for wanted in (word, ~word & MASK):
            for net in signatures.get(wanted, []):
                return net
        driver = reference.driver.get(reference.resolve(bit))
        if driver is None or driver[0]["kind"].startswith(("$dff", "$adff", "$sdff", "fakeregfile", "ICG")):
            raise Failure(f"{reference.register_name(bit)} has no net in the layout")
        cell = driver[0]
        inputs = []
        for name, bits in sorted(cell["pins"].items()):
            if name != "Y":
                for child in bits:
                    if child[0] != "const":
                        net = self.map_bit(reference, child, signatures)
                        if net not in inputs:
                            inputs.append(net)
        return self.gate(word, inputs, signatures)

    # The simplest kit cell that makes the wanted word from the given nets,
    # with inverters on them if no cell fits without
    def gate(self, word, inputs, signatures, allow_inverters=True):
        import itertools
        values = {net: self.value_of(net) for net in inputs}
        for master in self.gate_masters():
            cell = self.library.cell(master)
            pins = cell["inputs"]
            if len(pins) < len(inputs) or len(pins) > len(inputs) + 1:
                continue
            function = self.library.evaluator(master, list(cell["outputs"])[0])
            for choice in itertools.product(inputs, repeat=len(pins)):
                if set(choice) != set(inputs):
                    continue
                if function(*[values[net] for net in choice]) == word:
                    return self.add_cell(master, dict(zip(pins, choice)), word)
        if allow_inverters:
            complements = [self.literal(net, ~values[net] & MASK, signatures) for net in inputs]
            for count in range(1, len(inputs) + 1):
                for chosen in itertools.combinations(range(len(inputs)), count):
                    trial = [complements[index] if index in chosen else net for index, net in enumerate(inputs)]
                    try:
                        return self.gate(word, trial, signatures, allow_inverters=False)
                    except Failure:
                        continue
        raise Failure(f"no kit cell makes a word from {inputs}")

    def literal(self, net, word, signatures):
        if self.value_of(net) == word:
            return net
        for other in signatures.get(word, []):
            return other
        if self.value_of(net) != ~word & MASK:
            raise Failure(f"{net} is neither the word nor its complement")
        return self.add_cell(self.inverter_master(), {"A": net}, word)

    def value_of(self, net):
        if net in self.added_values:
            return self.added_values[net]
        return self.base_values[net]

    def add_cell(self, master, connections, word):
        self.counter += 1
        name = f"{PREFIX}gate{self.counter}"
        output = f"{PREFIX}net{self.counter}"
        cell = self.library.cell(master)
        connections = dict(connections)
        connections[list(cell["outputs"])[0]] = output
        self.added[name] = [master, connections]
        self.added_values[output] = word
        return output

    def gate_masters(self):
        if not hasattr(self, "_masters"):
            order = ["INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2", "XOR2xp5", "XNOR2xp5",
                     "NAND3xp33", "NOR3xp33", "AND3x1", "OR3x1", "AOI21xp5", "OAI21xp5", "AO21x1",
                     "OA21x2", "AOI22xp5", "OAI22xp5", "AO22x1", "OA22x2", "AND4x1", "OR4x1",
                     "NAND4xp25", "NOR4xp25"]
            self._masters = [f"{name}_ASAP7_75t_R" for name in order
                             if f"{name}_ASAP7_75t_R" in self.library.cells]
        return self._masters

    def inverter_master(self):
        return "INVx1_ASAP7_75t_R"

    def apply(self):
        for round_number in range(1, 6):
            values = self.base.simulate(self.seed)
            missed = self.mismatches(values)
            if not missed:
                return
            signatures = defaultdict(list)
            for base_net, value in values.items():
                driver = self.base.driver.get(base_net)
                if driver and driver[0] != "port" and not self.base.is_source(driver[0]) \
                        and self.library.is_buffer(self.base.cells[driver[0]][0]):
                    signatures[value].append(base_net)
                else:
                    signatures[value].insert(0, base_net)
            found = self.candidates(values, missed)
            nets = {net for _, net in found}
            primary = [(point, net) for point, net in found
                       if not (self.new.cone(net) - {net}) & nets]
            if not primary:
                raise Failure(f"round {round_number}: {len(missed)} endpoints differ and no change point was found")
            for point, net in sorted(primary):
                source = self.build(net, signatures)
                tops = [self.walk_up(point, {point})]
                for top in sorted(tops):
                    self.moved.append({"pin": list(top), "from": self.pin_net(top), "to": source,
                                       "change": list(point)})
                    self.connect(top, source)
                self.commit_added()
            self.rounds.append({"round": round_number, "endpoints": len(missed),
                                "change_points": [[list(point), net] for point, net in sorted(primary)]})
        values = self.base.simulate(self.seed)
        missed = self.mismatches(values)
        if missed:
            raise Failure(f"{len(missed)} endpoints still differ after five rounds, such as {missed[0]}")

    def pin_net(self, point):
        name, pin = point
        return pin if name == "port" else self.base.cells[name][1][pin]

    def connect(self, point, net):
        name, pin = point
        if name == "port":
            raise Failure(f"output port {pin} would need a new driver")
        self.base.cells[name][1][pin] = net

    # Climb from a pin through buffers whose every leaf load is among the
    # changed pins, so that the repair buffers below stay in place.
    def walk_up(self, point, points):
        while True:
            net = self.pin_net(point)
            driver = self.base.driver.get(net)
            if not driver or driver[0] == "port":
                return point
            master = self.base.cells[driver[0]][0]
            if self.base.is_source(driver[0]) or not self.library.is_buffer(master):
                return point
            if not self.leaves(net) <= points:
                return point
            buffer_input = self.library.cell(master)["inputs"][0]
            point = (driver[0], buffer_input)

    def leaves(self, net):
        return self.leaves_of(self.base, net)

    # Loads of a net through buffers, or of one load alone
    def leaves_of(self, netlist, net, only=None):
        found = set()
        for name, pin in ([only] if only else netlist.loads.get(net, [])):
            if name != "port" and not netlist.is_source(name) \
                    and self.library.is_buffer(netlist.cells[name][0]):
                output = list(self.library.cell(netlist.cells[name][0])["outputs"])[0]
                if output in netlist.cells[name][1]:
                    found |= self.leaves_of(netlist, netlist.cells[name][1][output])
            else:
                found.add((name, pin))
        return found

    def commit_added(self):
        for name, cell in self.added.items():
            if name in self.base.cells and self.base.cells[name] is not cell:
                raise Failure(f"{name} already exists in the layout")
            self.base.cells[name] = cell
        self.base.index()

    def dead(self):
        dead, changed = set(), True
        while changed:
            changed = False
            for name, (master, pins) in self.base.cells.items():
                if name in dead or self.base.is_source(name):
                    continue
                outputs = [pins[pin] for pin in self.library.cell(master)["outputs"] if pin in pins]
                if outputs and all(all(load[0] in dead for load in self.base.loads.get(net, []))
                                   for net in outputs):
                    dead.add(name)
                    changed = True
        return sorted(dead)


# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------

def write_tcl(path, patch):
    lines = ["# Generated by eco/gate_patch.py from the resynthesized netlist; do not edit", ""]
    moved = " ".join("{" + f"{move['pin'][0]}/{move['pin'][1]}" + "}" for move in patch.moved)
    lines += [f"set moved_pins [list {moved}]", "",
              "# The database keeps the brackets of a name escaped.",
              "proc eco_find {kind name} {",
              "    set block [ord::get_db_block]",
              "    foreach form [list $name [string map {[ \\\\[ ] \\\\]} $name]] {",
              "        set object [$block find$kind $form]",
              "        if {$object ne \"NULL\"} {",
              "            return $object",
              "        }",
              "    }",
              "    error \"no $kind $name in the database\"",
              "}", "",
              "proc apply_patch {} {",
              "    global eco_cells", "    set block [ord::get_db_block]", "    set db [ord::get_db]"]
    nets = sorted({connections[pin] for master, connections in patch.added.values()
                   for pin in connections if patch.library.is_output(master, pin)})
    for net in nets:
        lines.append(f"    odb::dbNet_create $block {{{net}}}")
    for name, (master, connections) in sorted(patch.added.items()):
        lines.append(f"    set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        for pin, net in sorted(connections.items()):
            lines.append(f"    [$inst findITerm {pin}] connect [eco_find Net {{{net}}}]")
        lines.append("    lappend eco_cells $inst")
    for move in patch.moved:
        name, pin = move["pin"]
        lines.append(f"    set iterm [[eco_find Inst {{{name}}}] findITerm {pin}]")
        lines.append("    $iterm disconnect")
        lines.append(f"    $iterm connect [eco_find Net {{{move['to']}}}]")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference", nargs=2, required=True, metavar=("BASE", "NEW"),
                        help="reference netlists of the frozen and the patched RTL")
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--top", default="pevensey_clip")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        library = Library(arguments.lib)
        new = Netlist(arguments.new, library)
        base = Netlist(arguments.layout, library)
        patch = Patch(new, base, library, arguments.seed)
        first = patch.mismatches(base.simulate(arguments.seed))
        outputs = changed_module_outputs(arguments.rtl_patch, arguments.rtl, arguments.top)
        references = [Reference(path, arguments.seed) for path in arguments.reference]
        patch.reference_points(*references, outputs)
        patch.apply()
        dead = patch.dead()
        second = Patch(new, base, library, arguments.seed + 1)
        again = second.mismatches(base.simulate(arguments.seed + 1))
        if again:
            raise Failure(f"{len(again)} endpoints differ under a second seed, such as {again[0]}")
    except Failure as failure:
        print(f"gate_patch: {failure}", file=sys.stderr)
        return 1

    write_tcl(arguments.tcl, patch)
    record = {"endpoints": [list(point) for point in first], "rounds": patch.rounds,
              "added": {name: {"master": master, "pins": pins} for name, (master, pins) in patch.added.items()},
              "moved": patch.moved, "dead": dead}
    json.dump(record, open(arguments.json, "w"), indent=1)

    types = defaultdict(int)
    for master, _ in patch.added.values():
        types[master] += 1
    lines = [f"Endpoints that differ      {len(first)}"]
    lines += [f"  {name}/{pin}" for name, pin in first]
    lines += [f"Cells added                {len(patch.added)}"]
    lines += [f"  {count:4d}  {master}" for master, count in sorted(types.items())]
    lines += [f"Pins moved                 {len(patch.moved)}"]
    lines += [f"  {move['pin'][0]}/{move['pin'][1]}: {move['from']} -> {move['to']}" for move in patch.moved]
    lines += [f"Gates left without loads   {len(dead)}"]
    lines += [f"  {name} ({base.cells[name][0]})" for name in dead]
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
