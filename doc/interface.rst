SSB sync tracker interface
==========================

This page gives what you see at the ports and registers of ``ssb_tracker``.
It holds for every level of the block, ``ssb_tracker``, ``ssb_tracker_1g25``,
``ssb_tracker_eco1`` and ``ssb_tracker_1g25_eco1``, apart from the core clock
of the 1.25 GHz grade and the full-scale flag of the ECO 1 levels (section
ECO 1 levels). The formats of the samples, corrections, report and map, and
the rules of the update, are given in *SSB sync tracker specification*.

Ports
-----

Every input and output is sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - register-port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - west
     - sample: antenna 0 I [11:0], Q [23:12], antenna 1 I [35:24], Q [47:36]
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - window start, on the first sample of a window
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - high whenever the core is out of reset
   * - ``dfe_freq``
     - out
     - 32
     - ``clk``
     - west
     - frequency correction, 2^-40 cycles a sample
   * - ``dfe_rate``
     - out
     - 32
     - ``clk``
     - west
     - rate fed forward, 2^-40 cycles a sample squared
   * - ``dfe_timing``
     - out
     - 16
     - ``clk``
     - west
     - timing shift in samples, two's complement
   * - ``dfe_valid``
     - out
     - 1
     - ``clk``
     - west
     - one-cycle pulse with new corrections
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - north
     - report and map dump beats
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - north
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - north
     - beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - north
     - last beat of a packet
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - access request level
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - north
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, also every clock gate's test enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs, low until the chains are stitched

The sample stream and the report follow AXI4-Stream. A beat of
``m_axis_*`` holds its data, ``m_axis_tlast`` and ``m_axis_tvalid`` until
``m_axis_tready`` is high at a rising edge.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. You drive ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``
   at the same edge. They must stay stable until ``cfg_ack`` is high.
2. The tracker performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid from that edge on.
3. You lower ``cfg_req``.
4. The tracker lowers ``cfg_ack`` at the first ``cfg_clk`` edge that samples
   ``cfg_req`` low. You may raise the next request at the edge after the one
   at which ``cfg_ack`` is seen low.

The port carries one access at a time. ``cfg_rdata`` keeps the last read value
until the next read completes, and is zero after a configuration reset. An
access to a register takes five ``cfg_clk`` cycles from request to
acknowledge, and the whole handshake about eight, most of it in the two
synchronizers. An access to an SRAM may be
held longer (see below).

Registers
---------

Addresses are word addresses. An address that is not listed reads zero, and a
write to it or to a read-only register is acknowledged and has no effect.
Unused bits read zero. No register clears on read. All registers take their
reset values at a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5353_4254
     - identification
   * - 0x0001
     - ``CAPS``
     - RO
     - see fields
     - [7:0] ``LANES``, [15:8] hypotheses (16), [25:16] longest reference (896)
   * - 0x0002
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``TRACK``, [2] ``REPORT``, [3] ``DUMP``,
       [4] ``SERVING`` (serving cell index), [5] ``LOAD0``, [6] ``LOAD1``
   * - 0x0003
     - ``STATUS``
     - RO
     - see fields
     - [0] map clear, [1] capture, [2] update, [3] loops or report,
       [4] idle, [5] fresh flag of cell 0, [6] fresh flag of cell 1,
       [7] ``FULL`` (ECO 1 levels only)
   * - 0x0004
     - ``MISSED``
     - RO
     - 0
     - [15:0] window starts ignored while busy, saturating at 65,535
   * - 0x0005
     - ``UPDATES``
     - RO
     - 0
     - [15:0] completed updates, wrapping
   * - 0x0006
     - ``SPAN``
     - RW
     - 896
     - [9:0] reference length ``L``, limited to 8 to 896 in the snapshot
   * - 0x0007
     - ``GAP``
     - RW
     - 0
     - [9:0] ``START``, [25:16] ``LENGTH``: positions masked out
   * - 0x0008
     - ``PSHIFT``
     - RW
     - 32
     - [5:0] right shift of the summed power
   * - 0x0009
     - ``LOOP``
     - RW
     - 0x4002_1402
     - [4:0] ``FREQ_SHIFT``, [12:8] ``RATE_SHIFT``, [19:16] ``TIME_SHIFT``,
       [30:24] ``TARGET``
   * - 0x000A
     - ``THRESH``
     - RW
     - 1
     - [15:0] least strongest power that updates the loops
   * - 0x0010 to 0x0013
     - ``FREQ_HYP0`` to ``FREQ_HYP3``
     - RW
     - 0
     - starting frequency of frequency index 0 to 3
   * - 0x0014 to 0x0017
     - ``RATE_HYP0`` to ``RATE_HYP3``
     - RW
     - 0
     - rate of rate index 0 to 3
   * - 0x0018
     - ``DFE_FREQ``
     - RO
     - 0
     - ``dfe_freq``
   * - 0x0019
     - ``DFE_RATE``
     - RO
     - 0
     - ``dfe_rate``
   * - 0x001A
     - ``DFE_TIMING``
     - RO
     - 0
     - ``dfe_timing``, sign-extended to 32 bits
   * - 0x001B
     - ``BEST``
     - RO
     - 0
     - strongest power of the last update: [15:0] power, [22:16] offset,
       [27:24] hypothesis
   * - 0x0020 to 0x0027
     - ``CAND``
     - RO
     - 0
     - entry ``k`` of cell ``c`` at 0x0020 + 4c + k: [15:0] value,
       [22:16] offset, [27:24] hypothesis
   * - 0x1000 to 0x107F
     - ``REF``
     - RW
     - not reset
     - word ``w`` of cell ``c``'s reference at 0x1000 + 64c + w, [27:0]
   * - 0x2000 to 0x2FFF
     - ``MAP``
     - RO
     - cleared after reset
     - bin of cell ``c``, hypothesis ``h``, offset ``o`` at
       0x2000 + {c, h, o}, [15:0]

