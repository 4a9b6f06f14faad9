#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import irc_arith as arith  # noqa: E402
import irc_channel as channel  # noqa: E402
import irc_model as model  # noqa: E402

SEED = 20261223
RANDOM_RSQRT = 2000
RANDOM_FEEDBACK = 2000
RANDOM_RELIABILITY = 3000
RANDOM_COV_STORE = 400
DEGENERATE_TRIES = 40000
DEGENERATE_EACH = 40

FORMAT = """\
Unit test vectors of BRAGA-IRC, written by model/gen_units.py from the reference model.

Each .hex file has one vector a line, for $readmemh. A line is one hex word that holds the fields
below as a Verilog concatenation {first, second, ...}, so the first field is in the most
significant bits. Each field has the packing of its port (complex values {im, re} with re in the
low bits, arrays with element 0 in the lowest bits, covariance in COV_ORDER bank words).
The bit ranges are those of the whole line word. A solver vector gives the tile's LOAD, both
constellation codes (con0 in the low bits of con) and the limited record flag, which reach the
solver in cs_desc and cs_saturated. solver_steps.hex holds intermediate values of the solver
vectors for debugging: the four pivots before the floor (40-bit signed each, pivot j at
[40j+39:40j] of the field), the Gram values, both determinants before the floor (51-bit signed)
and the usable flags of the tile and of each user. solver_fullscale.hex has the layout of
solver.hex, with the covariance and channels of pilots at the 12-bit rails; some of its pivots
fall below -2^32, so they need a 34-bit signed register. solver_degenerate.hex, with its
solver_degenerate_steps.hex, has the layout of solver.hex and holds tiles that reach each reason
for an unusable tile or user (a limited record, LOAD 0, a pivot of 0 or less, a limited w or Gram
value, g_uu = 0, den <= 0, a negative row shift) and every pair of cancel flags. reliability.hex
gives the codes and cancel flags of arbitrary Gram values, the determinants that follow from them
and usable flags, which the generator clears where den_u or g_uu is not positive. cov_store.hex is
a stream of tiles in order through the covariance store from a clean history: the smoothed record
cs_cov, and whether the tile found its history valid; a tile with est_saturated set is passed on
but leaves its (sector, index) without history.
In rsqrt.hex 1/sqrt(operand) ~= y * 2^(k - 38), and operand 0 is taken as 1. lane.hex carries
the whole coefficient set of its tile, coef_desc included. feedback.hex carries the same set with
coef_g01 (the Gram entry g01, complex 25-bit) in place of coef_w0 and coef_w1; paired, con0, con1
and fb_en of the feedback come from its coef_desc. Some feedback vectors have a random g01, inverse
norm, shift, reliabilities and cancel flags in place of the tile's own, to reach the limits of the
cancellation and scaling.

%s
"""


