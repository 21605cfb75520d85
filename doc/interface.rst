Bobbin-TPF interface specification
==================================

Bobbin-TPF takes trace on a 512-bit AXI4-Stream in the ``clk_core`` domain,
packs it into frames of 2,048 bytes and sends each frame striped over eight
bonded PHY lanes in the ``clk_phy`` domain. Registers are reached through a
request/acknowledge port in the ``clk_reg`` domain. This document gives
everything that is seen at the ports of ``bobbin_tpf`` and of the lane
partition ``tpf_lane``. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - trace and packer clock, 1.0 GHz
   * - ``clk_phy``
     - in
     - 1
     -
     - PHY word clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - data-path reset, active low
   * - ``rst_phy_n``
     - in
     - 1
     - async
     - data-path reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``trace_tvalid``
     - in
     - 1
     - clk_core
     - AXI4-Stream valid
   * - ``trace_tready``
     - out
     - 1
     - clk_core
     - AXI4-Stream ready
   * - ``trace_tdata``
     - in
     - 512
     - clk_core
     - byte ``i`` at bits ``8i+7:8i``
   * - ``trace_tkeep``
     - in
     - 64
     - clk_core
     - bit ``i`` qualifies byte ``i``
   * - ``trace_tlast``
     - in
     - 1
     - clk_core
     - end of a trace packet
   * - ``phy_tx_data``
     - out
     - 512
     - clk_phy
     - lane ``n`` word at bits ``64n+63:64n``
   * - ``phy_ready``
     - in
     - 8
     - clk_phy
     - bit ``n`` is lane ``n``'s PHY status
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - clk_reg
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - request completed
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 23
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     -
     - scan chain outputs

The three clocks are asynchronous to each other. The rules that count
``clk_reg`` cycles hold while ``clk_core`` and ``clk_phy`` each run at least
four times as fast as ``clk_reg``. The throughput and burst figures under Trace
input and the bound on waiting frames under Frames and lane buffers hold while
``clk_phy`` runs at least as fast as ``clk_core``.

Every output is driven from a flip-flop, except ``trace_tready`` at
``INPUT_DEPTH`` = 1 (see below).

Trace input
-----------

A beat transfers at a rising edge of ``clk_core`` where ``trace_tvalid`` and
``trace_tready`` are both high. Bytes whose ``trace_tkeep`` bit is low are
null bytes and are dropped. The kept bytes of a beat enter the byte stream in
increasing byte index, and beats enter it in transfer order. A beat with no
kept byte transfers normally and adds nothing to the stream except its
``trace_tlast``.

``trace_tready`` is low while the data path is in reset. At every
``INPUT_DEPTH`` it rises at the 11th ``clk_core`` edge after both data-path
reset ports are high, so a beat can first transfer at the 12th edge. A
synchroniser that takes the rise late adds one edge. ``trace_tready`` also
falls when the lane buffers have no room for the transfers that can be in
flight. After a cycle with ``trace_tvalid`` low, ``trace_tready`` also stays
low until the beats that the input buffer holds at the end of that cycle have
entered the packer, and it rises in the cycle after the last of them enters.
While the lane buffers have room the packer takes a beat from the input buffer
every cycle, except that after a stall for room it may first spend one cycle
passing on a beat that it took during the stall and then one passing on an
early close that fell due during the stall. So when the packer takes a beat in
the cycle with ``trace_tvalid`` low and the lanes keep room, ``trace_tready``
is low for at most ``INPUT_DEPTH`` - 1 cycles after it, and for none at
depth 1. When the packer takes no beat in that cycle, as in a stall for room,
the buffer can hold ``INPUT_DEPTH`` beats, and ``trace_tready`` rises at most
``INPUT_DEPTH`` cycles after the packer takes the first of them, at depth 1 as
well. With the link running, the input sustains at least 875 beats in 1,000
cycles of full beats, for any ``trace_tlast`` pattern, and a 1,024-beat burst
at one beat a cycle after an idle period of at least 1,000 cycles is accepted
with ``trace_tready`` high throughout.

``INPUT_DEPTH`` (1 to 3, default 1) sets the entries of the input buffer.
At depths 2 and 3 ``trace_tready`` is a flip-flop output. At depth 1 it is one
gate from flip-flops.

Frames
------

The byte stream is cut into frames. Byte ``b`` of a frame (0 to 2,047) is the
``b``-th byte after the frame's start. A frame closes:

- when it holds 2,048 bytes (a full frame), or
- early, when ``trace_tvalid`` has been low for ``IDLE_CLOSE`` consecutive
  ``clk_core`` cycles and the frame holds at least one byte. The frame then
  holds exactly the bytes of the beats that transferred before those cycles.
  Until the register settings have reached the ``clk_core`` domain after a
  data-path reset, no frame closes early.

