#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain link broken
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PLAIN_IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"break_chain: {message}")
    sys.exit(2)


def read_chains(path):
    """{chain: ([own flip-flops], [lane instances])} of a chains file, names
    without escapes"""
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        found = re.match(r"^chain\s+(\d+)\s", line)
        if found:
            current = int(found.group(1))
            chains[current] = ([], [])
        elif current is not None and line.strip() and not line.startswith("#"):
            name = line.strip().replace("\\", "")
            if "/scan_in" in name:
                lane = name.split("/scan_in")[0]
                if lane not in chains[current][1]:
                    chains[current][1].append(lane)
            else:
                chains[current][0].append(name)
    return chains


def instance_span(text, name):
    """Start and end of an instance statement in a netlist"""
    verilog_name = name if PLAIN_IDENTIFIER.match(name) else "\\" + name + " "
    found = re.search(r"^[ \t]*\S+[ \t]+" + re.escape(verilog_name) + r"\s*\(", text, re.M)
    if not found:
        fail(f"no instance {name} in the netlist")
    end = text.index(");", found.end())
    return found.start(), end + 2


def pin_net(text, span, pin):
    statement = text[span[0]:span[1]]
    found = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not found:
        fail(f"the instance at offset {span[0]} has no pin {pin}")
    return span[0] + found.start(1), span[0] + found.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain link cut or two swapped")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--fault", required=True, choices=["cut", "swap", "lane-swap"])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.exists():
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    if args.chain not in chains:
        fail(f"{args.chains} has no chain {args.chain}")
    members, lanes = chains[args.chain]
    if args.fault != "lane-swap" and len(members) < 8:
        fail(f"chain {args.chain} of {args.chains} has too few flip-flops of its own")
    text = args.netlist.read_text(errors="replace")

    # Cut: the scan input of the flip-flop in the middle of the chain is
    # left open, so nothing that enters the chain passes it
    if args.fault == "cut":
        target = members[len(members) // 2]
        start, end = pin_net(text, instance_span(text, target), "SI")
        print(f"break_chain: chain {args.chain}: SI of {target} ({text[start:end].strip()}) left open")
        text = text[:start] + text[end:]

    # Lane swap: the lane of this chain and the lane of the next trade their
    # scan connections, so both chains keep their lengths but pass through
    # the wrong lane
    elif args.fault == "lane-swap":
        following = chains.get(args.chain + 1, ([], []))[1]
        if len(lanes) != 1 or len(following) != 1:
            fail(f"chains {args.chain} and {args.chain + 1} do not each pass through one lane")
        edits = []
        for pin in ("scan_in", "scan_out"):
            first_pin = pin_net(text, instance_span(text, lanes[0]), pin)
            second_pin = pin_net(text, instance_span(text, following[0]), pin)
            edits += [(first_pin, text[second_pin[0]:second_pin[1]]), (second_pin, text[first_pin[0]:first_pin[1]])]
        print(f"break_chain: chains {args.chain} and {args.chain + 1}: scan ports of {lanes[0]} "
              f"and {following[0]} swapped")
        for (start, end), net in sorted(edits, reverse=True):
            text = text[:start] + net + text[end:]

    # Swap: two flip-flops a quarter of the chain apart take each other's
    # scan input, which cuts the flip-flops between them out into a loop
    else:
        first = members[len(members) // 4]
        second = members[len(members) // 2]
        first_pin = pin_net(text, instance_span(text, first), "SI")
        second_pin = pin_net(text, instance_span(text, second), "SI")
        first_net = text[first_pin[0]:first_pin[1]]
        second_net = text[second_pin[0]:second_pin[1]]
        print(f"break_chain: chain {args.chain}: SI of {first} ({first_net.strip()}) and "
              f"of {second} ({second_net.strip()}) swapped")
        spans = sorted([(first_pin, second_net), (second_pin, first_net)], reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + text[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"break_chain: wrote {args.out}")


if __name__ == "__main__":
    main()
