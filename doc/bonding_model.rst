Lane bonding models
===================

The bonding protocol between ``tpf_bond_ctrl`` and the eight lanes is
model-checked in Murphi before the controller's RTL. There are two models in
``model/murphi``, and ``make model`` generates, compiles and runs both with
Rumur. A model fails when its verifier reports an error or runs past five
minutes.

Both models use two lanes, the smallest number at which one lane can hold a
complete stripe while the other does not. Periods and lengths are scaled down
so that a PAUSE, an AM and a grant can meet in every block position of a
stripe within a few hundred states of depth.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Message model
     - Cycle model
   * - data blocks a stripe
     - 32
     - 2
     - 3
   * - TRAIN blocks
     - 64
     - 2
     - 1
   * - cycles a PAUSE period
     - 33
     - 4
     - 5
   * - blocks between AMs
     - 4,096
     - 5
     - 7
   * - unfinished stripes a lane holds
     - 8 (256 words)
     - 2
     - 2

Message model
-------------

``bond_message.m`` treats every controller command as a message to all lanes
and every change of ``bond_stripe_ready`` or ``bond_phy_ready`` as a status
message back. Time is counted in commands. A stripe status message must reach
the controller within 3 commands of its change, which is the design's lag: a
HEADER leaves the command flop at loop edge 2, the lane's count follows at
edge 3 and its flag at edge 4, the controller registers it at edge 5, and the
command of edge 6 is the first one that sees it. Phy status has no bound,
since it orders nothing. Status is a level, so a newer change merges with one
not yet delivered. Frames are written to both lanes together and become
complete in each lane at independent times. ``phy_ready`` of each lane,
``LINK_ENABLE`` and the arrival of the settings change at any time.

A lane treats a command that its state does not expect as an error: a HEADER
inside a stripe or without a complete stripe, DATA or TRAILER outside a
stripe or out of count, and IDLE, TRAIN or AM_FIRST inside a stripe. The
model checks:

- ownership: each lane sends its oldest unsent stripe at HEADER, and both
  lanes send the same stripe number in the same command;
- data order: both lanes send the same word index of the same stripe in each
  DATA;
- lockstep: between commands both lanes hold the same stripes at the same
  point;
- exits: a stripe is never broken off, and a stripe is granted only while
  running;
- the far end: a stripe comes only after exactly the training count of TRAIN
  blocks, AM_FIRST and at least one IDLE, and AMs come exactly at the marker
  period while the link is up;
- deadlock: from every state, a state with no stored stripe and a state with
  the link running can be reached (Rumur liveness).

It leaves out the data itself, CRC, scrambler and BIP-8, the write side's
flow control, resets after the first one, and more than two lanes. With
three lanes it ran past five minutes (28.4 million states at 296 s).

Cycle model
-----------

``bond_cycle.m`` steps every register of the bonding loop at each
``clk_phy`` edge, with the loop's edges as the design plan gives them
(section Bonding loop): lane flag at edge 0, controller input at edge 1,
command at edge 2, lane input at edge 3, SRAM read address at edge 4 and
bank-muxed read data at edge 5. Each lane has its frames' word counts, the
synchronised write pointer and visible descriptors, the count of frames
whose HEADER has reached it, the command input register, the macro's read
output, the read-data register and the two-entry prefetch queue. DATA takes
the queue's head at the edge after the command register, and a read is
issued at the same edge, so a word moves from the macro to the register and
into the queue on the following edges. The only stalls are a full queue,
which holds the register and the macro, three words already read and not yet
taken, and no readable word. There is no bypass around the queue.

In each cycle a word can become readable in either lane (the two lanes'
pointers differ by at most one word, since the packer writes them in the
same cycle), the oldest descriptor can become visible, the packer can close a
frame of one word or of a full stripe, with lane 1 one word short or not, and
the link's status can change. The controller is the same decision as in the
message model, from registered inputs.

The model checks that every HEADER reaches a lane with a complete stripe,
that every DATA finds the right word at the queue's head, that the lanes
grant and finish together, that no read passes the readable words, and that
a stripe complete in every lane with the link running gets its HEADER within
5 cycles (3 for the loop, one PAUSE and one AM). This bound takes the place
of a liveness property, which made the run too long.

