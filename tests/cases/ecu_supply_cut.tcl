# Placed tile with one cell off its supply

read_db $::env(CHECK_DB)

# Take the first flop's power pin off VDD
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        [$inst findITerm VDD] disconnect
        set cut [$inst getName]
        puts "case: $cut/VDD is on no net"
        break
    }
}
if {$cut eq ""} {
    error "case: the tile holds no flop to take off its supply"
}
write_db $::env(CASE_DB)
