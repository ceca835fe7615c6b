# ==========================================================================
# ldpc.py
# 672-bit LDPC code, encoder, interleaver and decoder
# ==========================================================================

import numpy as np

Z = 42
COLUMNS = 16
N_BITS = Z * COLUMNS

# --------------------------------------------------------------------------
# Base matrices, IEEE Std 802.11ad-2012, Clause 21.6.3.2.3
# --------------------------------------------------------------------------

BASE_TEXT = {
    "1/2": """
        40  -  38  -  13  -   5  -  18  -   -   -   -   -   -   -
        34  -  35  -  27  -   -  30   2   1   -   -   -   -   -   -
         -  36  -  31  -   7   -  34   -  10  41   -   -   -   -   -
         -  27  -  18  -  12  20   -   -   -  15   6   -   -   -   -
        35  -  41  -  40  -  39   -  28   -   -   3  28   -   -   -
        29  -   0  -   -  22   -   4   -  28   -  27   -  23   -   -
         -  31  -  23  -  21   -  20   -   -  12   -   -   0  13   -
         -  22  -  34  31  -  14   -   4   -   -   -  13   -  22  24
    """,
    "3/4": """
        35  19  41  22  40  41  39   6  28  18  17   3  28   -   -   -
        29  30   0   8  33  22  17   4  27  28  20  27  24  23   -   -
        37  31  18  23  11  21   6  20  32   9  12  29   -   0  13   -
        25  22   4  34  31   3  14  15   4   -  14  18  13  13  22  24
    """,
}

RATES = ("1/2", "3/4")
RATE_BIT = {"1/2": 0, "3/4": 1}
INFO_BITS = {"1/2": 336, "3/4": 504}


def parse_base(text):
    rows = []
    for line in text.strip().splitlines():
        rows.append([-1 if item == "-" else int(item) for item in line.split()])
    base = np.array(rows, dtype=np.int64)
    if base.shape[1] != COLUMNS:
        raise ValueError("base matrix must have 16 columns")
    return base


def base_matrix(rate, override=None):
    """Base matrix of a rate, with optional (row, column, value) overrides."""
    base = parse_base(BASE_TEXT[rate])
    for row, column, value in override or ():
        base[row, column] = value
    return base


def build_h(base):
    rows = base.shape[0]
    h = np.zeros((rows * Z, N_BITS), dtype=np.uint8)
    i = np.arange(Z)
    for r in range(rows):
        for c in range(COLUMNS):
            s = base[r, c]
            if s >= 0:
                h[r * Z + i, c * Z + (i + s) % Z] = 1
    return h


def gf2_inverse(matrix):
    """Inverse over GF(2), or None when the matrix is singular."""
    n = matrix.shape[0]
    work = np.concatenate([matrix.astype(np.uint8) & 1, np.eye(n, dtype=np.uint8)], axis=1)
    for col in range(n):
        pivots = np.nonzero(work[col:, col])[0]
        if pivots.size == 0:
            return None
        pivot = col + pivots[0]
        if pivot != col:
            work[[col, pivot]] = work[[pivot, col]]
        others = np.nonzero(work[:, col])[0]
        others = others[others != col]
        work[others] ^= work[col]
    return work[:, n:]


class Code:
    """Systematic encoder and parity-check matrix of one rate."""

    def __init__(self, rate, override=None):
        self.rate = rate
        self.base = base_matrix(rate, override)
        self.rows = self.base.shape[0]
        self.k = N_BITS - self.rows * Z
        self.h = build_h(self.base)
        h_info = self.h[:, :self.k]
        h_parity = self.h[:, self.k:]
        inverse = gf2_inverse(h_parity)
        self.invertible = inverse is not None
        if self.invertible:
            # parity = inverse(Hp) Hi s, kept as a K x (N-K) generator part
            self.generator = ((inverse.astype(np.int64) @ h_info.astype(np.int64)) & 1).T.astype(np.float32)

    def encode(self, info):
        """Codewords (B x 672) from information blocks (B x K)."""
        if not self.invertible:
            raise ValueError("parity part of H is singular at rate " + self.rate)
        info = np.atleast_2d(np.asarray(info, dtype=np.uint8))
        parity = (info.astype(np.float32) @ self.generator).astype(np.int64) & 1
        return np.concatenate([info, parity.astype(np.uint8)], axis=1)

    def syndrome(self, words):
        words = np.atleast_2d(words)
        return (words.astype(np.float32) @ self.h.T.astype(np.float32)).astype(np.int64) & 1


