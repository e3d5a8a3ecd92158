SSB sync tracker specification
==============================

The sync tracker follows the serving cell and one handover target of an
air-to-ground modem while the aircraft passes over a ground site. Once per
synchronization-signal window it captures the samples of both antennas from
the DFE, correlates them against each cell's sign-quantized PSS/SSS reference
over 16 Doppler hypotheses and 128 timing offsets, keeps a leaky delay-Doppler
map and a sorted list of the four strongest bins for each cell, and closes a
second-order frequency loop and a first-order timing loop back to the DFE.

The block is one flat level, ``ssb_tracker``, hardened in ASAP7 with a core
clock of 1.0 GHz and a register-port clock of 100 MHz. Its ports and
registers are specified in *SSB sync tracker interface*. The Python model in
``model/`` is the bit-exact reference for every format below, and the
testbench compares every output of the RTL with it.

Sizes
-----

You set one parameter, ``LANES``, the number of correlator lanes. It is 16,
32 or 64, because it must divide the 128 offsets and keep each pass inside
the 1,023 captured samples.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Sample rate
     - 7.68 Msps, one sample every 130.2 core cycles
     - DFE output
   * - Reference length ``L``
     - 8 to 896 positions
     - 64 words of 14 two-bit positions in one 64x28 SRAM
   * - Capture length
     - ``L`` + 127 samples, at most 1,023
     - offset 127 needs samples up to 127 + ``L`` - 1
   * - Capture storage
     - 1,024 words of 64 bits
     - four 256x64 SRAMs, bank = sample index bits [9:8]
   * - Derotated sample
     - 13-bit I and Q for each antenna
     - a rotated 12-bit sample reaches 2,896 in magnitude
   * - Broadcast terms
     - ``A = I + Q`` and ``B = I - Q``, 14 bits each
     - ``|I +/- Q| <= 4,096``
   * - Lane accumulator
     - 24 bits, exact
     - 896 x 4,096 < 2^22, one bit of headroom kept
   * - Passes per update
     - 2 cells x 16 hypotheses x (128 / ``LANES``)
     - 128 at 32 lanes
   * - Cycles per pass
     - ``L`` + ``LANES`` - 1, back to back
     - 927 at 32 lanes and ``L`` = 896
   * - Fill and drain
     - at most 64 cycles an update
     - bound below
   * - Update of both cells
     - at most 2 x 16 x (128 / ``LANES``) x 960 cycles
     - 122,880 at 32 lanes, inside the 250,000-cycle loop allowance
   * - Map
     - 4,096 bins of 16 bits
     - 2 cells x 16 hypotheses x 128 offsets

The shortest reference is 8 positions. Below that, at 64 lanes, the last lane
of one pass and the first lanes of the next would reach the drain in the same
cycle, because each group of eight lanes sees the samples one cycle later
than the group before it.

Operation
---------

Normal operation runs as follows. You load both references through the
register port, set the configuration registers and set ``CTRL.ENABLE``. The
DFE streams samples continuously and flags the first sample of each window in
``s_axis_tuser[0]``. For every accepted window the tracker captures the
samples, runs one update of both cells, updates the loops, and sends a report
packet (and, if enabled, the whole map) on ``m_axis_*``.

Window start
~~~~~~~~~~~~

A sample is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high at a rising edge of ``clk``. ``s_axis_tready`` is high whenever the core
is out of reset, so the stream is never back-pressured in operation. A
transfer with ``s_axis_tuser[0]`` set is a window start.

A window start is accepted when ``CTRL.ENABLE`` is set and the tracker is
idle. The tracker is busy from an accepted window start until its update,
loop update, report and map dump have all been sent, and during the map clear
after a core reset. A window start transferred at the edge that transfers the
last beat of the report or dump is ignored, and one at the next edge is
accepted. A window start that arrives while the tracker is busy, and
``CTRL.ENABLE`` is set, is ignored and counted in ``MISSED``. With
``CTRL.ENABLE`` clear, window starts are ignored and not counted.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

The configuration registers are copied into a snapshot in the cycle that a
window start is accepted. The capture, the update, the loop update, the report
and the dump of that window use the snapshot only. A register write during
any of them takes effect at the next accepted window. The snapshot holds
every field of ``CTRL`` but ``ENABLE``, and ``SPAN``, ``GAP``, ``PSHIFT``,
``LOOP``, ``THRESH``, ``FREQ_HYP0`` to ``FREQ_HYP3`` and ``RATE_HYP0`` to
``RATE_HYP3``.

``SPAN`` is taken into the snapshot as ``L`` = ``SPAN``, limited to the range
8 to 896.

Capture
~~~~~~~

