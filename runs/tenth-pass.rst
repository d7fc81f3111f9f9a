Tenth pass (release run)
========================

The ninth pass's build folder was lost with its machine before its run finished, so the run began
again from nothing. This pass is the release run: ``make NUM_THREADS=12 signoff`` on a
fresh clone of commit b0699b4 with an empty build folder, 2026-12-24 and 25. It was restarted four
times on the same build folder, each time from the stamps: after the slice's first sign-off for a
change to the ECO stage (commit a0d4cc6), after the top's first sign-off for a change to the top's
clock tree (commit 97d7f04), after the top's second sign-off had failed only on a pending row
left with nothing under it (commit e3d2dcb), and after flat timing had failed on the slice views'
missing derates (commit 6dd01ab, which holds the fix of commit fbd85b8). The last make signoff, at
commit 6dd01ab, gives SIGNOFF PASS on both levels and every own check passes. Setup figures are at SS and hold at FF, with 5% derates,
on the flow's own timing unless sign-off is named. Stage times are at the pinned 12 threads.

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
| 03:11 | 97d7f04 | make signoff started again on the same build folder with the top's gated leaf split; the stamps kept the slice and the top up to placement, and the slice's sign-off ran again beside the top's clock tree and global route |
| 03:12 | | top clock tree (132 s): 48 leaf buffers on 13 nets, 31 of them on 8 gated core_clk leaves; setup +5.0 ps, hold +7.6 ps |
| 03:17 | | top global route (285 s): setup -21.7 ps, hold +7.7 ps, no overflow |
| 03:38 | | slice sign-off: **SIGNOFF PASS**, the figures below |
| 03:56 | | top detailed route: 0 violations in 24.3 minutes, 17.8 GB |
| 04:23 | | top ECO, routed hold ECO (the whole top routed again, 24.7 minutes, 19.3 GB), final and GDS; the top's sign-off started |
| 04:41 | | top sign-off stopped while its last checks ran: clocks had failed only because the pending row kcc_top:clocks had nothing left under it; every check finished by then passed |
| 04:42 | e3d2dcb | that row taken out; make signoff started again: the slice's sign-off, then the top's, then the own checks |
| 05:01 | | slice sign-off: **SIGNOFF PASS** |
| 05:36 | | top sign-off: **SIGNOFF PASS**, 28 checks; the own checks started, and make handoff beside them at 05:38 |
| 05:55 | | make handoff: HANDOFF PASS, 35 files, manifest naming commit e3d2dcb |
| 06:10 | | own checks done: every one PASS but flat timing (hold -0.2 ps at FF on one path); make signoff ends with status 1 |
| 08:35 | 6dd01ab | make signoff started again on the same build folder, with the slice views written from derated delays; the stamps kept the slice to its GDS; its sign-off ran again beside the slice views and the top's stages to global route |
| 08:53 | | top clock tree (152 s): setup +1.3 ps, hold +8.1 ps |
| 08:57 | | top global route (240 s): setup -4.9 ps, hold +8.1 ps, no overflow |
| 08:58 | | slice sign-off: **SIGNOFF PASS**, the figures above |
| 09:26 | | top detailed route: 0 violations in 28.1 minutes, 17.6 GB |
| 09:52 | | top ECO, routed hold ECO (35 buffers; the whole top routed again, 23.6 minutes, 19.7 GB), final and GDS; the top's sign-off started |
| 10:26 | | top sign-off: **SIGNOFF PASS**, 28 checks; the own checks started, make handoff and make netlist-bench beside them |
| 10:42 | | make handoff: HANDOFF PASS, 35 files, manifest naming commit 6dd01ab |
| 10:45 | | make netlist-bench: NETLIST BENCH PASS |
| 11:14 | | own checks done, every one PASS; make signoff ends without an error |
| 11:16 | 2f09422 | signoff run --release on both levels, on the same databases, each into a folder of its own (the records of this restart pulled into the clone first) |
| 12:14 | | both **SIGNOFF PASS**: slice 28 checks, top 29, record among them |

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

Top, first build
----------------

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
um), and the core clock's gated branches in the west column need the same. The seventh pass's top,
on the old outline with its 87 um west column, passed this check.

