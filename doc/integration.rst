Integration notes
=================

``bobbin_tpf`` is one hard block for the chip's debug subsystem. The chip
carries one instance. These notes give what chip integration needs beyond
the ports and formats of ``interface.rst``.

These notes are for release 2.0, the 1.2 GHz speed grade, and for release
1.1. Release 1.1's top level is release 1.0's layout with ECO 1
(``plan.rst``, ECO 1), which kept every port, pin and the outline. Release
2.0 lays out both levels again with release 1.1's function and keeps release
1.0's ports, pins and outline. The notes of release 1.0 therefore still hold
except where a section says otherwise, and the grade's changes are collected
under Release 2.0. Release 2.1, the grade's production base with spare
cells, and release 2.2, a fix in the metal layers of release 2.1's top, have
sections of their own.

The pin and clock tables are generated from the final layouts and stand in
``pins.rst`` and ``clocks.rst``. The committed ones come from the layouts of
run ``release_1_1``, with the top taken from the ECO layout (``make
eco-integration-tables DOC_UPDATE=1``). ``make integration-tables
DOC_UPDATE=1`` writes them from release 1.0's layouts. Without
``DOC_UPDATE`` both targets write under the build folder, so a layout can
be compared with the committed tables first. The grade's tables are
``pins_1200.rst`` and ``clocks_1200.rst`` (Release 2.0).

Views
-----

``make handoff`` gathers every view of the newest release, 2.2, into
``build/handoff`` and lists each file with its size and hash in
``build/handoff/handoff.txt``, with the commit it was built from and any
tracked file that differed from that commit. The lane is release 2.1's
(``make base-lane-handoff`` writes its views into
``build/tpf_lane_1200_spares/views``), and ``make eco2-handoff`` writes the
ECO top's into ``build/bobbin_tpf_1200_eco2/views`` and its abstract into
``build/bobbin_tpf_1200_eco2/abstract``. Release 2.2 adds the top's spare
list marked used and free (``bobbin_tpf/bobbin_tpf_spares.csv``) and the
changed-mask list (``bobbin_tpf/bobbin_tpf_changed_masks.csv``), and its
mode constraints carry the ECO's own bound from the hold bit to the sticky
bit. ``make handoff`` stops if a view is missing or older than the final
layout it was written from, or if the top's layout is older than the lane's.
``make handoff-2.1`` writes release 2.1's views into ``build/handoff_2_1``
and ``make handoff-2.0`` release 2.0's into ``build/handoff_2_0``, from the
build folders of those levels in the same way.

``make handoff-1.1`` writes release 1.1's views the same way into
``build/handoff_1_1``, the top from the ECO layout, and ``make handoff-1.0``
writes release 1.0's into ``build/handoff_1_0``. A folder that last held
another release is written anew. The paths below hold in all three.

.. list-table::
   :header-rows: 1

   * - View
     - Lane partition
     - Top level
   * - GDS
     - ``tpf_lane/tpf_lane.gds``
     - ``bobbin_tpf/bobbin_tpf.gds``, with the lanes merged
   * - LEF abstract
     - ``tpf_lane/tpf_lane.lef``
     - ``bobbin_tpf/bobbin_tpf.lef``
   * - Liberty at SS, TT and FF
     - ``tpf_lane/tpf_lane_{SS,TT,FF}.lib``
     - ``bobbin_tpf/bobbin_tpf_{SS,TT,FF}.lib``
   * - netlist
     - ``tpf_lane/tpf_lane.v``
     - ``bobbin_tpf/bobbin_tpf.v``, each lane an instance of ``tpf_lane``
   * - SPEF
     - ``tpf_lane/tpf_lane.spef``
     - ``bobbin_tpf/bobbin_tpf.spef``
   * - SDC of each mode
     - ``tpf_lane/tpf_lane_{func,shift}.sdc``
     - ``bobbin_tpf/bobbin_tpf_{func,shift}.sdc``

The kit's extraction rules hold one process corner, so one SPEF of each
level serves SS, TT and FF. It is extracted from the final DEF with the
kit's cut resistances and equals the sign-off command's own extraction. The
SDC of each mode is read on the final layout with its parasitics and written
back, so the port budgets, which count from the mean clock arrival at the
port registers, stand resolved against the built tree and the file needs no
helper procedures. The kit gives the register file ``fakeregfile_64x64`` no
layout, so its cells stay empty in the GDS of both levels, and the chip
takes its LEF and Liberty from the kit.

