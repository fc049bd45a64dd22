#!/usr/bin/env python3

import argparse
import csv
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KINDS = ("setup", "hold")


def read_timing(path):
    ports = {kind: {} for kind in KINDS}
    block = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            kind, name, slack, start, end = fields
            if kind in KINDS:
                ports[kind][name] = (float(slack), start, end)
            elif kind in ("worst_setup", "worst_hold") and name == "block":
                block[kind[6:]] = (float(slack), start, end)
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if set(block) != set(KINDS):
        raise ValueError(f"{path}: no worst setup or hold line, the file is incomplete")
    if not ports["hold"]:
        raise ValueError(f"{path}: no port hold lines")
    return ports, block


def worst(paths):
    name = min(paths, key=lambda port: paths[port][0])
    return paths[name][0], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="folder of <tag>_<mode>_<corner>.txt from eco/port_timing.tcl")
    parser.add_argument("--before", default="release")
    parser.add_argument("--after", default="eco")
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack of every port path")
    parser.add_argument("--pin-nets", help="eco/pin_nets.tcl table of the --after database")
    parser.add_argument("--bound-ff", type=float, help="largest pin-net capacitance, fF")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the --after database")
    parser.add_argument("--agree-ps", type=float, default=1.0)
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                before_ports, before_block = read_timing(Path(args.timing) / f"{args.before}_{mode}_{corner}.txt")
                after_ports, after_block = read_timing(Path(args.timing) / f"{args.after}_{mode}_{corner}.txt")
                if set(before_ports["hold"]) != set(after_ports["hold"]):
                    failures.append(f"{mode} {corner}: the ports with hold paths differ before and after")
                low = [(slack, port) for port, (slack, _, _) in after_ports["hold"].items() if slack < args.hold_ps]
                for slack, port in sorted(low):
                    failures.append(f"{mode} {corner}: {port} has {slack:.2f} ps of hold, under {args.hold_ps:g} ps")
                rows.append((mode, corner, worst(before_ports["hold"]), worst(after_ports["hold"]),
                             before_block, after_block))
        pin_nets = []
        if args.pin_nets:
            with open(args.pin_nets, newline="") as stream:
                pin_nets = [(row["port"], float(row["cap_ff"]), float(row["wire_um"]))
                            for row in csv.DictReader(stream, delimiter="\t")]
            if not pin_nets or args.bound_ff is None:
                raise ValueError(f"{args.pin_nets}: no ports, or no --bound-ff")
            for port, cap, wire in sorted(pin_nets, key=lambda row: -row[1]):
                if cap > args.bound_ff:
                    failures.append(f"{port}: pin net {cap:.2f} fF ({wire:.1f} um), over {args.bound_ff:g} fF")
        figures = {}
        if args.signoff:
            figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"port_check: FAIL {error}")
        return 1

    # PORT HOLD
    print(f"worst port hold, ps ({args.before} -> {args.after})")
    print(f"{'mode':6} {'corner':6} {args.before:>8} {'port':18} {args.after:>8} {'port':18}")
    for mode, corner, before, after, _, _ in rows:
        print(f"{mode:6} {corner:6} {before[0]:8.2f} {before[1]:18} {after[0]:8.2f} {after[1]:18}")

    # WHOLE BLOCK
    print()
    print(f"worst slack of the block, ps ({args.before} -> {args.after})" + (", and sign-off's" if figures else ""))
    print(f"{'mode':6} {'corner':6} {'kind':6} {args.before:>8} {args.after:>8} {'signoff':>8}  endpoint")
    for mode, corner, _, _, before_block, after_block in rows:
        for kind in KINDS:
            signoff = ""
            if figures:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    failures.append(f"sign-off report has no figure {name}")
                else:
                    value = figures[name] * 1000.0
                    signoff = f"{value:8.2f}"
                    if abs(value - after_block[kind][0]) > args.agree_ps:
                        failures.append(f"{mode} {corner} {kind}: {after_block[kind][0]:.2f} ps here, {value:.2f} ps "
                                        f"at sign-off")
            print(f"{mode:6} {corner:6} {kind:6} {before_block[kind][0]:8.2f} {after_block[kind][0]:8.2f} "
                  f"{signoff:>8}  {after_block[kind][2]}")

    if pin_nets:
        port, cap, wire = max(pin_nets, key=lambda row: row[1])
        print()
        print(f"largest pin net: {port}, {cap:.2f} fF, {wire:.1f} um (bound {args.bound_ff:g} fF)")

    print()
    for failure in failures:
        print(failure)
    if failures:
        print(f"port_check: FAIL {len(failures)} misses")
        return 1
    hold = min(row[3][0] for row in rows)
    print(f"port_check: PASS every port path has at least {args.hold_ps:g} ps of hold (worst {hold:.2f} ps)"
          + (f", every pin net within {args.bound_ff:g} fF" if pin_nets else "")
          + (f", block slacks within {args.agree_ps:g} ps of sign-off" if figures else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
