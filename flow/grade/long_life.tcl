#!/usr/bin/env tclsh
# Long-life grade

# Every figure below is compared with the kit's own and only replaces it when it is
# tighter: a larger late derate, a lower transition limit, fewer clock layers. Where the
# kit is already tighter its value is written instead and the script says so.

set grade_aging 0.06
set grade_data_transition 80.0
set grade_clock_transition 45.0
set grade_trunk_layers {M6 M7}

set output [lindex $argv 0]
if {$output eq ""} {
    puts stderr "usage: long_life.tcl OUTPUT.tcl"
    exit 2
}
set platform_dir $env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}
if {[info exists env(ASAP7_USE_VT)] && $env(ASAP7_USE_VT) ne ""} {
    set vt_list $env(ASAP7_USE_VT)
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Find the tightest transition limit in the slow Liberty
set kit_transition ""
set library_files {}
foreach vt $vt_list {
    lappend library_files {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    lappend library_files $platform_dir/lib/NLDM/$macro.lib
}
if {![llength $library_files]} {
    puts stderr "grade: no slow Liberty found under $platform_dir/lib/NLDM"
    exit 1
}
foreach path $library_files {
    set text [read_text $path]
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set scale 1000.0
    }
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        set limit [expr {$value * $scale}]
        if {$kit_transition eq "" || $limit < $kit_transition} {
            set kit_transition $limit
            set kit_transition_file [file tail $path]
        }
    }
}
puts "grade: [llength $library_files] Liberty files read, tightest max_transition $kit_transition ps ($kit_transition_file)"

# Find the kit's own late derate
set kit_aging 0.0
if {[file exists $platform_dir/derate.tcl]} {
    set text [read_text $platform_dir/derate.tcl]
    foreach {match value} [regexp -all -inline {set_timing_derate[^\n]*-late[^\n]*?([0-9.]+)\s*$} $text] {
        set kit_aging [expr {max($kit_aging, $value - 1.0)}]
    }
}
puts "grade: kit late derate beyond OCV [format %.3f $kit_aging]"

# Find the kit's clock routing layers
set text [read_text $platform_dir/config.mk]
regexp {MIN_CLK_ROUTING_LAYER\s*\??=\s*(M\d)} $text -> kit_clock_bottom
regexp {MAX_ROUTING_LAYER\s*\??=\s*(M\d)} $text -> kit_clock_top
set kit_layers {}
for {set level [string range $kit_clock_bottom 1 end]} {$level <= [string range $kit_clock_top 1 end]} {incr level} {
    lappend kit_layers M$level
}
puts "grade: kit clock layers $kit_layers"

# Keep whichever is tighter
proc choose {name grade kit tighter} {
    if {$tighter} {
        puts "grade: $name $grade (kit $kit)"
        return $grade
    }
    puts "grade: $name kept at the kit's $kit, which is already tighter than $grade"
    return $kit
}

set aging [choose "aging derate" $grade_aging $kit_aging [expr {$grade_aging >= $kit_aging}]]
set data_transition [choose "data max transition" $grade_data_transition $kit_transition \
    [expr {$grade_data_transition <= $kit_transition}]]
set clock_transition [choose "clock max transition" $grade_clock_transition $kit_transition \
    [expr {$grade_clock_transition <= $kit_transition}]]
set trunk_layers {}
foreach layer $grade_trunk_layers {
    if {$layer in $kit_layers} {
        lappend trunk_layers $layer
    }
}
if {![llength $trunk_layers]} {
    puts stderr "grade: none of the trunk layers $grade_trunk_layers is a clock layer of the kit ($kit_layers)"
    exit 1
}
puts "grade: clock trunk layers $trunk_layers"

# Write the grade
# The file is rewritten only when the grade changes, so the stages that read it rerun only then.
set text "# Long-life grade, derived from $platform_dir\n"
append text "set grade_aging_derate $aging\n"
append text "set grade_data_transition $data_transition\n"
append text "set grade_clock_transition $clock_transition\n"
append text "set grade_trunk_layers {$trunk_layers}\n"
set previous ""
if {[file exists $output]} {
    set previous [read_text $output]
}
if {$previous ne $text} {
    file mkdir [file dirname $output]
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    puts "grade: wrote $output"
} else {
    puts "grade: $output is up to date"
}