A frame with no byte never closes. ``trace_tlast`` never closes a frame.
The next byte after a close starts a new frame.

Each frame has a 24-bit descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``count_m1``
     - bytes in the frame minus 1 (0 to 2,047)
   * - 11
     - ``early``
     - 1 if the frame closed early
   * - 23:12
     - ``last_end``
     - bytes from the frame's start to the end of the last beat with
       ``trace_tlast`` that fell in this frame (0 to 2,048), or 0xFFF for none

A ``trace_tlast`` beat falls in the frame that holds its last kept byte. A
``trace_tlast`` beat with no kept byte falls in the open frame at its current
length, which can be 0 just after a close. A beat whose last kept byte is the
2,048th byte of a frame gives that frame ``last_end`` = 2,048. Only the last
such beat of a frame is recorded.

Stripes and lane words
----------------------

A frame is stored as stripe words of 64 bytes. Stripe word ``k`` (0 to 31)
holds frame bytes ``64k`` to ``64k+63``, and lane ``n`` takes its bytes
``8n`` to ``8n+7`` as the lane word ``k``, byte ``j`` at bits ``8j+7:8j``.
Bytes past the frame's count are 0. Lane ``n`` stores word ``k`` only if
``64k + 8n < count``, so it stores::

    words(n, count) = max(0, ceil((count - 8n) / 64))

words of a frame, from 0 to 32. Each lane sends every frame as its own
stripe of 34 blocks: a header, 32 data blocks and a trailer. Data block ``i``
carries lane word ``i``, or 0 for ``i >= words(n, count)``. Every lane sends a
stripe for every frame, also when it stores no word of it.

Block formats
-------------

Each lane sends 64b/66b blocks. A block is 66 bits ``B[65:0] =
{payload[63:0], sync[1:0]}``, and ``B[0]`` is sent first. Data blocks have
``sync`` = 2'b10 (bit 0 is 0) and control blocks ``sync`` = 2'b01. The first
payload byte, ``payload[7:0]``, of a control block is its type.

.. list-table::
   :header-rows: 1

   * - Block
     - Type
     - Payload fields
     - Scrambled
   * - data
     - (data)
     - lane word
     - yes
   * - IDLE
     - 0x1E
     - 63:8 zero
     - yes
   * - HEADER
     - 0x78
     - 10:8 lane number, 15:11 zero, 31:16 stripe sequence number, 63:32 zero
     - yes
   * - TRAILER
     - 0x87
     - 31:8 frame descriptor, 63:32 CRC-32
     - yes
   * - TRAIN
     - 0x2D
     - 10:8 lane number, 15:11 zero, 63:16 0x5555_5555_5555
     - no
   * - AM
     - 0x4B
     - 10:8 lane number, 11 first flag, 15:12 zero, 23:16 BIP-8,
       63:24 0xC3_A596_F00F
     - no

- The stripe sequence number is 0 for the first stripe after a data-path
  reset and counts up by one a stripe, modulo 2^16. All lanes carry the same
  number in a stripe.
- The CRC-32 is that of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
  value 0xFFFFFFFF, result inverted), over the 256 bytes of the stripe's 32
  data payloads before scrambling, pad words included, word 0 byte 0 first.
  It equals ``zlib.crc32`` of those bytes.
- BIP-8 bit ``j`` is the XOR of payload bits ``8m+j`` (``m`` = 0 to 7) of
  every block that the lane sent after its previous AM, as sent (after
  scrambling), up to this AM. After a data-path reset the first sum starts at
  the first block.
- A receiver tells TRAIN and AM blocks from scrambled control blocks by their
  whole fixed part (type, zero bits and pattern), not by the type alone.
- The first flag is set on the first AM after each training. Its BIP-8
  follows the same rule. It covers blocks that the far end may not have seen,
  so a receiver does not check it.

Scrambler
---------

Data, IDLE, HEADER and TRAILER payloads pass the self-synchronous scrambler
with polynomial x^58 + x^39 + 1, one payload bit at a time from bit 0. With
``s[k]`` the scrambled bit sent ``k`` bits earlier, each bit is sent as
``out = in ^ s[39] ^ s[58]``. TRAIN and AM blocks and sync bits bypass the
scrambler and do not advance it. After a data-path reset the 58 history bits
are all ones. A descrambler with the same taps recovers the payload 58 bits
after it starts, so a receiver locks on the IDLE blocks that follow training.

Gearbox and PHY words
---------------------

