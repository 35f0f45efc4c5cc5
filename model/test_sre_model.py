import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))

from sre_model import (  # noqa: E402
    ADDRESS_CONFIG, ADDRESS_COUNTS, ADDRESS_ID, ADDRESS_IRQ_STATUS, ADDRESS_STATUS, ADDRESS_THR,
    HISTORY_DEPTH, LOG2_FRAC, SUBCHANNELS, Beat, CoreConfig, Reservation, SreModel, TimingHazard,
    control_word, db_average, db_code, evaluate_pass, exclusion_level, project, rssi_averages,
)
from sre_model import ADDRESS_IRQ_ENABLE, IRQ_DONE, IRQ_SHORT, MASK32  # noqa: E402


def flat_config(threshold=30, top=31, pool=27):
    return CoreConfig(top, pool, tuple(tuple([threshold] * 8) for _ in range(8)))


def empty_history():
    return [False] * HISTORY_DEPTH, [[0] * SUBCHANNELS for _ in range(HISTORY_DEPTH)]


def run_pass(table, config, start=1000, length=1, subchannels=1, priority=0, period=0, history=None, now=None):
    written, codes = history or empty_history()
    return evaluate_pass(table, written, codes, now, config, start, length, subchannels, priority, period)


def reservation(first, level, priority, count=1, slot=999, period=1, threshold=30):
    return Reservation(slot, first, count, period, priority, threshold + 3 * level)


def lanes_for(power):
    value = math.isqrt(power)
    assert value * value == power and value < 2048
    return [value] + [0] * 7, [0] * 8


# db codes

def test_log2_fraction_table():
    assert list(LOG2_FRAC) == [round(32 * math.log2(1 + f / 32)) for f in range(32)]


@pytest.mark.parametrize("value, code", [
    (0, 0), (1, 0), (2, 3), (3, 4), (4, 6), (5, 6), (8, 9), (10, 9),
    (255, 23), (1000, 30), (1 << 26, 78), (0xFFFFFFFF, 96),
])
def test_db_code(value, code):
    assert db_code(value) == code


def test_db_average():
    assert db_average(0, 0) == 0
    assert db_average(5000, 0) == 0
    assert db_average(1000, 1) == 30
    assert db_average(1000, 10) == 21
    assert db_average(1, 255) == 0


# levels

@pytest.mark.parametrize("excess, level", [(-5, 0), (0, 0), (1, 1), (3, 1), (4, 2), (6, 2), (7, 3), (90, 30), (91, 31), (96, 31)])
def test_level_boundaries(excess, level):
    assert exclusion_level(40 + excess, 40) == level


def test_level_boundaries_through_the_ports():
    model = SreModel()
    model.ahb_write(ADDRESS_CONFIG, 20 << 8 | 31)
    for index in range(16):
        model.ahb_write(ADDRESS_THR + 4 * index, 0x28282828)
    model.poll()
    model.wait(400)
    model.slot(10)
    for subchannel, power in enumerate((10404, 12544, 20164, 25281, 8100)):
        model.estimate(1, subchannel, *lanes_for(power))
    model.slot(11)
    for subchannel in range(5):
        model.control(control_word(999, subchannel, 1, 1, subchannel))
    assert [db_code(p) for p in (10404, 12544, 20164, 25281, 8100)] == [40, 41, 43, 44, 39]
    assert [model.table[index].rsrp for index in range(5)] == [40, 41, 43, 44, 39]
    levels, masks, updates, entries = project(model.table, model.core_config(), 1000, 1, 0)
    assert levels[0][:5] == [0, 1, 1, 2, 0]
    assert masks[0][:5] == [1, 1 << 1, 1 << 2, 1 << 3, 1]
    assert (updates, entries) == (3, 3)


# 20% rule

def test_threshold_at_twenty_percent():
    config = flat_config(pool=10)
    table = [reservation(0, 0, 0), reservation(1, 1, 0)] + [reservation(s, 5, 0) for s in range(2, 10)]
    result = run_pass(table, config)
    assert (result.threshold, result.short, result.candidates, result.survivors) == (1, False, 10, 2)
    assert [(b.subchannel, b.level) for b in result.beats] == [(0, 0), (1, 1)]


