#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_checks import PARTITIONS, SUFFIX, finish, parasitics, records, session

WINDOWS = ("top", "part0", "part1", "part2", "part3")
PARTS = [f"u_tracker{p}" for p in range(PARTITIONS)]
LABELS = ["chest"] + PARTS
GROUPS = ("flops", "logic", "clock", "srams", "leakage")


def read_powers(text):
    powers = {}
    for fields in records(text, "VIEWPOWER"):
        values = dict(zip(fields[1::2], fields[2::2]))
        powers[fields[0]] = {name: float(value) for name, value in values.items()}
    return powers


def instance_rows(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL power_views: {path}:{number}: line not read")
        rows.append((fields[0], float(fields[1])))
    if not rows:
        sys.exit(f"FAIL power_views: {path} is empty")
    return rows


def write_view(path, header, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"{key} {value}" for key, value in header.items()]
    lines.append(f"instances {len(rows)}")
    lines += [f"{name} {watts:.6e}" for name, watts in rows]
    path.write_text("\n".join(lines) + "\n")


def split_text(power):
    return " ".join(f"{name} {power[name]:.6e}" for name in GROUPS)


def main():
    parser = argparse.ArgumentParser(description="Instance power of every level for the shift windows, full load and idle.")
    parser.add_argument("--tool", required=True, help="layout-tool command that runs a Tcl script")
    parser.add_argument("--tracker-def", required=True)
    parser.add_argument("--chest-def", required=True)
    parser.add_argument("--tracker-spef", default="")
    parser.add_argument("--chest-spef", default="")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--shift", required=True, help="folder of the shift-window activity")
    parser.add_argument("--workload", required=True, help="folder of the workload's pin activity")
    parser.add_argument("--idle", required=True, help="folder of the idle run's pin activity")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of full load")
    parser.add_argument("--sram-mw", type=float, default=2.0, help="SRAM macro power at full load")
    parser.add_argument("--window-ns", type=float, default=2.0)
    parser.add_argument("--session-cases", type=int, default=6, help="cases in one session")
    parser.add_argument("--parallel", type=int, default=2, help="sessions at once")
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)

    # INPUTS
    try:
        shift = json.loads((Path(args.shift) / "windows.json").read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL power_views: no shift-window activity ({error})")
    if abs(shift.get("window_ns", 0) - args.window_ns) > 1e-9:
        sys.exit(f"FAIL power_views: the activity has {shift.get('window_ns')} ns windows, not {args.window_ns}")
    runs = {}
    for name in ("workload", "idle"):
        folder = Path(getattr(args, name))
        if not (folder / "window.json").is_file():
            sys.exit(f"FAIL power_views: no {name} activity in {folder}")
        runs[name] = folder
    patterns = list(shift["patterns"])
    if not patterns:
        sys.exit("FAIL power_views: the shift-window activity holds no pattern")

    # UP TO DATE
    # The sessions take about half an hour, so they are repeated only when
    # an input has changed.
    sources = [args.tracker_def, args.chest_def, args.tracker_spef, args.chest_spef,
               Path(args.shift) / "windows.json", runs["workload"] / "window.json", runs["idle"] / "window.json",
               __file__, "scripts/power_views.tcl", "scripts/shift_windows.tcl", "scripts/load_level.tcl",
               "flow/setup.tcl", *sorted(Path("constraints").glob("*.sdc"))]
    digest = hashlib.md5(" ".join(map(str, [args.corner, args.scale, args.sram_mw, args.window_ns])).encode())
    for source in sources:
        if source and Path(source).is_file():
            digest.update(Path(source).read_bytes())
    index_path = views / "index.json"
    if index_path.is_file():
        index_data = json.loads(index_path.read_text())
        if index_data.get("inputs") == digest.hexdigest() and all(Path(f).is_file() for f in index_data["files"]):
            print("\n".join(index_data["report"]))
            print(f"PASS power_views: up to date in {views}")
            return
    index_path.unlink(missing_ok=True)

    # CASES
    # Shift windows carry the activity of their 2 ns, so the tool's power is
    # the window's energy over its length. A partition that no pattern
    # switches in a window only leaks there, and one pattern stands for all.
    # Full load is scaled, with every SRAM at its fixed full-load power.
    cases = {"chest_shift": [], "tracker_shift": [], "chest_func": [], "tracker_func": []}
    still = {}
    for window in WINDOWS:
        for label in LABELS:
            moving = [name for name in patterns if shift["patterns"][name]["toggles"][window][label] > 0]
            still[(window, label)] = not moving
            for pattern in moving or patterns[:1]:
                entry = shift["patterns"][pattern]["files"][window][label]
                level = "chest" if label == "chest" else "tracker"
                cases[f"{level}_shift"].append(
                    f"shift_{window}_{pattern}_{label} {entry['saif']} {entry['scope']} 1.0 -")
    sram_w = f"{args.sram_mw / 1000:.6e}"
    for name, scale, fixed in (("load", args.scale, sram_w), ("idle", 1.0, "-")):
        folder = runs["workload" if name == "load" else "idle"]
        cases["chest_func"].append(f"{name}_chest {folder / 'chest.saif'} chest_tb/dut {scale} {fixed}")
        for label in PARTS:
            cases["tracker_func"].append(f"{name}_{label} {folder / f'{label}.saif'} chest_tb/dut/{label} {scale} {fixed}")

    # SESSIONS
    # Each case costs a full power update of its level. The cases are cut
    # into short sessions, two of which run at a time, and a session whose
    # inputs have not changed keeps its earlier results.
    inputs = {"tracker": {"DEF": args.tracker_def, "SPEF": args.tracker_spef},
              "chest": {"DEF": args.chest_def, "SPEF": args.chest_spef}}
    common = hashlib.md5(str(args.corner).encode())
    for source in [args.tracker_def, args.chest_def, args.tracker_spef, args.chest_spef, "scripts/power_views.tcl",
                   "scripts/shift_windows.tcl", "scripts/load_level.tcl", "flow/setup.tcl",
                   *sorted(Path("constraints").glob("*.sdc"))]:
        if source and Path(source).is_file():
            common.update(Path(source).read_bytes())
    stamps = {"shift": shift.get("inputs", ""),
              "func": " ".join(json.loads((runs[name] / "window.json").read_text()).get("inputs", "")
                               for name in ("workload", "idle"))}
    jobs = []
    for name, lines in cases.items():
        level, mode = name.split("_")
        for part, first in enumerate(range(0, len(lines), args.session_cases)):
            jobs.append((f"{name}{part}", level, mode, "scripts/power_views.tcl", lines[first:first + args.session_cases]))
    jobs += [("tracker_bound", "tracker", "shift", "scripts/shift_windows.tcl", None),
             ("chest_bound", "chest", "shift", "scripts/shift_windows.tcl", None)]
    logs = {}
    waiting = []
    for name, level, mode, script, share in jobs:
        job_digest = common.copy()
        job_digest.update(f"{name} {level} {mode} {args.window_ns} {stamps[mode]} {share}".encode())
        stamp = work / f"{name}.digest"
        log = work / f"{name}.log"
        if stamp.is_file() and log.is_file() and stamp.read_text() == job_digest.hexdigest():
            text = log.read_text()
            if share is None or all((work / "power" / f"{line.split()[0]}.power").is_file() for line in share):
                logs[name] = text
                continue
        stamp.unlink(missing_ok=True)
        waiting.append((name, level, mode, script, share, stamp, job_digest.hexdigest()))
    print(f"  power sessions: {len(jobs) - len(waiting)} of {len(jobs)} up to date", flush=True)
    def run(job):
        name, level, mode, script, share, stamp, job_digest = job
        environment = {"LEVEL": level + SUFFIX, **inputs[level], "CORNER": args.corner,
                       "SDC": f"constraints/{level}_{mode}.sdc", "WINDOW_NS": args.window_ns,
                       "OUT_DIR": work / "power"}
        if share is not None:
            case_file = work / f"{name}.cases"
            case_file.write_text("\n".join(share) + "\n")
            environment["CASES"] = case_file
        text, = finish([session(args.tool, script, environment, work / f"{name}.log")], "power_views")
        stamp.write_text(job_digest)
        print(f"  power sessions: {name} done", flush=True)
        return name, text

    pool = ThreadPoolExecutor(max_workers=args.parallel)
    try:
        for name, text in pool.map(run, waiting):
            logs[name] = text
    finally:
        pool.shutdown(cancel_futures=True)
    powers = {}
    for name, level, mode, script, share in jobs:
        if share is None:
            continue
        found = read_powers(logs[name])
        expected = {line.split()[0] for line in share}
        if set(found) != expected:
            sys.exit(f"FAIL power_views: {name} gave power for {len(found)} of {len(expected)} cases, "
                     f"log {work / f'{name}.log'}")
        powers.update(found)
    bound_part = {fields[0]: float(fields[1]) for fields in records(logs["tracker_bound"], "WINDOWPOWER")}
    bound_top = {fields[0]: float(fields[1]) for fields in records(logs["chest_bound"], "WINDOWPOWER")}
    if set(bound_part) != {"shifting", "quiet"} or set(bound_top) != set(WINDOWS):
        sys.exit("FAIL power_views: the propagated window power is incomplete")
    extraction = parasitics(logs["chest_shift0"])
    if extraction == "unknown":
        sys.exit("FAIL power_views: the parasitics of the top are unknown")

    # SHIFT VIEWS
    # In each window every level takes the pattern that gives it the most
    # power, so the partitions and the top may take different patterns. One
    # view a pattern is also written beside them, for the drop of each fill.
    def shift_view(window, chosen, folder):
        bound = {"chest": bound_top[window],
                 **{label: bound_part["shifting" if window == f"part{label[-1]}" else "quiet"] for label in PARTS}}
        entries = []
        part_rows = []
        for label in PARTS:
            case = f"shift_{window}_{chosen[label]}_{label}"
            power = powers[case]
            header = {"view": f"shift_{window}", "level": "tracker", "instance": label,
                      "source": f"gate-level shift simulation, {shift['delays']}",
                      "pattern": f"{chosen[label]} (no toggles in any pattern)" if still[(window, label)] else chosen[label],
                      "length_ns": args.window_ns, "scale": 1.0, "corner": args.corner,
                      "parasitics": extraction, "total_w": f"{power['total']:.6e}",
                      "bound_w": f"{bound[label]:.6e}", "split": split_text(power)}
            write_view(folder / f"shift_{window}" / f"{label}.txt", header, instance_rows(work / "power" / f"{case}.power"))
            part_rows.append((label, power["total"]))
            entries.append((f"shift_{window}", label, chosen[label], power["total"], bound[label], power))
        case = f"shift_{window}_{chosen['chest']}_chest"
        rows = instance_rows(work / "power" / f"{case}.power")
        power = powers[case]
        total = sum(watts for _, watts in rows) + sum(watts for _, watts in part_rows)
        header = {"view": f"shift_{window}", "level": "chest", "instance": "chest",
                  "source": f"gate-level shift simulation, {shift['delays']}", "pattern": chosen["chest"],
                  "partitions": " ".join(f"{label} {chosen[label]}" for label in PARTS),
                  "length_ns": args.window_ns, "scale": 1.0, "corner": args.corner, "parasitics": extraction,
                  "own_w": f"{power['total']:.6e}", "total_w": f"{total:.6e}",
                  "bound_w": f"{sum(bound.values()):.6e}", "split": split_text(power)}
        write_view(folder / f"shift_{window}" / "chest.txt", header, rows + part_rows)
        entries.append((f"shift_{window}", "chest", chosen["chest"], power["total"], bound["chest"], power))
        return entries

    index = []
    for window in WINDOWS:
        chosen = {}
        for label in LABELS:
            tried = [name for name in patterns if f"shift_{window}_{name}_{label}" in powers]
            chosen[label] = max(tried, key=lambda name: powers[f"shift_{window}_{name}_{label}"]["total"])
        index += shift_view(window, chosen, views)
        for pattern in patterns:
            fixed = {label: pattern if f"shift_{window}_{pattern}_{label}" in powers else chosen[label] for label in LABELS}
            shift_view(window, fixed, views / "patterns" / pattern)

    # FULL LOAD AND IDLE
    for name, source, scale in (("load", "gate-level workload simulation", args.scale),
                                ("idle", "gate-level idle simulation", 1.0)):
        folder = runs["workload" if name == "load" else "idle"]
        run = json.loads((folder / "window.json").read_text())
        part_rows = []
        for label in PARTS:
            case = f"{name}_{label}"
            power = powers[case]
            header = {"view": name, "level": "tracker", "instance": label, "source": source,
                      "pattern": run["run"].replace(" ", ""), "activity_ns": f"{run['from_ns']}-{run['to_ns']}",
                      "scale": scale, "corner": args.corner, "parasitics": extraction,
                      "srams_fixed_w": args.sram_mw / 1000 * scale if name == "load" else "-",
                      "total_w": f"{power['total']:.6e}", "split": split_text(power)}
            write_view(views / name / f"{label}.txt", header, instance_rows(work / "power" / f"{case}.power"))
            part_rows.append((label, power["total"]))
            index.append((name, label, run["run"], power["total"], None, power))
        power = powers[f"{name}_chest"]
        rows = instance_rows(work / "power" / f"{name}_chest.power")
        total = sum(watts for _, watts in rows) + sum(watts for _, watts in part_rows)
        header = {"view": name, "level": "chest", "instance": "chest", "source": source,
                  "pattern": run["run"].replace(" ", ""), "activity_ns": f"{run['from_ns']}-{run['to_ns']}",
                  "scale": scale, "corner": args.corner, "parasitics": extraction,
                  "srams_fixed_w": args.sram_mw / 1000 * scale if name == "load" else "-",
                  "own_w": f"{power['total']:.6e}", "total_w": f"{total:.6e}", "split": split_text(power)}
        write_view(views / name / "chest.txt", header, rows + part_rows)
        index.append((name, "chest", run["run"], power["total"], None, power))

    # TABLES
    report = []
    report.append("  shift windows, power of each level over its 2 ns by pattern (mW):")
    report.append("    window  level       " + " ".join(f"{name:>10}" for name in patterns) + "     bound  dominant")
    for window in WINDOWS:
        for label in LABELS:
            values = [powers.get(f"shift_{window}_{name}_{label}", {}).get("total") for name in patterns]
            entry = next(item for item in index if item[0] == f"shift_{window}" and item[1] == label)
            dominant = max(("flops", "logic", "clock", "srams"), key=lambda group: entry[5][group])
            report.append(f"    {window:<7} {label:<11} " + " ".join(f"{1e3 * value:10.3f}" if value is not None else f"{'-':>10}" for value in values)
                  + f"  {1e3 * entry[4]:8.3f}  {dominant}")
        block = sum(item[3] for item in index if item[0] == f"shift_{window}")
        bound = sum(item[4] for item in index if item[0] == f"shift_{window}")
        report.append(f"    {window:<7} block, worst of each level {1e3 * block:.2f} mW, propagated bound {1e3 * bound:.2f} mW")
    for name in ("load", "idle"):
        block = sum(item[3] for item in index if item[0] == name)
        report.append(f"  {name}: block {1e3 * block:.2f} mW, " + ", ".join(
            f"{label} {1e3 * item[3]:.2f}" for item in index if item[0] == name for label in [item[1]]) + " mW")
    report.append(f"  {args.corner} corner, parasitics {extraction}")
    print("\n".join(report))
    files = sorted(str(path) for path in views.glob("**/*.txt"))
    index_path.write_text(json.dumps({"inputs": digest.hexdigest(), "files": files, "report": report}, indent=1) + "\n")
    print(f"PASS power_views: {len(index)} views in {views}")


if __name__ == "__main__":
    main()
