#!/usr/bin/env python3
# ============================================================================
# clock_slew.py : slew at every clock-tree pin, each corner and mode
# ============================================================================

import argparse
from pathlib import Path

import session

# One session a corner and mode. The slew of every pin that a clock reaches,
# in seconds, is read from the extracted layout: buffers, inverters, gates and muxes of
# the tree (inputs and outputs), register and macro clock pins, and clock
# ports.
SCRIPT = """
{liberty}
{lefs}
read_def {def_file}
{modeled}
{spef}
{constraints}
{annotation}
worst_slack -max

proc pin_kind {{pin}} {{
  if {{![regexp {{_ASAP7_75t_}} [get_property [$pin instance] ref_name]]}} {{ return macro }}
  if {{[get_property $pin is_register_clock]}} {{ return register }}
  return tree
}}

foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    if {{![get_property $source is_port]}} continue
    set name [get_full_name $source]
    puts "CLOCKPIN $name port [sta::time_ui_sta [get_property $source slew_max]]"
  }}
}}
foreach pin [get_pins -hierarchical *] {{
  if {{![llength [get_property $pin clocks]]}} continue
  set name [get_full_name $pin]
  puts "CLOCKPIN $name [pin_kind $pin] [sta::time_ui_sta [get_property $pin slew_max]]"
}}
foreach pin [all_registers -clock_pins] {{
  if {{![llength [get_property $pin clocks]]}} {{
    puts "UNCLOCKED [get_full_name $pin]"
  }}
}}
"""


def measure(verdict, arguments, corner, mode, sdc_files):
    work = Path(arguments.work) / f"{corner}_{mode}"
    extra_libs = [session.corner_files(pattern, corner, "Liberty") for pattern in arguments.lib]
    script = SCRIPT.format(
        liberty=session.read_liberty(session.kit_liberty(corner, arguments.work) + extra_libs),
        lefs="".join(f"read_lef {session.tcl_word(path)}\n" for path in session.kit_lefs() + arguments.lef),
        def_file=session.tcl_word(arguments.def_file),
        modeled=session.MODELED,
        spef=session.read_spef(session.corner_files(arguments.spef, corner, "SPEF")),
        constraints=session.read_constraints(sdc_files),
        annotation=session.ANNOTATION)
    output = session.run_tool("openroad", script, work, "clock_slew", arguments.threads, corner, mode)
    session.check_annotation(output, work / "clock_slew.log")

    pins = session.rows(output, "CLOCKPIN", 3)
    unclocked = session.rows(output, "UNCLOCKED", 1)
    if not pins:
        raise session.CannotRun(f"no clock reaches any pin at {corner} {mode}; see {work}")
    slews = sorted(((float(slew) * 1e12, name, kind) for name, kind, slew in dict.fromkeys(map(tuple, pins))), reverse=True)
    worst, worst_pin, worst_kind = slews[0]
    over = [entry for entry in slews if entry[0] > arguments.limit_ps]
    counts = {kind: sum(1 for _, _, one in slews if one == kind) for kind in ("port", "tree", "register", "macro")}
    label = f"{corner} {mode} max slew"
    where = f"at {worst_pin} ({worst_kind}); {len(over)} of {len(slews)} pins over"
    verdict.figure(label, f"{worst:.1f}", "ps", f"at most {arguments.limit_ps:g}", not over, where)
    verdict.note(f"{corner} {mode} pins: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    for slew, name, kind in over[:arguments.show]:
        verdict.note(f"  over: {slew:.1f} ps at {name} ({kind})")
    verdict.figure(f"{corner} {mode} unclocked", len(unclocked), "", "at most 0", not unclocked,
                   f"register clock pins that no clock reaches{', e.g. ' + unclocked[0][0] if unclocked else ''}")


def body(verdict):
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin of a routed level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="parasitics, CORNER standing for the corner")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE[,FILE]",
                        help="the level's constraints of one mode")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block, with CORNER")
    parser.add_argument("--corners", nargs="+", default=list(session.CORNERS), choices=session.CORNERS)
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--show", type=int, default=10, help="pins over the limit listed per session")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    session.existing(arguments.def_file, "layout")
    arguments.lef = [session.existing(path, "LEF") for path in arguments.lef]
    modes = []
    for entry in arguments.sdc:
        mode, _, files = entry.partition("=")
        if not mode or not files:
            raise session.CannotRun(f"--sdc takes MODE=FILE, not '{entry}'")
        modes.append((mode, [session.existing(path, "SDC") for path in files.split(",")]))

    verdict.note(f"{arguments.def_file}: corners {' '.join(arguments.corners)}, "
                 f"modes {' '.join(mode for mode, _ in modes)}")
    for corner in arguments.corners:
        for mode, sdc_files in modes:
            measure(verdict, arguments, corner, mode, sdc_files)


if __name__ == "__main__":
    session.main("clock_slew", body)