def test_threshold_level_zero_enough():
    config = flat_config(pool=5)
    table = [reservation(s, level, 0) for s, level in enumerate((0, 1, 2, 2, 3))]
    result = run_pass(table, config)
    assert (result.threshold, result.survivors) == (0, 1)


def test_threshold_exactly_at_top_is_not_short():
    config = flat_config(pool=10, top=1)
    table = [reservation(0, 1, 0), reservation(1, 1, 0)] + [reservation(s, 4, 0) for s in range(2, 10)]
    result = run_pass(table, config)
    assert (result.threshold, result.short, result.survivors) == (1, False, 2)


def test_short_pass_with_empty_beat():
    config = flat_config(pool=6, top=2)
    table = [reservation(s, 4 + s % 2, 0) for s in range(6)]
    result = run_pass(table, config)
    assert (result.threshold, result.short, result.survivors) == (2, True, 0)
    assert result.beats == [Beat(0, 0, 0, 1, 0, True, True, 2, True)]


def test_short_pass_keeps_survivors_below_top():
    config = flat_config(pool=10, top=2)
    table = [reservation(0, 2, 0)] + [reservation(s, 6, 0) for s in range(1, 10)]
    result = run_pass(table, config)
    assert (result.threshold, result.short, result.survivors) == (2, True, 1)
    assert result.beats == [Beat(0, 0, 2, 1, 255, True, False, 2, True)]


# ties

def test_equal_levels_allow_every_priority():
    config = flat_config(pool=1)
    table = [reservation(0, 3, 2), reservation(0, 1, 7), reservation(0, 3, 5), reservation(0, 3, 2)]
    assert run_pass(table, config).beats[0].priorities == 0b00100100


def test_higher_level_replaces_priority():
    config = flat_config(pool=1)
    table = [reservation(0, 2, 4), reservation(0, 3, 1), reservation(0, 2, 6)]
    beat = run_pass(table, config).beats[0]
    assert (beat.level, beat.priorities) == (3, 0b10)


def test_lowest_subchannel_gives_priority():
    config = flat_config(pool=4)
    table = [reservation(0, 1, 0), reservation(1, 2, 3), reservation(2, 2, 6), reservation(3, 2, 5)]
    beats = run_pass(table, config, subchannels=3).beats
    assert [(b.subchannel, b.level, b.priorities) for b in beats] == [(0, 2, 1 << 3), (1, 2, 1 << 3)]


def test_equal_keys_ordered_by_offset_then_subchannel():
    config = flat_config(pool=3)
    result = run_pass([], config, length=3, subchannels=2)
    assert [(b.offset, b.subchannel) for b in result.beats] == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1)]
    assert all(b.rssi == 510 and b.level == 0 and b.priorities == 1 for b in result.beats)
    assert [b.last for b in result.beats] == [False] * 5 + [True]


def test_first_sixty_four_sent():
    result = run_pass([], flat_config(pool=27), length=10)
    assert (result.candidates, result.survivors, len(result.beats)) == (270, 270, 64)
    assert result.beats[-1] == Beat(2, 9, 0, 1, 255, True, False, 0, False)


# projection

def test_occurrences_in_window():
    config = flat_config(pool=4)
    table = [Reservation(900, 1, 2, 30, 3, 36)]
    levels = {(b.offset, b.subchannel): b.level for b in run_pass(table, config, start=1000, length=64).beats}
    # d = 100, o0 = (30 - 100 mod 30) mod 30 = 20
    hit = {(o, s) for o in (20, 50) for s in (1, 2)}
    assert all(levels.get(key, 2) == 2 for key in hit)
    assert run_pass(table, config, start=1000, length=64).map_updates == 2


def test_projection_distance_limits():
    config = flat_config(pool=1)
    for slot, expected in ((1000, 0), (999, 2), (1000 - 2047, 2), (1000 - 2048, 0)):
        table = [Reservation(slot % 65536, 0, 1, 1, 0, 36)]
        assert run_pass(table, config, start=1000).beats[0].level == expected


def test_subchannels_above_pool_ignored():
    config = flat_config(pool=4)
    table = [Reservation(999, 2, 6, 1, 0, 36)]
    result = run_pass(table, config, subchannels=1, length=1)
    assert result.entry_updates == 2
    assert result.map_updates == 1


# rssi ages

def history_with(now, codes_by_age):
    written, codes = empty_history()
    for age, code in codes_by_age.items():
        address = (now - age) % HISTORY_DEPTH
        written[address] = True
        codes[address] = [code] * SUBCHANNELS
    return written, codes


