# Mode ring for the block's timing views of mission operation. It holds only
# scan_en, so it times every path of mode func and the ring ports as well.
# The inputs get no driving cell, which the views would otherwise count into
# every arc.

set tcc_mode ring
set tcc_views 1
set core_period 889
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# scan is off in mission mode
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/exceptions.sdc
unset tcc_views