Each lane issues one block in every block slot. Every 33rd ``clk_phy`` cycle is
a PAUSE slot with no block. The lane's blocks form one bit stream, ``B[0]`` of
each block first, and ``phy_tx_data`` of lane ``n`` sends 64 bits of it a
cycle, bit 0 first in time. 32 blocks (2,112 bits) so fill 33 words exactly.
While the data path is in reset and before the first block after it, the lane
sends zero words. From its first block on, the stream has no gap. All lanes
send the same kind of block in the same slot, and their words leave in the
same ``clk_phy`` cycle.

Link bonding
------------

One controller sends the same command to all eight lanes in each ``clk_phy``
cycle. The link has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Blocks sent
     - Leaves when
   * - down
     - IDLE
     - ``LINK_ENABLE`` is 1 and all eight ``phy_ready`` are high: to training
   * - training
     - 64 TRAIN blocks, then AM with the first flag, then one IDLE
     - the IDLE is sent: to running. A held ``phy_ready`` drop or
       ``LINK_ENABLE`` 0 first: to down
   * - running
     - stripes, AM, IDLE
     - a held ``phy_ready`` drop or ``LINK_ENABLE`` 0 with no stripe in
       progress: to down

- A slot whose decision changes the link state sends IDLE, and the new state
  holds from the next slot, so the first TRAIN follows the block slot that
  leaves down.
- After a data-path reset the link is down, and it stays down until the
  register settings have reached the ``clk_phy`` domain.
- In running, a stripe starts when every lane holds a complete stripe that
  has not been sent. Its 34 blocks go out in consecutive block slots, except
  that PAUSE and AM slots may come between them. Otherwise the lanes send IDLE.
- A stripe once started is always finished, whatever ``phy_ready`` and
  ``LINK_ENABLE`` do. If a drop was held during the stripe or ``LINK_ENABLE``
  is still 0 in the first free slot after it, the link then goes down and
  trains again. No stripe is sent twice, and a stored stripe that was not
  granted is sent after the training.
- AM blocks go out on all lanes 4,096 blocks apart, counted from the first AM
  after training, in training and running.
- ``phy_ready`` is status, not a handshake. The PHY takes a word in every
  cycle.

A stripe is complete in a lane once its frame's descriptor and all its lane
words are readable on the ``clk_phy`` side. The packer writes a frame's last
lane words and its descriptor to all lanes in one transfer, and the lanes'
write pointers change 7 ``clk_core`` cycles after the edge at which the frame
closes. That is the edge at which its last byte transfers, or the
``IDLE_CLOSE``-th consecutive edge with ``trace_tvalid`` low. With the first
``clk_phy`` edge after the pointers change counted as edge 1, a running link
behaves as follows.

.. list-table::
   :header-rows: 1

   * - ``clk_phy`` edge
     - Event
   * - 1
     - the write-pointer synchroniser takes the new pointer
   * - 5
     - every lane raises its stripe flag
   * - 7
     - the controller sends HEADER
   * - 15
     - the ``phy_tx_data`` word that completes the HEADER block is registered

The HEADER is never sent earlier. A PAUSE or AM slot, a stripe in progress or
a link that is not running moves it to the next free slot. In silicon the
synchroniser may take the pointer one edge late, which adds one cycle. The
bonding loop, from the last lane's flag to its next registered read data, is
5 ``clk_phy`` cycles.

Held phy_ready drop
^^^^^^^^^^^^^^^^^^^

Release 1.1 changes only how the controller treats a ``phy_ready`` drop. The
register map, the ports, the lane and every frame and block format are
unchanged.

The controller keeps a flag in ``clk_phy``. It is set in any cycle of
training or running in which its registered copy of any lane's ``phy_ready``
is low, whatever the slot (PAUSE, AM, TRAIN or inside a stripe). The link
condition is ``LINK_ENABLE`` set, all eight registered ``phy_ready`` high and
the flag clear. Every decision that tests the link therefore sees a set flag
as a link fault, in every block slot of training and in every free slot of
running. The link goes down there and trains again. On an idle link that is
the next free slot, and a stripe in progress is still finished first.

The flag clears in the cycle in which the link goes down and stays clear in
down. A data-path reset clears it too. Down is left for training on the live
condition, ``LINK_ENABLE`` set and all eight ``phy_ready`` high, as before.

The far end loses what the PHY dropped. That is the stripe on the wire when
``phy_ready`` fell, and any stripe granted before the drop reached the
controller. The window is about 10 block slots, from the lane's transmit
pipeline and the two-stage ready path. The lanes release a stripe at its
grant, so these stripes are not sent again, and the far end sees a gap in the
stripe sequence number. Counted from the word that the PHY dropped, a stripe
is lost if its last block leaves in that word or later and its HEADER block
completes in a word no more than 10 ``clk_phy`` cycles after it. The first
block decided from the drop completes 11 cycles after the dropped word: one
cycle for the controller's input register, one for the command, one for the
lane's command register and 7 to the word, plus the cycle in which the PHY
takes it. Every other stripe goes out once and whole. No HEADER
is granted after the controller has seen the drop until the link has trained
again.

