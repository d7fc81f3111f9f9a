Fourth full pass
================

The third pass left both levels routed and streamed but failing sign-off: the slice on clock
slew, port skew, IR, four slews and its scan port buffers, the top on hold at FF, slews on its
test nets, and both on mbist_fail in netlist simulation (run record *Third full pass*). This
pass finds the cause of the last, rebuilds the slice from its grid with fixes for the rest, and
rebuilds the top from its floorplan on the new slice, with a calibrated wire model, a trunk
tuned after route and a few floorplan and RTL structure changes. The slice ran on commit
87fd903 and the top on commit 394ede5. Setup figures are at SS and hold at FF, with 5% derates.

Netlist simulation of mbist_fail
--------------------------------

The register-file model sticks bit 0 when its own instance path equals the run's ram_fault
path. Sign-off's netlist simulation writes every macro instance with a u_ in front of its
name, so the model's path became kcc_tb.dut.u_u_slice2.u_conn_b.u_macro at the top and
kcc_tb.dut.u_slice2.u_u_conn_b.u_macro at the slice, no instance matched, and no fault was
injected. MBIST_STAT then lacked bit 31 (slice 2's bist_fail[9], the u_conn_b macro), not
bit 19 as the open item had it. The RTL bench injects and catches the fault at 2,618 ns.

The models now compare both paths without backslashes, spaces and the u_ that begins each
level (commit 21a08e6; the RAM model has the same change, which no run exercises yet). signoff
--only bench,gatesim on the top then passed 22 of 22, and the slice's sign-off below passes
gatesim 20 of 20. Two sibling instances that differed only by a leading u_ would now share a
fault; the design has none.

Slice
-----

Changes, each from a report of the third pass:

- Grid over the register files. Sign-off's power run gives each register file 6.8 mW (the
  specification's estimate in its section Power is 1.8), three quarters of the slice's 88 mW,
  and the slice dropped 1.03% at the macros, each fed through two M5 pairs and twelve V5
  crossings. The macro grid now has an M5 pair every 1.344 um and an M6 pair every 2.7 um over
  each macro, joined to the M7 straps that cross it.
- Scan outputs. scan_out[0] to [3] came from the chains' last flops, which also feed logic, and
  failed port_buffers. The scan stage now puts a BUFx4 in place of the tie cell, on a net of
  its own (the four ports had shared one tie net).
- Global route repairs slews once more after setup repair, which had left six pins over 320 ps.
- Clock-tree leaf clusters at most 20 um across, for the 199 clock pins over 60 ps. This did not
  help (below).
- The ECO stage keeps 6 ps of setup in hand on the slice, for the 5.2 ps that flat timing lost
  inside a slice in the third pass, and swaps a launching register faster where its hold paths
  keep 30 ps at SS.

Stages of the new slice:

| stage | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| clock tree, repaired | -49.6 ps | -10,929.7 ps | -34.3 ps |
| global route, repaired | -45.8 ps | -6,896.7 ps | -10.3 ps |
| routed, extracted (ECO stage, before) | -78.1 ps | | -11.4 ps |
| ECO, hold phase (68 swaps) | | | -4.8 ps |
| ECO, setup phase (2,178 swaps) | -4.3 ps | | -4.8 ps |

Global route had no overflow; detailed route reached 0 violations in 69.7 minutes at 33.6 GB
(10 threads). The first setup phase, without the register swaps, stopped at -21.0 ps after 2,815
swaps: its 40 worst misses all start at u_fetch/fetch_follows, whose clock comes 150 ps after
that of the update registers it feeds (seven latency buffers of the tree on its branch).
SLVT share after the ECO 19.7% of 103,568 cells.

Slice sign-off (signoff run signoff/kcc_slice.toml --record, runs/kcc_slice_signoff.txt):
SIGNOFF FAIL with 24 checks passed. electrical now passes (19 of 19: no slew over the limit,
and every port that switches has its buffer), and so do gatesim (20 of 20), DRC, LVS, equiv and
the port skew of clocks. Failing:

- ir: VSS 0.416% (2.91 mV at u_path5.u_macro) against 0.4%; VDD passes. It was 1.03%.
- slack: setup -4.3 ps at SS (5 of 22,447 endpoints, from u_fetch/fetch_follows) and hold
  -2.8 ps at FF (18 endpoints, u_terms/group_1 to group_2) in every mode.
- clocks: 187 of 10,816 clock pins over 60 ps of slew at TT, worst 219.6 ps at
  u_terms/terms_op[3]. The worst leaf, clknet_4_13__leaf_u_terms/_06886_, drives 10 registers
  spread 111 um up the slice (x 42.9 to 47.3 um, y 26.0 to 137.6 um): the tree builder splits a
  clock gate's sinks by count, not by span, and the cluster limits do not reach those nets. A
  repair_clock_nets with a wire limit after the tree is the next step; it needs the slice again
  from its clock-tree stage.

Own checks on the new slice: physical report PASS (103,568 cells, SLVT 19.7%, 56.7%); clock
report PASS (port registers within 46.2 ps of the mean); scan shift PASS, 4 of 4 chains.

![kcc_slice after detailed route](kcc_slice_route.png)

Top
---

Changes, judged on trial runs of the top on the third pass's slice views (make with TOP_DIR in
a scratch folder):

