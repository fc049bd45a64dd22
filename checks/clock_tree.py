#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from statistics import mean

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from product import ProductError, check_spef, flow_variables  # noqa: E402

MODES = {"func": "flow/constraints/func.sdc", "shift": "flow/constraints/shift.sdc"}
CORNERS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
SINK_SLEW_TT_PS = 60.0
WORST_SHOWN = 8

# PER CORNER AND MODE
CLOCK_SESSION = r"""
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# The SDC's clock-path slew limits are taken as the SDC sets them, so the
# command is wrapped before the SDC is read.
set ::clock_path_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -glob $args -*]
    set names {}
    foreach object [lindex $values 1] {
      if {[catch {get_name $object} name] == 0} {
        lappend names $name
      }
    }
    lappend ::clock_path_limits [list [lindex $values 0] $names]
  }
  uplevel 1 [list ::sta::sdc_set_max_transition {*}$args]
}
catch {rename ::set_max_transition {}}
proc ::set_max_transition {args} {
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach limit $::clock_path_limits {
  puts "LIMIT [lindex $limit 0] [join [lindex $limit 1] ,]"
}

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort -unique $names] ,]
}

proc slew_of {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? "nan" : $slew}]
}

# TREE
# Every instance pin on a clock net, and the clock ports. Sinks are the
# registers' and banks' clock pins. Gates, buffers and the tree builder's
# dummy loads are tree pins only.
set clock_nets [sta::find_all_clk_nets]
set drivers {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
set buffers 0
foreach net $clock_nets {
  foreach bterm [$net getBTerms] {
    set pin [sta::get_port_pin [get_ports [$bterm getName]]]
    puts "PIN port [get_full_name $pin] - [slew_of $pin] [clock_names $pin]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set kind driver
      if {[regexp {^(BUF|INV)} $master]} {
        incr buffers
      }
    } elseif {[[$inst getMaster] isBlock] || ([get_property $pin is_register_clock]
                                               && ![dict exists $drivers [$inst getName]])} {
      set kind sink
      set group [expr {[[$inst getMaster] isBlock] ? "banks" : "registers"}]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts "SINK [get_full_name $pin] $group $late $early [clock_names $pin]"
    } else {
      set kind load
    }
    puts "PIN $kind [get_full_name $pin] $master [slew_of $pin] [clock_names $pin]"
  }
}
puts "TREE nets [llength $clock_nets] buffers $buffers"
puts "CLOCK_SESSION_DONE"
"""

EXTRACT_SESSION = r"""
read_db $::env(CLOCK_ODB)
puts "TOP [[ord::get_db_block] getName]"
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$::env(CLOCK_EXTRACT)} {
  puts "NOT_EXTRACTED"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RCX)
  write_spef $::env(CLOCK_SPEF)
  puts "EXTRACTED"
} else {
  puts "NOT_ROUTED"
}
puts "EXTRACT_SESSION_DONE"
"""


def fail(message):
    print(f"clock_tree: FAIL {message}")
    sys.exit(1)


# The script goes in a file because openroad carries on past an error in a
# script read from its input.
def run_openroad(script, settings, timeout, marker, path):
    with open(path, "w") as handle:
        handle.write(script)
    # The flow's own setting frees scan_en in the SDC; sign-off modes hold it.
    env = {name: value for name, value in os.environ.items() if name != "FLOW_SCAN_EN_FREE"}
    env.update(settings)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", path],
                                capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        return None, f"openroad stopped after {timeout} s"
    if result.returncode != 0 or marker not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return None, " | ".join(tail)
    return result.stdout, None


