Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit 0f27af1 with ``build/`` linked to an empty folder. It synthesised,
laid out and wrote the views of both levels from committed files, ran the
sign-off command whole at ``tpf_lane`` and at ``bobbin_tpf``, and then every
own check. This is run ``clean_signoff_1``.

Two earlier clean runs stopped on stages that the working tree had built by
name and that no rule chained:

.. list-table::
   :header-rows: 1

   * - Clone of
     - Where it stopped
     - Fix
   * - 7b2bb5d
     - after the lane's SIGNOFF PASS: no rule to make the top's
       ``5_route.odb``, since the top's stage targets were phony
     - d008bbb chains each top stage to the database before it and to its
       hook scripts
   * - d008bbb
     - after both levels' SIGNOFF PASS: ``VT FAIL: .../tpf_lane_placed.def:
       no such file``, make exited 2
     - 0f27af1 hangs the placed and final layouts on the checks that read
       them

The second stop is also the case that shows ``make signoff`` ending with a
non-zero exit when one of the own checks fails::

   VT FAIL: build/tpf_lane/place/tpf_lane_placed.def: no such file
   make: *** [mk/checks.mk:120: check-vt] Error 1

Sign-off
--------

::

   SIGNOFF PASS tpf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is N/A in the clone, which has no locked limits beside it; in
the project's tree the copies match. ``record`` is N/A because the run wrote
its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpf_lane``
     - ``bobbin_tpf``
   * - setup slack, func SS (ns)
     - 0.159
     - 0.103
   * - hold slack, worst mode and corner (ns)
     - 0.014
     - 0.013
   * - static IR drop, worst rail
     - 0.43% (limit 0.8%)
     - 0.64% VDD, 0.62% VSS (limit 1.2%)
   * - power (mW)
     - 46.6
     - 393.0 with the lanes
   * - die area (um2), goal
     - 3,890, at most 3,891
     - 99,561, at most 99,562
   * - synthesised cells
     - 5,002
     - 17,545
   * - clock slew at TT (ps), limit 60
     -
     - 26.0
   * - top coverage, lines and branches
     -
     - 99.5%, 99.2%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The top's DRC ran on 201 of the die's 1,003 windows, as the command draws
them. The lanes are traced to their pins at the top, and inside them only by
their own run.

Own checks
----------

::

   xcheck: 16 passed, 0 failed
   LOOP PASS: 6 runs of 200000 cycles
   VT PASS tpf_lane: SLVT 0.34% of 5568 standard cells
   VT PASS bobbin_tpf: SLVT 2.15% of 23776 standard cells
   CHANNELS PASS bobbin_tpf: 8 lanes left to right at y 2.160, channels 10.206 to 10.206 um
   LAYERS PASS tpf_lane: 7248 of 7473 signal nets routed on M1 M2 M3 M4 M5 M6 (top M6)
   LAYERS PASS bobbin_tpf: 36196 of 36212 signal nets routed on M1 M2 M3 M4 M5 M6 M7 (top M7)
   FLAT SS func: setup WNS 95.4 ps, TNS 0.0 ps; hold WNS 20.1 ps, TNS 0.0 ps
   FLAT SS shift: setup WNS 650.2 ps, TNS 0.0 ps; hold WNS 20.1 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 290.3 ps, TNS 0.0 ps; hold WNS 4.2 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 813.1 ps, TNS 0.0 ps; hold WNS 4.2 ps, TNS 0.0 ps
   PASS: floorplan and scan targets met
   PASS: no withdrawn memory shape in 108 files

The scan flush returned the walking 1 after exactly each chain's length and
every random bit, at two seeds, through both lane chains (699 and 923) and
all 23 chains of the routed top (five ``clk_core`` chains of 841, 159 on
``clk_phy``, 163 on ``clk_reg``). The flat hold margin at FF is 4.2 ps in
both modes, against 12.5 ps in the top's own run with the lanes' views and
14.0 ps in the lane's own run. Where the flat worst hold path lies was not
read.

``make cases`` ran afterwards in the same clone and rejected all 21 bad
inputs of the own checks (four-state, bonding loop, Vt mix, channels, layers,
scan flush of both levels, flat timing, floorplan and scan targets), exit 0.
Not run in this clone: ``make model`` and ``make test``, which CI runs.
