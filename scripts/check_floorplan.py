#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, macro and scan targets of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


# ============================================================================
# Readers
# ============================================================================

def tcl_list(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorCode errorInfo}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
    return masters


def read_def(path, mutate=None):
    with open(path) as handle:
        text = handle.read()
    if mutate:
        text = mutate(text)
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "regions": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        width = count_x * step_x if count_x > 1 else step_x
        design["rows"].append((x / units, y / units, (x + width) / units, (y + 270) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                          "orient": orient, "status": status}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = {"master": match.group(2), "x": None, "y": None,
                                                        "orient": None, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"USE (\S+)", entry)
        design["pins"][name] = {"net": match.group(2), "layer": layer.group(1) if layer else None,
                                "x": int(place.group(2)) / units if place else None,
                                "y": int(place.group(3)) / units if place else None,
                                "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for rect in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append(tuple(int(value) / units for value in rect.groups()))

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for region in re.finditer(r"-\s+(\S+)\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["regions"][region.group(1)] = tuple(int(value) / units for value in region.groups()[1:])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            design["nets"][match.group(1)] = [(inst, pin) for inst, pin in terms if not inst.lstrip("-").isdigit()]
    return design


# ============================================================================
# Geometry
# ============================================================================

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def figure(self, name, value, passed=True, target=""):
        verdict = "ok" if passed else "FAIL"
        print(f"{name:34s} {value!s:>14s}   {target:28s} {verdict}")
        if not passed:
            self.failures.append(name)


def std_cells(design, masters):
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE") and "WELLTAP" not in master["class"] \
                and "ENDCAP" not in master["class"]:
            yield name, component


def macros(design, masters):
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            yield name, component


def check_outline(report, design, masters, settings, level):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    target = float(settings["aspect_ratio"])
    report.figure("die_um", f"{width:.2f}x{height:.2f}")
    report.figure("aspect_ratio", f"{aspect:.3f}", abs(aspect / target - 1) <= 0.05, f"{target}:1 within 5%")

    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = design["rows"]
    if rows:
        row_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        inside = all(abs(a - b) < 0.3 or (a > b if i < 2 else a < b) for i, (a, b) in enumerate(zip(row_box, core)))
        report.figure("rows_within_core", "yes" if inside else "no", inside)

    if level == "dcmp_lane":
        cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                        for _, c in std_cells(design, masters))
        macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                         for _, c in macros(design, masters))
        utilization = 100.0 * (cell_area + macro_area) / core_area
        target = 100.0 * float(settings["target_utilization"])
        report.figure("floorplan_cell_area_um2", f"{cell_area:.1f}")
        report.figure("floorplan_macro_area_um2", f"{macro_area:.1f}")
        report.figure("floorplan_utilization_pct", f"{utilization:.2f}", abs(utilization - target) <= 2.0,
                      f"{target:.0f} within 2 points")
    return core


def check_keepouts(report, floorplan, placed, masters, keepout, label):
    faults = 0
    macro_list = list(macros(floorplan, masters))
    for name, component in macro_list:
        zone = grow(box_of(component, masters), keepout - 0.001)
        for row in floorplan["rows"]:
            if overlaps(zone, row):
                faults += 1
        if placed:
            for cell_name, cell in std_cells(placed, masters):
                if cell["x"] is not None and overlaps(zone, box_of(cell, masters)):
                    faults += 1
    report.figure(f"{label}_keepout_faults", str(faults), faults == 0 and len(macro_list) > 0,
                  f"no row or cell within {keepout} um")


def pin_side(pin, die, tolerance=0.5):
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    return "inside"


def check_pins(report, design, settings, level):
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None}
    unplaced = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["x"] is None]
    report.figure("unplaced_pins", str(len(unplaced)), not unplaced)
    top_layer = layer_number(settings["top_signal_layer"])
    high = [name for name, pin in signal_pins.items() if layer_number(pin["layer"]) > top_layer]
    report.figure("pins_above_top_layer", str(len(high)), not high, f"none above {settings['top_signal_layer']}")

    clock = settings["clock_port"]
    if level == "dcmp_lane":
        wrong = [name for name, pin in signal_pins.items() if pin_side(pin, die) != settings["pin_edge"]]
        report.figure("pins_off_north_edge", str(len(wrong)), not wrong, f"all {len(signal_pins)} on {settings['pin_edge']}")
        middle = (die[0] + die[2]) / 2
        offset = abs(signal_pins[clock]["x"] - middle)
        report.figure("clock_pin_from_middle_um", f"{offset:.2f}", offset < 1.0, "under 1 um")
        groups = tcl_list(settings["pin_groups"])
        order = sorted((pin["x"], name) for name, pin in signal_pins.items() if name != clock)
        sequence = []
        for _, name in order:
            group = next((g for g in groups if name.startswith(g)), "")
            if not sequence or sequence[-1] != group:
                sequence.append(group)
        grouped = sequence == [g for g in groups if g in sequence]
        report.figure("pin_groups_in_order", " ".join(g.rstrip("_") for g in sequence), grouped, "one run each, in order")
    else:
        expected = {}
        for pattern in tcl_list(settings["north_ports"]):
            expected[pattern] = "north"
        for pattern in tcl_list(settings["south_ports"]):
            expected[pattern] = "south"
        for pattern in tcl_list(settings["west_ports"]):
            expected[pattern] = "west"
        wrong = []
        for name, pin in signal_pins.items():
            side = next((s for p, s in expected.items() if re.fullmatch(p.replace("*", ".*"), name)), "west")
            if pin_side(pin, die) != side:
                wrong.append(name)
        report.figure("pins_on_wrong_edge", str(len(wrong)), not wrong, "AXI N, fill S, rest W")
        for name in wrong[:10]:
            print(f"    {name} on the {pin_side(signal_pins[name], die)} edge")
        return signal_pins[clock]
    return None


