// ----------------------------------------------------------------------
// top.f
// RTL file list of the top level
// ----------------------------------------------------------------------
rtl/common/lsd_pkg.sv
rtl/common/lsd_clock_gate.sv
rtl/top/lsd_reset_pipe.sv
rtl/top/lsd_ingress.sv
rtl/top/lsd_scheduler.sv
rtl/top/lsd_xbar_hop.sv
rtl/top/lsd_return_hop.sv
rtl/top/lsd_response.sv
rtl/top/lsd_top.sv
