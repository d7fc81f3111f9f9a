# Kalonji-CC

Kalonji-CC is the multipath congestion controller of a scale-out AI NIC. It
takes send, ACK and loss events on four 128-bit lanes, keeps congestion state
for 4 x 128 connections of 8 paths each, and returns path weights to the
transmit scheduler on four 64-bit lanes, one event a cycle on every lane. It
is built in ASAP7 at 900 MHz as a top level, `kcc_top`, holding four copies
of the hardened partition `kcc_slice`.

![kcc_top after detailed route](runs/kcc_top_route.png)

The design is **not signed off**. The slice signs off: its sign-off run
passes all 27 checks that apply (SIGNOFF PASS; setup +5.2 ps, hold +0.7 ps,
IR 0.35%; run record *Fifth full pass*). The top rebuilt on that slice
stopped at global route (a repair net laid across a slice), so the top's last
sign-off is that of the fourth pass on the previous slice, which fails on hold
(-1.9 ps on two scan inputs), clock-pin slew on four tck pins, and levels
(run record *Fourth full pass*). RTL freeze is not declared, and every open
item stands in `signoff/pending`. `make signoff` builds both levels to GDS and
runs sign-off and the project's own checks; on this slice it now stops at the
top's global route (open item top_route_across_slice).

![kcc_slice after detailed route](runs/kcc_slice_route.png)

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | core_clk 900 MHz at SS, 0.63 V, 100 C | slice at sign-off after its ECO: setup +5.2 ps (SS), hold +0.7 ps (FF); routed top at sign-off, on the previous slice: setup +22.0 ps (SS), hold -1.9 ps (FF) | run records *Fifth full pass* and *Fourth full pass* |
| throughput | 4.0 events per cycle | 4.000 | bench run `workload` |
| latency | at most 18 cycles | 15 | bench run `workload` |
| slice size | about 26,000 cells | 78,728 at `FWD_DEPTH` 8, 3 times the estimate | run record *Floorplan at the real slice size* |
| top size | about 15,000 own cells | 10,131 synthesized, 15,730 placed with taps, tree and repair | physical report, run record *Fourth full pass* |
| slice utilization | 54% | 52.5% placed (45% floorplan target), 56.8% routed | floorplan check, physical report, run records *Second full pass* and *Fifth full pass* |
| channels | at most 12 um | 11.904 um | run record *Floorplan at the real slice size* |
| outline | 3:2, long side north | 521.280 x 347.490 um (1.5001) | run record *Second full pass* |
| SLVT share | at most 35% of cells | 18.8% in the ECO'd slice; 3.2% of the top's cells | physical report, ECO stage, run records *Fifth full pass* and *Fourth full pass* |
| static IR | 3% per rail at 1.25 x peak, per slice instance | the slice alone at sign-off: 0.35% (2.42 mV) against its 0.4% share; top at sign-off, on the previous slice: 0.76% (5.3 mV) from its bumps | run records *Fifth full pass* and *Fourth full pass* |
| routing, DRC, LVS, scan, sign-off | every level signs off | slice: SIGNOFF PASS; top: global route failed on the new slice, SIGNOFF FAIL on the previous one (routed to 0 violations, DRC and LVS pass, scan flush passes on all 21 chains) | run records *Fifth full pass* and *Fourth full pass* |

## Building and testing

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

```
make ci             # the test command: sign-off of function and constraints, slice flow and checks
make slice-place    # slice: synthesis, floorplan, grid, placement
make top-place      # top: slice views, synthesis, floorplan, pins, bumps, grid, placement
make top-ir-estimate
make signoff        # both levels to GDS, sign-off runs and the project's own checks (outside CI)
```

`make ci` is what `.ci/run` runs. It runs `signoff run --only
lock,design,bench,mutants` on both levels, the slice flow through placement
with the floorplan check and its failing cases, and `signoff run --early` on
both levels. A stage reruns when the content of its inputs changes. Builds go
to `build/`, which can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, colliding requests and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
