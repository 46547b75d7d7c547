import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

import tangier_model as tm

SAMPLE_RATE = 61.44e6
PERIOD = 4096
TONE_SPACING = SAMPLE_RATE / PERIOD
CORE_PS = tm.CORE_PS
TX_PS = tm.TX_PS
NOMINAL_PS = 16275

# clk_orx edges at clk_tx falling edges, 2.7 ns from the nearest clk_core edge
ORX_OFFSET = 8137
ORX_PHASE_TARGET = 8137
FIRST_EDGE = 6000
SPACING = 31000
REF_PEAK = 30000.0
NOISE_RMS = 1.5
COMPRESSION = (-0.025 - 0.010j, 0.0008 + 0.0002j)
CARRIER_BINS = 600

# the nominal first word is the first whose orx edge lies at most T_orx + 3 T_core (3.0 orx periods) before core edge E + 4
NOMINAL_LATENCY_HALVES = 6

CASES = {
    "workload": dict(
        layout="windows", seed=11, gain=(0.25, 0.6),
        alignments=[dict(T=13.37), dict(T=13.37), dict(T=13.37)],
        note="Three complete alignments back to back for the cycle figure and the sustained activity."),
    "lags_small": dict(
        layout="windows", seed=12, gain=(0.25, -1.1),
        alignments=[dict(T=0.04), dict(T=-0.97), dict(T=1.02), dict(T=40.97, carry=True)],
        note="Integer lags 0, -1 and +1 with fractions near 0 and near 1, and a lag just above 41 "
             "whose coarse estimate falls below 41, so the refined delay carries into the integer "
             "lag. That lag is found by stepping up from 40.97 in steps of 0.005 samples."),
    "lags_large": dict(
        layout="windows", seed=13, gain=(0.25, 2.0),
        alignments=[dict(T=128.2), dict(T=-127.6), dict(T=129.4), dict(T=-128.4)],
        note="Valid span at large lags: 128.2 is the largest accepted lag, 129.4 and -128.4 "
             "(integer part -129) end with error code 1, -127.6 (integer part -128) is accepted. "
             "The accepted lags are triggered first so that their feedback windows stay apart, and "
             "the two refused lags take the lines that are left, so other candidates of theirs see "
             "partly foreign feedback."),
    "aclr": dict(
        layout="windows", seed=14, gain=(0.25, 0.3), compression=False, grid=4,
        adjacent=dict(upper=-30.0, lower=-40.0),
        alignments=[dict(T=3.03), dict(T=3.5)],
        note="Carrier with a deliberate adjacent-band component, measured at a fraction near 0 "
             "and near 0.5. No compression is applied, so the adjacent levels are known exactly. "
             "The carrier fills the 1,024-point grid with quadratic phases, and the adjacent tones "
             "lie on every third bin of it, so the Hann-windowed band powers of one capture equal "
             "those of the continuous signal at any fraction."),
    "idle_gap": dict(
        layout="shared", seed=15, gain=(0.25, -0.4), T=21.45,
        edges=[FIRST_EDGE, FIRST_EDGE + 60000],
        note="Two alignments of the same signal. The first is the first alignment after reset, "
             "the second follows an idle gap of 60,000 core cycles with clk_orx running."),
    "phases": dict(
        layout="phases", seed=16, gain=(0.25, 1.3), T=9.25, orx_period=16276,
        alignments=[dict(), dict(), dict()],
        note="The same signal triggered at phases 0, 1 and 2. clk_orx runs 1 ps slow, and each "
             "trigger edge is chosen so that the clk_orx edges fall at the same time relative to it, "
             "so DELAY must agree across the three while DELAY_COARSE steps by a third of a sample."),
    "base": dict(
        layout="shared", seed=17, gain=(0.25, 0.6), T=7.6,
        edges=[6000, 40000, 74000, 108000],
        note="One signal at T = 7.6 with four trigger slots, for the back-pressure, register and reset runs."),
    "orx_period": dict(
        layout="windows", seed=18, gain=(0.25, 0.9), orx_period=16200,
        alignments=[dict(T=9.5)],
        note="clk_orx at 16200 ps, 0.46% fast. The feedback capture then spans 4.7 reference samples "
             "less than the reference capture, so NMSE is poor. The case exercises the crossing "
             "at another frequency ratio and is compared exactly like the others."),
}


