Bobbin-TPF design plan
======================

Bobbin-TPF is the trace port formatter of a server processor's debug
subsystem. It takes trace from the debug fabric on a 512-bit AXI4-Stream,
packs it into 2 KB frames and stripes each frame across eight bonded 64-bit
PHY lanes. It is built in ASAP7 at 1.0 GHz as one top level, ``bobbin_tpf``,
with eight copies of one hardened lane partition, ``tpf_lane``. Each lane
buffer holds 256 words of 64 bits on four ``fakeregfile_64x64`` two-clock
macros, 32 macros in all. The withdrawn ``fakeregfile_128x64`` shape is not
used anywhere. What is seen at the ports is specified in ``interface.rst``.

Data flow
---------

Top level, in data order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tpf_input_buffer``
     - clk_core
     - ``INPUT_DEPTH`` beats (1 to 3, default 1 in the RTL and the sign-off build) between the port and the packer
   * - ``tpf_frame_packer``
     - clk_core
     - drops null bytes, packs stripe words, cuts frames, writes descriptors
   * - ``tpf_stripe_bus``
     - clk_core
     - band register stage to the lanes and the ``wr_space`` return path
   * - ``tpf_bond_ctrl``
     - clk_phy
     - link state machine and the command broadcast to all lanes
   * - ``tpf_regs``
     - clk_reg
     - registers and the handshakes that carry settings and status

Lane partition, in data order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tpf_lane_buffer``
     - clk_core to clk_phy
     - 256-word data FIFO on four macros, 16-entry descriptor FIFO, prefetch
   * - ``tpf_lane_framer``
     - clk_phy
     - header, 32 data blocks and a trailer with CRC-32 per stripe
   * - ``tpf_lane_encoder``
     - clk_phy
     - 64b/66b sync bits and control block payloads
   * - ``tpf_lane_scrambler``
     - clk_phy
     - x^58 + x^39 + 1 over the payload, bypassed by TRAIN and AM
   * - ``tpf_lane_marker``
     - clk_phy
     - alignment markers with lane number and BIP-8
   * - ``tpf_lane_gearbox``
     - clk_phy
     - 66-bit blocks to 64-bit PHY words, one pause in 33 cycles

SRAMs, clock gates and synchronisers sit behind the wrappers
``tpf_sram_64x64``, ``tpf_clock_gate``, ``tpf_sync`` and ``tpf_reset_sync``.

The packer writes all eight lanes together, one stripe word (64 bytes) a
transfer. A frame is 32 stripe words, so each lane sees every frame as a
stripe of up to 32 words. ``trace_tlast`` never closes a frame. A close per
packet would cost a whole stripe on every lane, and single-beat packets would
then run at about one beat in 35 cycles. Frames close when full, or early
after the input has been idle.

Throughput
----------

Each lane carries 64 bits a ``clk_phy`` cycle. Three overheads reduce that:

- the gearbox pause, 32 blocks in 33 cycles,
- the stripe's header and trailer, 32 data blocks in 34,
- the alignment marker, one block in 4,096.

Eight lanes then carry 64 x 32/33 x 32/34 x 4095/4096 = 58.40 bytes a
cycle. The requirement of 7 beats in 8 cycles is 56 bytes a cycle, so the
margin is 4.3% with full frames. The reference model's test
``test_lane_capacity_margin`` counts the same figure from the command stream.

The lanes' figure is per ``clk_phy`` cycle and the input's per ``clk_core``
cycle, so the throughput and burst figures need ``clk_phy`` at least as fast
as ``clk_core`` to keep that margin. A slower ``clk_phy`` spends it, and at
56 / 58.40 = 0.959 times the ``clk_core`` frequency none is left. The top
bench measures throughput with ``clk_phy`` 0.3% slower than ``clk_core``,
inside the margin.

An early close costs the rest of its frame on the lanes, since every lane
pads its stripe to 32 words. Take a bursty input of ``B`` full beats then
``G`` idle cycles at 7/8 load, so ``B`` = 7\ ``G``. Each period needs
``ceil(7G/32)`` stripes of 34 slots, and the lanes offer 8\ ``G`` x 0.9694
slots. That holds for every ``G`` above 107, and fails at ``G`` = 69 (483
beats need 544 slots against 535). ``IDLE_CLOSE`` therefore has a minimum
and a default of 128 cycles.

Burst absorption
----------------

A 1,024-beat burst at one beat a cycle with the link running brings 64 bytes
a cycle against 58.40 drained, so each lane buffer grows by 1,024 x
(64 - 58.40) / 64 = 90 words. Add one stripe of 32 words that waits before
the first grant and about 10 words of synchroniser and loop delay, and the
peak is about 132 words. The lane asserts ``wr_space`` until 248 words are
stored, so ``trace_tready`` stays high through the burst at every
``INPUT_DEPTH``.

Flow control
------------

The lane raises ``wr_space`` while it has at least 8 free words and 8 free
descriptor entries. The loop through the stripe bus is 5 edges: the lane's
flag, the band register, the packer-side register, the packer's output
register and the lane's input register. A writer with a loop of ``d`` edges
may therefore leave the buffer at 256 - (8 - ``d``) words. At the top level
``d`` = 5 and the buffer stops at 253 words. The lane bench writes with
``d`` = 8 and measures the full 256.

Frame ends come at least 32 transfers apart with full frames, and early
closes at least 128 cycles apart, so 16 descriptor entries hold the eight
frames of a full buffer with the 8-entry reserve to spare. A one-byte frame
every two cycles cannot occur, because ``IDLE_CLOSE`` is at least 128.

Bonding loop
------------

The controller grants a stripe when every lane reports a complete stripe
that has not been sent. The loop from a lane's status flag to its next
registered read data is 5 ``clk_phy`` edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - What is registered
   * - 0
     - ``bond_stripe_ready`` in the lane
   * - 1
     - that flag at the controller's input
   * - 2
     - the controller's command
   * - 3
     - the command at the lane's input
   * - 4
     - the read address in the SRAM
   * - 5
     - the bank-muxed read data

The lane counts a stripe as sent when HEADER reaches it, at edge 3. A
stripe occupies 34 block slots, so the next grant decision comes at least 34
cycles after a HEADER, well after the lane's flag has followed it. The
prefetch queue usually holds the stripe's first words before the grant, so 5
edges is a bound and not the usual latency. The controller sits in the band
between lanes 3 and 4, so each wire of the loop crosses at most about 380 um
in its cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - input buffer, packer, stripe bus, lane write sides
   * - ``clk_phy``
     - 1.0 ns
     - bonding controller, lane read sides and transmit pipelines
   * - ``clk_reg``
     - 10.0 ns
     - registers

The clocks are mutually asynchronous. Every crossing goes through a
``tpf_sync`` or ``tpf_reset_sync``:

- the lane buffers' Gray write and read pointers, and the descriptor
  pointers, with the data held in the macros and the descriptor registers;
- the register handshakes, whose data is held while the request is high;
- the reset synchronisers.

Each crossing path carries ``set_max_delay`` of 1 ns with
``-ignore_clock_latency`` and a false hold path, named by its registers.

The register handshakes set how fast ``clk_core`` and ``clk_phy`` must be
against ``clk_reg`` for the 12-cycle rules of ``interface.rst``. A fast side
answers a change within three of its cycles (two synchroniser stages and the
flop that acts). At four times the ``clk_reg`` frequency that is 0.75 of a
``clk_reg`` cycle, so the register side samples each answer at its next edge
and acts two edges later, and a round trip takes 6 ``clk_reg`` cycles. Then:

- A status value is at most 10 ``clk_reg`` cycles old when its read
  completes (3 to its capture, 6 to the next capture and 1 to complete).
