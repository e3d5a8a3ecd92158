ECO 2 patches
=============

ECO 2 repairs three faults of the frozen RTL in every level that ships:
``ssb_tracker_eco1``, ``ssb_tracker_1g25_eco1``, ``ssb_tracker_compact`` and
``ssb_tracker_lp``. The base levels ``ssb_tracker`` and ``ssb_tracker_1g25``
keep the frozen RTL and the faults, which the testbench lists as misses
(``tb/pending``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule
     - Repair
   * - A configuration reset that reaches the core side in the ``clk`` cycle
       in which a ``REF`` or ``MAP`` access is issued leaves the port busy,
       and no later access is acknowledged
     - *SSB sync tracker specification*, section Configuration reset alone:
       an access not yet issued is dropped
     - The port issues no access while its own reset is asserted
       (``access_start`` takes ``port_reset`` in)
   * - A configuration reset while a read's acknowledge crosses back to
       ``cfg_clk`` clears the read data, so ``cfg_ack`` rises with
       ``cfg_rdata`` zero
     - *SSB sync tracker interface*, section Register port: read data is
       valid from the acknowledge on
     - ``u_port.response_data`` has no reset, and the enable of its clock
       gate ``u_port.u_read_gate`` no reset term
   * - The RTL's assertions in ``capture``, ``lane_array`` and ``map_update``
       fire in the shift mode, where every clock gate is open
     - *SSB sync tracker specification*, section Modes
     - Each is disabled while ``scan_en`` is high

Nothing changes at the pins or in the registers' map. The frozen RTL and
its locked copy stay as released, and ECO 2 is carried as patches on top of
ECO 1's, as ECO 1 is carried on the frozen design.

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl.patch``
     - The three repairs in ``cfg_port.sv``, ``capture.sv``,
       ``lane_array.sv`` and ``map_update.sv``
   * - ``tb.patch``
     - The testbench chains further case files into a run with
       ``+then=NAME,NAME``, and leaves ``u_port.u_read_gate`` out of the
       check that every gate of the register port opens during a
       configuration reset
   * - ``design.patch``
     - The runs ``reset_port`` and ``test_mode`` take the three cases that
       fail on the frozen RTL after their own (*Testbench*, sections Listed
       misses and Levels with ECO 2)
   * - ``patch.v``
     - The netlist patch in spare cells for the register port's issue
   * - ``eco.tcl``
     - The edit in metal: ECO 1's and ECO 2's netlist patches on a grade's
       base, or ECO 2's alone on a derivative's base, and the pin moves that
       take the reset off the read data

``make ECO=eco1 eco-source`` writes the copy with ECO 1 and ECO 2 to
``build/eco1``, and the copy with ECO 1 alone to ``build/eco1_base``. ``make
DERIVATIVE=lp lp-source`` writes ``build/lp`` (ECO 1, the drop-in's patches,
ECO 2) and ``build/lp_base`` (the same without ECO 2).

Levels
------

Every shipped level is laid out once more, in metal alone, on the layout
that it had. No cell is added, removed, moved or resized, and the clock
trees, pins, outline and the supply grid on V7 to M9 stay as they are, which
sign-off's ``frozen`` check compares with the base's final DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Base layout
     - Netlist patches
     - Folder
   * - ``ssb_tracker_eco1``
     - ``ssb_tracker`` (``build/flow``)
     - ECO 1 and ECO 2
     - ``build/flow_eco1``
   * - ``ssb_tracker_1g25_eco1``
     - ``ssb_tracker_1g25`` (``build/flow_1g25``)
     - ECO 1 and ECO 2
     - ``build/flow_1g25_eco1``
   * - ``ssb_tracker_compact``
     - the derivative's own, from ``build/eco1_base`` (``build/flow_compact``)
     - ECO 2
     - ``build/flow_compact_eco2``
   * - ``ssb_tracker_lp``
     - the drop-in's own, from ``build/lp_base`` (``build/flow_lp``)
     - ECO 2
     - ``build/flow_lp_eco2``

Each base is rebuilt from its own copy and must equal its digest in
``runs/`` before the edit. The derivatives' bases are the layouts that
release 1.5 signed off, so their clock trees, which were built to margins
inside the specification's limits, stay as they were signed off.

Netlist patch
-------------

The port's issue is ``held && !rst && !access_busy`` in the netlist, spread
over the next-state logic of the registers that it sets. ``patch.v`` cuts the
port reset into each of them with eight spares:

.. list-table::
   :header-rows: 1

   * - Register or gate
     - Break point
     - Spares
   * - ``u_regs.access_busy``
     - ``D``, kept unless the port reset meets an idle port
     - NAND2, NAND2, INV
   * - ``u_regs.register_pending``
     - ``D``, held low during the port reset
     - INV, NOR2
   * - ``u_regs.u_held_gate``
     - ``ENA``, opened by an issue only outside the port reset, or by a core
       reset
     - NOR2, INV, NOR2

A tap marked ``tree`` reads the nearest net of the port reset's buffer tree
to its spare, of the root's polarity or the other. The held access, the
issued flag and the ``REF`` and ``MAP`` requests already give the port reset
priority, so they need no change.

The read data takes no spare. In each of the 32 gates that form the ``D`` of
``u_port.response_data``, a two-input AND or NOR of the read data and the
port reset, the reset pin is moved onto the net of the data pin, so the gate
passes the data alone. The gate of ``u_port.u_read_gate`` is an AO32 whose
second term is the port reset on both of its pins. Both pins are moved onto
the nearest tie-low net. ``reports/eco_moves.rpt`` of each level lists the 34
moves.

Checks
------

``make ECO=eco1 eco-equivalence`` (and the same for each level) proves the
ECO netlist equal to the synthesis of the patched copy. The checker pairs
registers by name, and synthesis of the patched copy names some registers of
the port by another cell kind than the base's (for example
``u_port.held$_DFFE_PP_`` where the base has ``u_port.held$_SDFFE_PP0P_``), so
``flow/eco_equivalence_names.py`` gives each base register the name of its
register in that synthesis. Cloned registers keep their names.
``make DERIVATIVE=lp eco-equivalence-fails`` cuts the register access's issue
in the patch, and the proof must then fail.

``make ECO=eco1 eco-timing`` reports the paths through the patch's own nets.
``make ECO=eco1 eco-window-drc ECO_DRC_WINDOWS="..."`` runs the kit's DRC deck
on clips of the named windows of the ECO layout and of its base, and
``ECO_DRC_NAME`` names the run, so that runs on other windows can go side by
side.

The figures of each level's sign-off are given in the run record *ECO 2*.