Each Liberty view is written in a session with one corner loaded, from an SDC
without ``set_driving_cell``, so the fast view carries the fast clock to
output. ``scan_en`` is left free, so one view holds the functional arcs and
the scan checks that shift needs. Timing through the register files rests on
their typical-only view and is an estimate.

The timing model drops exceptions that name an endpoint, so the bounds into
the reset synchronisers would come out as setup and hold arcs. When the top's
views are written, ``constraints/bobbin_tpf_model.sdc`` is read after the
mode's constraints and takes the three reset ports out of the model. They
carry only their capacitance and transition limit. The lane's resets come
from the top's synchronisers in their own clocks, so their checks stay.
``make check-views`` checks both rules.

Pins and floorplan
------------------

The outline is an L with the notch at the upper right for the debug access
controller. Its corners are (0, 0), (586.24, 0), (586.24, 92.61),
(100.00, 92.61), (100.00, 169.83) and (0, 169.83) in um, and the sizes are
derived in ``plan.rst``. Every signal pin is on one of five edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - left, x = 0
     - M4, M6
     - trace port, ``clk_core``, ``rst_core_n``, ``scan_en``, scan chains
       0 to 7, 16 to 19, 21 and 22
   * - right, x = 586.24
     - M4
     - scan chains 8 to 15 (lanes 4 to 7) and 20, level with the band above
       the lanes
   * - bottom, y = 0
     - M5
     - each lane's ``phy_tx_data`` word and ``phy_ready`` bit beneath its
       lane in SerDes lane order, ``clk_phy`` and ``rst_phy_n`` between lanes
       3 and 4
   * - notch, x = 100.00
     - M4
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``
   * - notch, y = 92.61
     - M5
     - ``reg_ack``, ``reg_rdata``

The register port sits at the notch's inner corner, facing the debug access
controller. Note that its pins stop 0.1 um short of the notch edges, where
every other signal pin reaches its edge, so the controller's wires must reach
0.1 um into the L. ``pins.rst`` gives every pin shape with its layer, centre
and size, the buses in summary, and the same for the lane.

Signals use M1 to M7. M8 and M9 carry the block's power mesh only, and the
supply pins are the M9 straps (see Power). The lane's signal pins are on M5
at its top and bottom edges, and its supply pins are M6 straps over the whole
lane.

Abstract
--------

The top's LEF is written by ``make top-abstract`` from the final database.
SIZE is the L's bounding box, 586.24 by 169.83 um, and every pin keeps the
shape and layer it has in the layout, VDD and VSS on M9 included. The
obstructions are the L itself, as two rectangles, on M1 to M9, so the notch
is free on every layer.

Each of the 73 register pins stands 0.1 um inside a notch edge, so its
layer is left open along the pin's track from the pin's inner end to the
edge, 0.072 um wider than the pin on either side. That is the widest
spacing of M4 and M5, and the router takes an obstruction for a wide shape.
With a narrower opening, or none, global routing found no access to the
pins. The script proves every opening against the layout and stops on a
block wire between a pin and the edge. Routing blockages on M4 and M5 keep
the block's own wires out of that strip, since one re-routed top ran a wire
end 0.023 um past the ``rst_reg_n`` pin.

The kit's technology LEF has no OVERLAP layer, so placement checks take the
SIZE rectangle for the outline and report a block in the notch as an
overlap. With an OVERLAP layer in the chip's technology LEF, the abstract
also carries the L on it, and the placement check then passed.

The block's M8 and M9 straps end 0.5 um short of the notch edges, but the
abstract blocks both layers to the edge. Wide M8 and M9 shapes need 1.0 um,
so a block in the notch 0.5 um from ours must keep its own M8 and M9 0.5 um
back from its edge.

``make top-abstract-readback`` reads the abstract back into a chip-level
floorplan with a stand-in for the debug access controller
(``tests/cases/abstract``), 485.74 by 76.72 um, placed 0.5 um from both
notch edges, and routes the 73 register port nets between them.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Overlapping shapes
     - Nets routed
     - Violations
   * - outline with pin openings
     - 0
     - 73 of 73, straight M4 and M5 wires, 46 um
     - 0
   * - bounding box on every layer
     - 82
     - 0, global routing fails
     - not reached

Clocks
------

- ``clk_core`` and ``clk_phy`` are 1.0 GHz (1.2 GHz in release 2.0) and
  ``clk_reg`` 100 MHz, all mutually asynchronous. No clock is generated
  inside the block.
