# Mode func for the block's timing views. The inputs get no driving cell,
# which the views would otherwise count into every arc.

set tcc_mode func
set tcc_views 1
set core_period 889
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# scan is off in mission mode
set_case_analysis 0 [get_ports scan_en]
# the ring holds its thresholds while the core runs
set_case_analysis 0 [get_ports ring_shift]
set_case_analysis 0 [get_ports ring_update]

source $constraints/ports.sdc
source $constraints/exceptions.sdc
unset tcc_views
