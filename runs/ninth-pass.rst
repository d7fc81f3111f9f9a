Ninth pass
==========

This pass was started as the release run: ``make NUM_THREADS=12 signoff`` on a fresh clone with an
empty build folder, 2026-12-24. It had not finished when this record was written. One slice
detailed route was lost to the kernel's out-of-memory killer, and the run was started again from
the clock tree on a tree tuned for spread, the third attempt at the slice's 50 ps aim. The figures
below are the flow's own (setup at SS, hold at FF, 5% derates), from the runs named. Nothing in this
record has been through sign-off yet.

The run
-------

| time | commit | what happened |
|---|---|---|
| 14:59 | dead82c | make signoff started on the fresh clone |
| 15:08 | 3fff8dc | stopped as the clock-tree stage began, to take in the slice's hold margin below; started again at 15:11, and the content stamps kept synthesis to placement (79,500 cells, 9,723.8 um2, as in the eighth pass) |
| 15:34 | | clock tree: setup -0.5 ps, hold +4.9 ps, the report byte for byte that of the eighth pass |
| 16:02 | | global route: setup -25.6 ps (TNS -187.1 ps), hold +7.3 ps, no overflow. The eighth pass read -19.1 ps here from an earlier content of the stage's scripts (its stamp differs) |
| 17:42 | | a script meant to hold make signoff while the slice's sign-off ran, and to build the top's early stages beside it, took a sign-off run of the slice's bench (``--only``, another folder) for the slice's own run. It stopped make signoff and started a second make for the top, which began the slice's detailed route again on the same files |
| 17:50 | | with two routers in memory, the kernel killed the first (signal 9, 35.4 GB peak, 108 minutes in, third iteration, 1,989 violations after the second against 2,221 in the eighth pass). No routed database was written, and the second make was stopped |
| 18:05 | 6883fe5 | make signoff started again with the tuned tree; the stamps kept synthesis to placement |
| 18:34 | | clock tree done (28.7 minutes) |
| 18:56 | | global route done; detailed route started |
| 20:12 | | detailed route: 23,504 violations after the first iteration and 2,858 after the second (eighth pass 22,928 and 2,696) |
| 20:30 | | this record landed with the detailed route in its third iteration; the run goes on from its stamps |

The detailed route's log lost its middle when the second router opened it. The violation counts
above were read from it before and after.

Hold margin at the slice
------------------------

The eighth pass signed the slice off with hold +0.2 ps at FF, while flat timing has read slice hold
up to 6 ps worse than the slice alone. The ECO's hold phase now swaps every path under a margin
(``ECO_HOLD_MARGIN``, 6 ps at the slice) rather than under zero. Trial on the eighth pass's routed
slice and its extraction, 2 threads:

| phase | eighth pass | with the 6 ps margin |
|---|---|---|
| hold phase | 2 swaps, hold +0.2 ps | 48 swaps, hold +5.3 ps |
| setup phase | 946 swaps, setup +6.4 ps | 950 swaps, setup +6.4 ps |
| hold at FF after both | +0.2 ps | +3.6 ps |

The setup phase took 1.7 ps back on two paths from the port ``drop_ready``, whose first cells it made
faster. Those are port paths, which the top times through the slice's views; the worst internal
path keeps 5.8 ps. The paths left between 5.3 and 6 ps have no slower flavour left.

Slice clock tree, tuned branch heads
------------------------------------

The eighth pass's tree spread the register arrivals over 71 ps at SS on placement estimates and
66.8 ps of skew at sign-off. Read by branch on that tree (a scratch script that groups each register
under its clock gate, or its leaf driver if it has none):

- inside a branch the arrivals lie within 1 to 3 ps;
- the branch means lie from 380 to 434 ps, because the builder balances the gates' input pins and a
  gate's own delay grows with the subtree it drives;
- the free registers lie from 393 to 450 ps, the last three behind a buffer that the free-register
  move put on a gate whose first sink, read as its registers' arrival, was a buffer.

