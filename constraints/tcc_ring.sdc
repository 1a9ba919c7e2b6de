# Mode ring: mission operation while the thresholds are shifted in.

set tcc_mode ring
set core_period 889
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# scan is off while the ring shifts
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/exceptions.sdc
