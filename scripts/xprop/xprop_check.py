#!/usr/bin/env python3
# ============================================================================
# xprop_check.py : four-state run from X, no control output unknown
# ============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = {"dcmp_lane": "dcmp_lane_xprop_tb", "dcmp_top": "dcmp_top_xprop_tb"}

# Outputs of the pclk domain; every other watched output is of clk_core
APB_SIGNALS = {"apb_pready", "apb_pslverr", "irq", "apb_prdata@apb_pready"}

# Outputs that the interface document, section 5, holds low from the first
# clk_core edge of a core reset
CLOSED_IN_RESET = ["desc_ready", "m_axi_arvalid", "m_axi_rready", "fill0_valid", "fill1_valid"]

FLAGS = {"check_core", "check_apb"}
PAGE_BEATS = 2048
# Read latency of the bench's memory, and a bound on one page's cycles
READ_LATENCY = 40
PAGE_TIMEOUT = 40000


class CannotRun(Exception):
    pass


# ============================================================================
# Project settings
# ============================================================================

def reset_lengths(interface):
    """Minimum reset lengths of the interface document, section 5"""
    if not interface.exists():
        raise CannotRun(f"no interface document {interface}")
    text = interface.read_text()
    core = re.search(r"^rst_core_n\s+(\d+)\s+``clk_core``\s+cycles", text, re.M)
    apb = re.search(r"^presetn\s+(\d+)\s+``pclk``\s+cycles", text, re.M)
    if not core or not apb:
        raise CannotRun(f"{interface} gives no minimum length of rst_core_n and presetn")
    return int(core.group(1)), int(apb.group(1))


def clock_periods(design):
    """Periods of clk_core and pclk of the top's design description"""
    if not design.exists():
        raise CannotRun(f"no design description {design}")
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(design.read_text())["clocks"]}
    if "clk_core" not in clocks or "pclk" not in clocks:
        raise CannotRun(f"{design} lacks clk_core or pclk")
    return clocks["clk_core"], clocks["pclk"]


def lane_rtl(design):
    if not design.exists():
        raise CannotRun(f"no design description {design}")
    return json.loads(design.read_text())["files"]


def scan_width(netlist, module):
    text = netlist.read_text(errors="replace")
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CannotRun(f"{netlist} holds no module {module}")
    declaration = re.search(r"\binput\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*scan_in\s*;", body.group(1))
    if not declaration:
        raise CannotRun(f"{netlist}: no scan_in bus in {module}")
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def page_set_size(folder):
    """(words of source.hex, words of expect.hex, pages of index.hex) of a
    test case set"""
    def data_lines(path):
        if not path.exists():
            raise CannotRun(f"no {path.name} in the page set {folder}")
        return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]

    index = data_lines(folder / "index.hex")
    return len(data_lines(folder / "source.hex")), len(data_lines(folder / "expect.hex")), int(index[0].split()[0], 16)


# ============================================================================
# Run
# ============================================================================

def write_settings(path, values):
    lines = ["// xprop_run.sv : settings of one four-state run, written by xprop_check.py",
             "`timescale 1ns/1ps",
             "package xprop_run;"]
    for name, value in values.items():
        if isinstance(value, float):
            lines.append(f"  localparam real   {name:18s} = {value};")
        elif isinstance(value, str):
            lines.append(f"  localparam string {name:18s} = \"{value}\";")
        else:
            lines.append(f"  localparam int    {name:18s} = {value};")
    lines.append("endpackage")
    path.write_text("\n".join(lines) + "\n")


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

class Record:
    """Samples of one monitor: names, and the bits of every cycle"""

    def __init__(self, path, names):
        self.path = path
        self.names = names
        self.changes = {}
        self.timeline = []

    def expand(self, last):
        current = None
        for cycle in range(last + 1):
            current = self.changes.get(cycle, current)
            self.timeline.append(current)
        if self.timeline[0] is None:
            raise CannotRun(f"no record of cycle 0 from {self.path}")

    def value(self, cycle, name):
        return self.timeline[cycle][self.names.index(name)]


def read_log(log):
    """({monitor path: Record}, last sample, other lines of the bench)"""
    records = {}
    done = None
    notes = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("XPROP NAMES "):
            names, path = line[len("XPROP NAMES "):].split(" | ", 1)
            records[path.strip()] = Record(path.strip(), names.split())
        elif line.startswith("V "):
            fields = line.split(None, 3)
            if len(fields) != 4 or fields[3].strip() not in records:
                raise CannotRun(f"{log}: a record of no known monitor: {line[:100]}")
            record = records[fields[3].strip()]
            if len(fields[2]) != len(record.names):
                raise CannotRun(f"{log}: a record of {len(fields[2])} bits for {len(record.names)} names")
            record.changes[int(fields[1])] = fields[2]
        elif line.startswith("XPROP DONE "):
            done = int(line.split()[2])
        elif line.startswith("XPROP "):
            notes.append(line)
    if done is None:
        raise CannotRun(f"the simulation did not finish, see {log}")
    if not records:
        raise CannotRun(f"{log} holds no record of the outputs")
    for record in records.values():
        if not record.changes or max(record.changes) > done:
            raise CannotRun(f"{log}: the records of {record.path} do not fit the run of {done + 1} cycles")
        record.expand(done)
    return records, done, notes


