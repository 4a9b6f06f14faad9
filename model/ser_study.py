#!/usr/bin/env python3
import argparse
import math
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
    sent point and the reported error power (the sum of 1 / SINR of each RE's code)."""

    def __init__(self):
        self.count = 0
        self.errors = 0
        self.sent = 0.0
        self.error = 0.0
        self.projection = 0.0
        self.reported = 0.0

    def add(self, value, point, decision_error, code):
        self.count += 1
        self.errors += decision_error
        self.sent += abs(point) ** 2
        self.error += abs(value - point) ** 2
        self.projection += (value * point.conjugate()).real
        self.reported += 1 / code_sinr(code)

    def measured_db(self):
        return 10 * math.log10(self.sent / self.error)

    def reported_db(self):
        return -10 * math.log10(self.reported / self.count)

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
                    key = (slot, fb_en, user, correlation, (code - arith.CODE_ZERO_DB) // CODE_BIN)
                    table.setdefault(key, Tally()).add(value, point, decision != expected, code)
    return table, unusable


def merge(table, **match):
    """One tally over every key whose fields lie in the given sets (slot, fb_en, user, ...)."""
    names = ("slot", "fb_en", "user", "correlation", "code")
    total = Tally()
    for key, entry in table.items():
        fields = dict(zip(names, key))
        if all(fields[name] in values for name, values in match.items()):
            total.count += entry.count
            total.errors += entry.errors
            total.sent += entry.sent
            total.error += entry.error
            total.projection += entry.projection
            total.reported += entry.reported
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


def run(slots, constellation=1, load=gen_cases.NOISE_LOAD):
    case = gen_cases.workload_case(slots=slots, constellation=constellation, load=load)
    _, results = case.run()
    return case, tally(case, results, 2 * model.TILES_PER_SECTOR)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "ser_study.txt"))
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--slots-qam64", type=int, default=SLOTS_QAM64)
    args = parser.parse_args()

    misses = []
    case, (table16, unusable16) = run(args.slots)
    _, (table64, unusable64) = run(args.slots_qam64, constellation=2)
    later16 = set(range(1, args.slots))
    later64 = set(range(1, args.slots_qam64))

    lines = [
        "Reliability, output SINR, gain and symbol error rate of the bit-exact model at the",
        "workload's SNR (generated by model/ser_study.py, do not edit).",
        "",
        "Command: python3 model/ser_study.py --slots %d --slots-qam64 %d" % (args.slots, args.slots_qam64),
        "",
        "Channel: the workload case's simulator and seed (tests/cases/workload holds its first 3",
        "slots), both sectors, every tile paired, k 2, LOAD %d unless a row gives another. Per" % case.load,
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

    lines += ["", "First slot after a clean history against LOAD, 16-QAM (noise variance 39 codes)", "",
              "%-26s %9s %9s %9s %9s %9s %9s" % ("LOAD", "SER off", "SER on", "rep off", "meas off",
                                                  "rep on", "meas on")]
    for load in FIRST_SLOT_LOADS:
        table = table16 if load == case.load else run(1, load=load)[1][0]
        off = merge(table, slot={0}, fb_en={0})
        on = merge(table, slot={0}, fb_en={1})
        lines.append("%-26s %9.4f %9.4f %9.2f %9.2f %9.2f %9.2f" % (
            load, off.errors / off.count, on.errors / on.count, off.reported_db(), off.measured_db(),
            on.reported_db(), on.measured_db()))

    lines += ["", "Gain", "", "%-30s %-8s %4s %8s %7s %6s" % ("run", "feedback", "user", "REs", "gain", "limit")]
    lines += gain_rows(table16, "16-QAM, first slot", {0}, misses, GAIN_LIMIT_FIRST)
    lines += gain_rows(table16, "16-QAM, after the first", later16, misses, GAIN_LIMIT)
    lines += gain_rows(table64, "64-QAM, first slot", {0}, misses, GAIN_LIMIT_FIRST)
    lines += gain_rows(table64, "64-QAM, after the first", later64, misses, GAIN_LIMIT)

    # every miss is one line here, the SINR groups also marked MISS in their tables
    lines += [""]
    if misses:
        lines += ["Misses", ""] + ["MISS " + miss for miss in misses] + [""]
    lines.append("SER STUDY %s: %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
