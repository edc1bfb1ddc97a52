#!/usr/bin/env python3
# ============================================================================
# skew_hierarchy.py : clock skew over the flip-flops of every level, flat
# ============================================================================

import argparse
import statistics
from collections import defaultdict
from pathlib import Path

import session

# The latency of a register clock pin is the arrival of its active edge,
# midway between the early and the late arrival, less the time of the
# source edge that it comes from. ASAP7's DFFL and SDFL take the falling
# edge. The timer reports each clock edge's arrival at a pin separately.
# Times are taken in seconds and printed in ps.
SCRIPT = """
{flat}
{constraints}
{annotation}
worst_slack -max

proc seconds {{value}} {{
  return [expr {{$value eq "---" ? "---" : [sta::time_ui_sta $value]}}]
}}

foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [join [$clock waveform] {{ }}]"
}}
foreach pin [all_registers -edge_triggered -clock_pins] {{
  set name [get_full_name $pin]
  set ref [get_property [$pin instance] ref_name]
  set kind [expr {{[regexp {{_ASAP7_75t_}} $ref] ? "flop" : "macro"}}]
  set edge [expr {{[regexp {{^S?DFFL}} $ref] ? "fall" : "rise"}}]
  puts "REGISTER $name $kind $edge"
  with_output_to_variable arrivals [list report_arrival -digits 4 $pin]
  foreach line [split $arrivals \\n] {{
    if {{[regexp {{^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)}} $line -> clock mark rise_early rise_late fall_early fall_late]}} {{
      puts "ARRIVAL $name $clock $mark [seconds $rise_early] [seconds $rise_late] [seconds $fall_early] [seconds $fall_late]"
    }}
  }}
}}
"""


def measure(verdict, arguments, corner, sdc_files):
    work = Path(arguments.work) / corner
    script = SCRIPT.format(
        flat=session.flat_reading(arguments, corner, arguments.work),
        constraints=session.read_constraints(sdc_files),
        annotation=session.ANNOTATION)
    output = session.run_tool("sta", script, work, "skew_hierarchy", arguments.threads, corner, arguments.mode)
    session.check_annotation(output, work / "skew_hierarchy.log")

    waveforms = {name: {"^": float(rise), "v": float(fall)}
                 for name, rise, fall in session.rows(output, "CLOCK", 3)}
    blocks = [instance for _, instance in session.rows(output, "BLOCK", 2)]

    # Latency in ps of each register clock pin, by clock
    registers = {name: (kind, edge) for name, kind, edge in session.rows(output, "REGISTER", 3)}
    latencies = defaultdict(dict)
    for name, clock, mark, rise_early, rise_late, fall_early, fall_late in session.rows(output, "ARRIVAL", 7):
        early, late = (rise_early, rise_late) if registers[name][1] == "rise" else (fall_early, fall_late)
        if early == "---" or late == "---":
            continue
        if name in latencies[clock]:
            raise session.CannotRun(f"{name} takes both edges of {clock} at {corner}")
        latencies[clock][name] = ((float(early) + float(late)) / 2 - waveforms[clock][mark]) * 1e12

    flops = defaultdict(dict)
    macros = defaultdict(dict)
    for clock, pins in latencies.items():
        for name, latency in pins.items():
            (flops if registers[name][0] == "flop" else macros)[clock][name] = latency
    reached = {name for pins in latencies.values() for name in pins}
    unclocked = [name for name, (kind, _) in registers.items() if kind == "flop" and name not in reached]
    several = [name for name in reached if sum(name in pins for pins in latencies.values()) > 1]
    if several:
        raise session.CannotRun(f"{several[0]} is reached by several clocks at {corner}")
    if not any(flops.values()):
        raise session.CannotRun(f"no flip-flop is clocked at {corner}; see {work}")

    def owner(pin):
        return next((instance for instance in blocks if pin.startswith(instance + "/")), arguments.top)

    verdict.figure(f"{corner} unclocked flip-flops", len(unclocked), "", "at most 0", not unclocked,
                   f"for example {unclocked[0]}" if unclocked else "")
    for clock, pins in sorted(flops.items()):
        early_pin = min(pins, key=pins.get)
        late_pin = max(pins, key=pins.get)
        skew = pins[late_pin] - pins[early_pin]
        verdict.figure(f"{corner} {clock} skew", f"{skew:.1f}", "ps", f"at most {arguments.limit_ps:g}",
                       skew <= arguments.limit_ps,
                       f"{len(pins)} flip-flops, {pins[early_pin]:.1f} ps at {early_pin}, {pins[late_pin]:.1f} ps at {late_pin}")

        # Latency of each level's flip-flops, and each block's SRAM clock
        # ahead of its own flip-flops
        groups = defaultdict(list)
        for pin, latency in pins.items():
            groups[owner(pin)].append(latency)
        advances = []
        for level in [arguments.top] + blocks:
            if level not in groups:
                continue
            values = groups[level]
            text = (f"{corner} {clock} {level}: {len(values)} flip-flops, latency {min(values):.1f} to "
                    f"{max(values):.1f} ps, mean {statistics.mean(values):.1f} ps")
            own = [latency for pin, latency in macros[clock].items() if owner(pin) == level]
            if own and level != arguments.top:
                ahead = [statistics.mean(values) - latency for latency in own]
                advances += ahead
                text += f"; {len(own)} SRAM clocks {min(ahead):.1f} to {max(ahead):.1f} ps ahead of that mean"
            verdict.note(text)
        if advances:
            label = f"{corner} {clock} SRAM clock advance"
            if arguments.advance_limit_ps is None:
                verdict.note(f"{label} {max(advances):.1f} ps at most, {min(advances):.1f} ps at least (reported)")
            else:
                verdict.figure(label, f"{max(advances):.1f}", "ps", f"at most {arguments.advance_limit_ps:g}",
                               max(advances) <= arguments.advance_limit_ps)


def body(verdict):
    parser = argparse.ArgumentParser(description="Clock skew over the flip-flops of every level, read flat")
    session.add_flat_arguments(parser)
    parser.add_argument("--sdc", required=True, nargs="+", help="the top's functional constraints")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=session.CORNERS)
    parser.add_argument("--limit-ps", type=float, default=100.0)
    parser.add_argument("--advance-limit-ps", type=float, help="bound on the SRAM clock advance, if one is stated")
    parser.add_argument("--work", default="build/checks/skew_hierarchy")
    arguments = parser.parse_args()

    sdc_files = [session.existing(path, "SDC") for path in arguments.sdc]
    verdict.note(f"{arguments.top} flat from {arguments.netlist} and {len(arguments.block)} hardened blocks, "
                 f"mode {arguments.mode}")
    for corner in arguments.corners:
        measure(verdict, arguments, corner, sdc_files)


if __name__ == "__main__":
    session.main("skew_hierarchy", body)
