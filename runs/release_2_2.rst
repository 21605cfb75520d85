Release 2.2 from a clean checkout
=================================

Commit aacf050 was cloned beside the project's tree with ``build/`` linked to
an empty folder, and every step ran at eight threads. This is run
``release_2_2``. One ``make signoff SIGNOFF_FLAGS=--record`` was to build and
sign off all eight levels: first ``tpf_lane_1200_spares`` and
``bobbin_tpf_1200_spares`` (release 2.1) with every own check on their
layouts, then ``bobbin_tpf_1200_eco2`` (release 2.2) from release 2.1's
routed top with every own check on the ECO layout, the spare check in its
ECO form, the changed-mask list and the register unit bench, then
``tpf_lane`` and ``bobbin_tpf`` (release 1.0), ``bobbin_tpf_eco1`` (release
1.1), ``tpf_lane_1200`` and ``bobbin_tpf_1200`` (release 2.0) with their own
checks. It then compared the rebuilt release 1.0 and 1.1 layouts with
``runs/release_1_1.sha256``, release 2.0's with ``runs/release_2_0.sha256``
and release 2.1's with ``runs/release_2_1.sha256``. It stopped at
``bobbin_tpf_eco1`` (see below), and the levels after it were signed off by
their own targets in the same clone. Every level gave SIGNOFF PASS, every
own check passed and every rebuilt release equals its record, but not in one
``make signoff``. The recorded figures of every level came out as in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 2 (stopped at ``signoff-eco1``)
     - 10,846 s (09:05 to 12:06)
   * - ``signoff run signoff/bobbin_tpf_1200_eco2.toml --release`` (second clone of 4a51ddd, same build)
     - 0
     - 2,397 s
   * - release 2.2 bad inputs (``check-release-2-1-layouts-case``, ``eco2-check-spares-cases``, ``eco2-unit-case``, ``eco2-mask-list-cases``, ``eco2-checks-cases``)
     - 0
     - 1,176 s
   * - ``signoff run signoff/tpf_lane.toml --record`` again, on the rebuilt lane GDS
     - 0
     - 287 s
   * - ``signoff run signoff/bobbin_tpf_eco1.toml --record``
     - 0 (SIGNOFF PASS, 31 passed)
     - 2,107 s
   * - ``make eco-checks``, then ``make check-release-layouts`` (release 1.0 and 1.1 DEFs equal ``runs/release_1_1.sha256``)
     - 0, 0
     - 215 s, 30 s
   * - ``make signoff-2.0 SIGNOFF_FLAGS=--record`` (grade lane and top built and signed off, ``grade-checks``)
     - 0 (SIGNOFF PASS at both levels)
     - 2,741 s
   * - ``make check-release-2-0-layouts``, ``make check-release-2-1-layouts``
     - 0, 0 (every DEF equal to its record)
     - 1 s each
   * - ``make handoff`` (release 2.2)
     - 0
     - 190 s

From the build's file times, the base took about 46 minutes (09:05 to
09:51), the ECO level with its own checks, spare check, mask list and unit
bench about 46 (09:51 to 10:37), of which its sign-off took 34, and release
1.0 about 52 (10:37 to 11:29).

Where the run stopped
---------------------

``bobbin_tpf_eco1``'s sign-off failed one check:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tpf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL bobbin_tpf_eco1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

The second clone, checked out at 10:34, ran ``make eco2-src`` on the shared
build at 10:38. Every make reads the generated include
``build/tpf_lane/memory_views.mk``, whose sources were newer in that clone,
so that make wrote it and ``memory_views.json`` again (same content, new
time). At 11:24 the sub-make of release 1.1's abstract found them newer
than release 1.0's lane synthesis and rebuilt the lane from synthesis to GDS
(11:24 to 11:29). The lane's final DEF came out equal to
``runs/release_1_1.sha256``, as did release 1.0's and 1.1's top DEFs, but
the new GDS carries new time stamps, and the lane's sign-off of 10:43 had
judged the earlier file. The remaining levels were then run by their own
targets in the first clone, two at a time: the lane's sign-off again on the
rebuilt GDS, ``bobbin_tpf_eco1``, its own checks and the release 1.0/1.1
hash check, and beside them ``signoff-2.0`` and the release 2.0 and 2.1 hash
checks. No input of any level changed, so this is the same build, but it is
not one ``make signoff``, and that run is still to be made.


