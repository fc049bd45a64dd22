#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SLVT_LIMIT = 0.32

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

MASTER_COUNT = """\
read_db $::env(VT_MIX_ODB)
puts "TOP [[ord::get_db_block] getName]"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
  puts "MASTER $key $count"
}
puts "MASTER_COUNT_DONE"
"""


def fail(message):
    print(f"vt_mix: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed or later database of the product")
    parser.add_argument("--top", help="top module of the product; the database must hold it")
    parser.add_argument("--work", default="build/checks/vt_mix")
    parser.add_argument("--limit", type=float, default=100 * SLVT_LIMIT, help="SLVT share allowed, percent")
    args = parser.parse_args()

    odb = args.odb
    if not os.path.isfile(odb):
        fail(f"missing database {odb}")

    # MASTER COUNTS
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "master_count.tcl")
    with open(script, "w") as handle:
        handle.write(MASTER_COUNT)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                capture_output=True, text=True, timeout=600,
                                env=dict(os.environ, VT_MIX_ODB=odb))
    except subprocess.TimeoutExpired:
        fail("openroad stopped after 600 s")
    if result.returncode != 0 or "MASTER_COUNT_DONE" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"openroad could not count {odb}: {' | '.join(tail)}")

    # CLASSES
    # Taps, fill and decap are left out of the denominator, because they carry
    # no logic and their number grows with the die, not with the Vt choice.
    # Macros have no flavour. The share is SLVT among the remaining cells.
    groups = {name: 0 for name in ["RVT", "LVT", "SLVT", "SRAM", "taps, fill, decap", "macros"]}
    top = next((line.split()[1] for line in result.stdout.splitlines() if line.startswith("TOP ")), None)
    if args.top and top != args.top:
        fail(f"{odb} holds top {top}, not {args.top}: it is not a database of the run under test")
    for line in result.stdout.splitlines():
        if not line.startswith("MASTER ") or line == "MASTER_COUNT_DONE":
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"line not read: {line}")
        _, master, kind, count = fields
        count = int(count)
        flavour = FLAVOUR.search(master)
        if kind == "BLOCK":
            groups["macros"] += count
        elif PHYSICAL.match(master) or kind.startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")):
            groups["taps, fill, decap"] += count
        elif flavour:
            groups[FLAVOUR_NAMES[flavour.group(1)]] += count
        else:
            fail(f"no Vt flavour in master {master} ({kind}, {count} instances)")

    logic = groups["RVT"] + groups["LVT"] + groups["SLVT"] + groups["SRAM"]
    if logic == 0:
        fail(f"no standard cells in {odb}")
    share = groups["SLVT"] / logic

    # TABLE
    print(f"vt_mix: {odb} ({top})")
    print(f"  {'class':<20}{'instances':>10}{'share':>9}")
    for name, count in groups.items():
        in_share = name in ("RVT", "LVT", "SLVT", "SRAM")
        print(f"  {name:<20}{count:>10}{(f'{100 * count / logic:.1f}%' if in_share else '-'):>9}")
    print(f"  {'standard cells':<20}{logic:>10}{'100.0%':>9}")

    verdict = "PASS" if 100 * share <= args.limit else "FAIL"
    print(f"vt_mix: {verdict} SLVT {100 * share:.2f}% of {logic} standard-cell instances "
          f"(limit {args.limit:g}%, taps, fill, decap and macros left out)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
