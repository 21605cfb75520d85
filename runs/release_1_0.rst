Release 1.0 from a clean checkout
=================================

Commit 22bfe10 was cloned beside the project's tree with ``build/`` linked to
an empty folder, and every step ran at eight threads. This is run
``release_1_0``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make test JOBS=8``
     - 0
     - 602 s
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
     - 0
     - 2,083 s
   * - ``make handoff THREADS=8``
     - 0
     - 5 s, every view already built by the sign-off
   * - ``make cases THREADS=8``
     - 0
     - 256 s, 44 of 44 bad inputs rejected
   * - ``make integration-tables DOC_UPDATE=1 INTEGRATION_RUN=release_1_0``
     - 0
     - 10 s
   * - ``signoff run signoff/tpf_lane.toml --release``
     - 0
     - 202 s
   * - ``signoff run signoff/bobbin_tpf.toml --release``
     - 0
     - 1,570 s

The release runs compare their figures with the record, and refuse
``--record`` in the same run, so they ran on the same build after the
recorded figures were committed (8d8fe27) and pulled into the clone. That
commit changes only ``runs/signoff.csv``, the generated tables and the
picture, so nothing was rebuilt.

Sign-off
--------

::

   SIGNOFF PASS tpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bobbin_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bobbin_tpf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the recording runs inside ``make signoff``, the
last two the release runs, in which ``record`` compared every recorded
figure and passed. The lock check passed in all four, since the clone stood
beside the locked limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpf_lane``
     - ``bobbin_tpf``
     - ``bobbin_tpf`` in ``clean_signoff_1`` (0f27af1)
   * - setup slack, func SS (ns)
     - 0.159
     - 0.120
     - 0.103
   * - hold slack, worst mode and corner (ns)
     - 0.014
     - 0.009
     - 0.013
   * - static IR drop, VDD and VSS
     - 0.43%, 0.36% (limit 0.8%)
     - 0.67%, 0.60% (limit 1.2%)
     - 0.64%, 0.62%
   * - power (mW)
     - 46.6
     - 392.8 with the lanes
     - 393.0
   * - die area (um2), goal
     - 3,890, at most 3,891
     - 99,561, at most 99,562
     - 99,561
   * - synthesised cells
     - 5,002
     - 17,536
     - 17,545
   * - clock slew at TT (ps), limit 60
     - 23.4
     - 23.8
     - 26.0
   * - port skew, worst (ps)
     - 2.1
     - 8.8
     - 7.8
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.2%
     - 99.5%, 99.2%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The lane's figures equal those of ``clean_signoff_1``. The top's changed because
its flow now reads lane views written from the sign-off extraction
(commit 2072f9c), whose clock-to-output at FF was 0.5 to 1.1 ps shorter
than with the router's extraction in the three arcs compared, and because routing blockages now keep the
top's wires out of the strip in front of the register pins (5928d6b). The
top was synthesised and laid out again from those inputs: 17,536 cells in
place of 17,545, setup slack 0.120 ns in place of 0.103, hold 0.009 ns in
place of 0.013.

Own checks
----------

::

   xcheck: 16 passed, 0 failed
   LOOP PASS: 6 runs of 200000 cycles
   VT PASS tpf_lane: SLVT 0.34% of 5568 standard cells (L 5549, SL 19), limit 28%
   VT PASS bobbin_tpf: SLVT 2.29% of 23593 standard cells (L 23053, SL 540), limit 28%
   CHANNELS PASS bobbin_tpf: 8 lanes left to right at y 2.160, channels 10.206 to 10.206 um
   LAYERS PASS tpf_lane: 7248 of 7473 signal nets routed on M1 M2 M3 M4 M5 M6 (top M6)
   LAYERS PASS bobbin_tpf: 35136 of 35152 signal nets routed on M1 M2 M3 M4 M5 M6 M7 (top M7)
   flush tpf_lane: 2 passed, 0 failed
   flush bobbin_tpf: 2 passed, 0 failed
   FLAT SS func: setup WNS 119.7 ps, TNS 0.0 ps; hold WNS 20.3 ps, TNS 0.0 ps
   FLAT SS shift: setup WNS 544.8 ps, TNS 0.0 ps; hold WNS 20.3 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 303.2 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps
   FLAT FF shift: setup WNS 749.4 ps, TNS 0.0 ps; hold WNS 2.0 ps, TNS 0.0 ps
   PASS: floorplan and scan targets met
   PASS: no withdrawn memory shape in 124 files
   VIEWS PASS bobbin_tpf: 3 views, 3 asynchronous inputs, 2288 clock-to-output and period tables compared, 0 misses
   VIEWS PASS tpf_lane: 3 views, 0 asynchronous inputs, 284 clock-to-output and period tables compared, 0 misses
   ABSTRACT PASS build/bobbin_tpf/abstract/bobbin_tpf.lef
   readback: 73 nets, 73 routed, 0 violations, 0 overlapping shapes

