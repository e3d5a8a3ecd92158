Sign-off on the locked limits
=============================

This run rebuilt the block from a clean clone at commit 95fb15b and ran the
whole sign-off on the locked limits, which now hold the frozen outline as a
goal on die area (23,990 to 24,000 um2). It used the hold closure's clock tree
and scan order (run record *Hold closure at the clock tree*), the clock-tree
limits of the specification, section Clock trees, and the testbench's
activity checks and short watchdogs (run record *Mutants*). The command was::

    make signoff SIGNOFF_ARGS=--record BACKEND_THREADS=6

in ``/var/cache/ssb/release``, with an empty home. Synthesis and the layout
took about four minutes, the sign-off 29 minutes and the project's own checks
four more. The final DEF was the same file (same SHA-256) as the one built in
the working tree from the same flow, and the GDS held the same layout.

.. image:: hold-closure.png
   :width: 300

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 561 s
    PASS  clocks       16 of 16 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  gatesim      20 of 20 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1721 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ssb_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's usual folder, where the lock has no
copy to compare with, so ``lock`` was not applicable in this run. The release
run (run record *Release 1.0*) compared the lock and passed it. ``record``
wrote the figures to ``runs/signoff.csv`` and compared nothing, as a recording
run does. The project's own checks then passed on the same layout, the clock
check on the sign-off's own parasitics.

Figures
-------

=================================  ===============  ===============  =========
Figure                             Second pass      This run         Limit
=================================  ===============  ===============  =========
Setup WNS, SS, func                +19.7 ps         +25.0 ps         0
Hold WNS, FF, func and shift       +6.6 ps          +3.0 ps          0
Cells, taps and fill aside         50,458           46,184           none
Hold cells, delay cells            4,730, 4,530     781, 697         none
Utilization (sign-off)             58.96%           57.69%           none
SLVT share                         8.1%             8.95%            35%
Static drop, VDD                   1.29%            1.28%            2.5%
Power at the workload              64.0 mW          63.8 mW          none
Update of both cells               118,683 cycles   118,683 cycles   250,000
Die area                           23,996.9 um2     23,996.9 um2     23,990 to 24,000
``clk`` insertion, SS and FF       (1)              232.2, 149.3 ps  300, 180 ps
``clk`` flip-flop skew, SS and FF  (1)              28.1, 19.8 ps    50, 30 ps
``clk`` tree slew, SS and FF       (1)              53.6, 41.9 ps    60, 60 ps
``clk`` clock-pin slew, SS and FF  (1)              41.6, 27.8 ps    60, 40 ps
Mutants caught, all and control    28/30, 17/20     29/30, 17/20     bar met
=================================  ===============  ===============  =========

(1) The run record *Clock tree budgets* gives the second pass's clock figures.

The three mutants that the sign-off still counts as survivors are power_unit
14 and track_loops 98, which the project's own bench runs catch through the
clock gate activity check, and sequencer 100, which the equivalence checker
proved equal on its unit. The run record *Mutants* explains why the sign-off's
own runs do not see the first two.

Not run
-------

The sign-off ran at the default DRC draw of 51 of the die's 255 windows. The
four further draws are in the run record *Release 1.0*.
