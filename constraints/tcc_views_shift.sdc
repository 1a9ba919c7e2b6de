# Mode shift for the block's timing views of scan shift, at 100 MHz on both
# clocks. The inputs get no driving cell, which the views would otherwise
# count into every arc.

set tcc_mode shift
set tcc_views 1
set core_period 10000
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# every scan flip-flop takes SI
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/exceptions.sdc
unset tcc_views
