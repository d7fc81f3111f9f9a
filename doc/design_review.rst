Design review
=============

The plan was reviewed twice before design work, each time by reading the
requirements and the plan and working concrete cases through it. The first
round found DR-1 to DR-16, the second DR-17 to DR-22. Every case below held
for the plan as it then stood, and the plan was changed as the fix column
says. The last column names the testbench run (``+test=NAME``) or the flow
run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Losses on paths 2 and 6 of one connection in consecutive cycles,
       both one strike short of the limit. With removal decided after the
       W loop, the second event saw the old mask, both paths went, W kept
       path 2, and the rejoin counter counted once for the pair.
     - Removal, re-admission, mask, W and rejoin counter are all decided
       in the one state-update stage.
     - ``trains``
   * - DR-2
     - serious
     - A re-admitted path was never written back, since only the event's
       own path word was. It kept weight 0 and its old RTT, W counted a
       window that no path held, and the other seven weights used an
       older W.
     - Every event writes all ten words and recomputes all eight weights.
       Re-admission resets the path words.
     - ``storms``
   * - DR-3
     - serious
     - 40 back-to-back ACKs on one connection took the reciprocal through
       the forward from events that had not refreshed it, so the whole
       train used the value from before it, while gapped events saw a lag
       of one.
     - The reciprocal comes only from the macros or the leaving entry, so
       it lags by exactly ``FWD_DEPTH`` events, whatever the gaps.
       ``FWD_DEPTH`` is at least the depth from fetch to the end of
       re-weight.
     - ``trains``
   * - DR-4
     - serious
     - At 1% steady marking, cutting window x fraction / 2 on every ACK
       took a 64 KB window to 17.7 KB in one window of ACKs, where DCTCP
       gives 63.7 KB.
     - The decrease is fraction x acknowledged bytes / 2 per ACK.
     - ``ecn``
   * - DR-5
     - serious
     - Health notices waiting for a free slot on weight lane 0 never got
       one in the sustained run, and backed up into every slice's drop
       reports.
     - Notices leave on their own port, ``wu_health``.
     - ``workload``, ``storms``
   * - DR-6
     - serious
     - ``wu1_ready`` low for 20 cycles with an event a cycle left about 12
       updates with nowhere to go, since the slice pipeline cannot hold.
     - Output queues sized for every event in flight, and a credit-based
       ``ev_ready``.
     - ``backpressure``, ``random``
   * - DR-7
     - serious
     - ``trst_n`` low with tck stopped left the TAP, its instruction
       register and the MBIST start bit random, and the TAP stayed in
       reset for two tck edges after release.
     - Those flops are reset directly by ``trst_n`` and kept off the scan
       chains.
     - ``tap``, four-state simulation
   * - DR-8
     - serious
     - MBIST started mid-traffic: slices fetched March data and sent
       garbage updates, drop reports wrote macros under test, and every
       word held March data afterwards. A core reset left the start bit
       set, so MBIST ran again over the sweep.
     - Start is a request acknowledged by done and accepted only after it
       has been seen low. The controller closes ingress, holds APB health
       commands, drains, tests and reruns every sweep.
     - ``mbist``, ``mbist_fail``
   * - DR-9
     - serious
     - After a core reset the slices reopened after 128 cycles while the
       health clear ran for 256, so a drop report or APB write to group
       200 was stored and then wiped.
     - Every ``ev_ready`` and APB health command waits for every sweep.
     - ``resets``
   * - DR-10
     - serious
     - Each VDD bump feeds about 17 mA. Scaled from the kit's grid, the
       top grid alone drops 2 to 4% against a 1.6% share, the slice share
       of 0.8% was oversized, and the M6 run between M7 straps was counted
       at neither level.
     - Shares of 0.4% in the slice and 2.0% on the top at peak power, slice
       supply pins on M7 under the top's M8 straps, M8 and M9 near full
       density, several feed points per bump, a grid-only IR run per slice
       instance at floorplan.
     - grid-only IR run at floorplan; ``ir`` at each level
   * - DR-11
     - serious
     - The reciprocal (table and Newton step) and the ECN fraction
       (division) each sat in one stage, 0.3 to 1.4 ns too long.
     - A 3-stage divider for the fraction, and a 3-stage reciprocal side
       pipeline that fills the entry before it leaves.
     - placed timing of the slice at SS
   * - DR-12
     - serious
     - The path-update loop, with the fraction average updated ahead of the
       decrease multiply, came to about 1,200 ps.
     - The decrease uses the fraction from before the event, so both
       multiplier inputs are registers, and window, increase and decrease
       meet in one carry-save sum.
     - placed timing of the loop at SS with OCV; SLVT share
   * - DR-13
     - minor
     - A 74 um slice pitch is off the 0.192 um grid of the M5 and M7
       tracks, and the next legal pitch gives channels over 12 um.
     - A pitch of 73.92 um with 11.92 um channels.
     - floorplan check in CI
   * - DR-14
     - minor
     - The kit's macro models OR the write data into the word, and the
       register file's model has the wrong ports, so March C- fails every
       macro.
     - Own models from the LEF pins and Liberty.
     - ``mbist`` on RTL, and on the final netlist
   * - DR-15
     - minor
     - A clock gate whose enable leaves out the synchronous reset lets the
       window's valid flags survive a core reset and write old words after
       the sweep.
     - Gate enables include the reset.
     - ``resets``
   * - DR-16
     - minor
     - One top core_clk chain would be about three times a slice chain.
     - Top chains split to about the slices' length.
     - scan shift simulation of every chain
   * - DR-17
     - serious
     - Path 2 of connection 5 is removed and W falls from 100 KB to 60 KB.
       A late loss of a packet sent before the removal meets the strike
       rule again, so W falls to 20 KB and a second drop report goes out.
     - An event on a removed path changes only its in-flight bytes and the
       rejoin counter.
     - ``storms``
   * - DR-18
     - serious
     - BIST drains the pipeline but the in-flight window never advances
       without events, so its entries either hang the drain or survive the
       test, forward pre-test state and overwrite the fresh sweep.
     - Drained means pipeline and queues empty. Every sweep first
       invalidates the window entries without writing them back.
     - ``mbist``
   * - DR-19
     - serious
     - A core reset or BIST clears the health table while the scheduler
       keeps its old down masks, and with no traffic on the path no later
       notice corrects them.
     - After every clear the engine sends a zero-mask notice for each of
       the 512 groups before ingress opens.
     - ``resets``, ``mbist``
   * - DR-20
     - serious
     - The reset synchronizer's asynchronous assertion reached
       synchronous-reset logic and clock-gate enables at no fixed time
       from the clock, so flops reset in different cycles and a gate
       latch could go metastable, all unseen by timing analysis.
     - Two plain flops after each reset synchronizer, and only their
       output drives synchronous resets and gate enables.
     - ``resets``; crossings check
   * - DR-21
     - serious
     - Weight smoothing needs the weight left by the previous event, which
       for back-to-back events is three stages from ready when the next
       event is fetched, so the newer event overwrote the older step.
     - Smoothing is a one-cycle loop in the last re-weight stage with its
       own newest-match forward, and the shares are formed before it.
     - ``trains``
   * - DR-22
     - serious
     - No connection could start with a configured window, or be cleared
       when its slot is reused, so an old minimum RTT removed healthy paths
       of the new connection.
     - An APB command initialises one connection from the current
       registers, through the slice pipeline in order with events.
     - ``apb``

