Release 1.3
===========

Release 1.3 is commit 2cc6c14. It holds the four levels of release 1.2, with
ECO 1's clock clearance on the 1.0 GHz grade (run record *ECO 1*, section
Clock pin slew), and the compact derivative ``ssb_tracker_compact`` (run
record *Compact derivative*). Every run below was made in a clean clone of
that commit, with an empty home folder and the lock beside it. One clone
signed off the 1.0 GHz base and then its ECO level, one the 1.25 GHz base and
its ECO level, and one the derivative.

.. image:: compact-routed.png
   :width: 300

The picture shows the derivative's routed layout, drawn by ``make
DERIVATIVE=compact routed-picture`` from the layout built at commit 256ea54,
which equals the release layout in every layer, and reduced by
``doc/shrink_picture.py``.

Runs
----

==  ============================================================  ======================================
#   Command                                                       Verdict
==  ============================================================  ======================================
1   ``make signoff SIGNOFF_ARGS=--record``                        SIGNOFF PASS, 28 passed, and the project's checks passed
2   ``make GRADE=1g25 signoff SIGNOFF_ARGS=--record``             SIGNOFF PASS, 28 passed, and the project's checks passed
3   ``make ECO=eco1 signoff SIGNOFF_ARGS=--record``               SIGNOFF PASS, 29 passed, and the project's checks passed
4   ``make GRADE=1g25 ECO=eco1 signoff SIGNOFF_ARGS=--record``    stopped: the ``routing`` check's router was killed by the
                                                                  kernel for want of memory (``openroad exited with -9``)
5   the same as run 4                                             SIGNOFF PASS, 29 passed, and the project's checks passed
6   ``make DERIVATIVE=compact signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 28 passed, and the project's checks passed
7   ``signoff run signoff/NAME.toml --release`` on each of the    SIGNOFF PASS on all five, nothing open (29, 29, 30, 30
    five levels, on the layouts of runs 1, 2, 3, 5 and 6          and 29 passed)
8   ``make layout-digest-check`` with each release 1.2 level's    every release 1.2 level matches; ``ssb_tracker_eco1``
    ``GRADE`` and ``ECO``, in the clones of runs 3 and 5          matches its new digest (section Layout digests)
9   ``make ECO=eco1 handoff`` and ``make DERIVATIVE=compact       views built; every arc within 1.00 ps (ECO) and 0.86 ps
    handoff``                                                     (derivative) of the flat block, 2 ps allowed
10  ``signoff run ... --only drc --seed N``, each in its own      PASS each, no marker judged (section DRC draws)
    ``--out``, on the new ECO layout and the derivative
==  ============================================================  ======================================

The verdicts of the release runs (run 7), as printed::

    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--record`` runs wrote their rows of ``runs/signoff.csv``. Against release
1.2 only the power of ``ssb_tracker_eco1`` moved, from 64.1546 to 64.1537 mW,
and the derivative's rows are new.

Run 4 ran beside four other sign-off runs and three DRC draws, and the
machine's 47 GB ran out while its ``routing`` check routed a tile. The kernel
log names the process::

    Out of memory: Killed process 28126 (openroad.bin) total-vm:9022372kB, anon-rss:8616164kB

The run was stopped and made again, as run 5, with at most three sign-off
runs at a time. Nothing in the layout or the scripts changed between them.

Figures
-------

============================  ===========  ================  ===========  ================  ====================
Figure                        ssb_tracker  ssb_tracker_1g25  ..._eco1     ..._1g25_eco1     ssb_tracker_compact
============================  ===========  ================  ===========  ================  ====================
Setup slack, SS               +37.7 ps     +16.8 ps          +37.6 ps     +16.8 ps          +36.3 ps
Hold slack, FF                +4.8 ps      +5.6 ps           +4.8 ps      +5.8 ps           +6.2 ps
Power at the workload         64.15 mW     80.57 mW          64.15 mW     80.57 mW          64.03 mW
Static drop, worst rail       1.28%        1.60%             1.28%        1.60%             1.41%
Standard cells, final         47,745       52,510            47,745       52,510            47,168
Wire length                   286,870 um   306,086 um        287,595 um   306,872 um        283,400 um
Die area, um2                 23,996.9     23,996.9          23,996.9     23,996.9          19,447.7
============================  ===========  ================  ===========  ================  ====================

The figures of the three levels whose layouts did not change equal those of
release 1.2. ``ssb_tracker_eco1`` keeps its release 1.2 slack, power and wire
length, because the two rerouted nets only moved to other tracks.

