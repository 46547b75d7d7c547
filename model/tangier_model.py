import math

N = 1024
HALF = 512
LAG_MIN = -128
LAG_MAX = 128
PHASE_CORRECTION = (0, 21845, 43691)

ERROR_LAG = 1

MAIN_BAND = (-150, 150)
UPPER_BAND = (184, 483)
LOWER_BAND = (-483, -184)

FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x00000100000001B3

RESULT_NAMES = (
    "ERROR_CODE", "DELAY", "DELAY_COARSE", "PEAK_INDEX", "GAIN", "PAIR_COUNT",
    "NMSE", "ACLR_LOWER", "ACLR_UPPER", "EXPONENTS", "REF_FIRST", "FB_FIRST",
    "STREAM_HASH_LO", "STREAM_HASH_HI",
)


# integer helpers

def sat16(v):
    if v > 32767:
        return 32767
    if v < -32768:
        return -32768
    return v


def u16(v):
    return v & 0xFFFF


def u32(v):
    return v & 0xFFFFFFFF


def s16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_word(re, im):
    return (u16(im) << 16) | u16(re)


def bitrev10(i):
    r = 0
    for _ in range(10):
        r = (r << 1) | (i & 1)
        i >>= 1
    return r


BITREV = [bitrev10(i) for i in range(N)]


def bank_word(position):
    parity = bin(position).count("1") & 1
    return parity, position >> 1


# twiddle table and expansion

