#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_checks import PARTITIONS, SUFFIX, finish, session, simulation_netlist
from saif_pins import CONNECTION, INSTANCE, escaped, plain
from scan_shift import chain_table, read_chains

WINDOWS = ("top", "part0", "part1", "part2", "part3")
WINDOW_PS = 2000
PERIOD_PS = 10000
LABELS = ["chest"] + [f"u_tracker{p}" for p in range(PARTITIONS)]
SHIFTING = {"top": "chest", **{f"part{p}": f"u_tracker{p}" for p in range(PARTITIONS)}}


class ActivityError(Exception):
    pass


def read_cells(netlist, module):
    text = Path(netlist).read_text()
    found = re.search(rf"(?ms)^module\s+{re.escape(module)}\b.*?^endmodule", text)
    if not found:
        raise ActivityError(f"{netlist}: no module {module}")
    body = found.group(0)
    body = body[body.index(";") + 1:]
    aliases = {plain(left): plain(right) for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;", body)}
    cells = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        cells.append((cell, plain(name), pins))
    return cells, aliases


# VCD
# Value changes are counted per 2 ns window of the shift period, measured
# from the first recorded top edge. A change and its reversal in one time
# step are no toggle, because a zero-delay run settles within the step.
class Recorder:
    def __init__(self, start_ps, cycles):
        self.start = start_ps
        self.end = start_ps + cycles * PERIOD_PS
        self.cycles = cycles
        self.value = {}
        self.since = {}
        self.toggles = {}
        self.high = {}
        self.unknown = {}
        self.per_cycle = {}

    def spread(self, bins, begin, finish):
        begin = max(begin, self.start)
        finish = min(finish, self.end)
        while begin < finish:
            phase = (begin - self.start) % PERIOD_PS
            window = phase // WINDOW_PS
            edge = begin + WINDOW_PS - phase % WINDOW_PS
            stop = min(finish, edge)
            bins[window] += stop - begin
            begin = stop

    def first(self, key, value, stamp):
        self.value[key] = value
        self.since[key] = stamp
        self.toggles[key] = [0] * 5
        self.high[key] = [0] * 5
        self.unknown[key] = [0] * 5

    def change(self, key, value, stamp):
        old = self.value[key]
        if old == value:
            return
        if old == "1":
            self.spread(self.high[key], self.since[key], stamp)
        elif old not in "01":
            self.spread(self.unknown[key], self.since[key], stamp)
        if self.start <= stamp < self.end and old + value in ("01", "10"):
            phase = stamp - self.start
            window = (phase % PERIOD_PS) // WINDOW_PS
            self.toggles[key][window] += 1
            slot = (phase // PERIOD_PS, window)
            self.per_cycle[slot] = self.per_cycle.get(slot, 0) + 1
        self.value[key] = value
        self.since[key] = stamp

    def close(self):
        for key in self.value:
            self.change(key, "-", self.end)


def read_vcd(path, scopes, start_ps, cycles):
    # Returns, for every scope label, a map of plain net names to keys, the
    # recorder that holds each key's activity, and the last time stamp.
    names = {label: {} for label in scopes.values()}
    widths = {}
    recorder = Recorder(start_ps, cycles)
    stack = []
    stamp = None
    pending = {}
    last_stamp = None

    def apply_pending():
        for key, value in pending.items():
            if key in recorder.value:
                recorder.change(key, value, stamp)
            else:
                recorder.first(key, value, stamp)
        pending.clear()

    with open(path) as vcd:
        header = True
        tokens = []
        for number, line in enumerate(vcd, 1):
            if header:
                tokens += line.split()
                while "$end" in tokens:
                    cut = tokens.index("$end")
                    command, tokens = tokens[:cut], tokens[cut + 1:]
                    if not command:
                        continue
                    keyword = command[0]
                    if keyword == "$scope":
                        stack.append(command[2])
                    elif keyword == "$upscope":
                        stack.pop()
                    elif keyword == "$var":
                        width, code, reference = int(command[2]), command[3], command[4]
                        label = scopes.get(".".join(stack))
                        if label is None:
                            continue
                        if width == 1:
                            names[label][plain(reference)] = code
                            widths[code] = 1
                            continue
                        rest = "".join(command[5:])
                        if not rest:
                            found = re.match(r"(.*)\[(\d+):(\d+)\]$", reference)
                            if not found:
                                raise ActivityError(f"{path}:{number}: vector {reference} without a range")
                            reference, rest = found[1], f"[{found[2]}:{found[3]}]"
                        found = re.match(r"\[(\d+):(\d+)\]$", rest)
                        if not found:
                            raise ActivityError(f"{path}:{number}: range {rest} not read")
                        high, low = int(found[1]), int(found[2])
                        step = -1 if high >= low else 1
                        bits = list(range(high, low + step, step))
                        widths[code] = len(bits)
                        for position, bit in enumerate(bits):
                            names[label][f"{plain(reference)}[{bit}]"] = f"{code}#{position}"
                    elif keyword == "$enddefinitions":
                        header = False
                        break
                continue

            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if pending:
                    apply_pending()
                stamp = int(line[1:])
                last_stamp = stamp
                if stamp >= recorder.end:
                    break
            elif head in "01xzXZ" and len(line) > 1:
                if stamp is None:
                    raise ActivityError(f"{path}:{number}: value before the first time stamp")
                code = line[1:]
                if code in widths:
                    pending[code] = head.lower() if head in "xzXZ" else head
            elif head in "bB":
                bits, code = line[1:].split()
                if code not in widths:
                    continue
                width = widths[code]
                bits = bits.lower()
                if len(bits) < width:
                    bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
                for position, bit in enumerate(bits[-width:]):
                    pending[f"{code}#{position}"] = bit
            elif line.startswith(("$dumpvars", "$end", "$comment", "$dumpon")) or head in "rR":
                continue
            elif line.startswith("$dumpoff") or line.startswith("$dumpall"):
                raise ActivityError(f"{path}:{number}: {line.split()[0]} inside the recorded cycles")
            else:
                raise ActivityError(f"{path}:{number}: line not read: {line[:60]}")
        else:
            if pending:
                apply_pending()
    if header:
        raise ActivityError(f"{path}: the header never ends")
    if last_stamp is None or last_stamp < recorder.end:
        raise ActivityError(f"{path}: ends at {last_stamp} ps, before the last recorded cycle ends at "
                            f"{recorder.end} ps (truncated)")
    recorder.close()
    missing = [label for label, table in names.items() if not table]
    if missing:
        raise ActivityError(f"{path}: no nets of {', '.join(missing)}")
    return names, recorder


def window_totals(names, recorder):
    totals = {}
    for label, table in names.items():
        keys = set(table.values())
        totals[label] = [sum(recorder.toggles[key][w] for key in keys if key in recorder.toggles) for w in range(5)]
    return totals


def check_windows(totals):
    # The level whose clock rises in a window must switch in it.
    empty = [f"{window} ({SHIFTING[window]})" for index, window in enumerate(WINDOWS)
             if totals[SHIFTING[window]][index] == 0]
    if empty:
        raise ActivityError(f"no toggles in the window of {', '.join(empty)}")


# PIN ACTIVITY
def write_saif(path, scope, cells, aliases, table, recorder, window):
    duration = recorder.cycles * WINDOW_PS

    def entry(key):
        high = recorder.high[key][window]
        unknown = recorder.unknown[key][window]
        return (f"(T0 {duration - high - unknown}) (T1 {high}) (TX {unknown}) "
                f"(TC {recorder.toggles[key][window]})")

    lines = []
    pins_total = 0
    pins_found = 0
    for _, name, pins in cells:
        entries = []
        for pin, net in pins.items():
            if net.startswith(("1'b", "1'h")):
                continue
            pins_total += 1
            key = table.get(net) or table.get(aliases.get(net, ""))
            if key is not None and key in recorder.value:
                pins_found += 1
                entries.append(f"({escaped(pin)} {entry(key)})")
        if entries:
            lines.append(f"(INSTANCE {escaped(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    ports = [f"({escaped(net)} {entry(key)})" for net, key in table.items() if key in recorder.value]
    levels = scope.split("/")
    head = "".join(f"(INSTANCE {escaped(level)}\n" for level in levels)
    text = ("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n"
            f"(TIMESCALE 1 ps)\n(DURATION {duration})\n{head}(NET\n" + "\n".join(ports) + "\n)\n"
            + "\n".join(lines) + "\n" + ")" * len(levels) + "\n)\n")
    Path(path).write_text(text)
    return pins_found, pins_total


def flops_every_cycle(levels, names, recorder):
    # Scan flops whose output toggled at every recorded edge of their clock.
    counted = 0
    total = 0
    for label, (cells, aliases) in levels.items():
        window = 0 if label == "chest" else 1 + int(label[-1])
        table = names[label]
        for cell, _, pins in cells:
            if not cell.startswith("SDF"):
                continue
            total += 1
            net = pins.get("QN") or pins.get("Q")
            key = table.get(net) if net else None
            if key is not None and recorder.toggles.get(key, [0] * 5)[window] == recorder.cycles:
                counted += 1
    return counted, total


# SRAM MODELS
# The bench's models leave the output unknown after an idle cycle and the
# words unknown until written, so the logic behind them would never toggle
# in shift. The run's copies start from fixed pseudo-random words and hold
# the output between reads, as the macros do.
def shift_models(sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sources:
        text = Path(source).read_text()
        changed = text.replace("always_ff @(posedge clk)", "always @(posedge clk)").replace(
            "rd_out <= 'x;", "rd_out <= rd_out;")
        start = ("  initial begin\n    for (int i = 0; i < $size(memory); i++) memory[i] = {8{(i + 1) * 32'h9e37_79b9}};\n"
                 "    rd_out = memory[0];\n  end\n\n")
        changed = changed.replace("  always @(posedge clk)", start + "  always @(posedge clk)", 1)
        if changed.count("rd_out <= rd_out;") != 1 or "initial begin" not in changed:
            raise ActivityError(f"{source}: the SRAM model is not of the expected form")
        copy = folder / Path(source).name
        copy.write_text(changed)
        copies.append(str(copy))
    return copies


# DELAYS
# The timing tool writes each level's delays at the corner with its routed
# parasitics. The top's file loses the partitions' cells, which their own
# file times from inside.
def write_delays(args, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {}
    for level in ("tracker", "chest"):
        path = folder / f"{level}.sdf"
        started = [session(args.tool, "scripts/shift_sdf.tcl",
                           {"LEVEL": level + SUFFIX, "DEF": getattr(args, f"{level}_def"), "SPEF": getattr(args, f"{level}_spef"),
                            "CORNER": args.corner, "SDC": f"constraints/{level}_shift.sdc", "SDF": path},
                           folder / f"{level}.log")]
        finish(started, "shift_activity")
        if not path.is_file():
            raise ActivityError(f"no delay file {path}")
        files[level] = path
    text = files["chest"].read_text().rstrip()
    if not text.endswith(")"):
        raise ActivityError(f"{files['chest']}: the file does not close")
    parts = re.split(r"(?m)^(?= \(CELL\n)", text[:-1])
    kept = "".join(part for part in parts if '(CELLTYPE "tracker")' not in part) + ")\n"
    if len(parts) - 1 - kept.count("\n (CELL\n") != PARTITIONS or kept.count("(") != kept.count(")"):
        raise ActivityError(f"{files['chest']}: the partitions' cells were not taken out cleanly")
    files["chest"] = folder / "chest_own.sdf"
    files["chest"].write_text(kept)
    options = [args.sdf_option.format(scope="shift_activity_tb.dut", sdf=files["chest"])]
    options += [args.sdf_option.format(scope=f"shift_activity_tb.dut.u_tracker{p}", sdf=files["tracker"])
                for p in range(PARTITIONS)]
    return " ".join(options)


def simulate(args, name, fill, seed, work, file_list, table_file, load, delays):
    dump = work / name / "shift.vcd"
    dump.parent.mkdir(parents=True, exist_ok=True)
    dump.unlink(missing_ok=True)
    command = shlex.split(args.simulator.format(files=file_list, top="shift_activity_tb", delays=delays))
    command += [f"+chains={table_file}", f"+load={load}", f"+record={args.record}", f"+fill={fill}",
                f"+seed={seed}", f"+dump={dump}"]
    log_path = work / name / "sim.log"
    began = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["/usr/bin/time", "-f", "TIME %e s %M kB"] + command,
                                stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text()
    found = re.search(r"^SHIFT fill \S+ seed \d+ load \d+ record \d+ from_ps (\d+)", text, re.M)
    usage = re.search(r"^TIME ([0-9.]+) s (\d+) kB", text, re.M)
    if result.returncode != 0 or not found or not dump.is_file():
        raise ActivityError(f"the {name} simulation failed (exit {result.returncode}), log {log_path}")
    seconds = float(usage[1]) if usage else time.time() - began
    memory = int(usage[2]) / 1e6 if usage else 0.0
    return dump, int(found[1]), seconds, memory


def main():
    parser = argparse.ArgumentParser(description="Net activity of each 2 ns shift window from gate-level shift runs.")
    parser.add_argument("--simulator", help="command with {files}, {top} and {delays}")
    parser.add_argument("--sdf-option", help="simulator option with {scope} and {sdf}; without it the runs are zero-delay")
    parser.add_argument("--tool", help="layout-tool command that runs a Tcl script, for the delays")
    parser.add_argument("--tracker-def")
    parser.add_argument("--chest-def")
    parser.add_argument("--tracker-spef", default="")
    parser.add_argument("--chest-spef", default="")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--cells")
    parser.add_argument("--tracker-netlist")
    parser.add_argument("--chest-netlist")
    parser.add_argument("--tracker-chains")
    parser.add_argument("--chest-chains")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--bench", default="scripts/shift_activity_tb.sv")
    parser.add_argument("--patterns", default="alternate,random:1,random:2,random:3",
                        help="comma-separated fills, random:SEED for a random one")
    parser.add_argument("--margin", type=int, default=8, help="load cycles beyond the longest chain")
    parser.add_argument("--record", type=int, default=4, help="shift cycles recorded after the load")
    parser.add_argument("--parallel", type=int, default=2, help="simulations at once")
    parser.add_argument("--check-vcd", help="only read this dump and check its windows")
    parser.add_argument("--from-ps", type=int, help="with --check-vcd: the first recorded top edge")
    parser.add_argument("--work")
    args = parser.parse_args()
    scopes = {"shift_activity_tb.dut": "chest",
              **{f"shift_activity_tb.dut.u_tracker{p}": f"u_tracker{p}" for p in range(PARTITIONS)}}

    # DUMP CHECK
    if args.check_vcd:
        try:
            names, recorder = read_vcd(args.check_vcd, scopes, args.from_ps, args.record)
            totals = window_totals(names, recorder)
            check_windows(totals)
        except (OSError, ActivityError, ValueError, IndexError) as error:
            sys.exit(f"FAIL shift_activity: {error}")
        for index, window in enumerate(WINDOWS):
            print(f"  {window}: " + ", ".join(f"{label} {totals[label][index]}" for label in LABELS))
        print(f"PASS shift_activity: {args.check_vcd} holds toggles in every window")
        return

    needed = ["simulator", "cells", "tracker_netlist", "chest_netlist", "tracker_chains", "chest_chains", "work"]
    if args.sdf_option:
        needed += ["tool", "tracker_def", "chest_def"]
    absent = [f"--{name.replace('_', '-')}" for name in needed if not getattr(args, name)]
    if absent:
        sys.exit(f"FAIL shift_activity: missing {' '.join(absent)}")
    patterns = []
    for field in args.patterns.split(","):
        kind, _, seed = field.partition(":")
        if kind == "alternate" and not seed:
            patterns.append(("alternate", "alternate", 0))
        elif kind == "random" and seed.isdigit():
            patterns.append((f"random{seed}", "random", int(seed)))
        else:
            sys.exit(f"FAIL shift_activity: pattern {field} not understood")

    # RUN FILES
    try:
        table = chain_table("chest", read_chains(args.tracker_chains), read_chains(args.chest_chains))
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL shift_activity: {error}")
    longest = max(length for length, _, _ in table)
    load = longest + args.margin
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table_file = work / "chains.hex"
    table_file.write_text("".join(f"{(phase << 20) | ((inversions & 1) << 16) | length:08x}\n"
                                  for length, inversions, phase in table))
    sources = [args.cells, *args.macro_model, args.tracker_netlist, args.chest_netlist, args.bench]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        sys.exit(f"FAIL shift_activity: missing input {' '.join(missing)}")

    # UP TO DATE
    # The power views take their inputs' checksums, so the activity is
    # rewritten only when an input of the runs has changed.
    here = Path(__file__).parent
    digest = hashlib.md5(" ".join([args.simulator, args.patterns, str(load), str(args.record), str(args.sdf_option),
                                   args.corner]).encode())
    timing = []
    if args.sdf_option:
        timing = [args.tracker_def, args.chest_def, args.tracker_spef, args.chest_spef, here / "shift_sdf.tcl",
                  here / "load_level.tcl", "flow/setup.tcl", "constraints/tracker_shift.sdc", "constraints/chest_shift.sdc",
                  "constraints/tracker_common.sdc", "constraints/chest_common.sdc"]
    for source in [*sources, args.tracker_chains, args.chest_chains, __file__, here / "saif_pins.py",
                   here / "scan_shift.py", here / "own_checks.py", *timing]:
        if source and Path(source).is_file():
            digest.update(Path(source).read_bytes())
    summary_path = work / "windows.json"
    if summary_path.is_file():
        previous = json.loads(summary_path.read_text())
        files = [entry["saif"] for run in previous.get("patterns", {}).values()
                 for labels in run["files"].values() for entry in labels.values()]
        if previous.get("inputs") == digest.hexdigest() and files and all(Path(f).is_file() for f in files):
            print(f"PASS shift_activity: up to date in {work}")
            return
    summary_path.unlink(missing_ok=True)
    netlists = [simulation_netlist(netlist, work / "netlists") for netlist in (args.tracker_netlist, args.chest_netlist)]
    file_list = work / "files.f"
    try:
        models = shift_models(args.macro_model, work / "models")
    except ActivityError as error:
        sys.exit(f"FAIL shift_activity: {error}")
    file_list.write_text(f"+define+SCAN_CHAINS={len(table)}\n" + "".join(
        f"{Path(source).resolve()}\n" for source in [args.cells, *models, *netlists, args.bench]))
    try:
        levels = {"chest": read_cells(args.chest_netlist, "chest")}
        tracker = read_cells(args.tracker_netlist, "tracker")
    except (OSError, ActivityError) as error:
        sys.exit(f"FAIL shift_activity: {error}")
    levels.update({f"u_tracker{p}": tracker for p in range(PARTITIONS)})

    # SIMULATIONS
    try:
        delays = write_delays(args, work / "delays") if args.sdf_option else ""
        with ThreadPoolExecutor(max_workers=args.parallel) as pool:
            runs = {name: pool.submit(simulate, args, name, fill, seed, work, file_list, table_file, load, delays)
                    for name, fill, seed in patterns}
            results = {name: run.result() for name, run in runs.items()}
    except ActivityError as error:
        sys.exit(f"FAIL shift_activity: {error}")

    # WINDOWS
    summary = {"inputs": digest.hexdigest(), "load_cycles": load, "record_cycles": args.record, "window_ns": WINDOW_PS / 1000,
               "delays": (f"delays of the {args.corner} corner with the routed parasitics" if args.sdf_option
                          else "zero delay, 10 ps clock-to-output on flops"),
               "srams": "pseudo-random words, output held between reads", "patterns": {}}
    for name, fill, seed in patterns:
        dump, start, seconds, memory = results[name]
        try:
            names, recorder = read_vcd(dump, scopes, start, args.record)
            totals = window_totals(names, recorder)
            check_windows(totals)
        except (OSError, ActivityError, ValueError, IndexError) as error:
            sys.exit(f"FAIL shift_activity: {name}: {error}")
        flops, flop_total = flops_every_cycle(levels, names, recorder)
        if fill == "alternate" and flops < sum(length for length, _, _ in table):
            sys.exit(f"FAIL shift_activity: {name}: only {flops} of {flop_total} scan flops toggled at every edge, "
                     f"the chains hold {sum(length for length, _, _ in table)}")
        files = {}
        for index, window in enumerate(WINDOWS):
            for label in LABELS:
                cells, aliases = levels[label]
                scope = "shift_activity_tb/dut" + ("" if label == "chest" else f"/{label}")
                path = work / name / window / f"{label}.saif"
                path.parent.mkdir(parents=True, exist_ok=True)
                found, total = write_saif(path, scope, cells, aliases, names[label], recorder, index)
                if total == 0 or found < 0.95 * total:
                    sys.exit(f"FAIL shift_activity: {name}: {found} of {total} pins of {label} have activity")
                files.setdefault(window, {})[label] = {"saif": str(path), "scope": scope}
        unknown = sum(1 for key in recorder.value if any(recorder.unknown[key]))
        per_cycle = {window: [recorder.per_cycle.get((cycle, index), 0) for cycle in range(args.record)]
                     for index, window in enumerate(WINDOWS)}
        summary["patterns"][name] = {
            "fill": fill, "seed": seed, "from_ps": start, "simulation_s": seconds, "simulation_gb": memory,
            "toggles": {window: {label: totals[label][index] for label in LABELS} for index, window in enumerate(WINDOWS)},
            "toggles_per_cycle": per_cycle, "flops_every_edge": [flops, flop_total],
            "nets_with_unknown": unknown, "files": files}
        dump.unlink()
        print(f"  {name}: {seconds:.0f} s, {memory:.2f} GB, scan flops toggling at every edge {flops} of {flop_total}, "
              f"nets with X {unknown}")
        for index, window in enumerate(WINDOWS):
            print(f"    {window}: " + ", ".join(f"{label} {totals[label][index]}" for label in LABELS))
    summary_path.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"PASS shift_activity: {len(patterns)} patterns, {load} cycles loaded, {args.record} recorded, "
          f"window activity in {work}")


if __name__ == "__main__":
    main()
