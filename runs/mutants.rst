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

Release 1.5
-----------

This round answered every survivor of the earlier draws and of six new ones,
with the RTL frozen. Each draw ran ``--only lock,design,bench,mutants`` in
its own ``--out``, first on the release 1.4 testbench with ``-j 4``, at most
three at a time (``build/mut14_*``), and then on the testbench of this
release at commit 0dcdd54 with ``-j 3``, one at a time beside the release
runs (``build/mut16_*``). A round on the testbench of commit 8f6666c, whose
``reset_edges`` ran its aimed resets before the released glitch scenario,
gave the same verdicts and survivors in every draw. The drop-in's draws run
on its patched copy.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.4 testbench: all, control
     - Survivors
     - This release: all, control
     - Survivors
     - Verdict
   * - ``ssb_tracker``, default
     - 29 of 30, 17 of 20
     - 14, 98, 100, 108
     - 29 of 30, 17 of 20
     - 14, 98, 100, 108
     - pass
   * - ``ssb_tracker``, ``--seed 1``
     - 26 of 30, 18 of 20
     - 0, 7, 23, 24, 96, 100
     - 28 of 30, 18 of 20
     - 7, 23, 96, 100
     - pass
   * - ``ssb_tracker``, ``--seed 2``
     - 28 of 30, 19 of 20
     - 2, 23, 109
     - 29 of 30, 20 of 20
     - 23
     - pass
   * - ``ssb_tracker``, ``--seed 3``
     - 23 of 30, 19 of 20
     - 1, 9, 12, 18, 24, 28, 29, 108
     - 24 of 30, 19 of 20
     - 1, 12, 18, 24, 28, 29, 108
     - fail, 80% against 85%
   * - ``ssb_tracker``, ``--seed 4``
     - 27 of 30, 20 of 20
     - 4, 6, 24
     - 29 of 30, 20 of 20
     - 24
     - pass
   * - ``ssb_tracker``, ``--seed 5``
     - 27 of 30, 14 of 20
     - 11, 13, 16, 95, 96, 99, 100, 104, 109
     - 27 of 30, 14 of 20
     - the same nine
     - pass
   * - ``ssb_tracker``, ``--seed 6``
     - 27 of 30, 20 of 20
     - 14, 19, 22
     - 29 of 30, 20 of 20
     - 22
     - pass
   * - ``ssb_tracker_lp``, ``--seed 3``
     - 23 of 30, 19 of 20
     - as ``ssb_tracker``, ``--seed 3``
     - 24 of 30, 19 of 20
     - as ``ssb_tracker``, ``--seed 3``
     - fail, 80% against 85%
   * - ``ssb_tracker_lp``, ``--seed 4``
     - 27 of 30, 20 of 20
     - 4, 6, 24
     - 29 of 30, 20 of 20
     - 24
     - pass

Numbers of 95 and above are control mutants. The drop-in's draws chose the
same changes as the base's draws of the same seed, at line numbers moved by
the patches, so they share the answers below. Seed 3's mutant 15 (an address
bit of reference bank 1 inverted at every access), which the command had set
aside, is now caught by the SRAM access checks.

