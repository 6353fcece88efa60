set check utilization
source scripts/common.tcl
set floorplan [argument FLOORPLAN]
set netlist [argument NETLIST]
set target 0.52
set aspect_limits {1.0 1.3}
source flow/settings.tcl

load_design $floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# core less the macros' LEF footprints
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$macros == 0} { fail "no macros in $floorplan" }

# standard cells of the scan netlist
if {![file exists $netlist]} { fail "no netlist $netlist" }
set channel [open $netlist]
set cells 0
set cell_area 0.0
set unknown {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master_name]} continue
    if {$master_name in {module input output inout wire assign}} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { dict incr unknown $master_name; continue }
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
if {[dict size $unknown]} { fail "cells of $netlist without LEF: [dict keys $unknown]" }
if {$cells == 0} { fail "no standard cells in $netlist" }

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %d cells of %.1f um2 in %s, core of %s %.1f um2 less %d macros of %.1f um2, outline %.3f x %.3f um" \
    $cells $cell_area $netlist $floorplan $core_area $macros $macro_area [microns [$die dx]] [microns [$die dy]]]
figure utilization_pct [format %.2f [expr {100 * $utilization}]]
figure outline_aspect [format %.3f $aspect]

set misses {}
if {abs($utilization - $target) > $utilization_tolerance} {
    lappend misses [format "starting utilization %.2f%% outside %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
}
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
    lappend misses [format "aspect %.3f outside %s to %s" $aspect {*}$aspect_limits]
}
if {[llength $misses]} { fail [join $misses ", "] }
pass
