#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : setup and hold slack across the hierarchy, read flat
# ============================================================================

import argparse
from pathlib import Path

import session

# One session a corner and mode, with the grade that the SDC applies for the
# corner's role. Slack is taken in seconds and printed in ps.
SCRIPT = """
{flat}
{constraints}
{annotation}

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts "SLACK setup [sta::time_ui_sta $setup] [sta::time_ui_sta [total_negative_slack -max]]"
puts "SLACK hold  [sta::time_ui_sta $hold] [sta::time_ui_sta [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 5 -fields {{slew cap fanout}} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {{slew cap fanout}} -digits 1
"""

# A slack this large means that no path was timed
NO_PATH_S = 1e-3


def time_level(verdict, arguments, corner, mode, sdc_files):
    work = Path(arguments.work) / f"{corner}_{mode}"
    script = SCRIPT.format(
        flat=session.flat_reading(arguments, corner, arguments.work),
        constraints=session.read_constraints(sdc_files),
        annotation=session.ANNOTATION)
    output = session.run_tool("sta", script, work, "flat_timing", arguments.threads, corner, mode)
    session.check_annotation(output, work / "flat_timing.log")
    blocks = session.rows(output, "BLOCK", 2)

    slack = {kind: (float(worst), float(total)) for kind, worst, total in session.rows(output, "SLACK", 3)}
    if set(slack) != {"setup", "hold"}:
        raise session.CannotRun(f"no slack was read at {corner} {mode}; see {work}")
    for kind, (worst, total) in slack.items():
        if abs(worst) >= NO_PATH_S:
            raise session.CannotRun(f"no {kind} path was timed at {corner} {mode}; see {work}")
        verdict.figure(f"{corner} {mode} {kind} WNS", f"{worst * 1e12:.1f}", "ps", "at least 0", worst >= 0,
                       f"TNS {total * 1e12:.1f} ps, {len(blocks)} block instances read flat")


def body(verdict):
    parser = argparse.ArgumentParser(description="Setup and hold slack across the hierarchy, read flat")
    session.add_flat_arguments(parser)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE[,FILE]",
                        help="the top's constraints of one mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=session.CORNERS)
    parser.add_argument("--work", default="build/checks/flat_timing")
    arguments = parser.parse_args()

    modes = []
    for entry in arguments.sdc:
        mode, _, files = entry.partition("=")
        if not mode or not files:
            raise session.CannotRun(f"--sdc takes MODE=FILE, not '{entry}'")
        modes.append((mode, [session.existing(path, "SDC") for path in files.split(",")]))

    verdict.note(f"{arguments.top} flat from {arguments.netlist} and {len(arguments.block)} hardened blocks")
    for corner in arguments.corners:
        for mode, sdc_files in modes:
            time_level(verdict, arguments, corner, mode, sdc_files)


if __name__ == "__main__":
    session.main("flat_timing", body)