Each survivor was built by hand into a copy of the RTL and run in Verilator
and in the simulator against the testbench of this release, which the
unchanged design passes in all eleven runs. ``make hand-mutants`` repeats
these runs from the catalogue in ``tests/mutants/``. The sign-off command
simulates the clock gate cell with its own model, so the gate checks report
only in ``make bench``, the simulator's runs and ``make hand-mutants``, and a
mutant that changes nothing but a gate's openings stays a survivor in the
command's count.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Caught by
   * - seed 1, 0
     - ``m_axis_tdata`` not reset
     - specification, section Report, now says what ``m_axis_tdata`` holds
       while ``m_axis_tvalid`` is low and after a core reset; checked at the
       port in every run
     - ``resets``, ``reset_edges``; sign-off
   * - seed 1, 24
     - bit 1 of the capture bank select inverted
     - SRAM access checks: sample ``n`` at bank ``n[9:8]``, address
       ``n[7:0]``
     - every run with a window; sign-off
   * - seed 2, 2
     - ``functional`` of the core reset synchronizer stuck at 1
     - ``test_mode``: the handshake outputs follow ``rst_n`` at once
     - ``test_mode``; sign-off
   * - seed 2, 109
     - reset value of ``map_port_req`` at a configuration reset inverted
     - idle check after a configuration reset on an idle tracker, and the
       SRAM access checks
     - ``resets``, ``test_mode``; sign-off
   * - seed 3, 9
     - pin A of ``u_cfg_reset.u_pin_invert`` stuck at 1
     - ``test_mode``: ``cfg_ack`` falls with ``cfg_rst_n``
     - ``test_mode``; sign-off
   * - seed 4, 4
     - ``ref_busy`` decodes POST instead of DRAIN
     - ``backpressure``: ``REF`` accesses while a report is held must
       complete within 40 ``cfg_clk`` cycles
     - ``backpressure``; sign-off
   * - seed 4, 6
     - bit 24 of the shifted power left out of the saturation
     - ``extremes``: a power of exactly 2^24 at ``PSHIFT`` 0 must saturate
     - ``extremes``; sign-off
   * - seed 6, 14
     - bit 0 of lane 31's drained imaginary sum lost
     - ``extremes``: one sample seen only by offset 127, ``PSHIFT`` 0
     - ``extremes``; sign-off
   * - seed 6, 19
     - ``STATUS`` loses the update bit in the drain
     - ``requests``: a ``STATUS`` read aimed into the drain; the interface
       now says that the update bit stays set until ``UPDATES`` steps
     - ``requests``; sign-off
   * - default 14, 98; seed 1, 23; seed 3, 18 and 108; seed 5, 11, 16, 95,
       100 and 109; seed 6, 22
     - a clock gate's test enable or functional enable held open
     - idle checks after every window and reset, the pass gates closed from
       a core reset until the first window start; seed 6, 22 also needs the
       skipped update at a longer span added to ``handover``
     - ``make bench`` and the simulator in every run; not sign-off
   * - seed 1, 100; seed 4, 24; seed 5, 13
     - a lane's ``active`` reset value, or the reset left out of a gate's
       enable
     - every gate open in every cycle of its domain's reset, and the pass
       gates closed until the first window start
     - ``make bench`` and the simulator in every run; not sign-off
   * - seed 5, 96
     - ``step_valid`` stuck at 1 in the derotator's first-stage flag
     - idle checks (the rate gate opens while idle)
     - ``make bench`` and the simulator; not sign-off
   * - default 108
     - ``u_port.held`` cleared in every cycle
     - the count of ``u_port.u_access_gate`` openings for one access
     - ``resets``, ``reset_port`` in ``make bench``; not sign-off
   * - default 100; seed 5, 99 and 104
     - reset value of the snapshot's ``DUMP``, ``REPORT`` or ``TRACK``
     - proved equivalent on the snapshot unit (``make mutant-proofs``)
     - proof, 71 to 94 s
   * - seed 3, 24
     - reset value of ``reference_last`` set
     - proved equivalent on the reference feed and lanes: its pulse runs
       down the lanes beside a low ``active``, so no lane finishes
     - proof, 158 s
   * - seed 3, 12
     - reset value of the request address 0x0800
     - proved equivalent on the register port with its synchronizers, the
       clocks held to their periods and the reset pins to their minimum
       lengths; with ``cfg_clk`` free to rise between two ``clk`` edges the
       checker finds it in 3 s
     - proof, 84 s
   * - seed 1, 7
     - ``step_valid`` loses its reset
     - proved equivalent on the sequencer and loops with the reset held
       seven cycles, the shortest the minimum ``rst_n`` gives; with the
       reset free every cycle the checker finds it at ``track_done``
     - proof, 13 to 26 s
   * - seed 1, 96
     - ``update_start`` loses its reset
     - no input within the specification shows it (a one-cycle reset
       does); the proof on the sequencer and power unit with the held reset
       ended with no answer after 384 to 709 s
     - survivor
   * - seed 2, 23
     - ``dump_sending`` left out of ``load_dump``
     - no input shows it, because the buffer holds words only while a dump
       is sent; the proof on the snapshot unit with the map ended
       with no answer after 820 s
     - survivor
   * - seed 3, 29
     - ``step_first`` set while ``step_valid`` is low
     - no input shows it, because every pass start reloads what it changes;
       the proof on the sequencer, derotator, reference feed and lanes ended
       with no answer after 676 s
     - survivor
   * - seed 3, 1
     - hypothesis 15 left out of the last offer
     - no input shows it, because the only offset-127 offer of the last cell
       in the drain is hypothesis 15's; the proof on the update unit ended
       with no answer after 849 s
     - survivor
   * - seed 3, 28
     - ``access_busy`` cleared one cycle after every issue
     - none can pass: the only input that tells the mutant apart stops the
       frozen RTL's register port for good (listed miss
       ``config_reset_at_issue``)
     - listed miss