- Each clock port drives one tree that reaches the top's flip-flops and,
  for ``clk_core`` and ``clk_phy``, those inside all eight lanes.
- ``clocks.rst`` gives the insertion delay at each clock port per corner,
  to every flip-flop of the clock and to the port registers of its
  interface, and the skew among those port registers. The chip's tree is
  balanced against the mean at the port registers (see Timing budgets).

We measure the insertion with ``flow/common/clock_report.tcl`` on the same
flat setup as the flat timing check. Both netlists are read, each lane copy
takes the lane's SPEF under its instance, and the top's functional SDC is
applied with the trees propagated. The run fails if a clock has no flip-flop
or no port register, or if a driver with a load has no parasitics. Derates
are removed, so the figures are nominal.

Resets
------

The minimum length of each reset, what each one does on its own and the
power-up order are specified in ``interface.rst`` (Resets). For integration:

- All three clocks must run during a reset, because every reset passes a
  synchroniser inside the block and then acts synchronously. The resets may
  be driven asynchronously.
- ``rst_core_n`` and ``rst_phy_n`` act alike, so either can be driven from
  the chip's trace reset.
- A data-path reset acts only after its synchronisers. Beats that the trace
  source sees accepted in the five ``clk_core`` cycles after ``rst_core_n``
  or ``rst_phy_n`` falls are lost, and a stripe cut by the reset has no
  TRAILER, so the receiver must drop it.

The reset ports carry no clocked check, and the chip times no path to them.
Each reset passes a two-flop synchroniser in every domain, so its arrival
against the clocks is free. The block bounds the path from each pin to the
first synchroniser stage to 1000 ps itself, and used the share below on the
layouts of run ``clean_signoff_1``:

.. list-table::
   :header-rows: 1

   * - Port
     - Kept by the chip
     - Used of the block's 1000 ps at SS
   * - ``rst_core_n``
     - low for 16 ns with both fast clocks running, and the power-up order
     - 115 ps
   * - ``rst_phy_n``
     - low for 16 ns with both fast clocks running, and the power-up order
     - 532 ps
   * - ``rst_reg_n``
     - low for 80 ns with ``clk_reg`` and ``clk_phy`` running
     - 25 ps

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

Release 2.0
-----------

Release 2.0 is a faster speed grade of the block. Its two levels,
``tpf_lane_1200`` and ``bobbin_tpf_1200``, are laid out again from release
1.1's function (the frozen RTL with the patches in ``eco/``) under the
constraints in ``constraints/grade_1200``. The ports, pins, pin order and
outline are release 1.0's, the abstract is made as release 1.0's with the
notch free, and scan has release 1.1's 23 chains on the same ports (see
Test).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
   * - ``clk_core``
     - 0.8333 ns (833.3 ps, 1.2 GHz)
     - 10 ns
   * - ``clk_phy``
     - 0.8333 ns (833.3 ps, 1.2 GHz)
     - 10 ns
   * - ``clk_reg``
     - 10 ns
     - 10 ns

The three clocks stay mutually asynchronous. Every bound on a crossing,
and the bound from each reset pin to its first synchroniser stage, is one
fast-clock period (833.3 ps) where release 1.0's is 1,000 ps. The top's
port budgets under Timing budgets are kept in ps, so the chip's side of
each interface is unchanged.

The Liberty views of both grade levels are written as release 1.0's: each
corner in a session of its own with only that corner loaded, from the
grade's constraints without ``set_driving_cell``, and for the top with
``constraints/bobbin_tpf_model.sdc`` read after them, so the reset ports
carry no check. The SDC of each mode in the hand-off is written back from
``constraints/grade_1200/bobbin_tpf_func.sdc`` and ``_shift.sdc`` (the
lane's from ``tpf_lane_func.sdc`` and ``tpf_lane_shift.sdc``) on the
grade's final layouts.

The lane's budgets follow the top's measured share of each port at the
grade's period (``constraints/grade_1200/tpf_lane_flow.sdc``, derived in
``lane_budgets.rst``, Speed grade 1.2 GHz). A block that replaces the lane
must meet these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``rst_core_n``, ``wr_en``, ``wr_data``, ``wr_frame_end``, ``wr_desc``
     - clk_core
     - 250 / 20
     -
   * - ``wr_space``
     - clk_core
     -
     - 400 / -10
   * - ``rst_phy_n``, ``bond_lane_id``, ``bond_cmd``
     - clk_phy
     - 500 / 20
     -
   * - ``bond_stripe_ready``, ``bond_phy_ready``
     - clk_phy
     -
     - 500 / -10
   * - ``phy_ready``
     - clk_phy
     - 525 / 0
     -
   * - ``phy_tx_data``
     - clk_phy
     -
     - 575 / -10
   * - ``scan_en``
     - both
     - 400 / 0
     -
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 650 / 0
     - 675 / -10

