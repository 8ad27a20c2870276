igr_lane sign-off, run 1
========================

The first whole sign-off run of the partition, on the layout of routing run 3 (``build/igr_lane/final``)
and commit 11fe2d1, with the configuration as first drafted plus the scan and shift-mode port budgets
that the early run had asked for. The early run on the same DEF had failed ``sdc`` on those budgets
(``no [[timing.port]] gives input_ns``) and ``constrained`` on ``cfg_valid``, ``scan_clk`` and
``lane_clk``.

Verdict::

    SIGNOFF FAIL igr_lane (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim,
    structure, crossings, power, ir, constrained, record

The layout checks passed: placement, grid, routing (no router violation), drc, lvs, parasitics,
corners, electrical, clocks, sdc and slack (39 items, setup +96.4 ps at SS, hold +12.4 ps at FF).

Failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - bench, coverage, mutants, gatesim, power, ir
     - ``run/test=lock: ... ERROR workload_2x400 lane 0: 0 of the model's 2607 words delivered``
     - The testbench did not yet drive the new ``cfg_valid`` pin, so no configuration reached the lane and nothing locked. It was updated during the run, and ``--only bench`` then passed 9 of 9.
   * - structure
     - ``unread_input: ... cfg_am_spacing[0]``
     - The spacing is even, so bit 0 is not carried. Listed under ``[[allow]]``.
   * - crossings
     - ``scan_clk (asynchronous) to clknet_0__02591_ (lane_clk)``
     - The lane clock mux is built as OA222 with the consensus term (``scan_clk | lane_clk``), a structural path that ``test_mode`` = 0 makes redundant. Listed as ``other`` with that reason.
   * - crossings
     - ``cfg_valid (asynchronous) to u_cfg_send.state[0] (core_clk)``
     - The functional constraints give ``cfg_valid`` no input delay, so it counts as asynchronous. Pending.
   * - constrained
     - ``input_delay/func: 2 inputs have no set_input_delay: cfg_valid, scan_clk`` (and ``cfg_valid, lane_clk`` in shift)
     - The constraints lack these inputs. Pending.
   * - record
     - ``runs/signoff.csv has no row for igr_lane``
     - No run had been recorded. Run 2 recorded one.
