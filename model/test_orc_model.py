#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_orc_model.py
# Self-test of the reference model
# -----------------------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import orc_model as orc
from orc_model import (OrcModel, bit_columns, plan_row, expected_row, losses,
                       move_word, status_word, loss_entry, unpack_move,
                       unpack_status, unpack_loss, fit_details, fit_site)

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

BRIGHT    = 100
DARK      = 4
THRESHOLD = 800


def mask(*cols):
    value = 0
    for col in cols:
        value |= 1 << col
    return value


def occupancy_image(rows, bright=BRIGHT, dark=DARK):
    image = [[dark] * orc.PIXELS for _ in range(orc.PIXELS)]
    for row, occ in enumerate(rows):
        for col in bit_columns(occ):
            for y in range(4 * row, 4 * row + 4):
                image[y][4 * col:4 * col + 4] = [bright] * 4
    return image


def unit_model(cal_ready=False):
    model = OrcModel()
    model.load_weights([[1] * orc.PIXELS for _ in range(orc.PIXELS)])
    model.thresholds = [THRESHOLD] * (orc.SITES * orc.SITES)
    assert not model.reg_write(orc.REG_COUNT_SHIFT, 0)
    model.set_cal_ready(cal_ready)
    return model


def one_row(row, occ):
    rows = [0] * orc.SITES
    rows[row] = occ
    return rows


def set_control(model, target_sel=0, res_cols=2, hist_en=0):
    assert not model.reg_write(orc.REG_CONTROL, target_sel | res_cols << 4 | hist_en << 8)


# -----------------------------------------------------------------------------
# Words and front end
# -----------------------------------------------------------------------------

def test_packers():
    word = move_word(3, 7, 5, 2, 0x1234)
    assert word == 3 | 7 << 8 | 5 << 16 | 2 << 24 | 0x1234 << 32
    assert unpack_move(word) == {'src': 3, 'dst': 7, 'row': 5, 'kind': 2, 'frame': 0x1234, 'last': 0}

    word = status_word(0xBEEF, 1, 1, 1024, 1024)
    assert word == 0xBEEF | 1 << 16 | 1 << 17 | 1024 << 32 | 1024 << 48 | 1 << 63
    assert unpack_status(word) == {'frame': 0xBEEF, 'framing_error': 1, 'no_reference': 1,
                                   'thresholds_changed': 0, 'unfilled': 1024, 'losses': 1024,
                                   'last': 1}
    assert status_word(7, 0, 0, 0, 0, True) == 7 | orc.THRESHOLDS_CHANGED | 1 << 63
    assert unpack_status(status_word(7, 0, 0, 0, 0, True))['thresholds_changed'] == 1

    # Bit 18 of a move word is ROW[2]
    assert move_word(0, 0, 4, 0, 0) == orc.THRESHOLDS_CHANGED

    entry = loss_entry(31, 17, 0xFFFF)
    assert entry == 31 | 17 << 8 | 0xFFFF << 16
    assert unpack_loss(entry) == {'col': 31, 'row': 17, 'frame': 0xFFFF}


def test_weight_banks():
    rng = random.Random(1)
    per_pixel = [[rng.randrange(256) for _ in range(orc.PIXELS)] for _ in range(orc.PIXELS)]
    banks = orc.weights_to_banks(per_pixel)
    assert orc.banks_to_weights(banks) == per_pixel

    # Pixel row 5, x 19: bank 1, word 16 + beat 2, byte 3
    assert banks[1][18][3] == per_pixel[5][19]

    image = [[rng.randrange(65536) for _ in range(orc.PIXELS)] for _ in range(orc.PIXELS)]
    assert orc.site_counts(image, banks, 6) == orc.site_counts(image, per_pixel, 6)


