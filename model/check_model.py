#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import irc_arith as arith  # noqa: E402
import irc_channel as channel  # noqa: E402
import irc_model as model  # noqa: E402

RSQRT_BOUND = 5e-4
SEED = 7

# register widths of the arithmetic, signed unless marked unsigned; full-scale unpaired pilots
# drive the pivot to -4.43e9, so it needs 34 bits where the design notes give 33
WIDTHS = {
    "estimator sum paired": 32,
    "estimator sum unpaired": 47,
    "pivot": 34,
    "factor accumulator": 34,
    "whitening accumulator": 36,
    "scale product": 40,
    "gram": 38,
    "den": 51,
    "normalization product": 57,
    "rsqrt input (unsigned)": 48,
    "lane matched filter": 39,
    "combine": 42,
    "feedback regeneration": 35,
}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def signed_width(value):
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def sample_beats(tag_index, count, sector=0, passing=0, value=0):
    tag = channel.tag_value(sector, tag_index, passing)
    return [("beat", tag, value + beat) for beat in range(count)]


# rsqrt

def check_rsqrt(check, rng):
    operands = [1, 2, 3, (1 << 48) - 1] + [1 << shift for shift in range(48)]
    for _ in range(50000):
        bits = rng.randrange(1, 49)
        operands.append(rng.getrandbits(bits) | (1 << (bits - 1)))
    worst = 0.0
    for x in operands:
        y, k = arith.rsqrt(x)
        error = abs(y * 2.0 ** (k - 38) * math.sqrt(x) - 1)
        worst = max(worst, error)
    check.expect(worst <= RSQRT_BOUND, "rsqrt relative error %.2e over %.1e" % (worst, RSQRT_BOUND))
    y0, k0 = arith.rsqrt(0)
    check.expect((y0, k0) == arith.rsqrt(1), "rsqrt(0) is not the floor rsqrt(1)")
    return worst


# framing and registers

