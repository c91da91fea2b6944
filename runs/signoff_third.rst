Third full sign-off: slice route-3, top spine-15 and spine-19
=============================================================

Both levels were rebuilt from the committed files on a new machine, whose build folder held nothing of the earlier runs, and taken through the whole of ``signoff run``, in every mode (``func``, ``shift``, ``bist``) and at every corner, with the BIST collars in place:

- the slice of route-3 (``make signoff-slice``, that is ``signoff run signoff/bisf_slice.toml --record``, 41 minutes on 6 threads), from the flow of commit 41fc9bb; its recorded figures did not change;
- the top of spine-15 (``runs/top_spine.rst``) with the slice's routed views (``make signoff-top`` at 8 threads, 73 minutes), from the flow of commit e3bcc77;
- the top of spine-19, spine-15 with the routed setup ECO (``signoff run signoff/bisf_top.toml -D flow=FOLDER --record``, 79 minutes on 6 threads, on a build folder of its own), from the flow of commit 3acd063. Its final DEF is the one that ``make gds-top`` builds in ``build/`` from the same commit, byte for byte. Spine-19 is the layout that the project keeps, and ``runs/signoff.csv`` holds its figures.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record), as in the second sign-off.

Top, spine-15: ``SIGNOFF OPEN bisf_top`` (26 passed; open: slack, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record). Nothing failed.

Top, spine-19: ``SIGNOFF OPEN bisf_top`` (26 passed; open: slack, drc; not applicable as for spine-15). Nothing failed.

.. list-table::
   :header-rows: 1

   * - Check
     - spine-15
     - spine-19
   * - slack
     - open: setup -20.2 ps at SS in ``func`` and ``bist``, 13 of 13,609 endpoints, 0.144 ns in all, every one from ``wreq_addr[9]`` into ``u_write_ingress.head_q`` and the ingress entries' and ``last_slice_q``'s slice fields; output setup met; hold met (+8.9 ps, ``scan_in[5]`` into its head latch at FF)
     - open: setup -7.9 ps at SS in ``func`` and ``bist``, 1 of 13,609 endpoints, ``wreq_addr[41]`` into ``u_write_ingress.head_q[7]``; output setup met; hold met (+1.1 ps, ``scan_in[6]`` into its head latch at FF)
   * - clocks
     - pass (24 of 24): the scan head latches' port skew is mended (86.8 ps on spine-10, which failed)
     - pass (24 of 24)
   * - electrical
     - pass (19 of 19): the ring clock trunk's slew is mended (0.446 ns on spine-9, which failed)
     - pass (19 of 19)
   * - ir
     - pass: VDD 1.957% (13.7 mV at ``u_slice_0``), VSS 2.156% (15.1 mV at ``u_slice_2``), against 2.5%, fed at 896 points under the bump pads
     - pass: VDD 1.957%, VSS 2.156%, at the same nodes
   * - drc
     - open (pending, ``tool:``): M4.W.3, 9,117 markers in the 607 windows drawn, on the slice's vias onto the SRAMs' supply bars (see ``runs/signoff_second.rst``)
     - open (pending, ``tool:``): M4.W.3, 9,117 markers in the 607 windows drawn
   * - the other 23
     - pass: lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, crossings, mutants, placement, lvs, power (527.2 mW), parasitics, corners, constrained, exceptions, sdc, grid, macros, routing, goals
     - pass, the same 23 (power 527.2 mW)

The ``tool:`` row of the top's DRC was tried again with sign-off 1.6d: the top's run still reads the SRAMs inside the slice's GDS as empty cells, and M4.W.3 marks the slice's via enclosures on the SRAMs' 0.096 um supply bars as before. ``make check-sram-bars`` stands in for it: on spine-19 all 9,117 markers lie on an SRAM's M4 pin shape (5 minutes).

Own checks on spine-19 and route-3 (``make signoff``'s list, run one by one on the same layouts): the scan shift of the slice and of the whole unit, the four-state reset runs on RTL and netlists, the floorplan, cell (0% SLVT at both levels), outline and channel (9.9 to 10.0 um) checks, the drop of both levels added together (2.292% on VDD, 2.570% on VSS, at most 3%), ``make check-sram-bars`` and the gate-level BIST run (88 of 88 macros) pass. ``make check-clock`` passes the slice's skew (17.6 ps) and leaves two items open under their rows in ``signoff/pending``: the top's register skew, 31.2 ps against the project's own 30 ps, and ``clock_levels``, 86.3 ps between a top register and a slice register against 72.6 ps allowed. ``make flat-timing`` fails: setup -110 ps at SS in ``func`` and ``bist`` (164 endpoints, all at the ports), hold -17 ps at SS and -1 ps at FF in ``func`` at the ports and, in ``shift``, -17 ps at SS at the ports and -27 ps at FF inside the slices. The flat sessions read the layout tool's SPEF of both levels, whose trunks and spine buses differ from sign-off's extraction: on spine-15 the flow's reading of OpenROAD's SPEF gave -35 ps where sign-off gave -20 ps, and the flat figures are not sign-off's.

The DRC deck ran on 57 of the slice's 285 windows and 607 of the top's 3,034; other windows were not drawn. ASAP7 has no LVS deck, so LVS traced metal to the cells' pins and extracted no devices.
