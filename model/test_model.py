# -----------------------------------------------------------------------------
# test_model.py : checks of the reference model against the specification
# -----------------------------------------------------------------------------
import math
import random
import tomllib
from collections import Counter

import pytest

import coefficients
import ddc_model as model
import make_cases

FULL_TURN = 1 << 32
HALF_TURN = 1 << 31
QUARTER_TURN = 1 << 30
TABLE_STEP = 1 << 22


def random_stream(length, seed, amplitude=2047):
    rng = random.Random(seed)
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(length)]


# -----------------------------------------------------------------------------
# NCO table
# -----------------------------------------------------------------------------
def test_table_quadrant_symmetry():
    for step in range(1024):
        phase = step * TABLE_STEP
        mirrored = (HALF_TURN - TABLE_STEP - phase) % FULL_TURN
        assert model.sine((phase + HALF_TURN) % FULL_TURN) == -model.sine(phase)
        assert model.sine(mirrored) == model.sine(phase)
        assert model.cosine(phase) == model.sine((phase + QUARTER_TURN) % FULL_TURN)


def test_table_follows_sine_at_half_step():
    for step in range(1024):
        angle = 2 * math.pi * (step + 0.5) / 1024
        assert abs(model.sine(step * TABLE_STEP) - 32767 * math.sin(angle)) <= 0.5
    assert max(model.SINE_TABLE) == 32767


# -----------------------------------------------------------------------------
# Halfband decimators
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("taps", coefficients.TAP_COUNTS)
def test_halfband_dc_gain(taps):
    response = coefficients.halfband_taps(taps)
    assert response[(taps - 1) // 2] == 1 << 16
    assert abs(sum(response) / (1 << 17) - 1.0) < 1e-3

    for level in (1000, -12345, 32767, -32768):
        stage = model.Halfband(taps, "hb", Counter())
        outputs = [stage.push(level, -level) for _ in range(2 * taps)]
        settled = [value for value in outputs[taps:] if value is not None]
        expected_i = model.sat(model.rnd(level * sum(response), 17), 16)
        expected_q = model.sat(model.rnd(-level * sum(response), 17), 16)
        assert settled and all(value == (expected_i, expected_q) for value in settled)
        assert outputs[0] is None and outputs[1] is not None


# -----------------------------------------------------------------------------
# Farrow resampler and timing loop
# -----------------------------------------------------------------------------
def test_farrow_mu_zero_gives_p0():
    rng = random.Random(7)
    corners = [-32768, -1, 0, 1, 32767]
    cases = [(pm, p0, p1, p2) for pm in corners for p0 in corners for p1 in corners for p2 in corners]
    cases += [tuple(rng.randint(-32768, 32767) for _ in range(4)) for _ in range(2000)]
    for pm, p0, p1, p2 in cases:
        assert model.interpolate(pm, p0, p1, p2, 0) == p0


def test_unity_interval_gives_one_output_per_input():
    settings = model.Settings(interval=1 << 22, kp=31, ki=31)
    outputs = model.run_network(random_stream(2000, seed=11), settings)
    assert len(outputs) == 1000 - 2
    triggers = [output.trigger for output in outputs]
    assert triggers[0] == 5
    assert all(later - earlier == 2 for earlier, later in zip(triggers, triggers[1:]))


# -----------------------------------------------------------------------------
# Decimation and network reset
# -----------------------------------------------------------------------------
def test_decimation_8_output_count():
    settings = model.Settings(decimation_field=2, interval=1 << 22, kp=31, ki=31)
    outputs = model.run_network(random_stream(4000, seed=13), settings)
    assert 4000 // 8 - 4 <= len(outputs) <= 4000 // 8
    assert all(output.trigger % 8 == 7 for output in outputs)


def test_decimation_change_restarts_the_network():
    samples = random_stream(1200, seed=17)
    settings = model.Settings(decimation_field=1)
    changed = model.run_network(samples, settings, [(500, "decimation_field", 0)])
    before = model.run_network(samples[:500], settings)
    after = model.run_network(samples[500:], model.Settings(decimation_field=0))
    assert changed == before + after


# -----------------------------------------------------------------------------
# Frequency changes
# -----------------------------------------------------------------------------
def test_frequency_change_keeps_earlier_samples():
    samples = random_stream(1600, seed=19)
    settings = model.Settings(frequency=0x12345678, decimation_field=1)
    change_sample = 701

    plain = model.Channel(settings)
    moved = model.Channel(settings)
    phases_plain = []
    phases_moved = []
    for n in range(1600):
        if n == change_sample:
            moved.set_frequency(0x9ABCDEF0)
        phases_plain.append(plain.nco.step())
        phases_moved.append(moved.nco.step())
    assert phases_moved[: change_sample + 1] == phases_plain[: change_sample + 1]
    assert phases_moved[change_sample + 1] != phases_plain[change_sample + 1]

    reference = model.run_network(samples, settings)
    changed = model.run_network(samples, settings, [(change_sample, "frequency", 0x9ABCDEF0)])
    early = [output for output in reference if output.trigger < change_sample]
    assert changed[: len(early)] == early
    assert changed[len(early):] != reference[len(early):]


# -----------------------------------------------------------------------------
# Generated files
# -----------------------------------------------------------------------------
def test_coefficient_files_are_current():
    assert coefficients.TABLE_PATH.read_text() == coefficients.table_text()
    assert coefficients.PACKAGE_PATH.read_text() == coefficients.package_text()


def test_vector_files_are_current():
    with make_cases.CASES_FILE.open("rb") as handle:
        description = tomllib.load(handle)
    hb1_taps = description.get("hb1_taps", 23)
    summaries = []
    for case in description["case"]:
        files, summary = make_cases.build_case(case, hb1_taps)
        summaries.append(summary)
        for name, text in files.items():
            assert (make_cases.CASES_DIR / name).read_text() == text, name
    readme = make_cases.CASES_DIR / "README.rst"
    assert readme.read_text() == make_cases.readme_text(summaries, hb1_taps)


def test_full_slice_counts():
    assert model.full_slice_samples() == 1002
    assert model.full_slice_period() == 1025