The tree now tunes the branch heads (flow/common/clock_gates.tcl). Every head whose registers' mean
comes more than 10 ps before the 0.9 quantile of all register arrivals gets a BUFx2 ahead of its
clock pin, round by round, before the register files are tuned and once more after the free
registers move. The move now chooses a gate by its registers' mean. Scratch trials on the eighth
pass's placed slice, at 3 threads, placement estimates:

| step | arrivals at SS, min to max | p1 to p99 |
|---|---|---|
| tree as in the eighth pass, after the free-register move | 379.1 to 450.5 ps | 381.5 to 428.4 ps |
| heads tuned to 422.4 ps, ±5 ps (631 buffers) | 407.2 to 450.5 ps | 417.7 to 440.7 ps |
| clock-tree stage, heads tuned to 421.6 ps, ±10 ps (466 buffers), one pass | 367.2 to 440.4 ps | 410.5 to 435.0 ps |
| the same, heads tuned once more after the move (45 buffers) | 412.2 to 443.5 ps | 413.8 to 437.0 ps |

With one pass, three registers moved behind a gate's clock input came 367 ps, the low end; the second
pass takes them up. The flow has both passes. The stage's timing on that trial, against the runs of
the flow without tuning:

| stage | tuned heads (trial) | untuned (this pass) | eighth pass |
|---|---|---|---|
| clock tree, repaired | setup +0.6 ps, hold +6.0 ps | -0.5 ps, +4.9 ps | -0.5 ps, +4.9 ps |
| global route, repair starts | -91.9 ps (777 endpoints) | -60.0 ps (553) | -61.4 ps (544) |
| global route, repaired | -14.0 ps (TNS -102.4 ps), hold +7.8 ps, no overflow | -25.6 ps (-187.1 ps), +7.3 ps | -19.1 ps, +7.4 ps |
| register arrivals at global route, min to max | 368.0 to 443.6 ps (one pass) | 379.2 to 450.5 ps | |

The trial was not routed. In the restarted run, at 12 threads, the clock-tree stage gave:

| figure | tuned heads (this run) | eighth pass |
|---|---|---|
| delay buffers, first and second pass | 466 and 22 | |
| clock tree, repaired | setup -0.3 ps, hold +6.0 ps | -0.5 ps, +4.9 ps |
| register arrivals at SS, placement estimates | 407.4 to 440.4 ps (33.0 ps), p1 to p99 410.6 to 435.1 ps | 376.6 to 448.0 ps (71.4 ps) |
| branch means | 408.6 to 439.7 ps; free registers 413.7 to 440.2 ps | 380 to 434 ps; free 393 to 450 ps |
| stage time | 28.7 minutes | 24.4 minutes |
| global route, repair starts | setup -57.0 ps (561 endpoints) | -61.4 ps (544) |
| global route, repaired | setup -10.7 ps (TNS -118.4 ps), hold -3.8 ps (TNS -47.3 ps), no overflow | -19.1 ps, +7.4 ps |

The hold misses at global route are port paths, from cmd_op, cfg_ecn_shift and cfg_weight_shift to
their edge registers. Their input delay counts from the reference register that sign-off's
at_mean_arrival picks, whose early arrival at FF comes 59 ps before that of the capturing register.
The repair took them to +8.0 ps on its own parasitics, and the stage's last estimate read -3.8 ps.
The same paths read -8.6 ps on the eighth pass's database and -6.7 ps on this one with placement
estimates (a scratch session), so the tuned tree did not cause them. Their hold buffers are already
of the slowest flavour, so the routed ECO can only mend them through the capturing registers' clock
leaves.

Whether the spread holds at sign-off, with the routed clock wires, is for the rest of the run to
show.

Hand-off timing models
----------------------

On the seventh pass's routed top, the top's timing models gave port slacks 5 to 47 ps better than
sign-off's. Timed term by term against a session set up as sign-off's own (the event-lane input
ev0_data[51], setup at SS, 336.0 ps at sign-off and 374.1 ps from the model):

