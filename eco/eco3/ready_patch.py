#!/usr/bin/env python3
# ============================================================================
#  ready_patch.py
#  ECO 3's vtx_ready mask, mapped onto a spare gate
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))

from netlist import MASK, Failure, Library, Netlist, random_word  # noqa: E402
import spare_patch  # noqa: E402
import spare_report  # noqa: E402

NET_PREFIX = "eco3_"
SEEDS = spare_patch.SEEDS

# The ready register keeps its cell and takes the name that the mended RTL
# gives it.
RENAMES = {"u_vertex.vtx_ready$_DFF_P_": "u_vertex.ready_register$_DFF_P_"}
READY = "u_vertex.ready_register$_DFF_P_"
RESET_RELEASED = "u_reset_sync.q$_DFF_P_"

# Ways to mask the ready with the synchronized reset, in order of choice:
# the cell that makes the ready's true polarity hands its net to a spare
# AND2 that also takes the released reset, or a spare NOR2 takes the
# register's inverted output and the reset, and that cell's output is left
# on a net of its own. The reset is taken from the net of its tree that the
# fewest cells separate from the synchronizer, and of those the nearest,
# because the ready leaves on a port with a 530 ps output budget and the deep
# branches of the reset tree arrive too late for it.
FORMS = ("and2", "nor2")


# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

class ReadyPatch(spare_patch.Patch):
    def __init__(self, new, base, library, positions):
        super().__init__(new, base, library, positions)

    # Every endpoint whose function changes; the mask must cover them all,
    # which the check after the mapping proves on the patched netlist.
    def endpoints(self):
        return self.changed()

    def register_words(self, name, inverted=False):
        return {seed: self.source_word("register", name, seed, inverted) for seed in SEEDS}

    def nets_with(self, words):
        return sorted(net for net in self.index.get(words[SEEDS[0]], [])
                      if all(self.values[seed][net] == words[seed] for seed in SEEDS))

    # The nets of the ready's true polarity whose driver reads none of them:
    # the loads of the function hang below these.
    def roots(self):
        ready = self.nets_with(self.register_words(READY))
        if not ready:
            raise Failure(f"no net of the layout carries {READY}")
        roots = []
        for net in ready:
            driver = self.base.driver[net]
            if driver[0] == "port":
                continue
            master, pins = self.base.cells[driver[0]]
            inputs = [pins[pin] for pin in self.library.cell(master)["inputs"] if pin in pins]
            if not any(net_in in ready for net_in in inputs):
                roots.append(net)
        if len(roots) != 1:
            raise Failure(f"{len(roots)} nets start the ready's fan-out ({', '.join(roots)}), not one")
        return roots[0], ready

    # Cells between a net and the register that starts it
    def depth(self, net):
        for level in range(64):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or self.base.is_source(driver[0]):
                return level
            master, pins = self.base.cells[driver[0]]
            net = pins[self.library.cell(master)["inputs"][0]]
        raise Failure(f"{net} is more than 64 cells from its register")

    def earliest(self, words, place):
        nets = [net for net in self.nets_with(words) if self.usable(net) and self.base.driver[net][0] != "port"]
        if not nets:
            return None
        return min(nets, key=lambda net: (self.depth(net), self.distance(self.driver_place(net), place), net))

    def build(self):
        root, ready = self.roots()
        driver, pin = self.base.driver[root]
        place = self.positions.get(driver)
        released = self.earliest(self.register_words(RESET_RELEASED), place)
        reset = self.earliest(self.register_words(RESET_RELEASED, inverted=True), place)
        inverted = self.nets_with(self.register_words(READY, inverted=True))
        raw = NET_PREFIX + "ready_register"
        for form in FORMS:
            if form == "and2" and released:
                self.moves.append({"instance": driver, "pin": pin, "from": root, "to": raw})
                self.gate("ready_mask", "and2", {"A": raw, "B": released}, output=root)
                self.notes.append(f"{driver}/{pin} drives {raw}, and the mask drives {root} from it and "
                                  f"{released} (reset released, {self.depth(released)} cells from its register)")
                break
            if form == "nor2" and reset and inverted:
                source = min(inverted, key=lambda net: (self.distance(self.driver_place(net), place), net))
                self.moves.append({"instance": driver, "pin": pin, "from": root, "to": raw})
                self.gate("ready_mask", "nor2", {"A": source, "B": reset}, output=root)
                self.notes.append(f"{driver}/{pin} is left on {raw}, and the mask drives {root} from "
                                  f"{source} (ready inverted) and {reset} (reset, {self.depth(reset)} cells from "
                                  f"its register)")
                break
        else:
            raise Failure(f"no form masks {root}: reset released on {released}, reset on {reset}")
        loads = sorted(f"{name}/{load_pin}" for net in ready for name, load_pin in self.base.loads.get(net, []))
        self.notes.append(f"ready nets {', '.join(ready)}; their loads {', '.join(loads)}")
        return root


