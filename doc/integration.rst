Kalonji-CC integration notes
============================

``kcc_top`` is a hard block in ASAP7 that the NIC places with its long side
north, facing the receive and transmit pipelines. It holds four copies of
the hardened partition ``kcc_slice`` in a row, the two health-table RAMs
and the top's own logic, and it is fed from bumps directly over it. Port
meanings, registers and the TAP are defined in the interface document
(*Kalonji-CC interface*), and the design in the specification (*Kalonji-CC
design plan*).

Outline and layers
------------------

The die is 500.544 x 333.72 um (167,041 um2), a 3:2 rectangle of 1,236
rows of 0.27 um (*Kalonji-CC design plan*, section *Floorplan*). From west
to east it holds a west column of 24 um, a channel, the four slices at a
pitch of 116.16 um and a channel at the east end. Each slice is
104.256 x 284.58 um, which leaves channels of 11.904 um. The slices stand
on a south strip of 25.92 um, and the north strip above them is 23.22 um
deep. The health-table RAMs are stacked at the north end of the west
column, with the APB, register, TAP, BIST and health logic below and beside
them. Lane i feeds slice i, and lane 0 is at the west.

Layers are used as follows:

- Top-level signals are routed on M2 to M7, and the top's clock tree on M5
  to M7.
- Inside the slices, signals use M2 to M6 and M7 carries only power.
- M8 and M9 carry only the power mesh, over the whole die.
- Pins are on M5 on the north and south edges and on M4 on the west edge.
  The east edge has no pins.

The abstract is written with every occupied layer blocked over the whole
block, and M8 and M9 are taken by the mesh, so the chip routes no signal
over ``kcc_top``. The outline figures above are the specification's. The
floorplan report of the release run (``build/kcc_top/reports/floorplan.txt``)
gives the built die, strips, channels and the bottom of the RAM column.

Pins
----

Every pin sits at the die edge, 0.2 um deep, on a track of its layer. Each
group is spread evenly over its span and centred in it, and a bus runs
lowest bit first, so ``ev0_data[0]`` is the westernmost data pin of lane 0.
The order is set by the top's pin script, ``flow/top/pins.tcl``, whose
header lists the three edges.

North edge
~~~~~~~~~~

The lanes stand in lane order. Each lane's pins span the width of its own
slice, the ingress pins first and then the egress pins. The health-notice
pins stand at the west end, over the west column beside lane 0.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - span
     - pins in order
     - layer
   * - west column
     - ``wu_health_valid``, ``wu_health_data[0]`` to ``[16]``,
       ``wu_health_ready``
     - M5
   * - slice 0
     - ``ev0_valid``, ``ev0_data[0]`` to ``[127]``, ``ev0_ready``,
       ``wu0_valid``, ``wu0_data[0]`` to ``[63]``, ``wu0_ready``
     - M5
   * - slice 1
     - the same for lane 1
     - M5
   * - channel between slices 1 and 2
     - ``scan_out[17]``, ``scan_in[18]``
     - M5
   * - slice 2
     - the same for lane 2
     - M5
   * - slice 3
     - the same for lane 3
     - M5

Event bits 127 to 77 have pins but are ignored by the block, because they
belong to the pipelines (*Kalonji-CC design plan*, section *Event and
update formats*). The two scan pins in the channel serve the top's own
core_clk chains, whose order passes from chain 17 to chain 18 in the north
strip over slice 2. Placed with the other scan pins in the west column,
they missed setup at global route.

West edge
~~~~~~~~~

The APB and TAP pins (86) stand close together below the RAM column,
0.96 um apart. The APB group ends 4 um below the lower RAM and the TAP
group 4 um below the APB group, so both follow the height of the die.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - group
     - pins in order
     - layer
   * - TAP
     - ``tap_tdo``, ``tap_tdi``, ``tap_tms``, ``tck``
     - M4
   * - APB
     - ``apb_pslverr``, ``apb_pready``, ``apb_prdata[0]`` to ``[31]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_paddr[0]`` to ``[11]``,
       ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_clk``
     - M4

South edge
~~~~~~~~~~

