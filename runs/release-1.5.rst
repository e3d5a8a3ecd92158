Release 1.5
===========

Release 1.5 is commit 5a8f510. It changes no layout: the six levels of
release 1.4 are rebuilt from the same RTL, constraints and scripts, and every
layout digest equals release 1.4's. What changes is the testbench, which now
answers every survivor of sign-off's mutant draws (run record *Mutants*,
section Release 1.5), runs the block in test mode, and checks the idle rule
after every window and every reset. One new test fails on the frozen RTL and
is kept as a listed miss.

.. image:: layout-small.png
   :width: 300

The picture is the 1.0 GHz base's final layout of release 1.2, reduced by
``doc/shrink_picture.py``. Every layout of this release equals release 1.4's
in every layer (``make layout-digest-check`` below), so no new picture was
drawn.

Runs
----

Each sign-off ran in a clean clone of commit 0dcdd54 with an empty home
folder and the lock beside it, one clone for each pair of levels, and the
three clones side by side. In each clone the two ``--record`` runs came
first, then the two ``--release`` runs on their layouts. The commits after
0dcdd54 add proof targets and their units under ``tb/units``, the catalogue
of hand-made mutants with its targets, and documents, and change no input of
the flow or of the sign-off: ``git diff 0dcdd54`` touches no RTL, no file of
the bench (``tb/tb_ssb_tracker.sv``, its includes and ``tb/models``), no case
file, constraint, flow script, setting, patch or sign-off configuration, and
the Makefile only gains the include of the hand-made mutants' targets.

==  ==============================================================  ===========================================================
#   Command                                                         Verdict
==  ==============================================================  ===========================================================
1   ``make signoff SIGNOFF_ARGS=--record``                          SIGNOFF PASS, 28 passed, project checks passed, 3,271 s
2   ``make GRADE=1g25 signoff SIGNOFF_ARGS=--record``               SIGNOFF PASS, 28 passed, project checks passed, 3,358 s
3   ``make DERIVATIVE=compact signoff SIGNOFF_ARGS=--record``       SIGNOFF PASS, 28 passed, project checks passed, 3,301 s
4   ``make ECO=eco1 signoff SIGNOFF_ARGS=--record``                 SIGNOFF PASS, 29 passed, project checks passed, 2,906 s
5   ``make GRADE=1g25 ECO=eco1 signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS, 29 passed, project checks passed, 3,072 s
6   ``make DERIVATIVE=lp signoff SIGNOFF_ARGS=--record``            SIGNOFF PASS, 28 passed, project checks passed, 2,859 s
7   ``make layout-digest-check`` with each level's ``GRADE``,       all six match their digests of release 1.4
    ``ECO`` and ``DERIVATIVE``, in the clones of runs 1 to 6
8   ``signoff run signoff/NAME.toml -j 6 --release`` on each        SIGNOFF PASS on all six, nothing open (29, 29, 30, 30, 29
    level, in its own ``--out``, on the layouts of runs 1 to 6      and 29 passed), 2,084 to 2,492 s
==  ==============================================================  ===========================================================

The verdicts of the release runs, as printed::

    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ECO run rebuilt its base in its own clone and checked it against the
base digest before the ECO. The ``--record`` runs wrote their rows of
``runs/signoff.csv``. Every row equals release 1.4's, and the drop-in gained
one, ``bench_sram_scan_edges``, which its workload run prints as 0. The
project's checks (scan shift, four-state reset, utilization and cell mix,
and the clock trees at three corners in both modes) passed on every level,
ten each.

Two earlier rounds of the same runs were stopped. The first, at commit
a657ecf, was stopped after seven minutes, to move the new aimed resets of
``reset_edges`` behind the released scenarios (commit 38e22e9). The second,
at 38e22e9, ended its ``power`` and ``ir`` checks in error on all three levels
it had reached::

    ERROR power        0 of 1 items passed, 905 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
            [1] ERROR SRAM access checks: 0 models report as SRAM 0, expected 1

