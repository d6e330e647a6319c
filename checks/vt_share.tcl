# ----------------------------------------------------------------------
# vt_share.tcl
# Threshold flavour count and SLVT share of one level
# ----------------------------------------------------------------------

set limit_pct 32.0
if {[info exists ::env(VT_LIMIT_PCT)] && $::env(VT_LIMIT_PCT) ne ""} {
    set limit_pct $::env(VT_LIMIT_PCT)
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "vt_share: FAIL, database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB)"}] not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Logic cells only. Taps, fillers and decaps take no part in timing and
# would make the share depend on the fill, so they are counted apart.
set count [dict create L 0 R 0 SL 0]
set physical 0
set blocks 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [$master isBlock]} {
        incr blocks
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr count $flavour
    } else {
        lappend unknown [$master getName]
    }
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
puts [format "%-24s %10s %8s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
    puts [format "%-24s %10d %7.2f%%" $name [dict get $count $flavour] $share]
}
puts [format "%-24s %10d" "logic cells" $cells]
puts [format "%-24s %10d" "taps, fillers, decaps" $physical]
puts [format "%-24s %10d" "macros and blocks" $blocks]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set design [$block getName]
if {[llength $unknown] > 0} {
    puts "vt_share: FAIL, [llength $unknown] cells of no known flavour, e.g. [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$cells == 0} {
    puts "vt_share: FAIL, no logic cells in $::env(CHECK_DB)"
    exit 1
}
set slvt_pct [expr {100.0 * [dict get $count SL] / $cells}]
if {$slvt_pct > $limit_pct} {
    puts [format "vt_share: FAIL, %s SLVT %.2f%% of %d cells, above %.1f%%" $design $slvt_pct $cells $limit_pct]
    exit 1
}
puts [format "vt_share: PASS, %s SLVT %.2f%% of %d cells, limit %.1f%%" $design $slvt_pct $cells $limit_pct]
