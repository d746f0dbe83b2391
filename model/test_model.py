import re
from pathlib import Path

import numpy as np
import pytest

import descriptor_bound
import gen_cases
import gen_queue_depth
import gen_ring_wrap
import gen_template_len
import xcorr_model as model


# sine table
def test_quarter_table_entries():
    assert model.QUARTER[0] == 0
    assert model.QUARTER[1] == 804
    assert model.QUARTER[16] == 12539
    assert model.QUARTER[32] == 23170
    assert model.QUARTER[48] == 30273
    assert model.QUARTER[64] == 32767


def test_sine_quadrants():
    assert [int(model.SIN[p]) for p in (0, 32, 64, 96, 128, 160, 192, 224, 255)] == [
        0, 23170, 32767, 23170, 0, -23170, -32767, -23170, -804]
    assert [int(model.COS[p]) for p in (0, 64, 128, 192, 1)] == [32767, 0, -32767, 0, 32757]
    assert int(model.COS[255]) == 32757
    assert int(model.COS[65]) == -804


# rounding and rotation
@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (7, 2, 2), (-6, 2, -1), (-7, 2, -2), (6, 2, 2), (0, 9, 0)])
def test_rnd(value, shift, expected):
    assert model.rnd(value, shift) == expected


def test_sat():
    assert model.sat(40000, 32767) == 32767
    assert model.sat(-40000, 32767) == -32767
    assert model.sat(-32767, 32767) == -32767


def test_rotate_quarter_turn():
    assert model.rotate(1000, 0, 64, 15) == (0, -1000)
    assert model.rotate(1000, 0, 128, 15) == (-1000, 0)


def test_rotate_eighth_turn():
    assert model.rotate(1000, 0, 32, 15) == (707, -707)


def test_rotate_segment_sum_bounds():
    full = 128 * 32767
    assert model.rotate(full, 0, 0, 22) == (32766, 0)
    assert model.rotate(full, full, 32, 22) == (46339, 0)
    assert model.rotate(-full, -full, 32, 22) == (-46339, 0)


def test_mixer_advances_after_each_sample():
    i, q = model.mix([1000] * 4, [0] * 4, 0x40000000)
    assert list(zip(i.tolist(), q.tolist())) == [(1000, 0), (0, -1000), (-1000, 0), (0, 1000)]


def test_mixer_uses_top_byte_of_phase():
    i, q = model.mix([1000] * 3, [0] * 3, 0x00FFFFFF)
    assert i.tolist() == [1000, 1000, 1000]
    assert q.tolist() == [0, 0, -25]


# decimator
def test_cic_step_response():
    closes = [7, 15, 23, 31]
    assert model.decimate([1000] * 32, closes).tolist() == [234, 891, 1000, 1000]


def test_cic_short_slot():
    closes, mark_slots = model.slot_plan([1, 0, 0, 1] + [0] * 24)
    assert closes.tolist() == [2, 10, 18, 26]
    assert mark_slots == [0, 1]
    assert model.decimate([1000] * 28, closes).tolist() == [20, 500, 980, 1000]


def test_cic_saturates():
    closes = list(range(7, 64, 8))
    assert model.decimate([46341] * 64, closes).tolist()[-1] == 32767
    assert model.decimate([-46341] * 64, closes).tolist()[-1] == -32767


