source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
load_stage_corners drt
read_timing
foreach corner $corners { read_spef -corner $corner $build_dir/drt.spef }

# The constraints are read before the parasitics, so the register from which the port budgets count is picked on
# estimates and the ECO does not see the AXI port misses that sign-off reports. Picked on the extracted parasitics
# (trial eco-5), it put about 700 more hold buffers on the AXI inputs, and the ECO's router left 466 markers.
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
report_stage eco_before
report_port_skew clk $port_skew_ports

# A routed database that meets timing at both corners, with no slew or capacitance miss, is kept as it is.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "eco: no misses, database unchanged"
    save_stage eco
    exit
}

# repair
# Only new and resized cells may move, so every placed cell is locked around the legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# setup
# Setup is repaired by threshold-voltage swaps alone, ahead of the incremental route. The flavours of a cell share
# its pin shapes, so a swapped cell keeps its wires. In run rel-5 the repair also resized cells and swapped pins,
# and the nets on those cells, taken out and routed again, came back up to 59 um longer; the ECO's +5 ps became
# -79.8 ps (study eco-3). repair_timing -sequence vt_swap crashed (signal 11) on the routed database, so every data
# cell on a path within the margin moves one flavour faster (R to L, L to SL), and the paths are timed again.
proc swap_flavours {margin passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
        set swapped {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} continue
                set cell [$pin instance]
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} continue
                set inst [sta::sta_to_db_inst $cell]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] all base flavour]} continue
                if {[string match ICG* $base]} continue
                set clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
                }
                if {$clock} continue
                replace_cell $cell ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
                dict set swapped $name 1
            }
        }
        puts [format "eco: flavour pass %d, %d endpoints within %.1f ps, %d cells swapped, worst slack %.1f ps" \
            $pass [llength $paths] $margin [dict size $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {![dict size $swapped]} break
    }
}
swap_flavours $eco_setup_margin_ps $eco_flavour_passes

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
set rejoined [remove_scan_input_chains $scan_input_chain_limit]

# Slew and capacitance are repaired on the extracted parasitics (run rel-2 left 94 pins over the slew limit at the
# slow corner; nothing repaired slew after detailed routing then).
repair_design
# Drivers whose loads see too much slew on the extracted parasitics move to the next larger cell of the same
# function and flavour. repair_design judges the nets on a wire load here (EST-0027: it found 7 of the 37 pins over
# the limit in trial eco-4) and, with the routed parasitics as its source, stopped on nets that have no global
# route (RSZ-0074).
proc size_slew_drivers {passes} {
    global dont_use
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set report $::build_dir/eco.slew.rpt
        report_check_types -max_slew -violators > $report
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set sized {}
        foreach line $lines {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} continue
            set driver {}
            foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $other direction] eq "output"} { set driver $other }
            }
            if {$driver eq "" || [$driver is_top_level_port]} continue
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            if {[dict exists $sized $cell_name]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} continue
            set area [get_property [get_lib_cells -of_objects $cell] area]
            set best {}
            foreach candidate [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
                set candidate_name [get_name $candidate]
                if {![regexp "^${function}x(p?\[0-9\]+f?)_ASAP7_75t_$flavour\$" $candidate_name]} continue
                set skip 0
                foreach pattern $dont_use { if {[string match $pattern $candidate_name]} { set skip 1 } }
                if {$skip} continue
                set candidate_area [get_property $candidate area]
                if {$candidate_area <= $area} continue
                if {$best eq "" || $candidate_area < [lindex $best 1]} { set best [list $candidate_name $candidate_area] }
            }
            if {$best eq ""} continue
            replace_cell $cell [lindex $best 0]
            dict set sized $cell_name [lindex $best 0]
        }
        puts "eco: slew pass $pass, [dict size $sized] drivers sized up, [sta::max_slew_violation_count] pins over the aim"
        if {![dict size $sized]} break
    }
}