The write port's registers sit in the band right above each lane, so a
write input crosses only a short drop from the band. Inputs from die pins
(``phy_ready``, ``scan_in``, ``scan_en``) get no credit for the top's port
buffer, so their minimum is the die pin's own 0 ps, and every output holds
10 ps past the edge for the top register's hold time.

``make grade-integration-tables DOC_UPDATE=1`` writes the grade's pin and
clock tables, ``pins_1200.rst`` and ``clocks_1200.rst``, from the grade's
final layouts, with the clock report under the grade's functional
constraints. Without ``DOC_UPDATE`` they go under
``build/bobbin_tpf_1200/integration``. The target also reads release 1.0's
final layouts and stops unless the die outline of each level and every pin
shape, supply straps included, equal release 1.0's in layer, position and
size.

The figures under Resets, Power and Test and in the last section were
measured on releases 1.0 and 1.1 at 1.0 GHz. At the grade's clocks the top
draws 438.6 mW at the bench workload, with each lane at 51.9 mW, and its
static IR drop is 0.80% on VDD and 0.71% on VSS of 1.2%, the lane's 0.48% of
0.8% (run ``release_2_0``). The chain table under Test holds for the grade.

Release 2.1
-----------

Release 2.1 is the production base of the 1.2 GHz grade. Its two levels,
``tpf_lane_1200_spares`` and ``bobbin_tpf_1200_spares``, are release 2.0's
design laid out again with spare cells for later fixes in the metal layers
(``plan.rst``, Production base with spare cells). Ports, pins, pin order,
outline, clocks, timing budgets and the kinds of view are release 2.0's, and
the notes under Release 2.0 hold for it. The chip sees two changes: longer scan
chains and the spare cells themselves. The figures here come from run
``release_2_1`` (commit 5368273), the release layouts.

Scan chains of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :file: ../tests/scan/bobbin_tpf_1200_spares_chains.csv
   :header-rows: 1

The table is ``tests/scan/bobbin_tpf_1200_spares_chains.csv``, which the
base's scan flush compares with every chain it traces. Each lane chain gains
four flip-flops, the top's clk_core chains seven or eight, chain 21 gains 36
and chain 22 four. A full load takes 927 shifts (9.27 us at 100 MHz). Chains
17 and 19 now hold an even number of flip-flops and pass their data true,
where all of release 2.0's chains 16 to 20 invert. Patterns made for release
2.0 therefore do not fit release 2.1.

Spare cells
~~~~~~~~~~~

- Each lane holds four full groups, two with a clk_core pair and two with a
  clk_phy pair. The top holds 39 groups, 30 full and 9 small, with pairs on
  all three clocks. ``plan.rst`` tables a group's cells and where the groups
  stand, and ``make base-top-spare-image`` draws them on the routed top.
- Every cell is named ``spare_<group>_<cell>``. The net
  ``spare_<group>_low`` from the group's tie cell holds every gate input and
  both flip-flops' D, and the gate outputs are open.
- Gates and tie cells are FIXED in the DEF and dont_touch, and a fix clears
  dont_touch on the cells it takes. The flip-flops are free, and repair may
  have resized them or changed their Vt, so the spare list gives each
  cell's master.
- The spare flip-flops hang on ungated clock leaves and shift with the
  chains. They add 70 sinks to ``clk_core``, 68 to ``clk_phy`` and 4 to
  ``clk_reg`` across the top and the eight lanes.
- ``make base-spare-lists`` writes each level's spare list from its final
  layout, and only when the spare check passes, into
  ``build/tpf_lane_1200_spares/spares/spare_list.csv`` and
  ``build/bobbin_tpf_1200_spares/spares/spare_list.csv``. A row gives the
  instance, its master, its centre in um and, for a flip-flop, its clock,
  chain and position on the chain. The hand-off carries the lists as
  ``tpf_lane/tpf_lane_spares.csv`` and ``bobbin_tpf/bobbin_tpf_spares.csv``.
- A lane's groups lie inside the lane's abstract. A fix that uses them is a
  lane change, made in all eight copies, and every view of the lane is
  written again. A fix in the top's groups changes the top alone.
