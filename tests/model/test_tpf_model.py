import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import tpf_model as m  # noqa: E402


FULL_KEEP = (1 << 64) - 1


def random_beat(rng, keep=None):
    data = bytes(rng.randrange(256) for _ in range(64))
    if keep is None:
        keep = rng.getrandbits(64)
    return data, keep


# DESCRIPTORS

def test_descriptor_round_trip():
    for count, early, last_end in [(1, False, None), (2048, False, 2048), (77, True, 0), (1500, True, 1499)]:
        descriptor = m.pack_descriptor(count, early, last_end)
        assert descriptor < (1 << 24)
        assert m.unpack_descriptor(descriptor) == (count, early, last_end)


def test_descriptor_rejects_empty_frame():
    with pytest.raises(ValueError):
        m.pack_descriptor(0, True, None)


# PACKER

def test_full_keep_beats_make_full_frames():
    rng = random.Random(1)
    packer = m.FramePacker()
    sent = bytearray()
    for _ in range(64):
        data, keep = random_beat(rng, FULL_KEEP)
        packer.beat(data, keep, False)
        sent += data
    assert [len(frame.data) for frame in packer.frames] == [2048, 2048]
    assert b"".join(frame.data for frame in packer.frames) == bytes(sent)
    assert all(not frame.early and frame.last_end is None for frame in packer.frames)


def test_null_bytes_are_dropped_in_order():
    rng = random.Random(2)
    packer = m.FramePacker()
    sent = bytearray()
    for _ in range(200):
        data, keep = random_beat(rng)
        packer.beat(data, keep, rng.random() < 0.3)
        sent += bytes(data[i] for i in range(64) if (keep >> i) & 1)
    for _ in range(m.IDLE_CLOSE_MIN):
        packer.idle()
    assert b"".join(frame.data for frame in packer.frames) == bytes(sent)
    assert packer.frames[-1].early
    assert all(len(frame.data) == 2048 for frame in packer.frames[:-1])


def test_tlast_on_last_byte_of_frame():
    packer = m.FramePacker()
    for index in range(32):
        packer.beat(bytes(64), FULL_KEEP, index == 31)
    assert packer.frames[0].last_end == 2048
    packer.beat(bytes(64), 0, True)
    packer.beat(bytes(64), 1, False)
    for _ in range(m.IDLE_CLOSE_MIN):
        packer.idle()
    assert packer.frames[1].last_end == 0
    assert len(packer.frames[1].data) == 1


def test_tlast_beat_spanning_frames_falls_in_second():
    packer = m.FramePacker()
    packer.beat(bytes(64), 0xFFFF, False)
    for _ in range(31):
        packer.beat(bytes(64), FULL_KEEP, False)
    packer.beat(bytes(64), FULL_KEEP, True)
    assert packer.frames[0].last_end is None
    for _ in range(m.IDLE_CLOSE_MIN):
        packer.idle()
    assert packer.frames[1].last_end == 16


def test_idle_close_minimum_and_empty_frame():
    packer = m.FramePacker(idle_close=1)
    assert packer.idle_close == 128
    for _ in range(500):
        packer.idle()
    assert packer.frames == []
    packer.beat(bytes(64), 1, False)
    for _ in range(127):
        packer.idle()
    assert packer.frames == []
    packer.stall()
    for _ in range(127):
        packer.idle()
    assert packer.frames == []
    packer.idle()
    assert len(packer.frames) == 1


# STRIPES

def test_lane_words_matches_count():
    for count in range(1, 2049):
        for lane in range(8):
            brute = sum(1 for k in range(32) if 64 * k + 8 * lane < count)
            assert m.lane_words(lane, count) == brute


def test_short_frame_pads_with_zero():
    frame = m.Frame(bytes(range(1, 10)), True, None)
    assert m.stripe_payloads(frame, 0)[0] == int.from_bytes(bytes(range(1, 9)), "little")
    assert m.stripe_payloads(frame, 1)[0] == 9
    assert all(word == 0 for word in m.stripe_payloads(frame, 2))


def test_header_sequence_wraps_to_zero():
    assert m.header_block(5, 0x10000) == m.header_block(5, 0)
    assert (m.header_block(5, 0xFFFF).payload >> 16) & 0xFFFF == 0xFFFF
    assert m.header_block(5, 0xFFFF).payload >> 32 == 0


# LANE WRITE PORT

def released_port():
    port = m.LaneWritePort()
    for _ in range(9):
        assert not port.edge(False, wr_en=True, data=0xDEAD, frame_end=True)
    return port


