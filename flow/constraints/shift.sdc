# Scan shift mode, aged

set aging_applies 1
source flow/constraints/shift_mode.sdc