The netlist that sign-off simulates for the activity is flattened, and its
SRAM instances are named ``u_u_capture.u_bank0.u_sram`` and so on, so the
SRAM checks, which matched the names exactly, found no model. Commit 0dcdd54
matches the end of the name. A copy of that flattened netlist then passed
``workload``, ``resets`` and ``test_mode``, and ``backpressure``,
``test_mode`` and ``reset_port`` from all ones and from a random start, and
the third round was started.

Figures
-------

=============================  ===========  ================  ===========  ================  ===========  ===========
Figure                         ssb_tracker  ssb_tracker_1g25  ..._eco1     ..._1g25_eco1     ..._compact  ..._lp
=============================  ===========  ================  ===========  ================  ===========  ===========
Setup slack, SS                +37.7 ps     +16.8 ps          +37.6 ps     +16.8 ps          +36.3 ps     +26.3 ps
Hold slack, FF                 +4.8 ps      +5.6 ps           +4.8 ps      +5.8 ps           +6.2 ps      +4.9 ps
Power at the workload          64.15 mW     80.57 mW          64.15 mW     80.57 mW          64.03 mW     38.59 mW
Static drop, worst rail        1.28%        1.60%             1.28%        1.60%             1.41%        0.92%
Wire length                    286,870 um   306,086 um        287,595 um   306,872 um        283,400 um   295,222 um
Mutants, default draw          29 and 17    29 and 17         29 and 17    29 and 17         29 and 17    29 and 17
Lines, branches covered        99.85%       99.85%            99.85%       99.85%            99.85%       99.85%
=============================  ===========  ================  ===========  ================  ===========  ===========

Every figure equals release 1.4's. The default mutant draw caught 29 of 30
and 17 of 20 on every level. The release 1.4 testbench covered 1,986 of 1,989
lines and 1,368 of 1,371 branches of ``ssb_tracker`` (a run of ``--only
design,bench,coverage`` at 2fc0035), and this one 1,986 and 1,369; the ECO 1
copies 1,998 of 2,001 and 1,376 of 1,378.

Testbench against release 1.4
-----------------------------

The testbench only grew. Each released case file stands inside the new one
line for line, so every released scenario keeps its stimulus, and the
``workload`` case is unchanged byte for byte, because its activity gives the
power figure. ``git diff 2fc0035`` of ``tb/`` and ``tests/cases/`` changes
these checks and nothing else:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Change
   * - idle rule (gates closed, chip enables low)
     - ``idle`` operation, 556 of them in the ten released runs and 8 in
       ``test_mode``
     - made after every window's report and dump and after every reset, in
       every run but ``workload``; the end-of-run check is unchanged
   * - idle rule after a configuration reset
     - ``idlereset`` in ``resets`` and ``test_mode``
     - new: from the release of the port's core side to the next ``cfg_clk``
       edge
   * - ``m_axis_tdata``, ``m_axis_tlast``
     - every run
     - new: held while ``m_axis_tvalid`` is low, zero from the second cycle of
       a core reset
   * - test mode
     - new run ``test_mode``
     - new: the handshake outputs follow each reset pin at once, every clock
       gate opens under ``scan_en``, then a window against the model
   * - output timing and handshakes in reset
     - every run
     - unchanged outside test mode; in test mode a change at a reset pin's
       edge is allowed and the pin is the reset
   * - SRAM access checks
     - ``tb/memory_checks.svh`` and the SRAM models, every run
     - new: capture writes, replay reads, map and reference accesses at their
       banks and addresses
   * - gates in a reset and after it
     - ``tb/gate_checks.svh`` and the gate model, every run
     - new: every gate open in every cycle of its reset, the pass gates closed
       until the first window start
   * - aimed core resets
     - ``reset_edges``
     - new: nine core resets aimed from 4 cycles before to 4 after the end of
       a capture, after the released scenarios
   * - new scenarios
     - ``requests``, ``backpressure``, ``handover``, ``extremes``
     - appended: ``STATUS`` in the drain, ``REF`` accesses while a report is
       held, a skipped update at a longer span, a power of exactly 2^24, one
       sample seen only by offset 127
   * - watchdog limits
     - case files
     - raised with each run's length, to about 1.25 times it
   * - listed miss
     - ``config_reset_at_issue``, not a run of the design description
     - new, fails on the frozen RTL (below)

