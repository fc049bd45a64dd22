#!/usr/bin/env python3

import argparse
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow/rc"))
sys.path.insert(0, str(ROOT / "checks"))
import fit_layer_rc  # noqa: E402
from fit_layer_rc import (FITTED_LAYERS, TABLE_HEADING, Session, attach, build_rows, error_table,  # noqa: E402
                          read_delays, read_layer_rc, read_routed, table_line)
from product import ProductError, check_sdc, check_top, database_identity, liberty_files  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database of the product")
    parser.add_argument("--top", required=True, help="top module of the product")
    parser.add_argument("--config", required=True, help="flow configuration of the product, for its Liberty files")
    parser.add_argument("--platform", required=True, help="platform folder of the product")
    parser.add_argument("--sdc", help="default: the .sdc beside the database")
    parser.add_argument("--spef", help="OpenRCX SPEF of the database; default: extract with --rules")
    parser.add_argument("--rules", help="default: the platform's rcx_patterns.rules")
    parser.add_argument("--layer-rc", help="set_layer_rc values used before routing; default: the platform's "
                                           "setRC.tcl")
    parser.add_argument("--mode", choices=["global_routing", "placement"], default="global_routing",
                        help="estimate_parasitics mode; only global_routing uses the per-layer values")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--min-nets", type=int, default=50)
    parser.add_argument("--limit", type=float, default=10.0, help="percent, magnitude of the signed mean error")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sdc = args.sdc or str(Path(args.odb).with_suffix(".sdc"))
    args.rules = args.rules or str(Path(args.platform) / "rcx_patterns.rules")
    args.layer_rc = args.layer_rc or str(Path(args.platform) / "setRC.tcl")
    work = Path(args.work)

    # PRODUCT
    # The fit's session takes its Liberty files from the product's flow
    # configuration and platform, not from release 1.0's.
    try:
        check_top(database_identity(args.odb)["top"], args.odb, args.top)
        if not args.sdc:
            check_sdc(sdc, args.top)
    except (ProductError, OSError) as error:
        print(f"rc_correlation: FAIL {error}")
        return 1
    fit_layer_rc.liberty_files = lambda corner: liberty_files(corner, args.config, args.platform, args.work)

    session = None
    try:
        layers, vias, _ = read_layer_rc(args.layer_rc)
        session = Session(args.odb, sdc, args.spef, args.layer_rc, args.rules, args.work, args.min_length,
                          args.threads)
        rows, skipped = build_rows(read_routed(work / "routed.txt"), read_delays(work / "extracted.txt"))
        attach(rows, session.estimate(layers, vias, args.mode))
    except (OSError, RuntimeError, ValueError, KeyError, IndexError, subprocess.SubprocessError,
            statistics.StatisticsError) as error:
        print(f"rc_correlation: FAIL {error}")
        return 1
    finally:
        if session:
            session.close()

    # PER-LAYER FIGURES
    # A layer's figure is the signed mean of (predicted - extracted) / extracted
    # over the nets that it carries. The mean absolute error and the deciles
    # show the scatter and are not judged.
    table = error_table(rows)
    lines = [f"database {args.odb} ({args.top}), layer RC {args.layer_rc}, estimate_parasitics -{args.mode}",
             f"wire delay error in percent of the extracted delay, nets over {args.min_length:g} um",
             TABLE_HEADING + "  result"]
    judged = []
    failed = []
    for layer in FITTED_LAYERS:
        entry = table[layer]
        if entry["count"] < args.min_nets:
            result = f"not judged, under {args.min_nets} nets"
        elif abs(entry["signed"]) <= args.limit:
            result = "PASS"
            judged.append(layer)
        else:
            result = "FAIL"
            judged.append(layer)
            failed.append(f"{layer} {entry['signed']:+.1f}%")
        lines.append(f"{table_line(layer, entry)}  {result}")
    lines += [f"left out: {count} nets, {reason}" for reason, count in skipped.items()]

    if not judged:
        lines.append(f"rc_correlation: FAIL no layer carries {args.min_nets} nets over {args.min_length:g} um")
    elif failed:
        lines.append(f"rc_correlation: FAIL signed mean wire delay error over {args.limit:g}% on "
                     f"{', '.join(failed)}")
    else:
        worst = max(judged, key=lambda layer: abs(table[layer]["signed"]))
        lines.append(f"rc_correlation: PASS {len(judged)} layers within {args.limit:g}% signed mean wire delay "
                     f"error, worst {worst} {table[worst]['signed']:+.1f}%")
    print("\n".join(lines))
    (work / "report.txt").write_text("\n".join(lines) + "\n")

    with open(work / "nets.tsv", "w") as handle:
        handle.write("net\tlayer\tlength_um\tload\textracted_ps\tpredicted_ps\n")
        for row in rows:
            handle.write(f"{row['net']}\t{row['layer']}\t{row['length']:.2f}\t{row['load']}\t"
                         f"{row['extracted']:.4f}\t{row['predicted']:.4f}\n")
    return 0 if judged and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
