# ============================================================================
# link.py
# Link frame words, lane CRC and frame file lines
# ============================================================================

import numpy as np

from . import constants


# ---------------------------------------------------------------- CRC-16
def crc16_bytes(data, crc=constants.CRC_PRESET):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ constants.CRC_POLY) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def _crc_table():
    table = np.zeros(256, dtype=np.uint16)
    for byte in range(256):
        table[byte] = crc16_bytes([byte], crc=0)
    return table


CRC_TABLE = _crc_table()


def crc16_words(words):
    """CRC of 16-bit words sent MSB first, over the last axis, for many lanes at once."""
    words = np.asarray(words, dtype=np.uint16)
    crc = np.full(words.shape[:-1], constants.CRC_PRESET, dtype=np.uint16)
    for index in range(words.shape[-1]):
        word = words[..., index]
        for byte in (word >> 8, word & 0xFF):
            crc = (crc << 8) ^ CRC_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc.astype(np.uint16)


# ---------------------------------------------------------------- data words
def data_words(sample_index, element_i, element_q, status=0):
    """The 70 data words of each frame of one link, shaped (frames, 70)."""
    sample_index = np.asarray(sample_index, dtype=np.int64)
    frames = sample_index.shape[0]
    words = np.zeros((frames, constants.DATA_WORDS), dtype=np.uint16)
    words[:, 0] = (sample_index >> 16) & 0xFFFF
    words[:, 1] = sample_index & 0xFFFF
    words[:, 2] = status
    words[:, 3:67:2] = np.asarray(element_i, dtype=np.int64) & 0xFFFF
    words[:, 4:67:2] = np.asarray(element_q, dtype=np.int64) & 0xFFFF
    return words


def lane_words(data):
    """Lane words of each frame, shaped (frames, lane, 16)."""
    data = np.asarray(data, dtype=np.uint16)
    frames = data.shape[0]
    lanes = np.zeros((frames, constants.LANES, constants.LANE_WORDS), dtype=np.uint16)
    lanes[:, :, 0] = constants.SYNC_WORD
    for lane in range(constants.LANES):
        lanes[:, lane, 1:15] = data[:, lane::constants.LANES]
    lanes[:, :, 15] = crc16_words(lanes[:, :, :15])
    return lanes


def frame_words(sample_index, element_i, element_q, status=0):
    return lane_words(data_words(sample_index, element_i, element_q, status))


def corrupt_crc(lanes, frames):
    """Invert the CRC word of every lane of the given frames."""
    lanes[frames, :, 15] ^= 0xFFFF


# ---------------------------------------------------------------- receive side
def check_lanes(lanes):
    """Per frame: sync good on every lane, CRC good on every lane."""
    lanes = np.asarray(lanes, dtype=np.uint16)
    sync = np.all(lanes[..., 0] == constants.SYNC_WORD, axis=-1)
    crc = np.all(crc16_words(lanes[..., :15]) == lanes[..., 15], axis=-1)
    return sync, crc


def unpack(lanes):
    """Sample index and signed element parts of each frame."""
    lanes = np.asarray(lanes, dtype=np.uint16)
    frames = lanes.shape[0]
    data = np.zeros((frames, constants.DATA_WORDS), dtype=np.uint16)
    for lane in range(constants.LANES):
        data[:, lane::constants.LANES] = lanes[:, lane, 1:15]
    index = (data[:, 0].astype(np.int64) << 16) | data[:, 1].astype(np.int64)
    element_i = data[:, 3:67:2].astype(np.int16).astype(np.int64)
    element_q = data[:, 4:67:2].astype(np.int16).astype(np.int64)
    return index, element_i, element_q


def flip_bit(lanes, frame, lane):
    """Invert bit 0 of lane word 2, a data word, so that only that lane's CRC fails."""
    lanes[frame, lane, 2] ^= 1


# ---------------------------------------------------------------- frame store
# Frame p arrives in period p and is read for sample m at m + FRAME_READ_DELAY.
# Its write ends before that read when p <= m + 1 and starts after it when
# p >= m + 8, so in between the order is open.
WRITE_BEFORE_READ = 1
WRITE_AFTER_READ  = constants.FRAME_READ_DELAY
MISSING           = -1

# A way is written again only when its last store lies this many frame ends
# before the index word of the new frame.
WAY_SETTLE        = 9

# A stored frame is found only while fewer than WAY_LIFE frame ends have
# passed since the one that stored it, as it would be with one way a slot.
WAY_LIFE          = 16


