Kalonji-CC interface
====================

This document gives what is seen at the ports and registers of
``kcc_top`` and of its partition ``kcc_slice``, enough to verify the
design from. Formats and formulas are in the specification
(*Kalonji-CC design plan*, sections *Event and update formats* and
*Event processing*).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``ev<i>_valid``, ``ev<i>_data``, ``ev<i>_ready``
     - in, in, out
     - 1, 128, 1
     - core_clk
     - event lane i (0 to 3)
   * - ``wu<i>_valid``, ``wu<i>_data``, ``wu<i>_ready``
     - out, out, in
     - 1, 64, 1
     - core_clk
     - weight-update lane i (0 to 3)
   * - ``wu_health_valid``, ``wu_health_data``, ``wu_health_ready``
     - out, out, in
     - 1, 17, 1
     - core_clk
     - health notices
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_clk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - APB response
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck
     - TAP inputs, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - TAP output, changes on the falling edge; 0 outside Shift-IR and
       Shift-DR from the first falling tck edge after ``trst_n`` or
       power-up, since the block has no output enable for a shared TDO line
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; 0 in use
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable; 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - each chain's clock
     - scan chains (specification, section *Test*); ``scan_out`` carries
       the last flop of each chain and is undefined in functional mode

Lanes
~~~~~

Every lane is valid/ready. A transfer happens on a rising edge of
``core_clk`` with valid and ready both high. A sender holds valid and its
data until the transfer. Ready may fall or rise at any edge. Lane i
carries only events of slice i, and its weight updates leave on ``wu<i>``
in event order, one for each send, ACK and loss event. Reserved events
(kind 3) send nothing. The order of updates on different lanes, and of
notices against updates, is free.

Every ``ev<i>_ready`` is low from the third ``core_clk`` edge after
``core_rst_n`` falls (at power-up, the third edge with ``core_rst_n``
low) until the reset has been released, during the slice sweeps, the
health clear and the notice sweep after each reset and after memory
BIST, and while memory BIST runs. It is also low while a ``CONN_CMD``
for slice i waits for the events that lane i has already accepted.
``wu<i>_valid`` and ``wu_health_valid`` are low in reset, from the same
edge. Only the synchronized reset reaches the logic, so a transfer in the
two cycles before that edge completes normally.

The data, valid and ready outputs of every lane come from flops, and
``ev<i>_valid`` and ``ev<i>_data`` go straight into pin registers.
``wu<i>_ready`` and ``wu_health_ready`` drive only the load enables of the
output registers, one gate from the pin, because a ready that is only
registered would offer a word again after it had been taken.
A held ``wu<i>_ready`` stops lane i only. A held ``wu_health_ready`` can
stop every lane, through the drop report queues. Nothing is lost or
reordered by backpressure.

Throughput is one event a cycle on every lane at once while the weight
lanes are ready, no drop report waits for the health engine and no
``CONN_CMD`` is served. Latency from an event's transfer on ``ev<i>`` to
its update's transfer on ``wu<i>``, with nothing held and no drop report
waiting for the health engine, is at most 18 cycles.

APB registers
-------------

