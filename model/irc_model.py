import argparse
import os

import irc_arith as arith

TILE_BEATS = 12
PILOT_BEATS = (0, 3, 8, 11)
DATA_BEATS = (1, 2, 4, 5, 6, 7, 9, 10)
TILES_PER_SECTOR = 210
ANTENNAS = 4

ID_VALUE = 0x49524301
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_ERRORS = 0x000C
REG_BIST_CTRL = 0x0010
REG_BIST_STATUS = 0x0014
REG_LOAD = 0x0018
REG_FIRST = 0x001C
FIRST_WIDTH = 6
FIRST_UNPAIRED_SHIFT = 8
REG_TABLE = 0x1000
COUNTER_LIMIT = 255

FACTOR_ORDER = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]

DESC_FIELDS = [
    ("slot", 4), ("index", 8), ("sector", 1), ("pass", 3), ("paired", 1), ("con0", 2),
    ("con1", 2), ("fb_en", 1), ("k", 3), ("load", 16), ("seq", 5),
]


# packing

def field(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = field(value, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_list(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= field(value, width) << (width * position)
    return word


def pack_complex(z, width):
    return field(z[0], width) | (field(z[1], width) << width)


def pack_complex_list(values, width):
    return pack_list([pack_complex(z, width) for z in values], 2 * width)


def unpack_complex_list(word, width, count):
    values = []
    for position in range(count):
        part = word >> (2 * width * position)
        values.append((signed(part, width), signed(part >> width, width)))
    return values


def pack_sample(sample):
    return pack_complex_list(sample, 12)


def unpack_sample(data):
    return unpack_complex_list(data, 12, ANTENNAS)


def pack_pilots(pilots):
    return pack_list([pack_sample(pilots[beat]) for beat in PILOT_BEATS], 96)


def pack_cov(cov):
    return pack_list(arith.cov_to_words(cov), 64)


def unpack_cov(word):
    return arith.words_to_cov([field(word >> (64 * bank), 64) for bank in range(4)])


def pack_desc(values):
    word = 0
    position = 0
    for name, width in DESC_FIELDS:
        word |= field(values.get(name, 0), width) << position
        position += width
    return word


def coef_fields(coef):
    """Coefficient set as (port name, width, value) in the port order of the solver's output set."""
    factor = [coef["factor"][key] for key in FACTOR_ORDER]
    return [
        ("coef_factor", 192, pack_complex_list(factor, 16)),
        ("coef_recip_y", 64, pack_list([y for y, _ in coef["recip"]], 16)),
        ("coef_recip_k", 20, pack_list([k for _, k in coef["recip"]], 5)),
        ("coef_w0", 144, pack_complex_list(coef["w0"], 18)),
        ("coef_w1", 144, pack_complex_list(coef["w1"], 18)),
        ("coef_m00", 16, field(coef["m00"], 16)),
        ("coef_m01", 32, pack_complex(coef["m01"], 16)),
        ("coef_t0", 6, coef["t0"]),
        ("coef_m11", 16, field(coef["m11"], 16)),
        ("coef_m10", 32, pack_complex(coef["m10"], 16)),
        ("coef_t1", 6, coef["t1"]),
        ("coef_norm_n", 32, pack_list([n for n, _ in coef["norm"]], 16)),
        ("coef_norm_v", 12, pack_list([v for _, v in coef["norm"]], 6)),
        ("coef_rel_on", 16, pack_list(coef["rel_on"], 8)),
        ("coef_rel_off", 16, pack_list(coef["rel_off"], 8)),
        ("coef_cancel", 2, pack_list(coef["cancel"], 1)),
    ]


def feedback_coef_fields(coef):
    """The part of the coefficient set that the feedback unit keeps, coef_g01 in place of w0, w1."""
    fields = []
    for name, width, value in coef_fields(coef):
        if name == "coef_w0":
            fields.append(("coef_g01", 50, pack_complex(coef["gram"][2], 25)))
        elif name != "coef_w1":
            fields.append((name, width, value))
    return fields


def concat(fields):
    """Verilog-style concatenation: the first field lands in the most significant bits."""
    word = 0
    total = 0
    for _, width, value in fields:
        if value < 0 or value >> width:
            raise ValueError("field does not fit its width")
        word = (word << width) | value
        total += width
    return word, total


def hex_line(fields):
    word, total = concat(fields)
    return "%0*x" % ((total + 3) // 4, word)


def symbol_word(words):
    return words[0] | (words[1] << 32)


# tile processing

def solver_operands(coef):
    """The rsqrt operands of a tile before the floor: the pivots, then den0, den1, g00 and g11."""
    g00, g11, g01 = coef["gram"]
    g01_power = g01[0] * g01[0] + g01[1] * g01[1]
    den0 = g00 * (g11 + 16) - g01_power
    den1 = g11 * (g00 + 16) - g01_power
    return coef["pivots"], [den0, den1, g00, g11]


class TileResult:
    def __init__(self, tile, seq):
        self.tag = tile["tag"]
        self.sector = tile["sector"]
        self.index = tile["index"]
        self.paired = tile["paired"]
        self.con0 = tile["con0"]
        self.con1 = tile["con1"]
        self.fb_en = tile["fb_en"]
        self.k = tile["k"]
        self.load = tile["load"]
        self.seq = seq
        self.beats = tile["beats"]
        self.input_position = tile["position"]


class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.fb_en = 1
        self.k = 2
        self.load = 8
        self.drop_paired = 0
        self.drop_unpaired = 0
        self.table = [0] * 512
        self.history = {}
        self.errors = [0, 0, 0]
        self.tiles_out = 0
        self.bist_pending = False
        self.bist_status = 0
        self.open = None
        self.seq = 0
        self.beats_accepted = 0
        self.clears = 0

    # registers

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
            self.fb_en = (data >> 1) & 1
            self.k = (data >> 4) & 7
            if (data >> 8) & 1:
                self.clear_history()
        elif address == REG_ERRORS:
            for number in range(3):
                if (data >> (8 * number)) & 0xFF:
                    self.errors[number] = 0
        elif address == REG_BIST_CTRL:
            if data & 1:
                self.start_bist()
        elif address == REG_LOAD:
            self.load = data & 0xFFFF
        elif address == REG_FIRST:
            self.drop_paired = signed(data, FIRST_WIDTH)
            self.drop_unpaired = signed(data >> FIRST_UNPAIRED_SHIFT, FIRST_WIDTH)
        elif REG_TABLE <= address < REG_TABLE + 0x800 and address % 4 == 0:
            entry = (address - REG_TABLE) // 4
            if entry % 256 < TILES_PER_SECTOR:
                self.table[entry] = data & 0x1F

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.enable | (self.fb_en << 1) | (self.k << 4)
        if address == REG_STATUS:
            return (self.tiles_out & 0xFFFF) | (int(self.open is not None) << 16) | (
                int(self.bist_pending) << 17)
        if address == REG_ERRORS:
            return self.errors[0] | (self.errors[1] << 8) | (self.errors[2] << 16)
        if address == REG_BIST_STATUS:
            return self.bist_status
        if address == REG_LOAD:
            return self.load
        if address == REG_FIRST:
            return field(self.drop_paired, FIRST_WIDTH) | (
                field(self.drop_unpaired, FIRST_WIDTH) << FIRST_UNPAIRED_SHIFT)
        if REG_TABLE <= address < REG_TABLE + 0x800 and address % 4 == 0:
            return self.table[(address - REG_TABLE) // 4]
        return 0

    def count(self, number):
        self.errors[number] = min(COUNTER_LIMIT, self.errors[number] + 1)

    def clear_history(self):
        self.history = {}
        self.clears += 1

    # bist

    def start_bist(self):
        if self.bist_pending:
            return
        self.bist_pending = True
        self.bist_status = 0
        if self.open is None:
            self.run_bist()

    def run_bist(self):
        self.bist_pending = False
        self.bist_status = 0b11
        self.history = {}

    def timeout(self):
        if self.bist_pending and self.open is not None:
            self.open = None
            self.count(2)
            self.run_bist()

    # framing

    def open_tile(self, tag):
        sector = (tag >> 8) & 1
        index = tag & 0xFF
        entry = self.table[256 * sector + index] if index < TILES_PER_SECTOR else 0
        if index >= TILES_PER_SECTOR:
            self.count(1)
        self.open = {
            "tag": tag,
            "sector": sector,
            "index": index,
            "pass": tag >> 9,
            "paired": entry & 1,
            "con0": (entry >> 1) & 3,
            "con1": (entry >> 3) & 3,
            "fb_en": self.fb_en,
            "k": self.k,
            "load": self.load,
            "beats": [],
            "position": self.beats_accepted,
        }

    def accept(self, tag, data):
        """One accepted beat; returns the TileResult of a tile it completes, else None."""
        if self.open is not None and self.open["tag"] != tag:
            self.open = None
            self.count(0)
        if self.open is None:
            self.open_tile(tag)
        self.beats_accepted += 1
        tile = self.open
        tile["beats"].append(data)
        if len(tile["beats"]) < TILE_BEATS:
            return None
        self.open = None
        result = None
        if tile["index"] < TILES_PER_SECTOR:
            result = self.process(tile)
        if self.bist_pending:
            self.run_bist()
        return result

    # datapath

    def process(self, tile):
        result = TileResult(tile, self.seq)
        self.seq = (self.seq + 1) % 32
        self.tiles_out = (self.tiles_out + 1) % 65536

        samples = [unpack_sample(data) for data in tile["beats"]]
        pilots = {beat: samples[beat] for beat in PILOT_BEATS}
        cov_new, h0, h1, saturated = arith.estimate(pilots, tile["paired"])
        key = (tile["sector"], tile["index"])
        valid = key in self.history
        cov = arith.smooth(self.history.get(key), cov_new, tile["k"], valid)

        # at k 0 the smoothing returns R_new, so such a tile is without history too. The RTL reads
        # FIRST when the solver starts the tile; the model takes it at the tile's last beat, in
        # input order, which is one of the outcomes that the interface allows.
        fresh = not valid or tile["k"] == 0
        drop = 0
        if fresh:
            drop = self.drop_paired if tile["paired"] else self.drop_unpaired

        # a limited record is used once and not kept, so the next slot starts from its own record
        if saturated:
            self.history.pop(key, None)
        else:
            self.history[key] = cov
        coef = arith.solve(cov, h0, h1, tile["load"], (tile["con0"], tile["con1"]), saturated, drop)
        pivots, operands = solver_operands(coef)

        result.pilots = pilots
        result.cov_new = cov_new
        result.cov = cov
        result.history_valid = valid
        result.fresh = fresh
        result.drop = drop
        result.saturated = saturated
        result.h0 = h0
        result.h1 = h1
        result.coef = coef
        result.pivots = pivots
        result.operands = operands
        result.res = []
        result.out = []
        result.out_alt = []
        for number, beat in enumerate(DATA_BEATS):
            sample = samples[beat]
            matched, s0, s1 = arith.lane(coef, sample)
            args = (coef, matched, s0, s1, tile["con0"], tile["con1"], tile["paired"])
            words = arith.feedback(*args, tile["fb_en"])
            words_alt = arith.feedback(*args, 1 - tile["fb_en"])
            result.res.append({
                "re": number,
                "sample": sample,
                "z0": matched[0],
                "z1": matched[1],
                "s0": s0,
                "s1": s1,
                "words": words,
                "words_alt": words_alt,
            })
            result.out.append((tile["tag"], symbol_word(words)))
            result.out_alt.append((tile["tag"], symbol_word(words_alt)))
        return result

    # event stream

    def run(self, events):
        """Events in testbench order; returns the TileResults in output order.

        Events are ("beat", tag, data) for an accepted beat, ("write", address, data), ("clear",)
        for a history clear, ("bist",), ("timeout",) and ("reset",). Timing is not modelled, so
        an event applies to every tile whose beat 0 comes after it.
        """
        results = []
        for event in events:
            kind = event[0]
            if kind == "beat":
                result = self.accept(event[1], event[2])
                if result is not None:
                    results.append(result)
            elif kind == "write":
                self.write(event[1], event[2])
            elif kind == "clear":
                self.clear_history()
            elif kind == "bist":
                self.start_bist()
            elif kind == "timeout":
                self.timeout()
            elif kind == "reset":
                self.reset()
            else:
                raise ValueError("unknown event %r" % (kind,))
        return results


def coef_dump(result):
    """Readable coefficient set of one tile and the lane and feedback values of its REs."""
    lines = ["tile %d seq %d tag %03x sector %d index %d paired %d con %d %d fb_en %d k %d load %d "
             "history %d fresh %d drop %d" % (
                 result.input_position // TILE_BEATS, result.seq, result.tag, result.sector,
                 result.index, result.paired, result.con0, result.con1, result.fb_en, result.k,
                 result.load, result.history_valid, result.fresh, result.drop)]
    lines.append("  cs_cov %064x" % pack_cov(result.cov))
    lines.append("  cs_h0 %028x" % pack_complex_list(result.h0, 14))
    lines.append("  cs_h1 %028x" % pack_complex_list(result.h1, 14))
    gram = ("coef_g01", 50, pack_complex(result.coef["gram"][2], 25))
    for name, width, value in coef_fields(result.coef) + [gram]:
        lines.append("  %s %0*x" % (name, (width + 3) // 4, value))
    for res in result.res:
        values = (res["re"], pack_complex(res["z0"], 24), pack_complex(res["z1"], 24),
                  pack_complex(res["s0"], 16), pack_complex(res["s1"], 16)) + tuple(res["words"])
        lines.append("  re %d lf_z0 %012x lf_z1 %012x lf_s0 %08x lf_s1 %08x sb_word0 %08x "
                     "sb_word1 %08x" % values)
    return "\n".join(lines)


def read_case(directory):
    """Events of a case folder: its register writes, then its beats with any history clear and
    the writes of writes.hex."""
    meta = {}
    with open(os.path.join(directory, "meta.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            meta[key] = value
    events = []
    with open(os.path.join(directory, "cfg.hex")) as handle:
        for line in handle:
            address, data = line.split()
            events.append(("write", int(address, 16), int(data, 16)))
    clear_beat = int(meta.get("clear_before_beat", -1))
    writes = {}
    path = os.path.join(directory, "writes.hex")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                beat, address, data = (int(value, 16) for value in line.split())
                writes.setdefault(beat, []).append(("write", address, data))
    with open(os.path.join(directory, "in.hex")) as handle:
        for number, line in enumerate(handle):
            if number == clear_beat:
                events.append(("clear",))
            events += writes.get(number, [])
            word = int(line, 16)
            events.append(("beat", word >> 96, word & ((1 << 96) - 1)))
    return events


def main():
    parser = argparse.ArgumentParser(description="coefficient sets and RE values of a case")
    parser.add_argument("case", help="case folder, such as tests/cases/short")
    parser.add_argument("--tiles", type=int, default=0, help="dump only the first N tiles")
    args = parser.parse_args()
    results = Block().run(read_case(args.case))
    if args.tiles:
        results = results[:args.tiles]
    for result in results:
        print(coef_dump(result))


if __name__ == "__main__":
    main()
