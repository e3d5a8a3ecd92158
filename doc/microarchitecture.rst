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
