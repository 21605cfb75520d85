CI with the later levels
========================

CI used to hold only release 1.0's levels to their constraints: the early
sign-off ran at ``tpf_lane`` and ``bobbin_tpf`` alone, the placement gate,
floorplan check and equivalence read release 1.0's lane, and coverage and
mutants ran only at those two levels. ``make test`` now runs the early
sign-off at all eight levels, the gate, floorplan and scan target check and
equivalence on the delivered lane ``tpf_lane_1200_spares`` beside release
1.0's, and the ``coverage`` and ``mutants`` groups at both delivered levels.
The jobs run four at a time (``make -j 4``, four threads each). All runs
below were made on a clean clone with an empty ``build/``.

Before the change, ``make test JOBS=8`` on a clone of 61318cc ran serially
and passed in 621 s (run ``ci_before``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``ci_levels_1``
     - 2ed5509
     - ``early-base`` failed at the base top's floorplan
     - 170 s
   * - ``ci_levels_2``
     - b309bad
     - ``early-base`` failed before the base top's final stage
     - 316 s
   * - ``ci_levels_3``
     - 34039ea
     - pass, 16 sign-off runs SIGNOFF PARTIAL with no failure
     - 517 s
   * - ``ci_trial``: ``.ci/run`` as root with an empty ``HOME``
     - 0aea1bd
     - exit 0, the same 16 runs with no failure
     - 511 s

In ``ci_levels_1`` the flow's make received its jobs from the parallel make,
so ``clean_floorplan`` and ``floorplan`` ran at once and the floorplan stage
found its input removed::

    make[2]: *** No rule to make target '.../bobbin_tpf_1200_spares/flow/results/asap7/bobbin_tpf/base/2_1_floorplan.sdc'

The flow's make now runs its goals one at a time (b309bad). In
``ci_levels_2`` the base top's final stage found no lane GDS, which the
lane's view targets do not build, so the recipe now builds the lane's final
layout first (34039ea).

ECO level on its synthesized netlist
------------------------------------

The ECO's constraints bound the path from ``spare_band5_ff1`` to
``spare_reg1_ff0``. Both are spare flip-flops that the base inserts at
placement and that carry this path only after the ECO, so the early run on
the synthesized netlist of the patched RTL failed::

    FAIL  sdc         read/func: constraints/eco2/bobbin_tpf_eco2.sdc:6: instance 'spare_band5_ff1' not found
    FAIL  exceptions  2 of 17 exceptions match no path in any mode

CI therefore takes the base top to GDS, makes the ECO and runs the early
sign-off on the ECO's final DEF. The base lane and top rebuilt at four
threads equal ``runs/release_2_1.sha256``, and the whole chain from the base
top's synthesis to the ECO's GDS took about three minutes.

Figures of ``ci_levels_3``
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Early run on
     - Early checks passed
     - Timed endpoints
     - Exceptions
     - Groups passed
   * - ``tpf_lane``
     - placed DEF
     - 5
     - 7,288
     - 12
     - 5, lines 100%, branches 100%, mutants 100%
   * - ``bobbin_tpf``
     - placed DEF
     - 5
     - 20,855
     - 15
     - 5, lines 99.5%, branches 99.2%, mutants 100%
   * - ``bobbin_tpf_eco1``
     - synthesized netlist
     - 4 (placement not applicable)
     - 11,789
     - 15
     - 3
   * - ``tpf_lane_1200``
     - placed DEF
     - 5
     - 7,288
     - 12
     - 3
   * - ``bobbin_tpf_1200``
     - synthesized netlist
     - 4 (placement not applicable)
     - 11,789
     - 15
     - 3
   * - ``tpf_lane_1200_spares``
     - placed DEF
     - 5
     - 7,304
     - 12
     - 5, lines 100%, branches 100%, mutants 100%
   * - ``bobbin_tpf_1200_spares``
     - placed DEF
     - 5
     - 21,015
     - 15
     - 3
   * - ``bobbin_tpf_1200_eco2``
     - the ECO's final DEF
     - 5
     - 21,021
     - 17
     - 5, lines 100%, branches 99.6%, mutants 100%

The delivered lane's placement gate found no fault (4 macros), its
floorplan check passed with chains of 703 and 927 flip-flops against the
limit of 927, and the placed netlist was proved equivalent to the RTL.
