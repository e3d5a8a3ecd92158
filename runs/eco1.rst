ECO 1
=====

ECO 1 adds the full-scale flag, STATUS[7] (``FULL``) and bit 36 of report
beat 0, to the base layout of each grade by wiring free spare cells. No cell
is added, moved, resized or removed, and no filler changes. The levels are
``ssb_tracker_eco1`` and ``ssb_tracker_1g25_eco1``. The figures below come
from the release 1.2 runs: ``make ECO=eco1 signoff SIGNOFF_ARGS=--record`` in
a clean clone at commit 2f3e422 and ``make GRADE=1g25 ECO=eco1 signoff
SIGNOFF_ARGS=--record`` in one at commit 1cc5327. Each rebuilt the base from
nothing, found it equal to its recorded digest, applied the ECO and signed it
off. The bases are those of the base sign-offs at commit 2f3e422 (run record
*Release 1.2*). The 1.0 GHz ECO layout is the same as in the first release 1.2
runs at commit 112e420; the grade's base changed with its raised clock leaves,
and its ECO with it.

.. image:: eco1-nets.png
   :width: 400

The picture shows the 90 rerouted nets of the 1.0 GHz ECO layout in green over
the dimmed layout, drawn by ``make ECO=eco1 eco-picture`` from the release
layout; ``eco1-nets-1g25.png`` shows the grade's 102, drawn from a copy of
its release layout (equal final DEF and GDS). The power unit's site lies
north of the reference banks, the register file and the report at the
north-east corner.

Patch
-----

``eco/eco1/patch.v`` holds 46 cells of the spare kinds. Its ports are pins of
the base named by register instance and pin, and the two D pins that it
breaks. ``eco/eco1/demand.txt`` gives the count of each kind by site.

==================  ======  =====  ====  ===  =====  =====  ====  ===  =====
Site                SDFHx1  NAND2  NOR2  INV  AOI22  OAI22  XOR2  BUF  Total
==================  ======  =====  ====  ===  =====  =====  ====  ===  =====
power               2       6      12    4    1      1      0     0    26
finish_repeater     0       0      0     0    0      0      0     1    1
flag_repeater       0       0      0     0    0      0      0     1    1
regs                0       4      5     0    0      0      0     0    9
read_data           0       0      0     0    0      0      1     0    1
report              0       3      2     1    0      1      0     0    7
report_data         0       0      0     0    0      0      1     0    1
Total               2       13     19    5    1      2      2     2    46
==================  ======  =====  ====  ===  =====  =====  ====  ===  =====

A first patch joined each new term to its old D by an inverter and an OAI22.
On a 1.25 GHz trial layout that left ``u_regs.access_read_data[7]`` 22.9 ps
short at SS. The old D is 0 whenever the new term is 1, so an XOR beside the
register now does the OR with one gate on the old path.

Spares used
-----------

The ECO script gives each patch cell the nearest free spare of its kind to
its site (``reports/eco_spares.rpt`` of each ECO folder). Distances are from
the site's centre to the spare, in um.

===============  =====  =====================  =====================
Site             Cells  1.0 GHz, spares and    1.25 GHz, spares and
                        distances              distances
===============  =====  =====================  =====================
power            26     islands 35, 36, 40;    islands 38, 39, 43;
                        2.8 to 16.9            4.3 to 10.5
finish_repeater  1      spare_3_buf0, 5.1      spare_13_buf0, 5.1
flag_repeater    1      spare_36_buf0, 3.3     spare_38_buf0, 5.9
regs             9      island 7; 5.6 to 8.5   islands 11, 20; 4.1
                                               to 6.3
read_data        1      spare_7_xor0, 5.8      spare_3_xor0, 5.2
report           7      islands 7, 26; 7.8     island 27; 2.5 to 5.7
                        to 9.5
report_data      1      spare_11_xor0, 2.8     spare_11_xor0, 3.8
===============  =====  =====================  =====================

