# ----------------------------------------------------------------------------
# test_gd_model.py
# Checks of the reference model and its cases
# ----------------------------------------------------------------------------

import os
import random
import subprocess
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gd_model as model
import make_cases


def random_block(seed):
    rng = random.Random(seed)
    levels = [rng.randint(-32, 31) for _ in range(64)]
    samples = [[rng.randint(-32, 31) for _ in range(model.TRACKS)] for _ in range(model.STEPS)]
    return samples, levels


@pytest.mark.parametrize("engines", [2, 3])
def test_schedule_does_not_change_result(engines):
    samples, levels = random_block(11)
    plain = model.detect_block(samples, levels, 2)
    assert model.detect_block_scheduled(samples, levels, 2, engines) == plain


@pytest.mark.parametrize("engines", [2, 3])
def test_ascending_segments_read_ahead_of_writes(engines):
    samples, levels = random_block(12)
    with pytest.raises(RuntimeError, match="expected"):
        model.detect_block_scheduled(samples, levels, 2, engines, descending=False)


def test_polarity_recovers_written_bits():
    rng = random.Random(5)
    levels = make_cases.iti_levels()
    bits_seen = []
    samples = make_cases.iti_samples(rng, levels, 1.0, model.STEPS)
    # regenerate the same bits to compare decisions with them
    rng = random.Random(5)
    bits = [[rng.randint(0, 1) for _ in range(model.TRACKS)] for _ in range(model.STEPS)]
    llr = model.detect_block(samples, levels, 0)
    errors = sum(model.sign_bit(llr[t][n]) != bits[n][t]
                 for t in range(model.TRACKS) for n in range(model.STEPS))
    assert errors < 0.02 * model.TRACKS * model.STEPS


def test_branch_metric_saturates():
    levels = [31] * 64
    bm = model.branch_metrics((-32, -32, -32), (0, 0, 0, 0), levels)
    assert all(value == 127 for row in bm for value in row)


def test_branch_metric_shift():
    levels = [0] * 64
    bm = model.branch_metrics((3, 2, 1), (0, 0, 0, 0), levels)
    assert bm[0][0] == (9 + 4 + 1) >> 3


def test_llr_sign_convention():
    # cost with bit 0 of track 0 lower than with bit 1 gives a positive LLR
    alpha = [0, 10, 0, 10, 0, 10, 0, 10]
    beta = [0] * 8
    assert model.step_llrs(alpha, beta, 0)[0] == 10
    assert model.step_llrs([10, 0] * 4, beta, 0)[0] == -10


def test_llr_shift_and_clamp():
    assert model.step_llrs([0, 100] * 4, [0] * 8, 0)[0] == 15
    assert model.step_llrs([100, 0] * 4, [0] * 8, 0)[0] == -15
    assert model.step_llrs([0, 100] * 4, [0] * 8, 3)[0] == 12
    assert model.step_llrs([1, 0] * 4, [0] * 8, 3)[0] == -1


def test_window_start_uses_preceding_sign():
    llr = [[0] * model.STEPS for _ in range(model.TRACKS)]
    llr[2][31] = -5
    bits = model.interfering_bits(llr, 1, 1)
    assert bits[32] == (1, 0, 0, 0)
    assert bits[0] == (0, 0, 0, 0)


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                        "--out", folder, "lownoise"], check=True)
        for name in ("case.hex", "levels.hex", "samples.hex", "expected.hex"):
            with open(os.path.join(folder, "lownoise", name)) as fresh, \
                 open(os.path.join(ROOT, "tests", "cases", "lownoise", name)) as kept:
                assert fresh.read() == kept.read(), name
