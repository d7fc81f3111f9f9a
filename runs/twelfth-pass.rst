Twelfth pass (release 1.1 run)
==============================

The eleventh pass laid both levels out with the four repairs of release 1.0, and the top failed one
item of sign-off: the core clock's port skew, 142.3 ps at SS against 55.6 ps, at
u_health.slot_group[0]. This pass mends the clock tree's useful-skew step and builds the top again
from its clock tree, on the eleventh pass's build folder in the same clone, with
``make NUM_THREADS=12 signoff`` on 2026-12-26. The slice is the eleventh pass's, kept by the stamps.
Setup figures are at SS and hold at FF, with 5% derates, on the flow's own timing unless sign-off is
named. Stage times are at the pinned 12 threads.

The cause
---------

u_health.slot_group[0] was first on scan chain 16, so scan_in[16] made it a port register. The
useful-skew step of the top's clock tree (trunk_useful_skew, flow/top/clock_trunk.tcl) had put two
delay cells ahead of its clock pin and six ahead of the clock gate above it (_15588_), each for a
setup miss at the clock tree, and each sized against the trunk's target as if it were alone. The
gate's delay reaches all 14 registers below it, so they ended about 175 ps later than the tree had
them, past the target. Only slot_group[0] of them is a port register.

The repair (commit 9ee86f1)
---------------------------

- trunk_useful_skew finds the registers below each candidate (the register itself, or every register
  below a clock gate) and gives no delay cells to a candidate whose clock reaches a port register.
  The port registers are found as sign-off's clocks check counts them, with the scan and test control
  ports left out (trunk_port_registers): 1,178 registers on this top, none of them below the 15
  candidates.
- The registers that it delays, directly or through a gate, go to flow/top/scan_ends.tcl, which
  keeps them off the chains' ends: a chain that starts on one takes its first flop of plain clock to
  the front, and one that ends on one takes its last flop of plain clock to the end. Only the links
  move, three SI pins taking other link nets of the chain, and the buffers on those nets stay.
- On this build the step delayed the same 15 candidates as in the eleventh pass (14 registers and the
  gate _15588_), and one chain moved: chain 16 now starts on u_regs.reserved[2].count[5], which had
  been ninth, and its eight delayed registers follow it.

The run
-------