- Wire capacitance. The routed top of the first trial, extracted, against its routed length on
  each layer (6,385 nets, a least-squares fit): M2 0.171, M3 0.112, M4 0.195, M5 0.125, M6 0.190,
  M7 0.133 fF/um. The kit's values are 0.185, 0.154, 0.189, 0.172, 0.176 and 0.147: 10% more on
  the same wires in all, up to 38% more on M3, M5 and M7. flow/top/rc.tcl sets the fitted values,
  and the clock-tree stage estimates the trunk on M6 across and on M7 up, as it is routed.
  Estimated on M5 with the kit's values, the routed trunk's regions had come 80 to 90 ps before
  their target behind its longest vertical runs.
- Clock-gate clones. The tree builder clones a tap or a clock gate whose sinks lie far apart
  (cloneClockGaters in TritonCTS), and a clone's net, not being in -clk_nets, got no tree: 34
  registers behind clone_1__15350_ had 487 ps of clock slew at global route. The listed nets'
  drivers are now held FIRM while the trees are built, which the builder does not clone.
  repair_timing -skip_gate_cloning was tried first and changed nothing, since repair_timing
  had not made the clones.
- bist_active, held by case analysis in the functional SDC, is now left free in the flow like
  scan_en and test_mode, so that its net is repaired (564 ps of slew at the third sign-off).
- ingress_all_idle is kept as a net of its own in kcc_top (a keep attribute; the logic is
  unchanged). Synthesis had merged conn_idle into the same AND4 as three ingress flags, the
  placer put it by ingress 3 in the north-east, and the APB side crossed the die twice to reach
  quiet in the south strip: -271 ps at SS on the first trial's route, -431 ps at its global
  route. With the kept net the trial's worst path at global route was -65 ps, elsewhere.
- scan_out[17] and scan_in[18] moved to the north edge in the middle channel: the Hilbert order
  of the top's chains passes from chain 17 to 18 in the north strip over slice 2, and from the
  west column those ports missed setup by 72 and 42 ps at global route.
