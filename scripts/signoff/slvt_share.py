#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or layout
# ============================================================================

import argparse
import re
from collections import Counter

import session

# Taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT     = re.compile(r"_SL$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "defparam", "genvar", "integer", "timescale"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER}(?:\s*\[[^\]]*\])?)\s*\((.*)\)$", re.S)
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)


# ============================================================================
# Readers
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    """{module: Counter of masters} of a structural netlist"""
    text = strip_comments(path.read_text(errors="replace"))
    modules = {}
    for name, body in MODULE.findall(text):
        masters = Counter()
        # The header ends at the first semicolon
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("`"):
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise session.CannotRun(f"{path}: cannot read the statement '{statement[:80]}' in module {name}")
            masters[found.group(1).lstrip("\\")] += 1
        modules[name.lstrip("\\")] = masters
    if not modules:
        raise session.CannotRun(f"{path} holds no module")
    return modules


def read_def(path):
    """{design: Counter of masters} of the components of a DEF file"""
    text = path.read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise session.CannotRun(f"{path} has no DESIGN or COMPONENTS section")
    masters = Counter()
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise session.CannotRun(f"{path}: cannot read the component '{statement[:80]}'")
        masters[words[2]] += 1
    if len(statements) != int(section.group(1)):
        raise session.CannotRun(f"{path} declares {section.group(1)} components and lists {len(statements)}")
    return {design.group(1): masters}


# ============================================================================
# Count
# ============================================================================

def flatten(modules, top, counts, multiplier=1, depth=0):
    if depth > 64:
        raise session.CannotRun(f"the module hierarchy under {top} does not end")
    for master, count in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, multiplier * count, depth + 1)
        else:
            counts[master] += multiplier * count


def body(verdict):
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.def); a hierarchy is expanded")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    arguments = parser.parse_args()

    modules = {}
    for name in arguments.files:
        path = session.existing(name, "netlist")
        found = read_def(path) if path.suffix == ".def" else read_verilog(path)
        for module, masters in found.items():
            if module in modules:
                raise session.CannotRun(f"module {module} is defined twice")
            modules[module] = masters

    if arguments.top:
        if arguments.top not in modules:
            raise session.CannotRun(f"no module {arguments.top} in the files")
        top = arguments.top
    else:
        used = {master for masters in modules.values() for master in masters}
        tops = [module for module in modules if module not in used]
        if len(tops) != 1:
            raise session.CannotRun(f"name the top with --top; the candidates are {', '.join(tops) or 'none'}")
        top = tops[0]

    counts = Counter()
    flatten(modules, top, counts)
    standard = {master: count for master, count in counts.items() if session.STD_CELL.search(master)}
    others = {master: count for master, count in counts.items() if master not in standard}
    logic = {master: count for master, count in standard.items() if not PHYSICAL.match(master)}
    cells = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if SLVT.search(master))
    if cells == 0:
        raise session.CannotRun(f"{top} holds no standard cell")

    verdict.note(f"{top}: {cells} standard cells, {slvt} SLVT, "
                 f"{sum(standard.values()) - cells} taps, fillers and decaps left out")
    if others:
        verdict.note(f"{top}: not counted, since no netlist defines them: "
                     + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))
    share = 100.0 * slvt / cells
    verdict.figure(f"{top} SLVT share", f"{share:.2f}", "%", f"at most {arguments.limit_pct:g}",
                   share <= arguments.limit_pct)


if __name__ == "__main__":
    session.main("slvt_share", body)
