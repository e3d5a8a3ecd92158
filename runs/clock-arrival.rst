Clock arrival at the port registers
===================================

The modem's top level balances its neighbours to the block's mean clock
arrival at the port registers, so each grade keeps release 1.0's figure within
10 ps at SS, TT and FF (*SSB sync tracker specification*, sections Clock trees
and Speed grade 1.25 GHz). In release 1.1 ``cfg_clk`` arrived 8.3 ps after
release 1.0's figure at SS in the 1.0 GHz block and 9.1 ps after it in the
1.25 GHz grade. This run finds where the ``cfg_clk`` tree spends its delay,
moves its arrival back to the middle of the window, and then rebuilds both
grades with the spare cells.

Every attempt started from copies of the release 1.1 stages up to detailed
placement, so only the clock tree stage and the stages after it ran again. The
figures below are the project's clock-tree check (``make check-clocks``), on
sign-off's parasitics where the table says so and on its own extraction of the
detailed route otherwise.

Cause
-----

The ``cfg_clk`` tree has 87 flip-flops, 84 of them port registers, behind two
clock gates of the register port and one ungated branch. Its 14 buffers stand
four deep. Along the branch of the request gate, which clocks 49 of the port
registers, the release 1.1 layout of the 1.0 GHz block spends its delay as
follows (SS, sign-off's parasitics, without derates):

=========================================  ===========  =========
Stage                                      Arrival, ps  Delay, ps
=========================================  ===========  =========
Port net to the root's input               19.9         19.9
Root ``BUFx16f``                           42.7         22.8
Request gate ``ICGx1``                     75.9         32.7
Gate's own root ``BUFx16f``                101.0        25.1
Leaf ``BUFx6f``, at the clock pins         120.6        19.6
=========================================  ===========  =========

The tree builder had placed the root buffer amid its loads, at (132.6,
136.3), 25.5 um west of and 5.4 um below the port at (158.1, 141.7). The
driver that the constraints give the port (a ``BUFx2``) therefore drove a
31 um port net and the root's 2.3 fF input, and the root's input edge of
45.6 ps was the worst slew of the tree. The ``clk`` root already stood at its
own port. Timing the release layout with the root moved beside the port
(placement estimate, clock tree stage) gave 108.8 ps at SS against 125.3 ps,
while a smaller root cell (``BUFx6f``) gained only 5.9 ps. A root cell chosen
by load, which the tree builder offers, rebuilt the ``clk`` tree as well
(492 leaf buffers instead of 540 and no ``BUFx16f`` left), so it was not
taken.

Fix
---

The clock tree stage now moves each clock's root buffer beside its port once
the tree is built, and the legalization after the repairs places it. The
``cfg_clk`` root moves 27.9 um in the 1.0 GHz block and 19.9 um in the grade.
The ``clk`` root already stands within a few um of its port, and on the
release placement it is legalized back to its old place, so the ``clk`` tree
is unchanged there.

With the spare cells in, the grade's tree builder hung two leaf buffers 12 um
apart on the gate ``u_power.u_best_gate``, an ``ICGx1`` that the flow keeps
from resizing, and its output edge reached 64.7 ps at SS against the 60 ps
limit. The stage now gives a buffer of its own, beside the gate, to every clock
gate whose output edge on the placement estimate is over 60 ps at SS. That is
this gate in the grade and ``u_derot.u_shadow_gate`` (60.7 ps) in the 1.0 GHz
block.

Results
-------

Mean arrival at the port registers in ps, in ``func`` (``shift`` is within
0.1 ps), with the distance to the nearer edge of the window:

==========================  ==============  ==============  ==============
Layout, parasitics          SS              TT              FF
==========================  ==============  ==============  ==============
``cfg_clk`` window          97.1 to 117.1   66.7 to 86.7    50.9 to 70.9
1.0 GHz, release 1.1, SO    115.4 (1.7)     82.7 (4.0)      65.7 (5.2)
1.0 GHz, root moved, SO     105.1 (8.0)     77.1 (9.6)      62.4 (8.5)
1.0 GHz, spares, SO         105.7 (8.6)     77.6 (9.1)      62.8 (8.1)
1.0 GHz, spares, own        103.8           75.6            60.8
1.25 GHz, release 1.1, SO   116.2 (0.9)     84.1 (2.6)      67.3 (3.6)
1.25 GHz, root moved, SO    108.7 (8.4)     80.1 (6.6)      64.8 (6.1)
1.25 GHz, spares, SO        106.4 (9.3)     78.1 (8.6)      63.1 (7.8)
1.25 GHz, spares, own       104.5           76.3            61.3
``clk`` window              200.7 to 220.7  150.5 to 170.5  124.0 to 144.0
1.0 GHz, release 1.1, SO    211.4 (9.3)     160.5 (10.0)    133.4 (9.4)
1.0 GHz, root moved, SO     211.4 (9.3)     160.4 (9.9)     133.4 (9.4)
1.0 GHz, spares, SO         209.7 (9.0)     159.6 (9.1)     133.2 (9.2)
1.0 GHz, spares, own        204.1           153.8           127.0
1.25 GHz, release 1.1, SO   206.5 (5.8)     157.5 (7.0)     131.7 (7.7)
1.25 GHz, root moved, SO    206.0 (5.3)     157.2 (6.7)     131.3 (7.3)
1.25 GHz, spares, SO        217.9 (2.8)     165.2 (5.3)     137.0 (7.0)
1.25 GHz, spares, own       212.0           159.3           130.8
==========================  ==============  ==============  ==============

SO is sign-off's parasitics of that layout, extracted by ``signoff run ...
--only parasitics`` on a copy of the grade's configuration that names the
layout. Own is the check's own extraction of the detailed route, which reads
``cfg_clk`` about 2 ps and ``clk`` about 6 ps earlier. The other clock
figures of the layouts with the spare cells, on sign-off's parasitics at SS
and FF:

==========================  ===============  ===============  ===============  ===============
Figure, SS / FF             1.0 GHz ``clk``  1.0 GHz          1.25 GHz         1.25 GHz
                                             ``cfg_clk``      ``clk``          ``cfg_clk``
==========================  ===============  ===============  ===============  ===============
Insertion                   242.4 / 157.2    112.5 / 67.6     235.7 / 151.8    112.5 / 69.8
Flip-flop skew              25.7 / 20.1      4.4 / 3.3        27.1 / 14.1      1.7 / 5.2
Tree slew                   54.3 / 42.4      42.9 / 21.3      52.2 / 38.2      40.6 / 20.3
Clock pin slew              49.4 / 39.2      26.8 / 19.1      50.4 / 37.0      18.2 / 14.7
==========================  ===============  ===============  ===============  ===============

Every clock figure passes in both modes at every corner in both grades.

Port-register leaves in the 1.25 GHz grade
------------------------------------------

With the spare cells in, the grade's ``clk`` mean at SS stood 2.8 ps inside
its window in the release 1.2 sign-off at commit 197961d (217.9 ps against
220.7 ps). A timing run on that layout with sign-off's parasitics gave each
port register's clock path. Of the 256 port registers of ``clk``, the 48
behind the stream gate ``u_capture.u_stream_gate`` and the 64 behind the
output gate ``u_report.u_out_gate`` hung on ``BUFx4`` leaves, at a mean of
221.6 and 222.1 ps; the port registers on ``BUFx6f`` leaves averaged
214.7 ps. The 1.0 GHz block drives the stream gate's 48 registers from one
``BUFx16f`` and the output gate's through ``BUFx6f`` leaves, and its mean is
209.5 ps.

The clock tree stage now raises every leaf buffer that clocks a port register
to the size that the grade names (``PORT_LEAF_BUFFER`` in ``flow/grade.mk``,
``BUFx6f`` in the grade, none in the 1.0 GHz block), before the clock gates'
own buffers and the SRAM taps are placed and before repair. It finds the port
registers as the project's clock check does, from every port but the clocks,
resets and test enables. In the grade it found 343 port registers of both
clocks and raised 11 leaves. The 1.0 GHz block, rebuilt from the clock tree stage, has the same
final DEF as before and equals its digest.

The grade was rebuilt from the clock tree stage on copies of the release
stages (commit 23ca151), and sign-off's parasitics were extracted from it
(``signoff run ... --only parasitics``):

==============================  ==============  ==============  ==============
``clk`` mean at the port        SS              TT              FF
registers, ps (inside)
==============================  ==============  ==============  ==============
Window                          200.7 to 220.7  150.5 to 170.5  124.0 to 144.0
1.25 GHz, release 1.2 at        217.9 (2.8)     165.2 (5.3)     137.0 (7.0)
197961d
1.25 GHz, port leaves raised    213.5 (7.2)     161.8 (8.7)     134.3 (9.7)
==============================  ==============  ==============  ==============

``cfg_clk`` read 106.2, 78.0 and 63.0 ps (9.1, 8.7 and 7.9 ps inside). Every
other clock figure passed in both modes at every corner: at SS the ``clk``
insertion was 235.8 ps, skew 26.0 ps, tree slew 52.3 ps and clock pin slew
51.3 ps, and at FF 153.1, 14.9, 37.9 and 36.6 ps. Sign-off's ``slack``,
``clocks`` and ``electrical`` passed on that layout, with setup +16.8 ps and
hold +5.6 ps; the layout held 52,510 standard cells, 14.8% of them SLVT, and
global route ended with no overflow. The release sign-off of the grade at the digest commit is in the
run record *Release 1.2*.

Open and not checked
--------------------

- No whole sign-off was run on these layouts. Sign-off's ``slack`` and
  ``electrical`` checks passed on both layouts with the spare cells (``signoff
  run ... --only slack,electrical``), with setup +36.9 ps and hold +4.4 ps in
  the 1.0 GHz block and +17.2 ps and +3.7 ps in the grade.
