# Functional mode, aged

set aging_applies 1
source flow/constraints/functional.sdc
