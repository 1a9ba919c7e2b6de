Runs
====

Each row is one run of the flow, the testbench or sign-off, with the commit
it ran on. Runs that decided something have a record of their own, named in
the first column. Figures are at SS unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Run
     - Date
     - Commit
     - What it gave
   * - `synth-1 <2026-12-23-synth-1.rst>`_
     - 2026-12-23
     - f4d127b
     - First synthesis of the full design at 889 ps: 68,755 cells, 22,437
       registers, 14,196 um2 with the macros. LANES stays 8.
   * - `place-a90 <2026-12-23-place-a90.rst>`_
     - 2026-12-23
     - uncommitted (``a`` = 90 um)
     - Trial placement on a 270 by 180 um box to size the outline: 44% over
       the L, setup WNS +3.6 ps. Decided ``a`` = 82 um.
   * - `place-a82 <2026-12-23-place-a82.rst>`_
     - 2026-12-23
     - f4d127b
     - Placement on the designed L (246 by 164 um): 54.5% over the L, setup
       WNS -7.9 ps, TNS -11.0 ps, hold WNS +28.3 ps, SLVT 4.9%, stall
       broadcast slack +106.7 ps, floorplan check passed, placed netlist
       proved equal to the RTL.
   * - `early-1 <2026-12-23-early-1.rst>`_
     - 2026-12-23
     - 7c5ec75, then f4d127b
     - Early sign-off on the placed DEF. First failed ``constrained`` on the
       scan ports, then ``sdc`` on the same ports' missing limits. Open on
       those four items, listed as pending.
   * - `front-1 <2026-12-23-front-1.rst>`_
     - 2026-12-23
     - f4d127b
     - Sign-off lock, design, bench, coverage and mutants: nine bench runs
       pass in 23 s, region interval 2,286 cycles, coverage 99.4% of lines
       and 97.5% of branches, mutants 30 of 30 and 16 of 20 in control.
   * - `check-faults-1 <2026-12-23-check-faults-1.rst>`_
     - 2026-12-23
     - f4d127b, with faults
     - Each of the flow's own checks and the equivalence recipe run on one
       bad input: each one failed.
   * - `route-cts <2026-12-23-route-cts.rst>`_
     - 2026-12-23
     - uncommitted
     - Clock trees with the register files re-hung on ungated leaves, repair
       at SS and FF: latency 367 to 387 ps, builder skew 20.2 ps, setup
       +9.7 ps, hold +0.9 ps, 6,063 hold buffers.
   * - `route-grt <2026-12-23-route-grt.rst>`_
     - 2026-12-23
     - uncommitted
     - Global route: overflow of 133 at the inner corner cleared with the
       default clock spacing, a 5 ps hold margin and a 0.10 routing
       reserve. 23% of tracks used, hold buffers 15,700 to 10,800.
   * - `route-drt <2026-12-23-route-drt.rst>`_
     - 2026-12-23
     - uncommitted
     - Detailed route: the first router left 1,862 markers at the register
       file pins, OpenROAD's routed clean in 66 min.
   * - `route-1 <2026-12-23-route-1.rst>`_
     - 2026-12-23
     - uncommitted flow on b5afab6
     - First full pass and whole sign-off: SIGNOFF FAIL, 19 checks pass.
       Setup +18.9 ps at SS, hold -2.4 ps at FF (15 endpoints), IR drop
       45.1% and 69.0%, 2,219 DRC markers in the grid's vias, clock slew
       248.6 ps at TT, port skew 71.1 ps, 102.4 mW, 88,343 cells.
   * - `check-faults-2 <2026-12-23-check-faults-2.rst>`_
     - 2026-12-23
     - uncommitted check, with faults
     - The final-layout check (SLVT share, stall slack) passed on the first
       routed layout and failed on a bad DEF and constraints.
   * - `route-2 <2026-12-23-route-2.rst>`_
     - 2026-12-23
     - 1bd9296
     - Second full pass with M7 straps and clock buffers at the register
       files, and whole sign-off with ``--record``: SIGNOFF FAIL on hold
       alone (-1.0 ps at FF, 3 endpoints), sdc open. Setup +14.3 ps, IR
       1.31%, DRC 0, clock slew 49.5 ps, 102.2 mW, 87,819 cells.
   * - `route-3 <2026-12-23-route-3.rst>`_
     - 2026-12-23
     - 119947a to ac9bc3a, then 4dc7b71
     - ``make signoff`` from an empty build, with the new hold ECO (240
       buffers, every net routed again); two ECO failures mended on the
       way. Sign-off with ``--record``: SIGNOFF OPEN, 26 pass, only sdc
       open on the listed scan-port budgets. Setup +18.6 ps, hold +1.3 ps
       at FF, IR 1.31%, DRC and routing clean, 102.2 mW, 88,059 cells.
   * - `route-4 <2026-12-23-route-4.rst>`_
     - 2026-12-23
     - 678701a
     - One uninterrupted ``make signoff`` from an empty build: 127 minutes,
       19.5 GB in the largest process. Same layout as ``route-3`` byte for
       byte, same verdict (SIGNOFF OPEN, only sdc) and the same recorded
       figures.
   * - `route-5 <2026-12-23-route-5.rst>`_
     - 2026-12-23
     - a2edee7
     - Register-file clock buffers fed from the tree level nearest the
       flip-flops' mean, hold ECO at 12 ps (2,095 buffers). One
       uninterrupted ``make signoff`` (125.5 minutes, 19.6 GB) after a
       first start was stopped by the out-of-memory killer. SIGNOFF OPEN,
       26 pass, only sdc open. Setup +2.9 ps, hold +5.4 ps at FF, own
       clock skew 59.5 ps, IR 1.40%, 90,055 cells.
   * - `synth-2 <2026-12-23-synth-2.rst>`_
     - 2026-12-23
     - 3d8e1f5
     - Four-lane synthesis: 66,583 cells, 22,174 registers, 13,908 um2 with
       the macros. The lane array shrank by 2,210 cells; 66,583 is the
       corrected planned size, 33% over 50,000.
   * - place-4l
     - 2026-12-23
     - a7eb3ed with the outline of ``a`` = 81.6 um
     - First four-lane placement on a 244.8 by 163.2 um box: 13,371 um2 of
       cells and 2,809 um2 of macros, 54.0% over the L, setup WNS -9.5 ps,
       TNS -15.0 ps. Fixed ``a`` = 81.6 um.
   * - `place-regions <2026-12-23-place-regions.rst>`_
     - 2026-12-23
     - c4cbd25
     - Four-lane placements with the planned unit regions against the
       placer's own arrangement: the regions doubled the wire length
       (1,245,597 against 491,420 um) and missed setup by 419 to 599 ps.
       The placer's arrangement is kept.
   * - `clock-grt <2026-12-24-clock-grt.rst>`_
     - 2026-12-24
     - c4cbd25 and trials beside it
     - The clock spread on global-route wires (47.8 ps over ``core_clk``)
       and four tries to bring it under 30 ps; the best, the tool's tree
       repair on global-route wires, reached 33.7 ps and broke hold in the
       flow. Not adopted.
   * - `eco-1 <2026-12-24-eco-1.rst>`_
     - 2026-12-24
     - ac274f2 (layout), 35fd103 (ECO)
     - The hold ECO that keeps the other wires, on route-5's design: the
       router stopped on a pin without an access point until the nets near
       every new buffer lost their wires too. Stopped by hand in the
       second routing iteration.
   * - `release-1 <2026-12-24-release-1.rst>`_
     - 2026-12-24
     - cf0deb8
     - First four-lane ``make signoff`` from a fresh clone: global route
       with no overflow, 18,018 hold buffers before routing; the detailed
       route held at 28 violations from its 33rd iteration and was stopped
       after 2 hours 51 minutes. No sign-off of the four-lane layout.
   * - `route-corner <2026-12-24-route-corner.rst>`_
     - 2026-12-24
     - 3d33ec4 with the two changes of the next commit
     - A twentieth of M2 and M3 kept back and the inner corner at half
       density: the detailed route came down to 2 violations by its 16th
       iteration (release-1: 178). Adopted; stopped with the session.
   * - `pilot <2026-12-24-pilot.rst>`_
     - 2026-12-24
     - 6e600a8
     - ``make signoff`` from a clean clone: global route with no overflow,
       detailed route in 83 minutes to 2 markers against the notch's
       obstruction, 31 endpoints for the ECO, whose route kept the two
       markers; stopped at the ECO after 2 h 19 min. No sign-off.
   * - `clock-balance <2026-12-24-clock-balance.rst>`_
     - 2026-12-24
     - 6e600a8 (cause), 40e5fbc and 1608994 (fix)
     - The late sinks are the accumulator's live and snapshot gates, whose
       trunk nets carry up to 37% more capacitance on global-route wires.
       Sizing each gate's subtree towards the median arrival, three times
       in the global-route stage, took ``core_clk`` from 58.1 to 25.6 ps.
       Adopted.
   * - `release-2 <2026-12-24-release-2.rst>`_
     - 2026-12-24
     - 1608994, then bb31a61
     - ``make signoff`` from a clean clone with the clock balance (25.6 ps
       over ``core_clk`` on global-route wires); its detailed route was
       started again with a cap of 25 iterations after single iterations
       took 20 minutes. SIGNOFF FAIL on hold at FF alone: -0.6 ps at two
       endpoints, which the flow read at +11.3 ps, its extraction having no
       via resistance. Own clock check 32.0 ps at SS on that extraction,
       40.6 ps on sign-off's.
   * - `clock-routed <2026-12-24-release-2.rst>`_
     - 2026-12-24
     - b6409ed, on release-2's layout
     - The clock balance run on release-2's routed wires without routing
       again: 40.6 to 38.5 ps. The late sinks lie inside one snapshot
       gate's subtree and the early ones are the register files' pins,
       which sizing cannot move. Not adopted.
   * - `eco-12 <2026-12-24-release-4.rst>`_
     - 2026-12-24
     - 0a7e952, on release-2's routed design
     - The ECO with via resistance at a 12 ps margin: 150 endpoints, 4,593
       nets near the new buffers cut, route at about 1,950 violations
       from its tenth iteration; stopped. The margin went to 8 ps.
   * - `release-3 <2026-12-24-release-4.rst>`_
     - 2026-12-24
     - 0a7e952
     - ``make signoff`` from a clean clone with the via resistance; its
       global route equalled release-2's byte for byte. Stopped in its
       detailed route when ``eco-12`` showed its ECO would not converge.
   * - `release-4 <2026-12-24-release-4.rst>`_
     - 2026-12-24
     - 33a692f
     - ``make signoff`` from a clean clone with the ECO at 8 ps: netlist,
       routed DEF and markers byte for byte those of release-2 after 80
       minutes; stopped at the start of its ECO for the session's time.
   * - `eco-8 <2026-12-24-release-4.rst>`_
     - 2026-12-24
     - 33a692f, on release-2's routed design
     - The ECO at 8 ps: 23 endpoints, 23 buffers, 938 nets near them cut;
       hold at FF +1.6 ps before it. Its route left one new M3 short at the
       inner corner, which its extra rounds kept. No sign-off.
   * - `eco-corner-1 <2026-12-24-eco-guides.rst>`_
     - 2026-12-24
     - a copy of the ECO script, on release-2's routed design
     - The ECO at 8 ps with the cells at the inner corner moved out: no
       marker but the notch's, but a clock net re-laid 15.5 ps slower and
       hold at FF -1.5 ps after the route.
   * - `eco-guides <2026-12-24-eco-guides.rst>`_
     - 2026-12-24
     - a copy of the ECO script, on release-2's routed design
     - The ECO at 8 ps with the nets passing within 1 um of a marker cut
       too: no marker but the two against the notch, hold at FF +8.8 ps
       after the route, 52 minutes, 21.5 GB. Taken into the flow (807c56d).
   * - `eco-corner-2 <2026-12-24-eco-guides.rst>`_
     - 2026-12-24
     - d8d98ed, on release-2's routed design
     - eco-corner-1 with clock nets out of the cuts: the router re-laid the
       same clock net anyway; hold at FF -4.6 ps.
   * - `release-5 <2026-12-24-eco-guides.rst>`_
     - 2026-12-24
     - d8d98ed
     - ``make signoff`` from a clean clone; stopped in synthesis after 40
       seconds, when eco-guides had passed.
   * - `release-6 <2026-12-24-release-6.rst>`_
     - 2026-12-24
     - 807c56d
     - ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean clone:
       SIGNOFF PASS, 28 groups passed, in 3 h 0 min 48 s (21.4 GB). Setup
       at SS +20.9 ps, hold at FF +8.76 ps. Own checks: clock skew 34.5 ps
       at SS against 30 (fails, pending); scan simulation could not build
       (no model of the resized clock gates).
   * - `scan-routed <2026-12-24-release-6.rst>`_
     - 2026-12-24
     - the commit that adds the clock gates' models, on release-6's netlist
     - The scan shift simulation of the routed netlist with the larger clock
       gates' models: 16 chains, 22,170 flip-flops, 0 errors, SCAN PASS.
   * - `clock-delay <2026-12-25-clock-delay.rst>`_
     - 2026-12-25
     - 3a8d0c0 and a copy with leaf groups, on release-6's databases
     - Where release-6's skew comes from (register files and small groups
       early at their smallest sizes, the first snapshot gate's leaves
       late) and the balance with delay buffers in front of early groups:
       34.5 to 22.5 ps on release-6's routed wires, 26.0 to 19.0 ps on its
       global-route wires. Leaf groups inside gates: 23.3 ps, not kept.
   * - `release-7 <2026-12-25-release-7.rst>`_
     - 2026-12-25
     - 3a8d0c0
     - ``make signoff`` from a clean clone with the delay buffers: skew on
       global-route wires 19.8 ps (release-6 25.6), but 46.7 ps on the
       routed wires before the ECO (37.7), setup at SS +10.9 ps, 45 ECO
       endpoints; the ECO's route stalled near 2,232 violations and the
       run was stopped. The change was taken out; release-6 stays the
       signed-off run.
   * - `eco-clock <2026-12-25-eco-clock.rst>`_
     - 2026-12-25
     - a copy of the ECO script with the balance of 3a8d0c0, on release-6's routed design
     - The balance on the routed wires before the ECO's route: 38.2 to
       26.2 ps at SS, 139 delay buffers, 2,111 cells changed, 52 min. The
       copy stopped on an error of its own before routing; not routed.
   * - `clock-corners <2026-12-25-clock-corners.rst>`_
     - 2026-12-25
     - release-6's databases; trials gr-m67, gr-ndr, gr-d30, gr-d20 (global
       route) and trim-1, trim-2, trim-route (b68247b, taken out in
       24e5dbb)
     - Both corners at each stage of release-6: 25.4 / 34.0 ps (SS / FF)
       on global-route wires, 38.2 / 47.1 ps routed before the ECO, 34.5 /
       43.0 ps final. At FF the accumulator's snapshot and live subtrees
       come 10 to 15 ps late: their delay is more in wire. Clock nets on M6
       and M7: 28.0 / 29.4 ps at global route, 56.2 / 54.3 ps routed.
       Trunks buffered every 30 um: 38.7 / 26.6 ps at global route, 110 ps
       more insertion. A trim on the routed wires at both corners: 27.1 /
       37.8 ps before routing, its route stalled at 782 markers round the
       hub; taken out.
   * - `clock-two-corner <2026-12-25-clock-two-corner.rst>`_
     - 2026-12-25
     - release-6's placement; trials with gate copies, branch groups at SS,
       and branch groups at both corners (in 1837ae6 and 326dd85, taken
       out in 5f7279b)
     - At global route, SS / FF: gate copies made by the tree builder 42.5
       / 30.3 ps; branch groups balanced at SS 19.0 / 31.6 ps; branch
       groups balanced at both corners 23.8 / 22.6 ps (release-6 25.4 /
       34.0). The fast corner's early arrival in the flow's session follows
       its late arrival with slope 0.750 and 0.92 ps residual. Not routed.
   * - release-8 (in `clock-two-corner <2026-12-25-clock-two-corner.rst>`_)
     - 2026-12-25
     - 1837ae6
     - ``make signoff`` from a clean clone with the two-corner balance.
       The incremental route after its third clock balance put about 200
       sinks in the hub up to 16 ps late: 31.3 ps at SS and 20.0 ps at FF
       on global-route wires. A fourth pass on its database gave 13.3 /
       20.0 ps; stopped in its detailed route for release-9.
   * - release-9 (in `clock-two-corner <2026-12-25-clock-two-corner.rst>`_)
     - 2026-12-25
     - 326dd85
     - ``make signoff`` from a clean clone with the two-corner balance and
       its fourth pass: 15.9 / 20.3 ps on global-route wires, 43.2 / 37.5
       ps routed before the ECO (one live gate's trunk 17 ps later than at
       global route), setup at SS +5.0 ps before the ECO. Its ECO's route
       stopped twice on scan-enable pins without access, and its third
       try rose to 37,906 violations at its third iteration; stopped, no
       sign-off result.
   * - `release-10 <2026-12-26-release-10.rst>`_
     - 2026-12-26
     - 903bcf8; views at 18ca553 and f71f180
     - ``make signoff`` from a clean clone on a new machine: release-6's
       layout rebuilt, each stage's figures equal to release-6's (98,016
       standard cells, 22,718 of them hold buffers). ``make views``: the
       timing models from mode func had no setup or hold on ``ring_in``,
       ``ring_shift`` and ``ring_update`` and the new check failed; from
       mode ring, with scan shift models beside them, all checks passed.
       SIGNOFF PASS, 28 groups, the same figures as release-6; own clock
       check 34.5 / 43.0 ps as before; 5 h 2 min on this machine.

``place.png`` is generated: ``make place`` draws it from the placed DEF with
``flow/picture.tcl`` into ``build/flow/place.png``, and the copy here is from
the run ``place-a82``. ``final.png`` is drawn the same way by ``make route``
from the final DEF of ``release-6``. ``signoff.csv`` is written by
sign-off's ``--record`` run of ``release-6``, whose verdict was SIGNOFF
PASS.
