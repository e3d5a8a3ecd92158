SSB sync tracker user guide
===========================

``ssb_tracker`` is built from its frozen RTL by synthesis, placement and
routing, and every level of the block is made and checked by make targets in
the repository's root. You choose the level with the variables ``GRADE``,
``ECO`` and ``DERIVATIVE``, and every target below takes them:

.. list-table::
   :header-rows: 1

   * - Level
     - Variables
     - Build folder
   * - ``ssb_tracker``
     - none
     - ``build/flow``
   * - ``ssb_tracker_1g25``
     - ``GRADE=1g25``
     - ``build/flow_1g25``
   * - ``ssb_tracker_eco1``
     - ``ECO=eco1``
     - ``build/flow_eco1``
   * - ``ssb_tracker_1g25_eco1``
     - ``GRADE=1g25 ECO=eco1``
     - ``build/flow_1g25_eco1``
   * - ``ssb_tracker_compact``
     - ``DERIVATIVE=compact``
     - ``build/flow_compact_eco2``, on the base in ``build/flow_compact``
   * - ``ssb_tracker_lp``
     - ``DERIVATIVE=lp``
     - ``build/flow_lp_eco2``, on the base in ``build/flow_lp``

The tools' page in ``tools`` says which tool runs each step.

Sign-off
--------

``make signoff`` runs the whole sign-off of the level on its final layout,
building whatever is missing, and then the project's own checks with the
parasitics that sign-off extracted. It fails unless both pass. For example,
``make signoff`` signs off the 1.0 GHz base and ``make GRADE=1g25 signoff``
the 1.25 GHz grade. ``SIGNOFF_ARGS`` passes more options to the sign-off
command, such as ``--record`` for a release run.

``make layout-digest-check`` compares every layer of the level's final layout
with the level's digest in ``runs/``. Use it to show that a rebuilt layout
equals the released one.

``make sram-paths`` reports the worst setup of the map's read and write-back
and the hold of every SRAM input. By default it reads the layout after the
clock tree (``SRAM_PATHS_STAGE=9_cts``) with propagated clocks. Name another
stage of the build folder with ``SRAM_PATHS_STAGE``, and set
``SRAM_PATHS_CLOCKS=ideal`` to time a placed layout with ideal clocks.

``make handoff`` writes and checks the views that the modem's top level takes.
Which views ship, where they go and how they are checked is given in *SSB sync
tracker integration*, section Hand-off views.

ECO 1 and ECO 2
---------------

The frozen design never changes, so ECO 1's changes to the RTL, the model,
the testbench and the cases are kept as patches in ``eco/eco1/``, and ECO 2's
repair of the register port and the assertions in ``eco/eco2/`` (*ECO 2
patches*). ``make ECO=eco1 eco-source`` applies ECO 1's patches and
then ECO 2's to a copy in ``build/eco1``, writes the copy with ECO 1 alone to
``build/eco1_base``, and stops if a patch does not apply exactly.

``make ECO=eco1 signoff`` and ``make GRADE=1g25 ECO=eco1 signoff`` rebuild
the base, stop if it differs from its digest in ``runs/``, apply ECO 1 and
ECO 2 in metal in one edit (``eco/eco2/eco.tcl``) and sign the ECO level off.
On the 1.0 GHz grade the ECO then routes two of its nets again clear of a
clock net's trunk. The nets
are named in ``eco/eco1/clearance_ssb_tracker_eco1.txt`` (run record *ECO 1*,
section Clock pin slew). ``make ECO=eco1 eco-clear-route-fails`` moves one
rerouted wire of that route onto a held net and shows that the route's
violation count then fails. It reads the ECO layout as it stands and never
rebuilds it.

Derivatives
-----------

Each derivative's base layout is built from its copy without ECO 2, must
equal its base digest in ``runs/``, and takes ECO 2 in metal, as the ECO
levels do. ``make DERIVATIVE=compact signoff`` builds and signs off the
compact derivative from ECO 1's patched copies, with its settings in
``flow/compact.tcl``. Run ``make ECO=eco1 eco-source`` first in a new
checkout. Its views are described in *SSB sync tracker integration*, section
Compact derivative.

``make DERIVATIVE=lp signoff`` builds and signs off the low-power drop-in
from its own patched copies, with its settings in ``flow/lp.tcl``. Its views
replace those of ``ssb_tracker_eco1`` (*SSB sync tracker integration*,
section Low-power drop-in). ``make DERIVATIVE=lp lp-source`` writes the copy
to ``build/lp`` from ECO 1's patches, those of ``eco/lp/`` and ECO 2's, and
the copy without ECO 2 to ``build/lp_base``. Run it first in a new checkout.

``make DERIVATIVE=lp lp-bench-fails`` builds two failing copies of the
drop-in, one with the capture banks gated by the next value of their chip
enable and one with a reference bank's gate held open. The testbench must
reject both, and sign-off's goal on idle SRAM clock edges the second.

DRC windows
-----------

Sign-off's DRC deck checks a fifth of the die's windows in a draw (51 of 255
on the 1.0 GHz die), and the draw changes with ``--seed``. The bases had the
default draw, and the compact and drop-in bases also ``--seed`` 1 to 4. Each of the four shipped levels has the default draw of its
sign-off and the project's own window DRC on every window that holds
rerouted wire of ECO 1 or ECO 2 (run record *ECO 2*, section DRC windows).

``make ECO=eco1 eco-drc-windows`` lists the DRC windows that hold the ECO's
rerouted wire, and which of them the level's sign-off drew. Run the project's
own window DRC on any of them::

    make ECO=eco1 eco-window-drc ECO_DRC_WINDOWS="10,13 11,13"

It runs the kit's deck on clips of the named windows of the ECO layout and of
its base, and fails on a marker in a window that the base lacks. New markers
of the tip-to-tip and parallel-run rules of M4 to M7, which the router is not
given and which every routed base breaks too, are listed and not judged, as
sign-off counts them apart. Name each window as column and row, and separate
windows by spaces. ``ECO_DRC_NAME`` names the run's work folder and report,
so that runs on other windows can go side by side.
