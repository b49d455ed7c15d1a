#!/usr/bin/env python3
import argparse
import math
import sys
from collections import Counter
from dataclasses import dataclass, field
from functools import lru_cache

FFT_SIZE = (256, 512, 1024, 2048, 4096)
SUBBLOCK_CENTRES = ((0,), (0,), (0,), (-512, 512), (-1536, -512, 512, 1536))
GRID_OFFSETS = (range(2, 123, 4), range(4, 245, 4), range(4, 501, 4))
PILOT_OFFSETS = (
    (22, 48, 90, 116),
    (10, 36, 78, 104, 144, 170, 212, 238),
    (24, 92, 158, 226, 266, 334, 400, 468),
)
GRID_TONES = (62, 122, 250, 500, 1000)
PILOT_COUNT = (8, 16, 16, 32, 64)
LTF_BASE_WORD = (0, 4, 12, 28, 60)
LTF_COUNTS = (1, 2, 4, 6, 8)
LOG2_D = {1: 0, 2: 1, 4: 2, 6: 3, 8: 3}
CSD = (0, -8, -4, -12, -7, -13, -2, -15)
SIXTH_ROOTS = ((4096, 0), (2048, 3547), (-2048, 3547), (-4096, 0), (-2048, -3547), (2048, -3547))
SIGMA6 = (1, -1, 1, 1, 1, -1)
P2 = ((1, -1), (1, 1))
P4 = ((1, -1, 1, 1), (1, 1, -1, 1), (1, 1, 1, -1), (-1, 1, 1, 1))
ALPHA = tuple(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18 + 0.5) for i in range(16))
STREAMS = 8
CHAINS = 4


