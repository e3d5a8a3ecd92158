SSB sync tracker integration
============================

``ssb_tracker`` is delivered as one flat hard block in ASAP7, with a core clock
of 1.0 GHz or, in the grade ``ssb_tracker_1g25``, 1.25 GHz, a 100 MHz
register-port clock and ten SRAMs inside. You place it in the modem's top
level as one macro, with its own clock trees and supply grid up to M9. The
ports' functions and the registers are given in *SSB sync tracker
interface*, and the formats and rules in *SSB sync tracker specification*.

Levels
------

Release 1.6 carries ECO 2, the repair of the register port and of the RTL's
assertions, into the four levels that ship, in metal on the layouts of
release 1.5 (section ECO 2 at the ports). The base layouts of both grades
hold spare cells in their base layers, and ECO 1 adds the full-scale flag to
each base by wiring some of those spares in metal, together with ECO 2. The
ECO levels ship to the top level, and you integrate their views (section
Hand-off views). The base levels, which keep the frozen RTL and its faults,
stay the starting point of any later change in metal. The compact derivative
carries ECO 1's function in its netlist on a smaller die, and is a block of
its own (section Compact derivative). The low-power drop-in replaces
``ssb_tracker_eco1`` with every SRAM's clock gated (section Low-power
drop-in).

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` in ``func``
     - Layout
     - ``STATUS[7]``, beat 0 bit 36
     - Sign-off
   * - ``ssb_tracker``
     - 1.0 ns
     - base, with spare cells (``build/flow``)
     - read 0
     - SIGNOFF PASS in release 1.5, project checks passed
   * - ``ssb_tracker_1g25``
     - 0.8 ns
     - base, with spare cells (``build/flow_1g25``)
     - read 0
     - SIGNOFF PASS in release 1.5, project checks passed
   * - ``ssb_tracker_eco1``
     - 1.0 ns
     - ``ssb_tracker`` with ECO 1 and ECO 2 in metal (``build/flow_eco1``)
     - full-scale flag
     - SIGNOFF PASS in release 1.6, project checks passed
   * - ``ssb_tracker_1g25_eco1``
     - 0.8 ns
     - ``ssb_tracker_1g25`` with ECO 1 and ECO 2 in metal
       (``build/flow_1g25_eco1``)
     - full-scale flag
     - SIGNOFF PASS in release 1.6, project checks passed
   * - ``ssb_tracker_compact``
     - 1.0 ns
     - derivative on a smaller die with ECO 2 in metal
       (``build/flow_compact_eco2``)
     - full-scale flag
     - SIGNOFF PASS in release 1.6, project checks passed
   * - ``ssb_tracker_lp``
     - 1.0 ns
     - drop-in for ``ssb_tracker_eco1`` with gated SRAM clocks and ECO 2 in
       metal (``build/flow_lp_eco2``)
     - full-scale flag
     - SIGNOFF PASS in release 1.6, project checks passed

Each level is signed off in a clean checkout by its own make target (``make
signoff``, ``make GRADE=1g25 signoff``, ``make ECO=eco1 signoff``, ``make
GRADE=1g25 ECO=eco1 signoff``, ``make DERIVATIVE=compact signoff`` and ``make
DERIVATIVE=lp signoff``, each run with ``SIGNOFF_ARGS=--record``). The target
runs the sign-off command on the final layout and then the project's checks
with the parasitics that sign-off extracted. The four shipped levels rebuild
their base in their own checkout and stop unless it matches the recorded base
digest. The base levels were signed off at commit 0dcdd54 (release 1.5) and
the shipped levels at commit f426cbe (release 1.6). Every figure of a shipped
level on this page comes from its release 1.6 sign-off, and every figure of a
base level from an earlier sign-off of the same layout, named where it is
given.

ECO 1 at the ports and registers
--------------------------------

ECO 1 adds the full-scale flag ``FULL``, which tells you that the last update
saturated a power and that ``PSHIFT`` should be raised (*SSB sync tracker
specification*, section ECO 1). Two bits change, and the base levels read 0
in both:

.. list-table::
   :header-rows: 1

   * - Field
     - Base levels
     - ECO 1 levels
   * - ``STATUS[7]``, ``FULL``
     - 0
     - 1 when the power ``p`` of any lane of either cell equalled 65,535 in
       the last completed update
   * - Report beat 0, bit 36
     - 0
     - ``FULL`` of the update that the packet reports

The flag changes only when an update completes, at the ``clk`` edge at which
``UPDATES`` steps. It reads 0 after a core reset and is not changed by a
configuration reset. An idle ECO 1 level therefore reads ``STATUS`` as 0x90
after an update that set the flag, and as 0x10 otherwise. Every port, every
other register bit and every port budget is the same in all four levels.

ECO 1 is wired from the spare cells of the base layout. No cell is added,
removed, moved or resized, and the clock trees, the pins, the outline and the
supply grid's wires and vias on V7 to M9 stay as they are on the base.
Sign-off's ``frozen`` check compares each ECO layout with its base's final DEF.
In the release 1.2 and 1.3 sign-offs of ``ssb_tracker_eco1`` and
``ssb_tracker_1g25_eco1`` it found no cell added, removed,
resized or moved, and no change to the base layers, ports, pins, pin order,
outline, clock tree or the layers V7 to M9. It found 90 nets rerouted in
``ssb_tracker_eco1`` and 102 in ``ssb_tracker_1g25_eco1``. The grade's count
includes 13 nets that ECO 1 does not change. The ECO's first route left
violations beside them, so they were unwired and routed again with ECO 1's
nets. The layouts of release 1.6 carry ECO 1 and ECO 2 in one edit, and
their counts are given in section ECO 2 at the ports.

ECO 2 at the ports
------------------

ECO 2 repairs the register port's behaviour when a configuration reset meets
an access, and the RTL's assertions in the shift mode, in the four levels
that ship (*SSB sync tracker specification*, section ECO 2). No port,
register or budget changes, and the rules of *SSB sync tracker interface*,
section Register port, and of the specification's section Configuration
reset alone hold in these levels:

- A configuration reset that reaches the core side in the ``clk`` cycle in
  which a ``REF`` or ``MAP`` access is issued drops the access, and the next
  access completes. In the base levels the port stays busy until a core
  reset.
- A read whose acknowledge is crossing back when a configuration reset
  arrives is either not acknowledged or acknowledged with its data. In the
  base levels ``cfg_ack`` can rise with ``cfg_rdata`` zero, for resets from
  about 25 to 33 ns after the request at ``cfg_clk`` 10 ns.
- Simulations of the RTL in the ``shift`` mode run without assertions. A
  capture cycle, with ``test_mode`` high and ``scan_en`` low, arms them
  again, so leave the shift in reset as the specification's section Modes
  says.

In the base levels assert ``cfg_rst_n`` only while no access is
outstanding. ECO 2 is wired in metal like ECO 1: eight spare cells and 34
pins moved onto other nets, with no cell added, removed, moved or resized,
and the clock trees, pins, outline and the grid on V7 to M9 as they were.
The derivatives take it on the layouts that release 1.5 signed off, so their
trees and placement are those of release 1.5.

Spare cells
-----------

The base layouts hold islands of spare cells, so that a change of function such
as ECO 1 can be made in metal. Each island holds four NAND2, six NOR2, two INV
and one each of AOI22, OAI22, XOR2 and BUF as logic spares, and one scan
flip-flop (SDFHx1), behind a tie cell that holds every input low, with the
outputs left open. Their instance names start with ``spare_``. The final DEFs
of both bases in the release 1.2 runs (commit 2f3e422) hold 95 islands, 1,710
spare and tie cells, in the 1.0 GHz base and 104 islands, 1,872 cells, in the
grade. ECO 1 and ECO 2 together wire 54 of them in each ECO level, and ECO 2
wires eight in each derivative.

Nothing changes at the pins. The spares stand among the block's own cells,
under the abstract's obstructions, and the outline, pins, layers and shapes are
those of release 1.1. The pin map below matches the final DEF of
release 1.1 and the final DEFs of all four levels in the release 1.2 runs
(``doc/gen_pinmap.py --check``). What the spares change for you:

- The spare flip-flops are clocked by ``clk`` and stand on scan chains 0 to
  14, so those chains are longer than in release 1.1 (section Test and scan).
- They load the ``clk`` tree, so its arrivals are not those of release 1.1
  (section Clocks).
- Their leakage and clock power are part of the power figures.

A later change in metal keeps the abstract, but it changes the netlist, the
parasitics and the timing views. Take the views of the level that you
integrate.

Outline and pins
----------------

The origin is the lower-left corner of the die. The core sits 2.16 um inside
each die edge and has the planned aspect ratio of 1.2:1. Data flows from west
to east. The sample stream and the DFE corrections use the west edge, the
report stream and the register port the north edge, and the core clock, the
core reset and the test pins the south edge. The east edge has no pins. West
pins are on M4 and M6 and the other pins on M5 and M7, each shape starting at
the die edge.

The tables in this section are generated from the final DEF by
``doc/gen_pinmap.py``, so that you can regenerate them for any later layout::

    python3 doc/gen_pinmap.py --def build/flow_1g25_eco1/14_final.def

The script replaces the generated part of this page. With ``--check`` it only
reports whether the page still matches the DEF, and with ``--csv`` it prints
every signal pin with its edge, layer and position instead. The tables below
were made from the final DEF of release 1.1, and ``--check`` finds them equal to
the final DEFs of all four release 1.2 levels. A bus is one
row, with the span of its pins along the edge, and the bits of neighbouring
buses can interleave within their spans.

.. Generated by doc/gen_pinmap.py from the final DEF. Edit the script, not the text below.

Outline
~~~~~~~

=======  ===============  ==========  ===========  ==========  ======
Outline  Lower left (um)  Width (um)  Height (um)  Area (um2)  Aspect
=======  ===============  ==========  ===========  ==========  ======
Die      0.000, 0.000     169.290     141.750      23,996.9    1.194
Core     2.160, 2.160     164.970     137.430      22,671.8    1.200
=======  ===============  ==========  ===========  ==========  ======

West edge (132 pins, positions along y)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ====  ================  =========  =======
Port                    Dir  Pins  Layer             From (um)  To (um)
======================  ===  ====  ================  =========  =======
``s_axis_tdata[47:0]``  in   48    M4 (26), M6 (22)  82.448     106.384
``s_axis_tvalid``       in   1     M4                108.780    108.780
``s_axis_tuser``        in   1     M6                109.584    109.584
``s_axis_tready``       out  1     M6                111.760    111.760
``dfe_timing[15:0]``    out  16    M4 (11), M6 (5)   112.236    116.652
``dfe_valid``           out  1     M6                113.296    113.296
``dfe_freq[31:0]``      out  32    M4 (20), M6 (12)  114.636    127.596
``dfe_rate[31:0]``      out  32    M4 (22), M6 (10)  115.116    127.884
======================  ===  ====  ================  =========  =======

North edge (152 pins, positions along x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ====  ================  =========  =======
Port                    Dir  Pins  Layer             From (um)  To (um)
======================  ===  ====  ================  =========  =======
``cfg_rdata[31:0]``     out  32    M5 (21), M7 (11)  109.356    154.764
``cfg_wdata[31:0]``     in   32    M5 (15), M7 (17)  121.836    153.708
``m_axis_tdata[63:0]``  out  64    M5 (35), M7 (29)  147.088    162.704
``cfg_addr[15:0]``      in   16    M5 (8), M7 (8)    149.292    156.816
``cfg_we``              in   1     M7                155.280    155.280
``cfg_req``             in   1     M5                158.028    158.028
``cfg_clk``             in   1     M5                158.124    158.124
``cfg_ack``             out  1     M7                158.224    158.224
``cfg_rst_n``           in   1     M5                158.700    158.700
``m_axis_tvalid``       out  1     M5                161.004    161.004
``m_axis_tready``       in   1     M5                161.484    161.484
``m_axis_tlast``        out  1     M5                162.348    162.348
======================  ===  ====  ================  =========  =======

South edge (36 pins, positions along x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ====  =====  =========  =======
Port                Dir  Pins  Layer  From (um)  To (um)
==================  ===  ====  =====  =========  =======
``scan_in[15:0]``   in   16    M5     6.828      161.532
``scan_out[15:0]``  out  16    M5     7.788      162.492
``clk``             in   1     M7     98.960     98.960
``scan_en``         in   1     M5     107.244    107.244
``test_mode``       in   1     M5     158.892    158.892
``rst_n``           in   1     M7     160.016    160.016
==================  ===  ====  =====  =========  =======

Pin shapes
~~~~~~~~~~

=====  ==========  ===========  ====
Layer  Width (um)  Height (um)  Pins
=====  ==========  ===========  ====
M4     0.084       0.024        80
M5     0.024       0.084        119
M6     0.069       0.032        52
M7     0.032       0.069        69
=====  ==========  ===========  ====

Supply pins
~~~~~~~~~~~

=======  =====  =========  ======  ==========  =================  ==========  ================
Net      Layer  Direction  Straps  Width (um)  First centre (um)  Pitch (um)  Extent (um)
=======  =====  =========  ======  ==========  =================  ==========  ================
``VDD``  M9     vertical   7       1.600       21.560             21.600      2.151 to 139.599
``VSS``  M9     vertical   7       1.600       18.360             21.600      2.151 to 139.599
=======  =====  =========  ======  ==========  =================  ==========  ================

M8 straps
~~~~~~~~~

=======  ==========  =====  ========================================================  ================
Net      Width (um)  Lines  Centres in y (um)                                         Extent in x (um)
=======  ==========  =====  ========================================================  ================
``VDD``  1.600       7      10.760, 32.360, 53.960, 75.560, 97.160, 118.760, 130.116  7.960 to 159.704
``VDD``  1.000       2      106.180, 114.820                                          80.620 to 94.124
``VSS``  1.600       7      7.560, 29.160, 50.760, 72.360, 93.960, 115.560, 137.160   7.288 to 159.032
``VSS``  1.000       4      104.180, 108.180, 112.820, 116.820                        79.948 to 93.452
=======  ==========  =====  ========================================================  ================

.. End of the generated pin map.

Supplies
--------

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps
of its own grid, seven for each net, 1.6 um wide at a pitch of 21.6 um,
running the height of the core. Each VSS strap lies 3.2 um west of a VDD strap
(1.6 um apart, edge to edge). The mesh is offset by half a pitch
(``m9_mesh`` in ``flow/settings.tcl``), so that one pair runs straight over
the two reference banks. Below it, horizontal M8 straps of the same width and
pitch join the M9 straps to M7 (10.8 um pitch), M6 and M5 (5.4 um pitch) and
the M1 and M2 rails. The reference banks have a denser grid of their own from
M5 to M8, whose 1.0 um M8 straps join the M9 pair above them.

Your grid must land on all fourteen M9 straps, along their length, either with
M9 straps of its own at the same positions and width, or with straps on the
layer above crossing them through V9 cuts. The static drop in section Power
and static drop was solved with every strap held at the supply over its whole
length, so a strap that your grid feeds at one end only will see more drop
than the figure shows. Keep your own wires over the block off M1 to M9, which
the block uses for its signals (M1 to M7) and its grid (M8 and M9).

Clocks
------

``clk`` (south edge, M7) and ``cfg_clk`` (north edge, M5) each feed a tree
of SLVT buffers inside the block. The two clocks are asynchronous to each
other, and every path between them passes a synchronizer or a handshake
inside the block, so the top level needs no timing relation between them.
The limits on insertion delay, skew and slew are given in the specification,
sections Clock trees and Speed grade 1.25 GHz.

Balance your neighbours to the mean arrival of each clock at the block's port
registers, the flip-flops that an input reaches or that reach an output. Each
level must keep release 1.0's figure within 10 ps at SS, TT and FF, so that
neighbours balanced to an earlier release keep their balance. ECO 1 leaves the
clock trees as they are, so an ECO level differs from its base only through
the extraction of the rerouted nets. The project's clock-tree check measures
the mean on the final layout with the parasitics that sign-off extracted, each
register counted midway between its early and its late arrival with the
constraints' 5% derates, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - Window
     - ``clk``
     - 200.7 to 220.7 ps
     - 150.5 to 170.5 ps
     - 124.0 to 144.0 ps
   * - Window
     - ``cfg_clk``
     - 97.1 to 117.1 ps
     - 66.7 to 86.7 ps
     - 50.9 to 70.9 ps
   * - ``ssb_tracker``
     - ``clk``
     - 209.5 ps
     - 159.4 ps
     - 132.9 ps
   * - ``ssb_tracker``
     - ``cfg_clk``
     - 106.0 ps
     - 77.8 ps
     - 62.9 ps
   * - ``ssb_tracker_eco1``
     - ``clk``
     - 209.8 ps
     - 159.6 ps
     - 133.1 ps
   * - ``ssb_tracker_eco1``
     - ``cfg_clk``
     - 106.0 ps
     - 77.8 ps
     - 62.9 ps
   * - ``ssb_tracker_1g25``
     - ``clk``
     - 213.5 ps
     - 161.8 ps
     - 134.3 ps
   * - ``ssb_tracker_1g25``
     - ``cfg_clk``
     - 106.2 ps
     - 78.0 ps
     - 63.0 ps
   * - ``ssb_tracker_1g25_eco1``
     - ``clk``
     - 213.8 ps
     - 162.0 ps
     - 134.4 ps
   * - ``ssb_tracker_1g25_eco1``
     - ``cfg_clk``
     - 106.3 ps
     - 78.1 ps
     - 63.1 ps

The rows are from the project's clock-tree check in the release 1.3 sign-off of
the bases at commit 2cc6c14 and the release 1.6 sign-off of the ECO levels at
commit f426cbe.
The shift mode gives the same means within 0.1 ps.

Every mean lies inside its window. The 1.0 GHz levels come closest to a window
edge with ``cfg_clk`` at FF, 8.0 ps inside. The 1.25 GHz levels come closest
with ``clk`` at SS, 7.2 ps (``ssb_tracker_1g25``) and 6.9 ps
(``ssb_tracker_1g25_eco1``) inside the upper edge of its window.

Sign-off's ``clocks`` check takes its mean over every flip-flop of the clock,
which lies a few picoseconds from the port registers' mean, and bounds how far
each port register stands from it (the offset):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS, mean / offset
     - TT, mean / offset
     - FF, mean / offset
   * - ``ssb_tracker``
     - ``clk``
     - 209.3 / 8.4 ps
     - 159.1 / 8.1 ps
     - 132.6 / 7.7 ps
   * - ``ssb_tracker``
     - ``cfg_clk``
     - 106.0 / 1.1 ps
     - 77.8 / 2.6 ps
     - 63.0 / 3.5 ps
   * - ``ssb_tracker_eco1``
     - ``clk``
     - 209.5 / 8.5 ps
     - 159.3 / 8.1 ps
     - 132.7 / 7.7 ps
   * - ``ssb_tracker_eco1``
     - ``cfg_clk``
     - 106.0 / 1.0 ps
     - 77.9 / 2.8 ps
     - 63.0 / 3.6 ps
   * - ``ssb_tracker_1g25``
     - ``clk``
     - 214.9 / 11.5 ps
     - 162.9 / 7.9 ps
     - 135.2 / 8.1 ps
   * - ``ssb_tracker_1g25``
     - ``cfg_clk``
     - 106.2 / 1.8 ps
     - 78.2 / 3.9 ps
     - 63.2 / 4.6 ps
   * - ``ssb_tracker_1g25_eco1``
     - ``clk``
     - 215.0 / 11.7 ps
     - 163.1 / 8.1 ps
     - 135.4 / 7.6 ps
   * - ``ssb_tracker_1g25_eco1``
     - ``cfg_clk``
     - 106.3 / 2.1 ps
     - 78.2 / 4.1 ps
     - 63.2 / 4.7 ps

The figures are those of the functional mode, and the shift mode gives the same
means. The offset limit of ``clk`` is 50 ps at 1.0 GHz and 40 ps in the grade,
and that of ``cfg_clk`` 500 ps.

The same project check gives the insertion delay, skew and slew, measured as
the specification's section Clock trees does, without derates:

.. list-table::
   :header-rows: 1

   * - Figure, SS / FF (ps)
     - ``ssb_tracker``
     - ``ssb_tracker_eco1``
     - ``ssb_tracker_1g25``
     - ``ssb_tracker_1g25_eco1``
   * - ``clk`` insertion delay, latest clock pin
     - 242.7 / 157.4
     - 242.8 / 157.4
     - 235.8 / 153.1
     - 236.4 / 153.1
   * - ``clk`` flip-flop skew
     - 24.9 / 18.4
     - 24.6 / 18.5
     - 26.0 / 14.9
     - 26.3 / 14.1
   * - ``clk`` tree slew
     - 54.4 / 40.0
     - 54.4 / 40.0
     - 52.3 / 37.9
     - 52.4 / 38.2
   * - ``clk`` slew at the clock pins
     - 48.4 / 38.7
     - 49.7 / 39.6
     - 51.3 / 36.6
     - 51.3 / 36.7
   * - ``cfg_clk`` insertion delay, latest clock pin
     - 112.7 / 67.7
     - 112.7 / 67.9
     - 112.4 / 69.3
     - 112.5 / 69.5
   * - ``cfg_clk`` flip-flop skew
     - 4.2 / 3.3
     - 3.9 / 3.5
     - 2.0 / 4.8
     - 1.8 / 5.0
   * - ``cfg_clk`` tree slew
     - 43.1 / 21.4
     - 43.1 / 21.4
     - 40.6 / 20.3
     - 40.6 / 20.3
   * - ``cfg_clk`` slew at the clock pins
     - 26.9 / 19.0
     - 26.9 / 19.0
     - 18.0 / 14.5
     - 18.0 / 14.5

Every figure is within the limits of the specification in both modes, at SS, TT
and FF. In ``ssb_tracker_eco1`` the ``clk`` slew at the clock pins at FF comes
closest, 39.6 ps against 40 ps at ``u_ref.gen_read[1].u_read_gate.u_cell/CLK``.
In release 1.2 it read 41.2 ps at ``u_power.u_part_gate.u_cell/CLK``, because
two rerouted nets ran beside the trunk of that pin's leaf net, and the ECO now
routes them clear of it (run record *ECO 1*, section Clock pin slew).

Each SRAM is clocked through its own buffer ahead of its registers
(*SSB sync tracker specification*, section Clock trees), so the SRAM clock
pins count in the insertion delay and not in the skew.

Port budgets
------------

Each budget counts from the mean arrival of the port's clock at the block's
port registers, given above. An input budget is the time that your side of
the path may take after that clock edge, from the neighbour's register
through the wires to the pin. An output budget is the time that your side
needs before the next edge, from the pin to the neighbour's register
including its setup. Every minimum delay is 0, which assumes that your
neighbour's clock arrives with the block's mean arrival. Check hold on your
side of each port against that. The budgets have the same picoseconds in both
grades and in all four levels.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input, max
     - Output, max
     - In ``shift``
   * - ``s_axis_*``, ``dfe_*``
     - west
     - ``clk``
     - 400 ps
     - 400 ps
     - 2,000 ps
   * - ``m_axis_*``
     - north
     - ``clk``
     - 500 ps
     - 500 ps
     - 2,000 ps
   * - ``cfg_*``
     - north
     - ``cfg_clk``
     - 4,500 ps
     - 4,500 ps
     - 2,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``clk``
     - 20% of the period
     - 20% of the period
     - 2,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``cfg_clk``
     - 2,000 ps
     - 2,000 ps
     - 2,000 ps
   * - ``rst_n``, ``cfg_rst_n``
     - south, north
     - none
     - see Resets
     -
     - see Resets

The constraints assume that a ``BUFx2_ASAP7_75t_R`` drives every input and
that every output carries 10 fF. Every port but the two clock pins meets a
buffer of its own right inside the block, so such a pin sees one cell and
nothing else. In the functional mode ``scan_en`` and ``test_mode`` are held
at 0, so their budget matters in the shift mode only.

Sign-off met every budget at all three corners, in both modes. The worst paths
of each level, with the block's internal paths among them:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst
     - Slack
     - Path
   * - ``ssb_tracker``
     - setup, SS
     - +37.7 ps
     - ``u_lanes.bus_a0[14]`` to ``u_lanes.gen_lane[10].u_lane.real0[23]``
   * - ``ssb_tracker``
     - output setup, SS
     - +155.0 ps
     - ``u_loops.dfe_freq[27]`` to ``dfe_freq[27]``
   * - ``ssb_tracker``
     - hold, FF
     - +4.8 ps
     - ``cfg_addr[12]`` to ``u_port.request_address[12]``
   * - ``ssb_tracker``
     - output hold, FF
     - +48.0 ps
     - ``u_report.m_axis_tdata[32]`` to ``m_axis_tdata[32]``
   * - ``ssb_tracker_eco1``
     - setup, SS
     - +37.7 ps
     - ``u_lanes.bus_a0[14]`` to ``u_lanes.gen_lane[10].u_lane.real0[23]``
   * - ``ssb_tracker_eco1``
     - output setup, SS
     - +147.7 ps
     - ``u_loops.dfe_freq[27]`` to ``dfe_freq[27]``
   * - ``ssb_tracker_eco1``
     - hold, FF
     - +4.9 ps
     - ``cfg_addr[12]`` to ``u_port.request_address[12]``
   * - ``ssb_tracker_eco1``
     - output hold, FF
     - +48.4 ps
     - ``u_report.m_axis_tdata[32]`` to ``m_axis_tdata[32]``
   * - ``ssb_tracker_1g25``
     - setup, SS
     - +16.8 ps
     - ``u_derot.product_negate_sine`` to ``u_derot.i0[10]``
   * - ``ssb_tracker_1g25``
     - output setup, SS
     - +63.0 ps
     - ``u_core_reset.reset_q`` to ``m_axis_tvalid``
   * - ``ssb_tracker_1g25``
     - hold, FF
     - +5.6 ps
     - ``u_capture.access_address[0]`` to ``u_capture.u_bank0.u_sram/addr_in[0]``
   * - ``ssb_tracker_1g25``
     - output hold, FF
     - +47.6 ps
     - ``u_report.m_axis_tdata[59]`` to ``m_axis_tdata[59]``
   * - ``ssb_tracker_1g25_eco1``
     - setup, SS
     - +16.8 ps
     - ``u_derot.product_negate_sine`` to ``u_derot.i0[10]``
   * - ``ssb_tracker_1g25_eco1``
     - output setup, SS
     - +62.4 ps
     - ``u_core_reset.reset_q`` to ``m_axis_tvalid``
   * - ``ssb_tracker_1g25_eco1``
     - hold, FF
     - +5.8 ps
     - ``u_capture.access_address[0]`` to ``u_capture.u_bank0.u_sram/addr_in[0]``
   * - ``ssb_tracker_1g25_eco1``
     - output hold, FF
     - +47.1 ps
     - ``u_report.m_axis_tdata[59]`` to ``m_axis_tdata[59]``

The paths of the bases are from their release 1.2 sign-off at commit 2f3e422,
and those of the ECO levels from their release 1.6 sign-off at commit
f426cbe.

Resets
------

Both reset pins are active low and asynchronous. Inside the block each is
synchronized into every clock domain that it resets, for assertion as well as
release, through two flip-flops of that clock. The timing constraints bound
the path from each reset pin to its synchronizers by one core period, with no
hold check, so you can drive the pins from any clock or none. In test mode
``cfg_rst_n`` also reaches ``cfg_ack`` without passing a register, and that
path is bounded by one core period inside the block. Both clocks must run
during a reset. The resets may overlap in any way.

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Minimum low time
   * - ``rst_n``
     - every register of the core except the core-side half of the register
       port
     - 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - the register port, both halves
     - 8 ``cfg_clk`` cycles

The minimum lengths are derived in the specification, section Minimum reset
lengths.

The base levels keep two faults of the register port under a configuration
reset, which ECO 2 repairs in the levels that ship (section ECO 2 at the
ports). The project's reset check requires ``s_axis_tready``,
``m_axis_tvalid``, ``dfe_valid`` and ``cfg_ack`` to be low from the third
rising edge of their clock after the reset pin falls, and every control output
to be known once the reset ends. It passed on the final netlist of
every level, in the release 1.5 sign-off of the bases at commit 0dcdd54 and
the release 1.6 sign-off of the shipped levels at commit f426cbe.

What each reset alone does at the ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - ``s_axis_tready``
     - low during the reset, so no sample is transferred; high again once the
       reset ends
     - no effect
   * - ``m_axis_*``
     - ``m_axis_tvalid`` low during the reset; a report or dump being sent is
       cut without ``m_axis_tlast`` and not resumed
     - no effect
   * - ``dfe_*``
     - ``dfe_valid`` low, and ``dfe_freq``, ``dfe_rate`` and ``dfe_timing``
       zero
     - no effect
   * - ``cfg_ack``, ``cfg_rdata``
     - an accepted access is held during the reset and performed after it
       (after the map clear for ``MAP``)
     - ``cfg_ack`` low and ``cfg_rdata`` zero. An access that the core has
       not yet issued is dropped, and one already issued completes without an
       acknowledge.
   * - Registers
     - every register takes its reset value, and ``FULL`` reads 0 in the
       ECO 1 levels. The tracker then clears the map (``STATUS`` bit 0) before
       it accepts a window start (*SSB sync tracker specification*, section
       Map).
     - no effect, and the core keeps running

In test mode (``test_mode`` high) the synchronizers are bypassed, and each
reset follows its pin directly.

Test and scan
-------------

The block is full scan. Every flip-flop but those of the reset synchronizers
is a scan flip-flop on one of 16 chains, the spare flip-flops included,
stitched by location after placement and stitched again along the clock tree
once the tree is built. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]``
ends it. The pins stand in pairs along the south edge, chain 15 at the west
end, then chains 0 to 14.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.0 ns (0.8 ns in the grade), ``cfg_clk`` 10 ns
   * - Shift
     - 1
     - 1
     - both 10 ns

``scan_en`` selects the scan path of every flip-flop and is also the test
enable of every clock gate, so every gated clock runs while you shift.
``test_mode`` bypasses the reset synchronizers, so scan controls both resets
directly. Chains 0 to 14 hold ``clk`` flip-flops and shift on ``clk``. Chain
15 holds the ``cfg_clk`` flip-flops and shifts on ``cfg_clk``. No chain
crosses a clock. Leave the shift mode as *SSB sync tracker specification*,
section Modes, requires.

The project's scan check traced and shifted the chains of the final netlist in
the release 1.5 sign-off of the bases at commit 0dcdd54 and the release 1.6
sign-off of the shipped levels at commit f426cbe, and passed on every chain.
ECO 1 and ECO 2 leave the chains of each base as they are. The 1.0 GHz levels have these
chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, output
   * - 0, 1, 2, 3, 4, 6, 7, 8, 10, 11, 12, 13, 14
     - ``clk``
     - 553 each, inverted
   * - 5, 9
     - ``clk``
     - 552 each, true
   * - 15
     - ``cfg_clk``
     - 85, inverted
   * - All
     -
     - 8,378

The 1.25 GHz levels, ``ssb_tracker_1g25`` and ``ssb_tracker_1g25_eco1``, have
these:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, output
   * - 0, 2, 3, 4, 8, 14
     - ``clk``
     - 554 each, true
   * - 1, 5, 6, 7, 9, 10, 13
     - ``clk``
     - 553 each, inverted
   * - 11
     - ``clk``
     - 555, inverted
   * - 12
     - ``clk``
     - 552, true
   * - 15
     - ``cfg_clk``
     - 85, inverted
   * - All
     -
     - 8,387

An inverted chain delivers at ``scan_out[i]`` the complement of the bit that
entered ``scan_in[i]``. The kit's scan flip-flop has an inverted output only
(``QN``), and the repair steps left inverters on some chains, so a chain
inverts when its flip-flops and inverters add up to an odd number. The lengths
and polarities change whenever the chains are stitched again, so take them
from the scan check of the layout you integrate.

Power and static drop
---------------------

Sign-off measures the power at the slow corner, in the functional mode, with
the activity of the testbench's ``workload`` run, and solves the static drop
with that power at the slow corner's 0.63 V. The limit is 2.5% per rail.
Counted from your supply to the block's cells, the drop that your grid may add
is 2.5% less the block's own drop on each rail.

.. list-table::
   :header-rows: 1

   * - Part
     - ``ssb_tracker``
     - ``ssb_tracker_eco1``
     - ``ssb_tracker_1g25``
     - ``ssb_tracker_1g25_eco1``
   * - SRAMs, from their Liberty views
     - 28.2 mW
     - 28.2 mW
     - 34.9 mW
     - 34.9 mW
   * - SRAMs, estimate added per instance
     - 26.0 mW
     - 26.0 mW
     - 32.5 mW
     - 32.5 mW
   * - Clock tree
     - 2.6 mW
     - 2.6 mW
     - 3.1 mW
     - 3.1 mW
   * - Flip-flops
     - 4.0 mW
     - 4.0 mW
     - 5.0 mW
     - 5.0 mW
   * - Logic
     - 3.4 mW
     - 3.4 mW
     - 5.1 mW
     - 5.1 mW
   * - Total
     - 64.2 mW
     - 64.2 mW
     - 80.6 mW
     - 80.6 mW
   * - Static drop, VDD
     - 8.1 mV (1.28%)
     - 8.1 mV (1.28%)
     - 10.1 mV (1.60%)
     - 10.1 mV (1.60%)
   * - Static drop, VSS
     - 7.8 mV (1.24%)
     - 7.8 mV (1.24%)
     - 9.7 mV (1.55%)
     - 9.7 mV (1.55%)

The figures of the bases come from their release 1.2 sign-off at commit
2f3e422, and those of the ECO levels from their release 1.6 sign-off at commit
f426cbe. The ECO levels' power lies within 0.01 mW of their base's. At this
power the 1.0 GHz levels leave your grid 1.22% on VDD and 1.26% on VSS, and the
1.25 GHz levels 0.90% and 0.95%, every drop worst at
``u_capture.u_bank2.u_sram``.

SRAM views and estimates
------------------------

The SRAMs have a Liberty view at the typical corner only, which gives their
timing and part of their power. Timing uses that view at every corner and
derates the SRAM cells by 10% early and late, against 5% for the standard
cells, so the slack of every path into or out of an SRAM is an estimate.
Power adds a fixed estimate to each SRAM instance, from the project's locked
limits: 3.0 mW for each ``fakeram_256x64`` and 1.0 mW for each
``fakeram7_64x28`` at 1.0 GHz, and 3.75 mW and 1.25 mW in the grade. The power
figures and the static drop are therefore estimates too. DRC and LVS took the
SRAMs as black boxes with their LEF pins.

Speed grade 1.25 GHz
--------------------

The grade ``ssb_tracker_1g25`` and its ECO level ``ssb_tracker_1g25_eco1``
are the same block with ``clk`` at 0.8 ns in ``func``. The abstract has the
outline, pins, layers and shapes of the 1.0 GHz abstract, the ports behave the
same, and ``shift`` and ``cfg_clk`` keep 10 ns. The port budgets keep their
picoseconds, so less of each period is left inside the block:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.25 GHz
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.8 ns
   * - Time inside the block, west ports
     - 600 ps
     - 400 ps
   * - Time inside the block, report stream
     - 500 ps
     - 300 ps

Sign-off gives ``ssb_tracker_1g25`` a setup slack of +16.8 ps and a hold slack
of +5.6 ps (commit 2f3e422), and ``ssb_tracker_1g25_eco1`` +16.8 ps and +5.8 ps
(commit f426cbe). The grade's figures are given beside the 1.0 GHz ones in the
sections above.

Compact derivative
------------------

``ssb_tracker_compact`` is the 1.0 GHz block on a die about a fifth smaller,
with ECO 1's function in its netlist. Its ports, registers, modes and
behaviour are those of ``ssb_tracker_eco1``, and so are its port names,
edges, layers and order, its port budgets in picoseconds, its supplies and its
limits. It is not a drop-in for the 1.0 GHz block. Its outline, the places of
its pins and its clock arrivals are its own, so a top level takes it as a
block of its own, with its own views::

    make DERIVATIVE=compact handoff

The views go to ``build/flow_compact_eco2/handoff`` under the file names of the
1.0 GHz block, and the target checks them as it checks the ECO levels' views.
No abstract comparison follows, because the abstract is not the 1.0 GHz
block's.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core again sits 2.16 um inside each die edge. The pins keep the edges,
layers and order of the 1.0 GHz block, and their places along each edge are
scaled with the core and moved to free tracks. The tables below are generated
from the derivative's final DEF by ``python3 doc/gen_pinmap.py --section
compact --def build/flow_compact/14_final.def``, and were made from the
layout of the derivative's sign-off at commit 256ea54.

.. Generated by doc/gen_pinmap.py --section compact from the final DEF. Edit the script, not the text below.

Outline
~~~~~~~

=======  ===============  ==========  ===========  ==========  ======
Outline  Lower left (um)  Width (um)  Height (um)  Area (um2)  Aspect
=======  ===============  ==========  ===========  ==========  ======
Die      0.000, 0.000     152.280     127.710      19,447.7    1.192
Core     2.160, 2.160     147.960     123.390      18,256.8    1.199
=======  ===============  ==========  ===========  ==========  ======

West edge (132 pins, positions along y)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ====  ================  =========  =======
Port                    Dir  Pins  Layer             From (um)  To (um)
======================  ===  ====  ================  =========  =======
``s_axis_tdata[47:0]``  in   48    M4 (26), M6 (22)  74.256     95.760
``s_axis_tvalid``       in   1     M4                97.884     97.884
``s_axis_tuser``        in   1     M6                98.640     98.640
``s_axis_tready``       out  1     M6                100.560    100.560
``dfe_timing[15:0]``    out  16    M4 (11), M6 (5)   101.004    104.940
``dfe_valid``           out  1     M6                101.968    101.968
``dfe_freq[31:0]``      out  32    M4 (20), M6 (12)  103.164    114.780
``dfe_rate[31:0]``      out  32    M4 (22), M6 (10)  103.596    115.020
======================  ===  ====  ================  =========  =======

North edge (152 pins, positions along x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ====  ================  =========  =======
Port                    Dir  Pins  Layer             From (um)  To (um)
======================  ===  ====  ================  =========  =======
``cfg_rdata[31:0]``     out  32    M5 (21), M7 (11)  98.316     139.020
``cfg_wdata[31:0]``     in   32    M5 (15), M7 (17)  109.500    138.060
``m_axis_tdata[63:0]``  out  64    M5 (35), M7 (29)  132.176    146.128
``cfg_addr[15:0]``      in   16    M5 (8), M7 (8)    134.124    140.880
``cfg_we``              in   1     M7                139.472    139.472
``cfg_req``             in   1     M5                141.948    141.948
``cfg_clk``             in   1     M5                142.044    142.044
``cfg_ack``             out  1     M7                142.160    142.160
``cfg_rst_n``           in   1     M5                142.572    142.572
``m_axis_tvalid``       out  1     M5                144.636    144.636
``m_axis_tready``       in   1     M5                145.068    145.068
``m_axis_tlast``        out  1     M5                145.836    145.836
======================  ===  ====  ================  =========  =======

South edge (36 pins, positions along x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ====  =====  =========  =======
Port                Dir  Pins  Layer  From (um)  To (um)
==================  ===  ====  =====  =========  =======
``scan_in[15:0]``   in   16    M5     6.348      145.116
``scan_out[15:0]``  out  16    M5     7.212      145.980
``clk``             in   1     M7     88.976     88.976
``scan_en``         in   1     M5     96.396     96.396
``test_mode``       in   1     M5     142.716    142.716
``rst_n``           in   1     M7     143.760    143.760
==================  ===  ====  =====  =========  =======

Pin shapes
~~~~~~~~~~

=====  ==========  ===========  ====
Layer  Width (um)  Height (um)  Pins
=====  ==========  ===========  ====
M4     0.084       0.024        80
M5     0.024       0.084        119
M6     0.069       0.032        52
M7     0.032       0.069        69
=====  ==========  ===========  ====

Supply pins
~~~~~~~~~~~

=======  =====  =========  ======  ==========  =================  ==========  ================
Net      Layer  Direction  Straps  Width (um)  First centre (um)  Pitch (um)  Extent (um)
=======  =====  =========  ======  ==========  =================  ==========  ================
``VDD``  M9     vertical   6       1.600       21.560             21.600      2.151 to 125.559
``VSS``  M9     vertical   7       1.600       18.360             21.600      2.151 to 125.559
=======  =====  =========  ======  ==========  =================  ==========  ================

M8 straps
~~~~~~~~~

=======  ==========  =====  ===============================================  ================
Net      Width (um)  Lines  Centres in y (um)                                Extent in x (um)
=======  ==========  =====  ===============================================  ================
``VDD``  1.600       6      10.760, 32.360, 53.960, 75.560, 97.160, 118.760  7.960 to 148.904
``VDD``  1.000       2      32.740, 41.380                                   61.720 to 75.224
``VDD``  0.200       1      37.476                                           51.160 to 84.104
``VSS``  1.600       6      7.560, 29.160, 50.760, 72.360, 93.960, 115.560   7.288 to 148.760
``VSS``  1.000       4      30.740, 34.740, 39.380, 43.380                   60.760 to 74.552
``VSS``  0.200       1      37.716                                           50.488 to 83.960
=======  ==========  =====  ===============================================  ================

.. End of the generated pin map of section compact.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are built by the same scripts as the 1.0 GHz block's, and
every figure that the specification limits lies at least 5% inside its limit
(*SSB sync tracker specification*, section Clock trees of the derivative).
The mean arrivals at the port registers have no window. Balance your
neighbours to these:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 209.3 ps
     - 159.9 ps
     - 133.7 ps
   * - ``cfg_clk``
     - 129.1 ps
     - 95.7 ps
     - 78.0 ps

The figures come from the project's clock-tree check on sign-off's
parasitics in the derivative's release 1.6 sign-off at commit f426cbe, and the shift mode
gives the same means. ``clk`` arrives within 1 ps of ``ssb_tracker_eco1``'s
mean. ``cfg_clk`` arrives 23 ps later at SS and 15 ps later at FF, because
its tree spans a floorplan in which the register port's registers lie farther
from the ``cfg_clk`` pin.

Port budgets, power and drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of section Port budgets, 400 ps on the west
inputs, 500 ps on the report stream and 4.5 ns on ``cfg_clk``, counted from
the derivative's mean arrivals above. Sign-off at commit f426cbe met every
budget in both modes, with a setup slack of +36.3 ps at SS and a hold slack
of +6.3 ps at FF.

The power at the workload is 64.03 mW at SS (54.2 mW in the SRAMs with
their estimates, 2.5 mW in the clock tree, 4.0 mW in the flip-flops and
3.3 mW in the logic). The static drop is 8.85 mV (1.41%) on VDD, worst at
``u_map.u_bank3.u_sram``, and 8.31 mV (1.32%) on VSS, worst at
``u_capture.u_bank0.u_sram``, which leaves your grid 1.09% and 1.18%. The
derivative has six VDD and seven VSS straps on M9, 1.6 um wide at a pitch of
21.6 um, which the generated tables above list, and your grid must land on
all of them along their length, as section Supplies describes.

The views of the derivative passed the view check at commit d43d390, on the
layout of release 1.6. Every one of 7,572 arcs lies within 0.86 ps of the flat
block (2 ps allowed), at ``dfe_valid`` clock to output, ``func`` SS. The
writer raised 110 to 111 of 474 port checks per view to the timer's figures,
by at most 0.65 ps.

The raised checks come from the derivative's long input wires, and no setting
or constraint is missing. The map row stands against the north edge under the
register port's pins, so the 51 ``cfg_*`` inputs reach their port buffers over
8.9 to 24.1 um of wire, where the 1.0 GHz block's take 2.5 to 3.0 um, and
``rst_n`` over 41.7 um. The model writer keeps each such wire's delay as the
timer gives it at zero port slew, while the timer's late delay of the wire
grows toward its whole Elmore delay at a port slew of 80 ps or more. Each
setup check at a raised slew therefore falls short by about 0.3 of the wire's
Elmore delay. On ``cfg_wdata[28]`` the wire's late delay is 0.93 ps at zero
slew and 1.34 ps at 80 ps, and its setup check was raised by 0.41 ps. The
raise lifts these checks to the timer's figures as intended, and the hold
checks are not changed. The 1.0 GHz block's views raise 2 to 5 checks, by at
most 0.18 ps, for the same reason on its shorter wires. This was traced on
the release 1.3 views of both levels. Views written again with the scripts of
commit 37bf4a3 equal them file for file.

Low-power drop-in
-----------------

``ssb_tracker_lp`` replaces ``ssb_tracker_eco1`` in the modem. It is the same
block with a clock gate in front of each SRAM (*SSB sync tracker
specification*, section Low-power drop-in), and nothing changes at its pins:
the outline, every pin's name, direction, edge, layer, rectangles and order,
the abstract's obstructions, the supply straps on M8 and M9, the port budgets
and the modes are those of ``ssb_tracker_eco1``. Its own views replace the ECO
level's::

    make ECO=eco1 handoff
    make DERIVATIVE=lp handoff

The second target writes the views to ``build/flow_lp_eco2/handoff`` under the
file names of the 1.0 GHz block, checks them as it checks the ECO levels'
views, and then compares the abstract with ``ssb_tracker_eco1``'s, which the
first target writes (``HANDOFF_REFERENCE``). A missing reference fails the
comparison.

The views of the level's release 1.6 layout, written at commit d43d390,
passed the view check: every one of 7,572 arcs lies within 0.67 ps of the flat block (2 ps
allowed), at ``dfe_rate[3]`` clock to output, ``func`` SS, and the writer
raised 2 to 4 of 474 port checks per view, by at most 0.10 ps. The abstract
equals ``ssb_tracker_eco1``'s in outline, class, all 322 pins with their
shapes, and obstructions.

Clocks of the drop-in
~~~~~~~~~~~~~~~~~~~~~

The mean arrivals at the port registers lie inside the windows of section
Clocks, at least 3 ps inside each end, so neighbours balanced to
``ssb_tracker_eco1`` keep their balance:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 206.2 ps
     - 156.4 ps
     - 130.4 ps
   * - ``cfg_clk``
     - 106.1 ps
     - 78.2 ps
     - 63.6 ps

The figures come from the project's clock-tree check on sign-off's
parasitics in the level's release 1.6 sign-off at commit f426cbe, and the shift mode gives
the same means. ``clk`` arrives 3.6 ps earlier at SS than in
``ssb_tracker_eco1``.

Power and drop of the drop-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off at commit f426cbe met every port budget in both modes, with a setup
slack of +26.4 ps at SS and a hold slack of +4.9 ps at FF. The power at the
workload, at SS, falls from 64.15 mW to 38.59 mW:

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
   * - Clock tree
     - 2.56 mW
     - 2.47 mW
   * - Flip-flops
     - 4.04 mW
     - 4.04 mW
   * - Logic
     - 3.36 mW
     - 3.42 mW
   * - Static drop, VDD
     - 8.1 mV (1.28%)
     - 5.8 mV (0.92%)
   * - Static drop, VSS
     - 7.8 mV (1.24%)
     - 5.3 mV (0.84%)

Each SRAM now draws in proportion to the share of cycles in which it is
enabled, 10.3 to 12.7% for the capture banks, 1.6% for the reference banks
and 0.3% for the map banks in the workload (run record *Low-power drop-in*).
A workload that captures or replays more often draws more, up to the ECO
level's 2.82 mW per SRAM when a macro is enabled in every cycle. At this power
the drop-in leaves your grid 1.58% on VDD and 1.66% on VSS.

Hand-off views
--------------

The views that you integrate are those of the ECO 1 levels. The hand-off
target writes them from the ECO layout into its own folder, with parasitics
extracted from it, and then checks them::

    make ECO=eco1 handoff
    make GRADE=1g25 ECO=eco1 handoff

The views go to ``build/flow_eco1/handoff`` and
``build/flow_1g25_eco1/handoff``. Without ``ECO`` the target writes the base's
views to ``build/flow/handoff`` or ``build/flow_1g25/handoff``. You can name
another folder with ``HANDOFF_DIR``. To take the views of a layout that was
built elsewhere, such as a copied pass, name its folder with
``HANDOFF_LAYOUT``. Its stages are then read as they stand and never remade.
Every level writes the same files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ssb_tracker.gds``, ``ssb_tracker.odb``, ``ssb_tracker.def``
     - copies of the final GDS, routed database and DEF
   * - ``ssb_tracker.lef``
     - abstract with the die outline, every signal pin on its edge and layer
       as placed, VDD and VSS on M9, and M1 to M9 blocked over the die
   * - ``ssb_tracker_func_SS.lib`` and the other five of ``func``, ``shift``
       by ``SS``, ``TT``, ``FF``
     - Liberty timing view of each mode and corner, each written in a session
       with that corner alone loaded and without the ports' driving cell
   * - ``ssb_tracker.v``, ``ssb_tracker_physical.v``
     - final netlist without and with fill, tap and decap cells
   * - ``ssb_tracker_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics of each corner. The kit has one set of extraction
       rules, so the three files are the same.
   * - ``ssb_tracker_func.sdc``, ``ssb_tracker_shift.sdc``
     - each mode's constraints as written by the timer with the tree built,
       with every port budget worked out against a named register
   * - ``check/lef.txt``, ``check/period.txt``, ``check/arcs.txt``,
       ``check/arcs.tsv``
     - the abstract against the final DEF, the written core clock against
       the grade's period, and every arc of every view against the flat
       block, with the largest difference
   * - ``check/dropin.txt``
     - for the grade and the low-power drop-in, the abstract against its
       reference

``make handoff`` runs ``make handoff-views`` and then ``make handoff-check``.
The check compares the abstract with the final DEF, and the core clock of the
written SDC with the grade's period (800 ps in the grade). It then reads each
view back as a top level does, with the written SDC and propagated clocks, and
compares every arc with the flat block's own timing within a tolerance of
2 ps. The grade's target then compares its abstract with the 1.0 GHz abstract
named by ``HANDOFF_REFERENCE`` (``make handoff-dropin``), by default
``build/flow/handoff/ssb_tracker.lef``, so build that one first or name
another. The outline, every pin's direction, layer and rectangles, and the
obstructions must be equal, and a missing reference fails the comparison.

The timer's model writer leaves out of an input's setup checks the longest path
where that path runs through a full adder's arc from CON to SN. In the grade
this is the longest path from ``m_axis_tready``. Each view is therefore written
from the model with every input check raised to the block's own timing wherever
the model falls short. These are the setup arcs of ``m_axis_tready`` (run
record *Hand-off views*, section Views of the 1.25 GHz grade). On the release
1.6 layouts the raised checks are small. In the views of ``ssb_tracker_eco1``
the writer raised 2 to 4 of 474 port checks per corner, the setup of ``rst_n``
by up to 0.18 ps and of ``scan_in[14]`` by 0.05 ps. In the views of
``ssb_tracker_1g25_eco1`` it raised 2 to 4 of 474, the setup of
``m_axis_tready`` by up to 0.08 ps and of ``scan_in[15]`` by 0.06 ps. Time
``m_axis_tready`` with the views as they are, and add no margin.

The hand-off runs of both ECO levels were made at commit d43d390, on the
layouts of release 1.6, and passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Largest arc difference (limit 2 ps)
     - Arcs
     - Abstract
   * - ``ssb_tracker_eco1``
     - +1.00 ps, ``dfe_timing[4]`` clock to output, ``func`` SS
     - 7,572
     - not compared
   * - ``ssb_tracker_1g25_eco1``
     - +0.91 ps, ``scan_out[11]`` clock to output, ``func`` SS
     - 7,572
     - equals ``ssb_tracker_eco1``'s (``make GRADE=1g25 ECO=eco1 handoff``
       with ``HANDOFF_REFERENCE`` on its abstract)

Time the block at the top with propagated clocks and with the derates of the
mode's SDC. The views hold the derates in their setup and hold arcs but not in
their clock-to-output arcs, and with ideal clocks the timer moves each check
by the block's own clock tree delay. The two reset ports, ``rst_n`` and
``cfg_rst_n``, are bounded inside the block by a maximum delay that ignores
clock latency. Liberty cannot hold such a bound, so the views time them as
ordinary inputs, and the bound stays in the written SDC.

Not checked
-----------

These were not checked, or were checked only in part:

- Sign-off's DRC runs on a fifth of the die's windows in one draw (51 of the
  1.0 GHz die's 255), and windows outside its draws are not checked. In the
  four shipped levels every window that holds rerouted wire of ECO 1 or
  ECO 2 was also checked by the project's own window DRC against its base
  (run record *ECO 2*, section DRC windows), which leaves out new markers of
  the tip-to-tip and parallel-run rules of M4 to M7 as sign-off does.
  ``make ECO=eco1 eco-drc-windows`` lists those windows.
- The kit has no LVS deck and no antenna rules. LVS traces the metal and vias
  of the GDS to the cells' pins and extracts no device, and no antenna check
  runs.
- The insides of the SRAMs, which DRC, LVS and timing see only through their
  abstract and typical-only views.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out. Dynamic drop and current density are not judged.
- One set of extraction rules serves the slow and the fast corner, so wire
  capacitance is the same at both.
- The equivalence of the final netlist with the synthesized one is proved
  with ``scan_en`` at 0 only, and the scan outputs are left out of it.
- Sign-off's comparison of the RTL with the netlist rests some compare points
  of the derotator's registers (such as ``u_derot.i0``) on 20,000 random
  cycles rather than on a proof. They are 545 of 25,778 in ``ssb_tracker``
  and 545 of 25,780 in ``ssb_tracker_1g25`` (release 1.2), and 544 of 25,782
  in ``ssb_tracker_eco1``, 547 of 25,785 in ``ssb_tracker_1g25_eco1``, 551 of
  25,778 in ``ssb_tracker_compact`` and 550 of 25,798 in ``ssb_tracker_lp``
  (release 1.6).
- The crossings check does not search the shift mode, and the bypass of the
  reset synchronizers in test mode is listed with its reason but not
  verified.
- No test patterns were generated and no fault coverage was measured. Timing
  covers the functional and the shift mode, not a capture cycle with
  ``test_mode`` high and ``scan_en`` low.
- The raised checks of the views come from the same timer as the flat
  block's figures, so for those arcs the view check confirms the written
  tables and their reading at a top, not an independent figure. Port slews
  other than 0, 80 and 160 ps are read between those points, and
  clock-to-output and through arcs are not raised.
- No top level was placed, routed or timed against the views beyond the view
  check's own wrapper.
- The four mutants of sign-off's draws that the equivalence checker left
  undecided are proved equivalent with Yosys and ABC instead (run record
  *Mutants*, section Proofs with open tools). One of them, hypothesis 15 left
  out of the last offer, is proved only with ``scan_en`` low, as in the
  functional mode: a ``scan_en`` pulse in the middle of an update reloads the
  snapshot's span and makes that mutant finish early on the RTL. Keep
  ``scan_en`` low outside the shift mode. Mutants that change only a
  clock gate's openings are caught by the project's gate checks but not in
  sign-off's own runs, which model the gate cell themselves.
- The workload run checks the idle rule only at its end, because its
  stimulus gives the power figure and stays as released.
- In the levels with ECO 2 the read gate ``u_port.u_read_gate`` is not
  checked in a configuration reset, since its enable has no reset term, and
  a case chained into a run starts from the state that the case before it
  left, so the gate-level runs from a random or all-ones start reach only a
  run's first case. The RTL's assertions are armed again in a capture cycle
  with ``test_mode`` high and ``scan_en`` low, which no run makes.
