source flow/setup.tcl
source flow/settings/route.tcl
source eco/settings.tcl
set base_dir $::env(HIX_ECO_BASE)
set python $::env(HIX_ECO_PYTHON)

read_views
read_db $base_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
remove_fillers
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
# eco/repair.tcl keeps these cells in place through the flow's ECO stage.
set channel [open $build_dir/start_cells.txt w]
puts $channel [join [lsort [dict keys $start_cells]] \n]
close $channel

# edits
# New cells go to the centre of their connections, snapped to the site grid, and stay PLACED, so that the
# legalizer moves them and nothing else.
set rows {}
foreach row [$block getRows] { dict set rows [lindex [$row getOrigin] 1] [$row getOrient] }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set supply_nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set touched {}
set created {}
set added {}

proc patch_net {name} {
    global block created
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
    dict set created $name 1
}

proc patch_cell {name master_name x y} {
    global db block core rows site_width row_height supply_nets added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    set left [expr {[$core xMin] + round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + round(($y - [$master getHeight] / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    if {[dict exists $rows $bottom]} { $inst setOrient [dict get $rows $bottom] }
    $inst setPlacementStatus PLACED
    dict for {pin net} $supply_nets {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { $iterm connect $net }
    }
    dict set added $name 1
}

proc patch_connect {inst_name pin net_name} {
    global block touched
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco: cannot connect $inst_name/$pin to $net_name" }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
}

proc patch_rewire {inst_name pin net_name} {
    global block touched lost
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    dict set touched [$old getName] 1
    dict set touched $net_name 1
    lappend lost [$old getName]
}

# A new register's scan input is spliced into the chain just ahead of the neighbour whose clock and scan enable
# it took, so that scan reaches every register.
proc patch_splice {name reference} {
    global block touched
    set inst [$block findInst $name]
    set mate [$block findInst $reference]
    if {$inst eq "NULL" || $mate eq "NULL"} { error "eco: cannot splice $name ahead of $reference" }
    set chain_net [[$mate findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$chain_net eq "NULL"} { error "eco: $reference has no scan input" }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$mate findITerm SI] disconnect
    [$mate findITerm SI] connect $output
    dict set touched [$chain_net getName] 1
    dict set touched [$output getName] 1
}

proc dump_database {path} {
    global block
    set channel [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set line "inst [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
            [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            append line " [[$iterm getMTerm] getName]=[$net getName]"
        }
        puts $channel $line
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $channel "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    close $channel
}

# sweep
# Cells left driving nothing are removed, iteratively from the nets that lost a load. Registers, clock-tree
# cells, clock gates, ties and taps stay whatever they drive.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(TIE|TAP|FILL|DECAP|ICG)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc sweep_dead {path} {
    global block lost touched created
    set sweep [open $path w]
    while {[llength $lost]} {
        set name [lindex $lost 0]
        set lost [lrange $lost 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0} continue
        if {$driver eq "NULL"} {
            puts $sweep "net $name"
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {![sweepable $inst]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || ![$iterm isInputSignal] || [$input getSigType] in {POWER GROUND}} continue
            lappend lost [$input getName]
            dict set touched [$input getName] 1
        }
        puts $sweep "cell [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        puts $sweep "net $name"
        odb::dbNet_destroy $net
    }
    dict for {name value} $touched {
        if {![dict exists $created $name] && [$block findNet $name] ne "NULL"} { puts $sweep "reconnected $name" }
    }
    close $sweep
}

# rounds
# Each round plans its patch against the database as the round before left it, with the synthesized netlist of
# that round's sources, and applies it. The first round starts from release 1.2's synthesized netlist.
set previous $base_dir/synth.v
foreach round $eco_rounds {
    set work $build_dir/$round
    set lost {}
    dump_database $work/database.dump
    set assumptions {}
    foreach assumption [dict get $eco_assume $round] { lappend assumptions --assume $assumption }
    exec $python eco/netlist_patch.py plan --dump $work/database.dump --base-synth $previous \
        --new-synth $work/synth.v --kit $kit_dir --out $work --prefix eco1_$round \
        --core [$core xMin] [$core yMin] [$core xMax] [$core yMax] {*}$assumptions >@ stdout 2>@ stderr
    source $work/eco_patch.tcl
    sweep_dead $work/sweep.txt
    exec $python eco/netlist_patch.py report --plan $work/eco_plan.json --sweep $work/sweep.txt \
        --out $build_dir/patch-$round.rpt >@ stdout 2>@ stderr
    set previous $work/synth.v
    step_done "round $round"
}

# every touched or new net keeps exactly one driver
set faults 0
foreach name [concat [dict keys $touched] [dict keys $created]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1} {
        puts "eco: net $name has $drivers drivers"
        incr faults
    }
}
if {$faults} { error "eco: $faults nets without exactly one driver" }

# patched netlist
# This is the netlist that sign-off compares the ECO's layout with. Taps carry no function and are left out,
# as synthesis leaves them out of the base's netlist.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/netlist.v
step_done edits

# placement
# Every cell of the start database is locked, so the placers place only the new ones.
proc lock_start_cells {} {
    global block start_cells
    set fresh {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            lappend fresh $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $fresh
}

# global placement of the new cells
# With eco_global_place set, the placer spreads the new cells, every start cell locked, by wire length, timing
# and routing demand against the free area that the start cells leave, before they are legalized.
if {$eco_global_place} {
    set before {}
    foreach inst [lock_start_cells] { dict set before [$inst getName] [$inst getLocation] }
    read_constraints func
    global_placement -skip_initial_place -timing_driven -keep_resize_below_overflow 0 -routability_driven \
        -density $eco_place_density \
        -pad_left $eco_padding_sites -pad_right $eco_padding_sites
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set moves {}
    dict for {name location} $before {
        lassign $location x y
        lassign [[$block findInst $name] getLocation] u v
        lappend moves [expr {(abs($u - $x) + abs($v - $y)) / double([$block getDbUnitsPerMicron])}]
    }
    set moves [lsort -real $moves]
    puts "eco: global placement moved [llength $moves] new cells, median [format %.1f [lindex $moves [expr {[llength $moves] / 2}]]] um,\
        90% under [format %.1f [lindex $moves [expr {[llength $moves] * 9 / 10}]]] um, at most [format %.1f [lindex $moves end]] um"
    step_done "global placement"
}
# The incremental route starts only after the edits. Started ahead of them in trial eco1-1, it stopped with
# signal 11 in its end step.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
# The incremental route reroutes a changed net only where its pins now lie in other global-route cells than at
# its start, and a net that it never routed then keeps no guide, which the detailed router leaves unrouted (trial
# eco1-19: 179 nets between new cells open at sign-off; moving each new cell by a site and back did not help). The
# new cells therefore wait at the core's corner while the incremental route starts, and go back after it.
proc park_new {} {
    global block start_cells core
    set parked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        dict set parked [$inst getName] [$inst getLocation]
        $inst setLocation [$core xMin] [$core yMin]
    }
    return $parked
}
proc unpark_new {parked} {
    global block
    dict for {name location} $parked { [$block findInst $name] setLocation {*}$location }
}
set parked [park_new]
global_route -start_incremental
unpark_new $parked

proc legalize_new {} {
    global block eco_padding_sites
    set fresh [lock_start_cells]
    if {$eco_padding_sites > 0 && [llength $fresh]} {
        set padded {}
        foreach inst $fresh {
            set instance [sta::find_instance [$inst getName]]
            if {$instance eq "NULL" || $instance eq ""} { error "eco: no timing instance for [$inst getName]" }
            lappend padded $instance
        }
        set_placement_padding -instances $padded -left $eco_padding_sites -right $eco_padding_sites
    }
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
# spreading
# The patch's cells gather where their nets meet: in trials eco1-9 and eco1-10, 148 of the 676 cells of the
# answers lay in one 17 by 19 um window of the tracker, where four fifths of the router's markers stayed. With a
# share set, a bin takes new cells up to that share of its area, and a new cell over it moves to the nearest bin
# within reach that stays under both the share and a cap on all its cells. Trial eco1-13 moved every new cell so
# and routed to 216 markers, but missed setup by 882.6 ps before repair on the moved cells' long wires, so only
# cells with setup slack on the placement estimates move.
proc spread_new {movable bin_um share cap reach} {
    global block start_cells core
    set bin [dbu $bin_um]
    set left [$core xMin]
    set bottom [$core yMin]
    set columns [expr {([$core xMax] - $left + $bin - 1) / $bin}]
    set rows [expr {([$core yMax] - $bottom + $bin - 1) / $bin}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set width [expr {min($left + ($i + 1) * $bin, [$core xMax]) - ($left + $i * $bin)}]
            set height [expr {min($bottom + ($j + 1) * $bin, [$core yMax]) - ($bottom + $j * $bin)}]
            set size($i,$j) [expr {double($width) * $height}]
            set used($i,$j) 0.0
            set fresh_used($i,$j) 0.0
            set arrived($i,$j) 0
        }
    }
    set fresh {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set new [expr {![dict exists $start_cells [$inst getName]]}]
        if {$new} { lappend fresh [$inst getName] }
        for {set i [expr {max(0, ([$box xMin] - $left) / $bin)}]} {$i <= min($columns - 1, ([$box xMax] - $left) / $bin)} {incr i} {
            for {set j [expr {max(0, ([$box yMin] - $bottom) / $bin)}]} {$j <= min($rows - 1, ([$box yMax] - $bottom) / $bin)} {incr j} {
                set width [expr {min([$box xMax], $left + ($i + 1) * $bin) - max([$box xMin], $left + $i * $bin)}]
                set height [expr {min([$box yMax], $bottom + ($j + 1) * $bin) - max([$box yMin], $bottom + $j * $bin)}]
                if {$width > 0 && $height > 0} {
                    set used($i,$j) [expr {$used($i,$j) + double($width) * $height}]
                    if {$new} { set fresh_used($i,$j) [expr {$fresh_used($i,$j) + double($width) * $height}] }
                }
            }
        }
    }
    set moved 0
    foreach name [lsort $movable] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - $left) / $bin))}]
        set j [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - $bottom) / $bin))}]
        if {$fresh_used($i,$j) <= $size($i,$j) * $share} continue
        set best {}
        for {set ring 1} {$ring <= $reach && $best eq ""} {incr ring} {
            for {set di -$ring} {$di <= $ring} {incr di} {
                for {set dj -$ring} {$dj <= $ring} {incr dj} {
                    if {max(abs($di), abs($dj)) != $ring} continue
                    set a [expr {$i + $di}]
                    set b [expr {$j + $dj}]
                    if {$a < 0 || $b < 0 || $a >= $columns || $b >= $rows} continue
                    if {$fresh_used($a,$b) + $area > $size($a,$b) * $share} continue
                    if {$used($a,$b) + $area > $size($a,$b) * $cap} continue
                    set distance [expr {abs($di) + abs($dj)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $a $b] }
                }
            }
        }
        if {$best eq ""} continue
        lassign $best distance a b
        foreach {x y sign} [list $i $j -1 $a $b 1] {
            set used($x,$y) [expr {$used($x,$y) + $sign * $area}]
            set fresh_used($x,$y) [expr {$fresh_used($x,$y) + $sign * $area}]
        }
        # Cells moved to one bin are set apart over its area, because the legalizer packs cells set on one point
        # into a cluster (trial eco1-13: 136 of its 216 markers on one such cluster).
        incr arrived($a,$b)
        set u [expr {fmod($arrived($a,$b) * 0.6180339887, 1.0)}]
        set v [expr {fmod($arrived($a,$b) * 0.7548776662, 1.0)}]
        $inst setLocation [expr {$left + $a * $bin + round($u * ($bin - [$box getDX]))}] \
            [expr {$bottom + $b * $bin + round($v * ($bin - [$box getDY]))}]
        incr moved
    }
    puts "eco: $moved new cells moved to bins under [expr {round($share * 100)}]% of new cells and [expr {round($cap * 100)}]% in all"
}

