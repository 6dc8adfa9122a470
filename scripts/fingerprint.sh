#!/usr/bin/env bash
# Base fingerprint
set -uo pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")

fail() {
  echo "FAIL fingerprint: $1"
  exit 1
}

# Read a fingerprint into an array of items
# Every line must parse, and a fingerprint without instances or base layers
# fails, so that a truncated file never compares clean.
read_items() {
  local file=$1
  local -n items=$2 order=$3
  local number=0 line key value
  while IFS= read -r line; do
    number=$((number + 1))
    [[ $line == "#"* ]] && continue
    if [[ $line =~ ^(instances|dbu|layer\ [^ ]+\ [0-9]+/[0-9]+)\ (.+)$ ]]; then
      key=${BASH_REMATCH[1]}
      value=${BASH_REMATCH[2]}
    else
      fail "cannot parse line $number of $file: $line"
    fi
    case $key in
      instances | layer*) [[ $value =~ ^[0-9]+\ [0-9a-f]{64}$ ]] ;;
      dbu) [[ $value =~ ^[0-9.e+-]+$ ]] ;;
    esac || fail "cannot parse line $number of $file: $line"
    [ -z "${items[$key]:-}" ] || fail "$key appears twice in $file"
    items[$key]=$value
    order+=("$key")
  done < "$file"
  [ -n "${items[instances]:-}" ] || fail "$file has no instances line"
  printf '%s\n' "${order[@]}" | grep -q '^layer ' || fail "$file has no base layer lines"
}

# Take the mode and the files
committed=
output=$root/build/fingerprint/base.txt
if [ "${1:-}" = --compare ]; then
  [ $# -ge 2 ] || fail "usage: fingerprint.sh --compare COMMITTED ODB GDS [OUTPUT]"
  committed=$2
  output=$root/build/fingerprint/rebuild.txt
  shift 2
fi
[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: fingerprint.sh [--compare COMMITTED] ODB GDS [OUTPUT]"
odb=$1
gds=$2
output=${3:-$output}
for input in "$odb" "$gds" ${committed:+"$committed"}; do
  [ -r "$input" ] || fail "cannot read $input"
done
declare -A expected actual
declare -a expected_order actual_order
if [ -n "$committed" ]; then
  [ "$(realpath "$committed")" != "$(realpath -m "$output")" ] || fail "$output would overwrite $committed"
  read_items "$committed" expected expected_order
fi
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
mkdir -p "$(dirname "$output")" || fail "cannot make the folder of $output"
instances=${output%.txt}.instances.txt
layers=$(mktemp)
trap 'rm -f "$layers"' EXIT
rm -f "$output" "$instances"

# List the instances
echo "instances of $odb"
if ! CHECK_ODB=$odb FINGERPRINT_INSTANCES=$instances openroad -exit -no_splash -threads 4 "$scripts/fingerprint.tcl"; then
  fail "scripts/fingerprint.tcl did not finish on $odb"
fi
[ -s "$instances" ] || fail "scripts/fingerprint.tcl wrote no instances for $odb"
count=$(wc -l < "$instances")
sum=$(sha256sum "$instances" | cut -d ' ' -f 1)

# Sum the base layers
echo "base layers of $gds"
if ! "$PYTHON_EXE" "$scripts/fingerprint.py" "$gds" "$layers"; then
  fail "scripts/fingerprint.py did not finish on $gds"
fi
grep -q '^layer ' "$layers" || fail "scripts/fingerprint.py wrote no base layers for $gds"
{
  echo "# Base fingerprint of $odb and $gds, written by scripts/fingerprint.sh"
  echo "instances $count $sum"
  cat "$layers"
} > "$output"
echo "wrote $output and $instances in $SECONDS s"
[ -n "$committed" ] || exit 0

# Compare the two item by item
echo "comparing $output with $committed"
read_items "$output" actual actual_order
declare -A seen
differ=0
total=0
for key in "${expected_order[@]}" "${actual_order[@]}"; do
  [ -z "${seen[$key]:-}" ] || continue
  seen[$key]=1
  total=$((total + 1))
  if [ -z "${actual[$key]:-}" ]; then
    echo "FAIL $key: missing from the rebuild"
  elif [ -z "${expected[$key]:-}" ]; then
    echo "FAIL $key: not in $committed"
  elif [ "${expected[$key]}" != "${actual[$key]}" ]; then
    echo "FAIL $key: ${expected[$key]} committed, ${actual[$key]} rebuilt"
  else
    continue
  fi
  differ=$((differ + 1))
done
if [ "$differ" -gt 0 ]; then
  [ "${expected[instances]}" = "${actual[instances]}" ] || echo "the rebuild's instance list is $instances"
  echo "FAIL fingerprint: $differ of $total items differ from $committed"
  exit 1
fi
echo "PASS fingerprint: all $total items match $committed"
