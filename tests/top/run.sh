#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Build and run the top-level unit test
# ----------------------------------------------------------------------

set -euo pipefail

repo_dir=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo_dir"

build_dir=build/top/unit
standin=tests/top/lsd_engine_model.sv
gate_model=tb/models/ICGx1_ASAP7_75t_L.sv
checker=rtl/top/lsd_top_checker.sv
testbench=tests/top/lsd_top_unit_tb.sv

fail() {
    echo "run.sh: $*" >&2
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for file in "$standin" "$gate_model" "$checker" "$testbench" rtl/top.f; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------
# Build and run one copy of the RTL
# ----------------------------------------------------------------------

# run_test NAME RTL_ROOT: prints PASS or FAIL and the first error line
run_test() {
    local name=$1
    local rtl_root=$2
    local work=$build_dir/$name
    local sources=()
    local line

    mkdir -p "$work"
    while read -r line; do
        case "$line" in
            ""|"//"*|"#"*) continue ;;
        esac
        [ -f "$rtl_root/$line" ] || fail "$name: missing $rtl_root/$line"
        sources+=("$rtl_root/$line")
    done < rtl/top.f
    sources+=("$gate_model" "$standin" "$rtl_root/$checker" "$testbench")

    if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-MULTIDRIVEN -O2 --top-module lsd_top_unit_tb \
            -Mdir "$work/obj" -o lsd_top_unit_tb "${sources[@]}" \
            > "$work/build.log" 2>&1; then
        fail "$name: build failed, see $work/build.log"
    fi

    set +e
    timeout 600 "$work/obj/lsd_top_unit_tb" > "$work/run.log" 2>&1
    local status=$?
    set -e

    if [ $status -eq 0 ] && grep -q "^RESULT: PASS" "$work/run.log"; then
        echo "PASS"
    else
        echo "FAIL (exit $status): $(grep -m1 -E 'ERROR|Assertion failed|RESULT' "$work/run.log" || echo 'no result line')"
    fi
}

# ----------------------------------------------------------------------
# Design as written
# ----------------------------------------------------------------------

result=$(run_test design .)
echo "design: $result"
[[ $result == PASS ]] || fail "unit test failed, see $build_dir/design/run.log"
grep -E "^(cycles|pin|latency)" "$build_dir/design/run.log"

# ----------------------------------------------------------------------
# Faulty copies, each of which must fail
# ----------------------------------------------------------------------

# name|file|sed expression
mutants=(
    "release_early|rtl/top/lsd_scheduler.sv|s/ENTRY_OFFSET = 10;/ENTRY_OFFSET = 11;/"
    "hold_ignores_flight|rtl/top/lsd_ingress.sv|s/(phase == 2'd0) \& drained;/(phase == 2'd0);/"
    "ready_late_in_reset|rtl/top/lsd_ingress.sv|s/assign reset_clear = rst_n \& /assign reset_clear = /"
    "budget_unclamped|rtl/top/lsd_ingress.sv|s/if (budget_field > 6'(BUDGET_MAX)) begin/if (1'b0) begin/"
    "read_hop_skipped|rtl/top/lsd_top.sv|s/north_rd_en_2\[2\], north_rd_en_1\[1\]/north_rd_en_1[2], north_rd_en_1[1]/"
    "return_hop_skipped|rtl/top/lsd_top.sv|s/.north_chain (north_chain\[3\])/.north_chain (north_chain[2])/"
    "config_slot_late|rtl/top/lsd_ingress.sv|s/config_write    = hold_write \& (phase == 2'd1);/config_write    = hold_write \& (phase == 2'd2);/"
)

escaped=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file expression <<< "$entry"
    copy=$build_dir/mutants/$name/src
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    sed -i "$expression" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        fail "mutant $name: expression did not change $file"
    fi
    result=$(run_test "mutants/$name" "$copy")
    echo "mutant $name: $result"
    if [[ $result == PASS ]]; then
        escaped=$((escaped + 1))
    fi
done

[ $escaped -eq 0 ] || fail "$escaped faulty copies passed the unit test"
echo "run.sh: unit test passed, every faulty copy failed"