Each proof has a control, a mutant of the same unit that the checker found
different (``make mutant-proofs-fails``, 3 to 169 s). The tools' page gives
the units, the settings and every verdict. An undecided proof is not a pass,
so at the release the four mutants above stayed survivors, and ``make
mutant-proofs-open`` still fails while the checker leaves them undecided.
Section Proofs with open tools answers them.

Seed 3 of both levels still fails the command's bar, 24 of 30 against 26. Its
six survivors among the 30 are the listed miss (28), a clock gate mutant that
only the gate checks see (18), two mutants that the project's proofs show
equivalent but the command's own proof does not decide within its minute (12,
24), and two undecided proofs (1, 29). No draw of the sign-off itself
uses a seed, and the default draw passes with 29 of 30 and 17 of 20.

Proofs with open tools
----------------------

At release 1.5 four survivors stood with undecided proofs. The equivalence
checker had no answer on any of them within 15 minutes, so Yosys and ABC stand
in for that step (testbench page, section Proofs). ``make formal-proofs``
proves all four and ``make formal-proofs-fails`` finds every control; both
passed at commit ae643ab in 603 s with ``-j 2``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Target
     - Unit
     - Result
     - Time
   * - seed 1, 96: ``update_start`` loses its reset
     - ``formal-update-start-reset``
     - sequencer and power unit, resets of 7 cycles (miter)
     - proved
     - 73 s
   * - seed 3, 29: ``step_first`` set while ``step_valid`` is low
     - ``formal-step-first-idle`` and ``formal-lanes-sign-mask``
     - sequencer, derotator and reference feed with the signs masked
       (miter); the lanes under that mask (checker)
     - proved
     - 103 s and 321 s
   * - seed 2, 23: ``dump_sending`` left out of ``load_dump``
     - ``formal-dump-sending``
     - sequencer, loops, report and map (checker, 16 assertions)
     - proved
     - 61 s
   * - seed 3, 1: hypothesis 15 left out of the last offer
     - ``formal-last-offer-hyp``
     - reference feed, lanes, power unit, map and sequencer with ``scan_en``
       low (checker, 200 assertions)
     - proved in the functional mode
     - 111 s

.. list-table::
   :header-rows: 1

   * - Control
     - Result
     - Time
   * - ``update_start`` held a second cycle
     - an output differs at step 803
     - 83 s
   * - the reference feed's port read done a cycle early
     - an output differs at step 7
     - 38 s
   * - the lanes' signs masked with ``reference_active``
     - an assertion fails at step 5
     - 33 s
   * - ``load_dump`` without the report's priority
     - an assertion fails at step 801 (a dump word waits behind a held
       report beat)
     - 108 s
   * - the last offer's finish without the skipped update's term
     - an assertion fails at step 2575
     - 167 s
   * - the last-offer checker with ``scan_en`` free
     - an assertion fails at step 519 (a ``scan_en`` pulse in the second
       capture cycle reloads the span)
     - 74 s
   * - ``step_first``'s proof with a budget of 5 s
     - no answer, which fails
     - 22 s

A step is half a clock cycle or less, since the clock may also hold. The
first attempts show why the equivalence checker and a plain search stall.
The miter of the whole pass unit (20,538 registers) had no answer after
25 minutes, because the reference signs that ``step_first`` moves run down
all 32 lanes while ``reference_valid`` is low; the proof therefore splits at
the lanes' inputs. The dump unit's check without lemmas had no answer after
15 minutes, and its lemmas (the reserved words against the buffer and the
map's read pipeline, the issued and sent counts modulo 1024, the dump flags'
order, and the sequencer held in POST for the whole dump) let the signal
correspondence close it. The last offer's miter on the update unit had no
answer after 25 minutes. Its checker ties the bin count to the sequencer's
steps through every stage by age. In probe runs on the same model it was
inductive on its own: ABC's k-step induction over two steps without the
signal correspondence, and Yosys's temporal induction, both proved it.

