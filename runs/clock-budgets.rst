Clock tree budgets
==================

The specification now gives the clock trees limits (*SSB sync tracker
specification*, section Clock trees), and the project's clock-tree check holds
the final layout to them for both clocks, at SS and FF, in both modes. The
limits are kept in ``checks/clock_limits.tcl``, one row a figure, in the order
of the specification's table. The check ran on the second back-end pass's
final layout (``build/pass2/14_final``), once with its own extraction and once
with sign-off's parasitics from that pass (``signoff/parasitics/SS.spef`` and
``FF.spef``). The run changed no layout, so its row in ``runs.csv`` repeats
the sign-off figures of the second pass.

What the check measured before
------------------------------

The 45.6 ps of ``clk`` skew and 218.7 ps of insertion delay in *RTL freeze*
were timed with no wire parasitics at all. The extraction in the check
annotated nothing that the timer reads (54,364 drivers without parasitics
after it), and a placement estimate made before the timing graph was built was
dropped the same way, with no warning in either case. The figures were the
tree's cell delays on pin loads alone, which leaves a tree that was balanced
with its wires unbalanced.

The check now builds the graph first, writes the extracted SPEF and reads it
back, and fails a clock where any net of its tree carries no wire
capacitance. It also measured only ``func`` before. In ``shift`` the timer
passes no clock edge through a clock gate whose enable is held, so 7,184 of
8,202 ``clk`` flip-flops had no arrival. The check now lifts the case analysis
of the test pins for the measurement, since the tree and its loads are the
same in both modes.

Results on the second pass
--------------------------

``make -k check-clocks CHECK_DIR=build/clocks_work/rcx
CLOCK_DEF=build/pass2/14_final.def`` (own extraction) and the same with
``SPEF_SS`` and ``SPEF_FF`` set to sign-off's parasitics
(``build/clocks_work/spef``). The figures are the same in ``func`` and
``shift``.

=============================  =====  ==================  ==================
Figure                         Limit  Own extraction      Sign-off SPEF
=============================  =====  ==================  ==================
``clk`` insertion delay, SS    300    295.8 pass          303.3 FAIL
``clk`` insertion delay, FF    180    172.2 pass          180.2 FAIL
``clk`` skew, SS               50     17.3 pass           17.3 pass
``clk`` skew, FF               30     14.3 pass           14.2 pass
``clk`` tree slew, SS          60     56.6 pass           62.3 FAIL
``clk`` tree slew, FF          40     42.8 FAIL           50.3 FAIL
``cfg_clk`` insertion, SS      300    141.3 pass          143.0 pass
``cfg_clk`` insertion, FF      180    79.0 pass           80.2 pass
``cfg_clk`` skew, SS           70     1.1 pass            1.2 pass
``cfg_clk`` skew, FF           30     4.1 pass            3.6 pass
``cfg_clk`` tree slew, SS      60     47.0 pass           47.2 pass
``cfg_clk`` tree slew, FF      40     22.5 pass           22.8 pass
=============================  =====  ==================  ==================

All values are in ps. The layout of the second pass fails the new limits in
two places. The latest ``clk`` pin at both corners is an SRAM clock pin
(``u_map.u_bank2`` and ``u_capture.u_bank1``), which the flow hung on the tree
beside a leaf after the tree was built. The latest flip-flop arrives at
293.9 ps at SS and 170.1 ps at FF on sign-off's parasitics, within both
limits. The worst slew is at ``clkbuf_leaf_3__08949_/A``, on the trunk below
the clock gate ``u_derot.u_shadow_gate``, where one buffer drives eight leaf
buffers. Own extraction and sign-off's differ by up to 7.5 ps at SS. Sign-off times
with its own parasitics, so its column is the one to go by. The check reads
them where ``SPEF_SS`` and ``SPEF_FF`` name them and extracts its own
otherwise. On this layout ``make checks`` now fails the clock trees either
way, so the project's checks step of ``make signoff`` fails too until the tree
is mended.

The skew gap
------------

The tree builder was bounded at 30 ps and reported 14.2 ps for ``clk``
(CTS-0901), and forecast that routing might add 24.1 ps (CTS-0912). Sign-off
itself reports a ``clock_skew_ns`` of 17.3 ps, which equals the flip-flop skew
measured here without derates. No sign-off figure showed 45.6 ps. The parts
of the gap at SS, timed in a session on the same layout and constraints that
picked the pins and settings listed:

==================================================================  ======  =========
Pins, parasitics and derates (SS, ``clk``)                           Skew    Insertion
==================================================================  ======  =========
Tree builder, flip-flops, its placement estimate (CTS-0901)         14.2    306.9
Old check, flip-flops and SRAMs, no wires, derated                  45.6    218.7
Flip-flops, placement estimate with the kit's mean RC, derated      51.5    403.0
Flip-flops, own extraction, no derates                              17.3    287.5
Flip-flops, own extraction, derated                                 18.2    301.9
Flip-flops and SRAMs, own extraction, derated                       26.9    310.6
Flip-flops, SRAMs and clock gates, own extraction, derated          142.0   310.6
Flip-flops and SRAMs, sign-off SPEF, derated                        28.0    318.4
Flip-flops and SRAMs, own extraction, derated, at FF                24.1    180.9
==================================================================  ======  =========

Routing added 3.1 ps to the builder's flip-flop skew, well under its forecast.
The 5% late derate adds 5% of the arrival spread (0.9 ps). The SRAM pins add
8.7 ps, because the builder never saw them. Counting the clock-gate pins adds
over 100 ps, because the builder feeds each gate early on purpose (CTS-0927:
129.1 ps ahead of the last register). The placement estimate with the kit's
mean wire RC overstates both figures, since the tree is routed on the upper
layers. With extracted parasitics the flip-flop skew is 17.3 ps at SS and
14.3 ps at FF, inside the builder's bound, so the specification leaves the
20 ps between that bound and the SS limit for routing and repair.

Failing demonstration
---------------------

``make check-clocks-fails CHECK_DIR=build/clocks_work/fails
CLOCK_DEF=build/pass2/14_final.def FLOORPLAN_DEF=build/pass2/3_scan_swap.def``
runs three bad inputs, and the check fails on each as it must. The floorplan
has no tree. The final layout is read with a clock-path slew limit of 1 ps
added to the constraints. Last, the final layout is read with a delay
assigned to the second-level buffer ``clkbuf_2_0__f_clk``, which drives a
quarter of the ``clk`` tree, and with the ``clk`` insertion and skew limits
raised to 350 and 100 ps, which the layout as built meets, so that only the
planted delay can fail them. This run planted 150 ps:

.. code-block:: text

   FIGURE clk_tree_func_SS none FAIL
   FIGURE clk_tree_slew_func_SS_ps 56.6 max 1 FAIL
   FIGURE clk_insertion_func_SS_ps 402.1 max 350 FAIL
   FIGURE clk_skew_func_SS_ps 131.9 max 100 FAIL

A copy of the layout with that buffer swapped for the hold buffer HB1xp67 was
tried first. Its routed wires miss the smaller cell's pins, so the extraction
wrote a net with no connections, and the timer refused the SPEF. That case
was dropped for the assigned delay.

The case now plants 200 ps. The release layout's tree is built from SLVT
buffers, and in ``make checks-fail`` on that layout (run record *Release
1.0*) 150 ps took the ``clk`` insertion delay only to 343.0 ps, inside the
raised limit. The check still failed the skew (141.1 ps), but the case, which
expects both figures to fail, stopped with an error. With 200 ps,
``make check-clocks-fails`` on the release layout rejected the planted branch
on both figures:

.. code-block:: text

   FIGURE clk_insertion_func_SS_ps 393.0 max 350 FAIL
   FIGURE clk_skew_func_SS_ps 191.1 max 100 FAIL

The 200 ps case was not run on the second pass's layout.

Not checked
-----------

The derivations take the clock-to-Q and hold figures of the SDFHx1 from the
kit's Liberty and from sign-off's hold paths, and the hold-cell delays from the
Liberty at one scan-input load. Local skew between flip-flops that share a
path was not measured separately. The layout that the next back-end pass
builds, with each SRAM clocked 50 ps ahead of its registers, was not measured.
The parts table was timed with a session script kept in the build folder,
which is not committed. The ``shift`` figures rest on lifting the test pins'
case analysis, so they equal those of ``func`` by construction.
