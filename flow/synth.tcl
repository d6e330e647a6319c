# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the engine partition
# ----------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/engine.tcl

set out_dir             $build_dir/$design
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Run-time copies of the slow views, unpacked for ABC
set lib_copy_dir        $out_dir/lib
file mkdir $lib_copy_dir
set map_libs {}
foreach lib $slow_libs {
    set copy $lib_copy_dir/[file tail [string map {.gz ""} $lib]]
    exec gzip -dcf $lib > $copy
    lappend map_libs $copy
}
set seq_lib [lindex $map_libs 0]

# ABC crashes (status B) on four separate logic libraries, so their cells are
# merged below the header of the first, which they share
set logic_lib           $lib_copy_dir/asap7sc7p5t_logic_LVT_SS.lib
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

foreach lib $map_libs {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib $macro_lib

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

set rtl_files {}
set list_file [open $::env(ENGINE_F)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
        error "RTL file $line in $::env(ENGINE_F) not found"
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

set register_dont_use {}
foreach cell $dont_use_cells {
    lappend register_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$register_dont_use
opt

set abc_constraints $out_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell [lindex $synth_buffer 0]"
# Load of four BUFx2 inputs in fF, as the platform gives ABC
puts $constraint_file "set_load 3.898"
close $constraint_file

set logic_dont_use {}
foreach cell $dont_use_logic {
    lappend logic_dont_use -dont_use $cell
}
abc -script $synth_abc_script -liberty $logic_lib {*}$logic_dont_use \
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
set stat_libs {}
foreach lib [concat $map_libs [list $macro_lib]] {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Summary from the statistics
set stat_file [open $out_dir/synth_stat.rpt]
set cell_count 0
set flop_count 0
set gate_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach line [split [read $stat_file] "\n"] {
    if {![regexp {^\s+(\d+)\s+([0-9][0-9.eE+-]*)\s+(\S+)$} $line -> count area master]} continue
    if {$master ne $macro_master && ![string match *_ASAP7_* $master]} continue
    if {$master eq $macro_master} {
        incr macro_count $count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count $count
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flop_count $count
    }
    if {[string match ICG* $master]} {
        incr gate_count $count
    }
}
close $stat_file

set summary [open $out_dir/synth_summary.rpt w]
puts $summary [format "%-24s %12s" design $design]
puts $summary [format "%-24s %12d" standard_cells $cell_count]
puts $summary [format "%-24s %12d" flip_flops $flop_count]
puts $summary [format "%-24s %12d" clock_gates $gate_count]
puts $summary [format "%-24s %12d" sram_macros $macro_count]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.1f" sram_area_lib_um2 $macro_area]
close $summary
