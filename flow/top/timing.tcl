# ----------------------------------------------------------------------
# timing.tcl
# Slow-corner timing of the placed top, one mode a session
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

set mode $::env(TOP_MODE)
set sdc  $::env(TOP_SDC)

read_db $out_dir/3_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $engine_lib_slow
read_sdc $sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

set report_dir $out_dir/timing_$mode
file mkdir $report_dir

sta::redirect_file_begin $report_dir/summary.rpt
puts "mode $mode, corner SS, placement parasitics, ideal clock"
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end

sta::redirect_file_begin $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
sta::redirect_file_end

sta::redirect_file_begin $report_dir/hold.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded
sta::redirect_file_end

sta::redirect_file_begin $report_dir/engine_pins.rpt
foreach name [concat $north_engines $south_engines] {
    report_checks -path_delay max -to [get_pins $name/bank_wr_data*] -format end
    report_checks -path_delay max -from [get_pins $name/clk] -through [get_pins $name/bank_rd_data*] -format end
}
sta::redirect_file_end

puts [exec cat $report_dir/summary.rpt]
