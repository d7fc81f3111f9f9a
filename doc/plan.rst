Kalonji-CC design plan
======================

Kalonji-CC is the multipath congestion controller of the scale-out AI NIC.
It takes send, ACK and loss events from the receive and transmit pipelines
on four 128-bit lanes, keeps congestion state for 4 x 128 connections of
8 paths each, and returns path weights to the transmit scheduler on four
64-bit lanes. It is built in ASAP7 at 900 MHz as a top level, ``kcc_top``,
holding four copies of one hardened partition, ``kcc_slice``. Lane i feeds
slice i. Nothing passes between slices except drop reports to the shared
path-health table, whose changes go to the scheduler as health notices.

This document is the specification. Ports, registers and the outcome of
colliding requests are in the interface document (*Kalonji-CC interface*).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - macros
   * - top
     - ``kcc_top``
     - 1
     - 15,000
     - 2 x fakeram_256x64, health table
   * - partition
     - ``kcc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 80,000
     - 10 x fakeregfile_128x64

The slice's figure was corrected from its first synthesis, which counted
78,728 cells at ``FWD_DEPTH`` 8, the legal depth nearest the first
estimate of 26,000 (see *Choice of FWD_DEPTH*). The seventh pass placed
and routed 431,761 standard cells in all (four slices of 103,967 and the
top's 15,893) and 42 macros.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``kcc_ingress`` (x4)
     - top
     - pin registers and 2-entry skid buffer of an event lane
   * - ``kcc_egress`` (x5)
     - top
     - pin registers and 2-entry skid buffer of a weight lane, and of the
       health-notice port
   * - ``kcc_health``
     - top
     - drop report queues, round-robin arbiter, read-modify-write engine,
       APB access, clear sweep and notice sweep, 2 x ``kcc_sp256x64``
   * - ``kcc_apb``
     - top, apb_clk
     - APB slave and its half of the register handshake
   * - ``kcc_regs``
     - top, core_clk
     - configuration registers, health and connection commands, status
   * - ``kcc_tap``
     - top, tck
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST control and status
   * - ``kcc_mbist``
     - top, core_clk
     - March C- controller for all 42 macros
   * - ``kcc_slice``
     - partition
     - the congestion pipeline of 128 connections, 10 x ``kcc_rf128x64``
   * - ``kcc_clock_gate``, ``kcc_sync2``, ``kcc_reset_sync``
     - both
     - wrappers of the clock gate cell, the two-flop synchronizer and the
       reset synchronizer
   * - ``kcc_rf128x64``, ``kcc_sp256x64``
     - slice, top
     - memory wrappers with the BIST collar

Event and update formats
------------------------

An event is 128 bits. Bits 127 to 77 are reserved for the receive and
transmit pipelines, and are ignored. The top passes bits 76 to 0 to the
slice.

.. list-table:: Event
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 1:0
     - kind: 0 send, 1 ACK, 2 loss, 3 reserved
     -
   * - 8:2
     - connection
     -
   * - 11:9
     - path
     -
   * - 20:12
     - destination group
     -
   * - 40:21
     - bytes (sent, acknowledged or lost)
     - byte
   * - 60:41
     - ECN-marked bytes (ACK only)
     - byte
   * - 76:61
     - RTT sample (ACK only)
     - ns

.. list-table:: Weight update
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - connection
   * - 54:7
     - weight of path q at bits 7+6q+5 to 7+6q
   * - 62:55
     - update sequence number of the connection
   * - 63
     - mask changed: the event removed or re-admitted a path, or was an
       initialisation

.. list-table:: Health notice
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - destination group
   * - 16:9
     - down mask, bit q for path q

Slice state
-----------

Each connection has one 64-bit word in each of ten macros: eight path
words, one per path index, and two connection words. All macros are
addressed by the connection number.

.. list-table:: Path word
   :header-rows: 1

   * - bits
     - field
     - unit
     - symbol
   * - 19:0
     - path window
     - byte
     - w
   * - 31:20
     - in-flight bytes
     - 256 bytes
     - f
   * - 39:32
     - ECN fraction average
     - 1/256
     - a
   * - 47:40
     - smoothed RTT
     - 256 ns
     - s
   * - 55:48
     - minimum RTT
     - 256 ns
     - m
   * - 57:56
     - strike count
     -
     - k
   * - 63:58
     - weight
     - 1/64
     - g

.. list-table:: Connection word A
   :header-rows: 1

   * - bits
     - field
     - symbol
   * - 22:0
     - total window of the active paths, bytes
     - W
   * - 46:23
     - reciprocal of W, ``RECIP(W)``
     - R
   * - 54:47
     - path mask, bit q set while path q is active
     - M
   * - 62:55
     - rejoin counter
     - J
   * - 63
     - zero
     -

.. list-table:: Connection word B
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - update sequence number, wraps
   * - 31:8
     - ACK count, saturates
   * - 47:32
     - loss count, saturates
   * - 63:48
     - removal count, saturates

The initial state of a connection, written by the initialisation sweep
and by the ``INIT`` command, is: every path word with w = ``INIT_WINDOW``,
f = 0, a = 0, s = 0, m = 255, k = 0, g = 8; word A with
W = 8 x ``INIT_WINDOW``, R = ``RECIP(W)``, M = 0xFF, J = 0; word B zero.

Event processing
----------------

Each slice processes its events strictly in order, one per cycle, and
each event (send, ACK or loss) sends exactly one weight update. The
fields of a connection follow event order exactly, with the one exception
of the reciprocal (below). The formulas below define the result of one
event of kind K on path p of a connection, applied to the state left by
the previous event of that connection. Names with a prime are new values.
``>>>`` is an arithmetic shift of a signed difference (rounding toward
minus infinity), and ``sat(x, lo, hi)`` clamps x to that range.

Event terms
~~~~~~~~~~~

These need no state.

- ``u(b) = (b + 255) >> 8``, the byte count in 256-byte units, rounded up.
- ``r = min(255, rtt_ns >> 8)``, the RTT sample in 256 ns units.
- ECN fraction of the ACK: ``e = 0`` when bytes = 0, ``e = 255`` when
  marked >= bytes, otherwise ``e = min(255, floor(marked x 256 / bytes))``.
- Increase base: ``i0 = min(2^24 - 1, (AI_GAIN x bytes) >> 12)``.
- Increase: ``inc = min(2^20 - 1, (i0 x Rlag) >> 20)``, where ``Rlag``
  is the lagged reciprocal below.

With ``AI_GAIN`` set to the maximum segment size, ``inc`` is the coupled
increase of MPTCP's linked increases, ``AI_GAIN x bytes / W`` bytes per
ACK.

Path update
~~~~~~~~~~~

When path p is active (``M[p] = 1``):

- send: ``f' = min(4095, f + u(bytes))``.
- ACK:

  - ``d = (a x bytes) >> 9``, the ECN decrease with the fraction as it
    stood before the event;
  - ``w' = sat(w + inc - d, MIN_WINDOW, 2^20 - 1)``;
  - ``a' = a + ((e - a) >>> ECN_SHIFT)`` when ``e <= a``, and
    ``a' = a + ((e - a + 2^ECN_SHIFT - 1) >> ECN_SHIFT)`` when ``e > a``;
  - ``s' = s + ((r - s) >>> RTT_SHIFT)``;
  - ``m' = min(m, r)``;
  - ``k' = 0``;
  - ``f' = max(0, f - u(bytes))``.

- loss: ``w' = max(MIN_WINDOW, w >> 1)``, ``k' = min(3, k + 1)``,
  ``f' = max(0, f - u(bytes))``.

Every other field keeps its value. A window of ACKs at a steady marking
fraction F therefore removes ``F/2`` of the window once, as DCTCP does,
not three quarters of it as a decrease of ``F x w / 2`` on every ACK
would.

The average has 8 bits, and its step rounds away from zero. Every ACK
whose fraction differs from the average therefore moves it by at least
one unit (1/256) toward e, and never past e. A steady fraction e in every
ACK brings the average to exactly e, within e ACKs from zero when
``e < 2^ECN_SHIFT``. A step that rounded down would leave the average
at zero for any steady fraction under ``2^ECN_SHIFT`` units, so that 1%
of every ACK's bytes marked would never reach the decrease. Note that a
fraction that changes from ACK to ACK by less than ``2^ECN_SHIFT`` units
either way of the average can leave it anywhere in that band, as a
steady fraction cannot.

When path p has been removed (``M[p] = 0``), the event changes only its
in-flight bytes, by the rules above, and the rejoin counter. It changes no
window, ECN average, RTT, strike count or W, and it removes nothing. Late
ACKs and losses of packets sent before the removal are handled so.

Drop check
~~~~~~~~~~

An event on an active path removes that path when

- it is a loss and ``STRIKE_LIMIT`` is not zero and ``k' >= STRIKE_LIMIT``,
  or
- it is an ACK and ``s' > m' + DELAY_LIMIT`` (compared in 9 bits),

unless p is the last active path, which is never removed. Removal clears
``M[p]``, sets ``g' = 0`` for path p, clears J, adds one to the removal
count and sends one drop report (destination group, p). The path word
keeps its other new fields.

W follows the mask:

- p active and kept: ``W' = W - w + w'``;
- p active and removed: ``W' = W - w``, so the path's window leaves W;
- p removed before the event: ``W' = W``.

Re-admission
~~~~~~~~~~~~

After the drop check, if the event removed nothing and M is not 0xFF,
``J' = J + 1``. When ``J' >= REJOIN_EVENTS``, every removed path q is
re-admitted in the same event: its word is set to w = ``INIT_WINDOW``,
a = 0, s = 0, m = 255, k = 0, g = 0, with f kept; M becomes 0xFF,
``W' = min(2^23 - 1, W' + n x INIT_WINDOW)`` for n re-admitted paths, and
J is cleared. If M is 0xFF, J stays 0.

