Low-power drop-in
=================

``ssb_tracker_lp`` is ``ssb_tracker_eco1`` with a clock gate in front of each
of its ten SRAMs (*SSB sync tracker specification*, section Low-power drop-in).
The released levels clock every macro on every edge of ``clk``, and the
macros' views charge 1.345 pJ on each edge whatever ``ce_in`` holds, so the
SRAMs drew 28.2 mW of the 64.15 mW of ``ssb_tracker_eco1`` at the workload.
``make DERIVATIVE=lp`` builds the level from ECO 1's patched copy and the
patches in ``eco/lp/`` into ``build/flow_lp``, on the floorplan, pins, supply
grid and spare islands of the 1.0 GHz block, with its settings in
``flow/lp.tcl`` and its own tree step in ``flow/cts_gated_srams.tcl``.

The level's sign-off with ``--record`` at commit c7f9025, in a clean clone
with an empty home folder, ended SIGNOFF PASS with 28 checks passed, and the
project's checks passed on its final layout and sign-off's parasitics, the
clock check against the margins of a new base and the drop-in windows:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 685 s
   PASS  power        4 of 4 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... bench_sram_idle_edges=0 ... power_mw=38.587 period_ns=1 setup_slack_ns=0.02626 hold_slack_ns=0.004926 ...
   SIGNOFF PASS ssb_tracker_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssb_tracker_eco1``, release 1.3
     - ``ssb_tracker_lp``
   * - Power at the workload, SS
     - 64.15 mW
     - 38.59 mW (goal 45 mW)
   * - Setup slack, SS
     - +37.6 ps
     - +26.3 ps, ``m_axis_tready`` to ``u_report.m_axis_tlast``
   * - Hold slack, FF
     - +4.8 ps
     - +4.9 ps, into ``u_capture.u_bank1.u_sram/addr_in[5]``
   * - Static drop, VDD and VSS
     - 1.28% and 1.24%
     - 0.92% and 0.84% (5.77 and 5.27 mV)
   * - Standard cells, taps and fillers aside
     - 47,745
     - 47,514
   * - Hold cells (``hold<n>``)
     - 1,178
     - 940
   * - Cell area
     - 7,387.8 um2
     - 7,388.6 um2
   * - Wire length
     - 287,595 um
     - 295,222 um
   * - SLVT share
     - 10.19%
     - 10.70%
   * - Starting and final utilization
     - 56.48%, base's
     - 55.64% and 58.14%

Sign-off's DRC deck found no marker beyond a stock block's in its default draw
and in ``--seed`` 1 to 4, each run with ``--only drc`` in its own ``--out`` on
the same layout and each checking 51 of the die's 255 windows. The spare check
(``make DERIVATIVE=lp check-spares``) kept all 1,836 spares as placed and found
ECO 1's demand within 10.2 um and a second change of its size within 18.0 um.
The layout digest of the level was recorded from this layout, and the
trial layout built in the working folder from the same scripts matched it.

The setup slack is 11.3 ps less than the ECO level's because the gated SRAMs
and their leads moved the tree's balance. Its worst path is the same
register-port input as before, not an SRAM path.

Enabled shares
--------------

The SRAM models of the patched testbench count every clock edge that a macro
takes outside core reset. In the ``workload`` run of the level's sign-off
bench at commit 6830f5f the ``clk`` ran 519,179 cycles outside reset, and each
macro was enabled, so clocked, in these shares of them:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enabled edges
     - Share of the cycles
   * - ``u_capture.u_bank0``
     - 53,760
     - 10.35%
   * - ``u_capture.u_bank1``
     - 66,048
     - 12.72%
   * - ``u_capture.u_bank2``
     - 66,048
     - 12.72%
   * - ``u_capture.u_bank3``
     - 53,502
     - 10.31%
   * - ``u_ref.u_bank0``, ``u_ref.u_bank1``
     - 8,256 each
     - 1.59%
   * - ``u_map.u_bank0`` to ``u_bank3``
     - 1,536 each
     - 0.30%
   * - All ten
     - 262,014 of 5,191,790
     - 5.05%

