#!/bin/bash
# Four-state check of brc_chip with Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
override=${1:-}
work=$root/build/tb/xcheck
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root" || exit 1

# Build the kit cell models when they are missing
if [ ! -f build/models/sg13g2_cells.v ]; then
  tests/models/make_cell_models.sh build/models || exit 1
fi

# Take the RTL list from design.json; files in an optional folder argument replace those of the same name
rtl=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    echo "xcheck: $file replaced by $override/$(basename "$file")"
    rtl+=("$override/$(basename "$file")")
  else
    rtl+=("$file")
  fi
done

# Concurrent assertions are left out, since Icarus does not take them
echo "xcheck: compiling ${#rtl[@]} RTL files with Icarus"
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$work/brc_xcheck" -s brc_xcheck_tb \
    tests/xcheck/brc_xcheck_tb.sv "${rtl[@]}" \
    build/models/sg13g2_cells.v tests/models/sg13g2_slgcp_1.v tests/xcheck/sg13g2_io_pads.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1; then
  head -20 "$work/compile.log"
  echo "XCHECK FAIL: the design does not compile in Icarus"
  exit 1
fi

# Run and judge the verdict line
echo "xcheck: simulating"
timeout 600 vvp -n "$work/brc_xcheck" > "$work/run.log" 2>&1
cat "$work/run.log"
grep -qx "XCHECK PASS" "$work/run.log"