# time base

def core_time(edge):
    return edge * CORE_PS


def orx_time(m, offset, period):
    return offset + m * period


def nominal_candidate(edge, offset, period):
    limit = 2 * core_time(edge + 4) - NOMINAL_LATENCY_HALVES * period - 2 * offset
    return limit // (2 * period) + 1


def orx_lag(m0, j0, offset, period):
    return (orx_time(m0, offset, period) - j0 * TX_PS) / TX_PS


# signals

def tone_set(rng, low, high, power, step=1, quadratic=False):
    bins = np.arange(low, high + 1, step)
    if quadratic:
        phases = np.pi * np.arange(bins.size) ** 2 / bins.size
    else:
        phases = rng.uniform(0.0, 2.0 * np.pi, bins.size)
    amplitude = math.sqrt(power / bins.size)
    return bins, amplitude * np.cos(phases), amplitude * np.sin(phases)


def evaluate(tones, u):
    bins, a_re, a_im = tones
    out_re = np.zeros(u.size)
    out_im = np.zeros(u.size)
    for start in range(0, u.size, 256):
        stop = min(start + 256, u.size)
        angle = (2.0 * np.pi / PERIOD) * np.mod(np.outer(u[start:stop], bins), PERIOD)
        c = np.cos(angle)
        s = np.sin(angle)
        out_re[start:stop] = (c * a_re - s * a_im).sum(axis=1)
        out_im[start:stop] = (s * a_re + c * a_im).sum(axis=1)
    return out_re, out_im


def compress(v_re, v_im):
    (c3, c5) = COMPRESSION
    p = v_re * v_re + v_im * v_im
    f_re = 1.0 + c3.real * p + c5.real * p * p
    f_im = c3.imag * p + c5.imag * p * p
    return v_re * f_re - v_im * f_im, v_re * f_im + v_im * f_re


