# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of the nets that an ECO changed
# ----------------------------------------------------------------------

# Sourced by the engine's and the top's ECO after the fill, with $block,
# $out_dir, the dict $reroute (net name to net) of the nets whose wires
# were removed, and ::summary_lines. It writes $out_dir/eco_drc.rpt and
# sets eco_route_violations.

# The router's schedule: "passes" (one pass for the nets without wires,
# then repair passes where violations are left) or "stock" (the router's
# own schedule). The calling script may set it first.
if {![info exists eco_router]} {
    set eco_router passes
}

# Repair passes stop after this many passes without fewer violations, and
# the nets in the violations left are routed again up to this many times
# (the calling script may set fewer rounds first). A round takes the
# wires of the signal nets that a violation names and of those on the
# standard cells within eco_ripup_halo um of it, up to eco_ripup_limit
# violations: on the top's ECO of the release 1.1 run one M2 spacing
# violation against an engine's edge came back in the same place in two
# rounds that freed the named net alone.
set eco_stall_passes  7
if {![info exists eco_ripup_rounds]} {
    set eco_ripup_rounds 2
}
set eco_ripup_halo    5.0
set eco_ripup_limit   50
set eco_access_attempts 10

# A report of an earlier run must not count for this one
file delete -force $out_dir/eco_drc.rpt

proc eco_violations {} {
    if {![file exists $::out_dir/eco_drc.rpt]} {
        return 0
    }
    set report [open $::out_dir/eco_drc.rpt]
    set count [regexp -all -line {violation type} [read $report]]
    close $report
    return $count
}

# Signal nets named in the router's report of the violations left
proc eco_violation_nets {} {
    set report [open $::out_dir/eco_drc.rpt]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$::block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$::block findNet $name]
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    # Violation boxes in database units, widened by the halo
    set units [[$::block getTech] getDbUnitsPerMicron]
    set halo  [expr {round($::eco_ripup_halo * $units)}]
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline -line \
            {bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)\s*-\s*\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)} $text] {
        lappend boxes [list [expr {round($x0 * $units) - $halo}] [expr {round($y0 * $units) - $halo}] \
                            [expr {round($x1 * $units) + $halo}] [expr {round($y1 * $units) + $halo}]]
    }
    if {[llength $boxes] != [regexp -all -line {violation type} $text]} {
        error "eco_route: [llength $boxes] boxes for [regexp -all -line {violation type} $text]\
               violations in $::out_dir/eco_drc.rpt"
    }
    # Signal nets, clock nets aside, of the standard cells near them
    set near 0
    if {[llength $boxes] <= $::eco_ripup_limit} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set bbox [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    if {![dict exists $nets [$net getName]]} {
                        dict set nets [$net getName] $net
                        incr near
                    }
                }
                break
            }
        }
    }
    set ::eco_ripup_near $near
    return [dict values $nets]
}

# The stock schedule runs its first three passes over the whole block. On
# the engine the first of them, which routes only nets without wires, ran
# as slowly as the first pass of the full route. Here one such pass routes
# the nets without wires, and the passes after it work only where
# violations are left, so that nets away from the changes keep their
# wires. The top's ECO of R-11 spent 28 of its 31 passes at one or two
# violations, so the passes stop once eco_stall_passes brought none fewer.
proc route_changed_nets {} {
    if {$::eco_router eq "stock"} {
        detailed_route -output_drc $::out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
        return
    }
    detailed_route -single_step_dr -output_drc $::out_dir/eco_drc.rpt -verbose 1
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set best  [drt::detailed_route_num_drvs]
    set since 0
    for {set pass 1} {$pass <= 30 && [drt::detailed_route_num_drvs] > 0 && $since < $::eco_stall_passes} {incr pass} {
        set drc_cost [expr {8 << min(($pass - 1) / 7, 2)}]
        drt::step_dr 7 [expr {-(($pass - 1) % 7)}] 8 $drc_cost 32 [expr {2 * $drc_cost}] 0.95 0 0
        set now [drt::detailed_route_num_drvs]
        if {$now < $best} {
            set best  $now
            set since 0
        } else {
            incr since
        }
    }
    drt::step_end
    lappend ::summary_lines [format "%-36s %10d" route_passes $pass]
}

# The router can stop on a pin of a net that kept its wires but lost its
# access point (DRT-1231); that net's wires are then removed and the router
# runs once more, at most eco_access_attempts times. Each stop names one
# pin: the engine's ECO of R-12 (67 new cells) met three, each an SE pin
# beside a new cell. Where violations are left, the wires
# of the signal nets in them are removed and routed again, at most
# eco_ripup_rounds times. With no net changed the router does not run.
set attempt 0
set ripups  0
if {[dict size $reroute]} {
    set attempt 1
    while 1 {
        if {![catch {tee -file $out_dir/eco_route.log route_changed_nets} message]} {
            set left [eco_violations]
            if {!$left || $ripups >= $eco_ripup_rounds} {
                break
            }
            set nets [eco_violation_nets]
            if {![llength $nets]} {
                break
            }
            foreach net $nets {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            incr ripups
            puts "eco: $left violations left, wires of [llength $nets] nets in and near them\
                  ($::eco_ripup_near within $::eco_ripup_halo um) removed (round $ripups)"
            lappend ::summary_lines [format "%-36s %10d" route_violations_round_$ripups $left]
            continue
        }
        set log [open $out_dir/eco_route.log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
        close $log
        if {$attempt >= $eco_access_attempts || ![llength $pins]} {
            error "eco: detailed routing failed: $message"
        }
        foreach {match pin} $pins {
            set net [[$block findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: wires of [$net getName] removed for $pin"
        }
        incr attempt
    }
}
lappend summary_lines [format "%-36s %10d" route_attempts $attempt] \
    [format "%-36s %10d" route_ripup_rounds $ripups]
set eco_route_violations [eco_violations]
