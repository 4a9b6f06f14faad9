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
    "reliability log (unsigned)": 12,
    "reliability log sum": 14,
    "reliability code product": 26,
}

# cases whose tiles are built to be unusable, so their pivots may fall below the floor
DIRECTED = ("directed", "loadzero", "freshmix")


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

    # FIRST: two signed fields, and the tiles that take them
    block = model.Block()
    check.expect(block.read(model.REG_FIRST) == 0, "FIRST reset value")
    block.write(model.REG_FIRST, 0xFFFFFFFF)
    check.expect(block.read(model.REG_FIRST) == 0x3F3F, "FIRST does not hold two 6-bit fields")
    for value, fields in ((0x3A08, (8, -6)), (0x2020, (-32, -32)), (0x1F1F, (31, 31)), (0x0412, (18, 4))):
        block.write(model.REG_FIRST, value)
        check.expect((block.drop_paired, block.drop_unpaired) == fields and block.read(model.REG_FIRST) == value,
                     "FIRST %04x does not give the drops %r" % (value, fields))
    entry = model.REG_TABLE + 4 * 6
    events = sample_beats(5, 12) + [("write", model.REG_FIRST, 0x3A03)] + sample_beats(5, 12)
    events += [("write", model.REG_CTRL, 0x01)] + sample_beats(5, 12) + [("clear",)] + sample_beats(5, 12)
    events += [("write", entry, 1), ("write", model.REG_CTRL, 0x21)] + sample_beats(6, 12) + sample_beats(6, 12)
    events += [("bist",)] + sample_beats(6, 12) + [("reset",), ("write", model.REG_CTRL, 0x21)]
    events += sample_beats(7, 12)
    block, results = run(events)
    check.expect([(r.fresh, r.drop) for r in results] == [(True, 0), (False, 0), (True, -6), (True, -6),
                                                          (True, 3), (False, 0), (True, 3), (True, 0)],
                 "drops %r of tiles after a write, at k 0, after a clear, paired, with history, after "
                 "BIST and after a reset" % [(r.fresh, r.drop) for r in results])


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


def code_of(sinr):
    """Reliability code of a floating-point SINR, limited as the code is."""
    if sinr <= 0:
        return 0.0
    code = arith.CODE_ZERO_DB - arith.ESTIMATION_LOSS_CODES + 40 * math.log10(sinr)
    return min(255.0, max(0.0, code))


def table_mse(code, constellation):
    """Decision error that the model's table gives for a feedback-off code."""
    return 2 ** (arith.mse_log(constellation, code) / arith.LOG_STEPS)


