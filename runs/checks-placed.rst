Project checks on the placed layout
===================================

These checks cover what the sign-off command does not measure: a scan shift through every chain, a
four-state run through both resets, utilization, the SLVT share, and the skew, insertion delay and
slew of both clock trees. Each takes the netlist or layout that it judges as a make variable, so
that the same rule runs on the placed design now and on the routed one later::

    make checks CHECK_NETLIST=build/flow/5_scan_stitch.v FINAL_DEF=build/flow/7_detail_place.def

Without the variables the checks read the final stage (``14_final.v`` and ``14_final.def``), and
a missing file fails. Each check prints its figures as ``FIGURE name value`` lines, with the limit
and the verdict where a limit exists, and exits non-zero on a miss.

The inputs here are a copy of the placed flow at 32 lanes: the floorplan checkpoint after the scan
swap, the stitched netlist, and the detailed placement (45,190 standard cells and 8,280 scan
flip-flops).

How each check works
--------------------

The cell models are written from the kit's slow Liberty by ``checks/cell_models.py``, for all
three threshold flavours, with the clock gate modelled from its Liberty latch and the SRAMs from
the testbench's behavioural models. The kit's own Verilog was not used, because it holds RVT cells
alone and its flip-flops take their data through timing-check delays that stay unknown without
specify blocks.

The scan check traces each chain in the netlist from ``scan_in[i]`` to ``scan_out[i]``, through
any repair buffers and inverters, and fails on a break, a loop, a flip-flop on no chain or one of
the wrong clock. The chain lengths agree with those that the stitching stage prints. The simulator
then runs in shift mode (``scan_en`` and ``test_mode`` high, 10 ns clocks) from an unknown state.
Chains 0 to 14 are shifted with ``clk`` alone and chain 15 with ``cfg_clk`` alone, so a flip-flop
of the other clock breaks its chain. Every output is compared with its input delayed by the
chain's length, and inverted where the chain holds an odd number of inverting stages (every SDFH
stage inverts, and so do some repair inverters). At least 128 bits are compared on each chain, and
an unknown bit fails.

The reset check runs the netlist in four states from X, with both resets low from time zero and
released at their minimum lengths (8 ``clk`` cycles and 8 ``cfg_clk`` cycles, as in *SSB sync
tracker specification*, section "Minimum reset lengths"). From the third edge of each clock after
its reset falls until the reset pin rises, ``s_axis_tready``, ``m_axis_tvalid``, ``dfe_valid`` and
``cfg_ack`` must be 0. After the release, these four and ``m_axis_tlast`` must never be unknown.
The run then streams samples for 2,000 cycles and reads ``ID`` through the register port.

The layout checks read LEF and DEF in OpenROAD. Utilization counts standard cells and macros over
the core area, leaving out taps, fillers and decaps. The SLVT share is by cell count. The clock
check walks each clock from its port through buffers, inverters and clock gates, at SS and FF,
with parasitics extracted from the routing or, before routing, estimated from the placement. Skew
and insertion delay are taken from the late arrivals at every register and SRAM clock pin in the
functional mode, because the timer passes no edge through a clock gate whose test enable is held
high in shift mode. The slew is read at every pin of the tree in both modes, and is held to any
``set_max_transition -clock_path`` limit that the constraints set.

Results
-------

=============================  ======================  ========================  =========  ======
Check                          Input                   Figure                    Limit      Result
=============================  ======================  ========================  =========  ======
Scan shift, 16 chains          stitched netlist        0 chains failed           0          pass
Scan shift, 16 chains          detailed placement      0 chains failed           0          pass
Handshake outputs in reset     stitched netlist        0 samples high            0          pass
Control outputs after reset    stitched netlist        0 samples unknown         0          pass
Starting utilization           scan swap checkpoint    56.03%                    54 to 58%  pass
Final utilization              detailed placement      56.71%                    none       noted
SLVT share of the cells        detailed placement      9.22% (4,166 of 45,190)   35%        pass
Clock trees                    detailed placement      no tree on either clock   a tree     fail
=============================  ======================  ========================  =========  ======

