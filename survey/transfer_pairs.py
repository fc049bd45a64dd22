#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heads", help="output of survey/hold_transfers.tcl")
    parser.add_argument("--within-ps", type=float, default=5.0, help="paths this close to a chain's worst")
    parser.add_argument("--source", default="", help="named in the header")
    args = parser.parse_args()

    # Register to register only: a capture at a bank pin is left out.
    chains = defaultdict(list)
    for number, line in enumerate(open(args.heads), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"transfer_pairs: {args.heads}:{number}: cannot read '{line.rstrip()}'")
        head, launch, capture, slack = fields
        if "u_macro" not in capture:
            chains[head].append((float(slack), launch, capture))
    if not chains:
        sys.exit(f"transfer_pairs: {args.heads} holds no register pair")

    pairs = set()
    for paths in chains.values():
        worst = min(slack for slack, _, _ in paths)
        pairs.update((launch, capture) for slack, launch, capture in paths if slack <= worst + args.within_ps)
    print(f"# launch capture, written by survey/transfer_pairs.py from {args.source or args.heads}")
    for launch, capture in sorted(pairs):
        print(launch, capture)


if __name__ == "__main__":
    main()
