# TCC: topological cell clusterer

The TCC is one engine of the trigger processor's topological cell clusterer.
It takes a region of 32 by 32 calorimeter cells over a 128-bit stream, finds
the local maxima, grows a cluster around each one, shares the cells that lie
between two clusters, and sends one 64-bit word per cluster and a trailer.
It runs at 1.125 GHz (889 ps) on ASAP7, with four neighbourhood lanes that
take each group of eight cells in two cycles and ten 128 x 64 register files, in an L-shaped outline whose north-east quarter
is left to the link deserializer. Thresholds arrive over a slow
configuration ring (`ring_clk`, 10 ns).

![Routed layout](runs/final.png)

The picture is the last four-lane layout to reach the final stage, run
`release-2`: the eight bank macros at the north and south edges of the west
column, the record and accumulator stores in the south-east quarter, the
supply straps, and the cut-away notch. `runs/place_units.png` shows the
four-lane placement with each cell coloured by its unit (run
`place-regions`).

## Targets and results

The routed figures are those of run `release-2` (commits 1608994, then
bb31a61), the last four-lane layout that reached the final stage and
sign-off. Its sign-off verdict was SIGNOFF FAIL on hold at FF alone. The
flow has since been corrected (via resistance in its own extraction, an
ECO margin of 8 ps), and run `release-4` of the corrected flow reproduced
release-2's routed design byte for byte, but no layout of the corrected
flow has yet passed its ECO (see Status).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Region interval at 4 lanes | at most 5,400 cycles (2,700 at 8 lanes) | 3,052 cycles | bench `workload` in CI, cf0deb8; sign-off, `release-2` |
| Cells | planned size 66,583 (corrected), at most 100,000 | 66,583 synthesized (sign-off counts 66,573) | `synth-2`, 3d8e1f5 |
| Outline | box 3:2, NE quarter cut, at most 40,344 um2 | 244.8 by 163.2 um, 39,951 um2 | `place-4l`, c4cbd25 |
| Utilisation over the L | 54% | 54.0% after placement | `place-4l`, c4cbd25 |
| Placed setup at SS | within about -45 ps | WNS -9.5 ps, TNS -15.0 ps; with the inner corner at half density **-133.1 ps** before repair, +10.6 ps after the global route's | `place-4l`, c4cbd25; `route-corner` |
| Global route | no overflow | 0 beyond the free tracks; one M2 edge at the inner corner one track over the adjusted capacity | `release-2`, 1608994; same in `release-4`, 33a692f |
| Detailed route and ECO | no marker | release-2: 2 markers against the notch's obstruction alone, left and listed; **eco-8: one M3 short at the inner corner left, ECO failed** | `release-2`, bb31a61; `eco-8`, 33a692f |
| Hold ECO | few endpoints, only touched nets routed | release-2: 34 buffers, 1,180 nets near them routed again, 50 min; eco-8: 23 buffers, 938 nets | `release-2`; `eco-8` |
| Line and branch coverage | at least 90% | 99.4% and 97.7% | CI, cf0deb8; sign-off, `release-2` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (one more proved equivalent) | CI, cf0deb8; sign-off, `release-2` |
| Setup at SS, 889 ps, every mode | no miss | WNS +20.9 ps in func and ring, +5,343.6 ps in shift, TNS 0 (sign-off) | `release-2`, bb31a61 |
| Hold at SS, TT and FF | no miss | +24.5, +13.4, **-0.6 ps** (2 endpoints, sign-off) | `release-2`, bb31a61 |
| Flow's slack against sign-off's | the flow predicts sign-off | before: final report setup at SS 19.7 ps under sign-off (`route-5`); final timing hold at FF 11.9 ps over (`release-2`); after the via resistance: the ECO's selection reads setup at SS +20.9 ps, as sign-off read on release-2's final layout | `route-5`; `release-2`; `eco-12`, 0a7e952 |
| SLVT share of cells | at most 35% | 5.3% of 98,027 cells | `release-2`, bb31a61 |
| Static IR drop at SS | at most 3% | 1.02% (6.4 mV) | `release-2`, bb31a61 |
| DRC, LVS, routing | clean | pass, pass (7 of 7), 0 router markers | `release-2`, bb31a61 |
| Clock skew, own check over all sinks | 30 ps (the tree's bound) | **40.6 ps at SS, 49.4 ps at FF** on the routed wires with via resistance (insertion 439.2 to 479.8 ps at SS, 236.1 to 285.4 ps at FF); 25.6 ps on global-route wires | `release-2`, bb31a61 |
| Power at SS, workload | none set | 100.3 mW, 91.9 mW of it in the register files | `release-2`, bb31a61 |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: slack (hold at FF) failed, 27 groups passed | `release-2`, bb31a61 |

Every run is listed in [runs/README.rst](runs/README.rst), with a record of
each one that decided something.

## Status

The block is **not signed off**. The RTL is frozen again at commit
3d8e1f5, the four-lane lane array; the lane count follows the sizing rule
of the plan (see the specification, Names and parameters). The four-lane
bench, the model, the review rows of the four-lane schedule, equivalence of
the placed netlist and the early sign-off checks pass (CI).

`make signoff` builds the block from the RTL to a routed, filled GDS with a
hold ECO on the routed design, runs our own checks and then the whole
sign-off. Its four-lane runs so far:

* `release-1` (cf0deb8): the detailed route held at 28 violations and was
  stopped; the flow then kept a twentieth of M2 and M3 and held the inner
  corner to half density (`route-corner`).
* `pilot` (6e600a8): detailed route to 2 markers against the notch's
  obstruction; the ECO now lists and leaves such markers and fails on any
  other (integration notes).
* `release-2` (1608994, then bb31a61): with the clock balance on
  global-route wires (58.1 to 25.6 ps over `core_clk`) and the detailed
  route capped at 25 iterations, it reached sign-off in 2 h 39 min for its
  second start (19.7 GB): SIGNOFF FAIL on hold at FF alone, -0.6 ps at two
  live-to-snapshot paths of the accumulator that the flow had read at
  +11.3 ps. The flow's extraction gave every via 0 ohm; it now sets the
  platform's via resistances first (`flow/via_resistance.tcl`).
* `release-3` (0a7e952) was stopped when `eco-12` showed that, with the
  true slack, a 12 ps margin took 150 endpoints and an ECO route that held
  at about 1,950 violations; the margin is now 8 ps.
* `release-4` (33a692f) repeated release-2's netlist and routed design byte
  for byte and was stopped at its ECO for the session's time. Its ECO,
  run on the same routed design as `eco-8` (23 buffers), left one new M3
  short at the inner corner of the L that two more rounds did not mend, so
  the stage fails there.

Open, with its figure in `signoff/pending` or above: SIGNOFF PASS of the
four-lane layout (the ECO's route at the inner corner, then sign-off of the
corrected flow); our own clock check on the routed layout.

Known weaknesses: the cell count is 33% over the plan's estimate of 50,000,
because only the lane slices shrink with the lane count
(`runs/2026-12-23-synth-2.rst`); the stall never rises in the second half
of a group at the ports, so that case is reached only by the bench
script's forced-stall run (see `tb/README.rst`); mutants 94, 99 and 105
survive, with the reasoning in `tb/README.rst`; the router leaves a few
shapes nearer the notch's edge than its spacing to an obstruction, which
the chip must allow for (integration notes), and the inner corner is where
the router's markers gather (release-2's first detailed route and eco-8's
ECO each left a short there); the clock balance adds about 17 minutes to
the global-route stage, and on the routed wires the tree's skew is 40.6 ps
at SS, which sizing alone cannot close (trial `clock-routed`).

