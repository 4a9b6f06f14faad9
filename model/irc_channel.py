import math

import irc_arith as arith
import irc_model as model

USER_LEVEL = 300.0
INTERFERER_LEVEL = 250.0
NOISE_LEVEL = 50.0
DRIFT = 0.05

# per-axis levels of unit mean power, by constellation code
AXIS_LEVELS = {
    0: [-1, 1],
    1: [-3, -1, 1, 3],
    2: [-7, -5, -3, -1, 1, 3, 5, 7],
    3: [-7, -5, -3, -1, 1, 3, 5, 7],
}
AXIS_SCALE = {0: 1 / math.sqrt(2), 1: 1 / math.sqrt(10), 2: 1 / math.sqrt(42), 3: 1 / math.sqrt(42)}


def gaussian(rng, power=1.0):
    sigma = math.sqrt(power / 2)
    return complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def random_symbol(rng, constellation):
    """Returns (complex value of unit mean power, (I level, Q level) as odd integers)."""
    levels = AXIS_LEVELS[constellation]
    i = rng.choice(levels)
    q = rng.choice(levels)
    return complex(i, q) * AXIS_SCALE[constellation], (i, q)


def quantize(z):
    return (arith.sat(round(z.real), 12), arith.sat(round(z.imag), 12))


class Link:
    """Channels of one (sector, index): both users and the interferer, per antenna."""

    def __init__(self, rng):
        self.users = [[gaussian(rng) for _ in range(4)] for _ in range(2)]
        self.interferer = [gaussian(rng) for _ in range(4)]

    def drift(self, rng, amount=DRIFT):
        keep = math.sqrt(1 - amount * amount)
        for channel in self.users + [self.interferer]:
            for a in range(4):
                channel[a] = keep * channel[a] + amount * gaussian(rng)


def make_tile(rng, link, paired, con0, con1, noise=NOISE_LEVEL, interference=INTERFERER_LEVEL,
              level=USER_LEVEL):
    """Returns (12 beats as 96-bit smp_data words, 8 transmitted (user 0, user 1) level pairs)."""
    beats = []
    sent = []
    for beat in range(model.TILE_BEATS):
        if beat in model.PILOT_BEATS:
            if paired:
                symbols = [1.0, 0.0] if beat in (0, 11) else [0.0, 1.0]
            else:
                symbols = [1.0, 0.0]
        else:
            s0, levels0 = random_symbol(rng, con0)
            if paired:
                s1, levels1 = random_symbol(rng, con1)
            else:
                s1, levels1 = 0.0, None
            symbols = [s0, s1]
            sent.append((levels0, levels1))
        q = (rng.choice((1, -1)) + 1j * rng.choice((1, -1))) / math.sqrt(2)
        sample = []
        for a in range(4):
            z = level * (link.users[0][a] * symbols[0] + link.users[1][a] * symbols[1])
            z += interference * link.interferer[a] * q
            if noise:
                z += gaussian(rng, noise * noise)
            sample.append(quantize(z))
        beats.append(model.pack_sample(sample))
    return beats, sent


def entry_value(paired, con0, con1):
    return (paired & 1) | ((con0 & 3) << 1) | ((con1 & 3) << 3)


def tag_value(sector, index, passing=0):
    return (index & 0xFF) | ((sector & 1) << 8) | ((passing & 7) << 9)