class Writer:
    def __init__(self, directory):
        self.directory = directory
        self.lines = {}
        self.layout = {}

    def add(self, name, fields):
        self.lines.setdefault(name, []).append(model.hex_line(fields))
        if name not in self.layout:
            self.layout[name] = [(field_name, width) for field_name, width, _ in fields]
        elif self.layout[name] != [(field_name, width) for field_name, width, _ in fields]:
            raise ValueError("vector layout of %s changed" % name)

    def finish(self):
        os.makedirs(self.directory, exist_ok=True)
        sections = []
        for name in sorted(self.lines):
            with open(os.path.join(self.directory, name + ".hex"), "w") as handle:
                handle.write("\n".join(self.lines[name]) + "\n")
            total = sum(width for _, width in self.layout[name])
            block = ["%s.hex: %d vectors, %d bits (%d hex digits) a line" % (
                name, len(self.lines[name]), total, (total + 3) // 4)]
            position = total
            for field_name, width in self.layout[name]:
                block.append("  [%d:%d] %s" % (position - 1, position - width, field_name))
                position -= width
            sections.append("\n".join(block))
        with open(os.path.join(self.directory, "FORMAT.txt"), "w") as handle:
            handle.write(FORMAT % "\n\n".join(sections))


# tile sources

def stream_tiles(rng, slots, links, noise=True, interference=True, loads=(8, 39)):
    """Tiles of a few slots over a set of links, through the block model (with history)."""
    block = model.Block()
    block.write(model.REG_CTRL, 0x21)
    results = []
    states = {key: channel.Link(rng) for key in links}
    for _ in range(slots):
        for key in links:
            sector, index = key
            paired = int(rng.random() < 0.75)
            con0 = rng.randrange(4)
            con1 = rng.randrange(4)
            block.write(model.REG_TABLE + 4 * (256 * sector + index),
                        channel.entry_value(paired, con0, con1))
            block.write(model.REG_CTRL, 0x01 | (rng.randrange(2) << 1) | (rng.randrange(8) << 4))
            block.write(model.REG_LOAD, rng.choice(loads))
            beats, _ = channel.make_tile(
                rng, states[key], paired, con0, con1,
                noise=channel.NOISE_LEVEL if noise else 0,
                interference=channel.INTERFERER_LEVEL if interference else 0,
                level=channel.USER_LEVEL * rng.choice((0.25, 1.0, 1.0, 2.0)))
            for data in beats:
                result = block.accept(channel.tag_value(sector, index), data)
                if result is not None:
                    results.append(result)
            states[key].drift(rng)
    return results


def random_sample(rng, full=True):
    if full:
        return [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
    return [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]


def replace_desc(desc, **values):
    position = 0
    for name, width in model.DESC_FIELDS:
        if name in values:
            mask = ((1 << width) - 1) << position
            desc = (desc & ~mask) | (model.field(values[name], width) << position)
        position += width
    return desc


def desc_of(result, rng, slot=None):
    return model.pack_desc({
        "slot": rng.randrange(16) if slot is None else slot,
        "index": result.index,
        "sector": result.sector,
        "pass": result.tag >> 9,
        "paired": result.paired,
        "con0": result.con0,
        "con1": result.con1,
        "fb_en": result.fb_en,
        "k": result.k,
        "load": result.load,
        "seq": result.seq,
    })


# units

def estimator_fields(pilots, paired):
    cov, h0, h1, saturated = arith.estimate(pilots, paired)
    return [
        ("pil_data", 384, model.pack_pilots(pilots)),
        ("paired", 1, paired),
        ("est_cov", 256, model.pack_cov(cov)),
        ("est_h0", 112, model.pack_complex_list(h0, 14)),
        ("est_h1", 112, model.pack_complex_list(h1, 14)),
        ("est_saturated", 1, int(saturated)),
    ]


def rsqrt_fields(operand):
    y, k = arith.rsqrt(operand)
    return [("operand", 48, operand), ("y", 16, y), ("k", 5, k)]


def solver_inputs(cov, h0, h1, load, con, saturated):
    return [
        ("cs_cov", 256, model.pack_cov(cov)),
        ("cs_h0", 112, model.pack_complex_list(h0, 14)),
        ("cs_h1", 112, model.pack_complex_list(h1, 14)),
        ("load", 16, load),
        ("con", 4, con[0] | (con[1] << 2)),
        ("cs_saturated", 1, int(saturated)),
    ]


def solver_fields(cov, h0, h1, load, con, saturated=False):
    coef = arith.solve(cov, h0, h1, load, con, saturated)
    return solver_inputs(cov, h0, h1, load, con, saturated) + model.coef_fields(coef), coef


def solver_step_fields(cov, h0, h1, load, con, saturated, coef):
    pivots, operands = model.solver_operands(coef)
    g00, g11, g01 = coef["gram"]
    return solver_inputs(cov, h0, h1, load, con, saturated) + [
        ("pivot", 160, model.pack_list(pivots, 40)),
        ("g00", 24, g00),
        ("g11", 24, g11),
        ("g01", 50, model.pack_complex(g01, 25)),
        ("den0", 51, model.field(operands[0], 51)),
        ("den1", 51, model.field(operands[1], 51)),
        ("tile_usable", 1, int(coef["tile_usable"])),
        ("usable", 2, pack_flags(coef["usable"])),
    ]


def pack_flags(flags):
    return model.pack_list([int(flag) for flag in flags], 1)


def reliability_fields(gram, usable, con):
    """Reliability codes of arbitrary Gram values; the determinants follow from them."""
    g00, g11, g01 = gram
    power = g01[0] * g01[0] + g01[1] * g01[1]
    dens = (g00 * (g11 + 16) - power, g11 * (g00 + 16) - power)
    usable = [usable[0] and dens[0] > 0 and g00 > 0, usable[1] and dens[1] > 0 and g11 > 0]
    on, off, cancel = arith.reliabilities(gram, dens, usable, con)
    return [
        ("g00", 24, g00),
        ("g11", 24, g11),
        ("g01", 50, model.pack_complex(g01, 25)),
        ("den0", 51, model.field(dens[0], 51)),
        ("den1", 51, model.field(dens[1], 51)),
        ("usable", 2, pack_flags(usable)),
        ("con", 4, con[0] | (con[1] << 2)),
        ("rel_on", 16, model.pack_list(on, 8)),
        ("rel_off", 16, model.pack_list(off, 8)),
        ("cancel", 2, model.pack_list(cancel, 1)),
    ]


def coef_set_fields(coef, desc):
    return model.coef_fields(coef) + [("coef_desc", 46, desc)]


def lane_fields(coef, desc, sample):
    matched, s0, s1 = arith.lane(coef, sample)
    fields = coef_set_fields(coef, desc) + [
        ("sample", 96, model.pack_sample(sample)),
        ("lf_z0", 48, model.pack_complex(matched[0], 24)),
        ("lf_z1", 48, model.pack_complex(matched[1], 24)),
        ("lf_s0", 32, model.pack_complex(s0, 16)),
        ("lf_s1", 32, model.pack_complex(s1, 16)),
    ]
    return fields, matched, s0, s1


def feedback_fields(coef, desc, matched, s0, s1, con0, con1, paired, fb_en):
    desc = replace_desc(desc, paired=paired, con0=con0, con1=con1, fb_en=fb_en)
    words = arith.feedback(coef, matched, s0, s1, con0, con1, paired, fb_en)
    return model.feedback_coef_fields(coef) + [
        ("coef_desc", 46, desc),
        ("lf_z0", 48, model.pack_complex(matched[0], 24)),
        ("lf_z1", 48, model.pack_complex(matched[1], 24)),
        ("lf_s0", 32, model.pack_complex(s0, 16)),
        ("lf_s1", 32, model.pack_complex(s1, 16)),
        ("sb_word0", 32, words[0]),
        ("sb_word1", 32, words[1]),
    ]


def random_cov(rng, rank, magnitude):
    """Hermitian covariance of a few random directions, entries rounded and limited to 16 bits."""
    full = {}
    vectors = [[channel.gaussian(rng) for _ in range(4)] for _ in range(rank)]
    for i in range(4):
        for j in range(i + 1):
            total = sum(v[i] * v[j].conjugate() for v in vectors) * magnitude
            full[(i, j)] = (arith.sat(round(total.real), 16), arith.sat(round(total.imag), 16))
    for i in range(4):
        full[(i, i)] = (full[(i, i)][0], 0)
    return full


def random_complex(rng, width):
    return (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)),
            rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))


