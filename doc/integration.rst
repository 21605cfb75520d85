Integration notes
=================

``bobbin_tpf`` is one hard block for the chip's debug subsystem. The chip
carries one instance. These notes give what chip integration needs beyond
the ports and formats of ``interface.rst``.

Views
-----

``make`` builds the hand-off views under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Lane partition
     - Top level
   * - GDS
     - ``build/tpf_lane/views/tpf_lane.gds``
     - ``build/bobbin_tpf/views/bobbin_tpf.gds``
   * - LEF
     - ``build/tpf_lane/views/tpf_lane.lef``
     - ``build/bobbin_tpf/views/bobbin_tpf.lef``
   * - Liberty, SS, TT and FF
     - ``build/tpf_lane/views/tpf_lane_{SS,TT,FF}.lib``
     - ``build/bobbin_tpf/views/bobbin_tpf_{SS,TT,FF}.lib``
   * - netlist, SPEF, SDC
     - ``build/tpf_lane/views/tpf_lane.{v,spef,sdc}``
     - ``build/bobbin_tpf/views/bobbin_tpf.{v,spef,sdc}``

``make lane-handoff top-handoff`` writes them.

Each Liberty view is written in a session with one corner loaded, from an SDC
without ``set_driving_cell``, so the fast view carries the fast clock to
output. Timing through the register files rests on their typical-only view
and is an estimate.

Two limits of the top's views are open. The abstract LEF is the L's bounding
rectangle, blocked on every layer, so it also blocks the notch meant for the
debug access controller. The timing models leave out exceptions that end on
the reset synchronisers, so the reset ports carry hold and setup arcs that
the SDC does not time, which is pessimistic.

Clocks and resets
-----------------

- ``clk_core`` and ``clk_phy`` are 1.0 GHz and ``clk_reg`` 100 MHz, all
  mutually asynchronous. No clock is generated inside the block.
- All three must run during a reset. The minimum reset lengths are in
  ``interface.rst``. ``rst_core_n`` and ``rst_phy_n`` act alike, so either can
  be driven from the chip's trace reset.
- At power-up ``rst_core_n`` and ``rst_phy_n`` must stay low until at least
  three ``clk_reg`` cycles after ``rst_reg_n`` falls (``interface.rst``).
  Later resets need only the minimum lengths.
- The block holds its own reset synchronisers, so the resets may be driven
  asynchronously.

Pins and floorplan
------------------

- The outline is an L with the notch at the upper right for the debug access
  controller. Sizes are in ``plan.rst``.
- Trace input, ``clk_core``, ``rst_core_n`` and the scan pins of chains 0 to
  7, 16 to 19, 21 and 22 are on the left edge. The scan pins of chains 8 to 15
  (lanes 4 to 7) and 20 are on the right edge, level with the band above the
  lanes. Each PHY lane's pins are on the bottom edge beneath its lane, in
  SerDes lane order, with ``clk_phy`` and ``rst_phy_n`` between lanes 3 and 4.
- The register port with ``clk_reg`` and ``rst_reg_n`` is on the notch's two
  edges near its inner corner, facing the debug access controller.
- Signals use M1 to M7. M8 and M9 carry the block's power mesh only.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``trace_*`` inputs
     - clk_core
     - arrive 400 ps after the clock
   * - ``trace_tready``
     - clk_core
     - 450 ps are left outside
   * - ``phy_ready``
     - clk_phy
     - arrive 400 ps after the clock
   * - ``phy_tx_data``
     - clk_phy
     - 350 ps are left outside
   * - ``reg_*``
     - clk_reg
     - 5 ns each way

Budgets count from the mean clock arrival at the block's port registers. At
``INPUT_DEPTH`` 1, ``trace_tready`` is one gate from flip-flops, and at 2 and
3 it is a flip-flop output.

Power
-----

The static IR-drop limit of 2% per rail is shared as 0.8% inside each lane
and 1.2% at the top. The macros are assumed to draw 5 mW each, an estimate of
the abstract model. The chip's bumps feed the block's M9 mesh.

Test
----

- Full scan with 23 chains, one clock domain each (see the table).
  ``scan_en`` must be low in functional mode.
- Shift runs at 100 MHz on all three clocks with the resets held inactive.
  The longest chain holds 923 flip-flops, so a full load takes 923 shifts.
- The chains invert at every flip-flop, since the kit's scan flip-flop has
  only an inverted output.
- A shift simulation with ``models/fakeregfile_64x64.v`` needs
  ``+regfile_unchecked``, because the model's read check holds in functional
  mode only.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Pins
   * - 0, 2, 4, 6 (lanes 0 to 3)
     - ``clk_core``
     - 699
     - left edge
   * - 1, 3, 5, 7 (lanes 0 to 3)
     - ``clk_phy``
     - 923
     - left edge
   * - 8, 10, 12, 14 (lanes 4 to 7)
     - ``clk_core``
     - 699
     - right edge
   * - 9, 11, 13, 15 (lanes 4 to 7)
     - ``clk_phy``
     - 923
     - right edge
   * - 16 to 19
     - ``clk_core``
     - 841 each
     - left edge
   * - 20
     - ``clk_core``
     - 841
     - right edge
   * - 21
     - ``clk_phy``
     - 159
     - left edge
   * - 22
     - ``clk_reg``
     - 163
     - left edge
