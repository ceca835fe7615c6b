# ==========================================================================
# phy.py
# Burst format, DQPSK mapping and transmitter
# ==========================================================================

import numpy as np

from . import ldpc

TRAINING_LENGTH = 1024
SIGNALING_LENGTH = 1024
ANALOG_LENGTH = 2048
SYNC_LENGTH = 64
CODEWORD_SYMBOLS = ldpc.N_BITS // 2

# dibit (b0, b1) to delta, and back
DIBIT_TO_DELTA = np.array([[0, 1], [3, 2]], dtype=np.int64)
DELTA_TO_B0 = np.array([0, 0, 1, 1], dtype=np.uint8)
DELTA_TO_B1 = np.array([0, 1, 1, 0], dtype=np.uint8)

# phase index k to rail samples
K_TO_I = np.array([1, 0, 0, 1], dtype=np.uint8)
K_TO_Q = np.array([1, 1, 0, 0], dtype=np.uint8)


# --------------------------------------------------------------------------
# Sequences
# --------------------------------------------------------------------------

# Taps t of a(n+10) = xor of a(n+t) for sequences 0 to 3: four different
# primitive polynomials, so that no sequence is a shift of another
TRAINING_TAPS = ((0, 1, 3, 4), (0, 1, 2, 3, 5, 6), (0, 1, 2, 3, 4, 6, 7, 9), (0, 1, 2, 4, 8, 9))


def training_sequence(q, taps=None):
    """m(0..1023) of sequence q: a(0) = 1, a(1..9) = 0, the recurrence, then one 0."""
    taps = TRAINING_TAPS[q] if taps is None else taps
    a = [1] + [0] * 9
    while len(a) < 1023:
        n = len(a) - 10
        bit = 0
        for t in taps:
            bit ^= a[n + t]
        a.append(bit)
    return np.array(a + [0], dtype=np.uint8)


def sync_word(q, taps=None):
    return training_sequence(q, taps)[TRAINING_LENGTH - SYNC_LENGTH:]


def spreading_sequence():
    """pn(0..31): p(n+5) = p(n+2) xor p(n), p(0) = 1, then one 0."""
    p = [1, 0, 0, 0, 0]
    while len(p) < 31:
        n = len(p) - 5
        p.append(p[n + 2] ^ p[n])
    return np.array(p + [0], dtype=np.uint8)


PN = spreading_sequence()


# --------------------------------------------------------------------------
# CRCs
# --------------------------------------------------------------------------

def crc8(value24):
    """CRC-8 (x^8 + x^2 + x + 1) of bits 23:0, bit 23 first."""
    crc = 0
    for n in range(23, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value24 >> n) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


_CRC32_TABLE = []
for _byte in range(256):
    _value = _byte
    for _ in range(8):
        _value = (_value >> 1) ^ (0xEDB88320 if _value & 1 else 0)
    _CRC32_TABLE.append(_value)


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in bytes(data):
        crc = (crc >> 8) ^ _CRC32_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# --------------------------------------------------------------------------
# Signaling word
# --------------------------------------------------------------------------

def signaling_word(length, rate):
    low = (length & 0xFFFF) | (ldpc.RATE_BIT[rate] << 16)
    return low | (crc8(low) << 24)


def signaling_valid(word):
    low = word & 0xFFFFFF
    return crc8(low) == (word >> 24) & 0xFF and (word >> 17) & 0x7F == 0 and (word & 0xFFFF) >= 32


def signaling_chips(word):
    bits = np.array([(word >> b) & 1 for b in range(32)], dtype=np.uint8)
    return (bits[:, None] ^ PN[None, :]).reshape(-1)


# --------------------------------------------------------------------------
# Frames and striping
# --------------------------------------------------------------------------

def make_frame(length, rng, bad_fcs=False):
    """MAC frame of L bytes ending in its FCS."""
    if not 32 <= length <= 65535:
        raise ValueError("frame length out of range")
    body = rng.integers(0, 256, length - 4, dtype=np.uint8).tobytes()
    fcs = crc32(body)
    if bad_fcs:
        fcs ^= 0x00000001
    return body + fcs.to_bytes(4, "little")


