#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

RESULTS = "build/flow/results/asap7/rigaudon_lta/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
RAILS = ["VDD", "VSS"]

STRAP_DUMP = """\
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "DIE [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach name $::env(FEED_RAILS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(FEED_LAYER)} { continue }
      puts "STRAP $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \\
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
}
puts "STRAP_DUMP_DONE"
"""


def fail(message):
    print(f"feed_points: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(odb, layer):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "strap_dump.tcl")
        with open(script, "w") as handle:
            handle.write(STRAP_DUMP)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=600,
                                    env=dict(os.environ, FEED_ODB=odb, FEED_LAYER=layer,
                                             FEED_RAILS=" ".join(RAILS)))
        except subprocess.TimeoutExpired:
            fail("openroad stopped after 600 s")
    if result.returncode != 0 or "STRAP_DUMP_DONE" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"openroad could not read {odb}: {' | '.join(tail)}")

    die = None
    straps = {rail: [] for rail in RAILS}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["DIE"]:
            die = tuple(float(value) for value in fields[1:5])
        elif fields[:1] == ["STRAP"]:
            straps[fields[1]].append(tuple(float(value) for value in fields[2:6]))
    if die is None:
        fail(f"no die area in {odb}")
    for rail in RAILS:
        if not straps[rail]:
            fail(f"no {layer} straps on {rail} in {odb}")
    return die, straps


# BUMP ARRAY
# Rows of bumps P/2 apart, P apart within a row, rows alternating between
# VDD and VSS and offset by P/2. Each rail therefore sits on a centred square
# lattice of pitch P. The array is centred on the die so that the two rails
# are point images of each other. A bump whose pad reaches over the die edge
# is kept, because its via array still lands on the straps under it.
def bump_sites(die, pitch, pad, shift):
    x_center = (die[0] + die[2]) / 2 + shift[0]
    y_center = (die[1] + die[3]) / 2 + shift[1]
    row_pitch = pitch / 2
    reach = pad / 2
    sites = {rail: [] for rail in RAILS}
    rows = int((die[3] - die[1]) / row_pitch) + 2
    columns = int((die[2] - die[0]) / pitch) + 2
    for row in range(-rows, rows + 1):
        y = y_center + (row + 0.5) * row_pitch
        if not die[1] - reach < y < die[3] + reach:
            continue
        rail = RAILS[row % 2]
        x_offset = -pitch / 4 if rail == "VDD" else pitch / 4
        for column in range(-columns, columns + 1):
            x = x_center + x_offset + column * pitch
            if die[0] - reach < x < die[2] + reach:
                sites[rail].append((x, y))
    return sites


# FEED POINTS
# A bump lands on every strap of its rail under its pad. The via array under
# the pad spreads the current along the overlap, so each crossing gets a point
# at both ends and in the middle rather than one point at the centre. Points
# stay half a strap width inside the strap's ends.
def pad_points(straps, bump, pad):
    half = pad / 2
    points = []
    for x_min, y_min, x_max, y_max in straps:
        if y_max - y_min >= x_max - x_min:
            if x_max < bump[0] - half or x_min > bump[0] + half:
                continue
            inset = (x_max - x_min) / 2
            low, high = max(y_min + inset, bump[1] - half), min(y_max - inset, bump[1] + half)
            if low > high:
                continue
            x = (x_min + x_max) / 2
            points += [(x, low), (x, (low + high) / 2), (x, high)]
        else:
            if y_max < bump[1] - half or y_min > bump[1] + half:
                continue
            inset = (y_max - y_min) / 2
            low, high = max(x_min + inset, bump[0] - half), min(x_max - inset, bump[0] + half)
            if low > high:
                continue
            y = (y_min + y_max) / 2
            points += [(low, y), ((low + high) / 2, y), (high, y)]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database; the latest stage under the flow results when left out")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--shift", type=float, nargs=2, default=[0.0, 0.0], metavar=("X", "Y"),
                        help="move the array off the die centre, um")
    parser.add_argument("--vsrc", metavar="DIR",
                        help="also write RAIL.vsrc source files for analyze_power_grid into DIR")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in the source files, volts")
    args = parser.parse_args()

    odb = args.odb or next((os.path.join(RESULTS, stage) for stage in STAGES
                            if os.path.isfile(os.path.join(RESULTS, stage))), None)
    if odb is None or not os.path.isfile(odb):
        fail(f"missing database {odb or RESULTS + '/*.odb'}")

    die, straps = read_layout(odb, args.layer)
    sites = bump_sites(die, args.pitch, args.pad, args.shift)

    feeds = {}
    landed = {}
    for rail in RAILS:
        points = set()
        landed[rail] = 0
        for bump in sites[rail]:
            under = pad_points(straps[rail], bump, args.pad)
            landed[rail] += bool(under)
            points.update((round(x, 3), round(y, 3)) for x, y in under)
        if not points:
            fail(f"no {rail} bump lands on a {args.layer} strap")
        feeds[rail] = sorted(points)

    # TOML
    print("[power]")
    print(f"# {landed['VDD']} VDD and {landed['VSS']} VSS bumps, {args.pitch:g} um pitch per rail "
          f"in staggered rows, {args.pad:g} um pads, on the {args.layer} straps of {os.path.basename(odb)}")
    for rail in RAILS:
        print(f"sources.{rail} = [")
        print(",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in feeds[rail]))
        print("]")

    if args.vsrc:
        os.makedirs(args.vsrc, exist_ok=True)
        for rail in RAILS:
            volts = args.supply if rail == "VDD" else 0.0
            with open(os.path.join(args.vsrc, f"{rail}.vsrc"), "w") as handle:
                for x, y in feeds[rail]:
                    handle.write(f"{x:.3f}, {y:.3f}, 0.1, {volts}\n")


if __name__ == "__main__":
    main()