def test_lane_loses_transfers_up_to_the_first_edge_after_reset():
    port = released_port()
    assert not port.edge(True, wr_en=True, data=0xBAD, frame_end=True, descriptor=0x123)
    assert not port.space
    assert port.edge(True, wr_en=True, data=0x11)
    assert port.space
    assert port.edge(True, wr_en=True, data=0x22, frame_end=True, descriptor=0x456)
    assert port.stripes == [(0x456, [0x11, 0x22])]
    assert (port.held_words, port.held_descriptors) == (2, 1)


def test_lane_takes_writes_while_space_is_low():
    port = released_port()
    port.edge(True)
    words = list(range(1000, 1000 + m.LANE_WORDS))
    for index, word in enumerate(words):
        assert port.edge(True, wr_en=True, data=word, frame_end=index % 32 == 31, descriptor=index)
        assert port.space == (index < m.LANE_WORDS - m.SPACE_MARGIN)
    assert not port.overflow
    assert [word for _, stripe in port.stripes for word in stripe] == words
    port.edge(True, wr_en=True, data=1)
    assert port.overflow


def test_lane_takes_frame_ends_up_to_16_descriptors():
    port = released_port()
    port.edge(True)
    for index in range(m.LANE_DESCRIPTORS):
        assert port.edge(True, frame_end=True, descriptor=index)
        assert port.space == (index < m.LANE_DESCRIPTORS - m.SPACE_MARGIN)
    assert not port.overflow
    assert [descriptor for descriptor, _ in port.stripes] == list(range(m.LANE_DESCRIPTORS))
    port.release(descriptors=1)
    assert port.edge(True, frame_end=True)
    assert not port.overflow
    port.edge(True, frame_end=True)
    assert port.overflow


def test_lane_reset_clears_an_overflow():
    port = released_port()
    port.edge(True)
    for _ in range(m.LANE_WORDS + 1):
        port.edge(True, wr_en=True)
    assert port.overflow
    port.edge(False)
    port.edge(True)
    assert not port.overflow and port.held_words == 0 and port.stripes == []


@pytest.mark.parametrize("delay", range(1, 9))
def test_writer_with_delay_fills_lane_to_its_margin(delay):
    # A writer may transfer at edge t if wr_space was high after edge t - d.
    port = released_port()
    space_after = []
    for edge in range(400):
        allowed = edge >= delay and space_after[edge - delay]
        port.edge(True, wr_en=allowed, data=edge)
        space_after.append(port.space)
    assert not port.overflow
    assert port.held_words == m.LANE_WORDS - m.SPACE_MARGIN + delay


# SCRAMBLER

def test_scrambler_matches_recurrence():
    rng = random.Random(3)
    words = [rng.getrandbits(64) for _ in range(20)]
    scrambler = m.Scrambler()
    out_bits = [1] * 58
    for word in words:
        sent = scrambler.scramble(word)
        for bit in range(64):
            value = ((word >> bit) & 1) ^ out_bits[-39] ^ out_bits[-58]
            out_bits.append(value)
            assert (sent >> bit) & 1 == value


def test_descrambler_locks_from_any_state():
    rng = random.Random(4)
    scrambler = m.Scrambler(rng.getrandbits(58))
    descrambler = m.Descrambler(rng.getrandbits(58))
    words = [rng.getrandbits(64) for _ in range(10)]
    received = [descrambler.descramble(scrambler.scramble(word)) for word in words]
    assert received[1:] == words[1:]


# GEARBOX

def test_gearbox_fills_33_words_from_32_blocks():
    gearbox = m.Gearbox()
    rng = random.Random(5)
    blocks = [rng.getrandbits(66) for _ in range(64)]
    stream = 0
    for index, block in enumerate(blocks):
        stream |= block << (66 * index)
    words = []
    feed = iter(blocks)
    for slot in range(66):
        words.append(gearbox.slot(None if slot % 33 == 32 else next(feed)))
    assert gearbox.count == 0
    for index, word in enumerate(words):
        assert word == (stream >> (64 * index)) & m.MASK64


def test_gearbox_underrun_is_an_error():
    gearbox = m.Gearbox()
    gearbox.slot(1 << 65)
    with pytest.raises(ValueError):
        gearbox.slot(None)


# LINK

def test_command_stream_rules():
    commands = m.link_commands(lambda slot: True, 33 * 400)
    assert all(commands[i] == "PAUSE" for i in range(32, len(commands), 33))
    assert commands.count("PAUSE") == len(commands) // 33
    blocks = [c for c in commands if c != "PAUSE"]
    first_am = blocks.index("AM_FIRST")
    assert blocks[:first_am] == ["IDLE"] + ["TRAIN"] * 64
    assert blocks[first_am + 1] == "IDLE"
    markers = [i for i, c in enumerate(blocks) if c in ("AM", "AM_FIRST")]
    assert len(markers) >= 3
    assert all(b - a == 4096 for a, b in zip(markers, markers[1:]))
    stripe = [c for c in blocks[first_am + 2:] if c not in ("AM",)][:34]
    assert stripe == ["HEADER"] + ["DATA"] * 32 + ["TRAILER"]


