Hand-off views
==============

``make handoff`` was run on the layout of the second back-end pass (``build/pass2``, the signed-off
layout of commit 7fe441b), with the views written to a work folder::

    make handoff HANDOFF_LAYOUT=build/pass2 HANDOFF_DIR=build/handoff_work/out

The figures below come from that run. The section Release layout at the end gives the same
check on the views of release 1.0.

What was built
--------------

The run copied the final GDS, database and DEF, and wrote the LEF abstract, both netlists, one
Liberty view for each of the two modes at SS, TT and FF, one SPEF for each corner and the SDC of
each mode (see *SSB sync tracker integration*, section Hand-off views). Each Liberty view was written in a session of its
own, with one corner's libraries loaded, and with the constraints read without the ports' driving
cell. The kit has one set of extraction rules, so the three SPEF files hold the same parasitics
(the final extraction of the flow). The written SDC files keep the driving cell, the derates and
every exception, with each port budget counted from a named register clock pin.

LEF against DEF
---------------

The abstract matches the final DEF in outline (169.290 by 141.750 um), pin names (322), direction,
layer and shape of every pin. Every signal pin lies on one die edge.

======  =====================
Edge    Pins by layer
======  =====================
north   M5 85, M7 67
south   M5 34, M7 2
west    M4 80, M6 52
east    none
supply  VDD and VSS on M9
======  =====================

Every layer from M1 to M9 is blocked over the whole die. The abstract also blocks the threshold
implant layers, which the top's router does not read.

Views against the flat block
----------------------------

The check reads each view in a new session as a top level does: a netlist that holds the block
alone, the technology LEF, the abstract and the view, with the mode's clocks and design-wide
derates from the written SDC and the clocks propagated. The same port arcs are then taken from the
flat netlist with its SPEF and the committed constraints, read without the driving cell. A setup or
hold arc is the data delay, less or plus the capture clock's tree delay, plus the library check.
Clock uncertainty does not count. Each arc is compared by port, clock and edge. The tolerance is
2 ps.

======  ======  ===========  =====  ====================  ============================
Mode    Corner  Arc          Arcs   Worst (flat, view)    Largest difference
======  ======  ===========  =====  ====================  ============================
func    SS      setup        240    172.81, 172.81 ps     -0.01 ps (cfg_addr[4])
func    SS      hold         234    167.18, 167.18 ps     0.00 ps
func    SS      clock to Q   394    685.62, 686.44 ps     +0.93 ps (dfe_rate[12] fall)
func    SS      min to Q     394    218.69, 218.65 ps     -0.52 ps (dfe_freq[31])
func    TT      clock to Q   394    476.68, 477.00 ps     +0.46 ps (dfe_freq[31])
func    FF      clock to Q   394    356.13, 356.52 ps     +0.53 ps (dfe_freq[23])
func    FF      hold         234    109.05, 109.05 ps     0.00 ps
shift   SS      clock to Q   392    685.62, 686.44 ps     +0.93 ps (dfe_rate[12] fall)
shift   SS      through      4      257.96, 258.07 ps     +0.21 ps (cfg_rst_n)
======  ======  ===========  =====  ====================  ============================

The worst setup arc is at ``m_axis_tready`` in func mode and at ``rst_n`` in shift mode. The worst
hold arc is at ``scan_in[11]``, and the latest clock to output at ``dfe_rate[16]``. All 7,572 arcs
passed, and the largest difference is +0.93 ps (``dfe_rate[12]``, clock to output, func and shift
at SS). The full table is ``check/arcs.txt``.

Three things had to be settled before the views and the flat block agreed.

* The views hold the derates in their setup and hold arcs but not in their clock-to-output arcs.
  Read at a top without derates, every output came 5% early (up to 31.8 ps at SS). The check now
  applies the mode's design-wide derates at the top, as the owner must.