Release 1.0 sampled each lane's registered ``phy_ready`` only in the slots
where the controller decides, so a drop seen only in a PAUSE or AM slot, or
inside a stripe, had no effect.

Registers
---------

The register port is synchronous to ``clk_reg``. A request is presented with
``reg_req`` high and ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
until it completes. ``reg_ack`` rises at the first ``clk_reg`` edge that sees
``reg_req`` high and ``reg_ack`` low, except that a status read after a
register reset first waits for its snapshot (see below). The request completes
at the first rising edge at which ``reg_req`` and ``reg_ack`` are both high.
``reg_ack`` is a flip-flop output that is high for exactly one cycle per
request and never in two consecutive cycles. ``reg_rdata`` is valid in that
cycle, and is 0 after a write. It is 0 in every cycle with ``reg_ack`` low
once ``rst_reg_n`` has acted. The requester may hold ``reg_req`` high after
the completing edge to present the next request. ``reg_ack`` stays low while
the register domain is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ``CONTROL``
     - RW
     - 0x1
     - 0 ``LINK_ENABLE``; 31:1 read as 0
   * - 0x1
     - ``IDLE_CLOSE``
     - RW
     - 0x80
     - 15:0 idle cycles before an early close; 31:16 read as 0
   * - 0x2
     - ``LINK_STATUS``
     - RO
     - 0x0
     - 1:0 link state (0 down, 1 training, 2 running); 2 ``READY_DROP``
       from release 2.2, cleared by a read; 15:8 ``phy_ready`` as seen by
       the controller; other bits 0
   * - 0x3
     - ``FRAME_COUNT``
     - RO
     - 0x0
     - frames closed since the data-path reset, modulo 2^32
   * - 0x4
     - ``STRIPE_COUNT``
     - RO
     - 0x0
     - stripes started since the data-path reset, modulo 2^32

- Other addresses read as 0. Writes to them and to the read-only registers
  are acknowledged and ignored.
- A write to ``IDLE_CLOSE`` stores bits 15:0 of ``reg_wdata``, or 128 if
  they are below 128. The minimum keeps the lanes ahead of bursty input that
  averages 7 beats in 8 cycles, since each early close costs a whole stripe
  on every lane.
- A setting takes effect in its destination domain within 12 ``clk_reg``
  cycles after the write completes. Until then the old value applies, and
  the order of a setting change against traffic in that window is free.
- The read-only registers are snapshots that are refreshed continuously. A
  read returns a value that was current at most 12 ``clk_reg`` cycles before
  the read completed.
- A read of a register after a completed write to it returns the new value.
- After a register reset, a read of ``LINK_STATUS``, ``FRAME_COUNT`` or
  ``STRIPE_COUNT`` waits for that register's first snapshot, so it is
  acknowledged only once the snapshot's own clock has run (``clk_phy`` for
  ``LINK_STATUS`` and ``STRIPE_COUNT``, ``clk_core`` for ``FRAME_COUNT``).

Ready drop status
^^^^^^^^^^^^^^^^^

Release 2.2 adds ``READY_DROP``, bit 2 of ``LINK_STATUS``. It records that
the link lost a ``phy_ready``, also when the link has trained again before
the register is read, which the live fields cannot show. Every other bit and
register, the ports, the lane and every frame and block format are those of
release 2.1. In releases 1.0 to 2.1 bit 2 reads as 0.

.. list-table:: ``LINK_STATUS`` in release 2.2
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Meaning
   * - 1:0
     - link state
     - RO
     - 0 down, 1 training, 2 running. The link state changes at the
       ``clk_phy`` edge that registers the decision of the slot that changes
       it, 8 edges before the ``phy_tx_data`` word that completes that slot's
       IDLE.
   * - 2
     - ``READY_DROP``
     - RO, cleared by a read of ``LINK_STATUS``
     - 1 if a low cycle came since the previous read of ``LINK_STATUS`` or
       since the register reset
   * - 7:3
     -
     -
     - read as 0
   * - 15:8
     - ``phy_ready``
     - RO
     - the controller's registered copy, lane ``n`` at bit ``8+n``
   * - 31:16
     -
     -
     - read as 0

A low cycle is a ``clk_phy`` cycle of training or running in which the
controller's registered copy of at least one lane's ``phy_ready`` is low.
Every slot counts (TRAIN, AM, PAUSE, a free slot and every cycle inside a
stripe), so every drop that the controller acts on is recorded. That
includes a drop seen in a slot that tests the link. Such a drop takes the
link down in that slot and never sets release 1.1's held flag (Held
phy_ready drop), so the flag is no record of it. A low while the link is
down is not a low cycle.

