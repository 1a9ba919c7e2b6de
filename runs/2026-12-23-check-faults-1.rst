check-faults-1: the flow's own checks on bad inputs
===================================================

Each check that the project wrote for the flow was run once on a copy of the
tree at commit f4d127b with one fault put in, starting from that commit's
build. None of the faulty copies was committed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Fault
     - What the run printed
   * - a constraint that matches nothing
     - ``set_false_path -to [get_pins no_such_cell/D]`` added to the
       placement hook
     - ``[WARNING STA-0363] pin 'no_such_cell/D' not found``, then
       ``3_3_place_gp.log: a constraint matches nothing``, and ``make place``
       stopped
   * - unconstrained endpoints after placement
     - ``clus_last`` taken out of the cluster-stream output delays
     - ``place: unconstrained endpoints`` with ``clus_last`` listed, and
       ``make place`` stopped
   * - an unconnected supply
     - one inverter's VDD pin disconnected after the grid was built
     - ``1 supply pins are not connected, such as _8100_/VDD``, and the grid
       step stopped
   * - an unconnected supply, second case
     - the register files' macro grid removed
     - the grid generator itself stopped (``PDN-0179``, ten macros cut off
       from VSS), ahead of the project's check
   * - an illegal macro
     - bank A1 moved onto bank B1 in the placed DEF
     - ``FAIL macros legal: u_bank_a1.u_macro overlaps u_bank_b1.u_macro``
       and ``FAIL macro pairs placed``, exit 1
   * - the placed netlist against the RTL
     - one ``AND2x2`` of the placed netlist changed to ``OR2x2``
     - ``Verdict: NOT-EQUIVALENT (exit 1)`` after 142 s
   * - the generated bench cases are current
     - the word count of one region in ``empty.expect.hex`` changed from 2
       to 20
     - ``diff -r`` showed the line, and ``make cases-check`` exited 2

The notch check of the floorplan script was seen to fail earlier in the
same way, with one inverter moved into the notch (see the flow's notes).
