import math
import sys

import numpy as np

import tangier_model as tm

FAILURES = []


def expect(condition, message):
    print("%s %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        FAILURES.append(message)


def relative_error(got, want):
    return float(np.linalg.norm(got - want) / np.linalg.norm(want))


def to_complex(re, im):
    return np.array(re, dtype=float) + 1j * np.array(im, dtype=float)


def quantized(values, bits):
    top = (1 << (bits - 1)) - 1
    re = np.clip(np.rint(values.real), -top - 1, top).astype(int)
    im = np.clip(np.rint(values.imag), -top - 1, top).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


# signal with a true lag, as the engine sees it

class Pair:
    def __init__(self, seed, lag, gain, carrier=None, extra=None, noise=1.0):
        rng = np.random.default_rng(seed)
        if carrier is None:
            bins = np.arange(-600, 601)
            phases = rng.uniform(0, 2 * np.pi, bins.size)
            carrier = (bins, phases, np.ones(bins.size))
        self.parts = [carrier] + (extra or [])
        n = np.arange(tm.N, dtype=float)
        x = self.signal(n, [carrier])
        scale = 30000 / np.abs(x).max()
        self.ref = quantized(scale * x, 16)
        y = gain * scale * self.signal(n - lag, self.parts)
        y += noise * (rng.standard_normal(tm.N) + 1j * rng.standard_normal(tm.N))
        self.fb = quantized(y, 14)

    @staticmethod
    def signal(u, parts):
        total = np.zeros(u.size, dtype=complex)
        for bins, phases, levels in parts:
            angle = 2 * np.pi * np.mod(np.outer(u, bins), 4096) / 4096 + phases
            total += (levels * np.exp(1j * angle)).sum(axis=1)
        return total


# checks

def check_integer_rules(table):
    expect(tm.bitrev10(1) == 512 and tm.bitrev10(0x3FF) == 0x3FF, "bitrev10")
    expect(tm.bank_word(3) == (0, 1) and tm.bank_word(7) == (1, 3), "bank parity mapping")
    expect(all(tm.bank_word(i)[0] != tm.bank_word(i ^ (1 << b))[0] for i in range(tm.N) for b in range(10)),
           "butterfly operands in different banks")
    expect(table[0] == (32767, 0) and table[128] == (23170, 23170), "twiddle table entries")
    expect(tm.parabola(10, 20, 5) < 0 and tm.parabola(5, 20, 10) > 0, "parabola offset toward the larger neighbour")
    expect(tm.parabola(7, 7, 7) == 0 and tm.parabola(9, 20, 9) == 0, "parabola without offset")
    expect(tm.parabola(100, 100, 0) == -32768, "parabola offset limited to half a sample")
    expect(tm.stream_hash([]) == tm.FNV_OFFSET, "empty stream hash")
    expect(tm.valid_span(0) == (1, 1021) and tm.valid_span(128) == (0, 893)
           and tm.valid_span(-128) == (129, 1023), "valid span ends")
    expect(all(tm.farrow(v, v, v, v, mu) == v for v in (-32768, -1, 0, 12345, 32767) for mu in (0, 32768, 65535)),
           "resampler passes a constant")
    expect(all(tm.farrow(-7, b, 99, 3, 0) == b for b in (-32768, -5, 0, 32767)), "resampler at mu = 0")


def check_transforms(table):
    rng = np.random.default_rng(1)
    x = rng.integers(-20000, 20000, tm.N) + 1j * rng.integers(-20000, 20000, tm.N)
    re, im, exponent = tm.fft_forward([int(v) for v in x.real], [int(v) for v in x.imag], table)
    got = to_complex(re, im)[tm.BITREV] * 2.0 ** exponent
    error = relative_error(got, np.fft.fft(x))
    expect(error < 2e-3, "forward transform within %.1e of numpy (exponent %d)" % (error, exponent))

    window = 0.5 * (1 - np.cos(2 * np.pi * np.arange(tm.N) / tm.N))
    re, im, exponent = tm.fft_forward([int(v) for v in x.real], [int(v) for v in x.imag], table, window=True)
    got = to_complex(re, im)[tm.BITREV] * 2.0 ** exponent
    error = relative_error(got, np.fft.fft(x * window))
    expect(error < 2e-3, "windowed transform within %.1e of numpy" % error)

    spectrum = np.fft.fft(x) / 64
    positions = spectrum[tm.BITREV]
    re, im, exponent = tm.fft_inverse([int(round(v.real)) for v in positions],
                                      [int(round(v.imag)) for v in positions], table)
    got = to_complex(re, im) * 2.0 ** exponent
    error = relative_error(got, np.fft.ifft(np.round(spectrum.real) + 1j * np.round(spectrum.imag)) * tm.N)
    expect(error < 2e-3, "inverse transform within %.1e of numpy (exponent %d)" % (error, exponent))


def check_delays(table):
    gain = 0.25 * np.exp(0.6j)
    for seed, lag in enumerate((0.01, 0.5, 0.99, -0.97, 1.02, 5.5, 13.37, 40.97, -63.25, 127.8)):
        pair = Pair(seed + 10, lag, gain)
        result = tm.align(pair.ref, pair.fb, table, 0)
        if result["error_code"]:
            expect(False, "lag %.2f ended with error code %d" % (lag, result["error_code"]))
            continue
        delay = tm.sign_extend(result["registers"]["DELAY"], 32) / 65536
        g = result["detail"]["gain"]
        fitted = complex(g[0], g[1]) / 4096
        gain_error = abs(fitted * gain - 1)
        nmse = 10 * math.log10(result["registers"]["NMSE"] / 2 ** 24)
        expect(abs(delay - lag) < 0.02, "lag %.2f measured %.4f" % (lag, delay))
        expect(gain_error < 0.01, "lag %.2f gain within %.2f%%" % (lag, 100 * gain_error))
        expect(nmse < -40, "lag %.2f NMSE %.1f dB" % (lag, nmse))


def check_phase_correction(table):
    pair = Pair(3, 6.25, 0.25)
    delays = [tm.sign_extend(tm.align(pair.ref, pair.fb, table, p)["registers"]["DELAY"], 32) for p in range(3)]
    expect(delays[0] - delays[1] == 21845 and delays[0] - delays[2] == 43691, "phase correction of DELAY")


def check_lag_range(table):
    for lag, code in ((128.2, 0), (129.4, 1), (-127.6, 0), (-128.4, 1)):
        pair = Pair(7, lag, 0.25)
        result = tm.align(pair.ref, pair.fb, table, 0)
        regs = result["registers"]
        empty = regs["PAIR_COUNT"] == 0 and regs["GAIN"] == 0 and not result["beats"]
        expect(result["error_code"] == code and (code == 0 or empty), "lag %.1f gives error code %d" % (lag, code))


def check_aclr(table):
    carrier_bins = np.arange(-600, 601, 4)
    carrier = (carrier_bins, np.pi * np.arange(carrier_bins.size) ** 2 / carrier_bins.size,
               np.full(carrier_bins.size, 1.0))
    rng = np.random.default_rng(5)
    upper_bins = np.arange(800, 1801, 12)
    lower_bins = -upper_bins[::-1]
    power = np.sum(carrier[2] ** 2)
    upper = (upper_bins, rng.uniform(0, 2 * np.pi, upper_bins.size),
             np.full(upper_bins.size, math.sqrt(power * 1e-3 / upper_bins.size)))
    lower = (lower_bins, rng.uniform(0, 2 * np.pi, lower_bins.size),
             np.full(lower_bins.size, math.sqrt(power * 1e-4 / lower_bins.size)))
    pair = Pair(5, 3.005, 0.25 * np.exp(0.3j), carrier=carrier, extra=[upper, lower])
    regs = tm.align(pair.ref, pair.fb, table, 0)["registers"]
    lower_db = 10 * math.log10(regs["ACLR_LOWER"] / 2 ** 24)
    upper_db = 10 * math.log10(regs["ACLR_UPPER"] / 2 ** 24)
    expect(abs(lower_db + 40) < 0.5 and abs(upper_db + 30) < 0.5,
           "ACLR at mu near 0: lower %.2f dB (-40), upper %.2f dB (-30)" % (lower_db, upper_db))


def main():
    table = tm.twiddle_table()
    check_integer_rules(table)
    check_transforms(table)
    check_delays(table)
    check_phase_correction(table)
    check_lag_range(table)
    check_aclr(table)
    if FAILURES:
        print("MODEL TEST FAIL (%d)" % len(FAILURES))
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
