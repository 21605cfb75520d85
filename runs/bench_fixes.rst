Bench fixes after release 1.1
=============================

The benches were corrected before they are frozen for a faster speed grade.
No RTL, constraint or layout script changed. Run ``bench_fixes`` is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of a1115bf with
``build/`` linked to an empty folder, at eight threads, followed by the
seed sweep and the mutant draws on the same benches.

Random run stall
----------------

Built on the RTL, the top bench's ``random`` run failed on seeds 35, 45, 61,
191, 205 and 289 of 300 with "input script stalled", on the RTL and on the
patched RTL alike. In each of them a step that adds beats and waits for them
followed a step that had started the background stream. The wait ended only
when ``trace_tvalid`` fell, which a stream at full rate never allows, while
the design went on taking beats. The wait now ends when the script's own
beats have been taken (16e6013).

::

   FAIL +test=random +seed=35 +period_ns=1.0: 39100.500 ns: ERROR input script stalled
   FAIL +test=random +seed=45 +period_ns=1.0: 20890.500 ns: ERROR input script stalled

Clocks
------

The top bench made ``clk_reg`` ten ``clk_core`` periods, so at
``+period_ns=0.8333`` it ran at 8.33 ns. It now runs at 10 ns whatever the
core period, and every limit and window of both benches counts periods of
its own clock or uses a minimum length of ``interface.rst``. Both benches
and release 1.1's patched top bench passed every run of their own lists at
each period, on the RTL.

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - runs passed
     - input beats
     - ``tlast`` beats
     - bursty
     - burst accepted, peak words
     - lane ``buffer_words``
   * - 1.0
     - 12, 12, 12
     - 910
     - 909
     - 875
     - 1,024, 143
     - 256
   * - 0.8333
     - 12, 12, 12
     - 909
     - 909
     - 875
     - 1,024, 142
     - 256
   * - 0.8
     - 12, 12, 12
     - 909
     - 910
     - 875
     - 1,024, 142
     - 256

Runs passed are those of the lane bench, the top bench and the patched top
bench. The figures at 1.0 are the sign-off's of this run, and those at
0.8333 and 0.8 come from the sweep, where the top and patched top benches
gave the same values. ``clk_core`` ran at 0.833 ns in the 0.8333 runs,
because half periods are rounded to whole picoseconds, and ``clk_reg`` at
10.00 ns in every run. With release 1.1's benches the figures at 1.0 were
911, 910, 875 and 1,024 with a peak of 141 words.

Seed sweep
----------

``make bench-seeds-all JOBS=4`` on the benches of a1115bf passed every run,
in 4,408 s. The ECO netlists were those of the release 1.1 layout, equal to
this run's.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Seeds
     - Runs
     - Failed
     - Wall
   * - top bench, RTL
     - 40 of each run, 300 of ``random``
     - 740
     - 0
     - 389 s
   * - lane bench, RTL
     - 40 of each run
     - 480
     - 0
     - 37 s
   * - patched top bench, release 1.1's patched RTL
     - 40 of each run, 300 of ``random``
     - 740
     - 0
     - 598 s
   * - each level's own runs at 0.8333 and 0.8 ns
     - the bench's own
     - 72
     - 0
     - 11 s
   * - patched top bench, ECO final netlist with the lane's
     - 5 of each run, 20 of ``random``
     - 75
     - 0
     - 3,371 s

With release 1.1's benches (f2aa641) the same sweeps failed only the six
``random`` seeds above, on the RTL and on the patched RTL. Built in the
team's simulator, which draws other values from each seed, ``random``
failed 15 of 300 seeds with the same stall before the fix and passed 300 of
300 after it. ``make bench-seeds-cases`` rejected an unknown test, a run cut
off by its time-out and a copy of the RTL with a wrong CRC polynomial.

Mutant draws
------------

