#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

PARTITIONS = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLING = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"(?ms)^MACRO\s+(\S+)(.*?)^END\s+\1", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
                classes[name] = kind[1] if kind else ""
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    section = re.search(r"(?ms)^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text)
    components = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section[1], re.M):
        components.append((name, master, float(x) / units, float(y) / units))
    return die, rows, components


def level_figures(path, sizes, classes, row_height):
    die, rows, components = read_def(path)
    missing = sorted({master for _, master, _, _ in components if master not in sizes})
    if missing:
        raise ValueError(f"{path}: no LEF size for {' '.join(missing[:5])}")
    core_x0 = min(x0 for x0, _, _ in rows)
    core_y0 = min(y for _, y, _ in rows)
    core_x1 = max(x1 for _, _, x1 in rows)
    core_y1 = max(y for _, y, _ in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    cells = {}
    macros = {}
    for name, master, x, y in components:
        width, height = sizes[master]
        if FILLING.match(master):
            continue
        used += width * height
        if classes[master] == "BLOCK":
            macros[name] = (master, x, y, width, height)
        elif not PHYSICAL.match(master):
            cells[name] = master
    width = die[2] - die[0]
    height = die[3] - die[1]
    return {"width": width, "height": height, "aspect": width / height, "utilization": used / core_area,
            "cells": cells, "macros": macros, "taps": sum(1 for _, m, _, _ in components if m.startswith("TAPCELL"))}


def read_straps(path):
    """Stripe segments of VDD and VSS on M5 and M6: (net, layer, centre, low, high, width) in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"(?ms)^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS")
    straps = []
    for net, body in re.findall(r"(?ms)^\s*-\s+(VDD|VSS)\b(.*?);\s*$", section[1]):
        pattern = r"(?:ROUTED|NEW)\s+(M5|M6)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, body):
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            if layer == "M5" and x0 == x1:
                straps.append((net, layer, x0 / units, min(y0, y1) / units, max(y0, y1) / units, float(width) / units))
            elif layer == "M6" and y0 == y1:
                straps.append((net, layer, y0 / units, min(x0, x1) / units, max(x0, x1) / units, float(width) / units))
    return straps


def flow_setting(name, config="flow/chest.tcl"):
    match = re.search(rf"^set {name}\s+(\S+)", Path(config).read_text(), re.M)
    if not match:
        raise ValueError(f"{config}: no {name}")
    return float(match[1])


def covered(segments, low, high):
    reach, total = low, 0.0
    for start, end in sorted(segments):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total / (high - low)


def read_chains(path):
    lengths = []
    with open(path) as report:
        if report.readline().split()[:2] != ["chain", "length"]:
            raise ValueError(f"{path}: not a chain report")
        for line in report:
            if line.split():
                lengths.append(int(line.split()[1]))
    if not lengths:
        raise ValueError(f"{path}: no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Cell mix, sizes, channels and chains over the whole block.")
    parser.add_argument("--tracker-def", required=True)
    parser.add_argument("--chest-def", required=True)
    parser.add_argument("--tracker-chains", required=True)
    parser.add_argument("--chest-chains", required=True)
    parser.add_argument("--tracker-lef", default="build/tracker/tracker.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--slvt-limit", type=float, default=0.32)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--chain-limit", type=int, default=400)
    parser.add_argument("--chain-spread", type=float, default=0.05)
    args = parser.parse_args()

    try:
        lefs = sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted(glob.glob(f"{args.platform}/lef/fakeram*.lef")) + [args.tracker_lef]
        sizes, classes = lef_sizes(lefs)
        row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
        tracker = level_figures(args.tracker_def, sizes, classes, row_height)
        chest = level_figures(args.chest_def, sizes, classes, row_height)
        chains = PARTITIONS * read_chains(args.tracker_chains) + read_chains(args.chest_chains)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        sys.exit(f"FAIL summary: {error}")
    ok = True

    # CELLS
    masters = PARTITIONS * list(tracker["cells"].values()) + list(chest["cells"].values())
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = slvt / len(masters)
    macros = PARTITIONS * len(tracker["macros"]) + sum(1 for m in chest["macros"].values() if m[0] != "tracker")
    ok &= share <= args.slvt_limit
    print(f"{'PASS' if share <= args.slvt_limit else 'FAIL'} slvt_share: {slvt} of {len(masters)} standard cells "
          f"({100 * share:.1f}%, limit {100 * args.slvt_limit:.0f}%), taps and fill not counted")
    print(f"INFO instances: {len(masters)} standard cells ({PARTITIONS} x {len(tracker['cells'])} + "
          f"{len(chest['cells'])}), {PARTITIONS * tracker['taps'] + chest['taps']} taps, {macros} SRAMs")

    # SIZES
    for name, level in (("die", chest), ("partition", tracker)):
        print(f"INFO {name}: {level['width']:.3f} x {level['height']:.3f} um, aspect {level['aspect']:.3f}, "
              f"utilization {100 * level['utilization']:.1f}% (cells, taps and macros over the core)")

    # CHANNELS
    blocks = {name: value for name, value in chest["macros"].items() if value[0] == "tracker"}
    if len(blocks) != PARTITIONS:
        sys.exit(f"FAIL summary: {len(blocks)} partitions placed in the top")
    channels = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            _, ax, ay, aw, ah = blocks[first]
            _, bx, by, bw, bh = blocks[second]
            overlap_x = min(ax + aw, bx + bw) - max(ax, bx)
            overlap_y = min(ay + ah, by + bh) - max(ay, by)
            if overlap_y > 0:
                channels.append((max(bx - ax - aw, ax - bx - bw), f"{first}-{second}"))
            elif overlap_x > 0:
                channels.append((max(by - ay - ah, ay - by - bh), f"{first}-{second}"))
    widest = max(width for width, _ in channels)
    narrowest = min(width for width, _ in channels)
    good = widest <= args.channel_limit and narrowest > 0
    ok &= good
    print(f"{'PASS' if good else 'FAIL'} channels: " + ", ".join(f"{pair} {width:.2f}" for width, pair in channels)
          + f" um (limit {args.channel_limit:.0f} um)")

    # STRAPS
    # Each channel must hold as many straps of each rail as fit at the grid's
    # pitch with the planned clearance to both halos: M5 in channels between
    # partition columns, M6 between rows. A strap counts where it runs along
    # most of the channel, since the grid drops a strap near a halo along the
    # partitions only.
    halo = flow_setting("block_halo")
    clearance = flow_setting("m5_strap_clearance")
    straps = read_straps(args.chest_def)
    good = bool(straps)
    lines = []
    for width, pair in channels:
        first, second = pair.split("-")
        _, ax, ay, aw, ah = blocks[first]
        _, bx, by, bw, bh = blocks[second]
        if min(ay + ah, by + bh) - max(ay, by) > 0:
            layer, low, high = "M5", min(ax + aw, bx + bw), max(ax, bx)
            along = (min(ay, by), max(ay + ah, by + bh))
        else:
            layer, low, high = "M6", min(ay + ah, by + bh), max(ay, by)
            along = (min(ax, bx), max(ax + aw, bx + bw))
        rails = {}
        for net in ("VSS", "VDD"):
            centres = sorted({c for n, l, c, _, _, _ in straps if n == net and l == layer})
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            rails[net] = {"pitch": max(set(steps), key=steps.count) if steps else 0.0, "found": 0}
            for centre in centres:
                segments = [(lo, hi) for n, l, c, lo, hi, w in straps if n == net and l == layer and c == centre]
                strap_width = max(w for n, l, c, lo, hi, w in straps if n == net and l == layer and c == centre)
                inside = centre - strap_width / 2 >= low + halo and centre + strap_width / 2 <= high - halo
                if inside and covered(segments, *along) >= 0.9:
                    rails[net]["found"] += 1
        pitch = rails["VSS"]["pitch"]
        widths = [w for n, l, _, _, _, w in straps if l == layer]
        vss = [c for n, l, c, _, _, _ in straps if n == "VSS" and l == layer]
        vdd = [c for n, l, c, _, _, _ in straps if n == "VDD" and l == layer]
        if not pitch or not widths or not vss or not vdd:
            good = False
            lines.append(f"{pair} {layer} no strap pattern")
            continue
        first_vss = min(vss)
        pair_span = (min(c for c in vdd if c > first_vss) - first_vss) + max(widths)
        room = (high - low) - 2 * halo - 2 * clearance - pair_span
        planned = int(room // pitch) + 1 if room >= 0 else 0
        found = min(rails["VSS"]["found"], rails["VDD"]["found"])
        good &= found >= planned
        lines.append(f"{pair} {layer} VSS {rails['VSS']['found']} VDD {rails['VDD']['found']} of {planned}")
    ok &= good
    print(f"{'PASS' if good else 'FAIL'} straps: " + ", ".join(lines)
          + f" (planned: as many as fit with {clearance:.1f} um to each {halo:.2f} um halo)")

    # CHAINS
    longest, shortest = max(chains), min(chains)
    good = longest <= args.chain_limit and longest <= (1 + args.chain_spread) * shortest
    ok &= good
    print(f"{'PASS' if good else 'FAIL'} chains: {len(chains)} chains of {shortest} to {longest} flops "
          f"(limit {args.chain_limit}, longest within {100 * args.chain_spread:.0f}% of the shortest)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
