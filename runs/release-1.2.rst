Release 1.2
===========

Release 1.2 is commit 6c28f6b. It holds four layouts: the base layouts of both grades, which carry
spare cells in their base layers, and ECO 1's metal-only layouts on those
bases. Every run below was made in a clean clone of its commit, with an empty
home folder and the lock beside it.

The release was first signed off with the bases at commit 197961d and the ECO
levels at commit 112e420 (section First runs). Two items were left short
there: the 1.25 GHz grade's ``clk`` mean arrival at the port registers lay
2.8 ps inside its window at SS, and sign-off's DRC draws left windows with
ECO 1's wire unchecked. The flow then changed twice:

- commit 23ca151 raises the clock leaf buffers of the grade's port registers
  (run record *Clock arrival at the port registers*), and commit 2f3e422
  records the grade's new base digest;
- commit 1cc5327 frees and reroutes the untouched nets next to a violation
  that the ECO's route leaves, and stops an ECO whose final rule check finds
  one, after the grade's ECO at 2f3e422 failed sign-off's ``routing``.

Neither change touches the 1.0 GHz layouts: their final DEFs at 2f3e422 and
1cc5327 equal those of the first runs.

Runs
----

==  ============================================================  ======================================
#   Command, commit                                               Verdict
==  ============================================================  ======================================
1   ``make signoff SIGNOFF_ARGS=--record``, 2f3e422               SIGNOFF PASS, 28 passed, and the project's checks passed
2   ``make GRADE=1g25 signoff SIGNOFF_ARGS=--record``, 2f3e422    SIGNOFF PASS, 28 passed, and the project's checks passed
3   ``make ECO=eco1 signoff SIGNOFF_ARGS=--record``, 2f3e422      SIGNOFF PASS, 29 passed; the project's clock check failed one figure (pending)
4   ``make GRADE=1g25 ECO=eco1 signoff                            SIGNOFF FAIL: ``routing``, 16 M2 end-of-line violations
    SIGNOFF_ARGS=--record``, 2f3e422                              among the ECO's nets at spare island 39
5   the same as run 4, 1cc5327                                    SIGNOFF PASS, 29 passed, and the project's checks passed
6   ``signoff run signoff/ssb_tracker.toml --release``, layout    SIGNOFF PASS, 29 passed, nothing open
    of run 1
7   ``signoff run signoff/ssb_tracker_1g25.toml --release``,      SIGNOFF PASS, 29 passed, nothing open
    layout of run 2
8   ``signoff run signoff/ssb_tracker_eco1.toml --release``,      SIGNOFF PASS, 30 passed, nothing open
    layout of run 3
9   ``signoff run signoff/ssb_tracker_1g25_eco1.toml              SIGNOFF PASS, 30 passed, nothing open
    --release``, layout of run 5
10  ``make GRADE=1g25 ECO=eco1 handoff``, with                    views built; every arc within 0.92 ps of the flat block (2 ps allowed); the abstract equals release 1.1's
    ``handoff-dropin`` against release 1.1's abstract, layout
    of run 5
11  ``signoff run ... --only drc --seed N``, each in its own      PASS each, no marker judged
    ``--out``, on the ECO layouts (section DRC draws)
==  ============================================================  ======================================

Runs 3 to 5 rebuilt each base from an empty build folder, and the digest check
found it equal to the recorded digest::

    base_digest: the base matches runs/base_digest_ssb_tracker.txt, 3313 lines
    base_digest: the base matches runs/base_digest_ssb_tracker_1g25.txt, 3266 lines

Run 4 failed on the grade's new base. The ECO's route around the held wiring
left 12 violations of M2's end-of-line rules where four pairs of ECO nets meet
at the pins of spare island 39, after 40 rounds of the router's repair, and
the ECO's final stage wrote its rule check's report without stopping.
Sign-off's ``routing`` then read::

    fail rules/Lef58EolKeepOut/M2: 12 ... _001186_ and eco1_pair_full[6] at 97.578 120.060 um ...

At commit 1cc5327 the final stage fails on that layout (``eco_final: 12 rule
violations``), and the route frees the 13 untouched signal nets with wire within
0.5 um of a violation and routes again. One round routed clean, with 102 nets
rerouted instead of 89. The 1.0 GHz ECO's route has no violation, frees
nothing, and gives the same layout as before.

The 1.0 GHz hand-off views were not built again, because that ECO layout is
the one whose views run 9 of the first runs built and checked.

Figures
-------

Sign-off's figures of the four levels, with ``--record`` (runs 1, 2, 3 and 5):

====================  ===========  ===========  =============  =============
Figure                ssb_tracker  ssb_tracker  ssb_tracker    ssb_tracker
                                   _1g25        _eco1          _1g25_eco1
====================  ===========  ===========  =============  =============
Setup, SS             +37.7 ps     +16.8 ps     +37.6 ps       +16.8 ps
Hold, FF              +4.8 ps      +5.6 ps      +4.8 ps        +5.8 ps
Power                 64.15 mW     80.57 mW     64.15 mW       80.57 mW
Static drop           1.28%        1.60%        1.28%          1.60%
Standard cells        47,745       52,510       47,745         52,510
Nets rerouted         base         base         90             102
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
(bases) and *ECO 1*.

DRC draws
---------

