Eleventh pass (release 1.1 run)
===============================

Release 1.0 had three faults in the RTL and one in the constraints. This pass mends them and lays
both levels out again with ``make NUM_THREADS=12 signoff`` on a fresh clone with an empty build
folder, 2026-12-25 and 26, since the machine had been replaced and no build folder was left. Setup
figures are at SS and hold at FF, with 5% derates, on the flow's own timing unless sign-off is
named. Stage times are at the pinned 12 threads.

The repairs
-----------

| fault | cause | repair | testbench check, and what it printed before the repair |
|---|---|---|---|
| a ``CONN_CMD`` overtook events that the top had accepted | kcc_regs raised cmd_valid as soon as the lanes were open, and the slice gives a waiting command the next slot, ahead of the events still in the top's ingress | kcc_regs closes the command's lane when it decodes the write (lane_hold) and raises cmd_valid only once that lane's ingress is idle; the lane opens again when the slice takes the command | ``backpressure``, five commands behind 22 accepted events: "READ_B of slice 1 connection 33 ... reads 0000000000000013, expected 0000000000000016" |
| an access begun right after an ``apb_rst_n`` pulse of under two apb_clk cycles was carried out twice | the slave's synchronous reset acts on the third apb_clk edge after the fall, so a setup phase sampled before it was launched, cut and launched again | kcc_reset_sync brings out its asynchronously cleared stage, which blocks kcc_apb's bus latch and gates ``apb_pready`` | ``resets``, nine pulses of 5.5 to 14.5 ns: "INIT of slice 3 connection 20 ... was carried out twice, 45 core cycles apart" |
| BIST fail bits changed while the TAP still saw done | a core reset cleared the fail bits with done, two tck edges before the TAP's synchronizer lets done fall | the health-table collars clear their bits only by bist_clear; the top keeps the 40 slice bits in slice_fail_kept, which only the drain ahead of a run clears | ``tap`` and both ``mbist_fail`` runs, six captures each with core_rst_n falling 4 to 97 ns before: "MBIST_STAT captured 9.5 ns after core_rst_n fell reads done with fail bits 00000000000, expected 00000008000" |
| no mode timed a change of ``bist_active`` | func set it to 0 and mbist to 1 by case analysis, and the routed ECO stages read the func SDC | the mbist mode sets no case on it; the routed ECO stages free it as global route does | sign-off's timing of the mbist mode (below) |

The checks were written from the interface's rules, and each was run on the design before its
repair (the three lines above) and after it, where all twelve runs pass (2.7 s of simulation
together, against 2.05 s before). Throughput stays 4.000 events a cycle and latency 15 cycles (run
``workload``).

The slice's collars first. The first repair of the fail bits cleared them in the slice's collars
as well (commit 7440a72), which changed the slice's netlist by five cells (79,495). Laid out from
scratch on this machine, that slice missed by far more than the signed-off one at the same stages:

| stage | collars changed | slice as signed off, this pass |
|---|---|---|
| placement | setup -61.0 ps (TNS -7,775 ps) | -17.1 ps (TNS -393 ps) |
| clock tree, repaired | -36.8 ps (TNS -4,083 ps), hold +6.7 ps | -0.3 ps, +6.0 ps |
| global route, repaired | -51.0 ps (TNS -8,471 ps), hold +7.5 ps | -20.0 ps, +3.8 ps |

Its worst paths ran into u_reweight with the capture clock 50 to 60 ps earlier than the launch. Its
detailed route was stopped after 3 minutes. The slice's collars went back as signed off, and the top
now holds their bits (commit f17c20c), so the slice's netlist and layout are those of the tenth
pass, rebuilt from the same commit of its scripts.

Documents
---------

The interface and the plan now state sixteen rules that the documents issue listed as false or
missing: among them, register values reach the slices before the write completes, field by field; a
health write replaces the whole word; throughput and latency hold while no drop report waits for the
health engine; the order of a ``CONN_CMD`` against events accepted before its setup phase, during
the access and after it; partition ``open`` to ``ev_ready`` on the second edge; the meaning of
``MBIST_STAT`` busy and ``STATUS`` bit 0; and the accuracy of ``RECIP`` from W = 256. They also state
what the repairs make true: a lane closes while a command for its slice waits, ``apb_pready`` is low
from the fall of ``apb_rst_n``, the slave's early reset and why it is safe, and the fail bits that
only the start of a run clears.

