Speed grade 1.25 GHz
====================

The block was closed a second time with ``clk`` at 0.8 ns, as the grade
``ssb_tracker_1g25`` (*SSB sync tracker specification*, section Speed grade
1.25 GHz), from the same RTL, constraints and scripts as the 1.0 GHz block.
The RTL did not change. Four changes to the flow were needed, and three of
them are shared by both grades, so the 1.0 GHz block was rebuilt and signed
off on them too.

.. image:: speed-grade-1g25.png
   :width: 300

Budget at 0.8 ns
----------------

Before anything changed, the release 1.0 layout was timed at 0.8 ns, once by
sign-off's own timing (``signoff run ... --only slack,clocks`` on the release
layout with the grade's limits) and once by ``make endpoints``, which sorts the
failing endpoints by path class. Sign-off reported::

    FAIL  slack        33 of 36 items passed, 234 s
        fail setup/func/SS: -0.17502 ns (at least 0), u_lanes.gen_lane[31].same[0]$_DFF_P_/QN to
             u_lanes.gen_lane[31].u_lane.real0[23]$_DFF_P_/D; 2108 of 17265 endpoints miss, by 144.4 ns in all
        fail output_setup/func/SS: -0.021864 ns (at least 0), u_loops.dfe_rate[23]$_SDFF_PP0_/QN to dfe_rate[23]
        fail setup/func/TT: -0.032195 ns (at least 0), m_axis_tready to u_report.m_axis_tlast$_SDFFE_PP0P_/D

The worst path is a lane accumulator: 80 ps of clock-to-output, the select
register's fanout of 33 through one buffer (57 ps), the A/B select (60 ps),
then a ripple of fourteen ``FAx1`` carry cells and the last carry and sum bits,
which end at 1,129 ps against a required time near 950 ps.

``make endpoints`` on the same layout with sign-off's SS parasitics
(``ENDPOINTS_WIRES`` set to them), and on the placed netlist of release 1.0
with ideal clocks, gave these classes at SS (the specification's table takes
the routed figures):

=============================================  =======  ========  =======  =======  ========
Path class                                     Routed   Routed    Routed   Placed   Placed
                                               ends     WNS ps    TNS ns   ends     WNS ps
=============================================  =======  ========  =======  =======  ========
Lane accumulators                                1,433    -176.1  -109.81    1,507    -190.3
Derotator phase and frequency accumulators          35    -103.4    -2.04       37    -152.1
Candidate insertion                                151     -45.4    -3.51      134     -75.4
SRAM paths and the map leak                         32    -130.4    -1.95       35    -175.2
West ports                                          22     -47.7    -0.33       12     -48.0
North ports, report stream                          29    -167.3    -2.58       17    -107.6
Other derotator paths                              153    -166.6   -12.15      160    -187.9
Power unit                                         157    -153.3   -12.27      169    -179.5
Other (loops, sequencer, registers)                132    -131.2    -4.93      151    -139.5
Scan paths                                           0                           0
All                                              2,144    -176.1  -149.56    2,222    -190.3
=============================================  =======  ========  =======  =======  ========

Every class but the scan paths misses, so the first fix had to be one that
reaches all of them: synthesis at the grade's own period.

Attempts
--------

Each attempt was judged at placement and global route before it was routed.
Placement figures are with ideal clocks and estimated wires, global-route
figures with the tree built and the router's estimate, both from the flow's
own reports, where the test pins are free. Cells are standard cells without
taps and fillers.

.. list-table::
   :header-rows: 1

   * - #
     - Change
     - Placement: setup WNS, TNS, hold, cells, SLVT, util.
     - Global route: setup WNS, TNS, hold, overflow, util.
     - Sign-off
   * - 1
     - Synthesis at 800 ps, from the grade's clock in the constraints
     - -66.0 ps, -1.91 ns, +12.8 ps, 46,519, 12.1%, 58%
     - -81.5 ps, -0.15 ns, +6.2 ps, 0, 59%
     - not run
   * - 2
     - 1, with the reset and test-mode paths to the handshake outputs left one
       core period inside the block
     - not kept
     - +9.8 ps, 0, +5.8 ps, 0 (sign-off's functional view: +5.2 ps, no
       failing endpoint)
     - not run
   * - 3
     - 2, with the signal pins frozen where release 1.0 placed them
     - +8.7 ps, 0, +14.8 ps, 47,494, 15.0%, 58%
     - +2.8 ps, 0, +6.4 ps, 0, 59%
     - slack passed, ``electrical`` failed on one hold cell's slew (320.7 ps
       against 320 ps); stopped
   * - 4
     - 3, with slew and load mended in the routed ECO
     - as 3
     - as 3
     - every check passed but ``record`` (no row yet): setup +12.6 ps, hold
       +5.8 ps, 80.2 mW; the project's clock check failed the port-register
       arrival at SS (``clk`` 220.9 ps, ``cfg_clk`` 117.2 ps against 220.7
       and 117.1)
   * - 5
     - 4, with leaf clusters of 20 sinks in the grade's clock tree
     - as 3
     - +9.2 ps, 0, +5.4 ps, 0, 59%
     - SIGNOFF PASS (+17.3 ps, +5.6 ps, 80.4 mW), clock check passed; the
       1.0 GHz block rebuilt on the same scripts failed the clock check's tree
       slew (63.7 ps at SS)
   * - 6
     - 5, with no SRAM clock buffer on the nets that the clock root's net
       drives
     - as 3
     - +9.4 ps, 0, +5.4 ps, 0, 60%
     - release runs below

