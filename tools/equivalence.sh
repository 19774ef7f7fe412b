#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck
set -euo pipefail

# eqcheck refuses a working folder reached through a link, and build/ is one
work_dir=$(realpath -m "$1")
netlist=$2
hints=$3
parameters=$4
shift 4
if [[ $work_dir == / || -z $work_dir ]]; then
  echo "equivalence: no work folder given" >&2
  exit 4
fi

libraries=()
sources=()
for file in "$@"; do
  case $file in
    *.lib|*.lib.gz) libraries+=("$file") ;;
    *) sources+=("$file") ;;
  esac
done

# Keep the inputs one folder below the working folder, which eqcheck requires
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cd "$work_dir"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference"
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done
gatesyn ref --top prach $parameters --remove-port scan_out "${lib_args[@]}" \
  --findings in/findings.txt -o in/reference.v "${sources[@]}"

# Choose how an x of the reference counts
# The RTL reads past the end of two tables (the octant table of the root
# generator and the scan word buffer), which the reference writes as x and
# synthesis fills with any value. Under golden_x: free the search for a
# relation runs out of time on these, so dont_care is taken wherever the
# findings name an x, as gatesyn's own rule for its reference asks.
x_findings=$(grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt || true)
if [[ -n $x_findings ]]; then
  golden_x=dont_care
  echo "equivalence: the reference holds x, so golden_x is dont_care:"
  echo "$x_findings" | sed 's/^/  /'
else
  golden_x=free
  echo "equivalence: the reference holds no x, so golden_x is free"
fi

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
cp -r "$hints" in/hints

# Compare in functional mode from reset
# scan_en is held low, both clocks are listed, and the glitch rule is off
# since the design has two clocks. The clock gates that synthesis inferred
# stand for the enables of their registers (clock_gates: as_enables), as the
# hints ask, so the proof takes each gate's function as an enable and leaves
# the gated clock's pulse shape to timing. Each reset is held for the synchronizer's
# three stages and more. A passing run takes under a minute, but a netlist
# with a fault took seven minutes to find its trace, and 300 s ended without
# one, so the budget is 600 s. A run that ends without a verdict fails.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'prach'
verilog_design2_top: 'prach'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock_gates: as_enables
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 8
hints: ['in/hints']
threads: ${THREADS:-4}
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: running eqcheck in $work_dir"
status=0
eqcheck --config job.yaml || status=$?

# Summarize the report
if [[ ! -f report.json ]]; then
  echo "equivalence: eqcheck wrote no report (exit $status)"
  exit $status
fi
python3 - report.json <<'PY' || true
import json, sys
report = json.load(open(sys.argv[1]))
resources = report.get("resources") or {}
print(f"equivalence: {report['verdict']} (exit {report['exit_code']}) in {resources.get('wall_s', 0):.0f} s")
stores = (report.get("counted") or {}).get("stores")
if stores:
    print(f"equivalence: registers {stores[0]} in the reference, {stores[1]} in the netlist")
for reason in report.get("reasons", []):
    print(f"equivalence: {reason['code']}: {reason['detail']}")
for point in (report.get("diagnosis") or {}).get("failing", [])[:8]:
    print(f"equivalence: differs at {point['golden']} / {point['candidate']}, values {point['values']}")
PY
exit $status