No run of the bench, on the RTL or on either netlist, took an edge with
``ce_in`` low (``FIGURE sram_idle_edges 0`` in all 11 runs and in the 88
gate-level runs).

Power
-----

``runs/power_parts.py`` sums sign-off's power of each instance
(``power/instances.tsv`` of the run) by part of the block, with the SRAM
estimates of the locked limits (3.0 mW for each 256x64 bank and 1.0 mW for
each 64x28 bank) added as sign-off adds them. Both columns are at SS in
``func`` with the activity of the ``workload`` run: ``ssb_tracker_eco1`` from
its release 1.3 sign-off and ``ssb_tracker_lp`` from the sign-off above.

.. list-table::
   :header-rows: 1

   * - Part
     - ``ssb_tracker_eco1``
     - ``ssb_tracker_lp``
   * - SRAMs, from their Liberty views
     - 28.20 mW
     - 2.66 mW
   * - SRAMs, estimate added per instance
     - 26.00 mW
     - 26.00 mW
   * - Clock tree: buffers, clock gates and their buffers
     - 2.56 mW
     - 2.47 mW
   * - Flip-flops
     - 4.04 mW
     - 4.04 mW
   * - Logic, hold cells and spares
     - 3.36 mW
     - 3.42 mW
   * - Total
     - 64.15 mW
     - 38.59 mW

Each macro drew 2.82 mW in ``ssb_tracker_eco1``, 0.129 mW of it leakage. In
``ssb_tracker_lp`` its internal power follows its enabled share exactly, 2.69
pJ for each enabled cycle at 1 GHz: 0.342 mW for capture banks 1 and 2
(12.72%), 0.278 mW for banks 0 and 3, 0.043 mW for each reference bank and
0.008 mW for each map bank, with the same leakage. The ten gates and their
buffers cost less than the tree lost: the clock tree draws 0.09 mW less,
since the gates' light clock pins replace the released SRAM buffers and the
tap buffers are raised to ``BUFx12f`` rather than ``BUFx16f``. Of the 38.59
mW, 26.0 mW are the estimates, a fixed figure per instance that no change of
the design moves, and 12.59 mW are the design's own, against 38.15 mW in
``ssb_tracker_eco1``.

Clock tree
----------

The released tree script hangs each SRAM's clock pin on the register tree
through a buffer of its own, climbing the branch of the nearest flip-flop until
the macro is clocked 50 ps ahead of that flip-flop at FF, or until the next
net up has no load within 30 um. On this level the gate takes that buffer's
place. The trials below were judged with the project's clock check on the
flow's own extraction of the routed trial layout, at the new-base margins of
57 ps at SS and 38 ps at FF for the clock pins. Each trial rebuilt the tree
from the same placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM gate
     - Worst clock pin, SS and FF
     - Worst tree pin, SS
     - ``clk`` mean at SS
     - Least SRAM lead at FF
     - Hold cells on SRAM inputs
   * - 1
     - ``ICGx1`` with a ``BUFx8`` after it
     - not routed
     - not routed
     - not routed
     - -22.5 ps at the tree, four banks one level up
     - not counted
   * - 2
     - ``ICGx8DC`` alone, sliding 15 um
     - 62.6 and 59.3 ps, an ``ICGx8DC`` clock pin
     - 62.6 ps
     - 212.0 ps
     - -16.2 ps
     - not counted
   * - 3
     - ``ICGx5`` alone, taps held to 40 ps, tap buffers raised to
       ``BUFx16f``
     - 57.6 and 36.8 ps, the pin of a macro whose gate slid 15 um
     - 69.0 ps, ``clkbuf_2_4_0_clk/A``
     - 210.0 ps
     - -21.3 ps
     - 212
   * - 4
     - ``ICGx5`` alone, no slide past 45 ps at the macro, tap buffers kept
     - 47.6 and 31.6 ps
     - 62.4 ps, an ``ICGx5`` output
     - 203.1 ps, outside 203.7 to 217.7 ps
     - -25.1 ps
     - 558
   * - 5
     - ``ICGx5`` alone, no slide past 50 ps, tap buffers raised to
       ``BUFx12f``
     - 49.3 and 32.9 ps
     - 63.7 ps, ``clkbuf_2_4_0_clk/A``
     - 207.5 ps
     - -17.3 ps
     - 312
   * - 6, kept
     - ``ICGx2`` with a ``BUFx12f`` after it, sliding 15 um
     - 44.0 and 34.2 ps
     - 51.5 ps
     - 206.0 ps
     - -22.7 ps
     - 288

