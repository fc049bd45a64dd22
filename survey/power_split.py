#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from tables import SurveyError, number, read_table, text_table  # noqa: E402

ROWS = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("clock_pin", "register clock pins (from the trace)"),
    ("register", "registers, less their clock pins"),
    ("combinational", "combinational logic"),
    ("hold_buffer", "hold buffers"),
    ("port_buffer", "port buffers"),
    ("physical", "fill, decap and taps"),
]
CLOCK_NETWORK = ("clock_tree", "clock_gate", "clock_pin")
VT_SUFFIX = re.compile(r"_(L|SL|R)$")
TOLERANCE = 0.01


# The timer's power trace, one block per instance. Each internal power line
# ends with the power and the supply pin, which may read "no pg_pin".
def read_trace(path):
    internal = collections.defaultdict(float)
    clock_pin = collections.defaultdict(float)
    instance = None
    pin = None
    lines = 0
    with open(path) as stream:
        for line in stream:
            if not line.startswith("power: "):
                continue
            lines += 1
            words = line.split()
            if words[1:3] == ["find", "power"]:
                instance = words[3].replace("\\", "")
                pin = None
            elif words[1] == "internal" and words[2] in ("input", "output"):
                pin = (words[2], words[3].replace("\\", "").rsplit("/", 1)[-1])
            elif words[1] in ("switching", "leakage"):
                pin = None
            elif pin and "power" not in words[-1] and "act/ns" not in words:
                value = words[-3] if words[-1] == "pg_pin" else words[-2]
                power = number(value, path, "trace power")
                internal[instance] += power
                if pin == ("input", "CLK"):
                    clock_pin[instance] += power
    if not lines or not internal:
        raise SurveyError(f"{path}: no power trace lines")
    return internal, clock_pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the power session's tables")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    instances_path = Path(args.signoff) / "power/instances.tsv"

    try:
        signoff = read_table(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        classes = {row["instance"]: row for row in read_table(
            work / "classes.tsv", ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w"])}
        internal, clock_pin = read_trace(work / "trace.txt")
        figures = json.loads((Path(args.signoff) / "report.json").read_text()).get("figures", {})
    except (SurveyError, OSError, json.JSONDecodeError) as error:
        print(f"power_split: FAIL {error}")
        return 1

    # CHECKS
    # The session must reproduce sign-off's instance figures, and the trace
    # must add up to each register's internal power.
    missing = [row["instance"] for row in signoff if row["instance"] not in classes]
    if missing:
        print(f"power_split: FAIL {len(missing)} instances of {instances_path} not classed, first {missing[0]}")
        return 1
    own_total = sum(sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
                    for row in classes.values())
    signoff_total = sum(number(row["total_w"], instances_path, "power") for row in signoff)
    if abs(own_total - signoff_total) > 1e-3 * signoff_total:
        print(f"power_split: FAIL session total {own_total * 1e3:.3f} mW against sign-off's "
              f"{signoff_total * 1e3:.3f} mW")
        return 1
    registers = [name for name, row in classes.items() if row["class"] == "register"]
    off = [name for name in registers
           if abs(internal[name] - float(classes[name]["internal_w"])) > TOLERANCE * float(classes[name]["internal_w"])
           + 1e-12]
    if off or not registers:
        print(f"power_split: FAIL the trace misses the internal power of {len(off)} of {len(registers)} registers")
        return 1

    # SPLIT
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    vt = collections.defaultdict(lambda: [0, 0.0])
    banks = [0, 0.0, 0.0, 0.0]
    for row in signoff:
        name = row["instance"]
        kind = classes[name]["class"]
        values = [number(row[key], instances_path, "power") for key in ("internal_w", "switching_w", "leakage_w")]
        if kind == "bank":
            banks = [banks[0] + 1] + [a + b for a, b in zip(banks[1:], values)]
            continue
        if kind == "register":
            share = clock_pin[name]
            totals["clock_pin"][0] += 1
            totals["clock_pin"][1] += share
            values[0] -= share
        entry = totals[kind]
        entry[0] += 1
        for index, value in enumerate(values, 1):
            entry[index] += value
        if kind == "physical":
            continue
        found = VT_SUFFIX.search(row["cell"])
        flavour = found.group(1) if found else "other"
        vt[flavour][0] += 1
        vt[flavour][1] += values[2]
    unknown = set(totals) - {key for key, _ in ROWS}
    if unknown:
        print(f"power_split: FAIL unexpected classes {', '.join(sorted(unknown))}")
        return 1
    logic = sum(sum(entry[1:]) for entry in totals.values())

    def row_of(label, entry):
        total = sum(entry[1:])
        return [label, entry[0], f"{entry[1] * 1e3:.3f}", f"{entry[2] * 1e3:.3f}", f"{entry[3] * 1e3:.3f}",
                f"{total * 1e3:.3f}", f"{100.0 * total / logic:.1f}%"]

    rows = [row_of(label, totals[key]) for key, label in ROWS]
    network = [sum(totals[key][0] for key in CLOCK_NETWORK if key != "clock_pin")] + \
        [sum(totals[key][index] for key in CLOCK_NETWORK) for index in (1, 2, 3)]
    rows.append(row_of("clock network (first three rows)", network))
    cell_count = sum(entry[0] for key, entry in totals.items() if key not in ("clock_pin", "physical"))
    rows.append(row_of("logic (all but the banks)",
                       [cell_count] + [sum(entry[index] for entry in totals.values()) for index in (1, 2, 3)]))
    bank_row = row_of("banks", banks)
    bank_row[-1] = "-"
    rows.append(bank_row)

    lines = ["# written by survey/power_split.py",
             f"sign-off power: {instances_path} (TT, workload activity), database {args.odb}",
             f"register clock pins: internal power of each register's CLK pin from the timer's power trace in a "
             f"session that repeats sign-off's ({work / 'trace.txt'})",
             f"check: session total {own_total * 1e3:.3f} mW against sign-off's {signoff_total * 1e3:.3f} mW; "
             f"trace within {TOLERANCE:.0%} of the internal power of all {len(registers)} registers", "",
             "Power at TT on the workload, mW:",
             text_table(["class", "cells", "internal", "switching", "leakage", "total", "of logic"], rows), ""]
    leakage = sum(entry[1] for entry in vt.values())
    lines.append("Leakage by threshold voltage (standard cells, banks and physical cells left out), mW:")
    lines.append(text_table(["Vt", "cells", "leakage", "share"],
                            [[flavour, entry[0], f"{entry[1] * 1e3:.4f}", f"{100.0 * entry[1] / leakage:.1f}%"]
                             for flavour, entry in sorted(vt.items())]))
    lines.append("")
    if figures:
        lines.append("Sign-off's own figures (report.json), mW: " + ", ".join(
            f"{key} {figures[key]:.3f}" for key in ("power_mw", "macro_power_mw", "clock_power_mw",
                                                      "sequential_power_mw", "combinational_power_mw")
            if key in figures))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
