TCC design review
=================

These are the faults found in the plan before design work, a second set
of cases raised against it later, and the faults found in the schedule of
four lanes. Each row gives the failing case, its
severity, the fix, and the test or run that covers it, with its state in the
current tree. "Bench" names a run
of the top-level testbench, "model" a test of the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - Sweep 7 queues three updates, the stall holds the accumulator, which
       is the queue's only consumer, and never falls. Every sharing
       iteration hangs the same way.
     - high
     - The arbiter owns all store writes, including the accumulator
       read-modify-write, and is never stalled. The stall holds producers
       only.
     - Bench runs ``workload`` and ``review`` (four maxima a group, 128
       packed records) with a watchdog. State: both pass.
       No run measures the length of a stall.
   * - R2
     - With swapped table copies, stale entries of the previous region
       survive into the next.
     - high
     - One live copy written by the arbiter, loaded into the snapshot in one
       cycle. Sweep 1 clears every numbered maximum's word and entry.
     - Bench ``review``: two regions back to back, the second with one
       unshared and two sharing maxima, word by word. State: passes.
   * - R3
     - A ridge whose far cells are clustered but never labelled.
     - high
     - Labels grow only from maxima. Unreached seeds and growth cells are
       counted with their energy in the trailer.
     - Model ``test_r3_ridge_unreached``, bench ``review``. State: both
       pass.
   * - R4
     - Maxima two cells apart: one maximum is marked shared and its
       cluster's denominator becomes zero.
     - high
     - A maximum is never shared and owns its own cell.
     - Model ``test_r4_adjacent_maxima`` with its nonzero-denominator
       assertion, bench ``review``. State: both pass.
   * - R5
     - Fronts that meet in the last growth sweep are not marked shared.
     - medium
     - Sweep 7 is a settled pass on final labels.
     - Model ``test_r5_fronts_meet``, bench ``review``. State: both pass.
   * - R6
     - The SE quarter was to hold the cluster table and both sharing units at
       about 83% density.
     - high
     - The cluster table and the update engine sit at the hub in the west
       column, and the area budget per region is checked at placement.
     - Per-region density from the first placement, in ``runs/``. State:
       NW 48.6%, SW 49.2%, SE 51.7% in run ``place-a82``. No region holds
       the units to a quarter, and the placer put most of the cluster
       table in the SE quarter and the sharing units near the hub, the
       reverse of the plan. The densities stay even, but the inner corner
       of the L is where global routing was tightest.
   * - R7
     - A full-energy cluster needs 82 bits of sums in a 64-bit word.
     - high
     - Moments relative to the maximum, and widths fixed in the
       specification (see also S1).
     - Model ``test_r7_full_energy_span``, bench ``review``. State: both
       pass.
   * - R8
     - Rows of maxima at even phi give four updates a group, and sweep 7
       overruns its budget.
     - medium
     - Sweep 7 budgeted at 512 cycles and the emit at 150, total 2,421.
     - Bench ``workload`` includes the stripe region and 128 records in 16
       groups, and prints ``FIGURE region_cycles``. State: passes at four
       lanes, with ``region_cycles`` 3,052 against 5,400 (2,286 against
       2,700 at eight lanes).
   * - R9
     - Macro inputs each need hold repair at the fast corner.
     - medium
     - Macro clock pins on the register tree, hold buffers in the estimate.
     - Hold buffer count at the macro inputs from our own clock check
       (``make check-clocks``). State: 378 buffers for 1,440 register-file
       inputs (0.26 an input) in run ``route-5``, where the register files'
       clocks came nearer the flip-flops' mean; 20 of them are from the
       hold ECO, at 16 inputs. 445 in ``route-3`` (six from the ECO); 439 in ``route-2``, where each
       register file first had a clock buffer beside its nearest ungated
       leaf, against 1,515 in ``route-1``. No hold miss at a macro input.
       These are eight-lane runs. At four lanes, ``release-2``: 333 buffers
       for the 1,440 inputs (0.23 an input), and sign-off found no hold
       miss at a macro input.
   * - R10
     - A ring reset looked like an update, and a core reset's thresholds
       depended on the history of updates.
     - high
     - The ring's reset state is synchronised with the toggle, with a
       blackout of three cycles, and one reset value for both sides.
     - Bench ``thresholds``, ``resets`` and ``crossing``, the four-state
       check (``make xcheck``) after power-up and after each reset alone.
       State: all pass, and the bench runs also pass on the synthesised
       netlist from three random starts and on the RTL from seven.
   * - R11
     - Handshake outputs stayed high after the reset pin fell, and were
       unknown at power-up.
     - high
     - The handshake outputs are forced low from the synchronised reset,
       and every clock-gate enable is ORed with the reset.
     - Bench ``resets``, four-state check (``make xcheck``). State: both
       pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - S1
     - An 11 by 11 cluster needs 73 bits of sums, a shared cell can lie six
       cells from the other maximum, and the maximum's address is stored
       nowhere.
     - high
     - ``S`` is 24 bits and each moment 27 bits, sized for a 13 by 13
       window. The top seven bits of each moment and the maximum's address
       are kept in flip-flops beside the store.
     - Model ``test_s1_wide_cluster_moments``. Fixed in the specification
       before the RTL was written.
   * - S2
     - A threshold update made while the core is held in reset is accepted
       by the ring and then lost.
     - high
     - After each core reset, with the ring out of reset, the core copies
       the holding register once. A core reset alone therefore reloads the
       last update instead of the reset values.
     - Bench ``resets`` and ``crossing`` (update while the core is in
       reset). Fixed in the specification before the RTL. State: both
       pass.
   * - S3
     - A reset pin falling in mid-cycle drops the handshake outputs inside
       the receivers' window, and the ring's toggle and reset state can
       arrive in the wrong order.
     - high
     - Both reset synchronisers take assertion and release at the clock
       edge, and the logic resets at the edge after. Outputs change only at
       edges, and the ring's reset state leads its cleared toggle by one
       ring cycle.
     - Bench ``resets``. Fixed in the specification before the RTL.
       State: passes.
   * - S4
     - With the record store full, a group can send eight updates, against a
       planned four and a queue of seven.
     - high
     - A shared cell without a record stays wholly with its own label. Each
       queue holds two groups of eight.
     - Model ``test_s4_record_overflow_group``, bench ``overflow``. State:
       both pass.

