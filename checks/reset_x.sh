#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of the top level in Icarus
# ----------------------------------------------------------------------

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
RESET_X_RTL=${RESET_X_RTL:-.}
RESET_X_NETLIST=${RESET_X_NETLIST:-}
RESET_X_MODELS=${RESET_X_MODELS:-}
RESET_X_RUNS=${RESET_X_RUNS:-traffic config}
RESET_X_DIR=${RESET_X_DIR:-build/checks/reset_x}
RESET_X_TIMEOUT=${RESET_X_TIMEOUT:-1800}

fail() {
    echo "reset_x: FAIL, $*"
    exit 1
}

for tool in iverilog vvp yosys; do
    command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$RESET_X_DIR" || fail "cannot create $RESET_X_DIR"

# Paths of a list file, comments and blank lines left out
list_files() {
    local root=$1
    local list=$2
    [ -f "$root/$list" ] || fail "list file $root/$list not found"
    sed -e 's@//.*@@' -e 's@#.*@@' "$root/$list" | awk -v root="$root" 'NF {print root "/" $1}'
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [ -z "$RESET_X_NETLIST" ]; then
    mode=rtl

    # Icarus 13 cannot compile the engine's whole-array assignments, so the
    # engine is elaborated by Yosys (read_slang and proc, no mapping) and
    # the top is read as written. The clock gate and SRAM stay instances.
    engine_files=$(list_files "$RESET_X_RTL" rtl/engine.f) || exit 1
    top_files=$(list_files "$RESET_X_RTL" rtl/top.f) || exit 1
    for file in $engine_files $top_files; do
        [ -f "$file" ] || fail "RTL file $file not found"
    done
    lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    {
        echo "read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
        echo "read_liberty -lib $lib_dir/fakeram7_64x256.lib"
        echo "read_slang $(echo $engine_files) --top lsd_engine"
        echo "hierarchy -top lsd_engine"
        echo "proc"
        echo "opt_clean"
        echo "write_verilog -noattr $RESET_X_DIR/lsd_engine_elab.v"
    } > "$RESET_X_DIR/elaborate.ys"
    TMPDIR=/tmp yosys -q -l "$RESET_X_DIR/elaborate.log" -s "$RESET_X_DIR/elaborate.ys" > /dev/null 2>&1 \
        || fail "Yosys elaboration of the engine failed, see $RESET_X_DIR/elaborate.log"

    sources="$(echo $top_files | tr '\n' ' ') $RESET_X_DIR/lsd_engine_elab.v"
    models=${RESET_X_MODELS:-"tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv"}
else
    mode=netlist

    # Netlists of lsd_top and lsd_engine with the kit's cell models
    sources=$RESET_X_NETLIST
    if [ -z "$RESET_X_MODELS" ]; then
        cells=build/checks/models/asap7_cells.v
        mkdir -p "$(dirname "$cells")"
        "$PYTHON_EXE" checks/kit_models.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
            --out "$cells" > "$RESET_X_DIR/models.log" 2>&1 || fail "cell models not written"
        models="$cells tb/models/fakeram7_64x256.sv"
    else
        models=$RESET_X_MODELS
    fi
fi

for file in $sources $models; do
    [ -f "$file" ] || fail "$file not found"
done

# ----------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------

iverilog -g2012 -o "$RESET_X_DIR/sim.vvp" -s reset_x_tb $sources $models checks/reset_x_tb.sv \
    > "$RESET_X_DIR/build.log" 2>&1 || { grep -v "sorry: constant selects" "$RESET_X_DIR/build.log" | head -20;
                                          fail "iverilog failed, see $RESET_X_DIR/build.log"; }

failed=0
for run in $RESET_X_RUNS; do
    log=$RESET_X_DIR/$run.log
    timeout "$RESET_X_TIMEOUT" vvp -n "$RESET_X_DIR/sim.vvp" "+run=$run" > "$log" 2>&1
    status=$?
    grep -E '^(ERROR|cycle|RESET_X)' "$log" | head -30
    if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS' "$log"; then
        echo "reset_x: run $run failed (exit status $status), log in $log"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of $(echo $RESET_X_RUNS | wc -w) runs on the $mode failed"
echo "reset_x: PASS, runs $RESET_X_RUNS on the $mode"