``core_clk`` enters near the middle of the south edge, in the channel
between slices 1 and 2, beside the core reset and the test controls. The
other resets and the top's own scan pins are under the west column. Each
slice's scan pins of the top stand below the slice's own scan pins.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - span
     - pins in order
     - layer
   * - west column
     - ``trst_n``, ``apb_rst_n``, ``scan_in[16]``, ``scan_in[17]``,
       ``scan_in[19]``, ``scan_in[20]``, ``scan_out[16]``,
       ``scan_out[18]`` to ``[20]``
     - M5
   * - slice s, 15 to 30% of its width from its west edge
     - ``scan_in[4s]`` to ``[4s+3]``
     - M5
   * - slice s, 70 to 85% of its width
     - ``scan_out[4s]`` to ``[4s+3]``
     - M5
   * - channel between slices 1 and 2
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``core_clk``
     - M5

Power
-----

The block has no supply pins of its own. It is fed at bumps that stand
over the whole die, and its grid is built to take the current there
(*Kalonji-CC design plan*, section *Power*).

- The bumps stand at a 50 um pitch with 16 um pads, in an array centred on
  the die with every pad inside the outline. VDD and VSS alternate in a
  checkerboard, with VDD at the south-west corner.
- M9 straps run north to south under the pads and M8 straps east to west.
  On each layer one VDD and one VSS strap, 1.6 um wide at 1.04 um spacing,
  repeat every 5.28 um, near the densest fill the layer allows.
- The M8 straps cross the slices and land on the slices' supply pins,
  which are on M7. The top's M7 straps continue the slices' own at their
  10.56 um pitch through the channels and over the top's logic, and below
  them the top has M5 and M6 straps and M1 and M2 rails as the slice does.
  The health-table RAMs take their supply from M5 onto their M4 pins.
- The slice pitch is no multiple of the bump pitch, so each slice instance
  sees the array at its own phase.

The bump map is written by ``flow/top/bumps.tcl`` (``make top-bumps``)
from the die outline and the M9 straps of the built grid. It writes three
files:

- ``build/kcc_top/bumps.csv`` has one line for each bump with its name,
  net, column, row, centre and number of feed points.
- ``signoff/kcc_top.bumps.toml`` holds the feed points that sign-off uses,
  three on every M9 strap of the bump's net under its pad, so that the
  current enters over the pad's width and not at one node. It is generated
  and never edited by hand.
- ``build/kcc_top/reports/bumps.txt`` gives the array, the bump counts and
  the phase of the array over each slice instance.

The script stops if any pad has no strap of its own net under it. The map
follows the outline, so the chip's bump plan must come from the same run
as the GDS, and every pad must carry the net the map gives it.

The IR limit is 3% of the supply at 1.25 times peak power, per rail, in
every slice instance. At peak power that is 2.4%, shared as 0.4% inside the
slice and 2.0% on the top grid. Peak power is that of the testbench's
sustained run, with every slice taking an ACK each cycle and every slice
macro reading and writing. Sign-off feeds the grid at the points of the
bump map, so the figure covers the die's grid from the bumps inward, and
the drop in bumps and package is left to the chip. Three checks report it,
and their figures come from the release run:

- ``make top-ir-estimate`` runs a grid-only analysis on the grid before
  placement and reports the drop for each slice instance.
- The top's sign-off run reports the drop on each rail against the 2.0%
  share.
- The own check ``ir-instances`` adds each instance's drop on the top grid
  to the slice's own drop and holds each to its share.

In the run of release 1.1 (run record *Twelfth pass*), at the power of the
testbench's sustained run (``workload``), the drop for each instance was:

.. list-table:: Static IR drop for each slice instance
   :header-rows: 1

   * - instance
     - rail
     - top grid
     - slice's own
     - total
   * - ``u_slice0``
     - VDD / VSS
     - 0.151% / 0.121%
     - 0.309% / 0.309%
     - 0.460% / 0.430%
   * - ``u_slice1``
     - VDD / VSS
     - 0.146% / 0.118%
     - 0.309% / 0.309%
     - 0.455% / 0.427%
   * - ``u_slice2``
     - VDD / VSS
     - 0.131% / 0.111%
     - 0.309% / 0.309%
     - 0.440% / 0.420%
   * - ``u_slice3``
     - VDD / VSS
     - 0.143% / 0.110%
     - 0.309% / 0.309%
     - 0.452% / 0.419%

Every total is under the 2.4% share at peak power, so under 3% at 1.25
times peak (0.58% at most when scaled). The slice's own figure is its
sign-off's worst rail (VSS 0.309%, VDD 0.304%), taken for both. The top's
sign-off read 0.76% on VSS at the health-table RAMs. The register files'
and RAMs' power comes from their Liberty views only, so every figure that
includes them is an estimate.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - pin
     - domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - south edge, middle channel
     - slices, top datapath, health table, registers, memory BIST
   * - ``apb_clk``
     - 10 ns
     - west edge, APB group
     - APB slave
   * - ``tck``
     - 40 ns
     - west edge, TAP group
     - TAP and its data registers

