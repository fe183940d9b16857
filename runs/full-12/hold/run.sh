#!/bin/bash
# Hold buffers of the clock tree stage grouped by cause, optionally against release 1.1
set -euo pipefail

usage="usage: $0 BUILD_FLOW OUT [RELEASE_BEFORE_HOLD_ODB]
Runs from the repository root with the flow's environment (FLOW_HOME, LIB_DIR, THREADS, SDC, FAST_LIBS).
BEFORE_HOLD_DB and HOLD_DB reuse databases made before, with STAGE_LOG their stage log (BUILD_FLOW/logs/cts.log).
RELEASE_HOLD_DB and RELEASE_STAGE_LOG default to 4_cts_hold.odb and logs/cts.log beside release 1.1's database."

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

need_file() {
  [[ -s $1 ]] || fail "$1 not found or empty"
}

[[ $# -eq 2 || $# -eq 3 ]] || fail "$usage"
build_flow=$1
out=$2
release=${3:-}
here=$(dirname "$0")

for name in FLOW_HOME THREADS SDC FAST_LIBS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
export LIB_DIR=${LIB_DIR:-$build_flow/lib}
ls "$LIB_DIR"/*.lib > /dev/null 2>&1 || fail "no Liberty files in $LIB_DIR"
need_file flow/setup.tcl
need_file flow/cts.tcl
need_file "$SDC"
mkdir -p "$out/build/reports"

# Stage and reports write here, never into the build given
export BUILD_DIR=$out/build OUT_DIR=$out/build

openroad_step() {
  local script=$1 log=$2
  echo "run.sh: $script, log $log"
  openroad -no_init -exit -threads "$THREADS" "$script" > "$log" 2>&1 || {
    tail -20 "$log" >&2
    fail "$script failed"
  }
}

python_step() {
  local output=$1
  shift
  python3 "$@" > "$output" || fail "$1 failed"
  need_file "$output"
}

# Stage up to its hold repair, on a copy of the build
# The checkout's flow/cts.tcl is cut at run time rather than copied. Its hold
# repair line then runs between the two writes, as it runs in the stage.
if [[ -n ${BEFORE_HOLD_DB:-} ]]; then
  before_hold=$BEFORE_HOLD_DB
  [[ -n ${HOLD_DB:-} ]] || fail "HOLD_DB must be set with BEFORE_HOLD_DB"
  hold=$HOLD_DB
  stage_log=${STAGE_LOG:-$build_flow/logs/cts.log}
else
  need_file "$build_flow/3_place.odb"
  grep -q '^repair_timing -hold' flow/cts.tcl || fail "no hold repair line in flow/cts.tcl"
  cp "$build_flow/3_place.odb" "$out/build/"
  {
    sed -e 's|^source \[file dirname \[info script\]\]/setup.tcl$|source flow/setup.tcl|' \
      -e '/^repair_timing -hold/,$d' flow/cts.tcl
    echo 'write_db $build/4_cts_before_hold.odb'
    grep '^repair_timing -hold' flow/cts.tcl
    echo 'write_db $build/4_cts_hold.odb'
  } > "$out/cts_before_hold.tcl"
  grep -qx 'source flow/setup.tcl' "$out/cts_before_hold.tcl" || fail "flow/cts.tcl no longer sources setup.tcl beside it"
  openroad_step "$out/cts_before_hold.tcl" "$out/cts_before_hold.log"
  before_hold=$out/build/4_cts_before_hold.odb
  hold=$out/build/4_cts_hold.odb
  stage_log=$out/cts_before_hold.log
fi
need_file "$before_hold"
need_file "$hold"
need_file "$stage_log"

# Hold paths and buffers of one build
analyse() {
  local before_hold=$1 hold=$2 prefix=$3
  DB=$before_hold OUTPUT=$prefix openroad_step "$here/hold_paths.tcl" "$prefix.hold_paths.log"
  need_file "$prefix.hold_ff.json"
  need_file "$prefix.hold_ss.json"
  DB=$hold OUTPUT=$prefix.hold_buffers.tsv openroad_step "$here/hold_buffers.tcl" "$prefix.hold_buffers.log"
}

# Release 1.1, the same way
release_option=()
if [[ -n $release ]]; then
  need_file "$release"
  release_hold=${RELEASE_HOLD_DB:-$(dirname "$release")/4_cts_hold.odb}
  release_log=${RELEASE_STAGE_LOG:-$(dirname "$release")/logs/cts.log}
  need_file "$release_hold"
  need_file "$release_log"
  mkdir -p "$out/release"
  analyse "$release" "$release_hold" "$out/release/4_cts_before_hold"
  python_step "$out/release/groups.txt" "$here/hold_groups.py" "$out/release/4_cts_before_hold" \
    "$out/release/4_cts_before_hold.hold_buffers.tsv" "$release_log"
  release_option=(--release "$out/release/4_cts_before_hold.hold_endpoints.tsv")
fi

prefix=$out/4_cts_before_hold
analyse "$before_hold" "$hold" "$prefix"
python_step "$out/groups.txt" "$here/hold_groups.py" "$prefix" "$prefix.hold_buffers.tsv" "$stage_log" \
  "${release_option[@]}"
need_file "$prefix.hold_endpoints.tsv"

# This build's endpoints timed in release 1.1
top_option=()
if [[ -n $release ]]; then
  tail -n +2 "$prefix.hold_endpoints.tsv" | cut -f 1 > "$out/endpoints.txt"
  need_file "$out/endpoints.txt"
  DB=$release ENDPOINTS=$out/endpoints.txt OUTPUT=$out/release_paths \
    openroad_step "$here/release_paths.tcl" "$out/release_paths.log"
  python_step "$out/compare.txt" "$here/compare.py" "$prefix.hold_endpoints.tsv" "$out/release_paths"
  top_option=(--release "$out/release_paths")
fi

python_step "$out/top_groups.txt" "$here/top_groups.py" "$prefix.hold_endpoints.tsv" "$prefix.hold_ff.json" \
  "${top_option[@]}"
python_step "$out/leaves.txt" "$here/leaves.py" "$prefix.hold_endpoints.tsv" "$prefix.hold_ff.json"
python_step "$out/leaf_estimate.txt" "$here/leaf_estimate.py" "$prefix.hold_endpoints.tsv" "$prefix.hold_ff.json"
head -4 "$out/groups.txt"
