SSB sync tracker microarchitecture
==================================

This page gives the units of ``ssb_tracker`` and the signals between them.
The formats and rules are those of *SSB sync tracker specification*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Contents
   * - ``ssb_tracker``
     - top
     - both
     - wiring, reset synchronizers
   * - ``cfg_port``
     - ``u_port``
     - both
     - four-phase register port: configuration side and core-side half
   * - ``reg_file``
     - ``u_regs``
     - ``clk``
     - registers, status, decoding of register-port accesses to the SRAMs
   * - ``sequencer``
     - ``u_seq``
     - ``clk``
     - window acceptance, snapshot, map clear, capture and pass control,
       fresh flags, counters
   * - ``capture``
     - ``u_capture``
     - ``clk``
     - AXI4-Stream sink, capture banks, replay read
   * - ``derotator``
     - ``u_derot``
     - ``clk``
     - chirp NCO with shadow state, table, complex multiply, ``A`` and ``B``
   * - ``sincos_table``
     - ``u_table``
     - ``clk``
     - generated quarter-wave table
   * - ``ref_feed``
     - ``u_ref``
     - ``clk``
     - reference banks, position unpacking, span and gap masking
   * - ``lane_array``
     - ``u_lanes``
     - ``clk``
     - ``LANES`` lanes in groups of eight, broadcast and reference chain,
       drain multiplexer
   * - ``lane``
     - ``u_lane``
     - ``clk``
     - four 24-bit accumulators
   * - ``power_unit``
     - ``u_power``
     - ``clk``
     - squares, sum, shift and saturation, strongest power
   * - ``map_update``
     - ``u_map``
     - ``clk``
     - map banks, leak update, map clear, read arbitration
   * - ``candidates``
     - ``u_cand``
     - ``clk``
     - sorted lists of both cells
   * - ``track_loops``
     - ``u_loops``
     - ``clk``
     - frequency and timing loops, ``dfe_*``
   * - ``report``
     - ``u_report``
     - ``clk``
     - report packet and map dump on ``m_axis_*``
   * - ``sram_256x64``, ``sram_64x28``
     - ``u_bank*``
     - ``clk``
     - wrappers of ``fakeram_256x64`` and ``fakeram7_64x28``
   * - ``clock_gate``
     - 
     - any
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``sync_cell``
     - 
     - any
     - two-flop synchronizer
   * - ``reset_sync``
     - 
     - any
     - two-flop reset synchronizer with test bypass

Conventions
-----------

Every core module has ``clk``, ``rst`` and ``scan_en`` inputs. ``rst`` is the
registered, active-high output of the core reset synchronizer, so every
register uses it as a synchronous reset. Register groups with an enable sit
behind a ``clock_gate`` whose enable is ``enable | rst`` and whose test enable
is ``scan_en``. SRAM outputs are registered next to the bank.

Wrapper ports:

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``sync_cell``
     - ``clk``, ``d``, ``q``
   * - ``reset_sync``
     - ``clk``, ``reset_n`` (pin), ``test_mode``, ``reset`` (active high,
       registered; equals ``!reset_n`` in test mode)
   * - ``sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``
   * - ``sram_64x28``
     - ``clk``, ``enable``, ``write``, ``address[5:0]``, ``write_data[27:0]``,
       ``read_data[27:0]``

Configuration and snapshot
--------------------------

``reg_file`` drives the live configuration to ``sequencer``, which copies it
into the snapshot when it accepts a window start and drives the snapshot to
every unit that needs it.

.. list-table::
   :header-rows: 1

   * - Live (``cfg_*``)
     - Snapshot (``snap_*``)
     - Width
   * - ``cfg_enable``
     - none
     - 1
   * - ``cfg_track``, ``cfg_report``, ``cfg_dump``, ``cfg_serving``
     - ``snap_track``, ``snap_report``, ``snap_dump``, ``snap_serving``
     - 1 each
   * - ``cfg_load``
     - ``snap_skip``
     - 2
   * - none (fresh flags)
     - ``snap_fresh``
     - 2
   * - ``cfg_span``
     - ``snap_span`` (limited to 8 to 896)
     - 10
   * - ``cfg_gap_start``, ``cfg_gap_length``
     - ``snap_gap_start``, ``snap_gap_length``
     - 10 each
   * - ``cfg_pshift``
     - ``snap_pshift``
     - 6
   * - ``cfg_freq_shift``, ``cfg_rate_shift``
     - ``snap_freq_shift``, ``snap_rate_shift``
     - 5 each
   * - ``cfg_time_shift``
     - ``snap_time_shift``
     - 4
   * - ``cfg_target``
     - ``snap_target``
     - 7
   * - ``cfg_thresh``
     - ``snap_thresh``
     - 16
   * - ``cfg_freq_hyp``, ``cfg_rate_hyp``
     - ``snap_freq_hyp``, ``snap_rate_hyp``
     - ``[3:0][31:0]`` each

Datapath
--------