def rail_complex(rng, width):
    return (rng.choice((-(1 << (width - 1)), (1 << (width - 1)) - 1)),
            rng.choice((-(1 << (width - 1)), (1 << (width - 1)) - 1)))


def random_feedback_coef(rng, coef):
    """A copy of a coefficient set with a random g01, inverse norms, shifts and reliabilities."""
    changed = dict(coef)
    g00, g11, _ = coef["gram"]
    g01 = rail_complex(rng, 25) if rng.random() < 0.3 else random_complex(rng, 25)
    changed["gram"] = (g00, g11, g01)
    changed["norm"] = [(rng.choice((0, 65535, rng.randrange(65536))), rng.randrange(64))
                       for _ in range(2)]
    changed["rel_on"] = [rng.randrange(256) for _ in range(2)]
    changed["rel_off"] = [rng.randrange(256) for _ in range(2)]
    changed["cancel"] = [rng.randrange(2) for _ in range(2)]
    return changed


def random_channel(rng, magnitude):
    return [(arith.sat(round(z.real), 14), arith.sat(round(z.imag), 14))
            for z in (channel.gaussian(rng, magnitude * magnitude) for _ in range(4))]


def scaled_channel(direction, magnitude, rng, spread=0.0):
    """A channel along a given direction, with a little of another one added."""
    values = []
    for value in direction:
        z = value * magnitude + channel.gaussian(rng, (spread * magnitude) ** 2)
        values.append((arith.sat(round(z.real), 14), arith.sat(round(z.imag), 14)))
    return values


def random_hermitian(rng, diagonal, off_diagonal):
    """A Hermitian record that need not be positive definite."""
    cov = {}
    for i in range(4):
        for j in range(i):
            cov[(i, j)] = (arith.sat(round(rng.gauss(0, off_diagonal)), 16),
                           arith.sat(round(rng.gauss(0, off_diagonal)), 16))
        cov[(i, i)] = (arith.sat(round(abs(rng.gauss(0, diagonal))), 16), 0)
    return cov


