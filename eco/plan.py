#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_pin_nets(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no ports")
    for row in rows:
        if None in row.values() or None in row:
            raise ValueError(f"{path}: cannot read the line of {row.get('port')}")
        row["cap_ff"] = float(row["cap_ff"])
    return rows


def read_port_holds(path):
    holds = {}
    block = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("setup", "hold", "worst_setup", "worst_hold"):
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] == "hold":
                holds[fields[1]] = (float(fields[2]), fields[4])
            block = block or fields[0] == "worst_hold"
    if not block:
        raise ValueError(f"{path}: no worst_hold line, the file is incomplete")
    return holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-nets", required=True, help="table written by eco/pin_nets.tcl")
    parser.add_argument("--timing", required=True, help="folder of release_<mode>_<corner>.txt")
    parser.add_argument("--bound-ff", type=float, required=True, help="largest pin-net capacitance, fF")
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack of a port path, ps")
    parser.add_argument("--margin-ps", type=float, default=0.5, help="added to --hold-ps when choosing hold cells")
    parser.add_argument("--free", help="released nets to reroute as well, one a line")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    try:
        ports = read_pin_nets(args.pin_nets)
        timing = {(mode, corner): read_port_holds(Path(args.timing) / f"release_{mode}_{corner}.txt")
                  for mode in MODES for corner in CORNERS}
    except (OSError, ValueError) as error:
        print(f"plan: FAIL {error}")
        return 1

    lines = [f"# pin nets over {args.bound_ff:g} fF get their port buffer beside the pin"]
    moves = 0
    for row in sorted(ports, key=lambda row: -row["cap_ff"]):
        if row["cap_ff"] <= args.bound_ff:
            continue
        if row["cells"] != "1" or row["buffer"] in ("", "-"):
            print(f"plan: FAIL {row['port']} is over the bound but has no single cell on its pin net")
            return 1
        lines.append(f"move {row['port']} {row['buffer']}  # {row['cap_ff']:.2f} fF, {row['wire_um']} um")
        moves += 1

    # The worst hold path of each port, over both modes and both corners
    limit = args.hold_ps + args.margin_ps
    lines.append(f"# port paths under {limit:g} ps of hold in a mode at a corner get a hold cell at the load")
    worst = {}
    for (mode, corner), holds in timing.items():
        for port, (slack, end) in holds.items():
            if port not in worst or slack < worst[port][0]:
                worst[port] = (slack, end, f"{mode} {corner}")
    holds = 0
    for port, (slack, end, where) in sorted(worst.items(), key=lambda item: item[1][0]):
        if slack >= limit:
            break
        if "/" not in end:
            print(f"plan: FAIL {port} misses hold at the output port {end}, which the ECO cannot mend")
            return 1
        lines.append(f"hold {port} {end}  # {slack:.2f} ps, {where}")
        holds += 1

    freed = 0
    if args.free:
        lines.append(f"# released nets rerouted with the touched ones, from {args.free}")
        for line in Path(args.free).read_text().splitlines():
            name = line.split("#", 1)[0].strip()
            if name:
                lines.append(f"free {name}")
                freed += 1

    Path(args.plan).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"plan: PASS {moves} port buffers to move, {holds} hold cells to add, {freed} released nets to reroute")
    return 0


if __name__ == "__main__":
    sys.exit(main())