The accepted window start is sample 0. The tracker writes samples 0 to
``L`` + 126, one for each transfer, into the capture SRAMs. Sample ``n`` goes
to bank ``n[9:8]`` at address ``n[7:0]``, as ``{16'b0, s_axis_tdata}``. A
transfer can arrive in every cycle.

Update
~~~~~~

The update starts once the last sample is written. It runs the passes of cell
0 and then cell 1. For each cell it runs hypotheses ``h`` = 0 to 15, and for
each hypothesis the base offsets ``b`` = 0, ``LANES``, ... up to 128 -
``LANES``. A pass correlates the offsets ``b`` to ``b`` + ``LANES`` - 1 and
replays samples ``b`` to ``b`` + ``LANES`` + ``L`` - 2, one a cycle, with no gap
between passes.

A cell whose ``CTRL.LOAD`` bit is set in the snapshot is skipped. Its map is
left unchanged by the update, its candidate list is emptied, and the update is
shorter by its 16 x (128 / ``LANES``) passes. Each cell has a fresh flag,
which is set in every cycle that its ``CTRL.LOAD`` bit is set and is cleared
at the end of an update that ran the cell. Where both happen in one cycle the
flag stays set. When the flag is set in the snapshot of an update that runs the cell,
every old bin of that cell is taken as zero. So a cell whose reference was
reloaded under its load bit starts from an empty map, and the old target's
peaks never reach the new target's candidates.

Hypotheses
~~~~~~~~~~

Hypothesis ``h`` has rate index ``r = h[3:2]`` and frequency index
``f = h[1:0]``. It starts each pass of offset base 0 with

- ``phase(0) = 0`` (24 bits),
- ``freq(0) = FREQ_HYP[f]`` (32 bits, two's complement),
- ``rate = RATE_HYP[r]`` (32 bits, two's complement),

and advances once a sample, both as single-cycle loops, wrapping modulo their
width::

    phase(n + 1) = phase(n) + sign_extend_24(freq(n)[31:16])
    freq(n + 1)  = freq(n) + rate

Sample ``n`` is derotated with ``phase(n)``. Note that every pass of a
hypothesis continues the same sequence, so the pass at base ``b`` starts
from ``phase(b)`` and ``freq(b)``, never from zero.

One LSB of ``freq`` is 2^-40 cycles a sample (7.0 uHz at 7.68 Msps), so
``freq`` spans +/-15.0 kHz. One LSB of ``rate`` is 2^-40 cycles a sample
squared, or 53.6 Hz/s. The 16 fraction bits below the phase LSB keep a
realistic Doppler rate representable: at 333 m/s, 1 km from the site and
7.125 GHz the rate is at most 2.6 kHz/s, or 49 LSB.

Sine and cosine
~~~~~~~~~~~~~~~

The table index is ``k = phase(n)[23:12]``. A quarter-wave table holds::

    T[i] = floor(2047 * cos(2 * pi * i / 4096) + 0.5)   for i = 0 to 1024

which is cosine rounded half up at amplitude 2,047. With quadrant
``q = k[11:10]`` and ``i = k[9:0]``, cosine ``c`` and sine ``s`` are:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``c``
     - ``s``
   * - 0
     - ``T[i]``
     - ``T[1024 - i]``
   * - 1
     - ``-T[1024 - i]``
     - ``T[i]``
   * - 2
     - ``-T[i]``
     - ``-T[1024 - i]``
   * - 3
     - ``T[1024 - i]``
     - ``-T[i]``

Both are 12-bit two's complement values in -2,047 to 2,047. The table is
generated by ``model/gen_sincos.py`` into ``rtl/sincos_table.sv``.

Samples and derotation
~~~~~~~~~~~~~~~~~~~~~~

A sample holds, from bit 0 up, antenna 0 I, antenna 0 Q, antenna 1 I and
antenna 1 Q, 12 bits each, two's complement. Each antenna's sample ``(x, y)``
is multiplied by the conjugate phasor and rounded half up::

    I = (x * c + y * s + 1024) >>> 11
    Q = (y * c - x * s + 1024) >>> 11

where ``>>>`` is an arithmetic shift. I and Q are 13-bit two's complement
values. Their magnitude is at most 2,896, since ``|x|``, ``|y|`` <= 2,048 and
the table keeps ``c^2 + s^2`` below 2,048^2. The derotator then forms, for each antenna::

    A = I + Q
    B = I - Q

as 14-bit two's complement values (``|A|``, ``|B|`` <= 4,096).

Reference
~~~~~~~~~

Reference position ``j`` of a cell is word ``j / 14``, slot ``j % 14`` of the
cell's reference SRAM. Slot ``s`` holds bits ``2s`` (sign of I) and ``2s + 1``
(sign of Q), where 1 means -1 and 0 means +1. Position ``j`` is valid when
``j < L`` and it is not masked by the gap, that is, unless
``GAP.START <= j < GAP.START + GAP.LENGTH``.

A pass reads words 0 to (``L`` - 1) / 14 of its cell's reference SRAM once
each, in order.

Lanes
~~~~~

Lane ``k`` of the pass at base ``b`` correlates offset ``o = b + k``: for
positions ``j`` = 0 to ``L`` - 1 it takes sample ``o + j`` and reference
position ``j``. For each antenna it forms a real and an imaginary term from the
reference signs ``(sI, sQ)``, which equal the real and imaginary parts of the
sample times the conjugate reference:

.. list-table::
   :header-rows: 1

   * - ``sI``
     - ``sQ``
     - real term
     - imaginary term
   * - 0
     - 0
     - ``+A``
     - ``-B``
   * - 0
     - 1
     - ``+B``
     - ``+A``
   * - 1
     - 0
     - ``-B``
     - ``-A``
   * - 1
     - 1
     - ``-A``
     - ``+B``

A masked position gives terms of zero. Each lane has four 24-bit two's
complement accumulators: antenna 0 real and imaginary (``R0``, ``J0``) and
antenna 1 real and imaginary (``R1``, ``J1``). At position 0 each accumulator
loads its term, and at every later position it adds the term. The sum is exact,
so it never wraps.

Power
~~~~~

For each lane the power unit forms::

    P = R0^2 + J0^2 + R1^2 + J1^2            (48 bits, unsigned, exact)
    p = min(P >> PSHIFT, 65535)              (16 bits)

``P`` is below 2^46. ``PSHIFT`` (0 to 63) sets the scale, so a weak cell is
not lost to truncation: a noise-free, aligned cell of amplitude 150 on I and Q
of both antennas, with 512 valid positions, gives ``p`` = 10 at a shift of 32
but about 2,800 at a shift of 24 (``P`` is about 4.7e10). A ``p`` of 65,535 is
full scale and most often means that the shift is too small for the cell. The
ECO 1 levels report it in the full-scale flag (section ECO 1).

Map
~~~

The map holds one 16-bit bin for every cell ``c``, hypothesis ``h`` and offset
``o``, four bins to a 64-bit word. The bin is in bank ``o[6:5]``, word address
``{c, h, o[4:2]}``, bits ``16 * o[1:0]`` + 15 down to ``16 * o[1:0]``. Each
update replaces every bin of each cell it runs with::

    new = old - (old >> 4) + (p >> 4)

saturating at 65,535. Note that the sum never exceeds 65,535, because
``old - (old >> 4)`` is at most 61,440 and ``p >> 4`` at most 4,095. From a
cleared map, a bin fed with ``p`` = 65,535 settles at 65,520. ``old`` is
taken as zero for a cell whose fresh flag is set in the snapshot.

An update writes each map word of the cells it runs once, with its four new
bins, in the order in which the bins are updated, and reads only words of
those cells. The dump reads each map word once, in beat order.

A core reset does not clear the SRAMs. After every core reset the tracker
clears the whole map (256 cycles, all four banks at once) before it accepts a
window start. The clear starts as the synchronized reset releases, so the
first window start that can be accepted is transferred at the 258th rising
edge of ``clk`` after ``rst_n`` rises (the 256th in test mode).

Candidates
~~~~~~~~~~

Each cell has a list of four entries sorted by value, strongest first. An
entry holds a bin's new value (16 bits), its offset (7 bits) and its
hypothesis (4 bits). An entry of value zero is empty and reads zero in every
field. At the start of each
cell's passes in an update, its list is emptied, and every new bin value of
the cell is then offered to it, one a cycle, in the order the bins are
updated (hypotheses in order, and offsets in increasing order). An
offered value ``v`` is inserted above the first entry whose value is less
than ``v``, and the last entry drops out. A value equal to an entry's stays
below it, so of equal values the first offered ranks higher, and a value of
zero is never inserted. After reset all lists are empty.

Strongest power
~~~~~~~~~~~~~~~

During the passes of the serving cell (``CTRL.SERVING`` in the snapshot) the
tracker keeps the largest ``p`` of the update, with its offset and
hypothesis. A later ``p`` replaces it only when it is greater, so ties keep the
first in pass order. It starts each update at power zero, offset zero and
hypothesis zero. The loops steer on this current power, not on the leaky map,
because after a handover the map lags the new serving cell by many updates
and would pull its peak out of the offset window.

Loops
~~~~~

After the update, the loops update when ``CTRL.TRACK`` is set, the serving
cell was not skipped, and the strongest power is at least ``THRESH``. With
``h`` and ``o`` the hypothesis and offset of the strongest power, and all
arithmetic on two's complement values::

    e_freq   = FREQ_HYP[h[1:0]]                        (32 bits)
    dfe_freq = sat32(dfe_freq + (e_freq >>> LOOP.FREQ_SHIFT))
    dfe_rate = sat32(dfe_rate + (e_freq >>> LOOP.RATE_SHIFT))
    e_time   = o - LOOP.TARGET                         (8 bits, -127 to 127)
    dfe_timing = sign_extend_16(e_time >>> LOOP.TIME_SHIFT)

``sat32`` limits a sum to -2^31 to 2^31 - 1. The frequency loop is second
order: ``dfe_rate`` integrates the frequency error across windows, and the
DFE adds it to its frequency once a sample, so the Doppler rate is fed forward
between windows. The rate hypothesis of the strongest power is reported but
not fed forward, because over one window a rate step of one LSB moves the phase
by less than half a table step, so the power of one window cannot separate
the rates. ``dfe_timing`` is the shift, in samples, that the DFE applies once.
``dfe_freq`` and ``dfe_rate`` use the units of ``freq`` and ``rate`` above.

When the loops update, ``dfe_valid`` is high for exactly one cycle with the
new values. ``dfe_freq``, ``dfe_rate`` and ``dfe_timing`` hold their values
between updates, and are zero after a core reset.

Report
~~~~~~

When ``CTRL.REPORT`` is set in the snapshot, the tracker sends one packet of
seven 64-bit beats after the loops update, with ``m_axis_tlast`` on the last.
Entries of the candidate lists are packed as ``{4'b0, hypothesis, 1'b0,
offset, value}`` (32 bits).

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:0]
     - ``UPDATES`` after this update
   * - 0
     - [31:16]
     - ``MISSED``, counting the window starts transferred up to the second
       ``clk`` edge before beat 0 is valid
   * - 0
     - [35:32]
     - cell 1 skipped, cell 0 skipped, loops updated, serving cell (bit 32)
   * - 0
     - [36]
     - full-scale flag of this update in the ECO 1 levels, 0 in the base
       levels (section ECO 1)
   * - 0
     - [63:56]
     - packet tag, 0x5B
   * - 1
     - [31:0], [63:32]
     - ``dfe_freq``, ``dfe_rate`` after this update
   * - 2
     - [15:0], [31:16]
     - ``dfe_timing``, strongest power
   * - 2
     - [38:32], [43:40]
     - offset and hypothesis of the strongest power
   * - 3, 4
     - [31:0], [63:32]
     - cell 0 entries 0 and 1, then 2 and 3
   * - 5, 6
     - [31:0], [63:32]
     - cell 1 entries 0 and 1, then 2 and 3

Unlisted bits are zero. When ``CTRL.DUMP`` is set in the snapshot, a second
packet of 1,024 beats follows at once, its first beat valid from the edge that
transfers the report's last beat (or stands alone if ``CTRL.REPORT`` is
clear):
beat ``i`` is the map word of cell ``i[9]``, hypothesis ``i[8:5]`` and offsets
``4 * i[4:0]`` to ``4 * i[4:0] + 3``, that is bank ``i[4:3]``, address
``{i[9:5], i[2:0]}``, and ``m_axis_tlast`` is set on beat 1,023. The report
and dump hold their beats under back-pressure as AXI4-Stream requires, for as
long as ``m_axis_tready`` stays low.

While ``m_axis_tvalid`` is low, ``m_axis_tlast`` is low and ``m_axis_tdata``
holds the last beat that was valid. A core reset clears ``m_axis_tdata`` at
the first rising edge of ``clk`` after it has taken ``m_axis_tvalid`` low, so
``m_axis_tdata`` reads zero from then until the first beat after the reset.

Throughput
----------

An update runs ``2 x 16 x (128 / LANES)`` passes of ``L + LANES - 1`` cycles
back to back. The NCO state for the next pass, its cell and its reference
address are held in shadow registers during the current pass, so no pass
waits for the one before it. Filling the pipeline from the replay to the map
write-back, and draining it after the last pass, take at most 64 cycles an
update. At 32 lanes and ``L`` = 896 an update of both cells therefore takes
at most 128 x 927 + 64 = 118,720 cycles, against the bound of 122,880. At 64
lanes the margin is 64 x (960 - 959) = 64 cycles, which is why fill and drain
are limited to 64.

The update time is measured at the ports, from the rising edge at which the
last sample of the window is transferred to the rising edge at which the
first beat of the report is valid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - everything but the configuration side of the register port
   * - ``cfg_clk``
     - 10 ns
     - the configuration side of the register port, asynchronous to ``clk``

Each domain has its own reset pin, ``rst_n`` for the core and ``cfg_rst_n``
for the register port. Each reset pin is synchronized into every clock domain
that it resets, for assertion as well as release, through two flip-flops of
the receiving clock. Every flip-flop that holds control state (valids,
states, counters, handshakes) has a synchronous reset from a synchronizer's
registered output, and every clock gate's functional enable includes that
reset, so gated registers are reset too. Data registers, whose contents are
qualified by a valid, and the stages of the data synchronizers have no reset,
and in the levels with ECO 2 the gate of the register port's read data has no
reset term either (section ECO 2). The handshake outputs
``s_axis_tready``, ``m_axis_tvalid``, ``dfe_valid`` and ``cfg_ack`` are gated
by the same registered reset, so every output changes only after a clock edge
and none is high in a cycle in which the logic behind it is in reset. A short
glitch on a reset pin can therefore not reset part of a register group.

In test mode (``test_mode`` = 1) each synchronizer is bypassed, and its
output follows its reset pin directly. ``s_axis_tready``, ``m_axis_tvalid``,
``dfe_valid`` and ``cfg_ack`` then go low as soon as their reset pin falls,
and ``s_axis_tready`` goes high as soon as ``rst_n`` rises, without waiting
for a clock edge.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` resets every register of the core: configuration, snapshot,
sequencer, datapath valids, candidates, loops, counters and report. It does
not reset the core-side half of the register port. An access that the port
has accepted is held during the core reset and performed after it ends, and
an access to the map also waits for the map clear. A transfer in flight on
``s_axis_*`` or ``m_axis_*`` is dropped: ``s_axis_tready`` and
``m_axis_tvalid`` are low from the first cycle of the reset, and a report or
dump that was being sent is not resumed.

Every SRAM input is driven from a register, so no SRAM is enabled from the
third rising edge of ``clk`` after ``rst_n`` is sampled low (the first in test
mode) until the map clear starts. An SRAM access that the register port
performed just before a core reset took effect may be performed once more
after it.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets the configuration side of the register port and, through
its own synchronizer into ``clk``, the core-side half. The core and its
registers keep running. An access that the core-side half has accepted but not
yet issued to a register or SRAM is dropped. One already issued completes, and
its acknowledge is discarded. After the reset the configuration side forwards
no new request until it sees the core's acknowledge low, so a stale acknowledge
never completes a new access.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 1 cycle for the pin to meet a clock edge, 2 synchronizer stages, 1 for
       the clock gates to open, 1 for the gated registers, 3 cycles of margin
       for the registered reset fan-out
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the same count at 10 ns, which also gives the core-side half at least
       70 ``clk`` cycles of reset

Both clocks must run during a reset. The resets may overlap in any way, and
either may end first.

Clock trees
~~~~~~~~~~~

Each clock is carried from its port by a buffered tree, through the clock
gates, to the clock pins of the flip-flops and SRAMs. You measure the tree on
the final layout with extracted parasitics and propagated clocks, at the rising
edge, without the constraints' on-chip-variation derates, which timing applies
to each path on top of the tree's own delays. The insertion delay is the latest
arrival at a flip-flop or SRAM clock pin, counted from the clock port. The skew
is the latest minus the earliest arrival over the flip-flops of one clock. The
clock gates and the SRAMs are clocked ahead of their registers on purpose, so
their pins are left out of the skew, and their timing is covered by the gating,
setup and hold checks. The slew is the worst rising or falling transition at
a pin of the tree, from the port to the sinks, and is limited separately at
the sinks' clock pins. The tree and its loads are the
same in both modes, so every limit below holds in ``func`` and in ``shift``.

The mean arrival is the figure that the modem's top level balances its
neighbours to, so it is measured as the top level sees it. It is taken over
the port registers of a clock, which are the flip-flops whose data input is
reached from an input port, or that reach an output port, under the mode's
case analysis. The scan ports count, and the resets do not. Each register is
counted midway between its early and its late arrival with the constraints'
5% derates. The check also prints the mean over every flip-flop of the clock,
which is the figure of sign-off's ``clocks`` check. The limits below are
release 1.0's figures from that check, and on the release layout the two
means differ by less than 1 ps (project clock-tree check on the release
layout with sign-off's parasitics). The mean arrival is also bound at TT, to
160.5 ps for ``clk`` and 76.7 ps for ``cfg_clk`` within 10 ps, and the other
figures are printed there without a limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock
     - SS
     - FF
     - Derivation
   * - Insertion delay
     - ``clk``, ``cfg_clk``
     - 300 ps
     - 180 ps
     - Past the clock pin the block's tree is shared with nothing at the top
       level, so the 5% early and late derates cost 10% of the insertion delay
       on every path between the top and the block. Holding that cost to the
       30 ps of the setup uncertainty gives 300 ps at SS, and the kit's ratio
       of fast to slow delay for a loaded clock buffer (BUFx6f at 11.5 fF:
       16.5 ps against 28.7 ps, about 0.6) gives 180 ps at FF.
   * - Mean arrival at the port registers
     - ``clk``
     - 210.7 ps within 10 ps
     - 134.0 ps within 10 ps
     - Release 1.0's figure, so that a rebuilt block keeps the balance of the
       top level.
   * - Mean arrival at the port registers
     - ``cfg_clk``
     - 107.1 ps within 10 ps
     - 60.9 ps within 10 ps
     - The same as for ``clk``.
   * - Skew
     - ``clk``
     - 50 ps
     - 30 ps
     - At SS, 5% of the 1.0 ns period is given to skew beside the 30 ps setup
       uncertainty. At FF, two flip-flops with no logic between them, as on a
       scan chain, absorb the SDFHx1's clock-to-Q (29 ps, derated) less its
       hold time (5 ps) and the 10 ps hold uncertainty, which is 14 ps, and
       one hold cell (HB1xp67, 15 ps) absorbs the rest of 30 ps.
   * - Skew
     - ``cfg_clk``
     - 70 ps
     - 30 ps
     - The 10 ns period leaves 500 ps for setup, so hold binds. At FF it is
       the same as for ``clk``. At SS the clock-to-Q of 59 ps less 15 ps of
       hold time and uncertainty, and one hold cell of 28 ps, give 72 ps.
   * - Slew at the clock pins of flip-flops, SRAMs and clock gates
     - ``clk``, ``cfg_clk``
     - 60 ps
     - 40 ps
     - Sign-off allows 60 ps at the registers at the typical corner, and
       holding the clock pins to it at SS keeps the typical corner well
       inside. At FF the flip-flop's hold time stays near 5 ps up to 40 ps of
       clock slew and nearly doubles by 80 ps, which the FF skew assumes.
   * - Slew at every other pin of the tree
     - ``clk``, ``cfg_clk``
     - 60 ps
     - 60 ps
     - A buffer's input slew changes only its own delay, which the insertion
       and skew limits already bound, so the 60 ps of sign-off is kept at
       every corner to keep the edges of the trunk sharp.

No minimum insertion delay is set. The block's timing views carry the insertion
delay measured at each corner, and the top level balances its own tree to that
figure.

The tree builder balances the flip-flop tree alone, with the SRAM pins taken
off, on its placement estimate, and its skew bound of 30 ps covers only that.
The 20 ps between that bound and the SS skew limit is kept for what routing
and the later repairs add to the flip-flop tree. The SRAM pins are hung on the
tree afterwards, each through its own buffer, because an SRAM holds its inputs
50 ps after its clock. The buffer is taken from the branch of the SRAM's
nearest flip-flop that clocks the SRAM 50 ps ahead of that flip-flop at FF, or
from the highest net below the root's own that has a load within 30 um of the
buffer, so that no SRAM adds a long stub to a trunk. Hold repair covers what
an SRAM then lacks. The SRAM pins count in the insertion delay alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``cfg_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Scan is full. Every flip-flop but the reset synchronizers' is a scan
flip-flop on one of 16 chains, stitched by location: chains 0 to 14 hold
``clk`` flip-flops and chain 15 holds the ``cfg_clk`` ones, so no chain
crosses a clock, and no chain ends on a synchronizer's first stage.
``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. Every clock
gate's test enable is ``scan_en``.

A shift leaves every register and every SRAM word undefined. Assert both
resets before ``test_mode`` falls, release them only after their minimum
lengths, and load both references again. With ``test_mode`` high and
``scan_en`` low the block works as in ``func``, except that each reset follows
its pin. This state is not timed.

Floorplan
---------

The outline is derived from the first synthesis at the chosen lane count, and
is fixed at RTL freeze. Synthesis gave 31,104 cells at 16 lanes, 43,400 at 32
and 65,934 at 64, so 32 lanes come nearest the planned 50,000. At 32 lanes the
standard cells take 6,313.8 um2, the scan swap adds 589.3 um2 and the ten SRAMs
take 5,793.5 um2. At 56% starting utilization (standard cells of the
scan-inserted netlist and SRAMs over the core) and 1.2:1 this gives 22,672 um2,
which the placement grid rounds to 3,055 sites by 509 rows:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 164.970 um
     - 137.430 um
     - 22,671.8 um2
   * - Die
     - 169.290 um
     - 141.750 um
     - 23,996.9 um2

The same core would start at 72% with 64 lanes and at 48% with 16.

Data flows from west to east. The capture banks stand as a back-to-back pair of
columns near the west edge, the western column in R0 with its pins facing the
sample input registers and the eastern one in MY with its pins facing the
derotator. The two reference banks sit at the head of the lane array, pins
facing east. The lane groups run from west to east in the order of the
reference chain, so the drain bus ends at the power unit. The map banks stand
as a back-to-back pair near the east edge, with the power unit and the map
update on both pin sides. The register port, register file and sequencer sit
in the north-west, and the report and loops in the north-east. Macros keep R0
or MY, because their M4 supply pins must cross M5 straps.

Signals and clocks route on M1 to M7. The supply mesh is on M8 and M9, stitched
down through sparse M5 and M6 straps to the M1 and M2 rails. West and east pins
use M4 and M6, north and south pins M5 and M7.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_capture.u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - capture, one sample of both antennas a word
   * - ``u_map.u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - map, four bins a word
   * - ``u_ref.u_bank0``, ``u_bank1``
     - ``fakeram7_64x28``
     - reference of cell 0 and cell 1

The SRAM views are typical-only (clock to output 218 ps, setup 50 ps), so
timing figures that rest on them are estimates. Every SRAM read is registered
next to its bank before it is used.

Clock gating and memory enables
-------------------------------

Every register group that loads only now and then is clocked through its own
clock gate, a kit cell ``ICGx1_ASAP7_75t_R`` named ``u_cell`` inside each
``clock_gate``, and every SRAM is enabled only in the cycles in which it is
read or written. A gate or chip enable that is active with nothing to load
changes no output and only wastes power, so the rules in this section are the
only place where such a fault shows. The gates and SRAMs keep the instance
names below in every netlist, with ``.u_cell`` or ``.u_sram`` added.

Each gate's enable includes the reset of its clock domain, so every gate is
open in every cycle of that reset. Its test enable is ``scan_en``, which is 0
in ``func`` mode. Out of reset a gate opens, and a chip enable is high, only in
a cycle that does what the table gives. ``b`` is a bank, ``k`` a lane, ``g`` a
group of eight lanes, ``c`` a cell and ``s`` a slot.

.. list-table::
   :header-rows: 1

   * - Gate or SRAM
     - Clock
     - Active in a cycle that
   * - ``u_capture.u_stream_gate``
     - ``clk``
     - sees ``s_axis_tvalid`` high
   * - ``u_capture.u_access_gate``
     - ``clk``
     - writes a sample of the capture or replays one for a pass
   * - ``u_capture.u_data_gate``
     - ``clk``
     - writes a sample of the capture
   * - ``u_capture.u_bank0`` to ``u_bank3``
     - ``clk``
     - writes a sample to bank ``b`` or replays one from it, one bank at a time
   * - ``u_capture.gen_read[b].u_read_gate``, ``u_capture.u_sample_gate``
     - ``clk``
     - registers a replayed sample beside its bank, and then after the bank
       select
   * - ``u_derot.u_nco_gate``, ``u_address_gate``, ``u_table.u_gate``,
       ``u_product_gate``, ``u_iq_gate``, ``u_output_gate``
     - ``clk``
     - carries a replayed sample through that stage of the derotation
   * - ``u_derot.u_rate_gate``
     - ``clk``
     - starts a pass
   * - ``u_derot.u_shadow_gate``
     - ``clk``
     - reaches position ``LANES`` of a pass
   * - ``u_ref.u_count_gate``
     - ``clk``
     - steps the reference position during a pass
   * - ``u_ref.u_bank0``, ``u_bank1``, ``u_ref.u_access_gate``
     - ``clk``
     - reads a word of cell ``c``'s reference for a pass (one word every 14
       positions), or serves a ``REF`` access to it
   * - ``u_ref.u_data_gate``
     - ``clk``
     - serves a ``REF`` write
   * - ``u_ref.gen_read[b].u_read_gate``
     - ``clk``
     - registers a read of reference bank ``b``
   * - ``u_lanes.gen_lane[k].u_lane.u_gate``
     - ``clk``
     - adds a term in lane ``k``
   * - ``u_lanes.gen_group[g].u_gate``, ``u_lanes.u_drain_gate``
     - ``clk``
     - takes a finished lane sum of group ``g``, and drains a group's sums to
       the power unit
   * - ``u_power.u_part_gate``, ``u_square_gate``, ``u_total_gate``,
       ``u_power_gate``
     - ``clk``
     - carries a drained sum through that stage of the power
   * - ``u_power.u_best_gate``
     - ``clk``
     - starts an update, or finds a serving power above the strongest so far
   * - ``u_map.u_bank0`` to ``u_bank3``, ``u_map.u_access_gate``
     - ``clk``
     - reads or writes a map word for the update, clears a word after a core
       reset (all four banks at once), serves a ``MAP`` access or reads a word
       for the dump, one bank at a time otherwise
   * - ``u_map.u_word_gate``, ``u_buffer_gate``, ``u_write_gate``,
       ``u_offer_gate``, ``u_map.gen_read[b].u_read_gate``
     - ``clk``
     - takes part in one of those map accesses
   * - ``u_cand.gen_list[c].u_gate``
     - ``clk``
     - offers a candidate of cell ``c``, or empties its list at an update start
   * - ``u_seq.u_snap_gate``
     - ``clk``
     - accepts a window start
   * - ``u_loops.u_step_gate``
     - ``clk``
     - ends an update
   * - ``u_loops.u_loop_gate``
     - ``clk``
     - updates the loops, the cycle before ``dfe_valid``
   * - ``u_report.g_fifo[s].u_word_gate``
     - ``clk``
     - takes a dump word into slot ``s``
   * - ``u_report.u_out_gate``
     - ``clk``
     - loads a report or dump beat onto ``m_axis_*``
   * - ``u_regs.u_held_gate``
     - ``clk``
     - issues a register port access to the core
   * - ``u_regs.u_control_gate``, ``u_span_gate``, ``u_gap_gate``,
       ``u_pshift_gate``, ``u_loop_gate``, ``u_thresh_gate``,
       ``u_regs.g_hypothesis[s].u_freq_gate``, ``u_rate_gate``
     - ``clk``
     - writes that register
   * - ``u_port.u_request_gate``
     - ``cfg_clk``
     - forwards a host request
   * - ``u_port.u_response_gate``
     - ``cfg_clk``
     - completes a read
   * - ``u_port.u_access_gate``
     - ``clk``
     - takes a forwarded request into the core side
   * - ``u_port.u_read_gate``
     - ``clk``
     - finishes a read in the core

Two rules follow that you can check from the ports. The first covers an idle
tracker, which must load nothing. The tracker is idle
when ``STATUS`` reads idle (bits 4 to 0 read ``10000``), ``s_axis_tvalid`` is
low, no register access is in progress and eight ``clk`` cycles have passed
since the last one completed. Every clock gate is then closed and every chip
enable is low, in both clock domains.

The second covers an access that must wait. The core side takes a forwarded
request once, so ``u_port.u_access_gate`` opens once for each access, and
once more after each core reset that cuts an issued access short. While an
accepted access waits for a core reset to end, or for an access dropped by a
configuration reset to finish in the core, the gate stays closed.

A configuration reset leaves an idle tracker idle. Once the core-side half of
the register port leaves the reset, only ``u_port.u_request_gate`` and
``u_port.u_response_gate`` may open until the configuration side leaves it
too.

Speed grade 1.25 GHz
--------------------

The block has a second speed grade, ``ssb_tracker_1g25``, with ``clk`` at
0.8 ns in ``func``. It is a drop-in for the 1.0 GHz block: the same RTL
(``LANES`` = 32, the ten SRAMs), the same behaviour at the ports and
registers, the same outline and pins, and the same modes. Everything that the
modem's top level sees is unchanged except the clock. You build it with
``make GRADE=1g25``, which takes the period, the synthesis settings and the
build folder from the grade, and the 1.0 GHz block stays the default.

.. list-table::
   :header-rows: 1

   * - Limit
     - 1.0 GHz
     - 1.25 GHz
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.8 ns
   * - ``clk`` in ``shift``, ``cfg_clk``
     - 10 ns
     - 10 ns
   * - Uncertainty, OCV
     - 30 ps setup, 10 ps hold, 5%
     - the same
   * - Port budgets
     - 400 ps west, 500 ps report stream, 4.5 ns register port
     - the same in ps
   * - Die
     - 169.290 x 141.750 um
     - the same, with the same pins on the same layers
   * - Starting utilization
     - 54 to 58%
     - 54 to 62%, with no overflow at global route
   * - SLVT share
     - at most 35% of cells
     - the same
   * - Update of both cells
     - 122,880 cycles
     - the same in cycles
   * - SRAM power estimate
     - 3 mW a 256x64, 1 mW a 64x28
     - 3.75 mW and 1.25 mW, scaled with the clock
   * - Static drop
     - 2.5% per rail
     - the same

The port budgets keep their picoseconds, so less of each period is left
inside the block: 400 ps on the west edge instead of 600, and 300 ps on the
report stream instead of 500. ``m_axis_tready`` therefore has about 270 ps
inside the block at SS, enough to reach a register's enable and little more.

Because the die is fixed, the grade's starting utilization follows from its
netlist and may exceed the 1.0 GHz band. The 1,435 um2 of standard cells
between release 1.0's start of 55.67% and 62% of the core is the area that
every fix of the grade shares. Structure that costs
area, such as a parallel-prefix carry, is chosen by the grade's synthesis
settings rather than by the shared RTL, so that the 1.0 GHz netlist keeps its
area.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The top level balances its neighbours to the block's mean clock arrival at
the port registers, so the grade keeps the arrival of release 1.0 within
10 ps at every corner, for both clocks. The other limits of section Clock
trees hold, except the ``clk`` flip-flop skew at SS, which is 5% of the
period.

.. list-table::
   :header-rows: 1

   * - Figure, grade 1.25 GHz
     - Clock
     - SS
     - TT
     - FF
   * - Insertion delay
     - ``clk``, ``cfg_clk``
     - 300 ps
     - none
     - 180 ps
   * - Mean arrival at the port registers
     - ``clk``
     - 210.7 ps +/- 10 ps
     - 160.5 ps +/- 10 ps
     - 134.0 ps +/- 10 ps
   * - Mean arrival at the port registers
     - ``cfg_clk``
     - 107.1 ps +/- 10 ps
     - 76.7 ps +/- 10 ps
     - 60.9 ps +/- 10 ps
   * - Flip-flop skew
     - ``clk``
     - 40 ps
     - none
     - 30 ps
   * - Flip-flop skew
     - ``cfg_clk``
     - 70 ps
     - none
     - 30 ps
   * - Slew at the clock pins of flip-flops, SRAMs and clock gates
     - ``clk``, ``cfg_clk``
     - 60 ps
     - none
     - 40 ps
   * - Slew at every other pin of the tree
     - ``clk``, ``cfg_clk``
     - 60 ps
     - none
     - 60 ps

The mean arrival is measured over the port registers as section Clock trees
describes, and the limits are release 1.0's figures from sign-off's ``clocks``
check. The insertion and slew limits do not depend on the period, so they are
those of the 1.0 GHz block.

Path budget at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~

At 0.8 ns and SS a path between two flip-flops has about 720 ps for
clock-to-output, logic and setup once the 30 ps of uncertainty and some
skew are taken off. Timing the release 1.0 layout at 0.8 ns, with sign-off's
parasitics and functional case analysis, shows where that is not enough. The
table sorts the failing endpoints by path class (run record *Speed grade
1.25 GHz*, budget run), with the fix planned for each, in the order of what it
gains.

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing endpoints
     - Worst slack
     - Fix planned
   * - Lane accumulators
     - 1,433
     - -176.1 ps
     - parallel-prefix carry over the 24 bits, from the grade's synthesis
       settings, and register copies of the broadcast and reference select
       placed with each lane group where repair cannot cut the fanout
   * - Other derotator paths (table, multiply, rounding)
     - 153
     - -166.6 ps
     - wider carry networks from the grade's synthesis settings
   * - Power unit (squares and sum)
     - 157
     - -153.3 ps
     - the same
   * - Other control and loops (``u_loops``, ``u_seq``, ``u_regs``)
     - 132
     - -131.2 ps
     - the same
   * - Report stream (``m_axis_tready`` to the FIFO control)
     - 29
     - -167.3 ps
     - ``m_axis_tready`` reaching only register enables, by RTL if synthesis
       does not get there
   * - SRAM paths and the map leak
     - 32
     - -130.4 ps
     - carry networks of the leak from the grade's synthesis settings; the
       SRAMs stay clocked 50 ps ahead of their registers for hold
   * - Derotator phase and frequency accumulators
     - 35
     - -103.4 ps
     - parallel-prefix carry, as for the lanes
   * - West ports (``dfe_*``)
     - 22
     - -47.7 ps
     - output registers and their buffers placed by the west edge, by repair
   * - Candidate insertion
     - 151
     - -45.4 ps
     - the grade's synthesis settings
   * - Scan paths
     - 0
     -
     - none

Vt and sizing come last, within the SLVT cap, and useful skew only within the
clock-tree limits above. Every fix is judged at placement and global route
before the layout is routed. An RTL change needs a path of this grade that
fails without it, keeps the behaviour of *SSB sync tracker interface* and
passes the testbench on both grades.

ECO 1
-----

ECO 1 adds a full-scale flag, which tells you that the last update saturated
a power and that ``PSHIFT`` should be raised. It is a change in metal on the
base layouts of both grades, built from the spare cells that they hold, so each
grade gets a second level with the same outline, pins, placement and clock
trees.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` in ``func``
     - Layout
     - ``STATUS[7]`` and beat 0 bit 36
   * - ``ssb_tracker``
     - 1.0 ns
     - base layout
     - read 0
   * - ``ssb_tracker_1g25``
     - 0.8 ns
     - base layout
     - read 0
   * - ``ssb_tracker_eco1``
     - 1.0 ns
     - ``ssb_tracker`` with ECO 1 in metal
     - full-scale flag
   * - ``ssb_tracker_1g25_eco1``
     - 0.8 ns
     - ``ssb_tracker_1g25`` with ECO 1 in metal
     - full-scale flag

The flag is set by an update in which the power ``p`` of any lane of either
cell equalled 65,535 (section Power). A skipped cell adds nothing, so an update
that skips both cells clears the flag. The flag changes only when an update
completes, at the rising edge of ``clk`` at which ``UPDATES`` steps, and it
then holds the result of that update alone until the next update completes.
It reads 0 after a core reset and is not changed by a configuration reset.

You read the flag as ``STATUS[7]`` (``FULL``) at any time, and in bit 36 of
beat 0 of the report, which carries the flag of the update that the packet
reports. Every other bit at the ports and registers is the same as in the base
levels.

ECO 2
-----

ECO 2 repairs three faults of the frozen RTL in every level that ships:
``ssb_tracker_eco1``, ``ssb_tracker_1g25_eco1``, ``ssb_tracker_compact`` and
``ssb_tracker_lp``. It is a change in metal on each of their layouts, built
from spare cells and from pins moved onto other nets, so no cell, clock tree,
pin or outline changes. The base levels keep the faults.

.. list-table::
   :header-rows: 1

   * - Fault of the base levels
     - Behaviour with ECO 2
   * - A configuration reset that reaches the core side in the ``clk`` cycle
       in which a ``REF`` or ``MAP`` access is issued leaves the port busy,
       and no later access is acknowledged until a core reset.
     - The core side issues no access while its reset is asserted, so the
       access is dropped (section Configuration reset alone).
   * - A configuration reset that reaches the core side while a read's
       acknowledge crosses back clears the read data, so ``cfg_ack`` can rise
       with ``cfg_rdata`` zero.
     - The core side's copy of the read data has no reset, and neither has
       the enable of its clock gate, so an acknowledged read carries its
       data.
   * - The RTL's assertions in the capture unit, the lane array and the map
       unit stop a simulation of the ``shift`` mode.
     - Each assertion is disabled while ``scan_en`` is high.

Every bit at the ports and registers is that of the level without ECO 2
wherever no configuration reset meets an access.

Compact derivative
------------------

``ssb_tracker_compact`` is a cost-reduced derivative of the 1.0 GHz block, the
same design on a die about a fifth smaller. It is a new tape-out rather than a
change in metal, so it carries ECO 1's function in its netlist. It is built
from ECO 1's patched copy of the design (RTL, design description, testbench
and cases), and you read the full-scale flag in ``STATUS[7]`` and in bit 36 of
report beat 0 as in ``ssb_tracker_eco1`` (section ECO 1). ``make
DERIVATIVE=compact`` builds its base layout into ``build/flow_compact`` with
the same scripts and constraints as the 1.0 GHz block, and the level, with
ECO 2 in metal, into ``build/flow_compact_eco2``.

