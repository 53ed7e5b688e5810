# -----------------------------------------------------------------------------
# test_model.py    Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import sys

import numpy as np

import adcbe_model as model


# -----------------------------------------------------------------------------
# Lane numerics
# -----------------------------------------------------------------------------

def test_unit_gain_gives_four_times_sample():
    samples = np.arange(-4096, 4096)
    x = model.offset_gain(samples, 0, model.GAIN_UNITY)
    assert np.array_equal(x, 4 * samples)


def test_offset_gain_rounding():
    # v = 792, 792 * 16384 + 16384 = 12,992,512, >>> 15 gives 396
    assert model.offset_gain(100, 8, 0x4000) == 396
    # v = -800 gives -400 exactly, the rounding constant does not reach -399
    assert model.offset_gain(-100, 0, 0x4000) == -400
    # v = 65,528 at gain 0xFFFF is 131,048 before the clamp
    assert model.offset_gain(4095, -32768, 0xFFFF) == 32767
    assert model.offset_gain(-4096, 32767, 0xFFFF) == -32768


def test_word_to_sample_wraps_modulo_8192():
    phases = np.array([[8000] * model.RINGS, [100] * model.RINGS])
    samples = model.ring_samples(phases)
    # (100 - 8000) mod 8192 - 4096 = -3804, and the loop back gives 7900 - 4096
    assert samples[1][0] == -3804
    assert samples[0][0] == 3804


def test_ramp_through_differentiator():
    x = 100 * np.arange(64)
    # The reset taps are a central difference with sum 2k h_k within 0.04% of 1.0
    for diff_taps in (6, 8, 10, 12):
        assert np.all(model.differentiate_stream(x, model.reset_taps(diff_taps), 8, 56) == 100)


def test_skew_correction_hand_figure():
    # 0x4000 * 200 + 2^14 = 3,293,184, >>> 15 gives 100
    assert model.skew_correct(1000, 200, 0x4000) == 900
    assert model.skew_correct(32000, -32768, 0x7FFF) == 32767


def test_differentiator_crosses_the_frame_edge():
    frames = 8
    samples = np.zeros((frames, model.RINGS), dtype=np.int64)
    samples[1][0] = 100
    samples[frames - 1][0] = -100
    phases = model.phases_from_samples(samples, np.zeros(model.RINGS, dtype=np.int64))
    coefs = model.Coefficients(8)
    coefs.taps = [0x4000, 0, 0, 0]
    coefs.skews[31] = 0x4000
    coefs.skews[1] = 0x4000
    y, valid = model.lane_output(phases, coefs)
    assert valid.all()
    # x = 400 at frame 1 ring 0, so ring 31 of frame 0 sees d = 400 through h_1
    assert y[0][31] == -200
    assert y[1][1] == 200
    assert y[1][0] == 400


def test_invalid_ring_clears_its_neighbours():
    frames = 4
    samples = np.full((frames, model.RINGS), 0, dtype=np.int64)
    phases = model.phases_from_samples(samples, np.zeros(model.RINGS, dtype=np.int64))
    valid = np.ones((frames, model.RINGS), dtype=bool)
    valid[2][0] = False
    _, y_valid = model.lane_output(phases, model.Coefficients(8), valid)
    flat = y_valid.reshape(-1)
    assert not flat[64 - 4:64 + 5].any()
    assert flat[64 - 5] and flat[64 + 5]


# -----------------------------------------------------------------------------
# Decimator
# -----------------------------------------------------------------------------

def test_halfband_dc_gain():
    y = np.full((4, model.RINGS), 1000)
    z = model.decimate(y)
    # Taps sum to 32,482, and (1000 * 32482 + 2^14) >>> 15 = 991
    assert sum(model.HALFBAND) == 32482
    assert np.all(z == 991)


def test_impulse_gives_the_taps():
    frames = 4
    y = np.zeros((frames, model.RINGS), dtype=np.int64)
    y[1][10] = 32767
    z = model.decimate(y).reshape(-1)
    even_taps = [model.HALFBAND[i] for i in range(0, 15, 2)]
    assert [int(v) for v in z[21:29]] == even_taps
    assert np.count_nonzero(z) == 8

    y[1][10] = 0
    y[1][11] = 32767
    z = model.decimate(y).reshape(-1)
    assert z[25] == 16384
    assert np.count_nonzero(z) == 1


# -----------------------------------------------------------------------------
# Capture, profile store and link
# -----------------------------------------------------------------------------

def test_capture_word_order():
    y = np.arange(model.CAPTURE_FRAMES * model.RINGS).reshape(-1, model.RINGS)
    words = model.capture_words(y)
    assert words[0] == 0x00010000
    assert words[2047] == (4095 << 16 | 4094)
    rows_a, rows_b = model.capture_macro_rows(y)
    # Cycle 1 of frame 0 carries rings 2 and 3 of lane 0 in the low 32 bits of macro A
    assert rows_a[1] & 0xFFFFFFFF == (3 << 16 | 2)
    assert rows_b[0] >> 96 == (29 << 16 | 28)


def test_band_words_fit_the_slot():
    assert len(model.band_words(model.Coefficients(12))) == 26
    words = model.band_words(model.Coefficients(8))
    assert len(words) == 25
    assert words[8] == 0x4000400040004000
    assert words[24] == 0xFFC50270F3333333
    assert model.band_location(11) == (1, 96)