The farthest spare is 16.9 um away at 1.0 GHz (``u_seen_or_hit`` on
``spare_40_nand2``) and 10.5 um in the grade, inside the 20 um that the
islands were sized for. ``full_seen`` and ``full_flag`` are the spare
flip-flops ``spare_36_flop0`` and ``spare_35_flop0`` (3.7 and 16.8 um) at
1.0 GHz, and ``spare_38_flop0`` and ``spare_39_flop0`` (5.6 and 9.7 um) in
the grade.

Route
-----

On a trial layout a plain incremental route moved the wire of three other
nets, one of them the clock net ``clknet_leaf_23_clk``. The flow therefore
routes in a session of its own from the DEF, with every untouched net held as
special wiring, and splices the touched nets' new wiring back into the edited
DEF. On the grade's base with the raised clock leaves, that route left 12 M2
end-of-line violations where four pairs of the ECO's nets meet at the pins of
spare island 39. Where the route leaves violations, the flow now frees the
untouched signal nets with wire within 0.5 um of one, never a clock net,
unwires them and routes again; in the grade one round freed 13 nets and
routed clean, and the final stage now stops on any violation that its rule
check finds. ``flow/eco_compare.py`` then holds the result to the base, and ``make
ECO=eco1 eco-compare-fails`` shows it rejecting a moved cell and a moved clock
wire. From ``reports/metal_only.rpt`` and sign-off's ``frozen`` check:

=====================================  =============  =============
Figure                                 1.0 GHz        1.25 GHz
=====================================  =============  =============
Cells added, removed, resized, moved   0, 0, 0, 0     0, 0, 0, 0
Nets rerouted (sign-off ``frozen``)    90             102, 13 of them
                                                      freed
New nets                               44             44
Other nets and clock nets changed      0, 0           0, 0
Wire of the rerouted nets, M2 and M3   328 to 68 um   395 to 73 um
Wire of the rerouted nets, M4 to M7    566 to         826 to
                                       1,551 um       1,935 um
V7, M8, V8 and M9                      unchanged      unchanged
=====================================  =============  =============

Held wires fill most of M2 and M3 near the pins, so the rerouted nets climb to
M4 to M6. The layers that changed are M2 to M7 and the vias V1 to V6.

Timing and power
----------------

Sign-off of each base (commit 2f3e422) and of its ECO layout (commit 2f3e422
at 1.0 GHz, 1cc5327 in the grade), with sign-off's own parasitics:

============  ============  ============  =============  =============
Figure        1.0 GHz base  1.0 GHz       1.25 GHz base  1.25 GHz
                            ECO 1                        ECO 1
============  ============  ============  =============  =============
Setup, SS     +37.7 ps      +37.6 ps      +16.8 ps       +16.8 ps
Hold, FF      +4.8 ps       +4.8 ps       +5.6 ps        +5.8 ps
Power         64.15 mW      64.15 mW      80.57 mW       80.57 mW
Static drop   1.28%         1.28%         1.60%          1.60%
============  ============  ============  =============  =============

The worst paths through the new logic, from the ECO's own timing report on
its own extraction (``reports/eco_timing_func.rpt``), end at
``u_regs.access_read_data[7]``: +90.7 ps at SS at 1.0 GHz and +28.8 ps in the
grade. The next worst ends at a spare flip-flop of the patch in the grade
(``spare_38_flop0``, +96.3 ps) and at ``u_report.m_axis_tdata[36]`` at
1.0 GHz (+239.9 ps). Hold on the new paths is +33 ps or more at FF at
1.0 GHz and +45.5 ps or more in the grade. On the grade's first ECO layout
(commit 112e420) the same report read -3.5 ps on the first path, where
sign-off found nothing below +18.8 ps; that layout is no longer released.

Function and proofs
-------------------

