Verification
============

Both levels have a self-checking bench written from ``interface.rst``, and
the Python model in ``model/tpf_model.py`` implements the same formats. The
benches are the ones the sign-off command runs, on RTL and on netlists.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - What it checks
   * - ``tb/tpf_lane_tb.sv``
     - ``workload``, ``depth`` (2), ``banks`` (2), ``short`` (2),
       ``partial``, ``descriptors``, ``resets`` (2), ``retrain``
     - a ``d`` = 8 writer, its own controller model and a receiver that
       decodes every PHY word, block, stripe, CRC and BIP-8; write attempts
       while ``rst_core_n`` is low and at the first edge after each reset,
       which must be lost, and in the ``resets`` runs writes against
       ``wr_space`` up to 256 words, which must be stored; prints
       ``FIGURE buffer_words``
   * - ``tb/bobbin_tpf_tb.sv``
     - ``workload``, ``tlast_every``, ``burst``, ``bursty``, ``link_hold``,
       ``lane_drop``, ``registers``, ``resets``, ``reset_transfer``,
       ``short_frames``, ``skew``, ``random``
     - AXI4-Stream and register stimulus, eight lane receivers with one
       descrambler across all resets, frame reassembly against a byte
       scoreboard; prints the throughput and burst figures

The register file model ``models/fakeregfile_64x64.v`` takes part in every
bench. It stops a run when an address is read again with no write since its
last read, which catches a read enable that rises with nothing to fetch. The
first read of an address after time zero is not judged, and scan shift runs
turn the check off with ``+regfile_unchecked``.

The top bench times each HEADER from its frame's close, 7 ``clk_core`` edges
to the lanes' write pointers and 15 ``clk_phy`` edges from the first edge after
them. An IDLE in a slot where a certain close's HEADER is due fails the run,
and so does a HEADER that comes before any possible close can have reached
it. A ``clk_phy`` edge at the same time as the ``clk_core`` edge counts as
either. The check skips the ``skew`` run and any time after a link
disturbance, and is exact only without cell delays.

``tests/depth`` runs the top bench's main runs at ``INPUT_DEPTH`` 2 and 3.
Unit tests under ``tests/unit`` belong to the RTL's authors. The framer test
sends 65,541 stripes from reset through the wrap of the stripe sequence
number, and starts again from numbers deposited below bit 15 and below the
top. The register test deposits ``FRAME_COUNT`` and ``STRIPE_COUNT`` values
below bit 16, bit 31 and the top and reads them through the register port.
Each run script also builds the broken copies in ``tests/cases/wrap``
(saturating and short counters) and fails unless every one is rejected. The Murphi
models of the bonding protocol are in ``bonding_model.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``input_beats_per_1000_cycles`` (random ``tlast``)
     - 911
     - at least 875
   * - ``tlast_beats_per_1000_cycles`` (``tlast`` on every beat)
     - 910
     - at least 875
   * - ``bursty_beats_per_1000_cycles`` (483 beats, 69 idle)
     - 875
     - at least 875
   * - ``burst_beats_accepted``
     - 1,024
     - 1,024
   * - ``burst_peak_lane_words`` (estimate from bytes in and out)
     - 141
     - below 248
   * - ``buffer_words``
     - 256
     - 256

Coverage is 100% of lines and branches in the lane, and 99.5% of lines and
99.2% of branches at the top, where the bonding controller's lines 101 and
102 and one packer branch are not reached. Every drawn mutant is caught at
both levels (30 of 30 and 20 of 20 in control logic).

Four-state check
----------------

The four-state check simulates both levels from a start in which every
register, memory and input is unknown. It fails if ``trace_tready``,
``reg_ack``, ``reg_rdata`` or any lane's ``phy_tx_data`` at the top, or
``wr_space``, ``bond_stripe_ready``, ``bond_phy_ready`` or ``phy_tx_data`` in
the lane, is unknown at any sample after the power-up reset. It runs on the
RTL and on the synthesized netlists with the kit's cell models, and the top's
netlist runs with the lane's netlist in every lane. ``make check-xcheck`` runs
it and ``make check-xcheck-case`` shows that it rejects bad inputs.

