Low-power drop-in patches
=========================

The low-power drop-in ``ssb_tracker_lp`` is ECO 1's design with a clock gate
in front of every SRAM. The macro takes a clock edge only in a cycle in which
its registered chip enable ``ce_in`` is high, so the energy that the ten SRAMs
draw on each edge of an ungated clock is saved in every idle cycle (*SSB sync
tracker specification*, section Low-power drop-in).

The locked RTL and testbench stay as released. ``make DERIVATIVE=lp
lp-source`` copies the locked files to ``build/lp``, applies ECO 1's patches
(see *ECO 1 testbench and cases*), the two patches of this folder and then
ECO 2's (``eco/eco2``), with ``patch -p1 --fuzz=0``. A patch that does not
apply stops the build. The copy without ECO 2 goes to ``build/lp_base``, from
which the drop-in's base layout is built, and the results below are those of
that copy.

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl.patch``
     - Each SRAM wrapper (``sram_256x64``, ``sram_64x28``) gains the input
       ``test_enable`` and a ``clock_gate`` named ``u_clock_gate``. Its enable
       is the wrapper's ``enable``, the registered chip enable that also
       drives ``ce_in``, and its test enable is ``scan_en``. The macro is
       clocked by the gated clock. Capture, map and reference units connect
       ``scan_en`` to every bank.
   * - ``tb.patch``
     - The testbench expects 112 clock gates where it expected 102, and the
       SRAM models count their clock edges outside core reset (see Checks).

Nothing else of the testbench's checking changes.

Checks
------

The ten added gates are instances of ``ICGx1_ASAP7_75t_R`` like the other
102, named for example ``u_capture.u_bank0.u_clock_gate.u_cell``. Where the
gate model of ``tb/models`` is compiled, every run checks that 112 gates
report. The sign-off command brings its own model of the cell, so there the
run reports no gate and, as before, only the chip enables are checked.

The testbench tells the activity package when ``rst_n`` is released and when
it is asserted. Between those two edges each SRAM model counts the rising
edges of its clock pin, as enabled edges with ``ce_in`` high and as idle
edges with ``ce_in`` low or unknown. At the end of each run, before
``BENCH PASS`` or ``BENCH FAIL``, the testbench prints one line for each SRAM
and the total::

    [519295] u_ref.u_bank0.u_sram: 8256 enabled edges and 0 idle edges in 519179 clk cycles outside reset, 1.59% enabled
    FIGURE sram_idle_edges 0

A run with any idle edge fails, and its error names the SRAM that took the
first one and the time. The sign-off goal ``bench_max_sram_idle_edges`` must
be 0 (``signoff/ssb_tracker_lp.limits.toml``). The count needs no gate model,
so it works in sign-off's RTL runs and in its gate-level runs, which take the
SRAM models of the copy (``signoff/block_lp.toml``).

Note that the patched models include the package as
``../tb/models/activity.svh``. The sign-off command passes the copy's ``rtl``
and ``tb`` folders and the project's root as include folders, so the
released path ``tb/models/activity.svh`` would find the locked package in the
root first, which has no edge counts.

Running
-------

To run the eleven bench runs in sign-off, and the mutants::

    make DERIVATIVE=lp lp-source
    signoff run signoff/ssb_tracker_lp.toml -j 4 --out build/signoff_lp_bench --only lock,design,bench
    signoff run signoff/ssb_tracker_lp.toml -j 4 --out build/signoff_lp_mutants --only mutants

The copy's folder is the sign-off variable ``source``, so ``-D source=DIR``
runs the same checks on another copy. ``make lp-bench-fails`` builds two
faulty copies in ``build/lp_fails`` and must see each fail:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Result expected
   * - ``early``
     - the four capture banks gated by the D input of ``access_enable``
       instead of the register
     - the workload run fails, with idle edges at ``u_capture.u_bank*``
   * - ``open``
     - the gate of ``u_ref.u_bank1`` with its enable tied to ``1'b1``
     - the workload run fails on ``FIGURE sram_idle_edges`` above 0 at
       ``u_ref.u_bank1.u_sram``, and sign-off fails its goals

Results
-------

