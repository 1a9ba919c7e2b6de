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

The picture is the routed design (run `route-3`): the eight bank macros at
the north and south edges of the west column, the record and accumulator
stores at the west end of the south-east quarter, the supply straps, and
the cut-away notch. `runs/place.png` shows the placement alone.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Region interval at 8 lanes | at most 2,700 cycles | 2,286 cycles | `route-3`, 4dc7b71 |
| Setup at SS, 889 ps, every mode | no miss | WNS +18.6 ps, TNS 0 | `route-3`, 4dc7b71 |
| Hold at SS, TT and FF | no miss | +12.2, +7.1, +1.3 ps, TNS 0 | `route-3`, 4dc7b71 |
| Placed setup at SS (trial netlist) | within about -45 ps | WNS -7.9 ps, TNS -11.0 ps | `place-a82`, f4d127b |
| Cells | about 50,000 (estimate), at most 100,000 | 68,745 synthesized, 88,059 placed with buffers | `route-3`, 4dc7b71 |
| Outline | box 3:2, NE quarter cut | 246 by 164 um, 40,344 um2 | `route-3`, 4dc7b71 |
| Utilisation over the L | 54% | 54.5% after placement | `place-a82`, f4d127b |
| SLVT share of cells | at most 35% | 6.8% | `route-3`, ac9bc3a |
| Static IR drop at SS | at most 3% | 1.17% VDD, 1.31% VSS | `route-3`, 4dc7b71 |
| DRC, LVS, routing | clean | pass, pass, 0 router markers | `route-3`, 4dc7b71 |
| Clock skew, own check over all sinks | 30 ps (the tree's bound) | **65.5 ps** at SS | `route-3`, ac9bc3a |
| Power at SS, workload | none set | 102.2 mW, 91.8 mW of it in the register files | `route-3`, 4dc7b71 |
| Line and branch coverage | at least 90% | 99.4% and 97.5% | `route-3`, 4dc7b71 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `route-3`, 4dc7b71 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, sdc open on the listed scan-port budgets | `route-3`, 4dc7b71 |

Every run is listed in [runs/README.rst](runs/README.rst), with a record of
each one that decided something.

## Status

The block is **not signed off**. The RTL is frozen at commit 11a38ce.
`make signoff` builds the block from the RTL to a routed, filled GDS with
a hold ECO on the routed design, runs our own checks and then the whole
sign-off. Its last run (`route-3`) passed all 26 checks that ran, among
them slack in every mode and corner, equivalence, crossings, gate-level
simulation, routing, DRC, LVS, IR drop, clocks and electrical rules, and
left `sdc` open. What is open is listed in `signoff/pending` with its
figure:

* the limits give the scan ports a budget in shift mode only, so the zero
  budgets that the SDC gives them in func and ring fail sign-off's sdc
  items (a gap in the limits, not in the design);
* our own clock check reads 65.5 ps of skew over all sinks against the
  tree's 30 ps bound, with four register-file read clocks up to 36 ps
  after the mean.

Known weaknesses: hold at FF is met by only 1.3 ps, which leaves little
for the chip's flat timing, since the ECO re-routes every net and the
worst endpoint after it is one that it did not touch; the cell count is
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
and netlist for hand-off), `make check-clocks`, `make check-final`, and
`make signoff`, which rebuilds everything, runs our own checks and then
the whole sign-off. On this machine, on six
threads, synthesis to global route took 1.5 minutes, detailed routing 40,
the hold ECO 48 (it routes the whole design again), the final report and
GDS one, and our own checks with the whole sign-off 23; one uninterrupted
`make signoff` thus takes about 112 minutes, with 19.4 GB in its largest
process (run `route-3`). Results go to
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