Counters
~~~~~~~~

Every send, ACK and loss adds one to the sequence number. An ACK adds one
to the ACK count and a loss one to the loss count, on removed paths too.

Reciprocal and its lag
~~~~~~~~~~~~~~~~~~~~~~

Each event stores ``R' = RECIP(W')``. It is computed by a table and one
Newton step, defined exactly as:

#. If W < 256, ``RECIP(W) = 2^24 - 1``.
#. Otherwise let n be the index of the leading one of W (8 to 22), and
   ``x = W << (23 - n)``, a 24-bit value from 2^23 to 2^24 - 1.
#. Table: ``y0 = floor(2^24 / (257 + 2 j))`` with ``j = x[22:16]``.
#. ``t = 2^17 - ((x x y0) >> 23)``.
#. ``y1 = (y0 x t) >> 16``.
#. ``RECIP(W) = min(2^24 - 1, y1 << (16 - n))`` when n <= 16, else
   ``y1 >> (n - 16)``.

``RECIP(W)`` is within 0.2% of 2^32 / W for W of 256 and more, the error being mostly the truncation of the last shift.

The increase and the weights of an event use ``Rlag``, not the reciprocal
of the connection's newest W. ``Rlag`` is the R stored by the newest
event of the same connection that is at least ``FWD_DEPTH`` events older
on this slice, or the R of the connection's initial state when there is
none. Events are counted by their entry into the fetch stage: every send,
ACK, loss, ``INIT`` and ``READ`` counts; reserved events do not, and an
initialisation sweep starts the count afresh. Gaps between events do not
change the lag. The lag is what lets the reciprocal leave the one-cycle
loop.

