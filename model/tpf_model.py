"""Reference model of the Bobbin-TPF data path."""

import zlib

FRAME_BYTES = 2048
STRIPE_WORDS = 32
LANES = 8
LANE_WORD_BYTES = 8
STRIPE_WORD_BYTES = LANES * LANE_WORD_BYTES
PAUSE_PERIOD = 33
TRAIN_BLOCKS = 64
MARKER_PERIOD = 4096
IDLE_CLOSE_MIN = 128
LAST_NONE = 0xFFF

TYPE_IDLE = 0x1E
TYPE_HEADER = 0x78
TYPE_TRAILER = 0x87
TYPE_TRAIN = 0x2D
TYPE_AM = 0x4B

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TRAIN_PATTERN = 0x5555_5555_5555
AM_PATTERN = 0xC3_A596_F00F
SCRAMBLER_RESET = (1 << 58) - 1
MASK64 = (1 << 64) - 1


# DESCRIPTORS

def pack_descriptor(count, early, last_end):
    """Return the 24-bit descriptor of a frame."""
    if not 1 <= count <= FRAME_BYTES:
        raise ValueError(f"frame byte count {count} out of range")
    if last_end is None:
        last_end = LAST_NONE
    elif not 0 <= last_end <= FRAME_BYTES:
        raise ValueError(f"last_end {last_end} out of range")
    return (count - 1) | (int(early) << 11) | (last_end << 12)


def unpack_descriptor(descriptor):
    """Return (count, early, last_end or None) of a 24-bit descriptor."""
    count = (descriptor & 0x7FF) + 1
    early = bool((descriptor >> 11) & 1)
    last_end = (descriptor >> 12) & 0xFFF
    return count, early, None if last_end == LAST_NONE else last_end


# FRAME PACKER

class Frame:
    """A closed frame: its bytes and its descriptor."""

    def __init__(self, data, early, last_end):
        self.data = bytes(data)
        self.early = early
        self.last_end = last_end

    @property
    def descriptor(self):
        return pack_descriptor(len(self.data), self.early, self.last_end)

    def __repr__(self):
        return f"Frame(count={len(self.data)}, early={self.early}, last_end={self.last_end})"


class FramePacker:
    """Cuts the kept trace bytes into frames as the specification states.

    Input is given cycle by cycle: beat() for a transferred beat and
    idle() for a cycle with trace_tvalid low.
    """

    def __init__(self, idle_close=IDLE_CLOSE_MIN):
        self.idle_close = max(idle_close, IDLE_CLOSE_MIN)
        self.frames = []
        self._open = bytearray()
        self._last_end = None
        self._idle = 0

    def beat(self, data, keep, last):
        """One transferred beat: 64 data bytes, a 64-bit keep mask, tlast."""
        self._idle = 0
        kept = [index for index in range(64) if (keep >> index) & 1]
        for position, index in enumerate(kept):
            self._open.append(data[index])
            if len(self._open) == FRAME_BYTES:
                if last and position == len(kept) - 1:
                    self._last_end = FRAME_BYTES
                    self._close(early=False)
                    return
                self._close(early=False)
        if last:
            self._last_end = len(self._open)

    def stall(self):
        """One cycle with trace_tvalid high and no transfer."""
        self._idle = 0

    def idle(self):
        """One cycle with trace_tvalid low."""
        self._idle += 1
        if self._idle == self.idle_close and self._open:
            self._close(early=True)

    def _close(self, early):
        self.frames.append(Frame(self._open, early, self._last_end))
        self._open = bytearray()
        self._last_end = None


