Spare cells
===========

Both grades now carry spare cells in their base layers, so that a change of
function such as ECO 1 can be made in metal. ``flow/spares.tcl`` places them at
the end of the global placement stage, and the settings of the stage Placement
in ``flow/settings.tcl`` give the mix and the pitches. Both grades were built
to the final layout and GDS with 4 threads::

    make BUILD=build/spares final gds
    make GRADE=1g25 BUILD=build/spares_1g25 final gds

The figures below come from those two folders, built with the spare settings of
commit 68fd43d and the clock tree stage of commit f315d9e, and are compared
with release 1.1 (``build/flow`` and ``build/flow_1g25``, commit adfba49).
Synthesis gave the same netlist as release 1.1 in both grades.

.. image:: spare-cells.png
   :width: 300

Islands
-------

Each island is two rows high. It holds 4 NAND2x1, 6 NOR2x1, 2 INVx2, one each
of AOI22x1, OAI22x1, XOR2x1 and BUFx4, and one SDFHx1 scan flip-flop, all LVT,
behind one TIELOx1 that holds every input low. Outputs are left open. Islands
stand on a grid of 20 um whose outer points lie on the core edges, and on a
grid of 14 um over the middle 90% of the cells of ``u_regs``, ``u_seq``,
``u_loops``, ``u_report`` and ``u_power``. Each point moves to the nearest place
on two rows that is clear of the taps, the SRAM halos, 1.08 um beyond each
SRAM's pin face, and the boxes of each unit's SRAMs with their halos.

The islands are FIRM, as the SRAMs are, so that detailed placement, the repairs
and the routed ECO work round them. The logic spares, the tie cells and the tie
nets are dont_touch. The flip-flops are not, because the tree builder must move
their clock pins. They are clocked from ``clk``, with D low and SE on
``scan_en``, and the scan stitch puts them on chains 0 to 14. ``cfg_clk`` has no
spare flip-flop. The scan restitch of the clock tree stage now leaves dont_touch
cells alone, since it removed every buffer and inverter that drove nothing.

Sizing
------

ECO 1 needs 46 cells at seven sites (``eco/eco1/demand.txt``): 2 SDFHx1,
13 NAND2x1, 19 NOR2x1, 5 INVx2, 1 AOI22x1, 2 OAI22x1, 2 XOR2x1 and 2 BUFx4. The
power unit's site alone takes 26 of them. ``make check-spares`` gives each
demanded cell the nearest free spare of its kind, first for ECO 1, then for a
second change of the same demand moved to every place on a 5 um grid where all
its sites fall on rows. It fails if any spare lies farther than 20 um from its
site.

The first sizes were tried on the 1.0 GHz placement. The first four rows were
judged against the demand of five sites that ECO 1 had first, the last two
against the present one. Where a row gives 90%, the dense regions span the
middle 90% of each unit's cells, elsewhere the middle half.

=================================  =======  =====  =====  ==========  ===========
Mix (flop, NAND2, NOR2, INV) and   Islands  Cells  Share  ECO 1       Second
pitches                                                   farthest    farthest
=================================  =======  =====  =====  ==========  ===========
2, 2, 2, 2; 15 and 10 um           87       1,131  2.5%   19.3 um     44.4 um
1, 4, 6, 2; 18 and 14 um           84       1,512  3.3%   10.4 um     25.3 um
1, 3, 6, 2; 20 and 14 um           81       1,377  3.0%   13.8 um     27.9 um
1, 4, 6, 2; 20 and 14 um, 90%      95       1,710  3.8%   15.6 um     19.5 um
1, 4, 5, 2; 20 and 14 um, 90%      95       1,615  3.5%   16.0 um     20.6 um
1, 4, 6, 2; 20 and 14 um, 90%      95       1,710  3.8%   14.8 um     19.6 um
=================================  =======  =====  =====  ==========  ===========

