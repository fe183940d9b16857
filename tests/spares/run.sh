#!/usr/bin/env bash
# The spare check on a good database and on damaged copies of it
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:?usage: run.sh DATABASE SCAN_CHAINS WORK_DIR}
chains=${2:?usage: run.sh DATABASE SCAN_CHAINS WORK_DIR}
work=${3:?usage: run.sh DATABASE SCAN_CHAINS WORK_DIR}
threads=${THREADS:-4}

command -v openroad > /dev/null || { echo "spares test: openroad not found"; exit 1; }
for file in "$good" "$chains"; do
  [ -s "$file" ] || { echo "spares test: $file missing"; exit 1; }
done
mkdir -p "$work"
failed=0

check() {
  SPARE_DB=$1 CHAIN_TABLE=$chains openroad -no_init -exit -threads "$threads" scripts/check_spares.tcl > "$2" 2>&1
}

# Good database
if check "$good" "$work/good.log" && grep -q '^Spares: .*: pass$' "$work/good.log"; then
  echo "good: $(tail -n 1 "$work/good.log")"
else
  tail -n 20 "$work/good.log"
  echo "good: FAILED on $good (log $work/good.log)"
  failed=1
fi

# Damaged copies
DAMAGE_DB=$good DAMAGE_DIR=$work openroad -no_init -exit tests/spares/damage.tcl > "$work/damage.log" 2>&1
for copy in coverage ties clocks; do
  [ -s "$work/$copy.odb" ] || { tail -n 20 "$work/damage.log"; echo "spares test: no damaged copy $copy"; exit 1; }
done

expect() {
  local copy=$1
  shift
  if check "$work/$copy.odb" "$work/$copy.log"; then
    echo "$copy: the check passed a damaged database (log $work/$copy.log)"
    failed=1
    return
  fi
  for message in "$@"; do
    if ! grep -qF -- "$message" "$work/$copy.log"; then
      tail -n 20 "$work/$copy.log"
      echo "$copy: no failure reading \"$message\" (log $work/$copy.log)"
      failed=1
      return
    fi
  done
  echo "$copy: rejected, $(tail -n 1 "$work/$copy.log")"
}

expect coverage "_nand2_0 is missing" "um of every complete group"
expect ties "is not tied: net" "has a load"
expect clocks "carries clock clk" "is on a scan chain"

[ "$failed" -eq 0 ] && echo "spares test: pass" || echo "spares test: FAILED"
exit "$failed"
