#!/usr/bin/env python3
"""Icarus cell models for every threshold voltage of the kit."""

import argparse
import os
import re

# The kit ships RVT models only, at a 10 ps precision. The copies for LVT
# and SLVT take the RVT function, and every copy runs at 100 fs so that SDF
# delays keep the few picoseconds that the pulse-width floor leaves.
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_path")
    parser.add_argument("--flop-delay", default="",
                        help="clock-to-output delay of the scan flip-flops in ns, for unannotated runs")
    parser.add_argument("--start", choices=("x", "0", "1"), default="x",
                        help="state of every flip-flop and latch at time 0")
    options = parser.parse_args()
    out_path = options.out_path
    flop_delay = options.flop_delay
    with open(out_path, "w") as out:
        for tag in ("R", "L", "SL"):
            for name in FILES:
                with open(os.path.join(KIT, name)) as source:
                    text = source.read()
                text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/100fs", text)

                # Start every state at a known value when asked, since an
                # unknown start outlives the resets in the netlist's data
                # path. Silicon starts at 0 or 1. The clock-error primitives
                # keep their own start.
                if options.start != "x":
                    text = re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive\b",
                                  lambda match: match.group(0) if match.group(1).endswith("_err") else
                                  re.sub(r"\n(\s*)table\b", rf"\n\1initial q = 1'b{options.start};\n\1table",
                                         match.group(0), count=1),
                                  text, flags=re.S)
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + tag, text)

                # Give the scan flip-flops a clock-to-output delay when asked.
                # Where no SDF delay reaches them, a clock gate passes its edge
                # a few zero-delay steps after a leaf buffer, and a gated
                # flip-flop would take data launched on that edge.
                if flop_delay and "_SEQ_" in name:
                    text = re.sub(r"(\bmodule\s+SDFH\w*.*?\bbuf\s*)\(\s*QN\s*,", rf"\1#({flop_delay}) (QN,",
                                  text, flags=re.S)
                out.write(text)
                out.write("\n")
    print(f"cell models written to {out_path}")


if __name__ == "__main__":
    main()
