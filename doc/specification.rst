TCC specification
=================

The TCC is one engine of the trigger processor's topological cell clusterer.
It takes a region of 32 by 32 calorimeter cells, finds the local maxima, grows
a cluster around each of them, shares the cells that lie between two clusters,
and sends one 64-bit word per cluster followed by a trailer word. Thirty-two
engines run side by side. At eight lanes each would have to finish a region
within 2,700 core cycles (96 bunch crossings at 1.125 GHz) at the worst
occupancy defined below; the interval scales inversely with the lane count,
so at the four lanes that are built the target is 5,400 cycles.

Results are bit-exact against the reference model in ``model/``. The model and
this document agree; where they differ, both are wrong until one is fixed.

Names and parameters
--------------------

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
Top module, level          ``tcc`` (one flat level)
Core clock                 ``core_clk``, 889 ps (1.125 GHz)
Ring clock                 ``ring_clk``, 10 ns, asynchronous to ``core_clk``
Modes                      ``func``, ``ring``, ``shift``
Lanes                      ``LANES`` = 4 (the only value the RTL elaborates)
Region                     32 eta by 32 phi cells, 1,024 cells
Maxima, records            at most 128 of each per region
=========================  ===========================================================

The requirements plan eight lanes and accept four to eight once trial
synthesis gives the area, with the region interval scaled inversely. The
rule for the lane count was to take, within that range, whichever count comes
nearer the 50,000-cell estimate. The first synthesis gave 68,755 cells at
eight lanes, and about 60,000 were estimated at four, so the design is built
with four lanes (see `Group schedule`_). Counts of five to seven would leave
lanes idle in this bank layout and are not used. The RTL stops at
elaboration for any value other than four.

The four-lane synthesis gave 66,583 cells (22,174 registers), which is the
corrected planned size. Its 66,573 standard cells are 33% over the
50,000-cell estimate, because only the lane slices halve: the window and
the central part of the lane array, the accumulator's tables and the
arbiter's update engine do not depend on the lane count. Nothing was padded
or cut. The placed and routed block has 98,016 standard cells without taps,
fillers and decaps (run release-6), 96% over the estimate: the flow adds
31,443 cells, 22,718 of them hold buffers.

Formats
-------

Cell energy
   Unsigned 16 bits, 25 MeV per LSB. Input energies are taken as given.

Cell address
   10 bits, ``eta * 32 + phi``, with ``eta`` and ``phi`` from 0 to 31.

Positions and centroids
   Quarter cells, unsigned 7 bits. Cell ``(eta, phi)`` stands at
   ``(4 * eta, 4 * phi)``.

Thresholds
   Three unsigned 16-bit energies: seed ``Ts``, growth ``Tg`` and boundary
   ``Tb``. "Above" a threshold always means strictly greater.

Exponential table
   ``EXP[k]`` for ``k`` = 0 to 63 is ``exp(-k/4)`` in unsigned Q2.10, rounded to
   nearest. ``EXP[k]`` is 0 for ``k`` of 64 or more. The values are fixed here
   so that the RTL and the model share one table:

   ::

      k  0.. 7: 1024  797  621  484  377  293  228  178
      k  8..15:  139  108   84   65   51   40   31   24
      k 16..23:   19   15   11    9    7    5    4    3
      k 24..31:    3    2    2    1    1    1    1    0
      k 32..63:    0

Weights
   Unsigned 0.12 (``w / 4096``), rounded half up and saturated at 4095.

Shares
   ``floor(E * w / 4096)``, truncated.

Stored cell state
   Each bank word holds two cells, the even ``phi`` in bits [31:0] and the odd
   ``phi`` in bits [63:32]. One cell is 32 bits:

   =======  ======  =================================================
   Bits     Field   Meaning
   =======  ======  =================================================
   15:0     E       energy
   22:16    L       label, the number of the cluster's maximum
   23       LAB     labelled: L is valid
   24       SEED    E above ``Ts`` (set in sweep 1)
   25       MAX     numbered local maximum (set in sweep 1)
   26       BND     labelled as a boundary cell (sweep 6)
   27       SHR     shared, with a record (sweep 7)
   31:28    --      zero
   =======  ======  =================================================

   The ingest writes E and zeros elsewhere.

Region input order
------------------

