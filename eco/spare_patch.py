#!/usr/bin/env python3
# ============================================================================
#  spare_patch.py
#  ECO 2's gate-level patch, mapped onto spare cells
# ============================================================================

import argparse
import json
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from netlist import MASK, Failure, Library, Netlist, random_word  # noqa: E402
import spare_report  # noqa: E402

NET_PREFIX = "eco2_"
SEEDS = (1, 2)

# New registers of the patched synthesis: the clock they need, the register
# of release 1.4 whose enable and reset they share, and how that register is
# loaded (a synchronous reset with an enable, a clock gate, or an enable that
# also takes the reset).
REGISTERS = [
    {"gate": "fabric_keep", "register": "u_ahb.cull[3]$_SDFFE_PP0P_", "clock": "hclk",
     "sibling": "u_ahb.cull[2]$_SDFFE_PP0P_", "form": "reset_enable",
     "sibling_data": ("port", "hwdata[2]"), "data": ("port", "hwdata[3]")},
    {"gate": "held_keep", "register": "u_ahb.u_commit_send.held_cull[3]$_DFF_P_", "clock": "hclk",
     "sibling": "u_ahb.u_commit_send.held_cull[2]$_DFF_P_", "form": "clock_gate",
     "data": ("register", "fabric_keep")},
    {"gate": "capture_keep", "register": "u_ahb.u_commit_apply.cull[3]$_DFF_P_", "clock": "clk",
     "sibling": "u_ahb.u_commit_apply.cull[2]$_DFF_P_", "form": "clock_gate",
     "data": ("register", "held_keep")},
    {"gate": "active_keep", "register": "u_ahb.u_commit_apply.active_config[9]$_DFFE_PP_", "clock": "clk",
     "sibling": "u_ahb.u_commit_apply.active_config[8]$_DFFE_PP_", "form": "enable_with_reset",
     "sibling_data": ("register", "u_ahb.u_commit_apply.cull[1]$_DFF_P_"),
     "data": ("register", "capture_keep")},
]

# Nets that carry a wanted function but cannot take a new load in metal:
# the router found no way to their pins past the held wires.
UNREACHABLE = {
    "net751": "data_index[1]; its pins at rebuffer751/Y and _12416_/B2 are walled in by held wires, and the "
              "held route ended with 4 violations against _00372_ on M3",
}

# Registers of the read path, by their RTL names
READ_VALID = "u_ahb.data_valid$_SDFF_PP0_"
READ_WRITE = "u_ahb.data_write$_SDFF_PP0_"
READ_INDEX = "u_ahb.data_index[{}]$_SDFF_PP0_"
INDEX_CULL = 7
COVERS_AREA = "u_assembler.u_cull.covers_area_q$_DFFE_PP_"


# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, new, base, library, positions):
        self.new, self.base, self.library, self.positions = new, base, library, positions
        self.values = {seed: base.simulate(seed) for seed in SEEDS}
        self.new_values = {seed: new.simulate(seed) for seed in SEEDS}
        self.gates = {}
        self.flops = {}
        self.moves = []
        self.notes = []
        self.index = defaultdict(list)
        for net, word in self.values[SEEDS[0]].items():
            if self.usable(net):
                self.index[word].append(net)

    # Clock, scan and spare nets carry no logic that a patch may use.
    def usable(self, net):
        if net.startswith(("spare_", "clknet", "scan_", "clk", "hclk")) or net in ("scan_en",):
            return False
        driver = self.base.driver.get(net)
        if driver is None:
            return False
        if driver[0] != "port":
            master = self.base.cells[driver[0]][0]
            if master.startswith(("ICG", "TIE")):
                return False
        return True

    def source_word(self, kind, name, seed, inverted=False):
        if kind == "port":
            word = random_word(seed, "port", name)
        else:
            word = ~random_word(seed, name, "QN") & MASK
        return ~word & MASK if inverted else word

    def source_words(self, kind, name, inverted=False):
        return {seed: self.source_word(kind, name, seed, inverted) for seed in SEEDS}

    def net_words(self, net, inverted=False):
        return {seed: (~self.values[seed][net] & MASK) if inverted else self.values[seed][net] for seed in SEEDS}

    # The net of the layout that carries a function (its word under each
    # seed), nearest to a place; input ports are left to their buffers.
    def find(self, words, near=None, required=True, what=""):
        nets = [net for net in self.index.get(words[SEEDS[0]], [])
                if all(self.values[seed][net] == words[seed] for seed in SEEDS) and net not in UNREACHABLE]
        nets = [net for net in nets if self.base.driver[net][0] != "port"] or nets
        if not nets:
            if required:
                raise Failure(f"no net of the layout carries {what or 'the function'}")
            return None
        if near is None:
            return sorted(nets)[0]
        return min(nets, key=lambda net: (self.distance(self.driver_place(net), near), net))

    def driver_place(self, net):
        driver = self.base.driver[net]
        if driver[0] == "port":
            return self.positions.get(("port", driver[1]))
        return self.positions.get(driver[0])

    @staticmethod
    def distance(first, second):
        if first is None or second is None:
            return 0.0
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Clock gate in front of a register: up the clock tree's buffers
    def clock_gate(self, register):
        net = self.base.cells[register][1]["CLK"]
        for _ in range(64):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                raise Failure(f"{register} has no clock gate")
            master, pins = self.base.cells[driver[0]]
            if master.startswith("ICG"):
                return driver[0], pins["ENA"]
            if not self.library.is_buffer(master) and not master.startswith("INV"):
                raise Failure(f"{register}'s clock passes {driver[0]} ({master})")
            net = pins[self.library.cell(master)["inputs"][0]]
        raise Failure(f"{register}'s clock tree is deeper than 64 cells")

    def fanin(self, net, depth):
        found, frontier = set(), {net}
        for _ in range(depth):
            following = set()
            for current in frontier:
                driver = self.base.driver.get(current)
                if not driver or driver[0] == "port" or self.base.is_source(driver[0]):
                    continue
                master, pins = self.base.cells[driver[0]]
                for pin in self.library.cell(master)["inputs"]:
                    if pin in pins and self.usable(pins[pin]):
                        following.add(pins[pin])
            found |= following
            frontier = following
        return sorted(found)

    # The enable and reset nets of a register of release 1.4, found by the
    # function that its D input makes of them
    def enable_and_reset(self, spec):
        sibling = spec["sibling"]
        if sibling not in self.base.cells:
            raise Failure(f"{sibling} is not in the layout")
        d_net = self.base.cells[sibling][1]["D"]
        held = {seed: self.source_word("register", sibling, seed) for seed in SEEDS}
        data = {seed: self.source_word(*spec["sibling_data"], seed) for seed in SEEDS}
        d_words = {seed: self.values[seed][d_net] for seed in SEEDS}
        candidates = self.fanin(d_net, 5)
        place = self.positions.get(sibling)
        for enable in candidates:
            for reset in candidates:
                if enable == reset:
                    continue
                good = True
                for seed in SEEDS:
                    e, r = self.values[seed][enable], self.values[seed][reset]
                    if spec["form"] == "reset_enable":
                        wanted = r & ((e & data[seed]) | (~e & held[seed]))
                    else:
                        wanted = (e & r & data[seed]) | (~e & held[seed])
                    if wanted & MASK != d_words[seed]:
                        good = False
                        break
                if good:
                    return (self.find(self.net_words(enable), place, what=f"{sibling}'s enable"),
                            self.find(self.net_words(reset), place, what=f"{sibling}'s reset"))
        raise Failure(f"no enable and reset of {sibling} found in the fan-in of its D input")

    def complement(self, net, near):
        return self.find(self.net_words(net, inverted=True), near, required=False)

    # gates
    def gate(self, name, kind, pins, output=None):
        if name in self.gates:
            raise Failure(f"patch gate {name} twice")
        self.gates[name] = {"kind": kind, "pins": pins, "output": output or NET_PREFIX + name}
        return self.gates[name]["output"]

    def inverted(self, name, net, near):
        found = self.complement(net, near) if net in self.values[SEEDS[0]] else None
        if found:
            return found
        return self.gate(name, "inv", {"A": net})

    # ------------------------------------------------------------------------
    #  New registers
    # ------------------------------------------------------------------------

    def registers(self):
        for spec in REGISTERS:
            if spec["register"] not in self.new.cells:
                raise Failure(f"{spec['register']} is not in the patched synthesis")
            if spec["register"] in self.base.cells:
                raise Failure(f"{spec['register']} is already in the layout")
            self.flops[spec["gate"]] = {"register": spec["register"], "clock": spec["clock"],
                                        "output": NET_PREFIX + spec["gate"], "d": None}

        for spec in REGISTERS:
            name = spec["gate"]
            own = self.flops[name]["output"]
            place = self.positions.get(spec["sibling"])
            kind, source = spec["data"]
            if spec["form"] == "reset_enable":
                enable, reset = self.enable_and_reset(spec)
                data = self.find(self.source_words(kind, source), place, what=source)
                held = self.gate(f"{name}_hold", "nor2", {"A": enable, "B": own})
                d = self.gate(f"{name}_next", "ao32",
                              {"A1": enable, "A2": data, "A3": reset, "B1": held, "B2": reset})
                self.notes.append(f"{name}: enable {enable}, reset {reset}, data {data}")
            elif spec["form"] == "clock_gate":
                gate, enable = self.clock_gate(spec["sibling"])
                source_output = self.flops[source]["output"]
                disable = self.inverted(f"{name}_disable", enable, place)
                d = self.gate(f"{name}_next", "aoi22",
                              {"A1": enable, "A2": source_output, "B1": disable, "B2": own})
                self.notes.append(f"{name}: enable {enable} of clock gate {gate}, disable {disable}")
            else:
                enable, reset = self.enable_and_reset(spec)
                source_output = self.flops[source]["output"]
                data = self.gate(f"{name}_data", "inv", {"A": source_output})
                held = self.gate(f"{name}_hold", "nor2", {"A": enable, "B": own})
                d = self.gate(f"{name}_next", "ao32",
                              {"A1": enable, "A2": reset, "A3": data, "B1": held, "B2": held})
                self.notes.append(f"{name}: enable {enable}, reset {reset}")
            self.flops[name]["d"] = d

    # ------------------------------------------------------------------------
    #  Changed endpoints
    # ------------------------------------------------------------------------

    def changed(self):
        new_points, base_points = self.new.endpoints(), self.base.endpoints()
        registers = {flop["register"] for flop in self.flops.values()}
        missing = sorted(point for point in new_points if point not in base_points and point[0] not in registers)
        if missing:
            raise Failure(f"{len(missing)} endpoints of the patched synthesis are not in the layout, such as "
                          f"{missing[0]}")
        return sorted(point for point in new_points if point in base_points and
                      any(self.new_values[seed].get(new_points[point]) != self.values[seed].get(base_points[point])
                          for seed in SEEDS))

    # The keep bit joins the pixel-centre term at one input of the register's
    # D logic: the input whose word, or'ed with the keep bit, gives the new
    # D word.
    def covers_term(self, point):
        name, pin = point
        d_net = self.base.cells[name][1][pin]
        driver, output = self.base.driver[d_net]
        master, pins = self.base.cells[driver]
        inputs = self.library.cell(master)["inputs"]
        function = self.library.evaluator(master, output)
        keep = self.flops["active_keep"]["output"]
        for chosen in inputs:
            net = pins[chosen]
            if list(pins[p] for p in inputs).count(net) != 1:
                continue
            good = True
            for seed in SEEDS:
                kept = ~random_word(seed, self.flops["active_keep"]["register"], "QN") & MASK
                words = [self.values[seed][pins[p]] | (kept if p == chosen else 0) for p in inputs]
                target = self.new_values[seed][self.new.cells[name][1][pin]]
                if function(*words) != target:
                    good = False
                    break
            if good:
                place = self.positions.get(driver)
                low = self.complement(net, place)
                if low:
                    term = self.gate("covers_keep", "nand2", {"A": low, "B": keep})
                else:
                    kept_net = self.gate("covers_keep_bit", "inv", {"A": keep})
                    term = self.gate("covers_keep", "or2", {"A": net, "B": kept_net})
                self.moves.append({"instance": driver, "pin": chosen, "from": net, "to": term})
                self.notes.append(f"{name}/{pin}: the keep bit joins {driver}/{chosen} ({net})")
                return
        raise Failure(f"no input of {driver} takes the keep bit to give {name}/{pin}")

    # An output port's last cell: its input moves to the patch gate.
    def port_input(self, port):
        driver = self.base.driver.get(port)
        if driver is None or driver[0] == "port":
            raise Failure(f"{port} has no driving cell")
        master, pins = self.base.cells[driver[0]]
        if not self.library.is_buffer(master):
            raise Failure(f"{port} is driven by {driver[0]} ({master}), not by a buffer")
        pin = self.library.cell(master)["inputs"][0]
        return driver[0], pin, pins[pin]

    def read_words(self, seed):
        valid = self.source_word("register", READ_VALID, seed)
        write = self.source_word("register", READ_WRITE, seed)
        index = [self.source_word("register", READ_INDEX.format(bit), seed) for bit in range(5)]
        return valid & ~write & MASK, index

    def index_literal(self, bit, value, near):
        words = self.source_words("register", READ_INDEX.format(bit), inverted=not value)
        return self.find(words, near, what=f"data_index[{bit}] = {value}")

    # Output bits: the old bit with a term added or removed. A term that one
    # net of the layout already carries is used as it is.
    def read_bit(self, point):
        port = point[1]
        cell, pin, old = self.port_input(port)
        place = self.positions.get(cell)
        targets = {seed: self.new_values[seed][port] for seed in SEEDS}
        olds = {seed: self.values[seed][old] for seed in SEEDS}
        bit = port.split("[")[1].rstrip("]")

        # a term in one net
        for nets in self.index.values():
            for net in nets:
                for form in ("and", "and_not", "or", "or_not"):
                    if all(self.apply_form(form, olds[seed], self.values[seed][net]) == targets[seed]
                           for seed in SEEDS):
                        term = self.find(self.net_words(net), place)
                        self.term_gate(f"read_{bit}", form, old, term, place)
                        self.moves.append({"instance": cell, "pin": pin, "from": old,
                                           "to": NET_PREFIX + f"read_{bit}"})
                        self.notes.append(f"{port}: {form} with {term}")
                        return

        # the fabric register read back: old | (read & index == CULL & keep)
        keep = self.flops["fabric_keep"]["output"]
        fabric = "fabric_keep"
        ok = True
        for seed in SEEDS:
            read, index = self.read_words(seed)
            kept = ~random_word(seed, self.flops[fabric]["register"], "QN") & MASK
            decode = read
            for position in range(5):
                decode &= index[position] if (INDEX_CULL >> position) & 1 else ~index[position]
            if (olds[seed] | (decode & kept)) & MASK != targets[seed]:
                ok = False
        if not ok:
            raise Failure(f"{port} changes in a way that no patch form here gives")
        not_read = self.find({seed: ~self.read_words(seed)[0] & MASK for seed in SEEDS}, place,
                             what="the read strobe's complement")
        read_keep = self.gate(f"read_{bit}_strobe", "nor2", {"A": not_read, "B": keep})
        index_high = self.gate(f"read_{bit}_index", "and5",
                               {"A": read_keep,
                                "B": self.index_literal(4, (INDEX_CULL >> 4) & 1, place),
                                "C": self.index_literal(3, (INDEX_CULL >> 3) & 1, place),
                                "D": self.index_literal(2, (INDEX_CULL >> 2) & 1, place),
                                "E": self.index_literal(1, (INDEX_CULL >> 1) & 1, place)})
        self.gate(f"read_{bit}", "ao22", {"A1": index_high, "A2": self.index_literal(0, INDEX_CULL & 1, place),
                                          "B1": old, "B2": old})
        self.moves.append({"instance": cell, "pin": pin, "from": old, "to": NET_PREFIX + f"read_{bit}"})
        self.notes.append(f"{port}: or'ed with the CULL read of the fabric bit")

    @staticmethod
    def apply_form(form, old, term):
        if form == "and":
            return old & term
        if form == "and_not":
            return old & ~term & MASK
        if form == "or":
            return old | term
        return (old | ~term) & MASK

    def term_gate(self, name, form, old, term, place):
        if form == "and":
            self.gate(name, "and2", {"A": old, "B": term})
        elif form == "or":
            self.gate(name, "or2", {"A": old, "B": term})
        elif form == "and_not":
            low = self.inverted(f"{name}_term", term, place)
            self.gate(name, "and2", {"A": old, "B": low})
        else:
            low = self.inverted(f"{name}_term", term, place)
            self.gate(name, "or2", {"A": old, "B": low})

    def endpoints(self):
        points = self.changed()
        for point in points:
            if point == (COVERS_AREA, "D"):
                self.covers_term(point)
            elif point[0] == "port" and point[1].startswith("hrdata["):
                self.read_bit(point)
            else:
                raise Failure(f"{point[0]}/{point[1]} changes and no patch form here covers it")
        return points


