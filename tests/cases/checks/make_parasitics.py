#!/usr/bin/env python3
# ============================================================================
# make_parasitics.py : writes the SPEF files of the check cases
# ============================================================================

from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each net is a star: one resistor from the driver to a middle node that
# holds the net's capacitance, and one from there to each load. Pins are
# INSTANCE:PIN, or a port name alone.
WIRE_OHMS = 20.0

TREE = {
    "clk":       (2.5, "clk", ["u_root:A"]),
    "clk_root":  (3.0, "u_root:Y", ["u_leaf0:A", "u_leaf1:A"]),
    "clk_leaf0": (1.5, "u_leaf0:Y", ["u_ff0:CLK", "u_ff1:CLK"]),
    "clk_leaf1": (1.5, "u_leaf1:Y", ["u_ff2:CLK", "u_ff3:CLK"]),
    "din":       (2.0, "din", ["u_ff0:D", "u_ff1:D", "u_ff2:D", "u_ff3:D"]),
    "q0":        (0.5, "u_ff0:QN", ["q0"]),
    "q1":        (0.5, "u_ff1:QN", ["q1"]),
    "q2":        (0.5, "u_ff2:QN", ["q2"]),
    "q3":        (0.5, "u_ff3:QN", ["q3"]),
}

# The heavy tree loads one leaf buffer with 60 fF of wire, which its slew
# cannot meet
TREE_HEAVY = dict(TREE, clk_leaf1=(60.0, "u_leaf1:Y", ["u_ff2:CLK", "u_ff3:CLK"]))

# The top clocks its own flip-flops and block u_b0 from the root buffer,
# and block u_b1 through a chain of six buffers
HIER_TOP = {
    "clk":      (2.0, "clk", ["u_root:A"]),
    "clk_root": (4.0, "u_root:Y", ["u_in:CLK", "u_out:CLK", "u_b0:clk", "u_delay0:A"]),
    "delay1":   (6.0, "u_delay0:Y", ["u_delay1:A"]),
    "delay2":   (6.0, "u_delay1:Y", ["u_delay2:A"]),
    "delay3":   (6.0, "u_delay2:Y", ["u_delay3:A"]),
    "delay4":   (6.0, "u_delay3:Y", ["u_delay4:A"]),
    "delay5":   (6.0, "u_delay4:Y", ["u_delay5:A"]),
    "clk_late": (3.0, "u_delay5:Y", ["u_b1:clk"]),
    "din":      (1.0, "din", ["u_in:D"]),
    "top_q":    (1.0, "u_in:QN", ["u_b0:din"]),
    "b0_dout":  (1.0, "u_b0:dout", ["u_b1:din"]),
    "b1_dout":  (1.0, "u_b1:dout", ["u_out:D"]),
    "dout":     (1.0, "u_out:QN", ["dout"]),
}

# The partial block lacks the parasitics of its data net mid
HIER_BLOCK = {
    "clk":  (1.0, "clk", ["u_buf:A", "u_ram:clk"]),
    "gclk": (2.0, "u_buf:Y", ["u_f0:CLK", "u_f1:CLK"]),
    "din":  (0.5, "din", ["u_f0:D"]),
    "mid":  (0.5, "u_f0:QN", ["u_f1:D"]),
    "dout": (0.5, "u_f1:QN", ["dout"]),
}


def pin_line(pin, driver):
    if ":" in pin:
        return f"*I {pin} {'O' if driver else 'I'}"
    return f"*P {pin} {'I' if driver else 'O'}"


def write(name, design, ports, nets):
    lines = [
        f"// {name} : written by make_parasitics.py",
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{design}"',
        '*DATE "0"',
        '*VENDOR "check cases"',
        '*PROGRAM "make_parasitics.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
    ]
    lines += [f"{port} {way}" for port, way in ports]
    for net, (farads, driver, loads) in nets.items():
        middle = f"{net}:1"
        lines += ["", f"*D_NET {net} {farads:g}", "*CONN", pin_line(driver, True)]
        lines += [pin_line(load, False) for load in loads]
        lines += ["*CAP", f"1 {middle} {farads:g}", "*RES", f"1 {driver} {middle} {WIRE_OHMS:g}"]
        lines += [f"{index} {middle} {load} {WIRE_OHMS:g}" for index, load in enumerate(loads, 2)]
        lines.append("*END")
    (HERE / name).write_text("\n".join(lines) + "\n")


tree_ports = [("clk", "I"), ("din", "I"), ("q0", "O"), ("q1", "O"), ("q2", "O"), ("q3", "O")]
write("clock_tree.spef", "check_tree", tree_ports, TREE)
write("clock_tree_heavy.spef", "check_tree", tree_ports, TREE_HEAVY)
write("hier_top.spef", "hier_top", [("clk", "I"), ("din", "I"), ("dout", "O")], HIER_TOP)
write("hier_block.spef", "hier_block", [("clk", "I"), ("din", "I"), ("dout", "O")], HIER_BLOCK)
write("hier_block_partial.spef", "hier_block", [("clk", "I"), ("din", "I"), ("dout", "O")],
      {net: value for net, value in HIER_BLOCK.items() if net != "mid"})
