#!/usr/bin/env python3
# ============================================================================
# ir_maps.py : drop maps of the worst IR case at each level
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt

PARTITION_ROW = re.compile(r"g_partition\\?\[(\d+)\\?\]\.u_partition$")
PARTITION_FILE = re.compile(r"^(shift|workload)_column_(\d)_(VDD|VSS)\.csv$")
TOP_FILE = re.compile(r"^(shift_group_\d|workload)_(VDD|VSS)\.csv$")


def read_voltages(path, nominal):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        columns = [header.index(key) for key in ("Instance", "X location", "Y location", "Voltage")]
        for fields in reader:
            name, x, y, voltage = (fields[column] for column in columns)
            names.append(name)
            xs.append(float(x))
            ys.append(float(y))
            drops.append(abs(float(voltage) - nominal) * 1e3)
    return names, np.array(xs), np.array(ys), np.array(drops)


def die_size(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (float(value) / dbu for value in match.groups())
                return x1 - x0, y1 - y0
    sys.exit(f"no DIEAREA in {def_path}")


def macro_boxes(def_path, lef_folder):
    """Outline of each SRAM of the partition, from its placement and LEF size."""
    sizes = {}
    boxes = []
    dbu = 1000.0
    placement = re.compile(r"^\s+- \S+ (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            match = placement.match(line)
            if not match:
                continue
            master, x, y, orient = match.groups()
            if master not in sizes:
                with open(os.path.join(lef_folder, f"{master}.lef")) as lef:
                    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((float(x) / dbu, float(y) / dbu, width, height))
    return boxes


def binned(xs, ys, values, width, height, step):
    grid = np.full((int(np.ceil(height / step)) + 1, int(np.ceil(width / step)) + 1), np.nan)
    columns = np.clip((xs / step).astype(int), 0, grid.shape[1] - 1)
    rows = np.clip((ys / step).astype(int), 0, grid.shape[0] - 1)
    flat = np.full(grid.size, -np.inf)
    np.maximum.at(flat, rows * grid.shape[1] + columns, values)
    flat[np.isinf(flat)] = np.nan
    return flat.reshape(grid.shape)


def worst_file(pattern, folder, nominal_of):
    best = None
    for path in sorted(glob.glob(os.path.join(folder, "*.csv"))):
        match = pattern.search(os.path.basename(path))
        if not match:
            continue
        rail = match.groups()[-1]
        data = read_voltages(path, nominal_of[rail])
        peak = data[3].max()
        if best is None or peak > best[0]:
            best = (peak, path, match.groups(), data)
    if best is None:
        sys.exit(f"no voltage files in {folder}")
    return best


def save(figure, path, run):
    figure.text(0.01, 0.01, f"scripts/ir_maps.py, run {run}", fontsize=6, color="0.4")
    figure.savefig(path, dpi=100, metadata={"Software": "scripts/ir_maps.py"})
    plt.close(figure)
    print(f"wrote {path} ({os.path.getsize(path) // 1024} kB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--landing", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macro-lefs", required=True, help="folder of the SRAM LEFs")
    parser.add_argument("--partition-map", required=True)
    parser.add_argument("--top-map", required=True)
    args = parser.parse_args()
    nominal_of = {"VDD": args.vdd, "VSS": 0.0}

    def percent(millivolts):
        return 100.0 * millivolts / (args.vdd * 1e3)

    # Partition: its worst landing, case and rail
    width, height = die_size(args.partition_def)
    peak, path, (case, column, rail), (names, xs, ys, drops) = worst_file(PARTITION_FILE, args.results, nominal_of)
    grid = binned(xs, ys, drops, width, height, 1.0)
    figure, axes = plt.subplots(figsize=(4.6, 4.0))
    image = axes.imshow(grid, origin="lower", extent=(0, width, 0, height), cmap="inferno",
                        vmin=0, vmax=peak, interpolation="nearest")
    for x, y, box_width, box_height in macro_boxes(args.partition_def, args.macro_lefs):
        axes.add_patch(plt.Rectangle((x, y), box_width, box_height, facecolor="0.85", edgecolor="0.5",
                                     linewidth=0.5))
        axes.text(x + box_width / 2, y + box_height / 2, "SRAM", ha="center", va="center", fontsize=6,
                  rotation=90 if box_height > box_width else 0, color="0.3")
    worst = int(np.argmax(drops))
    axes.plot(xs[worst], ys[worst], marker="o", markersize=9, markerfacecolor="none", markeredgecolor="cyan")
    axes.set_title(f"Partition, {case}, column {column} landing, {rail}\n"
                   f"worst {peak:.2f} mV ({percent(peak):.2f}%)", fontsize=9)
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    bar = figure.colorbar(image, ax=axes, shrink=0.85)
    bar.set_label("drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.tight_layout(rect=(0, 0.03, 1, 1))
    save(figure, args.partition_map, args.results)

    # Top: its own cells, and each partition at the drop where it lands
    peak, path, (tag, rail), (names, xs, ys, drops) = worst_file(TOP_FILE, args.results, nominal_of)
    landings = {}
    cells = np.ones(len(names), dtype=bool)
    for index, name in enumerate(names):
        match = PARTITION_ROW.match(name)
        if match:
            landings[int(match.group(1))] = drops[index]
            cells[index] = False
    die_width, die_height = die_size(args.top_def)
    grid = binned(xs[cells], ys[cells], drops[cells], die_width, die_height, 2.0)
    figure, axes = plt.subplots(figsize=(7.2, 4.0))
    image = axes.imshow(grid, origin="lower", extent=(0, die_width, 0, die_height), cmap="inferno",
                        vmin=0, vmax=peak, interpolation="nearest")
    with open(args.landing) as stream:
        for line in stream:
            match = re.match(r"\{?g_partition\[(\d+)\]\.u_partition\}? (\S+) (\S+)", line)
            if not match:
                continue
            index, x, y = int(match.group(1)), float(match.group(2)), float(match.group(3))
            colour = image.cmap(image.norm(landings[index]))
            axes.add_patch(plt.Rectangle((x, y), width, height, facecolor=colour, edgecolor="0.6", linewidth=0.5))
            axes.text(x + width / 2, y + height / 2, f"{index}\n{landings[index]:.1f} mV", ha="center",
                      va="center", fontsize=7, color="white" if landings[index] < 0.6 * peak else "black")
    worst = int(np.argmax(np.where(cells, drops, -1)))
    axes.plot(xs[worst], ys[worst], marker="o", markersize=9, markerfacecolor="none", markeredgecolor="cyan")
    case = "workload" if tag == "workload" else f"shift, group {tag[-1]}"
    axes.set_title(f"Top, {case}, {rail}: worst {peak:.2f} mV ({percent(peak):.2f}%), "
                   f"partitions at their landing drop", fontsize=9)
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    bar = figure.colorbar(image, ax=axes, shrink=0.85)
    bar.set_label("drop (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.tight_layout(rect=(0, 0.03, 1, 1))
    save(figure, args.top_map, args.results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