An update runs as a stream of steps, one a cycle. The sequencer issues a step
for every replayed sample of every pass, back to back. Each unit delays the
step's controls to meet its data, so the signals of one position reach the
next unit in the same cycle. Cycle counts below are from the cycle in which
the sequencer drives the step.

Stream and capture
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``stream_valid``
     - 1
     - ``capture`` to ``sequencer``
     - a sample was transferred in the cycle before (registered
       ``s_axis_tvalid``)
   * - ``stream_start``
     - 1
     - ``capture`` to ``sequencer``
     - that sample is a window start
   * - ``capture_write``
     - 1
     - ``sequencer`` to ``capture``
     - take the registered sample for the capture banks in this cycle
   * - ``capture_index``
     - 10
     - ``sequencer`` to ``capture``
     - index ``n`` of that sample: bank ``n[9:8]``, address ``n[7:0]``

The sequencer never drives ``capture_write`` and ``step_valid`` in the same
cycle.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``step_valid``
     - 1
     - ``sequencer`` to ``capture``, ``derotator``, ``ref_feed``
     - one step of a pass in this cycle
   * - ``replay_index``
     - 10
     - ``sequencer`` to ``capture``
     - index of the sample that the step replays, ``b`` + position
   * - ``step_first``
     - 1
     - ``sequencer`` to ``derotator``, ``ref_feed``
     - first step of a pass (position 0)
   * - ``step_shadow``
     - 1
     - ``sequencer`` to ``derotator``
     - step ``LANES`` of the pass, whose NCO state the derotator saves as
       the start of the hypothesis's next pass
   * - ``step_base_zero``
     - 1
     - ``sequencer`` to ``derotator``
     - the pass is at base 0, so the NCO starts from phase 0 and
       ``FREQ_HYP`` rather than from the saved state
   * - ``step_hyp``
     - 4
     - ``sequencer`` to ``derotator``
     - hypothesis of the pass
   * - ``step_cell``
     - 1
     - ``sequencer`` to ``ref_feed``, ``power_unit``
     - cell of the pass. ``power_unit`` reads it with ``update_start`` only.
   * - ``ref_busy``
     - 1
     - ``sequencer`` to ``ref_feed``
     - capture or update under way, so a register-port access to the
       reference banks waits

Capture to derotator
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``sample_data``
     - 48
     - ``capture`` to ``derotator``
     - replayed sample in the format of ``s_axis_tdata``, from the fourth
       cycle after its step

Derotator and reference to lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both arrive seven cycles after the step, in the same cycle for the same
position, and the lane array registers both before the first group of lanes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``derotated_a0``, ``derotated_b0``
     - 14 each
     - ``derotator`` to ``lane_array``
     - ``A`` and ``B`` of antenna 0
   * - ``derotated_a1``, ``derotated_b1``
     - 14 each
     - ``derotator`` to ``lane_array``
     - ``A`` and ``B`` of antenna 1
   * - ``reference_sign_i``, ``reference_sign_q``
     - 1 each
     - ``ref_feed`` to ``lane_array``
     - signs ``sI`` and ``sQ`` of the position (1 means -1)
   * - ``reference_valid``
     - 1
     - ``ref_feed`` to ``lane_array``
     - position inside ``L`` and outside the gap, so its terms count
   * - ``reference_active``
     - 1
     - ``ref_feed`` to ``lane_array``
     - position inside ``L``, so the lane clocks its accumulators (a masked
       position adds zero)
   * - ``reference_first``
     - 1
     - ``ref_feed`` to ``lane_array``
     - position 0, so the accumulators load the term
   * - ``reference_last``
     - 1
     - ``ref_feed`` to ``lane_array``
     - position ``L`` - 1, so the lane's result is finished after it

Lanes to power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``drain_valid``
     - 1
     - ``lane_array`` to ``power_unit``
     - one finished lane in this cycle. Lanes finish one a cycle in offset
       order, and passes follow in map order.
   * - ``drain_real0``, ``drain_imag0``
     - 24 each
     - ``lane_array`` to ``power_unit``
     - ``R0`` and ``J0`` of that lane
   * - ``drain_real1``, ``drain_imag1``
     - 24 each
     - ``lane_array`` to ``power_unit``
     - ``R1`` and ``J1`` of that lane
   * - ``update_start``
     - 1
     - ``sequencer`` to ``power_unit``
     - one-cycle pulse as the first step of an update is issued. It clears
       the strongest power and starts the bin count at cell ``step_cell``.

Power to map
~~~~~~~~~~~~

``power_unit`` counts the bins itself, so the cell, hypothesis and offset
travel with each power four cycles after the drain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``power_valid``
     - 1
     - ``power_unit`` to ``map_update``
     - one new power in this cycle. The four powers of a map word always
       come in consecutive cycles.
   * - ``power_value``
     - 16
     - ``power_unit`` to ``map_update``
     - ``p``, shifted and saturated
   * - ``power_cell``, ``power_hyp``, ``power_offset``
     - 1, 4, 7
     - ``power_unit`` to ``map_update``
     - bin of that power
   * - ``map_busy``
     - 1
     - ``sequencer`` to ``map_update``
     - map clear or update under way, so register-port and dump reads wait
   * - ``clear_valid``
     - 1
     - ``sequencer`` to ``map_update``
     - map clear after a core reset
   * - ``clear_address``
     - 8
     - ``sequencer`` to ``map_update``
     - word cleared in all four banks in this cycle

