#!/usr/bin/env bash
# Pinout document check
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-${CHECK_ODB:-build/flow/final.odb}}
document=${PINOUT_DOC:-doc/pinout.rst}
echo "checking $document against $odb"
for input in "$odb" "$document"; do
  if [ ! -r "$input" ]; then
    echo "PINOUT CHECK FAIL: cannot read $input"
    exit 1
  fi
done

# Regenerate the page into a scratch file, naming the run that the page names
run=$(sed -n 's/^The tables come from the final database of \(.*\)\.$/\1/p' "$document")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if ! CHECK_ODB=$odb PINOUT_RUN=$run PINOUT_FILE=$scratch/pinout.rst openroad -exit -no_splash scripts/pinout.tcl > "$scratch/pinout.log" 2>&1; then
  cat "$scratch/pinout.log"
  echo "PINOUT CHECK FAIL: scripts/pinout.tcl did not finish on $odb"
  exit 1
fi
grep -E '^(west|north|east|south) edge|^wrote' "$scratch/pinout.log"

# Compare it with the committed page
if ! diff -u "$document" "$scratch/pinout.rst"; then
  echo "PINOUT CHECK FAIL: $document differs from $odb, regenerate it with scripts/pinout.tcl"
  exit 1
fi
echo "PINOUT CHECK PASS"