It leaves out resets, the ``wr_space`` loop on the write side, training
beyond one block and lanes that differ by more than one word. With 4-word
stripes, a PAUSE period of 7, an AM period of 9 and 4 words read ahead it
ran past five minutes (4.87 million states at 273 s), so the committed model
uses the smaller sizes above.

Held phy_ready drop
-------------------

From release 1.1 the controller holds a ``phy_ready`` drop until the next slot
that tests the link (``interface.rst``, Held phy_ready drop). The cycle model
has the flag ``ready_dropped`` as the RTL has it. The flag is set in every
cycle in which a registered ``phy_ready`` is low, unless the link is down
after that cycle's decision, and it clears when the link goes down. The link
is not up while the flag is set.

The model's one status input now stands for every lane's ``phy_ready``, and
``LINK_ENABLE`` stays at 1. A cleared ``LINK_ENABLE`` is tested in the same
slots as a ``phy_ready`` low but is not held. A ``phy_ready`` low in exactly
those slots gives the same commands, because the link goes down there and the
flag clears, so ``LINK_ENABLE`` adds no command sequence. The model does not
check this argument. With both inputs free the model ran 7,626,495 states in
721 s, past the limit.

The model checks two more properties:

- no HEADER goes out from a cycle in which a ``phy_ready`` low is seen in
  training or running until the next TRAIN. With one TRAIN block in the
  model, that TRAIN starts a whole training;
- in down, every slot that is not a PAUSE and sees ``phy_ready`` high takes
  the link to training.

Cover properties require a one-cycle drop in a PAUSE slot, in an AM slot,
where a TRAIN is due, inside a stripe and on an idle running link, and a
held drop that takes the link down. A cover that is never hit is an error.

Without the flag, a one-cycle drop seen in the PAUSE slot after AM_FIRST is
ignored. The link goes to running at the next IDLE, and a HEADER follows two
edges later with no TRAIN between.

``make eco-model`` runs both models from the patched copy of the sources, and
then five faulted copies of the cycle model that it makes with ``sed``. Each
copy must stop on its own error, and a pass, a time-out or another error
counts as a miss. ``make model`` runs it as well.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Error
   * - ``no_flag``
     - the flag is never set
     - invariant "no HEADER from a phy_ready drop to the next TRAIN" failed
   * - ``flag_running_only``
     - the flag is set only with the link running
     - invariant "no HEADER from a phy_ready drop to the next TRAIN" failed
   * - ``flag_kept_in_down``
     - the flag is never cleared
     - assertion "down not left on a live link"
   * - ``flag_cleared_late``
     - the flag clears on the state before the decision
     - assertion "down not left on a live link"
   * - ``phy_always_ready``
     - the registered ``phy_ready`` is always high
     - cover "one-cycle drop in a PAUSE slot" not hit

The message model is unchanged. Its phy status is a level, and a drop that
rises again before its message is delivered cancels itself. The model
therefore allows drops that the controller never sees, which the RTL's input
register cannot miss, so we check the held drop only in the cycle model.

Runs
----

``make model`` on the committed models, with the release 1.1 cycle model
from ``make eco-model``:

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - ``bond_message``
     - no error
     - 845,312
     - 6,068,480
     - 20 s
   * - ``bond_cycle``
     - no error
     - 2,458,223
     - 24,564,988
     - 116 s
   * - ``bond_cycle`` with the flag (release 1.1)
     - no error
     - 3,582,961
     - 34,971,632
     - 173 s

In the same ``make eco-model`` run the unchanged message model took 17 s,
and the whole target with its five faulted copies 4 min 45 s.

Each fault below was put into a copy of a model to check that the model finds
it. Every copy but two failed with the error shown.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
     - States
   * - stripe status lag of 5 commands
     - message
     - no error
     - 1,501,760
   * - stripe status lag of 6 commands
     - message
     - HEADER without a complete stripe
     - 342,782
   * - exit checked before the stripe ends
     - message
     - IDLE inside a stripe
     - 91,878
   * - running right after AM_FIRST
     - message
     - stripe before the far end is locked
     - 28,286
   * - grant on any lane's flag
     - message
     - HEADER without a complete stripe
     - 54,646
   * - no prefetch queue, one word read ahead
     - cycle
     - DATA finds no read word
     - 258,739
   * - queue kept, two words read ahead
     - cycle
     - DATA finds no read word
     - 1,196,449
   * - queue kept, four words read ahead
     - cycle
     - no error
     - 2,642,624
   * - flag from readable words not yet sent
     - cycle
     - HEADER without a complete stripe
     - 136,605

