# Hold cell area per level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set counts {PASS 0 MISS 0}
proc result {status item text} {
    dict incr ::counts $status
    puts "$status $item: $text"
}

proc area {master} {
    set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Read one stage's record into a list of cell names and masters
# A record is the line "stage <stage>" and then one line per cell, its name and master as a Tcl list.
proc read_record {path stage} {
    if {![file readable $path]} { error "no record at $path" }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines 0] ne "stage $stage"} {
        error "$path does not begin with the line \"stage $stage\""
    }
    set cells {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[catch {llength $line} words] || $words != 2} {
            error "$path line $number is not a cell name and master: \"$line\""
        }
        lappend cells $line
    }
    return $cells
}

proc measure_level {path folder stages limit} {
    if {![file readable $path]} { error "no database at $path" }
    if {![llength $stages]} { error "no hold repair stages given for $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    puts "hold_area: $level from $path, records of [join $stages {, }] in $folder"

    # Add up the standard cells
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set cells [expr {$cells + [area $master]}]
    }
    if {$cells <= 0} { error "$level has no standard cells" }

    # Read every stage's record, in flow order
    # A resizer name can come back once its cell is removed, so a name that a
    # later call records again belongs to that call, and its earlier entries
    # count as removed.
    set records {}
    set owner {}
    set faults 0
    foreach stage $stages {
        if {[catch {read_record [file join $folder $stage.txt] $stage} entries]} {
            result MISS hold_area/$level/$stage $entries
            incr faults
            continue
        }
        dict set records $stage $entries
        set index 0
        foreach entry $entries {
            dict set owner [lindex $entry 0] [list $stage $index]
            incr index
        }
    }

    # Find each recorded cell in the database
    set total {count 0 area 0.0}
    puts [format "hold_area: %-12s %8s %8s %8s %8s %12s" stage recorded present removed resized "area (um2)"]
    dict for {stage entries} $records {
        set present 0
        set wrong 0
        set resized 0
        set stage_area 0.0
        set index 0
        foreach entry $entries {
            lassign $entry name recorded_master
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict get $owner $name] ne [list $stage $index]} {
                incr index
                continue
            }
            incr index
            set master [$inst getMaster]
            if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [$master getName]]} {
                result MISS hold_area/$level/$stage "$name is a [$master getName], not a buffer or delay cell"
                incr faults
                incr wrong
                continue
            }
            incr present
            if {[$master getName] ne $recorded_master} { incr resized }
            set stage_area [expr {$stage_area + [area $master]}]
        }
        set removed [expr {[llength $entries] - $present - $wrong}]
        puts [format "hold_area: %-12s %8d %8d %8d %8d %12.1f" $stage [llength $entries] $present $removed $resized $stage_area]
        dict incr total count $present
        dict set total area [expr {[dict get $total area] + $stage_area}]
    }

    # Cross-check the records against the resizer's names
    # Not a gate: a hold repair that no record wraps shows up here.
    set unrecorded {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(eco_)?hold_?\d+$} $name] && ![dict exists $owner $name]} { lappend unrecorded $name }
    }
    set line "hold_area: $level holds [llength $unrecorded] hold-named cells that no record lists"
    if {[llength $unrecorded]} { append line ", among them [lrange [lsort -dictionary $unrecorded] 0 9]" }
    puts $line

    # Judge the share of the cell area
    set share [expr {100.0 * [dict get $total area] / $cells}]
    set figure [format "%.2f%%" $share]
    set detail [format "%d cells, %.1f um2 of %.1f um2 standard cells" [dict get $total count] [dict get $total area] $cells]
    if {$faults} {
        set faulted [expr {$faults == 1 ? "1 fault" : "$faults faults"}]
        result MISS hold_area/$level "not judged, with $faulted in the stage records ($figure counted so far, $detail)"
    } else {
        result [expr {$share < $limit ? "PASS" : "MISS"}] hold_area/$level "$figure ($detail; under $limit%)"
    }
    odb::dbDatabase_destroy $db
}

if {[catch {
    set limit [setting HOLD_AREA_PCT]
    # Each level is a list of its database, its records' folder and its hold repair stages
    foreach level [setting HOLD_AREA_LEVELS] {
        measure_level [lindex $level 0] [lindex $level 1] [lrange $level 2 end] $limit
    }
} error]} {
    puts "ERROR hold_area: $error"
    exit 1
}
puts "hold_area: [dict get $counts PASS] passed, [dict get $counts MISS] missed"
exit [expr {[dict get $counts MISS] > 0}]
