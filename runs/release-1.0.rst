Release 1.0
===========

Release 1.0 is the block as rebuilt from a clean clone at commit 95fb15b. The
layout of that rebuild is the release layout. The commits after 95fb15b up to
the release commit, b50da2a, change records, documents, the committed sign-off
figures and the failing case of the clock check, none of which is an input of
the layout.

.. image:: layout-small.png
   :width: 300

Runs
----

==  ===================================================  ================================  ==============
#   Command, where                                       Verdict                           Time
==  ===================================================  ================================  ==============
1   ``make signoff SIGNOFF_ARGS=--record``, clean        SIGNOFF PASS, 27 passed, and the  about 37 min
    clone at 95fb15b                                     project's checks passed
2   ``signoff run signoff/ssb_tracker.toml --release``,  SIGNOFF PASS, 29 passed,          20 min
    clean clone at 93570f4 on the layout of run 1        nothing open or not run
3   ``make handoff``, same clone                         views built, both checks passed   about 14 min
4   ``signoff run ... --only drc --seed N`` for N = 1    PASS each, no marker judged       10 to 19 min
    to 4, each in its own ``--out``, on the same layout                                    each
==  ===================================================  ================================  ==============

Run 1 is recorded in *Sign-off on the locked limits*. Commit 93570f4 adds only
the figures that run 1 wrote to ``runs/signoff.csv``, so run 2 read the layout
that run 1 had built (through a link to its build folder, in which every
stage was up to date) and compared its figures with that record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  gatesim      20 of 20 items passed, 1121 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 3 is recorded in *Hand-off views*, section Release layout: the abstract
equals the final DEF, and every one of the 7,572 port arcs of the six Liberty
views lies within 0.99 ps of the flat block (tolerance 2 ps).
``make checks-fail`` showed each of the project's checks rejecting its bad
input on the release layout. The clock check's planted delay had to grow from
150 to 200 ps, because the SLVT tree left 150 ps inside the relaxed limit.

Targets
-------

=================================  ===============================  =====================  ===
Target                             Limit                            Measured               Met
=================================  ===============================  =====================  ===
Update of both cells               122,880 cycles (bound),          118,683 cycles on the  yes
                                   250,000 (goal)                   final netlist
Die area                           23,990 to 24,000 um2             23,996.9 um2           yes
Setup WNS, SS                      0                                +25.0 ps               yes
Hold WNS, FF, func and shift       0                                +3.0 ps                yes
Static drop, VDD and VSS           2.5%                             1.28%, 1.24%           yes
SLVT share                         at most 35%                      8.95%                  yes
Starting utilization               54 to 58%                        55.67%                 yes
``clk`` insertion, SS and FF       300, 180 ps                      232.2, 149.3 ps        yes
``clk`` flip-flop skew, SS and FF  50, 30 ps                        28.1, 19.8 ps          yes
DRC markers beyond a stock block   none                             none in 137 windows    yes
LVS                                clean                            clean                  yes
Scan                               16 chains                        16 chains shift clean  yes
Mutants, all and control           the sign-off's bar               29/30, 17/20           yes
Power at the workload              none                             63.8 mW
=================================  ===============================  =====================  ===

The update cycles are those that the workload run printed on the final
netlist in run 2 (``update 1 took 118683 cycles``), the same as on the RTL.

DRC draws
---------

The sign-off's deck checks 51 of the die's 255 windows of about 10 um in a
draw. Run 2 used the default draw, and run 4 four further draws on the same
layout. ``runs/drc_windows.py`` names each window by the centre of its
clipped layers and counts the distinct ones:

=================  ========  ===============  ======  =============
Draw               Windows   Not seen before  Judged  Stock markers
=================  ========  ===============  ======  =============
default (run 2)    51        51               0       27,668
``--seed 1``       51        34               0       28,018
``--seed 2``       51        24               0       27,368
``--seed 3``       51        15               0       26,863
``--seed 4``       51        13               0       27,876
=================  ========  ===============  ======  =============

The five draws covered 137 distinct windows, 54% of the die, and no draw
found a marker that the sign-off judges. The stock markers fall in the 15
rules that the kit's own blocks break too and that the sign-off does not
judge. In the default draw they were::

    GATE.S.1=11 LIG.LISD.S.7=76 LIG.S.4-5=3066 M1.S.2=3070 M4.S.3=23 M4.S.4=3 M4.S.5=910
    M5.S.5=102 V0.S.1=59 V1.S.4=2 V2.M3.AUX.2=3009 V4.M5.AUX.2=6093 V5.M6.AUX.2=4170
    V6.M7.AUX.2=984 V7.M8.AUX.2=6090

The other draws found the same rules in like numbers (``GATE.S.1`` and
``V1.S.4`` only where a draw held the few places that have them). The draws
ran on the GDS of the working tree built from the same flow, whose DEF had
the same SHA-256 as run 1's and whose layout KLayout found identical to run
1's GDS.

Not run
-------

- 118 of the die's 255 windows were not checked by DRC in any draw.
- The SRAMs stayed black boxes for DRC and LVS, with typical-only timing and
  power views, so their paths and the power are estimates.
- No top level was placed or routed against the abstract, and the views were
  read back by one top level that holds the block alone.
- The sign-off still counts power_unit 14, track_loops 98, cfg_port 108 and
  sequencer 100 as surviving mutants. The project's own bench runs catch the
  first three, and the equivalence checker proved the fourth on its unit
  (run record *Mutants*).
- The remaining items of *SSB sync tracker integration*, section Not checked.