def corner_session(odb, corner, mode, libraries, spef, rc_script, work):
    env = {"CLOCK_ODB": odb, "CLOCK_LIBS": " ".join(libraries), "CLOCK_SDC": MODES[mode],
           "CLOCK_SPEF": spef or "", "CLOCK_RC": rc_script}
    output, error = run_openroad(CLOCK_SESSION, env, 1200, "CLOCK_SESSION_DONE",
                                 os.path.join(work, f"clock_{corner}_{mode}.tcl"))
    if output is None:
        return {"error": error}
    limits, pins, sinks, tree = [], [], [], None
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["LIMIT"]:
            limits.append((float(fields[1]), set(fields[2].split(",")) if len(fields) > 2 else set()))
        elif fields[:1] == ["PIN"]:
            clocks = set(fields[5].split(",")) if len(fields) > 5 else set()
            pins.append({"kind": fields[1], "name": fields[2], "master": fields[3], "slew": float(fields[4]),
                         "clocks": clocks})
        elif fields[:1] == ["SINK"]:
            clocks = set(fields[5].split(",")) if len(fields) > 5 else set()
            sinks.append({"name": fields[1], "group": fields[2], "late": float(fields[3]), "early": float(fields[4]),
                          "clocks": clocks})
        elif fields[:1] == ["TREE"]:
            tree = {"nets": int(fields[2]), "buffers": int(fields[4])}
    return {"limits": limits, "pins": pins, "sinks": sinks, "tree": tree}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database of the product with a built tree")
    parser.add_argument("--top", required=True, help="top module of the product")
    parser.add_argument("--config", required=True, help="flow configuration of the product")
    parser.add_argument("--platform", required=True, help="platform folder of the product")
    parser.add_argument("--spef", help="parasitics; default: the database's own .spef beside it, else extracted "
                                       "from a routed database, else estimated from placement")
    parser.add_argument("--work", default="build/checks/clock_tree")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at once, one thread each")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="replace a mode's SDC or add a mode")
    args = parser.parse_args()
    for item in args.mode:
        name, _, sdc = item.partition("=")
        if not name or not sdc:
            fail(f"--mode takes NAME=SDC, not {item}")
        MODES[name] = sdc

    odb = args.odb
    if not os.path.isfile(odb):
        fail(f"missing database {odb}")
    for sdc in MODES.values():
        if not os.path.isfile(sdc):
            fail(f"missing SDC {sdc}")
    os.makedirs(args.work, exist_ok=True)

    try:
        settings = flow_variables(list(CORNERS.values()) + ["ADDITIONAL_LIBS", "SET_RC_TCL", "RCX_RULES"],
                                  args.config, args.platform, args.work)
    except ProductError as error:
        fail(str(error))

    # PARASITICS
    # The extraction session also reads the database's top, so it runs even
    # when a SPEF is given.
    spef = args.spef or os.path.splitext(odb)[0] + ".spef"
    if args.spef and not os.path.isfile(args.spef):
        fail(f"missing SPEF {args.spef}")
    given = os.path.isfile(spef)
    if not given:
        spef = os.path.join(args.work, os.path.basename(os.path.splitext(odb)[0]) + ".spef")
    output, error = run_openroad(EXTRACT_SESSION, {"CLOCK_ODB": odb, "CLOCK_SPEF": spef,
                                                   "CLOCK_RCX": settings["RCX_RULES"][0],
                                                   "CLOCK_EXTRACT": "0" if given else "1"},
                                 1800, "EXTRACT_SESSION_DONE", os.path.join(args.work, "extract.tcl"))
    if output is None:
        fail(f"openroad could not read or extract {odb}: {error}")
    top = next((line.split()[1] for line in output.splitlines() if line.startswith("TOP ")), None)
    if top != args.top:
        fail(f"{odb} holds top {top}, not {args.top}: it is not a database of the run under test")
    if given:
        try:
            check_spef(spef, args.top)
        except ProductError as error:
            fail(str(error))
        parasitics = f"read from {spef}"
    elif "EXTRACTED" in output.split():
        parasitics = f"extracted with the platform's rules into {spef}"
    else:
        spef = None
        parasitics = "estimated from placement (database not routed)"

    # SESSIONS
    runs = {}
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        for corner, variable in CORNERS.items():
            libraries = settings[variable] + settings["ADDITIONAL_LIBS"]
            for mode in MODES:
                runs[corner, mode] = pool.submit(corner_session, odb, corner, mode, libraries, spef,
                                                 settings["SET_RC_TCL"][0], args.work)
    runs = {key: future.result() for key, future in runs.items()}
    for (corner, mode), run in runs.items():
        if "error" in run:
            fail(f"openroad could not time {odb} at {corner} in {mode}: {run['error']}")
        if run["tree"] is None or not run["sinks"]:
            fail(f"no clock sinks found in {odb} at {corner} in {mode}")
        if run["tree"]["buffers"] == 0:
            fail(f"{odb} has no clock buffers: the tree is not built")

    # FIGURES
    print(f"clock_tree: {odb} ({args.top})")
    print(f"  parasitics {parasitics}")
    print(f"  {'corner':<7}{'mode':<7}{'clock':<9}{'sinks':<11}{'count':>6}{'min ps':>9}{'mean ps':>9}{'max ps':>9}"
          f"{'skew ps':>9}{'tree slew':>11}{'sink slew':>11}")
    violations = []
    checked = set()
    extremes = []
    for (corner, mode), run in runs.items():
        clocks = sorted({name for sink in run["sinks"] for name in sink["clocks"]})
        if len(clocks) > 1:
            clocks.append("all")
        for clock in clocks:
            tree_pins = [pin for pin in run["pins"] if clock == "all" or clock in pin["clocks"]]
            tree_slew = max(pin["slew"] for pin in tree_pins)
            for group in ("registers", "banks"):
                members = [sink for sink in run["sinks"]
                           if sink["group"] == group and (clock == "all" or clock in sink["clocks"])]
                if not members:
                    continue
                names = {sink["name"] for sink in members}
                sink_slew = max(pin["slew"] for pin in tree_pins if pin["name"] in names)
                arrivals = [sink["late"] for sink in members]
                print(f"  {corner:<7}{mode:<7}{clock:<9}{group:<11}{len(members):>6}{min(arrivals):>9.1f}"
                      f"{mean(arrivals):>9.1f}{max(arrivals):>9.1f}{max(arrivals) - min(arrivals):>9.1f}"
                      f"{tree_slew:>11.1f}{sink_slew:>11.1f}")
                if corner == "TT" and mode == "func":
                    first = min(members, key=lambda sink: sink["late"])
                    last = max(members, key=lambda sink: sink["late"])
                    extremes.append(f"{clock} {group}: earliest {first['name']} {first['late']:.1f}, "
                                    f"latest {last['name']} {last['late']:.1f}")

        # LIMITS
        # With a clock-path limit in the SDC, every tree pin is held to it at
        # every corner. Without one, the registers' and banks' clock pins are
        # held to the sign-off's clock-pin slew at the typical corner.
        if run["limits"]:
            for limit, names in run["limits"]:
                checked.add(f"SDC clock-path {limit:g} ps on every tree pin ({mode})")
                for pin in run["pins"]:
                    if (not names or pin["clocks"] & names) and not pin["slew"] <= limit:
                        violations.append((corner, mode, pin, limit))
        elif corner == "TT":
            checked.add(f"no clock-path limit in the {mode} SDC: clock pins against {SINK_SLEW_TT_PS:g} ps at TT")
            for pin in run["pins"]:
                if pin["kind"] == "sink" and not pin["slew"] <= SINK_SLEW_TT_PS:
                    violations.append((corner, mode, pin, SINK_SLEW_TT_PS))

    print("  arrivals are late rising-edge arrivals (SDC derates included); skew is their spread")
    for line in extremes:
        print(f"  TT func {line}")
    for line in sorted(checked):
        print(f"  limit: {line}")
    worst_slew = {corner: max(pin["slew"] for (c, _), run in runs.items() if c == corner for pin in run["pins"])
                  for corner in CORNERS}
    summary = ", ".join(f"{corner} {slew:.1f}" for corner, slew in worst_slew.items())
    tt_skew = max(max(s["late"] for s in run["sinks"] if s["group"] == "registers")
                  - min(s["late"] for s in run["sinks"] if s["group"] == "registers")
                  for (corner, _), run in runs.items() if corner == "TT")
    if violations:
        violations.sort(key=lambda item: item[2]["slew"] - item[3], reverse=True)
        for corner, mode, pin, limit in violations[:WORST_SHOWN]:
            print(f"  over: {corner} {mode} {pin['name']} ({pin['master']}) {pin['slew']:.1f} ps > {limit:g} ps")
        print(f"clock_tree: FAIL {len(violations)} clock pin slews over their limit; worst tree slew ps {summary}; "
              f"TT register skew {tt_skew:.1f} ps")
        sys.exit(1)
    print(f"clock_tree: PASS worst tree slew ps {summary}; TT register skew {tt_skew:.1f} ps")


if __name__ == "__main__":
    main()
