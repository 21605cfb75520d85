ECO 1 on release 1.0's top
==========================

Release 1.1 holds a ``phy_ready`` drop in the bonding controller until the
next slot that tests the link. The change was made as an ECO on release
1.0's routed and filled top (its ``5_route.odb``), by
``flow/bobbin_tpf/eco1.tcl`` through ``make eco-stage``, and signed off as
level ``bobbin_tpf_eco1``. The lane was not touched.

Cone
----

The link condition is one OR tree of the controller's inverted registered
copies: ``_18970_`` (OR3, ``~phy_ready_q[6]``, ``~phy_ready_q[7]``,
``~link_enable_q``) feeds ``_18971_`` (OR4, with ``~phy_ready_q[0]``,
``~phy_ready_q[1]`` and ``_18969_``, the OR of bits 2 to 5), whose output is
the inverted link condition that every decision reads. The next value of
the state register, reset included, is on the D inputs of ``state[0]`` and
``state[1]``. The stage finds both gates from ``link_enable_q``'s output and
stops unless the other five inputs trace back to exactly the eight
``phy_ready`` copies.

::

   ECO cone: _18970_ (OR3x1_ASAP7_75t_L) and _18971_ (OR4x1_ASAP7_75t_L), 5 phy_ready nets
   ECO: 5 cells added, 0 removed, 0 resized, 0 moved; 48 fill cells taken out and 3 placed anew; 16 nets routed again

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Function
   * - ``u_bond_ctrl.ready_dropped$_DFF_P_``
     - SDFHx1
     - the flag, on ``clknet_leaf_14_clk_phy``, in chain 21
   * - ``eco1_flag_inverter``
     - INVx1
     - the flag's true value from the flop's inverted output
   * - ``eco1_link_enable_gate``
     - OR2x2
     - ``~link_enable_q | flag``, into ``_18970_`` in place of ``~link_enable_q``
   * - ``eco1_phy_ready_gate``
     - OR5x1
     - any ``phy_ready`` copy low, from the tree's five other inputs
   * - ``eco1_flag_next_gate``
     - OA22x2
     - (next state not down) and (flag or any ``phy_ready`` low)

No cell was removed, moved or resized: ``_18970_`` still forms the link
condition, now from the masked enable. The 48 fill cells in a window of
6 um by five rows around the middle of the cells that the new ones join were
taken out, every other cell was locked, and the new cells were legalised
into the freed sites; 43 fill cells then filled the gaps again. The flag
joined chain 21 between ``stripe_left[1]`` and ``stripe_started``, with no
added link wire, so the chain holds 160 flip-flops. Of the 16 nets that
lost their wires, the router closed them in two passes (8 violations, then
none) and then reported the 73 pin-to-blockage markers at the notch's
register pins that release 1.0's route reports too.

Before and after
----------------

Release 1.0 is run ``release_1_0`` (commit 22bfe10), and the ECO is run
``release_1_1`` (commit 9ffb17a), both ``make signoff`` in a fresh clone. In
``release_1_1`` the rebuilt release 1.0 top came out byte for byte equal to
``release_1_0``'s final DEF, and the ECO layout equal to the one of the
working runs ``eco1_layout_try1`` and ``eco1_func_try``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup slack, SS
     - +0.120 ns
     - +0.120 ns
   * - hold slack, FF
     - +0.009 ns
     - +0.009 ns
   * - static IR drop, VDD / VSS
     - 0.674% / 0.597%
     - 0.674% / 0.597%
   * - power
     - 392.824 mW
     - 392.826 mW
   * - DRC violations (201 windows)
     - 0
     - 0
   * - placed cells
     - 33,882
     - 33,887
   * - cell area
     - 4,327.87 um2
     - 4,328.63 um2
   * - wire length
     - 325,783 um
     - 325,811 um
   * - port skew
     - 8.8 ps
     - 9.0 ps
   * - flat hold at FF, own check
     - +2.0 ps
     - +2.1 ps

The frozen check against release 1.0's final DEF passed with its seven
netlist exceptions and one clock-tree exception, and gave cells_added 5,
cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 20. The
router rewired four nets beside the 16 it was given. Equivalence of the ECO
netlist with the synthesis of the patched RTL was proved with nothing
undecided, and the rtl check passed. Gatesim passed 24 of 24 runs, the
mutant draw was caught in full (30 of 30, 20 of 20), and both planted faults
failed their checks.

::

   SIGNOFF PASS bobbin_tpf_eco1: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       8 of 8 items passed, 116 s
           note: netlist: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  faults       2 of 2 items passed, 135 s
   drop/VDD  0.67386 % (at most 1.2), 4.72 mV at load_slew15760 (218.808, 1.35)
   drop/VSS  0.59743 % (at most 1.2), 4.18 mV at load_slew11067 (151.497, 2.16)
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

What failed on the way
----------------------

- The first stage run stopped at ``global_route -start_incremental``
  (GRT-0010), since the new cells were not placed when routing began to
  follow the edits. They are now placed at their start point as they are
  created.
- A new net named like a new cell (``eco1_ready_dropped_next``) made the
  sign-off's netlist reader refuse the netlist. Nets and cells now have
  names of their own.
- Building the ECO's abstract through a second make of the top's abstract
  rules recursed, since both rule sets named the same file. The ECO rule is
  now left out inside that make.
- A make run in the project's tree, before the build folder's dates had been
  set after a fresh checkout, began to rebuild release 1.0's top and emptied
  its results folder. The folder was restored from the release build and no
  result of it was used.
