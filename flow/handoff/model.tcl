# Timing model of one mode and corner

set database $::env(HANDOFF_ODB)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
set stem entropy_encoder_${mode}_${corner}

# Read the corner's Liberty
# One corner a session: with several loaded, a fast view can take the slow clock-to-output.
switch $corner {
    SS {set list WC_NLDM_LIB_FILES_T}
    FF {set list BC_NLDM_LIB_FILES_T}
    TT {set list TC_NLDM_LIB_FILES_T}
    default {error "model: HANDOFF_CORNER is SS, TT or FF, not '$corner'"}
}
source [file dirname [info script]]/../scripts/corner_libraries.tcl
read_corner_libraries $list
puts "model: $mode at $corner ($list)"

# Read the layout and its parasitics
# The SPEF goes ahead of the SDC, because the port budgets count from the mean clock arrival.
read_db $database
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
puts "model: read $database, $::env(HANDOFF_SPEF)"

# Write the mode's constraints with every value resolved
if {[info exists ::env(HANDOFF_SDC_ONLY)] && $::env(HANDOFF_SDC_ONLY)} {
    read_sdc flow/constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $output/sdc/$mode.sdc
    puts "model: read flow/constraints/$mode.sdc, wrote $output/sdc/$mode.sdc"
    exit 0
}

# Read the mode without its driving cells
# The model writer counts an input's driving cell into that port's arcs, the
# clock port's into every arc, while the top puts its own driver ahead of the
# port. OpenSTA takes no driving cell off (set_input_transition 0 and set_drive
# 0 leave it in place), so set_driving_cell is held back while the SDC is read.
# The SDC views come from sessions of their own and keep it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    puts "model: left out set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}
read_sdc flow/constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "model: read flow/constraints/$mode.sdc"

# Write the constraints that the model is timed with
write_sdc -no_timestamp -digits 4 $output/facts/$stem.sdc
puts "model: wrote $output/facts/$stem.sdc"

# Time every port on the database
# The model leaves clock uncertainty to the level that reads it, so the
# reference is taken without it. Each port's arrival and slack give the
# required time at the port, from which the check works out setup and hold.
proc port_timing {} {
    report_worst_slack -max
    report_worst_slack -min
    set launches {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set launches [get_name [get_property $path endpoint]] [get_name [get_property $path startpoint_clock]]
    }
    set records {}
    foreach port [lsort [lmap item [concat [all_inputs] [all_outputs]] {get_name $item}]] {
        set pin [sta::get_port_pin [get_ports $port]]
        set direction [get_property [get_ports $port] direction]
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
        set launch [expr {[dict exists $launches $port] ? [dict get $launches $port] : ""}]
        set fields [list "\"port\": \"$port\"" "\"direction\": \"$direction\"" "\"loads\": $loads" "\"launch_clock\": \"$launch\""]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e9} {
                set value null
            }
            lappend fields "\"$property\": $value"
        }
        lappend records "{[join $fields {, }]}"
    }
    return "\[\n[join $records ",\n"]\n\]"
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set derated [port_timing]

# Time the ports again without derates
# The model writer leaves out the SDC's timing derates, so the check compares
# the written model with this timing and adds each port's derate share to it.
unset_timing_derate
set plain [port_timing]
set timing_file $output/facts/${stem}_ports.json
set channel [open $timing_file w]
puts $channel "{\"period\": [get_property [get_clocks core_clk] period],\n\"derated\": $derated,\n\"plain\": $plain}"
close $channel
puts "model: port timing in $timing_file"

# Write the model
# The output nets keep the reduction made with the SDC's port load, which the
# writer would count again in its load tables, so the SPEF is read again without it.
set_load 0 [all_outputs]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name $stem -cell_name entropy_encoder $output/lib/$stem.lib
puts "model: wrote $output/lib/$stem.lib"
