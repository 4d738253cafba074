#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from own_checks import PARTITIONS, SUFFIX, finish, records, session, supply, verdict

RAILS = ("VDD", "VSS")


def drops(text, label):
    own = {fields[1]: float(fields[2]) for fields in records(text, "DROP") if fields[0] == label}
    blocks = {(fields[1], fields[2]): float(fields[3]) for fields in records(text, "BLOCKDROP") if fields[0] == label}
    return own, blocks


def main():
    parser = argparse.ArgumentParser(description="Drop of the hierarchy at a multiple of full load.")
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
        sys.exit(f"FAIL ir_sum: no bump file {args.bumps}")
    load = Path(args.views) / "load"
    headers = {}
    for label in ["chest"] + [f"u_tracker{p}" for p in range(PARTITIONS)]:
        path = load / f"{label}.txt"
        if not path.is_file():
            sys.exit(f"FAIL ir_sum: no full-load view {path}")
        headers[label] = dict(line.split(" ", 1) for line in path.read_text().split("\ninstances ")[0].splitlines())
        if headers[label].get("corner") != args.corner:
            sys.exit(f"FAIL ir_sum: {path} is not at the {args.corner} corner")
    scale = float(headers["chest"]["scale"])

    # DROPS
    # The full-load view is already scaled, SRAMs included, so the drops
    # are taken as they come.
    parts = [f"u_tracker{p}" for p in range(PARTITIONS)]
    started = [session(args.tool, "scripts/view_drop.tcl",
                       {"LEVEL": "tracker" + SUFFIX, "DEF": args.tracker_def, "SPEF": args.tracker_spef, "CORNER": args.corner,
                        "SDC": "constraints/tracker_func.sdc", "BLOCKS": "",
                        "VIEWS": ";".join(f"part{p} {load / f'u_tracker{p}.txt'}" for p in range(PARTITIONS)),
                        "OUT_DIR": work / "tracker"}, work / "tracker.log"),
               session(args.tool, "scripts/view_drop.tcl",
                       {"LEVEL": "chest" + SUFFIX, "DEF": args.chest_def, "SPEF": args.chest_spef, "CORNER": args.corner,
                        "SDC": "constraints/chest_func.sdc", "BLOCKS": " ".join(parts),
                        "VIEWS": f"top {load / 'chest.txt'}", "BUMPS": args.bumps, "OUT_DIR": work / "chest"},
                       work / "chest.log")]
    tracker_log, chest_log = finish(started, "ir_sum")
    volts = supply(chest_log)
    block_power = {fields[0]: float(fields[4]) for fields in records(tracker_log, "VIEWLOAD")}
    if len(block_power) != PARTITIONS:
        sys.exit("FAIL ir_sum: the partition session loaded no view for every partition")

    # SUM
    top_own, top_blocks = drops(chest_log, "top")
    worst = 0.0
    worst_place = ""
    for rail in RAILS:
        if rail not in top_own:
            sys.exit(f"FAIL ir_sum: no {rail} drop at the top")
        candidates = [(top_own[rail], f"top {rail}")]
        for p in range(PARTITIONS):
            own, _ = drops(tracker_log, f"part{p}")
            at_block = top_blocks.get((rail, f"u_tracker{p}"))
            if rail not in own or at_block is None:
                sys.exit(f"FAIL ir_sum: no {rail} drop for partition {p}")
            total = at_block + own[rail]
            candidates.append((total, f"P{p} {rail}"))
            print(f"  P{p} {rail}: top {1e3 * at_block:.2f} mV + own {1e3 * own[rail]:.2f} mV = {1e3 * total:.2f} mV "
                  f"({100 * total / volts:.2f}%)")
        print(f"  top {rail}: {1e3 * top_own[rail]:.2f} mV")
        for value, place in candidates:
            if value > worst:
                worst, worst_place = value, place
    power = ", ".join(f"P{name[-1]} {1e3 * watts:.2f}" for name, watts in sorted(block_power.items()))
    print(f"  partition totals at {scale} times full load: {power} mW, SRAMs at {headers['chest']['srams_fixed_w']} W "
          f"each, {args.corner} corner, parasitics {headers['chest']['parasitics']}")
    share = worst / volts
    ok = verdict("ir_sum", share <= args.limit,
                 f"{1e3 * worst:.2f} mV at {worst_place} is {100 * share:.2f}% of {volts:.2f} V "
                 f"at {scale} times full load (limit {100 * args.limit:.0f}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
