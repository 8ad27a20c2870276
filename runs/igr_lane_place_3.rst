igr_lane placement, run 3
=========================

The committed partition RTL (c8c6177, with four-stage reset synchronizers in the elastic buffer)
through the flow of run 2. Detailed placement at the slow corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, lane_clk
     - +39.3 ps / 0
   * - setup WNS / TNS, core_clk
     - +47.7 ps / 0
   * - hold WNS (ideal clocks)
     - +17.6 ps
   * - cells (flops)
     - 8,894 (2,568)
   * - cell area, utilization
     - 1,604.8 um2, 0.609 of 2,636.2 um2

The lane_clk paths are the counter increments again (``u_counters.u_block_loss.count[0]`` to
``count[31]``, +39.3 ps), with the same ripple structure and a different draw of cell flavours.

The worst core_clk path ran from ``u_elastic.read_word[27]`` to ``scan_out[3]`` (+47.7 ps against the
700 ps functional budget of that port). The stitch ordered flops in row bands from the north edge down
and split each domain's list in two, so the second chain of each domain ended at the south edge, some
60 um from its ``scan_out`` pin on the north edge.

Decision
--------

The stitch now orders flops in an even number of columns about 10.8 um wide, run south and north in
turn, and splits a domain's chains where a northbound column ends, nearest to equal shares. Every chain
then starts and ends by the north edge, beside its ``scan_in`` and ``scan_out`` pins. Run 4 has it.