def test_cic_integrators_wrap():
    count = 20000
    output = model.decimate([46341] * count, list(range(7, count, 8)))
    assert output.tolist()[3:] == [32767] * (count // 8 - 3)
    output = model.decimate([1000] * count, list(range(7, count, 8)))
    assert output.tolist()[2:] == [1000] * (count // 8 - 2)


@pytest.mark.parametrize("value", [2**25 - 256, 2**25 - 255, 2**25 - 128, 2**25 - 1])
def test_cic_rounds_top_of_comb_range_up(value):
    assert model.rnd(value, 9) == 65536
    assert model.sat(model.rnd(model.wrap(value, 26), 9), 32767) == 32767


def test_cic_comb_is_wrapped_c3():
    closes = [7, 15, 23, 31]
    assert model.comb([1000] * 32, closes).tolist() == [120000, 456000, 512000, 512000]
    assert model.comb([-46341] * 32, closes).tolist()[-1] == -46341 * 512


def test_slot_plan():
    marks = [0] * 40
    marks[0] = 1
    marks[13] = 1
    marks[21] = 1
    closes, mark_slots = model.slot_plan(marks)
    assert closes.tolist() == [7, 12, 20, 28, 36]
    assert mark_slots == [0, 2, 3]


# lanes
def test_chips_from_template_word():
    words = np.full(512, -1, dtype=np.int64)
    words[8:16] = 0x0001
    chip = model.chips(words, 1)
    assert chip[0] == 1
    assert (chip[1:16] == -1).all()
    assert (chip[16::16] == 1).all()
    with pytest.raises(ValueError):
        model.chips(words, 0)


def test_correlate_ramp():
    ramp = np.arange(model.CHIPS + model.LAGS, dtype=np.int64)
    zero = np.zeros_like(ramp)
    plus = np.ones(model.CHIPS, dtype=np.int64)
    sum_i, sum_q = model.correlate(ramp, zero, 0, plus)
    assert sum_i[0] == 8128
    assert sum_i[255] == 40768
    assert (sum_q == 0).all()
    sum_i, _ = model.correlate(ramp, zero, 1, -plus)
    assert sum_i[0] == -8256


# magnitude and peaks
def test_magnitude():
    assert int(model.magnitude(-300, 1000)) == 1150
    assert int(model.magnitude(7, 7)) == 10
    assert int(model.magnitude(-2**31, 0)) == 2**30 - 1
    assert int(model.magnitude(2**29, 2**29)) == 805306368
    assert int(model.magnitude(2**30, -2**29)) == 2**30 - 1
    assert int(model.magnitude(0, 0)) == 0


def test_strongest_takes_lowest_bin_on_tie():
    words = np.zeros((model.LAGS, model.HYPOTHESES, 2), dtype=np.int64)
    words[5, 1] = (100, 0)
    words[5, 3] = (0, -100)
    words[6, 2] = (10, 10)
    best, bins = model.strongest(words)
    assert (int(best[5]), int(bins[5])) == (100, 1)
    assert (int(best[6]), int(bins[6])) == (15, 2)
    assert (int(best[0]), int(bins[0])) == (0, 0)


def test_peak_rules():
    best = [0] * model.LAGS
    for lag, value in {0: 50, 1: 40, 5: 100, 6: 100, 7: 30, 10: 70, 11: 80, 254: 60, 255: 90}.items():
        best[lag] = value
    assert model.find_peaks(best, 0x10) == [5, 255, 11, 0]


def test_peak_threshold_is_exclusive():
    best = [10] * model.LAGS
    best[50] = 40
    assert model.find_peaks(best, 0x40) == []
    best[50] = 41
    assert model.find_peaks(best, 0x40) == [50]


def test_peak_list_keeps_eight_strongest():
    best = [0] * model.LAGS
    for number in range(12):
        best[20 * number + 10] = 100 + number
    best[5] = 111
    assert model.find_peaks(best, 0) == [5, 230, 210, 190, 170, 150, 130, 110]


def test_report_word():
    word = model.report_word(3, 255, 3, 2**30 - 1, 0x12345, 7, True)
    assert word == 0xFFFFFFFFFFC8D17C
    assert model.report_fields(word) == {
        "carrier": 3, "lag": 255, "bin": 3, "strength": 2**30 - 1,
        "integration": 0x2345, "rank": 7, "last": 1}
    assert model.report_word(1, 2, 1, 5, 0, 0, False) & 0x3 == 0


# registers
def test_register_clamps():
    registers = model.Registers()
    assert (registers.template_len, registers.integ_len, registers.threshold) == (64, 2, 0x40)
    for value, expected in [(0, 1), (100, 64), (0x80, 1), (0x41, 64)]:
        registers.write(0x0008, value)
        assert registers.template_len == expected
    for value, expected in [(1, 2), (31251, 31250), (0xFFFF, 31250), (0x18003, 3)]:
        registers.write(0x000C, value)
        assert registers.integ_len == expected


def test_register_map():
    registers = model.Registers()
    registers.write(0x0024, 0x12345678)
    registers.write(0x0070, 0x9ABCDEF0)
    registers.write(0x5804, 0xFFFF1234)
    registers.write(0x0074, 0x1)
    registers.write(0x0006, 0x3)
    assert registers.doppler_step == [0, 0x12345678, 0, 0]
    assert registers.nco_freq == [0, 0, 0, 0x9ABCDEF0]
    assert registers.template[3, 1] == 0x1234
    assert registers.ctrl == 3


# time base
def starts(timing):
    return [segment.start for segment in timing.segments]


@pytest.mark.parametrize("mark, expected", [(112, [0, 112]), (127, [0, 127]), (136, [0, 136]), (144, [0, 144])])
def test_mark_in_window_realigns_template_only(mark, expected):
    timing = model.time_base([0, mark], 200, 1, 2)
    assert starts(timing) == expected
    assert timing.realignments == [0]
    assert timing.missed_marks == 0
    assert [segment.integration for segment in timing.segments] == [0, 0]


def test_early_mark_outside_window_realigns():
    timing = model.time_base([0, 111], 200, 1, 2)
    assert starts(timing) == [0, 111]
    assert timing.realignments == [0, 111]
    assert [segment.alignment for segment in timing.segments] == [0, 1]


def test_late_mark_outside_window_wraps_then_realigns():
    timing = model.time_base([0, 145], 280, 1, 2)
    assert starts(timing) == [0, 128, 145]
    assert [segment.announced for segment in timing.segments] == [0, 144, 145]
    assert timing.realignments == [0, 145]
    assert timing.missed_marks == 1


def test_missing_marks_wrap():
    timing = model.time_base([0], 600, 1, 2)
    assert starts(timing) == [0, 128, 256, 384, 512]
    assert [segment.announced for segment in timing.segments] == [0, 144, 272, 400, 528]
    assert timing.missed_marks == 4


def test_integration_spans_templates():
    timing = model.time_base([0, 256, 512], 800, 2, 3)
    assert starts(timing) == [0, 128, 256, 384, 512, 640, 768]
    assert [s.template_segment for s in timing.segments] == [0, 1, 0, 1, 0, 1, 0]
    assert [s.integration for s in timing.segments] == [0, 0, 0, 1, 1, 1, 2]
    assert [s.index for s in timing.segments] == [0, 1, 2, 0, 1, 2, 0]
    assert [s.dump for s in timing.segments] == [False, False, False, True, False, False, True]
    assert timing.missed_marks == 1


def test_disabled_time_base_announces_nothing():
    timing = model.time_base([0, 128], 600, 1, 2, enabled=False)
    assert timing.segments == []


@pytest.mark.parametrize("mark, outcome", [(503, "done"), (422, "cut"), (383, "cut"), (382, "dropped")])
def test_realignment_outcome(mark, outcome):
    timing = model.time_base([0, mark], 2000, 64, 2)
    old = [segment for segment in timing.segments if segment.alignment == 0]
    assert old[0].outcome == outcome
    assert all(segment.outcome == "dropped" for segment in old[1:])
    assert [segment.start for segment in timing.segments if segment.alignment == 1][:2] == [mark, mark + 128]


@pytest.mark.parametrize("mark", [423, 450, 502])
def test_realignment_near_segment_end_is_refused(mark):
    with pytest.raises(model.TimingDependent):
        model.time_base([0, mark], 2000, 64, 2)


# a TEMPLATE_LEN write in the stream
def test_length_lowered_before_boundary_rejoins_without_it():
    timing = model.time_base([0, 129], 400, 64, 2, change=(128, 1))
    assert starts(timing) == [0, 129, 257]
    assert [segment.index for segment in timing.segments] == [0, 1, 0]
    assert timing.realignments == [0]


def test_length_lowered_after_boundary_gives_two_announcements():
    timing = model.time_base([0, 129], 300, 64, 2, change=(129, 1))
    assert starts(timing) == [0, 128, 129, 257]
    assert [segment.announced for segment in timing.segments] == [0, 128, 129, 273]
    assert [segment.integration for segment in timing.segments] == [0, 0, 1, 1]
    assert timing.realignments == [0]


def test_length_lowered_after_mark_realigns():
    timing = model.time_base([0, 129], 300, 64, 2, change=(130, 1))
    assert starts(timing) == [0, 128, 129, 257]
    assert timing.realignments == [0, 129]


def test_length_lowered_below_position_wraps_at_once():
    timing = model.time_base([0], 600, 64, 2, change=(300, 1))
    assert starts(timing) == [0, 128, 256, 284, 412, 540]
    assert [segment.announced for segment in timing.segments][3:] == [300, 428, 556]
    assert timing.missed_marks == 3


def test_length_lowered_after_boundary_wraps_before_it():
    timing = model.time_base([0], 890, 4, 2, change=(385, 1))
    assert starts(timing) == [0, 128, 256, 384, 369, 497, 625, 753]
    assert [segment.announced for segment in timing.segments][4:] == [385, 513, 641, 769]
    assert [segment.integration for segment in timing.segments] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert timing.missed_marks == 4


def test_length_changes_apply_in_turn():
    timing = model.time_base([0], 700, 4, 2, changes=[(129, 1), (200, 4)])
    assert starts(timing) == [0, 128, 128, 256, 384, 512, 640]
    assert [segment.announced for segment in timing.segments] == [0, 128, 144, 256, 384, 512, 656]
    assert timing.missed_marks == 2


@pytest.fixture(scope="module")
def template_len_results():
    return gen_template_len.build(2)[3]


@pytest.mark.parametrize("offset, alignment, integration", [
    (-4, 0, 1), (0, 0, 1), (1, 0, 1), (2, 1, 0), (4, 1, 0)])
def test_timed_write_invalidates_integration_in_progress(template_len_results, offset, alignment, integration):
    result = template_len_results[offset]
    assert {(dump.alignment, dump.integration) for dump in result.dumps if dump.taken} == {(alignment, integration)}


def test_timed_write_before_pending_dump_is_refused():
    samples = np.zeros((8 * 600, 3), dtype=np.int64)
    samples[0, 2] = 1
    with pytest.raises(model.TimingDependent):
        model.run([(0x0008, 1), (0x0004, 1)], samples, [(8 * 300, 0x0008, 2)])


def wrapping_stream(slots):
    samples = np.zeros((model.SLOT_SAMPLES * slots, 3), dtype=np.int64)
    samples[0, 2] = 1
    words = [(0x4000 + 0x800 * c + 4 * w, 0x5A5A) for c in range(model.CARRIERS) for w in range(16)]
    return [(0x0008, 1)] + words + [(0x0004, 1)], samples


def test_timed_write_discards_dump_of_unstarted_segment():
    writes, samples = wrapping_stream(1200)
    result = model.run(writes, samples, [(8 * 300, 0x0008, 2)], discard_unstarted=True)
    assert {dump.integration for dump in result.dumps if dump.taken} == {2}


def test_timed_write_after_last_sample_of_pending_dump_is_refused():
    writes, samples = wrapping_stream(1200)
    with pytest.raises(model.TimingDependent):
        model.run(writes, samples, [(8 * 700, 0x0008, 2)], discard_unstarted=True)


def test_only_template_len_writes_are_timed():
    with pytest.raises(ValueError):
        model.run([(0x0004, 1)], np.zeros((16, 3), dtype=np.int64), [(8, 0x000C, 3)])


def test_doppler_phasors():
    segment = model.Segment(0, 0, 0, 0, 0, 2, False)
    assert segment.phasors([0, 0x2AAAAAAB, 0x80000000, 0xD5555555]) == [0, 0x55, 0x00, 0xAA]
    segment.index = 0
    assert segment.phasors([0x12345678] * 4) == [0, 0, 0, 0]


def test_cut_reach():
    assert model.cut_reach(24) == 144
    assert model.cut_reach(40) == 240


# whole cases
def test_tag_peaks_at_known_lag_and_bin():
    _, _, _, result = gen_cases.build("tag")
    firsts = [model.report_fields(word) for word in result.reports
              if model.report_fields(word)["rank"] == 0]
    assert sorted((fields["carrier"], fields["integration"]) for fields in firsts) == [
        (c, n) for c in range(4) for n in range(2)]
    for fields in firsts:
        assert fields["lag"] == gen_cases.TAG_LAGS[fields["carrier"]]
        assert fields["bin"] == gen_cases.TAG_BINS[fields["carrier"]]
    for c in range(model.CARRIERS):
        row = [word & model.MAGNITUDE_MAX for word in result.magnitude[c]]
        assert row.index(max(row)) == gen_cases.TAG_LAGS[c]


def test_marks_timeline():
    _, _, expected, result = gen_cases.build("marks")
    assert result.mark_slots == expected["mark_slots"]
    assert result.timing.realignments == expected["realignments"]
    assert result.timing.missed_marks == 1
    outcomes = {segment.start: segment.outcome for segment in result.timing.segments}
    assert outcomes[640] == "done"
    assert outcomes[1024] == "cut"
    assert [dump.taken for dump in result.dumps] == [True] * 12 + [False] * 4
    window = result.window()
    assert window[:144] == [None] * 144
    assert None not in window[144:256]


def test_decimator_range_slots():
    _, samples, expected, result = gen_cases.build("decimator_range")
    closes, _ = model.slot_plan(samples[:, 2])
    mixed = model.mix(samples[:, 0], samples[:, 1], 0)
    steered = expected["steered"]
    assert {component for _, component, _ in steered} == {0, 1}
    assert {gen_cases.RANGE_LOW, gen_cases.RANGE_HIGH} <= {value for _, _, value in steered}
    for slot, component, value in steered:
        assert gen_cases.RANGE_LOW <= int(model.comb(mixed[component], closes)[slot]) == value
        assert all(int(result.decimated[c][component][slot]) == 32767 for c in range(model.CARRIERS))
    assert gen_cases.check("decimator_range", expected, result) == []


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.mark.parametrize("name", list(gen_cases.BUILDERS))
def test_case_files_are_current(name, tmp_path):
    writes, samples, _, result = gen_cases.build(name)
    gen_cases.write_case(tmp_path, name, writes, samples, result)
    for suffix in (".cfg", ".smp", ".exp", ".mag"):
        committed = (CASES / name).with_suffix(suffix)
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_text() == (tmp_path / name).with_suffix(suffix).read_text()
    _, problems = model.check_case(CASES / name)
    assert problems == []


def test_template_len_files_are_current(tmp_path):
    for integ_len in gen_template_len.INTEG_LENGTHS:
        writes, samples, timed, results = gen_template_len.build(integ_len)
        gen_template_len.write_files(tmp_path, f"integ{integ_len}", writes, samples, timed, results)
    written = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in gen_template_len.FOLDER.iterdir() if path.suffix != ".rst")
    assert written == committed
    for name in written:
        assert (gen_template_len.FOLDER / name).read_text() == (tmp_path / name).read_text(), name


def test_queue_depth_files_are_current(tmp_path):
    writes, samples, timed, result = gen_queue_depth.build()
    written = sorted(gen_queue_depth.write_files(tmp_path, writes, samples, timed, result))
    committed = sorted(path.name for path in gen_queue_depth.FOLDER.glob(f"{gen_queue_depth.NAME}*"))
    assert written == committed
    for name in written:
        assert (gen_queue_depth.FOLDER / name).read_text() == (tmp_path / name).read_text(), name


def test_ring_wrap_files_are_current(tmp_path):
    written = []
    for variant in range(gen_ring_wrap.VARIANTS):
        writes, samples, timed, result = gen_ring_wrap.build(variant)
        written += gen_queue_depth.write_files(tmp_path, writes, samples, timed, result,
                                               gen_ring_wrap.variant_name(variant))
    committed = sorted(path.name for path in gen_ring_wrap.FOLDER.glob(f"{gen_ring_wrap.NAME}*"))
    assert sorted(written) == committed
    for name in written:
        assert (gen_ring_wrap.FOLDER / name).read_text() == (tmp_path / name).read_text(), name


# descriptor queue depth
def test_queue_holds_densest_announcements():
    rtl = Path(__file__).resolve().parent.parent / "rtl" / "xcorr_correlator.sv"
    depth = int(re.search(r"localparam int QUEUE_DEPTH = (\d+);", rtl.read_text()).group(1))
    assert descriptor_bound.bound(511) == 8
    assert descriptor_bound.bound(511) <= depth


def test_descriptor_bound_grows_with_window():
    assert descriptor_bound.bound(520) == 9