- A low cycle that just misses a launch reaches ``READY_DROP`` within 9.
- A setting written as its previous value is launched takes effect within 7.
- After a data-path reset the copy needs a second capture, which takes
  effect at most 9 ``clk_reg`` and 12 fast cycles after the reset port falls.
  At the ratio of four that is 12 ``clk_reg`` cycles after the fall, and so
  less after the reset ends. This case sets the ratio.

A slower fast clock lets an answer miss the next ``clk_reg`` edge, which
adds a cycle to each half of the handshake.

In ``shift`` all three clocks run at 100 MHz from their own ports,
``scan_en`` is high and the resets are held inactive. Chains are per clock
domain and end on no synchroniser's first stage. The flow reads one SDC with
``scan_en`` free, so hold on shift paths through clock gates is repaired.
The sign-off mode SDCs set ``scan_en`` by case analysis.

Resets
------

The two data-path resets are ANDed and crossed once into ``clk_core`` and
once into ``clk_phy`` at the top level. Equal register stages then carry them
to every lane, the packer and the controller, so all eight lanes and the
controller leave reset on the same ``clk_phy`` edge and stay in lockstep. A
crossing per lane would let one lane leave reset a cycle late, which no RTL
simulation and no timing check would show. The register reset is crossed
into ``clk_reg`` alone. The reset rules seen at the ports are in
``interface.rst``.

Settings cross from ``clk_reg`` by a four-phase handshake that runs
continuously, so a destination copy is sent again after a reset of either
side. After a data-path reset the link stays down and no frame closes early
until the first copy has arrived.

Power
-----

Static IR drop is 2% per rail with 5 mW per macro. We share it as 0.8%
inside the lane and 1.2% at the top, as the locked limits state. Each macro
draws 7.1 mA from its M4 supply pins. One stock M5 strap over a macro drops
about 6.0 mV through 18 V4 crossings, 0.86% against the lane's 0.8%, so the
lane has a macro grid with M5 straps at about 1 um pitch over each macro,
fed by M6 at about 2.7 um.

- Lane: M1 and M2 rails, M5 straps, M6 straps that are the lane's supply
  pins. Nothing above M6.
- Top: the same in its own area, M7 straps joining the lanes' M6 pins, and
  an M8 and M9 mesh for power only. Signals stop at M7.

Top grid
~~~~~~~~

Each lane draws 46.6 mW in its own sign-off run, 66.6 mA a rail at 0.7 V,
and the eight lanes draw 533 mA a rail against 28 mA for the top's own
cells. The sign-off solver takes a hardened block's current at the middle
of each of its supply pin shapes, so each of a lane's 22 VDD and 22 VSS M6
pins sinks 3.0 mA at the lane's centre line. The M9 straps are the supply
pins of the top and are fed along their whole length.

With M7 straps every 10.37 um, the nearest strap stood 2.9 um from a pin's
middle. The M6 pin (1.32 ohm/um at 0.288 um) then carried 2.7 mA over
2.9 um, 10.3 mV on its own, and M7 (0.74 ohm/um) and M8 between crossings
21.6 um apart added most of the rest of the 23.3 mV (3.34%) that the first
whole run showed. So the grid above M6 is laid out as one column over each
lane's centre line, and each pin's current climbs a via stack:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Placed
     - Drop at 3.0 mA a pin
   * - M6 (lane pins)
     - 0.288 at 2.7
     - the lane's own
     - VDD none, VSS 0.46 ohm to the two VSS straps, 1.4 mV
   * - V6
     - 28 cuts a crossing
     - every M6-M7 crossing
     - 0.29 ohm, 0.9 mV on VDD, half that on each VSS strap
   * - M7
     - 0.544, pairs at 12.10 (lane pitch over 6) with 0.15 spacing
     - VDD on the lane's centre line, VSS 0.69 either side, one pair in the
       middle of each channel, none within 5 um of a lane's edge
     - under 0.3 mV with a crossing at every pin pair
   * - V7
     - 42 cuts a crossing
     - every M7-M8 crossing
     - 0.20 ohm, 0.6 mV
   * - M8
     - 0.48 pairs at 2.7, 48 nm spacing
     - one pair over each VSS and VDD pin pair of the lanes
     - VDD none, VSS about 1 mV over 0.8 to 1.4 um
   * - V8
     - 36 cuts a crossing
     - every M8-M9 crossing
     - 0.18 ohm, 0.5 mV
   * - M9
     - 0.96 at 18.14 (lane pitch over 4), 0.5 spacing
     - VDD on the lane's centre line, VSS 1.46 and 2.06 um off it
     - none (fed along its length)

The estimate gives about 2 mV on VDD and 3 mV on VSS inside a lane, 0.3%
and 0.4%. M7 is held at the widest entry of its width table (0.544 um), and
M8 under 0.5 um, where its spacing stays at 40 nm. A strap that pdngen
draws on its own is dropped at the pattern's spacing, so the second VSS
strap on M9 keeps 1.1 um. An M7 strap just inside a lane's edge drew the
top's M6 strap below the lane up to its via, 39 nm from the lane, so no M7
strap stands within 5 um of a lane's edge. The same M7 pattern covers the
band and the arm. Over the band it takes 1.24 um of each 12.10 um pair pitch
and 0.69 um at each lane's centre, 11% of the M7 tracks, against 15% for the
earlier grid (7 pairs of 1.54 um a lane pitch). M5 and M6 keep their 5.4 um pitch in the top's own area, so the
stripe bus, the lane pins and the PHY outputs keep their tracks on M2 to M6.

With only the grid replaced on the routed layout of commit c657a33 (M7 at a
seventh of the lane pitch with a pair added in each channel), the drop fell
to 3.9 mV (0.56%) on VDD and 4.9 mV (0.71%) on VSS. The worst cells are then
the PHY output and hold buffers in the channels, fed through their rails and
the 5.4 um M5 and M6 straps. The lanes themselves read 1.9 mV and 2.9 mV.
On the layout built with this grid (M7 at a sixth of the lane pitch), the
drop is 4.5 mV (0.64%) on VDD and 4.3 mV (0.62%) on VSS, again at buffers in
the channels, and the lanes read 2.3 mV and 2.9 mV (``runs/``).

Size
----

The requirements' sizes are estimates: 20,000 instances a lane and 14,000 at
the top, about 174,000 placed in all. The first synthesis at the slow corner
gives far less, and we correct the plan to it rather than the design:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - First synthesis
     - Placed
   * - ``tpf_lane``
     - 20,000 + 4 SRAMs
     - 5,002 cells, 1,622 flip-flops
     - 5,807 (240 buffers, 565 taps)
   * - ``bobbin_tpf``, ``INPUT_DEPTH`` 1
     - 14,000
     - 17,445 cells
     - see ``runs/``
   * - ``bobbin_tpf``, ``INPUT_DEPTH`` 2
     - 14,000
     - 18,467 cells
     - 31,284 (6,154 buffers, 6,641 taps)
   * - ``bobbin_tpf``, ``INPUT_DEPTH`` 3
     - 14,000
     - 19,235 cells
     -

``INPUT_DEPTH`` is the only size lever, and depth 1 comes nearest the
planned 14,000, so it is the default. The top is 25% over its estimate, since
the packer's compaction network alone takes about 6,000 cells and the kit's
flip-flop has only an inverted output. The lane is a quarter of its estimate,
so its outline is 62.4 um square rather than 89 um, and the top's L shrinks
with it (see Floorplan). The whole design is then about 77,000 placed
instances rather than 174,000. The figures come from the lane flow's first
run and the top flow's first runs at each depth, before the input buffer's
reset change, which adds a flip-flop.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - lane outline
     - 62.37 x 62.37 (core 60.21 square)
     - four macros in two columns at the core's left and right edges, pins
       facing inwards; write side at the top, read register and prefetch
       queue between the columns, transmit pipeline along the bottom
   * - top bounding box
     - 586.24 x 169.83
     -
   * - notch, upper right
     - 486.24 x 77.22
     - the debug access controller, not ours (38% of the box)
   * - lane row
     - 8 lanes at a 72.576 um pitch, 10.21 um channels
     - lane 0 at the left, along the bottom edge; the pitch puts every lane's
       pins on the M5 tracks
   * - band
     - about 584 x 28
     - stripe-bus stages, the packer's last stage at the left end, the
       bonding controller in the middle
   * - left arm
     - about 99 x 76
     - input buffer, packer, registers at the inner corner

