TCC interface
=============

The TCC takes a region of cell energies on an AXI4-Stream input, clusters it,
and returns one word per cluster and a trailer on a valid/ready output. Three
thresholds come in over a daisy-chained configuration ring on its own clock.
This page gives what a user sees at the ports and in the ring's registers,
fully enough to verify the block from outside. The word layouts and the
clustering rules are in the specification, sections Word formats and
Clustering algorithm.

Ports
-----

==================  ===  ========  ===============================================================
Port                Dir  Clock     Function
==================  ===  ========  ===============================================================
``core_clk``        in   --        core clock, 889 ps
``core_rst_n``      in   --        core reset, active low, synchronised inside
``cell_tvalid``     in   core_clk  a beat is offered
``cell_tready``     out  core_clk  a beat is taken when both are high at a rising edge
``cell_tdata``      in   core_clk  128 bits, eight 16-bit energies, cell ``j`` in ``[16j+15:16j]``
``cell_tlast``      in   core_clk  last beat of a region (beat 127)
``clus_valid``      out  core_clk  a word is offered
``clus_ready``      in   core_clk  the word is taken when both are high at a rising edge
``clus_data``       out  core_clk  64-bit cluster or trailer word
``clus_last``       out  core_clk  high with the trailer word, the region's last
``ring_clk``        in   --        ring clock, 10 ns, asynchronous to ``core_clk``
``ring_rst_n``      in   --        ring reset, active low, synchronised inside
``ring_in``         in   ring_clk  serial data from the previous engine
``ring_shift``      in   ring_clk  shift the ring register by one bit
``ring_update``     in   ring_clk  copy the ring register into the holding register
``ring_out``        out  ring_clk  serial data to the next engine, from a flip-flop
``scan_en``         in   --        scan shift enable, 0 in functional use
``scan_in[15:0]``   in   --        scan chain inputs
``scan_out[15:0]``  out  --        scan chain outputs
==================  ===  ========  ===============================================================

Both streams follow the usual rules: a source never waits for ready before
raising valid, and it holds valid and data until the transfer. The TCC's
cluster stream keeps ``clus_data`` and ``clus_last`` stable while
``clus_valid`` is high and ``clus_ready`` is low. ``cell_tready`` may fall
while ``cell_tvalid`` is low or high.

Port timing
-----------

=====================  ======================  ====================================
Ports                  Budget outside          Inside the block
=====================  ======================  ====================================
``cell_*``             490 ps in and out       registered next to the pins
``clus_*``             355 ps in and out       outputs straight from flip-flops
``ring_*``             5 ns in and out         registered on ``ring_clk``
every port in shift    4 ns                    10 ns scan clock
=====================  ======================  ====================================

Configuration ring
------------------

The ring register is 48 bits and is loaded by shifting. Send the word bit 0
first, with ``ring_shift`` high for 48 ``ring_clk`` cycles, then raise
``ring_update`` for one cycle. The engines of a chain share ``ring_shift`` and
``ring_update``, so the word for the last engine is sent first.

=========  ======  ============  ================================
Bits       Name    Reset value   Use
=========  ======  ============  ================================
15:0       Ts      160           seed threshold
31:16      Tg      80            growth threshold
47:32      Tb      0             boundary threshold
=========  ======  ============  ================================

A new value is taken by the core within about six core cycles of the update
(two to synchronise, up to four to copy) and applies from the next region
that starts after that. A region that started earlier finishes with its old
thresholds.

Requests that meet
------------------

==========================================  =====================================================================
Case                                        Outcome
==========================================  =====================================================================
Both cells of one bank word                 A lane computes the word's two cells in the two cycles of its group,
                                            and the word is written once, both halves together, when the group
                                            leaves the lane array.
Several shared cells of one group           Records are appended in position order, one a cycle, at consecutive
                                            record numbers. The 129th and later cells of a region stay wholly
                                            with their own label.
Both sharing units update one maximum       The updates are applied one a cycle in the order they are queued.
                                            The sums are exact in any order, because updates only add.
Ingest and processing on one bank set       Cannot happen: the ingest writes only a free set, and a set is
                                            freed only after its sweep 7.
Threshold update and region start           The region uses the thresholds that were pending at its start. An
                                            update whose copy lands in the same cycle as the start applies from
                                            the next region.
Threshold update during core reset          Kept: the core copies the holding register once after its reset.
Ring reset during processing                The core's thresholds are kept. The region is not disturbed.
Core reset during a cell transfer           Beats taken before the synchronised reset are dropped with the
                                            region. While the core is in reset ``cell_tready`` is low, so no
                                            beat is taken.
Core reset during a cluster transfer        ``clus_valid`` and ``clus_last`` are low from the first edge of the
                                            synchronised reset. Words not yet taken are lost.
Word taken in the first cycle after reset   ``cell_tready`` rises one cycle after the synchronised reset falls,
                                            and that beat is taken as the first beat of a region.
==========================================  =====================================================================

Resets
------

=================  ========================================  ============================================
Reset              Minimum length                            Effect
=================  ========================================  ============================================
``core_rst_n``     8 core cycles alone, 48 at power-up       core registers, both bank sets freed, output
                                                             emptied, thresholds reloaded from the ring
``ring_rst_n``     4 ring cycles                             ring register, holding register and toggle
                                                             to their reset values
=================  ========================================  ============================================

Both pins are sampled by the clock of their own domain. After a pin falls,
the core's handshake outputs are low from the second edge of its clock and
the domain's registers, the ring register included, are reset at the third:
``ring_out`` still shifts at the second edge, and a ``ring_update`` at the
second ring edge may be lost. A reset ends two edges after the pin rises. At
power-up both clocks must run while both resets are held.
