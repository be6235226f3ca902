#!/usr/bin/env python3
"""Writes a level's main figures into runs/signoff.csv.

Usage: flow/record_figures.py NAME LOG

NAME is the sign-off configuration's name (rse_slice, otaru_rse, rse_slice_b,
otaru_rse_b) and LOG the output of its `signoff run`. The figures are those of
the run's last 'figures:' line; the rows of other levels stay as they are.
"""
import csv
import re
import sys

name, log = sys.argv[1], sys.argv[2]
lines = [line for line in open(log) if line.startswith("figures: ")]
if not lines:
    sys.exit(f"{log}: no 'figures:' line")
figures = {}
for item in lines[-1].split()[1:]:
    match = re.fullmatch(r"([a-z0-9_]+)=(\S+)", item)
    if not match:
        sys.exit(f"{log}: unreadable figure '{item}'")
    figures[match.group(1)] = match.group(2)
path = "runs/signoff.csv"
with open(path) as file:
    rows = [row for row in csv.DictReader(file) if row["name"] != name]
rows += [{"name": name, "figure": key, "value": value} for key, value in sorted(figures.items())]
rows.sort(key=lambda row: (row["name"], row["figure"]))
with open(path, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{path}: {len(figures)} figures of {name}")
