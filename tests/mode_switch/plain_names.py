#!/usr/bin/env python3
"""Netlist and SDF copies with plain names, the SDF cut to the clock mux."""

import re
import sys

# Icarus reads an escaped dot in an SDF path as a hierarchy divider, so the
# flattened names (u_lane1.u_ingress.port_block[57]) are rewritten alike in
# both files: every dot becomes two underscores, every bracket one.
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CONE_LIMIT = 400


def plain(name):
    return name.replace(".", "__").replace("[", "_").replace("]", "_")


def fan_in_cone(netlist, root):
    drivers = {}
    inputs = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", netlist, re.M | re.S):
        name = match.group(2)
        pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))
        inputs[name] = [net for pin, net in pins if pin not in OUTPUTS]
        for pin, net in pins:
            if pin in OUTPUTS:
                drivers[net] = name

    # Walk back from the root through every input pin, up to the ports
    cone = set()
    pending = [root]
    while pending:
        name = pending.pop()
        if name in cone or name not in inputs:
            continue
        cone.add(name)
        if len(cone) > CONE_LIMIT:
            sys.exit(f"plain_names: the fan-in cone of {root} passes {CONE_LIMIT} cells")
        for net in inputs[name]:
            if net in drivers:
                pending.append(drivers[net])
    if root not in cone:
        sys.exit(f"plain_names: {root} is not in the netlist")
    return cone


def scale_triple(match):
    values = [f"{float(value) / 1000.0:.7f}" if value else "" for value in match.groups()]
    return "(" + ":".join(values) + ")"


# Icarus annotates the typical value, which the timer leaves empty in every
# min::max triple, so the late value stands in for it
def fill_typical(match):
    early, late = match.groups()
    return f"{early}:{late}:{late}"


def drop_entries(text):
    kept = []
    depth = 0
    skip_below = None
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if skip_below is None and (stripped.startswith("(COND") or stripped.startswith("(TIMINGCHECK")):
            skip_below = depth
        depth += line.count("(") - line.count(")")
        if skip_below is None:
            kept.append(line)
        elif depth <= skip_below:
            skip_below = None
    return "".join(kept)


def cut_sdf(text, cone):
    kept = []
    blocks = re.split(r"(?m)^(?= \(CELL\b)", text)
    kept.append(blocks[0])
    for block in blocks[1:]:
        instance = re.search(r"\(INSTANCE\s*([^)\s]*)\s*\)", block).group(1)
        if instance == "":
            lines = []
            for line in block.splitlines(keepends=True):
                found = re.match(r"\s*\(INTERCONNECT\s+\S+\s+(\S+)", line)
                if found is None or found.group(1).rpartition(".")[0] in cone:
                    lines.append(line)
            kept.append("".join(lines))
        elif instance in cone:
            kept.append(block)
    text = "".join(kept)

    # Close the file again where its last cell, which held the closing
    # parenthesis, was cut
    missing = text.count("(") - text.count(")")
    if missing > 0:
        text = text.rstrip() + "\n" + ")" * missing + "\n"
    return text


def main():
    netlist_in, sdf_in, netlist_out, sdf_out = sys.argv[1:5]
    root = sys.argv[5] if len(sys.argv) > 5 else ""

    # Rewrite escaped identifiers of the netlist
    with open(netlist_in) as source:
        netlist = source.read()
    netlist = re.sub(r"\\(\S+)\s", lambda match: plain(match.group(1)) + " ", netlist)
    with open(netlist_out, "w") as out:
        out.write(netlist)

    # Rewrite the escaped names of the SDF file, which never hold a space
    with open(sdf_in) as source:
        sdf = source.read()
    sdf = re.sub(r"[A-Za-z_][A-Za-z0-9_]*(?:\\[.\[\]][A-Za-z0-9_]*)+",
                 lambda match: plain(match.group(0).replace("\\", "")), sdf)

    # Restate picoseconds as nanoseconds, since Icarus ignores TIMESCALE
    if re.search(r"\(TIMESCALE\s+1\s*ps\)", sdf):
        sdf = re.sub(r"\(TIMESCALE\s+1\s*ps\)", "(TIMESCALE 1ns)", sdf)
        sdf = re.sub(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)", scale_triple, sdf)

    # Give every triple its typical value
    sdf = re.sub(r"(-?[\d.]+)::(-?[\d.]+)", fill_typical, sdf)

    # Drop conditional delays and timing checks, which the SDF reader of
    # Icarus rejects; the pulse check needs neither
    sdf = drop_entries(sdf)

    # Keep only the delays of the root's fan-in cone when asked
    if root:
        cone = fan_in_cone(netlist, root)
        sdf = cut_sdf(sdf, cone)
        print(f"plain_names: SDF cut to the {len(cone)} cells in the fan-in cone of {root}")
    with open(sdf_out, "w") as out:
        out.write(sdf)
    print(f"plain_names: {netlist_out} and {sdf_out} written")


if __name__ == "__main__":
    main()
