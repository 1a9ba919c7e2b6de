# Mode shift: scan shift at 100 MHz on both clocks.

set tcc_mode shift
set core_period 10000
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# every scan flip-flop takes SI
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/exceptions.sdc