def test_rssi_period_600():
    now = 1000
    written, codes = history_with(now, {512: 40, 500: 20, 1: 7})
    assert rssi_averages(written, codes, now, now + 88, 600)[0] == 40
    assert rssi_averages(written, codes, now, now + 87, 600)[0] == 255
    assert rssi_averages(written, codes, now, now + 100, 600)[0] == 20
    assert rssi_averages(written, codes, now, now + 599, 600)[0] == 7
    assert rssi_averages(written, codes, now, now, 600)[0] == 255


def test_rssi_period_20():
    now = 1000
    written, codes = history_with(now, {15: 10, 35: 20, 55: 31, 75: 40})
    assert rssi_averages(written, codes, now, now + 5, 20)[0] == 25
    written[(now - 35) % HISTORY_DEPTH] = False
    assert rssi_averages(written, codes, now, now + 5, 20)[0] == 27
    assert rssi_averages(written, codes, now, now + 25, 20)[0] == 27
    assert rssi_averages(written, codes, now, now + 6, 20)[0] == 255


def test_rssi_multiple_of_period_uses_full_period():
    now = 1000
    written, codes = history_with(now, {20: 9, 40: 12})
    assert rssi_averages(written, codes, now, now + 40, 20)[0] == 10


def test_rssi_period_zero():
    now = 1000
    written, codes = history_with(now, {1: 9})
    assert rssi_averages(written, codes, now, now + 1, 0) == [255] * SUBCHANNELS


def test_rssi_metric_sums_subchannels():
    now = 50
    written, codes = history_with(now, {5: 30})
    codes[(now - 5) % HISTORY_DEPTH][1] = 12
    result = run_pass([], flat_config(pool=3), start=now, length=1, subchannels=2, period=5,
                      history=(written, codes), now=now)
    assert [(b.subchannel, b.rssi) for b in result.beats] == [(0, 42), (1, 42)]


# empty passes

@pytest.mark.parametrize("subchannels", [0, 5])
def test_no_candidate(subchannels):
    result = run_pass([], flat_config(pool=4, top=7), length=16, subchannels=subchannels)
    assert (result.candidates, result.threshold, result.short, result.survivors) == (0, 0, False, 0)
    assert result.beats == [Beat(0, 0, 0, 1, 0, True, True, 0, False)]


def test_window_of_one_slot():
    result = run_pass([], flat_config(pool=4), length=1, subchannels=2)
    assert result.candidates == 3
    assert [b.subchannel for b in result.beats] == [0, 1, 2]


# slots and history

def started_model():
    model = SreModel()
    model.poll()
    model.wait(400)
    return model


def test_slot_written_and_cleared():
    model = started_model()
    model.slot(7)
    model.estimate(0, 3, *lanes_for(1000 * 1000))
    model.slot(8)
    assert model.history_written[7] and model.history_codes[7][3] == db_code(10 ** 6)
    model.slot(20)
    assert not any(model.history_written)


def test_strobes_during_pass():
    model = started_model()
    model.slot(7)
    model.slot(8)
    model.request(100, 256, 1, 0, 0, concurrent=True)
    model.slot(9)
    assert not model.history_written[8]
    model.end_pass()
    assert model.history_written[8]
    model.wait(200)
    model.request(100, 256, 1, 0, 0, concurrent=True)
    model.slot(10)
    model.slot(11)
    model.end_pass()
    assert not any(model.history_written)


def test_core_reset_drops_partial_slot():
    model = started_model()
    model.slot(7)
    model.estimate(1, 0, *lanes_for(1 << 20))
    model.core_reset()
    model.estimate(1, 0, *lanes_for(1 << 20))
    with pytest.raises(TimingHazard):
        model.slot(8)
    model.wait(400)
    model.slot(8)
    record = model.control(control_word(5, 0, 1, 1, 0))
    assert record.rsrp == 0
    assert not any(model.history_written)


def test_record_count_zero_discarded():
    model = started_model()
    model.slot(1)
    assert model.control(control_word(5, 0, 0, 1, 0)) is None
    assert model.next_entry == 0
    model.control(control_word(5, 0, 1, 1, 0))
    assert model.next_entry == 1