The slave has no wait states of its own, but every access crosses to
core_clk and back through a four-phase handshake, so ``apb_pready``
rises some 6 apb_clk cycles after the access phase starts. Accesses to
health and connection commands complete only when the command has been
served. An access to an unmapped address completes with
``apb_pslverr`` = 1, reads 0 and changes nothing. Writes to read-only
registers are ignored without an error. Bits outside the listed fields
read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B43_4301
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] ingress open: 1 unless the lanes are closed for a reset, a
       sweep or memory BIST, even while backpressure or a ``CONN_CMD``
       stops a lane; [1] initialising; [2] memory BIST active
   * - 0x010
     - ``AI_GAIN``
     - RW
     - 0x0000_1000
     - [15:0] increase gain, bytes (maximum segment size times the
       increase factor)
   * - 0x014
     - ``SHIFTS``
     - RW
     - 0x0000_0234
     - [2:0] ``ECN_SHIFT``, [6:4] ``RTT_SHIFT``, [10:8] ``WEIGHT_SHIFT``
   * - 0x018
     - ``STRIKE_LIMIT``
     - RW
     - 0x0000_0003
     - [1:0] losses in a row that remove a path; 0 disables
   * - 0x01C
     - ``DELAY_LIMIT``
     - RW
     - 0x0000_0028
     - [7:0] smoothed RTT over minimum RTT that removes a path, 256 ns
       units
   * - 0x020
     - ``REJOIN_EVENTS``
     - RW
     - 0x0000_0040
     - [7:0] events of a connection after a removal until re-admission
   * - 0x024
     - ``INIT_WINDOW``
     - RW
     - 0x0001_0000
     - [19:0] initial path window, bytes
   * - 0x028
     - ``MIN_WINDOW``
     - RW
     - 0x0000_1000
     - [19:0] smallest path window, bytes
   * - 0x030
     - ``HEALTH_GROUP``
     - RW
     - 0
     - [8:0] destination group of the next health command
   * - 0x034
     - ``HEALTH_WDATA_LO``
     - RW
     - 0
     - health word bits 31:0 for a write
   * - 0x038
     - ``HEALTH_WDATA_HI``
     - RW
     - 0
     - health word bits 63:32 for a write
   * - 0x03C
     - ``HEALTH_CMD``
     - WO
     -
     - [1:0] 1 read, 2 write; other codes complete with an error
   * - 0x040
     - ``HEALTH_RDATA_LO``
     - RO
     - 0
     - health word bits 31:0 from the last read
   * - 0x044
     - ``HEALTH_RDATA_HI``
     - RO
     - 0
     - health word bits 63:32 from the last read
   * - 0x050
     - ``CONN_CMD``
     - WO
     -
     - [1:0] 1 ``INIT``, 2 ``READ_A``, 3 ``READ_B``; [9:8] slice;
       [22:16] connection; op 0 completes with an error
   * - 0x054
     - ``CONN_RDATA_LO``
     - RO
     - 0
     - bits 31:0 of the word from the last read command
   * - 0x058
     - ``CONN_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of that word
   * - 0x060 + 4s
     - ``RESERVED_COUNT<s>``
     - RO
     - 0
     - [15:0] reserved events dropped by slice s, saturating

A write to ``HEALTH_CMD`` or ``CONN_CMD`` completes once the command has
been served: a health read or write once the engine has written the
word back, ``INIT`` once it has entered the slice pipeline, and a read
once its word is in ``CONN_RDATA``. Register values reach the slices
before the write completes. An event accepted before then may use the
old or the new value of each field, and every later event uses the new
values.

The initialisation sweeps use the register values at the time, which are
the reset values after a core reset. Software that wants other values
writes them and then sends ``INIT`` for each connection. Health and
connection commands wait while the lanes are closed for a sweep or for
memory BIST. Reads of the write-only command registers return 0.

TAP
---

IEEE 1149.1 controller with a 4-bit instruction register, which captures
0b0001. ``trst_n`` puts it in Test-Logic-Reset at once and loads
``IDCODE``. Five TMS highs do the same.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, 0x1C0C_C001
   * - ``MBIST_CTRL``
     - 0x8
     - 1 bit: the run request, reset to 0 by ``trst_n`` only. Capture
       loads the current request.
   * - ``MBIST_STAT``
     - 0x9
     - 44 bits, capture only: [1:0] fail of the top macros (groups 0 to
       255, 256 to 511); [2+10s+q] fail of slice s path macro q (q 0 to 7)
       and connection macros (q 8, 9); [42] done; [43] busy: 1 while a
       test waits for the drain or runs the march, 0 once done is set or
       the test is aborted
   * - ``BYPASS``
     - 0xF, and every other code
     - 1 bit, captures 0

