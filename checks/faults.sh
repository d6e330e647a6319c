#!/usr/bin/env bash
# ----------------------------------------------------------------------
# faults.sh
# Run each check on a faulty scratch input
# ----------------------------------------------------------------------

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=${FLOW_DIR:-flow}
export BUILD_DIR=${BUILD_DIR:-build}
faults=build/checks/faults
engine_db=${FAULT_ENGINE_DB:-build/lsd_engine/3_place.odb}
cts_db=${FAULT_CTS_DB:-build/lsd_engine/4_cts.odb}
routed_db=${FAULT_ROUTED_DB:-}
if [ -z "$routed_db" ]; then
    for candidate in build/lsd_engine/6_final.odb build/lsd_engine/5_route.odb; do
        [ -f "$candidate" ] && { routed_db=$candidate; break; }
    done
fi
openroad_run="openroad -no_init -exit -threads 4"
selected=${*:-reset_x scan_shift vt_share utilization routing_layers bank_latency port_clock}
escaped=0
broken=0
mkdir -p $faults

# expect_fail NAME LOG COMMAND...: the check must exit non-zero
expect_fail() {
    local name=$1
    local log=$2
    shift 2
    "$@" > "$log" 2>&1
    local status=$?
    grep -E 'FAIL|ERROR' "$log" | head -n 6 | sed 's/^/    /'
    if [ $status -eq 0 ]; then
        echo "faults: $name PASSED on its faulty input, log in $log"
        escaped=$((escaped + 1))
    else
        echo "faults: $name failed as expected (exit status $status)"
    fi
}

cannot() {
    echo "faults: $1, cannot make its faulty input: $2"
    broken=$((broken + 1))
}

# rtl_copy NAME FILE PERL: copy of the RTL with one edit that must apply
rtl_copy() {
    local copy=$faults/$1
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    perl -0pi -e "$3" "$copy/$2"
    ! cmp -s "$2" "$copy/$2"
}

# db_copy FAULT INPUT OUTPUT
db_copy() {
    [ -f "$2" ] || return 1
    FAULT=$1 FAULT_IN=$2 FAULT_OUT=$3 $openroad_run checks/faults.tcl > "${3%.odb}_make.log" 2>&1
}