def test_count_saturation():
    image = [[0xFFFF] * orc.PIXELS for _ in range(orc.PIXELS)]
    weights = [[0xFF] * orc.PIXELS for _ in range(orc.PIXELS)]
    largest = 16 * 0xFFFF * 0xFF
    assert largest == 267382800 and largest < 1 << 28

    assert orc.site_counts(image, weights, 0)[0][0] == 0xFFFF
    assert orc.site_counts(image, weights, 11)[31][31] == 0xFFFF
    assert orc.site_counts(image, weights, 12)[31][31] == 65279
    assert orc.site_counts(image, weights, 13)[5][9] == largest >> 13
    assert orc.site_counts(image, weights, 15)[0][0] == 8159

    unit = [[1] * orc.PIXELS for _ in range(orc.PIXELS)]
    image[1][2] = 1000
    assert orc.site_counts(image, unit, 0)[0][0] == 0xFFFF
    assert orc.site_counts(image, unit, 4)[0][0] == (15 * 0xFFFF + 1000) >> 4


def test_occupancy_row():
    counts = list(range(0, 3200, 100))
    thresholds = [1500] * 32
    assert orc.occupancy_row(counts, thresholds) == 0xFFFF8000
    assert orc.occupancy_row([7] * 32, [7] * 32) == 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Planner
# -----------------------------------------------------------------------------

def test_planner_r3():
    plan = plan_row(mask(4, 8, 12, 20), mask(7, 13), 2)
    assert plan['moves'] == [(8, 7, 0), (12, 13, 0)]
    assert plan['src'] == mask(8, 12) and plan['dst'] == mask(7, 13)
    assert plan['unfilled'] == 0


def test_planner_contested_spare():
    # Spare 12 is at distance 2 from holes 10 and 14, so it goes to 14.
    plan = plan_row(mask(6, 12), mask(10, 14), 0)
    assert plan['moves'] == [(6, 10, 0), (12, 14, 0)]

    # Without a contest, equal distances go west.
    plan = plan_row(mask(8, 12), mask(10), 0)
    assert plan['moves'] == [(8, 10, 0)]

    # Holes 5 and 9 both see spare 7 at distance 2; 9 wins, 5 falls to the reservoir.
    plan = plan_row(mask(1, 7), mask(5, 9), 2)
    assert plan['moves'] == [(1, 5, 1), (7, 9, 0)]


def test_planner_reservoir_own_end():
    occ = mask(0, 1, 30)
    plan = plan_row(occ, mask(3, 5, 28), 2)
    assert plan['moves'] == [(1, 3, 1), (0, 5, 1), (30, 28, 1)]
    assert plan['unfilled'] == 0

    # Reservoir columns are never targets and never spares
    plan = plan_row(mask(1, 2), mask(0, 1, 5), 2)
    assert plan['holes'] == mask(5) and plan['spares'] == mask(2)
    assert plan['moves'] == [(2, 5, 0)]


def test_planner_reservoir_far_end():
    plan = plan_row(mask(1, 30, 31), mask(3, 5, 7), 2)
    assert plan['moves'] == [(1, 3, 1), (31, 5, 2), (30, 7, 2)]
    assert plan['unfilled'] == 0

    plan = plan_row(mask(31), mask(16, 20, 24), 4)
    assert plan['moves'] == [(31, 24, 1)]
    assert plan['unfilled'] == 2

    plan = plan_row(mask(0, 3), mask(16, 20, 24), 4)
    assert plan['moves'] == [(3, 16, 2), (0, 20, 2)]
    assert plan['unfilled'] == 1


def test_planner_random_matching():
    rng = random.Random(7)
    for _ in range(3000):
        res_cols = rng.randrange(5)
        occ = rng.getrandbits(32)
        tgt = rng.getrandbits(32) & rng.getrandbits(32)
        plan = plan_row(occ, tgt, res_cols)
        reservoir = orc.reservoir_mask(res_cols)
        holes = tgt & ~reservoir & ~occ & orc.ROW_MASK
        spares = occ & ~tgt & ~reservoir & orc.ROW_MASK
        atoms = occ & reservoir

        sources = [src for src, _, _ in plan['moves']]
        dests = [dst for _, dst, _ in plan['moves']]
        assert len(set(sources)) == len(sources)
        assert dests == sorted(set(dests))
        for src, dst, kind in plan['moves']:
            assert holes >> dst & 1
            if kind == orc.KIND_SPARE:
                assert spares >> src & 1
            else:
                assert atoms >> src & 1
                own = (src < 16) == (dst < 16)
                assert kind == (orc.KIND_OWN_RESERVOIR if own else orc.KIND_FAR_RESERVOIR)
        assert plan['src'] == mask(*sources) and plan['dst'] == mask(*dests)
        assert plan['unfilled'] == bin(holes).count('1') - len(plan['moves'])

        # Nearest free spare and reservoir order
        unused = spares & ~plan['src']
        if unused:
            assert all(kind == orc.KIND_SPARE for _, _, kind in plan['moves'])
            assert plan['unfilled'] == 0
        for src, dst, kind in plan['moves']:
            if kind == orc.KIND_SPARE:
                assert all(abs(c - dst) >= abs(src - dst) for c in bit_columns(unused))
        if plan['unfilled']:
            assert not unused and not atoms & ~plan['src']


