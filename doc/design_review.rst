SSB sync tracker design review
==============================

The architecture plan was reviewed before design work by working concrete
cases through it, and again later by a second reading of the plan against the
requirements. Each finding below was shown with a failing case, fixed in the
plan or the specification, and given a test or run. No requirement was eased.
Bench runs are named by their ``+test=`` plusarg (see the testbench's
README), and model tests by their file and function.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A reference write is held by an update, ``cfg_rst_n`` pulses and the
       host reads a status register at once; the old write then completes the
       read. Or a core reset clears the read data between the core's
       acknowledge and its capture, or a slow request repeats the access.
     - high
     - The core latches the access when it accepts it. The core-side half of
       the port is reset only by the configuration reset, synchronized into
       ``clk``. A configuration reset drops an accepted access that is not yet
       issued, and after any reset the configuration side waits for the
       core's acknowledge to be low.
     - bench runs ``resets``, ``reset_lengths`` and ``reset_port``: each
       reset alone in mid-traffic and at its minimum length, in every cycle of
       a transfer, including a held access and every point of the
       acknowledge's crossing, each followed by an access in the first cycle
       after the reset
   * - R2
     - Sample (2,047, 2,047) at 45 degrees gives I = 2,894, which wraps in 12
       bits and flips the sign of ``A`` in every lane.
     - medium
     - 13-bit derotated I and Q, 14-bit ``A`` and ``B``, table amplitude
       2,047.
     - bench run ``extremes`` (full scale at every phase octant, I = Q =
       -2,048 at ``L`` = 896); model tests of the derotation and accumulator
       widths
   * - R3
     - At 48 lanes a pass replays past the captured samples; at 64 lanes a
       gap of two cycles a pass misses the cycle bound.
     - medium
     - ``LANES`` is 16, 32 or 64, passes run back to back, and fill and drain
       take at most 64 cycles an update.
     - bench run ``workload`` at ``L`` = 896, which asserts the bound and
       prints ``FIGURE update_cycles``
   * - R4
     - ``L`` changes from 804 to 896 during a capture, so 92 offsets
       correlate against samples that were never written.
     - medium
     - The snapshot is taken when a window start is accepted and holds
       through its capture and update.
     - bench run ``snapshot``: every configuration register written during a
       capture and during an update
   * - R5
     - The host holds ``m_axis_tready`` low through a dump while a window is
       accepted, so the dump mixes two updates.
     - medium
     - A window start is ignored and counted while a report or dump is
       unsent.
     - bench run ``backpressure``: dump checked against the model, missed
       windows counted
   * - R6
     - ``rst_n`` falls just before an edge while ``s_axis_tvalid`` is high and
       ``s_axis_tready`` is still high; gated registers miss the synchronous
       reset.
     - medium
     - Handshake outputs are gated by the registered reset, and every clock
       gate's enable includes the reset.
     - bench runs ``reset_edges`` (each reset asserted just before an edge
       with a transfer offered on every port) and ``reset_lengths``; the
       four-state reset check on the final netlist of the second back-end
       pass (no handshake output high in reset, no control output unknown
       after it)
   * - R7
     - With ``scan_en`` held at 1 in the flow, no edge passes the clock gates,
       so shift-mode hold goes unrepaired.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free; only
       the sign-off modes hold them.
     - the constraints and the flow; the whole sign-off of the second
       back-end pass, with shift-mode hold at FF of +6.6 ps
   * - R8
     - An outline derived at 32 lanes gives 68% starting utilization at 64
       lanes, or 51% at 16.
     - low
     - The lane count is chosen at the first synthesis, and the outline is
       derived from it.
     - the floorplan check in CI, which measures starting utilization
       (55.67% on the frozen outline)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After a handover the loops steer on the leaky map, where the new
       serving cell's old bin still wins, so each update shifts the DFE again
       and the peak leaves the 128-offset window.
     - high
     - The loops steer on the serving cell's strongest power of the current
       update. The map and lists serve detection and reports.
     - model tests ``test_loops.py::test_handover_keeps_new_cell_in_window``
       (closed loop) and ``test_handover_on_the_map_would_lose_the_cell``
       (the rejected rule fails); bench run ``handover``
   * - S2
     - ``cfg_rst_n`` falls 20 ps before an edge while an access is issued.
       The address register sees the reset and the issue strobe does not, so
       zero is written to address 0. ``rst_n`` likewise cuts
       ``s_axis_tready`` in mid-cycle.
     - high
     - Each reset is synchronized for assertion as well as release by two
       flip-flops of the receiving clock. Resets, gate enables and port
       gating come only from that registered output, and the minimum reset
       lengths count the extra cycles.
     - sign-off crossings check (the raw reset reaches only synchronizer
       chains), which failed until the test bypass was built from kit cells;
       bench runs ``reset_edges`` (glitches that no edge samples) and
       ``reset_lengths``
   * - S3
     - A new target's reference is loaded while a window's capture ends
       half-way through, so a pass correlates half old and half new words,
       and the old target's map peak then stands for the new target.
     - high
     - Reference accesses are held from window acceptance to update end. A
       load bit per cell skips the cell, and its fresh flag makes the next
       update start its map from zero.
     - bench runs ``handover`` (reference reloaded under a load bit) and
       ``requests`` (held reference accesses); model test
       ``test_skip_fresh_and_snapshot``
   * - S4
     - A cell 20 dB below full scale gives a summed power of 4.7e10, which
       truncates to ``p`` = 10, so its map bin stays zero.
     - medium
     - A right shift of the summed power (``PSHIFT``) is taken in the
       snapshot, followed by saturation to 16 bits.
     - bench runs ``handover`` (weak cell found with a suitable shift) and
       ``extremes`` (shifts 0 and 63); model test of the weak-cell figure
   * - S5
     - One rate step of the 32-bit frequency is 13.7 kHz/s, five times the
       steepest real Doppler rate, so the rate fed forward is arbitrary.
     - medium
     - The NCO frequency has 16 fraction bits below the phase, so one rate
       step is 53.6 Hz/s. The rate fed forward is integrated from the
       frequency error across windows.
     - model tests ``test_rate_step_resolves_real_doppler_rate`` and
       ``test_frequency_loop_learns_the_rate``; bench run ``workload``
       (bit-exact loop values)
   * - S6
     - A register-port map read during a dump either collides with the dump's
       read of the same bank or waits for the dump, which can hang the port
       while ``m_axis_tready`` is low.
     - medium
     - A register-port map read takes the bank for one cycle between dump
       reads and never waits for ``m_axis_tready``.
     - bench run ``backpressure`` (map reads during a held dump)

