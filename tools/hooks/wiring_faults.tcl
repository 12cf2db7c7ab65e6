# faults of the routed wiring by metal alone, as wiring_faults
set wiring_faults [check_wiring]
