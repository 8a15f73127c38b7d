# Keep unit hierarchy

# Slang names each instance's module NAME$PATH, so the units are matched by prefix.
foreach unit $::env(KEEP_UNITS) {
    set modules [split [string trim [tee -q -s result.string select -list-mod "$unit\$*" $unit]] "\n"]
    foreach module $modules {
        setattr -mod -set keep_hierarchy 1 $module
    }
    puts "keep_units: $unit, [llength $modules] modules kept"
}

# Keep every state register's own encoding
# Yosys's FSM pass would re-encode a state register to one-hot and merge the
# registered decodes that the RTL keeps beside it (the table builders' in_*
# flags), so the netlist's registers would no longer match the RTL's by name.
setattr -set fsm_encoding "\"none\"" w:*
puts "keep_units: FSM extraction off"
