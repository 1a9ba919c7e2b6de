synth-1: first synthesis
========================

The full design was synthesized at 889 ps against the SS libraries of all
three flavours, with every register kept under its RTL name and the module
hierarchy kept so that cells can be counted by unit. It took 12 s on six
threads. The flat netlist feeds the flow.

Result
------

========================  ========  =========
Unit                      Cells     Registers
========================  ========  =========
``u_accum``               17,084    9,301
``u_lanes``               17,274    4,035
``u_arbiter``             12,633    5,108
``u_share0``              9,639     1,724
``u_share1``              9,624     1,724
``u_ctrl``                584       159
``u_ingest``              510       291
``u_ring``                250       97
bank and store wrappers   540       0
top level and syncs       552       4
Total                     68,755    22,437
========================  ========  =========

The area is 14,196 um2, of which 2,809 um2 are the ten register files. The
flavour mix is 77.8% RVT, 11.8% LVT and 10.5% SLVT. The synthesis estimate
of the layout missed the clock by 3 ps. Its worst ideal-wire path (-448 ps)
was the unbuffered fan-out of the core reset synchroniser, which placement
buffers.

Sizing
------

The rule for the lane count was to take four or eight lanes, whichever comes
nearer 50,000 cells. Halving the lanes would remove about 8,600 cells of
``u_lanes`` and leave about 60,000, which is nearer 50,000 than 68,755. The
requirements' function list asks for eight neighbourhood lanes, though, and
four lanes would halve the region rate, so LANES stays 8 and the RTL
elaborates no other value. The count is 37% over the plan's estimate. No
function was cut or padded. The largest contributors beyond the plan are the
accumulator's live and snapshot tables (9,301 registers) and the arbiter's
update engine with its forwarding (5,108 registers).

Not checked here: timing with real wires, which the placement runs give.
