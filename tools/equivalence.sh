#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck
set -euo pipefail

work_dir=$1
netlist=$2
stages=$3
parameters=$4
shift 4
libraries=()
sources=()
for file in "$@"; do
  case $file in
    *.lib|*.lib.gz) libraries+=("$file") ;;
    *) sources+=("$file") ;;
  esac
done

# eqcheck refuses links and inputs in its own folder, so the inputs go one
# folder below a real path
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cd "$work_dir"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference"
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done
gatesyn ref --top prach $parameters --remove-port scan_out "${lib_args[@]}" -o in/reference.v "${sources[@]}"

# Take scan_out off a copy of the netlist, keeping its nets as wires
echo "equivalence: copying the netlist without scan_out"
python3 - "$netlist" in/placed.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",") if port.strip() and port.strip() != "scan_out"]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports) + "\n    "
rest = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
cp -r "$stages" in/stages

# Compare in functional mode from reset: scan_en held low, both clocks
# listed, and the glitch rule off since the design has two clocks. Each
# reset is held for the synchronizer's three stages and more.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'prach'
verilog_design2_top: 'prach'
liberty_files: [${quoted%, }]
mode: replace
golden_x: ${GOLDEN_X:-free}
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: 3000
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: running eqcheck"
eqcheck --config job.yaml