Memory BIST runs when the request is set to 1 and the controller has seen
it low since the core reset. Done stays set until the request is cleared.
Only the start of a run clears the fail bits, and they are valid when
done is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - events on one connection, back to back or with gaps
     - applied in lane order, each to the state left by the one before;
       the reciprocal alone lags by ``FWD_DEPTH`` events
   * - drop reports from several slices
     - served round-robin among the four slice queues and the APB health
       command; the order between slices is free, and within a slice it
       is the report order
   * - APB health write and a drop report on one group
     - served in arbitration order; a report served after the write
       updates the written word, and a write replaces the whole word, a
       report served before it included; a notice follows every change
       of the down mask
   * - APB health read and a drop report on one group
     - the read returns the word before or after the report, as the
       arbiter ordered them
   * - ``CONN_CMD`` and events on the same connection
     - the command takes the next input slot of its slice; events
       accepted on ``ev<i>`` before the setup phase of the ``CONN_CMD``
       write act before the command, events accepted after the write
       completes act after it, and those accepted during the access in
       either order
   * - memory BIST request and traffic
     - events already accepted finish and send their updates; no event
       is accepted until BIST and the sweeps after it end; every
       connection then holds the initial state and every health word is
       zero, with a zero-mask notice sent for each group; every register,
       ``RESERVED_COUNT<s>`` included, keeps its value

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - The core domain, slices included, returns to reset: lanes close,
       queues and the in-flight window are emptied without write-back,
       registers take their reset values, a running memory BIST is
       aborted, and the sweeps and notice sweep run again. Updates in
       flight are lost. An APB access that reaches the core domain after
       the reset has started completes with ``apb_pslverr`` = 1, has no
       effect and is never replayed. An access that the core domain had
       already served completes normally, and the reset then clears its
       effect like that of any earlier write. Which of the two applies to
       an access whose setup phase lies within 40 ns before
       ``core_rst_n`` falls is free, because the request and the reset
       cross between the clocks independently.
   * - ``apb_rst_n`` alone
     - The APB slave returns to idle, with ``apb_pready`` low from the
       fall of ``apb_rst_n`` (at power-up, while it is low). An access
       that had reached the core domain is finished there once, and its
       result is dropped. Traffic on the lanes goes on.
   * - ``trst_n`` alone
     - The TAP returns to Test-Logic-Reset with ``IDCODE`` and clears the
       MBIST request, which aborts a running test. Traffic goes on unless
       a test was running.

An access may start in the first apb_clk cycle after ``apb_rst_n`` ends,
and is carried out once. It completes once the core has finished an
access that the reset cut.
After ``core_rst_n`` ends, accesses complete with an error until the core
reset synchronizer has released, and then normally. Health commands wait
until the clear and notice sweeps end.

Partition ports
---------------

``kcc_slice`` ports, all in core_clk. The event, weight and BIST ports
follow the top's lane rules.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - in, in, out
     - 1, 77, 1
     - events, bits 76:0 of the lane
   * - ``wu_valid``, ``wu_data``, ``wu_ready``
     - out, out, in
     - 1, 64, 1
     - weight updates
   * - ``drop_valid``, ``drop_data``, ``drop_ready``
     - out, out, in
     - 1, 12, 1
     - drop reports: [8:0] group, [11:9] path
   * - ``open``
     - in
     - 1
     - the top allows ingress; ``ev_ready`` is low from the second
       ``core_clk`` edge after ``open`` falls
   * - ``init_start``
     - in
     - 1
     - one-cycle pulse: invalidate the window and run the sweep
   * - ``init_done``
     - out
     - 1
     - no sweep running
   * - ``drained``
     - out
     - 1
     - closed and empty: no slot offered (``ev_ready`` and ``cmd_ready``
       low), the pipeline and every queue empty
   * - ``cfg_ai_gain``
     - in
     - 16
     - ``AI_GAIN``
   * - ``cfg_ecn_shift``, ``cfg_rtt_shift``, ``cfg_weight_shift``
     - in
     - 3 each
     - ``SHIFTS`` fields
   * - ``cfg_strike_limit``, ``cfg_delay_limit``, ``cfg_rejoin_events``
     - in
     - 2, 8, 8
     - drop check and re-admission
   * - ``cfg_init_window``, ``cfg_min_window``
     - in
     - 20 each
     - windows
   * - ``cmd_valid``, ``cmd_op``, ``cmd_conn``, ``cmd_ready``
     - in, in, in, out
     - 1, 2, 7, 1
     - connection command: op 1 ``INIT``, 2 ``READ_A``, 3 ``READ_B``;
       ready when it has taken an input slot; ``ev_ready`` and
       ``cmd_ready`` are never high in the same cycle
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 64
     - read result, a one-cycle pulse; the top always takes it
   * - ``reserved_event``
     - out
     - 1
     - one-cycle pulse for each reserved event dropped
   * - ``bist_active``
     - in
     - 1
     - the collars own the macro ports
   * - ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 7, 1
     - broadcast March operation: write or read-and-compare of the
       solid background ``bist_data``
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 10
     - sticky fail bit of each macro: paths 0 to 7, then connection
       words A and B
