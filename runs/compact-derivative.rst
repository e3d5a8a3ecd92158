Compact derivative
==================

``ssb_tracker_compact`` is the 1.0 GHz design with ECO 1's function in its
netlist, on a die of 19,448 um2 against the 23,997 um2 of
``ssb_tracker_eco1`` (*SSB sync tracker specification*, section Compact
derivative). It is built by ``make DERIVATIVE=compact`` from ECO 1's patched
copy of the design, with the scripts and constraints of the 1.0 GHz block and
its own settings in ``flow/compact.tcl``. The floorplan was designed again
from the data flow and chosen over four trials at global route. The
derivative's sign-off at commit 256ea54 passed every check but ``record``,
which needs the row that a ``--record`` run writes, and every project check
passed, the clock check against the margins of a new base.

.. image:: compact-placement.png
   :width: 300

The picture shows the placed layout of the chosen trial. The capture pair
stands as two columns near the west edge, the map pair lies as a row of two
back-to-back pairs against the north edge, and the reference banks stand at
the head of the lane region, east of the capture pair.

Outline
-------

``make DERIVATIVE=compact outline`` runs the outline script on the synthesis
of the patched copy at a starting utilization of 70%, with the spares at the
1.0 GHz base's share of the core (187.0 um2 of 22,672 um2, 0.825%). The
standard cells take 6,222.9 um2, the scan swap adds 604.0 um2 and the SRAMs
5,793.5 um2, so the core needs (6,222.9 + 604.0 + 5,793.5) / (0.70 - 0.00825)
= 18,244 um2, which the placement grid rounds to 2,740 sites by 457 rows. The
result is committed as ``flow/outline_compact.tcl``.

========  ===========  ===========  ============  ======
Outline   Width        Height       Area          Aspect
========  ===========  ===========  ============  ======
Core      147.960 um   123.390 um   18,256.8 um2  1.199
Die       152.280 um   127.710 um   19,447.7 um2  1.192
========  ===========  ===========  ============  ======

The die lies inside the locked cap of 20,400 um2 and the aspect band of 1.15
to 1.25 at the first attempt. The project's floorplan check holds the starting
utilization in the band of 68 to 72% (69.97% with the spares) and the spares'
share, and the project's cell check reads 69.13% on the floorplan before the
spares are placed.

Floorplan
---------

The released arrangement does not fit. With both SRAM pairs kept as columns
at the west and east edges, about 36 um would be left between their halos,
and the lanes alone would fill about 86% of those rows. The lane array, the
derotator and the power unit were given a budget of about 65% of their
region at placement instead, and the macros were placed to leave them that
room. The capture pair stays a column pair near the west edge, ahead of the
derotator. The map pair, behind the power unit, becomes a row of two
back-to-back pairs along the north edge at the east end, with a 10.8 um pin
channel between them. The reference banks stand 10.8 um east of the capture
pair's pin channel at the head of the lane array. Every macro is R0 or MY, and
the pins keep the released edges, layers and order, scaled to the die by
``flow/scale_pins.py``. The region of the lanes, the derotator and the power
unit is the core east of the capture pair's halo and south of the map row's
(``lane_region`` in ``flow/compact.tcl``).

Trials
------

Each trial was taken through global placement, scan stitching, repair and
global route with 4 threads, and judged by the global route's overflow and
congestion map, the layout picture, the density of the lane region (``make
DERIVATIVE=compact region-density``, cell area over the rows that can hold
cells, without SRAMs, halos and taps) and the worst setup slack at SS in the
flow's own timing, with scan flops, clock gates, OCV and uncertainty in.
Only the chosen trial was routed.

=====  ==========================================  ==============  =======  ======  ======
Trial  Change and reason                           Overflow        Lane     Setup,  Setup,
                                                   (first pass /   region   placed  global
                                                   after repair)            ps      route ps
=====  ==========================================  ==============  =======  ======  ======
1      map pair as a row 10.8 um below the north   8 gcells /      67.7%    +3.5    -8.7,
       edge, capture pair 10.8 um from the west    5 edges                          +10.9
       edge, density 0.72                                                           after
                                                                                    repair
2a     map row flush with the north edge, since    1 gcell /       68.3%    +12.8   +21.5
       the strip above it overflowed where only    2 edges
       M6 crosses the SRAMs; capture 13.5 um from
       the edge and map 8.1 um from the east edge
       to open the pin channels
2b     2a with placement spread by routing demand  1 gcell /       68.3%    +5.8    +20.2
                                                   0 edges
3a     2b at a target density of 0.69 (chosen)     0 / 0           67.5%    +8.4    +19.3
3b     2a at a target density of 0.69, without     0 / 0           67.4%    +10.5   +13.9
       the routing-demand spreading
=====  ==========================================  ==============  =======  ======  ======

.. image:: compact-congestion-trial1.png
   :width: 300

Trial 1's congestion map shows the hot strip between the map row and the
north edge: the north pins and the map pair's pins compete for the few
horizontal tracks over the SRAMs, where only M6 crosses them. With the row
flush with the edge the strip is gone, and the remaining hot spots lie at the
SRAMs' pin faces.

.. image:: compact-congestion.png
   :width: 300

Trial 3a left no overflow after either pass, and was chosen over 3b for its
setup margin at global route. The lane region holds 67.5% at placement, short of the budget's "about
65%". The whole core's free rows hold 67.4%, so no arrangement of the same
macros could bring the region much lower. The routed layout showed no DRC
violation at the router and no antenna violation, with a setup slack of
+26.6 ps and a hold slack of +8.1 ps in the flow's own timing.

