impost_igr hold repair, report 3
================================

The hold report of routing run 10, the first layout built with the tree step of report 2 on the new
partition, the frozen outline, the bank select split and the counter chain. ``make impost_igr_hold_report``
read the run's database before repair (``4_1_pre_repair.odb``) and its tree step's database, in the run's
own build folder at the flow of 9a70876.

Result
------

::

    hold buffers in the database: 4691
    hold buffers whose endpoints were all above the margin before repair: 2709 (register 557 macro 1452 port 169 scan 531)

.. list-table:: tree step, endpoints under the 10 ps margin before repair (each at its worst check) and hold buffers traced to them
   :header-rows: 1

   * - endpoint group
     - routing run 8 (report 1)
     - routing run 10
   * - macro inputs
     - 1,202 endpoints, -16,748.7 ps, 4,222 buffers
     - 278 endpoints (22 below 0 ps), -66.0 ps, 703 buffers
   * - scan inputs (SI)
     - 4,586 endpoints, -15,710.6 ps, 8,062 buffers
     - 499 endpoints (41 below 0 ps), -151.1 ps, 617 buffers
   * - ports
     - 102 endpoints, 278 buffers
     - 173 endpoints (10 below 0 ps), -31.0 ps, 301 buffers
   * - other registers
     - 546 endpoints, -1,146.8 ps, 857 buffers
     - 242 endpoints (53 below 0 ps), -839.6 ps, 361 buffers
   * - partition pins, clock-gate enables, synchronizers
     - none
     - none
   * - hold buffers of the tree step, of global route
     - 20,110, 10,205
     - 4,691, 6,381

By mode and corner, the macro inputs and scan inputs bind at the fast corner in both modes alike, since
``scan_clk`` runs through the core tree. The scan order of report 2 kept 23,552 of 28,951 hops on one leaf
net::

    [INFO FLW-0948] scan_order: 28951 hops, 23552 on one leaf net, hop wire 159361 um before and 150682 um after; 64 idle buffers removed

The largest negative sum is in shift mode at the AHB-Lite data phase registers (``u_regs.dphase_active``
-134.4 ps, ``u_regs.dphase_word`` down to -126.0 ps), whose inputs come from ports whose shift-mode budget
counts from the mean arrival of ``scan_clk``, well before these registers' clock at the west end.

What remains
------------

* 2,709 of the tree step's 4,691 buffers end at endpoints that met the margin before repair. The setup
  repair that runs first resizes cells on those paths and takes their hold under the margin; 1,452 of them
  are at memory inputs, whose typical-only views carry 55 ps of derated hold.
* Global route adds 6,381 hold buffers once its parasitics replace the placement estimate. The report sorts
  only the tree step's buffers, so where these stand was not analysed.
* The block needs about 11,000 hold cells in all, against a few thousand: both items above are open.
