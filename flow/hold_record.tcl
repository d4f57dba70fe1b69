# Hold cell records

# Run a command that inserts hold cells, and record the cells that it adds
# The record is build_dir/hold_cells/<stage>.txt for the chip and
# build/hold_cells/<stage>.txt for the tile. The first call of a stage in a
# session starts the record afresh, so a stage that runs again never keeps the
# cells of its last run. An empty command writes a record with no cells, for a
# stage that had nothing to repair.
proc hold_record {stage command} {
    global hold_record_started
    set block [ord::get_db_block]
    set folder [file join [expr {[info exists ::build_dir] ? $::build_dir : $::build}] hold_cells]
    file mkdir $folder

    # Note the cells before the command, and run it in the caller's scope
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] {}
    }
    catch {uplevel 1 $command} result options

    # Take the cells that are new, even when the command failed part way
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [list [$inst getName] [[$inst getMaster] getName]]
        }
    }

    # Start or extend the stage's record
    set path [file join $folder $stage.txt]
    if {![info exists hold_record_started] || $stage ni $hold_record_started} {
        set file [open $path w]
        puts $file "stage $stage"
        lappend hold_record_started $stage
    } else {
        set file [open $path a]
    }
    foreach cell $added {
        puts $file $cell
    }
    close $file
    set name [expr {[regexp {^\s*(\S+)} $command -> word] ? $word : "no command"}]
    puts "hold_record: $stage, [llength $added] cells added by $name, recorded in $path"
    return -options [dict incr options -level] $result
}