# -----------------------------------------------------------------------------
# Fit and histograms
# -----------------------------------------------------------------------------

R4_HISTOGRAM = [0, 0, 0, 150, 0, 0, 0, 0, 0, 0, 30, 40, 30, 0, 0, 0]


def test_mitchell_log2():
    assert orc.mitchell_log2(1) == 0
    assert orc.mitchell_log2(2) == 256
    assert orc.mitchell_log2(3) == 384
    assert orc.mitchell_log2(5) == 576
    assert orc.mitchell_log2(255) == 7 * 256 + (127 << 8 >> 7)
    assert orc.isqrt(82000) == 286


def test_fit_r4():
    details = fit_details(R4_HISTOGRAM)
    assert details['k'] == 4
    assert (details['w0'], details['s0'], details['q0']) == (150, 450, 1350)
    assert (details['R0'], details['R1']) == (150, 286)
    assert (details['num'], details['den']) == (293700, 57900)
    assert details['Q'] == 22825
    assert abs(details['Q'] / 4096 - 5.57) < 0.01

    assert fit_site(R4_HISTOGRAM, 0, 12) == 22825
    assert fit_site(R4_HISTOGRAM, 100, 4) == 100 + 89
    assert fit_site(R4_HISTOGRAM, 0xFFF0, 4) == 0xFFFF


def test_fit_failures():
    assert fit_details([0] * 16) is None
    assert fit_site([0] * 16, 0, 0) is None
    assert fit_site([0] * 9 + [255] + [0] * 6, 0, 4) is None
    assert fit_site([1] + [0] * 14 + [1], 0, 0) is not None


def test_hist_bin_and_address():
    assert orc.hist_bin(99, 100, 4) == 0
    assert orc.hist_bin(100, 100, 4) == 0
    assert orc.hist_bin(131, 100, 4) == 1
    assert orc.hist_bin(0xFFFF, 0, 4) == 15
    assert orc.hist_word_address(0, 5, 9) == (1, 3, 1)
    assert orc.hist_word_address(31, 31, 15) == (3, 511, 7)
    assert orc.hist_word_address(2, 8, 7) == (0, 36, 7)


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def test_first_frame_no_reference():
    model = unit_model()
    result = model.frame(occupancy_image([0xFFFFFFFF] * 32))
    status = unpack_status(result['status'])
    assert status == {'frame': 0, 'framing_error': 0, 'no_reference': 1,
                      'thresholds_changed': 0, 'unfilled': 0, 'losses': 0, 'last': 1}
    assert result['slot'] == 0 and result['losses'] == []

    result = model.frame(occupancy_image([0] * 32))
    status = unpack_status(result['status'])
    assert status['frame'] == 1 and status['no_reference'] == 0 and status['losses'] == 1024
    assert result['slot'] == 1
    assert model.reg_read(orc.REG_FRAME_COUNT) == (1 | 1 << 16, False)
    assert model.reg_read(orc.REG_LOSS_POINTER) == (1 << 16, False)
    assert model.reg_read(orc.REG_LOSS_COUNT) == (1024, False)

    assert not model.reg_write(orc.REG_COMMAND, orc.COMMAND_STATS_CLEAR)
    assert model.reg_read(orc.REG_LOSS_POINTER) == (0, False)
    assert model.reg_read(orc.REG_LOSS_COUNT) == (0, False)


