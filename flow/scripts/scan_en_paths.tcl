# Report of the timing paths from scan_en in one mode and corner
# Prints the worst setup and hold path from the scan_en port and the number of
# endpoints that its timed paths reach. It judges nothing: sign-off's slack items pass or
# fail these paths with all others. It stops with an error where it cannot give
# both figures (no path from scan_en, a constraint that fails to read).

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_RESULTS)/6_final.odb"}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]

switch $corner {
    slow {set list WC_NLDM_LIB_FILES_T}
    fast {set list BC_NLDM_LIB_FILES_T}
    default {error "scan_en_paths: CHECK_CORNER is slow or fast, not '$corner'"}
}
source [file dirname [info script]]/corner_libraries.tcl
read_corner_libraries $list
read_db $database
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics $::env(CHECK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

file mkdir $output
set report $output/scan_en_${corner}_${mode}.rpt
set channel [open $report w]
puts $channel "scan_en paths: $database, $corner corner, mode $mode, parasitics $parasitics"
foreach {check delay} {setup max hold min} {
    # One path to each endpoint, worst first
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set endpoints [llength $paths]
    if {![llength $paths]} {
        close $channel
        error "scan_en_paths: no $check path from scan_en in mode $mode at the $corner corner"
    }
    set path [lindex $paths 0]
    set slack [format %.2f [get_property $path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts "scan_en_paths: $corner/$mode/$check: worst slack $slack ps at $endpoint, $endpoints endpoints"
    puts $channel "\n$check: worst slack $slack ps at $endpoint, $endpoints endpoints"
    puts $channel [sta::redirect_string_begin; report_checks -from [get_ports scan_en] -path_delay $delay -fields {slew cap} -digits 2; sta::redirect_string_end]
}
close $channel
puts "scan_en_paths: report in $report"