The RTL's ``ICGx1`` drives the macro's 25 fF pin with a 75 ps edge at SS, and
even ``ICGx5`` gives 87 ps at its output there, so the gate needs help. A
buffer after the gate costs 17 ps more at FF than ``ICGx8DC`` alone (trial 1
left four banks 20 ps behind their flip-flops), but the DC cells take 5.9 fF
at their clock pin, and gates at the far ends of long tap nets read 60 ps at
SS and FF alike (trial 2). ``ICGx5`` takes 2.2 fF, but its own output edge is
62 ps at SS, over the new-base margin of the tree's other pins (trial 4), and
a tap buffer raised to the root's size loaded the trunk above it to 69 ps
(trial 3). The kept tree pairs a light ``ICGx2`` with a ``BUFx12f`` beside the
macro, lets the gate slide up to 15 um along the pin face toward a higher net
within the 30 um stub, stops a climb that would slow its tap's pins beyond 40
ps at SS on the placement estimate, and raises a tap's buffer to ``BUFx12f``
at most. The tree builder's option for a 52 ps sink slew changed no cell and
was dropped.

The level's sign-off layout reads as follows in the project's clock check on
sign-off's parasitics, in ``func``; ``shift`` gives the same figures. TT has no
limits.

.. list-table::
   :header-rows: 1

   * - ``clk`` figure
     - SS, margin
     - TT
     - FF, margin
   * - Insertion delay
     - 227.1 ps, 285 ps
     - 173.2 ps
     - 144.7 ps, 171 ps
   * - Flip-flop skew
     - 23.4 ps, 47.5 ps
     - 19.3 ps
     - 21.0 ps, 28.5 ps
   * - Slew at the clock pins
     - 43.4 ps, 57 ps
     - 36.3 ps
     - 33.8 ps, 38 ps
   * - Slew at the other tree pins
     - 50.4 ps, 57 ps
     - 44.1 ps
     - 42.6 ps, 57 ps
   * - Mean arrival at the port registers
     - 206.2 ps, 203.7 to 217.7 ps
     - 156.4 ps, 153.5 to 167.5 ps
     - 130.4 ps, 127.0 to 141.0 ps

``cfg_clk`` reads 112.2, 83.1 and 68.5 ps of insertion delay, at most 27.6 ps
of clock pin slew at SS and 19.9 ps at FF, and mean arrivals of 106.0, 78.2 and
63.5 ps, each at least 3 ps inside its window. Every ``clk`` mean lies at
least 2.5 ps inside the 3 ps margin, the closest at SS. ``make DERIVATIVE=lp
check-clocks-margin-fails`` showed the check rejecting a clock pin set to
38.5 ps at FF, which the specification's 40 ps passes.

Each SRAM's lead over its nearest flip-flop at FF, on sign-off's parasitics,
against ``ssb_tracker_eco1``'s in release 1.3 read with the same check:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ssb_tracker_eco1``
     - ``ssb_tracker_lp``
   * - ``u_capture.u_bank0``
     - -22.1 ps
     - 1.0 ps
   * - ``u_capture.u_bank1``
     - 25.5 ps
     - -2.7 ps
   * - ``u_capture.u_bank2``
     - 35.2 ps
     - 18.2 ps
   * - ``u_capture.u_bank3``
     - 30.9 ps
     - -9.7 ps
   * - ``u_map.u_bank0``
     - 38.8 ps
     - 17.8 ps
   * - ``u_map.u_bank1``
     - 28.0 ps
     - 25.2 ps
   * - ``u_map.u_bank2``
     - 6.3 ps
     - -23.6 ps
   * - ``u_map.u_bank3``
     - 31.8 ps
     - 39.6 ps
   * - ``u_ref.u_bank0``
     - 15.1 ps
     - 14.4 ps
   * - ``u_ref.u_bank1``
     - 40.7 ps
     - 25.1 ps