``signoff run signoff/ssb_tracker_lp.toml -j 4 --out build/signoff_lp_bench
--only lock,design,bench`` passed all three checks on the copy of ``make
DERIVATIVE=lp lp-source``. The eleven runs took 17.7 s of simulation together
against the 40 s budget, and kept the cycle counts of ECO 1's bench.
``bench_max_sram_idle_edges`` is 0. The simulator's four-state run of the
same eleven runs (see ``tools/``), with the gate model that reports, passed
as well with 112 gates and the same counts.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles outside reset
     - Idle edges
   * - ``workload``
     - 519,179
     - 0
   * - ``requests``
     - 99,517
     - 0
   * - ``snapshot``
     - 56,041
     - 0
   * - ``backpressure``
     - 73,031
     - 0
   * - ``handover``
     - 143,804
     - 0
   * - ``extremes``
     - 675,673
     - 0
   * - ``resets``
     - 128,643
     - 0
   * - ``reset_lengths``
     - 163,479
     - 0
   * - ``reset_port``
     - 164,581
     - 0
   * - ``reset_edges``
     - 174,558
     - 0
   * - ``full_flag``
     - 493,618
     - 0

In the workload run, which gives the power, the SRAMs take these enabled
edges. Together they take 262,014 of the 5,191,790 edges that ungated clocks
would give them, or 5.05%.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enabled edges
     - Share of cycles
   * - ``u_capture.u_bank0``
     - 53,760
     - 10.35%
   * - ``u_capture.u_bank1``, ``u_bank2``
     - 66,048 each
     - 12.72%
   * - ``u_capture.u_bank3``
     - 53,502
     - 10.31%
   * - ``u_ref.u_bank0``, ``u_bank1``
     - 8,256 each
     - 1.59%
   * - ``u_map.u_bank0`` to ``u_bank3``
     - 1,536 each
     - 0.30%

Sign-off's ``gatesim`` passed 22 of 22 items on the synthesized and final
netlists of ``build/flow_lp``, and every one of the 88 runs printed
``FIGURE sram_idle_edges 0`` with the counts of the RTL run. The patched
testbench run on ECO 1's RTL, whose SRAM clocks are not gated, fails with 102
gates and 4,929,776 idle edges in the workload run.

``make lp-bench-fails`` ends with the three sentences of its checks. The
``early`` copy fails the workload run with 1,535 idle edges, first at
``u_capture.u_bank0.u_sram``, wrong report beats and the watchdog. The
``open`` copy fails it with 510,923 idle edges at ``u_ref.u_bank1.u_sram``,
and where the gate model reports, the 64 idle cycles flag the open gate as
well. In sign-off every run of that copy fails, and since sign-off takes no
figure from a run that fails, ``goals`` ends in error on
``bench_max_sram_idle_edges`` and the level fails.

Mutants
-------

``signoff run signoff/ssb_tracker_lp.toml -j 4 --out build/signoff_lp_mutants
--only mutants`` passed, with 29 of 30 caught over all modules and 17 of 20 in
control logic. The four survivors are the ones of the compact derivative's
sign-off at release 1.3, and none lies on the SRAM gates. Two mutants drawn
on the SRAM pins were answered: ``ce_in`` of ``u_ref.u_bank0`` inverted was
caught (326 idle edges in ``snapshot``), and ``ce_in`` of
``u_capture.u_bank3`` stuck at 1 was set aside as a change of idle pins. A
second draw (``--seed 1``, on a copy built from the same patches) passed with
26 of 30 and 18 of 20, and caught the gated clock of ``u_ref.u_bank0`` stuck
at 0. None of its survivors lies on the SRAM gates either.

Three faults on the gate pins were also run by hand in the simulator's
workload run, and each failed it:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``SE`` of ``u_map.u_bank2``'s gate tied to ``1'b1``
     - 517,643 idle edges at ``u_map.u_bank2.u_sram``
   * - ``ENA`` of every ``sram_256x64`` gate tied to ``1'b0``
     - unknown handshake output and wrong report beats, no idle edge
   * - ``ENA`` of every ``sram_64x28`` gate inverted
     - 1,291,450 idle edges from ``u_ref.u_bank0.u_sram``, wrong report beats

Not covered
-----------

The bench holds ``scan_en`` at 0, so the gates are not run in the ``shift``
mode. A goal figure above 0 cannot reach sign-off's ``goals``, because a run
with idle edges fails and gives no figure.
