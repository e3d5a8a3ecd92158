ECO 1
=====

ECO 1 adds the full-scale flag, STATUS[7] (``FULL``) and bit 36 of report
beat 0, to the base layout of each grade by wiring free spare cells. No cell
is added, moved, resized or removed, and no filler changes. The levels are
``ssb_tracker_eco1`` and ``ssb_tracker_1g25_eco1``. The figures below come
from the release 1.2 runs: ``make ECO=eco1 signoff SIGNOFF_ARGS=--record`` and
``make GRADE=1g25 ECO=eco1 signoff SIGNOFF_ARGS=--record``, each in a clean
clone at commit 112e420, which rebuilt the base from nothing, found it equal
to its recorded digest, applied the ECO and signed it off. The bases are those
of the base sign-offs at commit 197961d (run record *Release 1.2*).

.. image:: eco1-nets.png
   :width: 400

The picture shows the 90 rerouted nets of the 1.0 GHz ECO layout in green over
the dimmed layout, drawn by ``make ECO=eco1 eco-picture`` from the release
layout; ``eco1-nets-1g25.png`` shows the grade's. The power unit's site lies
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
DEF. ``flow/eco_compare.py`` then holds the result to the base, and ``make
ECO=eco1 eco-compare-fails`` shows it rejecting a moved cell and a moved clock
wire. From ``reports/metal_only.rpt`` and sign-off's ``frozen`` check:

=====================================  =============  =============
Figure                                 1.0 GHz        1.25 GHz
=====================================  =============  =============
Cells added, removed, resized, moved   0, 0, 0, 0     0, 0, 0, 0
Nets rerouted (sign-off ``frozen``)    90             90
New nets                               44             44
Other nets and clock nets changed      0, 0           0, 0
Wire of the rerouted nets, M2 and M3   328 to 68 um   262 to 72 um
Wire of the rerouted nets, M4 to M7    566 to         436 to
                                       1,551 um       1,414 um
V7, M8, V8 and M9                      unchanged      unchanged
=====================================  =============  =============

Held wires fill most of M2 and M3 near the pins, so the rerouted nets climb to
M4 to M6. The layers that changed are M2 to M7 and the vias V1 to V6.

Timing and power
----------------

Sign-off of each base (commit 197961d) and of its ECO layout (commit 112e420),
with sign-off's own parasitics:

============  ============  ============  =============  =============
Figure        1.0 GHz base  1.0 GHz       1.25 GHz base  1.25 GHz
                            ECO 1                        ECO 1
============  ============  ============  =============  =============
Setup, SS     +37.7 ps      +37.6 ps      +18.3 ps       +18.8 ps
Hold, FF      +4.8 ps       +4.8 ps       +7.0 ps        +7.2 ps
Power         64.15 mW      64.15 mW      80.62 mW       80.62 mW
Static drop   1.28%         1.28%         1.60%          1.60%
============  ============  ============  =============  =============

The worst paths through the new logic, from the ECO's own timing report on
its own extraction (``reports/eco_timing_func.rpt``), end at
``u_regs.access_read_data[7]``: +90.7 ps at SS at 1.0 GHz, and -3.5 ps at SS
in the grade, where that extraction reads the ECO's long nets slower than
sign-off does. Sign-off's timing of the same layout finds no path in the
grade below +18.8 ps, so that report is pessimistic by at least 22 ps on this
path. The next worst ends at ``u_report.m_axis_tdata[36]`` (+239.9 and
+77.0 ps). Hold on the new paths is +33 ps or more at FF in both grades.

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

Clock trees
-----------

The project's clock check on sign-off's parasitics passes on the 1.25 GHz ECO
layout. On the 1.0 GHz ECO layout it fails one figure: the clk slew at a
clock pin at FF is 41.2 ps against 40 ps, at ``u_power.u_part_gate.u_cell/CLK``,
where the base reads 38.7 ps. That pin hangs on the leaf net
``clknet_leaf_14_clk``, whose wiring is the same in the base and the ECO
layout (a comparison of its DEF record). Sign-off's FF parasitics of the two
layouts, read net by net, give the cause:

=========================================  =========  =========
Capacitance of ``clknet_leaf_14_clk``, fF  Base       ECO 1
=========================================  =========  =========
Total                                      17.73      18.77
To ground                                  14.92      14.69
Between nodes of the net itself            0.94       2.47
To ``net2692``                             0.15       none
To ``clknet_leaf_39_clk``                  0.37       0.21
To the rerouted nets                       none       0.07
=========================================  =========  =========

``net2692`` is one of the rerouted nets. In the base it ran for 3.5 um in the
M7 track beside the leaf net's M7 wire, 96 nm away; the ECO took it
elsewhere. With that track empty, the extraction lists 1.5 fF more between
nodes of the leaf net itself, which the timer counts as load. The rerouted
nets' own coupling to the leaf net is 0.07 fF. So the slew comes from a wire
that left, not from wires that came, and a reroute that keeps the ECO's wires
a spacing away from clock wires would not mend it; the first reading of this
item, which blamed the new wires, was wrong. The ECO must destroy and reroute
every touched net's wire, and the base leaves that pin 1.3 ps below its limit,
so no metal-only remedy was found. The item stands in the pending list. Why the
extraction adds the net's self-capacitance where the neighbour left was not
traced further.

The mean clock arrivals at the port registers move by 1 ps or less against the
bases. The grade's figures at the release commit are in the run record
*Release 1.2*.