for check in $selected; do
    echo "faults: $check"
    case $check in

    reset_x)
        # Design review R4: each configuration gate loses its reset enable
        if rtl_copy reset_ingress_gate rtl/top/lsd_ingress.sv \
                's/assign config_enable = config_accept \| ~top_rst_n;/assign config_enable = config_accept;/'; then
            expect_fail "reset_x, ingress gate" $faults/reset_ingress_gate.log \
                env RESET_X_RTL=$faults/reset_ingress_gate RESET_X_DIR=$faults/reset_ingress_gate/sim checks/reset_x.sh
        else
            cannot reset_x "the ingress gate's enable was not found"
        fi
        if rtl_copy reset_sequencer_gate rtl/engine/lsd_sequencer.sv \
                's/\(config_write \|\| !rst_n\)/(config_write)/'; then
            expect_fail "reset_x, sequencer gate" $faults/reset_sequencer_gate.log \
                env RESET_X_RTL=$faults/reset_sequencer_gate RESET_X_DIR=$faults/reset_sequencer_gate/sim checks/reset_x.sh
        else
            cannot reset_x "the sequencer gate's enable was not found"
        fi
        ;;

    scan_shift)
        # Chain 4000th SI tied low, and the SI nets of two flops exchanged
        netlist=build/checks/scan/engine/layout.v
        if [ ! -f "$netlist" ]; then
            checks/scan_shift.sh engine > $faults/scan_netlist.log 2>&1
        fi
        if [ -f "$netlist" ]; then
            mkdir -p $faults/scan
            perl -pe 'if (/\.SI\(/) { $n++; s/\.SI\(([^()]*)\)/.SI(1\x27b0)/ if $n == 4000 }' \
                "$netlist" > $faults/scan/engine_cut.v
            perl -ne 'if (/\.SI\(([^()]*)\)/) { $n++; print "$1\n" if $n == 2000 || $n == 7000 }' \
                "$netlist" > $faults/scan/swap_nets.txt
            first=$(sed -n 1p $faults/scan/swap_nets.txt)
            second=$(sed -n 2p $faults/scan/swap_nets.txt)
            FIRST=$first SECOND=$second perl -pe 'if (/\.SI\(/) { $n++;
                s/\.SI\(([^()]*)\)/.SI($ENV{SECOND})/ if $n == 2000;
                s/\.SI\(([^()]*)\)/.SI($ENV{FIRST})/ if $n == 7000 }' "$netlist" > $faults/scan/engine_swap.v
            expect_fail "scan_shift, link cut" $faults/scan_cut.log \
                checks/scan_shift.sh engine $faults/scan/engine_cut.v
            expect_fail "scan_shift, links swapped" $faults/scan_swap.log \
                checks/scan_shift.sh engine $faults/scan/engine_swap.v
        else
            cannot scan_shift "no engine netlist"
        fi
        ;;

    vt_share)
        if db_copy slvt "$engine_db" $faults/engine_slvt.odb; then
            expect_fail vt_share $faults/vt_share.log env CHECK_DB=$faults/engine_slvt.odb $openroad_run checks/vt_share.tcl
        else
            cannot vt_share "$engine_db"
        fi
        ;;

    utilization)
        if db_copy area "$engine_db" $faults/engine_area.odb; then
            expect_fail utilization $faults/utilization.log env CHECK_DB=$faults/engine_area.odb $openroad_run checks/utilization.tcl
        else
            cannot utilization "$engine_db"
        fi
        ;;

    routing_layers)
        if [ -n "$routed_db" ] && db_copy layer "$routed_db" $faults/routed_layer.odb; then
            expect_fail routing_layers $faults/routing_layers.log \
                env CHECK_DB=$faults/routed_layer.odb ROUTE_LEVEL=engine $openroad_run checks/routing_layers.tcl
        else
            cannot routing_layers "no routed database (${routed_db:-none})"
        fi
        ;;

    bank_latency)
        # The column-2 hop register of the spine is doubled
        if rtl_copy bank_hop_doubled rtl/top/lsd_top.sv 's/(  lsd_xbar_hop #\(\n    \.COLUMN \(2\)\n  \) u_xbar_hop_2 \(\n.*?\n  \);\n)/
                my $hop = $1; (my $extra = $hop) =~ s{u_xbar_hop_2 }{u_xbar_hop_2_extra };
                $extra =~ s{(_out\s*\()(\w+)_2\)}{$1$2_1x)}g; $hop =~ s{(_in\s*\()(\w+)_1(\)|\[)}{$1$2_1x$3}g;
                "  logic [1:0] wr_sel_1x;\n  logic [ADDR_BITS-1:0] wr_addr_1x, rd_addr_1x;\n"
                . "  logic [WORD_BITS-1:0] wr_data_1x;\n"
                . "  logic [3:2] north_wr_en_1x, south_wr_en_1x, north_rd_en_1x, south_rd_en_1x;\n\n"
                . $extra . "\n" . $hop/se'; then
            expect_fail bank_latency $faults/bank_latency.log \
                env BANK_LATENCY_RTL=$faults/bank_hop_doubled BANK_LATENCY_DIR=$faults/bank_hop_doubled/sim checks/bank_latency.sh
        else
            cannot bank_latency "the column-2 hop was not found"
        fi
        ;;

    port_clock)
        if db_copy clock "$cts_db" $faults/engine_clock.odb; then
            expect_fail port_clock $faults/port_clock.log \
                env CHECK_DB=$faults/engine_clock.odb PORT_SDC=constraints/lsd_engine.func.sdc $openroad_run checks/port_clock.tcl
        else
            cannot port_clock "no database after clock tree synthesis ($cts_db)"
        fi
        ;;

    *)
        cannot "$check" "no such check"
        ;;
    esac
done

if [ $escaped -gt 0 ] || [ $broken -gt 0 ]; then
    echo "faults: FAIL, $escaped checks passed a faulty input, $broken faulty inputs not made"
    exit 1
fi
echo "faults: PASS, every check failed on its faulty input"
