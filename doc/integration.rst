TCC integration notes
=====================

The TCC is hardened as one flat block, ``tcc``, and placed 32 times on the
trigger processor's die. This page gives what the chip needs to place, supply,
clock, constrain and test one copy. Ports and their behaviour are specified in
the TCC interface document, and the algorithm in the TCC specification.

Outline and pins
----------------

The block is an L inside a box ``3a`` wide and ``2a`` high, with the
north-east quarter cut away for the link deserializer. The four-lane
design fixes ``a`` at 81.6 um, so the box is 244.8 by 163.2 um (39,951
um2) and the notch runs from (122.4, 81.6) um to the north-east corner. The notch holds no cell, wire or
strap of the block, and is free on every layer for the chip.

The LEF abstract (``tcc.lef``) describes the L in the usual way for a
rectilinear block. ``SIZE`` is the box, and an obstruction on the
``OVERLAP`` layer holds the L as two rectangles, the south half of the box
and its north-west quarter, so that the chip's placer sees the L. Every
other obstruction is clipped to the L, so the notch carries none on any
routing, cut or implant layer and the link deserializer can be placed and
routed there. The pins are those of the routed block. The ``OVERLAP``
obstruction comes last in the macro. The chip's technology LEF must define
an ``OVERLAP`` layer (``TYPE OVERLAP``), which ASAP7's leaves commented out.
Without it OpenROAD warns that the layer is undefined (ODB-0176) and reads
the abstract without its outline, with every other obstruction kept.

The block's wires may come nearer the notch's edges than a wire's spacing
to a routing obstruction. The router's spacing markers against the notch's
obstruction are left in the layout and listed by the ECO stage
(``5_2_eco.txt``, lines "left against the notch's obstruction"): in run
``pilot`` two via landings lay 13 and 61 nm inside the west edge. The kit's
rules see no metal in the notch and pass them; shapes that the chip puts
in the notch must keep the layer's spacing from the edge, or the chip
leaves a channel there.

================================  ==========  ============================
Pins                              Edge        Span (box coordinates)
================================  ==========  ============================
``cell_*``                        west        y = a +- 30 um
``scan_en``, ``scan_in``,         south       x = 0.25a +- 12 um
``scan_out``
``core_clk``, ``core_rst_n``      south       x = 0.75a +- 3 um
``ring_*``                        south       x = 1.5a +- 4 um
``clus_*``                        south       x = 1.85a +- 16 um
================================  ==========  ============================

Signal pins are on M4 (west edge) and M5 (south edge). Signals route on M2
to M7 only, so the chip can cross the block on M8 and M9 wherever those
layers are free of the block's supply straps.

Supply
------

VDD and VSS come in on M8 and M9 straps over the whole L, which are the
block's supply pins: pairs of a VDD and a VSS strap, each 1.6 um wide and
1.6 um apart, at a 10 um pitch, so 5.2 um are free between two pairs. Below
them the grid has M7 straps (0.544 um wide and apart, pairs at 5.4 um), M5
and M6 straps at 5.4 um and M1 and M2 rails. The chip grid must reach the M9 straps
from above. The static IR-drop limit of 3% at SS counts the block's own drop
and the chip's together.

Clocks and resets
-----------------

``core_clk`` runs at 889 ps and ``ring_clk`` at 10 ns. They are asynchronous
to each other. The block synchronises both resets itself, assertion and
release, so ``core_rst_n`` and ``ring_rst_n`` may change at any time. They
must be held low for at least 8 core cycles and 4 ring cycles. At power-up,
both are asserted together with both clocks running, and ``core_rst_n`` is
released at least 48 core cycles after both went low. ``ring_clk`` may stop
once the thresholds are loaded. A core reset then reloads them from the
holding register.

The configuration ring passes from engine to engine: ``ring_out`` of one TCC
drives ``ring_in`` of the next, and all engines of a chain share
``ring_shift`` and ``ring_update``. ``ring_out`` leaves a flip-flop, so a
chain needs no retiming between engines if the wire between them fits the
ring's 5 ns budget.

Constraints
-----------

The block's SDC is in ``constraints/``, one file for each mode:
``tcc_func.sdc``, ``tcc_ring.sdc`` and ``tcc_shift.sdc``. All times are in
picoseconds. Port budgets count from the mean clock arrival at the block's
registers.