def check_float(check, results):
    worst = {"factor": 0.0, "w": 0.0, "s": 0.0, "feedback": 0.0, "rel_off": 0.0, "rel_on": 0.0,
             "rel_on_exact": 0.0, "rel_on_exact_below": 0.0}
    for result in results:
        coef = result.coef
        if not coef["tile_usable"]:
            continue
        load = arith.effective_load(result.load)
        lower = float_cholesky(hermitian(result.cov, load))

        # factor entries against their row's norm, 64 sqrt(R_ii + load); whitened channels against
        # their own norm plus the whitened noise's RMS of 64, below which rounding does not matter
        for (i, j), value in coef["factor"].items():
            error = abs(complex(*value) - 64 * lower[i][j])
            worst["factor"] = max(worst["factor"], error / (64 * math.sqrt(result.cov[(i, i)][0] + load)))
        w0 = [2 * z for z in forward(lower, complex_of(result.h0))]
        w1 = [2 * z for z in forward(lower, complex_of(result.h1))]
        for fixed, real in ((complex_of(coef["w0"]), w0), (complex_of(coef["w1"]), w1)):
            scale_w = math.sqrt(sum(abs(z) ** 2 for z in real)) + 64
            for a, b in zip(fixed, real):
                worst["w"] = max(worst["w"], abs(a - b) / scale_w)
        g00 = sum(abs(z) ** 2 for z in w0) / 256
        g11 = sum(abs(z) ** 2 for z in w1) / 256
        g01 = sum(a.conjugate() * b for a, b in zip(w0, w1)) / 256
        den0 = g00 * (g11 + 16) - abs(g01) ** 2
        den1 = g11 * (g00 + 16) - abs(g01) ** 2
        gains = [g00, g11]
        off = [den0 / (16 * (g11 + 16)), den1 / (16 * (g00 + 16))]
        cons = [result.con0, result.con1]

        # codes against the SINR in dB; feedback on with the table's decision error of the other
        # user, and once more with the exact decision error at that user's own SINR, less the
        # estimation loss that its code carries
        loss = 10 ** (-arith.ESTIMATION_LOSS_CODES / 40)
        for user in range(1 + result.paired):
            if not coef["usable"][user]:
                continue
            other = 1 - user
            worst["rel_off"] = max(worst["rel_off"], abs(coef["rel_off"][user] - code_of(off[user])))
            if not coef["cancel"][user]:
                continue
            sinr = 1 / (16 / gains[user] + abs(g01) ** 2 * table_mse(coef["rel_off"][other], cons[other])
                        / gains[user] ** 2)
            worst["rel_on"] = max(worst["rel_on"], abs(coef["rel_on"][user] - code_of(sinr)))

            # the table takes the decision error at the low end of a bin, so against the exact
            # error a code may only be lower
            exact = arith.decision_mse(off[other] * loss, cons[other])
            sinr = 1 / (16 / gains[user] + abs(g01) ** 2 * exact / gains[user] ** 2)
            worst["rel_on_exact"] = max(worst["rel_on_exact"], coef["rel_on"][user] - code_of(sinr))
            worst["rel_on_exact_below"] = max(worst["rel_on_exact_below"], code_of(sinr) - coef["rel_on"][user])

        for res in result.res:
            whitened = [8 * z for z in forward(lower, complex_of(res["sample"]))]
            z0 = sum(a.conjugate() * b for a, b in zip(w0, whitened)) / 256
            z1 = sum(a.conjugate() * b for a, b in zip(w1, whitened)) / 256
            # z is rounded to whole codes, which moves s by up to 256 (g_oo + 16 + |g01|) / den_u;
            # only the error beyond that counts
            rows = [((g11 + 16) * z0 - g01 * z1, den0, g11), (-g01.conjugate() * z0 + (g00 + 16) * z1, den1, g00)]
            for user, (numerator, den, g_other) in enumerate(rows):
                if coef["usable"][user]:
                    real = 256 * numerator / den
                    fixed = complex(*res["s%d" % user])
                    rounding = 256 * (g_other + 16 + abs(g01)) / den
                    worst["s"] = max(worst["s"], max(0, abs(fixed - real) - rounding) / (abs(real) + 256))
            decisions = [complex(*arith.slice_symbol(res["s0"], result.con0)),
                         complex(*arith.slice_symbol(res["s1"], result.con1))]
            # the other user is cancelled after the matched filter, through g01
            cancelled = [z0 - g01 * decisions[1] / 256, z1 - g01.conjugate() * decisions[0] / 256]
            words_on = res["words"] if result.fb_en else res["words_alt"]
            for user in range(2):
                if not coef["cancel"][user]:
                    continue
                real = 256 * cancelled[user] / gains[user]
                word = words_on[user]
                fixed = complex(model.signed(word, 12), model.signed(word >> 12, 12))
                if max(abs(real.real), abs(real.imag)) < 2000:
                    worst["feedback"] = max(worst["feedback"], abs(fixed - real) / (abs(real) + 256))
    # later columns of a nearly rank-2 covariance have small pivots, so the Q.6 factor and the
    # whitened channels lose up to 2 per cent there; reliabilities are in codes of 0.25 dB, and the
    # table takes the decision error at the low end of a 1 dB bin of the other user's code
    limits = {"factor": 0.02, "w": 0.02, "s": 0.02, "feedback": 0.02, "rel_off": 1, "rel_on": 1,
              "rel_on_exact": 1}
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

    # reliability: logarithms of the operands, their sums and the product that scales them to a code
    power = g01c[0] * g01c[0] + g01c[1] * g01c[1]
    gains = [g00, g11]
    cons = [result.con0, result.con1]
    logs = {}
    for name, value in (("g00", g00), ("g11", g11), ("g00 + 16", g00 + 16), ("g11 + 16", g11 + 16),
                        ("den0", operands[0]), ("den1", operands[1]), ("power", power)):
        if value >= 1:
            logs[name] = arith.log2_code(value)
            note_unsigned("reliability log (unsigned)", logs[name])
    for user in range(2):
        if not coef["usable"][user]:
            continue
        other = 1 - user
        sums = [logs["den%d" % user] - logs["g%d%d + 16" % (other, other)] - 4 * arith.LOG_STEPS]
        noise = 4 * arith.LOG_STEPS - logs["g%d%d" % (user, user)]
        sums.append(noise)
        if power:
            residual = logs["power"] - 2 * logs["g%d%d" % (user, user)] + arith.mse_log(
                cons[other], coef["rel_off_before_drop"][other])
            sums += [residual, arith.log_add(noise, residual)]
        for value in sums:
            note("reliability log sum", value)
            note("reliability code product", value * arith.CODE_SCALE)


