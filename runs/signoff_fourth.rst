Fourth full sign-off: slice route-3, top spine-26, from a clean checkout
========================================================================

``make signoff SIGNOFF_JOBS=6`` ran once to the end on a clean clone with an empty build folder. It started at commit b246c46, and the checkout was moved to commit db722f0 while the slice's sign-off ran, before the top was built for its own: db722f0 changes only the top's constraints (the shift-mode hold exception of ``runs/flat_timing.rst``) and the flat timing scripts, so the slice and its sign-off are those of both commits. The run rebuilt both levels from synthesis to GDS (slice route-3, byte for byte the layout of the earlier runs; top spine-26, byte for byte the DEF that ``make gds-top`` builds in ``build/`` from db722f0), wrote the hand-off views, ran ``signoff run --record`` on each level, and then every own check. The views were written again after the top's rebuild, by ``make views`` in the same build folder, before the own checks read them.

Slice: ``SIGNOFF PASS bisf_slice`` (27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record). A later ``signoff run signoff/bisf_slice.toml --release`` on the same build gave ``SIGNOFF PASS bisf_slice`` with 28 passed.

Top: ``SIGNOFF FAIL bisf_top`` (24 passed; failed: crossings, electrical; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record).

.. list-table::
   :header-rows: 1

   * - Check
     - Top, spine-26
   * - slack
     - pass (66 of 66): setup +12.0 ps at SS in ``func`` and ``bist``, +613 ps in ``shift``; hold +14.1 ps (FF), in every mode; 44,510 endpoints timed
   * - crossings
     - fail (11 of 13): ``scan_in`` into the scan head latches in ``func`` and ``bist`` had no ``[[crossing]]`` entry, because setup from ``scan_in`` is left out outside shift and the check then takes the input as asynchronous. The entry (scheme ``static``, commit 4293301) was added after the run, and ``signoff run --only crossings`` on the same layout with it passes
   * - electrical
     - fail (16 of 19): slew at SS over the 0.32 ns limit at 3 pins in every mode, the worst ``_15244_/A1`` at 0.355 ns: an ``INVx1`` drives 21 fF of wire over about 140 um to two OA222 gates. The cause first given here, hold buffers taken out by the setup ECO, was wrong: the net is behind ``test_mode``, which every mode holds constant, and it had this shape from placement on (``runs/signoff_fifth.rst``)
   * - clocks
     - pass (24 of 24): port skew 51.9 ps at the port registers, clock slew 29.1 ps
   * - ir
     - pass: VDD 1.957%, VSS 2.156% (15.1 mV), against 2.5%, fed at 896 points under the bump pads
   * - drc
     - open (pending, ``tool:``): M4.W.3, 10,285 markers in the 607 windows drawn, all on the SRAMs' M4 supply bars (``make check-sram-bars``: 10,285 of 10,285)
   * - the other 21
     - pass: size, structure, design, equiv, rtl, bench (miss latency 12, both write rates 32.0, BIST 5,155 cycles, 88 of 88), coverage (99.7% of lines, 99.0% of branches), gatesim, mutants (26 of 30, 17 of 20 in control), placement, lvs, power (524.9 mW), parasitics, corners, constrained, exceptions, sdc, grid, macros, routing, goals (die 298,714.8 um2 against 298,800)

The slice's figures are those of the earlier runs: setup met, hold +6.1 ps, drop 0.334% VDD and 0.414% VSS, 62.4 mW, 49,530 cells, coverage 99.8% and 99.5%, mutants 29 of 30 and 20 of 20, die 26,590.0 um2 against 26,600.

Own checks
----------

Every own check ran in the same ``make signoff``, on route-3 and spine-26. The run ended ``make signoff: failed: signoff-top gate-bist``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-slice``, ``scan-shift-unit``
     - pass: every chain of the slice and of the whole unit shifts on the routed netlists, and the cut chain fails alone
   * - ``reset-x``, ``reset-x-netlist``
     - pass on the RTL and on both netlists; the short reset fails as it must
   * - ``check-floorplan-slice``
     - pass: 55.8% at the floorplan, chains of 1,133 to 1,134 flops
   * - ``check-cells-slice``, ``check-cells-top``
     - pass: 0% SLVT of 49,530 and 37,331 cells
   * - ``check-physical``
     - pass: outline 1.298:1 at 52.8%, channels 9.882 to 10.026 um with no cell, slice skew 16.8 ps, top skew 27.3 ps (FF), ``clock_levels`` 55.8 ps against 73.4 ps allowed, drop 2.292% VDD and 2.570% VSS for both levels together
   * - ``check-sram-bars``
     - pass: 10,285 of 10,285 markers of M4.W.3 on SRAM pin shapes
   * - ``flat-timing``
     - pass in all 9 sessions (``func``, ``shift``, ``bist`` at SS, FF, TT): setup +0.0 ps at SS in ``func`` and ``bist`` with no endpoint below 0, hold +33 ps at SS and +11 ps at FF, +11 ps in ``shift`` (``runs/flat_timing.rst``)
   * - ``gate-bist``
     - failed in the run: its bad case with an unknown read bit was caught at a valid output in cycle 6040, ahead of the ring's read of ``BIST_RESULT``, where the verdict script looked for it, so the main run did not start. With the verdict mended (commit c52f0a5) ``make gate-bist`` on the same build passed: both bad cases refused, 88 of 88 macros passed in 5,155 cycles, 212 ring flits checked with no unknown
   * - ``check-views``
     - pass: both abstracts, the Liberty of both levels at SS, FF and TT within 1.45 ps of the layout (3 ps allowed), the SPEF of every corner equal to sign-off's
   * - ``equiv-views``
     - pass: the routed netlists of both levels equivalent to the RTL through their synthesized netlists

Not run
-------

``signoff run --release`` of the top was not run: its release bars allow nothing open, and the top's DRC item stays open as a ``tool:`` row. The full top sign-off was not repeated with the crossing entry, nor with a slew repair after the setup ECO, for lack of time; the layout that the committed flow builds is spine-26, the layout of this run.
