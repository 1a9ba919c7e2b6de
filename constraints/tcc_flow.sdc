# Constraints for synthesis, placement and repair: the func clocks and budgets
# with nothing held. scan_en, ring_shift and ring_update stay free, so that the
# shift and ring paths are built and repaired for hold as well.

set tcc_mode flow
set core_period 889
set ring_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/exceptions.sdc
