#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

IDENTITY = r"""
read_db $::env(IDENTITY_ODB)
set block [ord::get_db_block]
puts "TOP [$block getName]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "MACRO [$inst getName] [join [$inst getOrigin] ,] [$inst getOrient]"
  }
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_} $name] && ![regexp {^spare_g[0-9]+_tie(lo|hi)$} $name]} {
    incr spares
  }
}
puts "SPARES $spares"
puts "IDENTITY_DONE"
"""


class ProductError(RuntimeError):
    pass


# DESIGN JSON
def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ProductError(f"design {path} not read: {error}") from None
    if not isinstance(design.get("top"), str) or not design.get("files"):
        raise ProductError(f"design {path} names no top or no files")
    defines = (design.get("bench") or {}).get("defines") or {}
    lanes = defines.get("LTA_LANES")
    return {"top": design["top"], "files": design["files"], "lanes": int(lanes) if lanes is not None else None,
            "config": (design.get("flow") or {}).get("config")}


def check_design(path, top):
    design = read_design(path)
    if design["top"] != top:
        raise ProductError(f"design {path} has top {design['top']}, not {top}")
    return design


# NETLIST PORTS
# Module names and port widths of a flat netlist as Yosys and OpenROAD
# write it (one declaration per port, non-ANSI).
def netlist_ports(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ProductError(f"netlist {path} not read: {error}") from None
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"(?m)^\s*module\s+\\?(\S+?)\s*\(", text)
    ports = {}
    for kind, high, low, names in re.findall(r"(?m)^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.replace(",", " ").split():
            ports[name.lstrip("\\")] = (kind, width)
    return modules, ports


def netlist_lanes(path, top, design_lanes=None):
    """Lane count from the netlist's prod_valid port, held to the top and to the design."""
    modules, ports = netlist_ports(path)
    if modules != [top]:
        raise ProductError(f"netlist {path} holds module {', '.join(modules) or 'none'}, not the top {top}")
    if "prod_valid" not in ports:
        raise ProductError(f"netlist {path} has no prod_valid port")
    lanes = ports["prod_valid"][1]
    if design_lanes is not None and lanes != design_lanes:
        raise ProductError(f"netlist {path} has {lanes} lanes (prod_valid), the design {design_lanes}")
    return lanes, ports


# DATABASES
def database_identity(odb, timeout=600):
    """Top name, die box, macro placement and spare gates and flops of one database."""
    if not os.path.isfile(odb):
        raise ProductError(f"missing database {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "identity.tcl")
        Path(script).write_text(IDENTITY)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=timeout,
                                    env=dict(os.environ, IDENTITY_ODB=str(odb)))
        except subprocess.TimeoutExpired:
            raise ProductError(f"openroad stopped after {timeout} s reading {odb}") from None
    if result.returncode != 0 or "IDENTITY_DONE" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ProductError(f"openroad could not read {odb}: {' | '.join(tail)}")
    identity = {"top": None, "die": None, "macros": [], "spares": None}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["TOP"]:
            identity["top"] = fields[1]
        elif fields[:1] == ["DIE"]:
            identity["die"] = tuple(int(value) for value in fields[1:])
        elif fields[:1] == ["MACRO"]:
            identity["macros"].append(tuple(fields[1:]))
        elif fields[:1] == ["SPARES"]:
            identity["spares"] = int(fields[1])
    if identity["top"] is None or identity["die"] is None or identity["spares"] is None:
        raise ProductError(f"openroad gave no top, die or spare count for {odb}")
    identity["macros"].sort()
    return identity


def check_top(name, path, top):
    if name != top:
        raise ProductError(f"{path} holds top {name}, not {top}: it is not a database of the run under test")


def check_run(databases, top, layout, jobs=4, spares=0):
    """Stage databases of one run and the layout that they are judged against.

    Every database must hold the top and exactly the product's spare gates
    and flops, and the stages must share the layout's die and macro
    placement, which are fixed at the floorplan. A stage written after the
    layout means the layout is from an older run.
    """
    paths = list(databases) + [layout]
    with ThreadPoolExecutor(max_workers=max(1, min(jobs, 4))) as pool:
        identities = dict(zip(paths, pool.map(database_identity, paths)))
    for path, identity in identities.items():
        check_top(identity["top"], path, top)

    # A revision with spares and its base share top, die and macros, so only
    # the spare count tells their layouts apart. Tie cells are not counted.
    for path, identity in identities.items():
        if identity["spares"] != spares:
            raise ProductError(f"{path} holds {identity['spares']} spare gates and flops, the product {spares}: "
                               f"it is not a database of the run under test")
    reference = identities[layout]
    for path in databases:
        if identities[path]["die"] != reference["die"]:
            raise ProductError(f"{path} has die {identities[path]['die']}, the layout {layout} "
                               f"{reference['die']}: not the same run")
        if identities[path]["macros"] != reference["macros"]:
            raise ProductError(f"{path} places its macros apart from the layout {layout}: not the same run")
    ordered = list(databases) + [layout]
    for earlier, later in zip(ordered, ordered[1:]):
        if os.path.getmtime(earlier) > os.path.getmtime(later):
            raise ProductError(f"{earlier} was written after {later}: the databases are not of one run")
    return identities


def check_spef(path, top):
    with open(path) as handle:
        for _, line in zip(range(20), handle):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                if match.group(1) != top:
                    raise ProductError(f"{path} is for design {match.group(1)}, not {top}")
                return
    raise ProductError(f"{path} has no *DESIGN line")


def check_sdc(path, top):
    """A written SDC names its design; a hand-written one names none."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["current_design"]:
                if words[1:2] != [top]:
                    raise ProductError(f"{path} is for design {' '.join(words[1:]) or '-'}, not {top}")
                return


# FLOW SETTINGS
# The product's flow configuration read by ORFS with the product's platform
# folder, so libraries and rules come from exactly the platform under test.
def flow_variables(names, config, platform, work):
    if not os.path.isfile(config):
        raise ProductError(f"missing flow configuration {config}")
    if not os.path.isfile(os.path.join(platform, "config.mk")):
        raise ProductError(f"no platform at {platform} (config.mk missing)")
    scratch = os.path.abspath(os.path.join(work, "flow_settings"))
    os.makedirs(scratch, exist_ok=True)
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"FLOW_HOME={FLOW_HOME}", f"DESIGN_CONFIG={os.path.abspath(config)}",
               f"PLATFORM_DIR={os.path.abspath(platform)}", f"WORK_HOME={scratch}",
               "FLOW_VARIANT=settings"] + [f"print-{name}" for name in names]
    # checks/run_all.sh --vt: the layout holds more thresholds than the configuration names
    if os.environ.get("PRODUCT_VT"):
        command.append(f"ASAP7_USE_VT={os.environ['PRODUCT_VT']}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise ProductError("make stopped after 300 s while reading the flow settings") from None
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode != 0 or missing:
        raise ProductError(f"flow settings {', '.join(missing) or names} can't be read from {config}: "
                           f"{result.stderr.strip()[-200:]}")
    for name in names:
        for path in values[name]:
            if not os.path.isfile(path):
                raise ProductError(f"{name} names a missing file {path}")
    return values


def liberty_files(corner, config, platform, work):
    variable = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}[corner]
    return flow_variables([variable], config, platform, work)[variable]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
    try:
        design = check_design(args.design, args.top)
    except ProductError as error:
        print(f"product: FAIL {error}")
        return 1
    print(f"lanes {design['lanes'] if design['lanes'] is not None else '-'}")
    print(f"config {design['config'] or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