Every top run keeps the power-up order of ``interface.rst``. All three resets
fall together, the data-path resets rise 30 ns later (three ``clk_reg``
cycles) and ``rst_reg_n`` rises after 80 ns. The run's own reset then comes in
traffic at ``clk_core`` cycle 1,500 at exactly its minimum length. A run
passes only if no output was unknown and beats, stripes and register accesses
were seen both before the reset and after it. The lane's reset in traffic is
the partition's minimum of 9 cycles of each clock with both resets together,
because the top never resets one lane domain alone.

.. list-table::
   :header-rows: 1

   * - Harness, seed
     - Reset in traffic
     - RTL
     - Netlist
   * - lane, 1 and 2
     - both, 9 cycles
     - pass
     - pass
   * - top, 1
     - ``rst_core_n`` and ``rst_phy_n``, 16 ns
     - pass
     - pass
   * - top, 2
     - ``rst_core_n``, 16 ns
     - pass
     - pass
   * - top, 3
     - ``rst_phy_n``, 16 ns
     - pass
     - pass
   * - top, 4
     - ``rst_reg_n``, 80 ns
     - pass
     - pass
   * - top, 5
     - all three, 16 ns and 80 ns
     - pass
     - pass
   * - top, 6 and 7, ``INPUT_DEPTH`` 2 and 3
     - ``rst_core_n`` and ``rst_phy_n``, 16 ns
     - pass
     - not run

The cases take the reset off the lane's word counter, in the RTL by a patch
and in the lane's netlist by ``tests/cases/xcheck/drop_netlist_reset.py``,
and release the data path 16 ns after power-up in the top's netlist. Every
one is rejected: ``wr_space`` or ``trace_tready`` turns unknown. The last
case shows why the power-up order is needed. The register reset acts only on
the third ``clk_reg`` edge, so with a 16 ns data-path reset the request
synchronisers of the idle-close and link-enable crossings sample an unknown
request, and the unknowns in the bonding controller and the packer clear only
at the next data-path reset. The same run passes on RTL, because ``if`` on an
unknown takes the else branch. The netlist fails with the data path held up
to 19.5 ns and passes from 20 ns.

Liberty views
-------------

``make check-views`` reads the three views of each level with
``scripts/check_views.py``. It fails if ``rst_core_n``, ``rst_phy_n`` or
``rst_reg_n`` carries a setup, hold, recovery or removal arc in a top view,
or if a faster corner's clock-to-output or minimum period is not below the
slower one's. The lane's resets come synchronised from the top, so their
checks in their own clocks stay.

``make check-views-case`` writes the top's views from the mode constraints
alone, as they were first written, a fast view from a session that read the
slow Liberty last and one from a session with both corners defined. Each is
rejected, as are a missing view and one cut short. The session with both
corners gave the right clock to output but the slow minimum period
(904.6 ps), so the check also compares minimum periods.

Abstract
--------

``make top-check-abstract`` reads the top's LEF with
``scripts/check_abstract.py`` against the final DEF. No obstruction or pin
may cover any area of the notch, though a shape may share its edge. SIZE
must be the outline's bounding box. Every pin of the DEF must be in the LEF
with the same layer and rectangle. Each of M1 to M9 must block the whole L
except openings that touch a signal pin, and a signal pin standing back from
a notch edge by 0.5 um or less must have no obstruction on its layer between
it and the edge. ``make top-abstract-readback`` routes the register port to
a stand-in block in the notch and fails on an overlapping shape, an unrouted
net or a router violation.

``make top-check-abstract-case`` builds the bounding-box abstract of
``flow/common/abstract.tcl``. The check rejects it because the obstructions
cover the notch's 37,547.5 um2 on every layer and wall off the register
pins, and the readback rejects it with 82 overlapping shapes and no net
routed. A small hand-written L in ``tests/cases/abstract`` is rejected for a
wrong SIZE, an obstruction in the notch, a missing pin, an unblocked layer
and a walled-off pin. The outline step refuses an opening once a wire is
drawn between ``clk_reg`` and the notch edge, and it refused a real one on
the first re-routed top (see ``integration.rst``, Abstract).

Integration tables
------------------

