#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from product import ProductError, netlist_lanes, read_design  # noqa: E402

MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
PORT_WIDTH = re.compile(r"warning: Port .* expects \d+ bit\(s\), given \d+")


def fail(message):
    print(f"startup_sim: FAIL {message}")
    sys.exit(1)


def cell_model_files(work):
    out = os.path.join(work, "..", "cells")
    result = subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), "--out", out],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models not written: {result.stdout.strip()} {result.stderr.strip()}")
    with open(os.path.join(out, "files.f")) as handle:
        return handle.read().split()


# Icarus aborts on some constructs without naming them.
KNOWN_CONSTRUCTS = {
    "base_index.size()+1 == net->packed_dimensions()":
        "member select on an element of an unpacked array of packed structs",
}


# The kit models draw a 'sorry' for each conditional clock path, which
# Icarus skips, so only errors and aborts are quoted.
def compile_errors(log, code):
    errors = []
    for line in log.splitlines():
        if "sorry: ifnone" in line or not re.search(r"error|assert|sorry", line, re.IGNORECASE):
            continue
        line = line.strip()
        source = re.match(r"([^:\s]+):(\d+):", line)
        place = source.group(0).rstrip(":") if source else "an unnamed line"
        if source and os.path.isfile(source.group(1)):
            with open(source.group(1)) as handle:
                text = handle.read().splitlines()[int(source.group(2)) - 1].strip()
            line = f"{line} at '{text}'"
        for signature, construct in KNOWN_CONSTRUCTS.items():
            if signature in line:
                line = f"{construct}: {line}"
        errors.append((place, line))
    return errors or [("an unnamed line", f"iverilog returned {code}")]


def compile_and_run(sources, work, name, cycles, timeout, top, lanes):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-s", "startup_tb", f"-DLTA_TOP={top}", f"-DLTA_LANES={lanes}",
               "-o", image] + sources
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: iverilog stopped after {timeout} s")
    with open(os.path.join(work, f"{name}.compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        return None, compile_errors(compiled.stdout + compiled.stderr, compiled.returncode)

    # A port of another width is only a warning to Icarus, which pads or
    # drops the bits, so the bench and the top under test disagree.
    widths = PORT_WIDTH.findall(compiled.stdout + compiled.stderr)
    if widths:
        fail(f"{name}: the bench for {lanes} lanes does not fit {top}: {widths[0]}")

    try:
        simulated = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}"], capture_output=True, text=True,
                                   timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: vvp stopped after {timeout} s")
    log = simulated.stdout + simulated.stderr
    with open(os.path.join(work, f"{name}.sim.log"), "w") as handle:
        handle.write(log)
    if simulated.returncode != 0:
        fail(f"{name}: vvp returned {simulated.returncode}, see {work}/{name}.sim.log")
    return log, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module of the product")
    parser.add_argument("--design", required=True, help="design JSON of the product: RTL files and lane count")
    parser.add_argument("--netlist", help="synthesized or placed netlist; the RTL when left out")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--synth-netlist", help="the product's synthesized netlist, for an RTL run that Icarus "
                                                "can't compile")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    bench = os.path.join(HERE, "startup_tb.sv")
    for path in [bench, MACRO_MODEL]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        design = read_design(args.design)
    except ProductError as error:
        fail(str(error))
    if design["top"] != args.top:
        fail(f"design {args.design} has top {design['top']}, not {args.top}")
    cells = cell_model_files(args.work)

    # SOURCES
    # A netlist gives its own lane count and must hold the product's top. The
    # RTL takes the synthesized netlist's count, else the design's.
    try:
        if args.netlist:
            if not os.path.isfile(args.netlist):
                fail(f"missing netlist {args.netlist}")
            lanes, _ = netlist_lanes(args.netlist, args.top, design["lanes"])
        elif args.synth_netlist:
            if not os.path.isfile(args.synth_netlist):
                fail(f"missing synthesized netlist {args.synth_netlist}")
            lanes, _ = netlist_lanes(args.synth_netlist, args.top, design["lanes"])
        elif design["lanes"] is not None:
            lanes = design["lanes"]
        else:
            fail(f"no lane count: {args.design} defines no LTA_LANES and no synthesized netlist is given")
    except ProductError as error:
        fail(str(error))

    if args.netlist:
        name = os.path.splitext(os.path.basename(args.netlist))[0]
        sources = [bench, args.netlist, MACRO_MODEL] + cells
        target = args.netlist
    else:
        missing = [path for path in design["files"] if not os.path.isfile(path)]
        if missing:
            fail(f"missing RTL {' '.join(missing)}")
        name = "rtl"
        sources = [bench] + design["files"] + [MACRO_MODEL] + cells
        target = f"RTL of {args.design}"

    log, errors = compile_and_run(sources, args.work, name, args.cycles, args.timeout, args.top, lanes)

    # RTL FALLBACK
    # Only a construct that Icarus can't parse sends the run to the netlist.
    note = ""
    if log is None and not args.netlist:
        netlist = args.synth_netlist
        place, construct = errors[0]
        if netlist is None:
            fail(f"Icarus can't compile the RTL ({construct}) and no synthesized netlist is given")
        print(f"startup_sim: Icarus can't compile the RTL ({construct}), so this run uses {netlist}")
        note = f" (in place of the RTL, which Icarus can't compile at {place})"
        target = netlist
        log, errors = compile_and_run([bench, netlist, MACRO_MODEL] + cells, args.work, "rtl_fallback",
                                      args.cycles, args.timeout, args.top, lanes)
    if log is None:
        fail(f"{target}: iverilog failed: {'; '.join(error for _, error in errors[:3])}")

    # RESULT
    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "KNOWN")):
            print(f"  {line}")
    summary = re.search(r"SUMMARY checked_cycles=(\d+) outputs=(\d+) unknown_samples=(\d+) phase_toggles=(\d+)", log)
    if summary is None:
        fail(f"{target}: no summary line from the testbench")
    checked, outputs, unknown, toggles = (int(value) for value in summary.groups())
    if checked != args.cycles:
        fail(f"{target}: {checked} of {args.cycles} cycles checked")

    # The phase toggles on every clk edge once a reset is released, so a run
    # without toggles had no clock or a stuck divider.
    if toggles < checked - 2:
        fail(f"{target}: csr_clk_phase toggled {toggles} times in {checked} cycles")
    verdict = "PASS" if unknown == 0 else "FAIL"
    unknown_outputs = re.findall(r"^UNKNOWN (\S+)", log, re.M)
    where = f"on {', '.join(unknown_outputs)}" if unknown_outputs else f"on {outputs} control outputs"
    print(f"startup_sim: {verdict} {target}{note}: {unknown} unknown samples {where} over {checked} cycles "
          f"after both resets ({args.top}, {lanes} lanes)")
    sys.exit(0 if unknown == 0 else 1)


if __name__ == "__main__":
    main()
