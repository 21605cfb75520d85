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
