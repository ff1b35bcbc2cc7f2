#!/usr/bin/env python3
"""Zero-delay Icarus models of the kit cells, for every threshold voltage."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def zero_delay(module_text):
    # Drop the timing checks and tie each delayed copy to its pin, because
    # without the specify block nothing drives the delayed_* wires.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module_text, flags=re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9_]+)\b", text)))
    delayed = [name for name in delayed if not name.endswith("__bar")]
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return re.sub(r"\n(\s*)endmodule", "\n" + ties + r"\1endmodule", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_path")
    parser.add_argument("--start", choices=("x", "0", "1"), default="x",
                        help="state of every flip-flop and latch at time 0")
    options = parser.parse_args()
    out_path = options.out_path
    primitives = {}
    modules = []
    for name in FILES:
        with open(os.path.join(KIT, name)) as source:
            text = source.read()
        text = re.sub(r"`timescale[^\n]*\n", "", text)
        text = re.sub(r"`(celldefine|endcelldefine)[^\n]*\n", "", text)

        # Keep the first copy of each primitive, which several files repeat
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitive = match.group(0)

            # Start every state at a known value when asked, since the
            # unknown start can outlive a reset in synthesized logic that
            # ORs the state before the reset's AND. Silicon starts at 0 or 1.
            # The clock-error primitives keep their own start.
            if options.start != "x" and not match.group(1).endswith("_err"):
                primitive = re.sub(r"\n(\s*)table\b", rf"\n\1initial q = 1'b{options.start};\n\1table",
                                   primitive, count=1)
            primitives.setdefault(match.group(1), primitive)
        text = re.sub(r"\bprimitive\s+\w+.*?\bendprimitive\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, flags=re.S):
            module_text = zero_delay(match.group(0))

            # Give flip-flops and latches 20 ps from clock to output. Clock
            # buffers take no time here, so a register whose clock passes more
            # of them would otherwise take the data launched on the same edge.
            # A clock gate's GCLK is a clock like a buffer's output and keeps
            # no delay, and its latch closes at the rising edge, 20 ps before
            # an enable launched on that edge arrives.
            if "_SEQ_" in name and not match.group(1).startswith("ICG"):
                module_text = re.sub(r"\bbuf\s*\(\s*(QN|Q)\s*,", r"buf #(0.02) (\1,", module_text)
            modules.append(module_text)

    # Copy every RVT cell for LVT and SLVT, whose function is the same
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        count = 0
        for tag in ("R", "L", "SL"):
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + tag, text) + "\n\n")
                count += 1
    print(f"kit_cell_models: {len(primitives)} primitives and {count} cell models written to {out_path}")


if __name__ == "__main__":
    main()
