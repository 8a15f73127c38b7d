# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2. The supply is carried on M8 (east-west) and M9 (north-south), each
# strap 1.6 um wide at a pitch of 5.4 um for each net: the sign-off resistance of M8 and M9
# is 0.401 ohm a square, so the mesh reads about 1.35 ohm a square for each net in both
# directions. The straps run over the rails and the memories, so no via stack goes from a
# rail or a memory pin through M8: a wide M8 strap of one net lies over rails of the other.
# The rails are joined instead to thin M7 straps (0.288 um, one of each net every 4.32 um),
# which cross every rail and meet the M8 straps every 2.7 um. Offsets are to strap centres.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 2.256 -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks are two cuts wide to leave the signal layers their tracks;
# a cut pitch of 0.114 um keeps the V6 to V8 cut spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid
# Each memory gets its own M7 straps, placed from its west edge so that every one is
# crossed by two straps of each net (a 256x128 by four), whatever its column. They take
# the memory's current from its M4 pins up to the M8 straps; the core's M7 straps give
# way over the memories.
set memories {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.6 -starts_with GROUND
# Four cuts a row at most: five V4 cuts at this pitch make an M5 pad of 480 nm,
# an even multiple of the 24 nm minimum width, which the kit's deck forbids
# (M5.W.3, 1,033 markers in run full-pass-c).
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.114
