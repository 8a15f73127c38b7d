# Scan shift mode, unaged

set aging_applies 0
source flow/constraints/shift_mode.sdc