The released settings serve the derivative for the supply straps, the spare
grid and the clock tree, as the sign-off figures below show. The straps keep
their pitch, since the drop is 1.41% against 2.5%. The spare islands keep
their pitch, and ``make DERIVATIVE=compact check-spares`` finds 1,530 spares
in 85 islands, ECO 1's farthest spare 11.8 um away and a second change's
farthest 15.5 um away, within 20 um. The tree and repair settings leave
every clock figure more than 5% inside its limit.

Sign-off
--------

``make DERIVATIVE=compact signoff`` in a work tree at commit 256ea54, with an
empty build folder, ended with 28 checks passed and ``record``
failed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ssb_tracker_compact: run once with --record, and commit it
    SIGNOFF FAIL ssb_tracker_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The release run with ``--record`` writes that row (run record *Release 1.3*).
The bench and gate simulation ran the patched cases, among them the case in
which ``p`` reaches 65,535 and ``FULL`` reads 1 (finding D1 of the design
review). The project's checks then passed: 16 chains shift clean, no control
output is unknown after reset, the starting utilization is in its band, the
SLVT share is 10.76%, and every clock figure lies inside the margins of a new
base. DRC passed in the default draw and in ``signoff run ... --only drc
--seed N`` for N = 1 to 4, each in its own ``--out``.

``make DERIVATIVE=compact check-clocks-margin-fails`` shows the margin at
work: with a clock pin set to 38.5 ps at FF the derivative's clock check
fails that figure against its 38 ps, while the specification's 40 ps passes
it.

Against ``ssb_tracker_eco1``
----------------------------

The compact's figures come from the sign-off and project checks above. Those
of ``ssb_tracker_eco1`` come from its release 1.2 sign-off at commit 2f3e422,
but for the densities, read by ``flow/region_density.py`` on the release 1.2
base's placed and final layouts over the rows between the capture and map
columns' halos, and the clock figures, read by the project's clock check on
the layout with ECO 1's clock clearance (run record *ECO 1*, section Clock
pin slew).

=====================================================  ======================  ======================
Figure                                                 ``ssb_tracker_eco1``    ``ssb_tracker_compact``
=====================================================  ======================  ======================
Die area                                               23,996.9 um2            19,447.7 um2
Starting utilization, spares included                  56.48%                  69.97%
Final utilization, cells and SRAMs over the core       58.14%                  71.94%
Final cell area over the rows that can hold cells      49.2%                   69.0%
Lane region at placement                               58.3%                   67.5%
Standard cells, final                                  47,745                  47,168
Wire length                                            287,595 um              283,400 um
Setup slack, SS                                        +37.6 ps                +36.3 ps
Hold slack, FF                                         +4.8 ps                 +6.2 ps
Power at the workload                                  64.15 mW                64.03 mW
Static drop, VDD and VSS                               1.28%, 1.24%            1.41%, 1.32%
SLVT share                                             10.19%                  10.76%
=====================================================  ======================  ======================

Clock figures in ``func``, with the limit that applies to each level (the
specification's for ``ssb_tracker_eco1``, the new base's 5% margin for the
compact). ``shift`` reads the same. TT has no limit.

==========================  ============  ============  ============  ============
Figure, ps                  eco1 SS       compact SS    eco1 FF       compact FF
==========================  ============  ============  ============  ============
clk insertion               242.8 (300)   238.3 (285)   157.4 (180)   153.5 (171)
clk skew                    24.6 (50)     22.5 (47.5)   18.5 (30)     17.5 (28.5)
clk slew, tree              54.4 (60)     51.6 (57)     40.0 (60)     39.8 (57)
clk slew, clock pins        49.7 (60)     37.1 (57)     39.6 (40)     26.2 (38)
cfg_clk insertion           112.7 (300)   136.8 (285)   67.9 (180)    82.7 (171)
cfg_clk skew                3.9 (70)      8.4 (66.5)    3.5 (30)      4.8 (28.5)
cfg_clk slew, tree          43.1 (60)     44.4 (57)     21.4 (60)     22.0 (57)
cfg_clk slew, clock pins    26.9 (60)     20.6 (57)     19.0 (40)     15.0 (38)
clk mean arrival            209.8         209.2         133.1         133.6
cfg_clk mean arrival        106.0         128.8         62.9          77.8
==========================  ============  ============  ============  ============

The closest figure to its margin is the ``clk`` tree slew at SS, 5.4 ps inside
57 ps. The ``cfg_clk`` tree reaches further, because the register port's
registers and the north pins lie farther apart on the smaller die, and its
mean arrival moves by 23 ps at SS against the 1.0 GHz levels. The mean
arrivals have no window for the derivative, since it is not a drop-in.

The views built by ``make DERIVATIVE=compact handoff`` passed the view
check: every one of 7,572 arcs lies within 0.86 ps of the flat block (2 ps
allowed), at ``dfe_valid`` clock to output, ``func`` SS. The writer raised
109 to 111 of 474 port checks per view, by at most 0.65 ps (the setup of
``rst_n``), against 2 to 4 in the release 1.2 views.

Not checked
-----------

The trials ran before commit 15f3656, each with the settings of its row. Their
figures were read from their logs at the time, and neither the builds nor
the logs are kept. The lane
region's density was not brought to 65%. The clock figures of
``ssb_tracker_eco1`` in the tables above come from its layout with the clock
clearance, built with the scripts of commit 2aff210, and not from a release
sign-off.
