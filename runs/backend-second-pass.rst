Back end, second pass
=====================

This run takes the committed flow from a clean build through synthesis, placement, the clock tree,
routing, the routed ECO, fill, the final database and the GDS merge, and then runs the whole sign-off
once. It closes in the committed floorplan and repair scripts the misses that the first pass found in
copies. The flow took under two minutes on 8 threads and the sign-off about 20 minutes. You repeat it
with ``make signoff``.

.. image:: backend-second-pass.png
   :width: 480

SRAM rows
---------

The SRAMs' signal pins are 24 nm tall on M4, whose tracks lie 48 nm apart from 12 nm, and the rows are
270 nm tall. Eight rows (2.16 um) is the shortest distance that is a whole number of both, and the core
edge itself lies on a track (2.16 um is 45 pitches). The floorplan therefore snaps every SRAM's row
offset to a multiple of eight rows. That moves the lower banks 1.08 um down, the upper banks 0.54 um
down and the reference banks 0.27 um up, and keeps the arrangement, the orientations, the halos and
the outline. Starting utilization stays 55.67%.

The floorplan check gained a test that reads the M4 pin rows of each macro from its LEF and the M4
tracks from the DEF. It passed on this layout and failed on a copy of the placed DEF with one
reference bank moved up by one row::

    PASS  macro tracks: 10 of 10 SRAMs with every M4 pin row on a track
    FAIL  macro tracks: 9 of 10 SRAMs with every M4 pin row on a track, off: u_ref.u_bank0.u_sram

Detailed routing found an access point on every pin and ended with no violation.

Power grid
----------

The grid keeps the first pass's trial in full: M5 and M6 straps at 5.4 um, M7 straps of 0.544 um at
10.8 um joined from M6 at a cut pitch of 0.34 by 0.08 um and to M8, in place of the stacked vias from
M6 to M9 whose landings broke M7.W.2. With that grid alone the two reference banks stayed 22 mV down.

The drop map of that trial shows why. The analysis feeds a macro's current into each M4 supply pin at
the macro's centre, and each reference bank draws 3.8 mW (the 1 mW estimate and 2.8 mW from its
Liberty view) on 14.6 by 6 um, eight times the density of a capture bank, through eight 96 nm pins
a net. Only three 0.12 um M5 straps a net crossed each bank, one V4 cut at each crossing, and the
nearest M9 straps stood 10 um east and west of the banks, with no M8 strap over them::

    M4,86.0520,104.1120,M4,87.2350,104.1120,6.262e-04    centre to the nearest M5 strap
    M5,86.0520,102.3300,M5,86.0520,104.1120,9.585e-04    down the M5 strap to M6
    M5,86.0520,107.8440,M6,86.0520,107.8440,1.378e-03

Own M5 straps over the SRAMs had made it worse in the first pass, because a macro grid cuts the core
straps over its macro and that grid had no way up of its own. The reference banks now have a macro
grid of their own from M5 to M8 (M5 0.408 um at 2.16 um, M6 0.288 um at 1.5 um, M7 0.544 um at
2.16 um, M8 1.0 um at 4.0 um) joined to M9, and the M9 mesh is offset by half a pitch so that one VDD
and VSS pair runs straight over both banks. The M5 width stays under the deck's 0.48 um and the M8
straps keep the 1 um spacing of wide M8. A static analysis of the same powers on the first pass's
placement gave these drops before the flow was run:

=====================================  =============  ==============
Grid                                   Worst (VDD)    Reference bank
=====================================  =============  ==============
First pass's trial                     22.3 mV        22.3 mV
Wide M5 and M6 over the banks alone    17.4 mV        17.4 mV
Own grid to M8 under a shifted M9      12.0 mV        4.8 mV
=====================================  =============  ==============

Port buffers and hold
---------------------

The repair stage now buffers every port before it repairs slew and setup (121 inputs and 197 outputs,
``BUFx3`` in SLVT). The flow leaves the test pins free of case analysis, so these are buffered too.

