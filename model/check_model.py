#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import statistics
import sys

import ndpsync_model as model
import gen_cases as cases

# two rotations with a phasor error of at most 1.96 LSB in 2047, a predicted
# phase within 3 LSB of 2^16, and four roundings of half an LSB on I and Q
RELATIVE_TOLERANCE = 2 * 1.96 / 2047 + 3 * 2 * math.pi / 65536
ABSOLUTE_TOLERANCE = 4 * math.sqrt(0.5)
RHO_TOLERANCE = 2.0
GAIN = (2047 / 2048) ** 2
MEGAHERTZ = (20, 40, 80, 160, 320)


def ideal_step(delay_ns):
    return -cases.BIN_SPACING * delay_ns * 1e-9 * 65536


def ideal_rho(plan, channel, delay_ns):
    """The ramp estimator in floating point, on stream 0's true channel."""
    acc = 0
    for t in range(1, len(plan.grid)):
        if plan.gap(t) != 4:
            continue
        for c in range(model.CHAINS):
            now = cases.seen_channel(channel, 0, c, plan.grid[t], delay_ns)
            before = cases.seen_channel(channel, 0, c, plan.grid[t - 1], delay_ns)
            acc += now * before.conjugate()
    return cmath.phase(acc) / (2 * math.pi) * 65536 / 4


def check_estimate(code, ltf_count, table, seed):
    rng = random.Random(seed)
    delay_ns = rng.uniform(-100.0, 100.0)
    cfo_step = rng.randint(-8000, 8000)
    beats, channel = cases.realistic_ndp(code, ltf_count, table, seed, delay_ns, cfo_step, noisy=False)
    result = model.run(beats, table, 1)
    ndp = result.ndps[0]
    plan = model.PLANS[code]
    matrix = cases.mapping_matrix(ltf_count)
    scale = ltf_count / (1 << model.LOG2_D[ltf_count]) * GAIN

    worst = 0.0
    errors = []
    for pair, (tdata, tuser, tlast) in enumerate(ndp.beats):
        tone = tuser & 0x3FF
        k = plan.grid[tone]
        for half in range(2):
            chain = 2 * (tuser >> 10) + half
            seen = [cases.seen_channel(channel, s, chain, k, delay_ns) for s in range(ltf_count)]
            largest = max(abs(sum(matrix[s][n] * seen[s] for s in range(ltf_count)))
                          for n in range(ltf_count))
            limit = RELATIVE_TOLERANCE * largest + ABSOLUTE_TOLERANCE
            ramp = cmath.exp(-2j * math.pi * k * (cases.BIN_SPACING * delay_ns * 1e-9 + ndp.rho / 65536))
            for s in range(model.STREAMS):
                word = tdata >> (256 * half + 32 * s)
                got = complex(*model.unpack_sample(word))
                if s >= ltf_count:
                    if got != 0:
                        worst = math.inf
                    continue
                want = scale * channel.response(s, chain, k) * ramp
                errors.append(abs(got - want))
                worst = max(worst, abs(got - want) / limit)

    rho_error = ndp.rho - ideal_rho(plan, channel, delay_ns)
    passed = worst <= 1.0 and abs(rho_error) <= RHO_TOLERANCE and result.errors == 0
    print(f"{MEGAHERTZ[code]:3d} MHz  {ltf_count} LTF  delay {delay_ns:7.1f} ns  "
          f"rms error {math.sqrt(statistics.fmean(e * e for e in errors)):6.2f} LSB  "
          f"worst {worst:5.2f} of tolerance  rho {ndp.rho:5d} ({rho_error:+5.2f})  "
          f"{'pass' if passed else 'FAIL'}")
    return passed


def ramp_errors(code, ltf_count, table, delay_ns, seeds, taps=None, noisy=False):
    plan = model.PLANS[code]
    step_errors = []
    estimator_errors = []
    for seed in seeds:
        rng = random.Random(seed)
        cfo_step = rng.randint(-8000, 8000)
        beats, channel = cases.realistic_ndp(code, ltf_count, table, seed, delay_ns, cfo_step,
                                             noisy=noisy, taps=taps)
        rho = model.run(beats, table, 1).ndps[0].rho
        step_errors.append(rho - ideal_step(delay_ns))
        estimator_errors.append(rho - ideal_rho(plan, channel, delay_ns))
    return step_errors, estimator_errors


def check_phasors():
    largest = 0
    worst = 0.0
    for theta in range(65536):
        c, s = model.phasor(theta)
        largest = max(largest, abs(c), abs(s))
        worst = max(worst, abs(complex(c, s) - 2047 * cmath.exp(2j * math.pi * theta / 65536)))
    passed = largest <= 2047 and worst <= 1.96
    print(f"phasor: largest component {largest}, largest error {worst:.3f} LSB  "
          f"{'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Physical check of the ndpsync model.")
    parser.add_argument("--quick", action="store_true", help="20 and 40 MHz only")
    args = parser.parse_args()
    table = cases.make_ltf_table()
    passed = check_phasors()

    print(f"estimates against the channel, tolerance {RELATIVE_TOLERANCE * 100:.3f} % of the "
          f"largest received sample plus {ABSOLUTE_TOLERANCE:.2f} LSB, rho within "
          f"{RHO_TOLERANCE} LSB of the ideal estimator")
    codes = (0, 1) if args.quick else range(5)
    for code in codes:
        for ltf_count in model.LTF_COUNTS:
            passed &= check_estimate(code, ltf_count, table, 100 * code + ltf_count)

    # the flat channel shows the estimator's own error, the realistic one
    # adds the mean delay of stream 0's channel to the step
    flat = ((0.0,), (0.0,))
    print("ramp accuracy, error of rho in LSB against the ideal per-bin step")
    for code, ltf_count, delay_ns, count, limit in ((0, 4, 100.0, 100, 4.0), (4, 1, -100.0, 10, 1.0)):
        seeds = range(1000, 1000 + count)
        label = f"{MEGAHERTZ[code]:3d} MHz {ltf_count} LTF {delay_ns:+.0f} ns (step {ideal_step(delay_ns):+.0f})"
        for name, taps, noisy in (("flat, no noise", flat, False), ("flat, 30 dB", flat, True),
                                  ("realistic, no noise", None, False)):
            step_errors, estimator_errors = ramp_errors(code, ltf_count, table, delay_ns, seeds,
                                                        taps, noisy)
            print(f"  {label}  {name:20s} against the step {min(step_errors):+5.0f} to "
                  f"{max(step_errors):+5.0f}, against the ideal estimator "
                  f"{min(estimator_errors):+5.2f} to {max(estimator_errors):+5.2f}")
            if name == "flat, no noise":
                within = max(abs(e) for e in step_errors) <= limit
                print(f"  {label}  flat channel without noise within {limit:.0f} LSB  "
                      f"{'pass' if within else 'FAIL'}")
                passed &= within

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
