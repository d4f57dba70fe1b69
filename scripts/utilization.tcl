# Utilization per level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set counts {PASS 0 MISS 0}
proc result {status item text} {
    dict incr ::counts $status
    puts "$status $item: $text"
}

proc measure_level {path tiles} {
    if {![file readable $path]} { error "no database at $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    set dbu [$block getDbUnitsPerMicron]
    puts "utilization: $level from $path"

    # Check the core and its rows
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} { error "$level has no core area" }
    if {![llength [$block getRows]]} { error "$level has no rows" }

    # Sort the instances
    # Fill and decap (CORE SPACER) and the pad ring are listed but not counted.
    set kinds {"standard cells" "tap cells" SRAMs tiles "fill and decap" "pad ring"}
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            set kind [expr {[$master getName] in $tiles ? "tiles" : "SRAMs"}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind "tap cells"
        } elseif {[$master isFiller]} {
            set kind "fill and decap"
        } elseif {[string match CORE* $type]} {
            set kind "standard cells"
        } elseif {[string match PAD* $type] || $type eq "COVER"} {
            set kind "pad ring"
        } else {
            error "[$inst getName] is a [$master getName] of class $type, which no kind takes"
        }
        incr count($kind)
        set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # List each kind
    set used 0.0
    foreach kind $kinds {
        set counted [expr {$kind ni {"fill and decap" "pad ring"}}]
        if {$counted} { set used [expr {$used + $area($kind)}] }
        puts [format "utilization: %-15s %7d %12.1f um2 %s" $kind $count($kind) $area($kind) \
            [expr {$counted ? [format "%5.1f%%" [expr {100.0 * $area($kind) / $core_area}]] : "(not counted)"}]]
    }

    # Report the figure, which only an impossible value fails
    set percent [expr {100.0 * $used / $core_area}]
    set text [format "%.1f%% of a %.1f x %.1f um core (%.0f um2)" $percent \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
    if {$count(tiles)} { append text ", tiles by outline, against a target of $::target%" }
    result [expr {$percent > 0 && $percent <= 100 ? "PASS" : "MISS"}] utilization/$level $text
    dict set ::levels $level [dict create core $core_area used $used tiles $count(tiles) outline $area(tiles)]
    odb::dbDatabase_destroy $db
}

# Count each tile by its own cells and macros too, where its level was measured
proc count_tiles_by_contents {tiles} {
    dict for {level figures} $::levels {
        if {![dict get $figures tiles]} continue
        set tile [lindex $tiles 0]
        if {![dict exists $::levels $tile]} {
            puts "utilization: $level counts its tiles by outline only, since $tile was not measured"
            continue
        }
        set contents [expr {[dict get $figures tiles] * [dict get $::levels $tile used]}]
        set used [expr {[dict get $figures used] - [dict get $figures outline] + $contents}]
        puts [format "utilization: %s with each %s counted by its cells and macros: %.1f%%" \
            $level $tile [expr {100.0 * $used / [dict get $figures core]}]]
    }
}

if {[catch {
    set tiles [setting UTILIZATION_TILES]
    set target [setting UTILIZATION_TARGET_PCT]
    set levels {}
    foreach path [setting UTILIZATION_DBS] {
        measure_level $path $tiles
    }
    count_tiles_by_contents $tiles
} error]} {
    puts "ERROR utilization: $error"
    exit 1
}
puts "utilization: [dict get $counts PASS] passed, [dict get $counts MISS] missed"
exit [expr {[dict get $counts MISS] > 0}]
