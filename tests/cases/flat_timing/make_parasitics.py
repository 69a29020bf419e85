"""Parasitics of the two-level case, written as block.spef and top.spef into a folder."""

import os
import sys

HEADER = ['*SPEF "IEEE 1481-1998"', '*DESIGN "{design}"', '*DATE "none"', '*VENDOR "none"', '*PROGRAM "none"',
          '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
          '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 KOHM', '*L_UNIT 1 HENRY', '']


def spef(design, ports, nets):
    """Each net a star from its driver, with the same resistance on every branch and capacitance at every node."""
    lines = [line.format(design=design) for line in HEADER] + ["*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports] + [""]
    for name, connections, resistance, capacitance in nets:
        nodes = [node for node, _, _ in connections]
        lines += [f"*D_NET {name} {capacitance * len(nodes):.3f}", "*CONN"]
        lines += [f"{kind} {node} {direction}" for node, kind, direction in connections]
        lines += ["*CAP"] + [f"{index} {node} {capacitance:.3f}" for index, node in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{index} {nodes[0]} {node} {resistance:.3f}" for index, node in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    ports = [("core_clk", "I"), ("d_in", "I"), ("q_out", "O")]
    # The block's clock net is far too slow, so insertion delay, skew, setup
    # and hold all fail.
    block = spef("tiny_block", ports, [
        ("core_clk", [("core_clk", "*P", "I"), ("clock_buffer:A", "*I", "I")], 0.01, 0.5),
        ("clk_local", [("clock_buffer:Y", "*I", "O"), ("first:CLK", "*I", "I"), ("last:CLK", "*I", "I")], 3.4, 60.0),
        ("d_in", [("d_in", "*P", "I"), ("first:D", "*I", "I")], 0.01, 0.3),
        ("stage_qn", [("first:QN", "*I", "O"), ("middle:A", "*I", "I")], 0.01, 0.3),
        ("stage_d", [("middle:Y", "*I", "O"), ("last:D", "*I", "I")], 0.01, 0.3),
        ("q_out", [("last:QN", "*I", "O"), ("q_out", "*P", "O")], 0.01, 0.3),
    ])
    top = spef("tiny_top", ports, [
        ("core_clk", [("core_clk", "*P", "I"), ("u_slice0:core_clk", "*I", "I"), ("hop:CLK", "*I", "I"),
                      ("u_slice1:core_clk", "*I", "I")], 0.05, 1.0),
        ("d_in", [("d_in", "*P", "I"), ("u_slice0:d_in", "*I", "I")], 0.01, 0.3),
        ("link_in", [("u_slice0:q_out", "*I", "O"), ("hop:D", "*I", "I")], 0.05, 2.0),
        ("hop_qn", [("hop:QN", "*I", "O"), ("hop_inverter:A", "*I", "I")], 0.01, 0.3),
        ("link_out", [("hop_inverter:Y", "*I", "O"), ("u_slice1:d_in", "*I", "I")], 0.05, 2.0),
        ("q_out", [("u_slice1:q_out", "*I", "O"), ("q_out", "*P", "O")], 0.01, 0.3),
    ])
    with open(os.path.join(folder, "block.spef"), "w") as out:
        out.write(block)
    with open(os.path.join(folder, "top.spef"), "w") as out:
        out.write(top)


if __name__ == "__main__":
    main()
