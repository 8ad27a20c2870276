igr_lane routing, run 2
=======================

The flow of routing run 1 with ``scan_clk`` beside ``lane_clk``, shift mode merged into the layout's
constraints after the tree, and the repair of the routed database in both modes.

Cause
-----

Shift mode now met hold, but functional setup on core_clk, +78.4 ps on the routed database of run 1,
fell to +26.5 ps after the tree and to -1.1 ps on the routed database, which the functional repair
brought to exactly 0. The worst path was a chain end::

    102.4  102.4   clock network delay (propagated)
    100.0  202.4 v u_elastic.read_word[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     44.0  246.4 v hold1968/Y (BUFx2_ASAP7_75t_R)
     30.0  276.5 v hold2411/Y (BUFx2_ASAP7_75t_R)
     38.4  314.9 v hold1969/Y (BUFx2_ASAP7_75t_R)
     52.4  367.3 v scan_out_2_buffer/Y (BUFx4_ASAP7_75t_R)
                   slack 0.0 against the 700 ps functional budget of scan_out[2]

In shift mode both trees carry ``scan_clk``, the lane tree at 203 ps and the core tree at 106 ps
(slow), 104 ps apart. The shift constraints count port delays from the mean of all flops, near the
lane tree, so every core output (``lane_word``, ``stat_*``, ``scan_out[2:3]``) was launched about
100 ps before that mean and took hold buffers, which the functional budgets of those ports then paid.

Fix
---

After the tree is built, the core tree is delayed at its root, between the port buffer and the first
tree buffer, until its mean arrival is within 20 ps of the lane tree's. Three BUFx4 did it: 206.8 ps
against 202.8 ps. Functional timing does not move, since core port delays count from the core tree's
own mean. The core insertion stays under the 250 ps that the partition aims for. Run 3 has it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - core_clk setup WNS after the tree (slow)
     - +26.5 ps
     - +94.1 ps
   * - core_clk setup WNS, routed (slow)
     - 0.0 ps
     - +94.2 ps
   * - shift-mode skew between the trees (slow)
     - 104 ps
     - 13 ps
   * - cells
     - 10,077
     - 9,609