Both ECO sign-offs passed ``equiv`` against the patched RTL's own synthesis,
``rtl`` against the patched RTL, and ``bench`` and ``gatesim`` with the
patched testbench reading its cases from the patched copy (eleven runs, among
them ``full_flag``). ``lock`` passed in both. Mutants and coverage ran on the
patched design: 29 of 30 and 17 of 20 mutants caught, with the four survivors
of release 1.0, none in the new logic. A hand-planted fault that drops a
full-scale power in the last cycle of an update is not caught by any run; no
run produces a full-scale power in that cycle, because an update ends after
its last map write.

DRC windows
-----------

A draw of sign-off's deck checks 51 of the die's 255 windows. The windows
that hold wire of the rerouted nets (``make ECO=eco1 eco-drc-windows``) were
compared with the windows that each draw checked: the default draw of the
release sign-off, ``--seed`` 1 to 4, and further seeds, each run with
``signoff run ... --only drc --seed N`` in its own ``--out`` on the release ECO
layout. A further seed was kept only when the window list that it writes in
its first two minutes held a window not yet checked, and stopped otherwise.
Every kept draw passed with no judged marker. The 1.0 GHz draws ran on the
first release 1.2 ECO layout and the grade's on a copy of its release layout;
the final DEF and the GDS of each equal those of the release sign-off (the GDS
compared shape by shape).

========  =======  ======================  =========================  ==========
Grade     Windows  Draws kept              Draws stopped              Unchecked
========  =======  ======================  =========================  ==========
1.0 GHz   35       default, 1 to 6, 10,    7 to 9, 11, 13 to 17,      (10, 13)
                   12, 18                  19 to 40
1.25 GHz  34       default, 1 to 4, 6,     5, 7 to 9, 11, 13 to 40    (10, 13),
                   10, 12                                             (16, 14)
========  =======  ======================  =========================  ==========

The draws that checked each window of the 1.0 GHz ECO layout, by column and
row of the 17 by 15 grid from the south-west corner:
(7, 10) 2, 3, 5, 12; (15, 10) 1, 4, 5, 12; (7, 11) 5; (9, 11) 2, 4, 6, 12;
(10, 11) 2; (11, 11) 2, 5, 6; (12, 11) 6; (13, 11) 4, 5; (14, 11) default, 2,
4, 5; (15, 11) default, 2, 4, 10, 12, 18; (16, 11) 12, 18; (7, 12) 3, 4, 5;
(8, 12) 4; (9, 12) 1, 2; (10, 12) 6, 12; (11, 12) 1, 3, 4, 6, 12; (12, 12)
default, 1, 3, 4, 10, 18; (13, 12) default, 18; (14, 12) default, 2, 3, 10,
12, 18; (15, 12) 1, 3, 6, 18; (16, 12) 1, 2, 12; (7, 13) 3, 6, 10, 12; (8, 13)
2, 4, 6; (9, 13) 3, 4, 5, 18; (11, 13) default, 3, 4, 5, 10, 12, 18; (12, 13)
1, 4, 5; (13, 13) default, 2, 3, 4, 5, 6, 12; (14, 13) default, 10; (15, 13)
default, 1, 2, 5, 10; (7, 14) 3; (8, 14) 5; (9, 14) 18; (14, 14) 10; (15, 14)
2, 4.

The draws that checked each window of the 1.25 GHz ECO layout: (9, 8) 2;
(10, 8) default, 2, 3, 6, 12; (9, 9) default, 4, 10, 12; (9, 10) 1, 6; (9, 11)
2, 6, 12; (10, 11) 2; (11, 11) 2; (12, 11) 6; (13, 11) 4; (14, 11) default, 2,
4; (15, 11) default, 1, 2, 4, 10, 12; (16, 11) 12; (7, 12) 3, 4; (8, 12) 4;
(9, 12) 2; (10, 12) 3, 6, 12; (11, 12) 1, 3, 4, 6, 12; (12, 12) default, 1, 3,
4, 10; (13, 12) default; (14, 12) default, 2, 3, 10, 12; (15, 12) 1, 3, 6;
(16, 12) 1, 2, 12; (8, 13) 2, 4, 6; (9, 13) 3, 4; (10, 13) none; (11, 13)
default, 3, 4, 10, 12; (12, 13) 1, 4; (13, 13) default, 2, 3, 4, 6, 12;
(14, 13) default, 10; (15, 13) default, 1, 2, 6, 10; (16, 13) 1, 6; (14, 14)
10; (15, 14) 2, 4; (16, 14) none.

