#!/usr/bin/env python3
# ============================================================================
# scan_check.py : scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SHIFT_PERIOD_NS = 10.0

# Pattern after the flush, as the scan driver of the bench makes it: a
# marker, eight bits of the chain number, 0011 repeated, a gap and a
# walking one
PATTERN_REPEATS = 16
WALK_GAP        = 8
PATTERN_CYCLES  = 1 + 8 + 4 * PATTERN_REPEATS + WALK_GAP + 1
TAIL_CYCLES     = 16

LANE_CHAINS = 4
BENCH = {"dcmp_lane": "dcmp_lane_scan_tb", "dcmp_top": "dcmp_top_scan_tb"}


class CannotRun(Exception):
    pass


# ============================================================================
# Chains and netlist
# ============================================================================

class Chain:
    def __init__(self, index, clock, length):
        self.index = index
        self.clock = clock
        self.length = length
        self.members = []


def plain_name(name):
    """Instance name without escapes, as a simulator prints its path"""
    return name.replace("\\", "").strip()


def read_chains(path):
    """(chains by index, whether each flip-flop inverts) of a chains file"""
    if not path.exists():
        raise CannotRun(f"no chains file {path}")
    chains = {}
    header = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            header.append(line.lstrip("#").strip())
            continue
        found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+length\s+(\d+)\s*$", line)
        if found:
            current = Chain(int(found.group(1)), found.group(2), int(found.group(3)))
            chains[current.index] = current
        elif line.strip():
            if current is None:
                raise CannotRun(f"{path}: member before the first chain")
            current.members.append(line.strip())
    if not chains:
        raise CannotRun(f"{path} holds no chain")

    # The header says whether the data is inverted at every flip-flop
    header = " ".join(header)
    inverting = re.search(r"(?<!not )inverted at every flip-flop", header) is not None
    return chains, inverting


def scan_port_width(netlist, module):
    """Width of the scan_in port of the module in a netlist"""
    text = netlist.read_text(errors="replace")
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CannotRun(f"{netlist} holds no module {module}")
    declaration = re.search(r"\binput\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*scan_in\s*;", body.group(1))
    if not declaration:
        raise CannotRun(f"{netlist}: no scan_in bus in {module}")
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def lane_part(member):
    """(lane instance, chain) of a member that stands for a lane's chain"""
    found = re.match(r"^(.*)/scan_in\\?\[(\d+)\\?\]$", member)
    if not found:
        return None
    return plain_name(found.group(1)), int(found.group(2))


# ============================================================================
# Expected chains
# ============================================================================

def expected_chains(chains, lane_chains):
    """Length of each chain and, for a top, the shift count at which each
    lane chain's input must first see the pattern"""
    lengths = {}
    arrivals = {}
    problems = []
    for index, chain in sorted(chains.items()):
        offset = 0
        for member in chain.members:
            part = lane_part(member)
            if part is None:
                offset += 1
                continue
            if lane_chains is None:
                raise CannotRun(f"chain {index} passes through {member}, and no lane chains were given")
            if part[1] not in lane_chains:
                problems.append(f"chain {index}: {member} names no chain of the lane")
                continue
            arrivals[part] = (index, offset)
            offset += lane_chains[part[1]].length
        if offset != chain.length:
            problems.append(f"chain {index}: the chains file gives length {chain.length}, "
                            f"its members add up to {offset}")
        lengths[index] = offset
    return lengths, arrivals, problems


def lane_number(instance):
    """Index of a lane instance (u_lane3, g_lane6.u_lane6), None for another name"""
    found = re.search(r"u_lane(\d+)$", instance)
    return int(found.group(1)) if found else None


def document_order(chains):
    """Problems of the top's chains against the interface document, section
    1: chain k runs through the top's clk_core flip-flops and then through
    the chains of lane k in order, chain LANES holds the other clk_core
    flip-flops and chain LANES+1 the pclk ones"""
    problems = []
    lane_count = len(chains) - 2
    for index, chain in sorted(chains.items()):
        parts = [lane_part(member) for member in chain.members]
        positions = [position for position, part in enumerate(parts) if part is not None]
        parts = [part for part in parts if part is not None]
        expected_clock = "pclk" if index == lane_count + 1 else "clk_core"
        if chain.clock != expected_clock:
            problems.append(f"chain {index} is clocked by {chain.clock}, the interface document gives {expected_clock}")
        if index >= lane_count:
            if parts:
                problems.append(f"chain {index} passes through lane chains, the interface document gives none")
            continue
        lanes = {lane_number(part[0]) for part in parts}
        if lanes != {index} or [part[1] for part in parts] != list(range(LANE_CHAINS)):
            found = ", ".join(f"{part[0]}/scan_in[{part[1]}]" for part in parts) or "no lane chain"
            problems.append(f"chain {index} passes through {found}; the interface document gives the chains "
                            f"0 to {LANE_CHAINS - 1} of lane {index} in order")
        elif positions != list(range(len(chain.members) - LANE_CHAINS, len(chain.members))):
            problems.append(f"chain {index} has top flip-flops after lane {index}'s chains")
    return problems


