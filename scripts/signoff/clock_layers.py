#!/usr/bin/env python3
# ============================================================================
# clock_layers.py : share of non-leaf clock wire on the allowed layers
# ============================================================================

import argparse
import re
from collections import defaultdict
from pathlib import Path

import session

# The clock network is what the level's SDC propagates. A cell of the tree
# is one whose output a clock reaches and that drives a load (buffer,
# inverter, gate, mux), so the tree builder's dummy loads are none.
# A clock net is non-leaf when it drives a cell of the tree or a hardened
# block's pin. Its routed wire is written out segment by segment with the
# boxes of its pins.
SCRIPT = """
{liberty}
{lefs}
read_def {def_file}
{modeled}
{constraints}

set tree_masters {{{tree_masters}}}
set tree_cells {{}}
set clock_nets {{}}
foreach pin [get_pins -hierarchical *] {{
  if {{[get_property $pin direction] ne "output" || ![llength [get_property $pin clocks]]}} continue
  set net [$pin net]
  if {{$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2}} continue
  dict set tree_cells [get_full_name [$pin instance]] 1
  dict set clock_nets [get_full_name $net] 1
}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    if {{[get_property $source is_port]}} {{
      set term [$source term]
      set net [expr {{$term eq "NULL" ? "NULL" : [$term net]}}]
      if {{$net ne "NULL"}} {{
        dict set clock_nets [get_full_name $net] 1
      }}
    }}
  }}
}}

set block [ord::get_db_block]
puts "UNITS [$block getDbUnitsPerMicron]"
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

foreach name [dict keys $clock_nets] {{
  set tree_loads 0
  set leaf_loads 0
  foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {{
    set inst [$load instance]
    if {{$inst eq "NULL"}} continue
    if {{[dict exists $tree_cells [get_full_name $inst]] || [get_property $inst ref_name] in $tree_masters}} {{
      incr tree_loads
    }} else {{
      incr leaf_loads
    }}
  }}
  if {{!$tree_loads}} continue

  set net [$block findNet $name]
  if {{$net eq "NULL"}} {{ error "net $name is not in the layout" }}
  puts "NET $name $tree_loads $leaf_loads"
  foreach iterm [$net getITerms] {{
    set box [$iterm getBBox]
    puts "PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
  foreach bterm [$net getBTerms] {{
    set box [$bterm getBBox]
    puts "PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
  set wire [$net getWire]
  if {{$wire eq "NULL"}} {{
    puts "UNROUTED $name"
    continue
  }}

  # Each path starts at a point on a layer, and each shape after it ends at
  # its own point: a segment on its layer, or a via onto its layer
  odb::dbWirePathItr_begin $path_itr $wire
  while {{[odb::dbWirePathItr_getNextPath $path_itr $path]}} {{
    set from [odb::dbWirePath_point_get $path]
    set layer [[odb::dbWirePath_layer_get $path] getName]
    while {{[odb::dbWirePathItr_getNextShape $path_itr $path_shape]}} {{
      set to [odb::dbWirePathShape_point_get $path_shape]
      set next [[odb::dbWirePathShape_layer_get $path_shape] getName]
      if {{[odb::dbShape_isVia [odb::dbWirePathShape_shape_get $path_shape]]}} {{
        puts "VIA $layer $next [$to getX] [$to getY]"
      }} else {{
        puts "SEG $next [$from getX] [$from getY] [$to getX] [$to getY]"
      }}
      set from $to
      set layer $next
    }}
  }}
}}
"""


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        raise session.CannotRun(f"cannot order the layer {name}")
    return int(found.group(1))


def covered(segment, pins, reach):
    """Length of an upright or level segment inside the pin boxes, each grown by reach"""
    x1, y1, x2, y2 = segment
    spans = []
    for x_min, y_min, x_max, y_max in pins:
        x_min, y_min, x_max, y_max = x_min - reach, y_min - reach, x_max + reach, y_max + reach
        if y1 == y2 and y_min <= y1 <= y_max:
            spans.append((max(min(x1, x2), x_min), min(max(x1, x2), x_max)))
        elif x1 == x2 and x_min <= x1 <= x_max:
            spans.append((max(min(y1, y2), y_min), min(max(y1, y2), y_max)))
    total = 0
    end = None
    for start, stop in sorted(span for span in spans if span[1] > span[0]):
        if end is not None and start < end:
            start = end
        if stop > start:
            total += stop - start
            end = stop
    return total


def near_pin(x, y, pins, reach):
    return any(x_min - reach <= x <= x_max + reach and y_min - reach <= y <= y_max + reach
               for x_min, y_min, x_max, y_max in pins)


def read_nets(output):
    """{net: pin boxes, segments, vias and whether it is routed}"""
    nets = {}
    current = None
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in ("NET", "PIN", "SEG", "VIA", "UNROUTED"):
            continue
        if words[0] == "NET":
            if len(words) != 4:
                raise session.CannotRun(f"cannot read the line '{line}'")
            current = {"pins": [], "segments": [], "vias": [], "routed": True}
            nets[words[1]] = current
            continue
        if current is None:
            raise session.CannotRun(f"the line '{line}' comes before any net")
        if words[0] == "PIN" and len(words) == 5:
            current["pins"].append(tuple(int(word) for word in words[1:]))
        elif words[0] == "SEG" and len(words) == 6:
            current["segments"].append((words[1], *(int(word) for word in words[2:])))
        elif words[0] == "VIA" and len(words) == 5:
            current["vias"].append((words[1], words[2], int(words[3]), int(words[4])))
        elif words[0] == "UNROUTED" and len(words) == 2:
            current["routed"] = False
        else:
            raise session.CannotRun(f"cannot read the line '{line}'")
    return nets