No draw of the 41 tried in each grade chose window (10, 13), nor, in the
grade, window (16, 14) at the north-east corner. At 1.0 GHz the first holds
3,051 cells, 2,995 of them fillers; in the grade the second holds 1,641
fillers among 1,738 cells. Across the kept draws the windows never chosen are
those over the SRAMs and those of mostly fillers, so the draws appear to pass
over windows with little logic. The project's own window DRC stands in there
(``make ECO=eco1 eco-window-drc ECO_DRC_WINDOWS=10,13`` and ``make GRADE=1g25
ECO=eco1 eco-window-drc ECO_DRC_WINDOWS="10,13 16,14"``):
it clips the window with a 1 um border out of the ECO's GDS and the base's,
runs the kit's deck on both, and fails on a marker inside the window that the
base lacks. On the 1.0 GHz ECO layout both clips of window (10, 13) held the
same 1,105 markers. In the grade the base's clips held 1,419 and 570 markers
and the ECO's 1,413 and 570. No marker was new in any window. On the 1.0 GHz
layout, ``make ECO=eco1 eco-window-drc-fails`` plants a 20 nm square of M4 in
the window, and the check then fails with three new markers (M4.W.1 and
M4.W.5). The router's own rule check of each whole ECO layout
(``reports/eco_final_drc.rpt``) found no violation.

Clock trees
-----------

The project's clock check passes on the 1.25 GHz ECO layout at every corner in
both modes. The mean clock arrivals at the port registers move by 1 ps or
less against the bases; the grade's ``clk`` mean at SS is 213.7 ps, 7.0 ps
inside its window.

On the 1.0 GHz ECO layout of release 1.2 the check failed one figure: the
``clk`` slew at a clock pin at FF, 41.2 ps against 40 ps, at
``u_power.u_part_gate.u_cell/CLK``, where the base reads 38.7 ps. Release
1.3 closes it in metal (section Clock pin slew).

Clock pin slew
--------------

Reading of the parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's FF parasitics of the base and of the release 1.2 ECO layout were
written by ``signoff run ... --only parasitics``, each in its own ``--out``,
on layouts rebuilt at commit 256ea54 and equal to their release digests, and
read net by net. The pin does not hang on ``clknet_leaf_14_clk``, as the
release 1.2 record had it, but on ``clknet_leaf_0_clk``. That net is driven
by ``clkbuf_leaf_0_clk`` and also feeds the inputs of the leaf buffers 11 to
14, three other clock gates and an SRAM clock buffer. Its wiring is the same
in both layouts, and it runs as a 42 um M6 trunk at y = 122.192 um from
x = 70.16 um to 112.34 um.

===========================================  =========  =========
Capacitance of ``clknet_leaf_0_clk``, fF     Base       ECO 1
===========================================  =========  =========
Total                                        18.23      19.98
To ground                                    11.64      11.97
To other nets                                6.59       8.01
To ``_01183_``                               1.11       none
To ``_01184_``                               0.14       0.74
To ``_01185_``                               none       2.02
===========================================  =========  =========

All three are nets that the ECO reroutes. In the base ``_01183_`` ran in the
second M6 track above the trunk for 24 um. In the ECO ``_01185_`` runs in the
track next to it (y = 122.256 um) for 17 um and ``_01184_`` in the second
track for 16 um. The added capacitance therefore joins nodes 28 and 30 of the
leaf net, on its trunk, to node 22 of ``_01185_`` and node 78 of ``_01184_``.
It comes from wires that came, so the remedy is to keep those two nets off
the tracks beside the trunk. ``net2692`` has no coupling to
``clknet_leaf_0_clk`` in either layout, so the remedies that the plan drew
from the release 1.2 reading (``net2692`` keeping its base track, another
touched net or a supply shield taking that track) cannot move this pin, and
they were not tried.