def check_lane_macros(report, design, masters, settings):
    expected = []
    placed = sorted(macros(design, masters), key=lambda item: (round(item[1]["x"], 1), item[1]["y"]))
    columns = [tcl_list(column) for column in tcl_list(settings["macro_columns"])]
    counts = defaultdict(int)
    for _, component in placed:
        counts[component["master"]] += 1
    for master, orient, joint in columns:
        repeat = counts[master] - sum(1 for m, _, j in columns if m == master and j != "west") if joint == "west" else 1
        expected += [(master, ORIENT_DEF[orient])] * repeat
    actual = [(component["master"], component["orient"]) for _, component in placed]
    report.figure("macros_as_designed", f"{len(actual)} of {len(expected)}", actual == expected,
                  "masters and orientations by column")
    if actual != expected:
        for (name, component), want in zip(placed, expected):
            print(f"    {name} {component['master']} {component['orient']}, expected {want[1]}")
    off_grid = [name for name, component in placed
                if abs(component["y"] / float(settings["macro_align_y"]) - round(component["y"] / float(settings["macro_align_y"]))) > 1e-6]
    report.figure("macros_off_track", str(len(off_grid)), not off_grid, f"y on the {settings['macro_align_y']} um M4 grid")
    fixed = [name for name, component in placed if component["status"] != "FIXED"]
    report.figure("macros_not_fixed", str(len(fixed)), not fixed)