def body(verdict):
    parser = argparse.ArgumentParser(description="Share of non-leaf clock wire on the allowed layers")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--sdc", required=True, nargs="+", help="the level's functional constraints")
    parser.add_argument("--layers", required=True, nargs="+", help="allowed layers, for example M5 M6")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block, with CORNER")
    parser.add_argument("--tree-master", action="append", default=[],
                        help="hardened block whose clock pin feeds a tree inside it")
    parser.add_argument("--access-um", type=float, default=0.5,
                        help="reach of pin access around a pin's box")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--show", type=int, default=10, help="wires off the allowed layers listed")
    parser.add_argument("--work", default="build/checks/clock_layers")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    session.existing(arguments.def_file, "layout")
    allowed = {layer_number(name) for name in arguments.layers}
    lowest = min(allowed)
    level = arguments.level or Path(arguments.def_file).stem
    corner = "TT"
    liberty = session.kit_liberty(corner, arguments.work)
    liberty += [session.corner_files(pattern, corner, "Liberty") for pattern in arguments.lib]
    lefs = session.kit_lefs() + [session.existing(path, "LEF") for path in arguments.lef]
    script = SCRIPT.format(
        liberty=session.read_liberty(liberty),
        lefs="".join(f"read_lef {session.tcl_word(path)}\n" for path in lefs),
        def_file=session.tcl_word(arguments.def_file),
        modeled=session.MODELED,
        constraints=session.read_constraints([session.existing(path, "SDC") for path in arguments.sdc]),
        tree_masters=session.tcl_list(arguments.tree_master))
    output = session.run_tool("openroad", script, arguments.work, f"clock_layers_{level}", arguments.threads,
                              corner, "func")

    units = session.rows(output, "UNITS", 1)
    if len(units) != 1:
        raise session.CannotRun("the session gave no database units")
    per_um = int(units[0][0])
    reach = arguments.access_um * per_um
    nets = read_nets(output)
    if not nets:
        raise session.CannotRun(f"{arguments.def_file} has no non-leaf clock net, so no clock tree was built")
    unrouted = [name for name, net in nets.items() if not net["routed"]]
    if unrouted:
        raise session.CannotRun(f"{len(unrouted)} non-leaf clock nets have no wire, for example {unrouted[0]}")

    # Wire below the allowed layers is pin access where it lies within reach
    # of a pin of its net. Every other piece off the allowed layers is a
    # fault, and so is every via onto a layer above them or away from pins.
    length = defaultdict(float)
    access = defaultdict(float)
    faults = []
    for name, net in nets.items():
        for layer, x1, y1, x2, y2 in net["segments"]:
            if x1 != x2 and y1 != y2:
                raise session.CannotRun(f"net {name} has a diagonal {layer} segment")
            number = layer_number(layer)
            piece = abs(x2 - x1) + abs(y2 - y1)
            length[number] += piece / per_um
            if number in allowed:
                continue
            near = covered((x1, y1, x2, y2), net["pins"], reach) if number < lowest else 0
            access[number] += near / per_um
            if piece > near:
                faults.append(((piece - near) / per_um, name,
                               f"{(piece - near) / per_um:.3f} um of {layer} wire from ({x1 / per_um:.3f}, {y1 / per_um:.3f}) "
                               f"to ({x2 / per_um:.3f}, {y2 / per_um:.3f})"))
        for lower, upper, x, y in net["vias"]:
            numbers = {layer_number(lower), layer_number(upper)}
            if numbers <= allowed:
                continue
            if max(numbers) <= lowest and near_pin(x, y, net["pins"], reach):
                continue
            faults.append((0.0, name, f"via {lower}-{upper} at ({x / per_um:.3f}, {y / per_um:.3f})"))

    total = sum(length.values())
    counted = total - sum(access.values())
    on_layers = sum(value for number, value in length.items() if number in allowed)
    share = 100.0 * on_layers / counted if counted > 0 else 0.0
    if counted <= 0:
        raise session.CannotRun("the non-leaf clock nets hold no wire outside pin access")

    verdict.note(f"{level}: {len(nets)} non-leaf clock nets, allowed layers {' '.join(arguments.layers)}, "
                 f"pin access is wire below M{lowest} within {arguments.access_um:g} um of a pin of its net")
    for number in sorted(length):
        verdict.note(f"{level}: M{number:<2} {length[number]:10.3f} um, pin access {access[number]:8.3f} um")
    verdict.note(f"{level}: total {total:.3f} um, pin access {total - counted:.3f} um, counted {counted:.3f} um")
    for _, name, text in sorted(faults, reverse=True)[:arguments.show]:
        verdict.note(f"  off the allowed layers: net {name}, {text}")
    verdict.figure(f"{level} on allowed layers", f"{share:.3f}", "%", "must be 100", not faults,
                   f"{len(faults)} wires or vias off the allowed layers outside pin access")


if __name__ == "__main__":
    session.main("clock_layers", body)