Review of the 1.25 GHz speed grade
----------------------------------

The section Speed grade 1.25 GHz of the specification, its limits and its
order of work were read against the 1.0 GHz block's budgets and limits before
the grade's layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The open items list admits any row. A shared prefix-adder change that
       breaks a bench run on the netlist is listed as open, CI passes, and the
       1.0 GHz block loses its sign-off unseen, while the release run then
       fails on the open row.
     - high
     - A row of ``tb/pending`` stands only for a timing or closure miss of
       ``ssb_tracker_1g25``, never for the bench, gate simulation, mutants,
       coverage, equivalence or goals, and never for ``ssb_tracker``. The
       release run is made on each grade with nothing open, and a grade left
       open ships marked as not signed off.
     - run record *Speed grade 1.25 GHz*, section Release, lists the open
       rows of each grade, and ``ssb_tracker`` has none
   * - G2
     - The rebuilt tree moves the FF mean arrival at the port registers from
       134 to 165 ps, under the 180 ps insertion limit. A DFE balanced to
       134 ps then misses hold by about 20 ps at the top while the block
       passes.
     - high
     - The grade's mean arrival at the port registers stays within 10 ps of
       release 1.0 at SS, TT and FF, for both clocks, and ``clk`` skew at SS
       is 40 ps (5% of 0.8 ns).
     - the project's clock check reads a table for each grade, measures the
       mean arrival, and fails on a planted delay at the root
       (``make check-clocks-fails``)
   * - G3
     - Prefix carries and register copies add 500 to 1,500 um2. The release
       starts at 55.67%, and 58% leaves 528 um2, so the grade fails the
       floorplan check, and shared RTL pushes the 1.0 GHz block out of its
       band too.
     - medium
     - The grade's starting utilization may reach 62% with no overflow at
       global route, the 1.0 GHz block keeps 54 to 58%, and structure that
       costs area is chosen per grade by the synthesis settings.
     - the floorplan checks take the band of each grade; the run record
       gives the grade's starting utilization
   * - G4
     - A rotated die (141.750 x 169.290 um) or a 170.000 x 141.150 um die
       passes the area goal but does not fit the top level's hole.
     - medium
     - Goals on the die's width and height in both grades' limits.
     - sign-off ``goals``; ``make GRADE=1g25 handoff`` compares the two
       abstracts, and ``make handoff-dropin-fails`` shows the comparison
       rejecting a moved pin
   * - G5
     - The grade's clock-tree limits are left to the implementers, who then
       hold their own useful skew to them, and the shared check keeps 50 ps of
       skew at SS (6.25% of 0.8 ns).
     - medium
     - The specification gives the grade's table (insertion, arrival, skew,
       slew), and the check reads it for each grade.
     - as G2

