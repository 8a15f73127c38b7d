# Keep unit hierarchy

# Slang names each instance's module NAME$PATH, so the units are matched by prefix.
foreach unit $::env(KEEP_UNITS) {
    set modules [split [string trim [tee -q -s result.string select -list-mod "$unit\$*" $unit]] "\n"]
    foreach module $modules {
        setattr -mod -set keep_hierarchy 1 $module
    }
    puts "keep_units: $unit, [llength $modules] modules kept"
}