def quantize(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(np.rint(values), -top - 1, top).astype(np.int64)


class Signal:
    def __init__(self, spec):
        rng = np.random.default_rng(spec["seed"])
        step = spec.get("grid", 1)
        self.step = step
        self.carrier = tone_set(rng, -CARRIER_BINS, CARRIER_BINS, 1.0, step, quadratic=step > 1)
        self.components = [self.carrier]
        self.adjacent = {}
        adjacent = spec.get("adjacent")
        if adjacent:
            low = int(round(12.0e6 / TONE_SPACING))
            high = int(round(27.0e6 / TONE_SPACING))
            self.adjacent["upper"] = tone_set(rng, low, high, 10 ** (adjacent["upper"] / 10), 3 * step)
            self.adjacent["lower"] = tone_set(rng, -high, -low, 10 ** (adjacent["lower"] / 10), 3 * step)
            self.components += [self.adjacent["upper"], self.adjacent["lower"]]
        self.compression = spec.get("compression", True)
        magnitude, angle = spec["gain"]
        self.gain = (magnitude * math.cos(angle), magnitude * math.sin(angle))
        self.noise = rng.standard_normal((2, PERIOD)) * NOISE_RMS

        r_re, r_im = evaluate(self.carrier, np.arange(PERIOD, dtype=float))
        modulus = np.sqrt(r_re * r_re + r_im * r_im)
        self.scale = REF_PEAK / modulus.max()
        self.crest_db = 20 * math.log10(modulus.max() / math.sqrt(np.mean(modulus ** 2)))
        self.ref_i = quantize(self.scale * r_re, 16)
        self.ref_q = quantize(self.scale * r_im, 16)

    def feedback(self, u, lines):
        v_re = np.zeros(u.size)
        v_im = np.zeros(u.size)
        for tones in self.components:
            a, b = evaluate(tones, u)
            v_re += a
            v_im += b
        if self.compression:
            v_re, v_im = compress(v_re, v_im)
        g_re, g_im = self.gain
        f_re = self.scale * (g_re * v_re - g_im * v_im) + self.noise[0, lines]
        f_im = self.scale * (g_re * v_im + g_im * v_re) + self.noise[1, lines]
        return quantize(f_re, 14), quantize(f_im, 14)


# alignment geometry

class Alignment:
    def __init__(self, edge, port_delay, offset, period):
        self.edge = edge
        self.offset = offset
        self.period = period
        self.phase = tm.trigger_phase(edge)
        self.j0 = tm.first_reference(edge)
        self.candidates = tm.feedback_candidates(edge, offset, period)
        self.nominal = nominal_candidate(edge, offset, period)
        self.port_delay = port_delay
        self.intended = self.lag_of(self.nominal)

    @classmethod
    def with_lag(cls, edge, lag, offset, period):
        probe = cls(edge, 0.0, offset, period)
        return cls(edge, lag + orx_lag(probe.nominal, probe.j0, offset, period), offset, period)

    def lag_of(self, m0):
        return self.port_delay - orx_lag(m0, self.j0, self.offset, self.period)

    def accepted(self):
        return tm.LAG_MIN <= math.floor(self.intended) <= tm.LAG_MAX

    def needed_arc(self):
        starts = []
        ends = []
        for m0 in self.candidates:
            lag = math.floor(self.lag_of(m0))
            starts.append(m0 + min(max(lag - 1, 0), 1023))
            ends.append(m0 + max(min(lag + 1025, 1023), 0))
        return min(starts), max(ends)

    def window_arc(self):
        return self.candidates[0], self.candidates[-1] + 1023


class Occupancy:
    def __init__(self):
        self.used = np.zeros(PERIOD, dtype=bool)
        self.refresh()

    def refresh(self):
        doubled = np.concatenate([self.used, self.used]).astype(np.int64)
        self.prefix = np.concatenate([[0], np.cumsum(doubled)])

    def count(self, start, end):
        first = start % PERIOD
        return int(self.prefix[first + end - start + 1] - self.prefix[first])

    def take(self, start, end):
        self.used[np.arange(start, end + 1) % PERIOD] = True
        self.refresh()


def place_by_lag(lags, offset, period):
    placed = []
    occupancy = Occupancy()
    cursor = None
    edge_min = FIRST_EDGE
    for lag in lags:
        best = None
        for edge in range(edge_min, edge_min + 6144):
            trial = Alignment.with_lag(edge, lag, offset, period)
            start, end = trial.needed_arc()
            overlap = occupancy.count(start, end)
            if trial.accepted():
                if overlap:
                    continue
                score = 0 if cursor is None else (start - cursor) % PERIOD
            else:
                score = overlap
            if best is None or score < best[0]:
                best = (score, trial)
            if score == 0:
                break
        if best is None:
            raise RuntimeError("no free feedback window for lag %.2f" % lag)
        trial = best[1]
        start, end = trial.needed_arc()
        occupancy.take(start, end)
        if trial.accepted():
            cursor = (end + 1) % PERIOD
        placed.append(trial)
        edge_min = trial.edge + SPACING
    return placed


def orx_phase(edge, offset, period):
    return (core_time(edge) - offset) % period


def place_by_phase(lag, count, offset, period):
    placed = []
    occupancy = Occupancy()
    edge = FIRST_EDGE
    target = None
    while len(placed) < count:
        if edge % 3 == len(placed):
            phase = orx_phase(edge, offset, period)
            usable = abs(phase - (ORX_PHASE_TARGET if target is None else target)) <= 20
            if usable:
                if placed:
                    trial = Alignment(edge, placed[0].port_delay, offset, period)
                else:
                    trial = Alignment.with_lag(edge, lag, offset, period)
                start, end = trial.needed_arc()
                if occupancy.count(start, end) == 0:
                    occupancy.take(start, end)
                    placed.append(trial)
                    target = phase if target is None else target
                    edge += SPACING
                    continue
        edge += 1
    return placed


def place_fixed(lag, edges, offset, period):
    first = Alignment.with_lag(edges[0], lag, offset, period)
    return [first] + [Alignment(edge, first.port_delay, offset, period) for edge in edges[1:]]


# streams

def feedback_owners(alignments):
    separate = len({a.port_delay for a in alignments}) > 1 or alignments[0].period != NOMINAL_PS
    occupancy = Occupancy()
    for a in alignments:
        if separate and a.accepted():
            start, end = a.needed_arc()
            if occupancy.count(start, end):
                raise RuntimeError("feedback windows overlap at E = %d" % a.edge)
            occupancy.take(start, end)
    owner = [None] * PERIOD
    ranked = [i for i, a in enumerate(alignments) if a.accepted()]
    ranked += [i for i, a in enumerate(alignments) if not a.accepted()]
    for arc in ("needed_arc", "window_arc"):
        for i in ranked:
            start, end = getattr(alignments[i], arc)()
            for m in range(start, end + 1):
                if owner[m % PERIOD] is None:
                    owner[m % PERIOD] = i
    return [0 if i is None else i for i in owner]


def render_feedback(signal, alignments, owner, fb_i, fb_q, indices):
    for index in indices:
        a = alignments[index]
        lines = np.array([line for line in range(PERIOD) if owner[line] == index], dtype=np.int64)
        if lines.size == 0:
            continue
        first = a.candidates[0]
        ms = first + (lines - first) % PERIOD
        times = (a.offset + ms * a.period) % (PERIOD * TX_PS)
        f_i, f_q = signal.feedback(times / TX_PS - a.port_delay, lines)
        fb_i[lines] = f_i
        fb_q[lines] = f_q


def build_feedback(signal, alignments):
    fb_i = np.zeros(PERIOD, dtype=np.int64)
    fb_q = np.zeros(PERIOD, dtype=np.int64)
    render_feedback(signal, alignments, feedback_owners(alignments), fb_i, fb_q, range(len(alignments)))
    return fb_i, fb_q


# alignment runs

def captures(signal, fb_i, fb_q, a, m0):
    ref_capture = [(int(signal.ref_i[(a.j0 + n) % PERIOD]), int(signal.ref_q[(a.j0 + n) % PERIOD]))
                   for n in range(tm.N)]
    fb_capture = [(int(fb_i[(m0 + n) % PERIOD]), int(fb_q[(m0 + n) % PERIOD])) for n in range(tm.N)]
    return ref_capture, fb_capture


def integer_lags(signal, alignments, index, lag, fb, table):
    start = alignments[index]
    alignments[index] = Alignment.with_lag(start.edge, lag, start.offset, start.period)
    a = alignments[index]
    fb_i, fb_q = fb
    render_feedback(signal, alignments, feedback_owners(alignments), fb_i, fb_q, [index])
    detail = tm.align(*captures(signal, fb_i, fb_q, a, a.nominal), table, a.phase)["detail"]
    return detail["tau1"] >> 16, detail.get("tau2", 0) >> 16


def crossing(signal, alignments, index, low, high, which, fb, table):
    level = integer_lags(signal, alignments, index, high, fb, table)[which]
    for _ in range(14):
        middle = (low + high) / 2
        if integer_lags(signal, alignments, index, middle, fb, table)[which] == level:
            high = middle
        else:
            low = middle
    return high


def find_carry(signal, alignments, index, table):
    # the carry needs the coarse and refined delays on opposite sides of an integer, a window of
    # about 0.001 samples here, so both crossings are found by bisection
    low = alignments[index].intended
    high = math.floor(low) + 1 + (low - math.floor(low))
    fb = build_feedback(signal, alignments)
    coarse = crossing(signal, alignments, index, low, high, 0, fb, table)
    refined = crossing(signal, alignments, index, low, high, 1, fb, table)
    lag = round((coarse + refined) / 2, 5)
    integer_lags(signal, alignments, index, lag, fb, table)
    fb_i, fb_q = build_feedback(signal, alignments)
    a = alignments[index]
    detail = tm.align(*captures(signal, fb_i, fb_q, a, a.nominal), table, a.phase)["detail"]
    if "tau2" not in detail or detail["tau1"] >> 16 == detail["tau2"] >> 16:
        raise RuntimeError("no lag between %.3f and %.3f carries into the integer part" % (low, high))
    return fb_i, fb_q


def run_case(name, spec, table):
    offset = spec.get("orx_offset", ORX_OFFSET)
    period = spec.get("orx_period", NOMINAL_PS)
    signal = Signal(spec)
    if spec["layout"] == "windows":
        alignments = place_by_lag([a["T"] for a in spec["alignments"]], offset, period)
    elif spec["layout"] == "phases":
        alignments = place_by_phase(spec["T"], len(spec["alignments"]), offset, period)
    else:
        alignments = place_fixed(spec["T"], spec["edges"], offset, period)
    fb_i, fb_q = build_feedback(signal, alignments)
    for index, request in enumerate(spec.get("alignments", [])):
        if request.get("carry"):
            fb_i, fb_q = find_carry(signal, alignments, index, table)

    runs = []
    for a in alignments:
        results = []
        for m0 in a.candidates:
            results.append((m0, tm.align(*captures(signal, fb_i, fb_q, a, m0), table, a.phase)))
        firsts = [r["registers"]["FB_FIRST"] for _, r in results]
        if len(set(firsts)) != len(firsts):
            raise RuntimeError("%s: FB_FIRST does not identify the candidate at E = %d" % (name, a.edge))
        nominal = dict(results)[a.nominal]
        if (nominal["error_code"] == 0) != a.accepted():
            raise RuntimeError("%s: lag %.2f at E = %d ended with error code %d"
                               % (name, a.intended, a.edge, nominal["error_code"]))
        runs.append((a, results))
    return dict(offset=offset, period=period, signal=signal, fb_i=fb_i, fb_q=fb_q, runs=runs)


# files

def hex_lines(words, digits):
    return "".join("%0*x\n" % (digits, w) for w in words)


def expect_words(case):
    words = [len(case["runs"]), case["offset"], case["period"]]
    for a, results in case["runs"]:
        words += [a.edge, a.j0, len(results)]
        for m0, result in results:
            regs = result["registers"]
            words.append(m0)
            words += [regs[name] for name in tm.RESULT_NAMES]
    return words


def decibels(q824):
    return "-inf" if q824 == 0 else "%.2f" % (10 * math.log10(q824 / 2 ** 24))


def signed_q16(word):
    return tm.sign_extend(word, 32) / 65536


def response(mu, frequency):
    taps = (-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2,
            -(mu + 1) * mu * (mu - 2) / 2, (mu + 1) * mu * (mu - 1) / 6)
    value = sum(t * np.exp(2j * np.pi * frequency * k) for t, k in zip(taps, (-1, 0, 1, 2)))
    return np.abs(value) ** 2


def expected_aclr(signal, band, mu):
    bins, a_re, a_im = signal.adjacent[band]
    c_bins, c_re, c_im = signal.carrier
    p_band = np.sum((a_re ** 2 + a_im ** 2) * response(mu, bins / PERIOD))
    p_main = np.sum((c_re ** 2 + c_im ** 2) * response(mu, c_bins / PERIOD))
    return 10 * math.log10(p_band / p_main)


def case_text(name, spec, case):
    signal = case["signal"]
    magnitude, angle = spec["gain"]
    lines = ["Case %s, generated by model/gen_cases.py. Do not edit; regenerate instead." % name, ""]
    lines.append(spec["note"])
    lines.append("")
    phases = "random phases (seed %d)" % spec["seed"] if signal.step == 1 else "quadratic phases"
    lines.append("Reference: %d tones spaced %.0f Hz within +-%.2f MHz, equal levels and %s, "
                 "peak modulus %d, crest factor %.1f dB, 16 bits."
                 % (signal.carrier[0].size, TONE_SPACING * signal.step, CARRIER_BINS * TONE_SPACING / 1e6,
                    phases, REF_PEAK, signal.crest_db))
    if signal.adjacent:
        lines.append("Adjacent components: tones spaced %.0f Hz from 12.0 to 27.0 MHz at %.1f dBc in total "
                     "(upper) and from -27.0 to -12.0 MHz at %.1f dBc (lower), random phases, added to the "
                     "feedback only." % (3 * signal.step * TONE_SPACING, spec["adjacent"]["upper"],
                                         spec["adjacent"]["lower"]))
    if signal.compression:
        (c3, c5) = COMPRESSION
        lines.append("Feedback: the reference through v (1 + c3 |v|^2 + c5 |v|^4) on the unit-rms envelope, "
                     "c3 = %.4f%+.4fj, c5 = %.4f%+.4fj (AM/AM and AM/PM), then gain %.2f at %.2f rad, "
                     "noise of %.1f LSB rms per component, 14 bits."
                     % (c3.real, c3.imag, c5.real, c5.imag, magnitude, angle, NOISE_RMS))
    else:
        lines.append("Feedback: the reference and the adjacent components, gain %.2f at %.2f rad, "
                     "noise of %.1f LSB rms per component, 14 bits." % (magnitude, angle, NOISE_RMS))
    lines.append("clk_orx: offset %d ps, period %d ps." % (case["offset"], case["period"]))
    lines.append("")
    lines.append("T is the lag, at the first sample, of the feedback capture behind the reference capture "
                 "for the nominal candidate. That candidate takes the first feedback word whose clk_orx "
                 "edge lies at most 3.0 clk_orx periods before clk_core edge E + 4. Each other "
                 "candidate moves the lag by one feedback sample. The delay at the ports is the delay "
                 "of the feedback signal behind the reference signal, in reference samples.")
    for index, (a, results) in enumerate(case["runs"], 1):
        lines.append("")
        lines.append("Alignment %d: E = %d (phase %d), J0 = %d, candidates M0 = %d to %d, nominal M0 = %d, "
                     "T = %.4f, delay at the ports %.4f samples."
                     % (index, a.edge, a.phase, a.j0, a.candidates[0], a.candidates[-1], a.nominal,
                        a.intended, a.port_delay))
        lines.append("  %6s %8s %5s %13s %10s %6s %16s %5s %8s %8s %8s"
                     % ("M0", "lag", "error", "DELAY_COARSE", "DELAY", "peak", "gain", "pairs",
                        "NMSE dB", "lower dB", "upper dB"))
        for m0, result in results:
            regs = result["registers"]
            g_re = tm.s16(regs["GAIN"]) / 4096
            g_im = tm.s16(regs["GAIN"] >> 16) / 4096
            lines.append("  %6d %8.4f %5d %13.5f %10.5f %6d %16s %5d %8s %8s %8s"
                         % (m0, a.lag_of(m0), regs["ERROR_CODE"], signed_q16(regs["DELAY_COARSE"]),
                            signed_q16(regs["DELAY"]), regs["PEAK_INDEX"], "%.3f%+.3fj" % (g_re, g_im),
                            regs["PAIR_COUNT"], decibels(regs["NMSE"]) if regs["PAIR_COUNT"] else "-",
                            decibels(regs["ACLR_LOWER"]) if regs["PAIR_COUNT"] else "-",
                            decibels(regs["ACLR_UPPER"]) if regs["PAIR_COUNT"] else "-"))
        detail = dict(results)[a.nominal]["detail"]
        if "tau2" in detail and detail["tau1"] >> 16 != detail["tau2"] >> 16:
            lines.append("  For the nominal candidate the coarse delay has integer part %d and the refined "
                         "delay %d, so the fraction carries." % (detail["tau1"] >> 16, detail["tau2"] >> 16))
        if signal.adjacent:
            nominal = dict(results)[a.nominal]["registers"]
            mu = (nominal["DELAY"] + tm.PHASE_CORRECTION[a.phase]) % 65536 / 65536
            lines.append("  ACLR for the nominal candidate at mu = %.3f: lower %.2f dB and upper %.2f dB "
                         "in the continuous signal, %.2f and %.2f dB after the resampler's response, "
                         "%s and %s dB measured."
                         % (mu, expected_aclr(signal, "lower", 0.0), expected_aclr(signal, "upper", 0.0),
                            expected_aclr(signal, "lower", mu), expected_aclr(signal, "upper", mu),
                            decibels(nominal["ACLR_LOWER"]), decibels(nominal["ACLR_UPPER"])))
    if spec["layout"] == "phases":
        delays = [signed_q16(dict(r)[a.nominal]["registers"]["DELAY"]) for a, r in case["runs"]]
        coarse = [signed_q16(dict(r)[a.nominal]["registers"]["DELAY_COARSE"]) for a, r in case["runs"]]
        lines.append("")
        lines.append("For the nominal candidates DELAY is %s (spread %.4f samples) and DELAY_COARSE is %s."
                     % (", ".join("%.4f" % d for d in delays), max(delays) - min(delays),
                        ", ".join("%.4f" % d for d in coarse)))
    return "\n".join(lines) + "\n"


def write_case(folder, name, spec, case, table):
    os.makedirs(folder, exist_ok=True)
    signal = case["signal"]
    ref = [(1 << 32) | (int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF)
           for i, q in zip(signal.ref_i, signal.ref_q)]
    fb = [(1 << 28) | (int(q) & 0x3FFF) << 14 | (int(i) & 0x3FFF)
          for i, q in zip(case["fb_i"], case["fb_q"])]
    files = {
        "twiddle.hex": hex_lines(tm.twiddle_words(table), 8),
        "ref.hex": hex_lines(ref, 9),
        "fb.hex": hex_lines(fb, 8),
        "expect.hex": hex_lines(expect_words(case), 8),
        "case.txt": case_text(name, spec, case),
    }
    for filename, text in files.items():
        with open(os.path.join(folder, filename), "w", newline="\n") as handle:
            handle.write(text)
    return sorted(files)


def generate(out, names):
    table = tm.twiddle_table()
    written = {}
    for name in names:
        case = run_case(name, CASES[name], table)
        written[name] = write_case(os.path.join(out, name), name, CASES[name], case, table)
        print("%-11s %d alignments, %d candidate runs" % (name, len(case["runs"]),
                                                        sum(len(r) for _, r in case["runs"])))
    return written


def check(out, names):
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        written = generate(scratch, names)
        for name, files in written.items():
            committed = os.path.join(out, name)
            present = sorted(os.listdir(committed)) if os.path.isdir(committed) else []
            for extra in sorted(set(present) - set(files)):
                print("EXTRA %s/%s" % (name, extra))
                failed = True
            for filename in files:
                path = os.path.join(committed, filename)
                if not os.path.isfile(path):
                    print("MISSING %s/%s" % (name, filename))
                    failed = True
                elif not filecmp.cmp(path, os.path.join(scratch, name, filename), shallow=False):
                    print("DIFFERS %s/%s" % (name, filename))
                    failed = True
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args()
    names = args.case or list(CASES)
    if args.check:
        return check(args.out, names)
    generate(args.out, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
