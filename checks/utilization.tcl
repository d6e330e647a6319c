# ----------------------------------------------------------------------
# utilization.tcl
# Cell and macro utilization of the engine core
# ----------------------------------------------------------------------

set target_pct 53.0
set band_pct   3.0
if {[info exists ::env(UTIL_TARGET_PCT)] && $::env(UTIL_TARGET_PCT) ne ""} {
    set target_pct $::env(UTIL_TARGET_PCT)
}
if {[info exists ::env(UTIL_BAND_PCT)] && $::env(UTIL_BAND_PCT) ne ""} {
    set band_pct $::env(UTIL_BAND_PCT)
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "utilization: FAIL, database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB)"}] not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {width height} {
    return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

# Taps count as cells. Fillers and decaps (class CORE SPACER) do not,
# so that the figure stays comparable after the final stage.
set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set spacer_area [expr {$spacer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "%-24s %12.1f um2" "standard cells" $cell_area]
puts [format "%-24s %12.1f um2 (%d)" "macros" $macro_area $macros]
puts [format "%-24s %12.1f um2" "fillers and decaps" $spacer_area]
puts [format "%-24s %12.1f um2" "core" $core_area]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set design [$block getName]
if {$core_area <= 0} {
    puts "utilization: FAIL, $design has no core area"
    exit 1
}
set low  [expr {$target_pct - $band_pct}]
set high [expr {$target_pct + $band_pct}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "%s %.2f%%, band %.1f%% to %.1f%%" $design $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
    puts "utilization: FAIL, $line"
    exit 1
}
puts "utilization: PASS, $line"
