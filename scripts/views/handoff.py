#!/usr/bin/env python3
# ============================================================================
# handoff.py : collects, lists and checks the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import mmap
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("dcmp_lane", "dcmp_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")
MANIFEST = "MANIFEST.csv"
COLUMNS = ("file", "bytes", "sha256", "source", "commit", "tree", "run")

# Cells without logic, which the logical netlist leaves out
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
PHYSICAL_LINE = re.compile(r"^ (\S+) (\S+) \(\);$")
INSTANCE_LINE = re.compile(r"^ (\S+) (\\\S+|\S+)\s+\(")


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def read_manifest(folder):
    with open(os.path.join(folder, MANIFEST), newline="") as stream:
        return list(csv.DictReader(stream))


def write_manifest(folder, rows):
    with open(os.path.join(folder, MANIFEST), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def sourced_files(sdc):
    """Files that a constraint file sources, beside it or by absolute path."""
    local, outside = [], []
    with open(sdc) as stream:
        for line in stream:
            found = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", line)
            if found:
                local.append(found.group(1))
                continue
            found = re.match(r"\s*source\s+(/\S+)", line)
            if found:
                outside.append(found.group(1))
    return local, outside


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def logical_netlist(physical, logical):
    """Writes the netlist without fill, tap and decap cells.

    Only whole lines of the form ' MASTER NAME ();' whose master is a
    physical cell are dropped, and every other line is kept byte for byte.
    Returns the counts of standard cells kept and of each physical master
    dropped.
    """
    kept_cells = 0
    dropped = {}
    with open(physical) as source, open(logical, "w") as target:
        for line in source:
            found = PHYSICAL_LINE.match(line.rstrip("\n"))
            if found and PHYSICAL_MASTER.match(found.group(1)):
                dropped[found.group(1)] = dropped.get(found.group(1), 0) + 1
                continue
            instance = INSTANCE_LINE.match(line)
            if instance and PHYSICAL_MASTER.match(instance.group(1)):
                raise ValueError(f"{physical}: physical cell {instance.group(2)} has connections")
            if instance and "_ASAP7_75t_" in instance.group(1):
                kept_cells += 1
            target.write(line)
    return kept_cells, dropped


def stage_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


# ----------------------------------------------------------------------------
# Pins of the top's views
# ----------------------------------------------------------------------------

def lef_signal_pins(path):
    """Signal pins of a LEF abstract, each with the layer and the rectangle
    (x1, y1, x2, y2 in um) of its first shape."""
    pins = {}
    name = None
    signal = True
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                name, signal, layer, shape = words[1], True, None, None
            elif name and words[:1] == ["USE"] and words[1] not in ("SIGNAL", "CLOCK"):
                signal = False
            elif name and words[:1] == ["LAYER"] and shape is None:
                layer = words[1]
            elif name and words[:1] == ["RECT"] and shape is None:
                shape = (layer, tuple(float(word) for word in words[1:5]))
            elif name and words == ["END", name]:
                if signal:
                    pins[name] = shape
                name = None
    return pins


def liberty_pins(path):
    with open(path) as stream:
        return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', stream.read(), re.MULTILINE))


def liberty_delays(path):
    """Smallest entry of each delay table of a timing model, keyed by pin,
    related pin, timing type, group and table."""
    text = open(path).read()
    delays = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for index, group in enumerate(re.split(r"\n      timing\(\) \{", pin.group(2))[1:]):
            kind = re.search(r"timing_type : (\w+);", group)
            if kind is None:
                raise ValueError(f"{path}: a timing group of pin {pin.group(1)} has no timing type")
            if kind.group(1) not in DELAY_TYPES:
                continue
            related = re.search(r'related_pin : "([^"]+)"', group)
            for table in ("cell_rise", "cell_fall"):
                values = re.search(table + r"\(\w+\) \{\s*values\(([^;]*)\);", group, re.S)
                if values is None:
                    raise ValueError(f"{path}: a {kind.group(1)} arc of pin {pin.group(1)} has no {table} table")
                numbers = [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1), index, table)
                delays[key] = min(numbers)
    return delays


