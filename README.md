# Kalonji-CC

Kalonji-CC is the multipath congestion controller of a scale-out AI NIC. It
takes send, ACK and loss events on four 128-bit lanes, keeps congestion state
for 4 x 128 connections of 8 paths each, and returns path weights to the
transmit scheduler on four 64-bit lanes, one event a cycle on every lane. It
is built in ASAP7 at 900 MHz as a top level, `kcc_top`, holding four copies
of the hardened partition `kcc_slice`.

![kcc_top after detailed route](runs/kcc_top_route.png)

**Signed off: both levels SIGNOFF PASS and every own check passes, from
one `make signoff`.** The release run (run record *Tenth pass*) is `make
signoff` as one command on a fresh clone at the pinned 12 threads, from
commit b0699b4, restarted four times from its stamps on the same build
folder: at the slice's ECO (commit a0d4cc6), at the top's clock tree (commit
97d7f04, a leaf split that took the top's clock-pin slew from 63.1 ps to
40.0 ps at TT), at the sign-off runs (commit e3d2dcb, a pending row left
empty), and at the top's slice views (commit 6dd01ab: the views now carry
the SDC's derates, after flat timing had found hold -0.2 ps at FF on a path
into slice 0 that the derate-free views read as +12.5 ps). At commit
6dd01ab it gives **SIGNOFF PASS** on `kcc_slice` (27 checks: setup +6.8 ps
at SS, hold +0.9 ps at FF, clock spread 41.4 ps at SS, routed utilization
54.1%) and on `kcc_top` (28 checks, levels and goals among them: setup
+8.9 ps, hold +0.3 ps, IR 0.76%), and every one of the project's own checks
passes, flat timing of the top with its four slice netlists among them
(hold +0.3 ps at FF, setup +6.8 ps at SS). Both levels' hold margins at FF
are under 1 ps. `make handoff` wrote the hand-off views from that build
(HANDOFF PASS, 35 files, manifest naming commit 6dd01ab), and `make
netlist-bench` passed on its final netlists. `signoff run --release` on
that build, with the release bars and the figures compared with
`runs/signoff.csv`, gives SIGNOFF PASS on both levels (28 and 29 checks).
**Release 1.0** is that build
and its hand-off: commit 6dd01ab for the flow, with the records of the run
in the commits after it, which change tests, records and documents only.

**RTL freeze** is declared at the commit that adds run record *Sixth full
pass*. Since then the RTL has changed once, for the ECN average's rounding
(run record *Eighth pass*). An RTL change needs a reason from a report, a
review finding or a failing test, and says which.

Open items stay in `signoff/pending`, each with its figure: the top's
routed hold ECO, which still routes the whole top again (four attempts at an
incremental route, none kept: the last routes clean but fails sign-off's
slew limit by 0.5 ps on a net that it leaves as detailed route drew it) and
the hand-off timing models' output hold. Every surviving mutant of
sign-off's mutant runs is answered by `make mutant-proof`: nine by proofs of
equivalence, slice survivor 106 by a proof of the slice's `drained` port
contract that the design keeps and the mutant breaks. A weakness
that the fourth attempt showed: no stage after detailed route repairs slew
on extracted wires, and on the release run's routed top one net of 77
loads reads 320.5 ps at SS against the 320 ps limit until the routed hold
ECO draws it again (302.2 ps at sign-off).

![kcc_slice after detailed route](runs/kcc_slice_route.png)

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | core_clk 900 MHz at SS, 0.63 V, 100 C | slice at sign-off setup +6.8 ps (SS), hold +0.9 ps (FF); top at sign-off +8.9 ps, +0.3 ps on the slice's derated views; flat timing of both netlists: setup +6.8 ps at SS, hold +0.3 ps at FF in func and mbist, +7.1 ps in shift | run record *Tenth pass* |
| throughput | 4.0 events per cycle | 4.000 | bench run `workload` |
| latency | at most 18 cycles | 15 | bench run `workload` |
| slice size | 80,000 cells (planned size, corrected) | 79,500 synthesized, 102,385 routed | run record *Tenth pass* |
| top size | about 15,000 own cells | 10,131 synthesized, 16,045 routed with tree, repair and hold buffers (taps, fill and decap left out) | physical report, run record *Tenth pass* |
| slice utilization | 54% | 54.1% routed | physical report, run record *Tenth pass* |
| channels | at most 12 um | 11.904 um | physical report, run record *Tenth pass* |
| outline | 3:2, long side north, at most 172,000 um2 | 500.544 x 333.720 um (1.4999), 167,041 um2; slice 29,669 um2 | sign-off figures, run record *Tenth pass* |
| SLVT share | at most 35% of cells | 14.8% of the slice's cells, 3.4% of the top's | physical report, run record *Tenth pass* |
| slice clock spread | 50 ps over the slice's registers at SS (the clock report's aim) | 41.4 ps (371.0 to 412.5 ps), insertion 387.7 ps, on sign-off's SPEF | clock report, run record *Tenth pass* |
| clock-pin slew | at most 60 ps at TT (sign-off's limit for ASAP7) | slice 28.2 ps; top 36.3 ps (0 of 3,041 pins over) | sign-off, run record *Tenth pass* |
| static IR | 3% per rail at 1.25 x peak, per slice instance | 0.462% at most (u_slice0, VDD): the top's grid 0.150% and the slice's own 0.312%, at peak power against the 2.4% that 3% at 1.25 x peak leaves; top at sign-off 0.76% (5.3 mV) from its bumps | IR for each instance, run record *Tenth pass* |
| routing, DRC, LVS, scan, sign-off | every level signs off | slice SIGNOFF PASS (27 checks); top SIGNOFF PASS (28 checks, levels among them); scan flush PASS on all 4 slice chains and 21 top chains; four-state PASS on RTL and final netlists; TAP and memory BIST PASS on both final netlists together (make netlist-bench) | run record *Tenth pass* |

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
make mutant-proof   # proofs for surviving mutants, under the environment each states, and the drained contract
make netlist-bench  # TAP and memory BIST runs of the testbench on both final netlists together
```

`make ci` is what `.ci/run` runs. It runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the slice flow through
placement with the floorplan check and its failing cases, `signoff run
--early` on both levels, the mutant proofs with their failing cases, and
`make test-timing-model`: the derated timing-model steps, which the slice
views and the hand-off models share, on a good pair of written models and on
seven bad inputs (derates a model cannot carry, a missing or an extra check
arc, a timing group without a type), each of which must stop the session.

Memory BIST and the TAP are shown on the final netlists in two ways. Sign-off's
gatesim runs every bench run on each level's netlist, the top's with the
slices as RTL and the slice's inside an RTL top (24 and 22 items in the
release run). `make netlist-bench` runs the four bench runs that drive only
the TAP on the top's netlist with its four slice netlists, in Verilator:
`tap` (IDCODE, BYPASS, MBIST from `MBIST_CTRL` with a stuck bit in slice 1's
path register file 3, read back at bit 15 of `MBIST_STAT`), `mbist` (all 42
macros, every fail bit clear), and `mbist_fail` with a stuck bit in slice 2's
connection register file B (bit 31) and in health table 0 (bit 0). On the
release run's final netlists (the top as built again from the derated slice views)
all four passed (`NETLIST BENCH PASS`).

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
