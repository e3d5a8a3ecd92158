ECO 1 testbench and cases
=========================

ECO 1 adds the full-scale flag ``FULL``, read in ``STATUS[7]`` and in bit 36
of report beat 0 (*SSB sync tracker specification*, section ECO 1). The locked
testbench and cases stay as released, so the ECO's bench runs in the patched
copy: ``make ECO=eco1 eco-source`` applies the patches of this folder, and then
ECO 2's (``eco/eco2``), to copies of the locked files in ``build/eco1``, and
every bench run of the copy's design description reads its case files from
``build/eco1/tests/cases``. The copy with this folder's patches alone goes to
``build/eco1_base``, and the results below are those of ECO 1 alone.

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Written
   * - ``tb.patch``
     - The testbench reads its case files from the folder that
       ``+cases=DIR`` names, or from ``tests/cases`` when the plusarg is
       absent, so the locked cases still run. It gains the case operation
       ``straddle`` (see Checks).
     - by hand
   * - ``gen_cases.patch``
     - The case generator's change, read only by ``make_cases_patch.py``.
     - by hand
   * - ``cases.patch``
     - The patched generator and every case file regenerated from the
       patched model.
     - by ``make_cases_patch.py``
   * - ``design.patch``
     - Adds the bench run ``+test=full_flag``, the eleventh.
     - by hand

Nothing else of the testbench's checking changes.

Checks
------

Every ``STATUS`` read of the cases compares bits 7 to 0 with the patched
model, where the locked cases compare bits 6 to 0. Five reads (two in
``resets``, two in ``reset_port`` and one in ``full_flag``) fall in a capture
or an update just after a configuration reset. They compare bits 7 and 4 to 0,
and expect in bit 7 the flag of the update before. Report beat 0
is compared in full, as before, so bit 36 is checked in every report of every
run, in the same word as ``UPDATES``. In the ten released runs the patched
cases differ from the locked ones only in 85 ``STATUS`` reads and in 143
beat 0 words of ``extremes``, whose updates saturate powers.

The operation ``straddle`` starts after the last sample of a window. The host
reads ``UPDATES``, ``STATUS`` and ``UPDATES`` back to back, again and again,
until three such groups after the end of the update agree. When both
``UPDATES`` reads of a group give the same count, ``STATUS[7]`` must be the
flag of the update that left that count. A group in which ``UPDATES`` steps
is not judged. The operation fails when no group agrees before the end, when
``UPDATES`` reads another count or steps back, or after 400 groups. A group
takes about 240 ``clk`` cycles, so these reads place a change of the flag only
within that span. The edge itself is covered by beat 0, which carries
``UPDATES`` and the flag together, and by the aimed core resets below.

Run ``full_flag``
-----------------

The run uses 32 positions and the 32 lanes, so an update takes 8,091 cycles
from the last sample to the first report beat. The generator computes every
power of a window with the model's functions before it writes the window, and
stops when a window does not give full scale in the cells intended or when the
model's flag disagrees. Each window is read across its end with ``straddle``,
except where noted, and followed by reads of ``STATUS`` and the results.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - full scale only in target cell 1, serving cell 0
     - the flag is set although ``BEST`` stays below full scale
   * - largest power 0xFFFC in either cell
     - the flag is cleared, since only 65,535 counts
   * - full scale only in cell 0, serving cell 1
     - the flag is set from the first cell's passes and held to the end
   * - cell 1 skipped by ``LOAD1`` with a signal that would saturate it
     - a skipped cell adds nothing, the flag is cleared
   * - full scale with ``CTRL.REPORT`` clear, then a quiet window with it set
     - the flag follows the update without a report
   * - configuration reset while the flag is set
     - ``STATUS`` reads 0x90 after it
   * - configuration reset during an update that reaches full scale
     - ``STATUS`` reads the update code and the old flag during the update,
       and 0x90 after it (no ``straddle``, since the reset cuts accesses)
   * - both cells skipped
     - the flag is cleared (no ``straddle``, since such an update has no pass)
   * - core reset while the flag is set
     - ``STATUS`` reads 0x01 and then 0x10, ``UPDATES`` reads 0
   * - core reset halfway through an update whose powers are nearly all at
       full scale, then a quiet window
     - ``STATUS`` reads 0x01 after the reset, and the quiet update leaves the
       flag clear, so no hit of the cut update survives the reset
   * - 35 core resets aimed from 32 cycles before to 2 cycles after the first
       report beat of a full-scale update, then a quiet window
     - ``STATUS`` reads 0x01 after each reset, whether it came before or
       after the end of the update, and the quiet update leaves the flag clear