def twiddle_table():
    table = []
    for k in range(256):
        angle = 2.0 * math.pi * k / N
        table.append((round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    return table


def twiddle_words(table):
    return [complex_word(c, s) for c, s in table]


def twiddle(table, m, inverse=False):
    if m < 256:
        c, s = table[m]
        w_re, w_im = c, -s
    else:
        c, s = table[m - 256]
        w_re, w_im = -s, -c
    if inverse:
        w_im = -w_im
    return w_re, w_im


def expand_twiddles(table, inverse=False):
    pairs = [twiddle(table, m, inverse) for m in range(HALF)]
    return [p[0] for p in pairs], [p[1] for p in pairs]


def needs_shift(re, im):
    return min(re) < -8192 or max(re) > 8191 or min(im) < -8192 or max(im) > 8191


# transforms

def hann_stage0(re, im, table):
    re = list(re)
    im = list(im)
    for i in range(HALF):
        c = twiddle(table, i)[0]
        j = i + HALF
        re[i] = (re[i] * (32768 - c) + 32768) >> 16
        im[i] = (im[i] * (32768 - c) + 32768) >> 16
        re[j] = (re[j] * (32768 + c) + 32768) >> 16
        im[j] = (im[j] * (32768 + c) + 32768) >> 16
    return re, im


def forward_stage(re, im, wr, wi, s, sh):
    h = HALF >> s
    half_lsb = (1 << (sh - 1)) if sh else 0
    out_re = [0] * N
    out_im = [0] * N
    for base in range(0, N, 2 * h):
        for j in range(h):
            i = base + j
            k = i + h
            m = j << s
            a_re, a_im, b_re, b_im = re[i], im[i], re[k], im[k]
            d_re = a_re - b_re
            d_im = a_im - b_im
            w_re = wr[m]
            w_im = wi[m]
            t_re = (d_re * w_re - d_im * w_im + 16384) >> 15
            t_im = (d_re * w_im + d_im * w_re + 16384) >> 15
            s_re = a_re + b_re
            s_im = a_im + b_im
            if sh:
                s_re = (s_re + half_lsb) >> sh
                s_im = (s_im + half_lsb) >> sh
                t_re = (t_re + half_lsb) >> sh
                t_im = (t_im + half_lsb) >> sh
            out_re[i] = sat16(s_re)
            out_im[i] = sat16(s_im)
            out_re[k] = sat16(t_re)
            out_im[k] = sat16(t_im)
    return out_re, out_im


def inverse_stage(re, im, wr, wi, s, sh):
    h = 1 << s
    half_lsb = (1 << (sh - 1)) if sh else 0
    out_re = [0] * N
    out_im = [0] * N
    for base in range(0, N, 2 * h):
        for j in range(h):
            i = base + j
            k = i + h
            m = j << (9 - s)
            a_re, a_im, b_re, b_im = re[i], im[i], re[k], im[k]
            w_re = wr[m]
            w_im = wi[m]
            t_re = (b_re * w_re - b_im * w_im + 16384) >> 15
            t_im = (b_re * w_im + b_im * w_re + 16384) >> 15
            u_re = a_re + t_re
            u_im = a_im + t_im
            v_re = a_re - t_re
            v_im = a_im - t_im
            if sh:
                u_re = (u_re + half_lsb) >> sh
                u_im = (u_im + half_lsb) >> sh
                v_re = (v_re + half_lsb) >> sh
                v_im = (v_im + half_lsb) >> sh
            out_re[i] = sat16(u_re)
            out_im[i] = sat16(u_im)
            out_re[k] = sat16(v_re)
            out_im[k] = sat16(v_im)
    return out_re, out_im


def fft_forward(re, im, table, window=False):
    wr, wi = expand_twiddles(table)
    if window:
        re, im = hann_stage0(re, im, table)
    exponent = 0
    for s in range(10):
        sh = 1 if s == 0 else int(needs_shift(re, im))
        re, im = forward_stage(re, im, wr, wi, s, sh)
        exponent += sh
    return re, im, exponent


def fft_inverse(re, im, table):
    wr, wi = expand_twiddles(table, inverse=True)
    exponent = 0
    for s in range(10):
        sh = 1 if s == 0 else int(needs_shift(re, im))
        re, im = inverse_stage(re, im, wr, wi, s, sh)
        exponent += sh
    return re, im, exponent


# product and peak

def product(x_re, x_im, y_re, y_im):
    p_re = [0] * N
    p_im = [0] * N
    for i in range(N):
        xr, xi, yr, yi = x_re[i], x_im[i], y_re[i], y_im[i]
        p_re[i] = sat16((xr * yr + xi * yi + 16384) >> 15)
        p_im[i] = sat16((xi * yr - xr * yi + 16384) >> 15)
    return p_re, p_im


def magnitudes(re, im):
    return [a * a + b * b for a, b in zip(re, im)]


def peak_search(re, im):
    mags = magnitudes(re, im)
    best = 0
    for k in range(1, N):
        if mags[k] > mags[best]:
            best = k
    return best, mags


def parabola(m_minus, m_zero, m_plus):
    num = m_minus - m_plus
    den = 2 * (m_minus - 2 * m_zero + m_plus)
    if den >= 0 or num == 0:
        return 0
    q = min((abs(num) << 16) // abs(den), 32768)
    return -q if num > 0 else q


def coarse_delay(peak_index, mags):
    p = parabola(mags[(peak_index - 1) % N], mags[peak_index], mags[(peak_index + 1) % N])
    k_s = peak_index if peak_index < HALF else peak_index - N
    return -((k_s << 16) + p)


# resampler

def valid_span(lag):
    return max(0, 1 - lag), min(N - 1, N - 3 - lag)


def farrow(a, b, c, d, mu):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    k0 = 6 * b
    h2 = k2 + ((k3 * mu) >> 16)
    h1 = k1 + ((h2 * mu) >> 16)
    h0 = k0 + ((h1 * mu) >> 16)
    return sat16((h0 * 43691 + 131072) >> 18)


def resample(y_re, y_im, lag, mu):
    n_first, n_last = valid_span(lag)
    z_re = [0] * N
    z_im = [0] * N
    for n in range(n_first, n_last + 1):
        j = n + lag
        z_re[n] = farrow(y_re[j - 1], y_re[j], y_re[j + 1], y_re[j + 2], mu)
        z_im[n] = farrow(y_im[j - 1], y_im[j], y_im[j + 1], y_im[j + 2], mu)
    return z_re, z_im


# three-lag correlation and refinement

def lag_correlation(x_re, x_im, z_re, z_im, n_first, n_last):
    sums = []
    for lag in (-1, 0, 1):
        c_re = 0
        c_im = 0
        for n in range(n_first + 1, n_last):
            zr = z_re[n + lag]
            zi = z_im[n + lag]
            c_re += x_re[n] * zr + x_im[n] * zi
            c_im += x_im[n] * zr - x_re[n] * zi
        sums.append((c_re, c_im))
    return sums


def block_shift(values):
    e = 0
    while any(not -32768 <= (v >> e) <= 32767 for v in values):
        e += 1
    return e


def lag_magnitudes(sums):
    e = block_shift([v for pair in sums for v in pair])
    return [(re >> e) ** 2 + (im >> e) ** 2 for re, im in sums]


def refine(x_re, x_im, y_re, y_im, tau1):
    lag = tau1 >> 16
    mu = tau1 & 0xFFFF
    n_first, n_last = valid_span(lag)
    z_re, z_im = resample(y_re, y_im, lag, mu)
    m_minus, m_zero, m_plus = lag_magnitudes(lag_correlation(x_re, x_im, z_re, z_im, n_first, n_last))
    return tau1 + parabola(m_minus, m_zero, m_plus)


# least-squares gain

def fit_sums(x_re, x_im, z_re, z_im, n_first, n_last):
    s_re = 0
    s_im = 0
    s_zz = 0
    for n in range(n_first, n_last + 1):
        xr, xi, zr, zi = x_re[n], x_im[n], z_re[n], z_im[n]
        s_re += xr * zr + xi * zi
        s_im += xi * zr - xr * zi
        s_zz += zr * zr + zi * zi
    return s_re, s_im, s_zz


def gain_component(s, s_zz):
    q = min((abs(s) << 12) // s_zz, 32767)
    return -q if s < 0 else q


def least_squares_gain(s_re, s_im, s_zz):
    if s_zz == 0:
        return 0, 0
    return gain_component(s_re, s_zz), gain_component(s_im, s_zz)


# stream and NMSE

def stream_beats(x_re, x_im, z_re, z_im, g_re, g_im, n_first, n_last):
    beats = []
    err = 0
    power = 0
    for n in range(n_first, n_last + 1):
        xr, xi, zr, zi = x_re[n], x_im[n], z_re[n], z_im[n]
        w_re = sat16((g_re * zr - g_im * zi + 2048) >> 12)
        w_im = sat16((g_re * zi + g_im * zr + 2048) >> 12)
        beats.append((u16(w_im) << 48) | (u16(w_re) << 32) | (u16(xi) << 16) | u16(xr))
        err += (xr - w_re) ** 2 + (xi - w_im) ** 2
        power += xr * xr + xi * xi
    return beats, err, power


def stream_hash(beats):
    h = FNV_OFFSET
    for b in beats:
        h = ((h ^ b) * FNV_PRIME) & 0xFFFFFFFFFFFFFFFF
    return h


def ratio_q824(numerator, denominator):
    if denominator == 0:
        return 0xFFFFFFFF
    return min((numerator << 24) // denominator, 0xFFFFFFFF)


def nmse(err, power):
    return ratio_q824(err, power)


# ACLR

def signed_bin(position):
    k = BITREV[position]
    return k if k < HALF else k - N


def band_powers(re, im):
    main = upper = lower = 0
    for i in range(N):
        f = signed_bin(i)
        p = re[i] * re[i] + im[i] * im[i]
        if MAIN_BAND[0] <= f <= MAIN_BAND[1]:
            main += p
        elif UPPER_BAND[0] <= f <= UPPER_BAND[1]:
            upper += p
        elif LOWER_BAND[0] <= f <= LOWER_BAND[1]:
            lower += p
    return main, lower, upper


def aclr_ratios(main, lower, upper):
    return ratio_q824(lower, main), ratio_q824(upper, main)


# trigger and capture timing (integer picoseconds)

CORE_PS = 10850
TX_PS = 16275


def trigger_phase(edge):
    return edge % 3


def first_reference(edge):
    return 2 * (edge // 3) + edge % 3


# every M0 whose clk_orx edge lies 2 to 4 clk_orx periods before core edge E + 4, both ends included,
# which covers the specified 2.33 to 3.0 periods and one more clk_core period of synchronizer delay
def feedback_candidates(edge, orx_offset, orx_period):
    read_early = (edge + 4) * CORE_PS - 4 * orx_period
    read_late = (edge + 4) * CORE_PS - 2 * orx_period
    first = -((orx_offset - read_early) // orx_period)
    last = (read_late - orx_offset) // orx_period
    return list(range(first, last + 1))


# alignment

def align(ref_capture, fb_capture, table, phase):
    x_re = [sign_extend(v[0], 16) for v in ref_capture]
    x_im = [sign_extend(v[1], 16) for v in ref_capture]
    y_re = [sign_extend(v[0], 14) for v in fb_capture]
    y_im = [sign_extend(v[1], 14) for v in fb_capture]

    regs = dict.fromkeys(RESULT_NAMES, 0)
    regs["REF_FIRST"] = complex_word(x_re[0], x_im[0])
    regs["FB_FIRST"] = complex_word(y_re[0], y_im[0])
    detail = {}

    X_re, X_im, exp_ref = fft_forward(x_re, x_im, table)
    Y_re, Y_im, exp_fb = fft_forward(y_re, y_im, table)
    P_re, P_im = product(X_re, X_im, Y_re, Y_im)
    r_re, r_im, exp_inv = fft_inverse(P_re, P_im, table)
    regs["EXPONENTS"] = exp_ref | (exp_fb << 4) | (exp_inv << 8)

    peak, mags = peak_search(r_re, r_im)
    tau1 = coarse_delay(peak, mags)
    regs["PEAK_INDEX"] = peak
    regs["DELAY_COARSE"] = u32(tau1)
    detail["tau1"] = tau1

    beats = []
    if not LAG_MIN <= tau1 >> 16 <= LAG_MAX:
        regs["ERROR_CODE"] = ERROR_LAG
        return finish(regs, beats, detail)

    tau2 = refine(x_re, x_im, y_re, y_im, tau1)
    regs["DELAY"] = u32(tau2 - PHASE_CORRECTION[phase])
    detail["tau2"] = tau2
    lag = tau2 >> 16
    mu = tau2 & 0xFFFF
    if not LAG_MIN <= lag <= LAG_MAX:
        regs["ERROR_CODE"] = ERROR_LAG
        return finish(regs, beats, detail)

    n_first, n_last = valid_span(lag)
    z_re, z_im = resample(y_re, y_im, lag, mu)
    s_re, s_im, s_zz = fit_sums(x_re, x_im, z_re, z_im, n_first, n_last)
    g_re, g_im = least_squares_gain(s_re, s_im, s_zz)
    regs["GAIN"] = complex_word(g_re, g_im)
    regs["PAIR_COUNT"] = n_last - n_first + 1

    beats, err, power = stream_beats(x_re, x_im, z_re, z_im, g_re, g_im, n_first, n_last)
    regs["NMSE"] = nmse(err, power)

    Z_re, Z_im, exp_aclr = fft_forward(z_re, z_im, table, window=True)
    regs["EXPONENTS"] |= exp_aclr << 12
    main, lower, upper = band_powers(Z_re, Z_im)
    regs["ACLR_LOWER"], regs["ACLR_UPPER"] = aclr_ratios(main, lower, upper)
    detail.update(gain=(g_re, g_im), err=err, power=power, main=main, lower=lower, upper=upper)
    return finish(regs, beats, detail)


def finish(regs, beats, detail):
    h = stream_hash(beats)
    regs["STREAM_HASH_LO"] = h & 0xFFFFFFFF
    regs["STREAM_HASH_HI"] = h >> 32
    return {"registers": regs, "error_code": regs["ERROR_CODE"], "beats": beats, "detail": detail}
