#!/usr/bin/env python3
# ============================================================================
#  splice_def.py
#  Changed nets' routing spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys
import time


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
#  DEF text
# ----------------------------------------------------------------------------

class Layout:
    """A DEF split around its NETS section, each net kept as its own text."""

    def __init__(self, path):
        self.path = path
        with open(path) as channel:
            text = channel.read()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.find("\nEND NETS\n")
        if start is None or end < 0:
            raise Failure("%s has no NETS section" % path)
        self.before = text[:start.start()]
        self.after = text[end + 1:]
        self.nets = {}
        body = text[start.end():end + 1]
        for statement in re.split(r"(?m)^(?=    - )", body):
            if not statement:
                continue
            if not statement.startswith("    - "):
                raise Failure("%s: text between nets: %r" % (path, statement[:80]))
            name = statement.split(None, 2)[1]
            if name in self.nets:
                raise Failure("%s: net %s twice" % (path, name))
            self.nets[name] = statement

    def text(self):
        body = "".join(self.nets.values())
        return "%sNETS %d ;\n%s%s" % (self.before, len(self.nets), body, self.after)

    def section(self, name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), self.before, re.M | re.S)
        if match is None:
            raise Failure("%s has no %s section" % (self.path, name))
        return match.group(1)

    def components(self):
        placed = {}
        pattern = r"^    - (\S+) (\S+)(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?"
        for match in re.finditer(pattern, self.section("COMPONENTS"), re.M):
            name, master, status, x, y, orient = match.groups()
            placed[name] = (master, status, x, y, orient)
        return placed


def connections(statement):
    """Net text up to its routing: the name, pins and properties."""
    return re.split(r"\s\+ ROUTED\s", statement, maxsplit=1)[0].rstrip(" ;\n")


def routing(statement):
    parts = re.split(r"\s\+ ROUTED\s", statement, maxsplit=1)
    return parts[1] if len(parts) > 1 else ""


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

def compare(base, layout, rerouted, prefix):
    """Everything of layout but the rerouted nets must be the base's text."""
    if layout.before != base.before:
        raise Failure("%s differs from %s ahead of its nets" % (layout.path, base.path))
    if layout.after != base.after:
        raise Failure("%s differs from %s after its nets" % (layout.path, base.path))
    missing = [name for name in base.nets if name not in layout.nets]
    if missing:
        raise Failure("%s lost %d nets: %s" % (layout.path, len(missing), " ".join(missing[:10])))
    for name, statement in layout.nets.items():
        if name in rerouted:
            continue
        if name not in base.nets:
            raise Failure("%s has the net %s, which is neither in the base nor rerouted" % (layout.path, name))
        if statement != base.nets[name]:
            raise Failure("%s: the held net %s differs from the base" % (layout.path, name))
    absent = sorted(set(rerouted) - set(layout.nets))
    if absent:
        raise Failure("%s lacks the rerouted nets %s" % (layout.path, " ".join(absent)))
    new = [name for name in layout.nets if name not in base.nets]
    wrong = [name for name in new if not name.startswith(prefix)]
    if wrong:
        raise Failure("new nets not named %s*: %s" % (prefix, " ".join(wrong)))
    return new


def cell_changes(base, layout):
    before = base.components()
    after = layout.components()
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if after[name][0] != before[name][0])
    moved = sorted(name for name in common if after[name][1:] != before[name][1:])
    return {"added": added, "removed": removed, "moved": moved, "resized": resized}, len(after)


# ----------------------------------------------------------------------------
#  Commands
# ----------------------------------------------------------------------------

def read_names(path):
    with open(path) as channel:
        names = [line.strip() for line in channel if line.strip() and not line.startswith("#")]
    if not names:
        raise Failure("%s lists no net" % path)
    return set(names)


