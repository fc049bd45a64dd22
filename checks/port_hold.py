#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "eco"))
from port_check import CORNERS, KINDS, MODES, read_timing, worst  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="folder of <tag>_<mode>_<corner>.txt from eco/port_timing.tcl")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack of every port path")
    parser.add_argument("--pin-nets", required=True, help="eco/pin_nets.tcl table of the database")
    parser.add_argument("--bound-ff", type=float, required=True, help="largest pin-net capacitance, fF")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the database")
    parser.add_argument("--agree-ps", type=float, default=1.0)
    parser.add_argument("--lanes", type=int, help="lane count of the product; the tables must hold its ports")
    args = parser.parse_args()

    failures = []
    try:
        timing = {(mode, corner): read_timing(Path(args.timing) / f"{args.tag}_{mode}_{corner}.txt")
                  for mode in MODES for corner in CORNERS}
        with open(args.pin_nets, newline="") as stream:
            pin_nets = [(row["port"], float(row["cap_ff"]), float(row["wire_um"]))
                        for row in csv.DictReader(stream, delimiter="\t")]
        if not pin_nets:
            raise ValueError(f"{args.pin_nets}: no ports")
        figures = json.loads(Path(args.signoff).read_text())["figures"] if args.signoff else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"port_hold: FAIL {error}")
        return 1

    # PRODUCT
    # The lane valids in the tables must be exactly the product's, so tables
    # of another product's layout fail.
    if args.lanes is not None:
        expected = {f"prod_valid[{lane}]" for lane in range(args.lanes)}
        tables = {"pin-net table": {port for port, _, _ in pin_nets}}
        tables.update({f"{mode} {corner} timing": set(ports["hold"]) for (mode, corner), (ports, _) in timing.items()})
        for table, ports in tables.items():
            valids = {port for port in ports if re.fullmatch(r"prod_valid\[\d+\]", port)}
            if valids != expected:
                failures.append(f"{table}: lane valids {', '.join(sorted(valids)) or 'none'}, expected "
                                f"{args.lanes} lanes")

    # PORT HOLD AND THE WHOLE BLOCK
    print(f"{'mode':6} {'corner':6} {'port hold':>9} {'port':18} {'setup':>8} {'hold':>8} {'sign-off':>17}")
    for (mode, corner), (ports, block) in timing.items():
        for slack, port in sorted((slack, port) for port, (slack, _, _) in ports["hold"].items()):
            if slack < args.hold_ps:
                failures.append(f"{mode} {corner}: {port} has {slack:.2f} ps of hold, under {args.hold_ps:g} ps")
        signoff = []
        for kind in KINDS:
            name = f"{kind}_slack_{mode}_{corner}_ns"
            if not figures:
                continue
            if name not in figures:
                failures.append(f"sign-off report has no figure {name}")
                continue
            value = figures[name] * 1000.0
            signoff.append(f"{value:8.2f}")
            if abs(value - block[kind][0]) > args.agree_ps:
                failures.append(f"{mode} {corner} {kind}: {block[kind][0]:.2f} ps here, {value:.2f} ps at sign-off")
        hold, port = worst(ports["hold"])
        print(f"{mode:6} {corner:6} {hold:9.2f} {port:18} {block['setup'][0]:8.2f} {block['hold'][0]:8.2f} "
              f"{' '.join(signoff):>17}")

    # PIN NETS
    for port, cap, wire in sorted(pin_nets, key=lambda row: -row[1]):
        if cap > args.bound_ff:
            failures.append(f"{port}: pin net {cap:.2f} fF ({wire:.1f} um), over {args.bound_ff:g} fF")
    port, cap, wire = max(pin_nets, key=lambda row: row[1])
    print(f"largest pin net: {port}, {cap:.2f} fF, {wire:.1f} um (bound {args.bound_ff:g} fF)")

    for failure in failures:
        print(failure)
    if failures:
        print(f"port_hold: FAIL {len(failures)} misses")
        return 1
    hold = min(worst(ports["hold"])[0] for ports, _ in timing.values())
    print(f"port_hold: PASS every port path has at least {args.hold_ps:g} ps of hold (worst {hold:.2f} ps), "
          f"every pin net within {args.bound_ff:g} fF" + (f", block slacks within {args.agree_ps:g} ps of sign-off"
                                                           if figures else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