def test_dropped_move_loss():
    model = unit_model()
    model.targets[0][3] = mask(7)

    result = model.frame(occupancy_image(one_row(3, mask(8))))
    assert result['moves'] == [move_word(8, 7, 3, orc.KIND_SPARE, 0)]
    assert unpack_status(result['status'])['no_reference'] == 1

    # The atom from 8 never reached 7. A target-only check would see no loss.
    assert expected_row(mask(8), mask(7), 2) == mask(7)
    result = model.frame(occupancy_image([0] * 32))
    assert result['moves'] == []
    assert result['losses'] == [loss_entry(7, 3, 1)]
    assert unpack_status(result['status']) == {'frame': 1, 'framing_error': 0, 'no_reference': 0,
                                               'thresholds_changed': 0, 'unfilled': 1,
                                               'losses': 1, 'last': 1}
    assert model.loss_log[0] == loss_entry(7, 3, 1)
    assert model.reg_read(orc.REG_LOSS_POINTER) == (1, False)
    assert model.reg_read(orc.REG_UNFILLED) == (1, False)
    assert model.reg_read(orc.REG_REF_SLOT) == (1, False)


def test_target_change_uses_latched_mask():
    model = unit_model()
    model.targets[0][3] = mask(7)
    model.targets[0][5] = mask(3)

    rows = [0] * 32
    rows[3] = mask(8)
    rows[5] = mask(1)
    result = model.frame(occupancy_image(rows))
    assert result['moves'] == [move_word(8, 7, 3, 0, 0), move_word(1, 3, 5, 1, 0)]

    # Mask 0 belongs to the reference frame now
    assert model.reg_write(orc.TARGETS_BASE + 4 * 3, mask(20))
    assert model.targets[0][3] == mask(7)
    assert not model.reg_write(orc.TARGETS_BASE + 128 + 4 * 3, mask(20))
    set_control(model, target_sel=1, res_cols=4)

    rows = [0] * 32
    rows[3] = mask(7)
    rows[5] = mask(3)
    result = model.frame(occupancy_image(rows))
    assert result['losses'] == []
    assert result['moves'] == [move_word(7, 20, 3, 0, 1)]

    # The live mask and RES_COLS would have reported false losses at 20 and 1
    assert losses(expected_row(mask(8), mask(20), 4), mask(7)) == mask(20)
    assert losses(expected_row(mask(1), mask(3), 4), mask(3)) == mask(1)

    assert not model.reg_write(orc.TARGETS_BASE + 4 * 3, 0)
    assert model.reg_write(orc.TARGETS_BASE + 128 + 4 * 3, 0)


def test_broken_then_good_reference():
    model = unit_model()
    rng = random.Random(3)
    good_rows = [rng.getrandbits(32) for _ in range(32)]
    extra_rows = [row | rng.getrandbits(32) for row in good_rows]

    first = model.frame(occupancy_image(good_rows))
    assert first['slot'] == 0

    broken = model.frame(occupancy_image(extra_rows), break_at=(4 * 10 + 1, 5), break_kind='tlast')
    status = unpack_status(broken['status'])
    assert status['framing_error'] == 1 and status['frame'] == 1 and status['losses'] == 0
    assert broken['slot'] == 1 and broken['moves'] == []
    assert model.images[1][:10] == extra_rows[:10] and model.images[1][10:] == [0] * 22
    assert broken['occupancy'][10:] == [None] * 22
    assert model.reg_read(orc.REG_REF_SLOT) == (0, False)
    assert model.reg_read(orc.REG_FRAMING_ERRORS) == (1, False)

    good = model.frame(occupancy_image(good_rows))
    assert good['slot'] == 1 and good['losses'] == []
    assert unpack_status(good['status'])['framing_error'] == 0
    assert model.images[1] == good_rows
    assert model.reg_read(orc.REG_REF_SLOT) == (1, False)
    assert any(losses(extra, row) for extra, row in zip(extra_rows[:10], good_rows))


