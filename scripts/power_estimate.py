#!/usr/bin/env python3
"""Power estimate at synthesis and placement."""

import os
import re
import subprocess
import sys
import time

import netlist_sim

NAME = "power_estimate"
ROOT = os.path.dirname(netlist_sim.SCRIPTS)
BENCH_FILES = [
    "tb/flexe_deskew_tb_pkg.sv",
    "tb/apb_master.sv",
    "tb/pcs_source.sv",
    "tb/sister_chip.sv",
    "tb/flexe_deskew_tb.sv",
]
DUT_SCOPE = ["power_activity_tb", "bench", "dut"]


def fail(message):
    netlist_sim.fail(NAME, message)


def netlist_key(netlist):
    return f"{os.path.abspath(netlist)} {os.path.getsize(netlist)} {int(os.path.getmtime(netlist))}"


def build_bench(netlist, work, threads):
    """Build the workload bench on the netlist with Verilator, once per netlist."""
    binary = os.path.join(work, "obj", "activity_sim")
    stamp = os.path.join(work, "obj", "netlist.stamp")
    key = netlist_key(netlist)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"{NAME}: reusing the bench built on {netlist}", flush=True)
        return binary
    models = netlist_sim.cell_models(NAME, work)

    # Trace the nets of the netlist's top and the pins of every cell scope that
    # Verilator keeps. Names that begin with an underscore, most of the
    # synthesis tool's nets, are left out: traced under other names they make
    # Verilator stop with an internal error on the bench's fork blocks, and
    # crash with its localize step off. The timer propagates their activity
    # from the traced nets and register pins.
    command = [
        "verilator", "--binary", "--timing", "--trace-saif", "--trace-depth", str(len(DUT_SCOPE)),
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "--top-module", DUT_SCOPE[0], "-Mdir", os.path.join(work, "obj"),
        "-o", "activity_sim", "--build-jobs", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        *models, netlist, *[os.path.join(ROOT, name) for name in BENCH_FILES],
        os.path.join(netlist_sim.SCRIPTS, "power_activity_tb.sv"),
    ]
    start = time.time()
    netlist_sim.run(NAME, command, os.path.join(work, "build.log"), 3600)
    with open(stamp, "w") as out:
        out.write(key)
    print(f"{NAME}: bench built in {time.time() - start:.0f} s", flush=True)
    return binary


def simulate(binary, work):
    """Run the workload and require the bench to pass."""
    saif = os.path.join(work, "activity.saif")
    log_path = os.path.join(work, "workload.log")
    if os.path.isfile(saif):
        os.remove(saif)
    start = time.time()
    netlist_sim.run(NAME, [binary, "+test=workload", "+period_ns=0.8888", f"+saif={saif}"], log_path, 3600)
    with open(log_path) as log:
        text = log.read()
    if "BENCH PASS" not in text:
        for line in text.splitlines()[-15:]:
            print(f"  | {line}")
        fail(f"the workload did not pass on the netlist (log {log_path})")
    figure = re.search(r"FIGURE egress_gbps (\S+)", text)
    print(f"{NAME}: workload passed in {time.time() - start:.0f} s, egress {figure.group(1) if figure else '?'} Gb/s",
          flush=True)
    return saif


def saif_activity(saif):
    """Return the duration in seconds and the nets and cell pins of the netlist's top.

    Each entry is (net or instance, pin or None, toggles, time high).
    """
    with open(saif) as source:
        text = source.read()
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit or not duration:
        fail(f"{saif} has no TIMESCALE or DURATION")
    scale = int(unit.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit.group(2)]

    # Walk the scopes and keep the NET blocks of the top and of its cells
    scopes = []
    entries = []
    for line in text.splitlines():
        stripped = line.strip()
        scope = re.match(r"\(INSTANCE\s+(\S+)", stripped)
        if scope:
            scopes.append(scope.group(1))
        elif stripped == "(NET":
            scopes.append(None)
        elif stripped == ")":
            if scopes:
                scopes.pop()
        elif scopes and scopes[-1] is None:
            entry = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)", stripped)
            if not entry:
                continue
            name = entry.group(1).replace("\\", "")
            toggles = int(entry.group(4))
            high = int(entry.group(3))
            if scopes[:-1] == DUT_SCOPE:
                entries.append((name, None, toggles, high))
            elif scopes[:-2] == DUT_SCOPE and re.fullmatch(r"[A-Z][A-Z0-9]*", name):
                entries.append((scopes[-2], name, toggles, high))
    return int(duration.group(1)) * scale, scale, entries


def write_activity(saif, activity):
    duration, scale, entries = saif_activity(saif)
    if not entries:
        fail(f"{saif} holds no nets under {'/'.join(DUT_SCOPE)}")
    with open(activity, "w") as out:
        out.write(f"# net or cell pin, transitions per second, duty; {duration * 1e9:.1f} ns from {saif}\n")
        for name, pin, toggles, high in entries:
            kind = f"net {name}" if pin is None else f"pin {name} {pin}"
            out.write(f"{kind} {toggles / duration:.6g} {high * scale / duration:.4f}\n")
    pins = sum(pin is not None for _, pin, _, _ in entries)
    print(f"{NAME}: activity of {len(entries) - pins} nets and {pins} cell pins over {duration * 1e9:.1f} ns "
          f"written to {activity}", flush=True)


def main():
    stage = os.environ.get("POWER_STAGE", "")
    build = os.environ.get("POWER_BUILD", "")
    threads = int(os.environ.get("POWER_THREADS", "4"))
    if stage not in ("synth", "place"):
        fail(f"POWER_STAGE is '{stage}', not synth or place")
    if not os.path.isdir(build):
        fail(f"build folder '{build}' is missing (set POWER_BUILD)")
    work = os.path.join(build, "power_estimate", "workload")
    out = os.environ.get("POWER_OUT") or os.path.dirname(work)
    os.makedirs(work, exist_ok=True)
    os.makedirs(out, exist_ok=True)
    start = time.time()
    environment = dict(os.environ, POWER_STAGE=stage, POWER_OUT=out)
    netlist = os.path.join(build, "synth.v")
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} is missing")
    if stage == "synth":
        environment["POWER_NETLIST"] = netlist
    else:
        environment["POWER_DB"] = os.path.join(build, "place.odb")

    # Simulate the workload on the synthesized netlist, once for both stages,
    # unless an activity file is given
    activity = os.environ.get("POWER_ACTIVITY", "")
    if activity:
        print(f"{NAME}: activity from {activity}, no simulation", flush=True)
    else:
        activity = os.path.join(work, "activity.txt")
        stamp = os.path.join(work, "activity.stamp")
        key = netlist_key(netlist)
        if os.path.isfile(activity) and os.path.isfile(stamp) and open(stamp).read() == key:
            print(f"{NAME}: reusing the activity of {netlist} in {activity}", flush=True)
        else:
            binary = build_bench(netlist, work, threads)
            saif = simulate(binary, work)
            write_activity(saif, activity)
            with open(stamp, "w") as out_stamp:
                out_stamp.write(key)
    environment["POWER_ACTIVITY"] = activity

    # Read the activity into the timer at TT
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(netlist_sim.SCRIPTS, "power_estimate.tcl")]
    log_path = os.path.join(out, f"power_{stage}.log")
    print(f"{NAME}: estimating power of the {stage} stage (log {log_path})", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            if line.startswith((NAME, "  ", "CHECK")):
                print(line, end="", flush=True)
        status = process.wait()
    if status != 0:
        fail(f"the estimate failed at {stage} (log {log_path})")
    print(f"{NAME}: {stage} done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