Top, built again from its clock tree
------------------------------------

The top's clock tree now splits the leaves behind the core clock's gates as it splits the APB and
TAP leaves: a leaf whose buffer stands more than 40 um from one of its registers gets a BUFx8 near
each group of its registers, the groups at most 20 um across (flow/top/cts.tcl, commit 97d7f04). The
core clock's taps and their own leaves are left out, as the trunk balance and its tune expect them;
the balance that follows measures every register under a tap, those behind the new buffers
included. The shared procedures are unchanged, so the slice's stamps kept it. Before the run, the
split was tried in a scratch session on the first build's placed top, where it took 4 gated leaves
into 13 buffers; in the run, on the tree built anew, it took 8 gated leaves into 31 buffers (the
4 leaves of the access registers' gate, 77 to 111 um from their buffers, among them), and the APB
and TAP trees 17 buffers on 5 leaves as before.

| stage | this build | first build |
|---|---|---|
| clock tree, repaired | setup +5.0 ps, hold +7.6 ps; 48 leaf buffers on 13 nets | +1.2 ps, +7.6 ps; 17 on 5 |
| global route, repaired | setup -21.7 ps, hold +7.7 ps, no overflow (M2 11.0%) | -24.2 ps, +7.7 ps |
| detailed route | 0 violations in 24.3 minutes, 17.8 GB; 4,946, 554, 293, 1, 0 | 0 in 22.4 minutes, 17.9 GB |
| ECO, trunk tune | 4 rounds: register arrivals 538.9 to 569.9 ps at SS | 539.2 to 571.0 ps |
| ECO, hold phase | -8.1 to -0.1 ps (5 swaps, 3 clock leaves) | -4.3 to -2.5 ps |
| ECO, setup phase | -51.0 to +24.1 ps (263 swaps); SLVT 3.2% of 15,876 cells | -61.2 to +53.9 ps |
| routed hold ECO | 12 buffers in one round (scan inputs, wu_health_valid, u_ingress1.pin_valid), hold -8.2 to +4.0 ps on estimates; the whole top routed again: 0 violations in 24.7 minutes, 19.3 GB | 13 buffers, 28.9 minutes |

Top sign-off, first run on this build: stopped at 04:41. Its clocks check had failed with one item,
"nothing fails under the pending row kcc_top:clocks: remove the row", so the slew the row stood for
was within its limit; every check finished by then passed. The row was taken out (commit e3d2dcb)
and make signoff started again, which runs the slice's sign-off again before the top's.

Slice sign-off, third run (05:01): **SIGNOFF PASS, 27 checks**, with the figures of the second run
above (setup +6.8 ps, hold +0.9 ps; the same 14 figures in runs/signoff.csv).

Top sign-off, second run (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt):
**SIGNOFF PASS, 28 checks**, levels and goals among them:

- slack 63 of 63: setup +22.8 ps at SS in func and mbist (u_slice3/reserved_event to
  u_regs.reserved[3].count[14]; shift +187.2 ps), hold +4.0 ps at FF in every mode (TT: +229.1 ps
  and +13.0 ps), timed on the slice's views;
- clocks: clock-pin slew at TT 40.0 ps at most (u_regs.read_part1_q[16]), 0 of 3,041 pins over
  60 ps; core_clk port skew 31.1, 29.7 and 39.9 ps at SS, TT and FF (limit 55.6 ps);
- ir: VSS 0.76% (5.30 mV at u_health.u_table0.u_ram), VDD 0.72%, against 2%;
- DRC (258 rules), LVS, routing (0 of 17,005 signal nets open), electrical, gatesim 24 of 24,
  coverage (99.37% of lines, 97.27% of branches), mutants (93.3%; control 95%), goals (4 events a
  cycle, 15 cycles, 167,041 um2).

Power 384.9 mW, cell area 2,459.7 um2, wire length 251,440 um (runs/signoff.csv).

Setup at the top fell from +57.6 ps to +22.8 ps. The worst path now runs from slice 3's
reserved-event output along the south strip to the register block's counter for it, through eleven
buffers of wire (sign-off's setup report for func at SS). Its capturing register hangs on an ungated
leaf of tap S0, which the split leaves as it was; the ECO's setup phase ended at +24.1 ps on the
flow's extraction, from -51.0 ps before it (first build: +53.9 ps from -61.2 ps).

Own checks and hand-off
-----------------------

Run one by one after both sign-off runs, as make signoff's loop runs them (logs in build/own); the
figures are those after the last restart, on the top built again from its clock tree. On the first
build every own check passed, flat timing with hold +2.6 ps at FF.

| check | result |
|---|---|
| scan flush | PASS on 4 of 4 slice chains (2,704 flops each) and 21 of 21 top chains through the slices |
| four-state | PASS on the RTL and on the final netlists |
| slice clock report, sign-off's SPEF | PASS: register arrivals spread over 41.4 ps at SS (371.0 to 412.5 ps), 36.2 ps at TT, 34.5 ps at FF; insertion 387.7, 290.2 and 235.6 ps; port registers within 24.7 ps of the mean |
| top clock report, sign-off's SPEF | PASS: core_clk port registers within 31.1, 29.7 and 39.9 ps of the mean (521.0, 388.8, 314.6 ps) at SS, TT and FF |
| physical reports | PASS: slice 102,385 cells, SLVT 14.8%, utilization 54.1% (53 to 55%); top 15,888 cells, SLVT 3.2%, utilization 74.4%, pitch 116.16 um and channels 11.904 um |
| flat timing, both netlists, sign-off's SPEFs | **FAIL**: hold -0.2 ps at FF in func and mbist (TNS -0.2 ps, one endpoint); shift +9.0 ps at FF; at SS every mode passes, setup +6.8 ps in func and mbist (shift +797.0 ps), hold +13.7 ps; setup at FF +299.0 ps |
| IR for each slice instance | PASS: 0.462% at most (u_slice0, VDD): the top's grid 0.150% and the slice's own 0.312%, against the 2.4% share at peak power |

make signoff ended with status 1 ("own checks failed: flat-sta"); its summary now prints each own
check's verdict line (commit e3d2dcb), where it printed a blank for the clock reports and flat timing.

Flat hold at FF. The one endpoint is u_slice0/u_input.command_op[1], launched by the top's register
cmd_op[1] behind a core clock gate in the west column (_15347_; clock at 281.9 ps), through its
clock-to-output, the top's hold buffer and inverter (52.2 ps) and four hold buffers and the input
buffer inside the slice (68.6 ps), and captured at 390.3 ps behind the slice's tune buffer clktune_15. The top's own
timing of the same routed top, on the slice's FF view (a scratch session on sign-off's FF SPEF),
reads the path to the slice's pin as +12.5 ps, with a hold arc of 183.4 ps at cmd_op[1]. Taking the
flat path's figures, the arc should be 196.9 ps: the capture clock from the slice's pin at the late
derate (260.5 ps), less the data path at the early derate (68.6 ps), plus the register's hold time
(5.0 ps). Without the derates the same paths give 180.9 ps, near the view's figure. The slice views
(flow/top/slice_views.tcl) are written by write_timing_model, which sets the SDC's derates aside, as
the top's hand-off models found (flow/top/handoff.tcl writes its arcs from derated delays for that
reason); the slice views had no such step. Every hold arc at a slice input was therefore short by
about 5% of its clock and data paths, and the top's hold repair and sign-off trusted it.

