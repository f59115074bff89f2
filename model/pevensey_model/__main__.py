# ============================================================================
#  __main__.py
#  Runs the model on an event file
# ============================================================================

"""python3 -m pevensey_model EVENTS [--output BEATS] [--summary]

EVENTS holds one accepted transfer a line, in acceptance order, all numbers
in hex, with '#' starting a comment:

    vertex DATA                                  136-bit vtx_data
    index DATA                                   32-bit idx_data
    commit SX OX SY OY SZ OZ GUARD CULL [CLEAR]  register values
    reset                                        rst_n alone

The beats are written one a line as 48 hex digits.
"""

import argparse
import sys

from .block import COUNTER_NAMES, apply, Block

WIDTHS = {"vertex": 136, "index": 32}


def parse_events(lines):
    events = []
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        values = [int(word, 16) for word in words[1:]]
        if kind in ("vertex", "index") and len(values) == 1 and values[0] < 1 << WIDTHS[kind]:
            events.append((kind, values[0]))
        elif kind == "commit" and len(values) in (8, 9):
            events.append((kind, *values[:8], bool(values[8]) if len(values) == 9 else False))
        elif kind == "reset" and not values:
            events.append((kind,))
        else:
            raise ValueError("line %d: cannot read %r" % (number, line.rstrip()))
    return events


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m pevensey_model")
    parser.add_argument("events", type=argparse.FileType("r"))
    parser.add_argument("--output", type=argparse.FileType("w"), default=sys.stdout)
    parser.add_argument("--summary", action="store_true",
                        help="print the counters and error bits to stderr")
    options = parser.parse_args(arguments)

    block = Block()
    for event in parse_events(options.events):
        apply(block, event)

    for beat in block.beats:
        options.output.write("%048x\n" % beat)
    if options.summary:
        for name in COUNTER_NAMES:
            sys.stderr.write("%-8s %d\n" % (name, block.counters[name]))
        sys.stderr.write("%-8s %d\n" % ("errors", block.errors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
