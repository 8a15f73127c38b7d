# Functional mode, unaged

set aging_applies 0
source flow/constraints/functional.sdc