Layout digests
--------------

Each ECO level rebuilt its base, and the base digest check passed before the
ECO was applied. ``make layout-digest-check`` then compared every layer of
each level's final layout with its digest in ``runs/``:

==========================  ==================================================
Level                       Result
==========================  ==================================================
``ssb_tracker``             matches release 1.2, 101 groups
``ssb_tracker_1g25``        matches release 1.2, 101 groups
``ssb_tracker_1g25_eco1``   matches release 1.2, 101 groups
``ssb_tracker_eco1``        matches the digest recorded at commit 2cc6c14
                            from the layout with the clock clearance, 101
                            groups; it differs from release 1.2's in 21
                            groups, the regular nets and vias of M1 to M6
``ssb_tracker_compact``     new; its digest was recorded from the layout of
                            run 6
==========================  ==================================================

The changed layout of ``ssb_tracker_eco1`` was signed off (run 3), its views
were built again (run 9) and its DRC windows were checked again (section DRC
draws). The derivative's layout of run 6 equals, layer by layer, the one on
which its run record and its DRC draws with ``--seed`` were made.

DRC draws
---------

The 1.0 GHz ECO layout has 35 windows of the 17 by 15 grid that hold wire of
the 90 rerouted nets. The draws of sign-off's deck appear not to depend on
the layout: the default draw and ``--seed`` 1 chose on the new layout exactly
the windows that they chose at release 1.2, and seed 52 chose window (16, 14)
on both grades' layouts. The default draw and seeds 1 to 6, 10
and 18 were run on the new layout, each with ``signoff run signoff/
ssb_tracker_eco1.toml --only drc --seed N`` in its own ``--out``, and checked
every window but (10, 13). All passed with no judged marker. The project's own
window DRC (``make ECO=eco1 eco-window-drc ECO_DRC_WINDOWS=10,13``) found the
same 1,105 markers in the clips of the ECO layout and of the base, and none
new::

    column  row  box_um                       base_markers  eco_markers  new_markers  verdict
    10      13   99.58,122.85,109.54,132.30   1105          1105         0            pass
    ECO WINDOW DRC PASS: 1 of 1 windows have no marker that the base lacks

The items that release 1.2 left to the project's window DRC (``tool:`` rows)
were tried again. Seeds 41 to 60 were started on both ECO layouts, and each
draw was stopped once its 51 window clips were written and read. No draw chose
window (10, 13) in either grade, and seed 52 chose window (16, 14) of the
1.25 GHz ECO layout. That draw was run in full on the grade's release layout
and passed with no judged marker, so window (16, 14) is now checked by
sign-off itself and its row has left ``tb/pending``. The rows of window
(10, 13) stay, with the project's window DRC standing in.

The derivative had the default draw in run 6, and ``--seed`` 1 to 4, each in
its own ``--out``, on the equal layout built at commit 256ea54. All passed
with no judged marker.

Hand-off views
--------------

Both levels whose layouts are new had their views built and checked in the
clones of runs 3 and 6. The other three levels' layouts equal those of
release 1.2, whose views stand.

===========================  ==========================================  =====  ===============================
Level                        Largest arc difference (limit 2 ps)         Arcs   Port checks raised per view
===========================  ==========================================  =====  ===============================
``ssb_tracker_eco1``         +1.00 ps, ``dfe_timing[4]`` clock to        7,572  2 to 4 of 474, at most 0.18 ps
                             output, ``func`` SS                                (setup of ``rst_n``)
``ssb_tracker_compact``      +0.86 ps, ``dfe_valid`` clock to output,    7,572  109 to 111 of 474, at most
                             ``func`` SS                                        0.65 ps (setup of ``rst_n``)
===========================  ==========================================  =====  ===============================

The abstract check found each LEF's outline, pins, layers and edges equal to
its DEF's. In the clone of run 3 the 1.0 GHz base's abstract was written too,
and ``make ECO=eco1 handoff-dropin`` found the ECO level's abstract equal to it
in outline, class, 322 pins with their shapes, and obstructions::

    LEF check passed: outline, pins, layers and edges equal the DEF's
    Largest difference: +1.00 ps at dfe_timing[4] max_out clk fall, func SS (tolerance 2.0 ps, 7572 arcs)
    Arc check passed: every arc of every view is within the tolerance of the flat block

Continuous integration
----------------------

The continuous integration run (``.ci/run`` in a clean clone with an empty
home folder) took 632 s at commit 256ea54, which added the derivative's
placement, equivalence, floorplan check and early sign-off, against the
15 minutes allowed.
