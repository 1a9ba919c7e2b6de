TCC design review
=================

These are the faults found in the plan before design work, and a second set
of cases raised against it later. Each row gives the failing case, its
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
       groups, and prints ``FIGURE region_cycles``. State: passes, with
       ``region_cycles`` 2,286 against 2,700.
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