Everything else that the modem's top level and its software see is that of
``ssb_tracker_eco1``. This covers the behaviour at the ports and registers,
``LANES`` = 32 and the ten SRAMs, the clocks, modes, uncertainties and OCV,
the port names, edges, layers and order, the port budgets, the supply on M8
and M9 with its 2.5% static drop, the SRAM power estimates of 3.0 and 1.0 mW,
the SLVT cap of 35%, full scan on 16 chains and the update bound. The outline,
the places of the pins and the clock arrivals are the derivative's own, so it
is not a drop-in for the 1.0 GHz block.

The derivative holds spare cells in its base layers for its own later changes
in metal. They stand in islands of the same mix as in the release 1.2 bases,
sized by the same rule, so that ECO 1's demand and a second change of the same
size each find their spares within about 20 um.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived as in section Floorplan, from the synthesis of ECO 1's
copy at 32 lanes, but at a starting utilization of 70% instead of 56%. The
standard cells take 6,222.9 um2, the scan swap adds 604.0 um2 and the SRAMs
take 5,793.5 um2. The spares keep the share of the core that they have in the
1.0 GHz base, 187.0 um2 of 22,672 um2 or 0.825%. At 1.2:1 this gives
(6,222.9 + 604.0 + 5,793.5) / (0.70 - 0.00825) = 18,244 um2, which the
placement grid rounds to 2,740 sites by 457 rows. The die edge stays 2.16 um
outside the core.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
     - Aspect
   * - Core
     - 147.960 um
     - 123.390 um
     - 18,256.8 um2
     - 1.199
   * - Die
     - 152.280 um
     - 127.710 um
     - 19,447.7 um2
     - 1.192