def test_table_wraps_at_2048():
    model = started_model()
    model.slot(1)
    for index in range(2049):
        model.control(control_word(index, 0, 1, 0, 0))
    assert model.table[0].slot == 2048 and model.table[1].slot == 1


# configuration copy and registers

def test_write_at_request_time_gives_two_blocks():
    model = started_model()
    model.slot(1)
    model.estimate(1, 0, *lanes_for(1 << 20))
    model.slot(2)
    model.control(control_word(99, 0, 1, 1, 0))
    model.wait(48)
    model.ahb_write(ADDRESS_THR, 0x10101010)
    results = model.request(100, 1, 1, 0, 0)
    # rsrp 60 against 80 before the write and 16 after it
    assert [r.survivors for r in results] == [27, 26]
    assert model.table[0].rsrp == 60
    model.wait(200)
    assert model.ahb_read(ADDRESS_STATUS)[1] & 0x1F == 0


def test_write_during_pass_waits_for_the_pass():
    model = started_model()
    model.request(0, 256, 1, 0, 0, concurrent=True)
    model.ahb_write(ADDRESS_CONFIG, 10 << 8 | 31)
    assert model.ahb_read(ADDRESS_STATUS) == (1 << 16 | 1 << 24, 0xFFFFFFFF)
    model.end_pass()
    model.wait(200)
    assert model.request(0, 1, 1, 0, 0)[0].candidates == 10


def test_fabric_reset_keeps_core_copy():
    model = started_model()
    model.ahb_write(ADDRESS_CONFIG, 10 << 8 | 31)
    model.poll()
    model.fabric_reset()
    model.wait(40)
    assert model.ahb_read(ADDRESS_CONFIG)[0] == 27 << 8 | 31
    assert model.request(0, 1, 1, 0, 0)[0].candidates == 10
    model.wait(200)
    assert model.ahb_read(ADDRESS_COUNTS)[0] == 10 | 10 << 16
    model.ahb_write(ADDRESS_THR, 0x50505050)
    model.poll()
    assert model.request(0, 1, 1, 0, 0)[0].candidates == 27


def test_register_reads():
    model = started_model()
    assert model.ahb_read(ADDRESS_ID)[0] == 0x53524501
    model.ahb_write(ADDRESS_CONFIG, 0xFFFFFFFF)
    assert model.ahb_read(ADDRESS_CONFIG)[0] == 0x1F1F
    assert model.ahb_read(0x020) == (0, 0xFFFFFFFF)
    model.poll()
    model.request(0, 2, 1, 0, 0)
    model.wait(200)
    assert model.ahb_read(ADDRESS_IRQ_STATUS)[0] == 1
    model.ahb_write(ADDRESS_IRQ_STATUS, 0)
    assert model.ahb_read(ADDRESS_IRQ_STATUS)[0] == 1
    model.ahb_write(ADDRESS_IRQ_STATUS, 1)
    assert model.ahb_read(ADDRESS_IRQ_STATUS)[0] == 0


def test_core_reset_masks_copy_bits():
    model = started_model()
    model.core_reset()
    value, mask = model.ahb_read(ADDRESS_STATUS)
    assert mask & (1 << 16 | 1 << 24) == 0


# generated files

def test_generated_cases_replay(tmp_path):
    import gen_cases

    gen_cases.generate(tmp_path, ["empty", "merge", "config"], report=None)
    for name in ("empty", "merge", "config"):
        assert gen_cases.check_case(tmp_path / f"{name}.hex") == []


def test_committed_cases_match_generator(tmp_path):
    import gen_cases

    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    names = ["empty", "merge", "history"]
    gen_cases.generate(tmp_path, names, report=None)
    for name in names:
        assert (tmp_path / f"{name}.hex").read_text() == (cases / f"{name}.hex").read_text()


# revision eco2: short-pass bit of IRQ_STATUS and its enable

def short_pass_model(revision="eco2"):
    # two candidates on a pool of 2 with top level 0; request priority 0 puts both at level 15, priority 1 at 0
    model = SreModel(revision)
    model.ahb_write(ADDRESS_CONFIG, 2 << 8 | 0)
    model.ahb_write(ADDRESS_THR, 0x10101010)
    model.poll()
    model.wait(400)
    model.slot(1)
    for subchannel in range(2):
        model.estimate(1, subchannel, *lanes_for(1 << 20))
    model.slot(2)
    model.control(control_word(99, 0, 2, 1, 0))
    model.wait(48)
    return model