def netlist_ports(path, module):
    """Port bits of MODULE, from its input and output declarations."""
    ports = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+);", line)
                if found and found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    ports |= {f"{found.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
                elif found:
                    ports.add(found.group(5))
    return ports


def pin_map_places(path):
    """Pins of the top's frozen pin map, each with its layer and rectangle
    in um, and the names that the map gives more than once."""
    places = {}
    repeated = []
    with open(path) as stream:
        for line in stream:
            found = re.match(r"place_pin -pin_name \{(\S+)\}\s+-layer (\S+) -location \{\s*(\S+)\s+(\S+)\}"
                             r" -pin_size \{(\S+) (\S+)\}", line)
            if found:
                name, layer = found.group(1), found.group(2)
                x, y, width, height = (float(found.group(index)) for index in range(3, 7))
                if name in places:
                    repeated.append(name)
                places[name] = (layer, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
            elif line.startswith("place_pin"):
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return places, repeated


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def gds_structure_has_content(path, name):
    """True when the GDS holds a structure NAME with at least one element."""
    padded = name.encode() + (b"\0" if len(name) % 2 else b"")
    record = (4 + len(padded)).to_bytes(2, "big") + b"\x06\x06" + padded
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        at = data.find(record)
        if at < 0:
            return False
        following = at + len(record)
        return data[following + 2:following + 4] != b"\x07\x00"


# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------

def views_of(build, spef):
    """Pairs of hand-off name and build file, copied as they are."""
    views = [
        ("dcmp_lane.gds", f"{build}/dcmp_lane/final.gds"),
        ("dcmp_top.gds", f"{build}/dcmp_top/final.gds"),
    ]
    for level in LEVELS:
        views.append((f"{level}.lef", f"{build}/{level}/views/{level}.lef"))
        views += [(f"{level}_{corner}.lib", f"{build}/{level}/views/{level}_{corner}.lib") for corner in CORNERS]
    for level in LEVELS:
        views.append((f"{level}_physical.v", f"{build}/{level}/final.v"))
        views += [(f"{level}_{corner}.spef", spef.format(level=level, corner=corner)) for corner in CORNERS]
    return views


def constraints_of(folder):
    """Constraint files by mode, the grade and every file that they source."""
    names = [f"{level}.{mode}.sdc" for level in LEVELS for mode in MODES] + ["grade.tcl"]
    outside = []
    index = 0
    while index < len(names):
        local, absolute = sourced_files(os.path.join(folder, names[index]))
        names += [name for name in local if name not in names]
        outside += [path for path in absolute if path not in outside]
        index += 1
    return names, outside


def collect(arguments):
    build = arguments.build
    out = arguments.out
    partial = out + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)

    copies = views_of(build, arguments.spef)
    constraint_names, outside = constraints_of(arguments.constraints)
    copies += [(name, os.path.join(arguments.constraints, name)) for name in constraint_names]
    rows = []

    # Copies
    for name, source in copies:
        if not os.path.isfile(source):
            sys.exit(f"handoff: {source} is missing")
        shutil.copyfile(source, os.path.join(partial, name))
        rows.append({"file": name, "source": source})

    # Netlists without physical cells
    for level in LEVELS:
        name = f"{level}.v"
        source = f"{build}/{level}/final.v"
        kept, dropped = logical_netlist(os.path.join(partial, f"{level}_physical.v"), os.path.join(partial, name))
        print(f"{name}: {kept} standard cells kept, dropped " +
              ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())))
        rows.append({"file": name, "source": f"{source} less physical cells"})

    # Hashes, sizes and provenance
    commit = git("rev-parse", "HEAD").strip()
    tree = "clean" if git("status", "--porcelain") == "" else "modified"
    for row in rows:
        path = os.path.join(partial, row["file"])
        row.update(bytes=os.path.getsize(path), sha256=sha256_of(path))
    for path in outside:
        rows.append({"file": path, "bytes": os.path.getsize(path), "sha256": sha256_of(path),
                     "source": "installed with sign-off and not copied"})
    for row in rows:
        row.update(commit=commit, tree=tree, run=arguments.run)
    write_manifest(partial, rows)

    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)
    print(f"handoff: {len(rows)} files listed in {os.path.join(out, MANIFEST)}, commit {commit[:12]} ({tree}), run {arguments.run}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.count = 0

    def report(self, passed, text):
        print(("ok     " if passed else "FAULT  ") + text)
        if not passed:
            self.count += 1


def check_stage(faults, stage, inputs, command, by_source, out, build, recorded_build):
    """Recomputes a stage's content hash with the handed-off copies in place
    of the build files that they came from, as scripts/stage.sh forms it."""
    stamp = stage + ".hash"
    if not os.path.isfile(stamp):
        faults.report(False, f"{stamp} is missing, so what the stage read is unknown")
        return
    recorded = open(stamp).read().strip()

    text = ""
    handed = []
    stage_corner = os.path.basename(stage).rsplit("_", 1)[-1]
    for path in inputs.split():
        if path in by_source:
            # The corners' parasitics share one source: take the stage's own
            names = by_source[path]
            name = next((name for name in names if name.endswith(f"_{stage_corner}.spef")), names[0])
            handed.append((name, path))
            digest = sha256_of(os.path.join(out, name))
        elif os.path.isfile(path):
            digest = sha256_of(path)
        else:
            faults.report(False, f"input {path} of {stage} is missing")
            return
        name = recorded_build + path[len(build):] if path.startswith(build + "/") else path
        text += f"{digest}  {name}\n"
    text += "".join(word + "\n" for word in command.split())
    names = ", ".join(name for name, path in handed if path.startswith(build + "/"))
    if hashlib.sha256(text.encode()).hexdigest() == recorded:
        faults.report(True, f"{os.path.basename(stage)} of {os.path.basename(os.path.dirname(stage))} read {names}")
        return

    # Which input moved
    changed = [name for name, path in handed if sha256_of(os.path.join(out, name)) != sha256_of(path)]
    if changed:
        faults.report(False, f"{', '.join(changed)} is not what {stage} read")
    else:
        faults.report(False, f"{stage} read other inputs than the present ones, so {names} cannot be matched")


def check(arguments):
    out = arguments.out
    faults = Faults()

    # Manifest against the folder
    if not os.path.isfile(os.path.join(out, MANIFEST)):
        print(f"FAULT  {os.path.join(out, MANIFEST)} is missing")
        print("VIEWS FAIL")
        return 1
    rows = read_manifest(out)
    listed = {row["file"] for row in rows}
    expected = [name for name, _ in views_of(arguments.build, arguments.spef)] + [f"{level}.v" for level in LEVELS]
    expected += constraints_of(arguments.constraints)[0]
    for name in expected:
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            faults.report(False, f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.report(False, f"{name} is empty")
        if name not in listed:
            faults.report(False, f"{name} is not in the manifest")
    for name in sorted(set(os.listdir(out)) - listed - {MANIFEST}):
        faults.report(False, f"{name} is in the folder but not in the manifest")
    mismatched = 0
    for row in rows:
        path = row["file"] if os.path.isabs(row["file"]) else os.path.join(out, row["file"])
        if not os.path.isfile(path):
            faults.report(False, f"{row['file']} of the manifest is missing")
            mismatched += 1
        elif os.path.getsize(path) != int(row["bytes"]) or sha256_of(path) != row["sha256"]:
            faults.report(False, f"{row['file']} differs from its manifest entry")
            mismatched += 1
    faults.report(mismatched == 0, f"{len(rows)} files match the size and SHA-256 of the manifest" if mismatched == 0
                  else f"{mismatched} of {len(rows)} files do not match the manifest")
    print(f"       commit {rows[0]['commit'][:12]} ({rows[0]['tree']}), run {rows[0]['run']}" if rows else "")

    # Constraints
    for name in [row["file"] for row in rows if row["file"].endswith(".sdc")]:
        local, _ = sourced_files(os.path.join(out, name)) if os.path.isfile(os.path.join(out, name)) else ([], [])
        for sourced in local:
            faults.report(os.path.isfile(os.path.join(out, sourced)), f"{name} sources {sourced} beside it")

    # Layout
    for level in LEVELS:
        path = os.path.join(out, f"{level}.gds")
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            for cell in sorted({level, "dcmp_lane"}):
                faults.report(gds_structure_has_content(path, cell), f"{level}.gds holds cell {cell} with shapes")

    # Netlists
    for level in LEVELS:
        physical = os.path.join(out, f"{level}_physical.v")
        logical = os.path.join(out, f"{level}.v")
        if not (os.path.isfile(physical) and os.path.isfile(logical)):
            continue
        derived = os.path.join(arguments.scratch, f"{level}.v")
        os.makedirs(arguments.scratch, exist_ok=True)
        kept, dropped = logical_netlist(physical, derived)
        same = sha256_of(derived) == sha256_of(logical)
        os.remove(derived)
        faults.report(same, f"{level}.v is {level}_physical.v less its fill, tap and decap cells")
        figures_path = f"{arguments.build}/{level}/final.figures"
        if os.path.isfile(figures_path):
            figures = stage_figures(figures_path)
            taps = sum(count for master, count in dropped.items() if master.startswith("TAPCELL"))
            faults.report(str(kept) == figures.get("cells") and str(taps) == figures.get("taps"),
                          f"{level}.v keeps {kept} standard cells and drops {taps} taps "
                          f"(router: {figures.get('cells')} cells, {figures.get('taps')} taps)")
        else:
            faults.report(False, f"{figures_path} is missing, so the netlist's cells are not counted")

    # Views that the top read
    by_source = {}
    for row in rows:
        if not os.path.isabs(row["file"]):
            by_source.setdefault(row["source"], []).append(row["file"])
    for stage, inputs, command in arguments.stage:
        check_stage(faults, stage, inputs, command, by_source, out, arguments.build, arguments.recorded_build)
    lef = os.path.join(out, "dcmp_lane.lef")
    build_lef = f"{arguments.build}/dcmp_lane/views/dcmp_lane.lef"
    if os.path.isfile(lef) and os.path.isfile(build_lef):
        same = sha256_of(lef) == sha256_of(build_lef)
        faults.report(same, f"dcmp_lane.lef {'has the content of' if same else 'differs from'} {build_lef}")

    # Timing models by corner. A model written with several corners loaded
    # takes the slow delays into the fast view, so every delay arc must be
    # faster at TT than at SS, and faster again at FF.
    for level in LEVELS:
        models = [os.path.join(out, f"{level}_{corner}.lib") for corner in CORNERS]
        if not all(os.path.isfile(path) and os.path.getsize(path) > 0 for path in models):
            continue
        delays = [liberty_delays(path) for path in models]
        arcs = set(delays[0])
        faults.report(bool(arcs) and all(set(other) == arcs for other in delays[1:]),
                      f"{level}_SS.lib, _TT.lib and _FF.lib hold the same {len(arcs)} delay tables")
        unordered = sorted(key for key in arcs & set(delays[1]) & set(delays[2])
                           if not delays[0][key] > delays[1][key] > delays[2][key])
        faults.report(bool(arcs) and not unordered,
                      f"{level}: every delay table is faster at TT than at SS and faster at FF than at TT"
                      + ("" if not unordered else
                         f" ({len(unordered)} are not, for example {unordered[0][0]} from {unordered[0][1]})"))

    # The top's views against each other and against the frozen pin map
    paths = {name: os.path.join(out, name) for name in
             ["dcmp_top.lef", "dcmp_top.v"] + [f"dcmp_top_{corner}.lib" for corner in CORNERS]}
    if all(os.path.isfile(path) and os.path.getsize(path) > 0 for path in paths.values()):
        lef_pins = lef_signal_pins(paths["dcmp_top.lef"])
        ports = netlist_ports(paths["dcmp_top.v"], "dcmp_top")
        faults.report(bool(ports) and set(lef_pins) == ports,
                      f"dcmp_top.lef has the {len(ports)} ports of dcmp_top.v as signal pins"
                      + ("" if set(lef_pins) == ports else
                         f" (only in the abstract: {sorted(set(lef_pins) - ports)[:4]},"
                         f" only in the netlist: {sorted(ports - set(lef_pins))[:4]})"))
        for corner in CORNERS:
            pins = liberty_pins(paths[f"dcmp_top_{corner}.lib"])
            faults.report(pins == ports, f"dcmp_top_{corner}.lib has the ports of dcmp_top.v as pins"
                          + ("" if pins == ports else f" ({len(pins ^ ports)} differ, for example {sorted(pins ^ ports)[:4]})"))
        places, repeated = pin_map_places(arguments.pin_map)
        faults.report(not repeated, f"{arguments.pin_map} gives each pin once"
                      + ("" if not repeated else f" ({len(repeated)} more than once, for example {repeated[:4]})"))

        def same(shape, other):
            return (shape is not None and other is not None and shape[0] == other[0]
                    and max(abs(a - b) for a, b in zip(shape[1], other[1])) <= 0.0005)

        moved = sorted(name for name, shape in lef_pins.items() if not same(shape, places.get(name)))
        faults.report(set(places) == set(lef_pins) and not moved,
                      f"dcmp_top.lef places its {len(lef_pins)} signal pins on the layers and rectangles where "
                      f"{arguments.pin_map} puts them"
                      + ("" if not moved else f" ({len(moved)} are not, for example {moved[:4]})")
                      + ("" if set(places) == set(lef_pins) else f" ({len(set(places) ^ set(lef_pins))} pins differ in name)"))
        shapes = {}
        for name, shape in lef_pins.items():
            if shape is not None:
                shapes.setdefault((shape[0], tuple(round(value, 3) for value in shape[1])), []).append(name)
        shared = sorted(names for names in shapes.values() if len(names) > 1)
        faults.report(not shared, "dcmp_top.lef gives every signal pin a shape of its own"
                      + ("" if not shared else f" ({len(shared)} shapes are shared, for example {shared[:2]})"))

    print("VIEWS PASS" if faults.count == 0 else f"VIEWS FAIL ({faults.count} faults)")
    return 1 if faults.count else 0


# ----------------------------------------------------------------------------
# Negative run
# ----------------------------------------------------------------------------

def negative(arguments):
    """Runs the check on copies of the views, one with a file emptied, one
    with the lane's abstract changed, one with a pin of the top's abstract
    moved and one with the top's slow model as its fast one, and passes
    when it fails on each."""
    rows = read_manifest(arguments.out)
    results = []

    def scratch_copy(case):
        folder = os.path.join(arguments.scratch, case)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        # Links stand for the large files, and each file that a case changes
        # is replaced by a file of its own, so the views are never touched.
        for name in os.listdir(arguments.out):
            os.symlink(os.path.abspath(os.path.join(arguments.out, name)), os.path.join(folder, name))
        os.remove(os.path.join(folder, MANIFEST))
        shutil.copyfile(os.path.join(arguments.out, MANIFEST), os.path.join(folder, MANIFEST))
        return folder

    def run_check(folder):
        command = [sys.executable, __file__, "check", "--out", folder, "--build", arguments.build,
                   "--recorded-build", arguments.recorded_build, "--scratch", folder + ".check",
                   "--pin-map", arguments.pin_map]
        for stage in arguments.stage:
            command += ["--stage", *stage]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("FAULT", "VIEWS"))]
        for line in lines:
            print(f"    {line}")
        return result.returncode, lines

    # A case passes when the check fails with the fault that the case
    # plants and that the untouched copy does not show, so that faults of
    # the build itself cannot stand in for it
    def expect(case, folder, fault, untouched):
        code, lines = run_check(folder)
        passed = code == 1 and any(fault in line and line not in untouched for line in lines)
        print(f"{'PASS' if passed else 'FAIL'} {case} (check exit {code})")
        results.append(passed)

    # Untouched copy
    code, untouched = run_check(scratch_copy("untouched"))
    print(f"untouched copy: check exit {code}")

    # One file emptied
    folder = scratch_copy("emptied")
    os.remove(os.path.join(folder, arguments.empty))
    open(os.path.join(folder, arguments.empty), "w").close()
    expect(f"{arguments.empty} emptied fails", folder, f"{arguments.empty} is empty", untouched)

    # Abstract changed, with its manifest entry updated so that only the
    # comparison with what the top read can see it
    folder = scratch_copy("abstract")
    lef = os.path.join(folder, "dcmp_lane.lef")
    text = open(lef).read()
    os.remove(lef)
    size = re.search(r"SIZE ([0-9.]+) BY", text)
    changed = text.replace(size.group(0), f"SIZE {float(size.group(1)) + 0.054:.3f} BY", 1)
    open(lef, "w").write(changed)
    for row in rows:
        if row["file"] == "dcmp_lane.lef":
            row.update(bytes=os.path.getsize(lef), sha256=sha256_of(lef))
    write_manifest(folder, rows)
    expect("dcmp_lane.lef widened by one site fails", folder, "dcmp_lane.lef is not what", untouched)

    # One pin of the top's abstract moved along its edge, with its manifest
    # entry updated, so that only the comparison with the pin map can see it
    folder = scratch_copy("pin")
    rows = read_manifest(arguments.out)
    lef = os.path.join(folder, "dcmp_top.lef")
    text = open(lef).read()
    os.remove(lef)
    pin = re.search(r"PIN (desc_\S+)\n(?:.*\n)*?\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
    low, high = float(pin.group(3)), float(pin.group(5))
    moved = pin.group(0).replace(f"{pin.group(3)} {pin.group(4)} {pin.group(5)}",
                                 f"{low + 0.864:.3f} {pin.group(4)} {high + 0.864:.3f}", 1)
    open(lef, "w").write(text.replace(pin.group(0), moved, 1))
    for row in rows:
        if row["file"] == "dcmp_top.lef":
            row.update(bytes=os.path.getsize(lef), sha256=sha256_of(lef))
    write_manifest(folder, rows)
    expect(f"pin {pin.group(1)} of dcmp_top.lef moved by 0.864 um fails", folder,
           "are not, for example", untouched)

    # The top's fast model replaced by its slow one under the fast name,
    # as a model written with every corner loaded would be
    folder = scratch_copy("model")
    rows = read_manifest(arguments.out)
    fast = os.path.join(folder, "dcmp_top_FF.lib")
    os.remove(fast)
    text = open(os.path.join(arguments.out, "dcmp_top_SS.lib")).read()
    open(fast, "w").write(text.replace("dcmp_top_SS", "dcmp_top_FF"))
    for row in rows:
        if row["file"] == "dcmp_top_FF.lib":
            row.update(bytes=os.path.getsize(fast), sha256=sha256_of(fast))
    write_manifest(folder, rows)
    expect("dcmp_top_FF.lib with the slow delays fails", folder, "dcmp_top: every delay table", untouched)

    shutil.rmtree(arguments.scratch, ignore_errors=True)
    print("NEGATIVE PASS" if all(results) else "NEGATIVE FAIL")
    return 0 if all(results) else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("collect", "check", "negative"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--run", default="unrecorded")
    parser.add_argument("--recorded-build", help="build folder as the stages' hashes name it")
    parser.add_argument("--scratch", help="working folder of the check and the negative run")
    parser.add_argument("--spef", help="parasitics of a level at a corner, with {level} and {corner}")
    parser.add_argument("--empty", default="dcmp_lane_FF.spef", help="file that the negative run empties")
    parser.add_argument("--pin-map", default="flow/dcmp_top/pin_map.tcl", help="the top's frozen pin map")
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("STAGE", "INPUTS", "COMMAND"),
                        help="a stage whose content hash shows which views it read")
    arguments = parser.parse_args()
    arguments.build = arguments.build.rstrip("/")
    arguments.recorded_build = (arguments.recorded_build or arguments.build).rstrip("/")
    arguments.spef = arguments.spef or arguments.build + "/{level}/final.spef"
    arguments.scratch = arguments.scratch or arguments.out.rstrip("/") + ".scratch"

    if arguments.action == "collect":
        collect(arguments)
        return 0
    try:
        return check(arguments) if arguments.action == "check" else negative(arguments)
    except (OSError, ValueError) as error:
        print(f"FAULT  the check cannot run: {error}")
        print("VIEWS FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