Four-lane review
----------------

At four lanes a group of eight cells takes two cycles, and the window steps
once a group. The first three rows come from lane-array registers that moved
once a cycle at eight lanes and were carried over unchanged. The fixes are
in the specification's Group schedule and Cycle budget and in the lane
array. The bench's checks of the lane array are bound in by
``tb/run_bench.sh`` only, because sign-off's bench may not reach inside the
design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - L1
     - The edge masks were registered every cycle from the tag of slot 4, so
       the second half of a group used the next group's masks. With
       E(0,31) = 300 and E(1,0) = 400 the region sends one cluster and
       counts (0,31) as unreached, where two clusters are expected. Row 0
       also took the rows above as present, and row 31 the rows below, for
       example (31,25) against (0,25).
     - high
     - The masks are decoded from the tag of the group in the middle slot
       when the window steps, so both halves of a group use that group's
       edges.
     - Model ``test_l1_maxima_either_side_of_a_group_edge``,
       ``test_l1_last_row_does_not_reach_first_row`` and
       ``test_l1_region_after_high_last_row`` (a region after one with
       high energies in row 31), and the same regions in bench ``review``.
       State: all pass. With the masks decoded in both halves, ``review``
       fails on these regions.
   * - L2
     - The slot tags stepped with the window while the lane stages stepped
       every cycle, so stage 2 decided position 2i of group a in the second
       half under the tag of group a-1. At a sweep boundary the even
       positions of group 0 are decided as the previous sweep. With
       ``Ts`` = 160, ``Tg`` = 80, ``Tb`` = 0, E(0,0) = 300, E(0,10) = 1000,
       E(0,6..9) = 100 and E(0,4) = E(0,5) = 10, (0,4) takes label 1 in
       sweep 7 and cluster 1 reports 1,420 instead of 1,410.
     - high
     - Every stage carries its group's tag (valid, sweep, address, half).
       The lane stages copy it every cycle, and the reader, the window and
       the slot tags step at the end of a second half.
     - Model ``test_l2_boundary_cell_beside_sweep7_group0`` (6 to 7,
       cluster 1 of 1,410), ``test_l2_growth_at_even_position_in_sweep2``
       (1 to 2, 1,500 with no unreached cell) and
       ``test_l2_boundary_rule_at_even_position_in_sweep6`` (5 to 6 with
       ``Tb`` = 120, 1,400 and one unreached cell of 100), the same regions
       in bench ``review``, and the bound check that each lane stage decides
       under its own group's sweep. State: all pass. With the fault in a
       scratch copy, the three regions give 1,420, 1,400 and 1,500 and the
       check fails. The 5 to 6 case needs ``Tb`` above ``Tg``, because
       otherwise sweep 7, decided as sweep 6, labels the missed cell anyway.
   * - L3
     - With the tags stepping every cycle, a group's tag is valid for two
       cycles at every stage, and the counters and ``sweep_done`` act twice.
       Maxima at (0,0) and (0,4), both of 300, give a trailer of four
       clusters where two are expected, and ``sweep_done`` pulses twice a
       sweep, so the iterations start after sweep 4.
     - medium
     - The counters, the group's outputs and ``sweep_done`` act only on a
       second-half tag, once a group.
     - Model ``test_l3_two_first_half_maxima_count_once``, the region in
       bench ``review``, and the bound checks that ``sweep_done`` pulses
       seven times a region and that ``nmax``, ``nrec`` and ``unreached``
       advance at most once a group. State: all pass, and each check was
       seen to fail on a mutant of a scratch copy.
   * - L4
     - The Floorplan section kept the outline of the eight-lane placement
       (13,685 um2 of cells, ``a`` = 82 um, 54.5% over the L), which the
       four-lane cells would fill to about 48.8%.
     - medium
     - The outline is derived again from the first four-lane placement at
       54%.
     - The first four-lane placement with ``make check-floorplan``:
       ``a`` = 81.6 um, a box of 244.8 by 163.2 um (39,951 um2) and 54.0%
       utilisation over the L. State: passes. No bench or model test
       applies.
   * - L5
     - The budget row for sweeps 1 to 6 (1,536 cycles) left out the
       clearing updates of sweep 1. Maxima at every even phi of rows 0, 2,
       ..., 14 are 128 maxima, four in each of 32 groups, so sweep 1 takes
       32 x 4 + 96 x 2 = 320 cycles.
     - low
     - Sweep 1 is budgeted like sweep 7, max(2, updates) cycles a group,
       320 in the worst case. The total becomes 3,353 against 5,400.
     - Model ``test_l5_four_maxima_in_each_of_32_groups`` and
       ``test_worst_case_estimate_meets_the_interval``, the region in
       bench ``review``, and bench ``workload``, whose stripe region has
       the same 128 maxima. State: all pass, and ``workload`` prints
       ``FIGURE region_cycles 3052`` for its longest region.
   * - L6
     - The model's cycle estimate was written for eight lanes (6 x 128
       cycles for sweeps 1 to 6, one cycle as a group's minimum in sweep 7,
       an allowance of 100), and its column-region test expected 2,352.
       Brought to four lanes, it still charged sweep 1 at two cycles a
       group, so the model and the specification differed.
     - low
     - The estimate takes 256 cycles a sweep, max(2, updates, appends)
       cycles a group in sweeps 1 and 7, and an allowance of 200.
     - Model ``test_budget_of_column_region`` (80 maxima, four in each of
       20 groups: 296 + 1,280 + 512 + 891 + 81 + 200 = 3,260) and
       ``test_workload_regions_within_budget`` (largest 3,260, every region
       within 3,353 and 5,400). State: both pass.
