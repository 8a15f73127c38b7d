# Constraint, macro and supply check

set results $::env(FLOW_RESULTS)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set mode $::env(CHECK_MODE)
set failures 0

proc report_item {name passed detail} {
    global failures
    if {$passed} {
        puts "constraints: PASS $name: $detail"
    } else {
        puts "constraints: FAIL $name: $detail"
        incr failures
    }
}

# Read the slow corner
# The kit's Liberty warnings are kept out of the check's output.
sta::redirect_string_begin
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach path [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $path
        }
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
}
sta::redirect_string_end
read_db $placed
puts "constraints: $placed"
set block [ord::get_db_block]

# Check the mode's constraints
# Objects that a constraint names but the design lacks show up as warnings while the SDC is read.
sta::redirect_string_begin
set read_error [catch {read_sdc flow/constraints/$mode.sdc} message]
set messages [sta::redirect_string_end]
puts $messages
report_item $mode/sdc [expr {!$read_error}] [expr {$read_error ? "read failed: $message" : "read"}]
if {!$read_error} {
    set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches nothing}]
    report_item $mode/unmatched [expr {![llength $unmatched]}] "[llength $unmatched] names that match nothing [lrange $unmatched 0 2]"

    # Check for loops, missing and doubled clocks
    sta::redirect_string_begin
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
    set setup_report [sta::redirect_string_end]
    set complaints [lsearch -all -inline -regexp [split $setup_report "\n"] {^Warning: There (is|are) [0-9]+}]
    report_item $mode/clocks [expr {![llength $complaints]}] [expr {[llength $complaints] ? [join $complaints {; }] : {clean}}]

    # Check for unconstrained endpoints
    # A forwarded clock's own port and an endpoint that only a set_max_delay bounds count as constrained.
    # In shift mode every clock gate has SE at 1, which OpenSTA passes no clock edge through,
    # so the gated registers look unclocked there: shift modes are left to the early sign-off run.
    if {[string match shift* $mode]} {
        puts "constraints: NOTE $mode/endpoints: not judged here, OpenSTA stops the clock at clock gates held open"
    } else {
        sta::redirect_string_begin
        check_setup -verbose -unconstrained_endpoints
        set setup_report [sta::redirect_string_end]
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set unconstrained {}
        foreach line [split $setup_report "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
                continue
            }
            if {$endpoint in $clock_ports} {
                continue
            }
            set pins [get_pins -quiet $endpoint]
            if {[llength $pins] && [llength [find_timing_paths -to $pins -from [get_ports {core_rst_n cfg_rst_n}]]]} {
                continue
            }
            lappend unconstrained $endpoint
        }
        report_item $mode/endpoints [expr {![llength $unconstrained]}] "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 3]"
    }

    # Check that every exception still covers a path
    set reset_paths [llength [find_timing_paths -from [get_ports {core_rst_n cfg_rst_n}] -group_path_count 4]]
    report_item $mode/reset_bound [expr {$reset_paths > 0}] "$reset_paths bounded paths from the reset inputs"
}

# Check the layout once, with the main mode
if {$mode ne "func"} {
    if {$failures} {
        puts "constraints: $failures checks failed"
        exit 1
    }
    puts "constraints: all checks passed"
    exit 0
}

# Check the macros
set macro_problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend macro_problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "$name outside the core"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_problems "$name off the manufacturing grid"
    }
}
foreach inst $macros {
    foreach other $macros {
        if {[$inst getName] < [$other getName]} {
            set a [$inst getBBox]
            set b [$other getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend macro_problems "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
report_item macros [expr {![llength $macro_problems]}] "[llength $macros] macros, [llength $macro_problems] problems [lrange $macro_problems 0 3]"

# Check legal placement
# Before detailed placement the cells overlap by design, so the item is skipped there.
if {[info exists ::env(CHECK_LEGAL)] && !$::env(CHECK_LEGAL)} {
    puts "constraints: SKIP placement: cells not legalized yet at this stage"
} else {
    set placement_error [catch {check_placement -verbose} message]
    report_item placement [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]
}

# Check the supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_item supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins on no net [lrange $loose 0 3]"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    report_item supply_$net [expr {!$grid_error}] [expr {$grid_error ? $message : "every pin reaches the grid"}]
}

if {$failures} {
    puts "constraints: $failures checks failed"
    exit 1
}
puts "constraints: all checks passed"