Four banks lead by less than in ``ssb_tracker_eco1``. ``u_map.u_bank2``
stops one net above its leaf, whose next net has its nearest load 41.7 um
away even with the 15 um slide, and capture banks 1 and 3 stop two nets up,
where the next net would give its pins 58 to 71 ps at SS. Hold repair covers
the rest. Counted by the pin at which each chain of hold cells ends
(``runs/hold_causes.py``, final netlists), the SRAM inputs hold 288 cells
against 279 in ``ssb_tracker_eco1`` (232, 49 and 7 on write data, address
and enables, against 244, 27 and 8), and the whole layout 940 against 1,178,
because the flip-flops' scan and data inputs need fewer.

``make sram-paths`` reports the map's read into its registers, its
write-back into the banks and every SRAM input, at placement with ideal
clocks and after the tree with propagated clocks and the tree stage's hold
repair. The 1.0 GHz base of release 1.3 stands for ``ssb_tracker_eco1``,
whose cells are the base's.

.. list-table::
   :header-rows: 1

   * - Path
     - Base, placement
     - Base, tree
     - ``ssb_tracker_lp``, placement
     - ``ssb_tracker_lp``, tree
   * - Map read into its registers, setup at SS
     - +690.0 ps
     - +702.3 ps
     - +690.3 ps
     - +658.6 ps
   * - Map write-back into the banks, setup at SS
     - +509.1 ps
     - +427.4 ps
     - +551.1 ps
     - +457.7 ps
   * - Every SRAM input, setup at SS
     - +509.1 ps
     - +427.4 ps
     - +505.5 ps
     - +309.3 ps
   * - Every SRAM input, hold at FF
     - -10.3 ps
     - +12.3 ps
     - -8.3 ps
     - +13.7 ps
   * - SRAM inputs with less than 2 ps of hold at FF
     - 77
     - 0
     - 86
     - 0

The map's read path starts at the macro's clock pin, so the gate's delay
moves it by the change of the macro's arrival alone. After the tree it keeps
658.6 ps, 43.7 ps less than the base's, and the write-back keeps 457.7 ps.
The least setup into an SRAM, 309.3 ps, is capture bank 2's write enable,
whose macro now leads by 18 ps from a gate that slid 15 um.

.. image:: lp-routed.png
   :width: 300

The picture shows the routed layout from ``make DERIVATIVE=lp
routed-picture``, drawn from the sign-off layout and reduced by
``doc/shrink_picture.py``. The floorplan is the 1.0 GHz block's.

Mutants
-------

Sign-off's mutants check passed in the level's record and release runs. Its
draw put no mutant on the gates' own lines, and the mutants on the SRAM pins
were killed (``ce_in`` of ``u_ref.u_bank0`` inverted) or set aside by the
sign-off's rule as changes of idle pins. A second draw with ``--seed 1``,
made on the patched copy before the layout, also passed and killed
``u_ref.u_bank0``'s gated clock stuck at 0. Three faults planted on the
gate pins were all caught by the bench: the test enable of ``u_map.u_bank2``'s
gate tied to 1 (517,643 idle edges), every 256x64 gate's enable tied to 0
(wrong reports, no idle edge) and every 64x28 gate's enable inverted
(1,291,450 idle edges). The four survivors of the draw lie in the released
design (``u_power.u_power_gate``, ``u_loops.u_step_gate``, ``u_seq`` and
``u_port``), as in the compact derivative's release 1.3 draw.

Not checked
-----------

The bench never runs with ``scan_en`` high, so the SRAM gates' test enable is
exercised only by the project's scan shift check, which holds the locked SRAM
models. The power figure has no glitch power, since sign-off's activity comes
from a run without cell delays, and the SRAM power beyond the views' clock
energy and leakage is the locked estimate.
