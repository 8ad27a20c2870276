impost_igr routing, run 8
=========================

The top's layout for sign-off run 9: RTL of c914878, shift constraints of a196298, flow of f4715fc,
band of 90 um, outline of 690 x 232.47 um, with the partition's views of its sign-off run 10.
``make impost_igr`` built it in ``build/impost_igr`` (4 threads), and ``make signoff`` builds it again
from a clean checkout.

Changes since routing run 7
---------------------------

- RTL, after the freeze (reason: the placed WNS of routing run 7, -80.6 ps on core_clk, beyond about 5%
  of the period). The worst path ran from a decoder's block kind through the masked data count of the
  carried packet, the admission compare and two serial adds into a tracking unit's FIFO write position
  (``u_land0.g_unit[0].u_track.fifo_wr``, 25 levels). ``igr_track`` now counts the data blocks ahead of
  and behind each place straight from the block classes, works out the carried packet's fill, entries
  and items for every place of its end, decides admission for each, and picks with the one-hot first
  and last end. Both write positions are one add from ``fifo_wr``. ``tests/track_equiv/run.sh`` proves
  the unit equal to the frozen one at widths 8, 4 and 2 (2,072, 1,653 and 1,449 equivalences, all
  proven), and fails on a copy with one term of the item count dropped.
- Shift constraints: the lane inputs have no scan_clk input delay and are bounded as asynchronous
  inputs (set_max_delay -ignore_clock_latency 800, no hold check), for sign-off run 7's
  ``constrained/port_hold``. The layout's merged constraints leave them off scan_clk as well.
- ECO stage: a net that misses its slew or load limit on a wire longer than twice its pins' span plus
  20 um gets its wire taken off before the round's repair, and is routed again (d6985ff).
- ECO stage: a memory whose clock leads the latest core_clk register by more than 90 ps (late derate
  included) gets a weaker clock buffer, one size at a time (f4715fc).

The first pass of the ECO stage left three slew violations, the worst ``load_slew80191/A`` at 492 ps
(limit 320 ps). Its net spans 46 um, between a gap in the register file row and the channel under it,
and the router had wired it over about 300 um round the register files. Resizing could not mend it
(RSZ-9430 in the second round), so the ECO stage now takes such wires off. On the rebuild from the ECO
stage it took off three (184, 161 and 146 um for spans of 67, 49 and 56 um), the first round ended with
two violations of 1 ps and the second with none.

The project's clock report then read core_clk's flat skew at 106.1 ps (slow) against 100 ps. The
memories are clocked a stage ahead of their registers, and the two memories of ``u_land1.g_bank[0]``
arrived at 452 ps against the latest register's 558.5 ps. The ECO stage now measures each memory
clock buffer's lead and steps its master down: four were changed (``clkmem_23`` and ``clkmem_31`` to
BUFx6f, ``clkmem_32`` and ``clkmem_33`` to BUFx3; leads of 90.3 to 111.6 ps became 70.2 to 88.6 ps),
and the flat skew read 84.1 ps. The results below are those of the final database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - synthesized cells
     - 91,832
     - 93,249
   * - placed WNS before the tree, core_clk (slow)
     - -80.6 ps, 9 endpoints
     - -32.8 ps, 3 endpoints
   * - placed WNS, lane clocks / hclk
     - +155 / +391 ps
     - +154 / +406 ps
   * - setup / hold after routing and ECO, flow extraction
     - +8.8 / +6.3 ps
     - +16.2 ps (core_clk, slow) / +11.2 ps (hclk and scan_clk, fast)
   * - core_clk flat insertion / skew, slow (project clock report)
     - 523.2 / 82.6 ps
     - 558.4 / 84.1 ps (106.1 ps before the memory clock step)
   * - router violations, electrical violations
     - 0, 0
     - 0, 0
   * - hold buffers at the tree step and at global route
     - 17,228 and 13,817
     - 20,110 and 10,205
   * - band's worst cut at placement
     - 73.4% at x = 211.6 um
     - 80.5% at x = 210.1 um
   * - flow's static drop estimate on the placed grid
     - 1.66% VDD, 1.61% VSS
     - 1.66% VDD, 1.61% VSS

The worst placed paths are now the output stream's fetch into ``u_land0.u_stream.out_data_n``
(-32.8 ps) and the tracking unit of half 1 (-15.6 ps). The stage report of the final database counts
160,493 cells (taps, fill and decaps aside) and 23,703 um2 of cell area, by a count that differs from
run 7's record, so the two are not compared. Global route's last congestion report lists 8,235 edges
over their derated capacity, by 11,828 tracks in all.

Not done or not met
-------------------

- The band's cut rose to 80.5% (lanes 0 and 1 at 73.6%) against about 70%; the router still finished
  with no violation. Its cause was not analysed beyond the detour above, which lies in the same columns.
- The flow's drop estimate is the same as run 7's to the digit and was not looked into further;
  sign-off measures its own.
- The hold buffers were not analysed.
