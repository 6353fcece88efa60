source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# A 60 um grid centred on the outline, so that the outermost sites lie at most half a pitch from the edges.
proc sites {span} {
    global bump_pitch
    set count [expr {int(ceil($span / $bump_pitch))}]
    set first [expr {$span / 2 - ($count - 1) * $bump_pitch / 2}]
    set found {}
    for {set i 0} {$i < $count} {incr i} { lappend found [expr {$first + $i * $bump_pitch}] }
    return $found
}
set columns [sites $width]
set rows [sites $height]

# core grid
# Each bump column gets a bundle of M7 straps centred on it, with every strap centre on an M7 track; the net of
# the column's middle-row bump takes the share of the straps that the settings give, spread evenly over the bundle.
# The M6 to M7 cuts are spread to 80 nm because the stock array breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
    set shape [dict get $strap $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $shape width] -spacing [dict get $shape spacing] \
        -pitch [dict get $shape pitch] -offset [dict get $shape offset] -starts_with POWER
}
lassign [track_grid M7] m7_origin m7_pitch
set core_x [microns [[$block getCoreArea] xMin]]
if {[llength $bump_bundles] != [llength $columns]} {
    error "pdn: [llength $bump_bundles] M7 bundles in the settings for [llength $columns] bump columns"
}
set bundle_straps {}
for {set i 0} {$i < [llength $columns]} {incr i} {
    set column [lindex $columns $i]
    lassign [lindex $bump_bundles $i] count major pitch
    set middle_net [expr {($i + 1) % 2 ? "VSS" : "VDD"}]
    set end_net [expr {$middle_net eq "VSS" ? "VDD" : "VSS"}]
    set minor [expr {$count - $major}]
    for {set k 0} {$k < $count} {incr k} {
        set net [expr {(($k + 1) * $minor) / $count > ($k * $minor) / $count ? $end_net : $middle_net}]
        set centre [expr {$column + ($k - ($count - 1) / 2.0) * $pitch}]
        set centre [expr {$m7_origin + round(($centre - $m7_origin) / $m7_pitch) * $m7_pitch}]
        if {abs($centre - $column) > $bump_pad / 2} { error "pdn: M7 strap at $centre um lies outside the pad at $column um" }
        dict incr bundle_straps "$i $net"
        add_pdn_stripe -grid core -layer M7 -nets $net -width $bump_strap_width -pitch [expr {2 * $pitch}] \
            -offset [expr {$centre - $core_x}] -number_of_straps 1 -extend_to_boundary
    }
}
add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks are split into single cuts at every other M3 track, so that their M3 pads sit on the track grid
# and a stack that meets a router marker loses single cuts, not its pad. In run rel-5 one 0.558 um pad at each rail
# sat off the track grid under every strap, and 81 of the 83 router markers were at those pads.
add_pdn_connect -grid core -layers {M2 M5} -split_cuts [list M3 $rail_stack_cut_pitch]
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macro grids
# The core's M5 straps cross the macros, which have their supply rails on M4.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
foreach net {VDD VSS} { check_power_grid -net $net }

# M7 straps on the M7 track grid
# With one net, add_pdn_stripe takes the offset to the strap's centre.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridPatternX 0] m7_grid_origin m7_count m7_grid_pitch
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
            set off_track [expr {(([$shape xMin] + [$shape xMax]) / 2 - $m7_grid_origin) % $m7_grid_pitch}]
            if {$off_track} {
                error "pdn: $net M7 strap at x = [microns [$shape xMin]] um is centred $off_track nm off the M7 tracks"
            }
        }
    }
}

# straps on the M3 track grid
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridPatternX 0] m3_origin m3_count m3_pitch
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
            set off_track [expr {(([$shape xMin] + [$shape xMax]) / 2 - $m3_origin) % $m3_pitch}]
            if {$off_track} {
                error "pdn: $net M5 strap at x = [microns [$shape xMin]] um is centred $off_track nm off the M3 tracks"
            }
        }
    }
}

# pins clear of the grid
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict lappend straps [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $straps $layer]} continue
            foreach rect [dict get $straps $layer] {
                lassign $rect x1 y1 x2 y2
                if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
                    error "pdn: pin [$bterm getName] overlaps a strap on $layer"
                }
            }
        }
    }
}

# feed points
# Site (i, j) feeds VDD when i + j is even and VSS otherwise, on every strap of that net under its pad.
proc m7_straps {net} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
            lappend centres [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
        }
    }
    return [lsort -real -unique $centres]
}
set sources {VDD {} VSS {}}
for {set i 0} {$i < [llength $columns]} {incr i} {
    set column [lindex $columns $i]
    for {set j 0} {$j < [llength $rows]} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set found 0
        foreach centre [m7_straps $net] {
            if {abs($centre - $column) > $bump_pad / 2} continue
            dict lappend sources $net [format {["M7", %.3f, %.3f]} $centre [lindex $rows $j]]
            incr found
        }
        set wanted [dict get $bundle_straps "$i $net"]
        if {$found != $wanted} { error "pdn: $found $net straps under the bump at ($column, [lindex $rows $j]), not $wanted" }
    }
}
set feed [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} { puts $feed "sources.$net = \[[join [dict get $sources $net] {, }]\]" }
close $feed

source flow/track_share.tcl
save_stage pdn
