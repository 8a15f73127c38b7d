# Outline of the L

source $::env(FLOW_DIR)/scripts/footprint.tcl

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($cell_area + $macro_area) / $::footprint_utilization}]

# Solve for the bounding box height
# Core of the L = (a H - 2m)(H - 2m) - a H H n_w n_h, with a = aspect, m = margin.
set aspect $::footprint_aspect
set margin $::footprint_margin
set quadratic [expr {$aspect * (1.0 - $::footprint_notch_width * $::footprint_notch_height)}]
set linear [expr {-2.0 * $margin * ($aspect + 1.0)}]
set constant [expr {4.0 * $margin * $margin - $l_area}]
set die_height [expr {(-$linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]

# Snap the core to whole rows and sites
set row $::footprint_row_height
set site $::footprint_site_width
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row) * $row}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {ceil(($aspect * $die_height - 2.0 * $margin) / $site) * $site}]
set die_width [expr {$core_width + 2.0 * $margin}]
set area_height $die_height
puts "outline: the synthesized area alone gives a die of [format %.3f $die_width] x [format %.3f $die_height] um"

# Keep the outline fixed at RTL freeze
# The frozen netlist (commit cb95555) gave this die. Later netlists keep it, so
# the figures above only show how far their own area would move it.
set die_width 316.656
set die_height 197.910
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set die [list 0 0 $die_width $die_height]
lassign [notch_box $die] notch_x notch_y
set l_core [expr {$core_width * $core_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]

puts "outline: standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "outline: L core = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $::footprint_utilization = [format %.1f $l_area] um2"
puts "outline: 1.312 H^2 - 5.2 m H + 4 m^2 = L core, m = $margin um, gives H = [format %.2f $area_height] um"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "outline: notch from x [format %.3f $notch_x] y [format %.3f $notch_y], L core [format %.1f $l_core] um2, utilization [format %.1f%% [expr {100.0 * ($cell_area + $macro_area) / $l_core}]]"

# Check the lane column floor
if {$core_height < $::footprint_column_floor} {
    puts stderr "outline: core height [format %.2f $core_height] um is below the lane column floor of $::footprint_column_floor um (84 um symbol buffer + 61.6 um register files + 10 um corridor)"
    puts stderr "outline: the register files must move beside the symbol buffers for this outline; stopping"
    exit 1
}

set ::env(DIE_AREA) $die
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
