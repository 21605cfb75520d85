Speed grade 1.2 GHz, first layouts to sign-off
==============================================

We took the grade's two levels from release 1.1's sources to signed-off
layouts at 833.3 ps in eight rounds, each a full rebuild of the lane and the top
by ``make grade-lane-handoff grade-top-handoff THREADS=8``. A round of both
levels takes about five minutes to the final GDS, so each idea was judged on
a routed layout and on flat timing rather than at placement alone. Round 7
is the released design.

.. image:: bobbin_tpf_1200_routed.png

Round 1: the lane's pins moved
------------------------------

The first grade lane placed its own pins, as release 1.0's flow does. Its pin
order came out different (``phy_tx_data[0]`` at x 21.696 um against
29.292 um), and the top places its PHY pins under the lane's, so the top's
bottom strip filled with PHY wires running sideways::

   [INFO GRT-9010] 3935 gcell edges exceed the adjusted capacity by 10392 tracks
   violation type: Horizontal congestion ... net:phy_tx_data[13] ...
   capacity:25 usage:35 congestion:10  bbox = (8.5500, 0.0000) - (9.1200, 0.5700)

The grade lane now places every signal pin where release 1.0's lane has it,
from a table that ``scripts/lane_pins.py`` writes from release 1.0's final
DEF (``flow/tpf_lane_1200/release_1_0_pins.csv``). The overflow fell to six
edges, and the top's pins, stripe bus and band stand as in release 1.0.

Round 2: the top closes, flat timing does not
---------------------------------------------

With release 1.0's pins the top met timing with the lanes' views: +42.5 ps
at SS on the packer's compaction (``a_nulls`` to ``b_data``), which release
1.0's delays would have missed by 46 ps. Repair got there by sizing and SLVT
(SLVT 12.7% of the top's final cells against 2.8% in release 1.0). The flat
timing of the same layouts gave +0.5 ps::

   scan_out[7] (output)   672.3  671.7    0.5 (MET)
   u_lane3/u_gearbox.residue[51]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  107.8  461.3
   u_lane3/scan_out_1_buffer/Y (BUFx4_ASAP7_75t_L)                   70.7  532.0

The lane drove its last chain flop's output from an SDFHx1 at 102 ps of slew,
because its own budget on ``scan_out`` (400 ps) left it 230 ps of slack. The
top's real share of that port is its 450 ps die budget, about 140 ps of
buffered wire from lane 3 to the left edge and the lane's clock offset from
the top's mean, about 625 ps. ``make grade-edge-timing`` then measured every
lane port on these layouts. The top took more than the lane's budget on the
bonding inputs (477 ps at lane 7), ``phy_tx_data`` (522 ps) and the scan ports
(607 to 632 ps), and at FF delivered ``scan_in`` 12.9 ps after the lane's
clock against the 20 ps minimum the lane assumed.

Rounds 3 to 6: the lane's budgets follow the top
------------------------------------------------

We set each lane budget from the top's measured share with some margin (see
``doc/lane_budgets.rst``): bonding inputs 500 ps, ``phy_ready`` 525 ps,
``phy_tx_data`` 550 ps, scan ports 650 ps, 0 ps minimum on inputs from die
pins and -10 ps on every output. Round 5 also gave ``scan_en`` 650 ps, which
broke the lane::

   ECO before: worst setup -36.1 ps, worst hold 12.3 ps
   u_buffer.in_desc[21]$_DFF_P_/SE (SDFHx3_ASAP7_75t_L)  832.40  868.51  -36.11 (VIOLATED)