def lane_name(path):
    """Lane instance of a probe's monitor, as the netlist names it"""
    inner = path.split(".", 1)[1] if "." in path else path
    inner = re.sub(r"(^|\.)u_(xprop_)?probe\.u_monitor$", "", inner)
    inner = inner[len("dut."):] if inner.startswith("dut.") else inner
    return inner.replace("\\", "").replace(" ", "")


def check_signals(record, names, start, last):
    """(problems, {name: first cycle from which it stays known}) of the
    named signals of one record from sample start on"""
    problems = []
    known_from = {}
    for name in names:
        partner = "@" in name
        bad = [cycle for cycle in range(start, last + 1)
               if (record.value(cycle, name) != "1" if partner else record.value(cycle, name) not in "01")]
        if partner:
            if bad:
                field, valid = name.split("@")
                problems.append(f"{field} unknown while {valid} is high at cycle {bad[0]}, "
                                f"and in {len(bad) - 1} more cycles")
            continue
        unknown = [cycle for cycle in range(last + 1) if record.value(cycle, name) not in "01"]
        known_from[name] = unknown[-1] + 1 if unknown else 0
        if known_from[name] > last:
            known_from[name] = "never"
        if bad:
            problems.append(f"{name} is {record.value(bad[0], name)} at cycle {bad[0]} ({bad[0] - start} cycles "
                            f"after the reset), and unknown in {len(bad)} of the {last + 1 - start} cycles checked")
    return problems, known_from


