Top level, first placement at INPUT_DEPTH 1
============================================

We synthesized, floorplanned and placed ``bobbin_tpf`` at the new default
``INPUT_DEPTH`` of 1, with the input buffer's reset held until the lanes report
space, against the lane's routed views. Each lane's band stage is fenced into
a strip right above its lane, the top's own flip-flops are stitched into scan
chains 16 to 18, and one setup repair runs at the end of placement. At the slow
corner with OCV derates, setup uncertainty, scan flip-flops and clock gates,
the placement meets setup by 11.7 ps and hold by 10.9 ps. The early sign-off
passes on the placed DEF and on the netlist.

.. image:: bobbin_tpf_placed.png

The upper picture shows the placed cells and the lower one the estimated
congestion (RUDY) of the same placement.

What was run
------------

.. code-block:: sh

   make -f mk/bobbin_tpf.mk top-synth top-floorplan top-place
   make -f mk/bobbin_tpf.mk TOP_BUILD=build/bobbin_tpf/depth2 TOP_INPUT_DEPTH=2 top-synth top-floorplan top-place
   make -f mk/bobbin_tpf.mk TOP_BUILD=build/bobbin_tpf/depth3 TOP_INPUT_DEPTH=3 top-synth top-floorplan top-place
   signoff run signoff/bobbin_tpf.toml --early build/bobbin_tpf/flow/results/asap7/bobbin_tpf/base/3_place.def \
     -j 4 --out build/signoff/bobbin_tpf.early_place
   signoff run signoff/bobbin_tpf.toml --early build/bobbin_tpf/synth_depth1/bobbin_tpf.v \
     -j 4 --out build/signoff/bobbin_tpf.early_synth
   convert 3_place_layout.png -resize 1200x l.png
   convert 3_place_congestion.png -resize 1200x c.png
   convert l.png c.png -append -colors 64 -strip runs/bobbin_tpf_placed.png

Synthesis takes a few seconds, and floorplan and placement together about a
minute and a half on 4 threads. Each early sign-off run takes about a minute.
The unfenced runs below used the same commands with ``PRE_GLOBAL_PLACE_TCL=``
on the command line.

Size
----

Cell counts leave out the eight lanes. Placed counts leave out the 6,641 tap
cells, which every depth has.

.. list-table::
   :header-rows: 1

   * - ``INPUT_DEPTH``
     - Synthesis cells
     - Flip-flops
     - Cell area (um2)
     - Placed cells
     - Buffers
     - Worst setup (ps)
   * - 1
     - 17,541
     - 4,527
     - 2,549.6
     - 23,597
     - 6,041
     - +11.7
   * - 2
     - 18,370
     - 5,110
     - 2,786.8
     - 24,390
     - 5,995
     - -5.6
   * - 3
     - 19,213
     - 5,689
     - 2,993.4
     - 25,387
     - 6,155
     - -6.2

Against the planned 14,000, depth 1 is 25.3% over at synthesis and 69% over
once placed. Most of the growth is buffering, 1,190 port buffers and about
4,850 from the timing-driven placement's repair. Each step of depth adds about
580 flip-flops and 210 to 240 um2 of cells. The worst setup is a scan
feed-through at every depth, and before the placement's repair it read -144.8,
-102.2 and -64.2 ps, so it says more about placement noise on those nets than
about the input buffer.

Placed cells take 16.5% of the left arm and 13.9% of the band:

::

   left_arm     98.9 x 76.1 um, cells 1245.1 um2, 16.5% used
   band         584.1 x 28.1 um, cells 2287.5 um2, 13.9% used

Timing at placement
-------------------

Timing uses placement parasitics, ideal clocks and the lane's slow view. The
derates are in effect. On an earlier placement the packer path below arrived at
860.4 ps with them and at 819.5 ps with all four set to 1.0.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - worst setup before the placement's repair
     - -144.8
   * - worst setup, ``u_lane7/scan_out[0]`` to ``scan_out[14]``
     - +11.7
   * - worst endpoint off the scan feed-throughs, ``u_packer.last_end[7]``
     - +44.5
   * - ``u_packer.a_nulls[0]`` to ``u_packer.b_data[287]``
     - +55.7
   * - ``u_packer.in_ready`` to ``trace_tready``
     - +243.1
   * - band stage into every lane's ``wr_data``
     - +767.6 to +779.2
   * - worst hold
     - +10.9

From ``bobbin_tpf_3_place_timing.rpt``::

   before repair
   worst slack max -144.8
   tns max -235.9
   after repair
   worst slack max 11.7
   tns max 0.0
   worst slack min 10.9