def run_short(model, short=True):
    result = model.request(100, 1, 1, 0 if short else 1, 0)[0]
    assert result.short == short
    model.wait(200)


def test_eco2_short_pass_sets_bit_until_cleared():
    model = short_pass_model()
    run_short(model, short=False)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32)
    run_short(model)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE | IRQ_SHORT, MASK32)
    model.ahb_write(ADDRESS_IRQ_STATUS, IRQ_DONE)
    run_short(model, short=False)
    run_short(model, short=False)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE | IRQ_SHORT, MASK32)
    assert model.ahb_read(ADDRESS_STATUS)[0] & 0x100 == 0


@pytest.mark.parametrize("data, left", [(0, 3), (0xFFFFFFFC, 3), (1, 2), (2, 1), (3, 0), (0xFFFFFFFF, 0)])
def test_eco2_write_of_one_clears_its_own_bit(data, left):
    model = short_pass_model()
    run_short(model)
    model.ahb_write(ADDRESS_IRQ_STATUS, data)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (left, MASK32)


@pytest.mark.parametrize("status, enable, level", [
    (3, 0, False), (3, 1, True), (3, 2, True), (2, 1, False), (2, 2, True), (1, 2, False), (1, 3, True), (0, 3, False),
])
def test_eco2_enables_gate_irq(status, enable, level):
    model = short_pass_model()
    run_short(model)
    model.ahb_write(ADDRESS_IRQ_STATUS, 3 & ~status)
    model.ahb_write(ADDRESS_IRQ_ENABLE, enable)
    assert model.irq() is level


@pytest.mark.parametrize("revision, data, value", [
    ("eco2", 0xFFFFFFFF, 3), ("eco2", 0xFFFFFFFE, 2), ("eco2", 0xFFFFFFFC, 0), ("base", 0xFFFFFFFF, 1),
])
def test_enable_read_back(revision, data, value):
    model = SreModel(revision)
    model.ahb_write(ADDRESS_IRQ_ENABLE, data)
    assert model.ahb_read(ADDRESS_IRQ_ENABLE) == (value, MASK32)


def test_base_has_no_short_bit():
    model = short_pass_model("base")
    run_short(model)
    model.ahb_write(ADDRESS_IRQ_STATUS, IRQ_SHORT)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32)


def test_eco2_fabric_reset_clears_and_core_reset_keeps():
    model = short_pass_model()
    run_short(model)
    model.ahb_write(ADDRESS_IRQ_ENABLE, 3)
    model.core_reset()
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (3, MASK32) and model.irq()
    model.wait(400)
    model.poll()
    model.fabric_reset()
    model.wait(40)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (0, MASK32)
    assert model.ahb_read(ADDRESS_IRQ_ENABLE) == (0, MASK32)
    assert model.irq() is False


def test_eco2_aborted_short_pass_reports_nothing():
    model = short_pass_model()
    assert model.request(100, 1, 1, 0, 0, abort_delay=100) == []
    model.wait(400)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (0, MASK32)


def test_eco2_open_short_flag_leaves_the_bit_unchecked():
    model = short_pass_model()
    model.ahb_write(ADDRESS_THR, 0x50505050)
    assert [result.short for result in model.request(100, 1, 1, 0, 0)] == [True, False]
    model.wait(200)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32 & ~IRQ_SHORT)
    model.ahb_write(ADDRESS_IRQ_ENABLE, IRQ_SHORT)
    assert model.irq() is None
    model.ahb_write(ADDRESS_IRQ_STATUS, IRQ_SHORT)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32)
    assert model.irq() is False


def test_eco2_cases_replay(tmp_path):
    import gen_cases

    names = ["empty", "config"]
    gen_cases.generate(tmp_path, names, report=None, revision="eco2")
    for name in names:
        assert gen_cases.check_case(tmp_path / f"{name}.hex", "eco2") == []
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco2" / f"{name}.hex"
        assert (tmp_path / f"{name}.hex").read_text() == committed.read_text()
    assert gen_cases.check_case(tmp_path / "empty.hex", "base") != []


# revision eco1: the higher priority wins on an equal level