# ============================================================================
# Run
# ============================================================================

def write_settings(path, chain_count, flush, run_cycles, lane_chains):
    lane_lengths = [lane_chains[part].length for part in range(LANE_CHAINS)] if lane_chains else [1] * LANE_CHAINS
    text = f"""// scan_run.sv : settings of one scan shift run, written by scan_check.py
`timescale 1ns/1ps

package scan_run;
  localparam int  CHAINS            = {chain_count};
  localparam int  FLUSH_CYCLES      = {flush};
  localparam int  RUN_CYCLES        = {run_cycles};
  localparam int  PATTERN_REPEATS   = {PATTERN_REPEATS};
  localparam int  WALK_GAP          = {WALK_GAP};
  localparam real SHIFT_PERIOD_NS   = {SHIFT_PERIOD_NS};
  localparam int  LANE_CHAIN_MAX    = {max(lane_lengths) + 1};
  localparam int  LANE_CHAIN_LENGTH [{LANE_CHAINS}] = '{{{", ".join(str(length) for length in lane_lengths)}}};
endpackage
"""
    path.write_text(text)


def run_simulator(command, top, file_list, log, timeout):
    words = [word.replace("{top}", top).replace("{files}", str(file_list)) for word in shlex.split(command)]
    start = time.monotonic()
    with log.open("w") as output:
        try:
            result = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"the simulator {words[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {timeout} s, see {log}")
    return result.returncode, time.monotonic() - start


# ============================================================================
# Log
# ============================================================================

def read_log(log, chain_count):
    inputs = []
    outputs = []
    clock = None
    done = False
    arrivals = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("S "):
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(inputs):
                raise CannotRun(f"{log}: record out of order: {line[:80]}")
            # Printed most significant chain first
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
        elif line.startswith("SCAN CLOCK "):
            fields = line.split()
            clock = (float(fields[2]), float(fields[3]))
        elif line.startswith("SCAN ARRIVAL "):
            fields = line.split()
            path = " ".join(fields[2:-2])
            instance = plain_name(path.split(".dut.", 1)[-1])
            arrivals[(instance, int(fields[-2]))] = float(fields[-1])
        elif line.startswith("SCAN DONE"):
            done = True
    if not done:
        raise CannotRun(f"the simulation did not finish, see {log}")
    if inputs and len(inputs[0]) != chain_count:
        raise CannotRun(f"{log}: records of {len(inputs[0])} chains, expected {chain_count}")
    return inputs, outputs, clock, arrivals


def first_change(values, start):
    """First cycle from start whose known value differs from the one before"""
    for cycle in range(max(start, 1), len(values)):
        if values[cycle] in "01" and values[cycle - 1] in "01" and values[cycle] != values[cycle - 1]:
            return cycle
    return None


def check_chain(index, length, parity, inputs, outputs, flush):
    """Problems of one chain: each output from the chain's length on must be
    the input of that many shifts before, inverted for an odd count of
    inverting flip-flops"""
    sent = [row[index] for row in inputs]
    seen = [row[index] for row in outputs]
    if any(bit not in "01" for bit in sent):
        raise CannotRun(f"chain {index}: the bench drove an unknown scan input")
    mismatches = []
    for cycle in range(length, len(seen)):
        expected = str(int(sent[cycle - length]) ^ parity)
        if seen[cycle] != expected:
            mismatches.append((cycle, expected, seen[cycle]))
    if not mismatches:
        return []
    cycle, expected, got = mismatches[0]
    problems = [f"chain {index}: {len(mismatches)} of {len(seen) - length} shifts wrong, the first at shift "
                f"{cycle} (expected {expected}, got {got})"]
    marker = first_change(seen, flush)
    if marker is None:
        problems.append(f"chain {index}: the pattern never reached scan_out[{index}]; "
                        f"its last value is {seen[-1]}")
    else:
        problems.append(f"chain {index}: the pattern reached scan_out[{index}] after {marker - flush} shifts, "
                        f"the chain holds {length} flip-flops")
    return problems