The places that limit every mix lie at the core edges, in the strip between the
core's west edge and the capture pair, and beside the register file and the
report, where ECO 1 has already taken the nearest spares. A share near 2% held
ECO 1 but left a second change 44 um from its spares, so the share was let rise
to 3.6% of the final standard cells, and the floorplan check holds it between 2
and 4.5%.

Results
-------

=====================================  ============  ============  ============  ============
Figure                                 1.0 GHz       1.0 GHz       1.25 GHz      1.25 GHz
                                       release 1.1   spares        release 1.1   spares
=====================================  ============  ============  ============  ============
Standard cells, final                  45,690        47,471        52,104        51,725
Spare cells (islands)                  none          1,710 (95)    none          1,872 (104)
Standard cell area, final              7,280 um2     7,468 um2     7,854 um2     7,855 um2
Starting utilization                   55.65%        56.48%        56.34%        57.25%
Final utilization                      57.24%        58.06%        59.77%        59.77%
Setup, flow's final report             +19.0 ps      +31.0 ps      +13.5 ps      +11.7 ps
Hold, flow's final report              +6.5 ps       +4.4 ps       +4.6 ps       +4.7 ps
SLVT share                             10.6%         10.7%         20.6%         16.6%
ECO 1, farthest spare                  none          14.8 um       none          8.2 um
Second change, farthest spare          none          19.6 um       none          19.7 um
=====================================  ============  ============  ============  ============

The starting utilization with spares counts the spares' area with the
scan-inserted netlist. Spares by kind are 380 NAND2x1, 570 NOR2x1, 190 INVx2,
95 each of AOI22x1, OAI22x1, XOR2x1, BUFx4, SDFHx1 and TIELOx1 at 1.0 GHz, and
416, 624, 208 and 104 of each other kind at 1.25 GHz. Global route ended with
no overflow in both grades. Every spare of the final DEF stands where global
placement put it, with its master and orientation. Both grades' netlists after
the scan stitch are equivalent to the RTL, and all 8,378 and 8,387 scan
flip-flops, spares included, shift clean on 16 chains in the final netlists.

Clock trees
-----------

The spare flip-flops change the clk tree, and its figures move by several
picoseconds with any change of placement. With the flip-flop first in each
island the 1.0 GHz tree's mean arrival at the port registers was 198.3 ps at SS
on the flow's own extraction, below its window of 200.7 to 220.7 ps, so the
flip-flop stands last. Eleven orders of the island were then built to the final
layout in both grades with the clock tree stage of commit 3a32060, and none
passed the clock check in both grades. Every miss was either the clk mean
arrival at SS, 0.2 to 2.2 ps below its window, or the tree slew at SS at the
input of a leaf buffer on a gated clock net, 61 to 73 ps against 60 ps. With
the committed order the 1.25 GHz grade failed on the second::

    Worst clk tree slew at clkbuf_leaf_0__008867_/A, at a clock pin u_capture.u_stream_gate.u_cell/CLK
    FIGURE clk_tree_slew_func_SS_ps 64.4 max 60 FAIL

Net ``_008867_`` is the output of the clock gate ``u_power.u_best_gate``
(ICGx1, which the platform bars from sizing), and it drove two BUFx6f leaf
buffers. The clock tree stage of commit f315d9e gives such a gate a buffer of
its own. Rebuilt from the clock tree stage on, both layouts pass ``make
checks`` with the flow's own extraction: scan, reset, cell mix and every clock
figure at SS, TT and FF in both modes. At SS the clk tree slew is 54.0 and
51.9 ps, and the clk mean arrival 204.1 and 212.0 ps, at 1.0 and 1.25 GHz.

Sign-off's ``slack`` and ``clocks`` checks were run on both layouts, with the
level's configuration pointed at the build folder
(``signoff run ... --only slack,clocks``):

