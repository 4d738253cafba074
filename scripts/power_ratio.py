#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from own_checks import PARTITIONS, SUFFIX, finish, parasitics, records, session, verdict

MIN_ANNOTATED = 0.95


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power over all levels.")
    parser.add_argument("--tool", required=True, help="layout-tool command that runs a Tcl script")
    parser.add_argument("--tracker-def", required=True)
    parser.add_argument("--chest-def", required=True)
    parser.add_argument("--tracker-spef", default="")
    parser.add_argument("--chest-spef", default="")
    parser.add_argument("--workload", required=True, help="folder of the workload's pin activity")
    parser.add_argument("--idle", required=True, help="folder of the idle run's pin activity")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    runs = {"workload": Path(args.workload), "idle": Path(args.idle)}
    for name, folder in runs.items():
        if not (folder / "window.json").is_file():
            sys.exit(f"FAIL power_ratio: no {name} activity in {folder}")

    # SESSIONS
    tracker_entries = [f"{run}_{p} {folder / f'u_tracker{p}.saif'} chest_tb/dut/u_tracker{p}"
                       for run, folder in runs.items() for p in range(PARTITIONS)]
    chest_entries = [f"{run} {folder / 'chest.saif'} chest_tb/dut" for run, folder in runs.items()]
    common = {"CORNER": args.corner}
    started = [
        session(args.tool, "scripts/power_report.tcl",
                {**common, "LEVEL": "tracker" + SUFFIX, "DEF": args.tracker_def, "SPEF": args.tracker_spef,
                 "SDC": "constraints/tracker_func.sdc", "ACTIVITY": ";".join(tracker_entries)},
                work / "tracker.log"),
        session(args.tool, "scripts/power_report.tcl",
                {**common, "LEVEL": "chest" + SUFFIX, "DEF": args.chest_def, "SPEF": args.chest_spef,
                 "SDC": "constraints/chest_func.sdc", "ACTIVITY": ";".join(chest_entries)},
                work / "chest.log"),
    ]
    tracker_log, chest_log = finish(started, "power_ratio")

    # SUMS
    power = {}
    for fields in records(tracker_log, "POWER") + records(chest_log, "POWER"):
        values = dict(zip(fields[1::2], fields[2::2]))
        power[fields[0]] = values
    sums = {}
    low_annotation = []
    for run in runs:
        labels = [run] + [f"{run}_{p}" for p in range(PARTITIONS)]
        if any(label not in power for label in labels):
            sys.exit(f"FAIL power_ratio: the sessions gave no power for the {run} run")
        sums[run] = sum(float(power[label]["standard"]) for label in labels)
        low_annotation += [label for label in labels if float(power[label]["annotated"]) < MIN_ANNOTATED]
        parts = ", ".join(f"P{p} {1e3 * float(power[f'{run}_{p}']['standard']):.3f}" for p in range(PARTITIONS))
        print(f"  {run}: top {1e3 * float(power[run]['standard']):.3f} mW, {parts} mW, "
              f"sum {1e3 * sums[run]:.3f} mW (standard cells, {args.corner} corner)")
    print(f"  parasitics: tracker {parasitics(tracker_log)}, chest {parasitics(chest_log)}")
    if low_annotation:
        print(f"  under {100 * MIN_ANNOTATED:.0f}% of the pins annotated: {' '.join(low_annotation)}")
    if sums["workload"] <= 0:
        sys.exit("FAIL power_ratio: no full-load power")

    ratio = sums["idle"] / sums["workload"]
    ok = verdict("power_ratio", ratio <= args.limit and not low_annotation,
                 f"idle {1e3 * sums['idle']:.3f} mW is {100 * ratio:.2f}% of full load "
                 f"{1e3 * sums['workload']:.3f} mW (limit {100 * args.limit:.0f}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
