# Lay one net on chosen layers, for the clean and damaged inputs of the trunk-layer cases
# The routed layout may have no trunk net without wire below M6, so a case makes
# its own clean net: each load is reached from the driver by a via stack from M1
# to the lower layer, a run on it to the load's x, a run on the upper layer to its
# y and a via stack down to M1 (route_on_trunk_layers: M6 and M7). Only the layers
# matter to the check; the wire is not meant to be DRC clean.

proc trunk_clean_stack {encoder tech from to} {
    # Vias from routing level $from to $to, up or down
    set step [expr {$to > $from ? 1 : -1}]
    for {set level $from} {$level != $to} {incr level $step} {
        set low [expr {min($level, $level + $step)}]
        $encoder addTechVia [$tech findVia VIA[expr {$low}][expr {$low + 1}]]
    }
}

proc route_on_layers {net lower upper} {
    set tech [[ord::get_db] getTech]
    set m1 [$tech findLayer M1]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getBBox]
        }
    }
    if {$driver eq ""} {
        error "trunk_clean: [$net getName] has no driver"
    }
    set x0 [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set y0 [expr {([$driver yMin] + [$driver yMax]) / 2}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
        $encoder newPath $m1 ROUTED
        $encoder addPoint $x0 $y0
        trunk_clean_stack $encoder $tech 1 $lower
        $encoder addPoint $x1 $y0
        trunk_clean_stack $encoder $tech $lower $upper
        $encoder addPoint $x1 $y1
        trunk_clean_stack $encoder $tech $upper 1
        incr loads
    }
    $encoder end
    return $loads
}

proc route_on_trunk_layers {net} {
    return [route_on_layers $net 6 7]
}