def check_arrivals(expected, seen, clock, flush):
    """Problems of the top's connections into the lanes' chains"""
    problems = []
    if clock is None:
        return ["the bench printed no clock line, so the lane chains' inputs cannot be timed"]
    first_rise, period = clock
    for (instance, part), (chain, offset) in sorted(expected.items()):
        if (instance, part) not in seen:
            problems.append(f"chain {chain}: the pattern never reached {instance}/scan_in[{part}]")
            continue
        # The rising edge after the falling edge of cycle n lies half a period later
        shifts = round((seen[(instance, part)] - first_rise - period / 2) / period) - flush
        if shifts != offset:
            problems.append(f"chain {chain}: the pattern reached {instance}/scan_in[{part}] after {shifts} shifts, "
                            f"expected {offset}")
    for key in sorted(set(seen) - set(expected)):
        problems.append(f"{key[0]}/scan_in[{key[1]}] is on no chain of the chains file, but the pattern reached it")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=sorted(BENCH))
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chains file of the netlist's stitching")
    parser.add_argument("--lane-chains", type=Path, help="the lane's chains file (top only)")
    parser.add_argument("--lanes", default="standin",
                        help="top only: 'standin' for shift registers of the lane's chain lengths, "
                             "or the lane's netlist")
    parser.add_argument("--models", required=True, type=Path, help="file list of the cell and SRAM models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command; {top} and {files} are replaced")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.models):
            if not path.exists():
                raise CannotRun(f"no file {path}")
        chains, inverting = read_chains(args.chains)

        lane_chains = None
        if args.level == "dcmp_top":
            if args.lane_chains is None:
                raise CannotRun("the top needs --lane-chains")
            lane_chains, lane_inverting = read_chains(args.lane_chains)
            if sorted(lane_chains) != list(range(LANE_CHAINS)):
                raise CannotRun(f"{args.lane_chains} holds chains {sorted(lane_chains)}, not 0 to {LANE_CHAINS - 1}")
            if lane_inverting != inverting:
                raise CannotRun("the lane's and the top's chains files disagree on inversion")

        width = scan_port_width(args.netlist, args.level)
        problems = []
        if sorted(chains) != list(range(width)):
            problems.append(f"the netlist has {width} scan inputs, the chains file lists chains {sorted(chains)}")
        lengths, expected_arrivals, length_problems = expected_chains(chains, lane_chains)
        problems += length_problems
        if args.level == "dcmp_top":
            problems += document_order(chains)

        # Every chain holds known values after the flush, so the marker that
        # follows it appears at each output exactly one chain length later
        flush = max(lengths.values())
        run_cycles = flush + max(lengths.values()) + PATTERN_CYCLES + TAIL_CYCLES

        args.work.mkdir(parents=True, exist_ok=True)
        settings = args.work / "scan_run.sv"
        write_settings(settings, width, flush, run_cycles, lane_chains)
        files = [str(settings)]
        files += [line for line in args.models.read_text().splitlines() if line.strip()]
        files.append(str(args.netlist))
        standin = False
        if args.level == "dcmp_top":
            if args.lanes == "standin":
                files.append("tb/scan/dcmp_lane.sv")
                standin = True
            else:
                if not Path(args.lanes).exists():
                    raise CannotRun(f"no lane netlist {args.lanes}")
                files.append(args.lanes)
        files += ["tb/scan/scan_driver.sv", f"tb/scan/{BENCH[args.level]}.sv"]
        file_list = args.work / "files.f"
        file_list.write_text("".join(f"{name}\n" for name in files))

        log = args.work / "sim.log"
        print(f"scan {args.level}: {args.netlist}, {width} chains, longest {flush}, {run_cycles} shifts")
        code, seconds = run_simulator(args.simulator, BENCH[args.level], file_list, log, args.timeout)
        print(f"scan {args.level}: simulation took {seconds:.1f} s, exit {code}, log {log}")
        if code != 0:
            raise CannotRun(f"the simulator exited with {code}, see {log}")
        inputs, outputs, clock, seen_arrivals = read_log(log, width)
        if len(inputs) != run_cycles:
            raise CannotRun(f"{log} holds {len(inputs)} shifts, expected {run_cycles}")
    except CannotRun as reason:
        print(f"CANNOT RUN: {reason}")
        return 2

    # Outputs of each chain
    for index in sorted(lengths):
        if index >= width:
            continue
        parity = lengths[index] % 2 if inverting else 0
        chain_problems = check_chain(index, lengths[index], parity, inputs, outputs, flush)
        problems += chain_problems
        verdict = "FAIL" if chain_problems else "ok"
        print(f"  chain {index:2d} {chains[index].clock:9s} length {lengths[index]:6d} "
              f"{'inverting' if parity else 'non-inverting':13s} {verdict}")

    # The top's connections into each lane
    if standin:
        arrival_problems = check_arrivals(expected_arrivals, seen_arrivals, clock, flush)
        problems += arrival_problems
        print(f"  lane chain inputs reached at their places: {len(expected_arrivals) - len(arrival_problems)} "
              f"of {len(expected_arrivals)}")
    elif args.level == "dcmp_top":
        print("  lanes simulated as their netlist: lane chain inputs not timed one by one")

    for problem in problems:
        print(f"MISS {problem}")
    if problems:
        print(f"SCAN FAIL {args.level}: {len(problems)} problems")
        return 1
    print(f"SCAN PASS {args.level}: {width} chains shift exactly their lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