The fix, made after the run: the hand-off's derated-arc steps moved to flow/common/timing_model.tcl,
which flow/top/handoff.tcl and flow/top/slice_views.tcl both use. The slice views keep the SDC's
derates in the timer, note them, and write their setup and hold arcs from derated delays. Checked in
scratch sessions on this run's databases: the top's hand-off model at TT written with the moved steps
is byte for byte the one make handoff wrote; the slice's FF view gives 198.9 ps at cmd_op[1] (fall;
rise 192.2 ps) where it gave 183.4 ps, 2.0 ps above the flat paths' 196.9 ps, and its setup arc
-144.8 ps where it gave -160.3 ps; its mean latency is unchanged (227.0 ps). The top has not been
rebuilt on these views in a make signoff run. The pending row flat_hold lists it.

Trial of the fix on this run's slice. After the run, a scratch clone of commit fbd85b8 with its own
build folder, whose kcc_slice folder is a link to this run's, rebuilt the top from its slice views at
12 threads (make top-grt, then the GDS); the slice's stages were kept by their stamps:

| stage | trial, derated views | this run's second build |
|---|---|---|
| clock tree, repaired | setup +1.3 ps, hold +8.1 ps | +5.0 ps, +7.6 ps |
| global route, repaired | setup -4.9 ps, hold +8.1 ps, no overflow | -21.7 ps, +7.7 ps |
| detailed route | 0 violations in 21.3 minutes, 17.6 GB | 24.3 minutes, 17.8 GB |
| ECO, hold phase | -6.1 ps after 45 swaps | -0.1 ps after 5 swaps and 3 clock leaves |
| ECO, setup phase | +5.0 ps (253 swaps); SLVT 3.4% of 16,010 cells | +24.1 ps |
| routed hold ECO | 35 buffers, 32 of them at slice input pins; whole top routed again, 0 violations in 21.1 minutes, 19.4 GB | 12 buffers |