The covering runs were made together in the run of release 1.0 (run record
*Tenth pass*). Every bench run named above passed in sign-off's bench and gatesim at
both levels, four-state passed on the RTL and the final netlists, scan flush
passed on every chain of both levels, the TAP and memory BIST runs passed on
both final netlists together, and sign-off's crossings and IR checks passed
at both levels. The slice met DR-11 and DR-12 at sign-off (setup +6.8 ps at
SS, SLVT 14.8%). Both levels signed off (SIGNOFF PASS); the top's first
build had failed its clocks check on clock-pin slew at five registers of the
register block, which no review row covers, and the top built again from
its clock tree passed it (40.0 ps at TT against 60 ps). That run's
last restart, with the top built again on the derated slice views, passed
every one of these again: both levels SIGNOFF PASS, the top's clock-pin
slew 36.3 ps at TT. CI's floorplan check passed in the dry runs of commits
fbd85b8 and 1a166a0. The run of release 1.1 (run record *Twelfth pass*, on
the slice of run record *Eleventh pass*) passed every one of these again:
both levels SIGNOFF PASS, the slice at setup +6.6 ps at SS with SLVT 14.9%,
the top's clock-pin slew 35.7 ps at TT.

Not checked by the reviews: the slice's logic power, the reserved event
codes, and the routing of the macros' 640 read bits into the slice centre
before a placement exists.

Floorplan review
----------------

