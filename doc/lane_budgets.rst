Lane port budgets
=================

Every port of ``tpf_lane`` is registered on both sides of the boundary. The
lane captures each input in a flip-flop after at most a few gates and drives
each output straight from a flip-flop, and the top level does the same in the
band above the lane row, in the bonding controller and at its own pins. A
budget therefore splits one ``clk_core`` or ``clk_phy`` cycle of 1,000 ps
between the top's wire and the lane's short path to or from its register.

The delays count from the mean clock arrival at the lane's own registers
(``at_mean_arrival`` in the constraints). The top has to deliver the lane's
clock pins so that the lane's registers are clocked with its own, which the
lane's timing views show as the clock latency of each arc.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``rst_core_n``, ``wr_en``, ``wr_data``, ``wr_frame_end``, ``wr_desc``
     - clk_core
     - 400 / 20
     -
   * - ``wr_space``
     - clk_core
     -
     - 400 / 10
   * - ``rst_phy_n``, ``bond_lane_id``, ``bond_cmd``
     - clk_phy
     - 400 / 20
     -
   * - ``bond_stripe_ready``, ``bond_phy_ready``
     - clk_phy
     -
     - 400 / 10
   * - ``phy_ready``
     - clk_phy
     - 500 / 20
     -
   * - ``phy_tx_data``
     - clk_phy
     -
     - 450 / 10
   * - ``scan_en``
     - clk_core and clk_phy
     - 400 / 20
     -
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk_core
     - 400 / 20
     - 400 / 10
   * - ``scan_in[1]``, ``scan_out[1]``
     - clk_phy
     - 400 / 20
     - 400 / 10

Every input is driven by a BUFx4_ASAP7_75t_L and every output loads 4 fF.
``bond_lane_id`` is tied off at the top, but it feeds the ``clk_phy`` block
encoder, so it is timed as a ``clk_phy`` input.

Derivation
----------

The longest wire at the top is about 400 um, from the bonding controller in
the middle of the band to lane 0 or lane 7. The stripe bus registers sit in
the band right above each lane and are shorter. We take these figures from
the slow corner (SS, 0.63 V, 100 C, LVT):

- DFFHQNx1 clock to output: 49 ps.
- One 100 um repeater stage of M5: a BUFx4 driving 17 fF takes 61 ps, and
  the wire (19.3 ohm and 0.17 fF per um) adds about 17 ps, so 78 ps a stage.
- DFFHQNx1 setup: 23 ps.

An input launched at the top reaches the lane's pin after
49 + 4 x 78 = 361 ps, or 379 ps with the 5% late derate. We round it to
400 ps. The lane keeps 1,000 - 400 - 30 (setup uncertainty) = 570 ps for its
input buffer, its own wire of under 90 um and its setup.

An output leaves the lane's flip-flop and pin inside the lane's share. The top
then needs 4 x 78 + 23 = 335 ps, or 352 ps derated, so the output delay is
400 ps and the lane keeps 570 ps for its clock-to-output and its wire.

The PHY ports leave the top its own budgets at the die's pins, 350 ps on
``phy_tx_data`` and 400 ps on ``phy_ready``. Between the lane's bottom edge
and those pins the top has its port buffer and under 20 um of wire, for which
we allow 100 ps. The lane's budgets are therefore 450 ps on ``phy_tx_data``
and 500 ps on ``phy_ready``, which still leaves the lane 520 ps and 470 ps.

The minimum delays guard hold at the fast corner without any credit for
wire. An input can arrive as early as the top register's clock to output,
24 ps at FF, less the 5% early derate, so 20 ps. An output must stay stable
past the hold time of the top's register, 8 ps at FF, rounded up to 10 ps.

Result at placement
-------------------

At placement, with estimated wires and ideal clocks, the lane meets setup at
SS with OCV derates by 166 ps. Its worst path runs from ``wr_en`` at 400 ps
through the word count update to ``u_buffer.word_count[8]``. The slack and
the budgets must be checked again once the clock tree is built, since the
lane's insertion delay then moves every port path.

Speed grade 1.2 GHz
-------------------