Draws 1 to 3 and the sign-off's own were run at every level, on the benches
of 51c4c7e, whose benches equal a1115bf's. Counts are caught of 30 and of 20
in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off's draw
     - Draw 1
     - Draw 2
     - Draw 3
   * - ``tpf_lane``, release 1.1 benches
     - 30, 20
     - 28, 20
     - 29, 20
     - 28, 20
   * - ``tpf_lane``, now
     - 30, 20
     - 29, 20
     - 30, 20
     - 30, 20
   * - ``bobbin_tpf``, release 1.1 benches
     - 30, 20
     - 28, 20
     - 27, 18
     - 29, 18
   * - ``bobbin_tpf``, now
     - 30, 20
     - 30, 20
     - 30, 19
     - 29, 18
   * - ``bobbin_tpf_eco1``, release 1.1 benches
     - 30, 20
     - 28, 20
     - 27, 18
     - 29, 18
   * - ``bobbin_tpf_eco1``, now
     - 30, 20
     - 30, 20
     - 30, 19
     - 29, 18

Ten survivors got a test and are caught (``verification.rst``, Mutant
draws). Of the four left at the top, the
framer's (draw 3) is proved to change no output by ``make
formal-survivors``. The proofs for the lane buffer's word check (draw 3)
and the stripe bus's lane 3 flag (draw 3) were stopped undecided after 15
and 19 minutes, and the descriptor FIFO's clock enable (draw 2) has no
model, so these three stay survivors. The lane's draw 1 survivor needs
``rst_phy_n`` to fall well before ``rst_core_n``, which the lane contract
excludes, and has no test.

Sign-off
--------

::

   SIGNOFF PASS tpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bobbin_tpf_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS bobbin_tpf_eco1: 32 passed; not applicable: antenna, rebuilt   (--release)

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 0
     - 3,804 s
   * - ``make handoff THREADS=8``
     - 0
     - 5 s
   * - ``make handoff-1.0 THREADS=8``
     - 0
     - 6 s
   * - ``make cases THREADS=8``
     - 0
     - 377 s, 56 of 56 bad inputs rejected
   * - ``signoff run signoff/bobbin_tpf_eco1.toml --release``
     - 0
     - 1,527 s, record 23 of 23

The release run ran on the same build after the record was committed
(9fab4b0) and pulled into the clone. As a CI trial, ``.ci/run`` on a clean
clone of 9fab4b0, as root with an empty ``HOME``, passed in 11 min 12 s
(exit 0), and again on f2f7551, after the formal models and documents, in
11 min 49 s.

The layouts did not change. The lane's final DEF, the release 1.0 top's
final DEF and both DEFs of the ECO layout are equal byte for byte to
``release_1_1``'s. Every hand-off view of releases 1.0 and 1.1 has the same
size and content. The GDS files differ only in the time stamps of their
library and structure records, and the SPEF files only in their ``*DATE``
line. The hand-off lists now name the commit and the tracked files that
differed from it when the list was written:

::

   Hand-off views of bobbin_tpf release 1.1, commit a1115bf
   Tracked files changed since that commit when this list was written: runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``bench_fixes``
   * - input beats, ``tlast`` beats, bursty
     - 911, 910, 875
     - 910, 909, 875
   * - burst accepted, peak lane words
     - 1,024, 141
     - 1,024, 143
   * - activity window (ns)
     - 3,098 to 11,098
     - 3,066 to 11,066
   * - power, ``bobbin_tpf_eco1``
     - 392.83 mW
     - 392.79 mW
   * - coverage, lane, top, ECO level
     - 100/100, 99.5/99.2, 100/99.6
     - the same
   * - mutants of the sign-off's draw
     - 30 of 30, 20 of 20 at every level
     - the same
   * - setup, hold of the ECO level
     - +0.120 ns, +0.009 ns
     - the same
   * - IR drop of the ECO level, VDD
     - 0.674%
     - 0.671%

The power and IR drop figures moved because the workload's activity window
starts 32 ns earlier, after the bench's reset and phase times changed. Every own check
passed on release 1.0's layouts and on the ECO layout with the figures of
``release_1_1`` (four-state check 16 and 19 runs, flush of all 23 chains,
flat setup +119.7 ps at SS and hold +2.1 ps at FF, bonding loop 5 edges,
SLVT 2.82%, channels 10.21 um).

Not checked
-----------

- The busy AM drop lost one stripe in every seed tried, so the rule's
  outcomes of 0 and 2 lost stripes were not reached.
- The ECO netlist sweep runs 5 seeds of each run and 20 of ``random``.
- The seed sweep and the mutant draws were run in the project's tree, not in
  the clean clone.
