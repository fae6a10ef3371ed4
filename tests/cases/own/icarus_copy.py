#!/usr/bin/env python3
"""Copy the RTL with the constructs that Icarus 13 cannot elaborate written out."""

import shutil
import sys
from pathlib import Path

# The copy serves only the reset bench's self-test. Each rewrite keeps the logic
# and applies only where its line is still found.
REWRITES = {
    "port/ltl_pkg.sv": [
        ("function automatic logic [31:0][CRC_IN_W-1:0] crc_masks();\n    logic [31:0][CRC_IN_W-1:0] masks;",
         "function automatic logic [32*CRC_IN_W-1:0] crc_masks();\n    logic [32*CRC_IN_W-1:0] masks;"),
        ("masks[out_bit][input_bit] = remainder[out_bit];",
         "masks[out_bit*CRC_IN_W + input_bit] = remainder[out_bit];"),
        ("localparam logic [31:0][CRC_IN_W-1:0] CRC_MASK = crc_masks();",
         "localparam logic [32*CRC_IN_W-1:0] CRC_MASK = crc_masks();"),
        ("next[out_bit] = ^(CRC_MASK[out_bit] & {data, remainder});",
         "next[out_bit] = ^(CRC_MASK[out_bit*CRC_IN_W +: CRC_IN_W] & {data, remainder});"),
    ],
    "port/ltl_xbi.sv": [
        ("entry[read_select][SLOT_W];", "read_select ? entry[1][SLOT_W] : entry[0][SLOT_W];"),
        ("entry[read_select][SLOT_W-1:0];", "read_select ? entry[1][SLOT_W-1:0] : entry[0][SLOT_W-1:0];"),
    ],
    "port/ltl_unpack.sv": [
        ("slot_info[commit_buffer][s] <= commit_desc[4 * (s - 1) + 1 +: 3];",
         "if (commit_buffer) slot_info[1][s] <= commit_desc[4 * (s - 1) + 1 +: 3];"
         " else slot_info[0][s] <= commit_desc[4 * (s - 1) + 1 +: 3];"),
        ("assign info = slot_info[read_buffer][read_slot];",
         "assign info = read_buffer ? slot_info[1][read_slot] : slot_info[0][read_slot];"),
        ("xbe_slot <= slots[read_buffer][read_slot];",
         "xbe_slot <= read_buffer ? slots[1][read_slot] : slots[0][read_slot];"),
    ],
}


def main():
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    applied = 0
    for name, rewrites in REWRITES.items():
        path = copy / name
        text = path.read_text()
        for old, new in rewrites:
            if old in text:
                text = text.replace(old, new)
                applied += 1
        path.write_text(text)
    print(f"icarus_copy: {applied} rewrites in {copy}")


if __name__ == "__main__":
    main()
