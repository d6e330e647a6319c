# ----------------------------------------------------------------------
# view_limits.tcl
# Input slew limit of a partition's timing view
# ----------------------------------------------------------------------

# write_timing_model gives a view's input checks and arcs as scalars,
# taken at the slew that the constraints put on each input. The engine's
# views are written without a driving cell (a driving cell on the clock
# port would count into every arc), so those scalars hold for a sharp edge
# at the pin, and the engine itself was closed with a BUFx2 at each input.
# The view gave its inputs no slew limit either, so the level above could
# bring any slew to a pin without a check. On the release 1.1 run of
# c2389a3 the top drove u_engine_2/scan_in[3] from its input buffer over
# 64.2 fF of wire; the first delay cell inside, 18 um from the pin, saw
# 844 ps of slew and took 278.6 ps, and make flat-timing failed in func at
# SS by 175.6 ps while the top's sign-off on the view passed.
#
# Each input pin of the view but the exempt ones therefore carries a
# max_transition, so that the level above repairs its wires to it and its
# sign-off checks it. The limit bounds how far the view's scalars can be
# off; make flat-timing checks what remains.
#
# The limit is the kit's own: every pin of the ASAP7 cells carries 320 ps.
# On the top placed against views with this limit, repair_design buffered
# 1,222 nets with 4,030 buffers, against 1,204 and 3,961 without it; the
# slews at engine inputs above 320 ps had been 57 (rst_n 6, scan_in 21,
# bank_wr_data 30). Flat timing in func at SS of that placement
# (engines from their tree stage, wires estimated on both levels, the top's
# clock not yet built, so that only differences count) gave u_engine_2's
# worst scan_in path 200 ps more slack than without the limit (scan_in[3]
# 215 ps). A limit of 160 ps gave up to 18 ps less than 320 on those paths
# and took 2,121 more buffers (2,131 nets) at the top.

# Slew limit in the view's time unit (ps) on every input but the clock
set view_input_slew_ps 320.0

# Writes max_transition into every input pin or bus group of the Liberty
# file at path, but those named in exempt, and returns their number. A
# group that already holds a max_transition, or a file with none written,
# is an error.
proc view_limit_input_slew {path limit exempt} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"?1ps"?} $text]} {
        error "view_limits: $path has no time unit of 1ps"
    }
    set lines {}
    set group ""
    set limited 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line match kind name]} {
            set group $name
        } elseif {[regexp {^\s*max_transition\s*:} $line] && $group ne ""} {
            error "view_limits: $path gives $group a max_transition already"
        }
        lappend lines $line
        if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line match indent]
            && $group ne "" && $group ni $exempt} {
            lappend lines "${indent}max_transition : [format %.4f $limit];"
            incr limited
            set group ""
        }
    }
    if {!$limited} {
        error "view_limits: no input pin of $path was given a slew limit"
    }
    set stream [open $path w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    return $limited
}
