Release notes, IMPOST-IGR 1.0
=============================

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Release 1.0 delivers the block ``impost_igr`` with its eight ``igr_lane`` partitions as hardened layout, together with the views, constraints and reports that chip integration needs. The release is tagged ``v1.0``. Its layout is that of routing run 10, built and judged by ``make signoff`` in a clean clone of commit 9a70876; the release commit adds to that commit only documents, run records, a corrected pending row and the placement-stage utilization range of CI's floorplan check (a settings key that the floorplan script does not use, and a check option whose default is unchanged), so it builds the same layout. The figures of the release are those of the README's table of targets and results, which names the run behind each of them.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - level
     - form
   * - routed database and DEF
     - ``igr_lane``, ``impost_igr``
     - ``<level>.odb``, ``<level>.def``
   * - layout
     - ``igr_lane``, ``impost_igr`` (with the partitions merged)
     - ``<level>.gds``
   * - abstract
     - ``igr_lane``, ``impost_igr``
     - ``<level>.lef``
   * - timing views, slow, typical and fast
     - ``igr_lane``, ``impost_igr``
     - ``<level>_<corner>.lib``
   * - final netlist with the scan chains stitched
     - ``igr_lane``, ``impost_igr``
     - ``<level>.v``
   * - parasitics, slow and fast
     - ``igr_lane``, ``impost_igr``
     - ``<level>_<corner>.spef``
   * - constraints of the functional and the shift mode
     - ``igr_lane``, ``impost_igr``
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
   * - Gray-bus report at both corners
     - ``impost_igr`` with its partitions
     - ``gray_bus_report.rst``
   * - manifest with every file's SHA-256, the stamps of the stages that made it and the commit
     - both
     - ``manifest.txt``

The RTL, the testbenches, the memory models used in simulation and the documents are those of the release commit. The specification, the interface description, the top-level floorplan and the integration notes describe the block. The integration notes give the outline, pins, clocks, port budgets, power, the M7 reservation, hold views, scan chains and resets as chip integration needs them.

Rebuilding the release
----------------------

The release is built from a clean checkout of its commit on a machine with the tools that the README lists.

.. code-block:: sh

   make                      # both levels to GDS
   make signoff              # the sign-off command on each level and the project's own checks
   make handoff HANDOFF_RUN="<name of the layout run>"

``make handoff`` writes every file of the table into ``build/handoff`` and fails if a view cannot be made or fails its check. Its checks compare the abstracts and timing views with the final netlists, confirm that the M7 reservation is open in the top's abstract, and confirm that every stamp of the build still matches the checkout, so that the manifest's commit is the one that made the layout. ``make gray-bus-report`` alone writes the Gray-bus report.

Sign-off status
---------------

``make signoff`` in a clean clone of commit 9a70876 gave the partition SIGNOFF PASS (igr_lane_signoff_18), and the partition's release run (``signoff run signoff/igr_lane.toml --release``) passed. The top gave SIGNOFF FAIL (impost_igr_signoff_10): every check passed except ``goals``, which failed on the outline's area and aspect. Both are open items. The aspect's pending row did not name the goal's item, so that miss read as unlisted in the run; the release commit corrects the row. The top's release run was not made, since a whole top run takes about two and a half hours and its bars admit no open item. The block is not signed off.

Open items
----------

The open items of the release are listed in the README under Open items, and those of the floorplan in the top-level floorplan document under Open items. The integration notes list the limitations that concern the chip under Known limitations. The agreement of the top's timing view with flat timing is recorded in the run record impost_igr_handoff_2.