def run_eco1(table, config, **options):
    written, codes = empty_history()
    options = {"start": 1000, "length": 1, "subchannels": 1, "priority": 0, "period": 0, **options}
    return evaluate_pass(table, written, codes, None, config, options["start"], options["length"],
                         options["subchannels"], options["priority"], options["period"], revision="eco1")


@pytest.mark.parametrize("updates, level, priority", [
    (((3, 5), (3, 2)), 3, 2),
    (((3, 2), (3, 5)), 3, 2),
    (((3, 4), (3, 4)), 3, 4),
    (((3, 7), (3, 0)), 3, 0),
    (((3, 7), (2, 0)), 3, 7),
    (((2, 0), (3, 7)), 3, 7),
    (((2, 0), (3, 6), (1, 1), (3, 4), (3, 5)), 3, 4),
])
def test_eco1_merge_of_one_entry(updates, level, priority):
    table = [reservation(0, update_level, update_priority) for update_level, update_priority in updates]
    beat = run_eco1(table, flat_config(pool=1)).beats[0]
    assert (beat.level, beat.priorities) == (level, 1 << priority)


def test_eco1_order_of_arrival_changes_nothing():
    import itertools

    records = [reservation(0, 3, 6), reservation(0, 3, 1), reservation(0, 2, 0), reservation(0, 3, 4),
               reservation(1, 3, 5), reservation(1, 3, 3)]
    seen = {tuple(run_eco1(list(order), flat_config(pool=2)).beats) for order in itertools.permutations(records)}
    assert len(seen) == 1
    assert [(b.subchannel, b.level, b.priorities) for b in seen.pop()] == [(0, 3, 1 << 1), (1, 3, 1 << 3)]


def test_eco1_keeps_the_lowest_subchannel_rule():
    config = flat_config(pool=4)
    table = [reservation(0, 1, 0), reservation(1, 2, 6), reservation(1, 2, 3), reservation(2, 2, 0),
             reservation(3, 2, 5)]
    beats = run_eco1(table, config, subchannels=3).beats
    assert [(b.subchannel, b.level, b.priorities) for b in beats] == [(0, 2, 1 << 3), (1, 2, 1 << 3)]


def test_eco1_model_through_the_ports():
    for revision, priorities in (("base", 0b10100), ("eco1", 0b00100)):
        model = SreModel(revision)
        model.ahb_write(ADDRESS_CONFIG, 1 << 8 | 31)
        model.ahb_write(ADDRESS_THR, 0x1E1E1E1E)
        model.ahb_write(ADDRESS_THR + 4, 0x1E1E1E1E)
        model.poll()
        model.wait(400)
        model.slot(10)
        model.estimate(1, 0, *lanes_for(10404))
        model.slot(11)
        for priority in (4, 2, 4):
            model.control(control_word(999, 0, 1, 1, priority))
        model.wait(48)
        assert model.request(1000, 1, 1, 0, 0)[0].beats[0].priorities == priorities


def test_eco1_tie_layout_meets_its_timing_rules():
    import gen_cases

    layout = gen_cases.tie_layout(18)
    crossbar = len(gen_cases.TIE_SPACING_PASSES)
    for lane in range(4):
        for pass_index in range(crossbar + 1):
            taken = {p for (l, p), record in layout.records.items() if l == lane and record[0] == pass_index}
            assert all(sum(x + k in taken for k in range(5)) <= 2 for x in range(512))
    entries = {}
    for (lane, position), (pass_index, offset, byte, _) in layout.records.items():
        entries.setdefault((pass_index, offset, byte), []).append((position, lane))
    spacings = {}
    for (pass_index, offset, byte), updates in entries.items():
        positions = sorted(position for position, _ in updates)
        if pass_index < crossbar:
            spacings.setdefault((offset, positions[1] - positions[0]), []).append(byte)
        else:
            assert sum(positions.count(position) == 2 for position in set(positions)) == 1
    assert sorted(spacings) == [(offset, spacing) for offset in range(16) for spacing in (1, 2, 3)]


def test_eco1_cases_replay(tmp_path):
    import gen_cases

    gen_cases.generate(tmp_path, ["merge"], report=None, revision="eco1")
    assert gen_cases.check_case(tmp_path / "merge.hex", "eco1") == []
    assert gen_cases.check_case(tmp_path / "merge.hex", "base") != []
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco1" / "merge.hex"
    assert (tmp_path / "merge.hex").read_text() == committed.read_text()