``make integration-tables`` writes the pin tables and the clock insertion
tables of ``integration.rst`` from the final layouts. The pin report fails
on a signal pin further than 0.5 um from every edge and on a layout without
VDD or VSS pins. The clock report times the top and every lane copy flat,
one corner a session, and fails on a missing SPEF, a loaded driver without
parasitics, or a clock with no flip-flop or no port register. ``make
integration-cases`` shows nine bad inputs derived from the final layouts
rejected.

Release 1.1
-----------

Release 1.1's checks run on a copy of the frozen sources with the patches in
``eco/`` applied in name order (``make eco-src``), so the patched controller,
unit bench and models are used together.

The bonding controller's unit bench in ``tests/unit/bond`` holds a drop as the
controller does. Its flag is set when the registered ``phy_ready`` is low in
training or running and cleared when the link goes down or at a data-path
reset, and every decision check counts a set flag as a link fault. For every
drop seen in training or running the bench checks that the link goes down in
the first slot that is not a PAUSE, an AM or part of a stripe, that the next
block slot leaves down, that the one after it sends TRAIN, and that no HEADER
goes out in between. The trace gives ``LINK_ENABLE`` and ``phy_ready`` their
own columns, so the reference model holds the drop by itself.
``run_bond.sh`` takes the controller from ``BOND_RTL``, which ``make
eco-unit`` sets.

The ``drops`` runs (seeds 10 to 12) send one-cycle pulses at one place at a
time, each aimed from a forecast two slots ahead. The places are the TRAIN,
PAUSE, AM_FIRST and last IDLE slots of training, the DATA, TRAILER, PAUSE and
AM slots inside a stripe, free and PAUSE slots on busy and idle links, an AM
slot on an idle link, down, ``LINK_ENABLE`` pulses and a reset while a drop
is held. A run fails if any place but ``busy_am`` goes unhit. Each ``drops``
run checked 142 drops.

The bench's expectations changed where the specification's release 1.1 rule
says so:

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 32

   * - Drop seen
     - Release 1.0
     - Release 1.1, as checked
     - Rule followed
   * - PAUSE or AM slot, idle link
     - no effect
     - down in the next free slot, then IDLE and TRAIN
     - "On an idle link that is the next free slot."
   * - PAUSE slot after a TRAILER, stripes waiting
     - HEADER in the next free slot
     - down there, no HEADER
     - "no HEADER is granted after the controller has seen the drop until
       the link has trained again"
   * - inside a stripe (DATA, TRAILER, PAUSE or AM)
     - no effect
     - the stripe finishes, down in the first free slot after it
     - "A stripe in progress still finishes first."
   * - PAUSE slot in training
     - no effect
     - down in the next block slot, training again
     - "every decision that tests the link, in every training slot"
   * - TRAIN, AM_FIRST, last IDLE or free running slot
     - down in that slot
     - unchanged
     -
   * - down, with the settings present
     - leaves one block slot later
     - unchanged
     - "Down leaves for training on the live condition"
   * - held when a data-path reset comes
     - nothing held
     - trains once the settings arrive
     - "cleared by the data-path reset"
   * - ``LINK_ENABLE`` 0 for one cycle in a PAUSE slot or a stripe
     - no effect
     - no effect
     - the flag follows ``phy_ready`` only

Five broken copies of the controller were added to the seven of release 1.0:

.. list-table::
   :header-rows: 1

   * - Copy
     - Rejected with
   * - ``drop_after_trailer``
     - training goes on with the link not up
   * - ``drop_never_cleared``
     - link stays down although it may train
   * - ``drop_in_decisions_only`` (release 1.0)
     - HEADER with the link not up
   * - ``drop_in_running_only``
     - training goes on with the link not up
   * - ``drop_from_link_enable``
     - link down while LINK_ENABLE and phy_ready are up and no drop is held

In the Python model, ``link_slots()`` holds the drop, and ``hold_drops=False``
gives release 1.0. The new model tests cover a drop in a PAUSE slot or an AM
slot of an idle link, drops at three points of a stripe, a drop in a training
PAUSE slot, the clear at reset, a ``LINK_ENABLE`` pulse, and a random run with
over 200 drops and no HEADER before the next TRAIN. The release 1.0 model
fails the random run. The cycle model's flag, its properties and its faulted
copies are in ``bonding_model.rst``.