Findings and decisions
----------------------

- Design review finding 1 appears in the cycle model once the queue is taken
  out: the second of two consecutive DATA commands finds the read-data
  register not yet refreshed. With the queue, the lane must keep at least 3
  words read and not yet taken, so that a read can be issued at every DATA.
  The committed model uses 3, and 4 (two in the queue, one in the register
  and one at the macro's output) passes too.
- Design review finding 2 appears when the flag counts readable words not
  yet sent. At the end of a stripe the DATA commands still in flight are
  counted again, and the next stripe is granted with one of its three words
  missing. We count complete stripes not yet granted, decremented when HEADER
  reaches the lane.
- The grant is safe only while the stripe status lag is shorter than a
  stripe. In the model it holds up to 5 commands and fails at 6. In the
  design the lag is 4 cycles against at least 35 cycles from one HEADER to
  the next.
- Design review finding 7: the exit must be tested after the stripe, never
  before it. An exit that wins over DATA breaks the stripe off in every lane.
- Training must end with an IDLE before the first grant (design review
  finding 9). Without it the first HEADER reaches a far end that has not
  seen a scrambled block.
- A training cut short by ``phy_ready`` or ``LINK_ENABLE`` ends with IDLE,
  and with no AM_FIRST unless it is cut in the block slot after AM_FIRST.
  Our first far-end monitor took that as an error, and we decided that it is
  legal and that the far end starts again at the next TRAIN.
- AMs stop while the link is down. A far end that misses a due AM must see
  training again before the next stripe.
- A due AM goes before everything but PAUSE, also inside a stripe and before
  an exit. The settings gate only the step from down to training.
- The first cycle after the controller's registered reset is block slot 0,
  and every 33rd cycle from it (cycle 32, 65 and so on) is a PAUSE. The slot
  in which the link leaves down sends IDLE, and the first TRAIN follows in the
  next block slot.

Bench cases
-----------

Each counterexample above is a case for the lane and top benches:

#. Back-to-back stripes whose DATA commands run without a gap across a
   PAUSE and an AM, with every word compared. This covers finding 1 and the
   read-ahead of 3 words.
#. A frame of 61 beats, a pause shorter than ``IDLE_CLOSE``, then more
   traffic, so that the next stripe is incomplete when the previous one ends.
   No HEADER may go out before every lane's stripe is complete (finding 2).
#. Each lane holds exactly one complete stripe at a HEADER, and the next
   frame completes within a few cycles after it. The second HEADER must come
   only after the flag has fallen and risen again.
#. Stripes that become complete in one lane several cycles before another.
   No HEADER until the last lane is complete.
#. One lane's ``phy_ready`` low during a stripe, and ``LINK_ENABLE`` cleared
   during a stripe. The stripe finishes whole, then the link goes down and
   trains again (finding 7).
#. ``phy_ready`` low after the 64 TRAIN blocks and before AM_FIRST. The link
   goes down with IDLE and trains again from the first TRAIN.
#. The first stripe after training comes after at least one IDLE, and its
   header descrambles (finding 9).
#. A stripe that is waiting when an AM falls due, so that the AM comes
   between the stripe's blocks, and AMs exactly 4,096 blocks apart from the
   AM_FIRST through several stripes.

Where the cases run:

- Cases 1 and 8: lane run ``banks``, whose controller model puts PAUSE and
  AM slots inside stripes, and the top runs, which pass several AMs.
- Case 2: lane run ``partial`` and top run ``short_frames``.
- Cases 3, 4 and 6: ``tests/unit/bond`` drives each lane's
  ``stripe_ready`` and ``phy_ready`` at random with link flapping, and
  compares every command with the reference model. No directed run aims at
  cases 3 and 4 yet. From release 1.1, case 6 is aimed at by the unit
  bench's ``drops`` runs (seeds 10 to 12) as the place
  ``training_am_first``.
- Case 5: lane run ``retrain`` and top run ``lane_drop``.
- Case 7: every top run checks an IDLE before the first header, with one
  far-end descrambler across all resets.