At depth 1 the ready output is one OAI21 from the ``in_ready``, ``free`` and
``pass`` flip-flops, then four buffers to the pin. It arrives at 276.9 ps
against 520 ps required (450 ps output budget and 30 ps uncertainty)::

   u_packer.in_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    68.56
   _17625_/Y (OAI21x1_ASAP7_75t_L)                       90.41
   trace_tready (out)                                   276.87

The packer path from the null counts into the compaction network has 21 logic
arcs (six full adders among them) and 6 buffers, and it meets with 55.7 ps.

Scan feed-throughs
------------------

The chains of the lanes pass straight from the left edge to each lane's top
edge and back. For lanes 5 to 7 that is about 500 um of the band each way.
``scan_out[14]`` leaves lane 7 at 141.6 ps and reaches its pin 367 ps later
through 11 repeaters (BUFx6f and BUFx12f). The timing-driven placement buffers
these nets differently from run to run, and left them between 10 and 145 ps
short, often on BUFx2 and BUFx3 repeaters. The placement hook therefore runs
one setup repair with a 10 ps margin after detailed placement, which takes a
few seconds and brought the worst path from -144.8 to +11.7 ps. The first
placement, with the lane views from before the lane's scan stitching, met
setup with +120.3 ps only because those views had no arcs on the lane's scan
pins and these nets were not timed at all.

Band stages drawn towards the packer
------------------------------------

In the unfenced placements the band stages of lanes 3 to 7 had mean positions
between x = 161 and 196 um, up to about 370 um left of their lanes. The stripe
bus data flops each have one net from the packer and one to their lane, so the
wire length is the same anywhere along that line, and the gated clock net keeps
each lane's 64 flops together. The long wire then lay between the band flop and
the lane pin, on the lane's 400 ps input budget (Lane port budgets,
Derivation), where only the lane's own slack hid it. Lane 7's ``wr_data``
arrived 430 ps later than with the fix.

``flow/bobbin_tpf/band_regions.tcl`` now fences the 91 flip-flops and two clock
gates of each lane's band stage into an exclusive strip of eight rows, as wide
as the lane, right above it. The strip is about a quarter full. The long wire
now runs between the packer's output register and the band flop, both at the
top.

The comparison below was made before the scan stitching, the lane grid fix and
the placement repair. Both columns use the same netlist and lane views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (unfenced)
     - After (fenced)
   * - lane 7 band flops, mean x (lane centre 546.3 um)
     - 175.6 um
     - 527.5 um
   * - lanes with band flops over 40 um from the lane
     - 5
     - 0
   * - worst slack into a lane's ``wr_data``
     - +350.4 ps
     - +768.5 ps
   * - worst setup
     - -50.9 ps
     - -42.9 ps
   * - total negative slack
     - -73.0 ps (3 endpoints)
     - -147.9 ps (5 endpoints)
   * - worst hold
     - +10.9 ps
     - +11.1 ps
   * - placed cells, of them buffers
     - 23,658, 6,193
     - 23,716, 6,251
   * - global route, gcell edges over capacity
     - 9 (9 tracks)
     - 3 (4 tracks)

The failing endpoints were scan feed-throughs in both columns, so the fence
neither caused nor cured them.

Lanes off the track grid
------------------------

The first detailed route stopped at once, with no access point on every pin of lanes
1, 3, 5 and 7. The lanes stood on the site grid (0.054 um) with a pitch of
72.36 um, which is 1,507.5 M5 pitches, so every other lane sat half a track
off and its M5 pins had no access point. The floorplan now puts each lane on
the least common multiple of the site and the M5 pitch (0.432 um). The pitch
is 72.576 um, the channels are 10.21 um, and the right edge's margin is
7.20 um.

Congestion
----------

The congestion map is hottest in the packer's compaction network in the left
arm, and along the band's lower edge, where the stripe bus drops into the
lanes. A global route of the placed database, run in a scratch session with
the router's default adjustment of 25% on M2 to M7, left 4 gcell edges over
their adjusted capacity by 4 tracks in all, each with free tracks left.
Utilisation is low in both areas, so we see no reason to change the floorplan.

Early sign-off
--------------

Both runs end in SIGNOFF PARTIAL with no failed check. On the placed DEF:

::

   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 54 s
   PASS  exceptions   3 of 3 items passed, 54 s
   PASS  sdc          24 of 24 items passed, 55 s
   figures: timed_endpoints=20847 exceptions=15 excepted_endpoints=410 max_delays_ns=1

On the netlist, placement is not applicable and 11,787 endpoints are timed,
since the flip-flops have no scan pins yet. The placed run is the stricter of
the two. It also found the crossing exceptions that covered scan links, which
the route record describes.

Not checked
-----------

- Every slack above is with ideal clocks at SS alone. Hold was not looked at
  in the fast corner at this stage.
- The congestion figures come from a trial global route, not from the flow's
  routing step.
- The depth 2 and 3 runs were placed only once each.