The ECO 1 copy's patches and the drop-in's were rebased onto the new
testbench and keep their own checks: ECO 1's ``STATUS`` bit 7 in every read,
the ``straddle`` operation and its ``full_flag`` run, and the drop-in's 112
gates and SRAM edge count. In the drop-in's copy, edges taken while
``scan_en`` is high are counted apart as ``FIGURE sram_scan_edges`` (200 in
``test_mode``), because ``scan_en`` opens every SRAM gate by design.

Listed miss
-----------

A configuration reset swept across the issue of a ``REF`` read and a ``MAP``
read, half a ``clk`` cycle a step, stops the register port for good when the
port's synchronized reset first reaches the core in the cycle that the access
is issued. ``access_start`` does not include the port reset, so the access
starts; the reset clears its request in the same cycle; and ``drop_count`` is
loaded only from the request's old value, which is 0. ``u_regs.access_busy``
then stays set, and no later access is acknowledged::

    [2342] access to 1001 cut by the configuration reset
    [7501] ERROR watchdog: no end after 7500 cycles
    BENCH FAIL

The same case fails the same way in the ECO 1 copy and the drop-in's copy,
and at 0.8 ns. It breaks *SSB sync tracker interface*, section Requests that
meet (configuration reset while an access is held) and the specification's
section Configuration reset alone. The fix, for a later release, is to take the
port reset into the access start, or to load ``drop_count`` in that cycle. The
RTL stays frozen in this release. The case ``config_reset_at_issue`` stands in
``tb/pending``, and ``make bench-misses`` passes only while it fails with that
line; CI runs it. It is not a run of the design description, because a run
that fails on the design stops every run of sign-off's mutants check (a probe
with a failing run added gave ``ERROR mutants ... with no mutant on, run ...
does not pass``). Sign-off's draw ``--seed 3`` holds the one mutant that would
tell the difference (28, ``access_busy`` cleared one cycle after every issue),
and no test can catch it while passing on the frozen RTL.

Open items tried again
----------------------

After the release, the ``tool:`` row of ``tb/pending`` for DRC window (10, 13)
of ``ssb_tracker_eco1`` was tried again on a layout rebuilt from commit
1e0033d (``make ECO=eco1 THREADS=4 BACKEND_THREADS=4``, 5 minutes). Its base
matched the base digest and the level matched its layout digest
(``ssb_tracker_eco1 matches runs/layout_digest_ssb_tracker_eco1.txt, 101
groups``), so the draws ran on the released layout. Seeds 111 to 163 were each
started with ``--only drc -j 1`` in their own ``--out`` and stopped once the
deck had written its 51 window clips, about 80 s each, and
``runs/eco_drc_windows.py`` read which of the 35 windows that hold ECO 1's
wire each draw chose. Seed 160 is the first that chose window (10, 13). Its
whole draw, ``signoff run signoff/ssb_tracker_eco1.toml -j 4 --only drc
--seed 160`` in its own ``--out``, passed in 7 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 439 s
           note: the deck ran on 51 of the die's 255 windows; --seed draws others
   # drawn_0: build/drc_try/seed160_full checked 13 of these windows
   10	13	104.6	127.6	1	yes

Its report holds ``drc_violations`` 0. The row is gone from ``tb/pending``, so
every window of ECO 1's wire on both ECO levels has now been checked by a
sign-off draw. The project's own window DRC (``make ECO=eco1 eco-window-drc``)
stays for a window that no draw reaches. No other sign-off check was run on
that layout.
