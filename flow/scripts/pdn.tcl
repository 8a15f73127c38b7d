# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M8 and M9 only. The M9 pitch is short enough that every
# 8.36 um register file is crossed by one VDD and one VSS strap.
# M8 runs along the rails, so each M8 strap is narrow and centred on a rail of its own net:
# a wider one would come too close to the other net's rails and cut their via stacks to M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 3.93 -pitch 8.64 -offset 0.54 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 3.52 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The via stacks are kept two cuts wide to leave the signal layers their tracks,
# and every cut pitch of 0.114 um keeps the V6 to V8 cut spacing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid
set memories {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