The lane is sized at 52% utilisation from the netlist with scan flip-flops.
Lane pins for the write port, bonding, clocks, resets and scan are on its top
edge and the PHY port on its bottom edge. At the top, trace pins,
``clk_core``, ``rst_core_n`` and the scan pins of chains 0 to 7, 16 to 19,
21 and 22 are on the left edge, the scan pins of lanes 4 to 7 and of chain 20
on the right edge beside the band, each lane's PHY
pins on the bottom edge beneath it in lane order, ``clk_phy`` and
``rst_phy_n`` in the channel between lanes 3 and 4, and the register pins
with ``clk_reg`` and ``rst_reg_n`` on the notch's two edges near its inner
corner.

Implementation
--------------

- Vt: LVT for flip-flops, clock buffers and most logic, SLVT for at most 28%
  of instances.
- Full scan with synchronous resets. Flip-flops are swapped for scan
  flip-flops after the floorplan and stitched by placement. Wide load-enabled
  registers are clock gated through ``tpf_clock_gate`` with ``scan_en`` on the
  test enable.
- The lane is hardened first and written as LEF and Liberty for SS, TT and
  FF, each corner in its own session. The top uses these views and is also
  timed flat with each lane's netlist and parasitics.

ECO 1 (release 1.1)
-------------------

Release 1.1 adds the ready-drop flag to ``tpf_bond_ctrl``
(``eco/10_bond_ctrl.patch``). We change release 1.0's routed and filled top
in place rather than run the flow again, so every other cell, wire and clock
buffer keeps its place. ``flow/bobbin_tpf/eco1.tcl`` edits the route stage's
database (``make eco-stage``), and the flow's final stage, the GDS merge,
extraction and views follow as for release 1.0 (``make eco-final``, ``make
eco-handoff``). The patched RTL is synthesised with the top's own script only
as the reference for equivalence. It gives 17,488 cells and 4,528 registers,
against 17,544 and 4,527 for release 1.0 by the same log's count.

The cone
~~~~~~~~

In release 1.0 the link condition is one OR tree of the inverted registered
copies of ``link_enable`` and the eight ``phy_ready`` bits. Gate ``_18970_``
(OR3x1) takes ``~phy_ready_q[6]``, ``~phy_ready_q[7]`` and
``~link_enable_q``, and feeds ``_18971_`` (OR4x1) with ``_18969_`` (the OR of
``~phy_ready_q[2]`` to ``[5]``), ``~phy_ready_q[0]`` and ``~phy_ready_q[1]``.
Its output is ``~link_up``, which the decision logic reads. The state
register's next value, reset included, is the D input of ``state[0]`` and
``state[1]``.

The flag's set term needs "any ``phy_ready`` low", which the tree does not
bring out, so one gate rebuilds it from the tree's five ``phy_ready`` inputs.
The flag then masks ``~link_enable_q`` at the tree's input, which gives
``link_enable_q & (&phy_ready_q) & ~ready_dropped`` at the tree's output with
no other gate touched. Its clear comes from the state's next value, which is
down in a reset, so the flag needs no reset term of its own.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Width (um)
     - Function
   * - ``u_bond_ctrl.ready_dropped$_DFF_P_``
     - SDFHx1
     - 1.350
     - the flag (QN gives ``~ready_dropped``)
   * - ``eco1_flag_inverter``
     - INVx1
     - 0.162
     - the flag's true value
   * - ``eco1_link_enable_gate``
     - OR2x2
     - 0.324
     - ``~link_enable_q | ready_dropped``, into ``_18970_`` in place of
       ``~link_enable_q``
   * - ``eco1_phy_ready_gate``
     - OR5x1
     - 0.432
     - any ``phy_ready`` copy low
   * - ``eco1_flag_next_gate``
     - OA22x2
     - 0.540
     - ``(state_next[0] | state_next[1]) & (ready_dropped | any low)``, the
       flag's D

No cell is removed. Every cell of the old cone is still in use, since
``_18970_`` still forms the link condition, now with the masked enable. None
is moved or resized.

Placement
~~~~~~~~~

Release 1.0 has no spare cells, so the ECO changes the base layers at its new
cells and cannot be made in the metal layers alone. The five cells take
2.808 um of row (0.27 um rows). They start at the middle of the five cells
that they join (``link_enable_q``, ``_18970_``, ``_18971_`` and the two state
flip-flops, near x 156 um, y 75 um). The 48 fill cells (FILLER and DECAP)
within 3.0 um in x and 0.7 um in y of that point, a window 6 um wide and five
rows high, are taken out. Every other cell is locked, and the new cells are
legalised into the freed sites. The rows there are not full, so the fill of
the window holds the 2.808 um. Fill goes back into the gaps afterwards (43
cells).

.. list-table::
   :header-rows: 1

   * - Cell
     - Placed at (um)
   * - ``u_bond_ctrl.ready_dropped$_DFF_P_``
     - 157.113, 75.735
   * - ``eco1_flag_inverter``
     - 156.789, 74.925
   * - ``eco1_link_enable_gate``
     - 156.384, 74.925
   * - ``eco1_phy_ready_gate``
     - 156.978, 75.195
   * - ``eco1_flag_next_gate``
     - 156.330, 75.195

Clock, scan and routing
~~~~~~~~~~~~~~~~~~~~~~~

The flag hangs on the nearest ``clk_phy`` leaf, ``clknet_leaf_14_clk_phy``,
whose buffer stands 1.9 um away. It is the same leaf as ``link_enable_q`` and
the state flip-flops, and the clock tree is not rebuilt.

Chain 21 is walked back from ``scan_out[21]`` and holds 159 flip-flops. The
flag goes into the link that adds the least wire and does not leave a
synchroniser's first stage. That is the link after flip-flop 61, between
``u_bond_ctrl.stripe_left[1]`` and ``u_bond_ctrl.stripe_started``, which are
stitch units of one flip-flop each, and it adds 0.0 um of wire. Chain 21
then holds 160 flip-flops.

Only the nets with a new or moved pin lose their wires, 16 in all: the five
new nets, ``~link_enable_q``, the five ``phy_ready`` inputs of the OR gate,
the two state next nets, the ``clk_phy`` leaf, the scan enable net and the
old scan link. They are routed again by incremental global route and then
detailed route. In the stage, worst setup stays at 109.1 ps and worst hold
at 8.4 ps, extracted, with the flow's constraints.

Targets and exceptions
~~~~~~~~~~~~~~~~~~~~~~

The ECO targets in ``signoff/bobbin_tpf_eco1.toml`` were set from the cone
before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - ``cells_added``
     - 5
   * - ``cells_removed``
     - 0
   * - ``cells_moved``
     - 0
   * - ``cells_resized``
     - 0

The frozen check holds the ports, netlist, clock tree, placement, pins, pin
order and outline to release 1.0. Cell logic is left out, since the ECO
changes the controller's function by design, and the equivalence and RTL
checks judge the new function. The exceptions name every cell that the ECO
touches:

