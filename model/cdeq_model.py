"""Bit-exact reference model of the equalizer's datapath and coefficient path, and of the register map's sticky status bits."""

import os
import random

# Pin numpy's BLAS pool to one thread, since it would otherwise start one per core.
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import numpy as np

TAPS = 16
LANES = 8
WINDOW = 23
SAMPLE_WIDTH = 8
COEF_WIDTH = 8
OUT_WIDTH = 10
SUM_WIDTH = 21
BANK_WIDTH = 256
BEAT_WIDTH = 64
BEATS = 4
OUT_MIN = -(1 << (OUT_WIDTH - 1))
OUT_MAX = (1 << (OUT_WIDTH - 1)) - 1

TRAFFIC_SEED = 7
TRAFFIC_WINDOWS = 512
RANDOM_BANK_SEEDS = (11, 12, 13, 14)


# Two's complement fields

def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def to_signed(field, width):
    field &= (1 << width) - 1
    return field - (1 << width) if field >> (width - 1) else field


# Datapath

def lane_sum(taps, window, lane):
    """Complex sum of lane `lane`: h[t] times window sample 15+lane-t."""
    if len(taps) > TAPS:
        raise ValueError(f"{len(taps)} taps reach outside the window")
    sum_i = 0
    sum_q = 0
    for t, (h_i, h_q) in enumerate(taps):
        x_i, x_q = window[15 + lane - t]
        sum_i += h_i * x_i - h_q * x_q
        sum_q += h_i * x_q + h_q * x_i
    to_unsigned(sum_i, SUM_WIDTH)
    to_unsigned(sum_q, SUM_WIDTH)
    return sum_i, sum_q


def round_half_up(s):
    return (s + 64) >> 7


def saturate(value):
    return max(OUT_MIN, min(OUT_MAX, value))


def lane_output(taps, window, lane):
    return tuple(saturate(round_half_up(s)) for s in lane_sum(taps, window, lane))


def block_output(taps, window):
    if len(window) != WINDOW:
        raise ValueError(f"window holds {len(window)} samples, not {WINDOW}")
    return [lane_output(taps, window, lane) for lane in range(LANES)]


# Bank and beat packing

def pack_bank(taps):
    if len(taps) != TAPS:
        raise ValueError(f"bank holds {len(taps)} taps, not {TAPS}")
    word = 0
    for t, (h_i, h_q) in enumerate(taps):
        tap = to_unsigned(h_i, COEF_WIDTH) | to_unsigned(h_q, COEF_WIDTH) << COEF_WIDTH
        word |= tap << (2 * COEF_WIDTH * t)
    return word


def unpack_bank(word):
    taps = []
    for t in range(TAPS):
        tap = word >> (2 * COEF_WIDTH * t)
        taps.append((to_signed(tap, COEF_WIDTH), to_signed(tap >> COEF_WIDTH, COEF_WIDTH)))
    return taps


def bank_beats(word):
    return [(word >> (BEAT_WIDTH * b)) & ((1 << BEAT_WIDTH) - 1) for b in range(BEATS)]


def join_beats(beats):
    word = 0
    for b, data in enumerate(beats):
        word |= data << (BEAT_WIDTH * b)
    return word


# Port packing

def pack_samples(samples, width):
    bus_i = 0
    bus_q = 0
    for k, (value_i, value_q) in enumerate(samples):
        bus_i |= to_unsigned(value_i, width) << (width * k)
        bus_q |= to_unsigned(value_q, width) << (width * k)
    return bus_i, bus_q


def unpack_samples(bus_i, bus_q, count, width):
    return [(to_signed(bus_i >> (width * k), width), to_signed(bus_q >> (width * k), width))
            for k in range(count)]


def pack_window(window):
    return pack_samples(window, SAMPLE_WIDTH)


def unpack_window(win_i, win_q):
    return unpack_samples(win_i, win_q, WINDOW, SAMPLE_WIDTH)


def pack_lanes(lanes):
    return pack_samples(lanes, OUT_WIDTH)


def unpack_lanes(out_i, out_q):
    return unpack_samples(out_i, out_q, LANES, OUT_WIDTH)


# Sample stream

def random_samples(count, seed):
    """Uniform full-range complex samples, stable across Python releases."""
    rng = random.Random(seed)
    return [(rng.getrandbits(8) - 128, rng.getrandbits(8) - 128) for _ in range(count)]


def stream_windows(samples):
    """Windows of a stream that advances LANES samples a cycle."""
    count = (len(samples) - WINDOW) // LANES + 1
    return [samples[LANES * n:LANES * n + WINDOW] for n in range(count)]


def follows(previous, window):
    return previous[LANES:] == window[:WINDOW - LANES]


def traffic_windows():
    samples = random_samples(LANES * (TRAFFIC_WINDOWS - 1) + WINDOW, TRAFFIC_SEED)
    return stream_windows(samples)


