# Pin regions by interface. The cell stream enters at the middle of the west
# edge beside the ingest. Everything else leaves by the south edge: the scan
# ports along the west column, the clock and reset under the hub, the cluster
# stream under the output buffer at the west end of the SE quarter, and the
# ring near x = 1.5a.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set a [expr {$die_height / 2}]

proc pin_span {centre half_width} {
    return [format "%.2f-%.2f" [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
}

set_io_pin_constraint -pin_names {cell_tvalid cell_tready cell_tdata[*] cell_tlast} \
    -region left:[pin_span $a 30]
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} \
    -region bottom:[pin_span [expr {0.25 * $a}] 12]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region bottom:[pin_span [expr {0.75 * $a}] 3]
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out} \
    -region bottom:[pin_span [expr {1.5 * $a}] 4]
set_io_pin_constraint -pin_names {clus_valid clus_ready clus_data[*] clus_last} \
    -region bottom:[pin_span [expr {1.85 * $a}] 16]
