#!/usr/bin/env python3
"""Build the four-state reset bench of ltl_top in Icarus and run it."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def fail(reason):
    print(f"FAIL xreset: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description listing the RTL")
    parser.add_argument("--root", default=".", help="folder that the RTL paths count from")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    design = Path(args.design)
    if not design.is_file():
        fail(f"{design} is not there")
    files = [Path(args.root) / name for name in json.loads(design.read_text())["files"]]
    # The clock-gate wrapper instantiates the kit's cell, whose model is the kit's.
    cells = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = [cells] + files + [Path(model) for model in args.model] + [HERE / "ltl_xreset.sv"]
    for path in sources:
        if not path.is_file():
            fail(f"{path} is not there")
    print(f"input: design {design}, RTL under {args.root}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "xreset.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "ltl_xreset"] + [str(path) for path in sources],
                            capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        # Report every distinct place where Icarus gives up, so the RTL can be fixed in one pass.
        places = []
        for line in (result.stdout + result.stderr).splitlines():
            found = re.match(r"(\S+:\d+): (error|sorry): (.*)", line)
            if found and found.group(1) not in [place[0] for place in places]:
                if not found.group(1).startswith(str(cells)):
                    places.append((found.group(1), found.group(3)))
        for place, message in places:
            print(f"xreset: Icarus cannot read {place}: {message}")
        fail(f"Icarus cannot read the RTL ({len(places)} places, first {places[0][0] if places else 'unknown'})")

    try:
        result = subprocess.run(["vvp", "-n", str(binary)] + [f"+{plusarg}" for plusarg in args.plusargs],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (out / "xreset.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("xreset:", "FIGURE", "PASS", "FAIL"))]
    print("\n".join(lines))
    if result.returncode or not any(line.startswith("PASS xreset") for line in lines):
        if not any(line.startswith("FAIL") for line in lines):
            print(f"FAIL xreset: the simulation ended without a verdict (exit {result.returncode})")
        sys.exit(1)


if __name__ == "__main__":
    main()