A region is 128 beats of ``cell_tdata[127:0]``. Beat ``k`` carries the
eight cells of row ``eta = k div 4`` with ``phi = 8 * (k mod 4) + j`` for
``j`` = 0 to 7, cell ``j`` in bits ``[16j+15:16j]``. ``cell_tlast`` marks
beat 127.

Framing errors are settled as follows, and each sets the trailer's framing
flag of the region that it ends:

* ``cell_tlast`` on beat ``k`` < 127 ends the region early. The cells of beats
  ``k+1`` to 127 are written as zero energy, one word a cycle with
  ``cell_tready`` low, and the region is processed.
* Beat 127 without ``cell_tlast`` ends the region all the same. The ingest then
  accepts and discards beats up to and including the next one with
  ``cell_tlast``, and the beat after it starts a region.

Clustering algorithm
--------------------

A region is processed in seven sweeps and three sharing iterations. Each
sweep reads every cell in raster order and computes the new state of every
cell from the state of its 3 by 3 neighbourhood *at the start of the sweep*,
so that the order within a sweep never matters. Cells outside the region are
absent: they count as zero energy, unlabelled, with no flags.

The neighbours are taken in the fixed order NW, N, NE, W, E, SW, S, SE
(north is ``eta - 1``, west is ``phi - 1``). "Highest-energy neighbour" means
the one with the largest E among those that qualify, and on equal energies
the first of them in that order.

The thresholds in use are those that were pending when the region started
(see `Threshold update`_).

Sweep 1, seeds and maxima
   A cell with E above ``Ts`` is a seed (SEED set). A seed is a local maximum
   if its E is greater than the E of its NW, N, NE and W neighbours and
   greater than or equal to the E of its E, SW, S and SE neighbours, so that
   on a plateau the first cell in raster order wins and two adjacent cells are
   never both maxima. Local maxima are numbered 0, 1, 2 ... in raster order.
   A numbered maximum gets MAX, LAB and its own number as L. Only the first
   128 are numbered. A local maximum beyond them is left an ordinary seed and
   sets the trailer's maxima overflow flag. Numbering a maximum clears its
   accumulator and sets its entry in the cluster table (energy 0, centroid at
   its own cell).

Sweeps 2 to 5, growth
   An unlabelled cell that is a seed or has E above ``Tg`` takes the label of
   its highest-energy labelled neighbour, if it has one. After sweep 5 every
   label reaches at most four cells (in the Chebyshev sense) from its
   maximum.

Sweep 6, boundary
   An unlabelled cell with E above ``Tb`` and a labelled neighbour takes the
   label of its highest-energy labelled neighbour and gets BND. All labelled
   neighbours at the start of sweep 6 are non-boundary cells. Labels now reach
   at most five cells from their maximum, so a cluster's own cells span at most
   11 by 11.

Sweep 7, settled pass
   No label changes. For each cell, in raster order:

   * A labelled cell that is not a maximum and has a labelled neighbour with
     another label is shared between its own label ``A`` and the label ``B``
     of its highest-energy neighbour among those with a label other than
     ``A``. If fewer than 128 records are in use, the record
     ``(address, A, B, wA = 0, wB = 0, E)`` is appended and SHR is set.
     Otherwise the cell stays wholly with ``A`` and the trailer's record
     overflow flag is set.
   * Every other labelled cell (maxima included) adds its whole energy to its
     own label's sums.
   * An unlabelled seed, or an unlabelled cell with E above ``Tg``, is
     unreached: the trailer counts it and adds its energy.

   The sums of label ``m``, with its maximum at ``(em, pm)``, are the energy
   ``S``, and the moments ``Meta = sum(e * (eta - em))`` and
   ``Mphi = sum(e * (phi - pm))``, over the contributions ``e`` at cells
   ``(eta, phi)``.

