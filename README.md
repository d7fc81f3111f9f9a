# Kalonji-CC

Kalonji-CC is the multipath congestion controller of a scale-out AI NIC. It
takes send, ACK and loss events on four 128-bit lanes, keeps congestion state
for 4 x 128 connections of 8 paths each, and returns path weights to the
transmit scheduler on four 64-bit lanes, one event a cycle on every lane. It
is built in ASAP7 at 900 MHz as a top level, `kcc_top`, holding four copies
of the hardened partition `kcc_slice`.

![kcc_top after detailed route](runs/kcc_top_route.png)

**Signed off: release 1.1.** Its layout was built at commit 9ee86f1 (run
record *Twelfth pass*) and signed off there and at commit 42527f1, which
removes a pending row and changes a comment. The commits since then change
records and documents, and one pending row's reason text. Release 1.1 mends four faults of
release 1.0 (commit 6dd01ab, run record *Tenth pass*): a `CONN_CMD` that
overtook events the top had already accepted, an APB access carried out twice
after an `apb_rst_n` pulse of under two apb_clk cycles, BIST fail bits that a
core reset changed while the TAP still saw done, and a BIST select that no
mode timed. Each RTL fault has a testbench check that failed before its
repair. The repairs were laid out anew, so no ECO or metal-change script
exists for them.

The repairs were laid out in run record *Eleventh pass* (`make signoff` on a
fresh clone at the pinned 12 threads, with an empty build folder, from commit
de5f084, restarted at commit 12c092e). The slice signed off there, and the top
failed one item: the core clock's port skew at `u_health.slot_group[0]`, the
first flop of scan chain 16, whose clock the top's clock tree had delayed
through a clock gate and its own delay cells. Commit 9ee86f1 keeps the clock
tree's useful skew off every register whose clock reaches a port register, and
moves a scan chain's ends off the registers it delays. Run record *Twelfth
pass* is `make NUM_THREADS=12 signoff` at that commit on the same build
folder: the stamps kept the slice and rebuilt the top from its clock tree. It
gives **SIGNOFF PASS** on `kcc_slice` (27 checks: setup +6.6 ps at SS, hold
+4.8 ps at FF, clock spread 41.2 ps at SS, routed utilization 54.1%). The top's
first sign-off passed 27 checks and failed clocks on one item only, that the
pending row for the port skew listed nothing that failed (the port skew read
24.0 ps at SS against 55.6 ps); with the row removed (commit 42527f1), the
top's sign-off on the same databases gives **SIGNOFF PASS** (28 checks:
setup +21.7 ps at SS, hold +2.5 ps at FF in every mode, port skew 24.0 ps at
SS, IR 0.76%). make signoff ran every own check at commit 9ee86f1 and each
passes, flat timing among them (setup +6.9 ps at SS, hold +2.5 ps at FF); its
closing summary, which reads the first top sign-off, exits with a failure.
`make handoff` (HANDOFF PASS, 35 files) and `make netlist-bench` (NETLIST
BENCH PASS) pass on that build. The release bars, `signoff run --release` on both
levels at commit 42527f1 on the same databases, each into a folder of its
own, give **SIGNOFF PASS** on both (the slice 28 checks, the top 29, with
the figures of runs/signoff.csv within their bars); the slice's first
release run lost its routing check when the machine ran out of memory with
both release runs and a CI dry run side by side, and passed when run again.

**RTL freeze** is declared at the commit that adds run record *Sixth full
pass*. Since then the RTL has changed twice: for the ECN average's rounding
(run record *Eighth pass*), and for the three faults of release 1.0 in the
RTL, each with a testbench check that failed before its repair (run record
*Eleventh pass*). An RTL change needs a reason from a report, a review
finding or a failing test, and says which.

