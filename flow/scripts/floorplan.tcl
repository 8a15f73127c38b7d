# L outline, rows and pins

source $::env(FLOW_DIR)/scripts/footprint.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
lassign [notch_box $die_box] notch_x notch_y
set margin $::footprint_margin
puts "floorplan: notch from ($notch_x, $notch_y) to ($die_x1, $die_y1)"

# Block the notch for cells
# The cells also keep the core margin from the notch edges, as from the outer edges.
set keep_x [expr {$notch_x - $margin}]
set keep_y [expr {$notch_y - $margin}]
odb::dbBlockage_create $block [ord::microns_to_dbu $keep_x] [ord::microns_to_dbu $keep_y] \
    [$die xMax] [$die yMax]

# Block the notch on every routing layer
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
            [$die xMax] [$die yMax]
    }
}

# Shorten the rows beside the notch
set keep_x_dbu [ord::microns_to_dbu $keep_x]
set keep_y_dbu [ord::microns_to_dbu $keep_y]
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y_dbu || [$box xMax] <= $keep_x_dbu} {
        continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {($keep_x_dbu - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
    incr shortened
}
puts "floorplan: $shortened rows end at x $keep_x"

# Spread pins evenly along an edge segment
# A pin sits on a track of its layer; side is the edge the pin lies on (west, east, south, notch).
proc place_pin_row {pins side start end fixed} {
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set length 0.192
    if {$side eq "west" || $side eq "east"} {
        set layer M4
        set offset 0.012
        set pitch 0.048
        set size [list $length 0.024]
    } else {
        set layer M5
        set offset 0.012
        set pitch 0.048
        set size [list 0.024 $length]
    }
    set step [expr {($end - $start) / $count}]
    if {$step < 2 * $pitch} {
        error "floorplan: $count pins do not fit between $start and $end on the $side edge"
    }
    set index 0
    foreach pin $pins {
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $side {
            west {set location [list [expr {$fixed + $length / 2}] $along]}
            east {set location [list [expr {$fixed - $length / 2}] $along]}
            south {set location [list $along [expr {$fixed + $length / 2}]]}
            notch {set location [list $along [expr {$fixed - $length / 2}]]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Place the coefficient pins on the west edge, one band a lane
set band [expr {($core_y1 - $core_y0) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [port_names [list coef${lane}_tvalid coef${lane}_tready coef${lane}_tlast coef${lane}_tdata* coef${lane}_tuser*]]
    place_pin_row $pins west [expr {$core_y0 + $lane * $band}] [expr {$core_y0 + ($lane + 1) * $band}] $die_x0
}

# Place the register pins on the east edge of the lower arm
set pins [port_names {cfg_clk_out cfg_rst_n cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r*}]
place_pin_row $pins east $core_y0 [expr {$notch_y - $margin}] $die_x1

# Place the size report pins on the notch's south-facing edge
set pins [port_names {size_report_valid size_report_bytes* size_report_tag*}]
place_pin_row $pins notch [expr {$notch_x + $margin}] [expr {$die_x1 - $margin}] $notch_y

# Place the payload pins on the south edge below the arbiter
set pins [port_names {payload_tvalid payload_tready payload_tlast payload_tkeep* payload_tdata*}]
place_pin_row $pins south $keep_x [expr {$die_x1 - $margin}] $die_y0

# Place the clock, reset and test pins on the south edge near 0.3 of the width
# They stay in the logic strip between the first pair of lanes' macros and the next lane's.
set symbol_buffers [macro_instances fakeram_256x128]
set walls [lane_walls $core_x0 $keep_x [llength $symbol_buffers]]
set buffer_width [ord::dbu_to_microns [[[lindex $symbol_buffers 0] getMaster] getWidth]]
set clock_x [expr {$die_x0 + 0.3 * ($die_x1 - $die_x0)}]
set strip_x0 $core_x0
set strip_x1 $keep_x
foreach wall $walls {
    lassign $wall x orientation
    if {$orientation eq "R0"} {
        set macro_x0 [expr {$x - $buffer_width}]
        set macro_x1 $x
    } else {
        set macro_x0 $x
        set macro_x1 [expr {$x + $buffer_width}]
    }
    if {$macro_x1 <= $clock_x} {
        set strip_x0 [expr {max($strip_x0, $macro_x1 + $margin)}]
    }
    if {$macro_x0 >= $clock_x} {
        set strip_x1 [expr {min($strip_x1, $macro_x0 - $margin)}]
    }
}
set test_pins [port_names {scan_en test_mode scan_in* scan_out*}]
set half [expr {min($clock_x - $strip_x0, $strip_x1 - $clock_x)}]
place_pin_row [list core_rst_n] south [expr {$clock_x + 0.5}] [expr {$clock_x + 1.5}] $die_y0
place_pin_row [list core_clk] south [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] $die_y0
place_pin_row [lrange $test_pins 0 16] south [expr {$clock_x - $half}] [expr {$clock_x - 2.0}] $die_y0
place_pin_row [lrange $test_pins 17 end] south [expr {$clock_x + 2.0}] [expr {$clock_x + $half}] $die_y0
puts "floorplan: core_clk at x [format %.2f $clock_x], test pins between [format %.2f [expr {$clock_x - $half}]] and [format %.2f [expr {$clock_x + $half}]]"