Results
-------

``signoff run signoff/ssb_tracker_eco1.toml --only lock,design,bench --out
build/signoff_tbeco1 -j 2`` passed all three checks on the copy of ``make
ECO=eco1 eco-source``. The eleven runs took 22.3 s of simulation together
against the 40 s budget, on a machine busy with other jobs, and 17.1 s and
18.0 s in two earlier runs of the same checks on a copy in
``build/tb_eco1_scratch``. The ten released runs keep the cycle counts of the
locked bench. ``full_flag`` ends at 494,030 cycles against its watchdog of
620,000 and took 2.5 to 3.5 s. Without ``+cases`` the patched testbench reads
the locked cases, and on the locked RTL it passed all ten with the cycle counts
of the locked bench. The simulator's four-state run of the same eleven runs on
``build/eco1`` (see ``tools/``) passed as well, with the same cycle counts.

The same checks, run with the copy's description pointed back at the locked
RTL in ``rtl/``, fail two runs, and the other nine pass:

.. list-table::
   :header-rows: 1

   * - Run
     - First error
   * - ``extremes``
     - ``[41888] ERROR report beat 5b00000200000002 last 0, expected
       5b00001200000002 last 0 with MISSED 0 to 0``
   * - ``full_flag``
     - ``[10612] ERROR report beat 5b00000200000001 last 0, expected
       5b00001200000001 last 0 with MISSED 0 to 0``, then ``STATUS 00000010
       read between two UPDATES reads of 1, expected bit 7 = 1``

Nine faults were put by hand into the patched power unit and run with
``full_flag`` and ``extremes``. ``full_flag`` failed on eight: the flag taken
at every hit instead of at the end of the update, the seen register never
cleared at the end, either register without its reset, a hit without
``power_valid``, the flag taken from the hit in the last cycle alone, and a
hit decided by bit 15 or by bits 7 to 0 alone. The ninth, the flag taken from
the seen register without the hit in the last cycle, passed. No run gives a
full-scale power in the cycle at which ``UPDATES`` steps, and *SSB sync
tracker microarchitecture*, section Update hand-over, ends an update after its
last map write, so that hit is not reached from the ports.

Regenerating
------------

To change the cases, edit a copy of ``tests/cases/gen_cases.py`` with
``gen_cases.patch`` applied, write the diff back to ``gen_cases.patch`` with
the labels ``a/tests/cases/gen_cases.py`` and ``b/tests/cases/gen_cases.py``,
and run::

    python3 eco/eco1/make_cases_patch.py

The script copies the locked files to ``build/eco1_cases/copy``, applies the
RTL, model, testbench and generator patches there, runs the patched generator
and writes ``cases.patch``. A patch that does not apply stops it. To check that
the committed patch equals a fresh output, and to see that check reject a copy
whose ``STATUS`` read has lost the flag, run::

    python3 eco/eco1/make_cases_patch.py --check
    python3 eco/eco1/make_cases_patch.py --check-fails

Regenerate the cases whenever the model patch changes, and commit the patches
together.

Not covered
-----------

Every full-scale power in these runs comes from the saturation of ``p``. A
``P`` that gives exactly 65,535 after the shift is not produced. The register
port cannot place a change of the flag closer than one group of ``straddle``
(see Checks).
