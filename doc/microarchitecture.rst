TCC microarchitecture
=====================

This page fixes the signals between the units, so that each unit can be
written and tested on its own. The algorithm, formats and rules are in the
specification; nothing here changes them.

Conventions
-----------

Every core unit has ``clk`` (``core_clk``), ``rst`` (the synchronised core
reset, active high) and, where it holds clock gates, ``test_en`` (``scan_en``).
Units that are held by the stall take ``stall``, the OR of the two stall
flip-flops, formed in ``tcc``. Resets are synchronous. A register that the
stall holds sits behind a ``tcc_clock_gate`` whose enable is
``(enable & ~stall) | rst``.

An entry from a held producer to the arbiter is taken in a cycle where its
valid is high and ``stall`` is low. The producer keeps the entry while
``stall`` is high, because its clock is gated.

Group positions are numbered 0 to 7. Position ``j`` of group address ``a``
is the cell ``eta = a div 4``, ``phi = 8 * (a mod 4) + j``, held in bank
``j div 2``, half ``j mod 2``. There are four lanes (``LANES`` = 4): lane
``i`` computes position ``2i`` in a group's first cycle and ``2i + 1`` in its
second (see the specification, Group schedule). Every per-position vector
below (``upd_valid[7:0]`` and the rest) still carries the whole group.

Update entry
------------

One accumulator update, 60 bits, as ``tcc_pkg::upd_t``:

=========  ======  ==================================================================
Field      Bits    Meaning
=========  ======  ==================================================================
init       1       1: clear the sums of ``label`` and set its maximum's address to
                   ``addr``; its live entry becomes energy 0, centroid at ``addr``
label      7       the cluster
addr       10      reference cell (eta * 32 + phi)
energy     20      signed energy to add, at the reference cell's position
mphi       22      unsigned extra phi moment, ``sum(e_j * (phi_j - phi_ref))``
=========  ======  ==================================================================

The arbiter adds ``energy`` to ``S``, ``energy * (eta_ref - em)`` to ``Meta``
and ``mphi + energy * (phi_ref - pm)`` to ``Mphi``. The lane array merges the
cells of one label within a group into one entry whose reference is the
leftmost of them; a sharing unit sends one cell with ``mphi`` = 0.

Signals
-------

``tcc_ingest`` to ``tcc``, ``tcc_ctrl``
   ``ready`` (before reset gating), bank write ``wen``, ``wset``, ``waddr[6:0]``,
   ``wdata[3:0][63:0]`` (all four banks of ``wset``, full mask); ``done`` pulse
   with ``done_set`` and ``done_err`` when a region's last word is written.
   Input ``set_free[1:0]`` from the controller.

``tcc_ctrl`` outputs
   ``set_free[1:0]``; ``proc_set``; thresholds ``ts``, ``tg``, ``tb`` (active);
   ``sweep_start`` pulse and ``sweep[2:0]`` (1 to 7) to the lane array;
   ``snap_load`` pulse to ``tcc_accum``; the record read port ``rec_ren``,
   ``rec_raddr[6:0]`` and ``issue[1:0]`` with ``issue_index[6:0]`` (the record
   data reaches the chosen sharing unit from the store one cycle later, with
   the issue delayed alike); ``emit_start`` pulse with the trailer fields;
   ``region_seq[6:0]``.

``tcc_lane_array``
   Bank reads ``ren``, ``raddr[6:0]``, ``rdata[3:0][63:0]`` (of ``proc_set``;
   ``ren`` is gated with the stall in ``tcc``). Write-back ``wb_valid``,
   ``wb_addr[6:0]``, ``wb_data[3:0][63:0]`` to the arbiter. Sweep 1 and sweep 7
   entries: ``upd_valid[7:0]`` with ``upd[7:0]`` (``upd_t``), ``app_valid[7:0]``
   with ``app[7:0][63:0]`` (records, weights zero), all of one group in one
   cycle. ``sweep_done`` pulse once the sweep's last group has left the lane
   array. Region results, valid from ``sweep_done`` of sweep 7 to the next
   region start: ``nmax[7:0]``, ``max_ovf``, ``nrec[7:0]``, ``rec_ovf``,
   ``unreached[10:0]``, ``unreached_e[25:0]``.

``tcc_share`` (two)
   ``issue``, ``index[6:0]``, ``record[63:0]`` (taken in the cycle after
   ``issue``), snapshot read port ``snap_addr[6:0]`` out and ``snap_data[29:0]``
   in (energy [15:0], eta [22:16], phi [29:23]; combinational from the table,
   registered in the unit). Results: ``res_valid``, ``res_upd[1:0]``
   (``upd_t``, for ``A`` then ``B``), ``res_index[6:0]``, ``res_record[63:0]``
   (the record with new weights). ``busy`` while any record is in flight.

``tcc_arbiter``
   Takes ``wb_*``, the lane array's ``upd``/``app`` and both sharing units'
   results. Drives the four banks' write ports of ``proc_set`` (``bwen``,
   ``bwaddr``, ``bwdata[3:0][63:0]``, ``bwmask[3:0][63:0]``), the record store's
   write port and both ports of the accumulator store. Reads the maxima's
   addresses from ``tcc_accum`` (``pos_addr``/``pos_data``, combinational) and
   writes them (``pos_wen``, ``pos_label``, ``pos_cell``) and the live table
   (``live_wen``, ``live_label``, ``live_data[29:0]``). Outputs ``stall_arb``
   (a flip-flop) and ``idle`` (both queues and every pipeline stage empty).
   Never held by the stall.

``tcc_accum``
   Cluster table with ``snap_load``, two snapshot read ports, the live and
   maxima ports above, and the emit. ``emit_start`` starts the emit of
   ``nmax`` words and the trailer; ``emit_read_done`` pulses once the last
   table entry is read, after which the next region may start. Outputs
   ``clus_valid``, ``clus_data``, ``clus_last`` from flip-flops (before reset
   gating), input ``clus_ready``, output ``stall_out`` (a flip-flop).

``tcc_ring`` (``ring_clk``)
   ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``; to the core
   ``hold[47:0]``, ``toggle`` and ``in_reset`` (the synchronised ring reset,
   from a flip-flop).
