# Hand-off netlist read-back in Yosys

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

# Verdict line and exit
proc verdict {status text} {
    puts "$status $::env(CHECK_NAME): $text"
    exit [expr {$status ne "PASS"}]
}

# Black box from LEF
# The bond pads have no Liberty, so their modules are made from the LEF, with
# every pin inout.
proc lef_stub {lefs name} {
    foreach lef $lefs {
        set file [open $lef]
        set text [read $file]
        close $file
        set start [string first "MACRO $name\n" $text]
        if {$start < 0} continue
        set end [string first "END $name" $text $start]
        set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} [string range $text $start $end]]
        set names [lmap {- pin} $pins { set pin }]
        return "(* blackbox *)\nmodule $name ([join $names {, }]);\n[join [lmap pin $names { format " inout %s;" $pin }] \n]\nendmodule\n"
    }
    error "no LEF of [join $lefs {, }] has a macro $name"
}

# Count a selection
proc count {selection} {
    set file [file join [setting CHECK_WORK] count.txt]
    yosys tee -q -o $file select -count {*}$selection
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {(\d+) objects} $text -> number]} { error "select -count gave: $text" }
    return $number
}

proc main {} {
    set view [setting CHECK_VIEW]
    set top [setting CHECK_TOP]
    file mkdir [setting CHECK_WORK]

    # Cells as black boxes
    foreach lib [setting CHECK_LIBS] { yosys read_liberty -lib $lib }
    set boxes [setting CHECK_BLACK_BOXES none]
    if {$boxes ne "none"} {
        set stub [file join [setting CHECK_WORK] black_boxes.v]
        set file [open $stub w]
        foreach name $boxes { puts $file [lef_stub [setting CHECK_BLACK_BOX_LEFS] $name] }
        close $file
        yosys read_verilog -lib $stub
    }

    # Read and check the netlist
    yosys read_verilog $view
    yosys hierarchy -check -top $top
    set cells [count "$top/c:*"]
    set text "Yosys read_verilog, cells as black boxes, hierarchy -check -top $top: $cells cells in $top"

    # Count tile copies and cells
    # The chip's file defines the tile's module itself.
    set tile [setting CHECK_TILE none]
    if {$tile ne "none"} {
        set copies [count "$top/t:$tile"]
        if {$copies != [setting CHECK_TILE_COPIES]} { verdict FAIL "$top holds $copies copies of $tile, not [setting CHECK_TILE_COPIES]" }
        set inner [count "$tile/c:*"]
        if {!$inner} { verdict FAIL "the file's module $tile holds no cells" }
        append text ", among them $copies copies of $tile, whose module holds $inner cells"
    }
    verdict PASS $text
}

if {[catch main error]} {
    puts "FAIL $::env(CHECK_NAME): $error"
    exit 1
}
