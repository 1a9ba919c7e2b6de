synth-2: four-lane synthesis
============================

The four-lane design (commit 3d8e1f5, the lane array's schedule of two
cycles a group) was synthesized the same way as synth-1: 889 ps against the
SS libraries of all three flavours, registers kept under their RTL names and
the module hierarchy kept for the count by unit.

Result
------

========================  ===============  ===============  ========
Unit                      synth-1, 8 lanes synth-2, 4 lanes change
========================  ===============  ===============  ========
``u_accum``               17,084 / 9,301   16,930 / 9,301   -154
``u_lanes``               17,274 / 4,035   15,064 / 3,772   -2,210
``u_arbiter``             12,633 / 5,108   12,726 / 5,108   +93
``u_share0``              9,639 / 1,724    9,666 / 1,724    +27
``u_share1``              9,624 / 1,724    9,681 / 1,724    +57
``u_ctrl``                584 / 159        590 / 159        +6
``u_ingest``              510 / 291        512 / 291        +2
``u_ring``                250 / 97         250 / 97         0
bank and store wrappers   540 / 0          596 / 0          +56
top level and syncs       552 / 4          568 / 4          +16
Total                     68,755 / 22,437  66,583 / 22,174  -2,172
========================  ===============  ===============  ========

Cells / registers. The area is 13,908 um2, of which 2,809 um2 are the ten
register files (synth-1: 14,196 um2). The flavour mix is 78.3% RVT, 11.8%
LVT and 10.0% SLVT. The synthesis estimate of the layout misses the clock by
3 ps on the reset synchroniser's fan-out, as in synth-1, which placement
buffers. Outside the lane array the changes are synthesis noise, since no
other unit changed.

The planned size
----------------

The sizing decision expected about 60,000 cells at four lanes, on the
assumption that the whole lane array halves. Only the four ``tcc_lane`` and
``tcc_lmax`` slices did. The window (eleven groups of eight positions, about
2,140 flip-flops) and the central part (maxima numbering, records and the
merge of one label's cells over eight positions) are the same at any lane
count, and the four-lane schedule adds the rows that move one position
between halves, their 2:1 multiplexers and the registers that hold the first
half's results. The lane array shrank by 2,210 cells, not the 8,600 that
were estimated.

The corrected planned size is therefore 66,583 cells, 33% over the plan's
estimate of 50,000. The largest contributors beyond the plan are still the
accumulator's live and snapshot tables (9,301 registers) and the arbiter's
update engine with its forwarding (5,108 registers). Nothing was padded or
cut.

Not checked here: timing with real wires, which the placement and route
runs give.