``scan_en`` is held in both of the sign-off's modes, so its budget only
drives the flow's repair across the lane's 1,622 scan enables. Round 6 put it
back to 400 ps. The lane's repair sized the last chain flops, and the flat
worst setup rose to +52.5 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Lane setup / hold
     - Top setup / hold (views)
     - Flat setup SS / hold FF
     - Overflow
   * - 1
     - release 1.0's flow
     - +122.0 / -
     - -
     - -
     - 3,935 edges
   * - 2
     - release 1.0's lane pins
     - +116.7 / +13.5
     - +42.5 / +14.0
     - +0.5 / +10.4
     - 6 edges
   * - 3
     - lane ``scan_out`` 625 ps
     - +76.1 / -
     - -
     - +39.6 / +2.3
     - -
   * - 4
     - lane ``scan_in`` minimum 0 ps
     - +76.6 / +14.7
     - -
     - +44.3 / +8.7
     - -
   * - 5
     - budgets from the shares, ``scan_en`` 650 ps
     - -25.4 / +8.9
     - -
     - +44.4 / +7.3
     - -
   * - 6
     - ``scan_en`` 400 ps
     - +21.9 / +13.9
     - +52.5 / +12.6
     - +52.5 / +12.6
     - 1 edge
   * - 7
     - bonding outputs 500 ps, ``phy_tx_data`` 575 ps, ``scan_out`` 675 ps
     - +17.5 / +14.2
     - see ``release_2_0``
     - +36.9 / +4.1
     - 2 edges
   * - 8
     - bonding inputs 600 ps, outputs 550 ps, ``scan_in`` minimum -10 ps
     - +11.2 / +9.2
     - -
     - -30.8 / -6.8
     - 3 edges

Figures in ps. Lane and top figures of rounds 2 and 6 are the sign-off's;
those of rounds 1, 3, 4, 5, 7 and 8 are the lane ECO stage's extracted slack
before its repair, or after it in round 5. Flat figures come from
``make grade-flat-timing``.

Rounds 7 and 8: the shares move with the layout
-----------------------------------------------

Measured on round 6's layouts, the top still took more than three budgets:
472 ps of ``bond_phy_ready``'s 400 ps (lane 6 to the controller above lane 2),
533 ps of ``phy_tx_data``'s 550 ps and 642 ps of ``scan_out``'s 650 ps. Round
7 gave the bonding outputs 500 ps, ``phy_tx_data`` 575 ps and ``scan_out``
675 ps (commit 32ce672). Its own layouts then moved the shares again:
``bond_cmd`` rose from 455 to 520 ps against its 500 ps, because the
controller's command register was placed elsewhere, and lane 7's
``scan_in[1]`` arrived 2.6 ps before the lane's mean clock at FF. Flat
timing still passed, +36.9 ps at SS and +4.1 ps hold at FF.

Round 8 raised the bonding inputs to 600 ps and the outputs to 550 ps and
gave the scan inputs a -10 ps minimum. Its flat timing failed::

   FLAT SS func: setup WNS -30.8 ps, TNS -40.4 ps; hold WNS 22.2 ps, TNS 0.0 ps
   FLAT FF func: setup WNS 152.0 ps, TNS 0.0 ps; hold WNS -6.8 ps, TNS -6.8 ps

   u_lane0/scan_out_1_buffer/Y (BUFx6f_ASAP7_75t_SL)   28.3  409.4
   output1212/Y (BUFx2_ASAP7_75t_L)                    27.1  436.5
   hold9976/Y ... hold18098/Y (ten hold buffers)               675.4
   scan_out[1] (out)                                           675.8

The lane had sized its chain output faster, and the top, timing the lane by
its view, found hold short at the die pin ``scan_out[1]`` and added ten hold
buffers there. The top's run counts the die pins' budgets from the mean
clock of its own registers and of the lanes' clock pins, and the flat run
from the mean of the registers themselves, which include the lanes' own. In
the grade these references stand 30 to 50 ps apart, so a path that one run
holds can fail in the other (``doc/design_review.rst``, G8). The top's repair
sees only its own run, so each rebuild moves the lane ports' shares by up to
about 70 ps.

We went back to round 7, which rebuilds to the same layouts byte for byte
(flat +36.9 and +4.1 ps again). Its two overruns are left in the budget
table as measured, with the flat slack that the chip keeps on those paths.

Result
------

Round 6 gave SIGNOFF PASS at both grade levels (lane +21.9 / +13.9 ps, top
+52.5 / +12.6 ps, top IR drop 0.85% on VDD and 0.76% on VSS). Round 7 is the
design of commit 32ce672. The fresh clone's run ``release_2_0`` signs it off
at commit 9ee3689, which changes only the scan chain trace of the own checks
(``runs/release_2_0.rst``). No RTL change was needed: the packer's
compaction closes by sizing and Vt.

Not checked here: the first whole sign-off of the top (round 2) read
layouts that round 3 rebuilt while it ran, so its verdict is not counted.