| term | effect |
|---|---|
| reference arrival folded into the SDC against sign-off's reference pin | 0.0 ps |
| the hand-off's extraction against sign-off's SPEF | 0.0 ps |
| derates (5% late on the data path, early on the capture clock) | +36.7 ps |
| ports undriven in the model, the driver's delay added again at the wrapper pin | +1.4 ps |

OpenSTA's write_timing_model sets every derate aside while it writes. flow/top/handoff.tcl now
writes the model once on plain delays, for the clock-to-output arcs, and once on delays scaled by
the SDC's derates through an SDF, for the setup and hold arcs, which no derate on the model cell
reaches. The ports carry the SDC's driving cells while the model is written, and each cell's delay
is taken out of the arcs. A derate on a clock or an instance stops the hand-off; a scratch SDC with
``set_timing_derate -late -clock 1.05`` stopped it with "-clock is not carried into the model".

Model minus sign-off over every port except the resets, func mode, on that top:

| corner, side | before | after |
|---|---|---|
| SS inputs, setup / hold | +8.7 to +47.4 / +9.3 to +36.3 ps | +0.2 to +1.0 / -1.7 to +1.3 ps |
| SS outputs, setup / hold | +4.8 to +11.1 / -1.8 to +20.8 ps | -0.8 to +1.0 / +2.3 to +24.9 ps |
| FF inputs, setup / hold | +6.3 to +29.6 / +5.8 to +22.7 ps | +0.1 to +1.1 / -1.6 to +0.5 ps |
| FF outputs, setup / hold | +0.4 to +2.7 / -0.4 to +11.6 ps | -1.2 to +0.9 / +1.2 to +12.9 ps |

Output hold stays optimistic because the writer keeps only the late clock-to-output delay. Each
corner's session takes 35 to 41 s, against 17 to 21 s. make handoff was not run on this flow in this
pass. make handoff also copies the bump map and both levels' scan chain files now.

Surviving mutants
-----------------

make mutant-proof now proves nine survivors to change no compared output under the environment that
each states, with a case for each that must fail: slice 9, 11, 28, 97, 101 and 105, top 16, 29 and
111, with two lemmas for the clock-gate cell model (11 proofs in 63 s; 14 cases caught in 64 s).
Top survivor 29 leaves stale weights in a window entry after a reset, which a fetch can read before
the first weight write; the proof holds the real fetch, update, terms and re-weight stages around
the window and shows that the re-weight stage never takes them (k-induction at depth 10, with helper
assertions; PDR gave no verdict in 10 minutes).

Slice survivor 106 is not proved, and cannot be. It lets drained follow the credit counts alone, and
a simulation of the whole top from the TAP, with idle lanes, took MARCH from core cycle 3863 to
3860 and ingress back from 7216 to 7213. A case (``mutant_proof_drained_early``) shows that 101's
proof fails on it. A bench check of the slices' drained flag caught it in all 11 runs, but it reached
inside the design, which sign-off's design check bars (bench/inside, 48 places), and the mutant
run's bench did not build with it. CI's dry run of that commit failed on both, and the check was
taken out again.

No behaviour that the specification defines was found to differ. The interface document (*Where
requests meet*, memory BIST request and traffic) and the plan (*Memory BIST*) ask that accepted
events finish and send their updates and that no event is accepted until the BIST and its sweeps
end, with no cycle count. In a scratch build of the mutant with the bench's own command line, all
12 runs passed, and the ``mbist`` run, which keeps traffic on every lane up to the request, passed
for seeds 1 to 300; a scratch monitor counted no transfer into a slice while quiet was counted and
no MARCH cycle with work in a slice's input stage. The credit counts already hold every taken slot,
and quiet also needs the lanes handed over, after which no transfer reaches a slice. Only a run
requested with idle lanes moves, by 3 cycles. Survivor 106 stays open in ``signoff/pending``; a test
that caught it would pin a cycle count that the specification leaves free.

CI
--

The CI dry run of commit 2f2033a on a fresh clone passed in 19.6 minutes, at 4 threads beside the
release run's detailed route.