def splice(arguments):
    rerouted = read_names(arguments.rerouted)
    base = Layout(arguments.base)
    patched = Layout(arguments.patched)
    held = Layout(arguments.held)
    compare(base, patched, rerouted, arguments.prefix)

    for name in sorted(rerouted):
        if name not in held.nets:
            raise Failure("%s lacks the rerouted net %s" % (held.path, name))
        if connections(held.nets[name]) != connections(patched.nets[name]):
            raise Failure("%s has other pins in %s than in %s" % (name, held.path, patched.path))
        patched.nets[name] = held.nets[name]

    with open(arguments.output, "w") as channel:
        channel.write(patched.text())
    header = patched.before[:patched.before.index("\nDIEAREA ") + 1]
    with open(arguments.wires, "w") as channel:
        channel.write("%sNETS %d ;\n" % (header, len(rerouted)))
        channel.write("".join(patched.nets[name] for name in sorted(rerouted)))
        channel.write("END NETS\nEND DESIGN\n")
    spliced = Layout(arguments.output)
    compare(base, spliced, rerouted, arguments.prefix)
    print("Spliced the routing of %d nets into %s; every other net is the base's text"
          % (len(rerouted), arguments.output))


def check(arguments):
    changed = read_names(arguments.changed)
    rerouted = read_names(arguments.rerouted)
    base = Layout(arguments.base)
    layout = Layout(arguments.layout)
    changes, count = cell_changes(base, layout)
    failures = ["%d cells %s" % (len(names), kind) for kind, names in changes.items() if names]
    try:
        compare(base, layout, rerouted, arguments.prefix)
    except Failure as failure:
        failures.append(str(failure))
    new = [name for name in layout.nets if name not in base.nets]
    freed = sorted(rerouted - changed)
    differing = sorted(name for name in layout.nets
                       if name not in base.nets or routing(layout.nets[name]) != routing(base.nets[name]))

    lines = ["Layout %s against %s" % (layout.path, base.path), ""]
    lines.append("Cells, %d in both" % count)
    for kind in ("added", "removed", "moved", "resized"):
        names = changes[kind]
        lines.append("  %-8s %6d  %s" % (kind, len(names), " ".join(names[:10])))
    lines.append("")
    lines.append("Nets whose pins change    %6d" % len(changed))
    lines.append("Nets new                  %6d  %s" % (len(new), " ".join(new)))
    lines.append("Nets freed from the hold  %6d  %s" % (len(freed), " ".join(freed)))
    lines.append("Nets rerouted             %6d  %s" % (len(differing), " ".join(differing)))
    lines.append("Nets held as in the base  %6d" % (len(layout.nets) - len(differing)))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write(report)

    outside = sorted(set(differing) - rerouted)
    if outside:
        failures.append("%d nets rerouted that were to be held: %s" % (len(outside), " ".join(outside[:10])))
    if failures:
        raise Failure("; ".join(failures))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="splice the held session's routing into the patched DEF")
    command.add_argument("--base", required=True, help="final DEF of the layout before the ECO")
    command.add_argument("--patched", required=True, help="DEF with the new connections and the old wires")
    command.add_argument("--held", required=True, help="DEF of the session that routed them")
    command.add_argument("--rerouted", required=True, help="names of the nets that the held session routed")
    command.add_argument("--output", required=True, help="spliced DEF")
    command.add_argument("--wires", required=True, help="DEF of the rerouted nets alone")
    command.add_argument("--prefix", default="eco2_", help="prefix of the ECO's new nets")
    command.set_defaults(run=splice)

    command = commands.add_parser("check", help="compare a layout with the base, net by net and cell by cell")
    command.add_argument("--base", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--changed", required=True, help="names of the nets whose pins change")
    command.add_argument("--rerouted", required=True, help="the same and the nets freed from the hold")
    command.add_argument("--report")
    command.add_argument("--prefix", default="eco2_", help="prefix of the ECO's new nets")
    command.set_defaults(run=check)

    arguments = parser.parse_args()
    start = time.time()
    try:
        arguments.run(arguments)
    except (Failure, OSError) as failure:
        print("FAIL: %s" % failure, file=sys.stderr)
        return 1
    print("%s took %.1f s" % (arguments.command, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
