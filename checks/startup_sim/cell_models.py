#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]

# The kit's flops switch in zero time, so a flop behind a clock gate can see
# the new value of a flop on the ungated clock at the same edge. Flop and
# latch outputs get 20 ps of delay to keep shift and capture race-free.
CLOCK_TO_OUTPUT = "#(0.02)"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def delay_outputs(text):
    blocks = re.split(r"(?m)^(?=module )", text)
    for index, block in enumerate(blocks):
        name = re.match(r"module (\w+)", block)
        if name and SEQUENTIAL.match(name.group(1)):
            blocks[index] = re.sub(r"(?m)^(\s*)buf \((Q|QN), ", rf"\1buf {CLOCK_TO_OUTPUT} (\2, ", block)
    return "".join(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/cells")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "*RVT*.v"))) + [os.path.join(args.kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        sys.exit(f"cell models: RVT models or empty.v missing under {args.kit}")

    os.makedirs(args.out, exist_ok=True)
    written = []
    modules = 0
    for flavour in FLAVOURS:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = delay_outputs(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            if "empty.v" in source:
                text = "`timescale 1ns/10ps\n" + text
            name = os.path.basename(source).replace("RVT", f"{flavour}VT")
            if name == "empty.v":
                name = f"empty_{flavour}.v"
            path = os.path.join(args.out, name)
            with open(path, "w") as handle:
                handle.write(text)
            written.append(path)
            modules += len(re.findall(r"(?m)^module ", text))

    delayed = sum(open(path).read().count(CLOCK_TO_OUTPUT) for path in written)
    if delayed == 0:
        sys.exit("cell models: no flop output found to delay")

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in written) + "\n")
    print(f"cell models: {modules} modules in {len(written)} files under {args.out}, {delayed} flop outputs delayed")


if __name__ == "__main__":
    main()