* With ideal clocks at the top, the timer moves each check by the block's own clock tree delay,
  which turned a hold arc of 140 ps into -135 ps. The check propagates the top's clocks.
* The reset ports are bounded by a maximum delay that ignores clock latency, and the register port
  by bounds between the two clocks. Liberty cannot hold such bounds, so the views time these ports
  as ordinary inputs. The flat block is compared with those bounds taken off, and the bounds reach
  the top in the written SDC.

The flat block is timed by the router's timer. OpenROAD passes no edge through a clock gate whose
test enable is held, so in shift mode it timed 46 arcs where the views have 1,260.

Failing demonstration
---------------------

``make handoff-check-fails`` gives the check two bad inputs, and both were rejected.

* The FF view of func mode, read in place of the SS view, failed the arc check with 1,234 faults.
  The largest difference was -329.10 ps (``dfe_rate[16]``, clock to output).
* An abstract without the pin ``cfg_ack`` failed the LEF check (322 pins in the DEF, 321 in the
  LEF).

What was not checked
--------------------

* The shortest paths from the reset ports through the block to outputs (shift mode only), because
  the constraints cut hold from those ports.
* The clock pins' own arcs (clock tree delay, minimum period and pulse width) and the pin
  capacitances of the views.
* The GDS, database, DEF and netlists are copies or direct writes and were not compared again.
  The SPEF of each corner is the flow's own extraction, not the sign-off command's.
* No top level was placed or routed against the abstract.

Release layout
--------------

``make handoff`` ran again in a clean clone, on the layout that
``make signoff`` had just rebuilt at commit 95fb15b (run record *Release 1.0*,
run 3), and wrote the views to ``build/flow/handoff``. Every view was
built and the check passed::

    LEF check passed: outline, pins, layers and edges equal the DEF's
    Largest difference: +0.99 ps at dfe_timing[3] max_out clk fall, func SS (tolerance 2.0 ps, 7572 arcs)
    Arc check passed: every arc of every view is within the tolerance of the flat block

The abstract has the same 322 pins on the same edges and layers as before
(north M5 85 and M7 67, south M5 34 and M7 2, west M4 80 and M6 52, VDD and
VSS on M9). Setup and hold arcs agree within 0.01 ps, and clock-to-output
arcs within 0.99 ps. ``make handoff-check-fails`` rejected the fast view read
as the slow one and the abstract without ``cfg_ack`` on the release views too.
The limits in the section What was not checked still apply.

Views of the 1.25 GHz grade
---------------------------

The grade's views were built again on a copy of its release 1.1 layout (``build/flow_1g25`` copied to
``build/views_layout_1g25``), and the 1.0 GHz block's views on a copy of its own::

    make GRADE=1g25 handoff HANDOFF_LAYOUT=build/views_layout_1g25 HANDOFF_DIR=build/views_1g25
    make handoff HANDOFF_LAYOUT=build/views_layout_1g0 HANDOFF_DIR=build/views_1g0

Before the fix the grade's check failed as it did at release 1.1, with the same ``arcs.txt``: 13
faults, the largest -5.09 ps (``m_axis_tready`` setup, rising, func SS). The 1.0 GHz views passed,
the largest difference being +1.00 ps.

Cause
~~~~~

The 13 faults have two causes.

The setup arcs of ``m_axis_tready`` were short in the views. In the grade the longest path from
``m_axis_tready`` ends at the report FIFO count (``u_report.fifo_count[1]``) through two full adders,
and in the second adder it runs from CI to CON and then from CON to SN, an arc between two outputs of
the cell. The timer's model writer leaves such paths out of an input's setup checks, although its hold
checks and minimum period take them. Each view's setup arc therefore came from the next end,
``u_report.send_index[3]`` for a rising input and ``u_report.fifo_count[2]`` for a falling one. The
1.0 GHz netlist has other carry logic, and its longest path from ``m_axis_tready`` (to
``u_report.dump_req``) passes no such arc, so its views agree with the flat block.

