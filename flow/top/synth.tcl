# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the subsystem top level
# ----------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/top.tcl

file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# ABC reads no gzip, so the slow views are unpacked into the build folder
set lib_copy_dir        $out_dir/lib
file mkdir $lib_copy_dir
set map_libs {}
foreach lib $slow_libs {
    set copy $lib_copy_dir/[file tail [string map {.gz ""} $lib]]
    exec gzip -dcf $lib > $copy
    lappend map_libs $copy
}
set seq_lib [lindex $map_libs 0]

# The SCL cache in the temp folder is shared by concurrent runs
libcache -scl -dir $out_dir/scl_cache

foreach lib $map_libs {
    read_liberty -lib -overwrite $lib
}

# The engines stay black boxes with the ports of their own Liberty
read_liberty -lib $engine_lib_slow

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

set rtl_files {}
set list_file [open $synth_rtl_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
        error "RTL file $line in $synth_rtl_list not found"
    }
    lappend rtl_files $line
}
close $list_file

read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -top $design -flatten -noabc
opt_clean -purge

# Register cells take the names of the wires they drive
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_constraints $out_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell [lindex $synth_buffer 0]"
puts $constraint_file "set_load 3.898"
close $constraint_file

# ABC finds no inverter when the kit's logic libraries are given one by
# one, and then maps ~c & d as c & d without a warning beyond its genlib
# reader's. The libraries are merged below the header of the first, as
# at the engine.
set logic_lib $lib_copy_dir/asap7sc7p5t_logic_LVT_SS.lib
set merged [open $logic_lib w]
foreach lib [lrange $map_libs 1 end] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set first_cell [string first "\n  cell (" $text]
    if {$lib eq [lindex $map_libs 1]} {
        puts -nonewline $merged [string range $text 0 [expr {$first_cell - 1}]]
    }
    puts -nonewline $merged [string range $text $first_cell [expr {[string last "\}" $text] - 1}]]
}
puts $merged "\n\}"
close $merged

abc -script $synth_abc_script -liberty $logic_lib {*}$dont_use_args \
    -constr $abc_constraints -D $synth_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_hi -locell {*}$synth_tie_lo
insbuf -buf {*}$synth_buffer

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

tee -o $out_dir/synth_check.rpt check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat -liberty $seq_lib -liberty $logic_lib -liberty $engine_lib_slow

# Eight engines, each kept whole
select -assert-count 8 t:$engine_master

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