.. list-table::
   :header-rows: 1

   * - Cell
     - Reason
   * - ``u_bond_ctrl.ready_dropped$_DFF_P_``
     - new flip-flop, a new ``clk_phy`` sink, and the scan link into it from
       ``stripe_left[1]``
   * - ``eco1_flag_inverter``, ``eco1_link_enable_gate``,
       ``eco1_phy_ready_gate``, ``eco1_flag_next_gate``
     - new cells
   * - ``_18970_``
     - old cone, its ``link_enable`` input now comes from
       ``eco1_link_enable_gate``
   * - ``u_bond_ctrl.stripe_started$_DFF_P_``
     - scan link, its scan input now comes from the flag

Speed grade 1.2 GHz (release 2.0)
---------------------------------

Release 2.0 is a faster grade of release 1.1's design. ``clk_core`` and
``clk_phy`` run at 833.3 ps (1.2 GHz), and ``clk_reg`` and scan shift stay
at 100 MHz. Function, ports, pins, outlines, register map and every other
requirement are release 1.1's. The grade is built as two levels of its own,
``tpf_lane_1200`` and ``bobbin_tpf_1200``, by release 1.0's rules in a make
of their own, with the constraints in ``constraints/grade_1200`` and the
configurations in ``flow/tpf_lane_1200`` and ``flow/bobbin_tpf_1200``. No
build input of release 1.0 or 1.1 changes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
   * - ``clk_core``
     - 833.3 ps
     - 10.0 ns
   * - ``clk_phy``
     - 833.3 ps
     - 10.0 ns
   * - ``clk_reg``
     - 10.0 ns
     - 10.0 ns

Every ``set_max_delay`` on a crossing follows the fast clocks to 833.3 ps.
The benches keep ``clk_reg`` at 10 ns at any core period
(``design_review.rst``, G1).

The grade's figures in this section come from run ``release_2_0`` (commit
9ee3689), which builds both levels from an empty ``build/`` and signs them
off with ``make signoff``. Release 1.0's figures come from its own signed-off
reports.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The shorter period takes 166.7 ps from every path whose delays stay as they
are. In release 1.0's sign-off (SS, func) 573 endpoints of the top have less
slack than that. All of them are packer registers but one stripe-bus data
register, and in the lane only the ``wr_en`` path has less. The table gives
each path group's worst slack at 1.0 GHz, the same less 166.7 ps, and the
grade's released layouts at 833.3 ps. Top paths come from the top's
sign-off, which times the lanes by their views, and lane paths from the
lane's.

.. list-table:: Worst setup slack at SS, func (ps)
   :header-rows: 1

   * - Path
     - Release 1.0 at 1.0 GHz
     - Less 166.7 ps
     - Grade, released layouts
   * - Packer byte compaction, from ``a_nulls`` to ``b_data``,
       ``last_end`` and ``b_desc`` (528 of the 573 endpoints)
     - +120.4
     - -46.3
     - +61.4
   * - Packer ``a_data`` from ``skid_valid`` and the input buffer's ``full``
     - +148.9
     - -17.8
     - +87.5
   * - ``trace_tvalid`` to the packer's ``idle_count``
     - +156.7
     - -10.0
     - +67.5
   * - Packer ``out_data`` to the stripe bus's ``data_q``
     - +160.1
     - -6.6
     - +138.7
   * - Controller ``since_marker`` from ``stripe_ready_q``
     - +180.3
     - +13.6
     - +228.6
   * - 32-bit frame counter
     - +180.4
     - +13.7
     - +98.0
   * - Scan ports into the lanes
     - +182.9
     - +16.2
     - +83.6
   * - Lanes' ``scan_out`` to the scan ports
     - +186.2
     - +19.5
     - +90.0 (flat +36.9)
   * - 32-bit stripe counter
     - +191.7
     - +25.0
     - +123.0
   * - Lane, ``wr_en`` to ``word_count``
     - +159.0
     - -7.7
     - +102.7 at 250 ps
   * - Lane, ``wr_frame_end`` to ``desc_count``
     - +210.7
     - +44.0
     - +185.7 at 250 ps
   * - Lane, ``bond_lane_id`` to the scrambler
     - +269.2
     - +102.5
     - +50.4 at 500 ps
   * - Lane, into the CRC register
     - +295.2
     - +128.5
     - +139.0

With release 1.0's delays the packer, its stripe-bus stage and the lane's
``wr_en`` path would fail. The controller, both counters and the scan ports
would come within 14 to 25 ps of zero, and the lane's ``wr_frame_end`` path
would keep 44 ps. The released layouts close every path. Repair to the
tighter target leaves the top with 33,346 standard cells against 33,882,
9.9% of them SLVT against 2.8%, and puts the packer's compaction 108 ps above
what release 1.0's delays would give. The lane's two write paths close on the
250 ps write budget. Its own worst path is a scan path, ``scan_in[0]`` to the
scan input of ``u_buffer.in_data[58]`` at +15.6 ps, which the 650 ps scan
budget leaves.

.. list-table:: Worst slack of each analysis on the released layouts (ps)
   :header-rows: 1

   * - Analysis
     - Setup, SS func
     - Hold, FF
     - Source
   * - Lane
     - +15.6
     - +13.8
     - ``tpf_lane_1200`` sign-off
   * - Top with the lanes' views
     - +61.4
     - +13.6
     - ``bobbin_tpf_1200`` sign-off
   * - Flat, top and eight lanes
     - +36.9
     - +4.1
     - flat timing of ``make grade-checks``

On paths inside the top the two runs agree. The compaction path from
``a_nulls[0]`` to ``b_data[116]`` has +61.4 ps in the top's run and +61.1 ps
flat, and the packer's scan link from ``skid_beat[376]`` to
``skid_beat[560]`` holds by +13.6 ps in both. Through the die pins they
differ, since they count the die pins' budgets from different reference
registers (``design_review.rst``, G8). The flat run's worst setup path runs
from lane 3's ``scan_out[1]`` to the die pin ``scan_out[7]`` with +36.9 ps,
where the top's run gives +90.0 ps. Its worst hold path is the top's own
scan input from ``scan_in[21]`` to ``lane_phy_rst_n[0]``, whose die-pin
reference in the flat run is a lane register, with +4.1 ps against +18.3 ps.
These paths are closed on the flat figure.

Levers
~~~~~~

We close each path by placement, sizing, Vt and budgets, in that order. An
RTL change needs a report showing that the path cannot close by these, and
no path of the released layouts needs one.

.. list-table::
   :header-rows: 1

   * - Path
     - Levers
   * - Packer compaction, packer input
     - Sizing and SLVT by repair, which gives +61.4 ps. Then SLVT on the
       compaction cone up to the 28% limit. A further pipeline stage in the
       compaction network only with a report showing that these fail.
   * - Stripe bus from the packer
     - Placement: the band strips hold each lane's stage.
   * - Controller, frame and stripe counters
     - Sizing and Vt by repair. They close with 98.0 ps or more.
   * - ``bond_cmd`` and ``rst_phy_n`` into the far lanes
     - Budget: 500 ps (G7). The command register is placed above lane 3,
       and lane 7's ``bond_cmd`` takes 520 ps of the budget, which the flat
       timing covers. A placement hook for the register is not made.
   * - Scan ports and ``phy_tx_data``
     - Budgets of 650 ps on ``scan_in``, 675 ps on ``scan_out`` and 575 ps
       on ``phy_tx_data``, from the die pins' own budgets (G7). The scan
       ports matter in shift only, at 10 ns, but are timed in func as well.
   * - ``bond_phy_ready`` from the far lanes
     - Budget: 500 ps like the bonding inputs (G7).
   * - Lane's ``bond_lane_id`` to the scrambler
     - Budget: the top ties each lane's id off, so the path is static. It
       closes at +50.4 ps on the 500 ps bonding budget and is left timed.
   * - Lane's write port
     - Budget: 250 ps (``lane_budgets.rst``).
   * - Hold at the lanes' ``scan_in`` and outputs
     - Budgets: 0 ps minimum on inputs from die pins, repaired in the lane
       (G5), and -10 ps on every output (G6).

