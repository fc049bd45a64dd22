#!/usr/bin/env python3
"""Hold a placed database and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "grid [[ord::get_db_tech] getManufacturingGrid]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

proc driver_of {net} {
  if {$net eq "NULL"} { return NULL }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Follows a net back through buffers and inverters to a register, a port or
# anything else.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none -] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net NULL
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set net [$term getNet] }
      }
      continue
    }
    return [list [expr {[string match SDF* $master] ? "flop" : "cell"}] [$inst getName] $master]
  }
  return [list none -]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set coords "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    lassign [$inst getLocation] x y
    puts $out "macro $name [$master getName] [$inst getOrient] $status $x $y $coords"
    continue
  }
  puts $out "cell $name [$master getName] [$master getType] $status $coords"
  if {[string match SDF* [$master getName]]} {
    puts $out "scan_in $name [join [source_of [[$inst findITerm SI] getNet]]]"
    puts $out "scan_enable $name [join [source_of [[$inst findITerm SE] getNet]]]"
    puts $out "data_in $name [join [source_of [[$inst findITerm D] getNet]]]"
  } elseif {[string match ICG* [$master getName]]} {
    puts $out "scan_enable $name [join [source_of [[$inst findITerm SE] getNet]]]"
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  puts $out "pin $name [$bterm getIoType] [$bterm getSigType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [lsort -unique $layers] ,]"
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL"} {
    puts $out "port_source $name [join [source_of [$bterm getNet]]]"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  puts $out "supply [$net getName] [join [lsort -unique $layers] ,]"
}
close $out
"""