# Loads that still see too much slew are split off behind a buffer placed among them.
proc buffer_slew_loads {buffer_cell} {
    set report $::build_dir/eco.slew.rpt
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set loads {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    dict for {net pins} $loads {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location -buffer_name eco_slew_$count \
            -net_name eco_slew_net_$count
        incr count
    }
    puts "eco: $count slew buffers inserted, [sta::max_slew_violation_count] pins over the aim on a wire load"
}
# The nets of resized drivers and new buffers are routed again, and the new wires can take a load back over the
# limit: in trial eco-6 two loads of a driver that the sizing had brought under 320 ps read 325.2 and 323.5 ps on
# the extracted final layout. The sizing and the buffers therefore aim below the limit, which is then set back.
set_max_transition [expr {$eco_slew_limit_ps * (1.0 - $eco_slew_margin_pct / 100.0)}] [current_design]
size_slew_drivers $eco_slew_passes
buffer_slew_loads $eco_slew_buffer
set_max_transition $eco_slew_limit_ps [current_design]

# Hold buffers may not cost setup: in rel-5 two of them, on flop outputs ahead of their whole fanout, made 20
# setup misses.
repair_timing -hold -hold_margin $hold_margin_ps

# A cell whose master changed beyond its flavour may grow into its neighbours, so it is unlocked for the
# legalization too (trial eco-2 left 21 overlaps of upsized cells, which the fill stage refused).
proc footprint {master} { return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] }
proc reshaped {name inst} {
    global masters
    return [expr {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]}]
}
foreach inst [$block getInsts] {
    if {[reshaped [$inst getName] $inst]} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement -verbose

# The wires of every net on a new or reshaped cell are taken out, so that the router connects them afresh.
set changed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {![reshaped [$inst getName] $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach iterm $rejoined { dict set changed [[$iterm getNet] getName] [$iterm getNet] }

# scan-enable nets
# In run rel-4 and trial eco-2 the router stopped on a scan-enable pin next to a new hold buffer, on a net that the
# ECO had not touched, and routed once the wires of every scan-enable net of the scan flops were taken out. Those
# nets are rerouted from the start.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
}
# The router stopped on a pin without access point (DRT-1231) in runs rel-2 to rel-5 wherever a kept net's wire
# ended on a router tile seam at its own pin (study grid-2). flow/seams.py lists those nets, and they are
# routed afresh.
set seam_file [open $build_dir/eco_seams.txt]
foreach name [split [string trim [read $seam_file]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: seam net $name not found" }
    dict set changed $name $net
}
close $seam_file
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
set_thread_count $drt_threads

# Should the router still stop on a pin that has no access point (DRT-1231), the stage takes out the wires of
# every net on the cells around that pin and routes again. Taking out the nets on that pin of every cell of the
# same master, as before, was too much for the ECO's passes: 8,890 nets in run rel-11, which ended with 937
# markers (and 11,006 in rel-5). After the last attempt the detailed-routed database is kept without the ECO, and
# the log says so.
set attempts 0
set handled {}
while {[catch {detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter $eco_end_iteration -verbose 1} message]} {
    incr attempts
    puts "eco: routing attempt $attempts failed: $message"
    set log [open $build_dir/eco.log r]
    set text [read $log]
    close $log
    set fresh {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {![dict exists $handled $pin]} { lappend fresh $pin }
    }
    if {$attempts >= $eco_route_attempts || ![regexp {DRT-1231} $message] || ![llength $fresh]} {
        puts "eco: routing of the ECO failed; the detailed-routed database is kept without the ECO's repairs"
        file copy -force $build_dir/drt.odb $build_dir/eco.odb
        file mtime $build_dir/eco.odb [clock seconds]
        exit
    }
    foreach pin $fresh {
        dict set handled $pin 1
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set term [string range $pin [expr {$cut + 1}] end]
        if {$inst eq "NULL"} { puts "eco: instance of $pin not found"; continue }
        set count 0
        set box [$inst getBBox]
        set reach [dbu $eco_retry_reach]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
                [$near yMax] < [$box yMin] - $eco_retry_rows * [$box getDY] || [$near yMin] > [$box yMax] + $eco_retry_rows * [$box getDY]} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr count
                }
            }
        }
        puts "eco: $pin has no access point; wires of $count nets on the cells around it taken out"
    }
}

# An ECO of thousands of cells may not route clean: on the rel-2 database 3,540 hold buffers left 6,191 markers
# after the router's last pass, against 225 of detailed routing. The ECO's routing is kept only if it leaves at
# most the allowance more markers than detailed routing did; otherwise the detailed-routed database is kept.
proc markers {file} {
    set channel [open $file r]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
set eco_markers [markers $build_dir/eco.drc.rpt]
set drt_markers [markers $build_dir/drt.drc.rpt]
puts "eco: $eco_markers routing markers after the ECO, $drt_markers after detailed routing"
if {$eco_markers > $drt_markers + $eco_marker_allowance} {
    puts "eco: the ECO's routing leaves more markers than allowed; the detailed-routed database is kept without the ECO's repairs"
    file copy -force $build_dir/drt.odb $build_dir/eco.odb
    file mtime $build_dir/eco.odb [clock seconds]
    exit
}
save_stage eco