# Coefficient banks

def dispersion_taps(length_km=35.0, dispersion_ps_nm_km=17.0, wavelength_nm=1550.0,
                    sample_rate_gsps=60.0, taps=TAPS):
    """Chromatic dispersion compensating taps, quantized to Q1.7.

    We use the closed-form time-domain filter of S. J. Savory, "Digital filters
    for coherent optical receivers", Optics Express, 2008. Sampling the inverse
    of the fibre's dispersion impulse response at period T gives

        a[k] = sqrt(j c T^2 / (D lambda^2 z)) * exp(-j pi c T^2 k^2 / (D lambda^2 z))

    for |k| <= floor(N/2), with N = 2 floor(|D| lambda^2 z / (2 c T^2)) + 1
    taps. The figures are z = 35 km of standard single-mode fibre,
    D = 17 ps/(nm km) = 17e-6 s/m^2, lambda = 1550 nm, c = 299792458 m/s and
    T = 1/(60 GS/s) = 16.67 ps (48 GBd at 1.25 samples a symbol). Then
    D lambda^2 z / (c T^2) = 17.17, so N = 17, and every tap has magnitude
    0.241.

    We drop the k = +8 end tap and keep k = -8..7, so h[t] = a[t - 8] and the
    filter's centre sits 8 samples behind the lane's newest sample. The taps
    are multiplied by 127 over their largest real or imaginary part (a factor
    of 526.9 here), rounded to the nearest integer and clamped to -127..127.
    """
    c = 299792458.0
    dispersion = dispersion_ps_nm_km * 1e-6
    wavelength = wavelength_nm * 1e-9
    length = length_km * 1e3
    period = 1.0 / (sample_rate_gsps * 1e9)
    ratio = dispersion * wavelength ** 2 * length / (c * period ** 2)

    k = np.arange(taps) - taps // 2
    a = np.sqrt(1j / ratio) * np.exp(-1j * np.pi * k ** 2 / ratio)

    scale = 127.0 / max(np.abs(a.real).max(), np.abs(a.imag).max())
    quantized = np.clip(np.rint(a * scale), -127, 127)
    return [(int(value.real), int(value.imag)) for value in quantized]


def alternating_taps(level):
    """Taps of +level+j*level on even t and -level-j*level on odd t."""
    return [(level, level) if t % 2 == 0 else (-level, -level) for t in range(TAPS)]


def random_taps(seed):
    return random_samples(TAPS, seed)


def named_banks():
    banks = {
        "dispersion": dispersion_taps(),
        "virus": alternating_taps(127),
        "alt119": alternating_taps(119),
    }
    for n, seed in enumerate(RANDOM_BANK_SEEDS):
        banks[f"random{n}"] = random_taps(seed)
    return banks


# Shadow and active coefficients

class Equalizer:
    """One block, whose beats land in the shadow bank until a swap copies it to the active bank.

    Both banks are undefined until written, like the registers after power-up,
    and computing with an undefined active bank raises an error.
    """

    def __init__(self):
        self.shadow = [None] * BEATS
        self.active = None

    def write_beat(self, beat, data):
        self.shadow[beat] = data

    def load(self, word):
        for beat, data in enumerate(bank_beats(word)):
            self.write_beat(beat, data)

    def swap(self):
        if None in self.shadow:
            self.active = None
        else:
            self.active = unpack_bank(join_beats(self.shadow))

    def cycle(self, window):
        if self.active is None:
            raise ValueError("active coefficients are undefined")
        return block_output(self.active, window)


# Register map revisions: ID and the sticky STATUS bits

ID_BASE = 0xCDE0_0810
REVISION_SHIFT = 16
REFUSED_BIT = 1
SWAP_DONE_BIT = 5
COMMANDS = {1: "write", 2: "load", 3: "swap", 4: "bist"}


def id_value(revision):
    return ID_BASE | (revision << REVISION_SHIFT)


class StickyStatus:
    """REFUSED and, from revision 1, SWAP_DONE, at the level of register transfers and command completions.

    A command is either refused when written or completes later; rst_n alone neither sets nor clears a bit,
    and a command that it cuts completes after the reset. The refresh after reg_rst_n completes as code 0.
    """

    def __init__(self, revision):
        self.revision = revision
        self.refused = False
        self.swap_done = False

    def written(self, code, accepted):
        if not accepted:
            self.refused = True

    def completed(self, code):
        if self.revision >= 1 and COMMANDS.get(code) == "swap":
            self.swap_done = True

    def write_status(self, value):
        if (value >> REFUSED_BIT) & 1:
            self.refused = False
        if (value >> SWAP_DONE_BIT) & 1:
            self.swap_done = False

    def reg_reset(self):
        self.refused = False
        self.swap_done = False

    def clk_reset(self):
        pass

    def bits(self):
        return (self.refused << REFUSED_BIT) | (self.swap_done << SWAP_DONE_BIT)
