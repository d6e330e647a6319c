#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Build and run the engine testbench
# ----------------------------------------------------------------------

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

engine_f=${ENGINE_F:-rtl/engine.f}
out_dir=${ENGINE_TB_DIR:-build/engine/tb}
seeds=${SEEDS:-"1 2 3"}
list_size=${LIST_SIZE:-$(sed -n 's/.*localparam int LIST_SIZE *= *\([0-9]*\);.*/\1/p' rtl/common/lsd_pkg.sv)}

fail() {
    echo "ENGINE FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f model/lsd_model.py ] || fail "reference model model/lsd_model.py not found"
[ -f "$engine_f" ] || fail "file list $engine_f not found"
[ -n "$list_size" ] || fail "LIST_SIZE not found in rtl/common/lsd_pkg.sv"
while read -r line; do
    case "$line" in ""|"#"*|"//"*) continue ;; esac
    [ -f "$line" ] || fail "RTL file $line from $engine_f not found"
done < "$engine_f"

mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

verilator --binary --timing --assert -j 0 \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
    --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    --top-module lsd_engine_tb -GLIST="$list_size" --Mdir "$out_dir/obj" -o lsd_engine_tb \
    -f "$engine_f" tb/models/*.sv tests/engine/lsd_engine_tb.sv \
    > "$out_dir/build.log" 2>&1 || { tail -40 "$out_dir/build.log"; fail "testbench build failed"; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

status=0
for seed in $seeds; do
    cases="$out_dir/cases_$seed.txt"
    log="$out_dir/run_$seed.log"
    python3 tests/engine/gen_engine_cases.py --seed "$seed" --list-size "$list_size" --out "$cases" ${GEN_ARGS:-} \
        || fail "case generation failed for seed $seed"
    timeout 600 "$out_dir/obj/lsd_engine_tb" +cases="$cases" +verilator+seed+"$seed" \
        +verilator+rand+reset+2 > "$log" 2>&1
    sim_status=$?
    # Verilator's own closing lines start with "- "
    grep -v "^- " "$log" | tail -8
    if [ $sim_status -ne 0 ] || ! grep -q "^ENGINE PASS" "$log"; then
        echo "seed $seed failed (exit status $sim_status), log in $log"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "ENGINE PASS (seeds $seeds, list size $list_size)"
else
    echo "ENGINE FAIL"
fi
exit $status
