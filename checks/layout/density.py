#!/usr/bin/env python3
"""Density of each layer of a GDS by the kit's density rules, as a table."""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DENSITY_LINE = re.compile(
    r": (\w+)\s+Density % =\s*([\d.]+)%\s+\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="yarra_xip")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL: {args.gds} does not exist")
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")

    # The kit's runner exits non-zero whenever a rule is violated, and an
    # unfilled block violates every minimum, so its status is not the verdict
    os.makedirs(args.run_dir, exist_ok=True)
    subprocess.run([sys.executable, deck, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
                    "--density_only", f"--density_thr={args.threads}", f"--run_dir={args.run_dir}"],
                   check=False)

    name = os.path.splitext(os.path.basename(args.gds))[0]
    log_path = os.path.join(args.run_dir, f"{name}_{args.top}_density.log")
    results_path = os.path.join(args.run_dir, f"{name}_{args.top}_density.lyrdb")
    for path in (log_path, results_path):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: the density run wrote no {path}")

    # Density table
    densities = {}
    with open(log_path) as log:
        for line in log:
            match = DENSITY_LINE.search(line)
            if match:
                densities[match.group(1)] = match.groups()[1:]
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        sys.exit(f"FAIL: {log_path} gives no density for {', '.join(missing)}")

    # Violated rules, by layer
    root = ElementTree.parse(results_path).getroot()
    rules = collections.defaultdict(collections.Counter)
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if not rule:
            sys.exit(f"FAIL: {results_path} has an item without a rule")
        prefix = rule.split(".")[0].replace("Fil", "")
        layer = {"A": "Activ", "GP": "GatPoly", "TM1": "TopMetal1", "TM2": "TopMetal2"}.get(
            prefix, prefix.replace("M", "Metal"))
        rules[layer][rule] += 1
    unknown = sorted(set(rules) - set(LAYERS))
    if unknown:
        sys.exit(f"FAIL: {results_path} has rules on layers not in the table: {', '.join(unknown)}")

    with open(args.tsv, "w") as table:
        table.write("layer\tdensity_percent\tmin_percent\tmax_percent\tviolations\n")
        for layer in LAYERS:
            density, low, high = densities[layer]
            violations = " ".join(f"{rule}:{count}" for rule, count in sorted(rules[layer].items()))
            table.write(f"{layer}\t{density}\t{low or ''}\t{high or ''}\t{violations}\n")
    print(open(args.tsv).read(), end="")
    print(f"Density of {args.gds}: {sum(sum(counts.values()) for counts in rules.values())} markers")


if __name__ == "__main__":
    main()
