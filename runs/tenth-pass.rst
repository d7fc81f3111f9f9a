Tenth pass (release run)
========================

The ninth pass's build folder was lost with its machine before its run finished, so the run began
again from nothing. This pass is the release run: ``make NUM_THREADS=12 signoff`` on a
fresh clone of commit b0699b4 with an empty build folder, 2026-12-24 and 25, restarted once after the
slice's first sign-off for a change to the ECO stage (commit a0d4cc6). Setup figures are at SS and
hold at FF, with 5% derates, on the flow's own timing unless sign-off is named. Stage times are at
the pinned 12 threads.

The run
-------

| time | commit | what happened |
|---|---|---|
| 20:41 | b0699b4 | make signoff started on the fresh clone, empty build folder |
| 20:50 | | slice synthesis to placement done (79,500 cells, 9,723.8 um2, as in the eighth and ninth passes) |
| 21:15 | | slice clock tree (24.8 minutes): setup -0.3 ps, hold +6.0 ps, the ninth pass's figures |
| 21:38 | | slice global route (22.8 minutes): setup -10.7 ps, hold -3.8 ps, no overflow, the ninth pass's figures |
| 23:37 | | slice detailed route: 0 violations in 118.9 minutes, 34.9 GB |
| 23:41 | | slice ECO, final and GDS; the slice's sign-off started, and the top's stages to global route beside it |
| 00:02 | | slice sign-off: **SIGNOFF FAIL**, slack only: hold -0.5 ps at FF on one path in every mode |
| 00:03 | a0d4cc6 | make signoff stopped (the top's detailed route had begun on the failing slice) and started again with the ECO's port rule below; the stamps kept the slice's stages to detailed route |
| 00:29 | | slice sign-off: **SIGNOFF PASS** |
| 00:30 | d9d81fa | pending row kcc_top:levels taken out and pulled into the clone before the top's sign-off; the top's detailed route started |
| 00:50 | | top detailed route: 0 violations in 22.4 minutes, 17.9 GB |
| 01:21 | | top ECO, routed hold ECO (the whole top routed again, 28.9 minutes), final and GDS; the top's sign-off started |
| 01:53 | | top sign-off: **SIGNOFF FAIL**, clocks only (clock-pin slew at TT on 5 pins); the project's own checks started |
| 02:29 | | make handoff stopped on the missing bump map |
| 02:30 | fdb7b66 | make handoff started again with the bump map as a prerequisite, beside the last own checks |
| 02:37 | | own checks done, every one PASS; make signoff ends with status 1 on the top's verdict |
| 02:42 | | make handoff: HANDOFF PASS |

Slice
-----

| stage | this pass | eighth pass |
|---|---|---|
| clock tree, repaired | setup -0.3 ps (TNS -0.3 ps), hold +6.0 ps | -0.5 ps, +4.9 ps |
| global route, repair starts | setup -57.0 ps (561 endpoints) | -61.4 ps (544) |
| global route, repaired | setup -10.7 ps (TNS -118.4 ps), hold -3.8 ps (TNS -47.3 ps), no overflow | -19.1 ps, +7.4 ps |
| detailed route | 0 violations in 118.9 minutes, 34.9 GB; 23,504, 2,858, 2,096, 46, 4, 4, 2, 0 after each iteration | 0 in 108.5 minutes, 36.6 GB |
| routed, extracted (ECO's extraction) | setup -50.6 ps, hold -3.1 ps | -36.9 ps, -1.0 ps |
| ECO, hold phase | 55 swaps: -0.5 ps; 1 clock leaf: +0.8 ps | 2 swaps: +0.2 ps |
| ECO, setup phase | 1,391 swaps: setup +6.8 ps; SLVT 14.8% of 102,385 cells | 946 swaps: +6.4 ps |

The clock tree and global route repeat the ninth pass's figures to the tenth at the same commit of
the stage scripts and the same thread count.

Hold at global route. The stage's hold repair ended at +8.0 ps on its own parasitics, and its last
report read -3.8 ps: the repairs and incremental routes after it move the figure. The worst paths
are port paths from the configuration inputs to their registers. Their input delay counts from the
register that at_mean_arrival picks, and which register that is depends on when the SDC is read: on
the placed slice at FF alone (a scratch session), cmd_op[1] read hold -14.1 ps with the SDC read
before the placement estimate and -5.9 ps with it read again after, since the picked register came
248.0 ps and 256.2 ps against a mean of 275.3 ps. The global-route stage reads the SDC before its
parasitics, with SS and FF loaded; the ECO stage reads it after the extraction, and its figures
equal sign-off's to the tenth. This is a weakness of the flow's repair at global route, which takes the
reference from wire-free arrivals.

First sign-off and the ECO's port rule. The first ECO left hold -0.5 ps at FF on one path,
cfg_ecn_shift[2] to ecn_shift[2], and sign-off read the same: **SIGNOFF FAIL**, 26 checks pass,
slack fails with hold -0.536 ps in func, shift and mbist (1 of 23,039 endpoints), setup +6.8 ps.
The path's buffers were of the slowest flavour, and the capturing register's clock comes late: its
leaf hangs behind a tune buffer (clktune_14, 48.5 ps at FF). The ECO's leaf round makes such a
leaf faster only where every path into its registers keeps 450 ps of setup at FF, a stand-in for
50 ps at SS on a path between registers. A path from a port keeps its 667 ps input delay at every
corner, so the stand-in barred every leaf behind the configuration registers, whose paths keep
about 300 ps at SS (313.7 ps at FF over 62 ps of their own). The leaf round now judges a path from
a port by its own delay, from the port to the endpoint (flow/common/eco.tcl, eco_setup_room). On
the same routed slice, in a trial at 3 threads and then in the run: one leaf swapped, hold +0.8 ps
after the hold phase and +0.9 ps after the setup phase, setup +6.8 ps as before.

Slice sign-off (signoff run signoff/kcc_slice.toml --record, in the clone): **SIGNOFF PASS, 27
checks** (lock is not applicable there, since the clone has no locked limits beside it; signoff lock
passes in the project's checkout):

- setup +6.8 ps at SS and hold +0.9 ps at FF in func and mbist (TT: +124.7 ps and +13.5 ps);
  shift +3,563 ps and +0.9 ps; 69,603 endpoints;
- power 92.4 mW, cell area 13,106 um2, wire length 625,914 um, die 29,669 um2;
- IR 0.31% on VSS (2.18 mV) and 0.30% on VDD against 0.4%; clock skew 41.4 ps (eighth pass 66.8 ps),
  insertion 387.7 ps mean at SS, port skew 24.7 ps, clock-pin slew 28.2 ps at TT;
- utilization 54.1% in sign-off's figures; coverage 100% of lines and branches; mutants 90%
  (the known survivors); gatesim 22 of 22; DRC and LVS pass.

The 41.4 ps of skew is the first slice under the 50 ps aim at sign-off; the tuned branch heads (run
record *Ninth pass*) hold through routing.

Where the slice's cells go
--------------------------

Routed standard cells by the stage that added them and by kind (make slice-cell-kinds on this
pass's databases; fill, decap and taps left out):

| kind | this pass | eighth pass |
|---|---|---|
| synthesized logic, clock gates and ties | 75,325 (10,225.7 um2) | 75,325 (10,228.4 um2) |
| buffers kept from timing-driven global placement | 17,545 (1,452.5 um2) | 17,526 (1,451.7 um2) |
| port buffers and scan ports | 342 (34.9 um2) | 342 (34.9 um2) |
| repair_design (slew, capacitance, long wires) | 802 (224.7 um2) | 801 (223.3 um2) |
| setup repair (rebuffers, clones, splits) | 440 (38.8 um2) | 508 (44.6 um2) |
| hold buffers | 3,415 (249.0 um2) | 3,820 (278.4 um2) |
| clock tree: gate copies, buffers, balance, dummy loads, register files, branch-head tune buffers | 4,516 (880.1 um2) | 4,025 (844.3 um2) |
| total | 102,385 (13,105.7 um2) | 102,347 (13,106.7 um2) |

The tuned branch heads add 488 buffers (466 and 22 in the two passes), and the hold buffers fall by
405. The ECO changes no cell count; after its swaps, 1,148 cells have another flavour than at detailed
route.

Top
---

The top was built on this pass's slice views, beside the slice's second sign-off run:

| stage | this pass | seventh pass (old outline) |
|---|---|---|
| slice views, SS, FF, TT | 107.4, 91.4 and 130.2 s, one session each | 89.9, 89.3 and 119.6 s |
| clock tree, repaired | setup +1.2 ps, hold +7.6 ps | -7.1 ps, +7.9 ps |
| global route, repaired | setup -24.2 ps (one path, u_health.slot_valid to slot_group[7]), hold +7.7 ps, no overflow (M2 11.1%) | -21.5 ps, +8.0 ps |
| detailed route | 0 violations in 22.4 minutes, 17.9 GB; 5,211, 578, 249, 0 | 0 in 20.8 minutes, 25.9 GB |
| ECO, trunk tune | 4 rounds: register arrivals 539.2 to 571.0 ps at SS | 542.1 to 588.5 ps |
| ECO, hold phase | -4.3 to -2.5 ps (5 swaps, 1 clock leaf) | -7.3 to -4.6 ps |
| ECO, setup phase | -61.2 to +53.9 ps (251 swaps); SLVT 3.3% of 15,851 cells | -32.1 to +9.0 ps |
| routed hold ECO | 13 buffers in 2 rounds (scan inputs, the health table's write data and wu_health_valid), hold -5.5 to +4.1 ps on estimates; the whole top routed again: 0 violations in 28.9 minutes, 18.8 GB | 9 buffers, 22.2 minutes |

Top sign-off (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt): **SIGNOFF FAIL,
27 checks pass, clocks fails**. levels passes, on the slice signed off above.

- slack 63 of 63: setup +57.6 ps at SS, hold +4.2 ps at FF, in every mode (timed on the slice's
  views);
- ir: VSS 0.76% (5.30 mV at u_health.u_table0.u_ram), VDD 0.72%, against 2%;
- clocks: core_clk port skew 30.3 ps at SS (limit 55.6 ps), and clock-pin slew at TT over the
  60 ps limit on 5 of 3,041 pins:

      fail slew/func/TT: 63.061 ps (at most 60), u_regs.access_addr[8]$_DFFE_PP_/CLK; 5 of 3041 pins over

- DRC, LVS, routing, electrical, gatesim 24 of 24, coverage (99.37% of lines, 97.27% of branches),
  mutants (93.3%).

Power 384.9 mW, cell area 2,454.4 um2, wire length 251,779 um, die 167,041 um2 (runs/signoff.csv).

The five pins are u_regs.access_addr[0], [1], [2], [8] and [9]. They hang on one leaf,
clknet_2_0__leaf__08260_, a BUFx12 behind the core_clk gate of the register block's access address
and data registers, which the tree builder clustered down the west column: the leaf buffer stands at
y = 181.2 um and these registers at 72.9 to 93.2 um, 88 to 108 um away. The slew at their pins is
the wire's. In a scratch session on sign-off's TT extraction, a faster flavour for the leaf buffer
took the worst pin to 61.7 ps, and for the buffer above it and the leaf's dummy load to 61.7 ps too,
so no swap on the routed top closes it. The fix is at the clock tree: the top already splits the
leaves of the APB and TAP trees whose registers stand far from their driver (clock_split_leaves, 40
um), and the core clock's gated branches in the west column need the same; it has not been run yet, since it reruns the top from its clock tree (about 90 minutes with sign-off). The seventh
pass's top, on the old outline with its 87 um west column, passed this check.

Own checks and hand-off
-----------------------

Run one by one after both sign-off runs, as make signoff's loop runs them (logs in build/own):

| check | result |
|---|---|
| scan flush | PASS on 4 of 4 slice chains (2,704 flops each) and 21 of 21 top chains through the slices |
| four-state | PASS on the RTL and on the final netlists |
| slice clock report, sign-off's SPEF | PASS: register arrivals spread over 41.4 ps at SS (371.0 to 412.5 ps), 36.2 ps at TT, 34.5 ps at FF; insertion 387.7, 290.2 and 235.6 ps; port registers within 24.7 ps of the mean |
| top clock report, sign-off's SPEF | PASS: core_clk port registers within 30.3, 28.7 and 39.0 ps of the mean (521.7, 389.4, 315.1 ps) at SS, TT and FF |
| physical reports | PASS: slice 102,385 cells, SLVT 14.8%, utilization 54.1% (53 to 55%); top 15,864 cells, SLVT 3.3%, utilization 74.4%, pitch 116.16 um and channels 11.904 um |
| flat timing, both netlists, sign-off's SPEFs | PASS in every mode: setup +6.8 ps at SS in func and mbist (shift +795.3 ps); hold +2.6 ps at FF in func and mbist, +8.5 ps in shift, +14.6 ps at SS |
| IR for each slice instance | PASS: 0.462% at most (u_slice0, VDD): the top's grid 0.150% and the slice's own 0.312%, against the 2.4% share at peak power |

make netlist-bench, on the final netlists of this run (not one of make signoff's checks; run by hand
beside the top's sign-off, at 3 jobs): NETLIST BENCH PASS, with tap, mbist and the two mbist_fail
runs each BENCH PASS (107, 103, 44 and 41 s after a 696 s build). The run used the script just
before its last edits, which changed comments and messages only; test-netlist-bench, with the
script as committed, caught both cases.

make handoff first stopped with "handoff: missing build/kcc_top/bumps.csv": make signoff never
builds the bump map, and the hand-off copied it without asking for it. The target now depends on
it. Run again at commit fdb7b66 on the same databases: HANDOFF PASS, 35 files in build/handoff with
their manifest (GDS, netlists, abstracts, timing models at SS, TT and FF, parasitics with every
loaded driver annotated, the bump map, both levels' scan chains, and 18 SDCs, one for each level, mode and
corner). They come from a top that is not signed off (kcc_top:clocks).

CI
--

The CI dry run of commit d9d81fa on a fresh clone passed in 1,064 s, at 3 threads beside the top's
routing. A second dry run, of commit fdb7b66, which adds make netlist-bench and the hand-off's bump-map
prerequisite, passed in 830 s.

What this pass leaves
---------------------

- kcc_top:clocks: five clock pins at 63.1 ps of slew at TT; the leaf split above is the next run.
  Release 1.0 waits for it.
- The slice's hold at FF is +0.9 ps at sign-off on the configuration inputs, whose capturing leaf
  is now as fast as its flavours allow; flat timing reads +2.6 ps there.
- top_eco_route, handoff_models and mutant survivor 106 stay as in run record *Ninth pass*.
- The global-route stage picks the port budgets' reference register from wire-free arrivals (above).
- make signoff's closing summary prints each own check's last log line, which is blank for the
  clock reports and flat timing, whose logs end with one verdict a corner; their logs in build/own
  read PASS for every corner and mode.
