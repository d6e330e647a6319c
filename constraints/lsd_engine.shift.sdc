# ----------------------------------------------------------------------
# lsd_engine.shift.sdc
# Scan shift mode constraints of the engine
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lsd_engine.common.sdc]

# ----------------------------------------------------------------------
# Scan and bank interfaces
# ----------------------------------------------------------------------

set shift_inputs [get_ports {scan_en scan_in[*] rst_n bank_wr_en bank_wr_sel[*] \
                             bank_wr_addr[*] bank_wr_data[*] bank_rd_en \
                             bank_rd_addr[*]}]
set shift_outputs [get_ports {scan_out[*] bank_rd_data[*]}]

set shift_bank_inputs [get_ports {bank_wr_en bank_wr_sel[*] bank_wr_addr[*] \
                                  bank_wr_data[*] bank_rd_en bank_rd_addr[*]}]

# Request hops as in the functional mode
set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $shift_inputs
set_input_delay  {*}$outside -min 0 [get_ports {scan_en scan_in[*] rst_n}]
set_input_delay  {*}$outside -min 20 $shift_bank_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
