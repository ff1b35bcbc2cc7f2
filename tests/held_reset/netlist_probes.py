#!/usr/bin/env python3
"""Probes on the held-data crossing registers of a netlist."""

import re
import sys

# Synthesis names every flip-flop after the register that it holds, so the
# crossing registers keep their RTL names. The source resets are the
# register copy of the core reset beside each unit and, for clk_tod and
# pclk, the last stage of the reset synchronizer, whose QN pin is the reset
# itself. The repeated crossings also need their destination reset.
CROSSINGS = [
    ("local", "u_align_ctrl.u_local", 62, "align_rst_n", False, None),
    ("result", "u_align_ctrl.u_result", 104, "u_clock_reset.u_reset_tod.u_stage3", True, None),
    ("snapshot", "u_apb_regs.u_snapshot", 408, "apb_core_rst_n", False, None),
    ("configuration", "u_apb_regs.u_config", 34, "u_clock_reset.u_reset_apb.u_stage3", True, "apb_core_rst_n"),
    ("offset", "u_tod_sync.u_reload", 48, "u_clock_reset.u_reset_tod.u_stage3", True, "tod_core_rst_n"),
]

# Registers that act on a new configuration or offset
ACTIONS = [
    ("realign_action", "u_apb_regs.realign"),
    ("arm_action", "u_apb_regs.inject_arm"),
    ("jump_action", "u_tod_sync.tod_jump"),
]


def read_cells(path):
    """Return {instance: pins} of every cell with a Q or QN pin."""
    with open(path) as source:
        text = source.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        pins = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
        if "Q" in pins or "QN" in pins:
            name = match.group(2)
            cells[name[1:] if name.startswith("\\") else name] = pins
    return cells


def reference(name):
    return f"dut.\\{name} " if re.search(r"[^\w]", name) else f"dut.{name}"


def register(cells, name):
    """The value of a register bit, or None when synthesis removed it."""
    pins = cells.get(name)
    if pins is None:
        return None
    return f"{reference(name)}.Q" if "Q" in pins else f"~{reference(name)}.QN"


def main():
    netlist, out_path = sys.argv[1:3]
    cells = read_cells(netlist)
    print(f"netlist_probes: {len(cells)} flip-flops and latches in {netlist}")
    lines = ["// Held-data crossing registers in the netlist", ""]
    for label, instance, width, reset, reset_is_pin, destination_reset in CROSSINGS:
        if reset not in cells:
            sys.exit(f"netlist_probes: the source reset {reset} of {instance} is not in {netlist}")
        reset_value = f"{reference(reset)}.QN" if reset_is_pin else register(cells, reset)
        lines.append(f"assign {label}_src_reset_n = {reset_value};")
        if destination_reset is not None:
            value = register(cells, destination_reset)
            if value is None:
                sys.exit(f"netlist_probes: the destination reset {destination_reset} of {instance} is not in {netlist}")
            lines.append(f"assign {label}_dst_reset_n = {value};")
        for single in ("request", "dst_pulse"):
            value = register(cells, f"{instance}.{single}")
            if value is None:
                sys.exit(f"netlist_probes: {instance}.{single} is not in {netlist}")
            lines.append(f"assign {label}_{single} = {value};")

        # Compare only the bits whose register is kept on both sides
        mask = 0
        left_out = []
        for bit in range(width):
            held = register(cells, f"{instance}.held[{bit}]")
            taken = register(cells, f"{instance}.dst_data[{bit}]")
            if held is None or taken is None:
                left_out.append(bit)
                lines.append(f"assign {label}_held[{bit}] = 1'b0;")
                lines.append(f"assign {label}_dst_data[{bit}] = 1'b0;")
            else:
                mask |= 1 << bit
                lines.append(f"assign {label}_held[{bit}] = {held};")
                lines.append(f"assign {label}_dst_data[{bit}] = {taken};")
        if width - len(left_out) == 0:
            sys.exit(f"netlist_probes: no bit of {instance}.held is kept in {netlist}")
        lines.append(f"assign {label}_mask = {width}'h{mask:x};")
        lines.append("")
        kept = width - len(left_out)
        print(f"netlist_probes: {instance}: {kept} of {width} bits kept on both sides"
              + (f", bits {left_out} left out" if left_out else ""))
    for label, name in ACTIONS:
        value = register(cells, name)
        if value is None:
            sys.exit(f"netlist_probes: {name} is not in {netlist}")
        lines.append(f"assign {label} = {value};")
    lines.append("")
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    print(f"netlist_probes: {out_path} written")


if __name__ == "__main__":
    main()
