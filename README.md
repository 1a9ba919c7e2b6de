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

The picture is the final layout of run `release-6`, the one signed off:
the eight bank macros at the north and south edges of the west
column, the record and accumulator stores in the south-east quarter, the
supply straps, and the cut-away notch. `runs/place_units.png` shows the
four-lane placement with each cell coloured by its unit (run
`place-regions`).

## Targets and results

The routed figures are those of run `release-6` (commit 807c56d): one
`make signoff SIGNOFF_RUN_ARGS=--record` from a clean checkout, whose
sign-off verdict is SIGNOFF PASS. Our own clock check fails on it (the
tree's 30 ps skew bound), and its scan shift simulation lacked models of
the resized clock gates, which were added after it; see Status.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Region interval at 4 lanes | at most 5,400 cycles (2,700 at 8 lanes) | 3,052 cycles | bench `workload` in CI, cf0deb8; sign-off, `release-6`, 807c56d |
| Cells | about 50,000 placed (the plan's estimate); at most 100,000 | 98,016 standard cells placed and routed without taps, fillers and decaps, **96% over the estimate**: 66,573 from synthesis (66,583 with the macros), 22,718 hold buffers, 2,736 clock-tree buffers, 5,731 net from timing, slew and fan-out repair, 235 port buffers, 23 ECO buffers | `synth-2`, 3d8e1f5; `release-6`, 807c56d, counted on `release-10` |
| Outline | box 3:2, NE quarter cut, at most 40,344 um2 | 244.8 by 163.2 um, 39,951 um2 | `place-4l`, c4cbd25 |
| Utilisation over the L | 54% | 54.0% after placement | `place-4l`, c4cbd25 |
| Placed setup at SS | within about -45 ps | WNS -9.5 ps, TNS -15.0 ps; with the inner corner at half density **-133.1 ps** before repair, +10.6 ps after the global route's | `place-4l`, c4cbd25; `route-corner` |
| Global route | no overflow | 0 beyond the free tracks; one M2 edge at the inner corner one track over the adjusted capacity | `release-2`, 1608994; same route in `release-6`, 807c56d |
| Detailed route and ECO | no marker | 2 markers against the notch's obstruction alone, left and listed; the first route's M3 short at the inner corner mended by the ECO | `release-6`, 807c56d |
| Hold ECO | few endpoints, only touched nets routed | 23 buffers; 938 nets near them and 160 at the markers routed again; 49 min, 21.4 GB | `release-6`, 807c56d |
| Line and branch coverage | at least 90% | 99.4% and 97.7% | CI, cf0deb8; sign-off, `release-6` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (one more proved equivalent) | CI, cf0deb8; sign-off, `release-6` |
| Setup at SS, 889 ps, every mode | no miss | WNS +20.9 ps in func and ring, +5,343.6 ps in shift, TNS 0 (sign-off); estimate† | `release-6`, 807c56d |
| Hold at SS, TT and FF | no miss | +24.6, +18.5, +8.8 ps (sign-off); estimate† | `release-6`, 807c56d |
| Flow's slack against sign-off's | the flow predicts sign-off | final timing setup at SS +20.9 ps and hold at FF +8.8 ps, sign-off +20.9 and +8.76 ps; estimates†. The stock final report, on its own extraction, reads setup at SS +0.5 ps | `release-6`, 807c56d |
| SLVT share of cells | at most 35% | 5.3% of 98,016 cells | `release-6`, 807c56d |
| Static IR drop at SS | at most 3% | 1.02% (6.4 mV) | `release-6`, 807c56d |
| DRC, LVS, routing | clean | pass, pass (7 of 7), 0 router markers by sign-off's count | `release-6`, 807c56d |
| Clock skew, own check over all sinks | 30 ps (the tree's bound) | **34.5 ps at SS, 43.0 ps at FF** on the final extraction (insertion 439.3 to 473.7 ps at SS, 236.1 to 279.1 ps at FF); sign-off's own clock items pass (its skew 39.2 ps) | `release-6`, 807c56d |
| Power at SS, workload | none set | 100.3 mW, 91.9 mW of it in the register files; estimate† | `release-6`, 807c56d |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | `release-6`, 807c56d |
| `make signoff` from a clean checkout | none set | 3 h 0 min 48 s on six threads, largest process 21.4 GB (the ECO); the same layout on a later machine 5 h 2 min, with the same sign-off figures | `release-6`, 807c56d; `release-10`, 903bcf8 |

† Estimate: the figure rests on the register files' model, which has a
typical timing view only. The constraints derate its delays by 10% each
way; its own setup and hold checks are not derated.

Every run is listed in [runs/README.rst](runs/README.rst), with a record of
each one that decided something.

## Status

The block is **signed off**: run `release-6`, one `make signoff
SIGNOFF_RUN_ARGS=--record` from a clean checkout of commit 807c56d, gave
SIGNOFF PASS (28 groups passed; `runs/2026-12-24-release-6.rst`). The RTL
is frozen at commit 3d8e1f5, the four-lane lane array; the lane count
follows the sizing rule of the plan (see the specification, Names and
parameters). The four-lane bench, the model, the review rows of the
four-lane schedule, equivalence of the placed netlist and the early
sign-off checks pass (CI).

`make signoff` builds the block from the RTL to a routed, filled GDS with a
hold ECO on the routed design, runs our own checks and then the whole
sign-off. Its four-lane runs:

* `release-1` (cf0deb8): the detailed route held at 28 violations and was
  stopped; the flow then kept a twentieth of M2 and M3 and held the inner
  corner to half density (`route-corner`).
* `pilot` (6e600a8): detailed route to 2 markers against the notch's
  obstruction; the ECO now lists and leaves such markers and fails on any
  other (integration notes).
* `release-2` (1608994, then bb31a61): SIGNOFF FAIL on hold at FF alone,
  -0.6 ps at two live-to-snapshot paths of the accumulator that the flow
  had read at +11.3 ps, because the flow's extraction gave every via
  0 ohm; it now sets the platform's via resistances first
  (`flow/via_resistance.tcl`).
* `release-3` (0a7e952) and `release-4` (33a692f) were stopped: the first
  when a 12 ps ECO margin proved too wide with the true slack (now 8 ps),
  the second at its ECO, which on the same routed design (`eco-8`) left an
  M3 short at the inner corner of the L.
* `release-5` (d8d98ed) was stopped in synthesis; `release-6` (807c56d),
  with the ECO cutting the nets that pass its markers too (`eco-guides`),
  passed sign-off in 3 h 1 min.
* `release-7` (3a8d0c0, delay buffers in the clock balance) made the
  routed skew worse and was stopped in its ECO; the change is taken out.

Our own checks on release-6: floorplan, final, xcheck pass; the clock
check fails the tree's 30 ps skew bound (34.5 ps at SS, 43.0 ps at FF),
listed in `signoff/pending`; the scan shift simulation could not build on
the routed netlist, which holds clock gates resized to ICGx2 to ICGx5 that
had no model (release-2's run failed the same way, unnoticed). With the
models added in `tb/models/ICG_sizes.sv`, the same netlist passes (16
chains, 22,170 flip-flops, 0 errors; `scan-routed` in the run record).
`make signoff` exits non-zero while any own check fails, so it does on
release-6's layout for the clock check.

Open: our own clock-skew bound, at both corners. `release-7` (3a8d0c0)
put delay buffers in front of the clock groups that sizing leaves early:
the skew on global-route wires fell from 25.6 to 19.8 ps, but the routed
skew read 46.7 ps before the ECO, and the change was taken out again
(`release-7`). Run `clock-corners` then read both corners at each stage of
release-6: 25.4 ps at SS and 34.0 ps at FF on global-route wires, 38.2
and 47.1 ps on the routed wires before the ECO. At FF the accumulator's
snapshot and live subtrees come 10 to 15 ps after the rest, because more
of their delay lies in the wire of their long trunks, which does not
shrink at FF as a cell's delay does; a balance or trim that sizes cells at
SS cannot close FF. Routing the clock nets on M6 and M7 alone took the
spread at FF on global-route wires from 34.0 to 29.4 ps, but the detailed
route then laid some live gates' trunks long (56.2 ps at SS and 54.3 ps
at FF before the ECO, trial `gr-m67`); a tree with buffers every 30 um
along its trunks brought FF to 26.6 ps on global-route wires but SS to
38.7 ps, with 110 ps more insertion (trial `gr-d30`);
a trim on the routed wires at both corners inside the ECO reached 27.1 ps
at SS but left 37.8 ps at FF before routing, and its route stalled at 782
markers round the hub (trial `trim-route`). Run `clock-two-corner` then
sized the tree's branches above the gates too and judged every size at
both corners, with a fourth pass after the last incremental route: 15.9
ps at SS and 20.3 ps at FF on global-route wires in `release-9`
(326dd85), but 43.2 and 37.5 ps on its routed wires before the ECO,
where one live gate's trunk came 17 ps later than at global route and
setup at SS fell to +5.0 ps; release-9's ECO route diverged (37,906
violations at its third iteration) and was stopped, so it has no sign-off
result, and the change was taken out (5f7279b). On those routed wires all but 36 sinks at SS and 86
at FF lie in one 30 ps window, so a fix after the route has few sinks to
move. None of these is in the flow, which is release-6's.

The hand-off views are written and checked from release-6's final layout,
rebuilt as `release-10` (integration notes, Hand-off state): timing models
at SS and FF for mission operation, from mode ring, and for scan shift,
each with setup and hold on its inputs' ports, among them `ring_in`,
`ring_shift` and `ring_update`.

Known weaknesses: the placed cell count is 96% over the plan's estimate of
about 50,000 (98,016 standard cells): synthesis alone is 33% over it,
because only the lane slices shrink with the lane count
(`runs/2026-12-23-synth-2.rst`), and the flow adds 31,443 cells, 22,718
of them for hold (`runs/2026-12-26-release-10.rst`); the stall never rises in the second half
of a group at the ports, so that case is reached only by the bench
script's forced-stall run (see `tb/README.rst`); mutants 94, 99 and 105
survive, with the reasoning in `tb/README.rst`; the router leaves a few
shapes nearer the notch's edge than its spacing to an obstruction, which
the chip must allow for (integration notes), and the inner corner is where
the router's markers gather (release-2's first detailed route, repeated in
release-4 and release-6, left a short there for the ECO to mend); the
ECO's route re-lays clock nets near its edits and can move a subtree's arrival by 15 to 18 ps (trials
`eco-corner-1` and `-2`, hold at FF -1.5 and -4.6 ps), so a change near
the trunks could read worse than release-6; the clock balance adds about
17 minutes to the global-route stage, and on the routed wires the tree's
skew is 34.5 ps at SS and 43.0 ps at FF, which neither sizing alone on the
routed wires (trial `clock-routed`), delay buffers on global-route wires
(`release-7`), a trim on the routed wires at both corners
(`clock-corners`) nor a two-corner balance on global-route wires
(`clock-two-corner`) closes; the detailed route can lay one gated
subtree's trunk 17 ps later than global route planned it (release-7 and
release-9), and the ECO's route can stop on a scan-enable pin without an
access point, which costs it another route of the cut nets each time
(release-9).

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
(clock trees, routing, the hold ECO, fill and GDS), `make views` (LEF,
Liberty and SDC for mission operation and for scan shift, SPEF and netlist
for hand-off, the models held to their port arcs by `make check-views` and
the LEF cut to the L and held to it by `make check-abstract`), `make final-timing` (the slack of every mode at SS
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
