#!/usr/bin/env python3
"""Self-checks of the reference model."""

import random
import sys

# Keep the checkout free of bytecode caches.
sys.dont_write_bytecode = True

import cdeq_model as model


def zero_window():
    return [(0, 0)] * model.WINDOW


def test_round_half_up():
    cases = {63: 0, 64: 1, 191: 1, 192: 2, -64: 0, -65: -1, -192: -1, -193: -2}
    for s, expected in cases.items():
        assert model.round_half_up(s) == expected, (s, model.round_half_up(s))


def test_saturation():
    assert model.saturate(model.round_half_up(511 * 128 + 63)) == 511
    assert model.saturate(model.round_half_up(511 * 128 + 64)) == 511
    assert model.round_half_up(511 * 128 + 64) == 512
    assert model.saturate(model.round_half_up(-512 * 128 - 64)) == -512
    assert model.round_half_up(-512 * 128 - 65) == -513
    assert model.saturate(model.round_half_up(-512 * 128 - 65)) == -512


def test_lane_saturates_both_ends():
    taps = [(127, 0)] * model.TAPS
    lanes = model.block_output(taps, [(127, -128)] * model.WINDOW)
    assert lanes == [(511, -512)] * model.LANES, lanes


def test_sum_fits_21_bits():
    taps = [(-128, -128)] * model.TAPS
    window = [(-128, 127)] * model.WINDOW
    s_i, s_q = model.lane_sum(taps, window, 0)
    assert s_i == 16 * (128 * 128 + 128 * 127)
    assert s_q == 16 * (-128 * 127 + 128 * 128)
    assert s_i < 1 << 20


def test_lane_indexing():
    taps = model.named_banks()["random0"]
    for position in range(model.WINDOW):
        window = zero_window()
        window[position] = (1, 0)
        for lane in range(model.LANES):
            t = 15 + lane - position
            expected = taps[t] if 0 <= t < model.TAPS else (0, 0)
            assert model.lane_sum(taps, window, lane) == expected, (position, lane)


def test_complex_product():
    taps = [(0, 0)] * model.TAPS
    taps[0] = (3, -5)
    window = zero_window()
    window[15] = (7, 11)
    assert model.lane_sum(taps, window, 0) == (3 * 7 + 5 * 11, 3 * 11 - 5 * 7)


def test_bank_round_trip():
    rng = random.Random(1)
    for _ in range(100):
        taps = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.TAPS)]
        word = model.pack_bank(taps)
        assert word < 1 << model.BANK_WIDTH
        assert model.unpack_bank(word) == taps
        assert model.join_beats(model.bank_beats(word)) == word


def test_bank_bit_positions():
    taps = [(0, 0)] * model.TAPS
    taps[0] = (1, 0)
    taps[5] = (0, -128)
    taps[15] = (0, -1)
    word = model.pack_bank(taps)
    assert word == 1 | 0x80 << (16 * 5 + 8) | 0xFF << 248
    assert model.bank_beats(word)[1] == 0x80 << (16 * 1 + 8)
    assert model.bank_beats(word)[3] >> 56 == 0xFF


def test_port_round_trip():
    window = model.random_samples(model.WINDOW, 2)
    win_i, win_q = model.pack_window(window)
    assert win_i < 1 << 184 and win_q < 1 << 184
    assert model.unpack_window(win_i, win_q) == window
    assert (win_i >> (8 * 22)) & 0xFF == window[22][0] & 0xFF
    lanes = [(511, -512), (-1, 0), (0, -1), (-512, 511), (1, 2), (3, 4), (5, 6), (-7, -8)]
    out_i, out_q = model.pack_lanes(lanes)
    assert model.unpack_lanes(out_i, out_q) == lanes
    assert out_i & 0x3FF == 511 and (out_i >> 30) & 0x3FF == 0x200


def test_stream():
    windows = model.traffic_windows()
    assert len(windows) == model.TRAFFIC_WINDOWS
    for previous, window in zip(windows, windows[1:]):
        assert model.follows(previous, window)
    assert not model.follows(windows[1], windows[0])