The hold that the derate-free views hid shows at the slice's inputs: the routed hold ECO now buffers 32
of them. signoff run signoff/kcc_top.toml (without --record, into the scratch build) gave 27 checks
passing, among them slack (setup +8.9 ps at SS, u_regs.access_addr[7] to health_wdata[29]; hold +0.3
ps at FF, health_group[2] to u_health.slot_group[2], both inside the top), clocks (clock-pin slew
36.3 ps at TT), ir (VSS 0.68%), DRC, LVS, gatesim and mutants, and **SIGNOFF FAIL** on two checks
that the scratch set-up explains: levels ("no run of its own has judged this GDS": the slice's
sign-off report was this run's, reached through the link) and record (power 15.45 mW against the
recorded 384.92 mW; neither the old nor the new slice views carry power groups, so the slices'
share is taken to come through levels, which failed; this was not traced further). Flat timing of
the trial's netlists on that run's SPEFs (make flat-sta, both corners): PASS in every mode and corner,
hold +0.3 ps at FF in func and mbist at u_health.slot_group[2] (top to top, as sign-off read), +7.1
ps in shift; setup +6.8 ps at SS. So the fix closes the flat miss on this slice, with both levels'
hold margins at FF under 1 ps; a make signoff run at the fix's commit is still to be made.