The three clocks are asynchronous to each other, so the chip may take them
from any sources. Uncertainty is 35 ps for setup and 10 ps for hold in
every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF. In shift all three clocks run at 10 ns and stay unrelated (*Kalonji-CC
design plan*, section *Clocks, resets and modes*).

The top's clock trunk carries ``core_clk`` from its pin to each slice's
clock pin at the middle of the slice's south edge, and brings the top's
lane registers to the slice's pin arrival plus the slice's mean register
latency. Insertion delay and skew come from the release run. The top clock
report (``make top-clock-report``) gives, for each clock and corner, the
mean arrival over the top's own registers, the spread, and how far the
registers on port paths lie from that mean. Sign-off's clock check holds
those registers to its limit around the mean. The top's clock tree gives some
internal registers a later clock for setup (useful skew); it delays no
register whose clock reaches a register on a port path, and no scan chain
starts or ends on a register that it delays.

Crossings
~~~~~~~~~

Every crossing is a single-bit level through a two-flop synchronizer
(``kcc_sync2``), and each bus beside one is held while its request or
acknowledge is high. The constraints bound every crossing to 1,000 ps
without clock latency and cut its hold check, in every mode.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - synchronizer
     - data that crosses beside it
   * - ``apb_req``
     - apb_clk, core_clk
     - ``u_request_sync`` in ``kcc_regs``
     - address, write data and direction, held while the request is high
   * - ``apb_ack``
     - core_clk, apb_clk
     - ``u_ack_sync`` in ``kcc_apb``
     - read data and error, held while the acknowledge is high
   * - ``core_alive``
     - core_clk, apb_clk
     - ``u_alive_sync`` in ``kcc_apb``
     - none
   * - ``mbist_request``
     - tck, core_clk
     - ``u_request_sync`` in ``kcc_mbist``
     - none
   * - ``mbist_done``, ``mbist_busy``
     - core_clk, tck
     - ``u_done_sync`` and ``u_busy_sync`` in ``kcc_tap``
     - the 42 fail bits, stable while done is set (only the start of a
       run clears them) and captured only once the synchronized done is
       set