def check_framing(check):
    def run(events, setup=()):
        block = model.Block()
        block.write(model.REG_CTRL, 0x23)
        for address, data in setup:
            block.write(address, data)
        return block, block.run(events)

    block, results = run(sample_beats(3, 12))
    check.expect(len(results) == 1 and len(results[0].out) == 8, "12 beats are not one tile")
    check.expect([tag for tag, _ in results[0].out] == [3] * 8, "output tag differs")

    block, results = run(sample_beats(3, 5) + sample_beats(4, 12))
    check.expect([r.index for r in results] == [4], "tag change does not drop the partial tile")
    check.expect(block.read(model.REG_ERRORS) == 0x000001, "tag drop not counted once")

    block, results = run(sample_beats(3, 13) + sample_beats(4, 12))
    check.expect([r.index for r in results] == [3, 4], "13th beat does not start a new tile")
    check.expect(block.read(model.REG_ERRORS) == 0x000001, "13th beat tile not dropped by tag")

    block, results = run(sample_beats(3, 24))
    check.expect([r.index for r in results] == [3, 3], "same tag twice is not two tiles")
    check.expect(results[1].history_valid and not results[0].history_valid,
                 "second tile of one (sector, index) sees no history")

    block, results = run(sample_beats(210, 12) + sample_beats(209, 12) + sample_beats(255, 12))
    check.expect([r.index for r in results] == [209], "index 210 or more not discarded")
    check.expect(block.read(model.REG_ERRORS) == 0x000200, "index drops not counted at beat 0")

    block, results = run(sample_beats(230, 4) + sample_beats(9, 12))
    check.expect(block.read(model.REG_ERRORS) == 0x000101, "short index drop not counted twice")

    events = []
    for number in range(300):
        events += sample_beats(number % 2, 3)
    block, results = run(events)
    check.expect(block.read(model.REG_ERRORS) == 0x0000FF, "tag drops do not saturate at 255")
    block.write(model.REG_ERRORS, 0x000100)
    check.expect(block.read(model.REG_ERRORS) == 0x0000FF, "clearing index drops touched tag drops")
    block.write(model.REG_ERRORS, 0x000080)
    check.expect(block.read(model.REG_ERRORS) == 0, "one bit does not clear its whole field")

    # configuration sampled at beat 0
    entry = model.REG_TABLE + 4 * 7
    events = sample_beats(7, 4) + [("write", model.REG_CTRL, 0x71), ("write", model.REG_LOAD, 99),
                                   ("write", entry, 0x0B)] + sample_beats(7, 8, value=4)
    events += sample_beats(7, 12)
    block, results = run(events)
    first, second = results
    check.expect((first.k, first.fb_en, first.load, first.paired) == (2, 1, 8, 0),
                 "mid-tile writes reached the open tile")
    check.expect((second.k, second.fb_en, second.load, second.paired, second.con0) == (7, 0, 99, 1, 1),
                 "next tile did not sample the new configuration")

    # history clear and bist between tiles
    block, results = run(sample_beats(5, 12) + [("clear",)] + sample_beats(5, 12) + sample_beats(5, 12))
    check.expect([r.history_valid for r in results] == [False, False, True],
                 "history clear not applied between tiles")
    events = sample_beats(5, 12) + sample_beats(5, 6) + [("bist",)] + sample_beats(5, 6, value=6)
    events += sample_beats(5, 12)
    block, results = run(events)
    check.expect([r.history_valid for r in results] == [False, True, False],
                 "bist clear not applied after the open tile")
    check.expect(block.read(model.REG_BIST_STATUS) == 3, "bist status not done and pass")
    events = sample_beats(5, 12) + sample_beats(5, 6) + [("bist",), ("timeout",)] + sample_beats(5, 12)
    block, results = run(events)
    check.expect(len(results) == 2 and not results[1].history_valid, "timeout does not drop the tile")
    check.expect(block.read(model.REG_ERRORS) == 0x010000, "timeout drop not counted")

    # table and reset
    block = model.Block()
    block.write(model.REG_TABLE + 4 * 210, 0x1F)
    block.write(model.REG_TABLE + 4 * (256 + 209), 0x1F)
    check.expect(block.read(model.REG_TABLE + 4 * 210) == 0, "table tile 210 holds a value")
    check.expect(block.read(model.REG_TABLE + 4 * (256 + 209)) == 0x1F, "table entry 465 lost")
    check.expect(block.read(model.REG_CTRL) == 0x22 and block.read(model.REG_LOAD) == 8,
                 "reset values of CTRL or LOAD")
    check.expect(block.read(model.REG_ID) == model.ID_VALUE, "ID value")
    block.run(sample_beats(5, 12) + [("reset",)])
    check.expect(block.read(model.REG_STATUS) == 0 and not block.history, "reset leaves state")

    # unpaired user 1 is zero
    block, results = run(sample_beats(3, 12, value=0x123456))
    check.expect(all(word >> 32 == 0 for _, word in results[0].out), "unpaired user 1 not zero")


# float reference of the fixed-point chain

def hermitian(cov, load):
    matrix = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1):
            value = complex(*cov[(i, j)])
            matrix[i][j] = value
            matrix[j][i] = value.conjugate()
        matrix[i][i] = complex(cov[(i, i)][0] + load, 0)
    return matrix


def float_cholesky(matrix):
    lower = [[0j] * 4 for _ in range(4)]
    for j in range(4):
        pivot = matrix[j][j].real - sum(abs(lower[j][k]) ** 2 for k in range(j))
        lower[j][j] = math.sqrt(max(pivot, 1e-12))
        for i in range(j + 1, 4):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate() for k in range(j))
            lower[i][j] = total / lower[j][j]
    return lower


def forward(lower, vector):
    out = []
    for j in range(4):
        total = vector[j] - sum(lower[j][k] * out[k] for k in range(j))
        out.append(total / lower[j][j])
    return out


def complex_of(pairs):
    return [complex(*z) for z in pairs]


