// ----------------------------------------------------------------------
// engine.f
// RTL file list of the engine partition
// ----------------------------------------------------------------------
rtl/common/lsd_pkg.sv
rtl/common/lsd_clock_gate.sv
rtl/engine/lsd_sram_bank.sv
rtl/engine/lsd_bank_port.sv
rtl/engine/lsd_loader.sv
rtl/engine/lsd_expand.sv
rtl/engine/lsd_node_store.sv
rtl/engine/lsd_path_store.sv
rtl/engine/lsd_cand_list.sv
rtl/engine/lsd_search.sv
rtl/engine/lsd_llr_unit.sv
rtl/engine/lsd_sequencer.sv
rtl/engine/lsd_engine.sv
