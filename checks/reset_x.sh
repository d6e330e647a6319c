#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of the top level in Icarus
# ----------------------------------------------------------------------

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

level=${1:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
RESET_X_RTL=${RESET_X_RTL:-.}
RESET_X_ENGINE=${RESET_X_ENGINE:-}
RESET_X_TOP=${RESET_X_TOP:-}
RESET_X_RUNS=${RESET_X_RUNS:-traffic config}
RESET_X_TIMEOUT=${RESET_X_TIMEOUT:-3600}

fail() {
    echo "reset_x: FAIL, $*"
    exit 1
}

case "$level" in
    rtl|engine|top) ;;
    *)
        echo "usage: checks/reset_x.sh [rtl|engine|top]"
        fail "unknown level $level"
        ;;
esac
if [ "$level" = rtl ]; then
    RESET_X_DIR=${RESET_X_DIR:-build/checks/reset_x}
else
    RESET_X_DIR=${RESET_X_DIR:-build/checks/reset_x_$level}
fi

for tool in iverilog vvp yosys; do
    command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$RESET_X_DIR" || fail "cannot create $RESET_X_DIR"

# Paths of a list file in $listed, comments and blank lines left out
read_list() {
    local root=$1
    local list=$2
    [ -f "$root/$list" ] || fail "list file $root/$list not found"
    listed=$(sed -e 's@//.*@@' -e 's@#.*@@' "$root/$list" | awk -v root="$root" 'NF {print root "/" $1}')
    for file in $listed; do
        [ -f "$file" ] || fail "RTL file $file not found"
    done
}

# The final netlist of a block, or the placed database before it exists
default_netlist() {
    local block=$1
    if [ -f "build/$block/6_final.v" ]; then
        echo "build/$block/6_final.v"
    else
        echo "build/$block/3_place.odb"
    fi
}

# Netlist of a database or Verilog file in $netlist. A database is
# copied first, because a flow run may rewrite it.
read_netlist() {
    local name=$1
    local input=$2
    [ -f "$input" ] || fail "$input not found"
    netlist=$input
    if [[ "$input" == *.odb ]]; then
        command -v openroad >/dev/null || fail "openroad not found"
        cp "$input" "$RESET_X_DIR/$name.odb" || fail "cannot copy $input"
        netlist=$RESET_X_DIR/$name.v
        printf '%s\n' "read_db $RESET_X_DIR/$name.odb" "write_verilog $netlist" > "$RESET_X_DIR/write_$name.tcl"
        openroad -no_init -exit -threads 1 "$RESET_X_DIR/write_$name.tcl" > "$RESET_X_DIR/write_$name.log" 2>&1 \
            || fail "write_verilog of $input failed, see $RESET_X_DIR/write_$name.log"
    fi
    [ -s "$netlist" ] || fail "netlist $netlist is empty"
    echo "reset_x: $name netlist $netlist from $input"
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [ "$level" = top ]; then
    read_netlist top "${RESET_X_TOP:-$(default_netlist lsd_top)}"
    top_sources=$netlist
else
    read_list "$RESET_X_RTL" rtl/top.f
    top_sources=$listed
fi

if [ "$level" != rtl ]; then
    read_netlist engine "${RESET_X_ENGINE:-$(default_netlist lsd_engine)}"
    engine_sources=$netlist
else
    # Icarus 13 cannot compile the engine's whole-array assignments, so the
    # engine is elaborated by Yosys (read_slang and proc, no mapping). The
    # clock gate and SRAM stay instances.
    read_list "$RESET_X_RTL" rtl/engine.f
    engine_files=$listed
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
    engine_sources=$RESET_X_DIR/lsd_engine_elab.v
fi

# Any netlist brings the kit's cell models, which include the clock gate
if [ "$level" = rtl ]; then
    models="tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv"
else
    cells=$RESET_X_DIR/asap7_cells.v
    "$PYTHON_EXE" checks/kit_models.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
        --out "$cells" > "$RESET_X_DIR/models.log" 2>&1 || fail "cell models not written, see $RESET_X_DIR/models.log"
    models="$cells tb/models/fakeram7_64x256.sv"
fi

sources="$(echo $top_sources) $engine_sources"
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

[ $failed -eq 0 ] || fail "$failed of $(echo $RESET_X_RUNS | wc -w) runs at level $level failed"
echo "reset_x: PASS, runs $RESET_X_RUNS at level $level"