def check_float(check, results):
    worst = {"factor": 0.0, "w": 0.0, "s": 0.0, "feedback": 0.0, "rel": 0.0}
    for result in results:
        coef = result.coef
        lower = float_cholesky(hermitian(result.cov, result.load))
        for (i, j), value in coef["factor"].items():
            error = abs(complex(*value) - 64 * lower[i][j])
            worst["factor"] = max(worst["factor"], error / (64 * abs(lower[i][j]) + 64))
        w0 = [2 * z for z in forward(lower, complex_of(result.h0))]
        w1 = [2 * z for z in forward(lower, complex_of(result.h1))]
        scale_w = math.sqrt(sum(abs(z) ** 2 for z in w0)) + 1
        for fixed, real in zip(complex_of(coef["w0"]) + complex_of(coef["w1"]), w0 + w1):
            worst["w"] = max(worst["w"], abs(fixed - real) / scale_w)
        g00 = sum(abs(z) ** 2 for z in w0) / 256
        g11 = sum(abs(z) ** 2 for z in w1) / 256
        g01 = sum(a.conjugate() * b for a, b in zip(w0, w1)) / 256
        den0 = g00 * (g11 + 16) - abs(g01) ** 2
        den1 = g11 * (g00 + 16) - abs(g01) ** 2
        rel = [g00 / 16, g11 / 16] if result.fb_en else [den0 / (16 * (g11 + 16)), den1 / (16 * (g00 + 16))]
        fixed_rel = coef["rel_on"] if result.fb_en else coef["rel_off"]
        for user in range(1 + result.paired):
            error = max(0, abs(fixed_rel[user] - min(rel[user], 255)) - 1) / max(rel[user], 1)
            worst["rel"] = max(worst["rel"], error)
        for res in result.res:
            whitened = [8 * z for z in forward(lower, complex_of(res["sample"]))]
            z0 = sum(a.conjugate() * b for a, b in zip(w0, whitened)) / 256
            z1 = sum(a.conjugate() * b for a, b in zip(w1, whitened)) / 256
            s0 = 256 * ((g11 + 16) * z0 - g01 * z1) / den0
            estimates = [s0]
            if result.paired:
                estimates.append(256 * (-g01.conjugate() * z0 + (g00 + 16) * z1) / den1)
            for user, real in enumerate(estimates):
                fixed = complex(*res["s%d" % user])
                worst["s"] = max(worst["s"], abs(fixed - real) / (abs(real) + 256))
            if result.fb_en and result.paired:
                decisions = [complex(*arith.slice_symbol(res["s0"], result.con0)),
                             complex(*arith.slice_symbol(res["s1"], result.con1))]
                # the other user is cancelled after the matched filter, through g01
                cancelled = [z0 - g01 * decisions[1] / 256, z1 - g01.conjugate() * decisions[0] / 256]
                for user in range(2):
                    real = 256 * cancelled[user] / (g00 if user == 0 else g11)
                    word = res["words"][user]
                    fixed = complex(model.signed(word, 12), model.signed(word >> 12, 12))
                    if max(abs(real.real), abs(real.imag)) < 2000:
                        worst["feedback"] = max(worst["feedback"], abs(fixed - real) / (abs(real) + 256))
    # later columns of a nearly rank-2 covariance have small pivots, so the Q.6 factor loses a
    # few per cent there; the soft symbols stay within 2 per cent
    limits = {"factor": 0.05, "w": 0.02, "s": 0.02, "feedback": 0.02, "rel": 0.03}
    for name, limit in limits.items():
        check.expect(worst[name] <= limit, "float comparison of %s: %.3g over %.3g" % (
            name, worst[name], limit))
    return worst


# widths

