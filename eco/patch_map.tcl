source flow/setup.tcl
load_stage drt

# cells of the ECO's routed database, by kind: macro, start cell, or cell and register of the patch
set channel [open $build_dir/patch_map.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match eco1_* $name] || [string match *scan_entry* $name] || [string match *scan_slot* $name] || [string match *answer_parked* $name]} {
        set kind patch
    } else {
        set kind cell
    }
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