The starting utilization, spares included, is 69.95%, and it must lie between
68 and 72%. The derivative's locked limits allow a die of at most 20,400 um2,
which is about 67% starting utilization, with a width over height of 1.15 to
1.25. The 1.0 GHz block's die is 23,996.9 um2.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data still flows from west to east, with the capture banks ahead of the
derotator, the reference banks at the head of the lane array and the map banks
behind the power unit. The released arrangement does not fit the smaller core.
With both pairs kept as columns at the west and east edges, the space between
their halos falls from about 53 um to about 36 um, and the lanes alone would
fill about 86% of its rows. The map pair therefore lies as a row along the
north edge, which leaves the south-east of the core to the lanes, the
derotator and the power unit.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Orientation
     - Place
   * - ``u_capture.u_bank0`` to ``u_bank3``
     - R0 in the west column, MY in the east column
     - a back-to-back pair of columns, 13.5 um from the core's west edge and
       16.2 um above its south edge
   * - ``u_map.u_bank0`` to ``u_bank3``
     - R0 and MY in each pair
     - a row of two back-to-back pairs against the north edge at the east end,
       8.1 um from the core's east edge, with a pin channel of 10.8 um between
       the pairs (banks 0 and 2 in the western pair, 1 and 3 in the eastern)
   * - ``u_ref.u_bank0``, ``u_bank1``
     - MY
     - 10.8 um east of the capture pair, at mid height of the lane region,
       crossed by a VDD and VSS pair of the M9 mesh