The ECO level's sign-off plants ``tests/cases/faults/eco1_drop_after_trailer.patch``,
a held drop that acts only in the slot after a TRAILER, so an idle link never
trains again after a drop. Fault ``drop_after_trailer_unit`` requires ``make
eco-unit-as-built`` to fail on it with ``FAIL seed``, and fault
``drop_after_trailer_bench`` requires the top bench to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Python model tests
     - ``make eco-model-test``
     - 41 passed
   * - controller unit bench, runs and reference comparisons
     - ``make eco-unit``
     - 24 of 24 pass
   * - controller unit bench, broken copies
     - ``make eco-unit``
     - 12 of 12 rejected
   * - the frozen controller on the patched bench
     - the patched ``run_bond.sh`` with ``BOND_RTL=rtl/tpf_bond_ctrl.sv``
     - 11 passed, 25 failed
   * - both Murphi models and five faulted copies
     - ``make eco-model``
     - both pass, every copy rejected on its own error

``make eco-unit`` took 1 min 33 s, and ``make eco-model`` with 4 threads
took 4 min 45 s. The frozen controller's first errors were "HEADER with the link not
up" (``lanes``, cycle 42,274) and "training goes on with the link not up"
(``drops``, cycle 271).

The top bench's PHY drops the word of every cycle in which a lane's
``phy_ready`` is low, and that lane's receiver has no block lock until it
finds its TRAIN block again. A stripe arrives only if all eight lanes end it
whole, with matching CRC, sequence number and descriptor. The decoder that
reads every word stays as a tap on the port for the byte scoreboard. In every
run but ``skew`` the bench checks each stripe against the loss window: with
the dropped word sampled at cycle k, a stripe is lost exactly when its
TRAILER is sampled at k or later and its HEADER at k + 10 or earlier, and
every other stripe must arrive. Each drop is followed from the slot where the
controller sees it: the first slot that is not a PAUSE, an AM or part of a
stripe must carry IDLE, down must be left in the first block slot that saw
every ``phy_ready`` high with ``LINK_ENABLE`` set, the next block slot must
be TRAIN, and no HEADER may come between.

The ``lane_drop`` run aims 35 one-cycle drops at named slots, on a busy and
on an idle link. The bench has 12 runs already, the most that the sign-off
allows, so the cases run in sequence inside ``lane_drop``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Checked
   * - drop seen in a DATA or TRAILER slot, or in a PAUSE inside a stripe,
       busy and idle
     - the stripe finishes, the link goes down in the first free slot after
       it, then IDLE and TRAIN; 1 stripe lost
   * - drop seen where the next HEADER is due, busy
     - no HEADER, down there; 1 lost
   * - HEADER decided one cycle before the drop reached the controller
     - 2 lost
   * - HEADER or TRAILER on the wire when ``phy_ready`` falls
     - 1 lost for a HEADER; 2 (busy) or 1 (idle) for a TRAILER
   * - TRAIN slot, PAUSE during training, PAUSE after the IDLE that ends
       training, AM slot, PAUSE slot, free slot
     - down in the next slot that tests the link
   * - flag set in a PAUSE, second drop where the link goes down
     - leaves down in the next block slot
   * - second drop where the link would leave down
     - leaves one block slot later
   * - ``LINK_ENABLE`` cleared with a drop
     - the link stays down until ``LINK_ENABLE`` returns
   * - data-path reset with the flag set
     - the link trains once after the settings arrive

No release 1.0 check of the top bench asserted "no effect" outright. These
checks changed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - Release 1.0
     - Release 1.1
     - Rule followed
   * - ``lane_drop`` rounds of 1, 3 and 7 cycles
     - no retrain awaited; the bench waited only after drops of 20 cycles
       or more
     - every round goes down in the first free slot after the TRAILER and
       trains again
     - "A stripe in progress still finishes first."
   * - the bench PHY
     - decoded every word
     - a stripe reaches the far end if and only if it lies outside the loss
       window
     - "The far end loses what the PHY dropped"
   * - every drop in ``random``, ``link_hold`` and ``lane_drop``
     - a retrain accepted at any time after a disturbance
     - the exact slots above
     - "every decision that tests the link ... sees a set flag as a link
       fault" and "Down leaves for training on the live condition, as now"