Attempt 1 left only three endpoints failing after repair at global route:
``m_axis_tvalid`` (-81.5 ps), ``s_axis_tready`` and ``dfe_valid``, each
reached from ``rst_n`` and ``test_mode`` through the reset bypass. Sign-off
holds ``test_mode`` at 0 in ``func``, so it never times these paths, but the
flow leaves the test pins free, and at 0.8 ns the bound of one core period
left only 300 ps to ``m_axis_tvalid`` once its 500 ps outside were taken. The
same paths were synthesis's latest (its note named ``test_mode`` to
``cfg_ack``), so synthesis took the whole clock as out of reach and aimed low.
Attempt 2 bounds them one core period inside the block, as ``cfg_ack``
already was. Synthesis then built its carry networks for the real paths: at
global route the lane accumulators, the derotator's accumulators and
multiplier, the power unit and the map leak all met, and no RTL change or
register copy was needed.

The placer had moved 288 of the 322 pins on the grade's netlist, so
attempt 3 freezes the signal pins in a table generated from release 1.0's
floorplan (``flow/freeze_pins.py``). Both grades now get exactly the release's
pins, and the hand-off check compares the two abstracts.

Attempt 4 answers sign-off's one slew miss, a weak hold cell that drove the
write data of two map banks. The routed ECO now also mends slew and load,
with a 5% margin, and once more after hold repair.

Attempt 5 answers the clock check. The grade's netlist led the tree builder to
leaf clusters of about ten sinks and a depth of 7 to 9, against 6 to 7 at
release 1.0, which put both clocks' port-register arrivals about 10 ps late.
Clusters of 20 give the release's depth. The 1.0 GHz block, rebuilt on the
shared changes, then failed the tree slew on one net below the root's, which
carried five SRAM clock buffers across half the die. Attempt 6 keeps the SRAM
buffers off those nets in both grades.

In attempt 3 ``m_axis_tready`` reached the report's output clock gate through
two cells (an input buffer and an ``AO21``), with +20.8 ps at SS on the flow's
extraction, and its worst path at sign-off is given below, so the report
stream needed no RTL change either.

Sign-off of the grade
---------------------

Both grades were rebuilt from a clean clone at commit adfba49 and signed off
with ``make signoff SIGNOFF_ARGS=--record`` and ``make GRADE=1g25 signoff
SIGNOFF_ARGS=--record``, which also run the project's checks on sign-off's
parasitics. The final DEF of each grade was the same file (same MD5) as the
one built in the working tree. The verdicts were::

    SIGNOFF PASS ssb_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssb_tracker_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed for both (scan shift, four-state reset,
starting utilization, SLVT share and the clock trees at SS, TT and FF in both
modes). The grade's worst setup path at SS is now the report stream::

    setup/func/SS: 0.019482 ns (at least 0), m_axis_tready to u_report.fifo_count[1]$_SDFF_PP0_/D

where ``m_axis_tready`` arrives at 730 ps and reaches the FIFO count through
an input buffer, four gates and one full adder in 183 ps, inside the 270 ps
that the specification gives it. No endpoint fails in either mode at any
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 0.8 ns
     - Grade, sign-off
     - 1.0 GHz block, sign-off
   * - Setup WNS at SS
     - -175.0 ps, 2,108 endpoints failing
     - +19.5 ps
     - +24.4 ps
   * - Hold WNS at FF
     - not run
     - +4.2 ps
     - +6.2 ps
   * - Synthesized cells
     - 42,498
     - 43,921
     - 41,886
   * - Final cells
     - 46,184
     - 52,104
     - 45,690
   * - Cell area
     - 7,188.1 um2
     - 7,757.2 um2
     - 7,183.8 um2
   * - Starting utilization
     - 55.67%
     - 56.34% (band 54 to 62%)
     - 55.65% (band 54 to 58%)
   * - SLVT share
     - 8.95%
     - 20.58%
     - 10.60%
   * - Power at the workload
     - 63.8 mW (at 1.0 GHz)
     - 81.0 mW
     - 63.9 mW
   * - Static drop, VDD
     - 1.28%
     - 1.67%
     - 1.28%
   * - ``clk`` mean arrival, SS / TT / FF
     - 210.7 / 160.5 / 134.0 ps
     - 205.9 / 156.1 / 129.7 ps
     - 209.3 / 158.5 / 131.6 ps
   * - ``cfg_clk`` mean arrival, SS / TT / FF
     - 107.1 / 76.7 / 60.9 ps
     - 116.4 / 84.3 / 67.5 ps
     - 115.5 / 82.8 / 65.8 ps