The lane region lies east of the capture pair's halo and south of the map
row's, from 50.7 to 147.96 um in x and from 0 to 78.5 um in y from the core's
lower-left corner. The arrangement was chosen so that the lane array, the
derotator and the power unit fill at most about 65% of its rows at placement,
and ``make DERIVATIVE=compact region-density`` reports the density of every
cell in it. Densities are counted over the rows that can hold cells, without
the SRAMs, their halos and the taps. Over those rows the cells take about 67%
of the core at placement. Placement spreads the cells by routing demand at a
target density of 0.69. The north pins reach down over the map row on M5 and
M7. The settings are in ``flow/compact.tcl``.

The pins keep the edges, layers and order of the 1.0 GHz block. Their places
along each edge are scaled with the core and snapped to free tracks of their
layer by ``flow/scale_pins.py`` (``make DERIVATIVE=compact derivative-pins``).

Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the clocks of the 1.0 GHz block, and its trees are built
by the same scripts. Its arrivals are its own, because the trees span a
different floorplan, so the windows of release 1.0's mean arrival do not
apply. The top level balances its neighbours to the derivative's measured
mean arrivals (*SSB sync tracker integration*, section Compact derivative).

From this derivative on, every new base is built ready for changes in metal.
Each clock figure that section Clock trees limits must lie at least 5% inside
its limit at SS, TT and FF in both modes, so that later metal beside a clock
net cannot push it over the limit. The figures are measured as section Clock
trees describes, and TT still has no limit. The four released levels keep the
limits of section Clock trees, because their bases are fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock
     - SS, limit
     - SS, new base
     - FF, limit
     - FF, new base
   * - Insertion delay
     - ``clk``, ``cfg_clk``
     - 300 ps
     - 285 ps
     - 180 ps
     - 171 ps
   * - Flip-flop skew
     - ``clk``
     - 50 ps
     - 47.5 ps
     - 30 ps
     - 28.5 ps
   * - Flip-flop skew
     - ``cfg_clk``
     - 70 ps
     - 66.5 ps
     - 30 ps
     - 28.5 ps
   * - Slew at the clock pins of flip-flops, SRAMs and clock gates
     - ``clk``, ``cfg_clk``
     - 60 ps
     - 57 ps
     - 40 ps
     - 38 ps
   * - Slew at every other pin of the tree
     - ``clk``, ``cfg_clk``
     - 60 ps
     - 57 ps
     - 60 ps
     - 57 ps