Smaller points were taken as well. The grade has its own clock period
wherever sign-off reads one, including its design description and so the
power workload. The grade's placement and early sign-off run in CI, and the
west outputs (``dfe_rate[23]``, +178 ps at 1.0 GHz) are one of the grade's path
classes. A lower cell limit was not taken, because the limits keep twice the
estimate.

Review of the spare cells and ECO 1
-----------------------------------

Release 1.2 puts spare cells into the base layers of both grades and makes
ECO 1, the full-scale flag, in metal on those bases. The plan for both was
worked through with concrete cases against the locked testbench and cases,
the clock table of each grade and sign-off's checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Sign-off runs the testbench from the project's root, so the ECO's
       bench would read the locked cases. In the locked ``extremes`` case
       beat 0 is expected as 0x5B00000200000007, while the patched RTL sends
       0x5B00001200000007. Bench and gate simulation then fail, and no case
       reads the flag. Signing off inside the copy instead leaves the lock
       check N/A.
     - high
     - The patched testbench takes its case folder from ``+cases``
       (``eco/eco1/tb.patch`` and the copy's design description). ECO levels
       are signed off from the project's root. The regenerated cases compare
       ``STATUS`` reads up to bit 7.
     - bench and gate simulation of both ECO levels pass with the lock check
       passing; bench run ``full_flag`` (*ECO 1 testbench and cases*)
   * - E2
     - In release 1.1 the mean ``cfg_clk`` arrival at the port registers of
       the 1.25 GHz grade was 116.2 ps at SS, with the window ending at
       117.1 ps. Spare flip-flops and the legalization around the islands
       would push it out, and a metal-only ECO cannot bring it back.
     - high
     - The base first gains margin, with each clock root beside its port.
       ``cfg_clk`` gets no spare flip-flop, and an ECO reroutes no clock net,
       which ``flow/eco_compare.py`` checks.
     - the project's clock check on both bases and both ECO layouts (run
       record *Clock arrival at the port registers*, and the release record)
   * - E3
     - One DRC draw of sign-off covers 51 of the die's 255 windows, so one
       passing sign-off leaves most of the rerouted metal unchecked.
     - medium
     - ``make ECO=eco1 eco-drc-windows`` lists the windows that hold
       rerouted nets, and further draws with ``--seed`` are run until each
       of them has been checked. A window that no draw chooses, such as one
       of mostly fillers, gets the project's own window DRC against the base
       (``make ECO=eco1 eco-window-drc``).
     - the ECO record lists those windows and the draw or own check that
       covered each
   * - E4
     - Sign-off's ``frozen`` check compares the ECO layout with the base DEF
       that the same run rebuilt. A flow change that moves the rebuilt base
       therefore still passes.
     - medium
     - A digest of each grade's base layers is kept in ``runs/``
       (``runs/base_digest.py``), and ``make base-digest-check`` runs before
       the ECO is applied.
     - the check passes on both rebuilt bases, and ``make
       base-digest-check-fails`` shows it rejecting one cell moved by one
       site
   * - E5
     - The plan counted 15 spare gates. ECO 1 needs about 40, because the
       spare flip-flops give only QN and none has a reset or an enable.
     - medium
     - The patch netlist ``eco/eco1/patch.v`` was written in the spare kinds
       first (46 cells), and the island mix and pitches were sized from it,
       so that ECO 1 and a second change of the same size anywhere find
       their spares within 20 um.
     - ``make check-spares`` and ``check-spares-fails``. The spares came to
       3.6% of the standard cells instead of the planned 2%, as the run
       record *Spare cells*, section Sizing, explains.