legalize_new
step_done placement

# repair of the new nets
# The copied cells come from a netlist without the buffers that placement adds, so a new register can drive
# about a hundred loads directly. In trial eco1-3 the router left 1,591 markers, most of them around the loads
# of two such nets. The new and reconnected nets are repaired on placement estimates, as the flow's placement
# does, with every other net of the start database held. A start cell that the repair resizes to another width
# gets its own master back, because the kit gives every drive strength of a function one footprint (trial eco1-5:
# an upsized buffer overlapped its neighbour), and a start cell must not move. One of the same width, such as
# another threshold voltage, keeps it. In trial eco1-16 the estimate went from +0.1 ps after the repair to
# -120.6 ps once 23 start cells had their own masters back and the new cells were legalized.
proc repair_new {with_timing {source placement}} {
    global block start_cells touched created core
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
    set fresh {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set fresh [$net getName] 1 }
        }
    }
    # A start cell that the repair sizes to another width keeps the new size where it is if its new outline
    # overlaps no other start cell in its row. Otherwise it gets its own master back and is held, and the repair
    # runs again around it (trial eco1-19: a tracker register sized up by the repair and given its own master back
    # drove 11 new loads at 597 ps of slew, and the routed layout missed setup by 457.9 ps).
    set kept_drives {}
    for {set pass 1} {$pass <= 2} {incr pass} {
        set held {}
        foreach net [$block getNets] {
            set name [$net getName]
            if {![dict exists $touched $name] && ![dict exists $created $name] && ![dict exists $fresh $name]
                && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        estimate_parasitics -$source
        if {[catch {repair_design} message]} { puts "eco: electrical repair ended: $message" }

        # The copied cells have the smallest drive of their function, so setup is repaired on the same
        # estimates. The repair stops with ODB-0372 once a move would take a pin off a held net, and keeps what
        # it did until then (trial eco1-8: -538.2 to -120.9 ps).
        if {$with_timing} {
            set_wire_rc -clock -layer M5
            puts "eco: setup before timing repair [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
            # On global routes, a buffer removal crashed the repair (trial eco1-22: signal 11 in the slew estimate
            # of UnbufferMove on a net whose global route reached 1 of its 12 pins, RSZ-0074), so buffers stay.
            set options [expr {$source eq "global_routing" ? "-skip_buffer_removal" : ""}]
            catch {repair_timing -setup -setup_margin 0 {*}$options} message
            puts "eco: timing repair ended: $message"
            puts "eco: setup after timing repair [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
        }
        foreach net $held { $net setDoNotTouch 0 }
        set rows {}
        dict for {name master} $masters {
            if {![dict exists $start_cells $name]} continue
            set box [[$block findInst $name] getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
        }
        set resized 0
        set widened 0
        set restored {}
        dict for {name master} $masters {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst getMaster] eq $master || ![dict exists $start_cells $name]} continue
            if {[[$inst getMaster] getWidth] == [$master getWidth]} {
                incr resized
                continue
            }
            set box [$inst getBBox]
            set fits [expr {[$box xMax] <= [$core xMax]}]
            foreach other [dict get $rows [$box yMin]] {
                lassign $other left right other_name
                if {$other_name ne $name && [$box xMin] < $right && [$box xMax] > $left} { set fits 0 }
            }
            if {$fits} {
                incr widened
                continue
            }
            $inst swapMaster $master
            $inst setDoNotTouch 1
            lappend kept_drives $inst
            lappend restored $name
        }
        puts "eco: repair pass $pass: $resized start cells resized within their width, $widened sized wider in place,\
            [llength $restored] given their own master back and held[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
        if {![llength $restored] || !$with_timing} break
    }
    foreach inst $kept_drives { $inst setDoNotTouch 0 }
    legalize_new
    if {$with_timing} { puts "eco: setup after legalization [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps" }
}

