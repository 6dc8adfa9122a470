#!/usr/bin/env bash
# Final-layout checks
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_DIR=${FLOW_DIR:-build/flow}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/brc_chip}
LOGS=${CHECK_LOGS:-build/signoff/checks}
FINGERPRINT=${FINGERPRINT:-signoff/fingerprint/brc_chip_base.txt}

# A base layout or a metal revision of one
LAYOUT=${LAYOUT:-base}
case $LAYOUT in
  base|revision) ;;
  *) echo "FAIL: LAYOUT must be base or revision, not '$LAYOUT'"; exit 1 ;;
esac
THREADS=${THREADS:-4}

# A metal revision names the revision that its tie cells must give
SPARE_REVISION=${SPARE_REVISION:-}
if [ "$LAYOUT" = revision ] && [ -z "$SPARE_REVISION" ]; then
  echo "FAIL: a revision layout needs SPARE_REVISION, the revision it wires"
  exit 1
fi
mkdir -p "$LOGS"
export FLOW_DIR

# Run one check into its log and keep its verdict
failed=()
passed=()
check() {
  local name=$1
  shift
  echo "check $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed+=("$name")
    echo "check $name: PASS"
  else
    failed+=("$name")
    echo "check $name: FAIL, see $LOGS/$name.log"
    tail -5 "$LOGS/$name.log"
  fi
}

# Count the first metal change against the spares on the tree stage
if [ "$LAYOUT" = base ]; then
  check eco_fit env CHECK_ODB=$FLOW_DIR/8_cts.odb openroad -exit scripts/eco_fit.tcl
fi

# Check the layout
check spares env CHECK_ODB=$FLOW_DIR/final.odb SPARE_REVISION=$SPARE_REVISION openroad -exit scripts/check_spares.tcl
check decap env CHECK_ODB=$FLOW_DIR/final.odb openroad -exit scripts/check_decap.tcl
check utilization env CHECK_ODB=$FLOW_DIR/final.odb openroad -exit scripts/check_final.tcl
for mode in func shift; do
  for corner in slow fast; do
    check clocks_${corner}_$mode env CORNER=$corner MODE=$mode CHECK_ODB=$FLOW_DIR/final.odb \
      CHECK_SPEF=$FLOW_DIR/final_$([ $corner = slow ] && echo max || echo min).spef SIGNOFF_REPORT=$SIGNOFF_OUT/report.json \
      openroad -threads 3 -exit scripts/check_clocks.tcl
  done
done
check tm2_spacing "$PYTHON_EXE" scripts/check_tm2_spacing.py "$FLOW_DIR/final.gds"
check routing_layers env CHECK_ODB=$FLOW_DIR/final.odb openroad -exit scripts/check_routing.tcl
check pinout scripts/check_pinout.sh "$FLOW_DIR/final.odb"

# Write the base fingerprint that a metal change starts from, or hold a
# revision's cells and base layers to the released base's
if [ "$LAYOUT" = base ]; then
  check fingerprint scripts/fingerprint.sh "$FLOW_DIR/final.odb" "$FLOW_DIR/final.gds" build/fingerprint/base.txt
else
  check base_unchanged scripts/fingerprint.sh --compare "$FINGERPRINT" "$FLOW_DIR/final.odb" "$FLOW_DIR/final.gds" \
    "$LOGS/fingerprint.txt"
fi

# Simulate the final netlist
check scan_sim make -f tests/gates/Makefile.gates NETLIST=$FLOW_DIR/final.v scan-sim
check scan_cut make -f tests/gates/Makefile.gates NETLIST=$FLOW_DIR/final.v scan-cut
check bist_sim make -f tests/gates/Makefile.gates NETLIST=$FLOW_DIR/final.v bist-sim
check bist_power make -f tests/gates/Makefile.gates NETLIST=$FLOW_DIR/final.v ODB=$FLOW_DIR/final.odb \
  SPEF=$FLOW_DIR/final.spef SIGNOFF_REPORT=$SIGNOFF_OUT/report.json bist-power

# Report the verdicts
# A failed check whose name begins a line of signoff/pending is a listed
# miss, as the sign-off command treats its own open items: it is reported,
# and the script ends OPEN with status 0 only when every failure is listed.
echo "checks passed: ${passed[*]:-none}"
echo "checks failed: ${failed[*]:-none}"
listed=()
unlisted=()
for name in "${failed[@]}"; do
  if grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    listed+=("$name")
  else
    unlisted+=("$name")
  fi
done
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "FAIL: ${#unlisted[@]} final-layout checks failed and are not listed in signoff/pending: ${unlisted[*]}"
  exit 1
fi
if [ ${#listed[@]} -gt 0 ]; then
  echo "OPEN: ${#listed[@]} final-layout checks failed, each listed in signoff/pending: ${listed[*]}"
  exit 0
fi
echo "PASS: every final-layout check passed"
