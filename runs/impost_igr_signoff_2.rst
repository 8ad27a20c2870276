impost_igr sign-off, run 2
==========================

Every check but the DRC deck (``--only``, ``-j 6``) on the layout of routing run 2 (RTL of df70995,
band of 76 um), with the partition's views of its run 10. The run was stopped after 45 minutes in its
timing audit, with the checks below finished.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and what followed
   * - size, structure, rtl, equiv, gatesim, power, macros, lvs, grid, placement, bench, coverage, parasitics, corners
     - pass
     - their pending rows were removed
   * - slack
     - pass in both modes at every corner
     - the shift-mode hold of run 1 (-1.53 ns) is gone with the balanced scan_clk branches
   * - design
     - fail, ``rtl/tool_switches`` at ``rtl/igr_clock_gate.sv:7``
     - the clock gate wrapper now instantiates the kit's cell with no tool switch (69731ac)
   * - crossings
     - fail, two items
     - ``lane*_rst_n`` was taken by an earlier entry, and the synchronizers of the partitions' counter outputs ended scan chains (``stage1 ... feeds scan_out[39]``); the entry and the scan stitcher were mended (a009a8c, 9f6383c)
   * - electrical
     - fail, ``port_buffers``: 8 AHB-Lite inputs met logic with no buffer
     - the repairs had removed their port buffers; the tree step now restores and holds them (9f6383c)
   * - ir
     - fail, 2.49% on VDD and 4.27% on VSS, at the register files above the partitions::

           fail drop/VSS: 4.2666 % (at most 2), 29.9 mV at u_align0.u_deskew.u_regfile1.u_rf1 (211.372, 80.304)
           note: static, with ideal supplies: VDD over its 63 pin shapes on M9; VSS over its 36 pin shapes on M9

     - VSS had one M9 strap a gap where VDD had two; the grid now lays four straps a gap (9f6383c)
   * - mutants
     - 22 of 30 caught (73.3%), control passed
     - the bench was extended (1b797f6)

Unchecked
---------

The clocks, sdc, constrained and exceptions checks, routing, levels and record did not finish, and the
DRC deck was not run.
