Sixth full pass
===============

The fifth pass signed off the slice and left the top stopped at global route, with 183 gcells of
overflow on a net that the clock-tree stage's repair had laid across slice 2 (run record *Fifth
full pass*). This pass keeps the slice of the fifth pass as it is and takes the top from its clock
tree to sign-off on that slice's views. The runs were made with the flow of commit 97cf9e2 (the
commit before this record, which changes no flow file), 2026-12-23. Setup figures are at SS and hold at FF, with 5% derates.

Slice
-----

The slice was not rebuilt. Its ECO stage ran once more (make, 8 threads) after a change in
flow/common/eco.tcl (below), and wrote a database byte for byte the same as before: the final
stage's content stamp, which hashes it, matched, and its report reads as before (setup +5.3 ps,
3,633 swaps, 5 clock leaves, SLVT 18.8% of 103,734 cells). Its sign-off of the fifth pass stands
(SIGNOFF PASS, 27 checks, runs/kcc_slice_signoff.txt).

Clock report traced. The project's clock report read the port registers up to 72.2 ps (SS) and
56.5 ps (TT) from the register mean, where sign-off's port skew read 31.5 and 26.9 ps. The report
read sign-off's SPEF onto the flow's own 9_final.odb, and the log held 2,002 warnings that a SPEF
net was not found (STA-1650): the clock nets with a slash in their names, such as
clknet_leaf_33_u_reweight/stage_1_clk, which sign-off's SPEF writes for the database that sign-off
exports. Those drivers were timed with no wire, and the register mean came out 56 ps early (383.6
against 440.0 ps at SS). Read onto sign-off's exported database, with no warning, the report gives
sign-off's figures to the tenth (scripts/clock_report.tcl by hand, one session a corner):

| corner | register mean | port registers from the mean | sign-off's port skew |
|---|---|---|---|
| SS | 440.0 ps | 31.5 ps | 31.5 ps |
| TT | 331.8 ps | 26.9 ps | 26.9 ps |
| FF | 271.1 ps | 23.0 ps | 23.0 ps |

All three pass the 55 ps limit. The register files' clock pins lie 18.8 to 41.6 ps before the
register mean at SS on this reading (they read 10.3 to 37.6 ps after it on the wrong one).

Changes that follow:

- The clock report now checks the parasitic annotation after reading a SPEF and fails where a
  loaded driver has no parasitics; the check is shared with the flat timing script
  (scripts/annotation.tcl). A new case, tests/cases/clock_slice_spef_names.env, reads sign-off's
  SPEF onto the flow's database and is caught (1,288 drivers unannotated and 37 in part);
  make test-clock-report: 4 of 4 cases caught.
- make signoff gives the clock reports sign-off's exported database with sign-off's SPEF.
- A case for the flat timing script's annotation check: two first inputs turned out not to be bad
  (the flow's own slice netlist, and the flow's own slice SPEF, each annotate every driver on
  sign-off's netlists), so the case now gives the top's SPEF as the slice's
  (tests/cases/flat_slice_wrong_spef.env).

Top
---

Changes, each from a report of the fifth pass or of this one:

- Connections round a slice (flow/top/detour.tcl, called in flow/top/cts.tcl). The two nets that
  crossed a slice in the fifth pass were scan hops: a register in the north strip (x 456.3 um)
  whose next register lay in the south strip (x 280.4 um), and one from the south strip to the
  west column. The clock-tree stage's repair_design buffered each along a straight line across the
  slices, and the legalizer put those buffers in the channels on either side of a slice. Before
  repair_design, each connection whose two L-shaped routes both cross a slice now gets a buffer at
  each corner of a route through the free columns (west of the slices, the channels, east of
  them) and the strips, at their centre lines, so that every piece has a free L-shaped route.
  After the repairs the stage looks again, buffers any connection left blocked the same way, and
  stops if one is still left. In this run: one connection detoured before repair_design (2
  buffers, from the north strip to the south strip through the channel at x 304.1 um); the repair
  then laid the other hop (south strip to the west column, which has one free L-shaped route)
  along its blocked L, and the second look gave it 2 buffers; none was left. Run on the fifth
  pass's clock-tree database, the check reported both of the fifth pass's nets, and none once they
  had their corners.
- The ECO stage's clock-leaf lookup took a slice (a macro with no CLK pin) for a register and
  stopped (invalid command name "NULL"); a macro now has no leaf.
- The routed hold ECO (flow/common/eco_route.tcl) now puts each buffer at the endpoint's pin; it
  used the cell's corner, which for a slice's scan input lies up to 300 um away.
- The routed hold ECO's detailed route stopped in its third iteration (DRT-1231: the D pin of
  slice_ev_data[96] "does not have access point"), about 13 minutes in, with the wires of the 21
  changed nets destroyed. The register stands 27 um from the nearest new buffer and no buffer had
  touched its nets. The stage now destroys every signal net's wires once the incremental global
  route is closed, and detailed route runs from the guides.

Stages (make top-gds top-picture, 8 threads; floorplan and placement were those of the fifth pass):

