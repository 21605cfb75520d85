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
       ``wr_space`` up to 256 words, which must be stored;
       ``bond_phy_ready`` at every ``clk_phy`` edge while the lane's
       ``clk_phy`` side is in reset, which must be 0; prints
       ``FIGURE buffer_words``
   * - ``tb/bobbin_tpf_tb.sv``
     - ``workload``, ``tlast_every``, ``burst``, ``bursty``, ``link_hold``,
       ``lane_drop``, ``registers``, ``resets``, ``reset_transfer``,
       ``short_frames``, ``skew``, ``random``
     - AXI4-Stream and register stimulus, eight lane receivers with one
       descrambler across all resets, frame reassembly against a byte
       scoreboard, ``reg_rdata`` 0 in every cycle with ``reg_ack`` low;
       prints the throughput and burst figures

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

Each bench clock has its own period. ``clk_core`` takes ``+period_ns``,
``clk_phy`` follows it with the run's ppm offset, and ``clk_reg`` runs at
10 ns unless ``+reg_period_ns`` is given. Half periods are rounded to whole
picoseconds, the simulator's step, and the checks use the rounded periods.
Every limit and window of both benches is a count of periods of the clock it
belongs to, except the reset lengths, which are the minimums of
``interface.rst``. The top bench judges ``trace_tready`` from the seventh
``clk_core`` edge and ``phy_tx_data`` from the eighth ``clk_phy`` edge after a
data-path reset falls. That is the edge that ``interface.rst`` gives plus one
for a late synchroniser. With one edge less the bench still passes, and with
two edges less it fails.

A few cases were added to reach mutants of draws other than the sign-off's
(see Mutant draws):

- The lane's ``resets`` runs keep the ``clk_phy`` side in reset at every
  second reset while the writer fills the lane to 128 to 239 words, and the
  stored stripes must become ready as soon as that side runs. The lane
  contract lets the two resets end on unrelated edges, and at the top a
  stopped ``clk_phy`` gives the same picture. A run fails if no such release
  held 128 words or more.
- The lane's ``descriptors`` run writes frame ends against ``wr_space`` right
  after a HEADER once its limits are measured, while the lane still counts 16
  descriptors (574 times in a run).
- At the end of ``link_hold`` the link is held down while full beats fill the
  lanes, once as 2,048-byte frames and once as early-closed frames of 31
  words. The lanes store the same words per frame however it closed, so the
  input must stop at the same fill (257 words). Nine stored frames then leave
  the descriptors without room, and the input must still take
  ``INPUT_DEPTH`` beats behind the waiting close.
- ``link_hold`` then holds ``clk_phy`` while seven full frames and a short
  one are written. Each lane checks eight stored stripes back to back, and
  every lane is aimed once so that the fourth stripe starts at words 384 to
  511 of its 512-word pointer range. Every byte must arrive.
- At the end of ``resets``, ``CONTROL`` is written to 0 during a data-path
  reset of 40 ``clk_reg`` cycles, once with ``rst_core_n`` and once with
  ``rst_phy_n``, and the link must not train afterwards.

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
     - 910
     - at least 875
   * - ``tlast_beats_per_1000_cycles`` (``tlast`` on every beat)
     - 909
     - at least 875
   * - ``bursty_beats_per_1000_cycles`` (483 beats, 69 idle)
     - 875
     - at least 875
   * - ``burst_beats_accepted``
     - 1,024
     - 1,024
   * - ``burst_peak_lane_words`` (estimate from bytes in and out)
     - 143
     - below 248
   * - ``buffer_words``
     - 256
     - 256

The figures come from the benches of commit a1115bf (run ``bench_fixes``).
With release 1.1's benches they read 911, 910 and 141. The clock phases and
reset times of the top bench now follow the clocks, which moved them by one
beat or word. The same figures hold at ``+period_ns`` of 0.8333 and 0.8 (see
Seed sweep).

Coverage is 100% of lines and branches in the lane, and 99.5% of lines and
99.2% of branches at the top, where the bonding controller's lines 101 and
102 and one packer branch are not reached. Every mutant of the sign-off's
draw is caught at both levels (30 of 30 and 20 of 20 in control logic).

Seed sweep
----------