def lane_words(lane, count):
    """Words that lane `lane` stores of a frame of `count` bytes."""
    return max(0, -(-(count - LANE_WORD_BYTES * lane) // STRIPE_WORD_BYTES))


def stripe_payloads(frame, lane):
    """The 32 data payloads that lane `lane` sends for a frame."""
    data = frame.data + bytes(FRAME_BYTES - len(frame.data))
    words = []
    for index in range(STRIPE_WORDS):
        start = index * STRIPE_WORD_BYTES + lane * LANE_WORD_BYTES
        words.append(int.from_bytes(data[start:start + LANE_WORD_BYTES], "little"))
    return words


def stripe_crc(payloads):
    """CRC-32 of a stripe's 32 payloads, word 0 byte 0 first."""
    return zlib.crc32(b"".join(word.to_bytes(8, "little") for word in payloads))


# LANE WRITE PORT

LANE_WORDS = 256
LANE_DESCRIPTORS = 16
SPACE_MARGIN = 8


class LaneWritePort:
    """The clk_core side of one lane buffer, one edge() call a rising edge.

    The lane registers rst_core_n once, so it is in reset at every edge that
    samples rst_core_n low and at the first edge that samples it high. A
    transfer at such an edge is lost. Every other transfer is taken, also
    while wr_space is low, since wr_space only informs the writer. Past 256
    held words or 16 held descriptors the lane overwrites stored entries, and
    `overflow` marks its stripes as undefined until the next reset.
    """

    def __init__(self):
        self._reset_sampled = False
        self._clear()

    def _clear(self):
        self._open = []
        self.stripes = []
        self.held_words = 0
        self.held_descriptors = 0
        self.space = False
        self.overflow = False

    def edge(self, rst_n, wr_en=False, data=0, frame_end=False, descriptor=0):
        """Return True if the transfer at this edge was taken."""
        in_reset = not self._reset_sampled
        self._reset_sampled = bool(rst_n)
        if in_reset:
            self._clear()
            return False
        if wr_en:
            self._open.append(data & MASK64)
            self.held_words += 1
        if frame_end:
            self.stripes.append((descriptor, self._open))
            self._open = []
            self.held_descriptors += 1
        if self.held_words > LANE_WORDS or self.held_descriptors > LANE_DESCRIPTORS:
            self.overflow = True
        self.space = (LANE_WORDS - self.held_words >= SPACE_MARGIN
                      and LANE_DESCRIPTORS - self.held_descriptors >= SPACE_MARGIN)
        return bool(wr_en or frame_end)

    def release(self, words=0, descriptors=0):
        """Words taken by DATA blocks and descriptors whose HEADER reached the lane.

        They count from the next edge on. The lane may see them later, so
        wr_space can stay low longer than `space`, never rise earlier.
        """
        if words > self.held_words or descriptors > self.held_descriptors:
            raise ValueError("release of more than the lane holds")
        self.held_words -= words
        self.held_descriptors -= descriptors


# BLOCKS

class Block:
    """A 64b/66b block before scrambling."""

    def __init__(self, sync, payload, scrambled):
        self.sync = sync
        self.payload = payload & MASK64
        self.scrambled = scrambled

    def __eq__(self, other):
        return (self.sync, self.payload, self.scrambled) == \
            (other.sync, other.payload, other.scrambled)

    def __repr__(self):
        return f"Block(sync={self.sync:02b}, payload={self.payload:016x})"


def idle_block():
    return Block(SYNC_CONTROL, TYPE_IDLE, True)


def header_block(lane, sequence):
    payload = TYPE_HEADER | (lane << 8) | ((sequence & 0xFFFF) << 16)
    return Block(SYNC_CONTROL, payload, True)


def trailer_block(descriptor, crc):
    payload = TYPE_TRAILER | (descriptor << 8) | (crc << 32)
    return Block(SYNC_CONTROL, payload, True)


def data_block(word):
    return Block(SYNC_DATA, word, True)


def train_block(lane):
    payload = TYPE_TRAIN | (lane << 8) | (TRAIN_PATTERN << 16)
    return Block(SYNC_CONTROL, payload, False)


def marker_block(lane, first, bip):
    payload = TYPE_AM | (lane << 8) | (int(first) << 11) | (bip << 16) | (AM_PATTERN << 24)
    return Block(SYNC_CONTROL, payload, False)


def stripe_blocks(frame, lane, sequence):
    """The 34 blocks of one lane's stripe of a frame."""
    payloads = stripe_payloads(frame, lane)
    blocks = [header_block(lane, sequence)]
    blocks += [data_block(word) for word in payloads]
    blocks.append(trailer_block(frame.descriptor, stripe_crc(payloads)))
    return blocks


# SCRAMBLER

class Scrambler:
    """Self-synchronous x^58 + x^39 + 1 scrambler, bit 0 first."""

    def __init__(self, state=SCRAMBLER_RESET):
        self.state = state

    def scramble(self, payload):
        out = 0
        state = self.state
        for bit in range(64):
            value = ((payload >> bit) & 1) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
            out |= value << bit
            state = ((state << 1) | value) & SCRAMBLER_RESET
        self.state = state
        return out


class Descrambler:
    """Inverse of Scrambler; locks after 58 bits from any state."""

    def __init__(self, state=0):
        self.state = state

    def descramble(self, payload):
        out = 0
        state = self.state
        for bit in range(64):
            value = (payload >> bit) & 1
            out |= (value ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)) << bit
            state = ((state << 1) | value) & SCRAMBLER_RESET
        self.state = state
        return out


def bip8(payload):
    """XOR of the eight bytes of a payload."""
    value = 0
    for index in range(8):
        value ^= (payload >> (8 * index)) & 0xFF
    return value


# LANE TRANSMITTER

class LaneTransmitter:
    """Encodes one lane's block sequence into its 66-bit line blocks.

    The BIP-8 of each marker is filled in here, over the blocks as sent.
    """

    def __init__(self, lane):
        self.lane = lane
        self.scrambler = Scrambler()
        self.bip = 0

    def send(self, block):
        """Return the 66-bit line value B[65:0] of a block."""
        if block.scrambled:
            payload = self.scrambler.scramble(block.payload)
        else:
            payload = block.payload
        if (block.payload & 0xFF) == TYPE_AM and block.sync == SYNC_CONTROL:
            payload = (payload & ~(0xFF << 16)) | (self.bip << 16)
            self.bip = 0
        else:
            self.bip ^= bip8(payload)
        return (payload << 2) | block.sync


class Gearbox:
    """Turns 66-bit blocks and PAUSE slots into 64-bit PHY words."""

    def __init__(self):
        self.bits = 0
        self.count = 0
        self.started = False

    def slot(self, line_block):
        """One clk_phy cycle: a 66-bit block, or None for a PAUSE."""
        if line_block is not None:
            self.bits |= line_block << self.count
            self.count += 66
            self.started = True
        if self.count < 64:
            if self.started:
                raise ValueError("gearbox underrun")
            return 0
        word = self.bits & MASK64
        self.bits >>= 64
        self.count -= 64
        return word


# LINK

def link_commands(frames_ready, slots, link_up=lambda slot: True):
    """List of link_command_stream()."""
    return list(link_command_stream(frames_ready, slots, link_up))


def link_command_stream(frames_ready, slots, link_up=lambda slot: True):
    """Command sequence of the bonding controller.

    `frames_ready(slot)` tells whether every lane holds a complete unsent
    stripe, and `link_up(slot)` whether LINK_ENABLE is set and every
    phy_ready is high. Yields one command name per clk_phy cycle from the
    first cycle after reset. The delay of the lanes' status flags is left
    to the caller.
    """
    state = "down"
    train_left = 0
    stripe_left = 0
    since_marker = 0
    markers = False
    for slot in range(slots):
        if slot % PAUSE_PERIOD == PAUSE_PERIOD - 1:
            yield "PAUSE"
            continue
        up = link_up(slot)
        if markers and since_marker == MARKER_PERIOD:
            command = "AM"
        elif state == "down":
            command = "IDLE"
            if up:
                state = "training"
                train_left = TRAIN_BLOCKS
        elif state == "training" and not up:
            command = "IDLE"
            state = "down"
            markers = False
        elif state == "training" and train_left > 0:
            command = "TRAIN"
            train_left -= 1
        elif state == "training" and not markers:
            command = "AM_FIRST"
            markers = True
        elif state == "training":
            command = "IDLE"
            state = "running"
        elif stripe_left > 0:
            position = 34 - stripe_left
            command = "TRAILER" if position == 33 else "DATA"
            stripe_left -= 1
        elif not up:
            command = "IDLE"
            state = "down"
            markers = False
        elif frames_ready(slot):
            command = "HEADER"
            stripe_left = 33
        else:
            command = "IDLE"
        if command in ("AM", "AM_FIRST"):
            since_marker = 0
        since_marker += 1
        yield command


# RECEIVER

def is_train(payload):
    """A TRAIN block is told from a scrambled one by its whole fixed part."""
    return payload & ~(0x7 << 8) == TYPE_TRAIN | (TRAIN_PATTERN << 16)


def is_marker(payload):
    """An AM is told by its type, zero bits and 40-bit pattern."""
    fixed = payload & ~((0xF << 8) | (0xFF << 16))
    return fixed == TYPE_AM | (AM_PATTERN << 24)


class LaneReceiver:
    """Decodes one lane's PHY words back into blocks and stripes."""

    def __init__(self, lane, descrambler_state=0):
        self.lane = lane
        self.bits = 0
        self.count = 0
        self.offset = None
        self.descrambler = Descrambler(descrambler_state)
        self.blocks = []

    def word(self, value):
        self.bits |= value << self.count
        self.count += 64
        while True:
            if self.offset is None:
                if not self._lock():
                    return
            if self.count < 66:
                return
            line = self.bits & ((1 << 66) - 1)
            self.bits >>= 66
            self.count -= 66
            self._block(line)

    def _lock(self):
        # skip leading zero words, then the first set bit is a control sync
        while self.count >= 64 and (self.bits & MASK64) == 0:
            self.bits >>= 64
            self.count -= 64
        if self.count < 66:
            return False
        self.offset = 0
        return True

    def _block(self, line):
        sync = line & 3
        payload = line >> 2
        if sync == SYNC_DATA:
            self.blocks.append(("DATA", self.descrambler.descramble(payload), payload))
            return
        if sync != SYNC_CONTROL:
            raise ValueError(f"lane {self.lane}: bad sync {sync:02b}")
        if is_train(payload) or is_marker(payload):
            self.blocks.append(("TRAIN" if is_train(payload) else "AM", payload, payload))
            return
        clear = self.descrambler.descramble(payload)
        names = {TYPE_IDLE: "IDLE", TYPE_HEADER: "HEADER", TYPE_TRAILER: "TRAILER"}
        self.blocks.append((names.get(clear & 0xFF, "UNKNOWN"), clear, payload))


def reassemble(stripes):
    """Rebuild a frame from the eight lanes' (payloads, descriptor)."""
    descriptor = stripes[0][1]
    count, early, last_end = unpack_descriptor(descriptor)
    data = bytearray(FRAME_BYTES)
    for lane, (payloads, lane_descriptor) in enumerate(stripes):
        if lane_descriptor != descriptor:
            raise ValueError("descriptors differ between lanes")
        for index, word in enumerate(payloads):
            start = index * STRIPE_WORD_BYTES + lane * LANE_WORD_BYTES
            data[start:start + LANE_WORD_BYTES] = word.to_bytes(8, "little")
    return Frame(data[:count], early, last_end)
