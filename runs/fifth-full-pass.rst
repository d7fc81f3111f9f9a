Fifth full pass
===============

The fourth pass left the slice failing sign-off on IR (0.416% against its 0.4% share), clock-pin
slew (187 pins over 60 ps) and slack (setup -4.3 ps, hold -2.8 ps), and the top on two hold
endpoints, four tck clock pins and the slice's verdict (run record *Fourth full pass*). This pass
rebuilds the slice from its grid with a fix for each, and **the slice signs off**. The top was
started again on the new slice and stopped at global route; its last sign-off stays that of the
fourth pass. The slice ran on commit ad04e8a, and its ECO stage again on the commit that adds this
record. Setup figures are at SS and hold at FF, with 5% derates.

Slice
-----

Changes, each from a report of the fourth pass:

- IR. The worst drops were at the register files of the east column (2.91 mV at u_path5.u_macro):
  a register file there spans x 85.3 to 93.7 um, and the last M7 pair stood at 86.6 to 88.2 um,
  so the east part of each macro lay up to 5.5 um of M6 from a strap. Inside the slice M7 carries
  only power (the abstract blocks it whole, so the top never routes there), so a second set of M7
  pairs now runs halfway between the first (offset 7.2 um, pitch 10.56 um, the last pair 0.7 um
  inside the east edge). Each new strap takes supply pins where the top's M8 crosses it, as the
  others do; the slice has 1,026 pins a rail where it had 513.
- Clock-pin slew. The tree builder places a clock gate's last buffers on the points of an H-tree,
  and where a gate's registers lie spread over the slice, a leaf buffer stood up to 116 um from
  the registers it drives. On the routed slice of the fourth pass, every leaf net with a clock pin
  over the limit had a register more than 50 um from its driver (82 such nets, 28 of them over the
  limit). After the tree, each leaf net whose driver stands over 40 um from a register now gets a
  BUFx8 by each group of its registers, the groups halved along their longer side until each spans
  20 um at most (flow/common/clock_leaves.tcl). On the fourth pass's tree, placement estimates put
  294 clock pins over 60 ps at SS before and none after (worst 53.7 ps). In this pass: 254 buffers
  on 76 nets.
- Slack. Where the ECO's flavour swaps leave a miss with no faster or slower cell on its path, the
  ECO now swaps the flavour of a clock leaf buffer (flow/common/eco.tcl):
  - hold: the capturing register's leaf faster, or else the launching register's leaf slower, if
    the leaf's registers keep 8 ps of hold on the paths the change shortens and 450 ps of setup at
    FF on those it lengthens; a swap that lowers the worst hold is undone;
  - setup: the capturing register's leaf slower (for a port endpoint, the launching register's
    leaf faster), if its registers keep 30 ps of hold and the margin plus 15 ps of setup at SS; a
    swap that lowers the worst setup is undone;
  - data-path swaps and leaf swaps alternate in up to three passes.

  Tried on the fourth pass's routed slice in the flow's own timing: setup -4.3 to +0.8 ps (3
  leaves), hold -4.8 to -2.7 ps (7 leaves). With 15 ps of hold room instead of 8, no leaf changed.

Stages of the new slice (make slice-gds, 10 threads):

| stage | setup WNS | setup TNS | hold WNS |
|---|---|---|---|
| clock tree, repaired | -57.2 ps | -14,565.5 ps | +5.3 ps |
| global route, repaired | -82.2 ps | -24,466.9 ps | -5.2 ps |
| routed, extracted (ECO stage, before) | -104.3 ps | | -12.3 ps |
| ECO, hold phase (72 swaps, 10 leaves) | | | +0.1 ps |
| ECO, setup phase (3,633 swaps, 5 leaves) | +5.3 ps | | +0.1 ps |

Global route had no overflow (M3 at 52.9%); detailed route reached 0 violations in 59.9 minutes at
33.7 GB. The first run of the ECO's setup phase made one pass only: it stopped at -19.3 ps after
eight rounds of swaps (19 in the last), and at -10.9 ps after its leaf swaps, with 4 endpoints
missing (three from u_fetch/fetch_follows, and the output ev_ready). The phase was then changed
to alternate swaps and leaf swaps, and ran again on the same route: its second pass took setup from
-10.9 to +5.3 ps in 34 more swaps. The two leaf-swap loops were then made one procedure, and the
ECO stage ran again on the same route with the same hold and setup reports, line for line. The hold at FF of the result, timed afterwards on the ECO's
extraction: +0.1 ps.