if {!$eco_global_place} { read_constraints func }
repair_new 1
step_done repair

# Only gates with slack on the estimates move, since a register moved away from its clock leaf would move its
# clock arrival, and the nets of the moved gates are repaired again (trial eco1-15: -126.9 ps on the
# estimates after spreading without a second timing repair).
if {$eco_spread_share > 0} {
    set movable {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isSequential]} continue
        set worst {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        if {$worst ne "" && $worst > $eco_spread_slack_ps} { lappend movable [$inst getName] }
    }
    puts "eco: [llength $movable] new cells with more than $eco_spread_slack_ps ps of setup slack may move"
    spread_new $movable $eco_spread_bin_um $eco_spread_share $eco_spread_cap $eco_spread_reach
    legalize_new
    repair_new 1
    puts "eco: setup after spreading [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    step_done spreading
}

# routing
# The wires of every net that the patch created or reconnected, or that reaches a new cell, are taken out, and
# so are those of nets whose wire ends on a router tile seam at its own pin (flow/seams.py), on which the flow's
# ECO router once stopped.
set changed {}
foreach name [concat [dict keys $touched] [dict keys $created]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed $name $net }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
set seam_file [open $build_dir/seams.txt]
foreach name [split [string trim [read $seam_file]] \n] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} { dict set changed $name $net }
}
close $seam_file
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/patch.congestion.rpt
# The incremental route leaves out nets whose pins all lie in one global-route cell (trial eco1-19: 19 such nets
# among the 179 open), so those get the guides that a full global route gives them: that cell on M1 and M2.
# Every signal net with two pins or more on a new cell then has a guide for the detailed router (eco/guides.tcl).
source eco/guides.tcl
guide_local_nets $block $start_cells
check_guides $block $start_cells
step_done global_route

# repair on global-route parasitics
# Placement estimates miss the wires that the router lays in the crowded tracker: in trial eco1-20 a tracker
# register's net to eleven new loads had 12.1 fF of wire on them and 31 fF once routed, and the routed layout
# missed setup by 676.9 ps against +1.9 ps on the estimates. The new nets are therefore repaired again on their
# global routes, as the flow repairs after its global route, and every net of the new cells is routed again.
if {$eco_route_repair} {
    estimate_parasitics -global_routing
    puts "eco: setup on global routes before their repair [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    repair_new 1 global_routing
    set parked [park_new]
    global_route -start_incremental
    unpark_new $parked
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/patch.congestion_repair.rpt
    guide_local_nets $block $start_cells
    check_guides $block $start_cells
    estimate_parasitics -global_routing
    puts "eco: setup on the new global routes [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    step_done "repair on global routes"
}

save_stage patch