Run on release 1.0's controller, the cases where the releases differ fail
(typically "HEADER where the link goes down" and "IDLE where the first TRAIN
is due"); the TRAIN-slot, free-slot, long-drop, down, ``LINK_ENABLE`` and
reset cases pass there, as the two releases behave the same in them. A bench
with the loss window's HEADER bound at k + 9 fails with "1 stripes lost,
expected 2". The planted fault ``eco1_drop_after_trailer.patch`` fails
``lane_drop`` with "HEADER where the link goes down".

On the patched RTL the bench passes 17 of 17 items with the figures of
release 1.0 (911, 910, 875 and 1,024 beats), coverage is 100% of lines and
99.6% of branches, and the sign-off's mutant draw is caught in full (30 of
30 and 20 of 20).

Every own check of release 1.0 also runs on the ECO layout (``make
eco-checks``), and ``make eco-checks-cases`` rejects 12 bad inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0
   * - four-state check
     - 19 of 19 pass: 9 on the patched RTL, 5 on the ECO synthesis and 5 on
       the ECO final netlist, each with the lane's netlist
     - 16 of 16
   * - scan flush against ``tests/scan/bobbin_tpf_chains.csv``
     - all 23 chains as the table, chain 21 at 160, not inverting
     - chain 21 at 159, inverting
   * - flat timing, setup at SS func
     - +119.7 ps
     - +119.7 ps
   * - flat timing, hold at FF (both modes)
     - +2.1 ps
     - +2.0 ps
   * - bonding loop
     - 5 edges, six runs
     - 5 edges
   * - Vt mix, top final layout
     - 2.82% SLVT of 33,887 cells
     - 2.82% of 33,882
   * - views and abstract
     - 2,288 tables, 0 misses; notch free, 73 of 73 nets routed
     - the same

Open points
-----------

- No mutant survives. Lane mutant 105 is caught by the writes at the first
  edge after each reset, top mutant 20 by the register file model's read
  check and top mutant 105 by the HEADER timing check. The read check does
  not judge the first read of each address.
- The four-state check runs the top netlist at ``INPUT_DEPTH`` 1 only, with
  zero-delay cells and the reset in traffic at one point of each run. The
  power-up order is checked at one phase of ``clk_reg``. The register file
  model ignores a write whose enable or address is unknown; no macro pin was
  unknown after 50 ns in one dump that was read, but the harness does not
  check it. The top RTL case is rejected only because no beat is accepted.
- ``reg_rdata`` is not checked while ``reg_ack`` is low, and the BIP-8 of the
  first-flagged AM is not checked, because the specification leaves both
  free.
- ``FRAME_COUNT`` and ``STRIPE_COUNT`` pass through their wrap only from
  deposited values, because a wrap from reset takes 2^32 events. The benches
  of both levels still see small values of both counters, and the whole-lane
  bench checks the sequence number only at small values.
- One lane run uses a 100 ns ``clk_core`` to release many words per core edge.
  The clocks are asynchronous, so the ratio is within the specification, but
  it lies far from the operating point.
- The bonding loop measured 5 edges on every idle-link stripe, in three runs
  where all lanes complete together and three where one lane takes every
  transfer 1, 3 or 6 ``clk_core`` edges late and so completes last (864, 799
  and 879 stripes). The late runs were seen to fail by hand only (no delay,
  a 9-edge delay); the case target covers the loop's extra ready stage.
- Flat timing across the hierarchy holds at FF with 2.0 ps of margin in both
  modes, against 9.3 ps in the top's own run with the lanes' views (run
  ``release_1_0``). The worst flat hold paths run from the ``phy_ready``
  ports of lanes 3 and 4 into each lane's ``bond_phy_ready`` flip-flop
  (2.0 and 2.2 ps), and the next from ``scan_in[15]`` into lane 7's first
  chain flip-flop (5.8 ps). On the layouts of 0f27af1 the flat hold read
  4.2 ps with the router's extraction and 2.7 ps with the sign-off
  extraction that flat timing now reads.
- The top's static IR solver takes each lane's current at the middle of its
  M6 supply pins, so the drop along those pins is judged only by the lane's
  own run (0.43%).