Map to candidates
~~~~~~~~~~~~~~~~~

``map_update`` offers the four new bins of each word one a cycle, in offset
order, from the cycle after the word's last power. The sequencer watches
the offers for the last bin of the update.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``offer_valid``
     - 1
     - ``map_update`` to ``candidates``, ``sequencer``
     - one new bin value in this cycle
   * - ``offer_value``
     - 16
     - ``map_update`` to ``candidates``
     - new value of the bin
   * - ``offer_cell``, ``offer_hyp``, ``offer_offset``
     - 1, 4, 7
     - ``map_update`` to ``candidates``, ``sequencer``
     - bin of that value
   * - ``cand_clear``
     - 2
     - ``sequencer`` to ``candidates``
     - empty the list of cell ``i`` in this cycle, as its passes start, or
       at the start of an update that skips it

Update hand-over
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``update_done``
     - ``sequencer``
     - ``track_loops``, ``report``
     - one-cycle pulse after the last map write and the last candidate
       insertion of an update. ``best_*``, ``cand_*`` and ``update_count``
       hold their new values in that cycle and until the next update starts.
   * - ``track_done``
     - ``track_loops``
     - ``report``
     - one-cycle pulse once ``dfe_*`` hold their new values (also when the
       loops do not update)
   * - ``loops_updated``
     - ``track_loops``
     - ``report``
     - the last update moved the loops
   * - ``post_done``
     - ``report``
     - ``sequencer``
     - one-cycle pulse once the report and the dump of the snapshot are sent
       (at once after ``track_done`` when neither is enabled). The sequencer
       is idle from the next cycle.
   * - ``best_power[15:0]``, ``best_offset[6:0]``, ``best_hyp[3:0]``
     - ``power_unit``
     - ``track_loops``, ``report``, ``reg_file``
     - strongest power of the serving cell in the last update
   * - ``cand_value[1:0][3:0][15:0]``, ``cand_offset[1:0][3:0][6:0]``,
       ``cand_hyp[1:0][3:0][3:0]``
     - ``candidates``
     - ``report``, ``reg_file``
     - candidate lists, indexed by cell and entry
   * - ``missed_count[15:0]``, ``update_count[15:0]``
     - ``sequencer``
     - ``reg_file``, ``report``
     - ``MISSED`` and ``UPDATES``
   * - ``status[6:0]``
     - ``sequencer``
     - ``reg_file``
     - ``STATUS`` fields, fresh flags included

Register port to register file
------------------------------

The core-side half of ``cfg_port`` issues one access at a time to
``reg_file``, in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``access_start``
     - 1
     - ``cfg_port`` to ``reg_file``
     - one-cycle pulse that issues the held access. It is never driven
       during a core reset or while ``access_busy`` is high.
   * - ``access_write``
     - 1
     - ``cfg_port`` to ``reg_file``
     - 1 for a write
   * - ``access_address``
     - 16
     - ``cfg_port`` to ``reg_file``
     - word address of ``cfg_addr``
   * - ``access_write_data``
     - 32
     - ``cfg_port`` to ``reg_file``
     - write data
   * - ``access_busy``
     - 1
     - ``reg_file`` to ``cfg_port``
     - an issued access has not completed, or one dropped at a reset of the
       port may still complete
   * - ``access_done``
     - 1
     - ``reg_file`` to ``cfg_port``
     - one-cycle pulse when the access completes
   * - ``access_read_data``
     - 32
     - ``reg_file`` to ``cfg_port``
     - read data, valid with ``access_done``

SRAM access from the register port
----------------------------------

``reg_file`` holds a request level until the unit answers with a one-cycle
``*_done`` pulse that carries the read data. Requests are held, never refused.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at the unit)
     - Meaning
   * - ``ref_port_req``, ``ref_port_write``, ``ref_port_address[6:0]``
       (``{cell, word}``), ``ref_port_write_data[27:0]``
     - in (``ref_feed``)
     - served when the sequencer is neither capturing nor updating
   * - ``ref_port_done``, ``ref_port_read_data[27:0]``
     - out
     - access done
   * - ``map_port_req``, ``map_port_address[11:0]`` (``{cell, hyp, offset}``)
     - in (``map_update``)
     - served when the map is neither updating nor clearing. It wins over a
       dump read in the same cycle.
   * - ``map_port_done``, ``map_port_read_data[15:0]``
     - out
     - bin read
   * - ``dump_req``, ``dump_index[9:0]``
     - in (``map_update``, from ``report``)
     - dump read of beat ``dump_index``
   * - ``dump_grant``
     - out
     - the read of ``dump_index`` is issued in this cycle
   * - ``dump_valid``, ``dump_data[63:0]``
     - out
     - the word of the oldest granted dump read, exactly three cycles after
       its grant
