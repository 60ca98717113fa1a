#!/usr/bin/env python3
# Mutants of resweep_control around reached_q
"""Write three copies of rtl/resweep_control.sv into a folder.

hold: reached_q is never reset and holds its value while rst_n is low, as
sign-off's mutant 100 of the release 1.6 draw reads.
free: reached_q is never reset and loads at every edge, reset or not.
late: reached_q compares with '>' in place of '>=', a real fault that the
proof must find.
"""

import pathlib
import sys

RESET = """    if (!rst_n) begin
      reached_q <= 1'b0;
      limit_set_q <= 1'b0;
    end else begin
      reached_q <= (pull_count >= pull_limit);
      limit_set_q <= (pull_limit != 8'd0);
    end
  end"""


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    if RESET not in source:
        sys.exit("make_mutants: reached_q's register is not written as expected in " + sys.argv[1])
    forms = {
        "hold": RESET.replace("      reached_q <= 1'b0;\n", ""),
        "free": RESET.replace("      reached_q <= 1'b0;\n", "").replace(
            "      reached_q <= (pull_count >= pull_limit);\n", "") +
            "\n\n  always_ff @(posedge clk) begin\n    reached_q <= (pull_count >= pull_limit);\n  end",
        "late": RESET.replace("(pull_count >= pull_limit)", "(pull_count > pull_limit)"),
    }
    for name, block in forms.items():
        text = source.replace(RESET, block).replace("module resweep_control", "module resweep_control_" + name)
        (out / f"mutant_{name}.sv").write_text(text)
        print(f"make_mutants: wrote {out}/mutant_{name}.sv")


if __name__ == "__main__":
    main()