Any number of low cycles between two reads of ``LINK_STATUS`` give one 1,
and the read that returns it clears the bit. Writes to ``LINK_STATUS`` and
reads of other addresses leave it unchanged. A 1 says that at least one drop
came, not how many, on which lane or when, and the same read can show the
link running with every ``phy_ready`` high.

``READY_DROP`` is a record, not a snapshot, so the age rule of the other
status fields does not apply to it. A read is served at the ``clk_reg`` edge
at which ``reg_ack`` rises, one edge before it completes.

- A read served 12 or more ``clk_reg`` cycles after the ``clk_phy`` edge that
  ends a low cycle returns 1, unless an earlier read already returned that
  low cycle. A read served sooner can return it or leave it to the next read.
- No low cycle is lost, and none is returned by two reads. A low cycle that
  reaches ``READY_DROP`` at the edge that serves a read is returned by the
  next read, not by that one.

The ``clk_phy`` side of the record takes the register reset through a
synchroniser, as the status snapshot does.

- The register reset clears ``READY_DROP``. A low cycle before or during a
  register reset is not reported. The end of the register reset reaches
  ``clk_phy`` at the second ``clk_reg`` edge after ``rst_reg_n`` rises (the
  third where its synchroniser takes the rise late). A low cycle within three
  ``clk_phy`` cycles after that may go unreported, because the reset leaves
  the ``clk_phy`` side through a two-stage synchroniser (the
  register unit bench saw a low in the second such cycle dropped and one in
  the third reported). Every later low cycle is reported, also one in the
  first snapshot round after the reset.
- A data-path reset does not clear ``READY_DROP``, and a low cycle that came
  before it is still reported. The link is down during the reset, so the
  reset itself gives no low cycle.

Resets
------

All three resets are asynchronous at the ports and active low. Each passes a
synchroniser in every domain that it acts on and then resets the logic
synchronously, so the clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Acts on
   * - ``rst_core_n``
     - 16 ns with ``clk_core`` and ``clk_phy`` running
     - the whole trace data path, both domains
   * - ``rst_phy_n``
     - 16 ns with ``clk_core`` and ``clk_phy`` running
     - the whole trace data path, both domains
   * - ``rst_reg_n``
     - 80 ns with ``clk_reg`` and ``clk_phy`` running
     - the registers only

- ``rst_core_n`` and ``rst_phy_n`` act alike. Either one, alone or with the
  other, empties the input buffer, the packer and every lane buffer, takes the
  link down, clears the stripe sequence number, the scramblers, the BIP-8 sums
  and the gearboxes, and clears ``FRAME_COUNT`` and ``STRIPE_COUNT``. Buffered
  trace is lost. The reset is crossed once into each domain and reaches all
  eight lanes and the controller on the same ``clk_phy`` edge, so the lanes
  stay in lockstep.
- ``rst_reg_n`` alone returns the registers to their reset values and does
  not stop traffic. The settings are then sent again, so the data path takes
  the reset values within 12 ``clk_reg`` cycles after the reset ends. While
  ``rst_reg_n`` is low, the data path keeps the last settings that reached
  it.
- After power-up the registers hold no defined value until ``rst_reg_n`` has
  acted, which takes three ``clk_reg`` cycles. The data-path resets must
  therefore stay low until at least three ``clk_reg`` cycles after
  ``rst_reg_n`` falls at power-up. Later resets of any domain have only the
  minimum lengths of the table.
- After a data-path reset the settings are sent again from the registers, so
  their values in the data path never depend on how many writes came before.
  The data path takes them within 12 ``clk_reg`` cycles after the reset ends.
- ``trace_tready`` is low and ``reg_ack`` is low while the logic behind them is
  in reset.

