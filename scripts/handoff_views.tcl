# Netlist or abstract of one level's final database, for the hand-off
#
# Run by flow/handoff.mk in OpenROAD, which reads the database and writes:
#   HANDOFF_VIEW=netlist  the level's netlist, with the cells that have no
#                         signal pin left out, as sign-off's own export does
#                         (fill, pad spacers and corners, supply pads), so that
#                         its names are those of sign-off's parasitics
#   HANDOFF_VIEW=lef      the level's abstract
# Settings (environment): HANDOFF_VIEW, HANDOFF_DB, HANDOFF_TOP, HANDOFF_OUT.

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
    if {![file readable $db] || [file size $db] == 0} { error "the database $db is missing or empty" }

    read_db $db
    set block [ord::get_db_block]
    if {[$block getName] ne $top} { error "$db holds [$block getName], not $top" }
    file mkdir [file dirname $out]

    if {$view eq "netlist"} {
        # Sign-off's parasitics come from a flat database whose names carry no
        # escaped slashes; a netlist of a kept hierarchy would not match them.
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
        write_verilog -remove_cells $physical $out
        puts "handoff-views: wrote $out, less $left cells of [llength $physical] masters without signal pins:\
            [join [lsort $physical] {, }]"
    } elseif {$view eq "lef"} {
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
