First full pass
===============

Both levels went from placement towards GDS with scan, clock trees and routing. The top reached
detailed routing, on trial slice views; the slice did not finish detailed routing, so no GDS and
no full sign-off run exist yet.

Scan
----

- Every plain flop is swapped for SDFH on the floorplan, and the inferred clock gates' test enable
  moves from a tie cell to ``scan_en``. The scan shift check caught those tied enables first
  (47 in the slice, 58 at the top).
- Slice: 10,816 flops in 4 chains of 2,704. Top: 927, 928, 928 (core_clk), 87 (apb_clk), 48 (tck).
  Off the top's chains: 22 cells, as the plan's Test section lists them.
- Stitched by location, the chains needed hold repair at 4,498 SI pins of the slice. Stitched
  again by clock leaf after the tree, the slice's hold endpoints fell from 8,657 to 2,482.
- Scan shift flush on the placed netlists: slice 4/4 chains and top with slices 21/21 pass.
  Four-state reset run on RTL and on both netlists: no unknown control output.

Slice
-----

| stage | setup WNS (SS) | hold WNS (FF) | utilization |
|---|---|---|---|
| place | -10.8 ps | | 62.7% |
| clock tree, repaired | -12.4 ps | -63.9 ps | 68% |
| global route, repaired | -20.6 ps | +7.5 ps | 69% |
| detailed route | stopped | | |

- Scan flops added 3.4 points of utilization, so the floorplan check's placed band went to 66%.
- Global route: no overflow; M3 58.7%, M5 47.2%, M2 43.1%. It took 45 minutes, most of it repair.
- The register files' clocks came 413 to 601 ps against a register median of 416 ps at SS
  (clock report and flow reports). clock_tune_macros put all ten within 11 ps of the median in a
  trial on the same tree; it is not in the slice flow yet.
- Detailed route reached 16,989 violations in its first optimization pass and stayed there for
  3.5 hours, so it was stopped. The likely causes are 69% utilization and the leaf-ordered scan
  chains (12 to 17 mm each, against 3 to 4 mm by location).

Top on trial views
------------------

The top was routed to 0 violations (65 min, 19 GB) with slice views from the placed slice before
scan. ``signoff run --only`` with layout and timing groups on it gave:

| check | result |
|---|---|
| placement, structure, grid, macros, sdc, exceptions, routing | pass |
| slack | setup -0.132 ns at SS (51 endpoints), hold -0.044 ns at FF (158) |
| electrical | the slice clock-pin buffers, 1.006 ns slew and 776 fF |
| clocks | port skew 0.093 ns against 0.0556 |
| constrained, crossings | the slices' scan outputs, which the trial views lack |

The slew and capacitance misses come from the trial view's untreed clock pin. Long top nets on M2
cost up to 350 ps before repeaters every 80 um and resistance-aware routing went in.

Not run
-------

Slice GDS and views from the routed slice, the full sign-off runs of both levels, flat timing,
IR for each slice instance, and the gate-level MBIST and TAP runs. RTL freeze is not declared.
