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

The picture is the last routed design, run `route-5`, which still had eight
lanes: the eight bank macros at the north and south edges of the west
column, the record and accumulator stores at the west end of the
south-east quarter, the supply straps, and the cut-away notch.
`runs/place_units.png` shows the four-lane placement with each cell
coloured by its unit (run `place-regions`).

## Targets and results

The design now has four lanes. Its layout has been placed, globally routed
with the clock balance and routed in detail with the hold ECO (run
`pilot`, which stopped at the ECO), but no four-lane layout has yet reached
the final stage and sign-off, so the figures of the routed layout below are
still those of the eight-lane design (`route-5`), marked as such.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Region interval at 4 lanes | at most 5,400 cycles (2,700 at 8 lanes) | 3,052 cycles | bench `workload` in CI, cf0deb8 |
| Cells | planned size 66,583 (corrected), at most 100,000 | 66,583 synthesized | `synth-2`, 3d8e1f5 |
| Outline | box 3:2, NE quarter cut, at most 40,344 um2 | 244.8 by 163.2 um, 39,951 um2 | `place-4l`, c4cbd25 |
| Utilisation over the L | 54% | 54.0% after placement | `place-4l`, c4cbd25 |
| Placed setup at SS | within about -45 ps | WNS -9.5 ps, TNS -15.0 ps; with the inner corner at half density **-133.1 ps** before repair, +10.6 ps after the global route's | `place-4l`, c4cbd25; `route-corner` |
| Global route | no overflow | 0 beyond the free tracks; one M2 edge at the inner corner one track over the adjusted capacity | `release-2`, 1608994 |
| Detailed route and ECO | no marker | 2 markers against the notch's obstruction alone, left and listed (via landings 13 and 61 nm inside the west edge; no metal in the notch) | `pilot`, 6e600a8 |
| Hold ECO | few endpoints, only touched nets routed | 31 endpoints under 12 ps at FF, 31 buffers, 1,280 nets routed again; hold at FF 11.6 ps after it | `pilot`, 6e600a8 |
| Line and branch coverage | at least 90% | 99.4% and 97.7% | CI, cf0deb8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (one more proved equivalent) | CI, cf0deb8 |
| Setup at SS, 889 ps, every mode | no miss | eight lanes: WNS +2.9 ps, TNS 0 | `route-5`, a2edee7 |
| Hold at SS, TT and FF | no miss | eight lanes: +19.7, +16.0, +5.4 ps | `route-5`, a2edee7 |
| SLVT share of cells | at most 35% | eight lanes: 7.3% | `route-5`, a2edee7 |
| Static IR drop at SS | at most 3% | eight lanes: 1.28% VDD, 1.40% VSS | `route-5`, a2edee7 |
| DRC, LVS, routing | clean | eight lanes: pass, pass, 0 router markers | `route-5`, a2edee7 |
| Clock skew, own check over all sinks | 30 ps (the tree's bound) | 25.6 ps on global-route wires after the clock balance (58.1 ps before); routed: not yet measured | `release-2`, 1608994 |
| Power at SS, workload | none set | eight lanes: 102.2 mW, 91.8 mW in the register files | `route-5`, a2edee7 |
| Sign-off | SIGNOFF PASS | **not run on the four-lane layout**; eight lanes: SIGNOFF OPEN | `route-5`, a2edee7 |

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
* `pilot` (6e600a8): to global route in 3 minutes, detailed route in 83
  minutes to 2 markers, and a hold ECO of only 31 endpoints, whose route
  kept the same 2 markers: via landings just inside the notch's west edge,
  against the notch's obstruction. The ECO now lists and leaves markers
  against that obstruction alone and fails on any other (see the
  integration notes); the stage failed then and the run stopped there.
* `release-2` (1608994, then bb31a61): the clock tree is balanced on
  global-route wires by sizing each clock gate's subtree (`clock-balance`),
  which took the spread over `core_clk` from 58.1 to 25.6 ps. Its detailed
  route held 3 markers from its 27th iteration while single iterations took
  20 minutes, and was started again with a cap of 25 iterations.

Open, with its figure in `signoff/pending` or above: the sign-off verdict
and every figure of the routed four-lane layout; our own clock check on the
routed layout.

Known weaknesses: the cell count is 33% over the plan's estimate of 50,000,
because only the lane slices shrink with the lane count
(`runs/2026-12-23-synth-2.rst`); the stall never rises in the second half
of a group at the ports, so that case is reached only by the bench
script's forced-stall run (see `tb/README.rst`); mutants 94, 99 and 105
survive, with the reasoning in `tb/README.rst`; the router leaves a few
shapes nearer the notch's edge than its spacing to an obstruction, which
the chip must allow for (integration notes); the clock balance adds about
17 minutes to the global-route stage.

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
and FF on OpenROAD's extraction), `make check-clocks`, `make check-final`, and
`make signoff`, which rebuilds everything, runs our own checks and then
the whole sign-off. On this machine (15 cores, 47 GB), on six threads,
one uninterrupted `make signoff` of the eight-lane design from an empty
build took 125.5 minutes, with 19.6 GB in its largest process (run
`route-5`): synthesis to global
route 2 minutes, detailed routing 47, the hold ECO 50 (it then routed the
whole design again; it now keeps the wires of the nets it does not touch), the final report and GDS 3, our own checks 8 and the whole
sign-off 16.5. Another flow run shared the machine for most of it; run
`route-4` took 127 minutes the same way. Two such runs side by side need
more memory than the machine has once one reaches sign-off: the
out-of-memory killer stopped an ECO that way. Results go to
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
