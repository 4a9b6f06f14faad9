#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import irc_arith as arith  # noqa: E402
import irc_channel as channel  # noqa: E402
import irc_model as model  # noqa: E402

SLOTS = 32
SLOTS_QAM64 = 16
SETTLED = 8
FIRST_SLOT_LOADS = (1, 8, 39, 78)
FIRST_SLOT_SEEDS = 64
VALIDITY_SEEDS = 64
LATER_SEEDS = 16
LATER_SLOTS = 6
JOBS = 4

# the specification's FIRST drops, paired and unpaired in codes, at LOAD of once and twice the noise
DROPS = {39: (18, 4), 78: (8, -6)}

# the interferer of the validity points: none, and 6 dB below the workload's
VALIDITY_INTERFERENCE = (0.0, channel.INTERFERER_LEVEL / 2)

# requirements: measured SINR within 1 dB of the reported one in every group of at least 400 REs
# after the first slot, and a mean gain of each user and setting of at least 0.95 after the first
# slot and 0.93 in it
SINR_BOUND_DB = 1.0
MIN_COUNT = 400
GAIN_LIMIT = 0.95
GAIN_LIMIT_FIRST = 0.93

CORRELATION_EDGES = (0.5, 0.7, 0.9)
CORRELATION_LABELS = ("< 0.5", "0.5-0.7", "0.7-0.9", ">= 0.9")
CODE_BIN = 8
CONSTELLATION_NAMES = {1: "16-QAM", 2: "64-QAM"}


def soft_value(word):
    return complex(model.signed(word, 12), model.signed(word >> 12, 12)) / 256


def code_sinr(code):
    return 10 ** ((code - arith.CODE_ZERO_DB) / 40)


def correlation_bin(coef):
    g00, g11, g01 = coef["gram"]
    if not (g00 and g11):
        return 0
    correlation = (g01[0] * g01[0] + g01[1] * g01[1]) / (g00 * g11)
    return sum(1 for edge in CORRELATION_EDGES if correlation >= edge)


class Tally:
    """Sums over a set of REs: count, symbol errors, sent power, error power, projection on the
    sent point, the reported error power (the sum of 1 / SINR of each RE's code) and the code sum,
    the last two also for the codes before the FIRST drop, which are counted by code as well."""

    def __init__(self):
        self.count = 0
        self.errors = 0
        self.sent = 0.0
        self.error = 0.0
        self.projection = 0.0
        self.reported = 0.0
        self.reported_before = 0.0
        self.code_sum = 0
        self.code_before_sum = 0
        self.codes_before = [0] * 256

    def add(self, value, point, decision_error, code, code_before):
        self.count += 1
        self.errors += decision_error
        self.sent += abs(point) ** 2
        self.error += abs(value - point) ** 2
        self.projection += (value * point.conjugate()).real
        self.reported += 1 / code_sinr(code)
        self.reported_before += 1 / code_sinr(code_before)
        self.code_sum += code
        self.code_before_sum += code_before
        self.codes_before[code_before] += 1

    def include(self, other):
        self.count += other.count
        self.errors += other.errors
        self.sent += other.sent
        self.error += other.error
        self.projection += other.projection
        self.reported += other.reported
        self.reported_before += other.reported_before
        self.code_sum += other.code_sum
        self.code_before_sum += other.code_before_sum
        for code, count in enumerate(other.codes_before):
            self.codes_before[code] += count

    def measured_db(self):
        return 10 * math.log10(self.sent / self.error)

    def reported_db(self):
        return -10 * math.log10(self.reported / self.count)

    def reported_before_db(self):
        return -10 * math.log10(self.reported_before / self.count)

    def mean_code_db(self):
        return (self.code_sum / self.count - arith.CODE_ZERO_DB) / 4

    def mean_code_before_db(self):
        return (self.code_before_sum / self.count - arith.CODE_ZERO_DB) / 4

    def reported_with_drop_db(self, drop):
        """Reported SINR had every code taken the given drop, from the codes before it."""
        total = sum(count / code_sinr(arith.drop_code(code, drop))
                    for code, count in enumerate(self.codes_before) if count)
        return -10 * math.log10(total / self.count)

    def gain(self):
        return self.projection / self.sent