- Some outcomes in the section on meeting requests of ``interface.rst`` were
  seen only in a short measurement run on the RTL, not in a bench. These are
  status reads of 0 during a data-path reset, an ``IDLE_CLOSE`` lowered
  during an idle period that closes the frame when it arrives, and
  ``LINK_ENABLE`` written to 0 and straight back to 1 (the link went down in
  2 of 6 trials). The top bench accepts either outcome of an ``IDLE_CLOSE``
  change inside an idle period.
- The top bench allows a data-path reset 12 ns to act on ``trace_tready`` and
  ``phy_tx_data``. The edges that the specification gives (the fifth
  ``clk_core`` edge, the sixth ``clk_phy`` edge) were measured in that short
  run only.
- Register requests while ``rst_reg_n`` falls, and writes during a data-path
  reset, are run by the register unit test but not by the top bench.
- The counter wrap tests read each count only after it has settled, so no
  read falls on the wrap itself. The register unit test checks that
  snapshots are never torn, at small values only.
- The view check compares the smallest entry of each table, not every point.
  With no arc on the reset pins, the chip's own timing lists them as
  unconstrained endpoints.
- The abstract's pin openings and the walled-off rule handle pins to the left
  of or below a notch edge, which fits this L alone. The stand-in block's
  pins were placed from one layout's register pins, so a moved pin can make
  the readback jog or fail. The abstract carries no antenna data.
- In the packer, the registered copy of the idle-close limit lags the
  setting by one cycle, so in the first cycle after the settings arrive
  after a data-path reset it can hold the stale value taken before them.
  At the specified clocks this cannot close a frame early, since at most
  about 90 idle cycles pass before the settings arrive, against a minimum
  ``IDLE_CLOSE`` of 128. It was found by reading the RTL, and no test
  exercises it.
- A controller that keeps the drop through a data-path reset cannot be told
  apart at the ports, because the reset also clears ``phy_ready_q``. The
  first decision after a reset then never sees the link up, and the flag
  clears on that edge. We showed the outputs equal by a formal comparison
  that is not kept here, and left that broken copy out of the unit bench.
- Whether ``LINK_ENABLE`` cleared in the same slot as a drop is seen in that
  slot cannot be confirmed at the ports, because the delay through the
  register handshake depends on where the handshake stands when the write
  lands. The top bench measures that delay first and aims at it; in 9 of 20
  seeds the trial confirmed it exactly.
- The flag's clear by a data-path reset cannot be seen at the ports, since
  going down clears the flag long before the settings arrive. That case
  checks only that the link trains once after the reset.
- The top bench does not assert the number of lost stripes for the busy AM
  and busy PAUSE-inside-a-stripe cases (the per-stripe rule still applies),
  and the ``skew`` run does not use the far end.
- Mutant draws other than the sign-off's leave survivors outside the
  controller: seed 2 leaves five (input buffer, lane buffer, packer, a
  register crossing, the descriptor FIFO) and seed 3 three
  (``tpf_stripe_bus.sv`` line 34, ``tpf_lane_framer.sv`` line 40,
  ``tpf_lane_buffer.sv`` line 368). None is in the bonding controller, and
  none was given a test in this release.
- The top bench's ``random`` run fails with ``+seed=35`` ("input script
  stalled" at 39,100 ns), on release 1.0's bench and RTL as well. The cause
  was not looked for.
- At FF in func the worst flat setup slack fell from 303.2 to 294.9 ps on the
  ECO layout. The path's own delay is unchanged: the added flop moved the
  ``clk_phy`` port budgets' reference pin, and with it the clock
  reconvergence pessimism on that path.
- The unit bench does not aim at a drop in an AM slot on a busy link
  (``busy_am``), and seeds 10 to 12 aim at the places in the same order.
- The cycle model leaves ``LINK_ENABLE`` out, on an argument that it does not
  check. A flag wrongly set from ``LINK_ENABLE`` is caught only by the unit
  bench's ``drop_from_link_enable`` copy.
- The cycle model's invariant ends at the next TRAIN, which starts a whole
  training only because the model has one TRAIN block.
- The far end's loss at a drop, and the gap in the stripe sequence number,
  are checked in neither model nor in the unit bench, which has no sequence
  numbers.
- ``make eco-model`` is not in CI. Its cycle model takes 173 to 180 s
  against the 300 s limit.
