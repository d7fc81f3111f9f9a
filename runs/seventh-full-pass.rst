Seventh full pass
=================

The fifth and sixth passes signed off both levels, but their stages ran one by one over two
sessions, and make signoff had not run as one command on a clean checkout (run record *Sixth full
pass*). This pass is that run: make signoff on a fresh checkout of commit b3e953f, with an empty
build folder, 2026-12-23 and 24. It rebuilds the slice from its RTL, **and the rebuilt slice misses
sign-off's slack** (setup -14.5 ps, hold -5.5 ps), where the fifth pass's met it. Setup figures are
at SS and hold at FF, with 5% derates.

The run. ``make -j2 NUM_THREADS=8 signoff`` started at 22:21. At 01:17, with the slice's GDS built
and its sign-off run and the top's grid stage started, it was stopped and started again as ``make
-j2 NUM_THREADS=12 signoff``, for the top's routing to finish within the session. The content
stamps held every finished stage, so only the slice's sign-off run and the top's grid stage began
again. The slice was built at 8 threads (10 in the fifth pass); the top's views, synthesis and
floorplan at 8, its grid to global route at 12 and its detailed route on at 14 (8 throughout in the
sixth pass). Two more restarts followed, below.

Slice
-----

Stages, against the fifth pass on the same flow (its ECO stage's changes since then wrote a
byte-identical database on the fifth pass's route, run record *Sixth full pass*):

| stage | this pass | fifth pass |
|---|---|---|
| clock tree, repaired | setup -57.3 ps (TNS -14,602.5 ps), hold +5.3 ps | -57.2 ps (-14,565.5 ps), +5.3 ps |
| global route, repaired | setup -63.6 ps (TNS -15,568.6 ps), hold +3.2 ps, no overflow (M3 52.8%) | -82.2 ps, -5.2 ps, no overflow |
| detailed route | 0 violations in 68.6 minutes, 33.1 GB | 0 violations in 59.9 minutes, 33.7 GB |
| routed, extracted | setup -84.0 ps, hold -18.0 ps | -104.3 ps, -12.3 ps |
| ECO, hold phase | 59 swaps, 12 clock leaves: hold -5.5 ps | 72 swaps, 10 leaves: +0.1 ps |
| ECO, setup phase | 2,995 swaps, 15 clock leaves: setup -14.5 ps | 3,633 swaps, 5 leaves: +5.3 ps |

The two runs part at the clock tree by a few tenths of a picosecond of TNS, and by global route
they are 19 ps apart; the thread count differs, and nothing else that the stages read. The ECO
stage's swaps ran out at -14.5 ps of setup and -5.5 ps of hold.

Slice sign-off (signoff run signoff/kcc_slice.toml --record): **SIGNOFF FAIL, 26 checks pass,
slack fails**:

- setup -14.5 ps at SS in func and mbist, 11 of 22,447 endpoints (47.7 ps in all), worst from
  u_fetch/fetch_follows to u_update/update_state[184];
- hold -5.5 ps at FF in every mode, 8 endpoints (29.3 ps in all), worst from u_terms/conn_1[5] to
  u_terms/read_conn[5].

Sign-off's figures equal the flow's to the tenth. Passing among the rest: ir (VSS 0.35%, VDD 0.33%,
against 0.4%), clocks (port skew 28.4 ps at SS; clock-pin slew 45.2 ps at most), electrical, DRC,
LVS, routing, gatesim 20 of 20, coverage, mutants (the same 7 survivors as before). Power 88.3 mW,
cell area 13,080 um2, wire length 651,300 um (runs/signoff.csv).

Both misses come from the clock tree, not the logic (sign-off's timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt):

- The worst setup path launches from a register on the ungated register tree, which the tree
  builder reaches through seven delay buffers (delaybuf_32 to 38): its clock pin sees the edge at
  521.4 ps. The capturing register hangs on the tree behind u_update's clock gate, at 404.5 ps. The
  path loses 117 ps to that skew.
- The worst hold path runs between two registers of u_terms behind two clock gates side by side
  (_13766_ and _13767_): the launching one's edge comes at 235.6 ps and the capturing one's at
  363.9 ps, 128 ps later, on a path with one cell.

The spread lies inside the branches as much as between them. Read on sign-off's database and SS
extraction (late arrivals, no derate; a script in a scratch folder, not committed), the registers'
clock pins see the edge from 421 to 569 ps. Behind each of the 71 clock gates, and on the ungated
tree, the branch means lie from 433 to 519 ps, and inside one branch the arrivals spread up to
123 ps: 421 to 541 ps on the ungated tree (300 registers), 445 to 518 ps behind u_update's gate
(816), 446 to 569 ps behind u_terms/_13767_ (182). The fifth pass met both limits by the ECO's
swaps on a tree built the same way. A slice that signs off from any run needs a tree with less
spread, inside the branches and between them: the next work.

The flow's own ECO timing read one clock gate wrongly. Repair at global route had cloned clock gate
u_terms/_13766_ as clone_1_u_terms/_13766_, and the flow's SPEF, read back, lost that instance's
pins and its output net (17 warnings STA-1648 and STA-1650 in each ECO phase). This is the known
weakness of the flow's own extraction with a slash in a name; sign-off's extraction read it whole,
and the worst figures agree.

How the run went. The second start stopped at the slice's SIGNOFF FAIL: the recipe's shell runs
with -e, so the failing sign-off command ended it, although the Makefile meant every verdict to be
kept. With that fixed (the status is now kept and the summary fails at the end), make signoff was
started a third time, and ran the slice's sign-off again beside the top's detailed route; the
kernel's out-of-memory killer ended the router 12.6 minutes in, at 23.7 GB. make signoff now
signs the slice off before it builds the top (.NOTPARALLEL). The top was then finished alone
(make NUM_THREADS=14 top-gds top-picture), and its sign-off run is the command that make's
signoff-top recipe runs. The project's own checks ran one by one as make signoff's loop runs them.

Top
---

The top was rebuilt on this pass's slice views:

| stage | result |
|---|---|
| slice views, SS, FF, TT | 89.9, 89.3 and 119.6 s, one session each |
| clock tree, repaired | setup -7.1 ps, hold +7.9 ps; 2 detour buffers before the repairs and 2 after, none left blocked |
| global route, repaired | setup -21.5 ps, hold +8.0 ps, no overflow |
| detailed route | 0 violations in 20.8 minutes, 25.9 GB |
| ECO, trunk tune | 4 rounds: registers' clock arrivals 542.1 to 588.5 ps at SS |
| ECO, hold phase | -7.3 to -4.6 ps (1 swap) |
| ECO, setup phase | -32.1 to +9.0 ps (109 swaps); SLVT 3.7% of 15,884 cells |
| routed hold ECO | 9 buffers in 2 rounds (scan inputs of u_slice0 and u_slice3 and five top registers); hold +4.1 ps on estimates; the whole top routed again from its guides: 0 violations in 22.2 minutes, 27.3 GB |

Top sign-off (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt): **SIGNOFF FAIL,
28 checks pass, levels fails**, since the slice inside is not signed off. Everything else passes:

- slack 63 of 63: setup +5.6 ps at SS, hold +4.1 ps at FF, in every mode (timed on the slice's
  views);
- ir: VSS 0.76% (5.29 mV at u_health.u_table0.u_ram), VDD 0.66%, against 2%;
- clocks: core_clk port skew 25.5 ps at SS (limit 55.6 ps);
- DRC, LVS, routing, electrical, gatesim, coverage (99.19% of lines, 97.12% of branches), mutants
  (28 of 30 and 19 of 20, the same three survivors).

Power 368.7 mW, cell area 2,416.3 um2, wire length 244,310 um (runs/signoff.csv). The sixth pass's
top, on the fifth pass's slice, read setup +7.0 ps and hold +3.2 ps.

Own checks and hand-off
-----------------------

Run one by one as make signoff's loop runs them (logs in build/own):

- slice scan flush PASS, 4 of 4 chains; top scan flush PASS, 21 of 21 chains through the slices;
- four-state PASS on the RTL and on the final netlists;
- slice clock report PASS (port registers within 18.9 ps of the mean at FF; run on sign-off's
  database and SPEF); top clock report PASS (core_clk port registers within 25.5, 14.3 and 20.8 ps
  of the mean at SS, TT and FF);
- physical reports PASS: slice 103,967 cells, SLVT 18.6%, utilization 56.8%; top 15,893 cells,
  SLVT 3.7%, utilization 65.3%;
- flat timing FAIL, as the slice's own sign-off predicts: setup -14.2 ps at SS in func and mbist
  (TNS -176.7 ps over the four instances), hold -6.6 ps at FF in func (TNS -261.1 ps); shift
  passes at both corners (hold +0.6 ps at FF); mbist at FF as func (hold -6.6 ps);
- IR for each slice instance PASS: 0.49% at most (u_slice2, VSS: the top's grid 0.15% and the
  slice's own 0.35%).

make handoff wrote 20 files into build/handoff with their manifest, the top's timing models each
from a session of its own with every loaded driver annotated (459 drivers without a load). Given
a copy list that names a missing file (make handoff HANDOFF_COPIES=build/kcc_top/9_final.missing:kcc_top.gds),
it failed with "handoff: missing build/kcc_top/9_final.missing"; run again as written, it passed.

Changes landed with this record
-------------------------------

- Mutant proofs (make mutant-proof, scripts/mutant_proof/check.py). Survivor 111 of the top's mutant
  run, the BIST controller accepting a request outside IDLE ('state == IDLE' stuck at 1 in its
  accept term), is proved by SymbiYosys (abc pdr, 3 s) to change no output of kcc_mbist, every
  output compared in every cycle from a start of zeros with the reset free, as long as the request
  stays low for 12 core cycles before it rises. The TAP's MBIST control register changes only on
  the tck edge that leaves Update-DR, 4 tck edges apart at least (144 core cycles at 40 ns and
  1.111 ns), or falls with trst_n, after which it needs an instruction and a data scan to rise. With
  11 cycles the engine finds a counterexample. make test-mutant-proof runs three cases that must
  fail, and each does: that environment of 11 cycles, another mutant of the same term ('armed'
  stuck at 1), and a substitution that the RTL does not hold. Both targets run in make ci. The other
  survivors (2 at the top, 7 at the slice) remain argued only.
- make handoff writes the views for chip integration into build/handoff, with a manifest of
  checksums and sources (README).
- CI adds coverage to its sign-off runs, as the RTL is frozen. The CI dry run of commit 8e9e3a8 on
  a fresh clone passed in 989 s.
- make signoff keeps a failing sign-off run's status and goes on (the recipe's shell runs with
  -e), and signs the slice off before it builds the top (.NOTPARALLEL), after the two stops above.
  Neither change was run as part of one make signoff from a clean checkout.

What this pass leaves
---------------------

- The slice's clock tree: register clock arrivals spread from 421 to 569 ps at SS, up to 123 ps
  inside one clock gate's branch, and the worst paths lose 117 ps (setup) and 128 ps (hold) to
  skew. Until the spread is smaller, the slice's closure rests on the ECO's swaps and differs from
  run to run (open items full_signoff, kcc_slice:slack and kcc_top:levels).
- make signoff as one command on a clean checkout, after that fix.
- The flow's own SPEF loses an instance with a slash in its name (here a cloned clock gate); the
  slice's SPEF in build/handoff is that extraction.
- The routed hold ECO still routes the whole top again (22.2 minutes here).