The sign-off runs each bench with the seeds of its ``designs/*.json`` entry.
``make bench-seeds`` runs the same benches over many more seeds, outside CI,
and judges every run as the sign-off does. A run passes when it exits 0
within its time-out, prints no ``BENCH FAIL``, ``%Error``, ``%Fatal`` or
failed assertion, and ends with ``BENCH PASS``. The bench is built once in
Verilator with the sign-off's options, and ``+period_ns`` is added last to
every run. Every plusargs entry whose test matches runs once per seed, with
``+seed`` replaced and the other plusargs kept. A gate run starts from random
register values with the kit's cell models, as the four-state check does.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LEVEL``
     - ``bobbin_tpf``
     - ``tpf_lane``, ``bobbin_tpf`` or ``bobbin_tpf_eco1``
   * - ``SOURCE``
     - ``rtl``
     - ``rtl``, or ``netlist`` for the ECO layout's final netlist with the
       lane's
   * - ``TEST``
     - ``all``
     - one test name, or every run of the bench
   * - ``SEEDS``
     - ``1-40``
     - ranges and single seeds (``1-5,9``), or ``own`` for the bench's seeds
   * - ``PERIOD``
     - ``1.0``
     - ``+period_ns`` of every run
   * - ``JOBS``
     - ``4``
     - runs at a time
   * - ``SEED_TIMEOUT``
     - 120 s, 1,800 s on a netlist
     - a run still going after this time fails

Each failing run is printed with its plusargs and first error line, and
``summary.csv`` in the sweep's folder under ``build/seeds`` lists runs,
passes and failing seeds. ``make bench-seeds-all`` runs the top bench over
40 seeds of every run and 300 of ``random`` on the RTL and on release 1.1's
patched RTL, the lane bench over 40 seeds of every run, each level's own runs
at 0.8333 and 0.8 ns, and the top bench on the ECO layout's final netlist
over 5 seeds of every run and 20 of ``random``. It reads the netlists where
the layout flow left them and never starts synthesis or layout. ``make
bench-seeds-cases`` shows that the sweep rejects an unknown test, a run cut
off by its time-out and a copy of the RTL with a wrong CRC polynomial.

The team's simulator draws other random values from the same ``+seed``, so
the sweep is built in Verilator, where a seed names the same run as in the
sign-off. ``tools/tools.mk`` selects the team's simulator for a sweep over
its own streams.

The top bench's ``random`` run stalled on seeds 35, 45, 61, 191, 205 and 289
of 300 with release 1.1's bench. A step that adds beats and waits for them
could follow a step that had started the background stream, and the wait
ended only when ``trace_tvalid`` fell, which a stream at full rate never
allows. The wait now ends when the script's own beats have been taken. The
counts of each sweep are in ``runs/bench_fixes.rst``.

Mutant draws
------------

The sign-off draws its mutants from each expression's text, and ``--seed N``
draws another set. We ran draws 1 to 3 besides the sign-off's own at every
level, first on the benches of release 1.1 and then on the benches of
commit 51c4c7e (``signoff run CONFIG --only mutants --seed N -j 3``).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release 1.1 benches
     - Now
     - Left
   * - ``tpf_lane``
     - sign-off
     - 30, 20
     - 30, 20
     -
   * - ``tpf_lane``
     - 1
     - 28, 20
     - 29, 20
     - descriptor FIFO ``send_gray`` reset
   * - ``tpf_lane``
     - 2
     - 29, 20
     - 30, 20
     -
   * - ``tpf_lane``
     - 3
     - 28, 20
     - 30, 20
     -
   * - ``bobbin_tpf``
     - sign-off
     - 30, 20
     - 30, 20
     -
   * - ``bobbin_tpf``
     - 1
     - 28, 20
     - 30, 20
     -
   * - ``bobbin_tpf``
     - 2
     - 27, 18
     - 30, 19
     - descriptor FIFO entry 10's clock enable
   * - ``bobbin_tpf``
     - 3
     - 29, 18
     - 29, 18
     - stripe bus ``space_q`` of lane 3, framer line 40, lane buffer line 368
   * - ``bobbin_tpf_eco1``
     - sign-off
     - 30, 20
     - 30, 20
     -
   * - ``bobbin_tpf_eco1``
     - 1
     - 28, 20
     - 30, 20
     -
   * - ``bobbin_tpf_eco1``
     - 2
     - 27, 18
     - 30, 19
     - as ``bobbin_tpf``
   * - ``bobbin_tpf_eco1``
     - 3
     - 29, 18
     - 29, 18
     - as ``bobbin_tpf``

Counts are mutants caught of 30 drawn over all modules and of 20 in control
logic. Each survivor that a new test catches, and the check that catches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Caught by
   * - lane buffer ``check_start`` bit 7 and ``check_avail`` bit 7
     - lane 2, lane 3
     - late ``clk_phy`` release in ``resets``: "bond_stripe_ready low with 6
       complete stripes waiting"
   * - lane buffer ``desc_count`` bit 4
     - lane 1
     - frame ends at 16 descriptors in ``descriptors``: "wr_space high with
       16 descriptors held"
   * - lane ``bond_phy_ready`` without its reset
     - lane 3
     - ``bond_phy_ready`` in reset: "bond_phy_ready 1 with the lane's
       clk_phy side in reset"
   * - input buffer ``free`` stuck at 0, and its reset lost
     - top 2, top 1
     - the waiting close in ``link_hold``: "0 beats taken behind a waiting
       close"
   * - packer ``a_token`` stuck at 0
     - top 2
     - the held fill in ``link_hold``: "held lanes stop the input at 249
       words after early-closed frames, at 257 after full frames"
   * - ``LINK_ENABLE`` crossing ``capture`` inverted
     - top 2
     - ``CONTROL`` written during a reset in ``resets``: "link trains after
       rst_core_n with LINK_ENABLE written to 0 during it"
   * - lane 6 buffer ``check_start`` carry into bit 7
     - top 2
     - the ``clk_phy`` stop in ``link_hold``: "kept bytes not delivered"
   * - register reset value of ``rdata_q`` bit 23
     - top 1
     - ``reg_rdata`` with ``reg_ack`` low: "reg_rdata 00800000 with reg_ack
       low"

Some survivors change no output, because no input can reach the change. We
prove those with SymbiYosys under ``tests/formal``, and ``make
formal-survivors`` runs the proofs outside CI. Each run copies ``rtl/`` and
builds an instrumented copy of the changed module, which holds the mutant's
logic beside the original and asserts that the two agree wherever the
changed signal is read. Each proof also has a planted fault in
``tests/formal/faults``, on which the same proof must fail.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Argument
     - Status
   * - framer ``sequence_decode`` loaded off HEADER (line 40)
     - top 3
     - the controller never sends HEADER in two consecutive cycles, and
       ``sequence_decode`` is read only in a HEADER cycle
     - proved (``framer_m91``, PDR in 0.4 s); its fault, a controller that
       can repeat HEADER, fails at step 90
   * - lane buffer ``check_words`` never loaded (line 368)
     - top 3
     - words and descriptors are published on the same ``clk_core`` edge
       and cross through identical synchronisers, so a visible descriptor's
       words are always counted
     - open (``buffer_m103``): PDR reached frame 26 in 7 min and
       k-induction did not return in 15 min; its fault, words published one
       edge late, fails at step 9
   * - stripe bus ignores lane 3's ``space_q`` (line 34)
     - top 3
     - every write to lane 3 also goes to lane 0, so lane 0 never reports
       room while lane 3 reports none
     - open (``stripe_m13``): the write order is proved in 10 s, the space
       order reached PDR frame 44 in 19 min; its fault, partial lanes
       reversed, fails at step 15
   * - descriptor FIFO entry 10 written at every pass of its pointer
       (line 58)
     - top 2
     - an extra write matters only with 16 descriptors held, and the
       top's flow control holds at most 13 (10 seen in the benches)
     - open, no model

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
AM slots inside a stripe, free, PAUSE and AM slots on busy and idle links,
down, ``LINK_ENABLE`` pulses and a reset while a drop is held. Each round aims
at every place once, in an order drawn from the seed. A training place never
follows a ``LINK_ENABLE`` pulse, because that pulse leaves the link running.
For the AM slot on a busy link, the bench times one stripe to end in the
block slot before an AM and completes a second stripe in every lane by the
AM, so the AM meets waiting stripes. A run fails if any place goes unhit. The
three runs checked 148, 163 and 155 drops, of which 10, 11 and 11 were in an
AM slot on a busy link.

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

Six broken copies of the controller were added to the seven of release 1.0:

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
   * - ``drop_lost_at_busy_marker``
     - HEADER with the link not up

``drop_lost_at_busy_marker`` does not hold a drop seen in an AM slot between
stripes while every lane has a stripe ready. The unit bench of release 1.1
passed it in all 12 runs, and only the ``drops`` runs reject it.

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
     - 13 of 13 rejected
   * - the frozen controller on the patched bench
     - the patched ``run_bond.sh`` with ``BOND_RTL=rtl/tpf_bond_ctrl.sv``
     - 11 passed, 26 failed
   * - both Murphi models and five faulted copies
     - ``make eco-model``
     - both pass, every copy rejected on its own error

``make eco-unit`` took 1 min 29 s, and ``make eco-model`` with 4 threads
took 4 min 45 s. The frozen controller's first errors were "HEADER with the link not
up" (``lanes``, cycle 42,274) and "training goes on with the link not up"
(``drops``, cycle 238).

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
   * - AM slot, busy
     - down in the first free slot after it; lost, the stripe on the wire
       at the dropped word and every stripe whose HEADER comes in the next
       10 words (1 in seeds 1 to 60)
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

On the patched RTL the bench passes 17 of 17 items with the figures of the
RTL's bench (910, 909, 875 and 1,024 beats in run ``bench_fixes``), coverage is 100% of lines and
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

Release 2.0
-----------

The grade's levels run release 1.1's benches and bench lists unchanged, on
the grade's copy of the sources (``build/bobbin_tpf_1200/src``, the frozen
sources with the patches in ``eco/``). The sign-off passes the grade's
period, 0.8333 ns, as ``+period_ns``, and the benches keep ``clk_reg`` at
10 ns and count their limits in periods of their own clocks, as the bench
fixes after release 1.1 made them. The seed sweep of those fixes already ran
every run of both benches at 0.8333 ns on the RTL (see Seed sweep), and was
not run again on the grade's netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpf_lane_1200``
     - ``bobbin_tpf_1200``
   * - Input beats per 1,000 ``clk_core`` cycles (random ``tlast``, every
       beat, bursts)
     -
     - 909, 909, 875
   * - Burst after idle, peak lane words
     -
     - 1,024, 142
   * - Buffer words
     - 256
     -
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 99.6%
   * - Mutants caught, sign-off draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Bench runs on the synthesized and final netlists
     - 24 of 24
     - 24 of 24

The figures come from run ``release_2_0`` of commit 9ee3689.
``make grade-checks`` runs every own check on the grade's layouts: the
four-state check on the grade's RTL (nine runs), synthesized netlists and
final netlists (seven runs each), the bonding loop, the scan flush of both
lane chains and all 23 top chains against release 1.1's chain table, flat
timing at 833.3 ps, the Liberty views, the abstract with its read-back, and
the layout targets. The lane netlist runs of the four-state check take the
lane's commands from the controller in ``rtl/``, which is release 1.0's, so
those runs drive the lane as release 1.0's controller does. ``make cases``
rejects a bad input of the grade for each of these checks.

Release 2.2
-----------

The ECO level runs the base's top bench with release 2.2's patch
(``eco/70_ready_drop_bench.patch``) on the patched copy
(``build/bobbin_tpf_1200_eco2/src``). The bench's model carries
``READY_DROP``: at every ``LINK_STATUS`` read bit 2 must be what the record
of low cycles allows, where a low cycle within 12 ``clk_reg`` cycles of the
read may be returned by that read or the next, a low cycle older than that
must be returned, and no low cycle may be returned twice. The sign-off
allows 12 runs, so the ``ready_drop`` run takes the place of ``lane_drop``.
It first runs the directed cases and then every drop of ``lane_drop``:

- one-cycle drops in a free slot of an idle running link, in a TRAIN slot,
  a PAUSE slot and an AM slot and inside a stripe, each read back as 1 and
  then 0 (R1)
- two drops between reads, read as one 1
- a drop that reaches the register at the edge that serves a read, returned
  by the next read only
- a write to ``LINK_STATUS`` and reads of the other registers, which leave
  the bit set
- a register reset with a drop during it (read as 0) and a drop in the first
  snapshot round after it (read as 1, R4)
- a data-path reset after a taken drop (still 1)

Four broken copies of the patched RTL are planted faults at the level
(``tests/cases/faults/eco2_*.patch``) and each must fail the bench: P set on
the rise of release 1.1's held flag, S ignoring the first capture after a
register reset, a read that does not clear, and a clear that wins over a
capture of the same cycle. The register unit bench (``make eco2-unit``,
``eco/90_ready_drop_unit.patch``) checks bit 2 against its own reference over
random traffic and directed reads on the capture edge, and rejects three
broken register copies (``make eco2-unit-case``). The Python reference model
(``eco/80_ready_drop_py_model.patch``, ``make eco2-model-test``) has 25 tests
of the bit. Coverage and mutants run at the level in its sign-off.

Open points
-----------

- No mutant of the sign-off's own draw survives. Lane mutant 105 is caught by the writes at the first
  edge after each reset, top mutant 20 by the register file model's read
  check and top mutant 105 by the HEADER timing check. The read check does
  not judge the first read of each address.
- The four-state check runs the top netlist at ``INPUT_DEPTH`` 1 only, with
  zero-delay cells and the reset in traffic at one point of each run. The
  power-up order is checked at one phase of ``clk_reg``. The register file
  model ignores a write whose enable or address is unknown; no macro pin was
  unknown after 50 ns in one dump that was read, but the harness does not
  check it. The top RTL case is rejected only because no beat is accepted.
- The BIP-8 of the first-flagged AM is not checked, although the
  specification gives it by the same rule as every AM.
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
- The top bench judges a data-path reset on ``trace_tready`` and
  ``phy_tx_data`` one edge later than ``interface.rst`` gives (the fifth
  ``clk_core`` edge, the sixth ``clk_phy`` edge), to allow for a late
  synchroniser. Judged one edge earlier still, the runs with a data-path
  reset fail, so the design acts within one edge of the specified ones.
- Writes during a data-path reset are run by the top bench for ``CONTROL``
  only. An ``IDLE_CLOSE`` written during such a reset is not checked.
- Register requests while ``rst_reg_n`` falls are run by the register unit
  test but not by the top bench.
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
- The busy AM case of ``lane_drop`` lost one stripe in each of seeds 1 to
  60, so its outcomes of 0 and 2 lost stripes have not been reached. The
  ``skew`` run does not use the far end.
- Four survivors of the top's draws 2 and 3 have no test, because no input
  can reach them on our reading. One is proved to change no output
  (``framer_m91``). The proofs of the lane buffer's word check and of the
  stripe bus's lane 3 flag have not finished, and the descriptor FIFO's
  clock enable has no model, so these three stay survivors (see Mutant
  draws). The assumptions of ``buffer_m103`` are the lane contract's
  storage limits rather than the top's ``wr_space`` loop, and the part of
  ``stripe_m13`` that compares the space flags was seen to fail only on a
  broken helper invariant, not on the flag itself.
- The lane's seed 1 survivor delays the reset of the descriptor FIFO's
  ``send_gray`` by one ``clk_phy`` edge. It can show only when ``rst_phy_n``
  falls well before ``rst_core_n``, and the lane contract has the top assert
  both together, so no test was added. This was found by reading the RTL,
  and no simulation of that order was made.
- The late ``clk_phy`` release in the lane's ``resets`` runs reads "may
  release them on unrelated edges" as allowing any gap between the two
  releases. The top releases them a few cycles apart unless ``clk_phy``
  stops.
- The held-fill check in ``link_hold`` compares two fills with each other,
  because the specification gives no exact fill level at the top.
- The seed sweep on the ECO netlist runs 5 seeds of each run and 20 of
  ``random``, because a gate run takes about two hundred times as long as
  the same RTL run.
- At FF in func the worst flat setup slack fell from 303.2 to 294.9 ps on the
  ECO layout. The path's own delay is unchanged: the added flop moved the
  ``clk_phy`` port budgets' reference pin, and with it the clock
  reconvergence pessimism on that path.
- The unit bench reaches an AM slot on a busy link only by timing a stripe
  to end just before the AM. Without that timing no AM met waiting stripes in
  eight 200,000-cycle runs. A missed aim is reported but does not fail a run.
  Every place was hit at least 10 times in seeds 10 to 41.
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