Before repair at the clock tree, 525 scan inputs and 85 data inputs missed hold at FF, and 1,142
more scan inputs lay between 0 and the old 5 ps margin. Hold repair now frees the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) for its own step, and the clock tree and global route stages repair to
the 2 ps margin that the routed ECO already used. On the same placement that cut the hold cells from
5,078 to 4,730, of which 4,530 are delay cells. The extracted hold slack at FF was +7.1 ps at the
ECO (+8.5 ps with the old margin), so the ECO had nothing to repair, and sign-off measured the same.
Most of the cells still sit on scan paths between neighbouring flip-flops, where the capture clock
comes later than the launch clock. Ordering each chain by clock arrival after the tree would remove
more of them, and was not tried.

Results
-------

Stages time both corners with 5% OCV. Before detailed routing the wires are estimated, and the ECO and
the final stage extract them. Cells exclude taps and fillers.

=======================  ======  =========  ========  ===========  =========  =====  =====
Stage                    Cells   Setup WNS  Hold WNS  GR overflow  Route DRC  Util.  SLVT
=======================  ======  =========  ========  ===========  =========  =====  =====
Clock tree, repaired     49,017  +17.4 ps   +2.0 ps   (none)       (none)     59%    8.3%
Global route             50,458  +15.9 ps   +7.6 ps   0            (none)     59%    8.1%
Routed ECO, final (1)    50,458  +17.8 ps   +7.1 ps   0            0          59%    8.1%
=======================  ======  =========  ========  ===========  =========  =====  =====

(1) The ECO found hold and setup met on the extracted wires, and changed nothing.

Sign-off
--------

Slack passed in both modes at all three corners, with no negative total:

=====  ======  ===========  ========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ========
func   SS      +19.7 ps     +19.9 ps
func   TT      +156.0 ps    +12.5 ps
func   FF      +228.2 ps    +6.6 ps
shift  SS      +7,487.7 ps  +19.9 ps
shift  TT      +7,623.0 ps  +12.5 ps
shift  FF      +7,696.2 ps  +6.6 ps
=====  ======  ===========  ========

The worst setup path runs from ``m_axis_tready`` to ``u_report.m_axis_tlast``, and the worst hold path
between two words of the report FIFO at FF. Static drop passed on both rails, worst at a capture bank,
and the reference banks now lie at 4.8 mV (VDD) and 5.2 mV (VSS)::

    PASS  ir   drop/VDD 1.29 % (8.1 mV at u_capture.u_bank2.u_sram), drop/VSS 1.24 % (7.8 mV)

==========================  ===========  ===========
Figure                      First pass   Second pass
==========================  ===========  ===========
SRAM pins off their tracks  1,178        0
Drop, worst (VDD)           7.9%         1.29%
Drop at the reference bank  50.1 mV      4.8 mV
M7.W.2 markers              46           0
Ports without a buffer      54           0
Hold cells                  4,849        4,730
Setup WNS, func SS          +32.0 ps     +19.7 ps
Hold WNS, func FF           +5.7 ps      +6.6 ps
==========================  ===========  ===========

The first pass's figures after routing came from a copy whose floorplan already had the SRAM rows of
this run. Setup at SS is 12 ps lower, and its worst path now starts at a port and passes that port's
new buffer, as in the first pass's trial with port buffers (+16.4 ps at the final stage).

Placement, grid, macros, routing, LVS, DRC, power, static drop, slack, clocks, electrical, parasitics,
corners, constraints, exceptions, the equivalence and RTL match, structure, crossings, size, and the
design, bench and coverage checks all passed on this layout. The first whole run was stopped once DRC
had passed, and the whole sign-off was run again with ``--record``, which wrote the first row of the
sign-off record and ended::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ssb_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked
-----------

The deck ran on 51 of the 255 DRC windows. The project's own checks (``make checks``) were not run on this
layout. The grid variants were
compared by a static analysis of the first pass's layout with that run's powers, not by sign-off.
Reordering the scan chains by clock arrival after the tree was not tried.
