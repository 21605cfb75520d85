Release 2.2
===========

Release 2.2 of Bobbin-TPF is ECO 2 on release 2.1: ``LINK_STATUS`` bit 2,
``READY_DROP``, a read-clear record of every ``clk_phy`` cycle of training
or running in which the controller's registered copy of a ``phy_ready`` was
low (``interface.rst``, Ready drop status). It is made in metal alone on
release 2.1's routed top, as the level ``bobbin_tpf_1200_eco2``, and is the
first use of the base's spare cells. The lanes are release 2.1's
``tpf_lane_1200_spares``, untouched, and every other function, register,
port, pin, clock and format is release 2.1's. Release 2.2 supersedes 2.1 for
new tape-outs and is made on 2.1's base masks: only ``M1`` to ``M4`` and
``V1`` to ``V3`` are new. Its layout and figures come from run
``release_2_2`` of commit aacf050. The commits after it add the recorded
figures, documents, run records, the picture, one more directed case of the
top bench and a fifth planted fault (ffc2a51, 9750b17), which the level's
``--release`` run judged.

ECO
---

Twenty spare cells of four groups take the logic: P, the 43rd snapshot bit
and their gates in ``spare_band5`` and ``spare_band4`` (``clk_phy``), and S,
the read path and the clear in ``spare_reg0`` and ``spare_reg1``
(``clk_reg``). The read data flip-flop of bit 2 takes the new OR on its
``D``. No cell is added, removed, moved or resized, and the used spares keep
their names, places, fixed status and sizes (``plan.rst``, ECO 2). The 41
changed nets were routed in a scratch session from release 2.1's final DEF
with every other net held as special wiring, a net that only gains loads
keeping its wiring and gaining a branch, and their wiring was spliced into
that DEF (``runs/bobbin_tpf_1200_eco2.rst``). The ECO's own constraints
(``constraints/eco2/bobbin_tpf_eco2.sdc``) bound the path from the hold bit
to S by 833.3 ps with false hold, like the other 42 bits of the snapshot.

Runs
----

