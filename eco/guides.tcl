# Check of the patch's global route: every signal net with two pins or more on a cell that is not in the start
# database has a guide, since the detailed router leaves a net without one unrouted and reports no marker for it
# (trial eco1-19: 179 such nets, open at sign-off).
proc check_guides {block start_cells} {
    set unguided {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} continue
            dict set unguided [$net getName] 1
        }
    }
    if {[dict size $unguided]} {
        puts "CHECK eco1_guides FAIL [dict size $unguided] nets of new cells have no global route:\
            [join [lrange [dict keys $unguided] 0 9] {, }]"
        error "eco: nets of new cells without a global route"
    }
    puts "CHECK eco1_guides PASS every net of the new cells has a global route"
}

# A net of a new cell without a guide whose pins all lie in one global-route cell gets guides on that cell on M1
# and M2, as a full global route gives such a net.
proc guide_local_nets {block start_cells} {
    set tech [ord::get_db_tech]
    set lower [$tech findLayer M1]
    set upper [$tech findLayer M2]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set guided 0
    set done {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[dict exists $done [$net getName]] || [llength [$net getGuides]] || [llength [$net getBTerms]]} continue
            dict set done [$net getName] 1
            if {[llength [$net getITerms]] < 2} continue
            set cells {}
            foreach other [$net getITerms] {
                set box [$other getBBox]
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                set i 0
                while {$i + 1 < [llength $xs] && [lindex $xs [expr {$i + 1}]] <= $cx} { incr i }
                set j 0
                while {$j + 1 < [llength $ys] && [lindex $ys [expr {$j + 1}]] <= $cy} { incr j }
                dict set cells "$i $j" 1
            }
            if {[dict size $cells] != 1} continue
            lassign [lindex [dict keys $cells] 0] i j
            set right [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
            set top [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
            set rect [odb::new_Rect [lindex $xs $i] [lindex $ys $j] $right $top]
            odb::dbGuide_create $net $lower $upper $rect 0
            odb::dbGuide_create $net $upper $lower $rect 0
            incr guided
        }
    }
    puts "eco: $guided nets within one global-route cell given guides"
}

# make eco1-guides-bad: the check on the patched database with the guides of one new net taken out must fail.
if {[info exists ::env(HIX_GUIDES_BAD)]} {
    source flow/setup.tcl
    read_db $build_dir/patch.odb
    set block [ord::get_db_block]
    set channel [open $build_dir/start_cells.txt]
    set start_cells {}
    foreach name [split [read $channel] \n] { if {$name ne ""} { dict set start_cells $name 1 } }
    close $channel
    set victim ""
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || $victim ne ""} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]]} { set victim $net; break }
        }
    }
    if {$victim eq ""} { error "eco: no guided net of a new cell to take out" }
    foreach guide [$victim getGuides] { odb::dbGuide_destroy $guide }
    puts "eco: guides of [$victim getName] taken out"
    check_guides $block $start_cells
}
