# Hand-off netlist or abstract

fconfigure stdout -buffering line

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc main {} {
    set started [clock seconds]
    set view [setting HANDOFF_VIEW]
    set db [setting HANDOFF_DB]
    set top [setting HANDOFF_TOP]
    set out [setting HANDOFF_OUT]

    # Read the final database
    if {![file readable $db] || [file size $db] == 0} { error "the database $db is missing or empty" }
    read_db $db
    set block [ord::get_db_block]
    if {[$block getName] ne $top} { error "$db holds [$block getName], not $top" }
    file mkdir [file dirname $out]

    if {$view eq "netlist"} {
        # Match sign-off's names
        # Sign-off's parasitics come from a flat database whose names carry no
        # escaped slashes, and a netlist of a kept hierarchy would not match them.
        if {[[ord::get_db] hasHierarchy]} {
            error "$db keeps its hierarchy, so its netlist would not match sign-off's flat parasitics"
        }
        set renamed 0
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {[regsub -all {\\/} [$object getName] / plain]} {
                $object rename $plain
                incr renamed
            }
        }
        if {$renamed} { puts "handoff-views: $renamed names lose their escaped slashes, as in sign-off's export" }

        # Find masters without signal pins
        # Fill, pad spacers, pad corners and supply pads are left out, as in
        # sign-off's own export, so that the netlist matches its parasitics.
        set used {}
        foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
        set physical {}
        set left 0
        dict for {master count} $used {
            set signals 0
            foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
            if {!$signals} {
                lappend physical [$master getName]
                incr left $count
            }
        }

        # Write the netlist
        write_verilog -remove_cells $physical $out
        puts "handoff-views: wrote $out, less $left cells of [llength $physical] masters without signal pins:\
            [join [lsort $physical] {, }]"
    } elseif {$view eq "lef"} {
        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $out
        puts "handoff-views: wrote $out"
    } else {
        error "HANDOFF_VIEW is $view, not netlist or lef"
    }
    puts "handoff-views: done in [expr {[clock seconds] - $started}] s"
}

if {[catch main error]} {
    puts "ERROR handoff-views: $error"
    exit 1
}