def check_run(level, log):
    """(problems, summary lines) of one run"""
    records, last, notes = read_log(log)
    mains = [record for record in records.values() if "check_core" in record.names]
    lanes = sorted((record for record in records.values() if "pg_ready" in record.names),
                   key=lambda record: lane_name(record.path))
    if len(mains) != 1:
        raise CannotRun(f"{log}: {len(mains)} records hold the check window")
    main = mains[0]
    if level == "dcmp_top" and not lanes:
        raise CannotRun(f"{log}: no record of the lanes' outputs")

    windows = {}
    for flag in FLAGS & set(main.names):
        start = next((cycle for cycle in range(last + 1) if main.value(cycle, flag) == "1"), None)
        if start is None:
            raise CannotRun(f"{log}: the check window {flag} never opened")
        windows[flag] = start
    core_start = windows["check_core"]
    apb_start = windows.get("check_apb", core_start)

    # A run that starts with every output known did not start from X, and
    # proves nothing
    if not any("x" in record.timeline[0] for record in [main] + lanes):
        raise CannotRun(f"{log}: no output is unknown at cycle 0, so the run did not start from X")

    problems = []
    summary = []

    # Outputs of the level
    for domain, start in (("core", core_start), ("apb", apb_start)):
        names = [name for name in main.names if name not in FLAGS
                 and (name in APB_SIGNALS) == (domain == "apb")]
        found, known_from = check_signals(main, names, start, last)
        problems += found
        for name, known in known_from.items():
            verdict = "FAIL" if any(problem.startswith(name + " ") for problem in found) else "ok"
            summary.append(f"  {name:14s} known from cycle {known:>5}, checked {start}..{last}: {verdict}")

    # Outputs of every lane, from the end of the core's reset
    for record in lanes:
        names = [name for name in record.names if name not in FLAGS]
        found, known_from = check_signals(record, names, core_start, last)
        lane = lane_name(record.path)
        label = f"lane {lane}" if lane else "lane outputs"
        problems += [f"{label}: {problem}" for problem in found]
        known = ", ".join(f"{name} {cycle}" for name, cycle in known_from.items())
        summary.append(f"  {label}: known from cycle {known}; checked {core_start}..{last}: "
                       f"{'FAIL' if found else 'ok'}")

    # Ports closed from the first edge of the core reset
    if level == "dcmp_top":
        closed = []
        for name in CLOSED_IN_RESET:
            open_cycles = [cycle for cycle in range(0, core_start) if main.value(cycle, name) != "0"]
            if open_cycles:
                closed.append(f"{name} is {main.value(open_cycles[0], name)} at cycle {open_cycles[0]} "
                              f"while the core is in reset (interface document, section 5)")
        problems += closed
        summary.append(f"  ports held low from cycle 0 to {core_start - 1} in reset: {'FAIL' if closed else 'ok'}")

    # The page
    for note in notes:
        if note.startswith("XPROP PAGE end"):
            fields = note.split()
            result = {fields[index]: int(fields[index + 1]) for index in range(4, len(fields) - 1, 2)}
            if result["status"] != result["expected"]:
                problems.append(f"the page ended with status {result['status']}, expected {result['expected']}")
            if result["expected"] == 0 and result["beats"] != PAGE_BEATS:
                problems.append(f"the good page sent {result['beats']} beats, not {PAGE_BEATS}")
            if result["mismatches"]:
                problems.append(f"{result['mismatches']} beats of the page differ from the reference model")
        elif note.startswith("XPROP PAGE timeout"):
            problems.append(f"the page did not end: {note}")
        summary.append(f"  {note[6:]}")
    return problems, summary


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state run of a netlist from X through its minimum reset")
    parser.add_argument("--level", required=True, choices=sorted(BENCH))
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lanes", help="top only: the lane's netlist, or 'rtl'")
    parser.add_argument("--models", required=True, type=Path, help="file list of the cell and SRAM models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command; {top} and {files} are replaced")
    parser.add_argument("--idle-cycles", type=int, default=500)
    parser.add_argument("--gate-en", default="0,1", help="lane only: values of cfg_gate_en, one run each")
    parser.add_argument("--page", default="-1",
                        help="top only: pages of the set to decode, one run each, -1 for a run without")
    parser.add_argument("--page-set", type=Path, default=Path("tests/cases/errors"))
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    parser.add_argument("--design", type=Path, default=Path("designs/dcmp_top.json"))
    parser.add_argument("--lane-design", type=Path, default=Path("designs/dcmp_lane.json"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    runs = []
    try:
        for path in (args.netlist, args.models):
            if not path.exists():
                raise CannotRun(f"no file {path}")
        core_reset, apb_reset = reset_lengths(args.interface)
        core_period, apb_period = clock_periods(args.design)
        models = [line for line in args.models.read_text().splitlines() if line.strip()]

        settings = {"CORE_PERIOD_NS": float(core_period), "APB_PERIOD_NS": float(apb_period),
                    "CORE_RESET_CYCLES": core_reset, "APB_RESET_CYCLES": apb_reset,
                    "IDLE_CYCLES": args.idle_cycles}
        files = list(models) + [str(args.netlist)]
        if args.level == "dcmp_lane":
            for gate_en in args.gate_en.split(","):
                runs.append((f"gate_en_{gate_en}", dict(settings, GATE_EN=int(gate_en))))
        else:
            if not args.lanes:
                raise CannotRun("the top needs --lanes")
            if args.lanes == "rtl":
                files += lane_rtl(args.lane_design)
            elif Path(args.lanes).exists():
                files.append(args.lanes)
            else:
                raise CannotRun(f"no lane netlist {args.lanes}")
            source_words, expect_words, page_count = page_set_size(args.page_set)
            for page in [int(page) for page in args.page.split(",")]:
                if page >= page_count:
                    raise CannotRun(f"{args.page_set} holds {page_count} pages, no page {page}")
                runs.append(("idle" if page < 0 else f"page_{page}", dict(
                    settings, SCAN_CHAINS=scan_width(args.netlist, "dcmp_top"), PAGE_NUMBER=page,
                    PAGE_SET=str(args.page_set), SOURCE_WORDS=source_words, EXPECT_WORDS=expect_words,
                    MAX_PAGES=page_count, READ_LATENCY=READ_LATENCY, PAGE_TIMEOUT=PAGE_TIMEOUT)))
        files += ["tb/xprop/xprop_monitor.sv", "tb/xprop/xprop_lane_probe.sv", f"tb/xprop/{BENCH[args.level]}.sv"]

        print(f"xprop {args.level}: {args.netlist}"
              + (f" with lanes {args.lanes}" if args.level == "dcmp_top" else "")
              + f", resets of {core_reset} clk_core and {apb_reset} pclk cycles, {args.idle_cycles} idle cycles")
        logs = []
        for name, values in runs:
            work = args.work / name
            work.mkdir(parents=True, exist_ok=True)
            write_settings(work / "xprop_run.sv", values)
            file_list = work / "files.f"
            file_list.write_text("".join(f"{path}\n" for path in [str(work / "xprop_run.sv")] + files))
            log = work / "sim.log"
            code, seconds = run_simulator(args.simulator, BENCH[args.level], file_list, log, args.timeout)
            print(f"xprop {args.level} {name}: simulation took {seconds:.1f} s, exit {code}, log {log}")
            if code != 0:
                raise CannotRun(f"the simulator exited with {code}, see {log}")
            logs.append((name, log))
        results = [(name,) + check_run(args.level, log) for name, log in logs]
    except CannotRun as reason:
        print(f"CANNOT RUN: {reason}")
        return 2

    failed = 0
    for name, problems, summary in results:
        print(f"run {name}:")
        for line in summary:
            print(line)
        for problem in problems:
            print(f"MISS {name}: {problem}")
        failed += len(problems)
    if failed:
        print(f"XPROP FAIL {args.level}: {failed} problems")
        return 1
    print(f"XPROP PASS {args.level}: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
