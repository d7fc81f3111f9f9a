# Kalonji-CC

Kalonji-CC is the multipath congestion controller of a scale-out AI NIC. It
takes send, ACK and loss events on four 128-bit lanes, keeps congestion state
for 4 x 128 connections of 8 paths each, and returns path weights to the
transmit scheduler on four 64-bit lanes, one event a cycle on every lane. It
is built in ASAP7 at 900 MHz as a top level, `kcc_top`, holding four copies
of the hardened partition `kcc_slice`.

![kcc_top after detailed route](runs/kcc_top_route.png)

**Not signed off.** The last slice that signed off is the eighth pass's
(run record *Eighth pass*): **SIGNOFF PASS** with 28 checks, setup +6.4 ps at
SS, hold +0.2 ps at FF, IR 0.33%, routed utilization 54.1%, built stage by
stage at 12 threads. The top has not been routed on the new 500.544 x 333.72
um outline. The ninth pass (run record *Ninth pass*) is `make signoff` as one
command on a fresh clone at the pinned 12 threads. It lost one slice
detailed route to the kernel's out-of-memory killer and was started again
from the clock tree with the branch heads tuned for spread, which took the
slice's register arrivals from 71.4 ps to 33.0 ps apart at the clock tree.
It had not reached the slice's sign-off when this was written, so release
1.0 is not declared.

**RTL freeze** is declared at the commit that adds run record *Sixth full
pass*. Since then the RTL has changed once, for the ECN average's rounding
(run record *Eighth pass*). An RTL change needs a reason from a report, a
review finding or a failing test, and says which.

Open items stay in `signoff/pending`, each with its figure: the one-command
run, the top's levels check, the slice's clock spread, the top's routed hold
ECO, the hand-off timing models' output hold and surviving mutant 106.

![kcc_slice after detailed route](runs/kcc_slice_route.png)

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | core_clk 900 MHz at SS, 0.63 V, 100 C | slice at sign-off setup +6.4 ps (SS), hold +0.2 ps (FF); top not yet timed on this outline (seventh pass, old outline: +5.6/+4.1 ps on a slice that missed) | run records *Eighth pass* and *Seventh full pass* |
| throughput | 4.0 events per cycle | 4.000 | bench run `workload` |
| latency | at most 18 cycles | 15 | bench run `workload` |
| slice size | 80,000 cells (planned size, corrected) | 79,500 synthesized | run record *Eighth pass* |
| top size | about 15,000 own cells | 10,131 synthesized, 15,893 placed with taps, tree and repair | physical report, run record *Seventh full pass* |
| slice utilization | 54% | 50.0% placed, 54.1% routed | floorplan check, physical report, run record *Eighth pass* |
| channels | at most 12 um | 11.904 um | run record *Floorplan at the real slice size* |
| outline | 3:2, long side north, at most 172,000 um2 | 500.544 x 333.720 um (1.4999), 167,041 um2; slice 29,669 um2 | top floorplan of the eighth pass |
| SLVT share | at most 35% of cells | 14.8% in the ECO'd slice (eighth pass); 3.7% of the top's cells (seventh pass) | physical report, run records *Eighth pass* and *Seventh full pass* |
| slice clock spread | 50 ps over the slice's registers at SS (the clock report's aim) | 66.8 ps of skew at sign-off in the eighth pass; 33.0 ps on placement estimates at the ninth pass's clock tree, not yet routed | run records *Eighth pass* and *Ninth pass* |
| static IR | 3% per rail at 1.25 x peak, per slice instance | 0.49% at most (u_slice2, VSS): the top's grid 0.15% and the slice's own 0.35%; top at sign-off 0.76% (5.3 mV) from its bumps | IR for each instance, run record *Seventh full pass* |
| routing, DRC, LVS, scan, sign-off | every level signs off | slice SIGNOFF PASS (eighth pass, stage by stage); top not routed on this outline; the one-command run of the ninth pass is not finished. Scan flush last passed on all 21 top chains and 4 slice chains in the seventh pass | run records *Eighth pass*, *Ninth pass* and *Seventh full pass* |

## Building and testing

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`, for
the mutant proofs) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

```
make ci             # the test command: sign-off of function and constraints, slice flow and checks
make slice-place    # slice: synthesis, floorplan, grid, placement
make top-place      # top: slice views, synthesis, floorplan, pins, bumps, grid, placement
make top-ir-estimate
make signoff        # both levels to GDS, sign-off runs and the project's own checks (outside CI)
make handoff        # hand-off views in build/handoff, from the routed levels
make mutant-proof   # proofs for surviving mutants, under the environment each states
```

`make ci` is what `.ci/run` runs. It runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the slice flow through
placement with the floorplan check and its failing cases, `signoff run
--early` on both levels, and the mutant proofs with their failing cases.

`make handoff` writes what chip integration takes: for `kcc_top` its GDS
(the slices' inside), netlist, abstract LEF, timing models at SS, TT and FF
(one session a corner, from the function SDC, with its derates and driving
cells carried into the arcs),
extracted parasitics and the SDC of each mode; for `kcc_slice` the views
the top was built on, its GDS, netlist and SDC, and the bump map and scan
chain files. `MANIFEST.txt` lists each file with its checksum and source.
A stage reruns when the content of its inputs changes. Builds go
to `build/`, which can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, colliding requests and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