class Check:
    def __init__(self):
        self.misses = []
        self.notes = []

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)

    def note(self, text):
        self.notes.append(text)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            # A product's configuration includes the flow's, by a path
            # relative to its own folder, and its own settings come after.
            included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_settings([Path(path).parent / included.group(1)]))
                continue
            if line.lstrip().startswith("include"):
                sys.exit(f"floorplan check: can't read '{line.strip()}' in {path}")
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump_database(odb):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        dump = Path(scratch) / "dump.txt"
        script.write_text(DUMP_TCL)
        env = {"CHECK_ODB": str(odb), "CHECK_DUMP": str(dump), "PATH": "/usr/local/bin:/usr/bin:/bin"}
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                                env=env, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not dump.is_file():
            sys.exit(f"floorplan check: can't read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return dump.read_text().splitlines()


def lane_of_pin(name, lanes, address_bits):
    match = re.match(r"prod_(valid|re|im|weight|addr)\\?\[(\d+)\\?\]$", name)
    if not match:
        return None
    width = {"valid": 1, "re": 13, "im": 13, "weight": 4, "addr": address_bits}[match.group(1)]
    return int(match.group(2)) // width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True, help="floorplan_plan.txt written by the macro placement")
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    for path in (args.odb, args.config, args.plan, args.synth_stat, Path(args.platform) / "config.mk"):
        if not Path(path).is_file():
            sys.exit(f"floorplan check: {path} is missing")

    settings = read_settings([args.config])
    platform = read_settings([Path(args.platform) / "config.mk"])
    plan = {}
    lane_area = {}
    for line in Path(args.plan).read_text().splitlines():
        words = line.split()
        if words[0] == "lane":
            lane_area[int(words[1])] = float(words[3])
        elif len(words) >= 2:
            plan[words[0]] = words[1:]
    stat = re.search(r"^\s*(\d+)\s+([\d.Ee+]+)\s+cells\s*$", Path(args.synth_stat).read_text(), re.M)
    if not stat or "arrangement" not in plan or "channel_um" not in plan or not lane_area:
        sys.exit("floorplan check: the plan or the synthesis statistics can't be read")
    # Yosys counts each bank at its Liberty area, the floorplan at its LEF outline.
    bank_count = re.search(r"^\s*(\d+)\s+[\d.Ee+]+\s+fakeregfile_128x64\s*$", Path(args.synth_stat).read_text(), re.M)
    bank_lib = re.search(r"area\s*:\s*([\d.]+)", (Path(args.platform) / "lib/NLDM/fakeregfile_128x64.lib").read_text())
    if not bank_count or not bank_lib:
        sys.exit("floorplan check: the bank count or the bank's Liberty area can't be read")
    synth_area = float(stat.group(2)) - int(bank_count.group(1)) * float(bank_lib.group(1))

    lines = dump_database(args.odb)
    check = Check()
    dbu = grid = None
    macros, cells, pins, supplies = [], [], {}, {}
    scan_source, enable_source, data_source, port_source = {}, {}, {}, {}
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "dbu":
            dbu = int(words[1])
        elif kind == "grid":
            grid = int(words[1])
        elif kind in ("die", "core"):
            plan[kind] = [int(value) for value in words[1:5]]
        elif kind == "macro":
            macros.append({"name": words[1], "master": words[2], "orient": words[3], "status": words[4],
                           "x": int(words[5]), "y": int(words[6]), "box": [int(value) for value in words[7:11]]})
        elif kind == "cell":
            cells.append({"name": words[1], "master": words[2], "type": words[3], "status": words[4],
                          "box": [int(value) for value in words[5:9]]})
        elif kind == "pin":
            pins[words[1]] = {"io": words[2], "sig": words[3], "box": [int(value) for value in words[4:8]],
                              "layers": words[8].split(",") if len(words) > 8 else []}
        elif kind == "supply":
            supplies[words[1]] = words[2].split(",") if len(words) > 2 else []
        elif kind == "scan_in":
            scan_source[words[1]] = words[2:]
        elif kind == "scan_enable":
            enable_source[words[1]] = words[2:]
        elif kind == "data_in":
            data_source[words[1]] = words[2:]
        elif kind == "port_source":
            port_source[words[1]] = words[2:]
    if dbu is None or "core" not in plan or not macros or not cells or not pins:
        sys.exit("floorplan check: the database dump is incomplete")

    def um(value):
        return value / dbu

    die_lx, die_ly, die_ux, die_uy = plan["die"]
    core_lx, core_ly, core_ux, core_uy = plan["core"]
    core_area = um(core_ux - core_lx) * um(core_uy - core_ly)
    halo = float(plan["halo_um"][0]) * dbu

    # OUTLINE AND UTILIZATION
    target = float(settings["CORE_UTILIZATION"]) / 100
    aspect = float(settings["CORE_ASPECT_RATIO"])
    macro_area = sum(um(m["box"][2] - m["box"][0]) * um(m["box"][3] - m["box"][1]) for m in macros)
    expected_core = (synth_area + macro_area) / target
    check.expect(abs(core_area / expected_core - 1) <= 0.03,
                 f"core area {core_area:.0f} um2, but {expected_core:.0f} um2 follows from the synthesized area at "
                 f"{target:.0%}")
    measured_aspect = (core_uy - core_ly) / (core_ux - core_lx)
    check.expect(abs(measured_aspect / aspect - 1) <= 0.02, f"core aspect {measured_aspect:.3f}, target {aspect}")
    placed_area = sum(um(c["box"][2] - c["box"][0]) * um(c["box"][3] - c["box"][1]) for c in cells
                      if not re.match(r"(FILLER|DECAP)", c["master"]))
    utilization = (placed_area + macro_area) / core_area
    check.expect(utilization <= 0.70, f"placed utilization {utilization:.1%} is above 70%")
    unplaced = [c["name"] for c in cells if c["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed, e.g. {unplaced[:3]}")
    check.note(f"core {um(core_ux - core_lx):.2f} x {um(core_uy - core_ly):.2f} um, start utilization "
               f"{(synth_area + macro_area) / core_area:.1%}, placed {utilization:.1%}")

    # MACROS, ORIENTATION, HALOS
    lanes = defaultdict(dict)
    macro_height = None
    for macro in macros:
        match = re.search(r"lane[^0-9]*(\d+)", macro["name"])
        side = "ping" if re.search(r"ping", macro["name"], re.I) else "pong" if re.search(r"pong", macro["name"], re.I) \
            else None
        check.expect(match and side, f"macro {macro['name']} names no lane or bank")
        if not (match and side):
            continue
        lanes[int(match.group(1))][side] = macro
        wanted = "R0" if side == "ping" else "MY"
        check.expect(macro["orient"] == wanted, f"{side} bank {macro['name']} is {macro['orient']}, not {wanted}")
        check.expect(macro["status"] in ("FIRM", "LOCKED"), f"macro {macro['name']} is {macro['status']}")
        check.expect(macro["x"] % grid == 0 and macro["y"] % grid == 0, f"macro {macro['name']} is off the grid")
        check.expect(macro["y"] % round(0.048 * dbu) == 0, f"macro {macro['name']} pins are off the M4 tracks")
        box = macro["box"]
        check.expect(box[0] >= core_lx and box[1] >= core_ly and box[2] <= core_ux and box[3] <= core_uy,
                     f"macro {macro['name']} lies outside the core")
        macro_height = box[3] - box[1]
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders = [c["name"] for c in cells
                     if c["box"][0] < keep_out[2] and c["box"][2] > keep_out[0]
                     and c["box"][1] < keep_out[3] and c["box"][3] > keep_out[1]]
        check.expect(not intruders, f"{len(intruders)} cells inside the halo of {macro['name']}, e.g. {intruders[:3]}")
    check.expect(sorted(lanes) == list(range(len(lanes))) and all(len(pair) == 2 for pair in lanes.values()),
                 f"banks do not pair up by lane: {dict((k, sorted(v)) for k, v in lanes.items())}")

    # CHANNELS
    density = float(settings["LANE_ROW_DENSITY"])
    site = round(0.054 * dbu)
    for lane, pair in sorted(lanes.items()):
        if len(pair) != 2:
            continue
        gap = pair["ping"]["box"][0] - pair["pong"]["box"][2]
        rows = lane_area[lane] / (density * um(macro_height))
        needed = math.ceil(rows * dbu / site) * site + 2 * halo
        check.expect(gap >= needed - site, f"lane {lane} channel {um(gap):.2f} um, the lane needs {um(needed):.2f} um")
        check.expect(pair["pong"]["box"][1] == pair["ping"]["box"][1], f"lane {lane} banks are not side by side")
        check.note(f"lane {lane}: channel {um(gap):.2f} um for {lane_area[lane]:.0f} um2 of logic")

    # PIN SIDES
    sides = {"west": die_lx, "east": die_ux, "south": die_ly, "north": die_uy}

    def side_of(box):
        if box[0] == die_lx:
            return "west"
        if box[2] == die_ux:
            return "east"
        if box[1] == die_ly:
            return "south"
        if box[3] == die_uy:
            return "north"
        return "inside"

    signal_pins = {name: pin for name, pin in pins.items() if pin["sig"] == "SIGNAL"}
    lane_count = len(lanes)
    address_bits = sum(1 for name in signal_pins if name.startswith("prod_addr")) // max(lane_count, 1)
    lane_span = defaultdict(list)
    for name, pin in signal_pins.items():
        if name.startswith("prod_"):
            wanted = "west"
        elif name.startswith("rec_"):
            wanted = "east"
        elif name.startswith("csr_"):
            wanted = "south"
        else:
            wanted = "north"
        check.expect(side_of(pin["box"]) == wanted, f"pin {name} is on the {side_of(pin['box'])} edge, not {wanted}")
        above = [layer for layer in pin["layers"] if layer in ("M8", "M9")]
        check.expect(not above, f"signal pin {name} is on {above}")
        lane = lane_of_pin(name, lane_count, address_bits)
        if lane is not None:
            lane_span[lane].append(pin["box"][1])
    for lane in range(lane_count - 1):
        if lane_span[lane] and lane_span[lane + 1]:
            check.expect(min(lane_span[lane]) > max(lane_span[lane + 1]),
                         f"product pins of lane {lane} are not all north of lane {lane + 1}")
    del sides

    # SCAN CHAINS
    flops = {c["name"] for c in cells if c["master"].startswith("SDF")}
    plain = [c["name"] for c in cells if c["master"].startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, e.g. {plain[:3]}")
    chain_ports = sorted((name for name in signal_pins if name.startswith("scan_in")),
                         key=lambda n: int(re.sub(r"\D", "", n)))
    check.expect(len(chain_ports) == 8, f"{len(chain_ports)} scan inputs, 8 chains wanted")
    successor = {}
    heads = {}
    for flop, source in scan_source.items():
        if source[0] == "flop":
            check.expect(source[1] not in successor, f"scan flop {source[1]} feeds two scan inputs")
            successor[source[1]] = flop
        elif source[0] == "port" and source[1].startswith("scan_in"):
            heads[source[1]] = flop
        else:
            check.expect(False, f"scan input of {flop} comes from {' '.join(source)}")
    first_stages = {flop for flop, source in data_source.items()
                    if source[0] == "port" and source[1] in ("rst_n", "rst_csr_n")}
    on_chain = set()
    lengths = []
    for port in chain_ports:
        index = re.sub(r"\D", "", port)
        flop = heads.get(port)
        check.expect(flop is not None, f"{port} drives no scan flop")
        length = 0
        last = None
        while flop is not None and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            last = flop
            flop = successor.get(flop)
        check.expect(flop is None, f"chain {index} loops at {flop}")
        out_name = next((name for name in signal_pins if name.startswith("scan_out") and
                         re.sub(r"\D", "", name) == index), None)
        tail = port_source.get(out_name, ["none", "-"]) if out_name else ["none", "-"]
        check.expect(tail[0] == "flop" and tail[1] == last,
                     f"scan_out[{index}] is driven by {' '.join(tail[:2])}, not the chain's last flop {last}")
        check.expect(last not in first_stages, f"chain {index} ends on synchronizer first stage {last}")
        lengths.append(length)
    for flop in first_stages:
        follower = successor.get(flop)
        check.expect(follower is not None and data_source.get(follower, ["", ""])[1] == flop,
                     f"synchronizer first stage {flop} is followed on its chain by {follower}, not its second stage")
    missing = flops - on_chain
    check.expect(not missing, f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 2, f"chain lengths {lengths} differ by more than 2")
        check.note(f"scan chains: {lengths}")
    unenabled = [name for name, source in enable_source.items() if source[:2] != ["port", "scan_en"]]
    check.expect(not unenabled, f"{len(unenabled)} scan flops or clock gates not on scan_en, e.g. {unenabled[:3]}")

    # ROUTING LAYERS
    check.expect(platform.get("MAX_ROUTING_LAYER") == "M7", "the platform lets signals above M7")
    check.expect(platform.get("MIN_ROUTING_LAYER") == "M2", "the platform's lowest signal layer is not M2")
    for net in ("VDD", "VSS"):
        check.expect(net in supplies and {"M8", "M9"} <= set(supplies[net]), f"{net} has no M8 and M9 mesh")
        check.expect(net in pins and pins[net]["layers"] == ["M9"], f"{net} pins are not on M9 alone")

    report = [f"MISS {text}" for text in check.misses] + [f"note {text}" for text in check.notes]
    report.append(f"floorplan check: {len(check.misses)} misses")
    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
