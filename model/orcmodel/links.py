"""Link words, training patterns, CRC and frame packing shared by every link."""

import struct
import zlib
from dataclasses import dataclass

IDLE = 0xCCCCCCCC
START_OF_FRAME = 0x55555555
IDLE_NIBBLE = 0xC
START_NIBBLE = 0x5

ALIGN_IDLE_WORDS = 64
IDLE_BETWEEN_FRAMES = 0
FRAMES_PER_IDLE = 16
WORD_RATE_HZ = 120_000_000


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


# Words and bytes

def bytes_to_words(data):
    if len(data) % 4:
        raise ValueError(f"{len(data)} bytes do not fill whole link words")
    return list(struct.unpack(f"<{len(data) // 4}I", data))


def words_to_bytes(words):
    return struct.pack(f"<{len(words)}I", *words)


def pad_to_words(data):
    return data + bytes(-len(data) % 4)


# Pair serialisation

def words_to_pair_bits(words, pairs=8):
    width = 4 * pairs
    bits = [[] for _ in range(pairs)]
    for word in words:
        if not 0 <= word < 1 << width:
            raise ValueError(f"word {word:#x} does not fit {pairs} pairs")
        for pair in range(pairs):
            nibble = word >> (4 * pair) & 0xF
            bits[pair] += [nibble >> 3 & 1, nibble >> 2 & 1, nibble >> 1 & 1, nibble & 1]
    return bits


def pair_bits_to_words(bits, pairs=8):
    if len(bits) != pairs:
        raise ValueError(f"expected bits of {pairs} pairs, got {len(bits)}")
    count = len(bits[0])
    if count % 4 or any(len(pair_bits) != count for pair_bits in bits):
        raise ValueError("every pair must carry the same whole number of nibbles")

    words = []
    for start in range(0, count, 4):
        word = 0
        for pair in range(pairs):
            nibble = 0
            for bit in bits[pair][start:start + 4]:
                if bit not in (0, 1):
                    raise ValueError(f"pair {pair} carries {bit!r}, not a bit")
                nibble = nibble << 1 | bit
            word |= nibble << (4 * pair)
        words.append(word)
    return words


# Return link nibbles

def bytes_to_nibbles(data):
    nibbles = []
    for byte in data:
        nibbles += [byte >> 4, byte & 0xF]
    return nibbles


def nibbles_to_bytes(nibbles):
    if len(nibbles) % 2:
        raise ValueError("odd number of nibbles")
    return bytes(high << 4 | low for high, low in zip(nibbles[0::2], nibbles[1::2]))


# Frame packing

def pack_frame(header_words, payload):
    """Start-of-frame word, header, zero-padded payload and the CRC over all but the first."""
    body = words_to_bytes(header_words) + pad_to_words(payload)
    return [START_OF_FRAME] + bytes_to_words(body) + [crc32(body)]


def link_stream(frame_words, idle_between=IDLE_BETWEEN_FRAMES):
    words = [IDLE] * ALIGN_IDLE_WORDS
    for count, frame in enumerate(frame_words, 1):
        words += frame
        words += [IDLE] * max(idle_between, 1 if count % FRAMES_PER_IDLE == 0 else 0)
    return words


@dataclass
class RawFrame:
    header: list
    payload: bytes
    error: str | None = None
    padding: bytes = b""


class FrameReceiver:
    """Word-level frame extraction with idle alignment.

    A frame's extent comes from its length field. Payload words equal to the idle or
    start-of-frame pattern are taken as data, because stream bytes can hold them.
    """

    def __init__(self, header_words, length_ok):
        self.header_words = header_words
        self.length_ok = length_ok
        self.aligned = False
        self.idle_run = 0
        self.words = None
        self.needed = 0

    def lose_alignment(self):
        self.cut()
        self.aligned = False
        self.idle_run = 0

    def cut(self):
        if self.words is None:
            return None
        header = self.words[:self.header_words]
        self.words = None
        return RawFrame(header, b"", "truncated")

    def push(self, word):
        if self.words is not None:
            return self.collect(word)

        # Hunting
        if word == IDLE:
            self.idle_run += 1
            if self.idle_run >= ALIGN_IDLE_WORDS:
                self.aligned = True
            return None
        self.idle_run = 0
        if word == START_OF_FRAME and self.aligned:
            self.words = []
            self.needed = self.header_words
        return None

    def collect(self, word):
        self.words.append(word)
        if len(self.words) == 1:
            kind, length = word & 0xFF, word >> 16
            if not self.length_ok(kind, length):
                self.words = None
                return RawFrame([word], b"", "length")
            self.needed = self.header_words + -(-length // 4) + 1
        if len(self.words) < self.needed:
            return None

        words, self.words = self.words, None
        header = words[:self.header_words]
        body = words_to_bytes(words[:-1])
        length = header[0] >> 16
        payload = body[4 * self.header_words:]
        error = None if crc32(body) == words[-1] else "crc"
        return RawFrame(header, payload[:length], error, payload[length:])


# Return link frames

RETURN_CREDIT = 1
RETURN_REGISTER_WRITE = 2
RETURN_REGISTER_READ = 3
RETURN_RESYNC = 4


@dataclass
class ReturnFrame:
    type: int
    link_or_tag: int = 0
    epoch: int = 0
    address: int = 0
    value: int = 0

    def body(self):
        return struct.pack("<BBBBHHI", self.type, self.link_or_tag, self.epoch, 0,
                           self.address, 0, self.value)

    def nibbles(self):
        body = self.body()
        data = words_to_bytes([START_OF_FRAME]) + body + struct.pack("<I", crc32(body))
        return bytes_to_nibbles(data)

    @classmethod
    def from_body(cls, body):
        kind, link_or_tag, epoch, _, address, _, value = struct.unpack("<BBBBHHI", body)
        return cls(kind, link_or_tag, epoch, address, value)


def return_stream(frames, idle_between=IDLE_BETWEEN_FRAMES):
    """Return link nibbles, counting an idle word as eight idle nibbles."""
    nibbles = [IDLE_NIBBLE] * (8 * ALIGN_IDLE_WORDS)
    for frame in frames:
        nibbles += frame.nibbles()
        nibbles += [IDLE_NIBBLE] * (8 * idle_between)
    return nibbles


def parse_return_nibbles(nibbles):
    """Return frames with a good CRC, the count of frames whose CRC failed, and the count of frames cut
    short by the end of the nibbles (0 or 1), which are neither good nor bad."""
    frames, bad = [], 0
    start_run = 0
    position = 0
    while position < len(nibbles):
        nibble = nibbles[position]
        position += 1
        start_run = start_run + 1 if nibble == START_NIBBLE else 0
        if start_run < 8:
            continue
        start_run = 0
        chunk = nibbles[position:position + 32]
        position += 32
        if len(chunk) < 32:
            return frames, bad, 1
        data = nibbles_to_bytes(chunk)
        body, crc = data[:12], struct.unpack("<I", data[12:])[0]
        if crc32(body) != crc:
            bad += 1
            continue
        frames.append(ReturnFrame.from_body(body))

    # A start word that the end cut short also begins a frame
    return frames, bad, 1 if start_run else 0
