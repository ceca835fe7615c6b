# ==========================================================================
# receiver.py
# Stream partition receiver, from phy samples to words
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

from . import ldpc, phy


@dataclass
class Frame:
    sync_end: int           # symbol index of the last sync-word symbol
    lane: int
    rotation: int
    correlation: tuple
    signaling_end: int      # symbol index of the last signaling symbol
    word: int
    valid: bool
    rate: str = ""
    length: int = 0
    share: int = 0
    codewords: int = 0
    payload_end: int = 0    # symbol index after the last payload symbol
    words: list = field(default_factory=list)
    word_fail: list = field(default_factory=list)
    cycles: list = field(default_factory=list)
    success: list = field(default_factory=list)
    received: object = None  # hard decisions of the codewords
    decided: object = None   # decoder output of the codewords

    @property
    def signaling_line(self):
        """phy line that completes the signaling field."""
        return self.signaling_end // 4


def detect(k, previous=0):
    """Differential detection at rotation 0: delta of every symbol."""
    k = np.asarray(k, dtype=np.int64)
    return (k - np.concatenate([[previous], k[:-1]])) % 4


def correlations(b, word):
    """Agreements minus disagreements of the 64 symbols ending at each index."""
    x = 1 - 2 * b.astype(np.int64)
    w = 1 - 2 * word.astype(np.int64)
    out = np.zeros(b.size, dtype=np.int64)
    if b.size >= word.size:
        out[word.size - 1:] = np.correlate(x, w, mode="valid")
    return out


SIGN_TO_ROTATION = {(1, 1): 0, (1, -1): 1, (-1, -1): 2, (-1, 1): 3}

# Groups of four symbols. The first window searched after a core reset ends
# in the 17th group, and the search skips the four groups after the one that
# ends an invalid signaling field.
GROUP = 4
FIRST_GROUP = 16
SKIPPED_GROUPS = 4


def despread(delta):
    """Signaling word from 1024 rotated deltas."""
    b0 = phy.DELTA_TO_B0[delta].reshape(32, 32)
    b1 = phy.DELTA_TO_B1[delta].reshape(32, 32)
    target = phy.PN ^ 1
    votes = (b0 == target).sum(axis=1) + (b1 == target).sum(axis=1)
    bits = (votes > 32).astype(np.int64)
    return int((bits << np.arange(32)).sum())


def receive(lines, sequence, threshold=48, iteration_limit=12, streams=4, position=0,
            rows_per_layer=4):
    """Every frame that frame sync finds in one stream's phy lines."""
    k = phy.from_phy_lines(lines)
    delta = detect(k)
    b0 = phy.DELTA_TO_B0[delta]
    b1 = phy.DELTA_TO_B1[delta]
    word = phy.sync_word(sequence)
    c0 = correlations(b0, word)
    c1 = correlations(b1, word)
    hits = np.nonzero((np.abs(c0) >= threshold) & (np.abs(c1) >= threshold))[0]
    hits = hits[hits >= GROUP * FIRST_GROUP]

    frames = []
    search_from = 0
    total = k.size
    while True:
        n = np.searchsorted(hits, search_from)
        if n >= hits.size:
            break
        end = int(hits[n])
        rotation = SIGN_TO_ROTATION[(int(np.sign(c0[end])), int(np.sign(c1[end])))]
        start = end + 1
        if start + phy.SIGNALING_LENGTH > total:
            break
        rotated = (delta - rotation) % 4
        signaling = despread(rotated[start:start + phy.SIGNALING_LENGTH])
        frame = Frame(sync_end=end, lane=end % 4, rotation=rotation,
                      correlation=(int(c0[end]), int(c1[end])),
                      signaling_end=start + phy.SIGNALING_LENGTH - 1,
                      word=signaling, valid=phy.signaling_valid(signaling))
        frames.append(frame)
        if not frame.valid:
            search_from = GROUP * (frame.signaling_line + 1 + SKIPPED_GROUPS)
            continue

        # payload
        frame.length = signaling & 0xFFFF
        frame.rate = "3/4" if (signaling >> 16) & 1 else "1/2"
        frame.share = phy.share(frame.length, streams, position)
        frame.codewords = phy.codeword_count(frame.length, frame.rate, streams, position)
        first = start + phy.SIGNALING_LENGTH
        last = first + frame.codewords * phy.CODEWORD_SYMBOLS
        if last > total:
            raise ValueError("payload runs past the end of the phy file")
        symbols = rotated[first:last].reshape(frame.codewords, phy.CODEWORD_SYMBOLS)
        air = np.stack([phy.DELTA_TO_B0[symbols], phy.DELTA_TO_B1[symbols]], axis=2)
        received = ldpc.deinterleave(air.reshape(frame.codewords, ldpc.N_BITS))
        decided, cycles, success = ldpc.decoder(frame.rate, rows_per_layer).decode(received, iteration_limit)
        info_bits = ldpc.INFO_BITS[frame.rate]
        info = decided[:, :info_bits].reshape(-1)[:64 * frame.share]
        frame.words = phy.bits_to_words(info)
        frame.word_fail = [bool(not success[(64 * w) // info_bits] or not success[(64 * w + 63) // info_bits])
                           for w in range(frame.share)]
        frame.cycles = [int(c) for c in cycles]
        frame.success = [bool(s) for s in success]
        frame.received = received
        frame.decided = decided
        frame.payload_end = last
        search_from = last
    return frames
