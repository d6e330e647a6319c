# ----------------------------------------------------------------------
# synth_search.tcl
# Yosys estimate of the search core at the slow corner
# ----------------------------------------------------------------------

yosys -import

set root                $::env(ROOT)
set out_dir             $::env(OUT_DIR)
set lib_dir             $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period_ps           1250

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# ABC reads no gzip and fails on separate logic libraries, so the slow
# views are unpacked and the logic cells merged under one header
set lib_copy_dir        $out_dir/lib
file mkdir $lib_copy_dir
set seq_lib             $lib_copy_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
exec cp $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $seq_lib

set logic_lib           $lib_copy_dir/asap7sc7p5t_logic_LVT_SS.lib
set merged [open $logic_lib w]
set first 1
foreach name {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    set text [exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz]
    set first_cell [string first "\n  cell (" $text]
    if {$first} {
        puts -nonewline $merged [string range $text 0 [expr {$first_cell - 1}]]
        set first 0
    }
    puts -nonewline $merged [string range $text $first_cell [expr {[string last "\}" $text] - 1}]]
}
puts $merged "\n\}"
close $merged

read_liberty -lib $seq_lib
read_liberty -lib $logic_lib

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

read_slang --top lsd_search --ignore-assertions -D SYNTHESIS \
    $root/rtl/common/lsd_pkg.sv \
    $root/rtl/common/lsd_clock_gate.sv \
    $root/rtl/engine/lsd_path_store.sv \
    $root/rtl/engine/lsd_node_store.sv \
    $root/rtl/engine/lsd_cand_list.sv \
    $root/rtl/engine/lsd_expand.sv \
    $root/rtl/engine/lsd_search.sv
setattr -unset init
hierarchy -check -top lsd_search

# ----------------------------------------------------------------------
# Synthesis and mapping
# ----------------------------------------------------------------------

synth -top lsd_search -flatten -noabc
opt_clean -purge

# Register cells take the names of the wires they drive
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_* -dont_use SDF* -dont_use ICG*
opt

set constraint_file [open $out_dir/abc.constr w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.898"
close $constraint_file

abc -liberty $logic_lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
    -constr $out_dir/abc.constr -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $out_dir/synth_stat.rpt stat -liberty $seq_lib -liberty $logic_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/lsd_search.v
