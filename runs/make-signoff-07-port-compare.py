"""Compare of make-signoff-07's port probe (runs/make-signoff-07-port-probe.tcl).

Usage: python3 runs/make-signoff-07-port-compare.py FAST_ALONE SLOW_ALONE TWO_CORNERS
The first two files come from sessions of one corner each, the third from a
session of both. Prints how many port checks the two-corner file has, how many
differ from the one-corner figures by more than 0.01 ps, and the largest
differences. A line that does not read as corner, side, port and slack, or a
check missing from either side, stops it with an error.
"""
import sys


def load(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("min", "max"):
                sys.exit(f"{path}:{number}: not read: {line.rstrip()}")
            figures[tuple(words[:3])] = float(words[3])
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    alone = {**load(sys.argv[1]), **load(sys.argv[2])}
    both = load(sys.argv[3])
    if set(alone) != set(both):
        sys.exit(f"the files time different checks: {len(set(alone) ^ set(both))} differ")
    differences = sorted(((abs(both[key] - alone[key]), key) for key in alone), reverse=True)
    print(f"{len(differences)} port checks, {sum(1 for d, _ in differences if d > 0.01)} differ by more than 0.01 ps")
    for difference, key in differences[:3]:
        print(f"  {' '.join(key)}: alone {alone[key]:.3f} ps, both corners {both[key]:.3f} ps ({difference:.3f})")


main()
