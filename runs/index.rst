Runs
====

Each row is one run of a level through the stage named. Setup slack is at
SS (0.63 V, 100 C) and hold at FF, with 5% derates; rows at placement have
ideal clocks, later rows the built tree. Overflow comes from global route
and DRC counts from detailed route.

.. list-table::
   :header-rows: 1

   * - run record
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - *First synthesis of the slice*
     - slice, depth 10
     - synthesis
     -
     -
     -
     -
     -
     - 11,447
   * - *Slice timing closure at placement*
     - slice, depth 10
     - placement
     - -736.5
     - -3,167,952
     - -18.4
     -
     -
     - 11,447
   * - *Slice timing closure at placement*
     - slice, depth 10
     - placement
     - -0.4
     - -0.4
     - 17.8
     -
     -
     - 10,259
   * - *Floorplan at the real slice size* (before)
     - slice, depth 8, 62 um wide
     - placement
     - -8.1
     - -81.8
     - 17.8
     -
     -
     - 9,654
   * - *Floorplan at the real slice size*
     - slice, depth 8, 93.7 um wide
     - placement
     - -0.0
     - -0.0
     - 14.7
     -
     -
     - 9,654
   * - *Floorplan at the real slice size* (before)
     - top
     - placement
     - -254.9
     - -1,726
     - 20.2
     -
     -
     -
   * - *Floorplan at the real slice size*
     - top
     - placement
     - -24.3
     - -24.3
     - 20.4
     -
     -
     -
   * - *First full pass*
     - slice, 54% target
     - global route
     - -20.6
     -
     - 7.5
     - 0
     -
     -
   * - *First full pass*
     - slice, 54% target
     - detailed route (stopped)
     -
     -
     -
     -
     - 16,989 after 3.5 h
     -
   * - *First full pass*
     - top, trial views
     - detailed route
     - -132 (sign-off)
     -
     - -44 (sign-off)
     - 0
     - 0
     -
   * - *Second full pass*
     - slice, 45% target
     - placement
     - -27.4
     - -1,821
     - -11.7
     -
     -
     - 9,654
   * - *Second full pass*
     - slice, 45% target
     - clock tree
     - -35.8
     - -3,091
     - 4.5
     -
     -
     - 9,654
   * - *Second full pass*
     - slice, 45% target
     - global route
     - -3.8
     - -38.4
     - 7.7
     - 0
     -
     - 9,654
   * - *Second full pass*
     - top, slice views after the clock tree
     - placement
     - -257.1
     - -2,408
     - 27.0
     -
     -
     -
   * - *Second full pass*
     - top, slice views after the clock tree
     - clock tree
     - -284.9
     - -2,029
     - 4.9
     -
     -
     -
   * - *Third full pass*
     - slice, ECO'd
     - sign-off (routed)
     - 0.2
     - 0
     - 0.9
     - 0
     - 0
     - 9,654
   * - *Third full pass*
     - top, ECO'd slice's views
     - placement
     - -145.2
     - -283.8
     - 27.1
     -
     -
     -
   * - *Third full pass*
     - top, ECO'd slice's views
     - clock tree
     - -176.4
     - -353.1
     - 8.0
     -
     -
     -
   * - *Third full pass*
     - top, ECO'd slice's views
     - global route
     - -266.9
     - -661.8
     - 8.0
     - 0
     -
     -
   * - *Third full pass*
     - top, ECO'd slice's views
     - sign-off (first route)
     - 28.9
     - 0
     - -20.3
     - 0
     - 0
     -
   * - *Third full pass*
     - top, ECO'd slice's views
     - sign-off (final)
     - 28.9
     - 0
     - -20.3
     - 0
     - 0
     -
   * - *Fourth full pass*
     - slice, macro grid
     - clock tree
     - -49.6
     - -10,929.7
     - -34.3
     -
     -
     -
   * - *Fourth full pass*
     - slice, macro grid
     - global route
     - -45.8
     - -6,896.7
     - -10.3
     - 0
     -
     -
   * - *Fourth full pass*
     - slice, macro grid
     - sign-off (after ECO)
     - -4.3
     - -13.2
     - -2.8
     - 0
     - 0
     -
   * - *Fourth full pass*
     - top, new slice views
     - placement
     - 0.9
     - 0
     - 27.1
     -
     -
     -
   * - *Fourth full pass*
     - top, new slice views
     - clock tree
     - -0.2
     - -0.2
     - 7.9
     -
     -
     -
   * - *Fourth full pass*
     - top, new slice views
     - global route
     - -20.7
     - -22.0
     - 8.0
     - 0
     -
     -
   * - *Fourth full pass*
     - top, new slice views
     - sign-off (after ECO)
     - 22.0
     - 0
     - -1.9
     - 0
     - 0
     -
   * - *Fifth full pass*
     - slice, split clock leaves
     - clock tree
     - -57.2
     - -14,565.5
     - 5.3
     -
     -
     -
   * - *Fifth full pass*
     - slice, split clock leaves
     - global route
     - -82.2
     - -24,466.9
     - -5.2
     - 0
     -
     -
   * - *Fifth full pass*
     - slice, split clock leaves
     - sign-off (after ECO)
     - 5.2
     - 0
     - 0.7
     - 0
     - 0
     -
   * - *Fifth full pass*
     - top, fifth slice's views
     - clock tree
     - -1.2
     - -1.2
     - 7.3
     -
     -
     -
   * - *Fifth full pass*
     - top, fifth slice's views
     - global route (failed)
     -
     -
     -
     - 183
     -
     -
   * - *Sixth full pass*
     - top, fifth slice's views, detours
     - clock tree
     - -1.2
     - -1.2
     - 7.3
     -
     -
     -
   * - *Sixth full pass*
     - top, fifth slice's views, detours
     - global route
     - -17.6
     - -86.5
     - 8.1
     - 0
     -
     -
   * - *Sixth full pass*
     - top, fifth slice's views, detours
     - sign-off (after ECO and routed hold ECO)
     - 7.0
     - 0
     - 3.2
     - 0
     - 0
     -
   * - *Seventh full pass*
     - slice, clean checkout
     - clock tree
     - -57.3
     - -14,602.5
     - 5.3
     -
     -
     -
   * - *Seventh full pass*
     - slice, clean checkout
     - global route
     - -63.6
     - -15,568.6
     - 3.2
     - 0
     -
     -
   * - *Seventh full pass*
     - slice, clean checkout
     - sign-off (after ECO)
     - -14.5
     - -47.7
     - -5.5
     - 0
     - 0
     -
   * - *Seventh full pass*
     - top, seventh slice's views
     - clock tree
     - -7.1
     - -12.4
     - 7.9
     -
     -
     -
   * - *Seventh full pass*
     - top, seventh slice's views
     - global route
     - -21.5
     - -43.3
     - 8.0
     - 0
     -
     -
   * - *Seventh full pass*
     - top, seventh slice's views
     - sign-off (after ECO and routed hold ECO)
     - 5.6
     - 0
     - 4.1
     - 0
     - 0
     -
   * - *Eighth pass*
     - slice
     - clock tree
     - -0.5
     - -0.7
     - 4.9
     -
     -
     - 9,724
   * - *Eighth pass*
     - slice
     - global route
     - -19.1
     - -59.4
     - 7.4
     - 0
     -
     -
   * - *Eighth pass*
     - slice
     - detailed route, extracted
     - -36.9
     -
     - -1.0
     -
     - 0
     -
   * - *Eighth pass*
     - slice
     - sign-off (after ECO)
     - 6.4
     - 0
     - 0.2
     -
     - 0
     -
   * - *Ninth pass*
     - slice, untuned tree
     - clock tree
     - -0.5
     - -0.7
     - 4.9
     -
     -
     -
   * - *Ninth pass*
     - slice, untuned tree
     - global route
     - -25.6
     - -187.1
     - 7.3
     - 0
     -
     -
   * - *Ninth pass*
     - slice, tuned heads (trial, 3 threads)
     - global route
     - -14.0
     - -102.4
     - 7.8
     - 0
     -
     -
   * - *Ninth pass*
     - slice, tuned heads
     - clock tree
     - -0.3
     - -0.3
     - 6.0
     -
     -
     -
   * - *Ninth pass*
     - slice, tuned heads
     - global route
     - -10.7
     - -118.4
     - -3.8
     - 0
     -
     -
   * - *Tenth pass*
     - slice
     - clock tree
     - -0.3
     - -0.3
     - 6.0
     -
     -
     -
   * - *Tenth pass*
     - slice
     - global route
     - -10.7
     - -118.4
     - -3.8
     - 0
     -
     -
   * - *Tenth pass*
     - slice
     - detailed route, extracted
     - -50.6
     -
     - -3.1
     -
     - 0
     -
   * - *Tenth pass*
     - slice
     - sign-off (after ECO, second run)
     - 6.8
     - 0
     - 0.9
     -
     - 0
     - 9,724
   * - *Tenth pass*
     - top
     - clock tree
     - 1.2
     - 0.0
     - 7.6
     -
     -
     -
   * - *Tenth pass*
     - top
     - global route
     - -24.2
     - -24.2
     - 7.7
     - 0
     -
     -
   * - *Tenth pass*
     - top
     - sign-off (after ECO)
     - 57.6
     - 0
     - 4.2
     -
     - 0
     -
   * - *Tenth pass*
     - top, built again
     - clock tree
     - 5.0
     - 0.0
     - 7.6
     -
     -
     -
   * - *Tenth pass*
     - top, built again
     - global route
     - -21.7
     - -21.7
     - 7.7
     - 0
     -
     -
   * - *Tenth pass*
     - top, built again
     - sign-off (after ECO)
     - 22.8
     - 0
     - 4.0
     -
     - 0
     -
   * - *Tenth pass*
     - both, flat
     - own flat timing on sign-off's SPEFs
     - 6.8
     - 0
     - -0.2
     -
     -
     -
   * - *Tenth pass*
     - top, on derated slice views
     - clock tree
     - 1.3
     - 0.0
     - 8.1
     -
     -
     -
   * - *Tenth pass*
     - top, on derated slice views
     - global route
     - -4.9
     - -4.9
     - 8.1
     - 0
     -
     -
   * - *Tenth pass*
     - top, on derated slice views
     - sign-off (after ECO)
     - 8.9
     - 0
     - 0.3
     -
     - 0
     -
   * - *Tenth pass*
     - both, flat, top on derated views
     - own flat timing on sign-off's SPEFs
     - 6.8
     - 0
     - 0.3
     -
     -
     -
   * - *Eleventh pass*
     - slice, collars changed
     - clock tree
     - -36.8
     - -4,083.1
     - 6.7
     -
     -
     -
   * - *Eleventh pass*
     - slice, collars changed
     - global route
     - -51.0
     - -8,471.3
     - 7.5
     - 0
     -
     -
   * - *Eleventh pass*
     - slice
     - clock tree
     - -0.3
     - -0.3
     - 6.0
     -
     -
     -
   * - *Eleventh pass*
     - slice
     - global route
     - -20.0
     - -148.2
     - 3.8
     - 0
     -
     -
   * - *Eleventh pass*
     - slice
     - detailed route, extracted
     - -35.5
     -
     - 1.8
     -
     - 0
     -
   * - *Eleventh pass*
     - slice
     - sign-off (after ECO)
     - 6.6
     - 0
     - 4.8
     -
     - 0
     - 9,724
   * - *Eleventh pass*
     - top
     - clock tree
     - -57.8
     - -242.9
     - 8.0
     -
     -
     -
   * - *Eleventh pass*
     - top
     - global route
     - -82.8
     - -179.3
     - 7.9
     - 0
     -
     -
   * - *Eleventh pass*
     - top
     - detailed route, extracted
     - -50.0
     -
     - -19.9
     -
     - 0
     -
   * - *Eleventh pass*
     - top
     - sign-off (after ECO)
     - 32.4
     - 0
     - 2.4
     -
     - 0
     -
   * - *Eleventh pass*
     - both, flat
     - own flat timing on sign-off's SPEFs
     - 6.9
     - 0
     - 3.5
     -
     -
     -
   * - *Twelfth pass*
     - slice
     - sign-off, run again
     - 6.6
     - 0
     - 4.8
     -
     - 0
     - 9,724
   * - *Twelfth pass*
     - top
     - clock tree
     - -57.8
     - -242.9
     - 8.0
     -
     -
     -
   * - *Twelfth pass*
     - top
     - global route
     - -76.5
     - -158.4
     - 7.2
     - 0
     -
     -
   * - *Twelfth pass*
     - top
     - detailed route, extracted
     - -41.2
     -
     - -21.7
     -
     - 0
     -
   * - *Twelfth pass*
     - top
     - sign-off (after ECO)
     - 21.7
     - 0
     - 2.5
     -
     - 0
     -
   * - *Twelfth pass*
     - both, flat
     - own flat timing on sign-off's SPEFs
     - 6.9
     - 0
     - 2.5
     -
     -
     -

Cell areas are those of the synthesized netlist. The bench figures come
from the ``workload`` run: 4.000 events a cycle and 15 cycles of latency.
