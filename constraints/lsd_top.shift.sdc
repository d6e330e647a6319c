# ----------------------------------------------------------------------
# lsd_top.shift.sdc
# Scan-shift constraints of the subsystem top level
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift throughout. This opens every clock gate and selects SI on
# every scan flop, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
