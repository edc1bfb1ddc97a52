#!/usr/bin/env python3
# ============================================================================
# plant_model.py : a timing model with one pin's arcs changed
# ============================================================================

import argparse
import re
import sys


NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


def scaled(match, scale, keep_first):
    """A table's values scaled; keep_first leaves its first row and column,
    the table's point at the smallest transition and load, as they were"""
    rows = re.findall(r'"([^"]*)"', match.group(2))
    text = []
    for row, values in enumerate(rows):
        numbers = re.findall(NUMBER, values)
        numbers = [value if keep_first and (row == 0 or column == 0) else f"{float(value) * scale:.2f}"
                   for column, value in enumerate(numbers)]
        text.append('"' + ",".join(numbers) + '"')
    return match.group(1) + ", ".join(text) + match.group(3)


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing model with the arcs of one pin made faster or deleted")
    parser.add_argument("--model", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", help="only the arcs from or to this pin")
    parser.add_argument("--scale", type=float, default=0.9)
    parser.add_argument("--keep-first", action="store_true",
                        help="leave each table's first row and column unchanged")
    parser.add_argument("--delete", action="store_true", help="delete the arcs instead of scaling them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    pin = re.search(r'\n(\s*)pin\("' + re.escape(arguments.pin) + r'"\) \{.*?\n\1\}', text, re.S)
    if pin is None:
        print(f"plant_model: no pin {arguments.pin} in {arguments.model}")
        return 2

    # Each timing group of the pin, last first, so that earlier offsets hold
    body = pin.group(0)
    count = 0
    for group in reversed(list(re.finditer(r'\n(\s*)timing\(\) \{.*?\n\1\}', body, re.S))):
        if arguments.related and f'related_pin : "{arguments.related}"' not in group.group(0):
            continue
        if arguments.delete:
            changed = ""
        else:
            changed = re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)(\);)",
                             lambda match: scaled(match, arguments.scale, arguments.keep_first), group.group(0))
            if changed == group.group(0):
                continue
        body = body[:group.start()] + changed + body[group.end():]
        count += 1
    if count == 0:
        print(f"plant_model: pin {arguments.pin} has no such arc")
        return 2
    with open(arguments.out, "w") as stream:
        stream.write(text[:pin.start()] + body + text[pin.end():])
    action = "deleted" if arguments.delete else f"scaled by {arguments.scale}"
    if arguments.keep_first and not arguments.delete:
        action += " beyond their first row and column"
    related = f" related to {arguments.related}" if arguments.related else ""
    print(f"plant_model: {count} timing groups of {arguments.pin}{related} {action}, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
