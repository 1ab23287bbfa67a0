#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static drop of both levels added, per instance
# ============================================================================

import argparse
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
PARTITION_ROW = re.compile(r"g_partition\\?\[(\d+)\\?\]\.u_partition$")


class Unreadable(Exception):
    pass


def drops(path, nominal):
    """Drop of each instance in a voltage file, in volts."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing:{path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        try:
            name_column = header.index("Instance")
            voltage_column = header.index("Voltage")
        except ValueError:
            raise Unreadable(f"header:{path}")
        for fields in reader:
            try:
                voltage = float(fields[voltage_column])
            except (IndexError, ValueError):
                raise Unreadable(f"unparsed_line:{path}:{','.join(fields)[:60]}")
            rows.append((fields[name_column], abs(voltage - nominal)))
    if not rows:
        raise Unreadable(f"no_instances:{path}")
    return rows


def worst(rows):
    return max(rows, key=lambda row: row[1])


def top_drops(path, nominal):
    """The top's own cells and the drop where each partition lands."""
    cells = []
    landings = {}
    for name, drop in drops(path, nominal):
        match = PARTITION_ROW.match(name)
        if match:
            landings[int(match.group(1))] = drop
        else:
            cells.append((name, drop))
    if sorted(landings) != list(range(8)):
        raise Unreadable(f"partitions_{len(landings)}_of_8:{path}")
    return cells, landings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="folder of the partition's voltage files")
    parser.add_argument("--top", required=True, help="folder of the top's voltage files")
    parser.add_argument("--cases", default="shift workload")
    parser.add_argument("--groups", required=True, help="shift group of partitions 0 to 7")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--table", help="per-partition breakdown, tab separated")
    args = parser.parse_args()

    groups = [int(group) for group in args.groups.split()]
    nominal = {"VDD": args.vdd, "VSS": 0.0}
    failed = 0
    table = []

    def percent(drop):
        return 100.0 * drop / args.vdd

    def verdict(ok, item, figure):
        nonlocal failed
        print(f"CHECK {'PASS' if ok else 'FAIL'} ir:sum:{item} {figure} <={args.limit}%")
        failed += not ok

    # Case, the top's file, and the partition's current set of each copy
    runs = []
    for case in args.cases.split():
        if case == "shift":
            for group in range(4):
                sets = ["shift" if groups[index] == group else "idle" for index in range(8)]
                runs.append((f"shift:group_{group}", f"shift_group_{group}", sets))
        elif case == "workload":
            runs.append(("workload", "workload", ["workload"] * 8))
        else:
            print(f"CHECK FAIL ir:sum:cases {case} shift_or_workload")
            return 1

    partition_worst = {}
    for item, top_tag, sets in runs:
        for rail in RAILS:
            try:
                cells, landings = top_drops(os.path.join(args.top, f"{top_tag}_{rail}.csv"), nominal[rail])
                candidates = [(worst(cells)[1], worst(cells)[1], 0.0, "top", worst(cells)[0])]
                for index in range(8):
                    key = (sets[index], index // 2, rail)
                    if key not in partition_worst:
                        path = os.path.join(args.partition, f"{sets[index]}_column_{index // 2}_{rail}.csv")
                        partition_worst[key] = worst(drops(path, nominal[rail]))
                    name, own = partition_worst[key]
                    total = landings[index] + own
                    candidates.append((total, landings[index], own, f"partition_{index}", name))
                    table.append((item, rail, index, sets[index], percent(landings[index]), percent(own),
                                  percent(total), name))
            except Unreadable as problem:
                print(f"CHECK FAIL ir:sum:{item}:{rail} {problem} readable")
                failed += 1
                continue

            total, top, own, where, name = max(candidates)
            verdict(percent(total) <= args.limit, f"{item}:{rail}", f"{percent(total):.3f}%")
            print(f"  {total * 1e3:.2f} mV at {where} {name}: top {top * 1e3:.2f} mV, partition {own * 1e3:.2f} mV")

    if args.table:
        with open(args.table, "w") as output:
            output.write("case\trail\tpartition\tcurrent\ttop_pct\tpartition_pct\tsum_pct\tworst_instance\n")
            for item, rail, index, current, top, own, total, name in table:
                output.write(f"{item}\t{rail}\t{index}\t{current}\t{top:.3f}\t{own:.3f}\t{total:.3f}\t{name}\n")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
