ECO 1 in metal on the spare layouts
===================================

ECO 1 adds the full-scale flag (STATUS[7] and bit 36 of report beat 0) to
the final layout of each grade by wiring free spare cells, with no cell
added, moved, resized or removed. This run built it on the layouts with
spare islands from ``build/spares`` and ``build/spares_1g25`` as they stood
at 15:30, copied into a folder of its own. The release bases in
``build/flow`` and ``build/flow_1g25`` did not yet hold spares, so no ECO
layout was built on them.

Patch
-----

``eco/eco1/patch.v`` holds 46 cells of the spare kinds. Its ports are pins
of the base, named by register instance and pin, and the two D pins that
it breaks. ``eco/eco1/demand.txt`` gives the count of each kind by site
with the sites' places on both release 1.1 layouts.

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

The first patch joined each new term to its old D by an inverter and an
OAI22. On the 1.25 GHz layout that left ``u_regs.access_read_data[7]``
22.9 ps short at SS, on a path that had +73.6 ps in the base. The old D is
0 whenever the term is 1, so an XOR at the register now does the OR with one
gate on the old path, and the same path keeps +13.7 ps.

Route
-----

A first trial routed the touched nets incrementally in the base's own
session. On a trial layout, the release 1.0 GHz layout with islands put in
place of fillers, the router moved the wire of three other nets, one of them
the clock net ``clknet_leaf_23_clk``. The flow therefore routes in a session
of its own from the DEF, in which every untouched net is held as special
wiring, and splices the new wiring of the touched nets back into the edited
DEF. ``flow/eco_compare.py`` then holds the result to the base: every cell
in its place, every untouched net's wire and the power grid unchanged.
``make ECO=eco1 eco-compare-fails`` shows it rejecting a moved cell and a
moved clock wire.

===================================  =========  =========
Figure                               1.0 GHz    1.25 GHz
===================================  =========  =========
Nets rerouted                        90         90
New nets                             44         44
Other nets changed, clock nets       0, 0       0, 0
Rerouted wire on M2 and M3, um       264 to 64  232 to 60
Rerouted wire on M4 to M7, um        604 to     461 to
                                     1,563      1,397
DRC windows that hold rerouted wire  30         38
===================================  =========  =========

Held wires block most of M2 and M3 near the pins, so the rerouted nets
climb to M4 to M6. The DRC windows are those of sign-off's deck, 17 by 15
over the die (``make ECO=eco1 eco-drc-windows``).

Timing and proofs
-----------------

Worst slack of the paths that end at the four new or changed registers, on
the ECO's own extraction, in ps:

===================================  ===========  ==========  ===========  ==========
Endpoint                             1.0 GHz SS   1.0 GHz FF  1.25 GHz SS  1.25 GHz FF
                                     setup        hold        setup        hold
===================================  ===========  ==========  ===========  ==========
full_seen (spare flip-flop)          +273.6       +34.3       +115.1       +36.4
full_flag (spare flip-flop)          +251.6       +36.4       +92.6        +43.8
``u_regs.access_read_data[7]``       +50.4        +48.1       +13.7        +47.8
``u_report.m_axis_tdata[36]``        +222.0       +58.2       +123.8       +62.3
===================================  ===========  ==========  ===========  ==========

The shift mode has the same hold slacks and over 9 ns of setup slack.
``signoff run --only frozen,equiv,rtl,slack`` on a copy of each grade's ECO
configuration with the spare layout as the frozen start passed all four
checks: cells added, removed, resized and moved 0, nets rerouted 90, V7 to
M9 unchanged, setup +26.9 ps and hold +5.4 ps at 1.0 GHz, setup +11.6 ps and
hold +3.3 ps at 1.25 GHz. ``make ECO=eco1 eco-equivalence`` proved the ECO
netlist of each grade EQUIVALENT to the patched RTL.

Not run: the whole sign-off of either ECO level, its DRC and LVS among
them, and the project's checks on the ECO layouts.