def test_broken_frame_rows_and_samples():
    model = unit_model(cal_ready=True)
    model.targets[0] = [mask(7)] * 32
    set_control(model, hist_en=1)
    image = occupancy_image([mask(8)] * 32)

    result = model.frame(image, break_at=(4 * 5 + 3, 6), break_kind='tlast')
    assert [unpack_move(word)['row'] for word in result['moves']] == [0, 1, 2, 3, 4]
    assert unpack_status(result['status'])['unfilled'] == 0
    assert result['occupancy'][4] == mask(8) and result['occupancy'][5] is None
    assert sum(model.hist.site(4, 31)) == 1
    assert [sum(model.hist.site(5, col)) for col in range(32)] == [1] * 12 + [0] * 20
    assert sum(model.hist.site(6, 0)) == 0
    assert model.hist_frames == 1

    result = model.frame(image, break_at=(4 * 5 + 2, 15), break_kind='tuser')
    assert sum(model.hist.site(5, 0)) == 1 and sum(model.hist.site(4, 0)) == 2

    result = model.frame(image, break_at=(0, 0), break_kind='tlast')
    assert result['moves'] == [] and result['occupancy'] == [None] * 32
    assert unpack_status(result['status'])['framing_error'] == 1
    assert model.hist_frames == 3 and sum(model.hist.site(0, 0)) == 2
    assert model.reg_read(orc.REG_FRAMING_ERRORS) == (3, False)

    try:
        model.frame(image, break_at=(0, 0), break_kind='tuser')
    except ValueError:
        pass
    else:
        assert False, 'tuser on the first beat is a frame start'


def test_hist_frames_limit():
    model = unit_model(cal_ready=True)
    set_control(model, hist_en=1)
    assert not model.reg_write(orc.REG_HIST_CONFIG, 7 << 16)
    image = occupancy_image([0xAAAAAAAA] * 32)

    for number in range(255):
        assert model.frame(image)['sampled']
    assert model.reg_read(orc.REG_HIST_FRAMES) == (255, False)
    assert model.reg_read(orc.REG_STATUS)[0] & orc.STATUS_HIST_FULL
    assert model.hist.site(0, 0)[0] == 255 and model.hist.site(0, 1)[12] == 255

    assert not model.frame(image)['sampled']
    assert model.hist.site(0, 0)[0] == 255 and sum(model.hist.site(0, 0)) == 255

    assert not model.reg_write(orc.REG_COMMAND, orc.COMMAND_HIST_CLEAR)
    assert model.reg_read(orc.REG_HIST_FRAMES) == (0, False)
    assert sum(model.hist.site(0, 0)) == 0

    # Bins written high by software saturate
    bank, word, _ = orc.hist_word_address(0, 0, 0)
    address = orc.HISTOGRAMS_BASE | bank << 12 | word << 3
    assert not model.reg_write(address, 250)
    for _ in range(10):
        model.frame(image)
    assert model.reg_read(address) == (255, False)
    assert model.hist_frames == 10