def rs(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_sample(sample):
    return (sample[1] & 0xFFFF) << 16 | (sample[0] & 0xFFFF)


def cmulr(x, q, counts=None, site=None):
    re = rs(x[0] * q[0] - x[1] * q[1], 11)
    im = rs(x[0] * q[1] + x[1] * q[0], 11)
    result = (sat(re, 16), sat(im, 16))
    if counts is not None and result != (re, im):
        counts[site] += 1
    return result


def angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17
    for i in range(16):
        if y >= 0:
            x, y, z = x + rs(y, i), y - rs(x, i), z + ALPHA[i]
        else:
            x, y, z = x - rs(y, i), y + rs(x, i), z - ALPHA[i]
    return rs(z, 2) & 0xFFFF


@lru_cache(maxsize=None)
def phasor(theta):
    u = (theta + 0x2000) & 0xFFFF
    quadrant = u >> 14
    z = ((u & 0x3FFF) - 0x2000) << 2
    x, y = 9944, 0
    for i in range(12):
        if z >= 0:
            x, y, z = x - rs(y, i), y + rs(x, i), z - ALPHA[i]
        else:
            x, y, z = x + rs(y, i), y - rs(x, i), z + ALPHA[i]
    c, s = rs(x, 3), rs(y, 3)
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def mapping_factors(ltf_count):
    """4096 * conj(P(s, n)) as (re, im), streams as rows."""
    if ltf_count == 6:
        return [[tuple(SIGMA6[n] * part for part in SIXTH_ROOTS[s * n % 6]) for n in range(6)]
                for s in range(6)]
    if ltf_count == 1:
        matrix = ((1,),)
    elif ltf_count == 2:
        matrix = P2
    elif ltf_count == 4:
        matrix = P4
    else:
        matrix = [[P4[s % 4][n % 4] * (-1 if s >= 4 and n >= 4 else 1) for n in range(8)]
                  for s in range(8)]
    return [[(4096 * value, 0) for value in row] for row in matrix]


class TonePlan:
    def __init__(self, code):
        self.code = code
        self.size = FFT_SIZE[code]
        offsets = GRID_OFFSETS[min(code, 2)]
        pilot_offsets = PILOT_OFFSETS[min(code, 2)]
        relative_pilots = set(pilot_offsets) | {-p for p in pilot_offsets}
        relative_grid = sorted({-r for r in offsets} | set(offsets))

        self.grid = []
        self.pilots = []
        for centre in SUBBLOCK_CENTRES[code]:
            for r in relative_grid:
                self.grid.append(centre + r + 2 if r in relative_pilots else centre + r)
            self.pilots.extend(centre + r for r in sorted(relative_pilots))

        assert len(self.grid) == GRID_TONES[code] and len(self.pilots) == PILOT_COUNT[code]
        assert all(b > a for a, b in zip(self.grid, self.grid[1:]))
        assert not set(self.grid) & set(self.pilots)
        assert all(-self.size // 2 < k < self.size // 2 for k in self.grid + self.pilots)
        self.tone_of_bin = {k: t for t, k in enumerate(self.grid)}
        self.pilot_of_bin = {k: p for p, k in enumerate(self.pilots)}
        self.words = len(self.grid) // 2

    def gap(self, tone):
        return self.grid[tone] - self.grid[tone - 1]


PLANS = tuple(TonePlan(code) for code in range(5))


def ltf_bit(table, code, beat):
    return table[LTF_BASE_WORD[code] + (beat >> 6)] >> (beat & 63) & 1


def unmap(values, factors, ltf_count, counts=None):
    shift = 12 + LOG2_D[ltf_count]
    streams = []
    for s in range(STREAMS):
        if s >= ltf_count:
            streams.append((0, 0))
            continue
        re = im = 0
        for (y_re, y_im), (a, b) in zip(values, factors[s]):
            re += y_re * a - y_im * b
            im += y_re * b + y_im * a
        exact = (rs(re, shift), rs(im, shift))
        result = (sat(exact[0], 16), sat(exact[1], 16))
        if counts is not None and result != exact:
            counts["unmapping"] += 1
        streams.append(result)
    return streams


@dataclass
class Ndp:
    bandwidth: int
    ltf_count: int
    cfo_step: int
    bypass: int
    prediction: list
    theta: list
    pilot_table: list
    banks: list
    acc: tuple = (0, 0)
    ramp_angle: int = 0
    rho: int = 0
    beats: list = field(default_factory=list)
    saturations: Counter = field(default_factory=Counter)

    @property
    def ramp(self):
        return self.rho & 0xFFFF


class NdpSync:
    def __init__(self, ltf_table, ctrl=1):
        assert len(ltf_table) == 128
        self.ltf_table = list(ltf_table)
        self.enable = ctrl & 1
        self.bypass = ctrl >> 1 & 1
        self.errors = 0
        self.completed = []
        self.ndp = None

    def push(self, tdata, tuser, tlast):
        """Offers one input beat. Returns False if the beat is not taken."""
        start = tuser & 1
        if self.ndp is None:
            if not self.enable:
                return False
            if start:
                self.start(tdata, tuser, tlast)
            return True

        if start or bool(tlast) != (self.beat == self.plan.size - 1):
            self.errors += 1
            self.ndp = None
            # a start beat in receive ends the NDP with one error and may begin the next
            if start and self.enable:
                self.start(tdata, tuser, tlast, counted=True)
            return True
        self.receive(tdata)
        return True

    def start(self, tdata, tuser, tlast, counted=False):
        code = tuser >> 1 & 7
        ltf_count = tuser >> 4 & 15
        # the start beat is beat 0 of symbol 0, so tlast must be low
        if code > 4 or ltf_count not in LTF_COUNTS or tlast:
            if not counted:
                self.errors += 1
            return
        self.begin(code, ltf_count, tuser >> 8 & 0xFFFF)
        self.receive(tdata)

    def begin(self, code, ltf_count, cfo_step):
        self.plan = PLANS[code]
        self.factors = mapping_factors(ltf_count)
        self.first_row = [factor[0] // 4096 for factor in self.factors[0]]
        self.ndp = Ndp(code, ltf_count, cfo_step, self.bypass,
                       prediction=[0], theta=[0], pilot_table=[0] * 128,
                       banks=[[[0] * 256, [0] * 256] for _ in range(ltf_count)])
        self.symbol = 0
        self.beat = 0
        self.correlation = [0, 0]
        self.pending_tone = None

    def receive(self, tdata):
        ndp = self.ndp
        plan = self.plan
        bin_index = self.beat - plan.size // 2
        samples = [unpack_sample(tdata >> (32 * c)) for c in range(CHAINS)]

        pilot = plan.pilot_of_bin.get(bin_index)
        if pilot is not None:
            if self.symbol == 0:
                ndp.pilot_table[2 * pilot] = pack_sample(samples[1]) << 32 | pack_sample(samples[0])
                ndp.pilot_table[2 * pilot + 1] = pack_sample(samples[3]) << 32 | pack_sample(samples[2])
            else:
                for c in range(CHAINS):
                    word = ndp.pilot_table[2 * pilot + (c >> 1)] >> (32 * (c & 1))
                    b_re, b_im = unpack_sample(word)
                    a_re, a_im = samples[c]
                    self.correlation[0] += a_re * b_re + a_im * b_im
                    self.correlation[1] += a_im * b_re - a_re * b_im

        tone = plan.tone_of_bin.get(bin_index)
        if tone is not None:
            rotation = phasor(-ndp.prediction[self.symbol] & 0xFFFF)
            negate = ltf_bit(self.ltf_table, plan.code, self.beat)
            tone_word = 0
            for c, (re, im) in enumerate(samples):
                if negate:
                    value = (sat(-re, 16), sat(-im, 16))
                    if value != (-re, -im):
                        ndp.saturations["ltf_negation"] += 1
                else:
                    value = (re, im)
                rotated = cmulr(value, rotation, ndp.saturations, "write_rotator")
                tone_word |= pack_sample(rotated) << (32 * c)
            if tone & 1:
                word = tone >> 1
                ndp.banks[self.symbol][word & 1][word >> 1] = tone_word << 128 | self.pending_tone
            else:
                self.pending_tone = tone_word

        self.beat += 1
        if self.beat < plan.size:
            return
        self.end_symbol()

    def end_symbol(self):
        ndp = self.ndp
        n = self.symbol
        if n > 0:
            re, im = self.correlation
            if self.first_row[n] < 0:
                re, im = -re, -im
            assert abs(re) < 1 << 47 and abs(im) < 1 << 47
            ndp.theta.append(angle(re, im))
            self.correlation = [0, 0]
        if n + 1 < ndp.ltf_count:
            if n == 0:
                ndp.prediction.append(ndp.cfo_step)
            else:
                ndp.prediction.append((2 * ndp.theta[n] - ndp.theta[n - 1]) & 0xFFFF)

        self.symbol += 1
        self.beat = 0
        if self.symbol == ndp.ltf_count:
            self.passes()
            self.completed.append(ndp)
            self.ndp = None

    def read_rows(self):
        ndp = self.ndp
        rows = []
        for w in range(self.plan.words):
            words = [ndp.banks[n][w & 1][w >> 1] for n in range(ndp.ltf_count)]
            for r in range(8):
                offset = 128 * (r >> 2) + 32 * (r & 3)
                values = [unpack_sample(word >> offset) for word in words]
                rows.append(unmap(values, self.factors, ndp.ltf_count, ndp.saturations))
        return rows

    def passes(self):
        ndp = self.ndp
        plan = self.plan

        # pass 1
        rows = self.read_rows()
        acc_re = acc_im = 0
        for index, streams in enumerate(rows):
            tone = index >> 2
            if tone == 0 or plan.gap(tone) != 4:
                continue
            guide = []
            for part in rows[index - 4][0]:
                shifted = rs(part, 4)
                guide.append(max(-2047, min(2047, shifted)))
                if abs(shifted) > 2047:
                    ndp.saturations["ramp_clamp"] += 1
            term = cmulr(streams[0], (guide[0], -guide[1]), ndp.saturations, "ramp_product")
            acc_re += term[0]
            acc_im += term[1]
        assert abs(acc_re) < 1 << 31 and abs(acc_im) < 1 << 31
        ndp.acc = (acc_re, acc_im)
        ndp.ramp_angle = signed(angle(acc_re, acc_im), 16)
        ndp.rho = rs(ndp.ramp_angle, 2)

        # pass 2
        rows = self.read_rows()
        step = 0 if ndp.bypass else ndp.rho
        row_words = []
        for index, streams in enumerate(rows):
            bin_index = plan.grid[index >> 2]
            word = 0
            for s, value in enumerate(streams):
                theta = bin_index * (256 * CSD[s] - step) & 0xFFFF
                rotated = cmulr(value, phasor(theta), ndp.saturations, "stream_rotator")
                word |= pack_sample(rotated) << (32 * s)
            row_words.append(word)

        for pair in range(len(row_words) // 2):
            tdata = row_words[2 * pair + 1] << 256 | row_words[2 * pair]
            tuser = (pair >> 1) | (pair & 1) << 10
            ndp.beats.append((tdata, tuser, int(pair == len(row_words) // 2 - 1)))


@dataclass
class Result:
    ndps: list
    errors: int
    accepted: int

    @property
    def error_count(self):
        return min(self.errors, 0xFFFF)


def run(beats, ltf_table, ctrl=1):
    """Runs input beats (tdata, tuser, tlast) through one core from reset."""
    core = NdpSync(ltf_table, ctrl)
    accepted = 0
    for tdata, tuser, tlast in beats:
        if not core.push(tdata, tuser, tlast):
            break
        accepted += 1
    return Result(core.completed, core.errors, accepted)


def pack_input(tdata, tuser, tlast):
    return tdata | tuser << 128 | tlast << 152


def unpack_input(value):
    return value & (1 << 128) - 1, value >> 128 & 0xFFFFFF, value >> 152 & 1


def pack_output(tdata, tuser, tlast):
    return tdata | tuser << 512 | tlast << 523


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Run input beats through the ndpsync model.")
    parser.add_argument("input", help="input beats, 40 hex digits a line")
    parser.add_argument("--table", required=True, help="LTF table, 128 words")
    parser.add_argument("--ctrl", type=lambda text: int(text, 0), default=1,
                        help="CTRL value (bit 0 ENABLE, bit 1 RAMP_BYPASS)")
    parser.add_argument("--out", help="write the estimate beats, 132 hex digits a line")
    parser.add_argument("--expect", help="compare the estimate beats with this file")
    args = parser.parse_args()

    beats = [unpack_input(value) for value in read_hex(args.input)]
    result = run(beats, read_hex(args.table), args.ctrl)
    output = [pack_output(*beat) for ndp in result.ndps for beat in ndp.beats]
    for number, ndp in enumerate(result.ndps):
        print(f"ndp {number}: bandwidth {ndp.bandwidth} ltf {ndp.ltf_count} "
              f"beats {len(ndp.beats)} rho {ndp.rho} ramp 0x{ndp.ramp:04x}")
    print(f"accepted {result.accepted} of {len(beats)} beats, framing errors {result.errors}")
    if args.out:
        write_hex(args.out, output, 132, "estimate beats from model/ndpsync_model.py")
    if args.expect:
        expected = read_hex(args.expect)
        mismatches = [i for i, (a, b) in enumerate(zip(output, expected)) if a != b]
        if mismatches or len(output) != len(expected):
            print(f"FAIL: {len(mismatches)} beats differ, first at {mismatches[:1]}, "
                  f"{len(output)} beats against {len(expected)} expected")
            return 1
        print(f"PASS: {len(output)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