def rtl_lanes(path="rtl/dcmp_top.sv"):
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def check_top_lanes(report, floorplan, placed, masters, settings, clock_pin):
    lanes = sorted(macros(floorplan, masters), key=lambda item: (item[1]["y"], item[1]["x"]))
    die = floorplan["die"]
    middle = (die[1] + die[3]) / 2
    count = rtl_lanes()
    per_row = (count + 1) // 2
    wrong = [name for name, lane in lanes if lane["orient"] != ("N" if lane["y"] < middle else "FS")]
    report.figure("lanes_placed", str(len(lanes)), len(lanes) == count, f"LANES = {count} of the RTL")
    report.figure("lanes_wrongly_oriented", str(len(wrong)), not wrong, "south row R0, north row MX")

    # Two rows, the north one above the south one, with their lanes in the
    # same columns and both ending at the east edge of the core
    rows = defaultdict(list)
    for name, lane in lanes:
        rows[round(lane["y"], 2)].append(box_of(lane, masters))
    shape = [len(boxes) for _, boxes in sorted(rows.items())]
    columns = [sorted(round(box[0], 3) for box in boxes) for _, boxes in sorted(rows.items())]
    aligned = len(columns) == 2 and columns[0] == columns[1]
    report.figure("lane_rows", " ".join(str(n) for n in shape), shape == [per_row, per_row] and aligned,
                  f"2 rows of {per_row}, columns aligned")
    core_east = die[2] - float(settings["core_margin"])
    core_west = die[0] + float(settings["core_margin"])
    east_gap = core_east - max(box[2] for boxes in rows.values() for box in boxes)
    column = min(box[0] for boxes in rows.values() for box in boxes) - core_west
    report.figure("rows_to_core_east_um", f"{east_gap:.3f}", abs(east_gap) < 0.5, "rows end at the core's east edge")
    report.figure("west_column_um", f"{column:.3f}", column < 0.01 or column >= float(settings["min_tap_row"]),
                  f"none, or at least {settings['min_tap_row']} um")

    channels = []
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            channels.append((left[2], left[1], right[0], left[3]))
    widest = max(c[2] - c[0] for c in channels) if channels else 0.0
    report.figure("channel_width_um", f"{widest:.3f}", widest <= float(settings["max_channel"]) + 1e-6,
                  f"at most {settings['max_channel']} um")
    blocked = [c for c in channels if any(b[0] <= c[0] + 1e-3 and b[2] >= c[2] - 1e-3 and b[1] <= c[1] + 1e-3
                                          and b[3] >= c[3] - 1e-3 for b in floorplan["blockages"])]
    report.figure("channels_blocked", f"{len(blocked)} of {len(channels)}", len(blocked) == len(channels),
                  "placement blockage over each")
    if placed:
        inside = [name for name, cell in std_cells(placed, masters)
                  if cell["x"] is not None and any(overlaps(box_of(cell, masters), c) for c in channels)]
        report.figure("cells_in_channels", str(len(inside)), not inside, "none")

    south_top = max(box_of(lane, masters)[3] for _, lane in lanes if lane["y"] < middle)
    north_bottom = min(lane["y"] for _, lane in lanes if lane["y"] >= middle)
    report.figure("spine_um", f"{south_top:.2f}-{north_bottom:.2f}")
    inside_spine = south_top <= clock_pin["y"] <= north_bottom and pin_side(clock_pin, die) == "west"
    report.figure("clock_pin_y_um", f"{clock_pin['y']:.2f}", inside_spine, "west edge, at the spine")

    # The strips stand at the north and south ends of the west column, beside
    # the rows of lanes, so that no wire of theirs crosses a row
    if placed:
        regions = placed["regions"]
        core_north = die[3] - float(settings["core_margin"])
        core_south = die[1] + float(settings["core_margin"])
        lanes_west = min(box_of(lane, masters)[0] for _, lane in lanes)
        north = regions.get("north_strip")
        south = regions.get("south_strip")
        north_ok = north is not None and abs(north[3] - core_north) < 0.01 and north[2] <= lanes_west + 0.01
        south_ok = south is not None and abs(south[1] - core_south) < 0.01 and south[2] <= lanes_west + 0.01
        report.figure("north_strip_um", f"{north[3] - north[1]:.3f}" if north else "missing", north_ok,
                      "at the north edge of the west column")
        report.figure("south_strip_um", f"{south[3] - south[1]:.3f}" if south else "missing", south_ok,
                      "at the south edge of the west column")


