# Weak clock buffer

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Find the clock buffer with the largest load, of any drive strength
# (the tree stage sizes its buffers, so no one size is sure to be on a large net)
set chosen ""
set most 0
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set chosen $inst
        set most $loads
    }
}
if {$chosen eq ""} {
    error "weak_clock_buffer: no clock buffer found"
}

# Swap it for the weakest buffer
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "weak_clock_buffer: [$chosen getName] ([[$chosen getMaster] getName], $most pins on its net) becomes BUFx2_ASAP7_75t_L"
$chosen swapMaster $weak
write_db $::env(CASE_OUT)
puts "weak_clock_buffer: wrote $::env(CASE_OUT)"