All runs were made in a fresh clone of aacf050 with an empty ``build/``, at
eight threads (run ``release_2_2``, ``runs/release_2_2.rst``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at ``tpf_lane_1200_spares``, ``bobbin_tpf_1200_spares``, ``bobbin_tpf_1200_eco2`` (31 passed), ``tpf_lane`` and ``bobbin_tpf``, with the own checks of releases 2.1, 2.2 and 1.0; then stopped at ``bobbin_tpf_eco1`` (``levels``: the lane's GDS had been rebuilt by a make started from a second clone on the same build)
   * - ``signoff run`` of ``tpf_lane`` again and of ``bobbin_tpf_eco1``, ``make eco-checks``, ``check-release-layouts``, ``signoff-2.0``, ``check-release-2-0-layouts``, ``check-release-2-1-layouts``
     - SIGNOFF PASS at every level, every own check passes, every rebuilt release equals its record
   * - ``signoff run signoff/bobbin_tpf_1200_eco2.toml --release``
     - SIGNOFF PASS, 32 passed, record 23 of 23, on the same build from a clone of 4a51ddd (final bench, five planted faults)
   * - release 2.2's bad inputs
     - 51 of 51 rejected, 2 good inputs accepted
   * - ``make handoff``
     - release 2.2's views with the spare list and the changed-mask list

One uninterrupted ``make signoff`` at all eight levels is still to be run for
release 2.2.

Views
-----

``make handoff`` writes release 2.2's views into ``build/handoff``: the lane
is release 2.1's, the top is the ECO layout's (GDS with the lanes merged,
LEF with the notch free, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of ``func`` and ``shift`` with the ECO's own bound), and the folder adds the
top's spare list marked used and free (``bobbin_tpf/bobbin_tpf_spares.csv``)
and the changed-mask list (``bobbin_tpf/bobbin_tpf_changed_masks.csv``).
``make handoff-2.1`` writes release 2.1's views into ``build/handoff_2_1``.

Known limits
------------

- The specification's three ``clk_phy`` cycles after a register reset
  reaches ``clk_phy`` (the second or third ``clk_reg`` edge after
  ``rst_reg_n`` rises) are read as cycles whose low may go unreported: the
  RTL drops one in the second and reports one in the third.
- The top bench accepts either answer for a low cycle near a data-path
  reset, a ``LINK_ENABLE`` change or the start of a stream, and two of its
  catches depend on timing (``README.md``, What is open).
- No mutant of the sign-off's draw falls in the ``READY_DROP`` logic.
- The scratch route's 55 router violations lie between each held net and
  its own branch; the spliced layout passes the level's routing and DRC
  checks.
- CI does not run the ECO level's register unit bench.


Release 2.1
===========

Release 2.1 of Bobbin-TPF is the 1.2 GHz grade of release 2.0 laid out again
as a production base with spare cells, as the levels ``tpf_lane_1200_spares``
and ``bobbin_tpf_1200_spares``. The next functional fix can then be made in
the metal and via layers alone, keeping every cell, filler and tap in its
place. Function, RTL, benches, constraints, ports, pins, pin order, outlines,
register map and every frame and block format are release 2.0's, at the same
clocks. Release 2.1 supersedes 2.0 for new tape-outs. Its design and figures
come from commit 5368273; the commits after it add only recorded figures,
run records, documents, a generated table and the removal of a pending row
that the release run showed unused.

Base
----

Each lane holds four spare groups between its register-file columns and the
top 39 (30 full, 9 small), placed after global placement and before the scan
stitch (``plan.rst``, Production base with spare cells). A group is two scan
flip-flops stitched as one unit on an ungated leaf of its clock, ten gates
(seven in a small group) and a tie cell that holds every input. Gates and tie
cells are fixed and dont_touch; the flip-flops are free, so repair upsized 20
of the top's. The lane chains grow to 703 and 927 flip-flops and the top's to
849 or 848 (``clk_core``), 196 (``clk_phy``) and 167 (``clk_reg``); chains 17
and 19 no longer invert (``integration.rst``, Release 2.1). The top's repair
sees the lane through budget views, and on the released layouts every lane
port's share holds its budget at SS and FF (``lane_budgets.rst``, Spare-cell
base). The run records are ``runs/spares_2_1_closure.rst`` and
``runs/release_2_1.rst``.

Runs
----

All runs were made in a fresh clone of 5368273 with an empty ``build/``, at
eight threads (run ``release_2_1``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at all seven levels, every own check passes on each release's layouts, and the rebuilt release 1.0, 1.1 and 2.0 layouts equal their records, 10,557 s
   * - ``make handoff``, ``handoff-2.0``, ``handoff-1.1``, ``handoff-1.0``
     - every view of each release written, with its list and release 2.1's spare lists
   * - ``make cases``
     - 160 of 160 bad inputs rejected
   * - ``signoff run signoff/tpf_lane_1200_spares.toml --release``
     - SIGNOFF PASS, 29 passed, record 16 of 16, on the same build after the record was committed
   * - ``signoff run signoff/bobbin_tpf_1200_spares.toml --release``
     - SIGNOFF PASS, 30 passed, record 23 of 23, on the same build after the record was committed

Views
-----

``make handoff`` writes release 2.1's views into ``build/handoff`` for both
base levels, of the same kinds as release 2.0's, and adds each level's spare
list (``tpf_lane/tpf_lane_spares.csv``, ``bobbin_tpf/bobbin_tpf_spares.csv``:
instance, cell, place, clock, chain and position). ``make handoff-2.0``,
``handoff-1.1`` and ``handoff-1.0`` write the earlier releases' views into
folders of their own.

Known limits
------------

Release 2.0's limits hold, except for its lane port shares and timing
margins. In addition:

- The base's thinnest margins are hold at FF (+13.0 ps at the top and in
  flat timing), ``phy_ready``'s minimum share (8.9 ps at FF) and setup at
  SS (+36.9 ps at the top, +36.6 ps flat).
- A fix that uses a lane's groups is a lane change in all eight copies, with
  every view of the lane written again. A pair used as a synchroniser needs
  its ``ff0`` to ``ff1`` link timed again at FF.
- No ECO was made on the base. Its fixes in ``plan.rst`` are estimates.
- The top draws 438.6 mW with an IR drop of 0.80% on VDD and 0.83% on VSS.
  Both rest on the register file's typical-only model and are estimates.

Release 2.0
===========

Release 2.0 of Bobbin-TPF is a speed grade of release 1.1: the same block,
laid out again so that ``clk_core`` and ``clk_phy`` run at 1.2 GHz
(0.8333 ns), as the levels ``tpf_lane_1200`` and ``bobbin_tpf_1200``.
``clk_reg`` and scan shift stay at 100 MHz. The function is release 1.1's,
with the held ``phy_ready`` drop, and the ports, pins, pin order, outlines,
register map, scan chains and every frame and block format are unchanged.
Its design and figures come from commit 9ee3689; the commits after it add
only recorded figures, generated tables, run records and documents.

Grade
-----

The grade's RTL is the frozen ``rtl/`` with the patches in ``eco/``, and no
RTL change was needed for timing. The lane keeps release 1.0's 62.37 um
square, power grid and the exact place of each of its 173 signal pins, so the
top's floorplan, pins, band and stripe bus stand as in release 1.0. The
grade's constraints (``constraints/grade_1200``) set both fast clocks and
every crossing bound to 833.3 ps. The lane's port budgets follow the top's
measured share of each port (``lane_budgets.rst``, Speed grade 1.2 GHz), so
they differ from release 1.0's. Repair closed the packer's byte compaction,
which release 1.0's delays would miss by 46 ps, by sizing and SLVT, with
+61 ps to spare at SS. The run
records are ``runs/grade_1200_closure.rst`` and ``runs/release_2_0.rst``.

Runs
----

All runs were made in a fresh clone of 9ee3689 with an empty ``build/``, at
eight threads (run ``release_2_0``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at ``tpf_lane``, ``bobbin_tpf``, ``bobbin_tpf_eco1``,
       ``tpf_lane_1200`` and ``bobbin_tpf_1200``, every own check passes on
       each release's layouts, and the rebuilt release 1.0 and 1.1 layouts
       equal release 1.1's, 7,008 s
   * - ``make handoff``, ``handoff-1.1``, ``handoff-1.0``
     - every view of each release written, with its list
   * - ``make cases``
     - 98 of 98 bad inputs rejected
   * - ``signoff run signoff/tpf_lane_1200.toml --release``
     - SIGNOFF PASS, on the same build after the record was committed
   * - ``signoff run signoff/bobbin_tpf_1200.toml --release``
     - SIGNOFF PASS, on the same build after the record was committed

Views
-----

``make handoff`` wrote release 2.0's views into ``build/handoff`` (now
``make handoff-2.0`` into ``build/handoff_2_0``), for both grade levels, of the same kinds as release 1.0's: GDS (the top's with the
lanes merged), LEF (the top's with the notch free), Liberty at SS, TT and FF
written one corner a session without checks on the reset ports, netlist,
SPEF, and the SDC of ``func`` and ``shift``. ``make handoff-1.1`` and
``make handoff-1.0`` write the earlier releases' views into folders of their
own. The grade's clocks, views and lane budgets are in ``integration.rst``
(Release 2.0).

Known limits
------------

Release 1.1's limits below hold, except for its timing margins. In addition:

- The chip must drive ``clk_core`` and ``clk_phy`` at no more than 1.2 GHz
  with 30 ps of setup uncertainty, as the grade was signed off.
- The grade's thinnest margins are flat hold at FF (+4.1 ps, on the die
  pin ``scan_in[21]``), the lane's own setup (+15.6 ps, on a ``scan_in``
  path) and flat setup at SS (+36.9 ps, on the die pin ``scan_out[7]``).