# ----------------------------------------------------------------------------
#  Spare assignment
# ----------------------------------------------------------------------------

class Assignment:
    def __init__(self, patch, layout, spares, settings, slopes, wire):
        self.patch, self.layout, self.spares, self.settings = patch, layout, spares, settings
        self.slopes, self.resistance, self.capacitance = slopes, wire[0], wire[1]
        self.free = {}
        for cluster, members in spares.clusters.items():
            for kind, name in members.items():
                if kind in settings["kinds"]:
                    self.free[name] = (kind, spares.centre(layout["components"][name]))
        self.used = {}

    def kinds(self, kind):
        if kind == "inv":
            return ("inv_a", "inv_b")
        return (kind,)

    def clock_of(self, name):
        net = self.patch.base.cells[name][1]["CLK"]
        for _ in range(64):
            driver = self.patch.base.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            master, pins = self.patch.base.cells[driver[0]]
            if not self.patch.library.is_buffer(master):
                return None
            net = pins[self.patch.library.cell(master)["inputs"][0]]
        return None

    def net_places(self, net):
        places = []
        driver = self.patch.base.driver.get(net)
        if driver and driver[0] != "port":
            places.append(self.patch.positions.get(driver[0]))
        return [place for place in places if place]

    # The places a patch cell is wired to: drivers of the nets it reads,
    # the pins that move to its output, and other patch cells once placed.
    def anchors(self, name, placed):
        places = []
        cell = self.patch.gates.get(name)
        outputs = {}
        for gate_name, gate in self.patch.gates.items():
            outputs[gate["output"]] = gate_name
        for flop_name, flop in self.patch.flops.items():
            outputs[flop["output"]] = flop_name
        pins = dict(cell["pins"]) if cell else {"D": self.patch.flops[name]["d"]}
        own_output = cell["output"] if cell else self.patch.flops[name]["output"]
        for net in pins.values():
            if net in outputs:
                if outputs[net] in placed:
                    places.append(placed[outputs[net]])
            else:
                places += self.net_places(net)
        for move in self.patch.moves:
            if move["to"] == own_output:
                places.append(self.patch.positions.get(move["instance"]))
        for other, gate in self.patch.gates.items():
            if own_output in gate["pins"].values() and other in placed:
                places.append(placed[other])
        for other, flop in self.patch.flops.items():
            if flop["d"] == own_output and other in placed:
                places.append(placed[other])
        return [place for place in places if place]

    @staticmethod
    def centroid(places):
        return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    def nearest(self, kinds, target, clock=None):
        best = None
        for name, (kind, place) in self.free.items():
            if kind not in kinds or name in self.used.values():
                continue
            if clock and self.clock_of(name) != clock:
                continue
            distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            if best is None or (distance, name) < best[:2]:
                best = (distance, name)
        if best is None:
            raise Failure(f"no free spare of kind {'/'.join(kinds)}" + (f" on {clock}" if clock else ""))
        return best[1]

    def run(self):
        placed = {}
        # a first place for every gate from the layout's pins alone
        first = {}
        for name in self.patch.gates:
            places = self.anchors(name, {})
            if places:
                first[name] = self.centroid(places)
        # flip-flops first, by the gates around them
        for name, flop in self.patch.flops.items():
            near = [first[gate] for gate, cell in self.patch.gates.items()
                    if gate in first and (flop["output"] in cell["pins"].values() or cell["output"] == flop["d"])]
            if not near:
                raise Failure(f"{name} has no placed neighbour to take a spare near")
            spare = self.nearest(("flop",), self.centroid(near), flop["clock"])
            self.used[name] = spare
            placed[name] = self.free[spare][1]
        # gates, the best anchored first
        waiting = list(self.patch.gates)
        while waiting:
            waiting.sort(key=lambda gate: (-len(self.anchors(gate, placed)), gate))
            name = waiting.pop(0)
            places = self.anchors(name, placed)
            if not places:
                raise Failure(f"{name} has nothing placed to take a spare near")
            spare = self.nearest(self.kinds(self.patch.gates[name]["kind"]), self.centroid(places))
            self.used[name] = spare
            placed[name] = self.free[spare][1]
        self.placed = placed

    def rows(self):
        rows = []
        for name, spare in sorted(self.used.items()):
            kind, place = self.free[spare]
            master = self.layout["components"][spare][0]
            places = self.anchors(name, self.placed)
            target = self.centroid(places)
            distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            slope = self.slopes[master]
            cost = slope * self.capacitance * distance + 0.5 * self.resistance * self.capacitance * distance ** 2
            register = self.patch.flops[name]["register"] if name in self.patch.flops else "-"
            component = self.layout["components"][spare]
            rows.append({"gate": name, "kind": kind, "spare": spare, "cell": master,
                         "x_um": component[2] / self.spares.dbu, "y_um": component[3] / self.spares.dbu,
                         "distance_um": distance, "cost_ps": cost, "register": register})
        return rows


