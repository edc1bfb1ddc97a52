#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of the levels added per rail
# ============================================================================

import argparse
import json
import re

import session

# Sign-off's ir check gives one item per supply net, named drop/NET, whose
# text starts with the worst drop as a share of the supply
ITEM  = re.compile(r"^drop/(\S+)$")
SHARE = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


def read_drops(path):
    """(level, {rail: drop in percent}) from one sign-off report"""
    try:
        report = json.loads(session.existing(path, "sign-off report").read_text())
    except json.JSONDecodeError as fault:
        raise session.CannotRun(f"{path} is not JSON: {fault}") from None
    level = report.get("name") or path
    if "ir" in report.get("not_run", []):
        raise session.CannotRun(f"{path}: the ir check of {level} was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise session.CannotRun(f"{path}: {level} has no ir check")
    drops = {}
    for item in check.get("items", []):
        found = ITEM.match(item.get("name", ""))
        if not found:
            continue
        share = SHARE.match(item.get("text", ""))
        if item.get("status") == "error" or not share:
            raise session.CannotRun(f"{path}: no drop was measured on {found.group(1)} ({item.get('text', '')})")
        drops[found.group(1)] = float(share.group(1))
    if not drops:
        raise session.CannotRun(f"{path}: the ir check of {level} gave no drop ({check.get('status', 'no status')})")
    return level, drops


def body(verdict):
    parser = argparse.ArgumentParser(description="Static IR drop of the levels added per rail")
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    levels = [read_drops(path) for path in arguments.reports]
    rails = sorted({rail for _, drops in levels for rail in drops})
    for level, drops in levels:
        missing = [rail for rail in rails if rail not in drops]
        if missing:
            raise session.CannotRun(f"{level} reports no drop on {', '.join(missing)}")
        verdict.note(f"{level}: " + ", ".join(f"{rail} {drops[rail]:.3f} %" for rail in rails))
    for rail in rails:
        total = sum(drops[rail] for _, drops in levels)
        parts = " + ".join(f"{drops[rail]:.3f} ({level})" for level, drops in levels)
        verdict.figure(f"{rail} drop, levels added", f"{total:.3f}", "%", f"at most {arguments.limit_pct:g}",
                       total <= arguments.limit_pct, parts)


if __name__ == "__main__":
    session.main("ir_sum", body)