At 833.3 ps the budgets are derived again for ``tpf_lane_1200``
(``constraints/grade_1200/tpf_lane_flow.sdc``, ``signoff/tpf_lane_1200.toml``)
from the share of each port that the top takes on its layout. The driving
cell and the 4 fF load stay as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
     - Left to the lane (ps)
   * - ``rst_core_n``, ``wr_en``, ``wr_data``, ``wr_frame_end``, ``wr_desc``
     - clk_core
     - 250 / 20
     -
     - 553
   * - ``wr_space``
     - clk_core
     -
     - 400 / -10
     - 403
   * - ``rst_phy_n``, ``bond_lane_id``, ``bond_cmd``
     - clk_phy
     - 500 / 20
     -
     - 303
   * - ``bond_stripe_ready``, ``bond_phy_ready``
     - clk_phy
     -
     - 500 / -10
     - 303
   * - ``phy_ready``
     - clk_phy
     - 525 / 0
     -
     - 278
   * - ``phy_tx_data``
     - clk_phy
     -
     - 575 / -10
     - 228
   * - ``scan_en``
     - clk_core and clk_phy
     - 400 / 0
     -
     - 403
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk_core
     - 650 / 0
     - 675 / -10
     - 153 / 128
   * - ``scan_in[1]``, ``scan_out[1]``
     - clk_phy
     - 650 / 0
     - 675 / -10
     - 153 / 128

The lane's share is the period less the budget and the 30 ps setup
uncertainty.

Derivation at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~

With 400 ps on the write port the lane's ``wr_en`` path would fail by
7.7 ps, since it had +159.0 ps at 1.0 GHz. The write inputs do not need
400 ps. Their stripe-bus registers are fenced into an 8-row strip of the
band right above each lane, so a write input runs at most about 60 um to
the lane's top edge. That is one repeater stage after the register, 49 + 78
= 127 ps, or 133 ps derated. Two clock effects add to it, and the lane's own
run sees neither:

- the band's ``clk_core`` registers are clocked later than the lane's;
- the top's part of the lane's clock path, about 250 ps, carries the 10%
  spread between the early and the late derate, less what reconvergence
  gives back on the shared part.

With them the top's share comes to about 150 ps, and the shares measured
below are 99 to 144 ps. On the released layouts lane 1's ``wr_en`` leaves
its band register, clocked late at 390.0 ps, and is captured by a lane
register clocked early at 323.8 ps, with 38.7 ps given back by
reconvergence. We take 250 ps. ``rst_core_n`` comes from a register of the
same band and takes the same budget.

The other budgets were set from the top's shares measured on the grade's
earlier layouts, with some margin:

- ``phy_ready`` reaches the lane from its die pin, whose own budget is
  400 ps, through the top's port buffer and under 20 um of wire. The top took
  up to 488 ps of it, and the budget is 525 ps.
- ``phy_tx_data`` leaves the top 350 ps at its die pins. The top took up to
  533 ps, and the budget is 575 ps.
- The bonding inputs run from the controller's command register and the
  reset registers in the band to the far lanes. The top took up to 477 ps,
  and the budget is 500 ps. ``bond_lane_id`` is tied off and shares it.
- ``bond_phy_ready`` runs from the lane's top edge to the controller's
  ``phy_ready_q`` registers, which stand above lanes 1 and 2. The top took up
  to 472 ps from lane 6, and both bonding outputs take 500 ps like the
  inputs.
- A chain's input and output cross the top to a die pin with its own budget
  of 400 ps in and 450 ps out. About 140 ps of buffered wire from lane 3 to
  the left edge and the lane's clock offset from the top's mean come on top.
  The top took 607 to 632 ps on the first layouts and up to 642 ps at
  ``scan_out`` on a later one, and the budgets are 650 ps in and 675 ps
  out.
- ``scan_en`` is held by case analysis in both of the sign-off's modes, so
  its budget serves only the flow's repair across the lane's 1,622 scan
  enables. It stays at 400 ps, since at 650 ps the lane came out of that
  repair at -25.4 ps (``runs/grade_1200_closure.rst``, round 5).

The shares move with the top's layout. The top's sign-off times the lanes by
their views and counts the die pins' budgets from other reference registers
than the flat timing does (``design_review.rst``, G8), and the top's repair
sees only its own run. Each rebuild of the top therefore moves the lane
ports' shares by up to about 70 ps. Wider budgets (600 ps on the bonding
inputs, 550 ps on the bonding outputs and a -10 ps minimum on ``scan_in``)
failed the flat timing by 30.8 ps at SS and 6.8 ps at FF
(``runs/grade_1200_closure.rst``, round 8). The budgets stay as tabled, and
the chip is held by its flat timing.

