RTL freeze
==========

The RTL is frozen at commit c403066, the last commit that changes a file
under ``rtl/``. The whole sign-off of the second back-end pass ran on it and
ended SIGNOFF PASS (see *Back end, second pass*). From here on, a change to
the RTL needs a reason from a report, a review or a failing test, named in its
commit message.

The outline is frozen with it:

=======  ===========  ===========  =============
Outline  Width        Height       Area
=======  ===========  ===========  =============
Core     164.970 um   137.430 um   22,671.8 um2
Die      169.290 um   141.750 um   23,996.9 um2
=======  ===========  ===========  =============

The last RTL changes before the freeze, each with its reason:

=======  =================================================================
Commit   Change and reason
=======  =================================================================
9176ccc  The reset synchronizers' test bypass is built from kit cells. The
         sign-off crossings check failed, because synthesis had folded the
         bypass into one gate with a redundant term, so the reset pin
         reached about 1,180 clock-gate enables and flip-flops with
         ``test_mode`` held at 0.
c403066  A held SRAM access is dropped at a reset of the register port. The
         bench run ``reset_port`` failed: a reference write that an update
         held was still performed after a configuration reset.
=======  =================================================================

Project checks on the final layout
----------------------------------

``make -k checks`` ran on the second back-end pass's final netlist and layout
(``14_final``) and passed every check, in 2 minutes 51 seconds:

==========================================  ==========  ==========
Figure                                      Value       Limit
==========================================  ==========  ==========
Scan chains shifted, failed                 16, 0       0 failed
Handshake outputs high in reset             0           0
Control outputs unknown after reset         0           0
Starting utilization                        55.67%      54 to 58%
Final utilization                           58.53%      none
SLVT share of cells                         8.11%       35%
``clk`` insertion delay, SS and FF          218.7 ps,   none
                                            124.8 ps
``clk`` skew, SS and FF                     45.6 ps,    none
                                            28.9 ps
``cfg_clk`` insertion delay, SS and FF      124.6 ps,   none
                                            71.8 ps
``cfg_clk`` skew, SS and FF                 5.6 ps,     none
                                            7.0 ps
Worst clock-tree slew, SS (``clk``)         45.3 ps     none in the
                                                        constraints
==========================================  ==========  ==========

The specification sets no limit for skew or insertion delay beyond sign-off's
own window for port registers, which passed, so these figures are reported
without a verdict. The clock figures in this table are wrong: the check then
timed the trees without wire parasitics, because its extraction annotated
nothing that the timer read. The run record *Clock tree budgets* gives the figures
of the same layout with its wires (17.3 ps of flip-flop skew at SS). The constraints set no clock-path slew limit, so the tree
slew is reported the same way. Sign-off's clocks check held the clock pins to
its own slew limit and passed.

Clean rebuild
-------------

``make signoff`` ran once more in a fresh clone at commit 7fe441b, with an
empty build folder, in 27 minutes 37 seconds. It rebuilt every result from
synthesis to GDS, ran the whole sign-off and then the project's own checks,
and exited 0::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv``,
so the layout rebuilds from committed files. The project's checks gave the
same figures as above.
