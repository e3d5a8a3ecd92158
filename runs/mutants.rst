Mutants
=======

This record covers the sign-off's mutants check after the testbench gained
the clock gate and SRAM activity checks and short watchdogs, on the frozen RTL
(c403066). Every run below used ``-j 4`` and its own ``--out`` folder. The
reports are under ``build/`` and are not committed.

Survivors of the default draw
-----------------------------

The whole sign-off of the second back-end pass left five survivors, none of
which changed a port. Each now has an answer:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - power_unit 14
     - test enable of ``u_power_gate`` stuck at 1
     - idle check: the gate opens while idle
   * - capture 16
     - chip enable of capture bank 3 stuck at 1
     - idle check: the chip enable is high while idle
   * - track_loops 98
     - enable of ``u_step_gate`` inverted
     - idle check: the gate opens while idle
   * - sequencer 100
     - reset value of the snapshot's ``DUMP`` inverted
     - proved equivalent (``make mutant-proofs``)
   * - cfg_port 108
     - ``held`` cleared in every cycle it is not set
     - port check: ``u_port.u_access_gate`` opens up to 149 times for one access held through a core reset (``resets``), and 3 or 4 times in ``reset_port``

The checks follow the specification, section Clock gating and memory enables.
Each mutant was built by hand into a copy of the RTL and failed in Verilator
and in the simulator, with ``BENCH FAIL``. The unchanged design passes all ten
runs in both. The same checks passed on the second pass's synthesized and final
netlists in the simulator, with the kit's cell models and the project's clock
gate and SRAM models, on ``backpressure``, ``resets`` and ``reset_port`` (synthesized)
and ``backpressure`` and ``reset_port`` (final). A copy of the synthesized
netlist with the test enable of ``u_power.u_power_gate.u_cell`` tied to 1
failed ``backpressure`` with 12 errors.

The sign-off command simulates the clock gate cell with its own model, and in
its gate-level runs writes the cells out as logic, so only the SRAM monitors
report in its runs. Its mutants check therefore catches capture 16 and still
counts power_unit 14, track_loops 98 and cfg_port 108 as survivors, which
only ``make bench`` and the simulator's run of the
same bench (see ``tools/``) catch. Sequencer 100 also still
counts as a survivor there, because the command's own proof does not finish.
The equivalence checker proved it on the unit ``tb/units/snapshot_unit.sv``,
which holds the sequencer, the loops and the report with every other input
free, in 18 s, and found the control mutant (``UPDATES`` stepped by two) not
equivalent. On the whole design it gave no answer within 900 s.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - ``--out``
     - All
     - Control
     - Check time
   * - default, before the change
     - ``build/pass2/signoff``
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 1,124 s, in the whole sign-off
   * - default
     - ``build/mut_function``
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - 350 s
   * - ``--seed 1``
     - ``build/mut_seed1``
     - 26 of 30 (86.7%)
     - 18 of 20 (90%), 1 more set aside
     - 291 s
   * - ``--seed 2``
     - ``build/mut_seed2``
     - 28 of 30 (93.3%), 2 more proved equivalent, 1 set aside
     - 19 of 20 (95%)
     - 287 s

These are the runs of the final testbench. The default draw's run was
``--only lock,design,bench,coverage,mutants``, as ``make function`` runs it,
and passed every check, with 99.8% of lines and branches covered. Its
remaining survivors are power_unit 14, track_loops 98, sequencer 100 and
cfg_port 108. A first round, before the ``STATUS`` read during a dump without
a report was added to ``backpressure``, gave 29 and 17 (277 s), 26 and 18
(258 s), and 27 and 19 with 2 proved equivalent (319 s) in the same folders.
That read answers mutant 24 of the second seed (``!snap_dump`` stuck at 0 in
``post_done``), which returned the tracker to idle while the dump was still
being sent.