def solver_conditions(cov, h0, h1, load, saturated, coef):
    """Names of the reasons for which a solver vector is degenerate."""
    names = []
    if saturated:
        names.append("limited record")
    if load == 0:
        names.append("load 0")
    if any(pivot <= 0 for pivot in coef["pivots"]):
        names.append("pivot <= 0")
    limits = []
    w0 = arith.whiten(h0, coef["factor"], coef["recip"], 7, limits)
    w1 = arith.whiten(h1, coef["factor"], coef["recip"], 7, limits)
    if any(limits):
        names.append("limited w")
    if arith.gram_limited(w0, w1):
        names.append("limited gram")
    if coef["tile_usable"]:
        g00, g11, _ = coef["gram"]
        _, operands = model.solver_operands(coef)
        for user, (gain, den) in enumerate(((g00, operands[0]), (g11, operands[1]))):
            if gain == 0:
                names.append("g_uu = 0")
            elif den <= 0:
                names.append("den <= 0")
            elif not coef["usable"][user]:
                names.append("negative row shift")
        if all(coef["usable"]):
            names.append("cancel %d%d" % tuple(coef["cancel"]))
    return names


def degenerate_candidate(rng, number):
    """Inputs of a solver vector that aim at one of the degenerate cases in turn."""
    con = (rng.randrange(4), rng.randrange(4))
    saturated = False
    # the weak collinear user, whose row shift is rarely negative, gets four tries in ten
    kind = (0, 1, 2, 3, 3, 3, 3, 4, 5, 6)[number % 10]
    direction = [channel.gaussian(rng) for _ in range(4)]
    if kind == 0:
        # not positive definite, with a small load
        cov = random_hermitian(rng, rng.choice((10, 100, 1000)), rng.choice((1000, 10000, 30000)))
        h0 = random_channel(rng, rng.choice((300, 3000)))
        h1 = random_channel(rng, rng.choice((300, 3000)))
        load = rng.choice((0, 1, 8))
    elif kind == 1:
        # rank-deficient record with LOAD 0
        cov = random_cov(rng, rng.randrange(0, 4), rng.choice((1, 30, 300, 3000)))
        h0 = random_channel(rng, rng.choice((1, 10, 300, 3000)))
        h1 = random_channel(rng, rng.choice((0, 1, 300, 3000)))
        load = 0
    elif kind == 2:
        # strong channels over a weak record limit w or the Gram values
        cov = random_cov(rng, 4, rng.choice((1, 3, 30)))
        h0 = random_channel(rng, rng.choice((2000, 5000, 8000)))
        h1 = random_channel(rng, rng.choice((0, 2000, 8000)))
        load = rng.choice((1, 2, 8, 39))
    elif kind == 3:
        # a weak user collinear with a strong one: den and the row shift at their limits
        cov = random_cov(rng, 4, rng.choice((1, 3, 30, 300)))
        strong = rng.choice((1000, 3000, 8000))
        weak = rng.choice((1, 2, 4, 8, 16, 32, 64))
        h0 = scaled_channel(direction, weak, rng, rng.choice((0.0, 0.001, 0.01)))
        h1 = scaled_channel(direction, strong, rng, rng.choice((0.0, 0.00001, 0.0001)))
        if rng.random() < 0.5:
            h0, h1 = h1, h0
        load = rng.choice((1, 8, 39))
    elif kind == 4:
        # a channel of almost nothing gives g_uu = 0
        cov = random_cov(rng, 4, rng.choice((300, 3000, 30000)))
        h0 = random_channel(rng, rng.choice((300, 3000)))
        h1 = random_channel(rng, rng.choice((0, 1, 2, 4)))
        if rng.random() < 0.5:
            h0, h1 = h1, h0
        load = rng.choice((8, 39, 65535))
    elif kind == 5:
        # a limited record flag on an ordinary tile
        cov = random_cov(rng, 4, rng.choice((30, 300, 3000)))
        h0 = random_channel(rng, 300)
        h1 = random_channel(rng, 300)
        load = rng.choice((0, 8, 39))
        saturated = True
    else:
        # ordinary paired tiles with every constellation, for the cancel flags
        cov = random_cov(rng, 4, rng.choice((30, 300, 3000)))
        h0 = random_channel(rng, rng.choice((100, 300, 1000, 3000)))
        h1 = random_channel(rng, rng.choice((100, 300, 1000, 3000)))
        load = rng.choice((8, 39))
    return cov, h0, h1, load, con, saturated