- A trunk tune after route (flow/top/trunk_tune.tcl, in the ECO stage): the repeaters and delay
  cells of each region's and each slice's branch change flavour in place, towards the median of
  all branches, in four rounds of one corner a session. One flavour a cell cannot meet both
  corners: branches behind long wires (the west column) and the slices (their own tree scales
  0.63 from SS to FF where the top's regions scale 0.60) come late at FF when they are on time
  at SS. The tune takes each branch to the mean of its two errors. On the first trial's route:

| corner | branches before | after the SS tune alone | after the two-corner tune |
|---|---|---|---|
| SS | 528.0 to 585.3 ps | 549.4 to 558.1 ps | 532.7 to 579.1 ps |
| FF | 317.2 to 369.2 ps | 318.8 to 359.3 ps | 325.6 to 358.6 ps |

  Hold at FF on that route was -25.5 ps before, -18.7 ps after the SS tune and -15.0 ps after
  the two-corner tune (u_regs.access_wdata to health_wdata, west column south to north).

Tried and taken out: folding each top chain so that both of its ends come back to its ports.
Every second flop out and the others back doubled the chain's jumps between strips, and the
repair buffers laid on one such jump across slice 2 overflowed global route (286 gcells, all on
one scan link). The port move above replaced it.

Top on the new slice (make build/kcc_top/9_final.gds):

| stage | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| place | +0.9 ps | 0.0 ps | +27.1 ps |
| clock tree, repaired | -0.2 ps | -0.2 ps | +7.9 ps |
| global route, repaired | -20.7 ps | -22.0 ps | +8.0 ps |

Detailed route reached 0 violations in 31.5 minutes at 24.0 GB (8 threads). ECO stage on the
routed top, on its own extraction:

| phase | result |
|---|---|
| trunk tune, SS | branches 535.6 to 603.4 ps before, 547.9 to 587.5 ps after |
| trunk tune, FF | branches 320.1 to 379.6 ps before, 328.2 to 366.5 ps after |
| hold at FF | -6.4 ps before, -1.9 ps after 5 swaps |
| setup at SS | -50.1 ps before, +22.0 ps after 59 swaps |

Top sign-off (signoff run signoff/kcc_top.toml --record, runs/kcc_top_signoff.txt): SIGNOFF
FAIL with 26 checks passed, DRC (0 violations) among them; setup +22.0 ps at SS.
Passing now, among others: electrical (19 of 19: the test-mode and BIST nets are repaired),
gatesim (22 of 22), IR (VSS 0.76%, VDD 0.67% from the bumps), LVS, crossings and the port skew
of clocks. Failing:

- slack: hold -1.9 ps at FF on 2 of 6,946 endpoints (scan_in[16] to the SI of chain 16's first
  flop, u_regs.reserved[3].count[10]) in every mode; setup passes. Hold was -20.3 ps on 105
  endpoints.
- clocks: 4 of 3,041 clock pins over 60 ps of slew at TT, worst 78.7 ps at u_tap.dr_shift[0]
  (tck, whose tree the stock builder makes from its port).
- levels: the slice is not signed off.

Own checks on the top: physical report PASS; scan shift PASS, 21 of 21 chains through the routed
slices; four-state runs on RTL and netlists PASS; clock report PASS on sign-off's extraction
(core_clk port registers within 24.6, 12.8 and 23.1 ps of the mean at SS, TT and FF) and FAIL
on placement estimates (86.2 ps), so the signoff target now gives the report sign-off's SPEF.
The slice's clock report on sign-off's SPEF reads FAIL, 83.5 ps at SS on its own measure (its
mean 363.7 ps, where sign-off's port skew gives a mean of 421.7 ps and 46.7 ps); on placement
estimates it read PASS, 46.2 ps. Its measure and sign-off's differ, and the
difference was not traced.

Flat timing (make flat-sta, all four slices by their netlists and sign-off's SPEFs):

| mode | setup at SS | hold at SS | setup at FF | hold at FF |
|---|---|---|---|---|
| func | -4.2 ps | +9.8 ps | +321.9 ps | -2.8 ps |
| shift | +759.7 ps | +21.9 ps | +884.1 ps | +1.6 ps |
| mbist | -4.2 ps | +9.8 ps | +321.9 ps | -2.8 ps |

Every flat miss lies inside a slice and is the slice's own (update_state[175] from
fetch_follows, u_terms/group_2 from group_1); the top's paths and those between the levels
pass.

IR for each slice instance (make ir-instances, from both sign-off runs): worst u_slice3 VDD,
0.640% in all (0.224% on the top's grid and the slice's own 0.416%), within the
specification's 3%; the check fails on the slice's own share (0.416% against 0.4%).

![kcc_top after detailed route](kcc_top_route.png)

What this pass leaves
---------------------

- Slice clock slew: a repair_clock_nets with a wire limit after the tree, for the clock gates'
  leaves that span 100 um and more. It needs the slice again from its clock-tree stage.
- Slice slack: the branch of u_fetch/fetch_follows comes 150 ps after its loads; a register of
  its own on the tree, or a clock that the tree builder balances with it, would take the setup
  miss away. The hold misses sit on u_terms pipeline registers.
- Slice IR: 0.416% against 0.4% at the east column's register files. Wider M6 pairs over the
  macros, or one more M7 pair across each column, are the next steps; the top's own drop
  (0.76%) leaves room in the instance's 3%.
- Top: one hold buffer at chain 16's first flop, and the tck tree's four slow leaves. Both need
  a cell and a wire, so a routed ECO with incremental route, which the top has not tried yet.
- The flow's own SPEF of the slice writes / between levels, and 40 pins of cloned cells whose
  names hold a slash lose their parasitics in the ECO stage's timing (STA-1648); sign-off's SPEF
  uses | and keeps them.
- The top's scan chains still run their port paths across the die where a chain ends away from
  its ports; the two worst ports were moved instead.
- RTL freeze is not declared.