def test_load_and_swap():
    banks = model.named_banks()
    window = model.traffic_windows()[0]
    first = model.pack_bank(banks["random0"])
    second = model.pack_bank(banks["random1"])
    equalizer = model.Equalizer()

    # Undefined until the first swap
    try:
        equalizer.cycle(window)
        assert False, "computed with undefined coefficients"
    except ValueError:
        pass
    equalizer.write_beat(0, model.bank_beats(first)[0])
    equalizer.swap()
    assert equalizer.active is None

    # Shadow writes leave the active bank alone
    equalizer.load(first)
    equalizer.swap()
    equalizer.load(second)
    assert equalizer.cycle(window) == model.block_output(banks["random0"], window)
    equalizer.swap()
    assert equalizer.cycle(window) == model.block_output(banks["random1"], window)

    # A second swap copies the same bank
    equalizer.swap()
    assert equalizer.cycle(window) == model.block_output(banks["random1"], window)


def test_special_banks():
    banks = model.named_banks()
    dispersion = banks["dispersion"]
    assert max(max(abs(i), abs(q)) for i, q in dispersion) == 127
    for t in range(1, model.TAPS):
        assert dispersion[t] == dispersion[model.TAPS - t]
    assert banks["virus16"][0] == (127, 127) and banks["virus16"][1] == (-127, -127)
    for t in range(model.TAPS // 2):
        for first, second in zip(banks["virus"][t], banks["virus"][t + 8]):
            assert first * second < 0 or first == second == 0
    assert banks["alt119"][14] == (119, 119) and banks["alt119"][15] == (-119, -119)


def test_register_revisions():
    assert model.id_value(0) == 0xCDE0_0810
    assert model.id_value(1) == 0xCDE1_0810
    swap, write, load, bist = 3, 1, 2, 4
    done = 1 << model.SWAP_DONE_BIT
    refused = 1 << model.REFUSED_BIT

    # Revision 0 has no SWAP_DONE
    status = model.StickyStatus(0)
    status.completed(swap)
    assert status.bits() == 0

    # Set by a completed SWAP alone
    status = model.StickyStatus(1)
    for code in (write, load, bist, 0):
        status.completed(code)
    status.written(swap, accepted=False)
    assert status.bits() == refused
    status.write_status(refused)
    status.completed(swap)
    assert status.bits() == done

    # Write-one-to-clear, kept by rst_n, cleared by reg_rst_n
    status.write_status(0)
    assert status.bits() == done
    status.clk_reset()
    assert status.bits() == done
    status.write_status(done)
    assert status.bits() == 0
    status.completed(swap)
    status.written(swap, accepted=False)
    status.reg_reset()
    assert status.bits() == 0


def random_bank(rng):
    return rng.getrandbits(model.BANK_WIDTH)


def test_store_arrangement():
    rng = random.Random(3)
    for _ in range(50):
        word = random_bank(rng)
        words = model.split_bank(word, 4)
        assert words == model.bank_beats(word)
        assert model.join_bank(words) == word
        assert model.split_bank(word, 1) == [word]
    taps = [(0, 0)] * model.TAPS
    taps[4] = (-1, 0)
    taps[15] = (0, 1)
    words = model.split_bank(model.pack_bank(taps), 4)
    assert words == [0, 0xFF, 0, 1 << 56], [hex(w) for w in words]
    assert model.bit_place(64 * 2 + 5, 4) == (2, 5)
    assert model.bit_place(255, 4) == (3, 63)
    assert model.bit_place(255, 1) == (0, 255)
    for macros in (2, 3, 8):
        try:
            model.split_bank(0, macros)
            assert False, f"split into {macros} macros"
        except ValueError:
            pass


def test_store_commands():
    rng = random.Random(4)
    store = model.CoefficientStore(*model.STORES["cdeq_top128"])
    banks = {bank: random_bank(rng) for bank in (0, 5, 63, 69, 127)}
    for bank, word in banks.items():
        store.write(bank, word)
    assert store.clock_pulses == [5] * 4

    # Each read goes to one macro, and the beats rebuild the bank
    for bank, word in banks.items():
        before = list(store.clock_pulses)
        beats = store.load(bank)
        assert model.join_beats(beats) == word, bank
        assert [after - was for after, was in zip(store.clock_pulses, before)] == [1] * 4
    assert store.load(64) == [None] * 4

    # Banks that differ only in bit 6 are separate words
    store.write(5, 0)
    assert store.bank(69) == banks[69] and store.load(69) == model.bank_beats(banks[69])

    # Bank 127 through the shadow and active coefficients
    taps = model.named_banks()["dispersion"]
    store.write(127, model.pack_bank(taps))
    equalizer = model.Equalizer()
    for beat, data in enumerate(store.load(127)):
        equalizer.write_beat(beat, data)
    equalizer.swap()
    window = model.traffic_windows()[3]
    assert equalizer.cycle(window) == model.block_output(taps, window)

    # The base: one macro read four times, and no bank 64
    base = model.CoefficientStore(*model.STORES["cdeq_top"])
    base.write(63, banks[127])
    assert base.load(63) == model.bank_beats(banks[127]) and base.clock_pulses == [5]
    for bad in (64, -1):
        try:
            base.write(bad, 0)
            assert False, f"base wrote bank {bad}"
        except ValueError:
            pass


def test_march_order():
    for words in (64, 128):
        operations = list(model.march_operations(words))
        assert len(operations) == model.bist_operations(words) == 20 * words
        assert operations[0] == (0, 0, 0, "w", 0)
        assert operations[words] == (0, 1, 0, "r", 0) and operations[words + 1] == (0, 1, 0, "w", 1)
        assert operations[5 * words] == (0, 3, words - 1, "r", 0)
        assert operations[7 * words] == (0, 4, words - 1, "r", 1)
        assert operations[9 * words - 1] == (0, 4, 0, "w", 0)
        assert operations[9 * words] == (0, 5, 0, "r", 0)
        assert operations[10 * words] == (1, 0, 0, "w", 0)
        assert operations[-1] == (1, 5, words - 1, "r", 0)
        assert sum(1 for operation in operations if operation[3] == "r") == 10 * words
    assert model.march_zero(0, 0) == 0
    assert model.march_zero(0, 1) & 0b11 == 0b10 and model.march_zero(1, 1) & 0b11 == 0b01

    # Every macro sees the same checkerboard at one word
    for word in (0, 1, 126, 127):
        parts = model.split_bank(model.march_zero(word, 1), 4)
        assert len(set(parts)) == 1, word


def test_bist_cycles():
    assert model.bist_cycle_bound(64) == 1320
    assert model.bist_cycle_bound(128) == 2600
    assert model.busy_bound(1320, 1.5) == 92
    assert model.busy_bound(2600, 1.5) == 178
    assert model.busy_bound(2600, 1.6) == 167
    for top, (banks, macros) in model.STORES.items():
        result, cycles = model.CoefficientStore(banks, macros).bist()
        assert result is None and cycles == model.bist_operations(banks), top


def test_bist_passes_and_leaves_checkerboard():
    rng = random.Random(5)
    for banks, macros in model.STORES.values():
        store = model.CoefficientStore(banks, macros)
        for bank in range(0, banks, 7):
            store.write(bank, random_bank(rng))
        before = list(store.clock_pulses)
        failure, cycles = store.bist()
        assert failure is None
        assert [after - was for after, was in zip(store.clock_pulses, before)] == [cycles] * macros
        for bank in range(banks):
            assert store.bank(bank) == model.march_zero(bank, 1), bank
        assert model.join_beats(store.load(banks - 1)) == model.march_zero(banks - 1, 1)


def bist_with(banks, macros, stuck=(), couplings=()):
    store = model.CoefficientStore(banks, macros)
    for word, bit, value in stuck:
        store.plant_stuck(word, bit, value)
    for aggressor, victim, bit in couplings:
        store.plant_coupling(aggressor, victim, bit)
    return store.bist()[0]


def test_bist_stuck_bits():
    Failure = model.BistFailure

    # The base's bench cases
    assert bist_with(64, 1, stuck=[(45, 200, 0)]) == Failure(45, 2, 0, 0)
    assert model.bist_fail_register(Failure(45, 2, 0, 0), 1) == 0x22D

    # A stuck 1 misses the first r0, a stuck 0 the first r1, in each macro in turn
    for macro in range(4):
        for bit in (64 * macro, 64 * macro + 37, 64 * macro + 63):
            assert bist_with(128, 4, stuck=[(127, bit, 1)]) == Failure(127, 1, 0, macro), bit
            assert bist_with(128, 4, stuck=[(64, bit, 0)]) == Failure(64, 2, 0, macro), bit

    # The lowest macro of one read, and the first read in the order of the test
    assert bist_with(128, 4, stuck=[(90, 250, 1), (90, 70, 1)]) == Failure(90, 1, 0, 1)
    assert bist_with(128, 4, stuck=[(20, 3, 1), (10, 200, 1)]) == Failure(10, 1, 0, 3)
    assert bist_with(128, 4, stuck=[(10, 3, 0), (20, 200, 1)]) == Failure(20, 1, 0, 3)


def test_bist_coupling_faults():
    Failure = model.BistFailure

    # The base's bench case: the aggressor below the victim misses in element 1
    assert bist_with(64, 1, couplings=[(10, 50, 131)]) == Failure(50, 1, 0, 0)
    assert model.bist_fail_register(Failure(50, 1, 0, 0), 1) == 0x132

    # Above the victim, the first miss comes in element 3, which reaches the aggressor first
    for macro in range(4):
        bit = 64 * macro + 17
        assert bist_with(128, 4, couplings=[(3, 127, bit)]) == Failure(127, 1, 0, macro)
        assert bist_with(128, 4, couplings=[(127, 0, bit)]) == Failure(0, 3, 0, macro)
        assert bist_with(128, 4, couplings=[(64, 0, bit)]) == Failure(0, 3, 0, macro)

    # Banks that differ only in bit 6 couple like any other pair
    assert bist_with(128, 4, couplings=[(70, 6, 255)]) == Failure(6, 3, 0, 3)


def test_coupling_fault_model():
    store = model.CoefficientStore(128, 4)
    bit = 64 * 2 + 9
    store.plant_coupling(100, 36, bit)

    # Only a rising bit of the aggressor, from a known 0, sets the victim's bit
    store.write(100, 1 << bit)
    store.write(36, 0)
    assert store.bank(36) == 0
    store.write(100, 1 << bit)
    assert store.bank(36) == 0
    store.write(100, 0)
    store.write(100, 1 << bit)
    assert store.bank(36) == 1 << bit

    # The victim keeps the bit until it is written
    store.write(100, 0)
    assert store.bank(36) == 1 << bit
    store.write(36, 0)
    assert store.bank(36) == 0
    try:
        store.plant_coupling(7, 7, 0)
        assert False, "coupled a word to itself"
    except ValueError:
        pass


def test_register_fields_revision_2():
    assert model.id_value(2) == 0xCDE2_0810
    assert model.REVISION_OF_TOP == {"cdeq_top": 1, "cdeq_top128": 2}

    # BANK
    assert model.pack_bank_register(127, 2) == 0x7F
    assert model.read_bank_register(0xFFFF_FFFF, 2) == 0x7F
    assert model.read_bank_register(0xFFFF_FFFF, 1) == 0x3F
    for revision, bank in ((1, 64), (2, 128), (2, -1)):
        try:
            model.pack_bank_register(bank, revision)
            assert False, (revision, bank)
        except ValueError:
            pass

    # STATUS: the bank fields grow into bits that read 0 in revision 1
    assert model.pack_status(2, active_bank=127, shadow_bank=127) == 0x7F_7F00
    assert model.pack_status(1, active_bank=63, shadow_bank=63) == 0x3F_3F00
    assert model.pack_status(2, active_bank=64) == 1 << 14
    assert model.pack_status(2, shadow_bank=64) == 1 << 22
    flags = dict(busy=True, refused=True, in_reset=True, bist_done=True, bist_pass=True, swap_done=True)
    assert model.pack_status(2, **flags) == model.pack_status(1, **flags) == 0x3F
    assert model.pack_status(0, **flags) == 0x1F
    status = model.pack_status(2, busy=True, active_bank=100, shadow_bank=27)
    assert model.status_banks(status, 2) == (100, 27)
    for revision in (1, 2):
        value = model.pack_status(revision, active_bank=37, shadow_bank=5)
        assert value == model.pack_status(1, active_bank=37, shadow_bank=5)

    # BIST_FAIL: word [6:0], element [10:8], background [12], macro [17:16]
    assert model.pack_bist_fail(2, 127, 5, 1, 3) == 0x3_157F
    assert model.pack_bist_fail(1, 63, 5, 1) == 0x153F
    assert model.pack_bist_fail(2, 45, 2, 0, 0) == model.pack_bist_fail(1, 45, 2, 0) == 0x22D
    assert model.bist_fail_register(None, 2) == 0
    failure = model.BistFailure(99, 4, 1, 2)
    assert model.unpack_bist_fail(model.bist_fail_register(failure, 2), 2) == failure
    for bad in ((1, 0, 0, 0, 1), (2, 128, 0, 0, 0), (2, 0, 6 + 2, 0, 0), (2, 0, 0, 2, 0), (2, 0, 0, 0, 4)):
        try:
            model.pack_bist_fail(*bad)
            assert False, bad
        except ValueError:
            pass


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