Sharing iterations 1 to 3
   At the end of sweep 7 and of each iteration the cluster table's live copy
   is loaded into its snapshot (see `Cluster table`_). In each iteration every
   record is processed once against the snapshot:

   #. From the snapshot, ``EA``, ``cA`` and ``EB``, ``cB`` are the energies and
      centroids of clusters ``A`` and ``B``. The cell stands at ``p``.
   #. ``dA = isqrt(|p - cA|^2)`` and ``dB`` alike, in quarter cells, where
      ``isqrt`` is the integer square root rounded down and ``|v|^2`` is the
      sum of the squared eta and phi differences.
   #. The nearer cluster ``n`` is ``A`` if ``dA <= dB``, else ``B``; ``f`` is
      the other. ``x = |dA - dB|`` and ``r = EXP[x]``.
   #. ``den = En * 1024 + r * Ef`` and
      ``wn = min(4095, floor((En * 2^23 + den) / (2 * den)))``, which is
      ``4096 * En / (En + r * Ef / 1024)`` rounded half up.
      ``wf = min(4095, 4096 - wn)``. These give ``wA`` and ``wB``.
   #. The shares ``sA = floor(E * wA / 4096)`` and ``sB`` alike, and the old
      shares ``sA'`` and ``sB'`` from the record's old weights. Cluster ``A``
      gets ``sA - sA'`` at the cell, and ``B`` gets ``sB - sB'``.
   #. The record is written back with ``wA`` and ``wB``.

   ``En`` is never zero, because every maximum owns its own cell and that cell
   is never shared.

Centroid
   For a label with sums ``S``, ``Meta``, ``Mphi`` and its maximum at
   ``(em, pm)``: if ``S`` is 0 the centroid is the maximum's cell. Otherwise
   ``qeta = sign(Meta) * floor((8 * |Meta| + S) / (2 * S))``, which is
   ``4 * Meta / S`` rounded to nearest with halves away from zero, and the
   eta centroid is ``4 * em + qeta`` held within 0 to 127. Phi alike.

Output
   After the third iteration's snapshot load the engine emits one cluster word
   for each numbered maximum, in index order, then the trailer. A region with
   no maximum sends the trailer alone.

Word formats
------------

Cluster word (``clus_last`` = 0):