The clock gate ``u_report.u_out_gate`` is not the cause. Its check at SS is 8.9 ps below the worst,
and the views hold the early derate on every clock path. Without that derate the model's arc drops by
9.10 ps, which is 5% of the capture register's tree and the same drop as the timer's check at that
register.

The ``m_axis_tvalid`` output arc at SS was a fault of the flat block's figure, not of the view. The
check took each port's arc from the path with the worst slack. The port delays count from a reference
register, and the clock reconvergence credit against that register was 20.70 ps on the path from the
core reset register (``u_core_reset.reset_q``) and 12.09 ps on the path from ``u_report.out_valid``.
The later arrival (415.79 ps) was therefore ranked behind 412.17 ps, and the view's 415.84 ps was
right.

Smallest case
~~~~~~~~~~~~~

``make GRADE=1g25 handoff-repro`` (``flow/handoff_repro.tcl``) times the ``clk`` setup of
``m_axis_tready`` at SS in func mode with the timer and writes the model three times. Its output is
``runs/handoff-views-repro-1g25.txt``. A check is the data delay, less the capture clock's tree
delay, plus the library check. The figures are in ps, for a rising input.

.. list-table::
   :header-rows: 1

   * - Case
     - End
     - Data
     - Tree
     - Library
     - Check
     - Model
   * - Mode's derates
     - ``fifo_count[1]``
     - 182.51
     - 172.57
     - 16.45
     - 26.39
     - 21.30
   * -
     - ``send_index[3]``
     - 177.98
     - 172.96
     - 16.29
     - 21.30
     -
   * -
     - clock gate ENA
     - 55.22
     - 106.54
     - 68.82
     - 17.50
     -
   * - Early derate 1.0 on clock paths
     - ``fifo_count[1]``
     - 182.51
     - 181.65
     - 16.45
     - 17.31
     - 12.20
   * -
     - ``send_index[3]``
     - 177.98
     - 182.07
     - 16.29
     - 12.20
     -
   * -
     - clock gate ENA
     - 55.22
     - 112.15
     - 68.82
     - 11.89
     -
   * - Full adders' CON to SN cut
     - ``send_index[3]``
     - 177.98
     - 172.96
     - 16.29
     - 21.30
     - 21.30

The term that differs is the data delay. The model lacks the 182.51 ps path through the adder and
takes the 177.98 ps path to ``send_index[3]``. With the early derate taken off the clock paths the
timer and the model both fall by 9.10 ps and the gap stays at 5.11 ps, and with the adders' CON to SN
arcs cut the timer gives the model's figure. A falling input shows the same: the timer gives 30.74 ps
at ``fifo_count[1]``, the model 26.01 ps, and the timer 26.01 ps at ``fifo_count[2]`` once the arcs
are cut.

Fix
~~~

The writer itself is at fault, and nothing in the layout or the constraints changes which paths it
leaves out. The views are therefore written from its model with the short checks raised to the
timer's own figures.

- ``flow/handoff_views.tcl`` writes the model to ``model/`` in the views' folder. In the same session
  it then times every input's setup and hold against each clock, as the model times them (without the
  bounds that ignore clock latency), at port slews of 0, 80 and 160 ps.
- ``flow/raise_checks.py`` raises each setup or hold table of the model that falls short of those
  figures by more than 0.05 ps, by its largest shortfall, and writes the view. It stops when the timer
  finds a check that the model lacks. Every other setup check of the model reads up to 0.04 ps below
  the timer at 80 and 160 ps, and is left as it is.
- The check's arc extraction (``flow/handoff_arcs.tcl``) takes the end with the largest check or
  arrival among the timer's worst few, not the first by slack. The tolerance and the comparison are
  unchanged.

In the grade, two checks of each view were raised, the same in func and shift mode. The 1.0 GHz
views had none raised, and all their 7,572 arcs read as before.

