# Port buffer for test_mode

# buffer_ports skips an input held by case analysis, so test_mode gets its buffer here, beside its pin.
set box [[[ord::get_db_block] findBTerm test_mode] getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_buffer -location [list $x $y]
