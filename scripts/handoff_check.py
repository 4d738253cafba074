import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("tracker", "chest")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")
TOP = "chest"
PARTITION = "tracker"
SESSION_LIMIT_S = 900
PARALLEL_SESSIONS = 2


def view_files(levels):
    files = []
    if TOP in levels:
        files += [f"{TOP}.gds", f"{TOP}_bumps.txt", f"{TOP}_bump_feeds.txt"]
    for level in levels:
        files += [f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
        files += [f"{level}_{corner}.lib" for corner in CORNERS]
        files += [f"{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}_{mode}.sdc" for mode in MODES]
    return files


class Results:
    def __init__(self):
        self.rows = []
        self.figures = []

    def add(self, item, file, faults):
        self.rows.append((item, file, list(faults)))

    def misses(self):
        return [row for row in self.rows if row[2]]


# FILES
def check_present(views, files, results):
    for name in files:
        path = views / name
        if not path.exists():
            results.add("present", name, ["missing"])
        elif path.stat().st_size == 0:
            results.add("present", name, ["empty"])
        else:
            results.add("present", name, [])


def lef_size(path, macro):
    text = path.read_text(errors="replace")
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


# GDS
# The top must be the only top cell and hold one partition layout for each
# partition instance of the netlist, within the outline of its abstract.
def check_gds(views, results):
    gds = views / f"{TOP}.gds"
    if not gds.exists() or gds.stat().st_size == 0:
        return
    try:
        import klayout.db as db
    except ImportError as error:
        results.add("gds", gds.name, [f"cannot read the GDS: {error}"])
        return
    faults = []
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        faults.append(f"top cells {tops}, expected [{TOP}]")
    top = layout.cell(TOP)
    partition = layout.cell(PARTITION)
    netlist = views / f"{TOP}.v"
    expected = len(re.findall(rf"^\s*{PARTITION}\s+\S+\s*\(", netlist.read_text(), re.M)) if netlist.exists() else None
    if top is None or partition is None:
        faults.append(f"no cell {TOP if top is None else PARTITION}")
    else:
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == partition.cell_index())
        if partition.bbox().empty():
            faults.append(f"{PARTITION} has no shapes")
        if expected is not None and placed != expected:
            faults.append(f"{placed} {PARTITION} instances, the netlist has {expected}")
        box = top.dbbox()
        size = lef_size(views / f"{TOP}.lef", TOP) if (views / f"{TOP}.lef").exists() else None
        if size and (box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001):
            faults.append(f"shapes reach {box}, outside the abstract's {size[0]} x {size[1]} um")
        results.figures.append(f"gds {TOP}: {placed} {PARTITION} instances, shapes {box.width():.3f} x {box.height():.3f} um")
    results.add("gds", gds.name, faults)


# BUMPS
# The bump list gives each bump's name, net, centre and pad size, and the
# feed list the sign-off feed points on M9 under the pads.
def read_rows(path, header, faults):
    lines = path.read_text().split("\n")
    if lines[0].split() != header:
        faults.append(f"{path.name}: header {lines[0]!r}")
    return [(number, line.split()) for number, line in enumerate(lines[1:], 2) if line.split()]


def check_bumps(views, results):
    bumps_path = views / f"{TOP}_bumps.txt"
    feeds_path = views / f"{TOP}_bump_feeds.txt"
    if not all(path.exists() and path.stat().st_size for path in (bumps_path, feeds_path)):
        return
    faults = []
    size = lef_size(views / f"{TOP}.lef", TOP) if (views / f"{TOP}.lef").exists() else None
    pads = []
    counts = {}
    for number, fields in read_rows(bumps_path, ["bump", "net", "x", "y", "size"], faults):
        try:
            net, x, y, pad = fields[1], float(fields[2]), float(fields[3]), float(fields[4])
        except (ValueError, IndexError):
            faults.append(f"{bumps_path.name} line {number}: {' '.join(fields)!r}")
            continue
        counts[net] = counts.get(net, 0) + 1
        if net not in ("VDD", "VSS"):
            faults.append(f"{bumps_path.name} line {number}: net {net}")
        if size and not (pad / 2 <= x <= size[0] - pad / 2 and pad / 2 <= y <= size[1] - pad / 2):
            faults.append(f"{bumps_path.name} line {number}: pad at ({x}, {y}) not on the die")
        pads.append((net, x, y, pad))
    for net in ("VDD", "VSS"):
        if not counts.get(net):
            faults.append(f"no {net} bump")
    feeds = 0
    for number, fields in read_rows(feeds_path, ["net", "layer", "x", "y"], faults):
        try:
            net, layer, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (ValueError, IndexError):
            faults.append(f"{feeds_path.name} line {number}: {' '.join(fields)!r}")
            continue
        feeds += 1
        if layer != "M9" or not any(net == pad_net and abs(x - px) <= pad / 2 and abs(y - py) <= pad / 2
                                    for pad_net, px, py, pad in pads):
            faults.append(f"{feeds_path.name} line {number}: {net} on {layer} under no pad of its net")
    results.figures.append("bumps: " + ", ".join(f"{net} {count}" for net, count in sorted(counts.items())) +
                           f", {feeds} feed points")
    results.add("bumps", bumps_path.name, faults[:20])


