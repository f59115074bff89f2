# ============================================================================
#  netlist.py
#  Netlists, cell functions and random simulation
# ============================================================================

import gzip
import random
import re
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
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
