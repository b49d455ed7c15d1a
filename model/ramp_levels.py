#!/usr/bin/env python3
"""Ramp error of the reference model over a range of levels.

Every stream and chain sees a flat channel of one real level v, with a residual
delay of +100 ns (ideal step -512), CFO 0 and common phase 0. Each grid bin k of
symbol n carries, on each chain, its LTF sign times the sum over streams of
v P(s, n) exp(-j 2 pi k (u(s)/256 + 100/12800)), rounded to 16 bits; each pilot
the same with P(0, n) for every stream. For each bandwidth and LTF count the
script prints the worst |rho + 512| over every integer v of the range, the level
where it occurs, and the highest level whose error exceeds --bound.
"""
import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gen  # noqa: E402
import ndpsync_model as model  # noqa: E402

CODES = {20: 0, 40: 1, 80: 2, 160: 3, 320: 4}
DELAY_NS = 100.0
IDEAL = -512


class Flat:
    def __init__(self, level):
        self.level = level

    def response(self, stream, chain, bin_index):
        return complex(self.level, 0)


def flat_ndp(code, ltf_count, level, table):
    plan = model.PLANS[code]
    size = plan.size
    channel = Flat(level)
    matrix = gen.mapping_matrix(ltf_count)
    symbols = []
    for n in range(ltf_count):
        symbol = []
        for j in range(size):
            k = j - size // 2
            sign = -1 if model.ltf_bit(table, code, j) else 1
            samples = []
            for c in range(model.CHAINS):
                seen = [gen.seen_channel(channel, s, c, k, DELAY_NS) for s in range(ltf_count)]
                if k in plan.tone_of_bin:
                    value = sum(matrix[s][n] * seen[s] for s in range(ltf_count))
                elif k in plan.pilot_of_bin:
                    value = matrix[0][n] * sum(seen)
                else:
                    value = 0
                samples.append(gen.quantize(value * sign))
            symbol.append(samples)
        symbols.append(symbol)
    return gen.pack_beats(code, ltf_count, 0, symbols)


def error_at(job):
    bandwidth, ltf_count, level = job
    table = gen.make_ltf_table()
    result = model.run(flat_ndp(CODES[bandwidth], ltf_count, level, table), table)
    if len(result.ndps) != 1:
        raise SystemExit(f"{bandwidth} MHz, {ltf_count} LTF, v {level}: {len(result.ndps)} NDPs completed, 1 expected")
    return bandwidth, ltf_count, level, result.ndps[0].rho


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bandwidths", default="20,320")
    parser.add_argument("--ltf", default="1,2,4,6,8")
    parser.add_argument("--low", type=int, default=1500)
    parser.add_argument("--high", type=int, default=4000)
    parser.add_argument("--bound", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    bandwidths = [int(x) for x in args.bandwidths.split(",")]
    counts = [int(x) for x in args.ltf.split(",")]
    jobs = [(b, n, v) for b in bandwidths for n in counts for v in range(args.low, args.high + 1)]
    worst = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for bandwidth, ltf_count, level, rho in pool.imap_unordered(error_at, jobs, chunksize=16):
            error = abs(rho - IDEAL)
            entry = worst.setdefault((bandwidth, ltf_count), [-1, 0, 0, None])
            if error > entry[0] or (error == entry[0] and level < entry[1]):
                entry[0:3] = [error, level, rho]
            if error > args.bound and (entry[3] is None or level > entry[3]):
                entry[3] = level
    print(f"levels {args.low} to {args.high}, every integer; ideal rho {IDEAL}")
    print(f"{'MHz':>4} {'LTF':>3} {'worst':>5} {'at v':>5} {'rho':>5} {'last v over ' + str(args.bound):>16}")
    for (bandwidth, ltf_count), (error, level, rho, last) in sorted(worst.items()):
        print(f"{bandwidth:4d} {ltf_count:3d} {error:5d} {level:5d} {rho:5d} {last if last else '-':>16}")


if __name__ == "__main__":
    main()
