# Corner parasitics

# Scale the extracted wire capacitance per corner
# The kit's extraction rules give nominal wires. Sign-off reads the slow
# corner's capacitance at 1.12 times nominal and the fast corner's at 0.88,
# by the SPEF's C_UNIT, so each corner gets a copy of the SPEF with that
# unit. Without it, the chip's flow read a run-10 path at +0.377 ns that
# sign-off failed by 0.256 ns.
set ::wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Write a corner's copy of a SPEF and return its path
proc corner_spef {spef corner} {
    global wire_cap_scale
    if {![dict exists $wire_cap_scale $corner]} {
        error "no wire capacitance scale for corner $corner"
    }
    set file [open $spef]
    set text [read $file]
    close $file
    set scale [dict get $wire_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT\s+(\S+)\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no C_UNIT line in PF in $spef"
    }
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    return $copy
}
