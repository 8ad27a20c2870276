Release notes, IMPOST-IGR 1.1
=============================

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Release 1.1 delivers the block ``impost_igr`` with its eight ``igr_lane`` partitions as hardened layout, together with the views, constraints and reports that chip integration needs. The release is tagged ``v1.1``. Its layout is that of routing run 11, built and judged by ``make signoff`` in a clean clone of commit b8d9199. The release commit adds to that commit documents, run records and the timing fix of the hand-off views (each gate input timed on its own, hand-off run 3), which changes only the views written for chip integration: the partition's views that the top's layout is built on stay byte for byte the same, so the release builds the same layout. The figures of the release are those of the README's table of targets and results, which names the run behind each of them.

Changes from 1.0
----------------

* The top's hold repair mends only the checks under its margin at the tree step and global route, and the ECO step repairs hold to a 10 ps margin on the routed parasitics. Hold buffers fell from 11,072 to 3,997 (routing run 11, hold report 4), with flat hold at +10.2 ps at the fast corner. RTL, floorplan, placement and clock tree are those of 1.0.
* The timing views of both levels are written with every clock mux held in its functional state for the functional clocks' arcs, and with each gate input timed on its own. The top's view against flat timing went from 49 port groups outside 5 ps to 0 of 86 (hand-off runs 3 and 4).
* The Gray-bus report, the integration notes and the README's table come from routing run 11 and its sign-off runs.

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

``make signoff`` in a clean clone of commit b8d9199 gave the partition SIGNOFF PASS (igr_lane_signoff_19), and the partition's release run (``signoff run signoff/igr_lane.toml --release``, in a clean clone of 50dbfb6) passed. The top gave SIGNOFF OPEN (impost_igr_signoff_11): every check passed except ``goals``, which is open on the outline's area and aspect, both listed as pending. The top's release run (``signoff run signoff/impost_igr.toml --release``, sign-off run 12, in a clean clone of the tag ``v1.1``) failed on the outline's area and aspect alone, since its bars admit no open item; every other check passed, with the figures of sign-off run 11. The block is not signed off.

Open items
----------

The open items of the release are listed in the README under Open items, and those of the floorplan in the top-level floorplan document under Open items. The integration notes list the limitations that concern the chip under Known limitations. The agreement of the timing views with flat timing is recorded in the run records impost_igr_handoff_3 and impost_igr_handoff_4.

After release 1.1
-----------------

Later commits are not released. The top's ECO step and its final SPEF moved to OpenROAD's extraction, the extraction that sign-off reads, because the layout tool's own extraction had read the worst memory input's hold 8 ps better than sign-off (extraction record 1). Routing run 12 is the layout of release 1.1 with that ECO step: 157 hold buffers in the ECO step against 50, and flat hold +9.3 ps on OpenROAD's extraction, where release 1.1 read +4.9 ps on it. The top's testbench gained a check that every lane loses and regains lock as its enable bit is cleared and set. Hand-off run 5 wrote the views of routing run 12, and ``make signoff`` at commit c4ad018, in a clean clone with an empty build folder, rebuilt routing run 12 and ran sign-off on it: the partition gave SIGNOFF PASS (igr_lane_signoff_20) and the top SIGNOFF OPEN on the outline goals alone, with sign-off's fast hold at +9.3 ps (impost_igr_signoff_13). No release run was made on it. The surviving mutant of unit 2's place count is now proved equivalent (``formal/unit_depth/run.sh``).