The project's clock check holds the derivative to the new-base column
(``checks/clock_limits_compact.tcl``), and prints its mean arrivals without a
window.

Low-power drop-in
-----------------

``ssb_tracker_lp`` is a drop-in replacement for ``ssb_tracker_eco1`` with
every SRAM's clock gated. In the released levels each SRAM wrapper ties the
macro's clock pin to ``clk``, and the macro's view charges 1.345 pJ on every
edge of that clock whatever its chip enable holds, although an SRAM is enabled
in only a small share of the cycles. The level is a new tape-out of ECO 1's
function, built from ECO 1's patched copy of the design with a second set of
patches in ``eco/lp/``. ``make DERIVATIVE=lp`` builds its base layout into
``build/flow_lp``, and the level, with ECO 2 in metal, into
``build/flow_lp_eco2``.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the ten SRAM wrappers holds a ``clock_gate`` named ``u_clock_gate``
beside its macro, so the gates are ``u_capture.u_bank0.u_clock_gate.u_cell``
to ``u_bank3``, ``u_map.u_bank0.u_clock_gate.u_cell`` to ``u_bank3`` and
``u_ref.u_bank0.u_clock_gate.u_cell`` and ``u_bank1``. The gate's functional
enable is the macro's registered chip enable itself, the net on the macro's
``ce_in``, and its test enable is ``scan_en``. The gate latches the enable
while ``clk`` is low, before the same rising edge at which the macro samples
``ce_in``, so the macro sees a clock edge in exactly the cycles in which it is
enabled. The enable comes straight from the ``access_enable`` register of its
unit, which already gathers every source of an access (replay and capture, the
map update's read and write-back, the map clear, the register port's ``REF``
and ``MAP`` accesses and the dump), so no new logic is needed and the gate's
enable check has nearly the whole cycle.

