impost_igr hand-off, run 2
==========================

The hand-off views of the release layout, routing run 10, built by ``make handoff gray-bus-report
handoff-compare HANDOFF_RUN="routing run 10"`` in the clean clone of commit 9a70876, on the build of its
``make signoff`` (the partition of igr_lane_signoff_18).

Result
------

::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS
    tolerance 5.0 ps: 49 of 86 rows outside
    view against flat: FAIL

The manifest found every stamp's inputs equal to the checkout (``9a70876, 0 paths changed or new in the
working tree``). The Gray-bus report of this build is committed as ``runs/impost_igr_gray_bus_10.rst``:
all 88 buses meet 800 ps and 150 ps at both corners, the worst delay 197.6 ps and the worst spread
79.7 ps, both at the slow corner.

The top's timing view against flat timing of the routed top, view with the block's derates less flat, by
port group (worst of each kind):

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (routing run 8)
     - run 2 (routing run 10)
   * - rows outside 5 ps
     - 50 of 86
     - 49 of 86
   * - tightest, slow corner
     - -12.8 ps (input setup, reset recovery)
     - -15.4 ps (``lane<i>_rst_n`` recovery), -13.9 ps (``scan_out`` hold), -13.1 ps (``lane<i>_data`` setup)
   * - loosest
     - +4.1 ps (``scan_out[4]`` setup, fast)
     - +1.2 ps (``scan_out[9]`` setup, fast)

As in run 1, the view takes the early clock earlier than flat timing does, so setup at the inputs and hold
at the outputs read tighter than the block; the cause inside the view was not traced. The miss stands as
an open item.