| stage | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| clock tree, repaired (4 detour buffers) | -1.2 ps | -1.2 ps | +7.3 ps |
| global route, repaired | -17.6 ps | -86.5 ps | +8.1 ps |
| ECO, hold phase (4 swaps, 1 leaf; trunk tuned in 4 rounds first) | | | -13.5 to -5.3 ps |
| ECO, setup phase (no swap) | +8.7 ps | | |
| routed hold ECO (21 buffers; estimates) | +8.7 ps | | -7.2 to +4.0 ps |
| sign-off | +7.0 ps | 0 | +3.2 ps |

Global route had no overflow (M2 7.7%, M3 6.1%, the highest); the fifth pass's run of the same
stage had 183 gcells. Detailed route reached 0 violations in 35.2 minutes at 25.0 GB. The routed
hold ECO, routing the whole top again from its guides, reached 0 violations in 37.0 minutes at
26.3 GB (4,899 violations after its first iteration, 7 iterations in all). The hold figures of the ECO
stages are the flow's own timing on the ECO's extraction, and those of the routed hold ECO are
estimates for the new nets.

Top sign-off (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt): **SIGNOFF
PASS, 29 checks passed** (not applicable: frozen, antenna, rebuilt, faults, record). Among them:

- slack 63 of 63: setup +7.0 ps at SS (u_health.slot_group[8] to the write data of
  u_health.u_table1.u_ram), hold +3.2 ps at FF (health_rdata[13] to u_regs.health_result[13]), in
  every mode; the fourth pass's hold miss at the scan inputs is gone;
- clocks 33 of 33: clock-pin slew at most 36.4 ps at TT (was 78.7 ps on tck), core_clk port skew
  24.3, 25.2 and 37.7 ps at SS, TT and FF against 55.6 ps;
- ir 2 of 2: VSS 0.76% (5.3 mV at u_health.u_table0.u_ram), VDD 0.66%, against 2%;
- levels 1 of 1, with the slice's SIGNOFF PASS of the fifth pass;
- drc (371 of 1,855 windows, as the command draws them), lvs, routing, electrical, gatesim 22 of 22,
  coverage (99.19% of lines, 97.12% of branches), mutants (28 of 30 and 19 of 20 caught).

Power 368.6 mW, of which 361.3 mW in the macros (each slice at the 88.3 mW of its own run); cell
area 2,411.6 um2, wire length 244,051 um, 15,831 placed cells (runs/signoff.csv).

The mutant run has three survivors: the two of the fourth pass (a clock gate's clock inverted at
its pin, and a reset term in a clock gate's enable) and survivor 111, where the BIST controller
accepts a request outside IDLE ('state == IDLE' stuck at 1 in rtl/kcc_mbist.v). By reasoning the
last one differs from the design only where the request falls and rises again within the 11 core
cycles of RELEASE and SETTLE (the register "armed" is then cleared without a start); a request
from the TAP stays low for a DR scan, 5 tck cycles (200 ns) at least. It is listed with the others
in the open item mutant_survivors; no proof was run.

Own checks
----------

Run one by one as make signoff runs them after the two sign-off runs, with each level's sign-off
views (logs in build/own and build/physchecks):

| check | result |
|---|---|
| top-scan-shift | PASS, 21 of 21 chains: the slices' 16 through the top's ports, and the top's 5 |
| slice-scan-shift | PASS, 4 of 4 chains |
| four-state, four-state-netlist | PASS |
| slice-clock-report (SS, TT, FF) | PASS: port registers within 31.5, 26.9 and 23.0 ps of the mean |
| top-clock-report (SS, TT, FF) | PASS: core_clk port registers within 24.3, 25.2 and 37.7 ps |
| slice-physical-report | PASS: 103,734 cells, SLVT 18.8%, utilization 56.8% |
| top-physical-report | PASS: 15,831 cells, SLVT 2.8%, utilization 65.3%, slice pitch 105.6 um, channels 11.904 um |
| flat-sta, func | PASS: setup +5.9 ps at SS, hold +0.7 ps at FF |
| flat-sta, shift | PASS: setup +745.6 ps at SS, hold +5.2 ps at FF |
| flat-sta, mbist | PASS: setup +5.9 ps at SS, hold +0.7 ps at FF |
| ir-instances | PASS: 0.49% at most (u_slice2 VSS: 0.15% of the top's grid and 0.35% of the slice's) |

Flat timing annotated every loaded driver in every session, and took 286 to 423 s a session at
5.8 GB.

RTL freeze
----------

With both levels signed off and the own checks passing, RTL freeze is declared at the commit that
adds this record. Its RTL is that of commit 394ede5, unchanged since. The top's coverage on it is
99.19% of lines and 97.12% of branches in this pass's sign-off run.

What this pass leaves
---------------------

- Four open items in signoff/pending: slice_cells, slice_utilization, ecn_average_resolution,
  mutant_survivors. Removed with this pass: full_signoff, top_hold, top_clock_slew,
  top_route_across_slice, slice_clock_report and slice_macro_clocks (the register files' clock
  pins lie 18.8 to 41.6 ps before the register mean at SS, with slack and port skew passing at
  both levels and in flat timing).
- make signoff has not been run as one command on a clean checkout: its stages ran one by one over
  this pass and the fifth.
- The routed hold ECO routes the whole top again (37 minutes); routing only the changed nets
  stopped on a pin that no change had touched, and the cause was not found.
- The detour buffers follow the centre lines of the channels and strips, and add length to the two
  scan hops that needed them; the scan order at the top still joins registers of the north and
  south strips.