- A fix that uses a spare flip-flop leaves its scan link in place, so the
  chain table still holds. A pair used as a two-flop synchroniser takes the
  crossing exceptions of the block's other synchronisers (``set_max_delay``
  of one fast-clock period with ``-ignore_clock_latency`` and a false hold
  path), and its first stage is followed on its chain by the second.

Release 2.2
-----------

Release 2.2 adds ``READY_DROP``, bit 2 of ``LINK_STATUS``, which records a
``phy_ready`` drop that the link has already recovered from
(``interface.rst``, Ready drop status). It is made as ECO 2 on release 2.1's
routed top, level ``bobbin_tpf_1200_eco2``, in the base's spare cells. Every
base layer (cells, taps and fill) and every layer from ``V4`` up is release
2.1's, so only ``M1`` to ``M4`` and ``V1`` to ``V3`` are new masks. The lanes
are release 2.1's ``tpf_lane_1200_spares`` and are not touched. Ports, pins,
pin order, outline, clocks and timing budgets are release 2.1's, and the
notes under Release 2.0 and Release 2.1 hold for it. Their figures were
measured on the layouts of those releases, and these notes give none
measured on the ECO layout. Release 2.2 replaces release 2.1 for new
tape-outs.

The hand-off adds two lists to the views: the masks that differ from release
2.1's, from a per-layer comparison of the two top GDS files, and the top's
spare list with every spare marked used or free.

Software
~~~~~~~~

- Every read of ``LINK_STATUS`` clears bit 2, whatever the reader wanted from
  it. A driver that polls ``LINK_STATUS`` for the link state, for example
  while it waits for running after setting ``LINK_ENABLE``, must OR bit 2 of
  every read into a copy of its own and clear that copy once it has handled
  the drop. Otherwise one agent must own the register and be its only
  reader. Two readers, such as a driver and a debugger, split the drops
  between them, and each sees only the ones its own reads returned.
- Releases 1.0 to 2.1 read bit 2 as 0. A driver that compares the whole
  ``LINK_STATUS`` word with a value, such as 0xFF02 for a running link with
  every ``phy_ready`` high, must mask bit 2 first.
- A 1 means at least one drop since the previous read. It does not count
  the drops or name the lane, and the same read can show the link running
  with every ``phy_ready`` high again.
- A read served 12 or more ``clk_reg`` cycles (120 ns at 100 MHz) after a
  drop returns it. Software that makes a drop on purpose and then checks for
  it must wait that long before it reads.
- A ``phy_ready`` low while the link is down is not recorded. Software that
  takes a PHY down on purpose can avoid a report by writing ``LINK_ENABLE``
  to 0 first and waiting until the link state reads 0.

Resets
~~~~~~

- ``rst_reg_n`` clears bit 2. A drop before or during the register reset is
  not reported, and one within three ``clk_phy`` cycles after the end of the
  reset reaches ``clk_phy`` (the second or third ``clk_reg`` edge after
  ``rst_reg_n`` rises) may go unreported. A driver that resets the registers
  must therefore first read ``LINK_STATUS`` if it needs the drops until then.
  The first read after the reset waits for the register's first snapshot, as
  in every release, and returns the drops since the reset.
- ``rst_core_n`` and ``rst_phy_n`` do not clear bit 2, and a drop before a
  data-path reset is still reported after it. The link is down during a
  data-path reset, so the reset itself never reads as a drop.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

- The 23 chains and the chain table are release 2.1's. ECO 2's three
  flip-flops, a ``clk_phy`` spare pair and a ``clk_reg`` spare flip-flop,
  keep their scan links, but in capture they now load the record's state
  where release 2.1's spare flip-flops load 0, and the spare gates that ECO
  2 takes now carry logic. Patterns made for release 2.1 must therefore be
  made again on release 2.2's netlist.
- ECO 2 takes a ``clk_phy`` spare pair by the bonding controller, one
  ``clk_reg`` spare flip-flop by the register block and gates from the
  groups nearest its logic. ``plan.rst`` (ECO 2) gives each cell with its
  function. The used cells keep their names, places, masters and placement
  status, and every other spare is as in release 2.1. Three of the top's
  four ``clk_reg`` spare flip-flops stay free.

Power
-----