# SESSIONS
def run_session(name, command, script, environment, work):
    log = work / f"{name}.log"
    with open(log, "w") as channel:
        try:
            status = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = str(error)
    return name, log, status


def read_session(name, log, status, results):
    lines = [line[len("views-check: "):] for line in log.read_text(errors="replace").split("\n")
             if line.startswith("views-check: ")]
    entry = None
    for line in lines:
        if line.startswith(("ok ", "MISS ")):
            if entry:
                results.add(*entry)
            verdict, item, file = line.split(" ", 2)
            entry = (item, Path(file.split()[0]).name, [] if verdict == "ok" else [f"{name}, see {log}"])
        elif line.startswith("  ") and entry:
            entry[2].append(line.strip())
        elif line.startswith("figure "):
            results.figures.append(line[len("figure "):])
    if entry:
        results.add(*entry)
    if status != 0 or not any(line.startswith("done ") for line in lines):
        results.add("session", name, [f"did not finish (status {status}), see {log}"])


def run_sessions(views, work, levels, layout_tool, sta, results):
    work.mkdir(parents=True, exist_ok=True)
    jobs = []
    for corner in CORNERS:
        environment = {"LEVEL": TOP, "CORNER": corner, "VIEWS_DIR": str(views), "LEVELS": " ".join(levels)}
        jobs.append((f"layout_{corner}", layout_tool, "scripts/handoff_read_layout.tcl", environment))
    for level in levels:
        for corner in CORNERS:
            for mode in MODES:
                environment = {"LEVEL": level, "CORNER": corner, "MODE": mode, "VIEWS_DIR": str(views)}
                jobs.append((f"timing_{level}_{corner}_{mode}", sta, "scripts/handoff_read_timing.tcl", environment))
    with ThreadPoolExecutor(PARALLEL_SESSIONS) as pool:
        finished = list(pool.map(lambda job: run_session(*job, work), jobs))
    for name, log, status in finished:
        read_session(name, log, status, results)


# REPORT
def check(views, work, levels, layout_tool, sta):
    results = Results()
    files = view_files(levels)
    check_present(views, files, results)
    if TOP in levels:
        check_gds(views, results)
        check_bumps(views, results)
    run_sessions(views, work, levels, layout_tool, sta, results)

    reads = {}
    for item, file, faults in results.rows:
        entry = reads.setdefault(file, {"items": set(), "faults": []})
        entry["items"].add(item)
        entry["faults"] += faults
    print(f"{'file':28} {'bytes':>12}  {'reads':34} verdict")
    for name in files + sorted(set(reads) - set(files)):
        entry = reads.get(name, {"items": set(), "faults": ["never read"]})
        path = views / name
        size = path.stat().st_size if path.exists() else 0
        verdict = "MISS" if entry["faults"] else "ok"
        print(f"{name:28} {size:12d}  {','.join(sorted(entry['items'])):34} {verdict}")
    for figure in results.figures:
        print(f"views-check: {figure}")
    for item, file, faults in results.misses():
        print(f"views-check: MISS {item} {file}")
        for fault in faults[:10]:
            print(f"views-check:   {fault}")
    return results


def run_cases(views, work, table, layout_tool, sta):
    undetected = 0
    for line in Path(table).read_text().split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        case, replaced, expected = line.split(None, 2)
        level = re.split(r"[._]", replaced)[0]
        directory = work / Path(case).stem
        spoiled = directory / "views"
        spoiled.mkdir(parents=True, exist_ok=True)
        for name in view_files(LEVELS):
            link = spoiled / name
            if link.is_symlink() or link.exists():
                link.unlink()
            source = (Path(table).parent / case) if name == replaced else views / name
            link.symlink_to(source.resolve())
        print(f"views-check: case {case} in place of {replaced}")
        results = check(spoiled, directory / "sessions", [level], layout_tool, sta)
        text = "\n".join(fault for _, _, faults in results.misses() for fault in faults)
        detected = bool(results.misses()) and expected in text
        undetected += not detected
        print(f"views-check: case {case} {'failed as it must' if detected else 'NOT DETECTED'} "
              f"(expected {expected!r})\n")
    print(f"views-check-cases: {'PASS' if not undetected else 'FAIL'}")
    return 1 if undetected else 0


def main():
    parser = argparse.ArgumentParser(description="Reads back the hand-off views and fails on any miss.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--cases", help="table of spoiled views, each of which must fail the check")
    args = parser.parse_args()
    views, work = Path(args.views), Path(args.work)
    if args.cases:
        sys.exit(run_cases(views, work, args.cases, args.layout_tool, args.sta))
    results = check(views, work, args.levels, args.layout_tool, args.sta)
    print(f"views-check: {'FAIL' if results.misses() else 'PASS'}")
    sys.exit(1 if results.misses() else 0)


if __name__ == "__main__":
    main()