Weights
~~~~~~~

After the update, every path q gets a share of 64 from its new window:

``h(q) = min(63, ((w'(q) >> 4) x (Rlag >> 8)) >> 14)`` when ``M'[q] = 1``,
and 0 otherwise. The weight moves toward it:
``g'(q) = g(q) + ((h(q) - g(q)) >>> WEIGHT_SHIFT)`` for an active path,
where g(q) is the weight left by the previous event of the connection,
and ``g'(q) = 0`` for a removed path. The weight update carries all eight
new weights, the new sequence number and the mask-changed flag.

Commands
~~~~~~~~

Software reaches one connection through the ``CONN_CMD`` register. The
command enters the slice pipeline as an event, in order with the lane's
events, and advances the in-flight window. The top closes the command's
lane when it decodes the write and offers the command to the slice only
once the lane's pin register and skid buffer are empty, so no event
accepted before the write can follow it. The lane opens again when the
slice has taken the command.

- ``INIT`` writes the initial state with the register values at the
  time, and sends a weight update with all weights 8, sequence 0 and the
  mask-changed flag set. It is used when a connection slot is reused.
- ``READ_A`` and ``READ_B`` return word A or word B as left by every
  earlier event, and change nothing. Word A is returned with
  ``R = RECIP(W)`` of that W. No weight update is sent.

Reserved events
~~~~~~~~~~~~~~~

An event of kind 3 is dropped at the slice input. It changes no state,
sends no update, does not count for the lag, and adds one to the slice's
``RESERVED_COUNT`` register.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - work
   * - input
     - 1
     - register at the partition edge, command insertion, credit count
   * - event terms
     - 3
     - ECN fraction by a 3-stage restoring divider, ``i0``, RTT clamp,
       macro read addresses at the end
   * - fetch
     - 2
     - macro data, newest-match forward from the in-flight window, the
       leaving entry and later stages, ``inc`` from ``i0`` and ``Rlag``
   * - state update
     - 1
     - every one-cycle loop: path fields, drop check, M, W, J, counters
   * - re-weight
     - 3
     - ``RECIP(W')`` side pipeline, shares, weight smoothing in the third
       cycle
   * - output
     - 1
     - weight update, drop report and command response into the queues

The slice never stalls. The in-flight window holds the full state left by
each of the last ``FWD_DEPTH`` events in flops. It advances once each time
an event enters fetch, and the entry that leaves is written to all ten
macros in that cycle. The fetch forward compares the connection number
with every entry and with the events still in state update, and takes the
newest match. The state-update stage takes the state of the event just
ahead of it from its own output when the connections match, so that
back-to-back events on one connection close in one cycle. The decrease
multiply has both inputs from registers, and the window, increase and
decrease are summed in one carry-save adder.

``Rlag`` is taken only from the macro read or from the leaving entry,
never from the forward. Every entry must be complete when it leaves, so
``FWD_DEPTH`` is at least the number of cycles from fetch to the end of
re-weight (6).

Weight smoothing is a second one-cycle loop, in the third re-weight
cycle. The previous weights of the connection come from the newest
matching output of that stage in the cycles since the event was fetched,
else from the weights fetched with the state.

Output queues hold weight updates (16 entries), drop reports (16 entries)
and command responses. ``ev_ready`` is driven from a credit count, so the
queues can take every event in flight plus the ready loop. A held
``wu_ready`` stops only its own lane. A held ``drop_ready`` stops the
slice's ingress before its drop queue can fill.

Initialisation
~~~~~~~~~~~~~~

After reset, and on ``init_start`` from the top after memory BIST, the
slice invalidates every in-flight window entry without writing it back,
then writes the initial state to all 128 connections (128 cycles).
``ev_ready`` stays low during the sweep, and from the second ``core_clk``
edge after ``open`` falls for as long as the top holds it low.

Choice of FWD_DEPTH
~~~~~~~~~~~~~~~~~~~

``FWD_DEPTH`` sets the flops of the window (640 bits an entry) and the
width of the forward compare and mux. The legal range is 8 to 14, and the
slice works at any depth from 6. The first synthesis (run record *First synthesis of the slice*) counted
88,053 cells at depth 8 and 102,083 at 14, and the slice as integrated
(run record *Slice timing closure at placement*) 78,413 at 8, 82,356 at 10, 87,303 at 12 and 93,018 at 14. Each two
entries cost about 4,500 cells, so no depth comes near the estimate of
26,000, and the default is 8, the legal depth nearest to it. The planned
size is therefore 80,000 cells, from the 78,728 that the slice of the
seventh pass synthesized to at depth 8. With the rounding of the ECN
average (run record *Eighth pass*) it synthesizes to 79,500.

The estimate missed because every entry keeps the full 640-bit state in
flops, each ASAP7 flop has an inverted output that costs an inverter, and
the eight share products and the increase product are full multipliers.

Top data flow
-------------

An event enters on its lane, passes the ingress pin register and a
2-entry skid buffer (so ``ev<i>_ready`` is a flop), and goes to its slice.
The slice's weight update goes through the egress skid buffer and pin
register to ``wu<i>``.

Health table
~~~~~~~~~~~~

The table holds one 64-bit word for each of 512 destination groups:
groups 0 to 255 in one ``kcc_sp256x64`` and 256 to 511 in the other.
Path q of a group has byte q: bit 7 is the down flag and bits 6 to 0 a
saturating drop count.

The engine serves, in round-robin order, the four slices' report queues
and the APB health command. Each served request is a read in one cycle
and a write in the next, so at most one every two cycles. A drop report
sets the path's down flag and adds one to its count. An APB write stores
the given word. The engine sends a health notice (group, new down mask)
on ``wu_health`` only when the down mask of a group changes, apart from
the zero-mask notices after a clear. A held
``wu_health_ready`` stops the engine, then the report queues, then the
slices' ingress, and nothing is lost.

After reset and after memory BIST the engine clears both macros in 256
cycles and then sends a notice with a zero down mask for each of the 512
groups, in group order, so the scheduler's copy of the masks matches the
table. Every ``ev_ready`` and every APB health command waits until the
slice sweeps, the clear and the notice sweep have all ended.

Latency
~~~~~~~

From an event accepted at the top pin to its weight update leaving the
top pin, uncontended:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - top ingress
     - 2
   * - slice
     - 13 at most (11 planned)
   * - top egress
     - 2
   * - spare
     - 1
   * - total
     - 18 at most

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 1.111 ns (900 MHz)
     - slices, top datapath, health table, registers, MBIST
   * - apb_clk
     - 10 ns
     - APB slave
   * - tck
     - 40 ns
     - TAP and its data registers

The three clocks are asynchronous to each other. Uncertainty is 35 ps for
setup and 10 ps for hold in every mode. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

- ``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously. Each goes
  through a reset synchronizer in its own domain (bypassed by
  ``test_mode``) and then two ordinary flops, so that assertion and
  release both follow a clock edge. Only that synchronous reset reaches
  the logic and the clock-gate enables, apart from the APB slave's early
  reset below. ASAP7's scan flops have no reset pin, so every other flop
  has a synchronous reset or none.
- The APB slave also takes the asynchronously cleared stage of its
  synchronizer, which falls with ``apb_rst_n`` and releases two apb_clk
  edges before the synchronous reset. It stops the slave from latching a
  new access and holds ``apb_pready`` low. Without it, a setup phase
  sampled in the two edges before the synchronous reset acts would be
  launched, cut, and launched again from the same access phase. Its
  release follows a clock edge like any flop. Its assertion is
  asynchronous, so the slave's flops may take either value on that one
  edge, and the synchronous reset clears them two edges later. A request
  launched then is finished by the core once, as for any access that a
  reset cuts.
- A clock gate's enable includes its registers' synchronous reset.
- ``trst_n`` resets the TAP controller, its instruction register and the
  MBIST control register directly and asynchronously, with no tck edge
  needed. These flops stay off the scan chains.
- The slices get a synchronous ``rst_n`` from the top's core reset and
  register it again at the slice edge.
- Modes: ``func``; ``shift``, with all three clocks at 10 ns,
  ``scan_en`` = 1 and ``test_mode`` = 1; ``mbist``, with the functional
  clocks and the BIST controller owning every macro port.

Memory BIST
-----------

``kcc_mbist`` runs March C- on all 42 macros at once: {any(w0);
up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}, with solid data
backgrounds, over 256 addresses for the top macros and 128 for the slice
macros. It drives the two top macros directly and broadcasts a pipelined
command (operation, address, data background) to the collars in the
slices, which compare locally and keep a sticky fail bit for each macro.
A slice reset clears its collars' bits, so the top keeps the 40 slice
fail bits in flops of its own. Those and the health-table collars' bits
are cleared only at the start of a run, so a core reset leaves them
stable while the TAP still sees done.

Start is a level request from the TAP's MBIST control register. The
controller acknowledges it with done. Both cross between tck and core_clk
through synchronizers. The controller starts only on a request that it has
seen low since its own reset, so a core reset does not start the test
again. A request during the sweeps after a reset waits until they have
ended, so the reset's notice sweep completes before the test and a
second one follows it. On a request it closes every ``ev_ready``, holds APB health
commands, and waits until the slice pipelines and every queue are empty.
After done, or after an abort by a reset or by the request falling, it
reruns the slice sweeps, the health clear and the notice sweep before
ingress reopens, because the test leaves March data in every word.

Test
----

Full mux-D scan puts every flop on a chain, each chain within one clock
domain, so no lockup latches are needed. Off the chains are only the
reset synchronizers (all four flops of each), which ``test_mode``
bypasses, and the TAP controller, instruction register (shift and update
stages), MBIST control register and the TDO flop, which the TAP
simulation covers. The TDO flop changes on the falling edge of ``tck``,
as IEEE 1149.1 requires. Each slice has 4 chains that start and end at
its south edge. The top has 5 chains of its own: 3 in core_clk, 1 in
apb_clk and 1 in tck.
The top's ``scan_in`` and ``scan_out`` have 21 bits: 0 to 15 for the
slices (chain c of slice s is bit 4s + c), 16 to 18 for core_clk, 19 for
apb_clk and 20 for tck. Clock gating is inferred at every register group
with an enable, with the gate's test enable on ``scan_en``.

Floorplan
---------

The outline is a 3:2 rectangle, long side north, facing the receive and
transmit pipelines. The four slices stand in a row and fill it, with a
west column beside them and a strip along each long edge. The sizes are
derived below from the synthesized slice of the eighth pass (79,500
cells, 9,724 um2 of standard cells) and from the growth that the seventh
pass measured between synthesis and routing.

Slice
~~~~~

Utilization is counted as standard cells (taps included, fill and decap
left out) plus the ten register files, over the core. The specification
asks for 54% in the routed partition.

- In the seventh pass, 9,654 um2 of synthesized cells became 13,182 um2
  of routed cells and taps (a factor of 1.365), from scan flops, taps,
  placement repair, the clock tree and hold buffers.
- At that growth the routed slice holds about 13,270 um2 of cells and
  2,809 um2 of register files, which at 54% need a core of about
  29,800 um2.
- The slice is 104.256 um wide (543 tracks of 0.192 um). The
  floorplan stage sizes the height from the synthesized cells at a target
  of 43%, with taps estimated at one per 25 um of row and two end caps.
  That gives a core of 104.256 x 284.04 um (1,052 rows) and a die of
  104.256 x 284.58 um (29,669 um2), with one empty row above and below
  the core. The growth above then predicts 54.3% routed.
- Placement to routing grew the seventh pass's cells by a factor of 1.10
  (11,987 to 13,182 um2), while the register files, 9.5 points of the new
  core, do not grow. The seventh pass's placed cells would fill the new
  core to 50.0% and route to 54.0%. The floorplan check holds the target
  to 42.5-43.5% and the placed slice to 49-51%, which at that growth
  routes to 53.0-55.1%.
- Every 0.01 of growth from synthesis moves the routed figure by 0.33
  points. If the routed slice comes out over 55%, rows are taken from the
  north strip, which can give up 54 rows and keep 8.64 um, before the
  width changes.
- The 10 register files (8.36 x 33.6 um) stand in two columns of 5,
  flush with the west and east edges, with pins toward the centre: the
  west column is mirrored and the east column is R0. The 2 connection
  macros take the middle slots. The gaps between macros are 23.2 um, with
  half a gap (11.6 um) at each end, and every macro has a halo of 4 um
  without rows. The columns leave 79.5 um of rows between their halos,
  where the logic runs.
- The register-file wrappers hold the BIST collar, so a BIST read is
  compared inside the slice and only a fail flag and the narrow BIST
  request bus (7 address bits, one data bit and four controls) cross its
  south edge.
- Event and weight ports (145 pins, bits 76:0 of an event lane and the
  64-bit weight lane, each with valid and ready) are on the north edge and
  the control,
  configuration, BIST, drop and scan ports (212 pins) on the south edge,
  between the macro columns on M5 at three tracks (0.144 um) apart. They
  take 20.9 and 30.5 um of the 79.5 um span.
- The slice's grid takes one VDD and VSS pair of 0.12 um M5 straps every
  5.376 um and one pair of 0.288 um M6 straps every 5.4 um over the
  logic. With the spacing that wide metal needs, that blocks 8 to 9% of
  the M5 tracks and 15 to 17% of M6. Over the register files the pairs
  come every 1.344 um on M5 and every 2.7 um on M6, about a third of each
  layer. The M6 pitch is 20 rows, so the M6 straps keep their place to the
  rails and drift against the M6 tracks by 24 nm a period. M7 carries
  only power inside the slice, and the slice's signals use M2 to M6.
- ``core_clk`` enters at the middle of the south edge. The clock tree's
  trunk runs from there to the centre of the slice, 142 um up. Each clock
  gate is split into copies placed among its registers before the tree is
  built, so that the tree reaches every gate and every free register as a
  sink of one balanced tree. The seventh pass's slice had an insertion
  delay of 416 ps at SS, which the top's trunk matches at the lane
  registers.

Top
~~~

- The slices stand at a pitch of 116.16 um, which is eleven M7 pitches
  (10.56 um), twenty-two M8 and M9 pitches (5.28 um) and 605 tracks of
  0.192 um, so every instance has its pins on track and the same grid over
  it. The channels are 11.904 um, under the 12 um limit.
- The west column is 24 um wide. It holds the two health-table macros
  (16.72 x 42 um each, mirrored, pins east) stacked at its north end with
  a 2 um halo, and ``kcc_apb``, ``kcc_regs``, ``kcc_tap``, ``kcc_mbist``
  and ``kcc_health`` below and beside them. Its logic took 663 um2 in the
  seventh pass, so with the macros it is about 27% full, and its width is
  set by the macros.
- The die width is the west column, a channel, four slices at their
  pitch and a channel at the east end: 500.544 um. The 3:2 outline then
  gives a height of 333.72 um (1,236 rows of 0.27 um) and a die of
  167,041 um2.
- The slices stand on a south strip of 25.92 um, a whole number of
  8.64 um steps that keep them on the top's rows and tracks, and the
  north strip takes the rest, 23.22 um. The north strip holds each lane's
  ingress and egress registers above its slice, and the south strip
  carries configuration, BIST and drop reports between the west column and
  the slices.
- The north edge carries every lane's pins in lane order, lane 0 at the
  west, the ingress and then the egress pins of a lane within the span of
  its slice, and the health-notice pins at the west end beside lane 0.
  APB and TAP pins (86) are on the west edge below the macro column.
  Pin names and widths are in the interface document (*Kalonji-CC
  interface*), and the order within each span is that of the top's pin
  script.
  ``core_clk`` is near the middle of the south edge, with the resets and
  test pins, and each slice's scan pins below it.

Power
-----

- Slice grid: M1 and M2 rails, M5 and M6 straps, denser M5 and M6 pairs
  over the register files, and M7 straps at the top's pitch with a second
  set halfway between them (M7 carries no signal inside the slice). The
  slice's supply pins are on M7 where the top's M8 straps land on them,
  so the slice's own analysis is fed where the current enters. The
  slice's signals stay on M1 to M6.
- Top grid: M7 straps over the top's own logic, and an M8 and M9 mesh near
  its maximum density under the bumps. M8 and M9 carry power only.
- Bumps stand at a 50 um pitch, VDD and VSS in a checkerboard over the
  whole die, from a bump map that a script writes from the die outline.
  Sign-off feeds the grid at several points over each bump's pad.
- The IR limit is 3% of the supply at 1.25 times peak power, per rail, in
  every slice instance. Drop scales with current, so at peak power the
  total is 2.4%, shared as 0.4% inside the slice and 2.0% on the top grid.
  The bump phase over each instance differs, so IR is reported for each.
- Peak power is that of the testbench's sustained run, with every slice
  taking an ACK each cycle and every slice macro reading and writing. SRAM
  power is 1.8 mW per 128x64 and 1.5 mW per 256x64 macro (estimates).