def check_widths(check, results):
    seen = {}
    for result in results:
        tile_widths(result, seen)
    for name, width in WIDTHS.items():
        check.expect(name in seen, "width %s never seen" % name)
        check.expect(seen.get(name, 0) <= width, "%s needs %d bits, register has %d" % (
            name, seen.get(name, 0), width))
    return seen


def check_usable(check, results):
    """Reliability 0, a zero row and inverse norm and a zero output for every user whose tile is
    unusable or whose own operand fell below the floor; a usable tile has no value at a limit."""
    counts = {"unusable tiles": 0, "unusable users": 0}
    for result in results:
        coef = result.coef
        tile = "tile (%d, %d) tag %03x" % (result.sector, result.index, result.tag)
        g00, g11, _ = coef["gram"]
        pivot_low = min(coef["pivots"]) < 1
        if not coef["tile_usable"]:
            counts["unusable tiles"] += 1
        check.expect(coef["tile_usable"] or not any(coef["usable"]), "%s: unusable tile with a usable user" % tile)
        if pivot_low or result.saturated:
            check.expect(not coef["tile_usable"], "%s: a pivot below the floor or a limited record "
                         "left the tile usable" % tile)
        rows = [(coef["m00"], coef["m01"]), (coef["m11"], coef["m10"])]
        for user in range(2):
            den = result.operands[user]
            low = pivot_low or den < 1 or (g00, g11)[user] < 1 or not coef["tile_usable"]
            if low or not coef["usable"][user]:
                counts["unusable users"] += user < 1 + result.paired
                check.expect(not coef["usable"][user], "%s: user %d usable with an operand below the "
                             "floor" % (tile, user))
                check.expect(coef["rel_on"][user] == 0 and coef["rel_off"][user] == 0,
                             "%s: user %d has reliability %d/%d while unusable" % (
                                 tile, user, coef["rel_on"][user], coef["rel_off"][user]))
                check.expect(rows[user] == (0, (0, 0)) and coef["norm"][user][0] == 0,
                             "%s: user %d has a row or inverse norm while unusable" % (tile, user))
                check.expect(not coef["cancel"][1 - user], "%s: user %d is cancelled against unusable "
                             "user %d" % (tile, 1 - user, user))
                for res in result.res:
                    check.expect(res["words"][user] == 0 and res["words_alt"][user] == 0,
                                 "%s: user %d has an output word while unusable" % (tile, user))
        if coef["tile_usable"]:
            limited = [value for value in coef["factor"].values() if max(map(abs, value)) >= 32767]
            limited += [value for value in coef["w0"] + coef["w1"] if max(map(abs, value)) >= 131071]
            check.expect(not limited and g00 < (1 << 24) - 1 and g11 < (1 << 24) - 1,
                         "%s: usable tile with a factor, whitened channel or Gram value at its limit" % tile)

        # each word carries the code of the output it holds: feedback on with the cancel flag
        for res in result.res:
            for words, fb_en in ((res["words"], result.fb_en), (res["words_alt"], 1 - result.fb_en)):
                for user in range(1 + result.paired):
                    expected = coef["rel_on" if fb_en and coef["cancel"][user] else "rel_off"][user]
                    check.expect(words[user] >> 24 == expected, "%s: user %d word has code %d, not %d" % (
                        tile, user, words[user] >> 24, expected))
            if not result.paired:
                check.expect(res["words"][0] == res["words_alt"][0],
                             "%s: the unpaired user's word depends on the feedback setting" % tile)
    return counts


