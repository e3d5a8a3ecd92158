Back end, first pass
====================

This run takes the placed design at 32 lanes through the clock tree, global and detailed routing, the
routed ECO, fill, the final database and the GDS merge, and then runs the whole sign-off once. The
back end took under two minutes on 6 threads and the sign-off about 20 minutes. You repeat it with
``make -f Makefile -f flow/backend.mk signoff``.

.. image:: backend-first-pass.png
   :width: 480

Floorplan copy
--------------

On the committed floorplan, detailed routing stops before it starts::

    [ERROR DRT-0073] No access point for u_ref.u_bank0.u_sram/rd_out[0] (fakeram7_64x28).
    1178 pins have none ... 1178 pins of blocks lie on no track of their layer

The SRAM pins are 24 nm tall on M4, whose tracks lie 48 nm apart from 12 nm. The floorplan places
each SRAM exactly on a row, and rows of 270 nm bring a pin back onto a track only every eight rows
(2.16 um). The banks stand 60, 226 and 375 to 407 rows above the core edge, so every pin lies a quarter
to a half pitch off its track. Global routing does not see this, and the committed placement routes
globally with no overflow (setup +12.3 ps, hold +5.4 ps on the global routes).

To reach sign-off, the whole flow was run once more in a copy of the repository whose floorplan
rounds each SRAM's row offset to a multiple of eight rows. That moves the lower banks 1.08 um down,
the upper banks 0.54 um down and the reference banks 0.27 um up. All figures below come from that copy. The floorplan itself is not
changed here.

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree is built and put back on the register tree
afterwards. On the placement trial's database, hanging each SRAM pin straight on the leaf net of its
nearest flip-flop gave that leaf an edge of 104 ps, and the broadcast register behind it launched 83 ps after the lane registers that
capture from it::

    330.2   clock network delay (propagated)    u_lanes.bus_a0[1]$_DFF_P_/CLK   slew 104.0
    247.6   clock network delay (propagated)    capture clock, u_lanes.gen_lane[6]...
    -60.9   slack (VIOLATED)

Each SRAM now gets its own copy of that leaf's buffer on the same parent net, and the worst setup
path before repair improved from -60.9 ps to -23.5 ps. The trunk nets carry a rule of double
spacing. A rule of double width was tried first, but the router wrote 5,360 um of it as taper,
because ASAP7's vias cannot follow a wider wire, so only the spacing is kept.

Both trees are bounded at 30 ps of skew. Sign-off measures 19.5 ps of skew on ``clk``, a mean arrival
of 241 ps at SS (177 ps at TT, 141 ps at FF), port registers within 7.8 ps of the mean, and clock pins
at 26.9 ps of slew at TT.

Results
-------

The stages time both corners with 5% OCV. Before detailed routing the wires are estimated; the ECO
and the final stage extract them. Cells exclude taps and fillers.

=====================  ======  =========  ========  ===========  =========  ========  =====
Stage                  Cells   Setup WNS  Hold WNS  GR overflow  Route DRC  Util.     SLVT
=====================  ======  =========  ========  ===========  =========  ========  =====
Clock tree, as built   45,108  -50.8 ps   -60.2 ps  (none)       (none)     (none)    6.5%
Clock tree, repaired   48,718  +23.4 ps   +6.0 ps   (none)       (none)     59%       7.1%
Global route           49,715  +16.3 ps   +6.0 ps   0            (none)     59%       6.9%
Detailed route         49,715  +26.3 ps   -2.6 ps   0            0          59%       6.9%
Routed ECO, final      49,914  +26.2 ps   +5.6 ps   0            0          59%       6.9%
=====================  ======  =========  ========  ===========  =========  ========  =====

The first row is the tree before any repair, with the port budgets already on its mean arrival. On the
placement trial's database the worst setup paths at that point ran from ``rst_n`` to the handshake
outputs through the reset synchronizers' test bypass, which only the flow times, because sign-off
holds ``test_mode``. The ECO added 199 hold buffers and routed 465 nets again. Hold repair placed
4,849 buffers in all, and 3,166 of them lead to a scan input, on paths between neighbouring
flip-flops whose slack after the tree lies between 0 and the 5 ps margin.