Port budgets
~~~~~~~~~~~~

The lane's budgets at 833.3 ps are derived in ``lane_budgets.rst`` (Speed
grade 1.2 GHz), which also tables the top's measured share of each port on
the released layouts (``make grade-edge-timing``):

- The write port and ``rst_core_n`` take 250 ps and keep 106 to 151 ps of
  it.
- The bonding ports take 500 ps, ``phy_ready`` 525 ps, ``phy_tx_data``
  575 ps, ``scan_in`` 650 ps and ``scan_out`` 675 ps. ``wr_space`` and
  ``scan_en`` keep release 1.0's 400 ps.
- Inputs from die pins (``phy_ready``, ``scan_in``, ``scan_en``) take a 0 ps
  minimum and every output -10 ps.
- Two shares exceed their budgets on the released layouts. ``bond_cmd`` at
  lane 7 takes 520.0 of its 500 ps, and the top delivers lane 7's
  ``scan_in[1]`` 2.6 ps before the lane's mean clock. Both are left as
  measured, and the flat timing keeps +187.1 ps and +13.0 ps hold on them
  (G7). Every other port keeps a margin, the smallest 8.3 ps at
  ``bond_phy_ready`` and 1.6 ps above the minimum of ``wr_desc``.

Vt
~~

Release 1.0 kept SLVT to 0.34% of the lane's and 2.29% of the top's standard
cells after placement, against a limit of 28%. The grade keeps the limit and
an LVT clock tree, and lets repair use SLVT wherever timing needs it,
flip-flops included. The table gives ``scripts/check_vt_mix.py`` on the
grade's layouts (``make grade-checks``) and on release 1.0's.

.. list-table:: SLVT share of standard cells
   :header-rows: 1

   * - Level
     - Release 1.0 placed
     - Release 1.0 final
     - Grade placed
     - Grade final
   * - Lane
     - 0.34%
     - 0.50%
     - 0.70%
     - 0.57%
   * - Top
     - 2.29%
     - 2.82%
     - 4.82%
     - 9.94%

The top's final layout holds 156 SLVT flip-flops of 4,528, and all of its
395 clock buffers, 6 clock inverters and 22 clock gates are LVT. Leakage is
0.08 mW of the top's own 23.6 mW (0.05 mW of 20.0 mW in release 1.0) and
0.53 mW of the lane's 51.9 mW, so the SLVT share is judged by its limit and
by hold at FF, not by power.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. The sign-off adds a fixed 5 mW for
each register file (``power.macro_mw``), which does not, and counts each
lane at the top with its own run's power. The lane draws 51.9 mW against
46.6 mW, 11% more, and its IR drop is 0.48% (3.35 mV) against 0.43%, of
0.8%.

We estimated the top from release 1.0's figures. The top's own cells drew
20.0 mW at 1.0 GHz, so about 24 mW at 1.2 GHz, and with eight lanes at
51.9 mW the top would draw about 439 mW against 392.8 mW. With the drop in
proportion to the current, the top's IR drop would be about 0.75% on VDD and
0.67% on VSS.

The power came as estimated, but the drop rose faster than the current,
by about 20% on VDD and 19% on VSS where the current rose by 12%. The worst
nodes are repair buffers at the bottom edge, in the channels between lanes
2 and 3 (VDD), where release 1.0's worst VDD cell also stood, and between
lanes 4 and 5 (VSS). We have not traced why the drop grew faster than the
current, so both rails are judged on the released layout's sign-off, which
leaves 0.40 and 0.49 points to the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade, estimate
     - Grade, measured
   * - Lane power
     - 46.6 mW
     -
     - 51.9 mW
   * - Lane IR drop (limit 0.8%)
     - 0.43%
     -
     - 0.48%
   * - Top's own cells
     - 20.0 mW
     - about 24 mW
     - 23.6 mW
   * - Top with eight lanes
     - 392.8 mW
     - about 439 mW
     - 438.6 mW
   * - Top IR drop, VDD / VSS (limit 1.2%)
     - 0.67% / 0.60%
     - about 0.75% / 0.67%
     - 0.80% / 0.71%

Production base with spare cells (release 2.1)
----------------------------------------------

Release 2.1 lays the 1.2 GHz grade out again as a production base with spare
cells, so that a later fix in the metal layers finds gates and flip-flops
near every part of the design. The two levels are ``tpf_lane_1200_spares``
and ``bobbin_tpf_1200_spares``. RTL, benches, constraints, outlines and pins
are the grade's. The levels are built by release 1.0's rules in a make of
their own (``mk/spares_2_1.mk``), with the configurations in
``flow/tpf_lane_1200_spares`` and ``flow/bobbin_tpf_1200_spares``. A hook
after global placement inserts the groups (``flow/common/spares.tcl``) and
then runs the normal scan stitch. No build input of releases 1.0, 1.1 or 2.0
changes.

The figures in this section come from run ``release_2_1`` (commit 5368273),
the release layouts of both levels, and each table names the target or check
that made them.

Spare groups
~~~~~~~~~~~~

A group is a compact run of cells in one row, or two runs in nearby rows
where no row has room for the whole group (the side margins). A full group
holds the cells below. A small group, used at the channel feet, in the side
margins and for further groups, keeps the two flip-flops and one gate of
each kind.