The enable must not be taken from the register's next value. That opens the
gate one cycle early, and a lone access (a capture write, a reference write, a
map read or write-back, the last read of a replay run) then finds no edge.

Unlike the other gates of section Clock gating and memory enables, an SRAM
gate's enable does not include the reset, because no SRAM is reset and its
chip enable is low throughout the reset. The chip enable itself stays as it
is, so the macro's function never rests on the gate alone. Gating changes no
port, register or format.

The testbench of the patched copy expects 112 gates, the 102 of section Clock
gating and memory enables and these ten. The SRAM models count the clock
edges that a macro takes with ``ce_in`` not high once the core reset is
released. Every run prints the count as ``FIGURE sram_idle_edges`` and fails
when it is not zero. Edges taken while ``scan_en`` is high are counted apart, as
``FIGURE sram_scan_edges``, and are not held to zero, because ``scan_en``
opens every SRAM gate as it opens every other clock gate.

Drop-in promise
~~~~~~~~~~~~~~~

The level keeps everything that the modem's top level sees of
``ssb_tracker_eco1``: the behaviour at the ports and registers, the die of
169.29 x 141.75 um, the pins with their places, layers and order, the
abstract's obstructions, the port budgets, the supply on M8 and M9, and the
clock arrivals. The mean clock arrival at the port registers of each clock
must lie at least 3 ps inside the drop-in window of section Speed grade
1.25 GHz, 10 ps either side of release 1.0's mean, at SS, TT and FF. The
floorplan, the pin places, the supply grid and the spare islands are those of
the 1.0 GHz block.