Checks before the run
---------------------

- signoff run --only lock,design,bench,coverage,mutants on both levels at commit e8fd832: PASS on
  both; the top's survivors are 16, 29 and 111 and the slice's 9, 11, 28, 97, 101, 105 and 106, the
  ones that make mutant-proof answers.
- signoff run --only crossings on the top's synthesized netlist of that commit (a scratch
  configuration whose database was read from the CI build's 1_synth.v): PASS, 16 of 16, with the new
  early reset and slice_fail_kept.
- signoff run --only gatesim on the slice, with the CI build's placed slice as the final netlist
  (scratch configuration): PASS, 22 of 22 in 463 s, with the longer tap and mbist_fail runs.
- CI dry run of commit e8fd832 on a fresh clone at 3 threads, beside the slice's clock tree and
  global route: passed in 1,079 s.

The run
-------

| time | commit | what happened |
|---|---|---|
| 21:43 | 7440a72 | make slice-gds started on a fresh clone, empty build folder, with the slice's collars changed |
| 22:47 | f17c20c | stopped at the slice's detailed route (global route -51.0 ps, above); the slice's collars back as signed off |
| 22:50 | de5f084 | make signoff started on the same build folder; the slice rebuilt from synthesis (79,500 cells, 9,723.8 um2, as in the tenth pass) |
| 23:26 | | slice clock tree (26.5 minutes): setup -0.3 ps, hold +6.0 ps, the tenth pass's figures |
| 23:55 | | slice global route (25.1 minutes): setup -20.0 ps (TNS -148.2 ps), hold +3.8 ps, no overflow |
| 01:49 | | slice detailed route: 0 violations in 117.4 minutes, 35.5 GB; ECO, final and GDS; the slice's sign-off started, and the top's stages to global route beside it |
| 02:11 | | slice sign-off: **SIGNOFF PASS**, 27 checks |
| 02:13 | 12c092e | make signoff stopped as the top's detailed route began, and started again with the top's stages cutting the apb_rst_n to apb_pready path (below); the stamps kept the slice |
| 02:47 | | slice sign-off, second run: **SIGNOFF PASS**, 27 checks, the same figures; the top's detailed route started |
| 03:15 | | top detailed route: 0 violations in 28.1 minutes, 18.3 GB |
| 03:45 | | top ECO, routed hold ECO (82 buffers; the whole top routed again, 30.3 minutes, 19.6 GB), final and GDS; the top's sign-off started, and beside it the own checks that read none of its output, make handoff and make netlist-bench |
| 04:25 | | top sign-off: **SIGNOFF FAIL**, clocks only (port skew at one register); make signoff stopped, and the remaining own checks run by hand |

Slice
-----

The slice's netlist is the tenth pass's, and its stages ran from the same commit of their scripts at
the same 12 threads. The clock tree repeated the tenth pass to the tenth of a picosecond, but global
route did not, on this machine:

| stage | this pass | tenth pass |
|---|---|---|
| clock tree, repaired | setup -0.3 ps (TNS -0.3 ps), hold +6.0 ps | -0.3 ps, +6.0 ps |
| global route, repaired | setup -20.0 ps (TNS -148.2 ps; nine of the ten worst from ai_gain[8] into u_terms), hold +3.8 ps, no overflow | -10.7 ps (TNS -118.4 ps), -3.8 ps |
| detailed route | 0 violations in 117.4 minutes, 35.5 GB; 23,413, 2,892, 2,195, 67, 4, 4, 0 after each iteration | 0 in 118.9 minutes, 34.9 GB |
| routed, extracted (ECO's extraction) | setup -35.5 ps, hold +1.8 ps | -50.6 ps, -3.1 ps |
| ECO, hold phase | 35 swaps: +4.8 ps | 55 swaps and 1 clock leaf: +0.8 ps |
| ECO, setup phase | 1,109 swaps: setup +6.6 ps; SLVT 14.9% of 102,408 cells | 1,391 swaps: +6.8 ps; 14.8% of 102,385 |

Slice sign-off (signoff run signoff/kcc_slice.toml --record, in the clone): **SIGNOFF PASS, 27
checks**, twice (the second run after the restart gave the same figures):

- setup +6.6 ps at SS and hold +4.8 ps at FF in func and mbist (TT: +124.1 ps and +12.4 ps);
  shift +3,563 ps and +4.8 ps; 69,603 endpoints;
- power 92.4 mW, cell area 13,108 um2, wire length 626,518 um, utilization 54.1%;
- IR 0.31% (2.17 mV); clock skew 41.2 ps, insertion 385.6 ps mean at SS, port skew 24.2 ps,
  clock-pin slew 27.0 ps at TT;
- coverage 100% of lines and branches; mutants 90% (control 80%, the known survivors); gatesim 22
  of 22; DRC and LVS pass.

Top
---

The top synthesizes to 10,270 own cells (10,131 in the tenth pass): the lane holds, the early reset
and the 40 flops of slice_fail_kept. Its first build in this run went to global route with the
stages reading, with test_mode free, a path from apb_rst_n to apb_pready that the repair of the APB
reset adds: through the bypass of the reset synchronizer, under the func SDC's 1 ns reset bound and
its 4 ns output budget, it read -3,224.7 ps at the clock tree and -3,220.7 ps at global route. The
path exists only in shift, whose SDC bounds it to 5 ns, and sign-off keeps test_mode at 0 in func
and mbist. The top's stages now cut it (flow/top/rc.tcl, commit 12c092e), and the top was built
again from global placement:

| stage | this build | tenth pass, last build |
|---|---|---|
| slice views, SS, FF, TT | 131.4, 149.5 and 162.9 s, one session each | 130, 139 and 205 s |
| clock tree, repaired (141 s) | setup -57.8 ps (TNS -242.9 ps), hold +8.0 ps; 31 leaf buffers on 7 nets | +1.3 ps, +8.1 ps; 26 on 8 |
| global route, repaired (344 s) | setup -82.8 ps (TNS -179.3 ps), hold +7.9 ps, no overflow (M2 11.1%) | -4.9 ps, +8.1 ps |
| detailed route | 0 violations in 28.1 minutes, 18.3 GB; 4,962, 678, 351, 22, 1, 1, 0 | 0 in 28.1 minutes, 17.6 GB |
| ECO, trunk tune | 4 rounds: register arrivals 536.0 to 567.5 ps at SS | |
| ECO, hold phase | -19.9 ps, then -9.8 ps after 99 swaps and -7.1 ps after 23 clock leaves | -6.1 ps after 45 swaps |
| ECO, setup phase | -50.0 to +32.8 ps (203 swaps); SLVT 3.3% of 16,186 cells | +5.0 ps (253 swaps); 3.4% of 16,010 |
| routed hold ECO | 82 buffers in 2 rounds (slice scan and event inputs, health and lane registers), hold -11.1 to +4.0 ps on estimates; the whole top routed again: 0 violations in 30.3 minutes, 19.6 GB | 35 buffers, 23.6 minutes |

At global route the worst paths run from u_health.slot_valid in the west column through the report
queues' arbitration, which reaches along the south strip to the queue beside slice 1 and back
(detour buffers at x = 146 um), to after_last[4] (-82.8 ps) and apb_pending (-51.3 ps), with the
capturing register's clock 87 ps earlier than the launching one's. The trunk's tune at the ECO took
the register arrivals to within 31.5 ps of each other, and the setup phase ended at +32.8 ps.

Top sign-off (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt): **SIGNOFF FAIL,
27 checks pass, clocks fails**. levels passes, on the slice signed off above.

- slack 63 of 63: setup +32.4 ps at SS in func and mbist (shift +627.3 ps), hold +2.4 ps at FF in
  every mode, timed on the slice's derated views;
- clocks: 27 of 33 items; clock-pin slew 35.1 ps at TT; core_clk port skew over the limit in func and
  mbist at every corner, at one register:

      fail port_skew/func/SS/core_clk: 0.14235 ns (at most 0.05555), u_health.slot_group[0]$_DFFE_PP_/CLK at 0.6624, mean 0.52; 1 of 613 port registers over

- ir: 0.76% (5.30 mV); DRC, LVS, routing, electrical, gatesim 24 of 24, coverage (99.38% of lines,
  97.28% of branches), mutants (93.3%; control 95%), goals (4 events a cycle, 15 cycles).

Power 385.2 mW, cell area 2,510.8 um2, wire length 254,159 um (runs/signoff.csv).

The port skew. u_health.slot_group[0] heads scan chain 16, so scan_in[16], whose budget holds in func
and mbist, makes it a port register. Its clock passes eight delay cells (clock_skew_delay129, 130 and
137 to 142, about 175 ps at SS) that the clock tree's useful-skew step (flow/top/clock_trunk.tcl,
trunk_useful_skew) put ahead of it for the setup miss on the health engine's arbitration path at the
clock tree (-57.8 ps, u_health.slot_valid to after_last[4]). The step limits a register's delay by
the trunk's target and by the miss, not by the port limit, so this register ends 142.3 ps after the
register mean at SS. The path it served now reads +84.3 ps at SS on sign-off's database (a scratch
session). The fix is in the clock tree's step: a register on a port path keeps its clock within the
port limit of the mean, and the top is built again from its clock tree. That was not done in this
session; the pending row kcc_top:clocks lists the miss.

