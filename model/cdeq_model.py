"""Bit-exact reference model of the equalizer's datapath and coefficient path, of both tops' coefficient stores and
their BIST, and of the register map's fields and sticky status bits."""

import math
import os
import random
from fractions import Fraction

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
VIRUS_TAP = (-7, 24)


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


def virus_taps():
    """The power virus's bank: -7+j24 on taps 0 to 7 and its negative on taps 8 to 15. Under the inverting
    stream, with the samples' two low bits 01 and 10, that coefficient toggles the most bits of a tap's Booth
    rows, 3:2 levels and carry-save registers together with its negative, by flow/checks/virus_taps.py, and
    taps eight apart of opposite sign keep the outputs moving."""
    return [VIRUS_TAP] * (TAPS // 2) + [(-VIRUS_TAP[0], -VIRUS_TAP[1])] * (TAPS // 2)


def named_banks():
    banks = {
        "dispersion": dispersion_taps(),
        "virus": virus_taps(),
        "alt119": alternating_taps(119),
    }
    for n, seed in enumerate(RANDOM_BANK_SEEDS):
        banks[f"random{n}"] = random_taps(seed)
    banks["virus16"] = alternating_taps(127)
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


# Coefficient store of each top: banks and macros. Macro k holds beat k of every bank at the bank's own word.

STORES = {"cdeq_top": (64, 1), "cdeq_top128": (128, 4)}


def macro_width(macros):
    if macros not in (1, BEATS):
        raise ValueError(f"a store has 1 or {BEATS} macros, not {macros}")
    return BANK_WIDTH // macros


def split_bank(word, macros):
    """The macros' words at one bank's address, macro 0 first."""
    width = macro_width(macros)
    return [(word >> (width * k)) & ((1 << width) - 1) for k in range(macros)]


def join_bank(words):
    width = macro_width(len(words))
    word = 0
    for k, data in enumerate(words):
        word |= data << (width * k)
    return word


def bit_place(bit, macros):
    """Macro and bit within it of bank bit `bit`."""
    width = macro_width(macros)
    return bit // width, bit % width


# March C- of the BIST, one store operation a cycle: elements 0 and 5 take one a word, elements 1 to 4 two

MARCH_ELEMENTS = 6
MARCH_BACKGROUNDS = 2
BIST_ALLOWANCE = 40
HANDSHAKE_REG_CLK = 4
REG_CLK_NS = 10


def march_zero(word, background):
    """The background's "0" at a word: all zeros, or on the checkerboard bit i set when i + word is odd."""
    if background == 0:
        return 0
    pattern = 0
    for i in range(BANK_WIDTH):
        if (i + word) % 2:
            pattern |= 1 << i
    return pattern


def march_operations(words):
    """(background, element, word, operation, value) in test order; value is "0" or "1", the operation r or w."""
    for background in range(MARCH_BACKGROUNDS):
        for element in range(MARCH_ELEMENTS):
            downward = element in (3, 4)
            for n in range(words):
                word = words - 1 - n if downward else n
                if element == 0:
                    yield background, element, word, "w", 0
                elif element == 5:
                    yield background, element, word, "r", 0
                else:
                    first = 0 if element in (1, 3) else 1
                    yield background, element, word, "r", first
                    yield background, element, word, "w", 1 - first


def bist_operations(words):
    return 2 * MARCH_BACKGROUNDS * (MARCH_ELEMENTS - 1) * words


def bist_cycle_bound(words):
    """Start to acknowledge in the clk domain: the operations, and 40 cycles for the start, the compare
    pipeline and the acknowledge."""
    return bist_operations(words) + BIST_ALLOWANCE


def busy_bound(clk_cycles, clk_ghz):
    """reg_clk cycles of BUSY after an accepted command of `clk_cycles` clk cycles, with the handshake."""
    clk_ghz = Fraction(clk_ghz).limit_denominator(1000)
    return math.ceil(Fraction(clk_cycles) / clk_ghz / REG_CLK_NS) + HANDSHAKE_REG_CLK


class BistFailure:
    """The first read that differs: its word, March element, background and lowest differing macro."""

    def __init__(self, word, element, background, macro):
        self.word = word
        self.element = element
        self.background = background
        self.macro = macro

    def fields(self):
        return self.word, self.element, self.background, self.macro

    def __eq__(self, other):
        return isinstance(other, BistFailure) and self.fields() == other.fields()

    def __repr__(self):
        return "BistFailure(word={}, element={}, background={}, macro={})".format(*self.fields())


class CoefficientStore:
    """The store of one top at the level of macro accesses, with faults planted as in the bench's macro models.

    A word is undefined (None) until written. A stuck bit holds every read of its word. A coupling fault is
    idempotent: a write that takes the aggressor's bit from 0 to 1 sets the same bit of the victim, which
    keeps it until written, and a victim still undefined stays so. Faults are planted by bank bit, so bit
    64k+j is bit j of macro k.
    """

    def __init__(self, banks=64, macros=1):
        macro_width(macros)
        self.banks = banks
        self.macros = macros
        self.memory = [[None] * banks for _ in range(macros)]
        self.stuck = {}
        self.couplings = []
        self.clock_pulses = [0] * macros

    # Faults

    def plant_stuck(self, word, bit, value):
        self.check_bank(word)
        macro, place = bit_place(bit, self.macros)
        self.stuck[(macro, word, place)] = value & 1

    def plant_coupling(self, aggressor, victim, bit):
        self.check_bank(aggressor)
        self.check_bank(victim)
        if aggressor == victim:
            raise ValueError("a coupling fault needs two words")
        macro, place = bit_place(bit, self.macros)
        self.couplings.append((macro, aggressor, victim, place))

    # Macro accesses, one clock pulse each

    def check_bank(self, bank):
        if not 0 <= bank < self.banks:
            raise ValueError(f"bank {bank} is outside 0 to {self.banks - 1}")

    def write_macro(self, macro, word, data):
        self.clock_pulses[macro] += 1
        old = self.memory[macro][word]
        for fault_macro, aggressor, victim, place in self.couplings:
            if fault_macro != macro or aggressor != word or old is None:
                continue
            victim_data = self.memory[macro][victim]
            if not (old >> place) & 1 and (data >> place) & 1 and victim_data is not None:
                self.memory[macro][victim] = victim_data | 1 << place
        self.memory[macro][word] = data

    def read_macro(self, macro, word):
        self.clock_pulses[macro] += 1
        data = self.memory[macro][word]
        if data is None:
            return None
        for (fault_macro, fault_word, place), value in self.stuck.items():
            if fault_macro == macro and fault_word == word:
                data = data & ~(1 << place) | value << place
        return data

    # Commands

    def write(self, bank, word):
        """WRITE: every macro at word `bank` on one edge, each with its part of the staging word."""
        self.check_bank(bank)
        for macro, data in enumerate(split_bank(word, self.macros)):
            self.write_macro(macro, bank, data)

    def load(self, bank):
        """LOAD: four reads and the beats that the loader sends, beat 0 first (None where undefined)."""
        self.check_bank(bank)
        beats = []
        for beat in range(BEATS):
            if self.macros == 1:
                data = self.read_macro(0, bank)
                beats.append(None if data is None else bank_beats(data)[beat])
            else:
                beats.append(self.read_macro(beat, bank))
        return beats

    def bank(self, bank):
        """The whole bank as stored, without faults on the read (None where a macro's word is undefined)."""
        words = [self.memory[macro][bank] for macro in range(self.macros)]
        return None if None in words else join_bank(words)

    def bist(self):
        """March C- over every word, the macros in parallel; the first failure or None, and the cycles used."""
        first = None
        cycles = 0
        for background, element, word, operation, value in march_operations(self.banks):
            cycles += 1
            zero = march_zero(word, background)
            expected = zero if value == 0 else ~zero & ((1 << BANK_WIDTH) - 1)
            parts = split_bank(expected, self.macros)
            for macro in range(self.macros):
                if operation == "w":
                    self.write_macro(macro, word, parts[macro])
                    continue
                data = self.read_macro(macro, word)
                if first is None and data != parts[macro]:
                    first = BistFailure(word, element, background, macro)
        return first, cycles


# Register map fields by revision: 6-bit banks in revisions 0 and 1, 7-bit banks and BIST_FAIL's macro in 2

REVISION_OF_TOP = {"cdeq_top": 1, "cdeq_top128": 2}
BUSY_BIT = 0
IN_RESET_BIT = 2
BIST_DONE_BIT = 3
BIST_PASS_BIT = 4
ACTIVE_BANK_SHIFT = 8
SHADOW_BANK_SHIFT = 16
FAIL_ELEMENT_SHIFT = 8
FAIL_BACKGROUND_SHIFT = 12
FAIL_MACRO_SHIFT = 16


def bank_field_width(revision):
    return 7 if revision >= 2 else 6


def check_field(value, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit {width} bits")
    return value


def pack_bank_register(bank, revision):
    return check_field(bank, bank_field_width(revision), "bank")


def read_bank_register(written, revision):
    """BANK as read back after a write of `written`: the bits above the field read 0."""
    return written & ((1 << bank_field_width(revision)) - 1)


def pack_status(revision, busy=False, refused=False, in_reset=False, bist_done=False, bist_pass=False,
                swap_done=False, active_bank=0, shadow_bank=0):
    width = bank_field_width(revision)
    value = busy << BUSY_BIT | refused << REFUSED_BIT | in_reset << IN_RESET_BIT
    value |= bist_done << BIST_DONE_BIT | bist_pass << BIST_PASS_BIT
    if revision >= 1:
        value |= swap_done << SWAP_DONE_BIT
    value |= check_field(active_bank, width, "ACTIVE_BANK") << ACTIVE_BANK_SHIFT
    value |= check_field(shadow_bank, width, "SHADOW_BANK") << SHADOW_BANK_SHIFT
    return value


def status_banks(value, revision):
    mask = (1 << bank_field_width(revision)) - 1
    return (value >> ACTIVE_BANK_SHIFT) & mask, (value >> SHADOW_BANK_SHIFT) & mask


def pack_bist_fail(revision, word, element, background, macro=0):
    value = check_field(word, bank_field_width(revision), "word")
    value |= check_field(element, 3, "element") << FAIL_ELEMENT_SHIFT
    value |= check_field(background, 1, "background") << FAIL_BACKGROUND_SHIFT
    if revision >= 2:
        value |= check_field(macro, 2, "macro") << FAIL_MACRO_SHIFT
    elif macro:
        raise ValueError(f"revision {revision} has no macro field")
    return value


def bist_fail_register(failure, revision):
    """BIST_FAIL after a BIST: 0 after a pass."""
    return 0 if failure is None else pack_bist_fail(revision, *failure.fields())


def unpack_bist_fail(value, revision):
    word = value & ((1 << bank_field_width(revision)) - 1)
    element = (value >> FAIL_ELEMENT_SHIFT) & 0x7
    background = (value >> FAIL_BACKGROUND_SHIFT) & 1
    macro = (value >> FAIL_MACRO_SHIFT) & 0x3 if revision >= 2 else 0
    return BistFailure(word, element, background, macro)