The level is a new base, so every clock figure that section Clock trees
limits must lie 5% inside its limit, as for the compact derivative (the
new-base column of section Clock trees of the derivative). The 5% margin does
not apply to the mean arrivals, since it would leave no window at all.

The power at the workload, as sign-off computes it at SS with the SRAM
estimates of section Memories, must be 45 mW or less.

Clock tree of the drop-in
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM rule of section Clock trees stands, measured now at the macro pin
after its gate: each SRAM is clocked up to 50 ps ahead of its nearest
flip-flop at FF, with its tap taken from that flip-flop's branch and no higher
than a net that has a load within 30 um. The gate takes the place of the
released levels' SRAM buffer. The flow sizes it up to ``ICGx2_ASAP7_75t_SL``
and drives the macro's 25 fF clock pin from a ``BUFx12f_ASAP7_75t_SL`` just
outside the macro's halo, because no gate cell both drives that pin within the
slew limit and keeps its own clock pin light. The gate may stand up to 15 um
along the macro's pin face from the buffer to reach a higher net within the
30 um, and it climbs no higher than a net whose pins it would slow beyond 40
ps at SS on the placement estimate. These settings are in ``flow/lp.tcl``,
and the step that hangs the gates is ``flow/cts_gated_srams.tcl``, which only
this level uses. The project's clock check reads each SRAM's lead over its
nearest flip-flop (``clk_sram_lead``) and holds the level to the new-base
column and the windows above (``checks/clock_limits_lp.tcl``).