.. list-table:: Cells of a group (widths from the kit's LEF, 0.27 um rows)
   :header-rows: 1

   * - Cells
     - Master
     - Width (um)
     - Full group
     - Small group
   * - ``ff0``, ``ff1``
     - SDFHx1
     - 1.350
     - 2
     - 2
   * - ``inv0``, ``inv1``
     - INVx2
     - 0.216
     - 2
     - 1
   * - ``nand0``, ``nand1``
     - NAND2x1
     - 0.324
     - 2
     - 1
   * - ``nor0``, ``nor1``
     - NOR2x1
     - 0.324
     - 2
     - 1
   * - ``aoi0``
     - AOI22x1
     - 0.540
     - 1
     - 1
   * - ``oai0``
     - OAI22x1
     - 0.540
     - 1
     - 1
   * - ``xor0``
     - XOR2x1
     - 0.648
     - 1
     - 1
   * - ``buf0``
     - BUFx4
     - 0.378
     - 1
     - 1
   * - ``tie``
     - TIELOx1
     - 0.162
     - 1
     - 1
   * - Group
     -
     -
     - 13 cells, 6.696 um, 1.808 um2
     - 10 cells, 5.832 um, 1.575 um2

Every cell is named ``spare_<group>_<cell>``. The tie cell's output net,
``spare_<group>_low``, holds every gate input and the D input of both
flip-flops, and the gate outputs are left open. The flip-flops are clocked
from an ungated leaf of their clock and take ``scan_en`` on SE. Each pair is
stitched as one unit, ``ff0``'s QN on ``ff1``'s SI, so a later fix can make
the pair a two-flop synchroniser by moving the two D pins alone, and no chain
can end on its first stage.

Gates and tie cells are placed FIRM (FIXED in the DEF) and dont_touch, which
keeps repair, legalisation and the router off them. The flip-flops stay free,
because dont_touch flip-flops stop the tree builder and the stitch and hold
repair must reach their scan links. Repair may therefore resize a spare flip-flop or
change its Vt, and the spare check accepts any scan flip-flop of the kit in
its place. On the release top, repair upsized 20 of the 78 spare flip-flops
(6 to SDFHx2 and 14 to SDFHx4, all LVT), and 19 of them are an ``ff1``. We
have not looked into why. The lane's eight stay SDFHx1.

Placement and reach
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Kind
     - Pairs on
     - Placed
   * - Lane
     - ``spare_core0``, ``spare_core1``
     - full
     - clk_core
     - at the middle height of the write side and buffer, a quarter of the
       width in from each register-file column
   * - Lane
     - ``spare_phy0``, ``spare_phy1``
     - full
     - clk_phy
     - on the centre line, at the first and third quartile heights of the
       transmit pipeline
   * - Top
     - ``spare_band0`` to ``spare_band18``
     - full
     - clk_core and clk_phy in turn
     - along the middle of the band, about 30.7 um apart
   * - Top
     - ``spare_arm0_0`` to ``spare_arm2_2``
     - full
     - clk_core
     - a 3 x 3 grid over the left arm
   * - Top
     - ``spare_reg0``, ``spare_reg1``
     - full
     - clk_reg
     - among the register block's flip-flops
   * - Top
     - ``spare_channel0`` to ``spare_channel6``, ``spare_side0``,
       ``spare_side1``
     - small
     - clk_phy
     - at the foot of each of the seven channels and in each side margin

In the lane every logic cell must lie within 25 um of a group and every
flip-flop within 30 um of a pair of its own clock. At the top both limits
are 40 um. The top's clk_phy flip-flops spread along the whole band, which
is why its row alternates the two fast clocks.

Where the insertion still finds a cell or flip-flop farther than the limit
less a 6 um margin for legalisation and repair, it adds a small group on the
clock of most of them. None was needed on the release top. Cells that
global placement leaves under a lane, where no row has room, are passed
over, since legalisation moves them into a row (42 of the PHY port's output
buffers on the release top).

The spare check (``make base-check-spares``) measures reach on each final
layout, from cell centres to group and pair centres.

.. list-table:: Farthest cell from a group, Euclidean (``make base-check-spares``, run release_2_1)
   :header-rows: 1

   * - Level
     - Logic cell
     - clk_core flip-flop
     - clk_phy flip-flop
     - clk_reg flip-flop
   * - Lane (limits 25 and 30 um)
     - 21.5 um
     - 20.1 um
     - 20.5 um
     -
   * - Top (limits 40 and 40 um)
     - 37.0 um
     - 33.7 um
     - 30.5 um
     - 16.1 um

Cost
~~~~

.. list-table:: Area, utilisation and clock sinks (floorplan check, spare lists and chain reports, run release_2_1)
   :header-rows: 1

   * - Figure
     - Grade
     - Base
   * - Lane spare cells
     -
     - 52, 7.23 um2
   * - Lane starting utilisation, 60.21 um core
     - 52.31%
     - 52.51%
   * - Top spare cells
     -
     - 480, 69.72 um2 in the final layout (68.41 um2 as planned)
   * - Top starting utilisation, 584.06 x 167.67 um core
     - 34.76%
     - 34.84% (34.77% without the spares)
   * - Spare cells of the block, eight lanes included
     -
     - 896, 127.6 um2
   * - ``clk_core`` sinks, top and eight lanes
     - 9,797
     - 9,867 (38 at the top, 4 in each lane)
   * - ``clk_phy`` sinks
     - 7,544
     - 7,612 (36 at the top, 4 in each lane)
   * - ``clk_reg`` sinks
     - 163
     - 167

The utilisations are the floorplan check's (``scripts/check_floorplan.py``
with ``--add-placed 'spare_*'``, as ``LANE_CHECK_UTILISATION`` sets it for
the base lane, and with the same option on the top's placed DEF). The final
areas are taken from the masters in the spare lists. The sinks are the
flip-flops on each clock's chains in the flow's chain reports, since every
flip-flop is on a chain.

.. list-table:: Scan chains (flow chain reports, run release_2_1)
   :header-rows: 1

   * - Chains
     - Clock
     - Grade
     - Base
     - Inverts in the base
   * - 0, 2, ... 14 (lanes)
     - clk_core
     - 699
     - 703
     - yes
   * - 1, 3, ... 15 (lanes)
     - clk_phy
     - 923
     - 927
     - yes
   * - 16, 18, 20
     - clk_core
     - 841
     - 849
     - yes
   * - 17, 19
     - clk_core
     - 841
     - 848
     - no (yes in the grade)
   * - 21
     - clk_phy
     - 160
     - 196
     - no
   * - 22
     - clk_reg
     - 163
     - 167
     - yes

A full load takes 927 shifts (9.27 us at 100 MHz) against 923, 0.43% longer.
The lane chains stay odd and still invert. The top's chains are held to the
lane's 927 (``TOP_SCAN_CHAIN_LIMIT``). Chains 17 and 19 now hold an even
number of flip-flops and pass their data true, as chain 21 has since release
1.1. ``tests/scan/bobbin_tpf_1200_spares_chains.csv`` is the base's chain
table.

Fixes through the groups
~~~~~~~~~~~~~~~~~~~~~~~~

We worked two fixes through the groups of the release layouts with
``make base-spare-fixes``. It runs ``flow/common/spare_fixes.tcl`` in the
router on each level's final database with the routed SPEF, SS Liberty for
setup and FF for hold, and the grade's functional constraints with their
derates. The script times a reference path with the routed parasitics and
again with placement estimates from the flow's layer values
(``layer_rc.tcl``). It then makes the fix in memory on the spare cells,
clearing their dont_touch and moving their pins from the tie net, estimates
every net from placement and reports the fix's paths into
``spares/fixes_lane.txt`` and ``spares/fixes_top.txt`` of each level's build
folder. The database is not written. Every delay below is therefore an
estimate. On the reference paths the estimate came within 1.6 ps of the
routed figure (+465.2 against +463.6 ps from ``phy_ready_q[0]`` to the state
flip-flops at the top, +681.6 against +682.4 ps on the lane's write-pointer
synchroniser). Route lengths are Manhattan distances between cell centres.

ECO 1's flag
^^^^^^^^^^^^

The base carries release 1.1's flag in its RTL, so the first fix is ECO 1
as it would be made on a base without it. The cone is release 1.0's (ECO 1,
The cone), and the lengths are measured to the cells of the base that carry
the same signals: the eight ``phy_ready`` copies, ``link_enable_q``, the two
state flip-flops' next value, the gate that takes ``~link_enable_q`` into the
link condition (``_18970_`` in release 1.0) and the tree's OR of
``~phy_ready_q[2]`` to ``[5]`` (``_18969_``). Their centre lies at
(160.9, 71.8) um. The nearest group of any kind is ``spare_band5``, a full
group with a clk_phy pair, 15.4 um (Manhattan) from that centre, and the
base's own flag stands 15.1 um from ``spare_band5_ff0``.

The group has no OR or OA gate, so the cone is made in inverting logic. The
flag joins the link condition at the tree's ``~phy_ready_q[7]`` input, which
in release 1.0 is the same gate as ``~link_enable_q``. The OR of the flag and
``~phy_ready_q[7]`` then serves both the tree and the flag's set term, where
ECO 1 needed an OR for each. ``ff0`` holds the flag's complement, so its QN
is the flag and ECO 1's inverter is not needed. The fix takes a full group,
because it needs three NOR functions.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``nor0``
     - p = NOR2(``~phy_ready_q[0]``, ``~phy_ready_q[1]``)
   * - ``nor1``
     - q = NOR2(OR of ``~phy_ready_q[2:5]``, ``~phy_ready_q[6]``)
   * - ``nand0``
     - b1 = NAND2(p, q), four tree inputs ORed
   * - ``aoi0``
     - r = NOR2(flag, ``~phy_ready_q[7]``), an AOI22 with paired inputs
   * - ``inv0``
     - b2 = INV(r), the flag or ``~phy_ready_q[7]``, into the tree in place
       of ``~phy_ready_q[7]``
   * - ``oai0``
     - OAI22(next[0], next[1], b1, b2), the complement of ECO 1's OA22, into
       ``ff0``'s D
   * - ``ff0``
     - the flag's complement, QN gives the flag