Sign-off's deck checks 51 of the die's 255 windows in a draw. Each ECO layout
had the sign-off's default draw and ``--seed`` 1 to 4, and further seeds were
started until every window with ECO 1's wire had been checked or the seeds ran
out. A further seed was kept only if its list of windows, written in its first
two minutes, held a window not yet checked; the others were stopped there.
*ECO 1*, section DRC windows, lists which draw checked each window. Window
(10, 13) of both ECO layouts and window (16, 14) of the grade's, which hold
mostly fillers, were never drawn in 41 draws, and the project's own window DRC
stands in for them.

First runs
----------

The first runs of release 1.2 signed off both bases at 197961d and both ECO
levels at 112e420 with ``--record``, each SIGNOFF PASS, and ran ``--release``
on each with nothing open (29, 29, 30 and 30 passed). The 1.0 GHz figures
above equal theirs, and so do those of the release runs. The grade had setup
+18.3 ps, hold +7.0 ps, 80.62 mW and
52,178 cells, and its ECO 90 nets rerouted. Three attempts before those runs
failed, and each led to a fix in the flow:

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
  constraints ask; the 1.0 GHz base gets 18 hold cells and reads +4.8 ps.
- Four sign-offs started together ran the machine out of memory, and two were
  killed. Later runs were started at least four minutes apart, at most four at a
  time; the runs above also overlapped with DRC draws, and each run with
  ``--record`` took 54 to 72 minutes.

Open items
----------

- ``ssb_tracker_eco1``: the project's clock check reads 41.2 ps of slew at
  ``u_power.u_part_gate.u_cell/CLK`` at FF against 40 ps (38.7 ps on the
  base). The leaf net is unchanged; a rerouted net left the track beside it,
  and sign-off's extraction then gives the leaf net 1.0 fF more (*ECO 1*,
  section Clock trees). It stands in ``tb/pending``.
- DRC: window (10, 13) of both ECO layouts and window (16, 14) of the grade's
  were never chosen by sign-off's draws, and stand in ``tb/pending`` as a fault
  of the tool's sampling, with the project's own window DRC in their place.
- The bases had sign-off's default draw only.
- The CI run after commit 23bf131 passed in 571 s.

Layout digests
--------------

The base digests cover the base layers alone, so a change of a shared script
such as the ECO route could move released metal of an ECO level unseen. Each
level's final layout therefore has a digest of every layer in
``runs/layout_digest_<level>.txt``, written by ``runs/layout_digest.py`` from
the final DEF and GDS. Each line holds a group, its count and the SHA-256 of
its members' sorted text. The DEF groups are the header, die area, rows,
tracks, vias, every component with its master, place, orientation and status
(cells, fill, taps and macros apart), every pin with its layer boxes and
status, and the special and regular nets' connections and wiring per layer and
per via. The GDS groups are every layer and datatype, flattened into the top
cell, so cell order and time stamps do not count.

``make layout-digest`` writes the digest of the level that ``GRADE`` and
``ECO`` choose, from ``$(BUILD)/14_final`` for a base and
``$(ECO_BUILD)/14_final`` for an ECO level, and ``make layout-digest-check``
compares that layout with it. The check names every group that differs, and
fails on a missing file, an unparsed line or a group of the record that it
cannot rebuild. The four digests were written from the release 1.2 final
layouts, made by the release 1.2 sign-off runs in clean clones at 2f3e422 and
1cc5327 (runs 1, 2, 3 and 5), and each level was then checked against its own
digest with two worker processes:

=========================  ==========  ==========================  =============
Level                      Commit      ``layout-digest-check``     Time
=========================  ==========  ==========================  =============
``ssb_tracker``            2f3e422     matches, 101 groups         36 s
``ssb_tracker_1g25``       2f3e422     matches, 101 groups         36 s
``ssb_tracker_eco1``       2f3e422     matches, 101 groups         36 s
``ssb_tracker_1g25_eco1``  1cc5327     matches, 101 groups         35 s
=========================  ==========  ==========================  =============

Writing a digest took 36 to 41 s per level, and two writes of each level gave
the same file. Each ECO digest differs from its base's in the regular nets'
connections and wiring, and in the GDS layers M1 to M7 and V1 to V6 alone.

``make ECO=eco1 layout-digest-check-fails`` moves the first M7 segment of a
signal net in a copy of the ECO layout's DEF one track (64 nm) east, and the
first M7 shape of a signal net in a copy of its GDS by the same, and checks
each copy against the recorded digest::

    layout_digest: differs: def nets M7
    layout_digest: differs: gds M7 (layer 70/0)
    The layout digest check rejects the DEF with moved NEW M7 ( 139856 136464 ) ( * 136592 )
    and the GDS with moved path (425280,273984;425280,327744) w=128 bx=64 ex=64 r=false
    props={1=>_00809_}, as it must

The layouts in the shared build folder were compared as well, and were left as
they stand. Its 1.0 GHz base and 1.25 GHz grade are rebuilds from an earlier
commit. Both differ from the release 1.2 digests in 46 groups, among them the
cells, fill, every signal layer and the GDS front end (324,766 and 311,458
components against 319,058 and 310,906 in release 1.2). Its ECO 1 folder holds
no final layout, so that check stopped on the missing DEF and compares nothing.