The chains hold 584, 535, 548, 554, 550, 550, 536, 535, 558, 548, 537, 548, 536, 538 and 538
``clk`` flip-flops, and 85 ``cfg_clk`` ones. After repair, chains 1, 7, 10 and 15 end inverted::

    Chain 1: 535 flip-flops on clk, 30 inverters and 17 buffers between them, output inverted
    Chain 1: 535 flip-flops, 178 bits compared, 0 mismatched, 0 unknown, 0 changes while the other clock shifted: pass

The reset run starts with every control output unknown and clears them within the minimum lengths::

    At 1.25 ns: s_axis_tready x, m_axis_tvalid x, m_axis_tlast x, dfe_valid x, cfg_ack x
    Read ID: 0x53534254
    10 samples of the handshake outputs in reset, 2072 of the control outputs after it

The clock check fails on the placed layout, as it must until the clock tree stage runs::

    Clock clk at SS in func: 8209 register and macro clock pins, 0 buffers and inverters, 100 clock gates, 8409 tree pins
    FIGURE clk_tree_func_SS none FAIL

Routed trial
------------

A trial run of the back-end stages left a routed ``14_final`` layout of the same design, with fill.
The checks were run on a copy of it to try the routed path, with parasitics extracted by OpenRCX.
These figures are not sign-off figures, and the SRAM clock pins rest on typical-only views.

========================================  ===========  ===========
Figure                                    SS           FF
========================================  ===========  ===========
``clk`` insertion delay                   218.0 ps     121.2 ps
``clk`` skew (8,209 clock pins)           55.9 ps      30.9 ps
``clk`` worst tree slew, both modes       79.7 ps      38.1 ps
``cfg_clk`` insertion delay               126.1 ps     72.2 ps
``cfg_clk`` skew (87 clock pins)          11.6 ps      10.3 ps
``cfg_clk`` worst tree slew, both modes   36.9 ps      18.3 ps
========================================  ===========  ===========

The latest ``clk`` pins are the capture SRAMs' (``u_capture.u_bank3.u_sram/clk`` at SS), and the
worst slew is at the output of one SRAM clock buffer (``sram_clock_buffer_2/Y``). On the same
layout the scan shift and the reset run pass on the routed netlist, the final utilization is
58.98% and the SLVT share 6.78%.

Failure demonstrations
----------------------

``make checks-fail`` plants one fault in a copy of each input and requires the check to fail for
that reason.

=====================  =======================================================  ==========================================
Check                  Planted fault                                            Seen
=====================  =======================================================  ==========================================
Scan shift             one flip-flop's scan input tied low (chain 1 cut)        chain 1 breaks after 495 flip-flops
Scan shift             one flip-flop's scan enable tied low                     chain 1: 90 of 178 bits wrong, 28 unknown
Reset                  the driver of ``dfe_valid`` disconnected                 ``dfe_valid`` is z in and after reset
Utilization            the top fifth of the rows removed                        70.07%, over 58%
SLVT share             every RVT cell made SLVT                                 68.82%, over 35%
Clock trees            the floorplan checkpoint, which has no tree              no tree on either clock
Clock trees            a clock-path slew limit of 1 ps added to the SDC         79.7 ps against 1 ps
=====================  =======================================================  ==========================================

The last case needs a layout with a tree, given as ``CLOCK_DEF``. It ran on the routed trial.

Run time
--------

On two threads the cell models take 7 s and are made once. The scan check takes 14 s (the
netlist trace is most of it), the reset run 1 s, the cell counts 3 s, and the clock check 40 s on
the placed layout and 85 s on the routed one for both corners and modes. The failure
demonstrations take 76 s.

Not checked
-----------

The specification gives no limit for clock skew, insertion delay or final
utilization, so those figures are reported without a verdict until one is set
(``CLOCK_SKEW_MAX``, ``CLOCK_INSERTION_MAX``). The constraints set no clock-path slew limit, so the
tree slew is reported the same way. The clock check has run on the routed trial only, not yet on a
final layout of the committed flow.
