# Routed tile whose input pin reaches no gate

read_db $::env(CHECK_DB)

# Cut every gate off one input's net, leaving the pin diode alone on it
set block [ord::get_db_block]
set net [[$block findBTerm {cfg_addr[0]}] getNet]
foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    puts "case: disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
    $iterm disconnect
}
write_db $::env(CASE_DB)