def tile_widths(result, seen):
    def note(name, value):
        seen[name] = max(seen.get(name, 0), signed_width(value))

    def note_unsigned(name, value):
        seen[name] = max(seen.get(name, 0), value.bit_length())

    coef = result.coef
    pilots = result.pilots
    weights = [4, 4] if result.paired else [2, 2, 1]
    y0, y3, y8, y11 = (pilots[beat] for beat in model.PILOT_BEATS)
    vectors = [[arith.csub(y0[a], y11[a]) for a in range(4)], [arith.csub(y3[a], y8[a]) for a in range(4)]]
    if not result.paired:
        vectors.append([arith.csub(arith.cadd(y0[a], y11[a]), arith.cadd(y3[a], y8[a])) for a in range(4)])
    for i in range(4):
        for j in range(i + 1):
            total = (0, 0)
            for vector, weight in zip(vectors, weights):
                total = arith.cadd(total, arith.cscale(arith.cmul(vector[i], arith.cconj(vector[j])), weight))
            for part in total:
                if result.paired:
                    note("estimator sum paired", part)
                else:
                    note("estimator sum unpaired", part * arith.UNPAIRED_GAIN)

    factor, recip = coef["factor"], coef["recip"]
    for pivot in result.pivots:
        note("pivot", pivot)
        note_unsigned("rsqrt input (unsigned)", max(pivot, 1))
    for j in range(4):
        y, _ = recip[j]
        for i in range(j + 1, 4):
            acc = arith.cshl(result.cov[(i, j)], 12)
            for k in range(j):
                acc = arith.csub(acc, arith.cmul(factor[(i, k)], arith.cconj(factor[(j, k)])))
            for part in acc:
                note("factor accumulator", part)
                note("scale product", arith.sat(arith.rnd(part, 6), 24) * y)

    def whitening(vector, w, shift):
        for j in range(4):
            acc = arith.cshl(vector[j], shift)
            for k in range(j):
                acc = arith.csub(acc, arith.cmul(factor[(j, k)], w[k]))
            for part in acc:
                note("whitening accumulator", part)
                note("scale product", arith.sat(arith.rnd(part, 6), 24) * recip[j][0])

    whitening(result.h0, coef["w0"], 7)
    whitening(result.h1, coef["w1"], 7)
    w0, w1 = coef["w0"], coef["w1"]
    note("gram", sum(a[0] * a[0] + a[1] * a[1] for a in w0))
    note("gram", sum(a[0] * a[0] + a[1] * a[1] for a in w1))
    g01 = (0, 0)
    for a, b in zip(w0, w1):
        g01 = arith.cadd(g01, arith.cmul(arith.cconj(a), b))
    note("gram", g01[0])
    note("gram", g01[1])
    operands = result.operands
    g00, g11, g01c = coef["gram"]
    for den in operands[:2]:
        note("den", den)
    for operand in operands:
        note_unsigned("rsqrt input (unsigned)", max(1, min(operand, (1 << 48) - 1)))
    for den, values in ((operands[0], [g11 + 16, -g01c[0], -g01c[1]]),
                        (operands[1], [g00 + 16, -g01c[0], g01c[1]])):
        y, _ = arith.rsqrt(max(1, min(den, (1 << 48) - 1)))
        for value in values:
            note("normalization product", value * y * y)

    for res in result.res:
        whitened = arith.whiten(res["sample"], factor, recip, 9)
        whitening(res["sample"], whitened, 9)
        z = []
        for w in (w0, w1):
            total = (0, 0)
            for a, b in zip(w, whitened):
                total = arith.cadd(total, arith.cmul(arith.cconj(a), b))
            note("lane matched filter", total[0])
            note("lane matched filter", total[1])
            z.append(arith.csat(arith.crnd(total, 8), 24))
        for m_own, m_cross, own, other in ((coef["m00"], coef["m01"], z[0], z[1]),
                                           (coef["m11"], coef["m10"], z[1], z[0])):
            total = arith.cadd(arith.cscale(own, m_own), arith.cmul(m_cross, other))
            note("combine", total[0])
            note("combine", total[1])
        decisions = [arith.slice_symbol(res["s0"], result.con0), arith.slice_symbol(res["s1"], result.con1)]
        g01 = coef["gram"][2]
        for cross, decision in ((g01, decisions[1]), (arith.cconj(g01), decisions[0])):
            for part in arith.cmul(cross, decision):
                note("feedback regeneration", part)


def check_widths(check, results):
    seen = {}
    for result in results:
        tile_widths(result, seen)
    for name, width in WIDTHS.items():
        check.expect(name in seen, "width %s never seen" % name)
        check.expect(seen.get(name, 0) <= width, "%s needs %d bits, register has %d" % (
            name, seen.get(name, 0), width))
    return seen


