# Port environment and budgets by interface. The mode file sets tcc_mode to
# func, ring, shift or flow, and the clocks and case analysis come first.

# drivers and loads; the timing views' constraints set tcc_views and leave
# the drivers out, because a view counts its inputs' driving cell into every
# arc
if {![info exists tcc_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set cell_inputs [get_ports {cell_tvalid cell_tdata[*] cell_tlast}]
set cell_outputs [get_ports cell_tready]
set clus_inputs [get_ports clus_ready]
set clus_outputs [get_ports {clus_valid clus_data[*] clus_last}]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_outputs [get_ports ring_out]
set scan_enable [get_ports scan_en]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_ring_inputs [get_ports {scan_in[15]}]
set scan_ring_outputs [get_ports {scan_out[15]}]

if {$tcc_mode eq "shift"} {

    # shift: 4 ns outside on every port
    set_input_delay {*}$core_outside -max 4000 [concat $cell_inputs $clus_inputs $scan_enable $scan_core_inputs]
    set_input_delay {*}$core_outside -min 0 [concat $cell_inputs $clus_inputs $scan_enable $scan_core_inputs]
    set_output_delay {*}$core_outside -max 4000 [concat $cell_outputs $clus_outputs $scan_core_outputs]
    set_output_delay {*}$core_outside -min 0 [concat $cell_outputs $clus_outputs $scan_core_outputs]
    set_input_delay {*}$ring_outside -max 4000 [concat $ring_inputs $scan_ring_inputs]
    set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $scan_ring_inputs]
    set_output_delay {*}$ring_outside -max 4000 [concat $ring_outputs $scan_ring_outputs]
    set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $scan_ring_outputs]

} else {

    # cell stream, region router on the far side
    set_input_delay {*}$core_outside -max 490 $cell_inputs
    set_input_delay {*}$core_outside -min 0 $cell_inputs
    set_output_delay {*}$core_outside -max 490 $cell_outputs
    set_output_delay {*}$core_outside -min 0 $cell_outputs

    # cluster stream, sorter adjacent
    set_input_delay {*}$core_outside -max 355 $clus_inputs
    set_input_delay {*}$core_outside -min 0 $clus_inputs
    set_output_delay {*}$core_outside -max 355 $clus_outputs
    set_output_delay {*}$core_outside -min 0 $clus_outputs

    # configuration ring
    set_input_delay {*}$ring_outside -max 5000 $ring_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_inputs
    set_output_delay {*}$ring_outside -max 5000 $ring_outputs
    set_output_delay {*}$ring_outside -min 0 $ring_outputs

    # The tester holds the scan ports still outside shift, so they get almost
    # no budget against their chain's clock. That times the chain heads and
    # tails against the full period here, which is tighter than shift's.
    # Sign-off reads a -max of exactly 0 as no budget written at all, so the
    # outside takes 1 ps.
    set_input_delay {*}$core_outside -max 1 $scan_core_inputs
    set_input_delay {*}$core_outside -min 0 $scan_core_inputs
    set_output_delay {*}$core_outside -max 1 $scan_core_outputs
    set_output_delay {*}$core_outside -min 0 $scan_core_outputs
    set_input_delay {*}$ring_outside -max 1 $scan_ring_inputs
    set_input_delay {*}$ring_outside -min 0 $scan_ring_inputs
    set_output_delay {*}$ring_outside -max 1 $scan_ring_outputs
    set_output_delay {*}$ring_outside -min 0 $scan_ring_outputs
}

# scan_en is free in the flow and reaches the flip-flops and clock gates of
# both clocks. It is static within each mode, so it is launched from core_clk
# and bounded by one core period to every endpoint, with no hold check.
if {$tcc_mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0 $scan_enable
    set_input_delay {*}$core_outside -min 0 $scan_enable
    # static scan enable, one core period to every endpoint
    set_max_delay $core_period -ignore_clock_latency -from $scan_enable
    # static scan enable, no hold check
    set_false_path -hold -from $scan_enable
}
