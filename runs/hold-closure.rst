Hold closure at the clock tree
==============================

The second back-end pass met hold at FF by placing 4,730 hold cells (4,530
of them delay cells), about 9% of its cells. This run finds where they went,
removes the causes in the clock tree stage, and judges each attempt at the
clock tree and global route stages before the best one is routed and signed
off. The RTL, the floorplan and the placement stages are unchanged, so every
attempt starts from the same detailed placement.

.. image:: hold-closure.png
   :width: 300

Causes
------

A script counted the second pass's hold cells by the pin that each chain of
them ends at:

=========================================================  =========  ==========  ===========
End pin                                                    End pins   Hold cells  Delay cells
=========================================================  =========  ==========  ===========
Scan input, previous flip-flop on another clock-tree leaf  3,407      3,754       3,748
Scan input, previous flip-flop on the same leaf            0          0           0
Scan input, from a ``scan_in`` port                        15         26          25
SRAM write data (``wd_in``)                                483        476         297
SRAM address (``addr_in``)                                 73         56          44
SRAM chip and write enables                                19         19          18
Flip-flop D, from an input port                            48         91          91
Flip-flop D, from a flip-flop or logic                     288        293         292
Both a flip-flop D and a scan input                        24         12          12
Output port                                                0          0           0
Inputs of logic gates only                                 0          3           3
Total                                                      4,335      4,730       4,530
=========================================================  =========  ==========  ===========

``runs/hold_causes.py`` made the table from the final netlist of the second
pass, with the pin directions of the kit's LEF, and prints its progress as it
runs::

    python3 runs/hold_causes.py --netlist build/pass2/14_final.v --expect 4730 \
        --lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
        /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef \
        /opt/orfs/flow/platforms/asap7/lef/fakeram7_64x28.lef

The hold cells are the buffers that hold repair names ``hold<n>``, and the
delay cells are those among them from ``HB1xp67`` to ``HB4xp67``. The script
follows each hold cell forward through further hold cells, buffers and
inverters to the pins where its chain ends, and leaves aside a logic gate that
shares a net with such a pin. A scan hop is on another leaf when the clock pins
of its two flip-flops are on different nets. The script stops with an error
where a chain ends at a pin that no row covers, or where the total differs
from ``--expect``. The netlist of the routed ECO (``12_eco.v``) gives the same
table.

Four in five hold cells sit on scan hops whose two flip-flops hang on
different leaves of the tree, and none on a hop within one leaf. The SRAM
inputs take 551 more, because an SRAM holds its inputs 50 ps after its clock.

Attempts
--------

Each attempt gives its hold cells after the clock tree stage, after global
route and at the final stage, the setup and hold WNS of the routed ECO, and the
clock check's verdict.

.. list-table::
   :header-rows: 1

   * - #
     - Change
     - Tree
     - Global
     - Final
     - ECO setup, hold
     - Clock check
   * - 0
     - Second pass
     - 3,289
     - 4,730
     - 4,730
     - +17.8, +7.1 ps
     - insertion 303.3 ps at SS (3)
   * - 1
     - Chains along the tree
     - 479
     - 1,220
     - 1,220
     - +16.9, +2.1 ps
     - not run
   * - 2
     - 1, SRAMs 50 ps ahead
     - 196
     - 731
     - 731
     - +14.3, +6.4 ps
     - trunk slew 61.7 ps at SS
   * - 3a
     - 2, SRAM buffer beside the trunk's nearest load
     - 228
     - 1,180
     - 1,180
     - +22.5, +4.7 ps
     - not run
   * - 3b
     - 2, SRAM on a copy of a trunk buffer
     - 1
     - 1,501
     - 1,501
     - +8.1, +6.4 ps
     - not run
   * - 4
     - 2, strongest buffer on each SRAM's trunk
     - 194
     - 809
     - 809
     - +13.0, +5.4 ps
     - passes on its own extraction, fails on the sign-off's (1)
   * - 5
     - 4, slow trunk nets split in two
     - not counted
     - 1,349
     - 1,349
     - +8.8, +6.4 ps
     - not run
   * - 6
     - 4, SLVT tree, SRAMs up to the root's net
     - not counted
     - not counted
     - 479
     - +28.9, +5.6 ps
     - tree slew 165 ps
   * - 7
     - 4 with the stub limit, LVT tree
     - 245
     - 1,026
     - 1,026
     - +21.8, +4.6 ps
     - insertion 307.7 ps at SS
   * - 8
     - 7 with an SLVT tree
     - 374
     - 781
     - 781
     - +19.3, +3.8 ps
     - passes (2)

(1) With the sign-off's parasitics, clk reached 300.3 ps at SS (limit 300) and
the trunk slew 61.8 ps. (2) On the sign-off's parasitics too. (3) On the
sign-off's parasitics, from the run record *Clock tree budgets*.

Attempt 1 alone cut the hold cells by 74%, which just misses the aim of three
quarters. Attempt 2 met it, but the SRAM ways added long stubs to four trunk
nets, whose loads then saw 61.7 ps at SS. Attempts 3a and 3b moved the SRAM's
buffer toward the trunk: the SRAMs then arrived later at global route than
the placement estimate had shown, and hold repair placed over 900 cells
there. Attempt 5 split the trunk nets behind the derotator's clock gates,
whose single buffer drives leaves 180 um apart. The slew at their loads did
not fall, because it is set by the wire, not the driver, so the split was
dropped.

Attempt 8 builds the trees from SLVT buffers, which takes the insertion delay
from 300 to 232 ps at SS, and lets an SRAM's buffer climb no higher than the
nets below the root's own, and no further than a net with a load within 30 um
of it. Three of the ten SRAMs then stop short of 50 ps ahead, and delay cells
cover the rest. Attempts 1, 2, 3a, 3b and 4 were routed too, since routing
took under a minute, but each was judged at global route first.

Results
-------

The final figures come from the whole sign-off of this layout, in its record
*Sign-off on the locked limits*. Power is at the workload.

===========================  ==============  ==============
Figure                       Second pass     This run
===========================  ==============  ==============
Hold cells                   4,730           781
Delay cells                  4,530           697
Hold WNS, FF, func           +6.6 ps         +3.0 ps
Hold WNS, FF, shift          +6.6 ps         +3.0 ps
Setup WNS, SS, func          +19.7 ps        +25.0 ps
Cells (taps and fill aside)  50,458          46,184
Utilization                  58.96%          57.69%
Power                        64.0 mW         63.8 mW
===========================  ==============  ==============

The hold cells fell by 83.5%. Hold at FF is now +3.0 ps, against +6.6 ps,
because the routed ECO repairs only below its 2 ps margin and found nothing
below it (+3.8 ps on its own extraction).

Not done
--------

The chains are balanced by count and ranked by their centres, not by their
wire to the scan pins, so a chain whose part of the tree lies in the north
reaches its south-edge pins through a long net that repair buffers. Skew
between flip-flops on data paths was not optimized on purpose, and the
derotator's gated trunks keep the worst tree slew at SS.
