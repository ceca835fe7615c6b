# ==========================================================================
# check_decoder.py
# Decoder performance and schedule check on random codewords
# ==========================================================================

import argparse
import sys

import numpy as np

from . import ldpc
from .check_code import parse_override

ERROR_COUNTS = (0, 1, 2, 3, 4, 6, 8)


def plain_decode(h, base_rows, rows_per_layer, y, iteration_limit):
    """Section 3 rule written out check by check, for one codeword."""
    layer_count = -(-base_rows // rows_per_layer)
    layers = []
    for layer in range(layer_count):
        first = layer * rows_per_layer * ldpc.Z
        last = min(layer * rows_per_layer + rows_per_layer, base_rows) * ldpc.Z
        layers.append(h[first:last].astype(np.int64))
    d = y.astype(np.int64).copy()
    clean = 0
    for t in range(iteration_limit * layer_count):
        checks = layers[t % layer_count]
        s = (checks @ d) % 2
        u = s @ checks
        g = checks.sum(axis=0)
        flip = (2 * u > g) & ((u >= 2) | (d != y))
        d ^= flip.astype(np.int64)
        clean = clean + 1 if not s.any() else 0
        if clean >= layer_count:
            return d, t + 1, True
    return d, iteration_limit * layer_count, False


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decoder performance on random codewords")
    parser.add_argument("--codewords", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows-per-layer", type=int, default=8)
    parser.add_argument("--iteration-limit", type=int, default=12)
    parser.add_argument("--compare", type=int, default=100, help="codewords per point checked against the plain form")
    parser.add_argument("--corrupt", default="", help="decoder-only base entries: rate,row,column,value;...")
    args = parser.parse_args(argv)
    overrides = parse_override(args.corrupt)
    rng = np.random.default_rng(args.seed)
    failures = 0

    print("R = %d, iteration limit %d, %d codewords per point, seed %d" % (
        args.rows_per_layer, args.iteration_limit, args.codewords, args.seed))
    print("%-5s %6s %10s %12s %12s" % ("rate", "errors", "success", "mean cycles", "wrong words"))
    for rate in ldpc.RATES:
        code = ldpc.code(rate)
        decoder_code = ldpc.Code(rate, overrides.get(rate))
        decoder = ldpc.Decoder(decoder_code.base, args.rows_per_layer)
        for errors in ERROR_COUNTS:
            info = rng.integers(0, 2, (args.codewords, code.k), dtype=np.uint8)
            x = code.encode(info)
            positions = np.argsort(rng.random((args.codewords, ldpc.N_BITS)), axis=1)[:, :errors]
            y = x.copy()
            np.put_along_axis(y, positions, 1 - np.take_along_axis(y, positions, axis=1), axis=1)
            d, cycles, success = decoder.decode(y, args.iteration_limit)
            right = (d == x).all(axis=1)
            wrong = int((success & ~right).sum())
            print("%-5s %6d %9.2f%% %12.2f %12d" % (rate, errors, 100 * success.mean(), cycles.mean(), wrong))

            # a success claims that every check holds
            if (code.syndrome(d[success]) != 0).any():
                print("FAIL: rate %s, %d errors: a success leaves a check unsatisfied" % (rate, errors))
                failures += 1
            if errors == 0 and (not success.all() or (cycles != decoder.layer_count).any()):
                print("FAIL: rate %s: clean codewords must succeed in %d cycles" % (rate, decoder.layer_count))
                failures += 1
            # A single error is corrected exactly when some layer gives its
            # block column two or more checks.
            if errors == 1:
                fixable = np.zeros(ldpc.N_BITS, dtype=bool)
                for _, weight in decoder.layers:
                    fixable |= weight >= 2
                expected = fixable[positions[:, 0]]
                if (right != expected).any():
                    print("FAIL: rate %s: single errors corrected other than the weight rule says" % rate)
                    failures += 1

            # batched decoder against the plain form
            for b in range(min(args.compare, args.codewords)):
                pd, pc, ps = plain_decode(decoder_code.h, decoder_code.rows, args.rows_per_layer, y[b],
                                          args.iteration_limit)
                if ps != success[b] or pc != cycles[b] or not (pd == d[b]).all():
                    print("FAIL: rate %s, %d errors, codeword %d: decoders disagree" % (rate, errors, b))
                    failures += 1
                    break

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