The floorplan was redrawn at RTL freeze, with wider and shorter slices at a
pitch of 116.16 um and a west column sized to its macros. Before the first
run on it, the new floorplan section was reviewed by reading only the
requirements and that section, and working cases through it with the
kit's views and throw-away timing and clock-tree models. The figures in
the failing cases are the review's estimates, not project runs. Where the
design already held the case outside the section, the fix column says so
and the section now states it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-1
     - serious
     - With ``core_clk`` near the middle of the south edge, the egress
       registers of lanes 0 and 3 lie 473 to 515 um from the pin. A stock
       tree clocked them at 486 to 944 ps at SS, where the egress budget
       allows 469 ps and ingress hold 445 ps, and the slices' sinks came
       264 to 511 ps later than the lane registers.
     - The top does not use the stock tree there. Its own trunk feeds each
       strip region and each slice pin on a branch of its own and tunes
       every region's mean arrival to the slices' register latency from
       their timing views. The section now gives the slice's insertion
       delay.
     - top sign-off port budgets and port skew; flat timing
   * - FR-2
     - serious
     - The slice has 79,500 synthesized cells against the first estimate
       of 26,000, and the die is sized from it.
     - The planned size is 80,000 cells, corrected from the first
       synthesis (*Choice of FWD_DEPTH* gives the depth and the cause).
     - slice synthesis; sign-off size ratio
   * - FR-3
     - moderate
     - A drop report from slice 3 travels about 760 um to the health
       engine, and a BIST read of slice 3's farthest register file about
       806 um to the BIST controller, 12 to 80 ps over the period in one
       of the review's tree models.
     - BIST reads are compared in each register-file wrapper, so only a
       fail flag leaves the slice. Drop reports leave from the slice's
       port registers. The section now says so.
     - top sign-off setup in func and mbist; bench ``mbist``
   * - FR-4
     - moderate
     - All east-west traffic crosses the 11.904 um channel beside the west
       column. A 145-net BIST bus for each slice would fill 580 of its
       about 880 free tracks.
     - The BIST bus is 11 wires a slice (the collar compares locally), and
       configuration is shared. The section now gives the bus.
     - top global route, no overflow
   * - FR-5
     - moderate
     - The placed band of 49-51% was mapped to 53-55% routed by a factor
       on the whole utilization, which on the cells alone gives
       52.2-54.3%.
     - The section maps the band on the cells (growth 1.10 from placement
       to routing, register files fixed), giving 53.0-55.1%, and names
       the north strip's 54 rows as the reserve.
     - CI floorplan check; slice physical report
   * - FR-6
     - minor
     - With the spacing that wide metal needs, an M5 pair blocks 8 to 9%
       of the tracks and an M6 pair 15 to 17%, not 7% and 10%. The M6
       pitch of 5.4 um is not a whole number of M6 tracks.
     - Fractions corrected. The M6 pitch stays at 20 rows, which keeps the
       straps on the rails, and the drift against the tracks is stated.
     - slice global route, no overflow
   * - FR-7
     - moderate
     - A 128-bit event lane and a 64-bit weight lane with handshakes need
       196 pins, and the section gives 145.
     - The slice takes bits 76:0 of an event lane, the bits the event
       format defines. The section now says so.
     - CI floorplan check (pins on their edges)
   * - FR-8
     - minor
     - The north edge's pin order has no bit order, and the health-notice
       pins are not among the requirements' ports.
     - The section refers to the interface document, which defines the
       health-notice port, and to the top's pin script for the order.
     - top LVS and sign-off
   * - FR-9
     - moderate
     - The section gives no IR split between the top and the slice, no
       widths above M6, and the 50 um bump pitch falls differently on
       each slice instance.
     - The Power section gives the split (0.4% in the slice, 2.0% on the
       top grid) and the grid. IR is reported for each instance.
     - sign-off IR; own IR check for each instance
   * - FR-10
     - minor
     - The macro halo and the macros' vertical places are only implied.
     - The section gives the 4 um halo and the half gaps of 11.6 um at
       the column ends.
     - CI floorplan check (macro halos)

Cases that the review worked and found to hold: the 3:2 outline
(1.49991) and 167,041 um2, the channels, the pitch against the M7, M8, M9
and track pitches, the slice's core and rows, the macros' fit, the pin
spans on both slice edges and the west edge, the west column's fill
(26%), the north strip's fill (9%), the distances from the lane pins and
the register files to the slice centre, configuration setup into slice 3,
the routing cuts inside the slice and the channels' vertical tracks. The
covering runs named above were made in the run of release 1.0 (run record
*Tenth pass*), and each passed: the top's port budgets and port skew at sign-off,
the slice's size, the top's setup in func and mbist, bench ``mbist``,
global route without overflow at both levels, the CI floorplan check, the
physical reports, LVS, sign-off IR, the own IR check for each instance and
flat timing in every mode and corner. Flat timing first failed hold at FF in
func and mbist by 0.2 ps on one path from the top into slice 0 (FR-1's
row): the slice's timing views lacked the derates, so the top's timing on
those views read that path 12.7 ps better than the flat netlists did. With
the views written from derated delays and the top built again on them, the
last restart of that run reads hold +0.3 ps at FF in flat timing and in
the top's sign-off. The run of release 1.1 (run record *Twelfth pass*)
passed each of them again, with hold +2.5 ps at FF in flat timing and in the
top's sign-off.