# ----------------------------------------------------------------------------
#  Base layout
# ----------------------------------------------------------------------------

# ECO 2's spare flip-flops carry their registers, and the renamed register
# takes the mended RTL's name, so that both netlists share the names that
# the random simulation keys on.
def rename_base(base, used_rows):
    renames = dict(RENAMES)
    for row in used_rows:
        if row["register"] != "-":
            renames[row["spare"]] = row["register"]
    for old, new in renames.items():
        if old not in base.cells:
            raise Failure(f"{old} is not in the layout's netlist")
        if new in base.cells:
            raise Failure(f"{new} is already in the layout's netlist")
        base.cells[new] = base.cells.pop(old)
    base.index()


# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------

HEADER = "# Generated by eco/eco3/ready_patch.py from release 1.5's final layout and ECO 3's synthesis; do not edit"


def write_rows(path, columns, rows):
    lines = [HEADER, "\t".join(columns)]
    for row in rows:
        lines.append("\t".join(f"{row[column]:.3f}" if isinstance(row[column], float) else str(row[column])
                               for column in columns))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="final netlist of release 1.5")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of release 1.5")
    parser.add_argument("--used", required=True, help="spare assignment of ECO 2")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--renames", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="the nets whose pins change, one a line")
    arguments = parser.parse_args()

    try:
        settings = spare_report.spare_settings(arguments.settings)
        macros = spare_report.read_lef(arguments.lef)
        layout = spare_report.read_def(arguments.def_file)
        used_rows = spare_report.read_used(arguments.used)
        spares = spare_report.Spares(layout, macros, settings, None)
        if spares.group() == 0:
            raise Failure(f"no spare cells in {arguments.def_file}")
        positions = {name: spares.centre(entry) for name, entry in layout["components"].items()
                     if entry[2] is not None}
        library = Library(arguments.lib)
        new = Netlist(arguments.new, library)
        base = Netlist(arguments.layout, library)
        rename_base(base, used_rows)
        patch = ReadyPatch(new, base, library, positions)
        points = patch.endpoints()
        root = patch.build()
        slopes = spare_report.read_liberty(arguments.liberty, sorted(set(settings["kinds"].values())))
        assignment = spare_patch.Assignment(patch, layout, spares, settings, slopes,
                                            spare_report.wire_rc(arguments.wire_rc))
        for row in used_rows:
            assignment.free.pop(row["spare"], None)
        assignment.run()
        connection_rows = spare_patch.connections(patch, assignment)
        nets = spare_patch.changed_nets(patch, spares, connection_rows)
        drive = spare_patch.Drive(patch, assignment, spare_patch.Drives(arguments.lib),
                                  spare_report.wire_rc(arguments.wire_rc)[1])
        drive.run(nets)
        rows = assignment.rows()
        connection_rows = spare_patch.connections(patch, assignment)
        nets = spare_patch.changed_nets(patch, spares, connection_rows)
        spare_patch.check(patch, assignment, connection_rows)
    except (Failure, spare_report.Failure) as failure:
        print(f"ready_patch: {failure}", file=sys.stderr)
        return 1

    write_rows(arguments.assignment, ["gate", "kind", "spare", "cell", "x_um", "y_um", "distance_um", "cost_ps",
                                      "register"], rows)
    write_rows(arguments.renames, ["instance", "register"],
               [{"instance": old, "register": new} for old, new in sorted(RENAMES.items())])
    open(arguments.connections, "w").write("\n".join([HEADER, "instance\tpin\tnet"] +
                                                     ["\t".join(row) for row in connection_rows]) + "\n")
    open(arguments.nets, "w").write("".join(f"{net}\n" for net in nets))

    budget = arguments.setup_floor / 2
    lines = ["Endpoints that differ from release 1.5"] + [f"  {name}/{pin}" for name, pin in points]
    lines += ["Renamed registers"] + [f"  {old} -> {new}" for old, new in sorted(RENAMES.items())]
    lines += ["Nets found by function"] + [f"  {note}" for note in patch.notes]
    lines += ["", f"{'gate':<24} {'kind':<6} {'spare':<16} {'distance':>9} {'cost':>7}",
              f"{'':<24} {'':<6} {'':<16} {'(um)':>9} {'(ps)':>7}"]
    for row in rows:
        lines.append(f"{row['gate']:<24} {row['kind']:<6} {row['spare']:<16} {row['distance_um']:>9.1f} "
                     f"{row['cost_ps']:>7.2f}")
    over = [row for row in rows if row["cost_ps"] > budget]
    lines += ["", f"Masked net {root}; spares used {len(rows)}, pins changed {len(connection_rows)}, "
                  f"nets whose pins change {len(nets)}",
              f"Wire cost budget {budget:.2f} ps, {len(over)} over it"]
    text = "\n".join(lines) + "\n" + drive.report()
    text += "Nets whose pins change\n" + "".join(f"  {net}\n" for net in nets)
    open(arguments.report, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