- On the released layouts the top takes 520 ps of ``bond_cmd``'s 500 ps
  budget and brings lane 7's ``scan_in[1]`` 2.6 ps before its 0 ps minimum,
  so a lane rebuilt to its full budgets there could fail the chip. The
  flat timing of these layouts passes both (``design_review.rst``, G7).
- The top draws about 439 mW at 1.2 GHz in the bench workload against 393 mW
  at 1.0 GHz, with an IR drop of 0.80% on VDD and 0.71% on VSS. Both rest on
  the register file's typical-only model and are estimates.

Release 1.1
===========

Release 1.1 of Bobbin-TPF hands over the top level ``bobbin_tpf`` with one
functional change made as an ECO on release 1.0's routed top. The bonding
controller holds a ``phy_ready`` drop until the next slot that tests the
link, so the link goes down and trains again after any drop
(``interface.rst``, Held phy_ready drop). The lane partition ``tpf_lane`` is
release 1.0's. The ports, pins, outline, register map and every frame and
block format are unchanged. Its design and figures come from commit 9ffb17a;
the commits after it add only recorded figures, generated tables, run
records and documents.

ECO
---

The RTL change and the bench, unit-test and model changes that go with it
are patches in ``eco/``, which make applies to a copy of the frozen sources.
``flow/bobbin_tpf/eco1.tcl`` adds one scan flip-flop and four gates in fill
sites beside the controller, moves one input of the link condition's OR
tree to the masked enable, hangs the flip-flop on the nearest ``clk_phy``
leaf, stitches it into chain 21 and routes only the 16 nets it touched
again (``plan.rst``, ECO 1). No cell was removed, moved or resized. Release
1.0 had no spare cells, so the ECO changes the base layers at its new cells.
Chain 21 now holds 160 flip-flops and no longer inverts
(``tests/scan/bobbin_tpf_chains.csv``). The run records are
``runs/bobbin_tpf_eco1.rst`` and ``runs/release_1_1.rst``.

