igr_lane sign-off, run 3
========================

The same layout, commit and testbench as run 2, with the mutation score on the pending list and the
figures of run 2 in ``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN igr_lane (not signed off): 24 passed; open: mutants, crossings, constrained;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal those of run 2, and the record check passed its 15 items. Three items stay open,
none of them in the layout:

.. list-table::
   :header-rows: 1

   * - item
     - report line
     - cause
   * - ``mutants:all``
     - ``76.667 % (at least 85), 23 of 30 caught``
     - Seven survivors that the testbench does not reach, listed in run 2.
   * - ``constrained:input_delay/func``, ``/shift``
     - ``2 inputs have no set_input_delay: cfg_valid, scan_clk`` (``cfg_valid, lane_clk`` in shift)
     - The constraints have no input delay for the new ``cfg_valid`` pin, nor for the clock pin that each mode leaves unused behind the lane clock mux.
   * - ``crossings:unlisted/func``
     - ``cfg_valid (asynchronous) to u_cfg_send.state[0] (core_clk)``
     - Follows from the missing input delay on ``cfg_valid``, a core_clk input.

The ``scan_clk`` entry under ``[[crossing]]`` is of scheme ``other`` and was printed as not verified.
The checks that a stock ASAP7 block also breaks (12,411 DRC markers in 14 rules) were not judged by
the command.
