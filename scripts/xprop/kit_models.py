#!/usr/bin/env python3
# ============================================================================
# kit_models.py : kit cell and SRAM models for gate-level checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The kit ships its cell models for RVT only. The functions of the other
# threshold voltages are the same, so each netlist suffix gets a renamed copy.
SUFFIXES = ("R", "L", "SL")
RVT_NAME = re.compile(r"_ASAP7_75t_R\b")

# A flip-flop's output gets one step of the models' time precision (10 ps).
# Behind a clock tree of zero-delay buffers, a flip-flop clocked a few delta
# cycles late would otherwise take the new value of its neighbour.
FLOP_MODULE = re.compile(r"^module\s+S?DFF?\w*\s*\(", re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\);", re.M)

# The kit's SRAM model ORs a write into the old word, which in four states
# keeps every unknown bit of the old word. The copies write the word as the
# macro does.
MACROS = ("fakeram_256x128", "fakeram_256x64")
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


def cannot_run(message):
    print(f"CANNOT RUN: {message}")
    sys.exit(2)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def delay_flop_outputs(text):
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, module in enumerate(modules):
        if FLOP_MODULE.match(module):
            module, count = FLOP_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", module)
            if count != 1:
                cannot_run("a flip-flop model of the kit has no single output buffer")
            modules[index] = module
    return "".join(modules)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell and SRAM models for simulation")
    parser.add_argument("--kit", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the models and models.f")
    args = parser.parse_args()

    cell_folder = args.kit / "verilog" / "stdcell"
    # The kit's dff.v redefines three flip-flops without their UDPs, so only
    # the library files and the empty physical cells are read
    cell_files = sorted(cell_folder.glob("asap7sc7p5t_*_RVT_*.v")) + [cell_folder / "empty.v"]
    if len(cell_files) < 2 or not all(path.exists() for path in cell_files):
        cannot_run(f"no cell models in {cell_folder}")
    args.out.mkdir(parents=True, exist_ok=True)

    written = []

    # Cells, one copy for each threshold voltage
    for suffix in SUFFIXES:
        for source in cell_files:
            text = source.read_text(errors="replace")
            if suffix != "R":
                text = RVT_NAME.sub(f"_ASAP7_75t_{suffix}", text)
            text = delay_flop_outputs(text)
            target = args.out / f"{source.stem}_{suffix}.v"
            write_if_changed(target, text)
            written.append(target)

    # SRAMs with the write corrected
    for macro in MACROS:
        source = args.kit / "verilog" / f"{macro}.v"
        if not source.exists():
            cannot_run(f"no model {source}")
        text = source.read_text(errors="replace")
        if text.count(OR_WRITE) != 1:
            cannot_run(f"the write of {source} is not the one expected")
        text = text.replace(OR_WRITE, PLAIN_WRITE)
        target = args.out / f"{macro}.v"
        write_if_changed(target, text)
        written.append(target)

    write_if_changed(args.out / "models.f", "".join(f"{path}\n" for path in written))
    print(f"models: {len(written)} files in {args.out}")


if __name__ == "__main__":
    main()