The mean arrivals are sign-off's ``clocks`` figures. Both clocks stay within
10 ps of release 1.0 at every corner, but ``cfg_clk`` is 9.3 ps late at SS in
the grade and 8.4 ps in the rebuilt 1.0 GHz block, so little margin is left
there. The project's check, which averages the port registers alone, read
116.2 ps for the grade's ``cfg_clk`` at SS against its limit of 117.1 ps.

The grade's power rises with the clock (the SRAM estimates of the grade's
limits are 1.25 times the 1.0 GHz ones) and with the 6,400 more cells, most of
them buffers and sized cells from repair. Its SLVT share of 20.58% is within
the cap of 35%.

DRC draws of the grade
----------------------

The grade's final layout was checked by the DRC with the default draw and with
``--seed`` 1 to 4, each in its own ``--out`` (``signoff run
signoff/ssb_tracker_1g25.toml --only drc --seed N``), on the layout built in
the working tree, whose DEF equals the clean clone's. ``runs/drc_windows.py``
counted the windows:

===============  =========  ===============  ===============  ==============
Draw             Verdict    New windows      Judged markers   Stock markers
===============  =========  ===============  ===============  ==============
default          pass       51               0                27,557
``--seed 1``     pass       31               0                26,639
``--seed 2``     pass       25               0                28,037
``--seed 3``     pass       15               0                27,328
``--seed 4``     pass       12               0                27,738
===============  =========  ===============  ===============  ==============

The five draws covered 134 of the die's 255 windows. The other 121 windows
were not checked, and no further draw was run on the rebuilt 1.0 GHz layout
beyond the default draw of its sign-off.

Release
-------

After the recording runs, ``signoff run signoff/ssb_tracker.toml --release``
and ``signoff run signoff/ssb_tracker_1g25.toml --release`` ran in the same
clean clone, with the lock beside it, on the same layouts::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Neither grade has an open row: ``tb/pending`` is empty. ``make handoff`` built
the 1.0 GHz views and its check passed (largest difference +1.00 ps, at
``dfe_rate[15]``, of 7,572 arcs). ``make GRADE=1g25 handoff`` built the grade's
views, but its view check failed::

    Largest difference: -5.09 ps at m_axis_tready setup clk rise, func SS (tolerance 2.0 ps, 7572 arcs)
    Arc check failed: 13 faults

The 13 arcs are the setup arcs of ``m_axis_tready`` in every mode and corner
(2.5 to 5.1 ps smaller in the view than in the flat block) and the
``m_axis_tvalid`` output arc at SS (3.7 ps larger). In the grade
``m_axis_tready`` reaches a clock gate's enable, and the differences are about
5% of that gate's clock latency at each corner, which points to the early
derate on the gate's clock being left out of the written views. The cause was
not traced further, and the grade's views ship with this fault listed in the
integration notes. The drop-in comparison then passed on its own: the grade's
abstract equals the 1.0 GHz block's, and release 1.0's, in outline, class, all
322 pins with their shapes, and the obstructions
(``make GRADE=1g25 handoff-dropin``), and ``make GRADE=1g25
handoff-dropin-fails`` rejected ``cfg_ack`` moved by one track.

Not run or open
---------------

- The grade's hand-off view check fails on the 13 arcs above. The guess
  about the clock gate's derate was wrong: the view writer leaves out the
  longest input paths through a full adder's CON to SN arc, and the flat
  figure of ``m_axis_tvalid`` came from the wrong path. Both were fixed after
  release 1.1 (*Hand-off views*, section on the 1.25 GHz grade's views).
- ``cfg_clk`` arrives 9.3 ps after release 1.0's mean at SS in the grade and
  8.4 ps in the rebuilt 1.0 GHz block, inside the 10 ps window but with little
  margin. Its tree of 87 flip-flops is deeper than at release 1.0, and that
  was not changed here; the root's place was the cause (*Clock arrival at the
  port registers*).
- Sign-off's mutants check passes on both grades with the same four survivors
  as at release 1.0 (run record *Mutants*).
- The 1.0 GHz block of release 1.1 was not given DRC draws beyond the default
  one, and the integration notes outside their section on the grade still
  give release 1.0's figures.
