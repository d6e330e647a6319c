#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bank_latency.sh
# Bank access latency of all eight engines in Verilator
# ----------------------------------------------------------------------

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

BANK_LATENCY_RTL=${BANK_LATENCY_RTL:-.}
BANK_LATENCY_DIR=${BANK_LATENCY_DIR:-build/checks/bank_latency}

fail() {
    echo "bank_latency: FAIL, $*"
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$BANK_LATENCY_DIR" || fail "cannot create $BANK_LATENCY_DIR"

# Real engines, the top as written and its assertion checker bound in
sources=()
for list in rtl/engine.f rtl/top.f; do
    [ -f "$BANK_LATENCY_RTL/$list" ] || fail "list file $BANK_LATENCY_RTL/$list not found"
    while read -r file; do
        [ -f "$BANK_LATENCY_RTL/$file" ] || fail "RTL file $BANK_LATENCY_RTL/$file not found"
        case " ${sources[*]} " in
            *" $BANK_LATENCY_RTL/$file "*) ;;
            *) sources+=("$BANK_LATENCY_RTL/$file") ;;
        esac
    done < <(sed -e 's@//.*@@' -e 's@#.*@@' "$BANK_LATENCY_RTL/$list" | awk 'NF {print $1}')
done
checker=$BANK_LATENCY_RTL/rtl/top/lsd_top_checker.sv
[ -f "$checker" ] || fail "assertion checker $checker not found"
sources+=(tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv "$checker" checks/bank_latency_tb.sv)

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module bank_latency_tb -Mdir "$BANK_LATENCY_DIR/obj" -o bank_latency_tb \
    "${sources[@]}" > "$BANK_LATENCY_DIR/build.log" 2>&1 \
    || { tail -n 20 "$BANK_LATENCY_DIR/build.log"; fail "Verilator build failed, see $BANK_LATENCY_DIR/build.log"; }

log=$BANK_LATENCY_DIR/run.log
# Assertion failures are counted but do not stop the run, so that the
# measured latencies are printed too
timeout 600 "$BANK_LATENCY_DIR/obj/bank_latency_tb" +verilator+error+limit+1000 > "$log" 2>&1
status=$?
grep -E '^ERROR|Assertion failed' "$log" | head -n 8
grep -E '^(engine|BANK_LATENCY)' "$log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $log"
grep -q 'Assertion failed' "$log" && fail "the top's checker reported a failed assertion, see $log"
grep -q '^BANK_LATENCY PASS$' "$log" || fail "see $log"
echo "bank_latency: PASS, 7 cycles for every engine"
