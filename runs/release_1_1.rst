Release 1.1 from a clean checkout
=================================

Commit 9ffb17a was cloned beside the project's tree with ``build/`` linked to
an empty folder, and every step ran at eight threads. This is run
``release_1_1``. One ``make signoff`` built and signed off ``tpf_lane``,
``bobbin_tpf`` (release 1.0, the ECO's start) and ``bobbin_tpf_eco1``, and
ran every own check on release 1.0's layouts and then on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 0
     - 3,567 s
   * - ``make handoff THREADS=8``
     - 0
     - 4 s, every view already built by the sign-off
   * - ``make handoff-1.0 THREADS=8``
     - 0
     - 5 s
   * - ``make cases THREADS=8``
     - 0
     - 336 s, 56 of 56 bad inputs rejected
   * - ``make eco-integration-tables DOC_UPDATE=1 INTEGRATION_RUN=release_1_1``
     - 0
     - 10 s
   * - ``signoff run signoff/bobbin_tpf_eco1.toml --release``
     - 0
     - 1,567 s

The release run compares its figures with the record and refuses
``--record`` in the same run, so it ran on the same build after the record
was committed (8ccd479) and pulled into the clone; its record check passed
23 of 23 figures. The rebuilt release 1.0 top's final DEF equals
``release_1_0``'s byte for byte. The hand-off lists name the commit as ``9ffb17a-dirty``, because the
recording run had just rewritten ``runs/signoff.csv``; the record was then
committed (8ccd479) and pulled into the clone, which changes no build input.

Sign-off
--------

::

   SIGNOFF PASS tpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bobbin_tpf_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS bobbin_tpf_eco1: 32 passed; not applicable: antenna, rebuilt   (--release)

Own checks on the ECO layout (``make eco-checks``, inside ``make signoff``):

::

   xcheck: 19 passed, 0 failed
   TABLE PASS: 23 chains as tests/scan/bobbin_tpf_chains.csv
   seed 1: FLUSH chain 21: 160 scan flops, walking 1 back after 160 cycles, parity right, 0 of 320 random bits wrong
   flush bobbin_tpf: 2 passed, 0 failed
   FLAT SS func: setup WNS 119.7 ps, TNS 0.0 ps; hold WNS 20.3 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 294.9 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 749.4 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps
   LOOP PASS: 6 runs of 200000 cycles
   VT PASS bobbin_tpf: SLVT 2.82% of 33887 standard cells (L 32932, SL 955), limit 28%
   CHANNELS PASS bobbin_tpf: channels 10.206 to 10.206 um, limit 12 um
   LAYERS PASS bobbin_tpf: 35141 of 35157 signal nets routed on M1 M2 M3 M4 M5 M6 M7 (top M7), 1225 pins, 0 misses
   VIEWS PASS bobbin_tpf: 3 views, 3 asynchronous inputs, 2288 clock-to-output and period tables compared, 0 misses
   ABSTRACT PASS build/bobbin_tpf_eco1/abstract/bobbin_tpf.lef
   READBACK PASS build/bobbin_tpf_eco1/abstract/bobbin_tpf.lef

The figures of ``bobbin_tpf_eco1`` against release 1.0 are in
``bobbin_tpf_eco1.rst``.

After the release run, ``make model THREADS=4`` in the same clone passed in
388 s: release 1.0's cycle and message models, release 1.1's cycle model
with the flag (3,582,961 states) and the unchanged message model, and each
of the five faulted copies rejected on its own error. ``make test`` ran as a
CI trial instead: ``.ci/run`` on a clean clone of 8f1b09c, as root with an
empty ``HOME``, passed in 10 min 58 s (exit 0), with the ECO level's bench
group at 17 of 17 items, the patched model tests at 41 passed and the
controller's unit bench at 36 passed. The lock check was not applicable in
that clone, which has no lock beside it.