make netlist-bench, on the final netlists after the last top build (not one of make signoff's
checks; run by hand beside the top's first sign-off run of that build, at 3 jobs): NETLIST BENCH
PASS, with tap, mbist and the two mbist_fail runs each BENCH PASS (100, 94, 41 and 44 s after 252 s
of verilating and 383 s of compiling). On the first build it passed too (107, 103, 44 and 41 s).

make handoff, at commit e3d2dcb on the databases above, beside the own checks: HANDOFF PASS, 35
files in build/handoff with their manifest naming that commit (GDS, netlists, abstracts, timing
models at SS, TT and FF, parasitics with every loaded driver annotated, the bump map, both levels'
scan chains, and 18 SDCs, one for each level, mode and corner). The slice's timing models among them
are the views above, without derates. On the first build, make handoff had first stopped with
"handoff: missing build/kcc_top/bumps.csv", as make signoff never builds the bump map; the target
depends on it since commit fdb7b66.

Top, built again from the derated slice views
---------------------------------------------

The fourth restart, at commit 6dd01ab (the slice views' fix, commit fbd85b8, and records): make
signoff on the same build folder. The stamps kept the slice to its GDS; its sign-off ran again, as
every make signoff runs it, and gave **SIGNOFF PASS, 27 checks** with the figures above. Beside it the
slice views were written again, one session a corner, with 368 setup and hold arcs each from derated
delays (130, 139 and 205 s), and the top was built again from its floorplan; its grid database came
out the same and was kept. The top's stages repeated the trial's figures (above), as the same inputs
at the same 12 threads should:

| stage | this build (fourth restart) | second build (derate-free views) |
|---|---|---|
| clock tree, repaired (152 s) | setup +1.3 ps, hold +8.1 ps; 26 leaf buffers on 8 nets | +5.0 ps, +7.6 ps; 48 on 13 |
| global route, repaired (240 s) | setup -4.9 ps, hold +8.1 ps, no overflow (M2 11.15%) | -21.7 ps, +7.7 ps |
| detailed route | 0 violations in 28.1 minutes, 17.6 GB (beside a scratch sign-off DRC run); 4,676, 580, 381, 1, 0 | 24.3 minutes, 17.8 GB |
| ECO, trunk tune | 4 rounds: register arrivals 534.6 to 569.6 ps at SS | 538.9 to 569.9 ps |
| ECO, hold phase | -10.1 to -6.1 ps (45 swaps, 4 clock leaves) | -8.1 to -0.1 ps |
| ECO, setup phase | +5.0 ps (253 swaps); SLVT 3.4% of 16,010 cells | +24.1 ps |
| routed hold ECO | 35 buffers in one round, 32 of them at slice input pins, hold -6.1 to +4.1 ps on estimates; the whole top routed again: 0 violations in 23.6 minutes, 19.7 GB; 4,742, 568, 323, 6, 0 | 12 buffers, 24.7 minutes |

The 32 buffers at slice inputs are the hold that the derate-free views hid; the second build had
none there.

Top sign-off (signoff run signoff/kcc_top.toml --record, 09:53 to 10:26): **SIGNOFF PASS, 28
checks**, levels and goals among them:

- slack 63 of 63: setup +8.9 ps at SS in func and mbist (u_regs.access_addr[7] to
  health_wdata[29]; shift +268.1 ps, u_slice1/bist_fail[0] to u_tap.dr_shift[12]), hold +0.3 ps at
  FF in every mode (health_group[2] to u_health.slot_group[2], top to top; TT +240.4 ps and
  +12.9 ps; SS hold +21.9 ps), timed on the derated slice views;
- clocks: clock-pin slew at TT 36.3 ps at most (u_regs.read_part2_q[8]), 0 of 3,041 pins over 60 ps;
  core_clk port skew 25.1, 23.3 and 33.8 ps at SS, TT and FF (limit 55.6 ps);
- ir: VSS 0.76% (5.30 mV at u_health.u_table0.u_ram), VDD 0.72% (5.04 mV), against 2%;
- electrical: slew at SS 302.2 ps at most (_13472_/B) against 320 ps;
- DRC (258 rules), LVS (0 of 17,165 nets open), routing (0 of 17,163 signal nets open), gatesim 24
  of 24, coverage (99.37% of lines, 97.27% of branches), mutants (93.3%; control 95%), goals (4
  events a cycle, 15 cycles, 167,041 um2).

Power 385.0 mW, cell area 2,462.6 um2, wire length 250,083 um (runs/signoff.csv). Both levels' hold
margins at FF are now under 1 ps (slice +0.9 ps, top +0.3 ps), and flat timing, which has no view
between them, reads more (below).

Own checks, fourth restart (make signoff's loop, logs in build/own, 10:26 to 11:14):

| check | result |
|---|---|
| scan flush | PASS on 4 of 4 slice chains and 21 of 21 top chains through the slices |
| four-state | PASS on the RTL and on the final netlists |
| slice clock report, sign-off's SPEF | PASS: spread 41.4, 36.2 and 34.5 ps at SS, TT and FF; insertion 387.7, 290.2 and 235.6 ps (the slice was kept) |
| top clock report, sign-off's SPEF | PASS: core_clk port registers within 25.1, 23.3 and 33.8 ps of the mean (516.6, 385.7, 312.5 ps) at SS, TT and FF |
| physical reports | PASS: slice 102,385 cells, SLVT 14.8%, utilization 54.1%; top 16,045 cells, SLVT 3.4%, utilization 74.4%, pitch 116.16 um, channels 11.904 um |
| flat timing, both netlists, sign-off's SPEFs | PASS in every mode and corner: at SS setup +6.8 ps in func and mbist (shift +778.0 ps), hold +21.8 ps (shift +27.6 ps); at FF hold +0.3 ps in func and mbist (health_group[2] to u_health.slot_group[2], top to top, as sign-off reads it), +7.1 ps in shift, setup +319.7 ps; every loaded driver annotated; 5 to 6 minutes a session |
| IR for each slice instance | PASS: 0.462% at most (u_slice0, VDD): the top's grid 0.150% and the slice's own 0.312%, against the 2.4% share at peak power; VSS 0.433% at most |

Release bars. signoff run signoff/kcc_slice.toml --release and signoff run signoff/kcc_top.toml
--release, on the same databases after the restart's records were committed (commit 2f09422, which
changes records, pending rows and documents only), each into a folder of its own and side by side with
a CI dry run: **SIGNOFF PASS** on both, the slice with 28 checks and the top with 29, where record,
which --record leaves out, compares the run's figures with runs/signoff.csv (16 and 17 items within
2%). The figures equal those of the --record runs.

make netlist-bench on the final netlists of this build (run by hand beside the own checks; 283 s of
verilating, 428 s of compiling): NETLIST BENCH PASS, with tap, mbist and the two mbist_fail runs each
BENCH PASS (108, 94, 44 and 45 s). make handoff at commit 6dd01ab on these databases, beside the own
checks: HANDOFF PASS, 35 files in build/handoff, among them the derated slice views the top was built
and signed off on.

The top's routed hold ECO, incremental
--------------------------------------

The routed hold ECO still destroys every signal wire of the top and routes it again from its guides
(24.7 minutes, 19.3 GB and 3 h 31 min of CPU time at 12 threads in this run). Two more attempts at
routing only what changed were made beside the release run, on copies of its databases, at 3 and 4
threads, with the stage's own buffer choice (13 buffers on the first build, 12 on the second, the
same as in the run):

