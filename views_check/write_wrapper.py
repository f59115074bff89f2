#!/usr/bin/env python3
# ============================================================================
#  write_wrapper.py
#  Registered wrapper netlist around the block's timing model
# ============================================================================

import argparse
import re
import sys

LAUNCH_CELL  = "DFFHQNx1_ASAP7_75t_R"
DRIVER_CELL  = "BUFx2_ASAP7_75t_R"
CAPTURE_CELL = "DFFHQNx1_ASAP7_75t_R"


# ----------------------------------------------------------------------------
#  Liberty model
# ----------------------------------------------------------------------------

def groups(text, keyword):
    """(name, body, start, end) of each group keyword("name") { body } in text."""
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]+)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        at = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        found.append((match.group(1), text[match.end():at - 1], match.start(), at))
    return found


def model_pins(lib_path, cell_name):
    """Each pin of the cell with its direction, bus and related clock."""
    text = open(lib_path).read()
    cells = [body for name, body, _, _ in groups(text, "cell") if name == cell_name]
    if not cells:
        raise ValueError(f"{lib_path} has no cell {cell_name}")
    cell = cells[0]

    buses = {}
    for name, body, start, end in groups(cell, "bus"):
        buses[name] = (start, end)

    pins = []
    for name, body, start, _ in groups(cell, "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body).group(1)
        related = re.search(r'\brelated_pin\s*:\s*"(\w+)"', body)
        is_clock = re.search(r"\bclock\s*:\s*true", body) is not None
        bus = next((bus for bus, (a, b) in buses.items() if a < start < b), None)
        pins.append({
            "name": name,
            "direction": direction,
            "clock": related.group(1) if related and not is_clock else None,
            "is_clock": is_clock,
            "bus": bus,
        })
    return pins


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

def plain_name(name):
    return re.sub(r"\W+", "_", name).strip("_")


def bus_range(pins, bus):
    indices = [int(re.search(r"\[(\d+)\]$", pin["name"]).group(1)) for pin in pins if pin["bus"] == bus]
    return max(indices), min(indices)


def wrapper_netlist(pins, cell_name, module, source):
    ports = [pin["name"] for pin in pins if pin["bus"] is None and (pin["is_clock"] or pin["clock"] is None)]
    ports.append("launch_data")
    lines = [
        f"// Written by views_check/write_wrapper.py from {source}.",
        f"// Every clocked input of {cell_name} is driven by a register through a",
        "// buffer, and every clocked output is captured in a register. The launch",
        "// registers load one unconstrained input.",
        "",
        f"module {module} ({', '.join(ports)});",
    ]
    for name in ports:
        lines.append(f"  input {name};")

    buses = sorted({pin["bus"] for pin in pins if pin["bus"]})
    for bus in buses:
        high, low = bus_range(pins, bus)
        lines.append(f"  wire [{high}:{low}] {bus};")
    for pin in pins:
        if pin["bus"] is None and pin["name"] not in ports:
            lines.append(f"  wire {pin['name']};")
    for pin in pins:
        if pin["clock"] and pin["direction"] == "input":
            lines.append(f"  wire launched_{plain_name(pin['name'])};")
    lines.append("")

    for pin in pins:
        if pin["clock"] is None or pin["is_clock"]:
            continue
        name = pin["name"]
        plain = plain_name(name)
        if pin["direction"] == "input":
            lines.append(f"  {LAUNCH_CELL} launch_{plain} "
                         f"(.CLK({pin['clock']}), .D(launch_data), .QN(launched_{plain}));")
            lines.append(f"  {DRIVER_CELL} drive_{plain} (.A(launched_{plain}), .Y({name}));")
        else:
            lines.append(f"  {CAPTURE_CELL} capture_{plain} (.CLK({pin['clock']}), .D({name}), .QN());")
    lines.append("")

    connections = [pin["bus"] or pin["name"] for pin in pins]
    connections = list(dict.fromkeys(connections))
    body = ",\n".join(f"    .{name}({name})" for name in connections)
    lines.append(f"  {cell_name} u_block (\n{body}\n  );")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Registered wrapper netlist around a timing model")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="pevensey_clip")
    parser.add_argument("--module", default="pc_views_wrapper")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        pins = model_pins(options.lib, options.cell)
    except (OSError, ValueError, AttributeError) as error:
        print(f"cannot read the model: {error}")
        return 1
    clocked = [pin for pin in pins if pin["clock"]]
    if not clocked:
        print(f"{options.lib}: no pin of {options.cell} is related to a clock")
        return 1

    with open(options.output, "w") as handle:
        handle.write(wrapper_netlist(pins, options.cell, options.module, options.lib))
    loose = [pin["name"] for pin in pins if pin["clock"] is None and not pin["is_clock"]]
    print(f"wrote {options.output}: {len(clocked)} registered pins, "
          f"unregistered {', '.join(loose) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
