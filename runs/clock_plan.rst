Clock plan between the levels (spine-20 to spine-26)
====================================================

On spine-19 the slices' clock pins were reached by a trunk of BUFx16f repeaters 110 um apart, and the top's own register trees hung from the ``clk`` port behind a chain of 16 BUFx4f delay buffers (and 8 to 9 more added on the routed database) that held them back to the slices' registers. Launch and capture shared nothing but the port's wire, so each side's 5% derate applied to the whole 0.6 to 0.7 ns clock path. The delay buffers also speed up with the corner while the trunk, mostly wire, does not: balanced at SS, the top's registers came 45 ps late at SS in the final layout and 20 ps early at FF.

Findings
--------

* A trunk stage is mostly its buffer's own delay. On OpenROAD's extraction of spine-19 at SS, each BUFx16f stage over 110 um of wire took 57 to 63 ps, and the far slices' pins were 444 to 507 ps after the port. A split buffer that drove both 196 um legs took 80 ps and gave the next stage an 88 ps slew, after which that stage took 133 ps (spine-20's first trial).
* The wide non-default rule of the trunk was never applied: the router writes wide rules on M6 and M7 at the least width, as taper, because the cuts under them must be as wide as the metal. The rule was dropped, and the trunk runs on M6 and M7 at the normal width (``clock_layers`` M6-M7).
* Balanced at one corner, delay buffers leave the other corner off by their own scaling: each BUFx4f took 16 ps at SS and 9 ps at FF on the routed top. With the top's trees hung from the trunk, the gap before any delay buffer was 113 ps at SS and 112 ps at FF, and 8 delay buffers turned that into -30 ps and +35 ps.
* The tree builder spent skew on timing: spine-20's tree left the read ingress 35 ps ahead of the write ingress entries at FF (34.8 ps of skew at the top's registers).

Changes
-------

* Trunk repeaters at most 150 um apart, each leg of the split with its own (``trunk_span``).
* The top's register trees hang from the output of the trunk's second repeater (``register_tree_tap``), about 150 ps from the port at SS, with a return leg of trunk repeaters to the trees' root. The levels share the trunk up to that repeater, and trunk stages rather than delay buffers make up most of the balance.
* The tree builder's skew is bounded at 20 ps (``cts_max_skew``).
* The routed database's balance (``flow/top_eco.tcl``) works on OpenROAD's extraction on the mean of the slow and fast gaps, and can take delay buffers out as well as add them.

Results
-------

``make check-clock`` now reads OpenROAD's extraction of both levels, as sign-off does. The spine-19 column is the figure of the third sign-off, on the layout tool's extraction. The spine-26 column is from ``make check-clock`` on spine-26's final database with OpenROAD's extraction (the extraction of ``flow/extract_rcx.tcl``) and the slice's sign-off parasitics. Hold buffers are counted by ``make hold-classes`` (``scripts/hold_classes.tcl``) on the final databases, each buffer by the shortest path through it in ``func`` (a buffer with no such path is on a path of scan shift alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - spine-19
     - spine-26
   * - Top registers on ``clk``, SS (min, mean, max)
     - 667.8, 675.4, 699.0 ps
     - 644.2, 650.1, 668.0 ps
   * - Top registers on ``clk``, FF
     - 383.5, 391.1, 404.6 ps
     - 414.8, 423.8, 442.1 ps
   * - Slice clock pins, SS, layout tool's extraction
     - 420.1 to 422.8 ps
     - 377.5 to 393.4 ps
   * - Slices' registers, SS (by the view)
     - 612.7 to 648.5 ps
     - 612.2 to 664.3 ps
   * - Skew of the top's registers (``clock_top_skew``, 30 ps)
     - 31.2 ps
     - 27.3 ps (FF)
   * - Offset between the levels (``clock_levels``)
     - 86.3 ps against 72.6 ps allowed
     - 55.8 ps against 73.4 ps allowed
   * - Delay buffers ahead of the top's trees on ``clk``
     - 25
     - 6
   * - Hold buffers at the top (shift, port inputs, between the levels, top registers)
     - 6,974 (2,659, 2,936, 1,257, 122)
     - 5,608 (3,072, 2,429, 29, 78)
   * - Hold buffers in the slice (shift, port inputs, slice registers)
     - 2,297 (264, 1,726, 307)
     - unchanged (route-3)

Spine-20 and spine-21 are the new plan on spine-19's netlist: spine-20 without the skew bound (top skew 34.8 ps), spine-21 with it (28.3 ps, ``clock_levels`` 51.3 ps against 70.0). Spine-22 to spine-26 add the write request port register and the slice views written on sign-off's extraction. Spine-22 missed setup by 43.7 ps on OpenROAD's extraction from the scan head latches into the chains' first SI pins in ``func`` (the latches pass the late ``scan_in`` on, behind the hold buffers that shift needs), and by 7.2 ps on the slice-3 ``idle`` wire. Spine-24 takes setup from ``scan_in`` out of ``func`` and ``bist`` (hold kept) and repairs the rest in the setup ECO on OpenROAD's extraction (sign-off's slack group: -4.2 ps at ``birsp_valid[3]``). Spine-25 keeps 10 ps of setup in hand in that ECO (sign-off's slack group: setup +11.4 ps, hold +13.9 ps). Spine-26, the layout kept, leaves out hold from ``clk`` to the D pins of ``ring_clk`` scan flops in shift, whose D takes no data with SE at 1 (``runs/flat_timing.rst``); on OpenROAD's extraction it meets setup by 11.9 ps and hold by 14.1 ps. A layout's clock figures move by a few tens of picoseconds from one run to the next: the top's registers came 38 ps later at SS on spine-26 than on spine-24, and the offset between the levels stayed within 2 ps.

Not done
--------

The slice keeps its own tree, with the SRAMs' clock pins on it as the tree builder placed them; its layout (route-3) was not rebuilt, so its hold buffers are unchanged. The insertion delay at SS fell by about 60 ps only, because the trunk's stages are bound by the buffers' own delay at 0.63 V. The port inputs still take 2,441 hold buffers at the top.