The BIST select in the mbist mode. Sign-off's setup report for mbist at SS lists the path from the
bist_active register to u_slice3's bist_active pin at +39.8 ps. Sign-off's hold report lists only
the worst endpoints, so the same paths at FF were read in a scratch session on sign-off's database,
SPEF and the mbist SDC (report_checks from the register, one path per endpoint):

| corner | check | worst paths from the bist_active register |
|---|---|---|
| SS | setup | u_slice3/bist_active +39.8 ps, u_slice2 +112.9 ps, u_slice1 +212.9 ps, u_slice0 +317.0 ps, table 0's write data +378.7 ps |
| FF | hold | u_health.u_table1.u_ram/addr_in[7] +14.7 ps, the scan input of u_regs.read_part1_q[16] +15.7 ps, table 1's addresses +20.3 ps and more |

Own checks and hand-off
-----------------------

make signoff was stopped after the top's sign-off, and its own checks were run by hand, each with
the make target and settings that make signoff's loop uses, beside and after the top's sign-off (the
checks that read no output of the top's sign-off began with it):

| check | result |
|---|---|
| scan flush | PASS on 4 of 4 slice chains (2,704 flops each) and 21 of 21 top chains through the slices |
| four-state | PASS on the RTL and on the final netlists |
| slice clock report, sign-off's SPEF | PASS: register arrivals spread over 41.2 ps at SS (368.6 to 409.9 ps), insertion 385.6 ps; port registers within 24.2 ps of the mean |
| top clock report, sign-off's SPEF | **FAIL**: core_clk port registers within 142.3, 110.1 and 91.3 ps of the mean at SS, TT and FF (limit 55 ps), at u_health.slot_group[0]; apb_clk and tck pass |
| physical reports | PASS: slice 102,408 cells, SLVT 14.9%, utilization 54.1%; top 16,268 cells, SLVT 3.3%, utilization 74.4%, pitch 116.16 um and channels 11.904 um |
| flat timing, both netlists, sign-off's SPEFs | PASS in every mode and corner: setup +6.9 ps at SS in func and mbist (shift +675.9 ps), hold +3.5 ps at FF in func and mbist (shift +6.1 ps), +5.0 ps at SS |
| IR for each slice instance | PASS: 0.460% at most (u_slice0, VDD): the top's grid 0.151% and the slice's own 0.309% |

make handoff: HANDOFF PASS, 35 files in build/handoff. make netlist-bench: NETLIST BENCH PASS on the
final netlists, with tap (318 s), mbist (112 s) and the two mbist_fail runs (251 and 263 s) each BENCH
PASS, the new fail-bit checks among them.

signoff run --release was not run on this build, since the top does not sign off.

What is open
------------

- The top's port skew at u_health.slot_group[0] (pending row kcc_top:clocks), with the fix above.
- The slice's global route did not repeat the tenth pass's figures on this machine, from the same
  netlist, scripts and thread count (-20.0 ps against -10.7 ps); the slice still signs off.
- The testbench's apb_pready watch caught the old fault on one of its three aimed reads, so that part
  of the check depends on timing.