On the first layout with spares, the 1.25 GHz grade's ``clk`` mean arrival at
SS lay 2.8 ps inside its window, short of the 3 ps that the plan asked for.
The grade's clock tree stage now raises the clock leaves of the port
registers, and the mean lies 7.2 ps inside (run record *Clock arrival at the
port registers*, section Port-register leaves in the 1.25 GHz grade).

Review of the release 1.3 plan
------------------------------

Release 1.3 closes the clock slew of the 1.0 GHz ECO level in metal and adds
``ssb_tracker_compact``, the 1.0 GHz design on a die about a fifth smaller.
The plan was read against the locked testbench and cases, the release 1.2
layouts and their figures, and the locked limits of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Built from the frozen RTL and the locked testbench, the derivative
       reads ``STATUS[7]`` = 0 and sends beat 0 = 0x5B00000200000007 in the
       locked ``extremes`` case, where ``ssb_tracker_eco1`` reads 1 and
       sends 0x5B00001200000007. Software that raises ``PSHIFT`` on
       ``FULL`` would lose it on the cost-reduced part.
     - high
     - The derivative is a new tape-out, so it is built from ECO 1's
       patched copy of the design (RTL, description, testbench and cases)
       and carries the flag in its netlist. Its spares serve its own later
       changes.
     - bench and gate simulation of ``ssb_tracker_compact`` on the patched
       cases, with the lock check passing (run record *Compact
       derivative*)
   * - D2
     - The base digests cover the base layers only. A slew remedy written
       into the shared ECO route would reroute the 102 nets of the 1.25 GHz
       ECO level too, while both base digests still match and its views,
       arc check and window DRC stay those of the old wire.
     - high
     - A digest of every layer of each release 1.2 level's final layout,
       DEF and GDS, is kept in ``runs/`` (``runs/layout_digest.py``). After
       each change of a shared script or of ``eco/``, each level still
       matches it or is signed off, handed off and checked in its DRC
       windows again. The slew remedy is given to the 1.0 GHz ECO level
       alone.
     - ``make layout-digest-check`` on all four levels, and ``make
       layout-digest-check-fails`` with one M7 wire moved (run records
       *Release 1.2* and *Release 1.3*, sections Layout digests)
   * - D3
     - The 1.0 GHz base reads 38.7 ps of clock pin slew at FF. A 5% margin
       (38 ps) applied to every base would fail ``make signoff`` on a level
       that must stay unchanged, and a new 1.0 GHz base as the fallback of a
       failed metal remedy would change released base layers.
     - medium
     - The 5% margin holds for the derivative and later new bases only
       (``checks/clock_limits_compact.tcl``). The released levels keep the
       specification's limits. After three well-founded metal attempts
       without a fix, the slew stays in the pending list with its best
       figure and cause.
     - the project's clock check on the released levels (the 1.0 GHz base
       at 38.7 ps in the release 1.3 sign-off), and ``make
       DERIVATIVE=compact check-clocks-margin-fails``, which sets 38.5 ps at
       a clock pin of the compact layout
   * - D4
     - With the capture and map pairs kept as 84 um columns at the west and
       east edges, the space between their halos falls from about 53 um to
       about 36 um over a core about 124 um tall. The lanes alone (about
       3,600 um2 with scan) would fill about 86% of it before the
       derotator, the power unit and the repair. A final density of 59%
       counted halos and taps as free.
     - medium
     - The macro arrangement is chosen anew from a region budget, with the
       lane array, the derotator and the power unit at most about 65% of
       their region at placement, keeping the west-to-east data flow and R0
       or MY. The derivative has its own placement density, and the final
       density is stated over the area that can hold cells.
     - ``make DERIVATIVE=compact region-density`` at global placement, and
       global route with no overflow and its congestion map (run record
       *Compact derivative*, trial table)
   * - D5
     - The locked cap of 20,400 um2 is about 67% starting utilization, so
       more than a point of relief below the band breaks it. Signing the
       derivative off at a larger outline would relax a locked goal, and no
       pending row was allowed for it.
     - medium
     - The derivative's outline stays within the cap. A miss after three
       well-founded attempts stays as the pending row of the derivative's
       ``die_area_um2`` goal, with its figure and cause, and the README then
       says that the derivative is not signed off.
     - ``signoff lock`` unchanged by the derivative, and the outline of
       19,448 um2 on the first attempt (run record *Compact derivative*)

