Spare-cell base, first layouts to sign-off
==========================================

We took the base's two levels from the grade's sources to signed-off layouts
in seven rounds. A round rebuilds the lane or the top with
``make base-lane-handoff`` or ``make base-top-final base-top-handoff``, about
one and ten minutes, and each idea was judged on the routed top with the lane
port share table (``flow/common/lane_edge_timing.tcl``) rather than at
placement, since the shares only show in flat timing with both levels'
parasitics. Trial tops were built in a folder of their own
(``BASE_TOP_BUILD=build/bobbin_tpf_1200_spares_try``). Round 4's settings are
the released design.

.. image:: bobbin_tpf_1200_spares_routed.png

Round 1: the lane's tie nets
----------------------------

The first base lane named each group's tie net after its tie cell
(``spare_core0_tie``). The routed netlist then held a net and a cell of one
name, which the sign-off's netlist reader refused, and the extraction left
the four nets without parasitics::

   ERROR rtl  ... Cannot add cell `\spare_core0_tie' because a signal with the same name was already created
   fail SS: 4 of 7481 loaded nets have no or partial parasitics (unrouted or open?): spare_core0_tie, ...

The net is now ``spare_<group>_low``. The lane then passed every check but
its record, with setup +22.6 ps at SS and hold +13.9 ps (the grade lane:
+15.6 and +13.8 ps).

Round 2: the top's side margins
-------------------------------

The first top insertion stopped at ``spare_side0``: the rows beside lane 0
are 5.56 um wide between the core edge and the lane's halo, and a small
group is 5.83 um. A group that no row can hold in one run now goes into two
runs in nearby rows, its flip-flops with the tie cell and its gates. The
insertion's further groups then met 36 of the PHY port's output buffers that
global placement had left under the lanes, where no row has room; those are
passed over, since legalisation moves them into the channels. The top came
out with 39 groups and needed no further group.

Round 3: the top with budget views
----------------------------------

The top's repair first saw the lane's budget views with the setup arcs moved
at SS and the hold arcs at FF (``scripts/budget_views.py``). The sign-off
passed every check but ``levels`` and ``record``, which wait for the lane's
record: setup +23.7 ps at SS, hold +12.3 ps at FF, IR drop 0.88% of 1.2%,
440.8 mW. The share table showed the two misses of release 2.0 closed, and a
new one on ``phy_ready``'s minimum:

.. list-table:: Lane port shares, release 2.0 against round 3 (ps)
   :header-rows: 1

   * - Port
     - Budget
     - Release 2.0
     - Round 3
   * - ``bond_cmd`` at SS
     - 500
     - 520.0
     - 340.8
   * - ``scan_in[1]`` minimum at FF
     - 0
     - -2.6
     - +8.0
   * - ``phy_ready`` minimum at SS
     - 0
     - above 0
     - -4.5
   * - ``phy_ready`` minimum at FF
     - 0
     - above 0
     - -3.2

Rounds 4 to 7: ``phy_ready``'s minimum
--------------------------------------

Each die pin ``phy_ready[n]`` reaches lane n's ``phy_ready`` through its port
buffer and a hold buffer alone. In the top's own run with the lane's view,
hold through it read 4.3 ps with the budget view, 29.6 ps with the real view,
while the flat chip read 12.6 ps: the two runs reference the die pin's budget
to different registers (``doc/design_review.rst``, G8).

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - ``phy_ready`` minimum, SS / FF
     - Other shares
   * - 4
     - budget views move setup and hold arcs at both corners, hold by 10 ps more
     - -4.5 / -2.7
     - all held
   * - 5
     - the repair takes the die's ``phy_ready`` budget 20 ps early at its minimum
     - -3.8 / -1.1
     - all held; the repair left the top's own hold at -20.2 ps, since a buffer would break the same path's setup in its view
   * - 6
     - as round 5, and 30 ps early at its maximum
     - +34.3 / +13.8
     - ``phy_ready`` setup 555.5 of 525
   * - 7
     - 17 ps early at both ends, the measured gap
     - +20.5 / +10.2
     - ``phy_tx_data`` 644.4 of 575, ``scan_out[1]`` 689.2 of 675, ``scan_in[0]`` minimum -6.0

Round 7 moved the shares of the other die-pin ports by up to 70 ps, as G8
foretells. We released round 4's settings, with no flow constraint of the
base's own, and listed ``phy_ready``'s minimum in ``signoff/pending`` and in
the share table's allow list with round 4's figures, in commit 5368273.

Released layouts
----------------

The listing rested on round 4's trial top, which was built on the lane of
round 1. The lane rebuilt from the release commit closed at +29.0 ps of setup
against round 1's +22.6 ps (cell area 1,108.4 against 1,137.9 um2), with its
groups at the same places. We did not trace which change to the insertion
script between the two moved the lane. Its budget views changed with it, and
the top built on them held every share. The tree's rebuild at
four threads and the release run at eight gave byte-equal final DEFs at both
levels.

.. list-table:: ``phy_ready`` and the die-pin ports on the released layouts (ps, ``make base-edge-timing``)
   :header-rows: 1

   * - Port
     - Budget or minimum
     - SS
     - FF
   * - ``phy_ready`` share
     - 525
     - 478.8
     - 447.2
   * - ``phy_ready`` minimum
     - 0
     - +17.7
     - +8.9
   * - ``phy_tx_data`` share
     - 575
     - 559.9
     - 465.7
   * - ``scan_in[1]`` minimum
     - 0
     - +39.9
     - +18.8
   * - ``bond_cmd`` share
     - 500
     - 361.8
     - 211.6

The release run printed ``EDGE STRICT: ... 32 setup and hold budgets of 16
port groups held`` at both corners and no ``EDGE ALLOWED`` line, so the
pending row and the allow list's line were removed after the run. No build
input changed with them. Flat timing on the released layouts gives +36.6 ps
of setup at SS and +13.0 ps of hold at FF.
