igr_lane sign-off, run 17
=========================

The partition is placed at the specification's 58% utilization.

Cause
-----

The core had been sized at 58% of the scan netlist's cell area, and the taps, the two clock trees and the
hold and repair buffers then filled it to 67.4% (igr_lane_signoff_16, cells and taps over the core, before
fill). The specification's figure is the placed one.

Fix
---

The partition's floorplan script now sizes the core for the placed area, taken as the scan netlist's area
times a growth of 1.165 (igr_lane_signoff_16: 1,791 um2 placed from 1,537 um2), at 58% and 1.5:1. The
floorplan check holds the placed utilization to 56% to 60% and fails on the frozen layout's 67.4%.
The run is ``make final-igr_lane abstract-igr_lane check-igr_lane`` and ``signoff run signoff/igr_lane.toml
--record`` in the working tree of a304373 with the floorplan change.

::

    utilization 0.578 of 3090.0 um2 (target 0.56 to 0.6)
    SIGNOFF PASS igr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - die, core
     - 43.146 x 64.26 um, 2,657.7 um2
     - 46.494 x 69.12 um, 3,090.0 um2
   * - placed cells, utilization (floorplan check)
     - 10,606, 67.4%
     - 10,643, 57.8%
   * - setup WNS slow / hold WNS fast (sign-off)
     - +96.3 / +10.5 ps
     - +107.2 / +11.3 ps
   * - core_clk / lane_clk mean arrival, slow
     - not read
     - 185.3 / 174.0 ps
   * - power, static IR drop
     - 6.23 mW, 0.49%
     - 6.16 mW, 0.39%

The first run of this layout failed only sign-off's ``record`` check, since the die and core areas moved by
more than 2% from the recorded figures; the recorded run wrote the new ones. The top has not yet been
built on this partition.
