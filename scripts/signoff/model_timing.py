#!/usr/bin/env python3
# ============================================================================
# model_timing.py : a level's timing models against its flat timing
# ============================================================================

import argparse
import re
import statistics
from pathlib import Path

import session

# Both readings take the level's SDC of a mode with every port delay from
# the clock's edge at the pin. A model folds the clock's insertion delay
# into its arcs, so a budget against the tree's mean arrival, which only the
# flat reading has, would not compare. The models are written with
# block_views set (no port drivers, both modes' arcs), which reads every
# table at its smallest input transition. The level's own drivers put the
# tables at the transition and pin load that the level's sign-off reads,
# and the transition limits with 20 fF on every output (four times the
# SDC's largest load) read them well inside their range.
CONSTRAINTS = """
set ::clock_tree_built 0
set ::block_views {block_views}
source {sdc}
if {{![info exists ::grade_late]}} {{ error "the SDC did not apply the grade" }}
{drive}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
"""

LIMITS = """
foreach port [all_inputs] {{
  if {{[lsearch -exact {{{clocks}}} [get_full_name $port]] >= 0}} {{
    set_input_transition 50 $port
  }} else {{
    set_input_transition 80 $port
  }}
}}
set_load 20 [all_outputs]
"""

DRIVES = {"written": (1, ""), "driven": (0, ""), "limits": (1, LIMITS)}

# Slack in the SDC's unit (ps), or INF where no path is timed. Each port is
# read three ways: every input to every output pair by pair (THRU), each
# input to the level's own end points (IN), and each output from the
# level's own start points (OUT). The timer cannot take back a false path
# without those of the SDC that it overlaps, so the outputs are read in a
# session of their own.
PORTS = """
set clock_names {{{clocks}}}
set data_inputs {{}}
foreach port [all_inputs] {{
  if {{[lsearch -exact $clock_names [get_full_name $port]] < 0}} {{ lappend data_inputs $port }}
}}
proc port_slacks {{tag ports}} {{
  foreach port $ports {{
    puts "$tag [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }}
}}
"""

INPUTS = """
set limit 200000
foreach kind {max min} {
  set paths [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay $kind \\
      -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
  puts "THRU_PATHS $kind [llength $paths] $limit"
  foreach path $paths {
    puts "THRU $kind [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
set_false_path -to [all_outputs]
port_slacks IN $data_inputs
"""

OUTPUTS = """
set_false_path -from $data_inputs
port_slacks OUT [all_outputs]
"""

MODEL = """
{liberty}
read_liberty {model}
read_verilog {wrapper}
link_design {wrapper_top}
{constraints}
{classes}
"""

FLAT = """
{flat}
{constraints}
{annotation}
{classes}
"""

# A model may read a port up to this much better than the flat netlist
# does, from the two decimals of its tables
OPTIMISM_PS = 1.0

# Sign-off times setup and hold at the slow and the fast corner
CHECKED = {"SS": ("setup", "hold"), "FF": ("setup", "hold")}
KINDS = {"max": "setup", "min": "hold"}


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


def number(value):
    return None if value == "INF" else float(value)


def slacks(output, clocks, log, tag, found):
    """Adds {(class, port or pair): {'setup': slack, 'hold': slack}} from one session"""
    for kind, count, limit in session.rows(output, "THRU_PATHS", 3):
        if int(count) >= int(limit):
            raise session.CannotRun(f"{count} input-to-output paths reach the enumeration's limit; see {log}")
    for kind, start, end, value in session.rows(output, "THRU", 4):
        entry = found.setdefault(("THRU", f"{start}>{end}"), {"setup": None, "hold": None})
        value = number(value)
        old = entry[KINDS[kind]]
        entry[KINDS[kind]] = value if old is None or (value is not None and value < old) else old
    lines = session.rows(output, tag, 3)
    if not lines:
        raise session.CannotRun(f"no {tag} port slack was read; see {log}")
    for name, setup, hold in lines:
        if name not in clocks:
            found[(tag, name)] = {"setup": number(setup), "hold": number(hold)}


def reading(template, fields, work, name, arguments, corner, annotated):
    """Both sessions of one reading: inputs, then outputs"""
    found = {}
    for part, tag, tail in (("inputs", "IN", INPUTS), ("outputs", "OUT", OUTPUTS)):
        script = template.format(**fields, classes=PORTS.format(clocks=" ".join(arguments.clock)) + tail)
        output = session.run_tool("sta", script, work, f"{name}_{part}", arguments.threads, corner)
        log = work / f"{name}_{part}.log"
        if annotated:
            session.check_annotation(output, log)
        slacks(output, arguments.clock, log, tag, found)
    return found


