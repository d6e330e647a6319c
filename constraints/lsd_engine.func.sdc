# ----------------------------------------------------------------------
# lsd_engine.func.sdc
# Functional mode constraints of the engine
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lsd_engine.common.sdc]

# ----------------------------------------------------------------------
# Bank interface
# ----------------------------------------------------------------------

# Budgets for a hop register in the spine or the outer strip at most one
# engine column away (Vasteras-LSD Flow, section 4)
set bank_inputs [get_ports {bank_wr_en bank_wr_sel[*] bank_wr_addr[*] \
                            bank_wr_data[*] bank_rd_en bank_rd_addr[*]}]
set bank_outputs [get_ports {bank_rd_data[*]}]

# A request hop changes its output no earlier than 20 ps after the
# engine's mean clock arrival at FF (Vasteras-LSD Specification, Clocking)
set_input_delay  {*}$outside -max 600 $bank_inputs
set_input_delay  {*}$outside -min 20  $bank_inputs
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max 600 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# ----------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]

set_input_delay  {*}$outside -max 600 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