def test_packet_headers():
    assert model.write_packet(0x211, 0x010101) == [0x10000211, 0x00010101]
    assert model.capture_read_packet(100, 128) == [0x60800064]
    assert model.band_load_packet(15) == [0x4F000000]
    registers = model.Registers(8)
    assert registers.execute(model.read_packet(0x200)) == [0x20010200, 0xADCB0001]
    assert registers.execute(model.read_packet(0x201)) == [0x20010201, 0x3808]
    assert registers.execute(model.write_packet(0x200, 1)) == [0x12000200]
    assert registers.execute(model.band_load_packet(3)) == [0x44000000]
    assert registers.execute([0x90000000]) == [0x91000000]
    assert registers.execute(model.capture_read_packet(2000, 49)) == [0x62000000 | 2000]


def test_broadcast_write_and_band_round_trip():
    registers = model.Registers(8)
    registers.execute(model.write_packet(0x111, 0x1234))
    registers.execute(model.write_packet(0x0E5, 0xFFF0))
    assert registers.execute(model.read_packet(0x0F1)) == [0x200100F1, 0x1234]
    registers.execute(model.band_store_packet(2))
    registers.execute(model.write_packet(0x0E5, 0))
    registers.execute(model.band_load_packet(2))
    assert registers.coefs.gains[29] == 0xFFF0
    assert registers.execute(model.read_packet(0x220)) == [0x20010220, 0x4]
    replies = model.decode_replies([0x20010220, 0x4, 0x12000200])
    assert replies == [(2, 0, 0x220, [4]), (1, 2, 0x200, [])]


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def test_stimulus_phases_close_and_decode():
    rng = np.random.default_rng(3)
    mismatch = model.Mismatch(gains=1 + rng.uniform(-0.01, 0.01, model.RINGS))
    phases, samples = model.ring_stimulus(100, [(311, 1500.0, 0.2)], mismatch, noise_rms=2.0, rng=rng)
    assert np.array_equal(model.ring_samples(phases), samples)
    assert np.all((samples + model.MID_CODE).sum(axis=0) % model.CODE_MODULUS == 0)


# -----------------------------------------------------------------------------
# Estimator
# -----------------------------------------------------------------------------

def test_lfsr_sequence():
    states = set()
    state = 0x7F
    for _ in range(127):
        states.add(state)
        state = model.lfsr_next(state)
    assert len(states) == 127 and state == 0x7F
    frames, _ = model.estimator_schedule(0, 3)
    assert frames == [0, 255, 509]


def test_update_directions():
    estimator = model.Estimator()
    coefs = model.Coefficients(8)
    estimator.s1[4] = 50
    estimator.s1[5] = -50
    estimator.s2 = [1000] * model.RINGS
    estimator.s2[6] = 1100
    estimator.cross = [500] * model.RINGS
    estimator.cross[8] = 400
    ctrl = model.decode_est_ctrl(model.EST_CTRL_RESET)
    estimator.update(coefs, ctrl, model.decode_est_step(0x030201))
    assert coefs.offsets[4] == 1 and coefs.offsets[5] == -1 and coefs.offsets[0] == 0
    assert coefs.gains[6] == 0x4000 - 2 and coefs.gains[7] == 0x4000
    # A low C_8 means ring 9 onward lags rings 0 to 8: 32 P_j - j T is +100 j up to j = 8
    # and 100 j - 3200 from j = 9, so c_1..c_8 step down and c_9..c_31 step up
    assert coefs.skews[1] == -3 and coefs.skews[8] == -3 and coefs.skews[9] == 3 and coefs.skews[31] == 3
    assert estimator.rounds == 1 and estimator.s1 == [0] * model.RINGS


def test_excluded_ring_keeps_its_coefficients():
    estimator = model.Estimator()
    coefs = model.Coefficients(8)
    valid = [True] * model.RINGS
    valid[12] = False
    estimator.accumulate([100] * model.RINGS, 100, valid)
    estimator.update(coefs, model.decode_est_ctrl(0x8707), model.decode_est_step(0x010101))
    assert coefs.offsets[12] == 0 and coefs.offsets[11] == 1


def test_offset_estimate_converges():
    rng = np.random.default_rng(5)
    errors = rng.uniform(-40, 40, model.RINGS)
    coefs = model.Coefficients(8)
    estimator = model.Estimator()
    ctrl = model.decode_est_ctrl(0x8701)
    step = model.decode_est_step(0x000004)
    ring = np.arange(3 * model.RINGS) % model.RINGS
    first_move = None
    for _ in range(200):
        noise = rng.normal(0, 100, (256, 3 * model.RINGS))
        samples = np.rint(errors[ring] + noise).astype(np.int64)
        x = model.offset_gain(samples, np.asarray(coefs.offsets)[ring], np.asarray(coefs.gains)[ring])
        for row in x:
            estimator.accumulate(row[32:64], row[64])
        estimator.update(coefs, ctrl, step)
        if first_move is None:
            first_move = np.sign(coefs.offsets)
    truth = np.rint(8 * errors)
    assert np.mean(first_move == np.sign(truth)) > 0.8
    assert np.abs(np.asarray(coefs.offsets) - truth).max() < 64


# -----------------------------------------------------------------------------
# Runner for machines without pytest
# -----------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError:
                failures += 1
                line = sys.exc_info()[2].tb_next.tb_lineno
                print(f"FAIL {name} (line {line})")
    sys.exit(1 if failures else 0)
