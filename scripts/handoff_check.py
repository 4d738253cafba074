import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")
TEST_MODES = ("shift", "capture")
TOP = "chest"
PARTITION = "tracker"
# The 16-carrier views carry the suffix 16 in their file and library names,
# and their cells keep the module names.
SUFFIX = "16" if os.environ.get("LANES") == "1" else ""
TOP_VIEW = TOP + SUFFIX
PARTITION_VIEW = PARTITION + SUFFIX
LEVELS = (PARTITION_VIEW, TOP_VIEW)
SESSION_LIMIT_S = 900
PARALLEL_SESSIONS = 2
PARTITIONS = 4
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01


def view_files(levels):
    files = []
    if TOP_VIEW in levels:
        files += [f"{TOP_VIEW}.gds", f"{TOP_VIEW}_bumps.txt", f"{TOP_VIEW}_bump_feeds.txt"]
    for level in levels:
        files += [f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
        files += [f"{level}_{corner}.lib" for corner in CORNERS]
        files += [f"{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}_{mode}.sdc" for mode in MODES]
    if TOP_VIEW in levels:
        files += [f"{TOP_VIEW}_{mode}_{corner}.lib" for mode in TEST_MODES for corner in CORNERS]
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
    gds = views / f"{TOP_VIEW}.gds"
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
    netlist = views / f"{TOP_VIEW}.v"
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
        size = lef_size(views / f"{TOP_VIEW}.lef", TOP) if (views / f"{TOP_VIEW}.lef").exists() else None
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
    bumps_path = views / f"{TOP_VIEW}_bumps.txt"
    feeds_path = views / f"{TOP_VIEW}_bump_feeds.txt"
    if not all(path.exists() and path.stat().st_size for path in (bumps_path, feeds_path)):
        return
    faults = []
    size = lef_size(views / f"{TOP_VIEW}.lef", TOP) if (views / f"{TOP_VIEW}.lef").exists() else None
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


# ARCS
# Each Liberty pin as {"clock", "direction", "arcs": {(related pin, timing type)}}.
def liberty_pins(path):
    pins = {}
    pin = timing = None
    depth = pin_depth = timing_depth = 0
    for line in path.read_text(errors="replace").split("\n"):
        text = line.strip()
        opening = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if opening and pin is None:
            pin = pins.setdefault(opening.group(1), {"clock": False, "direction": None, "arcs": set()})
            pin_depth = depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing = {"related_pin": None, "timing_type": "combinational"}
            timing_depth = depth
        elif pin is not None:
            field = re.match(r'(\w+)\s*:\s*"?([^";]+?)"?\s*;', text)
            if field and timing is not None and field.group(1) in timing:
                timing[field.group(1)] = field.group(2)
            elif field and timing is None and field.group(1) == "clock":
                pin["clock"] = field.group(2) == "true"
            elif field and timing is None and field.group(1) == "direction":
                pin["direction"] = field.group(2)
        depth += text.count("{") - text.count("}")
        if timing is not None and depth <= timing_depth:
            pin["arcs"].add((timing["related_pin"], timing["timing_type"]))
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return pins


def netlist_ports(path, module):
    text = path.read_text(errors="replace")
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        return []
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text[start.start():], re.M):
        direction, high, low, name = match.groups()
        ports.append((direction, name, None if high is None else (int(high), int(low))))
    return ports


def scan_clock(bit, partition_chains):
    return f"scan_clk_part{bit // partition_chains}" if bit < PARTITIONS * partition_chains else "scan_clk_top"


def missing_arcs(pins, wanted):
    return [f"{pin} has no {kind} arc against {clock}" for pin, clock, kind in wanted
            if (clock, kind) not in pins.get(pin, {}).get("arcs", ())]


def record_arcs(path, wanted, faults, results):
    missing = sum(" arc against " in fault for fault in faults)
    results.figures.append(f"arcs {path.name}: {len(wanted) - missing} of {len(wanted)} expected")
    results.add("arcs", path.name, faults[:20] + ([f"and {len(faults) - 20} more"] if len(faults) > 20 else []))


