#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from own_checks import PARTITIONS, SUFFIX, finish, records, session, supply, verdict

RAILS = ("VDD", "VSS")
WINDOWS = ("top", "part0", "part1", "part2", "part3")
PARTS = [f"u_tracker{p}" for p in range(PARTITIONS)]


def view_header(path):
    header = {}
    try:
        with open(path) as view:
            for line in view:
                key, _, value = line.strip().partition(" ")
                if key == "instances":
                    return header
                header[key] = value
    except OSError as error:
        sys.exit(f"FAIL shift_ir: {error}")
    sys.exit(f"FAIL shift_ir: {path} has no instance count")


def main():
    parser = argparse.ArgumentParser(description="Drop of the hierarchy in each 2 ns shift window.")
    parser.add_argument("--tool", required=True, help="layout-tool command that runs a Tcl script")
    parser.add_argument("--tracker-def", required=True)
    parser.add_argument("--chest-def", required=True)
    parser.add_argument("--tracker-spef", default="")
    parser.add_argument("--chest-spef", default="")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--views", required=True, help="folder of the power views")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--limit", type=float, default=0.03)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.bumps).is_file():
        sys.exit(f"FAIL shift_ir: no bump file {args.bumps}")
    views = Path(args.views)
    headers = {}
    for window in WINDOWS:
        for label in ["chest"] + PARTS:
            path = views / f"shift_{window}" / f"{label}.txt"
            headers[(window, label)] = view_header(path)
            if headers[(window, label)].get("corner") != args.corner:
                sys.exit(f"FAIL shift_ir: {path} is not at the {args.corner} corner")

    # DROPS
    # Each partition instance is loaded onto the partition's own grid in
    # every window, and the top carries the partitions as whole blocks.
    part_views = ";".join(f"{window}_{label} {views / f'shift_{window}' / f'{label}.txt'}"
                          for window in WINDOWS for label in PARTS)
    top_views = ";".join(f"{window} {views / f'shift_{window}' / 'chest.txt'}" for window in WINDOWS)
    started = [session(args.tool, "scripts/view_drop.tcl",
                       {"LEVEL": "tracker" + SUFFIX, "DEF": args.tracker_def, "SPEF": args.tracker_spef, "CORNER": args.corner,
                        "SDC": "constraints/tracker_shift.sdc", "VIEWS": part_views, "BLOCKS": "",
                        "OUT_DIR": work / "tracker"}, work / "tracker.log"),
               session(args.tool, "scripts/view_drop.tcl",
                       {"LEVEL": "chest" + SUFFIX, "DEF": args.chest_def, "SPEF": args.chest_spef, "CORNER": args.corner,
                        "SDC": "constraints/chest_shift.sdc", "VIEWS": top_views, "BLOCKS": " ".join(PARTS),
                        "BUMPS": args.bumps, "OUT_DIR": work / "chest"}, work / "chest.log")]
    tracker_log, chest_log = finish(started, "shift_ir")
    volts = supply(chest_log)
    own = {(fields[0], fields[1]): float(fields[2]) for fields in records(tracker_log, "DROP")}
    top_own = {(fields[0], fields[1]): float(fields[2]) for fields in records(chest_log, "DROP")}
    at_block = {(fields[0], fields[1], fields[2]): float(fields[3]) for fields in records(chest_log, "BLOCKDROP")}
    loaded = {fields[0]: float(fields[4]) for fields in records(tracker_log + chest_log, "VIEWLOAD")}

    # SUMS
    worst_share = 0.0
    for window in WINDOWS:
        worst = 0.0
        place = ""
        for rail in RAILS:
            if (window, rail) not in top_own:
                sys.exit(f"FAIL shift_ir: no {rail} drop at the top in the {window} window")
            candidates = [(top_own[(window, rail)], f"top {rail}")]
            for p, label in enumerate(PARTS):
                key = (f"{window}_{label}", rail)
                if key not in own or (window, rail, label) not in at_block:
                    sys.exit(f"FAIL shift_ir: no {rail} drop for partition {p} in the {window} window")
                candidates.append((at_block[(window, rail, label)] + own[key], f"P{p} {rail}"))
            for value, name in candidates:
                if value > worst:
                    worst, place = value, name
        share = worst / volts
        worst_share = max(worst_share, share)
        top = headers[(window, "chest")]
        edge = "scan_clk_top" if window == "top" else f"scan_clk_{window}"
        patterns = ", ".join(f"P{p} {headers[(window, label)]['pattern'].split()[0]}" for p, label in enumerate(PARTS))
        print(f"  {window} window ({edge}): {1e3 * loaded[window]:.2f} mW over {top['length_ns']} ns "
              f"(propagated bound {1e3 * float(top['bound_w']):.2f} mW), worst {1e3 * worst:.2f} mV at {place} "
              f"({100 * share:.2f}%); patterns: top {top['pattern'].split()[0]}, {patterns}")
    print(f"  activity: {top['source']}, {args.corner} corner, parasitics {top['parasitics']}")
    ok = verdict("shift_ir", worst_share <= args.limit,
                 f"worst window drop {100 * worst_share:.2f}% of {volts:.2f} V (limit {100 * args.limit:.0f}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