def check_directed(check, summary):
    """The outcomes that the directed cases are built for."""
    results = summary["directed"][0]
    chain = [result for result in results if (result.sector, result.index) == (0, 20)]
    check.expect(len(chain) == 17 and chain[0].saturated and not chain[0].coef["tile_usable"],
                 "directed: the first tile of (0, 20) is not a limited, unusable record")
    check.expect([result.history_valid for result in chain[1:3]] == [False, True],
                 "directed: the limited record was kept, or the next one was not")
    check.expect(all(result.coef["tile_usable"] for result in chain[1:]),
                 "directed: a tile after the limited record is unusable")
    expected = {(1, 40): [False, True], (1, 41): [False, True], (1, 42): [True, False],
                (0, 100): [False, False]}
    by_key = {(result.sector, result.index): result for result in results}
    for key, usable in expected.items():
        check.expect(by_key[key].coef["usable"] == usable, "directed: tile %r usable %r, not %r" % (
            key, by_key[key].coef["usable"], usable))
    check.expect(by_key[(1, 40)].operands[0] < 0 < by_key[(1, 41)].operands[0],
                 "directed: den0 of tiles (1, 40) and (1, 41) not negative and positive")
    check.expect(by_key[(0, 100)].saturated, "directed: the unpaired record (0, 100) is not limited")
    unpaired = [by_key[(0, index)].coef["rel_off"][0] for index in (60, 61, 62, 63)]
    check.expect(unpaired == sorted(unpaired) and unpaired[0] > 0,
                 "directed: unpaired codes %r not rising from above 0" % unpaired)

    results = summary["loadzero"][0]
    by_key = {(result.sector, result.index): result for result in results}
    check.expect(all(result.load == 0 and result.k == 0 for result in results), "loadzero: LOAD or k not 0")
    check.expect(min(by_key[(1, 150)].pivots) <= 0 and not by_key[(1, 150)].coef["tile_usable"],
                 "loadzero: tile (1, 150) has no pivot at or below 0")
    limits = []
    coef = by_key[(1, 151)].coef
    arith.whiten(by_key[(1, 151)].h0, coef["factor"], coef["recip"], 7, limits)
    arith.whiten(by_key[(1, 151)].h1, coef["factor"], coef["recip"], 7, limits)
    check.expect(min(coef["pivots"]) > 0 and not any(limits) and not coef["tile_usable"],
                 "loadzero: tile (1, 151) is not unusable by its Gram matrix alone")
    usable = [result for result in results if result.coef["tile_usable"]]
    check.expect(len(usable) == len(results) - 2, "loadzero: %d unusable tiles, not 2" % (
        len(results) - len(usable)))


def expected_code(code, drop):
    # kept apart from the model's own rule, so that a fault there shows
    if code == 0:
        return 0
    return max(0, min(255, code - drop))


def first_fields(value):
    """Signed drop_paired and drop_unpaired of a FIRST word."""
    fields = []
    for shift in (0, 8):
        part = (value >> shift) & 0x3F
        fields.append(part - 64 if part & 0x20 else part)
    return fields


