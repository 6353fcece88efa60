set kit_dir [expr {[info exists ::env(HIX_KIT)] ? $::env(HIX_KIT) : "build/kit"}]
set macro_masters {fakeram7_256x256 fakeram7_256x34 fakeram_256x64}
set_thread_count 4

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc pass {} {
    puts "CHECK $::check PASS"
    exit 0
}

proc fail {reason} {
    puts "CHECK $::check FAIL $reason"
    exit 1
}

proc read_kit_lefs {} {
    global kit_dir macro_masters
    read_lef $kit_dir/lef/tech.lef
    foreach vt {R L SL} { read_lef $kit_dir/lef/cells_$vt.lef }
    foreach macro $macro_masters { read_lef $kit_dir/lef/$macro.lef }
}

# The macros have only a typical view, which stands for every corner.
proc read_kit_liberty {corner} {
    global kit_dir macro_masters
    suppress_message STA 1212
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} { read_liberty $kit_dir/lib/${group}_${vt}_$corner.lib }
    }
    foreach macro $macro_masters { read_liberty $kit_dir/lib/$macro.lib }
}

# a database, a DEF or a Verilog netlist of the top hix
proc load_design {path} {
    if {![file exists $path]} { fail "no design $path" }
    switch -glob -- $path {
        *.odb { read_db $path }
        *.def { read_kit_lefs; read_def $path }
        *.v { read_kit_lefs; read_verilog $path; link_design hix }
        default { fail "cannot read $path" }
    }
    if {[ord::get_db_block] eq "NULL"} { fail "no block in $path" }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} ||
                  [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_flop {master} {
    return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# openroad takes no script arguments, so they come from the environment
proc argument {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# Sinks of a clock port, the buffers and inverters of its tree, and its nets. The network is walked from the port
# through buffers, inverters and clock gates, and every flop and macro pin that it reaches is a sink.
proc clock_network {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no $port_name port" }
    set pending [list [$port getNet]]
    set seen {}
    set sinks {}
    set tree_cells 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [is_flop $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|HB|CKINV|ICG)} $name]} {
                if {![string match ICG* $name]} { incr tree_cells }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [list $sinks $tree_cells [dict keys $seen]]
}

# Parasitics of a database for timing and power. A routed database is judged only on extracted parasitics, since
# the placement estimate leaves its routes out. With a SPEF, every clock net must be annotated from it, so that a
# SPEF of another database cannot pass for this one.
proc read_parasitics {design clock_nets} {
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    if {$spef eq ""} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} { fail "$design is routed, but no SPEF was given" }
        }
        estimate_parasitics -placement
        return "estimated from placement"
    }
    if {![file exists $spef]} { fail "no SPEF $spef for $design" }
    read_spef $spef

    close [file tempfile listing]
    report_parasitic_annotation -report_unannotated > $listing
    set unannotated {}
    set channel [open $listing]
    while {[gets $channel line] >= 0} {
        if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
    }
    close $channel
    file delete $listing
    set missing {}
    foreach net $clock_nets {
        set driver [lindex [$net getBTerms] 0]
        if {$driver ne "" && [$driver getIoType] eq "INPUT"} {
            set driver_name [$driver getName]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
        if {[dict exists $unannotated $driver_name]} { lappend missing [$net getName] }
    }
    if {[llength $missing]} {
        fail "[llength $missing] of [llength $clock_nets] clock nets have no parasitics in $spef, for example [lindex $missing 0]"
    }
    return "from $spef"
}
