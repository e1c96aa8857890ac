# ============================================================================
# protocol.py
# Register requests, replies and result datagrams
# ============================================================================

import struct
from dataclasses import dataclass, field

import numpy as np

from . import constants


class ProtocolError(ValueError):
    pass


# ---------------------------------------------------------------- register protocol
@dataclass
class Register:
    opcode: int
    status: int
    sequence: int
    count: int
    address: int
    data: list = field(default_factory=list)


def request(opcode, sequence, address, data=None, count=None):
    data = list(data or [])
    if count is None:
        count = len(data) if opcode == constants.OPCODE_WRITE else 1
    payload = struct.pack(">HBBHHI", constants.REQUEST_MAGIC, opcode, 0, sequence, count, address)
    return payload + b"".join(struct.pack(">I", word) for word in data)


def read_request(sequence, address, count=1):
    return request(constants.OPCODE_READ, sequence, address, count=count)


def write_request(sequence, address, data):
    return request(constants.OPCODE_WRITE, sequence, address, data)


def reply(message, status, data=None):
    """Reply the board gives to a decoded request."""
    carries = status == constants.STATUS_CODES["OK"] and message.opcode == constants.OPCODE_READ
    data = list(data or []) if carries else []
    payload = struct.pack(">HBBHHI", constants.REQUEST_MAGIC, (message.opcode + 0x80) & 0xFF,
                          status, message.sequence, message.count, message.address)
    return payload + b"".join(struct.pack(">I", word) for word in data)


def seconds_refused(address, words):
    """Whether a write puts a second at or above the limit in ARM_SECOND or SECOND_COUNT."""
    for register in (constants.ARM_SECOND, constants.SECOND_COUNT):
        offset = register - address
        if 0 <= offset < len(words) and words[offset] >= constants.SECOND_LIMIT:
            return True
    return False


def parse_register(payload, is_reply=False):
    if len(payload) < 12:
        raise ProtocolError("register message shorter than 12 bytes")
    magic, opcode, status, sequence, count, address = struct.unpack(">HBBHHI", payload[:12])
    if magic != constants.REQUEST_MAGIC:
        raise ProtocolError(f"bad magic {magic:04x}")
    words = len(payload) - 12
    if words % 4:
        raise ProtocolError("data is not whole words")
    data = list(struct.unpack(f">{words // 4}I", payload[12:]))
    base = opcode & 0x7F if is_reply else opcode
    if not is_reply and not 1 <= count <= constants.MAX_COUNT:
        raise ProtocolError(f"count {count} outside 1 to 256")
    expected = count if (base == constants.OPCODE_WRITE and not is_reply) or \
        (is_reply and base == constants.OPCODE_READ and status == 0) else 0
    if len(data) != expected:
        raise ProtocolError(f"{len(data)} data words, expected {expected}")
    return Register(opcode, status, sequence, count, address, data)


# ---------------------------------------------------------------- result datagrams
HEADER_FORMAT = ">IBcHHHHHIIQHHHBBII"
HEADER_FIELDS = ("magic", "version", "variant", "gates", "lags", "datagram", "datagrams",
                 "bin_count", "first_bin", "integration", "start_time", "cycles",
                 "cycles_planned", "causes", "weight_buffer", "code_length", "gate_delay",
                 "reserved")

assert struct.calcsize(HEADER_FORMAT) == constants.RESULT_HEADER_BYTES


def result_header(**fields):
    values = dict(fields)
    values.setdefault("magic", constants.RESULT_MAGIC)
    values.setdefault("version", constants.RESULT_VERSION)
    values.setdefault("bin_count", constants.BINS_PER_DATAGRAM)
    values.setdefault("reserved", 0)
    packed = [values[name] for name in HEADER_FIELDS]
    packed[HEADER_FIELDS.index("variant")] = values["variant"].encode("ascii")
    return struct.pack(HEADER_FORMAT, *packed)


def integration_datagrams(header, sums):
    """All datagrams of one integration, sums shaped (bins, 2) as int64."""
    sums = np.asarray(sums, dtype=np.int64)
    count = sums.shape[0] // constants.BINS_PER_DATAGRAM
    body = sums.astype(">i8").reshape(count, constants.BINS_PER_DATAGRAM * 2)
    datagrams = []
    for index in range(count):
        fields = dict(header, datagram=index, datagrams=count,
                      first_bin=index * constants.BINS_PER_DATAGRAM)
        datagrams.append(result_header(**fields) + body[index].tobytes())
    return datagrams


def parse_result(payload):
    if len(payload) < constants.RESULT_HEADER_BYTES:
        raise ProtocolError(f"datagram of {len(payload)} bytes has no full header")
    values = struct.unpack(HEADER_FORMAT, payload[:constants.RESULT_HEADER_BYTES])
    header = dict(zip(HEADER_FIELDS, values))
    header["variant"] = header["variant"].decode("ascii", "replace")
    body = payload[constants.RESULT_HEADER_BYTES:]
    if len(body) != header["bin_count"] * constants.BIN_BYTES:
        raise ProtocolError(f"datagram carries {len(body)} bin bytes for bin_count "
                            f"{header['bin_count']}")
    sums = np.frombuffer(body, dtype=">i8").astype(np.int64).reshape(-1, 2)
    return header, sums


def place_bins(datagrams, total_bins):
    """Place the bins of parsed datagrams by first_bin, returning sums and a filled mask."""
    sums = np.zeros((total_bins, 2), dtype=np.int64)
    filled = np.zeros(total_bins, dtype=np.int64)
    for header, values in datagrams:
        first = header["first_bin"]
        last = first + values.shape[0]
        if last > total_bins:
            raise ProtocolError(f"bins {first} to {last - 1} beyond {total_bins}")
        sums[first:last] = values
        filled[first:last] += 1
    return sums, filled
