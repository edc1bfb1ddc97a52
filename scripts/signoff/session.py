# ============================================================================
# session.py : kit views, timer sessions and verdicts of the checks
# ============================================================================

import hashlib
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
ROLES   = {"SS": "slow", "TT": "typical", "FF": "fast"}

VT_FLAVORS  = ("LVT", "SLVT")
LEF_TAGS    = ("L", "SL")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SRAMS       = ("fakeram_256x128", "fakeram_256x64")

# Standard cells of the kit end in _ASAP7_75t_ and their threshold voltage
STD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# A clock gate whose enable or test enable is held at 1 passes only the
# falling edge in OpenSTA, because the condition on its falling arc turns
# off its default arc. The run-time copies drop that condition, so the
# clock reaches the registers behind an open gate in shift mode.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

SESSION_END = "CHECK SESSION END"


class CannotRun(Exception):
    """A missing input, an unread line or a tool error"""


# ============================================================================
# Kit views
# ============================================================================

def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set, so the kit's views cannot be found")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CannotRun(f"{path} does not exist")
    return path


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return path


def kit_lefs():
    lef = platform() / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in LEF_TAGS]
    files += [lef / f"{sram}.lef" for sram in SRAMS]
    return [existing(path, "kit LEF") for path in files]


def kit_liberty(corner, work):
    """The LVT and SLVT cells and the SRAMs at one corner"""
    nldm = platform() / "lib" / "NLDM"
    files = []
    for vt in VT_FLAVORS:
        for group in CELL_GROUPS:
            found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*"))
            if len(found) != 1:
                raise CannotRun(f"expected one {group} {vt} {corner} Liberty file in {nldm}, found {len(found)}")
            files.append(mended_gates(found[0], work) if group == "SEQ" else found[0])
    files += [existing(nldm / f"{sram}.lib", "kit Liberty") for sram in SRAMS]
    return files


def mended_gates(path, work):
    text = path.read_text(errors="replace")
    text, count = GATE_CONDITION.subn(r"\1", text)
    if count == 0:
        raise CannotRun(f"no clock gate condition to mend in {path}")
    copy = Path(work) / "liberty" / path.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    if not copy.exists() or copy.read_text(errors="replace") != text:
        copy.write_text(text)
    return copy


def corner_files(pattern, corner, what):
    """A path in which CORNER stands for the corner's name"""
    return existing(pattern.replace("CORNER", corner), what)


def spef_divider(path):
    """The hierarchy divider that a SPEF file declares in its header"""
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*DIVIDER"):
                words = line.split()
                if len(words) == 2:
                    return words[1]
            if line.startswith("*D_NET"):
                break
    raise CannotRun(f"{path} has no *DIVIDER line in its header")


# ============================================================================
# Tcl pieces
# ============================================================================

def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def read_liberty(files):
    quiet = 'if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }\n'
    return quiet + "".join(f"read_liberty {tcl_word(path)}\n" for path in files)


def read_spef(path):
    """A flat layout read from DEF names its cells as the SPEF does, once the
    timer takes the SPEF's own divider"""
    return (f"sta::set_path_divider {tcl_word(spef_divider(path))}\n"
            f"read_spef {tcl_word(path)}\n"
            f"sta::set_path_divider /\n")


def slash_divided(path, work):
    """SPEF written from a flat layout uses '|' as its divider when its names
    hold '/'. The timer reads such a file under an instance path only with
    '/' as the divider, so a copy with the slashes in names escaped is read."""
    divider = spef_divider(path)
    if divider == "/":
        return path
    text = Path(path).read_text(errors="replace")
    names = re.search(r"^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)\b", text, re.M)
    if not names:
        raise CannotRun(f"{path} has no names after its header")
    head, body = text[:names.start()], text[names.start():]
    body = re.sub(r"(?<!\\)/", r"\\/", body).replace(divider, "/")
    head = re.sub(r"^\*DIVIDER .*$", "*DIVIDER /", head, count=1, flags=re.M)
    # Levels name their files alike (SS.spef), so each copy takes a
    # digest of its source's path
    digest = hashlib.sha1(str(Path(path).resolve()).encode()).hexdigest()[:10]
    copy = Path(work) / "spef" / f"{digest}_{Path(path).name}"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(head + body)
    return copy


def read_constraints(sdc_files):
    """The level's SDC with the tree built, propagated clocks and OCV, as in sign-off"""
    lines = ["set ::clock_tree_built 1"]
    lines += [f"source {tcl_word(path)}" for path in sdc_files]
    lines += [
        "if {![info exists ::grade_late]} { error \"the SDC did not apply the grade\" }",
        "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
    ]
    return "\n".join(lines) + "\n"


# Every cell must have a timing view, or the timer takes it as a black box.
# Taps, fillers and decaps have none and need none.
MODELED = """
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} continue
  error "[get_full_name $inst] is a [get_property $inst ref_name], which has no netlist or Liberty"
}
"""

# Every driver with a load must carry parasitics, or its net's delay and
# slew are taken as if it had no wire. Drivers of no load (unused outputs,
# the tree builder's dummy loads) have nothing to annotate.
ANNOTATION = """
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
foreach line [split $annotation \\n] {
  if {![regexp {^ (\\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr bare_drivers
    if {$bare_drivers <= 5} { puts "BARE $name" }
  }
}
puts "BARE_DRIVERS $bare_drivers"
"""


