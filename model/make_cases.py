#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py    Writes the testbench vectors under tests/cases
# -----------------------------------------------------------------------------

import argparse
import pathlib
import shutil

import numpy as np

import adcbe_model as model

SAMPLE_RATE = 17.0e9
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# -----------------------------------------------------------------------------
# File writers
# -----------------------------------------------------------------------------

class CaseWriter:

    def __init__(self, root, name):
        self.folder = root / name
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.folder.mkdir(parents=True)
        self.meta = [("generated_by", "model/make_cases.py"), ("case", name)]

    def add(self, key, value):
        self.meta.append((key, value))

    def write_lines(self, file_name, lines):
        (self.folder / file_name).write_text("".join(line + "\n" for line in lines))
        self.add("lines_" + file_name.replace(".hex", ""), len(lines))

    def write_stream(self, phases, y, z):
        self.write_lines("slices.hex", [model.hex_line(model.pack_fields(row, 13), 416) for row in phases])
        self.write_lines("lane_out.hex", [model.hex_line(model.pack_fields(row, 16), 512) for row in y])
        self.write_lines("out.hex", [model.hex_line(model.pack_fields(row, 16), 256) for row in z])

    def write_coefs(self, writes, file_name="coefs.hex"):
        self.write_lines(file_name, [model.hex_line(address << 32 | data, 48) for address, data in writes])

    def close(self):
        width = max(len(key) for key, _ in self.meta)
        text = "".join(f"{key:<{width}} {value}\n" for key, value in self.meta)
        (self.folder / "meta.txt").write_text(text)


def stream_outputs(phases, coefs):
    y, valid = model.lane_output(phases, coefs)
    if not valid.all():
        raise RuntimeError("every sample of a looped case must be valid")
    return y, model.decimate(y)


def no_alias_bins(rng, frames, low, high, count):
    """Tone bins whose residues mod frames never meet, so every ring sees the same statistics."""
    used = set()
    bins = []
    while len(bins) < count:
        candidate = int(rng.integers(low, high))
        residue = candidate % frames
        if residue == 0 or 2 * residue == frames:
            continue
        if residue in used or frames - residue in used:
            continue
        used.add(residue)
        bins.append(candidate)
    return sorted(bins)


# -----------------------------------------------------------------------------
# workload_tK
# -----------------------------------------------------------------------------

def workload(root, diff_taps):
    frames = 600
    rng = np.random.default_rng(8)
    case = CaseWriter(root, f"workload_t{diff_taps}")

    # A ring mean must be a multiple of 8192/frames codes for the phases to close.
    offsets = model.CODE_MODULUS * rng.integers(-1, 2, model.RINGS) / frames
    mismatch = model.Mismatch(offsets,
                              1 + rng.uniform(-0.005, 0.005, model.RINGS),
                              rng.uniform(-0.002, 0.002, model.RINGS))

    # 2 GHz at 17 GS/s is bin 2258.8 of the 19,200-sample loop
    sine_bin = 2259
    tones = [(sine_bin, 2500.0, 0.3)]
    phases, _ = model.ring_stimulus(frames, tones, mismatch, noise_rms=3.0, rng=rng)

    coefs = mismatch.cancelling_coefficients(diff_taps)
    y, z = stream_outputs(phases, coefs)
    case.write_coefs(coefs.register_writes(include_taps=True))
    case.write_stream(phases, y, z)

    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("sine_bin", sine_bin)
    case.add("sine_frequency_hz", f"{sine_bin * SAMPLE_RATE / (model.RINGS * frames):.1f}")
    case.add("sine_amplitude_codes", 2500)
    case.add("noise_rms_codes", 3.0)
    case.add("sample_rate_hz", f"{SAMPLE_RATE:.0f}")
    case.close()


# -----------------------------------------------------------------------------
# ramp_t10 and ramp_t12
# -----------------------------------------------------------------------------