# In a test-mode view of the top the five scan clocks are clock pins, every
# scan port has its setup and hold or clock-to-output arcs against its
# chain's clock, and in capture scan_en and every data and ring port keep
# theirs. The partition's views, written with scan_en free, must time its
# scan ports against clk, because the top uses them in every mode.
def check_arcs(views, levels, results):
    if PARTITION_VIEW in levels:
        ports = netlist_ports(views / f"{PARTITION_VIEW}.v", PARTITION)
        width = next((bits[0] - bits[1] + 1 for _, name, bits in ports if name == "scan_in" and bits), 0)
        wanted = [("scan_en", "clk", kind) for kind in ("setup_rising", "hold_rising")]
        for bit in range(width):
            wanted += [(f"scan_in[{bit}]", "clk", "setup_rising"), (f"scan_in[{bit}]", "clk", "hold_rising"),
                       (f"scan_out[{bit}]", "clk", "rising_edge")]
        for corner in CORNERS:
            path = views / f"{PARTITION_VIEW}_{corner}.lib"
            if path.exists() and path.stat().st_size:
                faults = [] if width else [f"no scan_in bus in {PARTITION_VIEW}.v"]
                record_arcs(path, wanted, faults + missing_arcs(liberty_pins(path), wanted), results)
    if TOP_VIEW not in levels:
        return
    ports = netlist_ports(views / f"{TOP_VIEW}.v", TOP)
    width = next((bits[0] - bits[1] + 1 for _, name, bits in ports if name == "scan_in" and bits), 0)
    partition_netlist = views / f"{PARTITION_VIEW}.v"
    partition_ports = netlist_ports(partition_netlist, PARTITION) if partition_netlist.exists() else []
    partition_chains = next((bits[0] - bits[1] + 1 for _, name, bits in partition_ports if name == "scan_in" and bits), 0)
    clocks = ["scan_clk_top"] + [f"scan_clk_part{part}" for part in range(PARTITIONS)]
    for mode in TEST_MODES:
        wanted = []
        for bit in range(width if partition_chains else 0):
            clock = scan_clock(bit, partition_chains)
            wanted += [(f"scan_in[{bit}]", clock, "setup_rising"), (f"scan_in[{bit}]", clock, "hold_rising"),
                       (f"scan_out[{bit}]", clock, "rising_edge")]
        if mode == "capture":
            wanted += [("scan_en", clock, kind) for clock in clocks for kind in ("setup_rising", "hold_rising")]
            for direction, name, bits in ports:
                if not re.match(r"(smp|dmrs|llr|ring_in|ring_out)_", name):
                    continue
                kinds = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
                names = [name] if bits is None else [f"{name}[{bit}]" for bit in range(bits[1], bits[0] + 1)]
                wanted += [(pin, "scan_clk_top", kind) for pin in names for kind in kinds]
        for corner in CORNERS:
            path = views / f"{TOP_VIEW}_{mode}_{corner}.lib"
            if not path.exists() or not path.stat().st_size:
                continue
            pins = liberty_pins(path)
            faults = [] if width else [f"no scan_in bus in {TOP_VIEW}.v"]
            faults += [] if partition_chains else [f"no scan_in bus in {PARTITION_VIEW}.v"]
            faults += [f"{clock} is not a clock pin" for clock in clocks if not pins.get(clock, {}).get("clock")]
            record_arcs(path, wanted, faults + missing_arcs(pins, wanted), results)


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
    timing = {"ports": {}, "references": {}}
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
        elif line.startswith("port "):
            _, port, _, setup, _, hold = line.split()
            timing["ports"][port] = {"setup": setup, "hold": hold}
        elif line.startswith("reference "):
            _, clock, _, late, _, early, pin = line.split(None, 6)
            timing["references"][(clock, pin)] = {"max": slack_value(late), "min": slack_value(early)}
    if entry:
        results.add(*entry)
    if status != 0 or not any(line.startswith("done ") for line in lines):
        results.add("session", name, [f"did not finish (status {status}), see {log}"])
    return timing