def tally(case, results, slot_tiles):
    """Tallies keyed by (slot, fb_en, user, correlation bin, code bin); unusable users are left out
    and counted apart."""
    table = {}
    unusable = 0
    for number, (result, sent) in enumerate(zip(results, case.sent)):
        slot = number // slot_tiles
        correlation = correlation_bin(result.coef)
        for fb_en, outputs in ((result.fb_en, result.out), (1 - result.fb_en, result.out_alt)):
            for re, (_, word) in enumerate(outputs):
                for user in range(1 + sent["paired"]):
                    if not result.coef["usable"][user]:
                        unusable += 1
                        continue
                    part = (word >> (32 * user)) & 0xFFFFFFFF
                    code = part >> 24
                    con = sent["con"][user]
                    levels = sent["sent"][re][user]
                    value = soft_value(part)
                    point = complex(*levels) * channel.AXIS_SCALE[con]
                    decision = arith.slice_symbol((round(256 * value.real), round(256 * value.imag)), con)
                    expected = tuple(arith.SLICER[con][1][channel.AXIS_LEVELS[con].index(level)]
                                     for level in levels)
                    coef = result.coef
                    cancelled = fb_en and coef["cancel"][user]
                    code_before = coef["rel_on_before_drop" if cancelled else "rel_off_before_drop"][user]
                    if arith.drop_code(code_before, coef["drop"]) != code:
                        raise ValueError("tile %03x user %d: code %d is not %d with the drop %d" % (
                            result.tag, user, code, code_before, coef["drop"]))
                    key = (slot, fb_en, user, correlation, (code - arith.CODE_ZERO_DB) // CODE_BIN)
                    table.setdefault(key, Tally()).add(value, point, decision != expected, code,
                                                       code_before)
    return table, unusable


def merge(table, **match):
    """One tally over every key whose fields lie in the given sets (slot, fb_en, user, ...)."""
    names = ("slot", "fb_en", "user", "correlation", "code")
    total = Tally()
    for key, entry in table.items():
        fields = dict(zip(names, key))
        if all(fields[name] in values for name, values in match.items()):
            total.include(entry)
    return total


def code_range(code_bin):
    low = code_bin * CODE_BIN * 0.25
    return "%+.0f to %+.0f dB" % (low, low + CODE_BIN * 0.25)


def group_rows(table, slots, label, misses, judged=True):
    """Group lines by setting, correlation and code bin; groups under MIN_COUNT are listed without
    a verdict, and codes 0 and 255, which stand for every SINR beyond them, are left out. Groups
    that are not judged read within or over and add no miss."""
    lines = ["%-10s %-8s %-16s %7s %9s %9s %7s %6s  %s" % (
        "feedback", "corr", "code", "REs", "reported", "measured", "diff", "gain", "verdict")]
    codes = sorted({key[4] for key in table})
    for fb_en in (0, 1):
        for correlation, correlation_label in enumerate(CORRELATION_LABELS):
            for code_bin in codes:
                entry = merge(table, slot=slots, fb_en={fb_en}, correlation={correlation}, code={code_bin})
                if not entry.count:
                    continue
                low = arith.CODE_ZERO_DB + code_bin * CODE_BIN
                if low <= 0 or low + CODE_BIN > 255:
                    continue
                difference = entry.measured_db() - entry.reported_db()
                if entry.count < MIN_COUNT:
                    verdict = "few"
                elif abs(difference) <= SINR_BOUND_DB:
                    verdict = "pass" if judged else "within"
                elif not judged:
                    verdict = "over"
                else:
                    verdict = "MISS"
                    misses.append("%s, feedback %s, correlation %s, code %s: measured %.2f dB against "
                                  "reported %.2f dB over %d REs" % (
                                      label, "on" if fb_en else "off", correlation_label,
                                      code_range(code_bin), entry.measured_db(), entry.reported_db(),
                                      entry.count))
                lines.append("%-10s %-8s %-16s %7d %9.2f %9.2f %+7.2f %6.3f  %s" % (
                    "on" if fb_en else "off", correlation_label, code_range(code_bin), entry.count,
                    entry.reported_db(), entry.measured_db(), difference, entry.gain(), verdict))
    return lines


def summary_rows(table, rows):
    lines = ["%-26s %9s %9s %9s %9s %9s %9s" % (
        "slots", "SER off", "SER on", "rep off", "meas off", "rep on", "meas on")]
    for label, slots in rows:
        off = merge(table, slot=slots, fb_en={0})
        on = merge(table, slot=slots, fb_en={1})
        lines.append("%-26s %9.4f %9.4f %9.2f %9.2f %9.2f %9.2f" % (
            label, off.errors / off.count, on.errors / on.count, off.reported_db(), off.measured_db(),
            on.reported_db(), on.measured_db()))
    return lines


def gain_rows(table, label, slots, misses, limit):
    lines = []
    for fb_en in (0, 1):
        for user in (0, 1):
            entry = merge(table, slot=slots, fb_en={fb_en}, user={user})
            verdict = "pass" if entry.gain() >= limit else "MISS"
            if verdict == "MISS":
                misses.append("%s, feedback %s, user %d: gain %.3f under %.2f" % (
                    label, "on" if fb_en else "off", user, entry.gain(), limit))
            lines.append("%-30s %-8s %4d %8d %7.3f %6.2f  %s" % (
                label, "on" if fb_en else "off", user, entry.count, entry.gain(), limit, verdict))
    return lines


def run(slots, constellation=1, load=gen_cases.NOISE_LOAD, first=None, paired=1,
        seed=gen_cases.WORKLOAD_SEED, interference=channel.INTERFERER_LEVEL):
    case = gen_cases.workload_case(slots=slots, constellation=constellation, load=load, paired=paired,
                                   seed=seed, first=first, interference=interference)
    _, results = case.run()
    slot_tiles = 2 * model.TILES_PER_SECTOR
    for number, result in enumerate(results):
        if result.fresh != (number < slot_tiles):
            raise ValueError("tile %d of seed %d: without history %d" % (number, seed, result.fresh))
    return case, tally(case, results, slot_tiles)


def run_job(job):
    """One workload run in a worker process; with by_slot, only a tally of each slot and setting
    is returned."""
    options = dict(job)
    by_slot = options.pop("by_slot", False)
    case, (table, unusable) = run(**options)
    if not by_slot:
        return case.load, table, unusable
    slots = {}
    for key, entry in table.items():
        slots.setdefault(key[:2], Tally()).include(entry)
    return case.load, slots, unusable


def first_register(drops, load):
    return gen_cases.first_value(*drops.get(load, (0, 0)))


def spread(values):
    mean = sum(values) / len(values)
    return math.sqrt(sum((value - mean) ** 2 for value in values) / (len(values) - 1))


def pooled(runs, slot, fb_en):
    total = Tally()
    for slots, _ in runs:
        total.include(slots[(slot, fb_en)])
    return total


def first_slot_rows(pool, drops, misses):
    """First slot of each seed's run with the specification's FIRST, pooled: reported before and
    after the drop and as the plain mean code, measured, and the spread of one slot."""
    lines = ["%-5s %-9s %5s %-8s %7s %7s %7s %7s %7s %7s %8s %7s %6s %5s  %s" % (
        "LOAD", "tiles", "drop", "feedback", "REs", "SER", "before", "mean", "after", "mean", "measured",
        "diff", "sd", "best", "verdict")]
    for load in sorted(drops):
        for paired in (1, 0):
            runs = pool[(load, paired)]
            drop = drops[load][0 if paired else 1]
            kind = "paired" if paired else "unpaired"
            tallies = [pooled(runs, 0, fb_en) for fb_en in (0, 1)]
            best = min(range(-32, 32), key=lambda value: (max(
                abs(entry.reported_with_drop_db(value) - entry.measured_db()) for entry in tallies), abs(value)))
            for fb_en, entry in enumerate(tallies):
                difference = entry.reported_db() - entry.measured_db()
                single = spread([slots[(0, fb_en)].reported_db() - slots[(0, fb_en)].measured_db()
                                 for slots, _ in runs])
                verdict = "pass" if abs(difference) <= SINR_BOUND_DB else "MISS"
                if verdict == "MISS":
                    misses.append("first slot, LOAD %d, %s, feedback %s: reported %.2f dB after a drop of "
                                  "%d against measured %.2f dB over %d REs" % (
                                      load, kind, "on" if fb_en else "off", entry.reported_db(), drop,
                                      entry.measured_db(), entry.count))
                lines.append("%-5d %-9s %5d %-8s %7d %7.4f %7.2f %7.2f %7.2f %7.2f %8.2f %+7.2f %6.2f %5d  %s" % (
                    load, kind, drop, "on" if fb_en else "off", entry.count, entry.errors / entry.count,
                    entry.reported_before_db(), entry.mean_code_before_db(), entry.reported_db(),
                    entry.mean_code_db(), entry.measured_db(), difference, single, best, verdict))
    return lines


def validity_rows(pool, drops):
    lines = ["%-11s %-5s %-9s %5s %-8s %7s %7s %7s %8s %7s %6s" % (
        "interferer", "LOAD", "tiles", "drop", "feedback", "REs", "before", "after", "measured", "diff", "sd")]
    for interference in VALIDITY_INTERFERENCE:
        for load in sorted(drops):
            for paired in (1, 0):
                runs = pool[(interference, load, paired)]
                for fb_en in (0, 1):
                    entry = pooled(runs, 0, fb_en)
                    single = spread([slots[(0, fb_en)].reported_db() - slots[(0, fb_en)].measured_db()
                                     for slots, _ in runs])
                    lines.append("%-11s %-5d %-9s %5d %-8s %7d %7.2f %7.2f %8.2f %+7.2f %6.2f" % (
                        "%.0f LSB" % interference if interference else "none", load,
                        "paired" if paired else "unpaired", drops[load][0 if paired else 1],
                        "on" if fb_en else "off", entry.count, entry.reported_before_db(),
                        entry.reported_db(), entry.measured_db(), entry.reported_db() - entry.measured_db(),
                        single))
    return lines


def later_rows(pool, table16, later_slots, weaknesses):
    lines = ["%-5s %-9s %-22s %-8s %7s %9s %9s %7s" % (
        "LOAD", "tiles", "seeds", "feedback", "REs", "reported", "measured", "diff")]
    groups = [(gen_cases.NOISE_LOAD, 1, "%d only" % gen_cases.WORKLOAD_SEED, None)]
    for load, paired in LATER_GROUPS:
        runs = [run for run in pool[(load, paired)] if (max(later_slots), 0) in run[0]]
        groups.append((load, paired, None, runs))
    for load, paired, seeds, runs in groups:
        kind = "paired" if paired else "unpaired"
        for fb_en in (0, 1):
            if runs is None:
                entry = merge(table16, slot=later_slots, fb_en={fb_en})
            else:
                entry = Tally()
                for slot in later_slots:
                    entry.include(pooled(runs, slot, fb_en))
                seeds = "%d to %d" % (gen_cases.WORKLOAD_SEED, gen_cases.WORKLOAD_SEED + len(runs) - 1)
            difference = entry.reported_db() - entry.measured_db()
            lines.append("%-5d %-9s %-22s %-8s %7d %9.2f %9.2f %+7.2f" % (
                load, kind, seeds, "on" if fb_en else "off", entry.count, entry.reported_db(),
                entry.measured_db(), difference))
            if abs(difference) > SINR_BOUND_DB:
                weaknesses.append("LOAD %d, %s tiles with history (slots %d to %d), feedback %s: reported "
                                  "%.2f dB against measured %.2f dB over %d REs" % (
                                      load, kind, min(later_slots), max(later_slots),
                                      "on" if fb_en else "off", entry.reported_db(), entry.measured_db(),
                                      entry.count))
    return lines


# the groups whose later slots are shown beside the workload's own
LATER_GROUPS = ((39, 1), (39, 0), (78, 1), (78, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "ser_study.txt"))
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--slots-qam64", type=int, default=SLOTS_QAM64)
    parser.add_argument("--first-slot-seeds", type=int, default=FIRST_SLOT_SEEDS,
                        help="first slots pooled at each FIRST setting, seeds from the workload's")
    parser.add_argument("--validity-seeds", type=int, default=VALIDITY_SEEDS)
    parser.add_argument("--later-seeds", type=int, default=LATER_SEEDS,
                        help="runs of %d slots pooled for the slots with history" % LATER_SLOTS)
    parser.add_argument("--drop", nargs=3, type=int, action="append", default=[],
                        metavar=("LOAD", "PAIRED", "UNPAIRED"),
                        help="FIRST drops at a LOAD, in codes, in place of the specification's")
    parser.add_argument("--jobs", type=int, default=JOBS, help="worker processes")
    args = parser.parse_args()
    drops = dict(DROPS)
    for load, paired, unpaired in args.drop:
        drops[load] = (paired, unpaired)
    load = gen_cases.NOISE_LOAD
    drop = drops.get(load, (0, 0))
    register = first_register(drops, load)
    seeds = range(gen_cases.WORKLOAD_SEED, gen_cases.WORKLOAD_SEED + args.first_slot_seeds)
    later_seeds = seeds[:args.later_seeds]
    later_slots = set(range(2, LATER_SLOTS))

    # the long runs go first, so that the workers finish together
    jobs = [{"slots": args.slots, "first": register},
            {"slots": args.slots_qam64, "constellation": 2, "first": register}]
    for value in FIRST_SLOT_LOADS:
        if value not in drops:
            jobs.append({"slots": 1, "load": value, "by_slot": True})
    keys = []
    for value in sorted(drops):
        for paired in (1, 0):
            for seed in seeds:
                slots = LATER_SLOTS if (value, paired) in LATER_GROUPS and seed in later_seeds else 1
                keys.append((value, paired))
                jobs.append({"slots": slots, "load": value, "paired": paired, "seed": seed,
                             "first": first_register(drops, value), "by_slot": True})
    validity_seeds = seeds[:args.validity_seeds]
    for interference in VALIDITY_INTERFERENCE:
        for value in sorted(drops):
            for paired in (1, 0):
                for seed in validity_seeds:
                    keys.append((interference, value, paired))
                    jobs.append({"slots": 1, "load": value, "paired": paired, "seed": seed,
                                 "first": first_register(drops, value), "interference": interference,
                                 "by_slot": True})
    order = sorted(range(len(jobs)), key=lambda number: -jobs[number]["slots"])
    with multiprocessing.Pool(args.jobs) as workers:
        done = workers.map(run_job, [jobs[number] for number in order], chunksize=1)
    outputs = [None] * len(jobs)
    for number, output in zip(order, done):
        outputs[number] = output
    (_, table16, unusable16), (_, table64, unusable64) = outputs[:2]
    against_load = {value: slots for value, slots, _ in outputs[2:len(jobs) - len(keys)]}
    pool = {}
    for key, (_, slots, unusable) in zip(keys, outputs[len(jobs) - len(keys):]):
        pool.setdefault(key, []).append((slots, unusable))
    for value in drops:
        if value in FIRST_SLOT_LOADS:
            against_load[value] = pool[(value, 1)][0][0]
    against_load[load] = {key: merge(table16, slot={0}, fb_en={key[1]}) for key in ((0, 0), (0, 1))}

    misses = []
    weaknesses = []
    later16 = set(range(1, args.slots))
    later64 = set(range(1, args.slots_qam64))
    lines = [
        "Reliability, output SINR, gain and symbol error rate of the bit-exact model at the",
        "workload's SNR (generated by model/ser_study.py, do not edit).",
        "",
        "Command: python3 model/ser_study.py --slots %d --slots-qam64 %d --first-slot-seeds %d "
        "--validity-seeds %d --later-seeds %d%s" % (
            args.slots, args.slots_qam64, args.first_slot_seeds, args.validity_seeds, args.later_seeds,
            "".join(" --drop %d %d %d" % ((value,) + drops[value]) for value in sorted(drops))),
        "",
        "Channel: the workload case's simulator and seed (tests/cases/workload holds its first 3",
        "slots), both sectors, every tile paired, k 2, LOAD %d unless a row gives another. Per" % load,
        "antenna each user arrives at %.0f LSB RMS, a single-antenna QPSK interferer at %.0f LSB RMS" % (
            channel.USER_LEVEL, channel.INTERFERER_LEVEL),
        "and noise at %.0f LSB RMS, all Rayleigh across the 4 antennas; channels are fixed per" %
        channel.NOISE_LEVEL,
        "(sector, index) and drift by %.2f a slot. A slot has 420 tiles, 6720 symbols a user setting." %
        channel.DRIFT,
        "16-QAM runs %d slots and 64-QAM %d. Feedback off and on are the two output words of the" % (
            args.slots, args.slots_qam64),
        "same tiles. Reported SINR of a group is 1 / mean(1 / SINR) over its REs' codes, measured",
        "SINR is sum |x|^2 / sum |out - x|^2 against the sent point x (out in units of 256), and",
        "gain is sum Re(out conj(x)) / sum |x|^2. A symbol is in error when the soft symbol slices",
        "to another point. Correlation is |g01|^2 / (g00 g11) of the tile's Gram matrix.",
        "",
        "FIRST is %08x at LOAD %d, so every code of a tile without history (the first slot" % (register, load),
        "here) takes a drop of %d codes when paired and %d when unpaired; the cancel flags and the" % drop,
        "soft symbols do not change. The by-slot and group tables show the codes as sent.",
        "",
        "Requirements: after the first slot, measured SINR within %.1f dB of reported in every" % SINR_BOUND_DB,
        "group of %d REs or more, and a gain of at least %.2f for each user and setting; in the" % (
            MIN_COUNT, GAIN_LIMIT),
        "first slot a gain of at least %.2f. Groups of fewer REs are marked few and carry no" % GAIN_LIMIT_FIRST,
        "verdict, and groups at codes 0 and 255 are left out. Unusable users (reliability 0,",
        "output 0) are left out too: %d user REs at 16-QAM, %d at 64-QAM." % (unusable16, unusable64),
        "",
        "16-QAM, by slot",
        "",
    ]
    lines += summary_rows(table16, [
        ("first (no history)", {0}), ("second", {1}), ("third", {2}),
        ("settled, %d to %d" % (SETTLED, args.slots - 1), set(range(SETTLED, args.slots))),
        ("after the first, 1 to %d" % (args.slots - 1), later16)])
    lines += ["", "64-QAM, by slot", ""]
    lines += summary_rows(table64, [
        ("first (no history)", {0}),
        ("after the first, 1 to %d" % (args.slots_qam64 - 1), later64)])

    lines += ["", "16-QAM groups, slots after the first", ""]
    lines += group_rows(table16, later16, "16-QAM", misses)
    lines += ["", "64-QAM groups, slots after the first", ""]
    lines += group_rows(table64, later64, "64-QAM", misses)
    lines += ["", "16-QAM groups, first slot after a clean history (reported, no verdict)", ""]
    lines += group_rows(table16, {0}, "first slot", misses, judged=False)

    lines += ["", "First slot after a clean history against LOAD, 16-QAM (noise variance 39 codes),",
              "seed %d, codes before the FIRST drop (release 1.1)" % gen_cases.WORKLOAD_SEED, "",
              "%-26s %9s %9s %9s %9s %9s %9s" % ("LOAD", "SER off", "SER on", "rep off", "meas off",
                                                  "rep on", "meas on")]
    for value in FIRST_SLOT_LOADS:
        off, on = against_load[value][(0, 0)], against_load[value][(0, 1)]
        lines.append("%-26s %9.4f %9.4f %9.2f %9.2f %9.2f %9.2f" % (
            value, off.errors / off.count, on.errors / on.count, off.reported_before_db(), off.measured_db(),
            on.reported_before_db(), on.measured_db()))

    lines += ["", "First slot with the FIRST settings, 16-QAM", "",
              "One slot of 420 tiles from each of seeds %d to %d, pooled (%d first slots). Unpaired" % (
                  seeds[0], seeds[-1], len(seeds)),
              "rows have every tile unpaired and count user 0, whose word does not depend on the",
              "feedback setting. Before and after are the reported SINR of the codes before and after",
              "the drop, and mean is the plain mean code in dB, (mean c - 80) / 4, for information.",
              "diff = after - measured, which must lie within %.1f dB. sd is the standard deviation of" %
              SINR_BOUND_DB,
              "diff over single slots, and best the drop that would bring both settings nearest the",
              "measured SINR. FIRST: %s." % ", ".join("%08x at LOAD %d" % (first_register(drops, value), value)
                                                      for value in sorted(drops)), ""]
    lines += first_slot_rows(pool, drops, misses)
    unusable = sum(count for key, runs in pool.items() for _, count in runs)

    lines += ["", "Validity of the FIRST settings against the interference, first slot, 16-QAM", "",
              "As above with the same drops, over seeds %d to %d, with no interferer and with the" % (
                  validity_seeds[0], validity_seeds[-1]),
              "interferer at %.0f LSB RMS (6 dB below the workload's). The settings hold for the" % (
                  VALIDITY_INTERFERENCE[1]),
              "workload's interference; these rows give diff = after - measured as a limit of that",
              "validity, without a verdict.", ""]
    lines += validity_rows(pool, drops)

    lines += ["", "Slots with history, %d to %d of runs of %d slots (counted from 0), 16-QAM" % (
        min(later_slots), max(later_slots), LATER_SLOTS), "",
              "Tiles with history take no drop. The first rows are the workload's own run (above), the",
              "others runs of %d slots from seeds %d to %d with every tile paired or every tile" % (
                  LATER_SLOTS, later_seeds[0], later_seeds[-1]),
              "unpaired, diff = reported - measured. Release 1.1's estimation loss was set on paired",
              "tiles, and the rows over %.1f dB are listed as weaknesses below." % SINR_BOUND_DB, ""]
    lines += later_rows(pool, table16, later_slots, weaknesses)

    lines += ["", "Gain", "", "%-30s %-8s %4s %8s %7s %6s" % ("run", "feedback", "user", "REs", "gain", "limit")]
    lines += gain_rows(table16, "16-QAM, first slot", {0}, misses, GAIN_LIMIT_FIRST)
    lines += gain_rows(table16, "16-QAM, after the first", later16, misses, GAIN_LIMIT)
    lines += gain_rows(table64, "64-QAM, first slot", {0}, misses, GAIN_LIMIT_FIRST)
    lines += gain_rows(table64, "64-QAM, after the first", later64, misses, GAIN_LIMIT)

    # every miss is one line here, the SINR groups also marked MISS in their tables
    lines += [""]
    if weaknesses:
        lines += ["Weaknesses (no requirement)", ""] + ["WEAK " + item for item in weaknesses] + [""]
    lines += ["Unusable user REs left out of the FIRST, validity and later runs: %d" % unusable, ""]
    if misses:
        lines += ["Misses", ""] + ["MISS " + miss for miss in misses] + [""]
    lines.append("SER STUDY %s: %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
