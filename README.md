# TCC: topological cell clusterer

The TCC is one engine of the trigger processor's topological cell clusterer.
It takes a region of 32 by 32 calorimeter cells over a 128-bit stream, finds
the local maxima, grows a cluster around each one, shares the cells that lie
between two clusters, and sends one 64-bit word per cluster and a trailer.
It runs at 1.125 GHz (889 ps) on ASAP7, with eight neighbourhood lanes and
ten 128 x 64 register files, in an L-shaped outline whose north-east quarter
is left to the link deserializer. Thresholds arrive over a slow
configuration ring (`ring_clk`, 10 ns).

![Routed layout](runs/final.png)

The picture is the routed design (run `route-5`): the eight bank macros at
the north and south edges of the west column, the record and accumulator
stores at the west end of the south-east quarter, the supply straps, and
the cut-away notch. `runs/place.png` shows the placement alone.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Region interval at 8 lanes | at most 2,700 cycles | 2,286 cycles | `route-5`, a2edee7 |
| Setup at SS, 889 ps, every mode | no miss | WNS +2.9 ps, TNS 0 | `route-5`, a2edee7 |
| Hold at SS, TT and FF | no miss | +19.7, +16.0, +5.4 ps, TNS 0 | `route-5`, a2edee7 |
| Placed setup at SS (trial netlist) | within about -45 ps | WNS -7.9 ps, TNS -11.0 ps | `place-a82`, f4d127b |
| Cells | about 50,000 (estimate), at most 100,000 | 68,745 synthesized, 90,055 placed with buffers | `route-5`, a2edee7 |
| Outline | box 3:2, NE quarter cut | 246 by 164 um, 40,344 um2 | `route-5`, a2edee7 |
| Utilisation over the L | 54% | 54.5% after placement | `place-a82`, f4d127b |
| SLVT share of cells | at most 35% | 7.3% | `route-5`, a2edee7 |
| Static IR drop at SS | at most 3% | 1.28% VDD, 1.40% VSS | `route-5`, a2edee7 |
| DRC, LVS, routing | clean | pass, pass, 0 router markers | `route-5`, a2edee7 |
| Clock skew, own check over all sinks | 30 ps (the tree's bound) | **59.5 ps** at SS, 41.0 ps at FF | `route-5`, a2edee7 |
| Power at SS, workload | none set | 102.2 mW, 91.8 mW of it in the register files | `route-5`, a2edee7 |
| Line and branch coverage | at least 90% | 99.4% and 97.5% | `route-5`, a2edee7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `route-5`, a2edee7 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, sdc open on the listed scan-port budgets | `route-5`, a2edee7 |

Every run is listed in [runs/README.rst](runs/README.rst), with a record of
each one that decided something.

## Status

The block is **not signed off**. The RTL is frozen at commit 11a38ce.
`make signoff` builds the block from the RTL to a routed, filled GDS with
a hold ECO on the routed design, runs our own checks and then the whole
sign-off. Its last run (`route-5`, one uninterrupted run from an empty
build) passed all 26 checks that ran, among
them slack in every mode and corner, equivalence, crossings, gate-level
simulation, routing, DRC, LVS, IR drop, clocks and electrical rules, and
left `sdc` open. What is open is listed in `signoff/pending` with its
figure:

* the limits give the scan ports a budget in shift mode only, so the zero
  budgets that the SDC gives them in func and ring fail sign-off's sdc
  items (a gap in the limits, not in the design);
* our own clock check reads 59.5 ps of skew over all sinks against the
  tree's 30 ps bound; the latest sinks are the accumulator's gated
  subtrees, whose wires come out longer in routing than on the placement
  estimate that the tree is balanced on.

Known weaknesses: setup at SS is met by only 2.9 ps, on the
accumulator's read of its emitted entry; hold at FF is met by 5.4 ps,
about the few ps by which a chip's flat timing may read hold inside the
block worse than the block alone (the hold ECO aims at 12 ps, and the
worst endpoint after it is one that it did not take, since it routes
every net again); the cell count is
37% over the plan's estimate of 50,000 (see `runs/2026-12-23-synth-1.rst`).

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
`make check-abstract`), `make check-clocks`, `make check-final`, and
`make signoff`, which rebuilds everything, runs our own checks and then
the whole sign-off. On this machine (15 cores, 47 GB), on six threads,
one uninterrupted `make signoff` from an empty build took 125.5 minutes,
with 19.6 GB in its largest process (run `route-5`): synthesis to global
route 2 minutes, detailed routing 47, the hold ECO 50 (it routes the whole
design again), the final report and GDS 3, our own checks 8 and the whole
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