Slice sign-off (signoff run signoff/kcc_slice.toml --record, runs/kcc_slice_signoff.txt):
**SIGNOFF PASS, 27 checks passed** (not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record). Among them:

- slack 54 of 54: setup +5.2 ps at SS (ev_ready to its port), hold +0.7 ps at FF
  (u_update/update_group[2] to u_reweight/group_1[2]), in every mode;
- ir 2 of 2: VSS 0.35% (2.42 mV, at u_path1.u_macro_clock_repeater1), VDD 0.32% (2.26 mV),
  against 0.4%;
- clocks 15 of 15: no clock pin over 60 ps of slew, and port skew within its limit;
- electrical 19 of 19, gatesim 20 of 20, DRC, LVS, equiv, crossings, mutants.

Power 88.3 mW, cell area 13,052.1 um2, wire length 650,933 um (runs/signoff.csv).

Own checks on the new slice (make slice-scan-shift, slice-physical-report, slice-clock-report with
sign-off's SPEF):

- scan shift PASS, 4 of 4 chains;
- physical report PASS: 103,734 standard cells, SLVT 18.8%, utilization 56.8%;
- clock report FAIL at SS and TT, PASS at FF: the port registers lie within 72.2, 56.5 and 52.3 ps
  of the register mean (limit 55 ps), where sign-off's port skew passes. The register files' clock
  pins lie 10.3 to 37.6 ps after the register mean at SS. The difference between the two measures
  stays untraced (open item slice_clock_report).

![kcc_slice after detailed route](kcc_slice_route.png)

Top
---

Changes, not yet judged on a routed top:

- The TAP and APB clock trees get the slice's leaf split (flow/top/cts.tcl), for the four tck
  clock pins over 60 ps at the fourth sign-off; the core clock's taps and their trees are left as
  the trunk balance and its tune expect them. On the fourth pass's tree it would have put 25
  buffers on 11 nets; on this pass's tree it put 28 on 11.
- A routed hold ECO stage (flow/common/eco_route.tcl, make rule in flow/top.mk) after the flavour
  swaps: each endpoint under 4 ps of hold at FF in the flow's timing, with room for the buffer in
  its setup at SS, gets a BUFx2 in front of its pin; fillers out, the buffers legalized with every
  other cell locked, the changed nets' wires destroyed, incremental global route, fillers back,
  detailed route. With no endpoint under 4 ps the database goes on unchanged. On the fourth pass's
  routed top it placed 10 buffers (hold -6.7 to +4.1 ps in the flow's timing, setup +22.0 ps
  unchanged, as estimates); the detailed route that followed behaves as a full route (its first
  iteration left 525 violations, its second 514, at 23 GB on 4 threads), and was stopped in its
  third iteration, 77 minutes in, when the slice's detailed route needed the memory. Whether it
  converges is open.

Top on the new slice (make top-gds, 8 threads): slice views, synthesis, floorplan, placement and
the clock tree ran (clock tree: setup -1.2 ps, hold +7.3 ps). **Global route failed** with 183
gcells of overflow (GRT-0116), all on one net, net6386, between two wire buffers that the timing
repair at the clock-tree stage had placed in the channels on either side of slice 2 (x 307.5 and
405.9 um, y 149.6 and 175.8 um). The repair lays a long net's buffers on a straight line, and the
legalizer puts them in the channels; a net between two channels must then run through a strip
north or south of the slices, 150 um or more from its pins, which the global router did not find in
its 30 extra iterations. A second net, net6435, crosses slice 0 the same way. The fourth pass's
routed top had no such net. Nothing of the top after the clock tree exists for this pass, and the
top's sign-off, flat timing and IR for each instance are those of the fourth pass, on the previous
slice.

What this pass leaves
---------------------

- Top: a repair stage that keeps long nets from being buffered across a slice (a buffer in the
  strip the net must pass through, or the buffers taken out of nets that cross a slice before
  global route), then the top again on this slice's views, and the routed hold ECO judged to its
  end.
- Slice clock report against sign-off's port skew (72.2 ps at SS on the report's own measure).
- RTL freeze, once the top signs off on this slice.