1. Eighth pass: only the changed nets' wires destroyed, the fill taken out and placed again: 597 M1
   and M2 spacing violations after the first iteration, at clock nets no buffer had touched, then
   DRT-1231 at a register's D pin in the third.
2. The fill left where it was: each fill cell is noted, taken out, the buffers legalized with every
   other cell locked, and every noted fill cell that no buffer overlaps put back at its place; the
   gaps round the buffers take new fill in a second session. On the first build's ECO database: 565
   violations after the first iteration (M1 279, M2 276 metal spacing), 557 after the second, then
   DRT-1231 at slice_ev_data[274]'s D pin. So the fill was not the cause. The router, given the second
   build's routed top as detailed route wrote it, with nothing changed, read back 449 M1 and M2
   spacing violations in one iteration (26.1 minutes at 3 threads). Of the 196 nets named in the
   second attempt's report, 133 carry the tree builder's non-default rule on the second build's
   routed top, which has 175 such nets (compared by name across the two builds); the rest were not
   traced.
3. Those 175 nets' wires destroyed too, on the second build's ECO database: 188, 8 and 0 violations
   in three iterations (17.1, 16.6 and 0.5 minutes), 34.2 minutes at 4 threads, 14.9 GB, 2 h 11 min of
   CPU time. The routed database was not checked by sign-off's DRC or LVS, nor timed, nor run at 12
   threads.

