# ==========================================================================
# check_code.py
# LDPC matrix, encoder and CRC checks
# ==========================================================================

import argparse
import sys

import numpy as np

from . import ldpc, phy


def parse_override(text):
    """rate,row,column,value entries separated by ';' (value -1 for '-')."""
    out = {}
    for item in filter(None, (text or "").split(";")):
        rate, row, column, value = item.split(",")
        out.setdefault(rate, []).append((int(row), int(column), int(value)))
    return out


def crc8_bytewise(value24):
    crc = 0
    for byte in value24.to_bytes(3, "big"):
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the LDPC code and the CRCs")
    parser.add_argument("--set-entry", default="", help="override base entries: rate,row,column,value;...")
    parser.add_argument("--codewords", type=int, default=200)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args(argv)
    overrides = parse_override(args.set_entry)
    rng = np.random.default_rng(args.seed)
    failures = 0

    for rate in ldpc.RATES:
        code = ldpc.Code(rate, overrides.get(rate))
        rows = code.rows * ldpc.Z
        weights = (code.base >= 0).sum(axis=0)
        print("rate %s: H %d x %d, K = %d, column weights %s" % (
            rate, rows, ldpc.N_BITS, code.k, " ".join(map(str, weights))))

        # parity part
        if code.k != ldpc.INFO_BITS[rate]:
            print("FAIL: rate %s has K = %d" % (rate, code.k))
            failures += 1
        if not code.invertible:
            print("FAIL: rate %s parity part of H (columns %d to 671) is singular" % (rate, code.k))
            failures += 1
            continue
        print("rate %s: parity part of H (columns %d to 671) is invertible over GF(2)" % (rate, code.k))

        # encoder
        info = rng.integers(0, 2, (args.codewords, code.k), dtype=np.uint8)
        words = code.encode(info)
        if code.syndrome(words).any():
            print("FAIL: rate %s encoder output violates H" % rate)
            failures += 1
        if not (words[:, :code.k] == info).all():
            print("FAIL: rate %s encoder is not systematic" % rate)
            failures += 1
        print("rate %s: %d random codewords satisfy every check" % (rate, args.codewords))

    # interleaver
    air = ldpc.interleave(np.arange(ldpc.N_BITS))
    if sorted(air) != list(range(ldpc.N_BITS)) or not (ldpc.deinterleave(air) == np.arange(ldpc.N_BITS)).all():
        print("FAIL: interleaver is not a permutation")
        failures += 1
    for j in range(ldpc.N_BITS):
        c, i = divmod(j, ldpc.Z)
        t = int(np.nonzero(air == j)[0][0])
        if t // 8 != 2 * i + c // 8 or t % 8 != c % 8:
            print("FAIL: codeword bit %d arrives in group %d lane bit %d" % (j, t // 8, t % 8))
            failures += 1
            break

    # CRCs
    if phy.crc32(b"123456789") != 0xCBF43926:
        print("FAIL: CRC-32 check value")
        failures += 1
    for value in rng.integers(0, 1 << 24, 200):
        if phy.crc8(int(value)) != crc8_bytewise(int(value)):
            print("FAIL: CRC-8 of 0x%06x" % value)
            failures += 1
            break
    print("CRC-32 check value 0xCBF43926, CRC-8 against a byte-wise form: done")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