def run_jobs(jobs, work, results):
    with ThreadPoolExecutor(PARALLEL_SESSIONS) as pool:
        finished = list(pool.map(lambda job: run_session(*job, work), jobs))
    return {name: read_session(name, log, status, results) for name, log, status in finished}


# WRAPPER
# A chip-level module with the top as one cell, each port wired to a port
# of the same name.
def write_wrapper(views, path):
    ports = netlist_ports(views / f"{TOP_VIEW}.v", TOP)
    if not ports:
        return False
    lines = [f"module {TOP}_chip ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, bits in ports:
        lines.append(f"  {direction} {'' if bits is None else f'[{bits[0]}:{bits[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {TOP} u_{TOP} (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))
    return True


# The resolved constraints count port budgets from the clock's arrival at
# pins inside the top, which the wrapper can't see. Each such delay takes
# that arrival as a number instead, as the top's own run of the same mode
# and corner measured it, late for -max and early for -min, added to an
# input delay and taken from an output delay. The derates stay, because the
# view's clock-to-output arcs are written without them.
def rewrite_sdc(source, references, target):
    faults = []
    kept = []
    pattern = re.compile(r"(-reference_pin \[get_pins \{([^}]+)\}\] ?)")
    for line in source.read_text().split("\n"):
        if line.startswith("current_design"):
            continue
        match = pattern.search(line)
        if match:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            side = re.search(r" -(max|min) ", line)
            delay = re.match(r"(set_(?:input|output)_delay) (\S+) (.*)$", line)
            arrival = references.get((clock.group(1), match.group(2))) if clock else None
            if not (side and delay and arrival and arrival[side.group(1)] is not None):
                reason = (f"no rising {clock.group(1)} at {match.group(2)} in the own run" if arrival and clock
                          else f"cannot resolve {match.group(2)}")
                if reason not in faults:
                    faults.append(reason)
                continue
            sign = 1 if delay.group(1) == "set_input_delay" else -1
            value = float(delay.group(2)) + sign * arrival[side.group(1)]
            line = f"{delay.group(1)} {value:.3f} {delay.group(3).replace(match.group(1), '')}"
        kept.append(line)
    target.write_text("\n".join(kept) + "\n")
    return faults


def slack_value(text):
    return None if text == "none" else float(text)


# The top's own run and the wrapper must give every scan port (and scan_en
# in capture) a slack of each kind, and the two must agree within 5 ps or
# 1% of the slack, whichever is larger.
def compare_ports(mode, corner, own, wrapper, results):
    faults = []
    worst = (0.0, None)
    expected = [port for port in own if port.startswith("scan_")]
    if not expected:
        faults.append(f"the top's own run reported no scan ports in {mode} at {corner}")
    for port in sorted(set(expected) | set(wrapper)):
        if port not in own or port not in wrapper:
            faults.append(f"{port}: missing in the {'wrapper' if port in own else 'own'} run")
            continue
        for side in ("setup", "hold"):
            mine, theirs = slack_value(own[port][side]), slack_value(wrapper[port][side])
            if mine is None and theirs is None:
                faults.append(f"{port} {side}: no slack in either run")
            elif mine is None or theirs is None:
                faults.append(f"{port} {side}: slack {own[port][side]} in the own run, "
                              f"{wrapper[port][side]} in the wrapper")
            else:
                difference = theirs - mine
                tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(mine))
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {side}")
                if abs(difference) > tolerance:
                    faults.append(f"{port} {side}: {theirs:.2f} ps in the wrapper against {mine:.2f} ps, "
                                  f"over the {tolerance:.1f} ps tolerance")
    results.figures.append(f"wrapper {mode} {corner}: {len(expected)} ports, worst difference {worst[0]:+.2f} ps"
                           f" at {worst[1]}")
    results.add("wrapper", f"{TOP_VIEW}_{mode}_{corner}.lib", faults[:20] +
                ([f"and {len(faults) - 20} more"] if len(faults) > 20 else []))


def run_sessions(views, work, levels, layout_tool, sta, results):
    work.mkdir(parents=True, exist_ok=True)
    jobs = []
    for corner in CORNERS:
        environment = {"LEVEL": TOP_VIEW, "CORNER": corner, "VIEWS_DIR": str(views), "LEVELS": " ".join(levels)}
        jobs.append((f"layout_{corner}", layout_tool, "scripts/handoff_read_layout.tcl", environment))
    for level in levels:
        for corner in CORNERS:
            for mode in MODES:
                environment = {"LEVEL": level, "CORNER": corner, "MODE": mode, "VIEWS_DIR": str(views)}
                jobs.append((f"timing_{level}_{corner}_{mode}", sta, "scripts/handoff_read_timing.tcl", environment))
    timing = run_jobs(jobs, work, results)
    if TOP_VIEW not in levels:
        return

    # Chip-level read-back of the test-mode views
    jobs = []
    wrapper_netlist = work / f"{TOP_VIEW}_chip.v"
    if not write_wrapper(views, wrapper_netlist):
        results.add("wrapper", f"{TOP_VIEW}.v", [f"no module {TOP} to wrap"])
        return
    for mode in TEST_MODES:
        for corner in CORNERS:
            own = timing[f"timing_{TOP_VIEW}_{corner}_{mode}"]
            stem = work / f"{TOP_VIEW}_chip_{mode}_{corner}"
            faults = rewrite_sdc(views / f"{TOP_VIEW}_{mode}.sdc", own["references"], stem.with_suffix(".sdc"))
            results.add("wrapper", f"{TOP_VIEW}_{mode}.sdc", faults)
            environment = {"LEVEL": TOP_VIEW, "CORNER": corner, "MODE": mode, "VIEWS_DIR": str(views),
                           "WRAPPER_NETLIST": str(wrapper_netlist), "WRAPPER_SDC": str(stem.with_suffix(".sdc"))}
            jobs.append((f"wrapper_{mode}_{corner}", sta, "scripts/handoff_read_wrapper.tcl", environment))
    for name, wrapped in run_jobs(jobs, work, results).items():
        _, mode, corner = name.split("_")
        compare_ports(mode, corner, timing[f"timing_{TOP_VIEW}_{corner}_{mode}"]["ports"], wrapped["ports"], results)


# REPORT
def check(views, work, levels, layout_tool, sta):
    results = Results()
    files = view_files(levels)
    check_present(views, files, results)
    if TOP_VIEW in levels:
        check_gds(views, results)
        check_bumps(views, results)
    check_arcs(views, levels, results)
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


# An edit case spoils the real view rather than replacing it. Each line
# names a pin and the attribute or timing type to drop from it.
def spoil_liberty(text, pin, item):
    kept = []
    group = []
    inside = dropped = 0
    depth = pin_depth = group_depth = 0
    for line in text.split("\n"):
        stripped = line.strip()
        if not inside and re.match(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', stripped):
            inside, pin_depth = 1, depth
        elif inside and not group and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            group_depth = depth
            group.append(line)
            depth += stripped.count("{") - stripped.count("}")
            continue
        depth += stripped.count("{") - stripped.count("}")
        if group:
            group.append(line)
            if depth <= group_depth:
                if any(re.match(rf"timing_type\s*:\s*{re.escape(item)}\s*;", entry.strip()) for entry in group):
                    dropped += 1
                else:
                    kept += group
                group = []
            continue
        if inside and depth == pin_depth + 1 and re.match(rf"{re.escape(item)}\s*:", stripped):
            dropped += 1
            continue
        kept.append(line)
        if inside and depth <= pin_depth:
            inside = 0
    return "\n".join(kept), dropped


def spoil_view(source, edits, target):
    text = source.read_text()
    for line in edits.read_text().split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        pin, item = line.split()
        text, dropped = spoil_liberty(text, pin, item)
        if not dropped:
            raise SystemExit(f"views-check: case {edits.name}: no {item} in pin {pin} of {source.name}")
    target.write_text(text)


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
            if source.suffix == ".edit":
                spoil_view(views / name, source, link)
            else:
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