=======  ===========================================================
Bits     Field
=======  ===========================================================
15:0     cluster energy, ``min(S, 65535)``
22:16    centroid eta, quarter cells
29:23    centroid phi, quarter cells
36:30    cluster index (the maximum's number)
46:37    the maximum's cell address
63:47    zero
=======  ===========================================================

Trailer word (``clus_last`` = 1):

=======  ===========================================================
Bits     Field
=======  ===========================================================
7:0      number of clusters, 0 to 128
15:8     number of records, 0 to 128
16       maxima overflow: a local maximum beyond the 128th was found
17       record overflow: a shared cell found no free record
18       framing error on the cell stream
19       zero
30:20    unreached cells, 0 to 1,024
56:31    unreached energy, the sum of their E
63:57    region number, counting from 0 after reset, modulo 128
=======  ===========================================================

Sizes of the sums
-----------------

A cluster's own cells lie within five cells of its maximum. A shared cell
lies within five cells of its own maximum and next to a cell of the other
label, so it can lie six cells from the other maximum. Every contribution to a
label therefore lies within a 13 by 13 window around its maximum, and no cell
gives more than its own energy to all labels together.

* ``S`` is at most 169 * 65,535 = 11,075,415, under 2^24: 24 bits, unsigned,
  never saturated.
* ``|Meta|`` and ``|Mphi|`` are at most ``6 * S`` = 66,452,490, under 2^26: 27
  bits with sign, never saturated.
* ``|qeta|`` is at most 24.

The accumulator store's word holds ``S`` in bits [23:0], ``Meta[19:0]`` in
[43:24] and ``Mphi[19:0]`` in [63:44]. The top seven bits of each moment and
the maximum's address stand in flip-flops beside the store, 128 by 24 bits.

Cluster table
-------------

The table has 128 entries of energy (16 bits, saturated) and centroid (two 7-bit
fields), in two copies:

* The live copy is written after every accumulator update with the energy and
  centroid recomputed from the new sums.
* The snapshot is loaded from the live copy in one cycle, at the end of sweep
  7 and of each iteration, once the update queue and the accumulator pipeline
  are empty. The sharing units read only the snapshot, and the emit reads the
  live copy.

Units
-----

=====================  ====================================================================
Module                 Job
=====================  ====================================================================
``tcc``                top: ports, stores, wrappers, stall OR and reset gating of outputs
``tcc_ingest``         AXI4-Stream slave, bank-set writes, framing, zero fill
``tcc_lane_array``     window, four ``tcc_lane``, four ``tcc_lmax`` slices and the
                       central part, group merge of updates, appends
``tcc_lane``           one cell's seed, growth and boundary decision
``tcc_lmax``           one cell's maximum and shared tests
``tcc_arbiter``        bank write-back, append and update queues, accumulator
                       read-modify-write, centroid recompute, arbiter stall
``tcc_share``          one sharing unit (two instances)
``tcc_accum``          cluster table (live, snapshot, maxima addresses), emit, output
                       buffer, output stall
``tcc_ring``           ring-domain shift, holding register, toggle
``tcc_ctrl``           set ownership, sweep and iteration sequencing, thresholds
``tcc_sram``           wrapper of ``fakeregfile_128x64``
``tcc_clock_gate``     wrapper of the kit's integrated clock gate
``tcc_sync``           two-stage synchroniser
``tcc_reset_sync``     two-stage reset synchroniser
=====================  ====================================================================

Memories
--------

All ten stores are ``fakeregfile_128x64``: 128 words of 64 bits, one read
port and one write port with a bit write mask, both on ``core_clk``.

=======================  =============================================================
Store                    Use
=======================  =============================================================
Banks A0..A3, B0..B3     Bank ``b`` holds the cells with ``(phi div 2) mod 4 = b`` at
                         address ``eta * 4 + phi div 8``. One address read from the four
                         banks of a set gives one group of eight cells.
Records                  Record ``i`` at address ``i``: bits [9:0] address, [16:10]
                         ``A``, [23:17] ``B``, [35:24] ``wA``, [47:36] ``wB``, [63:48] E.
Accumulators             Word ``m`` for label ``m``: see `Sizes of the sums`_.
=======================  =============================================================

Macro behaviour, as written in its simulation model (``rtl/macros``):

* Write: at a rising ``wclk`` with ``wen_in`` high, each bit of word
  ``waddr_in`` whose ``wmask_in`` bit is high takes ``wdata_in``.
* Read: at a rising ``rclk`` with ``ren_in`` high, ``rdata_out`` takes word
  ``raddr_in``. With ``ren_in`` low, ``rdata_out`` holds.
* A read and a write of one address at one edge read the old word. The design
  never relies on this: no unit reads a word in the cycle that writes it.

Bank sets, ingest and processing
--------------------------------

Set A and set B alternate. The ingest fills a free set; when the region's
last word is written, the set is full and passes to the controller, with the
region's framing flag. The controller takes full sets in arrival order. It
frees a set at the end of sweep 7, since the iterations and the emit need no
bank. ``cell_tready`` is low while the ingest needs a set for a region and
has none, during zero fill, and in reset, and high otherwise. Beats
discarded after a missing ``cell_tlast`` are taken whether or not a set is
free.

The controller starts a region when a set is full and the previous region's
emit has read the whole cluster table. Ingest and processing never use one
set at one time, so no order between them needs settling.

Group schedule
--------------

A group is the eight cells of one bank address, positions 0 to 7 (see
`Region input order`_). With ``LANES`` = 4 each group takes two cycles,
its first and its second half. Bank slice ``i`` (``i`` = 0 to 3) is the bank
pair ``Ai`` and ``Bi``, lane ``i`` with its local-maximum slice, and the window
columns of positions ``2i`` and ``2i + 1``, which are the two cells of bank
``i``'s word.

* The lane array reads one group address from the four banks of the
  processing set in the first half of each group, so a sweep reads addresses
  0 to 127 once each in 256 cycles.
* The window steps once a group. The group in the middle slot therefore stays
  there for both halves, with the rows above and below as they were read at
  the start of the sweep.
* In the first half lane ``i`` computes position ``2i``, in the second half
  position ``2i + 1``. A lane reads its cell and the eight neighbours from the
  window only, never from a lane's result, so the order of the halves changes
  no result: every sweep stays a Jacobi step.
* The first half's results are held in the lane array. Once the second half's
  results are formed, the central part takes all eight positions at once,
  numbers maxima, forms records and merges each label's cells into one
  update, exactly as for a group of eight lanes. The group's write-back (the
  word of all four banks, full mask), its updates and its appends then leave
  the lane array together in one cycle, at most one group every second cycle.
  A bank word is thus written once a group and sweep, and the two halves
  never write one word or hand the arbiter two entries for one group.