# ----------------------------------------------------------------------------
#  Patched netlist and its check
# ----------------------------------------------------------------------------

def output_pin(library, master):
    outputs = list(library.cell(master)["outputs"])
    if len(outputs) != 1:
        raise Failure(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def connections(patch, assignment):
    rows = []
    masters = {}
    for name, spare in assignment.used.items():
        masters[name] = assignment.layout["components"][spare][0]
    for name, gate in sorted(patch.gates.items()):
        spare, master = assignment.used[name], masters[name]
        inputs = patch.library.cell(master)["inputs"]
        if set(gate["pins"]) != set(inputs):
            raise Failure(f"{name}: pins {sorted(gate['pins'])} do not match {master}'s {inputs}")
        for pin in inputs:
            rows.append((spare, pin, gate["pins"][pin]))
        rows.append((spare, output_pin(patch.library, master), gate["output"]))
    for name, flop in sorted(patch.flops.items()):
        spare = assignment.used[name]
        rows.append((spare, "D", flop["d"]))
        rows.append((spare, output_pin(patch.library, masters[name]), flop["output"]))
    for move in patch.moves:
        rows.append((move["instance"], move["pin"], move["to"]))
    return rows


# A register behind a clock gate keeps its state while the gate is shut, so
# the next state, not the D input, is compared.
def next_states(netlist, library, values, seed):
    states = {}
    for point, net in netlist.endpoints().items():
        word = values.get(net)
        name, pin = point
        if name != "port" and pin == "D":
            enable = gate_enable(netlist, library, name)
            if enable is not None:
                held = ~random_word(seed, name, "QN") & MASK
                opened = values[enable] | values.get("scan_en", 0)
                word = (opened & word) | (~opened & held)
        states[point] = word
    return states


def gate_enable(netlist, library, name):
    pins = netlist.cells[name][1]
    net = pins.get("CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master, driver_pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            return driver_pins["ENA"]
        if not library.is_buffer(master) and not master.startswith("INV"):
            return None
        net = driver_pins[library.cell(master)["inputs"][0]]
    return None


def check(patch, assignment, rows):
    base = patch.base
    for instance, pin, net in rows:
        if instance not in base.cells:
            raise Failure(f"{instance} is not in the layout's netlist")
        base.cells[instance][1][pin] = net
    renamed = {}
    for name, flop in patch.flops.items():
        spare = assignment.used[name]
        renamed[flop["register"]] = base.cells.pop(spare)
    base.cells.update(renamed)
    base.index()
    missed = []
    for seed in SEEDS:
        values = base.simulate(seed)
        new_states = next_states(patch.new, patch.library, patch.new_values[seed], seed)
        base_states = next_states(base, patch.library, values, seed)
        for point, word in new_states.items():
            if point not in base_states:
                missed.append((seed, point, "missing"))
            elif word != base_states[point]:
                missed.append((seed, point, "differs"))
    if missed:
        raise Failure(f"{len(missed)} endpoints differ after the patch, such as {missed[0]}")


# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------

HEADER = "# Generated by eco/spare_patch.py from release 1.4's final layout and ECO 2's synthesis; do not edit"


def write_assignment(path, rows):
    columns = ["gate", "kind", "spare", "cell", "x_um", "y_um", "distance_um", "cost_ps", "register"]
    lines = [HEADER, "\t".join(columns)]
    for row in rows:
        cells = []
        for column in columns:
            value = row[column]
            cells.append(f"{value:.3f}" if isinstance(value, float) else str(value))
        lines.append("\t".join(cells))
    open(path, "w").write("\n".join(lines) + "\n")


def write_connections(path, rows):
    lines = [HEADER, "instance\tpin\tnet"] + ["\t".join(row) for row in rows]
    open(path, "w").write("\n".join(lines) + "\n")


# Nets whose pins change: the nets that pins join, the nets that moved pins
# leave, and the tie nets of the spares' cut inputs
def changed_nets(patch, spares, connection_rows):
    nets = set()
    for instance, pin, net in connection_rows:
        nets.add(net)
        old = spares.net_of.get((instance, pin))
        if old is not None:
            nets.add(old)
    return sorted(nets)


def report(patch, points, rows, connection_rows, nets, budget):
    lines = ["Endpoints that differ from release 1.4"]
    lines += [f"  {name}/{pin}" for name, pin in points]
    lines += ["New registers"]
    lines += [f"  {flop['register']} ({flop['clock']})" for flop in patch.flops.values()]
    lines += ["Nets found by function"] + [f"  {note}" for note in patch.notes]
    lines += ["", f"{'gate':<24} {'kind':<6} {'spare':<16} {'distance':>9} {'cost':>7}  register",
              f"{'':<24} {'':<6} {'':<16} {'(um)':>9} {'(ps)':>7}"]
    for row in rows:
        lines.append(f"{row['gate']:<24} {row['kind']:<6} {row['spare']:<16} {row['distance_um']:>9.1f} "
                     f"{row['cost_ps']:>7.2f}  {row['register']}")
    over = [row for row in rows if row["cost_ps"] > budget]
    worst = max(rows, key=lambda row: row["cost_ps"])
    lines += ["", f"Spares used {len(rows)} ({sum(1 for row in rows if row['kind'] == 'flop')} flip-flops), "
              f"pins changed {len(connection_rows)}, nets whose pins change {len(nets)} "
              f"({sum(1 for net in nets if net.startswith(NET_PREFIX))} new, "
              f"{sum(1 for net in nets if net.startswith('spare_'))} spare tie nets)",
              f"Worst wire cost {worst['cost_ps']:.2f} ps ({worst['gate']}), budget {budget:.2f} ps, "
              f"{len(over)} over it"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="final netlist of release 1.4")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of release 1.4")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="the nets whose pins change, one a line")
    arguments = parser.parse_args()

    try:
        settings = spare_report.spare_settings(arguments.settings)
        macros = spare_report.read_lef(arguments.lef)
        layout = spare_report.read_def(arguments.def_file)
        spares = spare_report.Spares(layout, macros, settings, None)
        if spares.group() == 0:
            raise Failure(f"no spare cells in {arguments.def_file}")
        positions = {name: spares.centre(entry) for name, entry in layout["components"].items()
                     if entry[2] is not None}
        library = Library(arguments.lib)
        new = Netlist(arguments.new, library)
        base = Netlist(arguments.layout, library)
        patch = Patch(new, base, library, positions)
        patch.registers()
        points = patch.endpoints()
        slopes = spare_report.read_liberty(arguments.liberty, sorted(set(settings["kinds"].values())))
        assignment = Assignment(patch, layout, spares, settings, slopes, spare_report.wire_rc(arguments.wire_rc))
        assignment.run()
        rows = assignment.rows()
        connection_rows = connections(patch, assignment)
        nets = changed_nets(patch, spares, connection_rows)
        check(patch, assignment, connection_rows)
    except (Failure, spare_report.Failure) as failure:
        print(f"spare_patch: {failure}", file=sys.stderr)
        return 1

    write_assignment(arguments.assignment, rows)
    write_connections(arguments.connections, connection_rows)
    open(arguments.nets, "w").write("".join(f"{net}\n" for net in nets))
    text = report(patch, points, rows, connection_rows, nets, arguments.setup_floor / 2)
    text += "Nets whose pins change\n" + "".join(f"  {net}\n" for net in nets)
    open(arguments.report, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
