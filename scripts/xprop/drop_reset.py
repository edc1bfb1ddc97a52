#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : netlist copy with one output flip-flop never reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*$", re.S)
OUTPUT_PINS = ("Y", "QN", "Q")

# Cells that pass their input A through, inverted or not
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
FLIP_FLOP = re.compile(r"^S?DFF?")


def fail(message):
    print(f"drop_reset: {message}")
    sys.exit(2)


def module_body(text, module):
    found = re.search(rf"\bmodule\s+{module}\b.*?\bendmodule\b", text, re.S)
    if not found:
        fail(f"no module {module} in the netlist")
    return found.start(), found.end()


def read_drivers(body):
    """{net: (master, instance, pins)} of every cell output, and assign aliases"""
    drivers = {}
    aliases = {}
    for statement in body.split(";"):
        alias = ASSIGN.match(statement)
        if alias:
            aliases[alias.group(1).strip()] = alias.group(2).strip()
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        master, name, connections = found.groups()
        pins = {pin: net for pin, net in PIN.findall(connections)}
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = (master, name.strip(), pins)
    return drivers, aliases


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the flip-flop behind an output never reset")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True, help="output whose flip-flop loses its reset")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if not args.netlist.exists():
        fail(f"no file {args.netlist}")
    text = args.netlist.read_text(errors="replace")
    start, end = module_body(text, args.module)
    drivers, aliases = read_drivers(text[start:end])

    # From the port back through buffers and inverters to a flip-flop
    net = args.port
    path = []
    while True:
        net = aliases.get(net, net)
        if net not in drivers:
            fail(f"nothing drives {net} on the way back from {args.port}")
        master, name, pins = drivers[net]
        path.append(name)
        if FLIP_FLOP.match(master):
            break
        if not PASS_THROUGH.match(master) or "A" not in pins:
            fail(f"{args.port} comes from {master} {name}, not from a flip-flop through buffers")
        net = pins["A"]
    print(f"drop_reset: {args.port} comes from {master} {name} through {len(path) - 1} buffers")

    # The flip-flop takes its own value back, so it keeps the X it starts
    # with whatever reset or data it would have loaded
    output_pin = "QN" if "QN" in pins else "Q"
    verilog_name = name if not name.startswith("\\") else name + " "
    statement = re.search(r"^[ \t]*" + re.escape(master) + r"[ \t]+" + re.escape(verilog_name) + r"\s*\(",
                          text[start:end], re.M)
    if not statement:
        fail(f"cannot find {name} again")
    statement_start = start + statement.start()
    statement_end = text.index(");", statement_start) + 2
    cell = text[statement_start:statement_end]
    if output_pin == "QN":
        hold = (f" wire xprop_hold_d;\n INVx1_ASAP7_75t_L xprop_hold_inverter (.A({pins['QN']}),\n"
                f"    .Y(xprop_hold_d));\n")
        new_cell, count = re.subn(r"\.D\([^()]*\)", ".D(xprop_hold_d)", cell)
    else:
        hold = ""
        new_cell, count = re.subn(r"\.D\([^()]*\)", f".D({pins['Q']})", cell)
    if count != 1:
        fail(f"{name} has no single D pin")
    body_end = text.rindex("endmodule", start, end)
    text = text[:statement_start] + new_cell + text[statement_end:body_end] + hold + text[body_end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"drop_reset: wrote {args.out}, {name} holds its start value")


if __name__ == "__main__":
    main()
