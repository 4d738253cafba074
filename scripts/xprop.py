#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top's control outputs.")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", default="tests/xprop/xprop_tb.sv")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # FILES
    try:
        design = json.loads(Path(args.design).read_text())
        rtl = design["files"]
        macros = [macro["model"] for macro in design["macros"] if "model" in macro]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL xprop: {args.design}: {error}")
    if args.rtl_dir:
        rtl = [str(Path(args.rtl_dir) / Path(name).name) for name in rtl]
    sources = [args.cells, *macros, *rtl, args.bench]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        sys.exit(f"FAIL xprop: missing input {' '.join(missing)}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    defines = design.get("defines") or []
    file_list.write_text("".join(f"+define+{define}\n" for define in defines)
                         + "".join(f"{Path(source).resolve()}\n" for source in sources))

    # SIMULATION
    command = shlex.split(args.simulator.format(files=file_list, top="xprop_tb"))
    log_path = work / "xprop.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log_text = log_path.read_text()

    # VERDICT
    summary = re.search(r"^XPROP samples (\d+) unknown (\d+) start (\d+)", log_text, re.M)
    for line in re.findall(r"^UNKNOWN .*", log_text, re.M)[:5]:
        print(f"  {line}")
    if not summary:
        print(f"FAIL xprop: no summary from the simulator (exit {result.returncode}), log {log_path}")
        sys.exit(1)
    samples, unknown, at_start = (int(value) for value in summary.groups())
    ok = result.returncode == 0 and unknown == 0 and samples > 0 and at_start > 0
    if at_start == 0:
        print("  no control output was unknown at the start, so the run did not begin from X")
    print(f"{'PASS' if ok else 'FAIL'} xprop: {unknown} unknown control-output samples in {samples} cycles "
          f"(limit: 0), simulator exit {result.returncode}, log {log_path}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