| time | commit | what happened |
|---|---|---|
| 05:22 | 9ee86f1 (its files copied into the clone) | make top-grt in the clone, as a trial of the clock tree and global route on the eleventh pass's placement |
| 05:28 | | trial done: the clock tree as in the eleventh pass, global route -76.5 ps (against -82.8 ps) |
| 05:30 | 9ee86f1 | make signoff; the stamps kept the slice and the top to global route (the trial's databases, from the same files); the slice's sign-off ran again, and from 05:41 a CI dry run at 3 threads beside it |
| 06:01 | | slice sign-off: **SIGNOFF PASS**, 27 checks, the eleventh pass's figures; the top's detailed route started |
| 06:38 | | top detailed route: 0 violations in 37.0 minutes, 18.0 GB |
| 07:14 | | top ECO and routed hold ECO (89 buffers; the whole top routed again, 32.6 minutes for the stage, 19.1 GB), final and GDS; the top's sign-off started, and beside it the own checks that read none of its output, make handoff and make netlist-bench |
| 07:51 | | top sign-off: **SIGNOFF FAIL**, 27 checks pass; clocks fails on one item only, that the pending row kcc_top:clocks lists nothing that fails. make signoff went on to its own checks |
| 07:51 | 42527f1 | the row removed (commit 42527f1 changes signoff/pending and a comment of the clock report); the top's sign-off run again on the same databases into a folder of its own, beside the own checks |
| 08:32 | | top sign-off, second run: **SIGNOFF PASS**, 28 checks; both levels' release runs (--release) started, each into a folder of its own |
| 08:39 | | make signoff's loop ended: every own check passes; its summary reads the first top sign-off's FAIL and exits 1 |

Top
---

| stage | this build | eleventh pass |
|---|---|---|
| clock tree, repaired (114 s) | setup -57.8 ps (TNS -242.9 ps), hold +8.0 ps; 31 leaf buffers on 7 nets | the same |
| global route, repaired (256 s) | setup -76.5 ps (TNS -158.4 ps), hold +7.2 ps, no overflow (M2 11.2%) | -82.8 ps, +7.9 ps |
| detailed route | 0 violations in 37.0 minutes, 18.0 GB; 4,922, 647, 356, 17, 2, 0 after each iteration | 0 in 28.1 minutes, 18.3 GB |
| ECO, trunk tune | 4 rounds: register arrivals 537.1 to 570.9 ps at SS | 536.0 to 567.5 ps |
| ECO, hold phase | -21.7 ps, then -11.6 ps after 88 swaps and -8.0 ps after 10 clock leaves | -19.9, -9.8, -7.1 ps |
| ECO, setup phase | -41.2 to +26.6 ps (191 swaps); SLVT 3.3% of 16,210 cells | -50.0 to +32.8 ps (203 swaps) |
| routed hold ECO | 89 buffers in 2 rounds (slice scan and event inputs among them, and the new first flop of chain 16), hold -12.1 to +4.0 ps on estimates; the whole top routed again: 0 violations (4,972, 630, 356, 5, 1, 1, 0), 32.6 minutes for the stage, 19.1 GB | 82 buffers, 30.3 minutes |

Top sign-off at commit 9ee86f1 (signoff run signoff/kcc_top.toml --record, as make signoff runs it):
**SIGNOFF FAIL, 27 checks pass**. clocks passes 33 of its 34 items; the one that fails reads
"nothing fails under the pending row kcc_top:clocks: remove the row". Every port-skew item passes:
core_clk port registers within 24.0 ps of the mean at SS (23.0 ps at TT, 32.9 ps at FF) against
55.6 ps, where the eleventh pass read 142.3 ps.

Top sign-off at commit 42527f1, on the same databases (signoff run signoff/kcc_top.toml --record
--out build/signoff/kcc_top_pass, runs/kcc_top_signoff.txt): **SIGNOFF PASS, 28 checks** (clocks 33 of 33).

- slack 63 of 63: setup +21.7 ps at SS in func and mbist (u_slice3/reserved_event to
  u_regs.reserved[3].count[13]; shift +642.2 ps), hold +2.5 ps at FF in every mode, timed on the
  slice's derated views;
- clocks: core_clk port skew 24.0 ps at SS (wu0_data[28]), clock-pin slew 35.7 ps at TT;
- ir: 0.76% (5.30 mV, VSS at u_health.u_table0.u_ram); electrical: worst slew 283.5 ps at SS against
  320 ps; DRC, LVS, routing, gatesim 24 of 24, coverage (99.38% of lines, 97.28% of branches),
  mutants (93.3%; control 95%), goals (4 events a cycle, 15 cycles); levels passes, on the slice
  signed off above.

Power 385.1 mW, cell area 2,514.2 um2, 16,299 standard cells, wire length 254,982 um
(runs/signoff.csv).

The BIST select in the mbist mode, read as in the eleventh pass in a scratch session on sign-off's
database, SPEF and the mbist SDC (report_checks from the bist_active register, one path per
endpoint): setup +40.2 ps at SS (to u_slice3/bist_active; then u_slice2 +100.1 ps, u_slice1 +211.9
ps, u_slice0 +333.9 ps), hold +16.2 ps at FF (to the scan input of u_regs.read_part1_q[16]; then
table 1's addr_in[7] +21.7 ps).

Slice
-----

The slice's databases are the eleventh pass's, and its sign-off ran again at commit 9ee86f1
(signoff run signoff/kcc_slice.toml --record): **SIGNOFF PASS, 27 checks**, with the eleventh pass's
figures: setup +6.6 ps at SS, hold +4.8 ps at FF, power 92.4 mW, IR 0.31%, clock skew 41.2 ps, port
skew 24.2 ps, clock-pin slew 27.0 ps at TT, 102,408 cells, utilization 54.1%.

Own checks and hand-off
-----------------------

make signoff's loop ran every own check after the first top sign-off, at commit 9ee86f1 (the
two commits after it change a comment of the clock report and signoff/pending, and nothing else that
an own check reads). The scan flush
and four-state checks had also been started by hand beside the top's sign-off, four at once, and
failed there before simulating: they share one folder of cell models, and one run deleted the
models' scratch file while another read it ("CHECK ERROR yosys could not write the cell models").
Run one after another, by hand and then in the loop, they pass.

| check | result |
|---|---|
| scan flush | PASS on 4 of 4 slice chains (2,704 flops each) and 21 of 21 top chains through the slices, chain 16 in its new order among them |
| four-state | PASS on the RTL and on the final netlists |
| slice clock report, sign-off's SPEF | PASS: register arrivals spread over 41.2 ps at SS (368.6 to 409.9 ps), insertion 385.6 ps; port registers within 24.2 ps of the mean |
| top clock report, sign-off's SPEF | PASS: core_clk port registers within 24.0, 23.0 and 32.9 ps of the mean at SS, TT and FF (limit 55 ps); apb_clk within 2.9 ps, tck within 70.8 ps |
| physical reports | PASS: slice 102,408 cells, SLVT 14.9%, utilization 54.1%; top 16,299 cells, SLVT 3.3%, utilization 74.4%, pitch 116.16 um |
| flat timing, both netlists, sign-off's SPEFs | PASS in every mode and corner: setup +6.9 ps at SS in func and mbist (shift +675.7 ps), hold +2.5 ps at FF in func and mbist (shift +6.1 ps), +11.4 ps at SS |
| IR for each slice instance | PASS: 0.460% at most (u_slice0, VDD): the top's grid 0.151% and the slice's own 0.309%, against the 2.4% share |

make handoff (beside the top's sign-off, at commit 9ee86f1): HANDOFF PASS, 35 files in
build/handoff. make netlist-bench (beside it, at the same commit): NETLIST BENCH PASS on the final netlists, with tap (314 s), mbist
(110 s) and the two mbist_fail runs (255 and 253 s) each BENCH PASS.

Release bars. signoff run signoff/kcc_slice.toml --release and signoff run signoff/kcc_top.toml
--release at commit 42527f1, on the same databases, each into a folder of its own, from 08:32 beside
a CI dry run: the top gave **SIGNOFF PASS** with 29 checks, record among them (17 figures within
their bars of runs/signoff.csv), in 72 minutes. The slice's first run ended SIGNOFF FAIL with its
routing check in error: "openroad exited with -9" on one tile of the deck, which the kernel had
killed for memory (39 of 47 GB in use with both release runs and the CI dry run). Run again at 09:38,
beside the top's run and a second CI dry run: **SIGNOFF PASS** with 28 checks, record 16 of 16, in
25 minutes.

CI dry runs on fresh clones: commit 9ee86f1 at 3 threads, beside the slice's sign-off, passed in
1,438 s; commit e03d98d at 3 threads, beside both release runs, passed in 3,809 s; commit 01e3304 at 4 threads, beside the slice's second release run, passed in 1,002 s. The commit after it changes the README and this record only.

What is open
------------

- The pending rows top_eco_route and handoff_models, as before.
- The slice's global route did not repeat the tenth pass's figures on this machine, from the same
  netlist, scripts and thread count (-20.0 ps against -10.7 ps); the slice signs off.
- The scan flush and four-state checks cannot run side by side in one build folder (above).
- flow/top/clock_trunk.tcl's search for port registers repeats that of the clock report
  (scripts/clock_report.tcl), which keeps its own so that it shares no code with the flow it checks.
- trunk_clock_sinks walks the clock nets below a gate as trunk_region_arrival does in the same file
  (``duplicates`` finds the pair); the two were not merged, since a change to that file after the run
  would have the stamps build the top again from its clock tree.
- The testbench's apb_pready watch caught the old fault on one of its three aimed reads, so that part
  of the check depends on timing.
