#!/bin/sh
# Equivalence of a layout netlist with the RTL
#
# Environment: EQ_DIR (work folder), EQ_NETLIST, EQ_STAGES (synthesis
# stages for hints), EQ_RTL, EQ_LIBS, EQ_THREADS.
set -eu

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$EQ_DIR/in"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in/stages"
cp -r "$EQ_STAGES" "$work/in/stages"

# Reference from the RTL, without the scan outputs that only layout drives
echo "equivalence.sh: writing the reference"
gatesyn ref --top digne_orr $(for lib in $EQ_LIBS; do printf ' --lib %s' "$lib"; done) \
  --remove-port scan_out --ignore-assertions --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $EQ_RTL > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs
echo "equivalence.sh: copying the netlist without scan_out"
python3 - "$EQ_NETLIST" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+digne_orr\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"output\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
if count != 1:
    sys.exit("equivalence.sh: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PY

libs=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'digne_orr'
verilog_design2_top: 'digne_orr'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_smp', 'clk_ref', 'clk_pay', 'clk_apb']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQ_THREADS
budget_wall_s: 1800
JOB

echo "equivalence.sh: proving $EQ_NETLIST against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence.sh: equivalent" ;;
  1) echo "equivalence.sh: NOT equivalent, see $work/run.log" ;;
  *) echo "equivalence.sh: no answer (exit $status), see $work/run.log" ;;
esac
exit $status
