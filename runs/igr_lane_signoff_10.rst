igr_lane sign-off, run 10
=========================

The partition meets hold at its lane inputs from the ideal edge of its lane clock.

Cause
-----

The top has no lane register of its own, so its lane clocks have no register sinks and its lane input
delays count from the ideal clock edge. The partition's view asked for about 50 ps of hold at every
``lane_data`` pin against its ``lane_clk`` pin, because its own constraints counted the inputs from the
mean arrival of its lane tree, 190 ps later. The top's tree step put 13,700 hold buffers into the 2 um
strip under the partitions, whose global route then ran at up to 209% of what detailed routing can fill::

    [INFO GRT-9011] Tightest area (474.2, 2.3) (476.5, 4.6) um: 209% of what detailed routing can fill

Fix
---

The partition's ``lane_data`` and ``lane_valid`` minimum input delay now counts back from the mean arrival
to the ideal edge at the fast corner, where hold binds (``mean_clock_arrival lane_clk fast``). The delay
cells are added inside the partition, where the rows have room. A first form, a second minimum delay on
the ideal clock with ``-add_delay``, failed sign-off's ``sdc`` check, which read the maximum against that
delay's reference too (``[-0.1727, 0.3773] ns against the mean clock arrival at SS``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - placed cells, utilization
     - 9,700, 64.6%
     - 10,606, 68.0%
   * - setup WNS slow / hold WNS fast (sign-off)
     - +94.6 / +12.8 ps
     - +96.3 / +10.5 ps
   * - power, static IR drop
     - 5.86 mW, 0.43%
     - 6.23 mW, 0.49%
   * - top hold buffers at the tree step (RTL of f1b9e64)
     - 13,684
     - 8,204

Verdict, with ``--record``::

    SIGNOFF PASS igr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

Mutants caught 96.7% (control 100%), lines and branches 100%; the survivor is the same as in run 8.
The placed utilization, 68.0%, is at the upper end of the floorplan targets' range.