def triangle_phases(frames, rng):
    """A triangle on the interleaved stream, slope 2 codes a sample.

    Every ring's samples sum to zero over the loop, so the phases close.
    """
    length = model.RINGS * frames
    index = np.arange(length)
    samples = 2 * np.abs(index - length // 2) - length // 2
    samples = samples.reshape(frames, model.RINGS)
    start = rng.integers(0, model.CODE_MODULUS, model.RINGS)
    return model.phases_from_samples(samples, start)


def ramp(root, diff_taps):
    frames = 200
    rng = np.random.default_rng(diff_taps)
    case = CaseWriter(root, f"ramp_t{diff_taps}")
    phases = triangle_phases(frames, rng)

    # Distinct coefficients on every ring make a wrong neighbour visible in y
    coefs = model.Coefficients(diff_taps)
    ring = np.arange(model.RINGS)
    coefs.offsets = [int(v) for v in 40 * ring - 620]
    coefs.gains = [int(v) for v in model.GAIN_UNITY + 37 * (ring - 16)]
    coefs.skews = [int(v) for v in np.where(ring % 2, 1, -1) * (6000 + 250 * ring)]

    y, z = stream_outputs(phases, coefs)
    case.write_coefs(coefs.register_writes())
    case.write_stream(phases, y, z)
    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("triangle_period_samples", model.RINGS * frames)
    case.add("triangle_slope_codes", 2)
    case.close()


# -----------------------------------------------------------------------------
# estimator_tK
# -----------------------------------------------------------------------------

ESTIMATOR_CTRL   = 0x4707        # all updates, D = 7, A = 4
ESTIMATOR_STEP   = 0x101010      # offset, gain and skew steps of 16
ESTIMATOR_ROUNDS = 128
ESTIMATOR_RMS    = 150.0         # codes


def estimator_stream(frames, rng):
    # With frames odd, a ring mean must be (4096 + 8192m)/frames codes for the phases to close
    offsets = (model.MID_CODE + model.CODE_MODULUS * rng.integers(-5, 5, model.RINGS)) / frames
    mismatch = model.Mismatch(offsets,
                              1 + rng.uniform(-0.02, 0.02, model.RINGS),
                              rng.uniform(-0.01, 0.01, model.RINGS))
    length = model.RINGS * frames
    bins = no_alias_bins(rng, frames, int(0.05 * length), int(0.42 * length), 48)
    amplitude = ESTIMATOR_RMS * np.sqrt(2.0 / len(bins))
    tones = [(b, amplitude, float(rng.uniform(0, 2 * np.pi))) for b in bins]
    phases, samples = model.ring_stimulus(frames, tones, mismatch, rng=rng)
    return mismatch, phases, samples


def estimator_errors(coefs, truth):
    offset = np.abs(np.array(coefs.offsets) - truth.offsets).max()
    gain = np.abs(np.array(coefs.gains) - truth.gains)[1:].max()
    skew = np.abs(np.array(coefs.skews) - truth.skews)[1:].max()
    return int(offset), int(gain), int(skew)


def estimator(root, trials, diff_taps):
    # The sampling interval repeats every 127 sampled frames after 127 * 192 = 24,384
    # frames at D = 7. An odd loop length prime to 3 and 127 keeps the sampled frames
    # from settling on a subset of the loop, which would bias every ring differently.
    frames = 1025
    rng = np.random.default_rng(77)
    case = CaseWriter(root, f"estimator_t{diff_taps}")
    mismatch, phases, samples = estimator_stream(frames, rng)
    truth = mismatch.cancelling_coefficients(diff_taps)

    coefs = model.Coefficients(diff_taps)
    y, z = stream_outputs(phases, coefs)
    case.write_stream(phases, y, z)
    truth_values = ([v & 0xFFFF for v in truth.offsets] + [v & 0xFFFF for v in truth.gains]
                    + [v & 0xFFFF for v in truth.skews])
    case.write_lines("est_truth.hex", [f"{v:04x}" for v in truth_values])

    # Final errors over several start frames set the tolerances
    initial = estimator_errors(model.Coefficients(diff_taps), truth)
    finals = []
    for trial in range(trials):
        trial_coefs = model.Coefficients(diff_taps)
        start = int(rng.integers(0, frames))
        model.run_estimator(samples, trial_coefs, ESTIMATOR_ROUNDS, ESTIMATOR_CTRL, ESTIMATOR_STEP, start)
        finals.append(estimator_errors(trial_coefs, truth))
    worst = np.max(np.array(finals), axis=0)

    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("lane_out_coefficients", "reset")
    case.add("tone_count", 48)
    case.add("signal_rms_codes", f"{ESTIMATOR_RMS:.0f}")
    case.add("injected_offset_max_codes", f"{np.abs(mismatch.offsets).max():.2f}")
    case.add("injected_gain_max_ppm", int(round(1e6 * np.abs(mismatch.gains - 1).max())))
    case.add("injected_delay_max_ppm", int(round(1e6 * np.abs(mismatch.delays).max())))
    case.add("est_ctrl", f"{ESTIMATOR_CTRL:04x}")
    case.add("est_step", f"{ESTIMATOR_STEP:06x}")
    case.add("est_rounds", ESTIMATOR_ROUNDS)
    case.add("initial_error_offset", initial[0])
    case.add("initial_error_gain", initial[1])
    case.add("initial_error_skew", initial[2])
    case.add("model_trials", trials)
    case.add("model_worst_error_offset", int(worst[0]))
    case.add("model_worst_error_gain", int(worst[1]))
    case.add("model_worst_error_skew", int(worst[2]))
    case.add("tolerance_offset", int(worst[0] + 2 * (ESTIMATOR_STEP & 0xFF)))
    case.add("tolerance_gain", int(worst[1] + 2 * (ESTIMATOR_STEP >> 8 & 0xFF)))
    case.add("tolerance_skew", int(worst[2] + 2 * (ESTIMATOR_STEP >> 16 & 0xFF)))
    case.close()
    return initial, finals


# -----------------------------------------------------------------------------
# taps_tK
# -----------------------------------------------------------------------------

def wide_taps(root, diff_taps):
    # Taps over their whole range make every relayed and wrapped sample, and
    # every bit of it, visible in y; the reset taps hide the far samples.
    frames = 128
    rng = np.random.default_rng(100 + diff_taps)
    case = CaseWriter(root, f"taps_t{diff_taps}")
    tones = [(b, 700.0, float(rng.uniform(0, 2 * np.pi))) for b in (389, 1187, 1713)]
    phases, _ = model.ring_stimulus(frames, tones, model.Mismatch(), rng=rng)
    coefs = model.Coefficients(diff_taps)
    coefs.taps = [int(v) for v in rng.integers(-0x3000, 0x3000, diff_taps // 2)]
    coefs.skews = [int(v) for v in rng.integers(-0x4000, 0x4000, model.RINGS)]
    y, z = stream_outputs(phases, coefs)
    case.write_coefs(coefs.register_writes(include_taps=True))
    case.write_stream(phases, y, z)
    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("taps", " ".join(f"{t & 0xFFFF:04x}" for t in coefs.taps))
    case.close()


# -----------------------------------------------------------------------------
# coherent_tK
# -----------------------------------------------------------------------------

class FixedSpacing(model.Estimator):
    """The estimator with the random part of the interval removed."""

    def next_interval(self, d_field):
        return 1 << d_field


def coherent(root, diff_taps):
    # A tone at 1001 x 17 GHz / 4096 advances by whole cycles over 128 frames,
    # so an estimator that took every 128th frame would see one value per ring.
    frames = 1024
    rng = np.random.default_rng(1001)
    case = CaseWriter(root, f"coherent_t{diff_taps}")
    tone_bin = 1001 * model.RINGS * frames // 4096
    tones = [(tone_bin, 2000.0, 0.7)]
    phases, samples = model.ring_stimulus(frames, tones, model.Mismatch(), rng=rng)
    coefs = model.Coefficients(diff_taps)
    y, z = stream_outputs(phases, coefs)
    case.write_stream(phases, y, z)

    # Offset drift over the rounds, with and without the random interval. With
    # random spacing each ring's offset walks at random, about step * sqrt(rounds),
    # and the first sampled frame is free, so the worst over several start frames
    # sets the bound. With fixed spacing it runs away at one step a round.
    ctrl = 0x4107
    step = 0x000010
    rounds = 32
    trials = 12
    drift = {"random": 0, "fixed": 0}
    for trial in range(trials):
        start = int(rng.integers(0, frames))
        for name, estimator in (("random", model.Estimator()), ("fixed", FixedSpacing())):
            coefs_trial = model.Coefficients(diff_taps)
            model.run_estimator(samples, coefs_trial, rounds, ctrl, step, start, estimator)
            drift[name] = max(drift[name], int(np.abs(np.array(coefs_trial.offsets)).max()))

    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("tone_bin", tone_bin)
    case.add("tone_amplitude_codes", 2000)
    case.add("est_ctrl", f"{ctrl:04x}")
    case.add("est_step", f"{step:06x}")
    case.add("est_rounds", rounds)
    case.add("model_trials", trials)
    case.add("model_offset_drift_random", drift["random"])
    case.add("model_offset_drift_fixed", drift["fixed"])
    # The specification leaves the first sampled frame and the pause during an
    # update free, and either can break the LFSR's even spread of phases that
    # the model's schedule enjoys. The bound is therefore that of a random walk
    # of one step a round (3.5 sigma, about 1.5% for the worst of 32 rings),
    # which a fixed spacing, at one step every round, still far exceeds.
    walk_bound = int(round(3.5 * step * np.sqrt(rounds)))
    case.add("tolerance_offset_drift", walk_bound)
    case.close()
    return drift


# -----------------------------------------------------------------------------
# bands_tK
# -----------------------------------------------------------------------------

def bands(root, diff_taps):
    frames = 64
    rng = np.random.default_rng(16)
    case = CaseWriter(root, f"bands_t{diff_taps}")
    writes = []
    band_sets = []
    for band in range(model.BANDS):
        coefs = model.Coefficients(diff_taps)
        coefs.offsets = [int(v) for v in rng.integers(-2000, 2000, model.RINGS)]
        coefs.gains = [int(v) for v in rng.integers(0x3800, 0x4800, model.RINGS)]
        coefs.skews = [int(v) for v in rng.integers(-3000, 3000, model.RINGS)]
        coefs.taps = [model.to_signed16(t) + int(rng.integers(-64, 65)) for t in model.RESET_TAPS[diff_taps // 2]]
        band_writes = coefs.register_writes(include_taps=True)
        case.add(f"band_{band}_first", len(writes))
        writes.extend(band_writes)
        case.add(f"band_{band}_last", len(writes) - 1)
        band_sets.append(coefs)
    case.write_coefs(writes)

    # A short stream with one band loaded checks the datapath after a load
    stream_band = 5
    tones = [(b, 900.0, float(rng.uniform(0, 2 * np.pi))) for b in (203, 611, 1409)]
    phases, _ = model.ring_stimulus(frames, tones, model.Mismatch(), rng=rng)
    y, z = stream_outputs(phases, band_sets[stream_band])
    case.write_stream(phases, y, z)
    case.add("diff_taps", diff_taps)
    case.add("frames", frames)
    case.add("bands", model.BANDS)
    case.add("lines_per_band", len(writes) // model.BANDS)
    case.add("stream_band", stream_band)
    case.close()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--trials", type=int, default=12)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    # 12 taps is the build's size; 8 and 10 are separate builds
    for diff_taps in (8, 12):
        workload(arguments.out, diff_taps)
        initial, finals = estimator(arguments.out, arguments.trials, diff_taps)
        bands(arguments.out, diff_taps)
        wide_taps(arguments.out, diff_taps)
        drift = coherent(arguments.out, diff_taps)
        print(f"coherent tone at {diff_taps} taps, offset drift (random, fixed): {drift['random']}, {drift['fixed']}")
    for diff_taps in (8, 10, 12):
        ramp(arguments.out, diff_taps)
    print(f"estimator max errors (offset, gain, skew): initial {initial}, after rounds {finals}")


if __name__ == "__main__":
    main()