The third attempt is the first to end without violations. During the fourth restart its routed top
(final and GDS by the flow's scripts, in a scratch folder) went through signoff run --only
routing,drc,lvs in a scratch checkout: routing 5 of 5, LVS 7 of 7 and DRC 3 of 3 pass.

4. The third attempt written as the flow's stage (flow/common/eco_route.tcl for the buffers, the fill
   and the wires, a second session for the gaps' fill and the detailed route), run on a copy of the
   fourth restart's ECO database at 4 threads beside the run's own routed hold ECO: the same 35
   buffers; 136,777 fill cells put back and 19 under the buffers; 35 changed nets and 174 nets with
   the non-default rule routed again: 198, 12, 21 and 0 violations in four iterations, 41.8 minutes,
   15.2 GB, 2 h 32 min of CPU time, where the run's whole-top route took 22.4 minutes of routing and
   3 h 14 min of CPU time at 12 threads. signoff run --only
   placement,structure,equiv,parasitics,slack,clocks,routing,drc,lvs on its final database and GDS,
   in a scratch checkout: 9 checks pass (setup +5.5 ps, hold +1.6 ps; DRC, LVS and routing clean),
   and **electrical fails**: slew 320.5 ps at SS against 320 ps at two loads (_13472_/B,
   _13438_/B) of net3008, a net of 77 loads driven by a BUFx6f. No buffer touched that net, so the
   incremental route keeps its wires from the top's detailed route; the whole-top route draws it
   again, and the run's sign-off reads 302.2 ps there.

So the incremental route saves about a fifth of the stage's CPU time here, since each of its
iterations still walks the whole die, and it leaves the detailed route's wires as they were, among
them one at the slew limit that no stage before sign-off repairs on extracted wires (the ECO stage
swaps flavours for hold and setup only). The flow keeps the whole-top route; the change is not
committed. top_eco_route stays open with these four attempts.

Slice survivor 106, answered by a port contract
-----------------------------------------------

Survivor 106 of the slice's mutant run sets the whole idle term of the input stage's drained flag to
1, so that drained follows the credit counts alone. It cannot be proved equivalent, since it moves
drained (run record *Ninth pass*), and the bench cannot see it without reaching inside the design.
What it changes is the meaning of the port: with idle lanes the mutant's drained is high while the
input stage still offers a slot, where the design raises drained only once the stage is closed. The
interface's port table gave drained as "pipeline and every queue empty", which the mutant also keeps;
it now gives what the RTL has always done and what a drain handshake needs, "closed and empty: no
slot offered (ev_ready and cmd_ready low), the pipeline and every queue empty" (*Kalonji-CC
interface*, section *Partition ports*). The RTL is unchanged.

make mutant-proof now proves that contract on the input stage, whose drained, ev_ready and cmd_ready
kcc_slice wires straight to its ports, with every input free, its reset among them: the check
slice_106_drained_closed (scripts/mutant_proof/drained_closed_check.sv, PDR) proves it on the design
in about a second. Its case tests/cases/mutant_proof_drained_open.txt plants survivor 106's change in
the design and must end in a counterexample, and does ("rtl/kcc_slice_input.v breaks the contract").
A case of a contract check changes the design itself, and the case stops with a check error if its
text is not found once (seen on a written case with a wrong text). Sign-off's mutant run still counts
106 among the slice's 7 survivors of 50, inside its bars; every survivor of both runs is now answered
by a proof of equivalence or, for 106, by a contract that the design keeps and the mutant breaks. The
pending row mutant_survivors is taken out.

CI
--

The CI dry run of commit d9d81fa on a fresh clone passed in 1,064 s, at 3 threads beside the top's
routing. A second dry run, of commit fdb7b66, which adds make netlist-bench and the hand-off's bump-map
prerequisite, passed in 830 s. After the top's second build, the dry run of commit 1231b93 (records)
passed in 712 s, and that of commit fbd85b8, whose slice views CI writes from its placed slice with
the derated arcs (368 setup and hold arcs a corner), passed in 836 s. The dry run of commit 1a166a0, which adds make
test-timing-model to make ci, passed in 952 s beside the last restart's own checks. That of commit
7875388, which adds the drained contract to make mutant-proof, passed in 1,896 s beside both --release
sign-off runs, and that of commit 7332854, run alone, in 917 s.

What this pass leaves
---------------------

- The release run's last make signoff, at commit 6dd01ab, gives SIGNOFF PASS on both levels, and
  every own check passes; the design is signed off, and release 1.0 is its build and hand-off.
- Both levels' hold margins at FF are under 1 ps: the slice +0.9 ps at sign-off on the configuration
  inputs, whose capturing leaf is now as fast as its flavours allow; the top +0.3 ps on
  health_group[2] to u_health.slot_group[2], in sign-off and in flat timing alike.
- top_eco_route: four attempts at an incremental routed hold ECO (above), none kept.
- No stage after detailed route repairs slew on extracted wires: on this run's routed top, net3008
  (77 loads, a BUFx6f) reads 320.5 ps at SS against 320 ps until the routed hold ECO draws it again
  (302.2 ps at sign-off). The release run passes, but its slew margin there rests on the second route.
- handoff_models stays as in run record *Ninth pass*.
- The global-route stage picks the port budgets' reference register from wire-free arrivals (above).
- The derate-parsing stops in flow/common/timing_model.tcl, listed here before without a failing
  case, now have seven (make test-timing-model, in make ci, after the run).
