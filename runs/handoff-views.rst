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
each mode (see *Hand-off views* in the README). Each Liberty view was written in a session of its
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
