Fifth full sign-off: slice route-3, top spine-27, from a clean checkout
=======================================================================

Slew behind ``test_mode``
-------------------------

The fourth run's top failed electrical on 3 pins at SS in every mode (``runs/signoff_fourth.rst``)::

    slew/func/SS  3 pins over; worst _15244_/A1 0.3552 ns (at most 0.32), _14710_/A1 0.3461 ns (at most 0.32)

The net is ``_08592_``, the output of an ``INVx1`` whose input is the port buffer of ``test_mode``. It runs about 140 um up the west band to two OA222 gates, and it has had this shape since placement: the DEFs of every stage from placement to the setup ECO give it the same three pins. The cause that the fourth record names, hold buffers taken out by the setup ECO, is wrong. ``test_mode`` and ``scan_en`` are held constant in every mode (0 in ``func`` and ``bist``, 1 in ``shift``), and the timer gives a constant no slew, so the layout tool's report read 71 ps at ``_15244_/A1`` on sign-off's extraction and no repair ever saw the net. Sign-off judges slew on those nets as well. With the two ports' case analysis lifted, the layout tool read the same net at 354.8 ps, 345.7 ps and 345.3 ps, within 0.4 ps of sign-off.

Fix (commit 2f8a778): the setup ECO lifts the constants of ``scan_en`` and ``test_mode``, runs the slew and capacitance repair with 10% of the limit in hand, and sets them again before the setup repair. The repair put 10 buffers on 10 nets and resized 9 cells. The flow's hold check after the ECO now also counts slew and capacitance misses with the constants lifted, and stops the flow on any. On spine-26's ECO output it fails (3 pins over, worst slack -34.8 ps). On spine-27 it passes in ``func`` and ``shift`` with the worst slew slack at +124.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool on sign-off's extraction, after the setup ECO)
     - spine-26
     - spine-27
   * - slew misses with the constants lifted
     - 3 (worst 354.8 ps)
     - 0 (worst slack +124.2 ps)
   * - setup at SS in ``func``, as the ECO left it
     - +11.9 ps
     - +11.9 ps
   * - hold in ``func`` and ``shift``
     - +14.1 ps
     - +14.1 ps
   * - cells
     - 37,331
     - 37,341

A first ``make signoff`` at commit 96cbd1b
-------------------------------------------

``make signoff`` from a clean clone at commit 96cbd1b rebuilt both levels (slice route-3 and top spine-27, byte for byte the DEFs of ``build/``) and gave ``SIGNOFF PASS bisf_slice`` with 27 passed. During the top's run the machine's disk filled with the build folders of earlier trials, and the top's drc item stopped on a write error after 693 s (``error run: signoff itself failed (RuntimeError("Write error on file: ...``). The run was stopped there, the old build folders were removed, and the full sign-off was started again from a clean clone. That second run is the one recorded below and in ``runs/signoff.csv``.

The run
-------

``make signoff`` (``SIGNOFF_JOBS`` 6) ran once to the end on a clean clone of commit b203c59 with an empty build folder, from 08:35 to 10:53, and ended ``make signoff: every step passed``. Commit b203c59 differs from 96cbd1b only in the Murphi models, which the run does not read. The run rebuilt both levels from synthesis to GDS (slice route-3, DEF md5 04c96548, as in every run since route-3; top spine-27, DEF md5 de1f85ca, the same as ``make gds-top`` in ``build/``), wrote the hand-off views, ran ``signoff run --record`` on each level and then every own check.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record).

