#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh
# One flat sta session of a check, with a time limit
# ----------------------------------------------------------------------

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 SCRIPT REPORT" >&2
    exit 2
fi
script=$1
report=$2
name=$(basename "$script" .tcl)
log=${report%.rpt}.log

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BUILD_DIR=${BUILD_DIR:-build}
export TMPDIR=/tmp
export FLAT_REPORT=$report
timeout_s=${FLAT_TIMEOUT_S:-3600}

command -v sta >/dev/null || fail "sta not found"
command -v flock >/dev/null || fail "flock not found"
[ -f "$script" ] || fail "script $script not found"
mkdir -p "$(dirname "$report")" || fail "cannot create the folder of $report"
rm -f "$report"

# A session takes about 10 GB, so sessions wait for each other on a lock.
# A run that times out, crashes or ends without a verdict fails.
lock=${FLAT_LOCK:-/tmp/lsd_flat_sta.lock}
start=$(date +%s)
flock "$lock" timeout "$timeout_s" sta -no_init -no_splash -threads 4 -exit "$script" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
    fail "no result after $timeout_s s, log in $log"
fi
verdict=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -n 1)
if [ -z "$verdict" ]; then
    tail -n 20 "$log"
    fail "sta ended with status $status and no verdict, log in $log"
fi

echo "$name: session of $seconds s, log in $log"
if [ -f "$report" ]; then
    sed -n '/^Drivers without parasitics/,$p' "$report"
else
    grep -E '^(FAULT|NOTE) ' "$log"
    echo "$verdict"
fi
if [[ $verdict != "$name: PASS"* ]]; then
    exit 1
fi
[ $status -eq 0 ] || fail "sta ended with status $status after its verdict, log in $log"