The minimums follow the die pins and the top's registers. ``phy_ready``,
``scan_in`` and ``scan_en`` come from die pins, whose minimum is 0 ps,
through port buffers that earn no credit, since repair may size or move
them. Their minimum is therefore 0 ps. On release 1.0's layouts the top
delivered ``phy_ready`` 4.9 ps after the lanes' clock at FF, against the
20 ps that the lane assumed, and the flat hold margin was 2.0 ps
(``design_review.rst``, G4). An output must stay stable past the hold time
of the top's register, 8 ps at FF, which is a -10 ps minimum output delay
(G6). The write inputs and the bonding inputs come from the top's registers
and keep 20 ps.

Measured shares
~~~~~~~~~~~~~~~

``make grade-edge-timing`` measures what the top takes of each budget on the
grade's layouts. ``flow/common/lane_edge_timing.tcl`` first times the
lane alone with its mode constraints and records the worst slack through
each port. It then times the top with every lane copy as gates, each with
the lane's parasitics, as the flat timing does, and takes the worst slack
through the same pin of every copy. The top's share of a budget is the
budget at which the lane's own run would show the flat slack, that is the
budget plus the lane's slack less the flat slack. It holds the top's wire
and gates, the skew between the top's registers and the lane's, and the
derate on the top's part of the lane's clock, less the reconvergence
credit. The margin is what the budget leaves. Minimums are read the same
way at FF. A negative margin there means that the lane's own hold check
assumed an input arriving later, or a hold requirement at the top ending
earlier, than the top's layout gives. The script reads the budgets from the
lane's SDC, so the table follows any change to them.

The table comes from ``make grade-edge-timing`` on the layouts of run
``release_2_0`` (commit 9ee3689, whose layouts are those of 32ce672), with setup at SS and hold
at FF in func. Each figure is the worst pin over all eight lanes. The last
column is the same script on release 1.0's final layouts with release 1.0's
constraints. A share does not depend on the budget, so the columns compare
directly.

.. list-table:: Top's share of each lane budget (ps)
   :header-rows: 1

   * - Port
     - Budget max
     - Share at SS
     - Margin
     - Flat slack
     - Budget min
     - Share at FF
     - Margin
     - Release 1.0 share at SS
   * - ``wr_en``
     - 250
     - 99.5
     - 150.5
     - 252.5
     - 20
     - 34.4
     - 14.4
     - 116.1
   * - ``wr_frame_end``
     - 250
     - 113.7
     - 136.3
     - 321.7
     - 20
     - 23.2
     - 3.2
     - 114.2
   * - ``wr_data``
     - 250
     - 144.1
     - 105.9
     - 569.3
     - 20
     - 31.7
     - 11.7
     - 163.7
   * - ``wr_desc``
     - 250
     - 118.7
     - 131.3
     - 594.6
     - 20
     - 21.6
     - 1.6
     - 134.5
   * - ``rst_core_n``
     - 250
     - 121.6
     - 128.4
     - 594.8
     - 20
     - 26.8
     - 6.8
     - 144.2
   * - ``wr_space``
     - 400
     - 144.5
     - 255.5
     - 526.8
     - -10
     - 2.1
     - 12.1
     - 193.9
   * - ``rst_phy_n``
     - 500
     - 142.3
     - 357.7
     - 573.4
     - 20
     - 37.4
     - 17.4
     - 162.7
   * - ``bond_cmd``
     - 500
     - 520.0
     - -20.0
     - 187.1
     - 20
     - 59.3
     - 39.3
     - 659.2
   * - ``bond_stripe_ready``
     - 500
     - 307.2
     - 192.8
     - 355.5
     - -10
     - 4.5
     - 14.5
     - 489.7
   * - ``bond_phy_ready``
     - 500
     - 491.7
     - 8.3
     - 167.7
     - -10
     - 6.4
     - 16.4
     - 555.9
   * - ``phy_ready``
     - 525
     - 479.6
     - 45.4
     - 196.7
     - 0
     - 9.4
     - 9.4
     - 514.9
   * - ``phy_tx_data``
     - 575
     - 511.4
     - 63.6
     - 167.3
     - -10
     - 14.1
     - 24.1
     - 539.8
   * - ``scan_in[0]`` (clk_core)
     - 650
     - 583.7
     - 66.3
     - 81.6
     - 0
     - 11.0
     - 11.0
     - 696.9
   * - ``scan_in[1]`` (clk_phy)
     - 650
     - 559.7
     - 90.3
     - 122.1
     - 0
     - -2.6
     - -2.6
     - 676.5
   * - ``scan_out[0]`` (clk_core)
     - 675
     - 638.1
     - 36.9
     - 57.2
     - -10
     - 9.6
     - 19.6
     - 671.2
   * - ``scan_out[1]`` (clk_phy)
     - 675
     - 659.1
     - 15.9
     - 36.9
     - -10
     - 39.2
     - 49.2
     - 708.8

