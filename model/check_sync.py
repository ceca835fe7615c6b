# ==========================================================================
# check_sync.py
# Sync-word distinctness and correlation margin check
# ==========================================================================

import argparse
import sys

import numpy as np

from . import phy

LIMIT = 32


def window_correlations(bits, word):
    """Correlation of every 64-symbol window of bits with the sync word."""
    x = 1 - 2 * np.asarray(bits, dtype=np.int64)
    w = 1 - 2 * np.asarray(word, dtype=np.int64)
    return np.correlate(x, w, mode="valid")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the sync words of the training sequences")
    parser.add_argument("--taps", default="/".join(",".join(map(str, taps)) for taps in phy.TRAINING_TAPS),
                        help="recurrence taps t of a(n+10) = xor a(n+t), per sequence, separated by /")
    args = parser.parse_args(argv)
    taps = [tuple(int(t) for t in group.split(",")) for group in args.taps.split("/")]
    failures = 0

    # distinct sync words
    words = [phy.sync_word(q, tap) for q, tap in enumerate(taps)]
    for q in range(len(words)):
        print("sync word %d (taps %s): %s" % (q, ",".join(map(str, taps[q])),
                                                          "".join(map(str, words[q]))))
        for r in range(q):
            if (words[q] == words[r]).all():
                print("FAIL: sync words %d and %d are equal" % (r, q))
                failures += 1

    # Each axis sees the dibit bit, inverted by some rotations, which leaves
    # the magnitude unchanged. Analog training is 1 on both axes.
    analog = np.ones(phy.ANALOG_LENGTH, dtype=np.uint8)
    largest = (0, None)
    own_largest = 0
    for q, word in enumerate(words):
        for r in range(len(taps)):
            stream = np.concatenate([analog, phy.training_sequence(r, taps[r])])
            values = np.abs(window_correlations(stream, word))
            ends = np.arange(values.size) + phy.SYNC_LENGTH - 1
            own_peak = phy.ANALOG_LENGTH + phy.TRAINING_LENGTH - 1
            if r == q:
                peak = values[ends == own_peak][0]
                if peak != phy.SYNC_LENGTH:
                    print("FAIL: sync word %d correlates at %d on its own position" % (q, peak))
                    failures += 1
                values = values[ends != own_peak]
                ends = ends[ends != own_peak]
                own_largest = max(own_largest, int(values.max()))
            n = int(np.argmax(values))
            if values[n] > largest[0]:
                largest = (int(values[n]), (q, r, int(ends[n])))
            bad = np.nonzero(values >= LIMIT)[0]
            if bad.size:
                print("FAIL: sync word %d reaches %d in burst of sequence %d (window ending at %d)"
                      % (q, values[bad[0]], r, ends[bad[0]]))
                failures += 1

    print("largest off-peak correlation of a sync word on its own burst %d" % own_largest)
    q, r, end = largest[1]
    print("largest off-peak correlation %d (sync word %d, sequence %d, window ending at burst symbol %d),"
          " limit below %d" % (largest[0], q, r, end, LIMIT))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