def compare(arguments, corner, mode, sdc, drive, results, untimed):
    """Model slack less flat slack for every class of every port"""
    work = Path(arguments.work) / corner / f"{mode}_{drive}"
    block_views, extra = DRIVES[drive]
    extra = extra.format(clocks=" ".join(arguments.clock))
    constraints = CONSTRAINTS.format(sdc=session.tcl_word(session.existing(sdc, "SDC")), block_views=block_views,
                                     drive=extra)
    model = session.corner_files(arguments.model, corner, "timing model")
    module, wrapper_top = wrapper(arguments.netlist, arguments.top, work)

    fields = dict(liberty=session.read_liberty(session.kit_liberty(corner, arguments.work)),
                  model=session.tcl_word(model), wrapper=session.tcl_word(module),
                  wrapper_top=wrapper_top, constraints=constraints)
    modeled = reading(MODEL, fields, work, "model", arguments, corner, False)

    fields = dict(flat=session.flat_reading(arguments, corner, arguments.work),
                  constraints=constraints, annotation=session.ANNOTATION)
    flat = reading(FLAT, fields, work, "flat", arguments, corner, True)

    ports = {name for tag, name in flat if tag != "THRU"}
    if ports != {name for tag, name in modeled if tag != "THRU"}:
        raise session.CannotRun(f"the model and the netlist differ in their ports at {corner} ({mode}, {drive})")

    # A class that only the flat reading times has no arc in the model. One
    # that only the model times is pessimism, counted in a note.
    timed = set()
    for key in set(flat) | set(modeled):
        for kind in ("setup", "hold"):
            flat_slack = flat.get(key, {}).get(kind)
            model_slack = modeled.get(key, {}).get(kind)
            where = f"{mode} {drive} {key[0]} {key[1]}"
            entry = results.setdefault((corner, kind), {"ahead": [], "missing": [], "model_only": 0})
            if flat_slack is None and model_slack is None:
                continue
            if key[0] != "THRU":
                timed.add(key[1])
            if model_slack is None:
                entry["missing"].append(where)
            elif flat_slack is None:
                entry["model_only"] += 1
            else:
                entry["ahead"].append((model_slack - flat_slack, where))
    untimed.append(ports - timed)


def body(verdict):
    parser = argparse.ArgumentParser(description="A level's timing models against its flat timing")
    session.add_flat_arguments(parser)
    parser.add_argument("--model", required=True, help="the level's timing model, CORNER standing for the corner")
    parser.add_argument("--sdc", required=True, nargs="+", metavar="MODE=SDC",
                        help="the level's constraints of each mode, for example func=FILE")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "pclk"],
                        help="clock ports, whose slack is that of every path that they launch")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"], choices=session.CORNERS)
    parser.add_argument("--drives", nargs="+", default=list(DRIVES), choices=list(DRIVES))
    parser.add_argument("--work", default="build/checks/model_timing")
    arguments = parser.parse_args()

    modes = []
    for entry in arguments.sdc:
        if "=" not in entry:
            raise session.CannotRun(f"--sdc takes MODE=SDC, not '{entry}'")
        modes.append(entry.split("=", 1))
    verdict.note(f"{arguments.top} models {arguments.model} against {arguments.netlist} "
                 f"and {len(arguments.block)} hardened blocks, flat; modes {', '.join(mode for mode, _ in modes)}; "
                 f"drives {', '.join(arguments.drives)}")

    results = {}
    untimed = []
    for corner in arguments.corners:
        for mode, sdc in modes:
            for drive in arguments.drives:
                compare(arguments, corner, mode, sdc, drive, results, untimed)

    for (corner, kind), entry in results.items():
        if not entry["ahead"]:
            raise session.CannotRun(f"nothing was timed for {kind} at {corner}")
        ranked = sorted(entry["ahead"], reverse=True)
        worst = ranked[0][0]
        spread = (f"{len(ranked)} readings, model behind by up to {-ranked[-1][0]:.1f} ps "
                  f"(median {-statistics.median(value for value, _ in ranked):.1f} ps), most ahead at "
                  + ", ".join(f"{where} ({value:.1f})" for value, where in ranked[:3]))
        over = []
        for value, where in ranked:
            if value <= OPTIMISM_PS:
                break
            if where.split()[-1] not in over:
                over.append(where.split()[-1])
        if over:
            spread += f"; over the limit at {len(over)} ports or pairs: {', '.join(over[:8])}"
        if entry["model_only"]:
            spread += f"; {entry['model_only']} timed by the model alone"
        if kind not in CHECKED.get(corner, ()):
            verdict.note(f"{corner} {kind}: not a sign-off check; model ahead by up to {worst:.1f} ps, {spread}")
            continue
        verdict.figure(f"{corner} {kind} model ahead", f"{worst:.1f}", "ps", f"at most {OPTIMISM_PS:.0f}",
                       worst <= OPTIMISM_PS, spread)
        verdict.figure(f"{corner} {kind} arcs missing", str(len(entry["missing"])), "", "none",
                       not entry["missing"], "; ".join(entry["missing"][:8]))

    never = sorted(set.intersection(*untimed)) if untimed else []
    if never:
        verdict.note(f"{len(never)} ports are timed by neither reading in any mode, for example {', '.join(never[:6])}")


if __name__ == "__main__":
    session.main("model_timing", body)
