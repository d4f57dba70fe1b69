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

    # Report the figure, which fails only when the cells overfill the core
    set percent [expr {100.0 * $used / $core_area}]
    set text [format "%.1f%% of a %.1f x %.1f um core (%.0f um2)" $percent \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
    if {$count(tiles)} { append text ", tiles by outline" }
    if {$percent > 100} {
        result MISS utilization/$level "$text, more than the core holds"
    } else {
        puts "utilization: $level $text (a figure, without a verdict)"
    }

    # Judge the die of the level that holds the tiles by the sizing rule
    if {$count(tiles)} { judge_die $level $block $core_area }
    dict set ::levels $level [dict create core $core_area used $used tiles $count(tiles) outline $area(tiles)]
    odb::dbDatabase_destroy $db
}

# Judge the die against the rule that fixed it at RTL freeze
# The core is the larger of the square that holds the freeze figure at the
# target utilization and the pad ring's own core, on the site and row grid,
# and the die has not changed since. Grid rounding moves the freeze figure's
# utilization by less than the tolerance.
proc judge_die {level block core_area} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set fixed [setting UTILIZATION_DIE_UM]
    set text [format "%.1f x %.1f um against the %.1f um square fixed at RTL freeze" $width $height $fixed]
    result [expr {abs($width - $fixed) < 0.01 && abs($height - $fixed) < 0.01 ? "PASS" : "MISS"}] die/$level $text

    set freeze [setting UTILIZATION_FREEZE_UM2]
    set target [setting UTILIZATION_TARGET_PCT]
    set tolerance [setting UTILIZATION_TOLERANCE_PCT]
    set pad_side [setting UTILIZATION_PAD_RING_CORE_UM]
    set rule_side [expr {sqrt($freeze / ($target / 100.0))}]
    set percent [expr {100.0 * $freeze / $core_area}]
    if {$rule_side >= $pad_side} {
        set text [format "the freeze figure of %.0f um2 fills %.2f%% of the core, against %s%% within %s points\
            (%s%% binds: %.1f um a side, the pad ring %.1f um)" $freeze $percent $target $tolerance $target $rule_side $pad_side]
        set status [expr {abs($percent - $target) <= $tolerance ? "PASS" : "MISS"}]
    } else {
        set side [expr {sqrt($core_area)}]
        set text [format "a core of %.1f um a side against the pad ring's %.1f um, which binds (%s%% gives %.1f um)" \
            $side $pad_side $target $rule_side]
        set status [expr {abs($side - $pad_side) <= $pad_side * $tolerance / 100.0 ? "PASS" : "MISS"}]
    }
    result $status core/$level $text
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
if {[dict get $counts PASS] + [dict get $counts MISS] == 0} {
    puts "ERROR utilization: no level held the tiles, so no die was judged"
    exit 1
}
exit [expr {[dict get $counts MISS] > 0}]