The supply is 0.7 V. Sign-off takes power and static IR drop at the kit's
typical corner (TT, 0.7 V), since neither ``signoff/bobbin_tpf.toml`` nor
its limits set another corner or voltage. At the workload of the top bench
the block draws 392.8 mW, of which the eight lanes take 372.8 mW (46.6 mW
each, from the lane's own run) and the top's own cells 20.0 mW. That is
561 mA on each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 straps
     - Current
     - Static drop, top
     - Static drop, lane
   * - VDD
     - 33
     - 561 mA
     - 0.67% (4.72 mV) of 1.2%
     - 0.43% (3.04 mV) of 0.8%
   * - VSS
     - 40
     - 561 mA
     - 0.60% (4.18 mV) of 1.2%
     - 0.36% (2.52 mV) of 0.8%

The limit of 2% per rail (14 mV) is shared as 1.2% at the top and 0.8%
inside each lane, since the two drops add. The lane's figures come from its
own run. The grid is derived in ``plan.rst`` (Power) and its runs are in
``runs/bobbin_tpf_power_grid.rst``.

The straps are 0.96 um wide and vertical, at a pitch of 18.144 um. Eight
VSS straps stand off that pitch, 2.06 um beside the VDD strap on each lane's
centre line, and ``pins.rst`` lists them all. The straps left of x = 100 run
up through the arm, and those to its right end below the notch.

Sign-off fed each rail at all of its M9 straps over their whole length, as
ideal sources, because ``signoff/bobbin_tpf.toml`` names no other source.
The chip's grid above M9 must therefore contact every strap at short
intervals along its length. M9 is thin (0.4 ohm a square, 0.42 ohm/um on a
strap), and the drop from the bumps to the straps, or along a strap between
two contacts, comes on top of the block's 2% and was not measured.

Test
----

- Full scan with 23 chains, one clock domain each, listed below. Chain
  ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` must be low
  in functional mode.
- Shift runs at 100 MHz on all three clocks with ``scan_en`` high and the
  three resets held inactive (high), as the shift mode's constraints set.
  The longest chain holds 923 flip-flops, so a full load takes 923 shifts
  (9.23 us).
- The kit's scan flip-flop has only an inverted output, so a chain with an
  odd number of flip-flops inverts. Chain 21 holds 160 from release 1.1 and
  passes its data true, where release 1.0's 159 inverted it.
- A shift simulation with ``models/fakeregfile_64x64.v`` needs
  ``+regfile_unchecked``, because the model's read check holds in functional
  mode only.

.. csv-table::
   :file: ../tests/scan/bobbin_tpf_chains.csv
   :header-rows: 1

The table is ``tests/scan/bobbin_tpf_chains.csv``, which the scan flush
compares with every chain it traces. The lane's scan check
(``flow/common/scan_check.tcl``) found the lane's two chains at 699 and 923
flip-flops on its final layout, and on release 1.1's final layout the top's
floorplan check followed every chain from its ``scan_in`` to its
``scan_out`` with the lengths above. Release 1.0's clock report counted
9,797 flip-flops on ``clk_core``, 7,543 on ``clk_phy`` and 163 on
``clk_reg``, and the ECO adds one on ``clk_phy``.

Estimates and what was left out
-------------------------------

- Each register file counts its Liberty power (5.5 mW at the workload) and
  an assumed 5 mW more, which ``signoff/tpf_lane.limits.toml`` sets under
  ``[power]`` (``macro_mw``). The register files thus take 42.0 mW of each
  lane's 46.6 mW and 336 mW of the block's 392.8 mW, and the current and IR
  figures above rest on that estimate.
- The register files have a typical view only. Their timing at the slow and
  fast corners is that view with a 10% cell derate
  (``constraints/tpf_lane_flow.sdc``).
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The top's static IR solver takes each lane's current at the middle of its
  M6 supply pins, so the drop along those pins is judged only by the lane's
  own run.
- Current density on the supply grid was not judged, and no dynamic drop
  was run.
- Each level is extracted on its own, and the flat runs read those SPEFs,
  so coupling between a top wire and a wire inside a lane is not modelled.
- Flat timing holds at FF with 2.0 ps of hold margin in both modes, on the
  path from ``phy_ready[3]`` into lane 3's ``bond_phy_ready`` flip-flop
  (2.2 ps for lane 4). The budget takes a minimum input delay of 0 from the
  mean clock arrival at the port registers, so the chip must not bring
  ``phy_ready`` earlier than that. The top's own run, which times the lanes
  by their views, reads 9.3 ps as its worst hold.
- The DRC deck ran on 201 of the top's 1,003 windows. The kit has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