def random_gain(rng):
    return min((1 << 24) - 1, int(2 ** rng.uniform(0, 24.2)))


def random_gram(rng):
    """Gram values over the whole range, g01 mostly within |g01|^2 <= g00 g11."""
    g00 = rng.choice((0, 1, (1 << 24) - 1, random_gain(rng), random_gain(rng), random_gain(rng)))
    g11 = rng.choice((0, 1, (1 << 24) - 1, random_gain(rng), random_gain(rng), random_gain(rng)))
    pick = rng.random()
    if pick < 0.1:
        g01 = rail_complex(rng, 25)
    elif pick < 0.2:
        g01 = (0, 0)
    elif pick < 0.3:
        g01 = random_complex(rng, 25)
    else:
        bound = (g00 * g11) ** 0.5 * rng.choice((1.0, 0.999, 0.9, 0.5, 0.1, 0.01))
        angle = rng.uniform(0, 2 * math.pi)
        g01 = (arith.sat(round(bound * math.cos(angle)), 25),
               arith.sat(round(bound * math.sin(angle)), 25))
    return g00, g11, g01


def cov_store_stream(rng, count):
    """Tiles through the store with the model's history: a limited record is used once, not kept."""
    history = {}
    keys = [(sector, index) for sector in range(2) for index in (0, 1, 100, 209)]
    for number in range(count):
        sector, index = rng.choice(keys)
        k = rng.randrange(8)
        saturated = rng.random() < 0.25
        new = random_cov(rng, rng.randrange(1, 5), rng.choice((30, 3000, 30000)))
        key = (sector, index)
        valid = key in history
        cov = arith.smooth(history.get(key), new, k, valid)
        if saturated:
            history.pop(key, None)
        else:
            history[key] = cov
        desc = model.pack_desc({"slot": rng.randrange(16), "index": index, "sector": sector,
                                "pass": rng.randrange(8), "paired": rng.randrange(2),
                                "con0": rng.randrange(4), "con1": rng.randrange(4),
                                "fb_en": rng.randrange(2), "k": k, "load": rng.randrange(65536),
                                "seq": number % 32})
        yield [
            ("est_desc", 46, desc),
            ("est_cov", 256, model.pack_cov(new)),
            ("est_h0", 112, model.pack_complex_list(random_channel(rng, 3000), 14)),
            ("est_h1", 112, model.pack_complex_list(random_channel(rng, 3000), 14)),
            ("est_saturated", 1, int(saturated)),
            ("history_valid", 1, int(valid)),
            ("cs_cov", 256, model.pack_cov(cov)),
        ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model_units")
    args = parser.parse_args()
    rng = random.Random(SEED)
    writer = Writer(args.out)

    links = [(sector, index) for sector in range(2) for index in range(0, 210, 7)]
    tiles = stream_tiles(rng, 4, links)
    tiles += stream_tiles(rng, 2, links[:20], noise=False, interference=False, loads=(0, 1, 8))
    tiles += stream_tiles(rng, 2, links[:20], loads=(0, 65535, rng.randrange(65536)))

    # estimator
    for result in tiles:
        writer.add("estimator", estimator_fields(result.pilots, result.paired))
    for number in range(200):
        pilots = {beat: random_sample(rng, number % 4 != 3) for beat in model.PILOT_BEATS}
        writer.add("estimator", estimator_fields(pilots, number % 2))
    for value in ((-2048, -2048), (2047, 2047), (-2048, 2047), (0, 0)):
        for paired in (0, 1):
            pilots = {beat: [value] * 4 for beat in model.PILOT_BEATS}
            pilots[11] = [(-value[0] - 1, -value[1] - 1)] * 4
            writer.add("estimator", estimator_fields(pilots, paired))

    # rsqrt
    operands = [0, 1, 2, 3, (1 << 48) - 1]
    for shift in range(48):
        operands += [1 << shift, (1 << shift) - 1, (1 << shift) + 1]
    for _ in range(RANDOM_RSQRT):
        bits = rng.randrange(1, 49)
        operands.append(rng.getrandbits(bits) | (1 << (bits - 1)))
    for operand in operands:
        writer.add("rsqrt", rsqrt_fields(operand))

    # solver
    coefs = []
    for result in tiles:
        con = (result.con0, result.con1)
        fields, coef = solver_fields(result.cov, result.h0, result.h1, result.load, con,
                                     result.saturated)
        writer.add("solver", fields)
        writer.add("solver_steps", solver_step_fields(result.cov, result.h0, result.h1,
                                                      result.load, con, result.saturated, coef))
        coefs.append((coef, desc_of(result, rng), result))
    for number in range(200):
        cov = random_cov(rng, rng.randrange(1, 5), rng.choice((1, 30, 300, 3000, 30000)))
        h0 = random_channel(rng, rng.choice((10, 300, 3000, 8000)))
        h1 = random_channel(rng, rng.choice((10, 300, 3000, 8000))) if number % 3 else [(0, 0)] * 4
        load = rng.choice((0, 1, 8, 39, rng.randrange(65536)))
        con = (rng.randrange(4), rng.randrange(4))
        saturated = rng.random() < 0.05
        fields, coef = solver_fields(cov, h0, h1, load, con, saturated)
        writer.add("solver", fields)
        writer.add("solver_steps", solver_step_fields(cov, h0, h1, load, con, saturated, coef))

    # full-scale pilots, whose pivots need 34 bits
    for number in range(100):
        pilots = {beat: random_sample(rng, False) for beat in model.PILOT_BEATS}
        cov, h0, h1, saturated = arith.estimate(pilots, number % 4 == 3)
        load = rng.choice((0, 8, 65535))
        con = (rng.randrange(4), rng.randrange(4))
        fields, coef = solver_fields(cov, h0, h1, load, con, saturated)
        writer.add("solver_fullscale", fields)

    # degenerate tiles, DEGENERATE_EACH of every kind where the tries reach them
    counts = {}
    for number in range(DEGENERATE_TRIES):
        cov, h0, h1, load, con, saturated = degenerate_candidate(rng, number)
        coef = arith.solve(cov, h0, h1, load, con, saturated)
        names = solver_conditions(cov, h0, h1, load, saturated, coef)
        if not any(counts.get(name, 0) < DEGENERATE_EACH for name in names):
            continue
        for name in names:
            counts[name] = counts.get(name, 0) + 1
        fields, _ = solver_fields(cov, h0, h1, load, con, saturated)
        writer.add("solver_degenerate", fields)
        writer.add("solver_degenerate_steps", solver_step_fields(cov, h0, h1, load, con,
                                                                 saturated, coef))
    for name in sorted(counts):
        print("solver_degenerate %s: %d" % (name, counts[name]))

    # reliability codes of arbitrary Gram values
    for number in range(RANDOM_RELIABILITY):
        usable = [rng.random() < 0.9, rng.random() < 0.9]
        con = (rng.randrange(4), rng.randrange(4))
        writer.add("reliability", reliability_fields(random_gram(rng), usable, con))

    # covariance store: history kept, or dropped after a limited record
    for fields in cov_store_stream(rng, RANDOM_COV_STORE):
        writer.add("cov_store", fields)

    # lane and feedback on the tiles' own data
    for coef, desc, result in coefs:
        for res in result.res:
            fields, matched, s0, s1 = lane_fields(coef, desc, res["sample"])
            writer.add("lane", fields)
            for fb_en in (0, 1):
                writer.add("feedback", feedback_fields(
                    coef, desc, matched, s0, s1, result.con0, result.con1, result.paired, fb_en))
        for _ in range(2):
            sample = random_sample(rng, rng.random() < 0.8)
            fields, _, _, _ = lane_fields(coef, desc, sample)
            writer.add("lane", fields)

    # feedback on arbitrary lane outputs, the second half also with arbitrary g01 and scaling
    for number in range(RANDOM_FEEDBACK):
        coef, desc, result = rng.choice(coefs)
        if number >= RANDOM_FEEDBACK // 2:
            coef = random_feedback_coef(rng, coef)
        pick = rail_complex if rng.random() < 0.2 else random_complex
        matched = [pick(rng, 24), pick(rng, 24)]
        s0 = random_complex(rng, 16)
        s1 = (rng.randrange(-600, 600), rng.randrange(-600, 600))
        con0, con1, paired, fb_en = rng.randrange(4), rng.randrange(4), rng.randrange(2), rng.randrange(2)
        writer.add("feedback", feedback_fields(
            coef, desc, matched, s0, s1, con0, con1, paired, fb_en))

    writer.finish()
    for name in sorted(writer.lines):
        print("%s %d vectors" % (name, len(writer.lines[name])))


if __name__ == "__main__":
    main()
