#!/usr/bin/env python3
"""Routed netlist and SDF copies for the two-unit test."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mode_switch"))
from plain_names import drop_entries, fill_typical, plain, scale_triple  # noqa: E402

TOP = "flexe_deskew"
ROUTED_TOP = "flexe_deskew_routed"
FLIP_FLOPS = ("SDFH", "DFF")


# Keep the clock-to-output arcs of every flip-flop and nothing else. With
# the rest of the netlist at zero delay, every clock pin of a domain sees an
# edge in the same time step, and no flip-flop output changes before the
# last of them has sampled, whatever the depth of its clock tree branch.
def cut_to_flip_flops(text):
    blocks = re.split(r"(?m)^(?= \(CELL\b)", text)
    kept = [blocks[0]]
    count = 0
    for block in blocks[1:]:
        cell_type = re.search(r'\(CELLTYPE\s+"([^"]*)"', block).group(1)
        if cell_type.startswith(FLIP_FLOPS):
            kept.append(block)
            count += 1
    text = "".join(kept)

    # Close the file again where its last cell was cut
    missing = text.count("(") - text.count(")")
    if missing > 0:
        text = text.rstrip() + "\n" + ")" * missing + "\n"
    return text, count


def main():
    netlist_in, sdf_in, netlist_out, sdf_out = sys.argv[1:5]

    # Rename the top so that it can sit beside the RTL unit
    with open(netlist_in) as source:
        netlist = source.read()
    netlist = re.sub(r"\\(\S+)\s", lambda match: plain(match.group(1)) + " ", netlist)
    netlist, renamed = re.subn(rf"^module {TOP}\b", f"module {ROUTED_TOP}", netlist, flags=re.M)
    if renamed != 1:
        sys.exit(f"routed_copy: module {TOP} not found in {netlist_in}")
    with open(netlist_out, "w") as out:
        out.write(netlist)

    # Cut the SDF file first, since its name and number rewrites are slow
    with open(sdf_in) as source:
        sdf = source.read()
    sdf, count = cut_to_flip_flops(sdf)
    if count == 0:
        sys.exit(f"routed_copy: no flip-flop in {sdf_in}")
    sdf = sdf.replace(f'(DESIGN "{TOP}")', f'(DESIGN "{ROUTED_TOP}")')
    sdf = re.sub(r"[A-Za-z_][A-Za-z0-9_]*(?:\\[.\[\]][A-Za-z0-9_]*)+",
                 lambda match: plain(match.group(0).replace("\\", "")), sdf)

    # Restate picoseconds as nanoseconds and fill the typical values
    if re.search(r"\(TIMESCALE\s+1\s*ps\)", sdf):
        sdf = re.sub(r"\(TIMESCALE\s+1\s*ps\)", "(TIMESCALE 1ns)", sdf)
        sdf = re.sub(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)", scale_triple, sdf)
    sdf = re.sub(r"(-?[\d.]+)::(-?[\d.]+)", fill_typical, sdf)

    # Drop conditional arcs and timing checks, then every arc but the clock's
    sdf = drop_entries(sdf)
    sdf = re.sub(r"(?m)^\s*\(IOPATH\s+(?!CLK\s).*\n", "", sdf)
    with open(sdf_out, "w") as out:
        out.write(sdf)
    print(f"routed_copy: {netlist_out} with top {ROUTED_TOP}, {sdf_out} with the clock-to-output arcs "
          f"of {count} flip-flops")


if __name__ == "__main__":
    main()