def check_layers(report, settings):
    low, high = settings["signal_layers"].split("-")
    top = settings["top_signal_layer"]
    report.figure("top_signal_layer", high, high == top, f"{top}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(report, design, masters, settings, level, lane_chain_file):
    inputs_of = defaultdict(list)
    output_net = {}
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                net_of_pin[pin] = net
                continue
            component = design["components"].get(inst)
            direction = masters.get(component["master"], {}).get("pins", {}).get(pin, "INOUT") if component else "INOUT"
            if direction == "OUTPUT":
                output_net[(inst, pin)] = net
            else:
                inputs_of[net].append((inst, pin))
    port_of_net = {net: pin for pin, net in net_of_pin.items()}

    def master_of(inst):
        return design["components"][inst]["master"]

    def next_links(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in port_of_net and port_of_net[current].startswith(settings["scan_out_port"]):
                found.append(("PIN", port_of_net[current]))
            for inst, pin in inputs_of[current]:
                master = master_of(inst)
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, pin))
                elif masters[master]["class"].startswith("BLOCK") and pin.startswith(settings["scan_in_port"]):
                    found.append((inst, pin))
                elif (master.startswith("BUF") or master.startswith("INV")) and pin == "A":
                    if (inst, "Y") in output_net:
                        pending.append(output_net[(inst, "Y")])
        return found

    driver_of = {net: key for key, net in output_net.items()}
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        while net is not None:
            if net in port_of_net:
                return port_of_net[net]
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = master_of(driver[0])
            if master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif master.startswith("BUF") or master.startswith("INV"):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    lane_lengths = []
    if lane_chain_file and os.path.exists(lane_chain_file):
        with open(lane_chain_file) as handle:
            lane_lengths = [int(m.group(1)) for m in re.finditer(r"^chain \S+ \S+ length (\d+)", handle.read(), re.M)]

    chained = defaultdict(int)
    lengths = []
    faults = 0
    mixed = 0
    index = 0
    while f"{settings['scan_in_port']}[{index}]" in net_of_pin:
        port = f"{settings['scan_in_port']}[{index}]"
        net = net_of_pin[port]
        length = 0
        blocks = []
        end = None
        clocks = set()
        for _ in range(len(scan_flops) + 64):
            links = next_links(net)
            if len(links) != 1:
                print(f"    chain {index}: {len(links)} links after {length} flip-flops")
                faults += 1
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "SI":
                chained[inst] += 1
                clocks.add(clock_of(inst))
                length += 1
                net = output_net.get((inst, "QN"))
            else:
                blocks.append(f"{inst}/{pin}")
                out_pin = pin.replace(settings["scan_in_port"], settings["scan_out_port"])
                net = output_net.get((inst, out_pin))
                length += sum(lane_lengths) // max(len(lane_lengths), 1) if lane_lengths else 0
            if net is None:
                print(f"    chain {index}: {inst} has no scan output net")
                faults += 1
                break
        if end != f"{settings['scan_out_port']}[{index}]":
            print(f"    chain {index} ends at {end}")
            faults += 1
        lengths.append(length)
        if len(clocks) > 1:
            print(f"    chain {index} mixes the clocks {sorted(str(c) for c in clocks)}")
            mixed += 1
        if blocks:
            print(f"    chain {index}: {length - len(blocks) * (sum(lane_lengths) // max(len(lane_lengths), 1)) if lane_lengths else length}"
                  f" top flip-flops, then {' '.join(blocks)}")
        index += 1

    report.figure("scan_chains", str(len(lengths)), len(lengths) > 0 and faults == 0, "traced port to port")
    if lengths:
        report.figure("scan_longest", str(max(lengths)))
        report.figure("scan_shortest", str(min(lengths)))
    missing = sorted(scan_flops - set(chained))
    twice = sorted(name for name, count in chained.items() if count > 1)
    report.figure("scan_flops_unchained", str(len(missing)), not missing, f"of {len(scan_flops)}")
    report.figure("scan_flops_chained_twice", str(len(twice)), not twice)
    report.figure("scan_chains_mixing_clocks", str(mixed), mixed == 0)

    # A synchronizer's first stage takes D from a flip-flop of another clock
    # and stays out of the chains
    def source_flop(net):
        while net is not None:
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = master_of(driver[0])
            if master.startswith("DFF") or master.startswith("SDF"):
                return driver[0]
            if not (master.startswith("BUF") or master.startswith("INV")):
                return None
            net = pin_net.get((driver[0], "A"))
        return None

    first_stages = []
    for inst in chained:
        source = source_flop(pin_net.get((inst, "D")))
        if source and clock_of(source) != clock_of(inst):
            first_stages.append(inst)
    report.figure("synchronizer_stages_in_chains", str(len(first_stages)), not first_stages)
    if level == "dcmp_lane" and lengths:
        report.figure("scan_chain_balance", str(max(lengths) - min(lengths)), max(lengths) - min(lengths) <= 2,
                      "lengths within 2")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a level's layout and flow settings to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["dcmp_lane", "dcmp_top"])
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placed, stitched design")
    parser.add_argument("--settings", help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the lane abstract")
    parser.add_argument("--lane-chains", help="the lane's chain list, for the top's chain lengths")
    parser.add_argument("--negative", action="store_true",
                        help="turn the clock pin and one macro or lane wrong on purpose; passes only if the check then fails")
    args = parser.parse_args()

    level = args.level
    floorplan_def = args.floorplan or f"build/{level}/floorplan.def"
    placed_def = args.placed or f"build/{level}/place.def"
    settings = read_settings(args.settings or f"flow/{level}/settings.tcl")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeram_256x64.lef"]
    if level == "dcmp_top" and not args.lef:
        args.lef = ["build/dcmp_lane/abstract.lef"]
    masters = read_lef(lefs + args.lef)

    mutate = None
    if args.negative and level == "dcmp_lane":
        def mutate(text):
            text = re.sub(r"(- clk_core \+ NET clk_core.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                          lambda m: f"{m.group(1)}{int(m.group(2)) // 3} {m.group(3)}{m.group(4)}", text, count=1, flags=re.S)
            return re.sub(r"(fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)", r"\1S", text, count=1)
        print("negative test: clk_core moved off its place and one window bank turned R180")
    elif args.negative:
        def mutate(text):
            text = re.sub(r"(- clk_core \+ NET clk_core.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                          lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) // 3}{m.group(4)}", text, count=1, flags=re.S)
            return re.sub(r"(dcmp_lane \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)
        print("negative test: clk_core moved below the spine and one lane of the north row turned R0")

    floorplan = read_def(floorplan_def, mutate)
    placed = read_def(placed_def, mutate) if os.path.exists(placed_def) else None
    if placed is None:
        print(f"{placed_def} is missing: placement and scan are not checked")

    report = Report()
    print(f"{level}: {floorplan_def}, {placed_def if placed else 'no placement'}")
    check_outline(report, floorplan, masters, settings, level)
    check_layers(report, settings)
    clock_pin = check_pins(report, placed or floorplan, settings, level)
    if level == "dcmp_lane":
        check_keepouts(report, floorplan, placed, masters, float(settings["macro_keepout"]), "macro")
        check_lane_macros(report, floorplan, masters, settings)
    else:
        check_top_lanes(report, floorplan, placed, masters, settings, clock_pin)
    if placed:
        check_chains(report, placed, masters, settings, level, args.lane_chains or "build/dcmp_lane/scan_stitch.chains")
    else:
        report.figure("placed_design", "missing", False)

    if args.negative:
        if report.failures:
            print(f"negative test: the check failed as it must ({', '.join(report.failures)})")
            return 0
        print("negative test: the check passed a wrong floorplan")
        return 1
    if report.failures:
        print(f"FAIL: {', '.join(report.failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