``bond_lane_id`` is tied off at the top and ``scan_en`` is held by case
analysis in both modes, so no path crosses either at the lane's edge.

The write port and ``rst_core_n`` keep 106 to 151 ps of their 250 ps, and
1.6 to 14.4 ps above their minimum. The smallest minimum margins are at
lane 4's ``wr_desc`` (1.6 ps) and ``wr_frame_end`` (3.2 ps). The worst
``wr_en`` pin, lane 1's, is reached 97 ps after its band register's clock
edge. On release 1.0's layouts the worst was lane 3's, reached 86 ps after a
clock edge at 471.7 ps, with the capture at 401.0 ps.

Every other port but ``bond_cmd`` holds its budget. The smallest setup
margins are at ``bond_phy_ready`` (8.3 ps, lane 6) and at the scan outputs
(15.9 ps at lane 3's ``scan_out[1]``, 36.9 ps at lane 3's ``scan_out[0]``).
At FF every minimum but that of ``scan_in[1]`` holds.

``bond_cmd`` takes 520.0 ps of its 500 ps at lane 7. It runs from
``u_bond_ctrl.cmd[1]``, which stands at x 286 um above lane 3, to lane 7 at
x 517 to 579 um, and reaches the lane's pin 487 ps after the register's clock
edge. The top's run, which times the lane by its view, has +187.2 ps on this
path, so the top's repair does not shorten it. The chip passes with
+187.1 ps flat, since the lane's own slack through the port is 207.1 ps, but
a lane change that used the whole budget would fail the chip by 20 ps.

At FF the top delivers lane 7's ``scan_in[1]`` 2.6 ps before the lane's mean
clock, against the 0 ps minimum that the lane assumes. It comes from the die
pin ``scan_in[15]`` through the top's port buffer. The lane's own hold there
is +15.6 ps and the flat hold +13.0 ps, so a lane change that used the whole
minimum would fail hold by 2.6 ps.

Both are left as measured, and the flat timing holds the chip
(``design_review.rst``, G7). Placing the controller's command register and
the scan input buffers by a placement hook, or a top repair that sees flat
timing, would remove them. Neither is made.

On release 1.0's layouts the same script gives flat slacks of 444.4 ps at
``wr_en``, 215.0 ps at lane 7's ``bond_cmd`` and 148.4 and 127.8 ps at the
scan outputs, the last two as in release 1.0's own flat timing report.
There ``bond_cmd``, both bonding outputs, both PHY ports and every scan port
took more than its release 1.0 budget.

``make grade-edge-timing`` reads the lane's and the top's final netlists and
SPEF in ``build/tpf_lane_1200`` and ``build/bobbin_tpf_1200`` and stops if a
layout or SPEF is missing, so the table can be measured again on any rebuild.

Spare-cell base (release 2.1)
-----------------------------

The base keeps the grade's budgets. Its lane is laid out again with four
spare groups, and its own slacks through the ports at these budgets stay
positive at SS and FF, so no budget had to move.

The base's top holds its own share of every port within the lane's budget.
Its synthesis and repair see the lane through budget views
(``scripts/budget_views.py``), written from the lane's real views by
``make base-budget-views``. The lane level of
``flow/common/lane_edge_timing.tcl`` first records the lane's own setup and
hold slack through each port with its ports at their budgets, at SS and at
FF. Each view then moves the port's arcs by those slacks: an input's setup
constraint grows by the setup slack and its hold constraint by the hold
slack, and an output's clock-to-output delay grows by the setup slack in the
slow view and shrinks by the hold slack in the fast view. A top that meets
timing against these views therefore uses no more of a port than its
budget leaves. Every hold move carries 10 ps more, because hold through a
port reads worse in the flat chip than in the top's run with the lane's
view. Sign-off, the flat timing and the hand-off read the lane's real views.

