Release 2.1 from a clean checkout
=================================

Commit 5368273 was cloned beside the project's tree with ``build/`` linked to
an empty folder, and every step ran at eight threads. This is run
``release_2_1``. One ``make signoff`` built and signed off all seven levels:
first ``tpf_lane_1200_spares`` and ``bobbin_tpf_1200_spares`` (release 2.1)
with every own check on their layouts, then ``tpf_lane`` and ``bobbin_tpf``
(release 1.0), ``bobbin_tpf_eco1`` (release 1.1), ``tpf_lane_1200`` and
``bobbin_tpf_1200`` (release 2.0) with their own checks. It then compared the
rebuilt release 1.0 and 1.1 layouts with ``runs/release_1_1.sha256`` and the
rebuilt release 2.0 layouts with ``runs/release_2_0.sha256``. The hashes of
release 2.0 were taken from the final DEFs of run ``release_2_0``, the
rebuild of its release commit 9ee3689 from a clean checkout.

The final DEFs of this run's base lane and top are release 2.1's record:
their hashes are kept in ``runs/release_2_1.sha256``, against which ``make
signoff`` compares the rebuilt base from release 2.2 on.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 0
     - 10,557 s
   * - ``make handoff``, ``handoff-2.0``, ``handoff-1.1``, ``handoff-1.0`` (``THREADS=8``)
     - 0
     - 7, 6, 6 and 6 s, every view already built by the sign-off
   * - ``make cases THREADS=4``
     - 0
     - 1,091 s, 160 of 160 bad inputs rejected
   * - ``signoff run signoff/tpf_lane_1200_spares.toml --release``
     - 0
     - 262 s, SIGNOFF PASS, 29 passed, record 16 of 16
   * - ``signoff run signoff/bobbin_tpf_1200_spares.toml --release``
     - 0
     - 1,897 s, SIGNOFF PASS, 30 passed, record 23 of 23

The release runs compare their figures with the record and refuse
``--record`` in the same run, so they ran on the same build after the record
was committed (5ae7052) and pulled into the clone. ``make cases`` ran in the
clone at that commit too. Between 5368273 and 5ae7052 only documents, run
records, a table generator and the removal of the unused pending row and
allow-list line changed, none of them an input of a layout.

Sign-off
--------

::

   SIGNOFF PASS tpf_lane_1200_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf_1200_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bobbin_tpf_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tpf_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpf_lane_1200_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS bobbin_tpf_1200_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpf_lane_1200_spares``
     - ``bobbin_tpf_1200_spares``
   * - Setup slack at SS
     - +29.0 ps
     - +36.9 ps
   * - Hold slack
     - +14.1 ps
     - +13.0 ps
   * - Power
     - 51.8 mW
     - 438.6 mW
   * - Static IR drop (limit)
     - 0.48% (0.8%)
     - 0.80% VDD, 0.83% VSS (1.2%)
   * - Port skew, clock slew
     - 10.1 ps, 26.9 ps
     - 8.0 ps, 30.3 ps
   * - Synthesised cells, cell area
     - 4,977, 1,108.4 um2
     - 17,979, 4,394.6 um2
   * - Bench: beats in 1,000 cycles, burst
     -
     - 909, 909, 875; 1,024
   * - Coverage, mutants
     - 100% / 100%, 30 of 30 and 20 of 20
     - 100% / 99.6%, 30 of 30 and 20 of 20

Own checks on the base's layouts (``make base-checks``,
``base-check-spares`` and ``base-edge-timing``, inside ``make signoff``):