Runs
----

All runs were made in a fresh clone of 9ffb17a with an empty ``build/``, at
eight threads (run ``release_1_1``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at ``tpf_lane``, ``bobbin_tpf`` and
       ``bobbin_tpf_eco1``, every own check passes on release 1.0's layouts
       and on the ECO layout, 59 min
   * - ``make handoff``
     - every view of release 1.1 written, with ``build/handoff/handoff.txt``
   * - ``make handoff-1.0``
     - every view of release 1.0 written into ``build/handoff_1_0``
   * - ``make cases``
     - 56 of 56 bad inputs rejected
   * - ``signoff run signoff/bobbin_tpf_eco1.toml --release``
     - SIGNOFF PASS, 32 passed, 26 min, on the same build after the record
       was committed (8ccd479)

Views
-----

``make handoff`` writes release 1.1's views into ``build/handoff``: the
lane's as in release 1.0, and the top's from the ECO layout, with the same
kinds as release 1.0 below (GDS with the lanes merged, LEF abstract with the
notch free, Liberty at SS, TT and FF with no checks on the reset ports,
netlist, SPEF, SDC of ``func`` and ``shift``). Their paths are in
``integration.rst`` (Views).

Known limits
------------

Release 1.0's limits below still hold, except that a ``phy_ready`` drop
shorter than the stripe in progress now retrains the link. In addition:

- The far end loses the stripes of the loss window at each drop, about 10
  block slots, and these are not sent again.
- Scan patterns must be built from release 1.1's chain table: chain 21
  holds 160 flip-flops and passes its data true.
- At FF the flat hold margin is 2.1 ps, on the ``phy_ready`` inputs of
  lanes 3 and 4, as in release 1.0.
- The open points of verification for release 1.1 are listed in
  ``verification.rst``.

Benches after release 1.1
-------------------------

The benches changed after release 1.1, before they are frozen for a faster
speed grade. The layouts and views did not. In run ``bench_fixes``, one
``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of a1115bf gave
SIGNOFF PASS at all three levels, and the release run at
``bobbin_tpf_eco1`` passed on the same build. Every final DEF of the lane,
the release 1.0 top and the ECO layout equals ``release_1_1``'s byte for
byte, and every hand-off view is the same apart from the time stamps in the
GDS and SPEF files (``runs/bench_fixes.rst``).

- The top bench's ``random`` run no longer stalls when its own beats follow
  a running background stream.
- ``clk_reg`` runs at 10 ns at any core period, and every bench limit
  follows its own clock, so both levels' benches pass at 1.0, 0.8333 and
  0.8 ns.
- New bench checks catch ten survivors of mutant draws 1 to 3, and
  ``tests/formal`` holds the proofs of survivors that change no output.
- The lost stripes of two ``lane_drop`` cases are asserted, and the
  controller's unit bench aims a drop at an AM slot on a busy link.
- The hand-off list names the commit and the tracked files that differed
  from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Now (``bench_fixes``, a1115bf)
   * - input beats in 1,000 cycles
     - 911, 910 (``tlast`` on every beat), 875 (bursts)
     - 910, 909, 875
   * - burst after idle
     - 1,024, peak 141 words
     - 1,024, peak 143 words
   * - power, ``bobbin_tpf_eco1``
     - 392.83 mW
     - 392.79 mW, from the moved activity window
   * - coverage, lines and branches
     - lane 100/100, top 99.5/99.2, ECO level 100/99.6
     - the same
   * - mutants of the sign-off's draw
     - 30 of 30 and 20 of 20 at every level
     - the same

Release 1.0
===========

Release 1.0 of Bobbin-TPF hands over the top level ``bobbin_tpf`` as one
hard block, with the lane partition ``tpf_lane`` as its abstract and timing
model. Its design and figures come from commit 22bfe10. The commits after it
add only the recorded figures, generated tables, run records and documents.

Runs
----

All runs were made in a fresh clone with an empty ``build/``, at eight
threads. The record is in ``runs/release_1_0.rst``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make test``
     - pass, 10 min
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at ``tpf_lane`` and ``bobbin_tpf``, every own check
       passes, 35 min
   * - ``make handoff``
     - every view below written, with ``build/handoff/handoff.txt``
   * - ``make cases``
     - 44 of 44 bad inputs rejected
   * - ``signoff run signoff/tpf_lane.toml --release``
     - SIGNOFF PASS
   * - ``signoff run signoff/bobbin_tpf.toml --release``
     - SIGNOFF PASS

The release runs compare their figures with the ones the sign-off run
recorded, so they ran on the same build after the record was committed
(commit 8d8fe27).

Views
-----

``make handoff`` writes the views into ``build/handoff``. Their paths and
how each is made are in ``integration.rst`` (Views).

.. list-table::
   :header-rows: 1

   * - View
     - ``tpf_lane``
     - ``bobbin_tpf``
   * - GDS
     - 9.1 MB
     - 59.5 MB, lanes merged
   * - LEF abstract
     - square outline
     - L outline, notch free
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF, no checks on the reset ports
   * - netlist
     - 0.8 MB
     - 3.7 MB
   * - SPEF
     - one, the kit's only extraction corner
     - one, the kit's only extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Known limits
------------

- The register file ``fakeregfile_64x64`` has a typical-only Liberty view
  and no layout. Timing through it at SS and FF is that view with a 10%
  derate, and its power is its Liberty power plus an assumed 5 mW, so
  timing, power and IR drop figures that involve it are estimates.
- The worst hold at FF is 9.3 ps in the top's own run and 2.0 ps in flat
  timing across the hierarchy, on the ``phy_ready`` inputs of lanes 3 and 4.
- The kit's technology LEF has no OVERLAP layer, so a placement check that
  reads the top's LEF sees its bounding box, and reports a block in the
  notch as an overlap.
- A data-path reset acts after its synchronisers. Beats accepted in the
  five ``clk_core`` cycles after ``rst_core_n`` or ``rst_phy_n`` falls are
  lost, and a stripe cut by the reset has no TRAILER.
- A ``phy_ready`` drop that ends before the stripe in progress has been sent
  does not retrain the link (``interface.rst``, Link bonding).
- The drop from the chip's bumps to the block's M9 straps was not measured,
  and the sign-off took every strap as an ideal source over its length.
- Static IR drop only; no dynamic drop or current-density check was run.
- DRC ran on 201 of the top's 1,003 windows, as the sign-off draws them, and
  the kit has no LVS deck, so LVS traced metal and vias to the cells' pins.
- The open points of verification are listed in ``verification.rst``.