The last-offer mutant is not equivalent on the RTL with ``scan_en`` free. A
``scan_en`` pulse in the middle of a pass opens the snapshot's gate and can
reload the span behind the current position, so that pass sends no power and
the bin count falls 32 bins behind. A probe simulation of the update unit
with four pulses (the span going from 400 to 50) made the mutant finish on
hypothesis 14's offset-127 offer in the drain at cycle 12,391, where the
design did not finish. The specification's section Modes holds ``scan_en`` at
0 outside the shift mode, in which the netlist's flip-flops take their scan
inputs, so no input of a defined mode shows the mutant; the proof states that
limit.

The sign-off command's own count does not change, since it runs its own
proofs. With these proofs every survivor of the release 1.5 draws is caught
by a test, proved, a clock gate mutant that the project's gate checks see, or
the listed miss's mutant.

ECO 2
-----

The default draw on the levels with ECO 2 left two survivors in the register
port beside 14, 98, 100 and 108, which keep the answers of section Release
1.5. Both were built by hand into copies of ``build/eco1`` and run in
Verilator and in the simulator at 1.0 and 0.8 ns. The unchanged copy passes
all twelve runs at both periods.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Caught by
   * - default 1
     - ``!request_write`` stuck at 1 in ``u_port.capture_read``, so the
       completion of a write reloads ``cfg_rdata`` from
       ``u_port.response_data``, which ECO 2 no longer resets
     - ``config_reset_read_data`` ends with a read, a configuration reset
       and a write, three times. ``cfg_rdata`` is zero after the reset and
       must stay so until the next read (*SSB sync tracker interface*,
       section Register port)
     - the chained ``reset_port`` run; sign-off
   * - default 94
     - ``u_port.request`` stuck at 1 in ``u_port.complete``, so ``cfg_ack``
       stays high after ``cfg_req`` falls until the core's acknowledge has
       crossed back low, two ``cfg_clk`` edges late when the request falls at
       once
     - ``cfg_ack`` must be low at the first ``cfg_clk`` edge that samples
       ``cfg_req`` low, checked in every run
     - every run, at its first access; sign-off

No input within the interface makes mutant 94 change a value at the ports. It
only lengthens the handshake. At 1.0 ns the mutant's ``reset_port`` took
249,903 cycles against 231,352, within the limit of 290,000. At 0.8 ns the
unchanged run takes 276,577 cycles, so the mutant ran past that limit, and
``ssb_tracker_1g25_eco1`` caught it by the watchdog alone. The limit of
``reset_port`` is now 346,000, 1.25 times its length at 0.8 ns.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First report at 1.0 ns
     - First report at 0.8 ns
   * - default 1
     - ``reset_port`` with its chained cases
     - ``[321542] ERROR cfg_rdata changed from 00000000 to 53534254 outside
       the completion of a read``
     - the same at cycle 389,233
   * - default 94
     - every run (``reset_port`` and ``requests`` listed)
     - ``[200] ERROR cfg_ack still high at a cfg_clk edge that sampled
       cfg_req low``
     - the same at cycle 251

``make hand-mutants-eco2`` repeats these runs from
``tests/mutants/hand_mutants_eco2.txt``. The mutants check of
``ssb_tracker_eco1`` (``build/tb28_mut_eco1``, ``-j 3``) then gave:

=====================  ==================  ==================
Draw                   Before              After
=====================  ==================  ==================
All                    28 of 30 (93.3%)    29 of 30 (96.7%)
Control                16 of 20 (80%)      17 of 20 (85%)
Survivors              1, 14, 94, 98,      14, 98, 100, 108
                       100, 108
=====================  ==================  ==================

It caught mutant 1 in the chained ``reset_port`` run and mutant 94 in
``snapshot``, in 372 s. The mutants checks of ``ssb_tracker_1g25_eco1`` and
``ssb_tracker_compact`` were not run again.
