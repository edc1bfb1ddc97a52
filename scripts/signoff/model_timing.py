#!/usr/bin/env python3
# ============================================================================
# model_timing.py : a level's timing models against its flat timing
# ============================================================================

import argparse
import re
import statistics
from pathlib import Path

import session

# Both sessions read the level's functional SDC as its models were written
# (block_views, so both modes' arcs are timed), with every port delay taken
# from the clock's edge at the pin. A model folds the clock's insertion
# delay into its arcs, so a budget against the tree's mean arrival, which
# only the flat reading has, would not compare.
CONSTRAINTS = """
set ::clock_tree_built 0
set ::block_views 1
source {sdc}
if {{![info exists ::grade_late]}} {{ error "the SDC did not apply the grade" }}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
"""

# Slack in the SDC's unit (ps) at every port, or INF where no path is timed
PORTS = """
foreach port [concat [all_inputs] [all_outputs]] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
"""

MODEL = """
{liberty}
read_liberty {model}
read_verilog {wrapper}
link_design {wrapper_top}
{constraints}
{ports}
"""

FLAT = """
{flat}
{constraints}
{annotation}
{ports}
"""

# A model may read a port up to this much better than the flat netlist
# does, from the two decimals of its tables
OPTIMISM_PS = 1.0

# Sign-off's checks by corner: setup at the slow corner, hold at both
CHECKED = {"SS": ("setup", "hold"), "FF": ("hold",)}


def wrapper(netlist, top, work):
    """A module with the level's ports that holds the level as one cell"""
    declarations = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside:
                found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+);", line)
                if found:
                    declarations.append((found.group(1), found.group(2) or "", found.group(3)))
                elif line.startswith("endmodule") or (declarations and re.match(r"\s*(wire|assign)\b", line)):
                    break
    if not declarations:
        raise session.CannotRun(f"no ports of module {top} in {netlist}")
    names = [name for _, _, name in declarations]
    text = f"module {top}_model ({', '.join(names)});\n"
    text += "".join(f"  {direction} {width}{name};\n" for direction, width, name in declarations)
    text += f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n"
    path = Path(work) / f"{top}_model.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path, f"{top}_model"


def port_slacks(output, clocks):
    slacks = {}
    for name, setup, hold in session.rows(output, "PORT", 3):
        if name in clocks:
            continue
        slacks[name] = {kind: None if value == "INF" else float(value)
                        for kind, value in (("setup", setup), ("hold", hold))}
    if not slacks:
        raise session.CannotRun("no port slack was read")
    return slacks


def compare(verdict, arguments, corner):
    work = Path(arguments.work) / corner
    constraints = CONSTRAINTS.format(sdc=session.tcl_word(session.existing(arguments.sdc, "SDC")))
    model = session.corner_files(arguments.model, corner, "timing model")
    module, wrapper_top = wrapper(arguments.netlist, arguments.top, work)

    script = MODEL.format(liberty=session.read_liberty(session.kit_liberty(corner, arguments.work)),
                          model=session.tcl_word(model), wrapper=session.tcl_word(module),
                          wrapper_top=wrapper_top, constraints=constraints, ports=PORTS)
    modeled = port_slacks(session.run_tool("sta", script, work, "model", arguments.threads, corner),
                          arguments.clock)

    script = FLAT.format(flat=session.flat_reading(arguments, corner, arguments.work),
                         constraints=constraints, annotation=session.ANNOTATION, ports=PORTS)
    output = session.run_tool("sta", script, work, "flat", arguments.threads, corner)
    session.check_annotation(output, work / "flat.log")
    flat = port_slacks(output, arguments.clock)

    if set(modeled) != set(flat):
        raise session.CannotRun(f"the model and the netlist differ in {len(set(modeled) ^ set(flat))} ports")

    # Model slack less flat slack at each port that either times. A port
    # that only the flat reading times has no arc in the model.
    for kind in ("setup", "hold"):
        ahead = []
        missing = []
        for name in sorted(flat):
            model_slack, flat_slack = modeled[name][kind], flat[name][kind]
            if flat_slack is None and model_slack is None:
                continue
            if model_slack is None:
                missing.append(name)
            elif flat_slack is not None:
                ahead.append((model_slack - flat_slack, name))
        if not ahead:
            raise session.CannotRun(f"no port was timed for {kind} at {corner}; see {work}")
        worst, port = max(ahead)
        spread = (f"{len(ahead)} ports, model behind by up to {-min(ahead)[0]:.1f} ps "
                  f"(median {-statistics.median(value for value, _ in ahead):.1f} ps), worst at {port}")
        if kind not in CHECKED.get(corner, ()):
            verdict.note(f"{corner} {kind}: not a sign-off check; model ahead by up to {worst:.1f} ps, {spread}")
            continue
        verdict.figure(f"{corner} {kind} model ahead", f"{worst:.1f}", "ps", f"at most {OPTIMISM_PS:.0f}",
                       worst <= OPTIMISM_PS, spread)
        verdict.figure(f"{corner} {kind} ports without arc", str(len(missing)), "", "none", not missing,
                       ", ".join(missing[:3]))


def body(verdict):
    parser = argparse.ArgumentParser(description="A level's timing models against its flat timing")
    session.add_flat_arguments(parser)
    parser.add_argument("--model", required=True, help="the level's timing model, CORNER standing for the corner")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "pclk"],
                        help="clock ports, whose slack is that of every path that they launch")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=session.CORNERS)
    parser.add_argument("--work", default="build/checks/model_timing")
    arguments = parser.parse_args()

    verdict.note(f"{arguments.top} models {arguments.model} against {arguments.netlist} "
                 f"and {len(arguments.block)} hardened blocks, flat")
    for corner in arguments.corners:
        compare(verdict, arguments, corner)


if __name__ == "__main__":
    session.main("model_timing", body)