The flag's next value is then (next[0] | next[1]) & (flag | any
``phy_ready`` low), as in ECO 1, and the tree's output gains the flag through
b2. The fix uses six of the group's ten gates and one flip-flop, and
``ff0`` keeps its place on chain 21.

.. list-table:: Routes of ECO 1's flag through ``spare_band5`` (``make base-spare-fixes``, run release_2_1)
   :header-rows: 1

   * - Net
     - From
     - To
     - Length (um)
   * - ``~phy_ready_q[0]``, ``[1]``
     - the two flip-flops
     - ``nor0``
     - 41.7, 39.2
   * - OR of ``~phy_ready_q[2:5]``
     - the tree's gate
     - ``nor1``
     - 18.7
   * - ``~phy_ready_q[6]``
     - its flip-flop
     - ``nor1``
     - 9.2
   * - ``~phy_ready_q[7]``
     - its flip-flop
     - ``aoi0``
     - 16.0
   * - next[0], next[1]
     - the drivers of the state flip-flops' D
     - ``oai0``
     - 18.4, 19.1
   * - b2
     - ``inv0``
     - the link gate
     - 16.0
   * - p, q, b1, flag, r, b2, d
     - inside the group
     -
     - 0.6 to 4.8
   * - All
     -
     -
     - 195.2

.. list-table:: Delays of ECO 1's flag at SS, estimated (``make base-spare-fixes``, run release_2_1)
   :header-rows: 1

   * - Stage
     - Cell (ps)
     - Wire (ps)
   * - ``phy_ready_q[0]`` clock to QN with the 41.7 um route (9.4 fF)
     - 109.7
     - 6.5
   * - ``phy_ready_q[7]`` clock to QN with the 16.0 um route
     - 94.6
     - 1.9
   * - ``nor0``, ``nand0``
     - 32.3, 26.8
     - 0.1 each
   * - ``aoi0``
     - 27.8 to 36.3
     - 0.1
   * - ``inv0`` into the 16.0 um route to the tree
     - 29.0
     - 1.4
   * - ``oai0``
     - 17.6 to 25.7
     - 0.2
   * - ``ff0`` clock to QN
     - 77.7
     - 0.4

.. list-table:: Slack of ECO 1's flag, estimated (``make base-spare-fixes``, run release_2_1)
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``phy_ready_q[0]`` through ``nor0``, ``nand0`` and ``oai0`` to the flag, SS
     - +564.6
   * - ``phy_ready_q[7]`` through ``aoi0``, ``inv0``, the tree and the state
       logic to the flag, SS
     - +414.8
   * - The state's next value to the flag, SS
     - +359.2
   * - The flag into the link condition, worst at ``u_bond_ctrl.cmd[1]``, SS
     - +301.9
   * - Into the flag, hold at FF
     - +36.2
   * - From the flag through the tree, hold at FF
     - +46.5

Most of what a long route costs falls on its driver. The 41.7 um route from
``phy_ready_q[0]`` adds 6.5 ps of wire, but the SDFHx1 drives the added load
slowly and that flip-flop's own paths lose 53 ps. The paths through the
seven tapped nets lose 12 to 55 ps of slack, and the worst keeps +245.9 ps.

Flag into clk_phy in a lane
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second fix carries a flag from a clk_core flip-flop of the write side to
clk_phy through a spare pair used as a two-flop synchroniser. The lane's
clk_phy pairs, in ``spare_phy0`` and ``spare_phy1``, serve for it, and
``spare_core0`` and ``spare_core1`` would serve a flag the other way. The
lane's 699 clk_core flip-flops stand 6.3 um to 40.3 um (Manhattan) from the
nearest clk_phy ``ff0``, 24.7 um at the median. We worked the farthest, the
write port's input register ``u_buffer.in_data[58]``, 40.3 um from
``spare_phy1_ff0``.

The fix moves ``ff0``'s D to the source's QN and ``ff1``'s D to ``ff0``'s
QN. That net already reaches ``ff1``'s SI through one hold buffer, and the
pair keeps its place on chain 1. The crossing takes the bound of the lane's
other crossings, ``set_max_delay`` of 833.3 ps with ``-ignore_clock_latency``
and a false hold path, which the fix adds to the lane's constraints.

.. list-table:: Flag into clk_phy through ``spare_phy1``, estimated (``make base-spare-fixes``, run release_2_1)
   :header-rows: 1

   * - Figure
     - Value
   * - Route from the source's QN to ``ff0``'s D
     - 40.3 um
   * - Source clock to QN with the route, SS
     - 122.5 ps (87.1 ps before the fix and 116.7 ps with it, before
       derating)
   * - Wire to ``ff0``
     - 6.5 ps
   * - Crossing path against its 833.3 ps bound, SS
     - 129.0 ps, slack +666.0 ps
   * - ``ff0`` to ``ff1``, SS
     - 68.0 ps clock to QN, 0.1 ps wire (0.5 um), slack +708.6 ps
   * - ``ff0`` to ``ff1``, hold at FF
     - +16.1 ps
   * - Source's own paths, SS
     - worst slack +468.6 ps before the fix, +435.1 ps with it

The settling time left to the first stage, +708.6 ps beyond setup and
uncertainty, is close to that of the lane's own write-pointer synchroniser
(+682.4 ps routed). The direct D link holds at FF by 16.1 ps, and must be
timed again at FF on the routed fix, since the scan link beside it needed a
hold buffer.

Picture
~~~~~~~

``make base-top-spare-image`` draws the base's routed top into
``build/bobbin_tpf_1200_spares/final/bobbin_tpf_spares.png``, 1200 pixels
wide, with ``flow/common/spare_image.tcl``. The supply mesh, fill and taps
are hidden, and each group is marked on M9, a filled square for clk_core, a
ring for clk_phy and a cross for clk_reg. The lanes are abstracts in the
top, so their groups are marked at the lane plan's centres.

ECO 2 (release 2.2)
-------------------

Release 2.2 adds ``LINK_STATUS`` bit 2, ``READY_DROP`` (``interface.rst``),
on release 2.1's routed top and in metal alone. Every cell, tap and fill
cell of the base keeps its place and size, and every mask from ``V4`` up
stays as released, so only ``M1`` to ``M4`` and ``V1`` to ``V3`` are new.
The RTL change is ``eco/60_ready_drop_rtl.patch``, applied with release
1.1's patches to a copy (``make eco2-src``). Its synthesis with the base's
script and lane views is the reference for equivalence only (``make
eco2-synth``). The lanes are release 2.1's, untouched. The figures below
come from ``make eco2-plan`` on release 2.1's routed top, with the edits
applied and parasitics estimated from placement.

Structure
~~~~~~~~~

- In ``clk_phy``, beside the controller, a pending flip-flop P is set in
  every cycle of training or running (``state != LINK_DOWN``) in which a
  registered ``phy_ready`` copy is low. It is cleared when the status
  snapshot launches, unless a set comes in the same cycle, and it takes the
  register reset in ``clk_phy`` (``phy_handshake_rst_n``), like the
  handshake.
- The snapshot's hold register gets a 43rd bit, which takes P at launch and
  holds otherwise. Like the other 42 it has no reset.
- In ``clk_reg`` a sticky flip-flop S is set at every capture whose hold bit
  is 1, cleared at the edge that serves a ``LINK_STATUS`` read unless a
  capture sets it in the same cycle, and reset by the register reset. S takes
  the first capture after a register reset too, since P was reset with the
  handshake and the first hold bit was loaded after the reset.
- Bit 2 of the read data takes S on a ``LINK_STATUS`` read, under the read
  data's own reset and serve terms.