def test_lane_capacity_margin():
    commands = m.link_commands(lambda slot: True, 33 * 4096)
    data = commands.count("DATA")
    running = len(commands) - commands.index("HEADER")
    bytes_per_cycle = 8 * 8 * data / running
    assert bytes_per_cycle > 56.0
    assert bytes_per_cycle == pytest.approx(58.4, abs=0.1)


def test_bursty_input_needs_idle_close_above_107():
    # B beats then G idle cycles at 7/8 load, one extra stripe per close
    slots_per_cycle = 32 / 33 * 4095 / 4096
    for gap in range(128, 1000):
        beats = 7 * gap
        stripes = -(-beats // 32)
        assert stripes * 34 <= 8 * gap * slots_per_cycle
    beats, gap = 483, 69
    assert -(-beats // 32) * 34 > (beats + gap) * slots_per_cycle


# END TO END

def run_link(frames, slots):
    transmitters = [m.LaneTransmitter(lane) for lane in range(8)]
    gearboxes = [m.Gearbox() for _ in range(8)]
    receivers = [m.LaneReceiver(lane, m.SCRAMBLER_RESET) for lane in range(8)]
    pending = list(frames)
    queue = [[] for _ in range(8)]
    sequence = 0
    commands = m.link_command_stream(lambda slot: bool(pending), slots)
    for command in commands:
        line = [None] * 8
        if command == "HEADER":
            frame = pending.pop(0)
            for lane in range(8):
                queue[lane] = m.stripe_blocks(frame, lane, sequence)
            sequence += 1
        for lane in range(8):
            if command == "PAUSE":
                continue
            if command in ("HEADER", "DATA", "TRAILER"):
                block = queue[lane].pop(0)
            elif command == "IDLE":
                block = m.idle_block()
            elif command == "TRAIN":
                block = m.train_block(lane)
            else:
                block = m.marker_block(lane, command == "AM_FIRST", 0)
            line[lane] = transmitters[lane].send(block)
        for lane in range(8):
            receivers[lane].word(gearboxes[lane].slot(line[lane]))
    return receivers


def parse_stripes(receiver):
    stripes = []
    bip = 0
    markers_checked = 0
    current = None
    for kind, payload, raw in receiver.blocks:
        if kind == "AM":
            assert (payload >> 8) & 7 == receiver.lane
            if not (payload >> 11) & 1:
                assert (payload >> 16) & 0xFF == bip
                markers_checked += 1
            bip = 0
            continue
        bip ^= m.bip8(raw)
        if kind == "HEADER":
            assert (payload >> 8) & 7 == receiver.lane
            current = {"sequence": (payload >> 16) & 0xFFFF, "payloads": []}
        elif kind == "DATA":
            current["payloads"].append(payload)
        elif kind == "TRAILER":
            assert len(current["payloads"]) == 32
            assert payload >> 32 == m.stripe_crc(current["payloads"])
            assert current["sequence"] == len(stripes)
            stripes.append((current["payloads"], (payload >> 8) & 0xFFFFFF))
            current = None
        else:
            assert kind in ("IDLE", "TRAIN")
    return stripes, markers_checked


def test_end_to_end_frames_survive_the_link():
    rng = random.Random(6)
    packer = m.FramePacker()
    for _ in range(300):
        data, keep = random_beat(rng, FULL_KEEP if rng.random() < 0.7 else None)
        packer.beat(data, keep, rng.random() < 0.1)
    for _ in range(m.IDLE_CLOSE_MIN):
        packer.idle()
    frames = packer.frames
    receivers = run_link(frames, 33 * 400)
    parsed = [parse_stripes(receiver) for receiver in receivers]
    assert all(checked >= 2 for _, checked in parsed)
    per_lane = [stripes for stripes, _ in parsed]
    assert all(len(stripes) == len(frames) for stripes in per_lane)
    for index, frame in enumerate(frames):
        rebuilt = m.reassemble([per_lane[lane][index] for lane in range(8)])
        assert rebuilt.data == frame.data
        assert (rebuilt.early, rebuilt.last_end) == (frame.early, frame.last_end)


def test_marker_parity_covers_blocks_as_sent():
    transmitter = m.LaneTransmitter(3)
    rng = random.Random(7)
    sent = []
    for _ in range(10):
        line = transmitter.send(m.data_block(rng.getrandbits(64)))
        sent.append(line >> 2)
    marker = transmitter.send(m.marker_block(3, False, 0)) >> 2
    expected = 0
    for payload in sent:
        expected ^= m.bip8(payload)
    assert (marker >> 16) & 0xFF == expected
    assert (marker >> 8) & 7 == 3