* Each stage of the lane array carries its group's tag (valid, sweep,
  address and half). The reader, the window and the window's slot tags step
  only at the end of a second half. The lane stages copy the tag every cycle,
  so each half is decided under its own group's sweep. The region-edge masks
  are decoded from the middle slot's tag when the window steps, so both halves
  of a group use that group's edges. The maxima, record and unreached
  counters, the group's outputs and ``sweep_done`` act only on a second-half
  tag, once a group.
* Every register of the lane array, the half indicator among them, stands
  behind the stall's clock gates, and the bank read enable is gated with the
  stall. A stall in either half holds the group, the half and the window
  where they stand, and processing resumes in the same half when it falls.
  The group's entries are pushed to the arbiter only in a cycle with the stall
  low, as from any held producer.
* Each sweep starts in a first half: the half indicator returns to the first
  half after every second half, and a sweep is a whole number of groups. A
  sweep may start in the cycle after the last read of the previous one,
  because each address is written back long before the next sweep reads it
  again (a few tens of cycles after its read, against 256 cycles between
  reads).

Stall
-----

There are two stall sources, each a flip-flop at its source:

* The arbiter stall, set when the update queue or the append queue could not
  take another full group after the next edge.
* The output stall, set when the output buffer could not take two more words.

Their OR is the stall. It drives the enables of the clock gates of the lane
array, the sharing units, the controller's sequencing registers and the
emit and snapshot registers, and the banks' read enables. A register behind
such a gate holds at the edge after the stall flop rises. The arbiter (with
its queues, store write engines and accumulator pipeline), the ingest, the
ring and the output buffer are never stalled, so every stall ends by itself.
No timing exception applies to any stall path.

A producer's output is taken once: the arbiter pushes a producer's valid
entry only in a cycle in which the stall is low.

Queue depths. A group of eight cells gives at most eight updates (eight
different labels, all shared cells without a record) and eight appends, and a
sharing unit gives two updates a record. A group leaves the lane array at most
every second cycle, and each queue drains one entry a cycle. Each queue holds two groups of eight
entries. The stall flop looks at each queue as it will stand after the edge:
it rises when a queue will then hold two groups, so a group is only pushed
while a whole slot is free and the 16 entries are never exceeded. The plan's
minimum of 7 updates and 15 appends is met.

Each clock gate's enable is ``(unit enable and not stall) or reset``, so a
register behind a stalled gate is still reset.

Cycle budget
------------

At four lanes a sweep is 128 groups of two cycles, 256 cycles.

==========================================================  ==============
Phase                                                       Worst cycles
==========================================================  ==============
Sweep 1, up to 4 clearing updates a group                   320
Sweeps 2 to 6                                               1,280
Sweep 7, up to 4 accumulator updates and 8 appends a group  512
Sharing, 3 x (2 cycles a record, 128 records, + drain + 1)  3 x 297
Emit 128 clusters and trailer, ``clus_ready`` low 10%       150
Phase changes, pipeline fills, stall release bubbles        200
Total, against 5,400                                        3,353
==========================================================  ==============

A group of sweep 1 or sweep 7 takes two cycles, or one cycle for each of its
updates or appends where it has more than two (the arbiter takes one of each
a cycle). In sweep 1 a group holds at most four maxima, since two maxima are
never adjacent, and 128 maxima fill at most 32 groups: 32 x 4 + 96 x 2 = 320
cycles.
The pipeline of the lane array is about twice as many cycles long as at eight
lanes, so the allowance for phase changes is doubled.