The netlist's link condition ORs the eight ``phy_ready`` complements with
release 1.1's flag in one tree, so no net of it carries "a ``phy_ready``
low" alone. Three gates rebuild it from the tree's own inputs: the OR of
``~phy_ready_q[2]`` to ``[5]`` (``_06290_``), the buffered complements of
copies 0, 1, 6 and 7, and the state's true outputs. The groups have no AND,
OR or mux, so the logic is written in inverting gates. The flip-flops have
only ``QN``, so P, the hold bit and S are used inverted where that saves a
gate. An OAI22 whose two A inputs share one net serves as an OR into an
inverting output, and an AOI22 whose B inputs share the reset serves as
the reset's AND.

Spare cells taken
~~~~~~~~~~~~~~~~~

Twenty cells of four groups, listed with their nets in
``flow/bobbin_tpf_1200_eco2/used_spares.csv``. The read data flip-flop of bit
2 moves its ``D`` from the old data (``_05760_``) to the new OR
(``moved_pins.csv``). No other pin of the base moves.

.. list-table::
   :header-rows: 1

   * - Group
     - Instance
     - Cell
     - Function
   * - ``spare_band5``
     - ``nor0``, ``nor1``, ``nand0``
     - NOR2x1, NOR2x1, NAND2x1
     - copies 0 to 6 high, then "a copy of 0 to 6 low"
   * - ``spare_band5``
     - ``oai0``
     - OAI22x1
     - set term inverted, ``~((state[0] | state[1]) & (low 0-6 | ~phy_ready_q[7]))``
   * - ``spare_band5``
     - ``inv0``, ``nand1``
     - INVx2, NAND2x1
     - P, and ``~(P & ~launch)``
   * - ``spare_band5``
     - ``aoi0``
     - AOI22x1
     - P's next state with the handshake reset
   * - ``spare_band5``
     - ``ff0``, ``ff1``
     - SDFHx1
     - P and the hold bit (``clk_phy``)
   * - ``spare_band4``
     - ``oai0``
     - OAI22x1
     - hold bit load mux, ``launch ? P : hold``
   * - ``spare_reg0``
     - ``nand0``, ``nand1``, ``nor0``, ``inv0``
     - NAND2x1, NAND2x1, NOR2x1, INVx2
     - ``LINK_STATUS`` read served, and its complement
   * - ``spare_reg0``
     - ``inv1``, ``oai0``
     - INVx2, OAI22x1
     - read data bit 2: old data OR (read and S)
   * - ``spare_reg1``
     - ``nand0``, ``inv0``
     - NAND2x1, INVx2
     - S's clear (a read or the register reset), capture inverted
   * - ``spare_reg1``
     - ``oai0``, ``ff0``
     - OAI22x1, SDFHx1
     - S's next state, and S (``clk_reg``)

``spare_band5`` stands at (167, 78) um, 15 um from the controller's state
flip-flops, and ``spare_band4`` at (141, 78) um among the status crossing's
source flip-flops, where the hold register's load enable and its
complement run. ``spare_reg0`` at (127, 88) um lies beside the read data
flip-flop of bit 2, and ``spare_reg1`` at (144, 88) um takes S, the capture
and the clear.

Left free afterwards: three ``clk_reg`` flip-flops (``spare_reg0_ff0``,
``spare_reg0_ff1``, ``spare_reg1_ff1``), ``spare_band5``'s ``inv1``, ``xor0``
and ``buf0``, ``spare_band4`` but its OAI22, ``spare_reg0``'s ``nor1``,
``aoi0``, ``xor0`` and ``buf0``, ``spare_reg1``'s ``inv1``, ``nand1``, both
NOR2, ``aoi0``, ``xor0`` and ``buf0``, and every other group whole.

Nets
~~~~

The changed nets are routed on ``M2`` to ``M4`` (pins on ``M1``). A net
that only gains loads keeps its wiring and gains a branch, whose length is
the distance from each new load to the nearest wire of the net on ``M1`` to
``M4``. A new net's length is its half perimeter. The tie nets of the four
groups used lose pins and are routed again inside their groups.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Length (um)
   * - ``_05721_``
     - branch
     - 0.8
   * - ``_05736_``
     - branch
     - 11.8
   * - ``_05738_``
     - branch
     - 11.4
   * - ``_05739_``
     - branch
     - 10.5
   * - ``_05760_``
     - rewired
     - 2.0
   * - ``_06136_``
     - branch
     - 16.9
   * - ``_06290_``
     - branch
     - 18.9
   * - ``eco2_capture_n``
     - new
     - 2.4
   * - ``eco2_drop_clear``
     - new
     - 1.9
   * - ``eco2_drop_next``
     - new
     - 3.8
   * - ``eco2_drop_set_n``
     - new
     - 0.5
   * - ``eco2_hold_next``
     - new
     - 26.9
   * - ``eco2_pending``
     - new
     - 0.8
   * - ``eco2_pending_kept_n``
     - new
     - 1.1
   * - ``eco2_pending_next``
     - new
     - 4.3
   * - ``eco2_rdata2_next``
     - new
     - 5.8
   * - ``eco2_rdata2_old_n``
     - new
     - 2.2
   * - ``eco2_read_valid_n``
     - new
     - 0.3
   * - ``eco2_ready_01``
     - new
     - 0.6
   * - ``eco2_ready_26``
     - new
     - 1.0
   * - ``eco2_ready_low``
     - new
     - 1.9
   * - ``eco2_status_read``
     - new
     - 1.1
   * - ``eco2_status_read_n``
     - new
     - 17.5
   * - ``eco2_status_request_n``
     - new
     - 0.6
   * - ``net11789``
     - branch
     - 9.9
   * - ``net1245``
     - branch
     - 18.8
   * - ``net1246``
     - branch
     - 18.7
   * - ``net1251``
     - branch
     - 4.0
   * - ``net1278``
     - branch
     - 55.0
   * - ``net2437``
     - branch
     - 7.6
   * - ``net2440``
     - branch
     - 14.8
   * - ``net4474``
     - branch
     - 8.2
   * - ``net4512``
     - branch
     - 23.7
   * - ``net4589``
     - branch
     - 6.5
   * - ``spare_band4_low``
     - tie
     - 6.0
   * - ``spare_band5_low``
     - tie
     - 3.7
   * - ``spare_band5_q0``
     - branch
     - 28.3
   * - ``spare_band5_q1``
     - branch
     - 57.6
   * - ``spare_reg0_low``
     - tie
     - 5.5
   * - ``spare_reg1_low``
     - tie
     - 5.3
   * - ``spare_reg1_q0``
     - branch
     - 16.6

That is 41 changed nets, 17 new, 19 with a branch, the four tie nets and
the old read data of bit 2, with about 435 um of new wire. The count sets
the level's ``nets_rerouted`` goal at 41, and the cell goals
(``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``) at
0.

Timing
~~~~~~

P and the hold bit are timed at 0.8333 ns, S and the read data at 10 ns,
with hold at FF on every new path. The hold bit to S is held data like the
other 42 bits, but it keeps its spare name, so the grade's bounds by
``hold_q`` and ``copy_q`` miss it. ``constraints/eco2/bobbin_tpf_eco2.sdc``
adds the same 833.3 ps maximum delay and false hold from
``spare_band5_ff1`` to ``spare_reg1_ff0``, and the level's crossing table
lists both in the qualified entry. Estimated from placement:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - P (``spare_band5_ff0``)
     - 436.4
     - 35.3
   * - hold bit (``spare_band5_ff1``)
     - 310.6
     - 51.8
   * - S (``spare_reg1_ff0``), hold bit to S against 833.3 ps
     - 654.1
     - 37.7
   * - read data bit 2
     - 4401.5
     - 34.9

The new loads cost the tapped drivers at most 97 ps of their worst slack at
SS (P's own output ``spare_band5_q0``, from 701.2 to 604.4 ps), and the
least slack through a tapped driver is 245.9 ps (``_06290_``, from 268.0
ps).