=========  ===============================  =================================
Mode       Case analysis                    Outside budgets
=========  ===============================  =================================
func       ``scan_en``, ``ring_shift``,     ``cell_*`` 490 ps, ``clus_*``
           ``ring_update`` at 0             355 ps, ``ring_*`` 5 ns, scan 0
ring       ``scan_en`` at 0                 as in func
shift      ``scan_en`` at 1                 4 ns on every port, 10 ns clocks
=========  ===============================  =================================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every port carries 5 fF. The
ring-to-core crossing and the reset pins are bounded with ``set_max_delay``
and have no hold check. Those exceptions hold inside the block and need
nothing at the chip level.

The limits budget the scan ports in shift only and give them no outside
budget in func and ring, where the block's SDC gives them 1 ps, so the chip
should tie ``scan_in`` low or hold it still outside test.

Test
----

The block has 16 scan chains. Chains 0 to 14 hold the ``core_clk``
flip-flops and chain 15 the ``ring_clk`` ones, 1,489 or 1,490 and 97 long
after the first placement. Each runs from ``scan_in[i]`` to ``scan_out[i]``.
The scan flip-flops have only an inverted output, so each stage inverts.
``scan_en`` selects shift in both domains and holds every clock gate open.
The two reset synchronisers are not on a chain.

Hand-off state
--------------

The four-lane block was routed, filled and merged to GDS with a hold ECO
in run ``release-6`` (commit 807c56d), one ``make signoff`` from a clean
checkout, and sign-off gave SIGNOFF PASS: setup at SS +20.9 ps, hold at
SS +24.6 ps, at TT +18.5 ps and at FF +8.76 ps. These slacks are
estimates: the register files have a typical timing view only, and the
constraints derate their delays by 10%, not their setup and hold checks.
The flow's final timing reads the same slack (+20.9 and +8.8 ps), and its
ECO takes every endpoint under 8 ps at FF, so that a chip whose flat
timing reads hold inside the block a few ps worse than the block alone
keeps some margin. Our own clock check reads the tree's skew at 34.5 ps at
SS and 43.0 ps at FF against its 30 ps bound (listed in
``signoff/pending`` and in the README's status); sign-off's own clock
items pass.

``make views`` writes the hand-off views of the final layout into
``build/views``; ``make signoff`` does not run it.

=====================================  ======================================================
Files                                  Contents
=====================================  ======================================================
``tcc_slow.lib``, ``tcc_fast.lib``     mission operation at SS and FF: mode ``ring``, which
                                       times every path of ``func`` and the ring ports too
``tcc.sdc``                            the constraints of the mission models
``tcc_shift_slow.lib``,                scan shift at SS and FF: mode ``shift``, 100 MHz
``tcc_shift_fast.lib``
``tcc_shift.sdc``                      the constraints of the shift models
``tcc.lef``                            abstract with the L outline and the notch free
``tcc.v``, ``tcc.spef``, ``tcc.gds``   netlist, parasitics and layout
=====================================  ======================================================

Each timing model is written in a session of its own, from constraints
without the input driving cells, on the final timing's extraction with
the platform's via resistances. The mission models have setup and hold
checks on ``ring_in``, ``ring_shift`` and ``ring_update`` against
``ring_clk`` and on the stream inputs against ``core_clk``, and
clock-to-output arcs on ``ring_out`` and the stream outputs, so the chip's
timing covers the link from one engine's ``ring_out`` to the next one's
``ring_in`` and the shared ``ring_shift`` and ``ring_update``. The shift
models have setup and hold on ``scan_in`` and clock-to-output on
``scan_out``. ``scan_en`` is held constant in each mode and has no arc in
any model. The models leave out the ring-to-core bound of the timing
exceptions, which lies inside the block and on no port's path.

``make views`` checks the arcs of each model (``make check-views``) and
the abstract (``make check-abstract``). On release-6's layout, rebuilt as
run ``release-10``, every view was written and both checks passed: each
named port had its arcs, and the abstract had 320 pin shapes with the
notch clear of obstructions and pins.

Power at SS over the workload is 100.3 mW, of which 91.9 mW are the
register files' own figures, and the static drop at SS is 1.02% (run
``release-6``). The power is an estimate, since it rests on the register
files' model.
