#!/usr/bin/env python3
import argparse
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

FORMAT = """\
Unit test vectors of BRAGA-IRC, written by model/gen_units.py from the reference model.

Each .hex file has one vector a line, for $readmemh. A line is one hex word that holds the fields
below as a Verilog concatenation {first, second, ...}, so the first field is in the most
significant bits. Each field has the packing of its port (complex values {im, re} with re in the
low bits, arrays with element 0 in the lowest bits, covariance in COV_ORDER bank words).
The bit ranges are those of the whole line word. solver_steps.hex holds intermediate values of
the solver vectors for debugging: the four pivots before the floor (40-bit signed each, pivot j at
[40j+39:40j] of the field), the Gram values and both determinants before the floor (51-bit signed).
solver_fullscale.hex has the layout of solver.hex, with the covariance and channels of pilots at
the 12-bit rails; some of its pivots fall below -2^32, so they need a 34-bit signed register.
In rsqrt.hex 1/sqrt(operand) ~= y * 2^(k - 38), and operand 0 is taken as 1. lane.hex carries
the whole coefficient set of its tile, coef_desc included. feedback.hex carries the same set with
coef_g01 (the Gram entry g01, complex 25-bit) in place of coef_w0 and coef_w1; paired, con0, con1
and fb_en of the feedback come from its coef_desc. Some feedback vectors have a random g01, inverse
norm and shift in place of the tile's own, to reach the limits of the cancellation and scaling.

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
    cov, h0, h1 = arith.estimate(pilots, paired)
    return [
        ("pil_data", 384, model.pack_pilots(pilots)),
        ("paired", 1, paired),
        ("est_cov", 256, model.pack_cov(cov)),
        ("est_h0", 112, model.pack_complex_list(h0, 14)),
        ("est_h1", 112, model.pack_complex_list(h1, 14)),
    ]


def rsqrt_fields(operand):
    y, k = arith.rsqrt(operand)
    return [("operand", 48, operand), ("y", 16, y), ("k", 5, k)]


def solver_fields(cov, h0, h1, load):
    coef = arith.solve(cov, h0, h1, load)
    inputs = [
        ("cs_cov", 256, model.pack_cov(cov)),
        ("cs_h0", 112, model.pack_complex_list(h0, 14)),
        ("cs_h1", 112, model.pack_complex_list(h1, 14)),
        ("load", 16, load),
    ]
    return inputs + model.coef_fields(coef), coef


def solver_step_fields(cov, h0, h1, load, coef):
    pivots, operands = model.solver_operands(cov, load, coef)
    g00, g11, g01 = coef["gram"]
    return [
        ("cs_cov", 256, model.pack_cov(cov)),
        ("cs_h0", 112, model.pack_complex_list(h0, 14)),
        ("cs_h1", 112, model.pack_complex_list(h1, 14)),
        ("load", 16, load),
        ("pivot", 160, model.pack_list(pivots, 40)),
        ("g00", 24, g00),
        ("g11", 24, g11),
        ("g01", 50, model.pack_complex(g01, 25)),
        ("den0", 51, model.field(operands[0], 51)),
        ("den1", 51, model.field(operands[1], 51)),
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
    return changed


def random_channel(rng, magnitude):
    return [(arith.sat(round(z.real), 14), arith.sat(round(z.imag), 14))
            for z in (channel.gaussian(rng, magnitude * magnitude) for _ in range(4))]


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
        fields, coef = solver_fields(result.cov, result.h0, result.h1, result.load)
        writer.add("solver", fields)
        writer.add("solver_steps", solver_step_fields(result.cov, result.h0, result.h1,
                                                      result.load, coef))
        coefs.append((coef, desc_of(result, rng), result))
    for number in range(200):
        cov = random_cov(rng, rng.randrange(1, 5), rng.choice((1, 30, 300, 3000, 30000)))
        h0 = random_channel(rng, rng.choice((10, 300, 3000, 8000)))
        h1 = random_channel(rng, rng.choice((10, 300, 3000, 8000))) if number % 3 else [(0, 0)] * 4
        load = rng.choice((0, 1, 8, 39, rng.randrange(65536)))
        fields, coef = solver_fields(cov, h0, h1, load)
        writer.add("solver", fields)
        writer.add("solver_steps", solver_step_fields(cov, h0, h1, load, coef))

    # full-scale pilots, whose pivots need 34 bits
    for number in range(100):
        pilots = {beat: random_sample(rng, False) for beat in model.PILOT_BEATS}
        cov, h0, h1 = arith.estimate(pilots, number % 4 == 3)
        load = rng.choice((0, 8, 65535))
        fields, coef = solver_fields(cov, h0, h1, load)
        writer.add("solver_fullscale", fields)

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