The TCC is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/tcc.toml` signs the block off.
It also needs the team's synthesis, place-and-route, simulation and
equivalence tools, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Verilator and Python 3 with pytest. Which tool runs each
step, and their versions, are given in [tools/README.rst](tools/README.rst).

## Use

The test command, which CI runs:

    make test

It runs the model's tests, checks that the generated bench cases are up to
date, runs sign-off's lock, design, bench, coverage and mutant checks and
the four-state reset check, takes the flow
through global placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an open supply), holds the placed
design to the floorplan and scan targets, shifts a pattern through the 16
scan chains of the placed netlist, proves the placed netlist equal to the
RTL, and runs sign-off's early checks on the placed DEF.

Other targets: `make synth`, `make floorplan`, `make place`, `make route`
(clock trees, routing, the hold ECO, fill and GDS), `make views` (LEF, Liberty, SDC, SPEF
and netlist for hand-off, the LEF cut to the L and held to it by
`make check-abstract`), `make final-timing` (the slack of every mode at SS
and FF on OpenROAD's extraction, with the platform's via resistances), `make check-clocks`, `make check-final`, and
`make signoff`, which rebuilds everything, runs our own checks and then
the whole sign-off. On this machine (15 cores, 47 GB), on six threads,
the four-lane design takes about 20 minutes from synthesis to the end of
the global route with its clock balances, 60 minutes for the detailed
route (16.4 GB; run `release-4`), 50 minutes to 2 hours for the hold ECO
(release-2: 50 with 34 buffers; eco-8: 57 for its route and about 32 for
each of its two further rounds), 3 for the final report and GDS, about 10 for our own checks
and 22 for the whole sign-off (release-2, whose second start, from the
detailed route on, took 2 h 39 min with 19.7 GB in its largest process,
the ECO's). No four-lane `make signoff` has yet run uninterrupted from an
empty build to the end. Two such runs side by side need more memory than
the machine has once one reaches sign-off: the out-of-memory killer
stopped an ECO that way. Results go to
`build/`, which can be a link to a scratch folder.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of `tcc` and its units, and the register file's model |
| `tb/` | the self-checking top-level testbench and its runner |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | the bench's stimulus and expected words, generated by the model |
| `constraints/` | SDC by mode (`func`, `ring`, `shift`) and for the flow |
| `flow/` | flow settings and hooks: floorplan, macros, grid, scan, pins, checks |
| `tools/` | recipes and scripts that call the team's tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, microarchitecture, interface and review table |
| `runs/` | the table of runs and their records |