``STATUS`` resets to 0x01 (map clear) and reads 0x10 when the tracker is
idle, or 0x90 in an ECO 1 level after an update that set ``FULL``. Exactly one
of bits 0 to 4 is set at any time. The update bit stays set until ``UPDATES``
steps, so it also covers the writes of the last map words after the last
pass. ``BEST`` and
``CAND`` are read as they stand: during an update they show the lists being
built, so read them once ``UPDATES`` has changed.

ECO 1 levels
------------

The ECO 1 levels add one flag, ``FULL``, and the base levels read 0 in its
bits. The flag is defined in *SSB sync tracker specification*, section ECO 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Base levels
     - ECO 1 levels
   * - ``STATUS[7]``, ``FULL``
     - 0
     - 1 when the power ``p`` of any lane of either cell equalled 65,535 in
       the last completed update, 0 after a core reset
   * - Report beat 0, bit 36
     - 0
     - ``FULL`` of the update that the packet reports

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register-port access to ``REF`` during a capture or an update
     - held from the accepted window start until the update ends, then
       performed, so a reference is never half written in a pass
   * - register-port access to ``REF`` at other times
     - performed at once
   * - register-port read of ``MAP`` during an update or the map clear
     - held until it ends, then performed
   * - register-port read of ``MAP`` during a map dump
     - takes the bank for one cycle between two dump reads and delays the
       dump's next read by one cycle. It never waits for ``m_axis_tready``.
   * - register-port access during a core reset
     - held until the reset ends (and, for ``MAP``, until the map clear
       ends), then performed
   * - configuration write during a capture, update, loop update, report or
       dump
     - stored at once, used from the next accepted window start
   * - write of ``CTRL.ENABLE``
     - takes effect for the next window start, also during an update
   * - write of ``CTRL.LOAD0`` or ``LOAD1`` as 1
     - sets the cell's fresh flag at once; the cell is skipped from the next
       accepted window until the bit is cleared
   * - window start during a capture, update, loop update, map clear, or
       while a report or dump is unsent, its last beat's edge included
       (*SSB sync tracker specification*, section Window start)
     - ignored, and counted in ``MISSED`` if ``CTRL.ENABLE`` is set
   * - window start during a core reset
     - not transferred, because ``s_axis_tready`` is low
   * - ``m_axis_tready`` low across a window start
     - the report and dump are held, the window start is counted in
       ``MISSED``, and the dump still holds the map of its own update
   * - handover: ``CTRL.SERVING`` written during an update
     - the running update and its loop update use the old serving cell; the
       next accepted window uses the new one. Both maps and lists are kept.
   * - configuration reset while an access is held
     - an access not yet issued is dropped, one issued completes without an
       acknowledge, and the next access waits until the core's acknowledge is
       low
   * - core reset during a report or dump
     - the packet is cut without ``m_axis_tlast``; the next report starts a
       new packet

Reset lengths, the reset of each domain alone, and the modes are given in
*SSB sync tracker specification*, section Clocks and resets.
