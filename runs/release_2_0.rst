Release 2.0 from a clean checkout
=================================

Commit 9ee3689 was cloned beside the project's tree with ``build/`` linked to
an empty folder, and every step ran at eight threads. This is run
``release_2_0``. One ``make signoff`` built and signed off all five levels:
``tpf_lane`` and ``bobbin_tpf`` (release 1.0), ``bobbin_tpf_eco1`` (release
1.1), then ``tpf_lane_1200`` and ``bobbin_tpf_1200`` (release 2.0). It ran
every own check on each release's layouts and compared the rebuilt release
1.0 and 1.1 layouts with ``runs/release_1_1.sha256``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 0
     - 7,008 s
   * - ``make handoff THREADS=8``
     - 0
     - 6 s, every view already built by the sign-off
   * - ``make handoff-1.1 THREADS=8``
     - 0
     - 7 s
   * - ``make handoff-1.0 THREADS=8``
     - 0
     - 6 s
   * - ``make cases THREADS=8``
     - 0
     - 787 s, 98 of 98 bad inputs rejected
   * - ``signoff run signoff/tpf_lane_1200.toml --release``
     - 0
     - 395 s, SIGNOFF PASS, 29 passed, record 16 of 16
   * - ``signoff run signoff/bobbin_tpf_1200.toml --release``
     - 0
     - 1,830 s, SIGNOFF PASS, 30 passed, record 23 of 23

The release runs compare their figures with the record and refuse
``--record`` in the same run, so they ran on the same build after the record
was committed (0b0fdb0 for the lane, 98f5288 for the top) and pulled into the clone.

Sign-off
--------

::

   SIGNOFF PASS tpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bobbin_tpf_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tpf_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpf_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS bobbin_tpf_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpf_lane_1200``
     - ``bobbin_tpf_1200``
   * - Setup slack at SS
     - +15.6 ps
     - +61.4 ps
   * - Hold slack
     - +13.8 ps
     - +13.6 ps
   * - Power
     - 51.9 mW
     - 438.6 mW
   * - Static IR drop (limit)
     - 0.48% (0.8%)
     - 0.80% VDD, 0.71% VSS (1.2%)
   * - Port skew, clock slew
     - 5.5 ps, 23.5 ps
     - 6.9 ps, 23.8 ps
   * - Synthesised cells, cell area
     - 4,977, 1,117.6 um2
     - 17,842, 4,257.7 um2
   * - Bench: beats in 1,000 cycles, burst
     -
     - 909, 909, 875; 1,024
   * - Coverage, mutants
     - 100% / 100%, 30 of 30 and 20 of 20
     - 100% / 99.6%, 30 of 30 and 20 of 20

Own checks on the grade's layouts (``make grade-checks``, inside
``make signoff``):

