Grade-1 from a clean checkout
=============================

``make signoff GRADE=1g1`` ran on a clean clone of commit 098eebd with an empty build folder and an empty HOME. It builds release 1.0's layouts, swaps thresholds at 909 ps and signs both levels off against both sets of limits. The slice came out as before, and the top did not.

.. list-table::
   :header-rows: 1

   * - Layout
     - Grade-1 as signed off (build of 73f1205)
     - Clean build of 098eebd
   * - Release 1.0 slice, DEF md5
     - 04c96548
     - 04c96548
   * - Release 1.0 top, DEF md5
     - de1f85ca
     - 488cf790
   * - Release 1.0 top, cells
     - 37,341
     - 39,281
   * - Release 1.0 top, clock insertion at SS
     - 614.6 ps
     - 647.3 ps
   * - Slice grade-1, DEF md5
     - 1eaa3b0c
     - 1eaa3b0c
   * - Top grade-1, DEF md5
     - ab5c2e38
     - 35c77b33
   * - Top grade-1, cells swapped (to SLVT)
     - 1,084 (243)
     - 1,413 (267)
   * - Top grade-1, setup at SS in the layout tool
     - +7.9 ps
     - +1.9 ps

Sign-off of the clean build:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold
   * - ``bisf_slice_1g1``
     - SIGNOFF PASS, 27 passed
     - 0.0 ps (head latches)
     - +6.3 ps
   * - ``bisf_slice_1g1_spec``
     - SIGNOFF PASS, 27 passed
     - 0.0 ps
     - +6.3 ps
   * - ``bisf_top_1g1``
     - SIGNOFF FAIL, 25 passed, slack failed, drc open
     - -1.5 ps
     - +13.6 ps
   * - ``bisf_top_1g1_spec``
     - not run
     -
     -

The top's slack check reported::

  FAIL  slack        64 of 66 items passed, 2475 s
        fail setup/func/SS: -0.001465 ns (at least 0), hrd_valid to u_read_ingress.u_head_gate.u_icg/ENA; 1 of 14327 endpoints miss, by 0.001465 ns in all
        fail setup/bist/SS: -0.001465 ns (at least 0), hrd_valid to u_read_ingress.u_head_gate.u_icg/ENA; 1 of 14318 endpoints miss, by 0.001465 ns in all

Cause
-----

Release 1.0's top was not rebuilt. Commit b7f7526 gave the scan hops into the slices a second cycle in the top's constraints, which release 1.0's build reads too. The hops kept more than 200 ps in every stage, yet the repair after the clock tree came out 0.2 um2 different, and the repair at global route then took another course: it inserted 1,994 buffers in a last pass and left 1,718 more cells than release 1.0's. To confirm this, the tree stage (``top_prepare``, ``top_scan_stitch``, ``top_cts``) was run twice from the same placed database. With the constraints of 098eebd it gave the clean build's result (cell area 6073.4 um2). With those of b203c59 it gave release 1.0's (6073.6 um2). In both cases the log matched the build's, apart from paths.

The swap then started from another layout. On the new top, every data cell from ``hrd_valid`` to the enable of the read head's clock gate was already SLVT. What remains is the gate's RVT setup time of 68.8 ps and the port budget. Sign-off counts the port budget from ``u_write_ingress.g_entry[2].entry_data_q[14]`` (737.5 ps at SS), while the layout tool counts it from ``u_read_ingress.head_data_q[0]`` (734.1 ps), so the layout tool read +1.9 ps where sign-off read -1.5 ps. An LVT or SLVT twin of the clock gate would gain 15 to 21 ps on the enable. However, it also moves the gated branch 7.5 ps earlier, and the layout tool's reference register lies on that branch. Every port budget would then move in the layout tool's reading, leaving ``cmt_addr[2]`` at +1.1 ps (LVT) or -3.4 ps (SLVT). That swap was not made.

When the top's 909 ps run failed, make did not start its 1.0 GHz run. The run was stopped during the own checks once the cause was known, so the own checks were not recorded on this layout.

Fix
---

* The second cycle on the scan hops now applies only where the slice views belong to a speed grade (``SCAN_HOP_CYCLES`` 2). The grade's build sets it, as do ``signoff/bisf_top_1g1.toml`` and the grade's 1.0 GHz run. Release 1.0's build and sign-off keep the one-cycle bound they were signed off with (commit 7715aa6).
* ``make check-release-layouts`` runs at the end of ``release-layouts``. It holds release 1.0's DEFs to their digests before the swap starts. It fails on the clean build of 098eebd (top md5 488cf790) and passes on release 1.0's.
* A grade's two sign-off runs of a level each go on when the other fails (commit 2bb220d).

A build of 2bb220d from an empty folder (``make GRADE=1g1 release-layouts grade-imports views``) gave release 1.0's DEFs, slice 04c96548 and top de1f85ca. It also gave grade-1's signed-off DEFs, slice 1eaa3b0c and top ab5c2e38.

DRC on the top
--------------

The top's DRC ``tool:`` row was tried again with sign-off 1.6d on this build. It fails as before: 9,708 markers of M4.W.3 in the 607 windows drawn, on the SRAMs' supply bars inside the slices. The rows stay in ``signoff/pending``.