class Way:
    __slots__ = ("index", "frame", "usable", "stored")

    def __init__(self, index=None, frame=None, usable=True, stored=None):
        self.index, self.frame, self.usable, self.stored = index, frame, usable, stored


def next_slot(slot):
    return None if slot is None else (slot + 1) % constants.FRAME_SLOTS


def store_frames(own, carried, good):
    """Frame taken for each sample period of one link from its lock on.

    own[m] is the index of sample m, carried[p] the index that frame p carries
    and good[p] whether its CRCs and sync words passed. Each period gets the
    frame it takes or MISSING. A written frame leaves its way unusable until
    it passes, so a failed one leaves no usable frame there. The second result
    lists the samples whose outcome depends on the order of a write and a
    read. The last period has no outcome.
    """
    periods = len(own)
    ways = [[Way(), Way()] for _ in range(constants.FRAME_SLOTS)]
    last_stored = [0] * constants.FRAME_SLOTS
    expected = take_up = None
    taken = np.full(periods, MISSING, dtype=np.int64)
    open_order = set()

    def lookup(sample, frame):
        slot = ways[int(own[sample]) % constants.FRAME_SLOTS]
        found = [way for way in slot if way.index == own[sample] and way.usable
                 and frame - way.stored < WAY_LIFE]
        return found[0].frame if found else MISSING

    for frame in range(periods):
        index, passed = int(carried[frame]), bool(good[frame])
        slot = index % constants.FRAME_SLOTS
        way = 1 - last_stored[slot]

        # A frame is not written over one stored fewer than WAY_SETTLE frame
        # ends before, and a good one is then refused.
        stored = ways[slot][way].stored
        old = stored is None or frame - 1 - stored >= WAY_SETTLE
        write = expected is not None and slot in (expected, take_up) and old

        # slot sequence
        if expected is None:
            if passed:
                expected = next_slot(slot)
        elif passed and write:
            expected, take_up = next_slot(slot), None
        elif passed:
            expected, take_up = next_slot(expected), next_slot(slot)
        else:
            expected, take_up = next_slot(expected), next_slot(take_up)

        # The last stored frame of a slot is kept until a newer one passes,
        # which also clears the other way when it holds the same index.
        if write and passed:
            ways[slot][way] = Way(index, frame, True, frame)
            last_stored[slot] = way
            if ways[slot][1 - way].index == index:
                ways[slot][1 - way].index = None
        elif write:
            ways[slot][way] = Way(ways[slot][way].index, frame, False, stored)

        # reads this write may come before or after
        settled = frame - WRITE_BEFORE_READ
        if settled >= 0:
            taken[settled] = lookup(settled, frame)
        for sample in range(max(frame - WRITE_AFTER_READ + 1, 0), settled):
            if lookup(sample, frame) != taken[sample]:
                open_order.add(sample)

    return taken, sorted(open_order)


# ---------------------------------------------------------------- frame file
_HEX = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)
_WORD_TEXT = np.stack([_HEX[(np.arange(1 << 16) >> shift) & 0xF] for shift in (12, 8, 4, 0)]
                      + [np.full(1 << 16, ord(" "), dtype=np.uint8)], axis=1)


def hex_lines(sample_times, lanes):
    """Frame file text: 12 hex digits of sample time, then 80 words, one frame a line."""
    sample_times = np.asarray(sample_times, dtype=np.int64)
    words = np.asarray(lanes, dtype=np.uint16).reshape(len(sample_times), constants.FRAME_WORDS)
    frames = len(sample_times)
    width = 12 + 1 + constants.FRAME_WORDS * 5
    text = np.empty((frames, width), dtype=np.uint8)

    for digit in range(12):
        text[:, digit] = _HEX[(sample_times >> (4 * (11 - digit))) & 0xF]
    text[:, 12] = ord(" ")
    text[:, 13:] = _WORD_TEXT[words].reshape(frames, constants.FRAME_WORDS * 5)
    text[:, -1] = ord("\n")
    return text.tobytes()


def parse_hex_line(line):
    fields = line.split()
    if len(fields) != 1 + constants.FRAME_WORDS or len(fields[0]) != 12:
        raise ValueError("frame line is not 12 + 80 x 4 hex digits")
    words = np.array([int(field, 16) for field in fields[1:]], dtype=np.uint16)
    return int(fields[0], 16), words.reshape(constants.LANES, constants.LANE_WORDS)
