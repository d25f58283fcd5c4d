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


def random_llrs(seed):
    rng = random.Random(seed)
    return [[rng.randint(-15, 15) for _ in range(model.STEPS)] for _ in range(model.TRACKS)]


def case_words(name):
    with open(os.path.join(ROOT, "tests", "cases", name, "expected.hex")) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_erasure_mask_uses_six_bits_of_each_register():
    assert model.erasure_mask(0x3F, 0) == 0x03F
    assert model.erasure_mask(0, 0x3F) == 0xFC0
    assert model.erasure_mask(0xFFFF_FFC1, 0x5555_5560) == 0x801


def test_erased_track_is_zero_and_others_unchanged():
    words = case_words("nominal")
    for track in range(model.TRACKS):
        for word in words[:64]:
            erased = model.erase_word(word, 1 << track)
            for t in range(model.TRACKS):
                field = (erased >> (5 * t)) & 0x1F
                assert field == (0 if t == track else (word >> (5 * t)) & 0x1F)


def test_erase_block_matches_erased_beats():
    llr = random_llrs(21)
    rng = random.Random(22)
    masks = [rng.randrange(1 << model.TRACKS) for _ in range(model.STEPS)]
    erased = model.erase_block(llr, masks)
    for n in range(model.STEPS):
        assert model.beat_word(erased, n) == model.erase_word(model.beat_word(llr, n), masks[n])


def test_zero_mask_keeps_block():
    llr = random_llrs(23)
    assert model.erase_block(llr, [0] * model.STEPS) == llr
    with pytest.raises(ValueError):
        model.erase_block(llr, [0] * (model.STEPS - 1))


def test_beat_word_matches_case_packing():
    llr = random_llrs(24)
    word = model.beat_word(llr, 5)
    fields = [model.signed(word >> (5 * t), 5) for t in range(model.TRACKS)]
    assert fields == [llr[t][5] for t in range(model.TRACKS)]


@pytest.mark.parametrize("offered, refused, step, old", [
    (False, False, 0, 0),
    (True, False, 100, 1),
    (True, False, model.STEPS - 1, 1),
    (True, True, 100, 2),
    (True, True, model.STEPS - 1, 1),
])
def test_beats_keeping_the_old_mask(offered, refused, step, old):
    assert model.old_mask_beats(offered, refused, step) == old


def test_two_half_writes_leave_mixed_beats_between():
    old = model.erasure_mask(0x01, 0x02)
    low = model.erasure_mask(0x2A, 0x02)
    both = model.erasure_mask(0x2A, 0x15)
    masks = model.beat_masks(10, [(3, low), (6, both)], initial=old)
    assert masks == [old] * 3 + [low] * 3 + [both] * 4


def test_write_of_held_value_changes_no_beat():
    mask = model.erasure_mask(0x11, 0x22)
    assert model.beat_masks(8, [(4, mask)], initial=mask) == [mask] * 8
