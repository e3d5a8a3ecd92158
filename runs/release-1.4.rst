Release 1.4
===========

Release 1.4 is commit 2fc0035. It holds the five levels of release 1.3,
whose layouts are unchanged, and the low-power drop-in ``ssb_tracker_lp``
(run record *Low-power drop-in*). Every run below was made in a clean clone
with an empty home folder and the lock beside it. One clone signed off the
1.0 GHz base and then its ECO level, one the 1.25 GHz base and its ECO level,
both at commit 37bf4a3, one the compact derivative and one the drop-in, both
at commit c7f9025. The commits after 37bf4a3 change no input of the four
levels of the two grades, and those after c7f9025 none of the compact's or
the drop-in's: they add the drop-in's files, its CI group, a target and the
documents, and ``git diff 37bf4a3 2fc0035`` touches no stage script,
setting, constraint or check that those levels read.

.. image:: lp-routed.png
   :width: 300

The picture shows the drop-in's routed layout from the sign-off clone, drawn
by ``make DERIVATIVE=lp routed-picture`` and reduced by
``doc/shrink_picture.py``.

Runs
----

==  ============================================================  ======================================
#   Command                                                       Verdict
==  ============================================================  ======================================
1   ``make signoff SIGNOFF_ARGS=--record``                        SIGNOFF PASS, 28 passed, and the project's checks passed
2   ``make GRADE=1g25 signoff SIGNOFF_ARGS=--record``             SIGNOFF PASS, 28 passed, and the project's checks passed
3   ``make ECO=eco1 signoff SIGNOFF_ARGS=--record``               SIGNOFF PASS, 29 passed, and the project's checks passed
4   ``make GRADE=1g25 ECO=eco1 signoff SIGNOFF_ARGS=--record``    SIGNOFF PASS, 29 passed, and the project's checks passed
5   ``make DERIVATIVE=compact signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 28 passed, and the project's checks passed
6   ``make DERIVATIVE=lp signoff SIGNOFF_ARGS=--record``          SIGNOFF PASS, 28 passed, and the project's checks passed
7   ``make layout-digest-check`` with each released level's       all five match their digests of release 1.3
    ``GRADE``, ``ECO`` and ``DERIVATIVE``, in the clones of runs
    3, 4 and 5
8   ``make DERIVATIVE=lp layout-digest``                          the drop-in's digest recorded
9   ``signoff run signoff/NAME.toml --release`` on each of the    SIGNOFF PASS on all six, nothing open (29, 29, 30, 30, 29
    six levels, on the layouts of runs 1 to 6                     and 29 passed), two of them at the second attempt
10  ``make ECO=eco1 handoff`` and ``make DERIVATIVE=lp handoff``  views built; every arc within 0.67 ps of the flat block,
    in the drop-in's clone                                        2 ps allowed; the abstract equals ``ssb_tracker_eco1``'s
11  ``signoff run signoff/ssb_tracker_lp.toml --only drc --seed   PASS each, no marker judged
    N``, N from 1 to 4, each in its own ``--out``
12  ``signoff run signoff/ssb_tracker_1g25_eco1.toml --only drc    PASS, no marker judged; the draw holds window (10, 13)
    --seed 74`` in its own ``--out``, in the clone of run 4
==  ============================================================  ======================================

No more than three of runs 1 to 6 and 9 ran at a time. The make commands of
runs 3, 4 and 5 ran on after the script that started them had stopped, so
their exit status was not written. Each log ends with the sign-off's verdict
and every project check's pass line, and holds no error.

Two release runs failed at the first attempt, both while a rehearsal of CI
ran beside three release runs and took the machine to a load average of 46
and 6 GB of free memory. The kernel killed the router of the 1.25 GHz base's
``routing`` check (``openroad exited with -9``), and the drop-in's ``gatesim``
timed out on the synthesized netlist's ``workload`` run from all ones (no
verdict after 20 minutes), which then left its other ten runs of that netlist
unrun. The rehearsal was stopped, and both runs were made again on the same
layouts with nothing changed, three sign-off runs at a time and no other load.

The verdicts of the release runs (run 9), as printed::

    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--record`` runs wrote their rows of ``runs/signoff.csv``. The five
released levels' rows equal those of release 1.3, and the drop-in's 17 rows
are new.

Figures
-------

=============================  ===========  ================  ===========  ================  ===========  ===========
Figure                         ssb_tracker  ssb_tracker_1g25  ..._eco1     ..._1g25_eco1     ..._compact  ..._lp
=============================  ===========  ================  ===========  ================  ===========  ===========
Setup slack, SS                +37.7 ps     +16.8 ps          +37.6 ps     +16.8 ps          +36.3 ps     +26.3 ps
Hold slack, FF                 +4.8 ps      +5.6 ps           +4.8 ps      +5.8 ps           +6.2 ps      +4.9 ps
Power at the workload          64.15 mW     80.57 mW          64.15 mW     80.57 mW          64.03 mW     38.59 mW
Static drop, worst rail        1.28%        1.60%             1.28%        1.60%             1.41%        0.92%
Standard cells, final          47,745       52,510            47,745       52,510            47,168       47,514
Wire length                    286,870 um   306,086 um        287,595 um   306,872 um        283,400 um   295,222 um
Die area, um2                  23,996.9     23,996.9          23,996.9     23,996.9          19,447.7     23,996.9
=============================  ===========  ================  ===========  ================  ===========  ===========

Open
----

Nothing of release 1.4 is open but one ``tool:`` row. The ``tool:`` rows of
``tb/pending`` were tried again. For each ECO layout, one short draw a seed
was started with ``--only drc`` and stopped once it had written its window
clips, and ``runs/eco_drc_windows.py`` read which windows it chose. On the
1.25 GHz ECO level ``--seed`` 74 chooses window (10, 13), the last window of
ECO 1's wire that no draw had reached, and the whole draw with that seed
passed in its own ``--out``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 507 s
   # drawn_0: build/signoff_drc_seed74 checked 12 of these windows
   10	13	104.6	127.6	3	yes

That row is gone. On the 1.0 GHz ECO level no seed from 61 to 110 chooses
window (10, 13), so its row stays, with the project's own window DRC standing
in. The drop-in's power goal of 45 mW is met at the first attempt, so it has
no pending row.
