#!/usr/bin/env python3
"""Scratch estimate for run record R23: current of each bump at 1.25 times full load.

Every instance of the top's load view (SRAMs included) draws its power at its place, and each
partition's view total is spread evenly over its outline. Each rail's current
goes to the nearest bump of that rail. The array is stepped along x and y and
both checkerboard phases are tried.
"""
import argparse
import math
import re
from pathlib import Path


def read_view(path):
    lines = Path(path).read_text().split("\n")
    header, power = {}, {}
    body = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "instances":
            body = True
            continue
        if body and len(fields) == 2:
            power[fields[0]] = float(fields[1])
        elif not body:
            header[fields[0]] = fields[1:]
    return header, power


def read_places(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = re.search(r"(?ms)^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text)[1]
    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
    return die, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", required=True, help="folder of the load views")
    parser.add_argument("--partition", nargs=2, type=float, required=True, help="partition width and height")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=5.0)
    args = parser.parse_args()

    die, places = read_places(args.def_path)
    width, height = die[2], die[3]
    header, power = read_view(Path(args.views) / "chest.txt")
    loads = []
    for name, watts in power.items():
        if name in places:
            _, x, y = places[name]
            loads.append((x, y, watts))
    part_w, part_h = args.partition
    for view in sorted(Path(args.views).glob("u_tracker*.txt")):
        part_header, _ = read_view(view)
        total = float(part_header["total_w"][0])
        _, x0, y0 = places[view.stem]
        for i in range(8):
            for j in range(6):
                loads.append((x0 + (i + 0.5) * part_w / 8, y0 + (j + 0.5) * part_h / 6, total / 48))
    total_w = sum(w for _, _, w in loads)
    print(f"load: {total_w * 1e3:.2f} mW at {header.get('scale', ['?'])[0]} times full load, {total_w / args.volts * 1e3:.1f} mA a rail")

    columns = int(round(width / args.pitch))
    rows = int(round(height / args.pitch))
    centre_x = (width - (columns - 1) * args.pitch) / 2
    centre_y = (height - (rows - 1) * args.pitch) / 2
    results = []
    steps = int(centre_x // args.step)
    for dx in [k * args.step for k in range(-steps, steps + 1)]:
        for dy in [k * args.step for k in range(-int(centre_y // args.step), int(centre_y // args.step) + 1)]:
            if centre_x + dx < 8.0 or centre_y + dy < 8.0:
                continue
            for phase in (0, 1):
                worst = 0.0
                for rail in (0, 1):
                    bumps = [(centre_x + dx + c * args.pitch, centre_y + dy + r * args.pitch)
                             for r in range(rows) for c in range(columns) if (r + c + phase) % 2 == rail]
                    current = [0.0] * len(bumps)
                    for x, y, w in loads:
                        nearest = min(range(len(bumps)), key=lambda k: (bumps[k][0] - x) ** 2 + (bumps[k][1] - y) ** 2)
                        current[nearest] += w / args.volts
                    worst = max(worst, max(current))
                results.append((worst, dx, dy, phase))
    results.sort()
    centred = [r for r in results if r[1] == 0 and r[2] == 0]
    for worst, dx, dy, phase in centred:
        print(f"centred, phase {'VDD' if phase == 0 else 'VSS'} at A1: worst bump {worst * 1e3:.2f} mA")
    for worst, dx, dy, phase in results[:5]:
        print(f"shift {dx:+.0f},{dy:+.0f} um, phase {'VDD' if phase == 0 else 'VSS'} at A1: worst bump {worst * 1e3:.2f} mA")
    print(f"bumps {columns} x {rows}, centred first at {centre_x:.2f},{centre_y:.2f}")


if __name__ == "__main__":
    main()
