# ----------------------------------------------------------------------
# sta_search.tcl
# Pre-placement timing estimate of the search core
# ----------------------------------------------------------------------

set lib_dir             $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir             $::env(OUT_DIR)

foreach lib [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz] {
    read_liberty $lib
}
read_verilog $out_dir/lsd_search.v
link_design lsd_search

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The unit's inputs come from loader registers and its outputs go to
# LLR unit registers, so half a period is given to each side
set_input_delay 625 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 625 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -format full -digits 1 > $out_dir/timing_max.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out_dir/timing_reg.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full -digits 1 >> $out_dir/timing_reg.rpt
report_tns > $out_dir/timing_summary.rpt
report_wns >> $out_dir/timing_summary.rpt