::

   xcheck: 23 passed, 0 failed
   LOOP PASS: 6 runs of 200000 cycles
   VT PASS tpf_lane: SLVT 0.70% of 5554 standard cells (L 5515, SL 39), limit 28%, 4 macros and 563 taps, fill and decap cells left out
   VT PASS bobbin_tpf: SLVT 4.82% of 23895 standard cells (L 22743, SL 1152), limit 28%, 8 macros and 6641 taps, fill and decap cells left out
   VT PASS bobbin_tpf: SLVT 9.94% of 33346 standard cells (L 30030, SL 3316), limit 28%, 8 macros and 101060 taps, fill and decap cells left out
   CHANNELS PASS bobbin_tpf: 8 lanes left to right at y 2.160, channels 10.206 to 10.206 um, die edges bottom 2.160, left 8.640, right 7.198 um, limit 12 um
   LAYERS PASS tpf_lane: 7380 of 7597 signal nets routed on M1 M2 M3 M4 M5 M6 (top M6), supply on M1 M2 M3 M4 M5 M6 (top M6), 175 pins, 0 misses
   LAYERS PASS bobbin_tpf: 34567 of 34583 signal nets routed on M1 M2 M3 M4 M5 M6 M7 (top M7), supply on M1 M2 M3 M4 M5 M6 M7 M8 M9 (top M9), 1225 pins, 0 misses
   starting utilisation 52.31% of a 60.210 x 60.210 um core
   PINS PASS: 173 signal pins of build/tpf_lane_1200/final/tpf_lane.def stand as in flow/tpf_lane_1200/release_1_0_pins.csv
   PASS: no withdrawn memory shape in 154 files
   flush tpf_lane: 2 passed, 0 failed
   TABLE PASS: 23 chains as tests/scan/bobbin_tpf_chains.csv
   flush bobbin_tpf: 2 passed, 0 failed
   FLAT SS func: setup WNS 36.9 ps, TNS 0.0 ps; hold WNS 25.8 ps, TNS 0.0 ps
   FLAT SS shift: setup WNS 471.8 ps, TNS 0.0 ps; hold WNS 25.8 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 173.6 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 638.3 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps
   VIEWS PASS bobbin_tpf: 3 views, 3 asynchronous inputs, 2288 clock-to-output and period tables compared, 0 misses
   VIEWS PASS tpf_lane: 3 views, 0 asynchronous inputs, 284 clock-to-output and period tables compared, 0 misses
   ABSTRACT PASS build/bobbin_tpf_1200/abstract/bobbin_tpf.lef
   READBACK PASS build/bobbin_tpf_1200/abstract/bobbin_tpf.lef

The rebuilt release 1.0 and 1.1 layouts (``make check-release-layouts``):

::

   build/tpf_lane/final/tpf_lane.def: OK
   build/bobbin_tpf/final/bobbin_tpf.def: OK
   build/bobbin_tpf_eco1/final/bobbin_tpf.def: OK

The grade's final DEFs equal those of the project's tree, where the closure
rounds ran (``runs/grade_1200_closure.rst``, round 7), byte for byte, so the
figures of the grade's documents, read in the tree, are this run's. The
flat hold at FF, +4.1 ps, is on the die pin ``scan_in[21]`` into the top's
``lane_phy_rst_n[0]``, and flat setup at SS, +36.9 ps, on lane 3's
``scan_out[1]`` to the die pin ``scan_out[7]``. The hand-off lists name
commit 98f5288, since the records were committed and pulled into the clone
before ``make handoff`` ran; no build input changed after 9ee3689.

CI's trial, ``.ci/run`` on a clean clone as root with an empty ``HOME``,
passed on c23d737 in 15 min 5 s and on 98f5288 in 17 min 22 s (exit 0 both
times), with the machine shared with this run.

Stops on the way
----------------

Three earlier clean runs did not finish:

- Clones of 03b9908 and 32ce672 were stopped by hand when the grade's lane
  budgets changed (rounds 7 and 8).
- A clone of 32ce672 signed off ``tpf_lane``, ``bobbin_tpf`` and
  ``bobbin_tpf_eco1`` with all their own checks in 76 minutes and then
  stopped at the grade lane's scan chain trace::

     FAIL: first stage u_buffer.u_desc_fifo.u_send_sync.capture\[1\]$_SDFF_PP0_ is followed by u_buffer.u_desc_fifo.u_send_sync.settled\[1\]$_SDFF_PP0_
     FAIL: 1 scan chain faults
     make: *** [mk/grade_1200.mk:27: grade-lane-check-scan] Error 2

  The grade lane's hold repair had put two cells between the synchroniser's
  first stage and the gate into its second stage, and the trace followed
  one gate only. The chain order was right: the second stage follows the
  first. 9ee3689 lets the trace follow buffers and inverters on either side
  of at most one gate, and ``make cases`` rejects a trace that names the
  write counters as first stages. That clone's grade lane final DEF equals
  the tree's, and the fixed trace passes on it and on release 1.0's lane.

Not run
-------

The seed sweep and the extra mutant draws were not run on the grade's
netlists, and ``make model`` was not run again, since the grade changes no
RTL, bench or model.