The release 1.2 reading of ``clknet_leaf_14_clk`` also counted a coupling
as capacitance between the net's own nodes. Read again, that net gains
1.71 fF to node 72 of the rerouted ``_01186_``, whose new M6 wire runs for
14.4 um in the track next to the leaf net's M6 wire at y = 120.400 um. Its
clock pins read up to 39.7 ps at FF in the ECO layout
(``u_ref.gen_read[1].u_read_gate.u_cell/CLK``, 38.1 ps in the base).

Attempts
~~~~~~~~

Each attempt is a metal change after the ECO's route: a level's clearance
file (``eco/eco1/clearance_ssb_tracker_eco1.txt``) names nets to unwire and
route again around the held wiring, with routing blockages over the tracks
beside the named clock net's wires from M4 up (``flow/eco_clear_route.tcl``).
The blockages exist only in that route, and the final rule check of the whole
layout runs without them. Each layout was judged with ``signoff run ...
--only parasitics,slack,clocks,electrical,routing,frozen,lvs`` in its own
``--out`` and the project's clock check on those parasitics.

=======  ==================================  ==================  ==========  ==========  ==========
Attempt  Change                              Net's load at FF    Pin slew,   Worst clk   Result
                                                                  ``part``    pin slew,
                                                                  gate, FF    FF
=======  ==================================  ==================  ==========  ==========  ==========
Base     release layout                      18.23 fF            38.67 ps    38.7 ps     pass
ECO 1    release 1.2 ECO layout              19.98 fF            41.16 ps    41.2 ps     fail
1        ``_01186_`` rerouted, one track     leaf 14: 17.87 fF   41.16 ps    41.2 ps     fail
         blocked each side of                (18.77 before)
         ``clknet_leaf_14_clk``
2        ``_01184_`` and ``_01185_``         18.48 fF            38.69 ps    39.6 ps     pass
         rerouted, two tracks blocked each
         side of ``clknet_leaf_0_clk``
=======  ==================================  ==================  ==========  ==========  ==========

Attempt 1 followed the release 1.2 reading. It took 0.9 fF off
``clknet_leaf_14_clk`` and brought that net's worst pin from 39.7 to 38.3 ps,
but the failing pin did not move, which showed that it hangs on another net.
Attempt 2 followed the reading above. ``_01185_`` now runs eight tracks and
``_01184_`` four tracks above the trunk, the leaf net carries 18.48 fF, and
the failing pin reads 38.69 ps, as in the base. The worst clock pin is then
``u_ref.gen_read[1].u_read_gate.u_cell/CLK`` on ``clknet_leaf_14_clk`` at
39.63 ps, 0.4 ps inside the limit, in both modes. At SS the worst clock pin
reads 49.7 ps against 60 ps. Attempt 2 is kept, and attempt 1's change is
not, because the check passes without it.

The remedy reroutes two of the 90 nets that the ECO already reroutes, so the
metal-only check still finds no cell added, removed, moved or resized, 90
nets rerouted and no clock net changed, and sign-off's ``frozen``,
``routing``, ``lvs``, ``slack`` (+37.6 ps setup, +4.8 ps hold), ``clocks``
and ``electrical`` passed on it. The 1.25 GHz ECO level has no clearance
file and runs the commands of release 1.2. The 1.0 GHz ECO layout's digest
differs from its release 1.2 digest in 21 groups: the DEF's regular nets on
M2 to M6 and their vias VIA12 to VIA56, and the GDS's M1 to M6 and V1 to
V5. M7 and everything above it, the cells, the pins and the supply wiring
are unchanged. The digest was recorded again from this layout, so the level
is signed off, handed off and checked in its DRC windows again for release
1.3 (run record *Release 1.3*).
