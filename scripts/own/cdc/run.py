#!/usr/bin/env python3
"""Build the transmit FIFO bench in Verilator and run it with skewed read-pointer bits."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RTL = [Path("rtl/port/ltl_pkg.sv"), Path("rtl/port/ltl_sync.sv"), Path("rtl/port/ltl_icg.sv")]

# depth, delay of each read-pointer bit in ps (bit 0 first)
RUNS = [
    (4, "400,50,50,50"),
    (6, "400,50,50,50"),
    (4, "0,0,0,0"),
    (6, "0,0,0,0"),
]


def fail(reason):
    print(f"FAIL cdc: {reason}")
    sys.exit(1)


# Icarus merges a port with the variable that drives it, so its force of the
# synchronizer's input would also move the read pointer. Verilator keeps them apart.
def build(depth, sources, out):
    folder = out / f"depth{depth}"
    command = ["verilator", "--binary", "--timing", "--assert", "--build-jobs", "4", "-Wno-fatal",
               f"-GDEPTH={depth}", "--top-module", "ltl_cdc_tb", "--Mdir", str(folder), "-o", "sim"]
    result = subprocess.run(command + [str(path) for path in sources], capture_output=True, text=True)
    (out / f"build_depth{depth}.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        fail(f"Verilator cannot build depth {depth}: {errors[0] if errors else 'see its log'}")
    return folder / "sim"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fifo", default="rtl/port/ltl_cdc_fifo.sv", help="RTL of the FIFO under test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=60)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    # The clock-gate wrapper instantiates the kit's cell, whose model is the kit's.
    cells = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = [cells] + RTL + [Path(args.fifo), HERE / "ltl_cdc_tb.sv"]
    for path in sources:
        if not path.is_file():
            fail(f"{path} is not there")
    print(f"input: {args.fifo}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binaries = {depth: build(depth, sources, out) for depth in sorted({depth for depth, _ in RUNS})}

    failed = 0
    for depth, skew in RUNS:
        log = out / f"depth{depth}_skew{skew.replace(',', '_')}.log"
        try:
            result = subprocess.run([str(binaries[depth]), f"+skew={skew}"], capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL cdc depth {depth} skew {skew} ps: ran past {args.timeout} s")
            failed += 1
            continue
        log.write_text(result.stdout + result.stderr)
        lines = (result.stdout + result.stderr).splitlines()
        asserts = [line for line in lines if "Assertion failed" in line]
        for line in lines:
            if line.startswith(("cdc:", "PASS cdc", "FAIL cdc")) or line in asserts:
                print(line)
        verdicts = [line for line in lines if line.startswith(("PASS cdc", "FAIL cdc"))]
        if result.returncode == 0 and verdicts and verdicts[-1].startswith("PASS"):
            continue

        # The FIFO's own assertions stop the simulation before the bench gives its line.
        failed += 1
        if asserts:
            print(f"FAIL cdc depth {depth} skew {skew} ps: a FIFO assertion fired")
        elif not verdicts:
            print(f"FAIL cdc depth {depth} skew {skew} ps: the simulation ended without a verdict "
                  f"(exit {result.returncode})")

    if failed:
        fail(f"{failed} of {len(RUNS)} runs failed")
    print(f"PASS cdc: {len(RUNS)} runs")


if __name__ == "__main__":
    main()
