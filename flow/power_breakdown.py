#!/usr/bin/env python3
"""Power of one sign-off run by unit, clock tree, repair cells and macro."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def group_of(name, cell, depth):
    # Hardened copies and SRAMs stand alone
    if cell == "ssb_part":
        return "copies (sign-off's figure of a copy each)"
    if cell.startswith("fakeram"):
        return "macro " + name.split(".")[0]

    # Clock tree: buffers that the tree builder and the flow name, and the RTL's clock gates
    if re.match(r"clkbuf_|clk_(trunk|exit|delay)", name):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"

    # Cells that the layout flow adds
    for prefix, label in (("hold", "hold buffers"), ("rebuffer", "repair buffers"),
                          ("spare_", "spare cells"), ("FILLER", "fill and taps"),
                          ("TAP", "fill and taps"), ("scan_lockup", "lockup latches")):
        if name.startswith(prefix):
            return label
    if re.match(r"(input|output|port_buffer|scan_out_buffer|load_slew|remap)\d*", name):
        return "port and repair buffers"

    # Registers keep their RTL names, so they fall into their unit; synthesis leaves the
    # combinational cells without a hierarchy
    sequential = re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell)
    if "." in name:
        parts = name.split(".")
        unit = ".".join(parts[:min(depth, len(parts) - 1)])
        unit = re.sub(r"\[\d+\]", "[*]", unit)
        unit = re.sub(r"_\d+\b", "_*", unit)
        return ("registers " if sequential else "cells ") + unit
    if sequential:
        return "registers at the level's pins"
    return "combinational cells (no hierarchy)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels of a unit's name")
    args = parser.parse_args()
    run = Path(args.run)

    report = json.loads((run / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"power_breakdown: no passed power check in {run / 'report.json'}")
    figures = power["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: report lacks {', '.join(missing)}")

    print(f"sign-off run {report['name']}, verdict {report['verdict']}")
    for item in power["items"]:
        if item["name"] == "total":
            print(item["text"])
    for name in FIGURES:
        print(f"{name:24s} {figures[name]['value']:9.3f}")
    print()

    table = run / "power" / "instances.tsv"
    groups = collections.defaultdict(lambda: [0.0, 0])
    total = 0.0
    with table.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(reader.fieldnames or []):
            sys.exit(f"power_breakdown: {table} has columns {reader.fieldnames}")
        for row in reader:
            watts = float(row["total_w"])
            total += watts
            group = groups[group_of(row["instance"], row["cell"], args.depth)]
            group[0] += watts
            group[1] += 1
    if not groups:
        sys.exit(f"power_breakdown: {table} is empty")

    # The table holds the instances' own power; sign-off adds the fixed SRAM estimates and,
    # at the top, the copies' own figures to reach power_mw
    print(f"instances in the power table: {total * 1e3:.3f} mW "
          f"(power_mw {figures['power_mw']['value']:.3f} mW adds what the table leaves out)")
    clock = sum(v[0] for k, v in groups.items() if k in ("clock tree buffers", "clock gates"))
    print(f"clock tree share of the table: {clock * 1e3:.3f} mW, {100 * clock / total:.1f} %")
    print()
    print(f"{'group':52s} {'mW':>8s} {'%':>6s} {'cells':>7s}")
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])
    for index, (name, (watts, count)) in enumerate(ranked):
        marker = "*" if index < args.top else " "
        print(f"{marker}{name:51s} {watts * 1e3:8.3f} {100 * watts / total:6.1f} {count:7d}")


if __name__ == "__main__":
    try:
        main()
    except BrokenPipeError:
        sys.exit(0)
