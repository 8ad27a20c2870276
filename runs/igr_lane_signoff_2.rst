igr_lane sign-off, run 2
========================

The same layout and commit as run 1, with the testbench that drives ``cfg_valid``, the ``[[allow]]``
and ``[[crossing]]`` entries of run 1, pending rows for the constraints, and ``--record``.

Verdict and figures (``report.json``)::

    SIGNOFF FAIL igr_lane (not signed off): 23 passed; failed: mutants; open: crossings, constrained
    setup_slack_func_SS_ns 0.09637    hold_slack_func_FF_ns 0.01242
    setup_slack_shift_SS_ns 7.0896    hold_slack_shift_FF_ns 0.01242
    clock_arrival_lane_clk_func_SS_ns 0.1682    clock_arrival_core_clk_func_SS_ns 0.1888
    clock_skew_ns 0.02226    port_skew_ns 0.01311    clock_slew_ps 27.8
    ir_drop_pct 0.394    power_mw 5.823    router_violations 0    drc_violations 0
    cell_area_um2 1682.0    utilisation_pct 64.4    wire_length_um 49283

Bench, coverage (100% of lines, 99.0% of branches), gatesim on both netlists, power and the static
drop (0.39% against the 1% limit, fed over the six M6 pin shapes of each net) passed. The record check
wrote its 13 figures to ``runs/signoff.csv``.

The one failure is the mutation score::

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The seven survivors are in the block lock's word and invalid-header counters, the configuration gate
of ``u_cfg_send`` (``allow`` and ``cfg_valid``), the overflow path between the elastic buffer and the
marker lock, and the test input of the lane clock mux, which no test clocks. The control mutants
scored 90%. These need tests in the bench, so the item went on the pending list for run 3.