# revision eco3: pool sizes above 27 and window lengths outside 1 to 256

def test_eco3_contains_eco2():
    model = short_pass_model("eco3")
    run_short(model)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE | IRQ_SHORT, MASK32)
    model.ahb_write(ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    assert model.ahb_read(ADDRESS_IRQ_ENABLE) == (IRQ_DONE | IRQ_SHORT, MASK32)
    model.ahb_write(ADDRESS_IRQ_STATUS, IRQ_SHORT)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32)


@pytest.mark.parametrize("pool", range(32))
def test_eco3_config_write_stores_at_most_27(pool):
    for revision, stored in (("eco3", min(pool, 27)), ("eco2", pool), ("base", pool)):
        model = SreModel(revision)
        model.ahb_write(ADDRESS_CONFIG, 0xFFFFE0E0 | pool << 8 | (31 - pool))
        assert model.ahb_read(ADDRESS_CONFIG) == (stored << 8 | (31 - pool), MASK32)
        assert model.fabric_config().pool == stored


def limits_model(revision, pool=27, top=31):
    # estimates on subchannels 0 to 30, a reservation of period 3 on subchannels 24 to 30 and one of period 1 on 0 to 19
    model = SreModel(revision)
    model.ahb_write(ADDRESS_CONFIG, pool << 8 | top)
    for index in range(16):
        model.ahb_write(ADDRESS_THR + 4 * index, 0x1E1E1E1E)
    model.poll()
    model.wait(400)
    model.slot(10)
    for subchannel in range(31):
        model.estimate(1, subchannel, *lanes_for(10404 if subchannel % 3 else 25281))
    model.slot(11)
    model.control(control_word(999, 24, 7, 3, 2))
    model.control(control_word(998, 0, 20, 1, 4))
    model.wait(48)
    return model


def test_eco3_pool_above_27_passes_as_27():
    expected = limits_model("eco3").request(1000, 40, 2, 0, 0)[0]
    assert expected.candidates == 40 * 26
    for pool in (28, 31):
        result = limits_model("eco3", pool).request(1000, 40, 2, 0, 0)[0]
        assert (result.beats, result.summary()) == (expected.beats, expected.summary())
        assert limits_model("eco2", pool).request(1000, 40, 2, 0, 0)[0].candidates == 40 * (pool - 1)


@pytest.mark.parametrize("length", [257, 300, 384, 511])
def test_eco3_long_window_passes_as_256(length):
    expected = limits_model("eco3").request(1000, 256, 1, 0, 0)[0]
    result = limits_model("eco3").request(1000, length, 1, 0, 0)[0]
    assert (result.beats, result.summary()) == (expected.beats, expected.summary())
    assert limits_model("eco2").request(1000, length, 1, 0, 0)[0].candidates == 27 * length


@pytest.mark.parametrize("subchannels, period", [(1, 0), (2, 100), (27, 0), (0, 0), (28, 0)])
def test_eco3_zero_window_gives_one_empty_beat(subchannels, period):
    model = limits_model("eco3", top=0)
    assert model.request(1002, 1, 2, 0, 0)[0].short
    model.wait(200)
    model.ahb_write(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_SHORT)
    model.ahb_write(ADDRESS_IRQ_ENABLE, IRQ_SHORT)
    result = model.request(1002, 0, subchannels, 0, period)[0]
    assert result.beats == [Beat(0, 0, 0, 1, 0, True, True, 0, False)]
    assert (result.map_updates, result.summary()) == (0, (0, False, 0, 0))
    model.wait(200)
    assert model.ahb_read(ADDRESS_STATUS) == (1 << 24, MASK32)
    assert model.ahb_read(ADDRESS_COUNTS) == (0, MASK32)
    assert model.ahb_read(ADDRESS_IRQ_STATUS) == (IRQ_DONE, MASK32)
    assert model.irq() is False


def test_eco3_cases_replay(tmp_path):
    import gen_cases

    names = ["empty", "config"]
    gen_cases.generate(tmp_path, names, report=None, revision="eco3")
    assert gen_cases.check_case(tmp_path / "config.hex", "eco2") != []
    for name in names:
        assert gen_cases.check_case(tmp_path / f"{name}.hex", "eco3") == []
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco3" / f"{name}.hex"
        assert (tmp_path / f"{name}.hex").read_text() == committed.read_text()
