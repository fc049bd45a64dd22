#!/usr/bin/env python3

import argparse
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow/rc"))
from fit_layer_rc import (FITTED_LAYERS, KIT_RULES, Session, attach, build_rows, error_table,  # noqa: E402
                          read_delays, read_layer_rc, read_routed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(ROOT / "build/flow/results/asap7/rigaudon_lta/base/6_final.odb"))
    parser.add_argument("--sdc", help="default: the .sdc beside the database")
    parser.add_argument("--spef", help="OpenRCX SPEF of the database; default: extract with --rules")
    parser.add_argument("--rules", default=str(KIT_RULES))
    parser.add_argument("--layer-rc", default=str(ROOT / "build/platform/asap7/setRC.tcl"),
                        help="set_layer_rc values used before routing")
    parser.add_argument("--mode", choices=["global_routing", "placement"], default="global_routing",
                        help="estimate_parasitics mode; only global_routing uses the per-layer values")
    parser.add_argument("--work", default=str(ROOT / "build/rc2/correlation"))
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--min-nets", type=int, default=50)
    parser.add_argument("--limit", type=float, default=10.0, help="percent, mean absolute error")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sdc = args.sdc or str(Path(args.odb).with_suffix(".sdc"))

    session = None
    try:
        layers, vias, _ = read_layer_rc(args.layer_rc)
        session = Session(args.odb, sdc, args.spef, args.layer_rc, args.rules, args.work, args.min_length,
                          args.threads)
        rows, skipped = build_rows(read_routed(Path(args.work) / "routed.txt"),
                                   read_delays(Path(args.work) / "extracted.txt"))
        attach(rows, session.estimate(layers, vias, args.mode))
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, subprocess.SubprocessError,
            statistics.StatisticsError) as error:
        print(f"rc_correlation: FAIL {error}")
        return 1
    finally:
        if session:
            session.close()

    table = error_table(rows)
    print(f"database {args.odb}, layer RC {args.layer_rc}, estimate_parasitics -{args.mode}")
    print(f"{'layer':6} {'nets':>5} {'mean_abs_%':>10} {'mean_signed_%':>13}  result")
    judged = 0
    failed = []
    for layer in FITTED_LAYERS:
        entry = table[layer]
        if entry["count"] < args.min_nets:
            result = "not judged"
        else:
            judged += 1
            result = "PASS" if entry["mean_abs_pct"] <= args.limit else "FAIL"
            if result == "FAIL":
                failed.append(layer)
        print(f"{layer:6} {entry['count']:5d} {entry['mean_abs_pct']:10.2f} {entry['mean_signed_pct']:13.2f}  {result}")
    for reason, count in skipped.items():
        print(f"left out: {count} nets, {reason}")

    with open(Path(args.work) / "nets.tsv", "w") as handle:
        handle.write("net\tlayer\tlength_um\tload\textracted_ps\tpredicted_ps\n")
        for row in rows:
            handle.write(f"{row['net']}\t{row['layer']}\t{row['length']:.2f}\t{row['load']}\t"
                         f"{row['extracted']:.4f}\t{row['predicted']:.4f}\n")

    if judged == 0:
        print(f"rc_correlation: FAIL no layer carries {args.min_nets} nets over {args.min_length:g} um")
        return 1
    if failed:
        print(f"rc_correlation: FAIL {' '.join(failed)} over {args.limit:g}% mean absolute delay error")
        return 1
    print(f"rc_correlation: PASS {judged} layers within {args.limit:g}% mean absolute delay error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