``make base-edge-timing`` runs the share table on the base's final layouts in
strict mode, which fails on any share over its budget or under its minimum
at either corner unless ``constraints/spares_2_1/edge_allow.txt`` names the
port with a reason. On run ``release_2_1`` (commit 5368273) every setup and
hold budget of the 16 port groups held at SS and at FF, and the allow list
named none that missed. ``bond_cmd`` takes 361.8 ps of its 500 ps, against
520.0 ps on release 2.0's layouts, and lane 7's ``scan_in[1]`` arrives
39.9 ps after the lane's clock at SS and 18.8 ps at FF, against 2.6 ps
before it. ``phy_ready`` keeps the least: 478.8 ps of 525 ps at SS and
8.9 ps above its 0 ps minimum at FF.

The closure rounds (``runs/spares_2_1_closure.rst``) show how close the die
pins' ports run. With the trial lane of the first rounds, ``phy_ready``'s
minimum missed by 2.7 ps at FF in each of three attempts, and a fourth,
which moved the die pin's budget in the top's repair, held it but moved the
shares of ``phy_tx_data`` and the scan ports by up to 70 ps, as G8 of
``design_review.rst`` foretells. The released top, built on the released
lane, holds them all.

The table below is written by ``scripts/edge_table.py`` from the SS and FF
summaries of ``make base-edge-timing`` on the layouts of run ``release_2_1``.
Each figure is the worst pin over the eight lanes.

.. list-table:: Top's share of each lane budget on the base's layouts (ps), run release_2_1
   :header-rows: 1

   * - Port
     - Clock
     - Budget
     - Share SS
     - Share FF
     - Flat setup SS
     - Minimum
     - Equivalent SS
     - Equivalent FF
     - Flat hold FF
   * - ``bond_cmd``
     - clk_phy
     - 500
     - 361.8
     - 211.6
     - 347.2
     - 20
     - 99.8
     - 56.6
     - 54.1
   * - ``bond_phy_ready``
     - clk_phy
     - 500
     - 340.7
     - 202.9
     - 324.4
     - -10
     - 80.8
     - 40.0
     - 80.8
   * - ``bond_stripe_ready``
     - clk_phy
     - 500
     - 326.5
     - 179.2
     - 340.7
     - -10
     - 73.4
     - 35.4
     - 76.7
   * - ``phy_ready``
     - clk_phy
     - 525
     - 478.8
     - 447.2
     - 190.8
     - 0
     - 17.7
     - 8.9
     - 26.7
   * - ``phy_tx_data``
     - clk_phy
     - 575
     - 559.9
     - 465.7
     - 117.7
     - -10
     - 66.3
     - 25.2
     - 61.7
   * - ``rst_core_n``
     - clk_core
     - 250
     - 145.3
     - 73.8
     - 563.4
     - 20
     - 81.4
     - 43.6
     - 44.7
   * - ``rst_phy_n``
     - clk_phy
     - 500
     - 200.3
     - 101.6
     - 517.4
     - 20
     - 91.5
     - 43.6
     - 39.4
   * - ``scan_in``
     - clk_core
     - 650
     - 623.1
     - 520.6
     - 55.9
     - 0
     - 73.3
     - 37.7
     - 54.4
   * - ``scan_in``
     - clk_phy
     - 650
     - 575.4
     - 517.3
     - 107.4
     - 0
     - 39.9
     - 18.8
     - 34.6
   * - ``scan_out``
     - clk_core
     - 675
     - 636.0
     - 574.4
     - 67.0
     - -10
     - 27.8
     - 16.6
     - 37.7
   * - ``scan_out``
     - clk_phy
     - 675
     - 640.9
     - 577.3
     - 66.4
     - -10
     - 92.3
     - 43.0
     - 77.5
   * - ``wr_data``
     - clk_core
     - 250
     - 166.8
     - 82.4
     - 545.8
     - 20
     - 82.4
     - 42.6
     - 43.2
   * - ``wr_desc``
     - clk_core
     - 250
     - 182.0
     - 99.3
     - 530.7
     - 20
     - 78.3
     - 40.9
     - 39.9
   * - ``wr_en``
     - clk_core
     - 250
     - 121.7
     - 63.0
     - 262.9
     - 20
     - 81.0
     - 42.8
     - 47.8
   * - ``wr_frame_end``
     - clk_core
     - 250
     - 113.2
     - 62.2
     - 319.9
     - 20
     - 78.3
     - 39.3
     - 45.5
   * - ``wr_space``
     - clk_core
     - 400
     - 201.4
     - 110.1
     - 476.5
     - -10
     - 60.0
     - 30.4
     - 58.3