Outside a reset any clock may stop. Every crossing (the register handshakes,
the ``READY_DROP`` record and the lane buffers' pointers) moves only on the
edges of its two clocks, so a stopped clock holds it where it is and nothing
in it is lost. Rules given in cycles of one clock count its running cycles. A
rule that counts ``clk_reg`` cycles across a crossing, such as a setting's
delay, the snapshot age or ``READY_DROP``'s 12 cycles, holds while both clocks
of that crossing run. A setting, a snapshot or a low cycle that waits on a
stopped clock, the first snapshot after a register reset included, moves on
once that clock runs again.

Scan
----

In scan shift all three clocks run at 100 MHz, ``scan_en`` is high and the
resets are inactive. Each chain holds flip-flops of one clock domain only, and
no chain ends on a synchroniser's first stage. Shift time is set by the longest
chain, so the top level's ``clk_core`` flip-flops are split into five chains
and no chain is longer than the lane's ``clk_phy`` chain. The scan flip-flop
has only an inverted output, so a chain with an odd number of flip-flops
inverts. The top's ``clk_core`` flip-flops form chains 16 to 20, in slices
from west to east.

.. csv-table::
   :file: ../tests/scan/bobbin_tpf_chains.csv
   :header-rows: 1

Chain 21 held 159 flip-flops in release 1.0 and inverted. Release 1.1 adds the
controller's drop flag to it, so it holds 160 and passes its data true.

Release 2.1 adds each spare group's flip-flop pair to a chain of its clock, so
its chains are these:

.. csv-table::
   :file: ../tests/scan/bobbin_tpf_1200_spares_chains.csv
   :header-rows: 1

Chains 17 and 19 then hold an even number of flip-flops and pass their data
true. The spare flip-flops take a tied-low D, so in capture they load 0.

Release 2.2 keeps these chains. Its record of ``READY_DROP`` uses three spare
flip-flops (two on ``clk_phy`` and one on ``clk_reg``), and in capture those
three load their functional value.

In functional mode ``scan_en`` is low and ``scan_in`` is ignored. The RTL ties
``scan_out`` low, and the chains are stitched in the layout. The top level's
figures are those of ``INPUT_DEPTH`` 1.

Lane partition ports
--------------------

``tpf_lane`` is hardened once and placed eight times. Its resets come from the
top level already synchronised, so both are synchronous to their clocks. The
top asserts both together for at least 9 cycles of each clock and may release
them on unrelated edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_phy``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - synchronous data-path reset
   * - ``rst_phy_n``
     - in
     - 1
     - clk_phy
     - synchronous data-path reset
   * - ``wr_en``
     - in
     - 1
     - clk_core
     - a lane word is written
   * - ``wr_data``
     - in
     - 64
     - clk_core
     - the lane word
   * - ``wr_frame_end``
     - in
     - 1
     - clk_core
     - this transfer closes the frame
   * - ``wr_desc``
     - in
     - 24
     - clk_core
     - frame descriptor, valid with ``wr_frame_end``
   * - ``wr_space``
     - out
     - 1
     - clk_core
     - room for the transfers in flight
   * - ``bond_lane_id``
     - in
     - 3
     -
     - lane number, static
   * - ``bond_cmd``
     - in
     - 3
     - clk_phy
     - command of this cycle
   * - ``bond_stripe_ready``
     - out
     - 1
     - clk_phy
     - a complete stripe waits to be sent
   * - ``bond_phy_ready``
     - out
     - 1
     - clk_phy
     - ``phy_ready`` registered for the controller
   * - ``phy_tx_data``
     - out
     - 64
     - clk_phy
     - PHY word
   * - ``phy_ready``
     - in
     - 1
     - clk_phy
     - PHY status
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
     - chain 0 ``clk_core``, chain 1 ``clk_phy``

A transfer takes place at a rising edge of ``clk_core`` where ``wr_en`` or
``wr_frame_end`` is high. It stores ``wr_data`` if ``wr_en`` is high and closes
the open frame with ``wr_desc`` if ``wr_frame_end`` is high. Both may be high
together, and ``wr_frame_end`` may be high with ``wr_en`` low. The lane takes
the words of a frame in order. It checks neither the word count against the
descriptor nor the order of words.

``wr_space`` is a flip-flop output. It is high while the lane has at least 8
free words and 8 free descriptor entries, counting every transfer up to and
including this edge. A writer may make a transfer at edge ``t`` only if it saw
``wr_space`` high at edge ``t - d``, with the same ``d`` from 1 to 8 for every
transfer. With ``d`` = 8 and a writer that writes whenever it may, the buffer
fills to exactly 256 words. The lane holds 256 words and 16 descriptors.

The lane registers ``rst_core_n`` once, so its ``clk_core`` side is still in
reset at the first edge at which ``rst_core_n`` is high. A transfer at an edge
at which ``rst_core_n`` is low, or at that first edge, is lost, and neither its
word nor its frame end is stored or counted. Every later transfer is taken,
because ``wr_space`` does not gate transfers. A transfer made while
``wr_space`` is low is stored, counted and sent like any other, as long as the
lane then holds at most 256 words and 16 descriptors. A word is held until the
DATA command that takes it reaches the lane, and a descriptor until its HEADER
reaches the lane. A transfer beyond these limits overwrites stored entries,
and the lane's stripes are undefined until the next data-path reset. After a
reset ``wr_space`` can first rise at the second edge at which ``rst_core_n``
is high, so a writer that keeps the rule above makes its first transfer at
the third edge or later.

The lane registers ``rst_phy_n`` once as well, and ``bond_phy_ready`` is low
from the first ``clk_phy`` edge with the lane's ``clk_phy`` side in reset
until the second edge at which ``rst_phy_n`` is high again.

``bond_cmd`` is registered in the lane before use. Its codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Lane sends
   * - 0
     - PAUSE
     - no block (gearbox pause)
   * - 1
     - IDLE
     - IDLE
   * - 2
     - TRAIN
     - TRAIN
   * - 3
     - AM
     - AM, first flag 0
   * - 4
     - HEADER
     - HEADER of its oldest unsent stripe
   * - 5
     - DATA
     - next data block of the stripe
   * - 6
     - TRAILER
     - TRAILER of the stripe
   * - 7
     - AM_FIRST
     - AM, first flag 1

The lane counts a stripe as sent when HEADER reaches it.
``bond_stripe_ready`` is high while the lane holds a complete stripe that has
not been sent. A controller must send HEADER only when ``bond_stripe_ready``
was high, then 32 DATA and one TRAILER before the next HEADER, and must not
send HEADER again within 33 cycles of a HEADER. In every 33 cycles it sends
exactly one PAUSE, and after a reset its first non-PAUSE command must follow
a PAUSE-aligned count (32 block slots, then a PAUSE). The ``phy_tx_data``
word that completes a block is registered 7 ``clk_phy`` edges after the edge
at which the lane registers the block's command. The lane changes its write
pointer 2 ``clk_core`` edges after a transfer, and ``bond_stripe_ready`` rises
at the fourth ``clk_phy`` edge after the first edge that samples the pointer
covering a stripe's last transfer.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one
register, buffer or link slot. Where the order is free, either outcome can be
seen, depending on the phases of the clocks, and the tables say what holds in
both cases.

Registers and settings
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When
     - Outcome
   * - A write completes while the setting's previous value is crossing to
       its domain
     - The crossing delivers the old value and then the new one, within the
       bound given under Registers. Every bit of a setting arrives together,
       and the values arrive in the order they were written.
   * - A second write to a setting completes before the first has reached
       its domain
     - The order is free. The first value can be skipped, and the last value
       written always takes effect. For example, ``LINK_ENABLE`` written to
       0 and straight back to 1 can leave the link running or take it down
       once.
   * - A status register is read while its snapshot is refreshed
     - The read returns the older or the newer snapshot. Every bit of a read
       comes from one edge of the source clock, so a count never mixes two
       values, also where it wraps from 0xFFFF_FFFF to 0. Reads of two
       registers can return snapshots from different moments. Release 2.2's
       ``READY_DROP`` is not a snapshot and keeps its own rule (Ready drop
       status).
   * - A low cycle reaches ``READY_DROP`` at the edge that serves a
       ``LINK_STATUS`` read (release 2.2)
     - The read returns the bit as it stood before that edge, and the bit
       stays set for the next read, which returns the 1.
   * - A write or read completes while a data-path reset is asserted
     - It is served normally and is not delayed by the reset. A written
       setting reaches the data path with the others when the settings are
       sent again after the reset (see Resets).
   * - A status register is read during a data-path reset
     - The snapshots go on during the reset. ``FRAME_COUNT`` and
       ``STRIPE_COUNT`` read 0 and ``LINK_STATUS`` reads 0 (link down,
       ``phy_ready`` field 0), subject to the snapshot age given under
       Registers. In release 2.2 bit 2 of ``LINK_STATUS`` still returns a
       low cycle from before the reset.
   * - A request is waiting or being acknowledged when ``rst_reg_n`` falls
     - ``rst_reg_n`` acts at the third ``clk_reg`` edge after it falls. A
       request can still complete at the first three edges, and a write that
       completes there is overwritten by the reset values. A request that
       has not completed when the reset acts completes after the reset ends.
   * - A write completes in the 12 ``clk_reg`` cycles before ``rst_reg_n``
       acts
     - The order is free. The written value can reach the data path during
       the reset, or the data path keeps its previous value. In both cases
       the data path takes the reset values after the reset (see Resets).

Link and bonding
^^^^^^^^^^^^^^^^

The controller takes one decision in each block slot, from its registered
copies of ``bond_stripe_ready``, ``phy_ready`` and the settings. A PAUSE slot
comes first, then an AM that is due, and only then the link state and the
stripes, so a decision that meets a PAUSE or an AM waits for the next free
slot. A ``phy_ready`` low is held from the cycle in which the controller
registers it, as given under Held phy_ready drop.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When
     - Outcome
   * - Every lane's stripe is ready in the slot where the controller sees a
       ``phy_ready`` low, a held drop or ``LINK_ENABLE`` 0
     - The link goes down and no HEADER is sent. The stripe stays stored and
       is sent after the next training.
   * - ``phy_ready`` falls during a stripe
     - The stripe is finished. The link goes down in the first free slot
       after the TRAILER and trains again, also when ``phy_ready`` is high
       again by then. Release 1.0 took the link down there only if the
       ``phy_ready`` low was still seen.
   * - ``LINK_ENABLE`` is cleared during a stripe
     - The stripe is finished. The link goes down only if ``LINK_ENABLE`` is
       still 0 in the first free slot after the TRAILER.
   * - ``phy_ready`` is low for a single cycle in training or running
     - The drop is held, and the link goes down in the next slot that tests
       the link and trains again. That is the slot itself in a TRAIN,
       AM_FIRST or IDLE slot of training or a free slot of running, the next
       block slot after a PAUSE slot of training, the next free slot after a
       PAUSE or AM slot of running, and the first free slot after the
       TRAILER inside a stripe. In release 1.0 a low that the controller saw
       only in a PAUSE or AM slot or inside a stripe had no effect.
   * - ``phy_ready`` is low for a single cycle while the link is down
     - Nothing is held. The link leaves down in the first block slot that
       sees ``LINK_ENABLE`` set and every ``phy_ready`` high, with the
       settings present.
   * - A data-path reset comes while a drop is held
     - The reset clears the drop, and the link trains once the settings
       have arrived.
   * - ``LINK_ENABLE`` is 0 for a single cycle that the controller sees in a
       PAUSE or AM slot or inside a stripe
     - No effect. ``LINK_ENABLE`` is sampled in the slots that test the link
       and is not held.
   * - ``LINK_ENABLE`` changes
     - The controller acts on the new value in the first free slot after it
       has reached ``clk_phy``, and for a stripe in progress as above.
   * - One lane completes a stripe later than the others
     - Every lane sends IDLE until the controller has seen the last lane's
       flag. The HEADER then goes to all eight lanes in the same slot, timed
       from the last lane's flag as in the table under Link bonding.
   * - A stripe becomes complete in a lane at the edge at which a HEADER
       reaches it
     - Both count. The HEADER takes the oldest stripe, and
       ``bond_stripe_ready`` stays high for the new one.

Frames and lane buffers
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When
     - Outcome
   * - A frame closes, full or early, while the lane buffers or descriptor
       entries have no room
     - The close waits in its place in the stream, and the input stalls
       (``trace_tready`` low) once the input buffer is full. The frame holds
       the same bytes as without the wait, and beats that transfer after the
       idle period go into the next frame. At the top a close enters the
       lanes only while each has 8 free descriptor entries, so at most 9
       frames wait in the lanes.
   * - An early close and a new beat
     - They cannot meet. The close needs ``IDLE_CLOSE`` cycles with
       ``trace_tvalid`` low, and a beat that transfers after them starts the
       next frame.
   * - ``IDLE_CLOSE`` changes during an idle period
     - The idle count runs whatever the setting. From the cycle in which the
       new value arrives it is compared with the cycles already idle, so a
       frame whose idle period has already reached the new value closes
       as soon as the new value arrives. A close that has been made is not
       undone by a higher value. The first value after a data-path reset
       behaves in the same way.
   * - A lane buffer's write and read sides
     - They never address the same word at once. A word is read only after
       its write has been seen through the synchronised write pointer and
       the read of that address has completed. Each read of a register file
       address fetches a word written there since the previous read of that
       address, so a bank's read enable is high once for every word stored in
       it and never when it has no such word to fetch.

Resets against transfers
^^^^^^^^^^^^^^^^^^^^^^^^

A data-path reset acts on the input at the fifth ``clk_core`` edge after
``rst_core_n`` or ``rst_phy_n`` falls, and on the lanes' PHY outputs at the
sixth ``clk_phy`` edge. Each can come one edge later where a synchroniser
takes the change late. Until the reset acts, the ports carry on as before.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - When
     - Outcome
   * - A beat transfers at the edge at which a data-path reset acts, or
       between the reset port falling and that edge
     - The reset wins. ``trace_tready`` can stay high up to that edge, and
       every beat that transfers there is lost with the buffered trace.
   * - A frame is being written to the lanes or sent as a stripe when a
       data-path reset asserts
     - The frame is lost. A stripe whose last word has not left the lanes
       when their reset acts is cut off, and the word registered at that
       edge is zero on every lane. A receiver must therefore drop a stripe
       that has no TRAILER.
   * - A transfer at the lane ports while ``rst_core_n`` is low, or at the
       first ``clk_core`` edge after it rises
     - The transfer is lost (see Lane partition ports).
   * - An access in the first cycle after a reset ends
     - It is served normally, or waits for ``trace_tready`` or ``reg_ack``
       like any other.