def first_timeline(events, results):
    """For each tile in input order, the FIRST fields at its beat 0 and whether it is without
    history, from the events alone and the limited flag of each tile's record."""
    table = [0] * 512
    k = 2
    first = 0
    first_at_open = None
    history = set()
    tiles = []
    beats = []
    for event in events:
        if event[0] == "write":
            _, address, data = event
            if beats and address == model.REG_FIRST:
                raise ValueError("a FIRST write inside a tile leaves the expected drop open")
            if address == model.REG_CTRL:
                k = (data >> 4) & 7
                if (data >> 8) & 1:
                    history = set()
            elif address == model.REG_FIRST:
                first = data
            elif model.REG_TABLE <= address < model.REG_TABLE + 0x800:
                table[(address - model.REG_TABLE) // 4] = data & 0x1F
        elif event[0] == "clear":
            history = set()
        elif event[0] == "beat":
            if not beats:
                tile_k, first_at_open = k, first
            beats.append(event[1])
            if len(beats) < model.TILE_BEATS:
                continue
            if len(set(beats)) != 1:
                raise ValueError("a FIRST case with a framing error")
            sector, index = (beats[0] >> 8) & 1, beats[0] & 0xFF
            key = (sector, index)
            result = results[len(tiles)]
            fresh = key not in history or tile_k == 0
            if result.saturated:
                history.discard(key)
            else:
                history.add(key)
            paired = table[256 * sector + index] & 1
            drop = first_fields(first_at_open)[0 if paired else 1] if fresh else 0
            tiles.append({"fresh": fresh, "drop": drop, "paired": paired,
                          "fields": first_fields(first_at_open)})
            beats = []
        else:
            raise ValueError("event %r in a FIRST case" % (event[0],))
    return tiles


def without_first(events):
    return [("write", event[1], 0) if event[0] == "write" and event[1] == model.REG_FIRST else event
            for event in events]


def compare_with_release_11(check, label, events):
    """Runs the events with FIRST and with every FIRST write at 0; every output word must agree
    but for the codes of the tiles without history, which are those of release 1.1 dropped."""
    results = model.Block().run(events)
    base = model.Block().run(without_first(events))
    timeline = first_timeline(events, base)
    check.expect(len(results) == len(base) == len(timeline), "%s: tile counts differ" % label)
    seen = []
    for number, (result, old, tile) in enumerate(zip(results, base, timeline)):
        name = "%s tile %d" % (label, number)
        check.expect(result.fresh == tile["fresh"], "%s: without history %d, not %d" % (
            name, result.fresh, tile["fresh"]))
        check.expect(result.coef["cancel"] == old.coef["cancel"], "%s: cancel flags %r, not release "
                     "1.1's %r" % (name, result.coef["cancel"], old.coef["cancel"]))
        codes = []
        for res, res_old in zip(result.res, old.res):
            for key in ("words", "words_alt"):
                for user in range(2):
                    word, word_old = res[key][user], res_old[key][user]
                    code = expected_code(word_old >> 24, tile["drop"])
                    check.expect(word & 0xFFFFFF == word_old & 0xFFFFFF and word >> 24 == code,
                                 "%s: user %d word %08x, not %08x with the code %d less %d" % (
                                     name, user, word, word_old, word_old >> 24, tile["drop"]))
                    codes.append((user, word_old >> 24))
        seen.append((result, old, tile, codes))
    return seen


def check_drop(check, summary):
    """FIRST against release 1.1: the register, the tiles that take the drop and the drop of
    each code, in every case that sets FIRST."""
    for code in range(256):
        for drop in range(-32, 32):
            check.expect(arith.drop_code(code, drop) == expected_code(code, drop),
                         "code %d with a drop of %d gives %d" % (code, drop, arith.drop_code(code, drop)))

    runs = {}
    for name, builder in gen_cases.CASES.items():
        case = builder()
        events = [("write", address, data) for address, data in case.config_writes()] + case.events
        if not any(event[0] == "write" and event[1] == model.REG_FIRST and event[2] for event in events):
            continue
        runs[name] = compare_with_release_11(check, name, events)
        for label, extra in (("alternative", case.alternative_events), ("repeat", case.again_events)):
            if extra is not None:
                writes = [("write", address, data) for address, data in case.config_writes()]
                runs[name + " " + label] = compare_with_release_11(check, name + " " + label, writes + extra)
    check.expect(set(runs) >= {"firstslot", "freshmix", "clearfresh", "clearfresh alternative",
                               "firstwindow", "firstwindow alternative", "freshafter",
                               "freshafter repeat"}, "FIRST cases missing: %r" % sorted(runs))

    # firstslot is the workload with its first slot dropped
    slot_tiles = 2 * model.TILES_PER_SECTOR
    workload = summary["workload"][0]
    firstslot = runs["firstslot"]
    check.expect([tile["fresh"] for _, _, tile, _ in firstslot] == [n < slot_tiles for n in range(len(workload))],
                 "firstslot: the tiles without history are not the first slot")
    check.expect([old.out for _, old, _, _ in firstslot] == [result.out for result in workload],
                 "firstslot: with FIRST at 0 it is not the workload case")

    # freshmix reaches every kind of tile and code
    kinds = dict.fromkeys((
        "k 0 with the valid bit set", "history after k 0", "after a limited record",
        "paired code lowered to 0", "unpaired code lowered to 0", "unusable user lowered",
        "paired code raised to 255", "unpaired code raised to 255", "usable code 0 under a raise",
        "unpaired user 1 under a raise", "unusable user under a raise", "history under a raise"), False)
    k_zero = set()
    limited = set()
    for result, old, tile, codes in runs["freshmix"]:
        key = (result.sector, result.index)
        if tile["fresh"] and result.k == 0 and result.history_valid:
            kinds["k 0 with the valid bit set"] = True
            k_zero.add(key)
        if not tile["fresh"] and key in k_zero and result.k:
            kinds["history after k 0"] = True
        if tile["fresh"] and key in limited and result.k and old.coef["tile_usable"]:
            kinds["after a limited record"] = True
        if result.saturated:
            limited.add(key)
        if not tile["fresh"] and min(tile["fields"]) < 0:
            kinds["history under a raise"] = True
        drop = tile["drop"]
        usable = old.coef["usable"]
        for user, code in codes:
            if not tile["fresh"]:
                continue
            kind = "paired" if tile["paired"] else "unpaired"
            if 0 < code <= drop:
                kinds[kind + " code lowered to 0"] = True
            if code and code - drop > 255:
                kinds[kind + " code raised to 255"] = True
            if drop < 0 and code == 0 and usable[user]:
                kinds["usable code 0 under a raise"] = True
            if drop < 0 and user == 1 and not tile["paired"]:
                kinds["unpaired user 1 under a raise"] = True
            if tile["paired"] and old.coef["tile_usable"] and not usable[user]:
                kinds["unusable user under a raise" if drop < 0 else "unusable user lowered"] = True
    for kind, seen in kinds.items():
        check.expect(seen, "freshmix: no tile of the kind %s" % kind)
    results = summary["freshmix"][0]
    for label, lookup, decision in (("decision-error lookup", True, False), ("cancel decision", False, True)):
        sensitive = [r for r in results if r.fresh and gen_cases.order_sensitive(r, lookup, decision)]
        check.expect(bool(sensitive), "freshmix: no tile shows a drop taken before the %s" % label)

    # firstwindow: only the tiles without history before the write can take either value
    case = gen_cases.firstwindow_case()
    main, alternative = runs["firstwindow"], runs["firstwindow alternative"]
    window = [number for number, (one, other) in enumerate(zip(main, alternative)) if one[0].out != other[0].out]
    fresh_before = [number for number, (_, _, tile, _) in enumerate(main)
                    if tile["fresh"] and number < case.first_write_tile]
    check.expect(window == fresh_before and window and len(window) < case.first_write_tile,
                 "firstwindow: the two files differ in tiles %r" % window)
    check.expect(any(tile["fresh"] for _, _, tile, _ in main[case.first_write_tile:]) and
                 any(not tile["fresh"] for _, _, tile, _ in main[:case.first_write_tile]),
                 "firstwindow: no tile with history before the write or without after it")

    # freshafter: every tile takes the drop from a clean history and none on a repeat
    first_pass = runs["freshafter"]
    repeat = runs["freshafter repeat"][len(first_pass):]
    check.expect(all(tile["fresh"] and tile["drop"] for _, _, tile, _ in first_pass) and
                 not any(tile["fresh"] for _, _, tile, _ in repeat),
                 "freshafter: not every tile is without history once and with history on a repeat")
    check.expect({tile["paired"] for _, _, tile, _ in first_pass} == {0, 1},
                 "freshafter: not both paired and unpaired tiles")

    # clearfresh splits at tile 24 either way
    case = gen_cases.clearfresh_case()
    main, alternative = runs["clearfresh"], runs["clearfresh alternative"]
    differ = [number for number, (one, other) in enumerate(zip(main, alternative)) if one[0].out != other[0].out]
    check.expect(differ == [case.clear_tile], "clearfresh: the two clear points differ in tiles %r" % differ)
    fresh = [number for number, (_, _, tile, _) in enumerate(main) if tile["fresh"]]
    check.expect(fresh == list(range(12)) + list(range(24, 36)), "clearfresh: tiles without history %r" % fresh)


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
            if name not in DIRECTED:
                floor_hits = sum(1 for r in results for pivot in r.pivots if pivot < 1)
                check.expect(floor_hits == 0, "%s: %d pivots below the floor" % (name, floor_hits))
                unusable = sum(1 for r in results for user in range(1 + r.paired) if not r.coef["usable"][user])
                check.expect(unusable == 0, "%s: %d unusable users" % (name, unusable))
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
    parser.add_argument("--fault", choices=("rsqrt", "framing", "load", "code", "drop", "drop-zero",
                                            "drop-clamp", "drop-sign"), help="break the model on purpose")
    args = parser.parse_args()
    if args.fault == "rsqrt":
        arith.RSQRT_TABLE[40] += 300
    if args.fault == "framing":
        model.TILES_PER_SECTOR = 211
    if args.fault == "load":
        arith.effective_load = lambda load: load
    if args.fault == "code":
        arith.CODE_SCALE = 3200

    # FIRST drop taken before the cancel decision and lookup, without the rule for 0, without the
    # limit at 255, and with unsigned fields
    if args.fault == "drop":
        solve = arith.solve

        def early_solve(cov, h0, h1, load, con, saturated=False, drop=0):
            coef = solve(cov, h0, h1, load, con, saturated, drop)
            on, off, cancel = gen_cases.early_drop_codes(coef, con)
            coef.update(rel_on=on, rel_off=off, cancel=cancel)
            return coef

        arith.solve = early_solve
    if args.fault == "drop-zero":
        arith.drop_code = lambda code, drop: min(max(code - drop, 0), 255)
    if args.fault == "drop-clamp":
        arith.drop_code = lambda code, drop: max(code - drop, 0) & 0xFF if code else 0
    if args.fault == "drop-sign":
        write = model.Block.write

        def unsigned_write(block, address, data):
            write(block, address, data)
            if address == model.REG_FIRST:
                block.drop_paired = model.field(data, model.FIRST_WIDTH)
                block.drop_unpaired = model.field(data >> model.FIRST_UNPAIRED_SHIFT, model.FIRST_WIDTH)

        model.Block.write = unsigned_write

    check = Checker()
    rng = random.Random(SEED)
    worst_rsqrt = check_rsqrt(check, rng)
    check_framing(check)
    summary = check_cases(check, args.cases)
    check_directed(check, summary)
    check_drop(check, summary)
    sample = summary["short"][0] + summary["workload"][0][:60] + summary["mixed"][0]
    sample += summary["directed"][0] + summary["qam64"][0][:60]
    worst_float = check_float(check, sample)
    every = [result for results, _, _ in summary.values() for result in results]
    fullscale = fullscale_tiles(rng, 400)
    counts = check_usable(check, every + fullscale)
    seen = check_widths(check, every + fullscale)

    print("rsqrt worst relative error %.2e (bound %.1e)" % (worst_rsqrt, RSQRT_BOUND))
    print("float comparison, worst relative errors (reliabilities in codes): " + ", ".join(
        "%s %.2e" % item for item in sorted(worst_float.items())))
    print("unusable in the cases and the full-scale tiles: %d tiles, %d users" % (
        counts["unusable tiles"], counts["unusable users"]))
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