``core_alive`` tells the APB side that the core domain has left reset and
seen the request low. While it is low, an access completes at once with
``apb_pslverr`` set.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` each pass a ``kcc_reset_sync`` in their
own domain. In the RTL its first two flops are cleared asynchronously by
the pin and two plain flops follow them, so the domain's synchronous reset
asserts on the second clock edge after the pin falls and releases on the
fourth edge after the pin rises at the earliest. The port flops close on
the third edge (*Kalonji-CC interface*, section *Lanes*). Only the
synchronous reset reaches the logic, so ``core_clk`` and ``apb_clk`` must
run while their resets are held. The APB slave also takes the
asynchronously cleared stage, which blocks a new access and holds
``apb_pready`` low from the fall of ``apb_rst_n``. In shift, ``test_mode`` bypasses both
synchronizers. The slices' reset is registered once more beside each slice and
again at the slice edge. ``trst_n`` clears the TAP controller, its
instruction register and the BIST request directly, with no ``tck`` edge.

.. list-table:: One reset alone (*Kalonji-CC interface*, section *Resets*)
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - The core domain, slices included, returns to reset. Lanes close,
       queues and the in-flight window empty without write-back, updates
       in flight are lost, registers take their reset values and a running
       memory BIST is aborted. The sweeps and the notice sweep then run
       again. APB accesses complete with an error until the core reset
       synchronizer has released.
   * - ``apb_rst_n``
     - The APB slave returns to idle with ``apb_pready`` low from the
       fall of ``apb_rst_n``. An access that had reached the core domain finishes
       there once and its result is dropped. Lane traffic goes on.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with ``IDCODE`` and the BIST
       request is cleared, which aborts a running test. Lane traffic goes
       on unless a test was running.

After a core reset, and after memory BIST, the lanes stay closed while the
slices sweep their 128 connections, the health engine clears both RAMs in
256 cycles and then sends a zero-mask notice for each of the 512 groups on
``wu_health`` (*Kalonji-CC design plan*, section *Health table*). The
scheduler must take those notices before any ``ev<i>_ready`` rises, and a
held ``wu_health_ready`` keeps the lanes closed.

The BIST request is reset by ``trst_n`` only. Five TMS highs reset the
controller and the instruction register but leave the request as it was,
so the chip should assert ``trst_n`` at power-up. A request that powers up
at 1 starts no test, because the controller starts only on a request that
it has seen low since its own reset.

Port budgets
------------

Each input and output delay below is the time the outside may use, as
written in the block's constraint files (``kcc_top.func.sdc``,
``kcc_top.mbist.sdc``, ``kcc_top.shift.sdc``). Every minimum delay is 0,
so no outside delay is credited for hold. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table:: Maximum input and output delay, ps
   :header-rows: 1

   * - ports
     - clock
     - func, mbist
     - shift
   * - ``ev<i>_valid``, ``ev<i>_data`` in, ``ev<i>_ready`` out
     - core_clk
     - 440
     - 4,000
   * - ``wu<i>_ready``, ``wu_health_ready`` in, ``wu<i>_valid``,
       ``wu<i>_data``, ``wu_health_valid``, ``wu_health_data`` out
     - core_clk
     - 500
     - 4,000
   * - ``scan_in[0]`` to ``[18]``, ``scan_out[0]`` to ``[18]``
     - core_clk
     - 500
     - 4,000
   * - APB inputs and ``scan_in[19]``, APB outputs and ``scan_out[19]``
     - apb_clk
     - 4,000
     - 4,000
   * - ``tap_tms``, ``tap_tdi``, ``scan_in[20]``, ``scan_out[20]``
     - tck
     - 16,000
     - 4,000
   * - ``tap_tdo``
     - tck
     - 16,000
     - 2,000
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - bounded to 1,000, no hold
     - bounded to 5,000, no hold
   * - ``trst_n``
     - none
     - bounded to 1,000, no hold
     - bounded to 1,000, no hold
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

``tap_tdo`` leaves a flop on the falling edge of ``tck``, and its budget
counts against the rising edge where the next device samples it. The
resets have no outside budget, and their bound is on the path inside, from
the pin to the flops it clears or to its synchronizer (in shift, from
``apb_rst_n`` to ``apb_pready`` as well). The scan
ports of the functional modes keep a budget because they still reach the
first and leave the last flop of each chain. ``scan_en`` and ``test_mode``
are constants in every mode, so no mode times a change of either.

The budgets do not count from the clock pins. Each SDC sources the
sign-off tool's helpers (``/opt/signoff/sdc.tcl``) and gives every delay
against ``at_mean_arrival`` of its clock. Before the clock tree is built
that is the ideal clock edge. Once it is built, the delays are referred to
the register of the block whose clock arrival lies nearest the mean
arrival over all the top's own registers of that clock, at every corner.
For the chip this means:

- A chip register that talks to a port should see its clock edge when the
  block's registers see theirs on average. The budgets then hold as
  written.
- A chip register clocked d ps later than that mean loses d ps of an input
  budget and gains d ps on an output budget, and the hold margins move the
  other way.
- The mean arrival differs at each corner. The release run's top clock
  report gives it for each clock and corner.

The hand-off SDCs carry these numbers. ``make handoff`` reads each mode's
SDC into the routed level at each corner, takes the reference register's
late and early arrival, and writes the delays from the clock pin with the
arrival folded in (an input's maximum is the budget plus the late arrival,
an output's maximum the budget less it). There is one file for each mode
and corner, because the insertion delay differs widely between corners,
and each delay line keeps the budget and the arrival in a comment. The
written files source nothing, and the hand-off stops if one still does.

The timing models must be timed with propagated clocks, since their arcs
already hold the insertion delay. With ideal clocks, OpenSTA adds the
model's own clock-tree values on top of those arcs. The models come from
the function SDC only, so shift and BIST timing inside the block is not in
them.

Test access
-----------

Full mux-D scan puts every flop on a chain, each chain in one clock domain,
so no lockup latches are needed (*Kalonji-CC design plan*, section
*Test*). ``scan_en`` is the shift enable and also drives the test enable of
every clock gate, so gated registers shift. ``test_mode`` bypasses the
reset synchronizers, so the tester drives the resets directly. Both are 0
in use, and the shift mode holds both at 1. The timed modes are func,
shift and mbist, and there is no mode for capture of its own.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - chain
     - clock
     - pins
   * - 0 to 15
     - chain c of slice s at bit 4s + c, each starting and ending at the
       slice's south edge
     - core_clk
     - south edge, below slice s
   * - 16 to 18
     - the top's own core_clk flops, in three parts
     - core_clk
     - south edge west column, except ``scan_out[17]`` and
       ``scan_in[18]`` on the north edge
   * - 19
     - the top's apb_clk flops
     - apb_clk
     - south edge, west column
   * - 20
     - the top's tck flops
     - tck
     - south edge, west column

Off the chains are the four flops of each reset synchronizer, the TAP
controller, the instruction register, the BIST request and the TDO flop.
The scan flops have only an inverted output, so every chain inverts from
one flop to the next. The chain order is written by the flow after the
clock tree (``scan_chains_cts.txt`` in each level's build), and
``make top-scan-shift`` simulates a flush of every chain on the final
netlists. In the run of release 1.1 (run record *Twelfth pass*) the slice's
four chains hold 2,704 flops each, the top's 21 chains run through the slices,
and every chain flushed.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. Data registers shift out bit 0 first. ``trst_n`` or five
TMS highs put the controller in Test-Logic-Reset with ``IDCODE`` loaded.
``tap_tdo`` changes on the falling edge of ``tck`` and is 0 outside
Shift-IR and Shift-DR. It has no output enable, so it cannot share a TDO
line with other devices, and the chip must chain or select it.

.. list-table:: Instructions (*Kalonji-CC interface*, section *TAP*)
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, 0x1C0C_C001
   * - ``MBIST_CTRL``
     - 0x8
     - 1 bit, the BIST run request. Capture loads the current request.
   * - ``MBIST_STAT``
     - 0x9
     - 44 bits, capture only, mapped below
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit, captures 0

The block's TAP has no boundary-scan register and none of the boundary
instructions. The block's ports are inside the chip, so the chip provides
the boundary-scan register on its own pads, and the chip's TAP arrangement
reaches this TAP for ``IDCODE`` and memory BIST.

Memory BIST
~~~~~~~~~~~

``kcc_mbist`` runs March C- on all 42 macros at once, 256 addresses in the
two health-table RAMs and 128 in each register file of the slices
(*Kalonji-CC design plan*, section *Memory BIST*). It is run through the
TAP:

#. Start with the request at 0, as ``trst_n`` leaves it (see *Resets*).
#. Load ``MBIST_CTRL`` and shift a 1 through its data register. The
   request rises at Update-DR.
#. The controller closes every ``ev<i>_ready``, holds APB health commands,
   waits until the slice pipelines and every queue are empty, and tests.
   ``STATUS`` bit 2 reads 1 on APB while the test runs.
#. Load ``MBIST_STAT`` and capture and shift it until ``done`` reads 1.
   The fail bits read 0 until then, and are valid once ``done`` is set.
#. Shift a 0 into ``MBIST_CTRL``. ``done`` stays set until the request
   falls, and a new run needs the request low before it rises again.

The procedure was simulated on the final netlists of release 1.1 (run
record *Twelfth pass*), the top
with four instances of the slice netlist and the macro models, driven only
through the TAP (``make netlist-bench``). IDCODE and BYPASS read back, a
clean run reached done on all 42 macros with every fail bit clear, and a
stuck bit planted in slice 1's path register file 3, slice 2's connection
register file B and health table 0 read back at exactly bits 15, 31 and 0.

After done the block reruns the slice sweeps, the health clear and the
notice sweep, and then reopens the lanes without waiting for the request
to fall. Fail bits are cleared at the start of each run. Letting the
request fall during a test aborts it, and the sweeps then run as after
done.

.. list-table:: MBIST_STAT
   :header-rows: 1

   * - bit
     - meaning, 1 = fail unless noted
   * - 0
     - health-table RAM of groups 0 to 255 (``u_health.u_table0``)
   * - 1
     - health-table RAM of groups 256 to 511 (``u_health.u_table1``)
   * - 2 + 10s + q, q = 0 to 7
     - slice s, path macro q
   * - 2 + 10s + 8
     - slice s, connection word A macro
   * - 2 + 10s + 9
     - slice s, connection word B macro
   * - 42
     - done
   * - 43
     - busy

Hand-off views
--------------

``make handoff`` writes what the chip takes into ``build/handoff`` from the
routed levels. It runs ``flow/top/handoff.tcl`` once for each corner, each
in a session of its own, on the top's final database with the function
SDC. Each session extracts the top and reads the parasitics back, and it
fails if any loaded driver has none.

The models are timed as sign-off times the top. ``write_timing_model``
sets every derate aside, so the session writes the model twice: once on
the plain delays, for the clock-to-output arcs, to which the chip's own
derates then apply, and once on delays scaled by the SDC's derates through
an SDF, for the setup and hold arcs, which no derate on the model cell
reaches. The ports are driven by the SDC's driving cells while the model
is written, and each cell's own delay is taken out of the arcs, since the
chip's driver adds it again at the pin. A derate that cannot be carried
into the model (on a clock or an instance) stops the hand-off.

On the seventh pass's routed top, the models' port slacks came within
1.7 ps of sign-off's at SS and FF in func mode, against 5 to 47 ps
optimistic before. Output hold is the exception: the writer keeps only the
late clock-to-output delay, so hold at the model's outputs reads up to
25 ps (SS) and 13 ps (FF) optimistic. An early cell derate of 0.91 on the
model instance, in place of 0.95, covers it on that top (at worst 1.1 ps
optimistic and 32 ps pessimistic).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kcc_top.gds``
     - the whole block, the slices' layout included
   * - ``kcc_top.v``
     - final netlist, with ``kcc_slice`` instances
   * - ``kcc_top.lef``
     - abstract, occupied layers blocked
   * - ``kcc_top_SS.lib``, ``kcc_top_TT.lib``, ``kcc_top_FF.lib``
     - timing models with propagated clocks, so their arcs include the
       block's insertion delay from the clock pins
   * - ``kcc_top.spef``
     - extracted parasitics (the extraction rules have one corner)
   * - ``kcc_slice.gds``, ``kcc_slice.v``, ``kcc_slice.lef``,
       ``kcc_slice.spef``, ``kcc_slice_SS.lib``, ``kcc_slice_TT.lib``,
       ``kcc_slice_FF.lib``
     - the slice's layout and netlist, and the views that the top was built
       and signed off on
   * - ``kcc_top_SS.func.sdc`` and the rest, one for each level, mode and
       corner (18 files)
     - stand-alone constraints with the port budgets counted from the clock
       pin at that corner
   * - ``kcc_top.bumps.csv``
     - the bump map that ``flow/top/bumps.tcl`` wrote for the routed top
   * - ``kcc_top.scan_chains.txt``, ``kcc_slice.scan_chains.txt``
     - each level's scan chains in shift order, as stitched after the
       clock tree
   * - ``MANIFEST.txt``
     - each file's checksum and source, and the commit it was written at

The top is built on views of the routed slice, written by
``flow/top/slice_views.tcl`` (``make top-slice-views``) in one session for
each of SS, FF and TT. Each session extracts the slice, reads the
parasitics back and writes the slice's timing model, its parasitics and
its mean register clock latency. The TT session also writes the abstract.
All four slices are one master, placed R0 at one height, so one set of
views serves every instance. The top's floorplan, placement, clock trunk,
routing and sign-off use those views, and the top's GDS takes in the
slice's own GDS. The top's sign-off passes its levels check only on a slice
that has signed off.

Open items
----------

Open items are kept in ``signoff/pending`` by key, each with its current
figure.

.. list-table::
   :header-rows: 1

   * - key
     - what is open
   * - ``top_eco_route``
     - The top's routed hold ECO routes the whole top again (31.0 minutes
       of routing in the run of release 1.1). An incremental route of the
       changed nets and the clock nets with a non-default rule routes
       clean, but leaves one net at 320.5 ps of slew at SS against the
       320 ps limit, which the whole-top route draws again.
   * - ``handoff_models``
     - The top's timing models are optimistic for output hold, as given
       above.

The surviving mutants of sign-off's mutant runs lie within its bars (3 of
50 at the top, 7 of 50 at the slice), and each is answered by
``make mutant-proof``: nine are proved to change no compared output under
the environment each states, and slice survivor 106, which lets ``drained``
rise while the slice still offers a slot, is caught by a proof of the
slice's port contract for ``drained`` (*Kalonji-CC interface*, section
*Partition ports*),
which the design keeps and the mutant breaks.

The hand-off itself has one gap that ``signoff/pending`` does not list:
the timing models come from the function SDC only, so shift and BIST
timing inside the block is not in them, and their hold at the outputs is
optimistic as given above. The slice's timing models in the hand-off are
the views the top was built and signed off on, with the SDC's derates in
their setup and hold arcs.
