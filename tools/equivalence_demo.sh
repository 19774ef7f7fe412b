#!/bin/bash
# Equivalence check of a netlist with one gate changed
set -euo pipefail

demo_dir=$(realpath -m "$1")
netlist=$2
shift 2
if [[ $demo_dir == / || -z $demo_dir ]]; then
  echo "equivalence-demo: no demo folder given" >&2
  exit 4
fi
rm -rf "$demo_dir"
mkdir -p "$demo_dir"

# Change the gate before the register port's acknowledge flop into its dual
# A fault there reaches reg_ack a few cycles after reset, so the check can
# show it with a short trace. A fault deep in the datapath also fails the
# job, but only when the search runs out of time, without a trace.
echo "equivalence-demo: changing the gate before u_regs.ack_q"
python3 - "$netlist" "$demo_dir/changed.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"\\u_regs\.ack_q\$\S*\s+\(.*?\.D\((\S+?)\)", text, re.S)
net = flop.group(1)
driver = re.search(r"^ (\w+) (\S+) \((?:(?!;).)*?\.Y\(" + re.escape(net) + r"\)\);", text, re.S | re.M)
cell, instance = driver.group(1), driver.group(2)
duals = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3",
         "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
kind = re.match(r"[A-Z]+\d", cell).group(0)
if kind not in duals:
    sys.exit(f"equivalence-demo: {instance} is a {cell}, which has no dual in the table")
changed = duals[kind] + cell[len(kind):]
start = driver.start(1)
text = text[:start] + changed + text[start + len(cell):]
open(sys.argv[2], "w").write(text)
print(f"equivalence-demo: {instance} on net {net} changed from {cell} to {changed}")
PY
diff "$netlist" "$demo_dir/changed.v" || true

# Run the same job on the changed netlist, which must end not equivalent
status=0
bash "$(dirname "$0")/equivalence.sh" "$demo_dir/check" "$demo_dir/changed.v" "$@" || status=$?
case $status in
  1)
    echo "equivalence-demo: the changed netlist failed as it should"
    ;;
  0)
    echo "equivalence-demo: the changed netlist passed, so the check missed the change"
    exit 1
    ;;
  *)
    echo "equivalence-demo: the check ended without a verdict (exit $status)"
    exit 1
    ;;
esac