The new draws' survivors, with the reason each is left:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - seed 1, 0
     - ``m_axis_tdata`` not reset
     - no run checks ``m_axis_tdata`` while ``m_axis_tvalid`` is low after a reset
   * - seed 1, 7
     - ``u_loops.step_valid`` not reset
     - a core reset would have to fall in the cycle after an update ends, which no run aims at
   * - seed 1, 23
     - test enable of lane 12's gate inverted
     - the gate opens while idle, which ``make bench`` reports, but the sign-off's runs have no gate monitor
   * - seed 1, 24
     - bit 1 of the capture bank select inverted
     - writes and replays use the same swapped bank, so no output changes
   * - seed 1, 96
     - ``update_start`` not reset
     - as seed 1, 7, at the last cycle of a capture
   * - seed 1, 100
     - reset value of lane 29's ``active`` inverted
     - the lane's gate opens while idle, as seed 1, 23
   * - seed 2, 2
     - ``functional`` of the core reset synchronizer stuck at 1
     - shows only in test mode, which no run enters
   * - seed 2, 23
     - ``dump_sending`` stuck at 1 in ``load_dump``
     - the report buffer holds words only while a dump is sent
   * - seed 2, 109
     - reset value of ``map_port_req`` at a configuration reset inverted
     - a spurious map read after a configuration reset, whose data no access takes

None of these was answered with a new test or a proof in this round.

Load
----

The first whole sign-off, on a busy machine, ended ``fail all: 63.333 % (at
least 85), 19 of 30 caught``. Its report was overwritten when the second pass
ran the sign-off into the same folder, so only that line, in the record of the
first back-end pass, is left. The check of ``--only lock,design,bench,mutants``
that ran just before it (``build/signoff_fn``, 28 of 30) had the same RTL and
testbench hashes as the later reports.

Every earlier report judged six mutants of each draw ``hung``. The testbench
never ended on its own in them: the watchdog limits of the case files were 1.5
to 3 million cycles, 15 to 30 times a run's length, so the sign-off stopped
each of these runs at its CPU-time limit for the run, which it sets from the
unmutated run (12 to 43 s here). Whether a slow mutant run failed on its own or
was stopped therefore raced that limit. Four runs under load were made, each
on four cores with its own ``--out``. The three with the testbench before the
change kept 28 of 30 and 17 of 20 but moved mutants between ``caught`` and
``hung``. The one with the testbench after the change gave every verdict of
the same testbench at rest (``build/mut_function``, before the ``STATUS`` read
was added to ``backpressure``):

.. list-table::
   :header-rows: 1

   * - Run
     - Load on its 4 cores
     - All
     - Control
     - Verdicts moved from the second pass
   * - ``build/mut_load0``, bench before the change
     - 4 busy loops
     - 28
     - 17
     - 95, 99, 101
   * - ``build/mut_heavy_head``, bench before the change
     - 16 busy loops
     - 28
     - 17
     - 95, 99, 101
   * - ``build/mut_after_head``, bench before the change
     - 16 busy loops, from the end of the unmutated runs
     - 28
     - 17
     - 101
   * - ``build/mut_after_new``, bench after the change
     - 16 busy loops, from the end of the unmutated runs
     - 29
     - 17
     - none, against the same bench at rest

Mutant 101 (``state == IDLE`` stuck at 1 in ``accept``) is caught by
``requests`` on a quiet machine and was stopped as hung in the same run under
load. The loss of 11 catches was not reproduced. Note that in the second
pass's report the first run of each mutant (``backpressure``) fails or stops
18 of the 30 and 14 of the 20, close to the 19 of 30 and the passing control
draw of the first sign-off, so a limit on a mutant's runs as a whole, reached
under load, is the likeliest remaining cause. It was not confirmed.

The fix is in the testbench. Each case file now sets the watchdog at about 1.25
times the run's length (``tests/cases/gen_cases.py``), so a design that stalls
ends in ``BENCH FAIL`` from its own cycle count, within about a second, and no
verdict rests on a time limit of the machine. No mutant was judged ``hung``
since. The default draw's check took 277 s and 350 s in two runs, against 332 s
for the same draw before the change (``build/signoff_fn``), so the bench's run
time is unchanged within the machine's noise. The sign-off configuration was
not changed.

Not run
-------

The new gate and port checks could not run inside the sign-off command, as
explained above. The whole sign-off was not repeated, and its ``gatesim``
check was not run. By hand, the final testbench ran in Verilator on the second
pass's synthesized netlist as the sign-off builds it (its ``gatesim`` folder's
``flat.sv``), from one random start, and passed all ten runs with only the chip
enables checked. The final netlist was run that way only with an earlier form
of the checks. The simulator runs on the netlists named above covered three
and two of the ten runs. The equivalence proof was not tried for the new
draws' survivors, and ``make function`` itself (``-j 8``) was not run; its
checks ran with ``-j 4`` into ``build/mut_function``.