_CODES = {}


def code(rate):
    if rate not in _CODES:
        _CODES[rate] = Code(rate)
    return _CODES[rate]


# --------------------------------------------------------------------------
# Interleaver
# --------------------------------------------------------------------------

AIR_TO_CODEWORD = np.array([(t % 16) * Z + t // 16 for t in range(N_BITS)], dtype=np.int64)


def interleave(codewords):
    """Air bits from codeword bits (last axis)."""
    return np.asarray(codewords)[..., AIR_TO_CODEWORD]


def deinterleave(air):
    air = np.asarray(air)
    out = np.empty_like(air)
    out[..., AIR_TO_CODEWORD] = air
    return out


# --------------------------------------------------------------------------
# Layered bit-flipping decoder
# --------------------------------------------------------------------------

class Decoder:
    """Decoder of one rate with R base rows per layer."""

    def __init__(self, base, rows_per_layer=4):
        if not 4 <= rows_per_layer <= 8:
            raise ValueError("R must be 4 to 8")
        self.base = np.asarray(base)
        rows = self.base.shape[0]
        self.layer_count = -(-rows // rows_per_layer)
        self.layers = []
        i = np.arange(Z)
        for layer in range(self.layer_count):
            entries = []
            weight = np.zeros(COLUMNS, dtype=np.int64)
            for r in range(layer * rows_per_layer, min(layer * rows_per_layer + rows_per_layer, rows)):
                row_entries = []
                for c in range(COLUMNS):
                    s = int(self.base[r, c])
                    if s >= 0:
                        # check i covers bit (i + s) mod Z of block column c
                        row_entries.append((c, (i + s) % Z, (i - s) % Z))
                        weight[c] += 1
                entries.append(row_entries)
            self.layers.append((entries, np.repeat(weight, Z)))

    def decode(self, received, iteration_limit=12):
        """Decode hard decisions (B x 672).

        Returns the decisions, the layer cycles used and the success flags.
        """
        if iteration_limit < 1 or iteration_limit > 12:
            iteration_limit = 12
        y = np.atleast_2d(np.asarray(received, dtype=np.uint8)) & 1
        batch = y.shape[0]
        d = y.copy()
        cycles = np.zeros(batch, dtype=np.int64)
        success = np.zeros(batch, dtype=bool)
        clean_run = np.zeros(batch, dtype=np.int64)
        active = np.arange(batch)
        last_cycle = iteration_limit * self.layer_count - 1

        for t in range(last_cycle + 1):
            if active.size == 0:
                break
            entries, weight = self.layers[t % self.layer_count]
            da = d[active].reshape(-1, COLUMNS, Z)
            votes = np.zeros((active.size, COLUMNS, Z), dtype=np.int64)
            any_set = np.zeros(active.size, dtype=bool)

            # syndromes of the layer and their votes
            for row_entries in entries:
                s = np.zeros((active.size, Z), dtype=np.uint8)
                for c, forward, _ in row_entries:
                    s ^= da[:, c, forward]
                any_set |= s.any(axis=1)
                for c, _, backward in row_entries:
                    votes[:, c, :] += s[:, backward]

            # flip rule
            votes = votes.reshape(active.size, N_BITS)
            da = da.reshape(active.size, N_BITS)
            changed = da != y[active]
            flip = (2 * votes > weight) & ((votes >= 2) | changed)
            d[active] = da ^ flip.astype(np.uint8)

            clean_run[active] = np.where(any_set, 0, clean_run[active] + 1)
            done = clean_run[active] >= self.layer_count
            success[active[done]] = True
            cycles[active] = t + 1
            active = active[~done]

        return d, cycles, success


def decoder(rate, rows_per_layer=4):
    return Decoder(code(rate).base, rows_per_layer)