The sustained bench (``+test=workload``) sends one region every 5,400 cycles
at worst-case occupancy, with ``clus_ready`` low on 10% of cycles, and prints
``FIGURE region_cycles N`` (the largest count from a region's last accepted
beat to its trailer's acceptance) and ``FIGURE lanes 4``.

A region with more than four labels in many groups of sweep 7 (only possible
once the record store is full) takes longer in sweep 7, but any region is
bounded in the table's terms: sweep 7 takes at most eight cycles a group
(eight updates or eight appends, one of each a cycle), 128 x 8 = 1,024
cycles instead of 512, so 3,865 cycles in all, against 5,400. Its words are
still exact.

Threshold update
----------------

The ring is a 48-bit shift register in the ``ring_clk`` domain, daisy-chained
through the engines: bits [15:0] are ``Ts``, [31:16] ``Tg`` and [47:32]
``Tb``. At a rising ``ring_clk`` edge:

* with ``ring_shift`` high, the register shifts towards bit 0 and ``ring_in``
  enters bit 47, so a word is sent bit 0 first. ``ring_out`` is bit 0, from a
  flip-flop;
* with ``ring_update`` high, the holding register takes the shift register's
  value from before that edge, and the update toggle flips.

The core synchronises the toggle and the ring's reset state, two stages each.
When the synchronised toggle differs from the core's last-seen toggle, the
core copies the holding register into its pending thresholds within four core
cycles and takes the new toggle as last seen. The holding register can change
again only at the next ring edge, 10 ns later, so the copy is stable. Pending
thresholds become active when the next region starts. An update made in the
middle of a region applies from the next region.

Reset values of the holding register and of the core's pending and active
thresholds are the same: ``Ts`` = 160 (4 GeV), ``Tg`` = 80 (2 GeV), ``Tb`` = 0.

Resets
------

Both reset pins are active low. Each is synchronised in its own domain by
``tcc_reset_sync``: two flip-flops that take the pin at the clock edge, so
both assertion and release are synchronous. The synchronised reset rises
at the second edge after the pin falls and resets every register of its
domain at the next edge, the third. The outputs ``cell_tready``,
``clus_valid`` and ``clus_last`` are forced low from the synchronised reset,
so from the second edge. Nothing in the design changes between clock edges,
and no output changes in mid-cycle.

Core reset alone
   Empties both bank sets and the output buffer, and drops any region in
   progress and any partly received region. For three cycles after release,
   the core copies nothing from the ring and loads its last-seen toggle from
   the synchronised toggle. Then, if the ring is out of reset, it copies the
   holding register into its pending thresholds once, so that an update made
   while the core was in reset is not lost. The first region after a core
   reset uses those thresholds.

Ring reset alone
   Restores the shift register, the holding register and the toggle. While
   the synchronised ring reset state is asserted, and for three core cycles
   after, the core copies nothing and reloads its last-seen toggle, so the
   reset never looks like an update. The core's thresholds are kept.

Minimum lengths
   ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles (two to synchronise,
   one to reset, one spare). ``core_rst_n`` low for at least 8 ``core_clk``
   cycles when asserted alone. At power-up both are asserted together with
   both clocks running, and ``core_rst_n`` is held low for at least 48 core
   cycles, so that the core sees the ring's reset state before its own reset
   ends. In ``shift`` both pins are held high.

Accesses in the first cycle after a reset ends are served: ``cell_tready``
rises in the cycle after the synchronised core reset falls, and ``ring_shift``
is taken at the first ring edge after the synchronised ring reset falls.

Modes
-----

=======  ============  ==========  ======================================================  ====================================
Mode     ``core_clk``  ring_clk    Case analysis                                           Port budgets
=======  ============  ==========  ======================================================  ====================================
func     889 ps        10 ns       ``scan_en`` 0, ``ring_shift`` 0, ``ring_update`` 0      cell 490 ps, clus 355 ps, ring 5 ns
ring     889 ps        10 ns       ``scan_en`` 0                                           as func
shift    10 ns         10 ns       ``scan_en`` 1                                           4 ns on every port
=======  ============  ==========  ======================================================  ====================================

``cell_tready`` has the cell stream's 490 ps as output delay and ``clus_ready``
the cluster stream's 355 ps as input delay. In func and ring the scan ports
are held still by the tester. The limits give them no outside budget there;
the SDC gives them 1 ps against their chain's clock, since sign-off reads a
written budget of exactly 0 as none. Uncertainty is 27 ps for setup and
8 ps for hold in every mode, with 5% early and late derates on cells and nets
and 10% on the stores' delays, since the stores have only a typical timing
view; their own setup and hold checks are not derated and stay at typical.
Figures that rest on that view are estimates. Setup closes at SS (0.63 V,
100 C), hold at SS and FF.

Scan
----

Full scan with 16 chains: chain 15 holds the ``ring_clk`` flip-flops and
chains 0 to 14 the ``core_clk`` ones, stitched by location after the first
global placement. The four reset synchroniser flip-flops stay out of the
chains, and no chain ends on a synchroniser's first stage. Clock gates take
``scan_en`` on their test enable. The scan ports stand in the RTL with the
outputs tied low until the flow stitches them.

Timing budget
-------------

At SS a cycle of 889 ps leaves about 750 ps for logic and wire once the
uncertainty (27 ps), the 5% derates, the flip-flops' clock-to-output (about
55 ps) and setup (about 25 ps) are taken.

