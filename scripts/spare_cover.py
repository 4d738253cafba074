#!/usr/bin/env python3
"""Chooses spare-group places that bring every free bin within the reach.

Reads a file of lines 'free I J', 'fit I J', 'strip I J' and 'group I J'
(bins of the core's raster: row area, places where a group fits, places
that fit only inside a placement blockage, and groups already chosen) and
a reach in bins, measured along x plus y. Each further group goes to the
fitting place that reaches the most bins still out of reach, until none is
left or no place reaches one; then the blockages' places are taken the
same way. Prints 'group I J fit' or 'group I J strip' for each added group
and 'unreachable N'.
"""
import sys


def main():
    path, reach = sys.argv[1], int(sys.argv[2])
    free, fits, strips, groups = [], [], [], []
    with open(path) as handle:
        for line in handle:
            kind, i, j = line.split()
            {"free": free, "fit": fits, "strip": strips, "group": groups}[kind].append((int(i), int(j)))
    if not free:
        sys.exit("spare_cover: no free bins")

    # Along x plus y the reach is a square in u = i + j, v = i - j.
    offset = max(j for _, j in free + fits + strips + groups) + 1
    size = max(i for i, _ in free + fits + strips + groups) + offset + 2

    def reaches(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1]) <= reach

    out = [bin for bin in free if not any(reaches(bin, group) for group in groups)]
    added = []
    for kind, places in (("fit", fits), ("strip", strips)):
        start = len(added)
        out = cover(out, places, added, reach, size, offset)
        for i, j in added[start:]:
            print(f"group {i} {j} {kind}")
    print(f"unreachable {len(out)}")


def cover(out, places, added, reach, size, offset):
    def reaches(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1]) <= reach

    while out:
        table = [[0] * (size + 1) for _ in range(size + 1)]
        for i, j in out:
            table[i + j + 1][i - j + offset + 1] += 1
        for u in range(1, size + 1):
            row, above = table[u], table[u - 1]
            run = 0
            for v in range(1, size + 1):
                run += row[v]
                row[v] = above[v] + run

        def count(bin):
            u, v = bin[0] + bin[1], bin[0] - bin[1] + offset
            u0, v0 = max(0, u - reach), max(0, v - reach)
            u1, v1 = min(size - 1, u + reach), min(size - 1, v + reach)
            return table[u1 + 1][v1 + 1] - table[u0][v1 + 1] - table[u1 + 1][v0] + table[u0][v0]

        best = max(places, key=lambda bin: (count(bin), -bin[1], -bin[0]), default=None)
        if best is None or count(best) == 0:
            break
        added.append(best)
        out = [bin for bin in out if not reaches(bin, best)]
    return out


if __name__ == "__main__":
    main()