def frame_words(frame):
    padded = bytes(frame) + bytes(-len(frame) % 8)
    return [int.from_bytes(padded[8 * w:8 * w + 8], "little") for w in range(len(padded) // 8)]


def word_count(length):
    return -(-length // 8)


def share(length, streams, position):
    """S, the words carried by the stream at a position."""
    return (word_count(length) - 1 - position) // streams + 1


def codeword_count(length, rate, streams, position):
    return -(-64 * share(length, streams, position) // ldpc.INFO_BITS[rate])


def words_to_bits(words):
    out = np.zeros(64 * len(words), dtype=np.uint8)
    for w, value in enumerate(words):
        out[64 * w:64 * w + 64] = (np.frombuffer(int(value).to_bytes(8, "little"), dtype=np.uint8)[:, None]
                                   >> np.arange(8)[None, :]).reshape(-1) & 1
    return out


def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1, 64)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def stripe(frame, enabled):
    """Words of each enabled stream, keyed by stream number."""
    words = frame_words(frame)
    streams = sorted(enabled)
    count = len(streams)
    return {stream: words[p::count] for p, stream in enumerate(streams)}


# --------------------------------------------------------------------------
# Burst of one stream
# --------------------------------------------------------------------------

def payload_codewords(words, rate):
    k = ldpc.INFO_BITS[rate]
    bits = words_to_bits(words)
    blocks = -(-bits.size // k)
    info = np.zeros(blocks * k, dtype=np.uint8)
    info[:bits.size] = bits
    return ldpc.code(rate).encode(info.reshape(blocks, k))


def preamble_deltas(sequence, analog_length=ANALOG_LENGTH):
    """Analog and digital training of a burst."""
    analog = np.full(analog_length, 2, dtype=np.int64)
    m = training_sequence(sequence)
    return np.concatenate([analog, DIBIT_TO_DELTA[m, m]])


def burst_deltas(sequence, word, codewords, analog_length=ANALOG_LENGTH,
                 codeword_errors=None, signaling_chip_errors=()):
    """Symbol deltas of one burst.

    codeword_errors maps a codeword index to codeword bit positions to flip.
    signaling_chip_errors lists chips whose two bits are flipped.
    """
    preamble = preamble_deltas(sequence, analog_length)

    chips = signaling_chips(word)
    for chip in signaling_chip_errors:
        chips[chip] ^= 1
    signaling = DIBIT_TO_DELTA[chips, chips]

    coded = np.array(codewords, dtype=np.uint8, copy=True)
    for index, positions in (codeword_errors or {}).items():
        coded[index, list(positions)] ^= 1
    air = ldpc.interleave(coded).reshape(-1, 2)
    payload = DIBIT_TO_DELTA[air[:, 0], air[:, 1]]

    return np.concatenate([preamble, signaling, payload])


def modulate(deltas, rotation=0, phase=0):
    """Phase indices after the rotation rho and a constant carrier phase."""
    return (np.cumsum(np.asarray(deltas, dtype=np.int64) + rotation) + phase) % 4


def to_phy_lines(k):
    """8-bit phy_sample values, four symbols per line (symbol 0 earliest)."""
    k = np.asarray(k)
    if k.size % 4:
        raise ValueError("symbol count must be a multiple of four")
    i_bits = K_TO_I[k].reshape(-1, 4).astype(np.int64)
    q_bits = K_TO_Q[k].reshape(-1, 4).astype(np.int64)
    weights = 1 << np.arange(4)
    return (i_bits @ weights) | ((q_bits @ weights) << 4)


def from_phy_lines(lines):
    lines = np.asarray(lines, dtype=np.int64)
    i_bits = (lines[:, None] >> np.arange(4)[None, :]) & 1
    q_bits = (lines[:, None] >> (np.arange(4)[None, :] + 4)) & 1
    k_table = np.array([[2, 3], [1, 0]], dtype=np.int64)  # [q][i]
    return k_table[q_bits, i_bits].reshape(-1)