def check_annotation(output, log):
    found = re.findall(r"^BARE_DRIVERS (\d+)$", output, re.M)
    if not found:
        raise CannotRun(f"the session gave no parasitic annotation count; see {log}")
    if int(found[-1]):
        examples = ", ".join(re.findall(r"^BARE (\S+)$", output, re.M))
        raise CannotRun(f"{found[-1]} drivers have loads and no parasitics ({examples}); see {log}")


# A flat reading of a hierarchy: the top's netlist and parasitics, and each
# hardened block's own under every instance of it
FLAT = """
{liberty}
{netlists}
link_design {top}
{modeled}
{top_spef}
set block_spefs {{{block_spefs}}}
foreach {{master spef}} $block_spefs {{
  set found 0
  foreach inst [get_cells -hierarchical -quiet *] {{
    if {{[get_property $inst ref_name] ne $master}} continue
    read_spef -path [get_full_name $inst] $spef
    puts "BLOCK $master [get_full_name $inst]"
    incr found
  }}
  if {{!$found}} {{ error "no instance of $master in $top" }}
}}
"""


def flat_reading(arguments, corner, work):
    """Tcl that reads the hierarchy flat at one corner, with each block's
    netlist and parasitics; arguments holds top, netlist, spef and block"""
    netlists = [existing(arguments.netlist, "netlist")]
    block_spefs = []
    for entry in arguments.block:
        parts = entry.split("=")
        if len(parts) != 2 or len(parts[1].split(",")) != 2:
            raise CannotRun(f"--block takes MASTER=NETLIST,SPEF, not '{entry}'")
        master, (netlist, spef) = parts[0], parts[1].split(",")
        netlists.append(existing(netlist, "netlist"))
        block_spefs += [master, slash_divided(corner_files(spef, corner, "SPEF"), Path(work) / corner)]
    top_spef = slash_divided(corner_files(arguments.spef, corner, "SPEF"), Path(work) / corner)
    return FLAT.format(
        liberty=read_liberty(kit_liberty(corner, work)),
        netlists="".join(f"read_verilog {tcl_word(path)}\n" for path in netlists),
        top=arguments.top,
        modeled=MODELED,
        top_spef=f"read_spef {tcl_word(top_spef)}",
        block_spefs=tcl_list(block_spefs))


def add_flat_arguments(parser):
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--spef", required=True, help="the top's parasitics, CORNER standing for the corner")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST,SPEF",
                        help="a hardened block's netlist and parasitics (with CORNER), read under each instance")
    parser.add_argument("--threads", type=int, default=1)


# ============================================================================
# Sessions
# ============================================================================

def run_tool(tool, script, work, name, threads=1, corner=None, mode=None, timeout=7200):
    """Runs Tcl in openroad or sta from the repository root and returns its output"""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    path = work / f"{name}.tcl"
    log = work / f"{name}.log"
    path.write_text(script + f'\nputs "{SESSION_END}"\n')
    environment = dict(os.environ)
    if corner:
        environment.update(SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner])
    if mode:
        environment["SIGNOFF_MODE"] = mode
    command = [os.environ.get(tool.upper(), tool), "-no_init", "-threads", str(threads), "-exit", str(path)]
    # The log fills while the session runs, so a long one can be followed
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{tool} ran past {timeout} s on {path}") from None
    output = log.read_text(errors="replace")
    if result.returncode != 0 or SESSION_END not in output:
        errors = [line for line in output.splitlines() if line.startswith(("Error", "[ERROR"))]
        reason = errors[0] if errors else f"exit code {result.returncode}"
        raise CannotRun(f"{tool} failed ({reason}); see {log}")
    return output


def rows(output, tag, fields):
    """Lines of the form 'TAG field..' with exactly the number of fields given"""
    found = []
    for line in output.splitlines():
        if line.startswith(tag + " "):
            words = line.split()[1:]
            if len(words) != fields:
                raise CannotRun(f"cannot read the line '{line}'")
            found.append(words)
    return found


# ============================================================================
# Verdict
# ============================================================================

class Verdict:
    """Prints each figure with its limit, then exits 0, 1 on a miss or 2 if it cannot run"""

    def __init__(self, check):
        self.check = check
        self.figures = 0
        self.missed = 0

    def figure(self, label, value, unit, limit, holds, where=""):
        """limit reads as words, for example 'at most 50'"""
        state = "pass" if holds else "MISS"
        where = f"  {where}" if where else ""
        bound = f"{limit} {unit}".strip()
        print(f"{self.check:<15} {label:<30} {value:>10} {unit:<3} ({bound})  {state}{where}")
        self.figures += 1
        self.missed += not holds

    def note(self, text):
        print(f"{self.check:<15} {text}")

    def finish(self):
        if not self.figures:
            print(f"{self.check}: CANNOT RUN, no figure was measured")
            sys.exit(2)
        if self.missed:
            print(f"{self.check}: FAIL, {self.missed} figures miss their limits")
            sys.exit(1)
        print(f"{self.check}: PASS")
        sys.exit(0)


def main(check, body):
    """Runs the body of a check; a CannotRun, or any other fault, exits 2"""
    verdict = Verdict(check)
    try:
        body(verdict)
    except CannotRun as reason:
        print(f"{check}: CANNOT RUN, {reason}")
        sys.exit(2)
    except Exception as fault:
        # A fault of the script itself must never read as a miss (exit 1)
        traceback.print_exc()
        print(f"{check}: CANNOT RUN, {type(fault).__name__}: {fault}")
        sys.exit(2)
    verdict.finish()
