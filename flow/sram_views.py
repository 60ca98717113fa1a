#!/usr/bin/env python3
# SRAM views for the flow
"""Copy the kit's SRAM LEF and Liberty into a build folder.

The Liberty copy loses the 0.04 ns max_transition of the address and mask
pins, which no cell can meet, so that the SDC's limit holds there instead.
The LEF copy gains ANTENNAGATEAREA on every input pin, which the kit leaves
out, so that the router's antenna repair sees the gates behind them.
"""

import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
GATE_AREA = "0.06"


def copy_liberty(macro, out):
    source = KIT / "lib" / f"{macro}_TT_1p8V_25C.lib"
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"sram_views: no 0.04 ns limit found in {source}")
    target = out / source.name
    target.write_text(text)
    print(f"sram_views: {target.name}: {count} slew limits removed")


def copy_lef(macro, out):
    source = KIT / "lef" / f"{macro}.lef"
    lines = source.read_text().splitlines(keepends=True)
    result = []
    added = 0
    for line in lines:
        result.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    if added == 0:
        sys.exit(f"sram_views: no input pin found in {source}")
    target = out / source.name
    target.write_text("".join(result))
    print(f"sram_views: {target.name}: {added} input pins given a gate area")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUT_DIR")
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        copy_liberty(macro, out)
        copy_lef(macro, out)


if __name__ == "__main__":
    main()