ECO level
---------

The ECO level signed off with 31 checks passed (``antenna``, ``rebuilt`` and
``record`` not applicable in the recording run):

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 166 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  faults       4 of 4 items passed, 139 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bobbin_tpf_1200_eco2: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``bobbin_tpf_1200_spares``)
     - Release 2.2 (``bobbin_tpf_1200_eco2``)
   * - Setup at SS, hold at FF
     - +36.9 ps, +13.0 ps
     - +36.9 ps, +13.0 ps
   * - IR drop VDD, VSS
     - 0.80%, 0.83%
     - 0.81%, 0.83%
   * - Power
     - 438.6 mW
     - 438.2 mW
   * - Cells added, removed, moved, resized; nets changed
     - 
     - 0, 0, 0, 0; 41
   * - Masks changed against release 2.1
     -
     - ``M2``, ``M3``, ``M4``, ``V1``, ``V2``, ``V3``

Own checks on the ECO layout: four-state check 23 of 23, bonding loop 6
runs at 5 of 5 edges, SLVT 9.06% final, channels 10.21 um, layers, views,
abstract and read-back pass, scan flush of both lane chains and all 23 top
chains as release 2.1's table, flat timing +36.6 ps setup at SS and +13.0
ps hold at FF, every lane port share within budget and minimum at SS and FF
(least margin ``phy_ready``'s minimum, 8.8 ps at FF). Spare check: 20 used
as the plan gives, 460 free as in release 2.1. Register unit bench: 12 of 12
and the bond bench 37 of 37.

Release bars
------------

The record of the ECO level (21 figures) was committed as 4a51ddd, after the
bench patch had gained one directed case (a taken drop, then a register
reset, read as 0; ffc2a51) and the level a fifth planted fault (the sticky
bit without its register reset; 9750b17). A second clone of 4a51ddd, with
``build/`` linked to the same build, applied the final patches to the
level's copy (``make eco2-src``, which changed only the bench's files) and
ran ``signoff run signoff/bobbin_tpf_1200_eco2.toml --release`` on the same
layout:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 182 s
   PASS  bench        17 of 17 items passed, 422 s
   PASS  drc          3 of 3 items passed, 2095 s
   PASS  faults       5 of 5 items passed, 296 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bobbin_tpf_1200_eco2: 32 passed; not applicable: antenna, rebuilt

A first start of that run was stopped after a minute, because a
``make eco2-image`` in the second clone found its checked-out scripts newer
than the build and ran the ECO stage again in the shared build (10:38 to
10:39). The rebuilt final DEF has the hash that the recording run's report
gives for its input (a147e19...), and the rebuilt GDS compares equal to the
working tree's ECO GDS on all 45 layers (``scripts/mask_diff.py``, nothing
changed). The views, SPEF and abstract of the ECO level were written again
from it in the first clone (``make eco2-handoff``), and the run was
restarted. The picture in ``runs/`` comes from that rebuilt layout.

Bad inputs of release 2.2
-------------------------

In the first clone, ``make check-release-2-1-layouts-case
eco2-check-spares-cases eco2-unit-case eco2-mask-list-cases
eco2-checks-cases`` exited 0 in 1,176 s: 51 bad inputs rejected and both
good inputs (release 2.1 against itself with an empty plan, a copy with an
``M3`` change only) accepted. Among them, the ECO layout timed with the
grade's constraints alone fails flat timing at -453.0 ps, on the path from
the hold bit to S that the ECO's own bound covers (R3).

