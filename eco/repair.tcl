# repair of the patched layout by the flow's ECO stage
# flow/eco.tcl repairs setup, hold and slew on the patched layout as it does on release 1.2's. Its legalization
# locks every placed cell but those whose master changed beyond its flavour, and on the patched layout such a cell
# may be one of release 1.2, which must not move: in trial eco1-17 the stage sized up seven of them as slew
# drivers and the legalizer moved them by a site or a row (frozen placement). The legalization is therefore
# wrapped here. A cell of release 1.2 that the stage sized up stays where it is, locked, if its new outline
# overlaps no locked cell and no other grown cell of release 1.2 in its row (trial eco1-20: a kept buffer
# overlapped a locked cell of the patch) and stays in the core; otherwise it goes back to its own drive strength at
# its new flavour, and the stage's reroute leaves its nets alone.
source flow/setup.tcl
set start_file [open $build_dir/start_cells.txt]
set eco_start_cells {}
foreach name [split [read $start_file] \n] {
    if {$name ne ""} { dict set eco_start_cells $name 1 }
}
close $start_file
if {![dict size $eco_start_cells]} { error "eco: no start cells in $build_dir/start_cells.txt" }

rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
    global eco_start_cells masters
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows {}
    set grown {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name $inst]
        if {[dict exists $eco_start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} { lappend grown $inst }
    }
    set kept 0
    set restored {}
    foreach inst $grown {
        set name [$inst getName]
        set box [$inst getBBox]
        set fits [expr {[$box xMax] <= [$core xMax]}]
        foreach other [dict get $rows [$box yMin]] {
            lassign $other left right other_name other_inst
            # a new cell that the legalizer may still move is no obstacle; another grown cell of release 1.2
            # is one at its grown size
            if {$other_name eq $name || ([$other_inst getPlacementStatus] eq "PLACED"
                && ![dict exists $eco_start_cells $other_name])} continue
            if {[$box xMin] < $right && [$box xMax] > $left} { set fits 0 }
        }
        if {$fits} {
            incr kept
        } else {
            set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
            set own [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $masters $name] "_ASAP7_75t_$flavour"]
            set master [$db findMaster $own]
            if {$master eq "NULL"} { set master [$db findMaster [dict get $masters $name]] }
            $inst swapMaster $master
            lappend restored $name
        }
        $inst setPlacementStatus LOCKED
    }
    puts "eco: [llength $grown] cells of release 1.2 sized beyond their flavour: $kept kept in place,\
        [llength $restored] given their own drive back[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
    flow_detailed_placement {*}$args
}

source flow/eco.tcl
