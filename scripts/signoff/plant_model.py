#!/usr/bin/env python3
# ============================================================================
# plant_model.py : a timing model with one pin made faster
# ============================================================================

import argparse
import re
import sys


def scaled(match, scale):
    numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) * scale:.2f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing model whose delay tables at one pin are scaled")
    parser.add_argument("--model", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, default=0.9)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    pin = re.search(r'\n(\s*)pin\("' + re.escape(arguments.pin) + r'"\) \{.*?\n\1\}', text, re.S)
    if pin is None:
        print(f"plant_model: no pin {arguments.pin} in {arguments.model}")
        return 2
    body, count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)(\);)",
                          lambda match: scaled(match, arguments.scale), pin.group(0))
    if count == 0:
        print(f"plant_model: pin {arguments.pin} has no delay table")
        return 2
    with open(arguments.out, "w") as stream:
        stream.write(text[:pin.start()] + body + text[pin.end():])
    print(f"plant_model: {count} delay tables of {arguments.pin} scaled by {arguments.scale}, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