The flat hold margin at FF is 2.0 ps, on the path from ``phy_ready[3]`` into
lane 3's ``bond_phy_ready`` flip-flop, 2.2 ps for lane 4, and 5.8 ps from
``scan_in[15]`` into lane 7's chain. These are port paths, whose budget
takes a minimum input delay of 0 at the mean clock arrival. The top's own
run, which times the lanes by their views, reads 9.3 ps as its worst hold.

First clean runs
----------------

A first clone of 689329d found three faults before this run:

- ``make signoff SIGNOFF_FLAGS="--record --release"`` stopped at the lane:
  the sign-off command takes the record and the release in separate runs.
- ``make cases`` failed two cases whose bad inputs were still rejected, but
  with another message than the case named: the swapped top chain links lay
  in one chain and closed a loop, and the cut Liberty view ended inside a
  statement. Both cases now accept either message (22bfe10).
- The clock report counted the unused ``reg_wdata[31:16]`` input ports,
  which the sign-off extraction leaves out, as loaded drivers without
  parasitics (22bfe10).

Earlier, in the project's tree, the first abstract of the re-routed top
failed its own proof: an M4 wire end stood 0.023 um past the ``rst_reg_n``
pin, inside the pin's opening::

   ABSTRACT ERROR: opening of rst_reg_n on M4: layout shape (99.601, 94.032, 99.923, 94.056) between the pin and the notch edge

Routing blockages on M4 and M5 over the strip in front of the register pins
mended it (5928d6b).

Hand-off
--------

``build/handoff/handoff.txt`` of this run (the tree counts as changed,
since the recording run had written ``runs/signoff.csv``)::

   Hand-off views of bobbin_tpf, commit 22bfe10-dirty

   tpf_lane/tpf_lane.gds                 9078430  443d2a6d1c5fa980
   tpf_lane/tpf_lane.lef                   29122  aa05d1120b147b1b
   tpf_lane/tpf_lane.v                    836586  a7e7491e8933ab4b
   tpf_lane/tpf_lane.spef                9018428  8006e73aaecdfab4
   tpf_lane/tpf_lane_SS.lib               499890  f9ad0df3d4ab77b8
   tpf_lane/tpf_lane_TT.lib               494796  7297e9a1c93d660d
   tpf_lane/tpf_lane_FF.lib               493981  4cbef1536e766187
   tpf_lane/tpf_lane_func.sdc             166876  4fc244a36c41d5c3
   tpf_lane/tpf_lane_shift.sdc            166878  38644f5964982958
   bobbin_tpf/bobbin_tpf.gds            59516566  c752aedb9652ddbc
   bobbin_tpf/bobbin_tpf.lef              198264  16533da8a03ddb5a
   bobbin_tpf/bobbin_tpf.v               3665342  e5e0ae9e9d8ead42
   bobbin_tpf/bobbin_tpf.spef           52187428  d682ae210daa1aff
   bobbin_tpf/bobbin_tpf_SS.lib          3181491  68d8c87a7974b77f
   bobbin_tpf/bobbin_tpf_TT.lib          3220355  24db827405544d90
   bobbin_tpf/bobbin_tpf_FF.lib          3172977  abdfe371913fcf5a
   bobbin_tpf/bobbin_tpf_func.sdc         555784  9cc18e38a6ee0860
   bobbin_tpf/bobbin_tpf_shift.sdc        555919  9110af80cef360d7

``.ci/run`` ran on another clean clone, of 286beca (records and documents
only after 22bfe10), as root with an empty ``HOME``, and passed in 11 min
30 s. ``make model`` (outside CI) ran in the release clone afterwards and
passed: bond_cycle 2,458,223 states, bond_message 845,312 states.