======  ======  ==========  ========================================
Corner  Edge    Raised by   Shortfall at 0, 80 and 160 ps
======  ======  ==========  ========================================
SS      rise    5.15 ps     5.09, 5.15, 5.14 ps
SS      fall    4.79 ps     4.73, 4.79, 4.23 ps
TT      rise    3.61 ps     3.33, 3.44, 3.61 ps
TT      fall    3.70 ps     3.64, 3.70, 3.70 ps
FF      rise    2.53 ps     2.46, 2.53, 2.52 ps
FF      fall    3.07 ps     3.01, 3.07, 3.07 ps
======  ======  ==========  ========================================

Because each table is raised by its largest shortfall, a raised check is up to 0.28 ps pessimistic
at zero slew (TT, rising), and it is optimistic at none of the three slews.

Before and after
~~~~~~~~~~~~~~~~

Flat and view figures in ps. The ``m_axis_tready`` rows hold for func and shift mode alike.

=============  ======  ======  ==========================  ==========================  ===============
Arc            Corner  Edge    1.25 GHz before             1.25 GHz after              1.0 GHz before
                               (flat, view, difference)    (flat, view, difference)    and after
=============  ======  ======  ==========================  ==========================  ===============
tready setup   SS      rise    26.39, 21.30, -5.09         26.39, 26.45, +0.06         +0.00
tready setup   SS      fall    30.74, 26.01, -4.73         30.74, 30.80, +0.06         +0.00
tready setup   TT      rise    5.70, 2.37, -3.33           5.70, 5.98, +0.28           +0.00
tready setup   TT      fall    9.91, 6.27, -3.64           9.91, 9.97, +0.06           +0.00
tready setup   FF      rise    -4.46, -6.92, -2.46         -4.46, -4.39, +0.07         +0.00
tready setup   FF      fall    -0.88, -3.89, -3.01         -0.88, -0.82, +0.06         +0.00
tvalid out     SS      fall    412.17, 415.84, +3.67       415.79, 415.84, +0.05       +0.31
=============  ======  ======  ==========================  ==========================  ===============

One further arc of the grade changed: the func SS ``min_out`` arc of ``m_axis_tvalid`` (fall) went
from -1.44 to -0.16 ps, for the same reason as its ``max_out`` arc. The check now ends::

    1.25 GHz  Largest difference: +0.65 ps at scan_out[13] max_out clk fall, func SS (tolerance 2.0 ps, 7572 arcs)
              Arc check passed: every arc of every view is within the tolerance of the flat block
    1.0 GHz   Largest difference: +1.00 ps at dfe_rate[15] max_out clk fall, func SS (tolerance 2.0 ps, 7572 arcs)
              Arc check passed: every arc of every view is within the tolerance of the flat block

The grade's drop-in comparison passed again. ``make handoff-check-fails`` rejected its three bad
inputs in both grades (the fast view read as the slow one with 1,204 faults, the abstract without
``cfg_ack``, the clock 25% slow). ``make handoff-raise-fails`` showed in both grades that the writer
raises a ``cfg_we`` check that the timer puts 5 ps higher (by 5.00 ps) and stops on a check that the
model lacks.

Not checked
~~~~~~~~~~~

- The raised checks come from the same timer as the flat block's figures, so for those arcs the check
  confirms the written tables and their reading at a top, not an independent figure.
- Port slews other than 0, 80 and 160 ps. A top with other slews reads the raised tables between
  those points.
- Clock-to-output and through arcs are not raised. The writer may leave out paths through the adders'
  CON to SN arcs there too. With those arcs cut, the flat block's figures at SS change for no output
  or through arc of either grade in either mode (only the ``m_axis_tready`` setup and hold of the
  grade move), and TT and FF were not tried this way.
- No top level was timed with the views beyond the check's own wrapper, and the layouts were not
  signed off again, since they did not change.
