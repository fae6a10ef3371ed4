#!/usr/bin/env python3
"""Flush a random pattern through every scan chain of a stitched ltl_port netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
VERSIONS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# The Liberty clock gate is a statetable, which read_liberty leaves out, so its
# model is written here: a latch open while CLK is low, then an AND.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(reason):
    print(f"FAIL scan_shift: {reason}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if header:
            bit, clock, scan_in, scan_out, count = header.groups()
            if not bit == scan_in == scan_out:
                fail(f"{path}:{number}: chain {bit} is not on scan_in[{bit}] and scan_out[{bit}]")
            chains.append({"bit": int(bit), "clock": clock, "count": int(count), "members": []})
        elif chains and re.fullmatch(r"\S+", line):
            chains[-1]["members"].append(line)
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if chain["count"] != len(chain["members"]):
            fail(f"chain {chain['bit']} lists {len(chain['members'])} flops under a count of {chain['count']}")
    bits = sorted(chain["bit"] for chain in chains)
    if bits != list(range(len(bits))):
        fail(f"chains {bits} are not numbered from 0 without gaps")
    return sorted(chains, key=lambda chain: chain["bit"])


def escaped(name):
    return "\\" + name + " "


def cut_chain(netlist, chain, out):
    # Open the SI pin of the middle flop, as a broken stitch would leave it.
    member = chain["members"][len(chain["members"]) // 2]
    text = netlist.read_text()
    start = text.find(escaped(member) + "(")
    if start < 0:
        start = text.find(escaped(member) + " (")
    if start < 0:
        fail(f"cut: instance {member} is not in {netlist}")
    end = text.find(");", start)
    body = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", body)
    if count != 1:
        fail(f"cut: {member} has {count} SI connections")
    out.write_text(text[:start] + cut + text[end:])
    print(f"scan_shift: chain {chain['bit']} cut at {member} (stage {len(chain['members']) // 2 + 1})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, help="cut this chain in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    for path in (netlist, Path(args.chains)):
        if not path.is_file():
            fail(f"{path} is not there")
    print(f"input: netlist {netlist}")
    print(f"input: chains {args.chains}")
    chains = read_chains(args.chains)
    if len(chains) != 6:
        fail(f"the testbench drives 6 chains, the list has {len(chains)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.cut is not None:
        cut = out / "cut_netlist.v"
        cut_chain(netlist, chains[args.cut], cut)
        netlist = cut

    # cell models from the slow Liberty of every flavour
    libraries = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    reads = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, version in VERSIONS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = libraries / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{version}{suffix}"
            if not path.is_file():
                fail(f"Liberty {path} is not there")
            reads.append(f"read_liberty -ignore_miss_func {path}")
    models = out / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {models}"])],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys read_liberty failed: {result.stderr.strip().splitlines()[-1:]}")
    defined = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", netlist.read_text(), re.M))
    # Taps and fill have no pins and no Liberty function.
    gates = out / "extra_cells.v"
    gates.write_text("".join(ICG_MODEL.format(name=name) for name in sorted(used - defined)
                             if name.startswith("ICG"))
                     + "".join(f"module {name} ();\nendmodule\n" for name in sorted(used - defined)
                               if re.match(r"(TAPCELL|FILLER|DECAP)", name)))
    missing = sorted(name for name in used - defined if not re.match(r"(ICG|TAPCELL|FILLER|DECAP)", name))
    if missing:
        fail(f"no model for {len(missing)} cells: {missing[:6]}")

    binary = out / "scan.vvp"
    compile_log = out / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "ltl_scan_tb",
                             str(models), str(gates), str(netlist), str(HERE / "ltl_scan_tb.sv")],
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
        fail(f"Icarus cannot read the netlist: {errors[:3]}")

    plusargs = [f"+length{chain['bit']}={chain['count']}" for chain in chains]
    try:
        result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (out / "shift.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|FIGURE) ", line)]
    print("\n".join(lines))
    passed = [line for line in lines if line.startswith("PASS chain")]
    if result.returncode or len(passed) != len(chains):
        print(f"FAIL scan_shift: {len(chains) - len(passed)} of {len(chains)} chains do not return their pattern")
        sys.exit(1)
    print(f"PASS scan_shift: every chain of {netlist.name} returns its pattern "
          f"({sum(chain['count'] for chain in chains)} stages)")


if __name__ == "__main__":
    main()
