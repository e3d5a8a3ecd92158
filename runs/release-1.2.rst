Release 1.2
===========

Release 1.2 holds four layouts: the base layouts of both grades, which carry
spare cells in their base layers, and ECO 1's metal-only layouts on those
bases. The base commit is 197961d, whose flow builds both bases, and commit
112e420 records their digests in ``runs/``. Every run below was made in a
clean clone of its commit, with an empty home folder, and the lock beside it.
The release commit, dbcfdfa, and the commits between it and 112e420 add only
records, documents, the pending list and the figures that these runs wrote
to ``runs/signoff.csv``.

Runs
----

==  ===========================================================  ======================================
#   Command, commit                                              Verdict
==  ===========================================================  ======================================
1   ``make signoff SIGNOFF_ARGS=--record``, 197961d              SIGNOFF PASS, 28 passed, and the project's checks passed
2   ``make GRADE=1g25 signoff SIGNOFF_ARGS=--record``, 197961d   SIGNOFF PASS, 28 passed, and the project's checks passed
3   ``make ECO=eco1 signoff SIGNOFF_ARGS=--record``, 112e420     SIGNOFF PASS, 29 passed; the project's clock check failed one figure (pending)
4   ``make GRADE=1g25 ECO=eco1 signoff                           SIGNOFF PASS, 29 passed, and the project's checks passed
    SIGNOFF_ARGS=--record``, 112e420
5   ``signoff run signoff/ssb_tracker.toml --release``, layout   SIGNOFF PASS, 29 passed, nothing open
    of run 1
6   ``signoff run signoff/ssb_tracker_1g25.toml --release``,     SIGNOFF PASS, 29 passed, nothing open
    layout of run 2
7   ``signoff run signoff/ssb_tracker_eco1.toml --release``,     SIGNOFF PASS, 30 passed, nothing open
    layout of run 3
8   ``signoff run signoff/ssb_tracker_1g25_eco1.toml             SIGNOFF PASS, 30 passed, nothing open
    --release``, layout of run 4
9   ``make ECO=eco1 handoff``, ``make GRADE=1g25 ECO=eco1        views built; every arc within 0.99 and 0.91 ps of the flat block (2 ps allowed); each abstract equals release 1.1's
    handoff``, with ``handoff-dropin`` against release 1.1's
    abstract, layouts of runs 3 and 4
10  ``signoff run ... --only drc --seed N``, N = 1 to 4, each    PASS each, no marker judged
    in its own ``--out``, layouts of runs 3 and 4
==  ===========================================================  ======================================

Runs 3 and 4 rebuilt each base from an empty build folder, and the digest
check found both equal to the digests that runs 1 and 2's clones had written::

    base_digest: the base matches runs/base_digest_ssb_tracker.txt, 3314 lines
    base_digest: the base matches runs/base_digest_ssb_tracker_1g25.txt, 3280 lines

Failed attempts
---------------

Three earlier attempts at this release failed, and each led to a fix in the
flow:

- ``--record`` and ``--release`` cannot be given together (``SIGNOFF ERROR:
  CI and releases compare figures with the record; write it in a run of your
  own``), so every level is run twice.
- At commit 38d1ff0 the 1.0 GHz base and its ECO failed ``crossings``: scan
  chain 15 ended on ``u_port.u_ack_sync.stage``, the first stage of a
  synchronizer, which then fed ``scan_out[15]`` as well. The scan restitch of
  the clock tree stage found no synchronizer pair, because after the first
  stitch the first stage's output also drives its follower's scan input.
  Commit 9ba0b62 finds the follower by its D alone.
- At commit 9ba0b62 the same two levels failed hold at FF by 2.4 ps, from
  ``scan_in[0]`` to the head of chain 0 beside its pin
  (``u_lanes.drain_imag0[5]``), which the flow's own extraction had read at
  +4.0 ps. The port's delay counts from a register near the mean clock
  arrival, which sign-off's parasitics move by several ps. Commit 197961d
  repairs the scan inputs of clk in the routed ECO to 8 ps more hold than the
  constraints ask; the 1.0 GHz base gets 18 hold cells and reads +4.8 ps, and
  the grade's layout does not change.
- Four sign-offs started together ran the machine out of memory, and two were
  killed; the runs above were started at least four minutes apart, three at a
  time.

Figures
-------

Sign-off's figures of the four levels, with ``--record`` (runs 1 to 4); the
release runs 5 to 8 compared theirs with these and found them within 2%:

====================  ===========  ===========  =============  =============
Figure                ssb_tracker  ssb_tracker  ssb_tracker    ssb_tracker
                                   _1g25        _eco1          _1g25_eco1
====================  ===========  ===========  =============  =============
Setup, SS             +37.7 ps     +18.3 ps     +37.6 ps       +18.8 ps
Hold, FF              +4.8 ps      +7.0 ps      +4.8 ps        +7.2 ps
Power                 64.15 mW     80.62 mW     64.15 mW       80.62 mW
Static drop           1.28%        1.60%        1.28%          1.60%
Standard cells        47,745       52,178       47,745         52,178
Update, cycles        118,683      118,683      118,683        118,683
Mutants, all and      29/30,       29/30,       29/30,         29/30,
control               17/20        17/20        17/20          17/20
Lines and branches    99.85%,      99.85%,      99.85%,        99.85%,
covered               99.78%       99.78%       99.85%         99.85%
====================  ===========  ===========  =============  =============

The release runs end::

    SIGNOFF PASS ssb_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssb_tracker_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's clock check on sign-off's parasitics gave the means at the port
registers and their distance to the window's nearer edge in *Spare cells*
(bases) and *ECO 1*. The hand-off views of the ECO layouts raised 2 to 4 of
474 port checks a view, each by 0.18 ps or less, where the timer's figure was
above the written model.

Open items
----------

- ``ssb_tracker_eco1``: the project's clock check reads 41.2 ps of slew at
  ``u_power.u_part_gate.u_cell/CLK`` at FF against 40 ps (38.7 ps on the
  base), because ECO 1's rerouted wires pass beside that leaf net. It stands
  in ``tb/pending``.
- ``ssb_tracker_1g25`` and its ECO: ``clk``'s mean arrival at the port
  registers at SS lies 2.8 and 2.5 ps inside its window, short of the 3 ps
  margin aimed at. It stands in ``tb/pending``.
- DRC: the default draw and seeds 1 to 4 checked 27 of the 35 windows
  that hold ECO 1's rerouted wire at 1.0 GHz and 23 of 27 at 1.25 GHz; the
  rest were not checked by sign-off's deck (*ECO 1*, section DRC windows).
  The bases had the default draw only.
- The CI run at 112e420 passed, in 45 minutes on a machine running four
  sign-offs at once; its time on an idle machine was not measured.
