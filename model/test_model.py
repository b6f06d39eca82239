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
    assert banks["virus"][0] == (127, 127) and banks["virus"][1] == (-127, -127)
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