::

   xcheck: 23 passed, 0 failed
   LOOP PASS: 6 runs of 200000 cycles
   VT PASS tpf_lane: SLVT 0.70% of 5606 standard cells (L 5567, SL 39), limit 28%, 4 macros and 563 taps, fill and decap cells left out
   VT PASS bobbin_tpf: SLVT 6.26% of 24439 standard cells (L 22909, SL 1530), limit 28%, 8 macros and 6641 taps, fill and decap cells left out
   VT PASS bobbin_tpf: SLVT 9.06% of 33833 standard cells (L 30769, SL 3064), limit 28%, 8 macros and 100135 taps, fill and decap cells left out
   CHANNELS PASS bobbin_tpf: 8 lanes left to right at y 2.160, channels 10.206 to 10.206 um, die edges bottom 2.160, left 8.640, right 7.198 um, limit 12 um
   LAYERS PASS tpf_lane: 7238 of 7455 signal nets routed on M1 M2 M3 M4 M5 M6 (top M6), supply on M1 M2 M3 M4 M5 M6 (top M6), 175 pins, 0 misses
   LAYERS PASS bobbin_tpf: 34686 of 34704 signal nets routed on M1 M2 M3 M4 M5 M6 M7 (top M7), supply on M1 M2 M3 M4 M5 M6 M7 M8 M9 (top M9), 1225 pins, 0 misses
   starting utilisation 52.31% of a 60.210 x 60.210 um core
   starting utilisation 52.51% with 52 placed cells named spare_* (7.232 um2)
   PINS PASS: 173 signal pins of build/tpf_lane_1200_spares/final/tpf_lane.def stand as in flow/tpf_lane_1200/release_1_0_pins.csv
   PASS: no withdrawn memory shape in 173 files
   flush tpf_lane: 2 passed, 0 failed
   TABLE PASS: 23 chains as tests/scan/bobbin_tpf_1200_spares_chains.csv
   flush bobbin_tpf: 2 passed, 0 failed
   FLAT SS func: setup WNS 36.6 ps, TNS 0.0 ps; hold WNS 29.6 ps, TNS 0.0 ps
   FLAT SS shift: setup WNS 575.9 ps, TNS 0.0 ps; hold WNS 29.6 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 172.6 ps, TNS 0.0 ps; hold WNS 13.0 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 691.9 ps, TNS 0.0 ps; hold WNS 13.0 ps, TNS 0.0 ps
   VIEWS PASS bobbin_tpf: 3 views, 3 asynchronous inputs, 2288 clock-to-output and period tables compared, 0 misses
   VIEWS PASS tpf_lane: 3 views, 0 asynchronous inputs, 284 clock-to-output and period tables compared, 0 misses
   ABSTRACT PASS build/bobbin_tpf_1200_spares/abstract/bobbin_tpf.lef
   READBACK PASS build/bobbin_tpf_1200_spares/abstract/bobbin_tpf.lef
   SPARES PASS: 4 groups (4 full, 0 small), 52 cells, every logic cell within 25 um of a group, every flop within 30 um of a pair of its clock
   SPARES PASS: 39 groups (30 full, 9 small), 480 cells, every logic cell within 40 um of a group, every flop within 40 um of a pair of its clock
   EDGE STRICT: SS func: 32 setup and hold budgets of 16 port groups held
   EDGE STRICT: FF func: 32 setup and hold budgets of 16 port groups held

The scan flush logs print a ``%Fatal`` line after ``FLUSH PASS``, since the
benches call ``$fatal`` after ``$finish`` in the same block; the verdict
takes the exit code and the ``FLUSH PASS`` line, as for every release.

The rebuilt layouts of the earlier releases (``make check-release-layouts``
and ``check-release-2-0-layouts``):

::

   build/tpf_lane/final/tpf_lane.def: OK
   build/bobbin_tpf/final/bobbin_tpf.def: OK
   build/bobbin_tpf_eco1/final/bobbin_tpf.def: OK
   build/tpf_lane_1200/final/tpf_lane.def: OK
   build/bobbin_tpf_1200/final/bobbin_tpf.def: OK

The base's final DEFs are byte-equal to those of the tree's rebuild at four
threads, from which the closure record and the documents took their figures.

Time
----

The parts of ``make signoff``, from the build's file times (start at
00:34:21):

.. list-table::
   :header-rows: 1

   * - Part
     - Finished
     - Time
   * - Release 2.1: lane to sign-off
     - 00:40:17
     - 6 min
   * - Release 2.1: top flow, views and sign-off
     - 01:19:27
     - 39 min
   * - Release 2.1: own checks, spare check, share table
     - 01:23:40
     - 4 min
   * - Release 1.0: both levels and their own checks
     - 02:06:53
     - 43 min
   * - Release 1.1: the ECO level and its own checks
     - 02:46:08
     - 39 min
   * - Release 2.0: both grade levels, own checks, layout hashes
     - 03:30:18
     - 44 min

What was not run
----------------

- No ECO was made on the base, so the metal-only fix it is built for was not
  tried. The two fixes of ``doc/plan.rst`` are worked in memory with
  estimated parasitics.
- The seed sweep, the extra mutant draws and the bonding models were not run
  again: the base has the grade's RTL, benches and models.
