source flow/settings/cts.tcl

# The stages after placement repair and report at the slow and the fast corner in one session.
proc load_stage_corners {stage} {
    global build_dir kit_dir vt_repair macro_masters corners
    define_corners {*}$corners
    suppress_message STA 1212
    foreach corner $corners {
        foreach vt $vt_repair {
            foreach group {AO INVBUF OA SIMPLE SEQ} { read_liberty -corner $corner $kit_dir/lib/${group}_${vt}_$corner.lib }
        }
        foreach macro $macro_masters { read_liberty -corner $corner $kit_dir/lib/$macro.lib }
    }
    read_lef $kit_dir/lef/tech.lef
    foreach vt $vt_repair { read_lef $kit_dir/lef/cells_$vt.lef }
    foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
    read_db $build_dir/$stage.odb
}

proc read_timing {} {
    global scan_enable_port
    set ::clock_tree_built 1
    read_constraints func
    unset_case_analysis [get_ports $scan_enable_port]
    set_wire_rc -clock -layer M5
}

# slack at each corner, the worst paths and the area, under build/hix/<stage>.*
proc report_stage {stage} {
    global build_dir corners
    set report $build_dir/$stage
    report_tns > $report.slack.rpt
    report_worst_slack -max >> $report.slack.rpt
    report_worst_slack -min >> $report.slack.rpt
    set channel [open $report.slack.rpt a]
    foreach corner $corners {
        foreach {kind limit} {setup max hold min} {
            puts $channel [format "%s %s %.1f" $kind $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] $limit] * 1e12}]]
        }
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
    report_design_area > $report.area.rpt
    puts "$stage: [join [split [string trim [exec cat $report.slack.rpt]] \n] {, }]"
}

# Setup repair can string dozens of buffers onto a scan input, whose net then misses setup at the core period.
# Chains of single-load buffers longer than the limit that end on a scan input are taken out.
# It returns the scan inputs whose nets changed.
proc remove_scan_input_chains {limit} {
    set removed {}
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        set chain {}
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads != 1} break
            lappend chain [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        if {[llength $chain] > $limit} {
            lappend removed {*}$chain
            lappend inputs [$inst findITerm SI]
        }
    }
    if {[llength $removed]} { remove_buffers {*}$removed }
    puts "scan inputs: [llength $removed] chained buffers removed"
    return $inputs
}

# Clock pins, at any tree level, whose driver also drives registers or macros: the cluster drivers of the tree.
proc cluster_drivers {clock_port} {
    set drivers {}
    set pending [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
                lappend pending [[[$iterm getInst] findITerm $output] getNet]
            } else {
                lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $sinks] && [$net getFirstOutput] ne "NULL"} { lappend drivers [list [$net getFirstOutput] $sinks] }
    }
    return $drivers
}

# Every net of the clock trees, from the given clock ports through the tree's buffers and clock gates.
proc clock_tree_nets {clock_ports} {
    set block [ord::get_db_block]
    set nets {}
    set pending [lmap port $clock_ports { [$block findBTerm $port] getNet }]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                set output [[[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $nets
}

# Delay buffers go in front of the cluster drivers that the routed tree reaches early, up to its latest register.
# Macros, clocked early on purpose, are left out of the latest arrival.
proc pad_clusters {clock_port pad_master pad_delay tolerance} {
    global block
    set clusters {}
    foreach driver [cluster_drivers $clock_port] {
        lassign $driver output sinks
        set latest 0.0
        set arrivals {}
        foreach sink $sinks {
            if {[[[[ord::get_db_block] findInst [lindex $sink 0]] getMaster] isBlock]} continue
            set arrival [get_property [get_pins [join $sink /]] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                set latest [expr {max($latest, $arrival)}]
                lappend arrivals $arrival
            }
        }
        if {$latest > 0} { lappend clusters [list [$output getInst] $latest $arrivals] }
    }
    set target [tcl::mathfunc::max {*}[lmap cluster $clusters {lindex $cluster 1}]]
    set pads 0
    set before {}
    set after {}
    foreach cluster $clusters {
        lassign $cluster inst latest arrivals
        set count [expr {max(0, int(floor(($target - $latest - $tolerance) / $pad_delay)))}]
        lappend before {*}$arrivals
        foreach arrival $arrivals { lappend after [expr {$arrival + $count * $pad_delay}] }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set parent [$input getNet]
            set pad [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $pad_master] clock_route_pad_$pads]
            set net [odb::dbNet_create [ord::get_db_block] clock_route_pad_$pads]
            $net setSigType CLOCK
            [$pad findITerm A] connect $parent
            [$pad findITerm Y] connect $net
            $input disconnect
            $input connect $net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            incr pads
        }
    }
    puts [format "clock: latest register %.1f ps on routed parasitics, %d delay buffers" $target $pads]
    foreach cluster [lrange [lsort -real -decreasing -index 1 $clusters] 0 4] {
        lassign $cluster inst latest
        lassign [$inst getLocation] x y
        puts [format "clock: late cluster %s at (%.1f, %.1f), latest register %.1f ps" [$inst getName] [microns $x] [microns $y] $latest]
    }
    foreach name {before after} {
        set values [lsort -real [set $name]]
        set count [llength $values]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / $count}]
        puts [format "clock: registers %s the delay buffers (%d): mean %.1f, median %.1f, 90th percentile %.1f, latest %.1f ps" \
            $name $count $mean [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
    }
}

# Mean clock arrival over the clock's registers, and the registers on port paths furthest from it, as port budgets
# and the port-skew limit count them. A stage can then be judged before sign-off.
proc report_port_skew {clock_port port_patterns} {
    set total 0.0
    set count 0
    foreach driver [cluster_drivers $clock_port] {
        foreach sink [lindex $driver 1] {
            if {[[[[ord::get_db_block] findInst [lindex $sink 0]] getMaster] isBlock]} continue
            set arrival [get_property [get_pins [join $sink /]] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
    }
    set mean [expr {$total / $count}]
    set inputs [get_ports -quiet $port_patterns -filter "direction == input"]
    set outputs [get_ports -quiet $port_patterns -filter "direction == output"]
    set clock_pins {}
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] { lappend clock_pins $pin }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            if {[get_property $clock_pin is_clock]} { lappend clock_pins $clock_pin }
        }
    }
    set early {1e9 none}
    set late {-1e9 none}
    set registers 0
    foreach pin $clock_pins {
        if {[string first / [get_full_name $pin]] < 0} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        incr registers
        if {$arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
        if {$arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
    }
    puts [format "clock: %s mean arrival %.1f ps over %d registers; %d registers on port paths from %.1f ps (%s) to %.1f ps (%s): %+.1f and %+.1f ps from the mean" \
        $clock_port $mean $count $registers {*}$early {*}$late [expr {[lindex $early 0] - $mean}] [expr {[lindex $late 0] - $mean}]]
}
