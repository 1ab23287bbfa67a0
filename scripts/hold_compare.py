#!/usr/bin/env python3
# ============================================================================
# hold_compare.py : flow's hold slack against sign-off's, by endpoint
# ============================================================================
"""Compare the flow's hold slack at each endpoint with sign-off's.

The flow's figures come from a listing of scripts/hold_kinds.tcl (kind,
slack in ps, endpoint, startpoint); sign-off's from the slack lines of its
timing facts (sta.tsv, slack in ns). Prints the spread of the difference
(flow less sign-off) over the endpoints that both list, and fails when no
endpoint is shared or a line can't be read.
"""

import argparse
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    kinds = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) < 5 or fields[3] != "<-":
                sys.exit(f"{path}:{number}: unreadable line")
            slacks[fields[2]] = float(fields[1])
            kinds[fields[2]] = fields[0]
    return slacks, kinds


def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}: unreadable slack line: {line.strip()}")
            slacks[fields[5]] = float(fields[4]) * 1000.0
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="listing of hold_kinds.tcl")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--worst", type=int, default=5, help="endpoints shown at each end")
    args = parser.parse_args()

    flow, flow_kind = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    shared = sorted(set(flow) & set(signoff))
    if not shared:
        sys.exit("no endpoint in both listings")

    differences = sorted((flow[name] - signoff[name], name) for name in shared)
    values = [difference for difference, _ in differences]
    print(f"endpoints compared   {len(shared)} of {len(flow)} in the flow's listing")
    print(f"flow less sign-off   mean {statistics.mean(values):+.1f} ps, "
          f"median {statistics.median(values):+.1f}, "
          f"least {values[0]:+.1f}, most {values[-1]:+.1f}")
    for label, chosen in (("most optimistic", differences[::-1][:args.worst]),
                          ("most pessimistic", differences[:args.worst])):
        print(label)
        for difference, name in chosen:
            print(f"  {difference:+7.1f} ps  flow {flow[name]:7.1f}  sign-off {signoff[name]:7.1f}  {name}")
    kinds = {}
    for name in shared:
        kinds.setdefault(flow_kind[name], []).append(flow[name] - signoff[name])
    print("by kind (flow less sign-off): most optimistic, mean, endpoints")
    for kind, values in sorted(kinds.items()):
        print(f"  {kind:12s} {max(values):+7.1f} ps {statistics.mean(values):+7.1f} ps {len(values):6d}")
    worst_flow = min(flow[name] for name in shared)
    worst_signoff = min(signoff[name] for name in shared)
    print(f"worst of the compared endpoints: flow {worst_flow:.1f} ps, sign-off {worst_signoff:.1f} ps")


if __name__ == "__main__":
    main()