Open items stay in `signoff/pending`, each with its figure: the top's routed
hold ECO, which
still routes the whole top again (four attempts at an incremental route,
none kept: the last routes clean but fails sign-off's slew limit by 0.5 ps
on a net that it leaves as detailed route drew it) and the hand-off timing
models' output hold. Every surviving mutant of sign-off's mutant runs is
answered by `make mutant-proof`: nine by proofs of equivalence, slice
survivor 106 by a proof of the slice's `drained` port contract that the
design keeps and the mutant breaks. A weakness that the fourth attempt
showed: no stage after detailed route repairs slew on extracted wires, and
on release 1.0's routed top one net of 77 loads reads 320.5 ps at SS against
the 320 ps limit until the routed hold ECO draws it again (302.2 ps at
sign-off).

![kcc_slice after detailed route](runs/kcc_slice_route.png)

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | core_clk 900 MHz at SS, 0.63 V, 100 C | slice at sign-off setup +6.6 ps (SS), hold +4.8 ps (FF); top at sign-off +21.7 ps, +2.5 ps on the slice's derated views; flat timing of both netlists: setup +6.9 ps at SS, hold +2.5 ps at FF in func and mbist, +6.1 ps in shift | run record *Twelfth pass* |
| throughput | 4.0 events per cycle | 4.000 | bench run `workload` |
| latency | at most 18 cycles | 15 | bench run `workload` |
| slice size | 80,000 cells (planned size, corrected) | 79,500 synthesized (run record *Eleventh pass*), 102,408 routed | physical report, run record *Twelfth pass* |
| top size | about 15,000 own cells | 10,270 synthesized, 16,299 routed with tree, repair and hold buffers (taps, fill and decap left out) | physical report, run record *Twelfth pass* |
| slice utilization | 54% | 54.1% routed | physical report, run record *Twelfth pass* |
| channels | at most 12 um | 11.904 um | physical report, run record *Twelfth pass* |
| outline | 3:2, long side north, at most 172,000 um2 | 500.544 x 333.720 um (1.4999), 167,041 um2; slice 29,669 um2 | sign-off figures, run record *Twelfth pass* |
| SLVT share | at most 35% of cells | 14.9% of the slice's cells, 3.3% of the top's | physical report, run record *Twelfth pass* |
| slice clock spread | 50 ps over the slice's registers at SS (the clock report's aim) | 41.2 ps (368.6 to 409.9 ps), insertion 385.6 ps, on sign-off's SPEF | clock report, run record *Twelfth pass* |
| clock-pin slew | at most 60 ps at TT (sign-off's limit for ASAP7) | slice 27.0 ps; top 35.7 ps | sign-off, run record *Twelfth pass* |
| static IR | 3% per rail at 1.25 x peak, per slice instance | 0.460% at most (u_slice0, VDD): the top's grid 0.151% and the slice's own 0.309%, at peak power against the 2.4% that 3% at 1.25 x peak leaves; top at sign-off 0.76% (5.3 mV) from its bumps | IR for each instance, run record *Twelfth pass* |
| routing, DRC, LVS, scan, sign-off | every level signs off | slice SIGNOFF PASS (27 checks); top SIGNOFF PASS (28 checks: routing, DRC, LVS, clocks with core_clk port skew 24.0 ps at SS against 55.6 ps, slack, IR and levels among them); scan flush PASS on all 4 slice chains and 21 top chains; four-state PASS on RTL and final netlists; TAP and memory BIST PASS on both final netlists together (make netlist-bench) | run record *Twelfth pass* |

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
slices as RTL and the slice's inside an RTL top (24 and 22 items in run
record *Twelfth pass*). `make netlist-bench` runs the four bench runs that drive only
the TAP on the top's netlist with its four slice netlists, in Verilator:
`tap` (IDCODE, BYPASS, MBIST from `MBIST_CTRL` with a stuck bit in slice 1's
path register file 3, read back at bit 15 of `MBIST_STAT`), `mbist` (all 42
macros, every fail bit clear), and `mbist_fail` with a stuck bit in slice 2's
connection register file B (bit 31) and in health table 0 (bit 0). `tap`
and both `mbist_fail` runs also pulse `core_rst_n` after done and capture
`MBIST_STAT` across the reset, where the fail bits must hold. On the final
netlists of run record *Twelfth pass* all four passed (`NETLIST BENCH
PASS`).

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
