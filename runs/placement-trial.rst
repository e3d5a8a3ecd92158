Placement trial
===============

This run takes the RTL at commit 203f305 (``LANES`` = 32) through synthesis, the floorplan, the scan
swap, global placement, scan stitching, repair at SS and detailed placement. Timing is with ideal
clocks, 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates. You repeat it with ``make report picture check-floorplan
equivalence``, and the whole took under a minute on 8 threads.

.. image:: placement-trial.png
   :width: 480

Lane count
----------

The lane count sets the size, so the RTL was synthesized at all three values. The counts include the
ten SRAMs and the 102 clock gates.

=====  ======  =========  ==============================
LANES  Cells   Registers  Slack by synthesis's estimate
=====  ======  =========  ==============================
16     31,104  6,222      +4 ps
32     43,400  8,286      +1 ps
64     65,934  12,414     +2 ps
=====  ======  =========  ==============================

At 32 lanes the count comes nearest 50,000, so the outline was derived there. The same core would
start at 72% with 64 lanes and at 48% with 16.

Outline
-------

``flow/derive_outline.py`` took the first synthesis at 32 lanes: 6,313.8 um2 of standard cells,
589.3 um2 more once 8,084 flip-flops become scan cells, and 5,793.5 um2 of SRAMs. At 56% and 1.2:1
that gives 3,055 sites by 509 rows, a core of 164.970 x 137.430 um inside a die of 169.290 x
141.750 um. The RTL has grown by about 100 cells since, and the scan-inserted netlist of this run
starts at 56.03%.

Results
-------

=================================  ===============  ===============================
Figure                             After synthesis  After detailed placement
=================================  ===============  ===============================
Standard cells (taps aside)        43,390           45,190
Setup WNS at SS                    -84 ps (1)       +11.2 ps
Setup TNS at SS                    -8.1 ns (1)      0
Hold WNS, ideal clocks             not timed        -10.5 ps (TNS -0.27 ns)
Global placement overflow          (none)           0.0985
Design area with SRAMs and taps    12,799 um2 (2)   12,953 um2, 57%
SLVT share of the cells            (none)           9.2%
=================================  ===============  ===============================

(1) Synthesis's own report, with wires by fan-out. (2) After the scan swap, at the floorplan.

The worst setup path is the lane accumulator, as the requirements foresaw::

    u_lanes.gen_lane[31].u_lane.imag1[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.2  936.0   11.2 (MET)
    u_power.top_middle[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  936.7  923.1   13.6 (MET)

It runs from the broadcast sign register through a select and a ripple of ``FAx1`` cells into the
24-bit accumulator. Repair left +20 ps, and legalization took 9 ps of it. Hold is not repaired
before the clock tree, so its misses are expected here.

The floorplan check passed all eight of its checks, and the stitched netlist after global placement
is equivalent to the RTL with ``scan_en`` held at 0. The early sign-off run on that DEF passed lock,
placement, sdc, constrained and exceptions in both modes.

Faults met on the way
---------------------

The first power grid left every cell cut off::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (168.4260, 140.6790) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run horizontally, so the M6 straps never crossed the mesh and their vias to M8 could
not be made. The M6 straps now join the M9 mesh through stacked vias, and both grids check whole.

With the test pins free, the flow also timed ``test_mode`` to ``cfg_ack`` through the cfg_rst_n
bypass as a crossing with 4.5 ns of output delay, which no layout can meet. That path is bounded like
the reset itself, in the flow alone, because sign-off holds ``test_mode``.

The flow stopped once on ``s_axis_tuser[*]``, which matched nothing, because synthesis writes the
one-bit bus as a scalar. The constraints and the pin settings now name ``s_axis_tuser*``.

Not checked
-----------

No clock tree, routing, hold repair or parasitic extraction was run, so the slacks carry no clock
skew and no extracted wire. The sign-off crossings check, tried by hand on this layout, failed on the
resets in mode ``func``: synthesis builds the reset synchronizer's test bypass as a consensus
multiplexer (``OA222``) whose redundant term keeps a structural path from ``rst_n`` to the clock gate
enables even with ``test_mode`` held at 0. The same multiplexer written as AND and OR gates came out
as the same cell, because synthesis keeps a glitch-free shape behind an asynchronous input. The bypass
therefore needs kit cells placed in ``reset_sync``, or another structure, and no change was made here.