Top: ``SIGNOFF OPEN bisf_top (not signed off)`` (26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record). The drc item is the ``tool:`` row of ``signoff/pending`` and nothing else is open.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, route-3
     - Top, spine-27
   * - slack
     - pass (54 of 54): setup met at SS, hold +6.1 ps (FF)
     - pass (66 of 66): setup +12.0 ps at SS in ``func`` and ``bist``, +612 ps in ``shift``; hold +14.1 ps (FF) in every mode; 44,510 endpoints
   * - electrical
     - pass (19 of 19)
     - pass (19 of 19), where spine-26 failed on 3 pins
   * - crossings
     - pass (8 of 8)
     - pass (14 of 14), with the ``scan_in`` entry of commit 4293301
   * - clocks
     - pass: skew 16.8 ps, clock slew 32.4 ps
     - pass (24 of 24): port skew 51.9 ps, clock slew 29.1 ps
   * - ir
     - pass: VDD 0.334%, VSS 0.414%
     - pass: VDD 1.957%, VSS 2.156% (15.1 mV), against 2.5%
   * - drc
     - pass, 0 markers
     - open (``tool:`` row): M4.W.3, 10,285 markers in the 607 windows drawn, all on the SRAMs' M4 supply bars (``make check-sram-bars``)
   * - power
     - 62.4 mW
     - 524.9 mW with the slices
   * - bench, coverage, mutants
     - miss latency 12, both write rates 32.0, 99.8% lines, 99.5% branches, 29 of 30 and 20 of 20
     - the same bench figures, 99.7% lines, 99.0% branches, 26 of 30 and 17 of 20
   * - goals
     - die 26,590.0 um2 against 26,600
     - die 298,714.8 um2 against 298,800
   * - cells
     - 49,530
     - 37,341

Every own check passed in the same run on route-3 and spine-27: scan shift through every chain of the slice and of the whole unit (the cut chain failing alone), the four-state reset runs on the RTL and on both netlists, the floorplan (55.8%, chains of 1,133 and 1,134), SLVT 0% of 49,530 and 37,341 cells, the outline (1.298:1), channels of 9.882 to 10.026 um with no cell, slice skew 16.8 ps, top skew 27.3 ps, ``clock_levels`` 55.8 ps against 73.4 ps, the drop of both levels together (2.292% VDD, 2.570% VSS), ``check-sram-bars`` (10,285 of 10,285 markers on SRAM pins), flat timing in all 9 sessions (setup 0.0 ps at SS, hold +33 ps at SS and +11 ps at FF), the gate-level BIST run (both bad cases refused, 88 of 88 macros in 5,155 cycles, 212 ring flits with no unknown), the views against the layouts (Liberty within 1.44 ps, SPEF equal to sign-off's at every corner) and the routed netlists' equivalence with the RTL.

Report excerpt
--------------

The top's check lines from the run (``signoff run signoff/bisf_top.toml --record``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 225 s
    PASS  bench        13 of 13 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 351 s
    PASS  gatesim      18 of 18 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  placement    4 of 4 items passed, 942 s
    PASS  crossings    14 of 14 items passed, 1060 s
    PASS  grid         7 of 7 items passed, 1918 s
    PASS  macros       7 of 7 items passed, 2371 s
    PASS  lvs          7 of 7 items passed, 2522 s
    PASS  parasitics   3 of 3 items passed, 2851 s
    PASS  electrical   19 of 19 items passed, 2851 s
    PASS  corners      14 of 14 items passed, 2852 s
    PASS  slack        66 of 66 items passed, 2852 s
    PASS  clocks       24 of 24 items passed, 3628 s
    PASS  constrained  26 of 26 items passed, 3628 s
    PASS  exceptions   3 of 3 items passed, 3628 s
    PASS  sdc          30 of 30 items passed, 3630 s
    PASS  power        4 of 4 items passed, 3910 s
    OPEN  drc          3 of 4 items passed, 4460 s
    PASS  ir           2 of 2 items passed, 4604 s
    PASS  routing      6 of 6 items passed, 4746 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bisf_top (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release runs
------------

``signoff run signoff/bisf_slice.toml --release`` on the same build gave ``SIGNOFF PASS bisf_slice`` with 28 passed (record included).

``signoff run signoff/bisf_top.toml --release`` on the same build gave ``SIGNOFF FAIL bisf_top (not signed off): 27 passed; failed: drc``. The release run allows no open item, so the drc item of the ``tool:`` row fails there, with the same 10,285 M4.W.3 markers in the same 607 windows. Every other check passed, and the release run opened nothing beyond ``signoff/pending``.