Review of the release 1.4 plan
------------------------------

Release 1.4 adds ``ssb_tracker_lp``, a drop-in for ``ssb_tracker_eco1`` with
every SRAM's clock gated. The plan was read against ECO 1's patched copy, the
locked limits of the level, the tree script and the release 1.3 layouts and
their figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - With the gate's enable taken from the next value of ``access_enable``,
       a capture write raised in cycle t opens the gate for the edge that
       ends cycle t, while ``ce_in`` is still 0, and closes it for the edge
       that ends t+1, when ``ce_in`` and ``we_in`` are 1. The write is lost,
       and so is every reference write, map read and write-back and the last
       read of each replay run.
     - high
     - The gate's enable is the registered chip enable itself, the net on
       ``ce_in``, which the gate latches before the edge at which the macro
       samples it (specification, section Low-power drop-in).
     - every bench run of the patched copy on RTL and both netlists
       (sign-off ``bench`` and ``gatesim``) with ``FIGURE sram_idle_edges
       0``, and ``make DERIVATIVE=lp lp-bench-fails-early``, whose copy
       gates the capture banks from the next value and fails the workload
       with 1,535 idle edges
   * - L2
     - Balanced with the flip-flops, the SRAM clocks lose the 50 ps lead
       that the macros' 50 ps hold needs, and the SRAM inputs took 551 hold
       cells in the second pass. A gate delays more than a buffer, and the
       tree script stops on a macro whose clock net is a gate's output.
     - high
     - The level's own tree step (``flow/cts_gated_srams.tcl``) hangs each
       gate at the SRAM buffer's place and climbs the nearest flip-flop's
       branch within the 30 um stub rule. The gate is kept light
       (``ICGx2``) with a ``BUFx12f`` after it, since ``ICGx1`` and
       ``ICGx5`` were too slow at the 25 fF pin and the larger cells' 5.9 fF
       clock pins slowed their taps, and it may slide 15 um along the pin
       face to reach a higher net.
     - the clock check's ``clk_sram_lead`` figure on sign-off's parasitics,
       the count of hold cells on the SRAM inputs against
       ``ssb_tracker_eco1`` (run record *Low-power drop-in*), and the layout
       digests of the five released levels
   * - L3
     - The 1.0 GHz base reads 38.7 ps of clock pin slew at FF and its ECO
       level 39.6 ps, against the 38 ps of a new base, and the tree script
       buffers a gate only above 60 ps at SS.
     - medium
     - The level buffers a register gate above 52 ps at SS, keeps SRAM gates
       light and stops a climb that would slow its tap's pins beyond 40 ps
       at SS (``flow/lp.tcl``).
     - the project's clock check with the new-base column on the level's
       sign-off parasitics in both modes at SS, TT and FF, and ``make
       DERIVATIVE=lp check-clocks-margin-fails``
   * - L4
     - The shared block settings name the locked SRAM models, and an
       included file cannot override another, so sign-off's RTL, gate-level,
       mutant and power runs would compile models that count nothing.
     - medium
     - The level has its own block settings (``signoff/block_lp.toml``) that
       name the patched copy's models, and every run prints ``FIGURE
       sram_idle_edges``.
     - sign-off ``gatesim`` on both netlists with 0 idle edges in every run,
       and ``make DERIVATIVE=lp lp-goal-fails``, in which the goal
       ``bench_max_sram_idle_edges`` fails on a copy with reference bank 1's
       gate held open
   * - L5
     - At SS the ``clk`` window is 200.7 to 220.7 ps, and 5% inside both
       ends would ask for at least 210.7 and at most 209.7 ps.
     - medium
     - The 5% margin applies to insertion delay, skew and the slews, and
       the mean arrivals at the port registers lie at least 3 ps inside the
       drop-in windows (``checks/clock_limits_lp.tcl``).
     - the project's clock check on the level, and ``make DERIVATIVE=lp
       check-clocks-margin-fails``, which sets 38.5 ps at a clock pin, inside
       the limit and outside the margin
