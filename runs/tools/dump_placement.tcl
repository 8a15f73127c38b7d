# Placement dump for the layout picture
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} { set kind macro }
  if {[string match "TAP*" [$master getName]]} { continue }
  # Filler and decap cells fill the free rows after routing and would hide the units
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