def fullscale_tiles(rng, count):
    block = model.Block()
    block.write(model.REG_CTRL, 0x01)
    results = []
    for number in range(count):
        index = number % 50
        paired = number % 2
        block.write(model.REG_TABLE + 4 * index, channel.entry_value(paired, 2, 2))
        block.write(model.REG_LOAD, rng.choice((0, 8, 65535)))
        for _ in range(12):
            sample = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]
            result = block.accept(index, model.pack_sample(sample))
            if result is not None:
                results.append(result)
    return results


# cases

def symbol_errors(case, results):
    errors = 0
    total = 0
    for result, sent in zip(results, case.sent):
        for number, (_, word) in enumerate(result.out):
            for user in range(1 + sent["paired"]):
                value = word >> (32 * user)
                got = arith.slice_symbol((model.signed(value, 12), model.signed(value >> 12, 12)),
                                         sent["con"][user])
                levels = sent["sent"][number][user]
                expected = tuple(arith.SLICER[sent["con"][user]][1][
                    channel.AXIS_LEVELS[sent["con"][user]].index(level)] for level in levels)
                errors += got != expected
                total += 1
    return errors, total


def check_cases(check, directory):
    summary = {}
    with tempfile.TemporaryDirectory() as scratch:
        for name, builder in gen_cases.CASES.items():
            case = builder()
            block, results = gen_cases.write_case(scratch, case)
            for filename in sorted(os.listdir(os.path.join(scratch, name))):
                fresh = os.path.join(scratch, name, filename)
                kept = os.path.join(directory, name, filename)
                same = os.path.exists(kept) and filecmp.cmp(fresh, kept, shallow=False)
                check.expect(same, "%s differs from the generator" % kept)
            check.expect(len(results) == len(case.sent), "%s: tiles and sent records differ" % name)
            kept_out = os.path.join(directory, name, "out.hex")
            if os.path.exists(kept_out):
                replay = model.Block().run(model.read_case(os.path.join(directory, name)))
                with open(kept_out) as handle:
                    expected = handle.read().split()
                check.expect(gen_cases.out_lines(replay) == expected,
                             "%s: the model run on in.hex and cfg.hex does not give out.hex" % name)
            floor_hits = sum(1 for r in results for pivot in r.pivots if pivot < 1)
            check.expect(floor_hits == 0,
                         "%s: %d pivots below the floor" % (name, floor_hits))
            errors, total = symbol_errors(case, results)
            summary[name] = (results, errors, total)
    results, errors, _ = summary["noisefree"]
    check.expect(errors == 0, "noisefree case has %d symbol errors" % errors)
    _, errors, total = summary["workload"]
    check.expect(errors < 0.2 * total, "workload symbol error rate %.3f" % (errors / total))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--fault", choices=("rsqrt", "framing"), help="break the model on purpose")
    args = parser.parse_args()
    if args.fault == "rsqrt":
        arith.RSQRT_TABLE[40] += 300
    if args.fault == "framing":
        model.TILES_PER_SECTOR = 211

    check = Checker()
    rng = random.Random(SEED)
    worst_rsqrt = check_rsqrt(check, rng)
    check_framing(check)
    summary = check_cases(check, args.cases)
    sample = summary["short"][0] + summary["workload"][0][:60] + summary["mixed"][0]
    worst_float = check_float(check, sample)
    every = [result for results, _, _ in summary.values() for result in results]
    seen = check_widths(check, every + fullscale_tiles(rng, 400))

    print("rsqrt worst relative error %.2e (bound %.1e)" % (worst_rsqrt, RSQRT_BOUND))
    print("float comparison, worst relative errors: " + ", ".join(
        "%s %.2e" % item for item in sorted(worst_float.items())))
    print("widths seen: " + ", ".join("%s %d/%d" % (name, seen.get(name, 0), width)
                                       for name, width in WIDTHS.items()))
    for name, (results, errors, total) in summary.items():
        print("case %s: %d tiles, %d of %d symbols in error" % (name, len(results), errors, total))
    for message in check.failures:
        print("FAIL " + message)
    print("%d checks passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
