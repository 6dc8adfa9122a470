#!/usr/bin/env bash
# Band-closed interrupt proof
set -uo pipefail
cd "$(dirname "$0")/.."

change=${1:-eco/band_irq.tcl}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Write the cells of the change as assigns
echo "proving $change"
if ! tclsh eco/band_irq_check.tcl "$change" "$scratch/band_irq_gates.v"; then
  echo "FAIL band_irq_check: cannot write the cells of $change"
  exit 1
fi

# Prove each changed function on its own
passed=0
failed=0
for function in status6 irq_enable6 status_irq response_data6; do
  log=$scratch/$function.log
  yosys -q -l "$log" -p "read_verilog -sv eco/band_irq_check.sv $scratch/band_irq_gates.v; \
    hierarchy -check -top band_irq_check; proc; flatten; opt_clean; \
    sat -verify -prove ${function}_equal 1 -show-inputs" > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
    echo "PASS $function next"
    passed=$((passed + 1))
  else
    echo "FAIL $function next"
    sed -n '/Signal Name/,/^$/p' "$log" | awk 'NR <= 2 || $2 != 0' | head -40
    grep ERROR "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