=========================  ================================================================
Path                       Plan
=========================  ================================================================
Bank read to window        240 ps macro with its derate, one multiplexer and the channel,
                           registered at the slice
Cell stream inputs         490 ps outside leaves about 330 ps: registered at the west edge
Cluster stream outputs     355 ps outside: driven from flip-flops at the south edge
Stall                      source flip-flop, OR, buffer tree to the gate enables and the
                           banks' read enables over about 200 um
Cluster table read         128-to-1 selection of 30 bits, registered at each sharing unit
Sharing arithmetic         square roots, multipliers and a 13-bit divider, pipelined
Accumulator                read, forward, add and write in one cycle of the pipeline
=========================  ================================================================

Floorplan
---------

The outline is an L: a box ``3a`` wide and ``2a`` high with the north-east
quarter cut away for the link deserializer. The L covers ``4.5 a^2``. The plan
took about 8,900 um2 of cells and 2,810 um2 of macros at 54% utilisation,
which gave ``a`` of about 70 um.

The RTL is frozen again at commit 3d8e1f5, the four-lane lane array, the last
change under ``rtl/``. The reason for the change was the sizing rule for the
lane count. Its synthesis gives 11,099 um2 of standard cells and 2,809 um2 of
macros (13,908 um2, run synth-2). The swap to scan flip-flops, the taps and
the repair buffers of placement bring the cells to 13,371 um2 (20% over
synthesis), so the outline is fixed from the placed area: 16,180 um2 at 54%
needs an L of 29,963 um2, and ``a`` = 81.6 um.

==========================  ============================
Item                        Value
==========================  ============================
``a``                       81.6 um
box (``die_area_um2``)      244.8 by 163.2 um, 39,951 um2
L                           29,964 um2
notch                       (122.4, 81.6) to (244.8, 163.2) um
placed utilisation of L     54.0%
==========================  ============================

The eight-lane design had ``a`` = 82 um (246 by 164 um, 40,344 um2). The
four-lane area is only 2% smaller, because the lane count halves the lane
slices alone (see `Names and parameters`_).

Later RTL changes need a reason from a report, a review or a failing test.

==========================  ===========================================================
Place                       Contents
==========================  ===========================================================
NW quarter                  bank slices 0 and 3 (bank pair, lane and window columns),
                            their bank pairs at the north edge
SW quarter                  bank slices 1 and 2, their bank pairs at the south edge
West edge, middle           ingest and the ``cell_`` pins
West column, mid-height     hub: controller, arbiter, stall register, thresholds,
                            clock root, cluster table
SE quarter, west end        record and accumulator stores at the south edge, emit,
                            output buffer
SE quarter, middle          the two sharing units
South edge                  ``clus_`` pins under the output buffer, ``ring_`` pins near
                            ``x = 1.5a``, ``core_clk`` and ``core_rst_n`` under the hub,
                            scan pins along the west column
==========================  ===========================================================

The table above is the plan. The placer puts the cluster table, the
arbiter and the emit beside the record and accumulator stores at the west
end of the SE quarter, and the sharing units in the east half of the west
column. The accumulator's read-modify-write ties the store, the arbiter and
the live table into one loop of one cycle, while the sharing units reach
them over narrow ports. Holding the sharing units in the SE quarter more
than doubled the wire length after placement (1,245,597 against 491,420 um)
and missed setup by 598.5 ps against 9.5 ps, so the design keeps the
placer's arrangement (run place-regions).

Each bank pair faces inward across a channel (A mirrored, B not). Macros stay
5 um clear of the notch and of the die edge. The NE quarter holds no cell,
wire or supply strap.

Power grid: M1 and M2 rails along the rows, M5, M6 and M7 straps over the
L, a macro grid joining the stores' M4 pins with M5, and M8 and M9 straps
that carry the supply pins. Signals use M2 to M7, and M8 and M9 carry supply
only. Static IR drop is judged at SS with 3 mW per macro and must stay within
3% on each rail.