Sign-off
--------

The whole run ended ``SIGNOFF FAIL`` with 24 checks passed. Slack passed in both modes at all three
corners, and the total negative slack is zero everywhere:

=====  ======  ===========  ========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ========
func   SS      +32.0 ps     +23.3 ps
func   TT      +171.6 ps    +14.5 ps
func   FF      +243.4 ps    +5.7 ps
shift  SS      +7,532.0 ps  +23.3 ps
shift  TT      +7,658.2 ps  +14.5 ps
shift  FF      +7,727.7 ps  +5.7 ps
=====  ======  ===========  ========

The worst setup path runs from ``m_axis_tready`` to ``u_report.fifo_count[2]``, and the worst hold
path from ``cfg_addr[12]`` to its request register at FF. Routing, LVS, clocks, grid, crossings,
equivalence, the RTL match and the gate-level bench passed. These failed::

    FAIL  ir           fail drop/VDD: 7.9452 % (at most 2.5), 50.1 mV at u_ref.u_bank1.u_sram (87.235, 106.8)
                       fail drop/VSS: 7.4627 % (at most 2.5), 47 mV at u_ref.u_bank1.u_sram (87.235, 106.416)
    FAIL  drc          fail rule/M7.W.2: 46 of 'Max. horizontal width of M7 : 640nm' at (158.76, 69.66) ...
    FAIL  electrical   fail port_buffers: 54 ports meet logic with no buffer or pad between: cfg_ack, ...
    FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
    ERROR record       error run: runs/signoff.csv has no row for ssb_tracker

The drop is worst at the two reference banks (41 and 50 mV), whose M4 supply pins meet few of the
sparse M5 straps, but the standard cells also reach 19 mV, so the grid is short everywhere. The M7
markers sit where M6 straps join the M9 mesh: the via array from M6 leaves a landing 1.39 um wide on
M7, where the deck allows 0.64 um. The ports listed lack a buffer because no stage inserts one. None of
the three is in the back-end stages, and each needs a change in the floorplan or repair scripts.

Grid and port buffers
---------------------

Two more copies tried the changes that these failures ask for, in the floorplan and repair scripts,
and were judged with ``--only``. The first added M7 straps of 0.544 um at a pitch of 10.8 um, joined
M6 to M7 (cut pitch 0.34 by 0.08 um), M7 to M8 and M8 to M9 in place of the stack from M6 to M9,
halved the pitch of the M5 and M6 straps to 5.4 um, and put a buffer on every port before repair.
The second also gave each SRAM its own M5 straps at 2.16 um, joined to M6.

======================  ==========  ===============  ===============
Figure                  First pass  Straps, buffers  SRAM straps too
======================  ==========  ===============  ===============
Drop, worst (VDD)       7.9%        3.6%             4.5%
Drop at standard cells  19.1 mV     9.4 mV           (not taken)
M7.W.2 markers          46          0                0
Ports without a buffer  54          0                (not taken)
Setup WNS, final stage  +26.2 ps    +16.4 ps         +21.5 ps
Hold WNS, final stage   +5.6 ps     +5.1 ps          +5.2 ps
======================  ==========  ===============  ===============

With the denser straps only the two reference banks stay over 2.5% (22.6 and 20.9 mV). Each draws
3.8 mW in the drop analysis, the 1 mW estimate and 2.8 mW from its Liberty view, through M4 supply
pins that span 14.6 um. Straps of their own over all SRAMs made the drop worse, so the reference banks
need another way up from M4.

Not checked
-----------

The committed floorplan was not routed, so nothing after global routing rests on it. The run ended
on 51 of 255 DRC windows. ``record`` needs a first run with ``--record`` on a layout that is meant to
stand, which this copy is not.