def test_refit():
    model = unit_model(cal_ready=True)
    set_control(model, hist_en=1)
    assert not model.reg_write(orc.REG_HIST_CONFIG, 7 << 16)
    rng = random.Random(11)
    darkest_bright = [0xFFFF] * 1024
    brightest_dark = [0] * 1024

    for _ in range(40):
        rows = [rng.getrandbits(32) for _ in range(32)]
        image = [[DARK + rng.randrange(-4, 5) for _ in range(128)] for _ in range(128)]
        for row, occ in enumerate(rows):
            for col in bit_columns(occ):
                for y in range(4 * row, 4 * row + 4):
                    for x in range(4 * col, 4 * col + 4):
                        image[y][x] = BRIGHT + rng.randrange(-20, 21)
        counts = model.frame(image)['counts']
        for site in range(1024):
            count = counts[site // 32][site % 32]
            if rows[site // 32] >> site % 32 & 1:
                darkest_bright[site] = min(darkest_bright[site], count)
            else:
                brightest_dark[site] = max(brightest_dark[site], count)

    assert not model.reg_write(orc.REG_COMMAND, orc.COMMAND_REFIT_START)
    assert model.reg_read(orc.REG_FIT_FAILS) == (0, False)
    assert model.reg_read(orc.REG_STATUS)[0] & orc.STATUS_REFIT_DONE
    for site in range(1024):
        assert brightest_dark[site] < model.thresholds[site] <= darkest_bright[site]

    # Failed sites keep their old threshold
    model.hist_clear()
    model.hist.set_site(0, 0, R4_HISTOGRAM)
    model.thresholds = [1234] * 1024
    assert model.refit() == 1023
    assert model.thresholds[0] == fit_site(R4_HISTOGRAM, 0, 7)
    assert model.thresholds[1:] == [1234] * 1023


def test_partition_off():
    model = unit_model(cal_ready=False)
    set_control(model, hist_en=1)
    assert not model.frame(occupancy_image([0] * 32), (8, 3), 'tlast')['sampled']
    assert model.reg_write(orc.REG_COMMAND, orc.COMMAND_REFIT_START | orc.COMMAND_STATS_CLEAR)
    assert model.reg_read(orc.REG_FRAMING_ERRORS) == (1, False)
    assert model.reg_write(orc.REG_COMMAND, orc.COMMAND_HIST_CLEAR)
    assert model.reg_read(orc.HISTOGRAMS_BASE) == (0, True)
    assert model.reg_write(orc.HISTOGRAMS_BASE, 1)
    assert model.reg_read(orc.REG_HIST_FRAMES) == (0, False)
    assert model.reg_read(orc.REG_STATUS)[0] & orc.STATUS_CAL_ON == 0
    assert not model.refit_done


def test_registers():
    model = OrcModel()
    assert model.reg_read(orc.REG_ID) == (0x4F524310, False)
    assert model.reg_read(orc.REG_CAPABILITY) == (2, False)
    assert model.reg_read(orc.REG_CONTROL) == (0x20, False)
    assert model.reg_read(orc.REG_COUNT_SHIFT) == (8, False)
    assert model.reg_read(orc.REG_HIST_CONFIG) == (12 << 16, False)
    assert model.reg_read(orc.REG_FRAME_COUNT) == (0, False)
    assert model.reg_read(orc.REG_STATUS) == (0, False)

    assert not model.reg_write(orc.REG_CONTROL, 0x3FF)
    assert model.reg_read(orc.REG_CONTROL) == (0xF | 4 << 4 | 1 << 8 | 1 << 9, False)
    assert not model.reg_write(orc.REG_HIST_CONFIG, 0xF1234)
    assert model.reg_read(orc.REG_HIST_CONFIG) == (0x1234 | 12 << 16, False)

    assert not model.reg_write(orc.REG_ID, 0)
    assert model.reg_read(orc.REG_ID) == (0x4F524310, False)
    for address in (0x0048, 0x0FFC, 0x2400, 0x3000, 0xC000):
        assert model.reg_read(address) == (0, True)
        assert model.reg_write(address, 1)

    assert not model.reg_write(orc.THRESHOLDS_BASE + 4 * 3 + 2, 0xBBBBAAAA)
    assert model.thresholds[6:8] == [0xAAAA, 0xBBBB]
    address = orc.WEIGHTS_BASE | 2 << 12 | 5 << 3 | 1 << 2
    assert not model.reg_write(address, 0x44332211)
    assert model.weights[2][5] == [0, 0, 0, 0, 0x11, 0x22, 0x33, 0x44]
    assert model.reg_read(address) == (0x44332211, False)
    assert not model.reg_write(orc.IMAGES_BASE + 128 * 7 + 4 * 31, 0xCAFEF00D)
    assert model.images[7][31] == 0xCAFEF00D
    assert not model.reg_write(orc.LOSS_LOG_BASE + 4 * 511, 0x55)
    assert model.reg_read(orc.LOSS_LOG_BASE + 4 * 511) == (0x55, False)

    model.core_reset()
    assert model.reg_read(orc.REG_CONTROL) == (0x20, False)
    assert model.images[7][31] == 0xCAFEF00D


def test_thresholds_changed():
    model = unit_model(cal_ready=True)
    image = occupancy_image([0] * 32)

    def changed(**options):
        return model.frame(image, **options)['thresholds_changed']

    # unit_model sets the table directly, so nothing is stored yet
    assert changed() is False

    # APB stores, also of an unchanged value, in the next status word only
    address = orc.THRESHOLDS_BASE + 4 * 9
    assert not model.reg_write(address, model.reg_read(address)[0])
    result = model.frame(image)
    assert result['thresholds_changed'] is True
    assert unpack_status(result['status'])['thresholds_changed'] == 1
    assert changed() is False

    # Other windows and registers store nothing
    for address in (orc.TARGETS_BASE + 128 * 5, orc.IMAGES_BASE, orc.LOSS_LOG_BASE,
                    orc.WEIGHTS_BASE, orc.HISTOGRAMS_BASE, orc.REG_COUNT_SHIFT):
        assert not model.reg_write(address, 0)
    assert model.reg_write(0x0FFC, 1)
    assert changed() is False

    # Broken frames report like good ones
    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
    assert changed(break_at=(0, 0), break_kind='tlast') is True
    assert changed(break_at=(9, 3), break_kind='tuser') is False

    # A core reset clears the flag
    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
    model.core_reset()
    model.set_cal_ready(True)
    assert changed() is False

    # A refit stores only its sites that did not fail
    model.hist.set_site(3, 4, R4_HISTOGRAM)
    assert not model.reg_write(orc.REG_HIST_CONFIG, 7 << 16)
    assert model.refit() == 1023
    assert changed() is True
    model.hist_clear()
    assert model.refit() == 1024
    assert changed() is False

    # A refit that runs over frames leaves them unpredicted until it is seen
    # to end, and the status word after that
    model.hist.set_site(3, 4, R4_HISTOGRAM)
    model.refit(running=True)
    assert [changed() for _ in range(3)] == [None] * 3
    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
    assert changed() is True
    model.refit_settled()
    assert [changed() for _ in range(2)] == [None, False]

    # A certain store outweighs an uncertain one
    model.thresholds_unsettled()
    assert changed() is None
    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
    model.thresholds_unsettled()
    assert changed() is True
    model.thresholds_unsettled()
    model.core_reset()
    assert changed() is False


def test_frame_random_consistency():
    model = unit_model(cal_ready=True)
    rng = random.Random(5)
    for mask_index in range(16):
        model.targets[mask_index] = [rng.getrandbits(32) & rng.getrandbits(32) for _ in range(32)]
    reference = None

    for number in range(30):
        target_sel = rng.randrange(16)
        res_cols = rng.randrange(5)
        set_control(model, target_sel, res_cols, hist_en=1)
        rows = [rng.getrandbits(32) for _ in range(32)]
        break_at = None
        kind = None
        if rng.random() < 0.25:
            break_at = (rng.randrange(1, 128), rng.randrange(16))
            kind = rng.choice(('tlast', 'tuser'))
        result = model.frame(occupancy_image(rows), break_at, kind)
        rows_done = 32 if break_at is None else break_at[0] // 4

        status = unpack_status(result['status'])
        assert status['frame'] == number
        assert status['framing_error'] == (break_at is not None)
        assert status['no_reference'] == (reference is None)
        assert status['thresholds_changed'] == 0

        # Moves form a valid matching in row order
        decoded = [unpack_move(word) for word in result['moves']]
        assert all(move['frame'] == number and move['last'] == 0 for move in decoded)
        keys = [(move['row'], move['dst']) for move in decoded]
        assert keys == sorted(set(keys))
        unfilled = 0
        for row in range(rows_done):
            tgt = model.targets[target_sel][row] & ~orc.reservoir_mask(res_cols)
            holes = tgt & ~rows[row]
            row_moves = [move for move in decoded if move['row'] == row]
            assert len({move['src'] for move in row_moves}) == len(row_moves)
            for move in row_moves:
                assert holes >> move['dst'] & 1
                assert rows[row] >> move['src'] & 1 and not tgt >> move['src'] & 1
            unfilled += bin(holes).count('1') - len(row_moves)
        assert all(move['row'] < rows_done for move in decoded)
        assert status['unfilled'] == unfilled

        # Losses against the last good frame
        expected_losses = []
        if reference is not None:
            ref_rows, ref_sel, ref_res = reference
            for row in range(rows_done):
                expected = expected_row(ref_rows[row], model.targets[ref_sel][row], ref_res)
                expected_losses += [loss_entry(col, row, number)
                                    for col in bit_columns(expected & ~rows[row])]
        assert result['losses'] == expected_losses
        assert status['losses'] == len(expected_losses)
        if break_at is None:
            reference = (rows, target_sel, res_cols)


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith('test_') and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f'FAIL {name}')
            traceback.print_exc()
        else:
            print(f'PASS {name}')
    print(f'{len(tests) - failures} of {len(tests)} passed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