========  ===========================  ===========================
Grade     Release 1.1, setup and hold  Spares, setup and hold
========  ===========================  ===========================
1.0 GHz   +24.4 ps, +6.2 ps            +36.9 ps, +4.4 ps
1.25 GHz  +19.5 ps, +4.2 ps            +17.2 ps, +3.7 ps
========  ===========================  ===========================

Both checks passed in both grades: slack 36 of 36 items and clocks 16 of 16.

Not checked
-----------

The whole sign-off was not run, nor DRC, LVS, power or drop, on either
layout. The base digests are not recorded yet. ``make
base-digest-check-fails`` wrote a digest of the layout in each build folder,
before the last rebuild from the clock tree stage, moved one standard cell one
site east in a copy of its final DEF, and the check named the group of 128
instances that holds it. On the unchanged 1.25 GHz layout the same check
passed. The router draws M1 and V1 to V6 in the base and in a trial
route of ECO 1 on a layout with spares, and never V0, so the digest takes the
front-end layers and V0.

Release layouts
---------------

The release 1.2 bases were rebuilt in clean clones and signed off whole with
``make signoff SIGNOFF_ARGS=--record`` and ``make GRADE=1g25 signoff
SIGNOFF_ARGS=--record`` at commit 2f3e422. That commit adds to the flow above
two fixes of the scan chains (run record *Release 1.2*) and, in the grade
alone, the raised clock leaves of the port registers (run record *Clock arrival
at the port registers*); the 1.0 GHz base is the one first signed off at
197961d, with the same final DEF. Their cost against release 1.1's sign-off:

=====================================  ===========  ===========  ===========  ===========
Figure                                 1.0 GHz      1.0 GHz      1.25 GHz     1.25 GHz
                                       release 1.1  release 1.2  release 1.1  release 1.2
=====================================  ===========  ===========  ===========  ===========
Standard cells, final                  45,690       47,745       52,104       52,510
Spare cells (islands)                  none         1,710 (95)   none         1,872 (104)
Standard cell area (sign-off)          7,183.8 um2  7,387.8 um2  7,757.2 um2  7,797.6 um2
Starting utilization, spares included  55.65%       56.48%       56.34%       57.25%
Final utilization                      57.24%       58.14%       59.77%       59.95%
Setup, SS                              +24.4 ps     +37.7 ps     +19.5 ps     +16.8 ps
Hold, FF                               +6.2 ps      +4.8 ps      +4.2 ps      +5.6 ps
Power at the workload                  63.92 mW     64.15 mW     80.98 mW     80.57 mW
SLVT share                             10.60%       10.19%       20.58%       14.82%
=====================================  ===========  ===========  ===========  ===========

Both runs ended SIGNOFF PASS, and the project's checks passed. The
floorplan check gives the spares 3.75% and 3.88% of the placed standard
cells, and every island clear of halos, pin channels and gaps.

The mean clock arrivals at the port registers, from the project's clock check
on sign-off's parasitics in those runs, with the distance to the nearer edge
of each window (release 1.0's figure within 10 ps) in brackets:

==============  ===============  ==============  ==============
Clock, grade    SS               TT              FF
==============  ===============  ==============  ==============
clk, 1.0        209.5 (8.8) ps   159.4 (8.9) ps  132.9 (8.9) ps
cfg_clk, 1.0    106.0 (8.9) ps   77.8 (8.9) ps   62.9 (8.0) ps
clk, 1.25       213.5 (7.2) ps   161.8 (8.7) ps  134.3 (9.7) ps
cfg_clk, 1.25   106.2 (9.1) ps   78.0 (8.7) ps   63.0 (7.9) ps
==============  ===============  ==============  ==============

Every mean lies at least 7.2 ps inside its window, against the 3 ps that the
base revision aimed at. The grade's first release 1.2 base, at commit 197961d,
had ``clk`` at 217.9 ps at SS, 2.8 ps inside, because the spare flip-flops
deepened its tree; the raised leaves won that margin back.
