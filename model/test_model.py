import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trg_model as model  # noqa: E402


def flat_rows(count, high=100, low=100):
    return [([high] * 3, [low] * 3, 0) for _ in range(count)]


def configured(**registers):
    chip = model.TriggerChip()
    for name, value in registers.items():
        chip.write(getattr(model, name), value)
    return chip


# WINDOW STEP AND COEFFICIENTS

def test_window_step():
    assert [model.window_step(lanes) for lanes in (8, 12, 16)] == [7, 5, 4]
    try:
        model.window_step(10)
    except ValueError:
        pass
    else:
        assert False, "10 lanes accepted"


def test_coefficient_table():
    for k in range(1, 7):
        assert list(model.COEFFICIENTS[k]) == [model.coefficient_formula(k, i) for i in range(8)]
        assert all(-512 <= c <= 511 for c in model.COEFFICIENTS[k])


# SHAPE

def test_flat_window_gives_zero():
    for level in (0, 1, 500, -3000):
        assert model.dct([level] * 16) == [0] * 6


def test_flat_window_never_passes():
    wide_lower = [-512] * 5
    wide_upper = [511] * 5
    assert not model.shape_pass([0] * 6, 0, wide_lower, wide_upper)


def test_delta_gives_coefficient_column():
    amplitude = 37
    for i in range(8):
        early = [0] * 16
        early[i] = amplitude
        late = [0] * 16
        late[15 - i] = amplitude
        expected = [model.COEFFICIENTS[k][i] * amplitude for k in range(1, 7)]
        assert model.dct(early) == expected
        mirrored = [-x if k % 2 else x for k, x in zip(range(1, 7), expected)]
        assert model.dct(late) == mirrored


def test_shape_minimum_is_strict():
    bounds = ([-512] * 5, [511] * 5)
    assert not model.shape_pass([256 * 3, 0, 0, 0, 0, 0], 3, *bounds)
    assert model.shape_pass([256 * 3 + 1, 0, 0, 0, 0, 0], 3, *bounds)
    assert model.shape_pass([-(256 * 3 + 1), 0, 0, 0, 0, 0], 3, *bounds)


def test_bounds_are_sign_corrected():
    lower = [26, -512, -512, -512, -512]
    upper = [102, 511, 511, 511, 511]
    # X(2) = 0.5 |X(1)| after correction, both signs of X(1)
    assert model.shape_pass([1000, 500, 0, 0, 0, 0], 0, lower, upper)
    assert model.shape_pass([-1000, -500, 0, 0, 0, 0], 0, lower, upper)
    assert not model.shape_pass([-1000, 500, 0, 0, 0, 0], 0, lower, upper)
    # edges: 128 * Y equal to the bound passes
    assert model.shape_pass([128, 26, 0, 0, 0, 0], 0, lower, upper)
    assert not model.shape_pass([128, 25, 0, 0, 0, 0], 0, lower, upper)
    assert model.shape_pass([128, 102, 0, 0, 0, 0], 0, lower, upper)
    assert not model.shape_pass([128, 103, 0, 0, 0, 0], 0, lower, upper)


def test_shape_decision_lag():
    chip = configured()
    step = chip.path.step
    # constant pedestal, then a step on all three PMTs: the first window that sees it is
    # evaluated after sample step * m - 1, and its decision applies 2 * step later
    chip.write(model.SHAPE_MIN, 0)
    for k in range(5):
        chip.write(model.SHAPE_LOWER + k, (-512) & 0x3FF)
        chip.write(model.SHAPE_UPPER + k, 511)
    rows = flat_rows(40) + [([400] * 3, [100] * 3, 0)] + flat_rows(40)
    _, results = model.run(None, rows, chip=chip)
    evaluated = [r.n for r in results if r.dct is not None and any(passed for _, passed in r.dct)]
    first = evaluated[0]
    assert (first + 1) % step == 0
    assert first >= 40
    assert [r.shape for r in results[:first + 2 * step]] == [0] * (first + 2 * step)
    assert results[first + 2 * step].shape == 1


# MERGE AND BASELINE

def test_merge_ratio_at_full_scale():
    chip = configured(GAIN_RATIO=1023, SAT_LEVEL=4000, THRESHOLD=262143)
    rows = flat_rows(2, 300, 100) + [([4095, 3999, 4000], [4095, 4095, 99], 0)]
    _, results = model.run(None, rows, chip=chip)
    x = results[2].x
    assert x[0] == (3995 * 1023) >> 4 == 255430
    assert x[1] == 3999 - 300
    assert x[2] == -64                                    # floor of -1023 / 16
    assert results[2].saturated == [1, 0, 1]


def test_first_two_samples_are_zero():
    rows = [([900] * 3, [900] * 3, 0), ([4000] * 3, [4000] * 3, 0), ([100] * 3, [100] * 3, 0)]
    _, results = model.run([(model.THRESHOLD, 0)], rows)
    assert results[0].x == [0, 0, 0] and results[1].x == [0, 0, 0]
    assert results[0].over == [0, 0, 0] and results[1].over == [0, 0, 0]
    assert results[1].saturated == [0, 0, 0]


def test_baseline_start_and_two_sample_lag():
    rows = flat_rows(2, 100) + flat_rows(4, 164)
    chip, results = model.run([], rows)
    assert [r.x[0] for r in results] == [0, 0, 64, 64, 63, 63]
    # 100 << 12 after samples 0 and 1, then one step of (64 << 12) >> 6
    first = (100 << 12) + ((64 << 12) >> 6)
    assert first == 413696
    value = first
    for _ in range(3):
        value += ((164 << 12) - value) >> 6
    assert chip.read(model.BASELINE) == value


def test_base_shift_over_12_acts_as_12():
    rows = flat_rows(1, 100) + flat_rows(1, 4000)
    chip, _ = model.run([(model.BASE_SHIFT, 15)], rows)
    assert chip.read(model.BASE_SHIFT) == 15
    assert chip.read(model.BASELINE) == (100 << 12) + 3900


def test_freeze_lasts_the_limit():
    rows = flat_rows(2, 100) + flat_rows(10, 150)
    chip = configured(THRESHOLD=10, FREEZE_LIMIT=3, BASE_SHIFT=0)
    _, results = model.run(None, rows, chip=chip)
    # over from sample 2, frozen at 2, 3 and 4, so sample 5 sets B to 150 and sample 7 sees it
    assert [r.over[0] for r in results] == [0, 0, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0]
    assert [r.x[0] for r in results] == [0, 0, 50, 50, 50, 50, 50, 0, 0, 0, 0, 0]


def test_baseline_follows_after_the_limit():
    rows = flat_rows(2, 100) + flat_rows(10, 300)
    chip = configured(THRESHOLD=10, FREEZE_LIMIT=3, BASE_SHIFT=1)
    chip, results = model.run(None, rows, chip=chip)
    # frozen at 2, 3 and 4, then updated at every sample while still over
    assert [r.x[0] for r in results] == [0, 0, 200, 200, 200, 200, 200, 100, 50, 25, 13, 7]
    assert chip.read(model.BASELINE) == 1222400


def test_negative_difference_rounds_down():
    rows = flat_rows(1, 100) + flat_rows(1, 99)
    chip, _ = model.run([(model.BASE_SHIFT, 6)], rows)
    assert chip.read(model.BASELINE) == (100 << 12) - 64


# THRESHOLD AND TIME OVER THRESHOLD

def test_threshold_is_strict_and_coincidence():
    chip = configured(THRESHOLD=100)
    chip.write(model.THRESHOLD + 1, 100)
    chip.write(model.THRESHOLD + 2, 100)
    rows = flat_rows(2, 0) + [([100, 101, 101], [0] * 3, 0), ([101, 101, 101], [0] * 3, 0)]
    _, results = model.run(None, rows, chip=chip)
    assert results[2].over == [0, 1, 1] and results[2].thr == 1
    chip = configured(CONTROL=model.THR_3OF3, THRESHOLD=100)
    chip.write(model.THRESHOLD + 1, 100)
    chip.write(model.THRESHOLD + 2, 100)
    _, results = model.run(None, rows, chip=chip)
    assert results[2].thr == 0 and results[3].thr == 1


def test_tot_counting():
    chip = configured(THRESHOLD=10, TOT_OCCUPANCY=4, FREEZE_LIMIT=1000)
    chip.write(model.THRESHOLD + 1, 262143)
    chip.write(model.THRESHOLD + 2, 262143)
    rows = flat_rows(10, 100)
    rows += [([200, 100, 100], [100] * 3, 0)] * 6
    rows += flat_rows(200, 100)
    _, results = model.run(None, rows, chip=chip)
    counts = [r.counts[0] for r in results]
    assert counts[9] == 0 and counts[10] == 1 and counts[15] == 6
    assert counts[10 + 119] == 6 and counts[10 + 120] == 5 and counts[15 + 120] == 0
    tot = [r.tot for r in results]
    assert tot.index(1) == 13
    assert len(tot) - tot[::-1].index(1) - 1 == 12 + 119
    # tot_pmts 2 needs two PMTs, 0 acts as 1
    chip = configured(THRESHOLD=10, TOT_OCCUPANCY=4, FREEZE_LIMIT=1000, CONTROL=2 << 5)
    _, results = model.run(None, rows, chip=chip)
    assert not any(r.tot for r in results)


# EVENTS

class Stub:
    def __init__(self, n, trig):
        self.n = n
        self.types = trig
        self.high = [n & 0xFFF] * 3
        self.low = [0] * 3
        self.over = [0] * 3
        self.saturated = [0] * 3
        self.thr = trig & 1
        self.tot = 0
        self.shape = 0
        self.gap = 0


def play(buffer, delay, triggers, start=0, releases=None):
    out = []
    for offset, trig in enumerate(triggers):
        n = start + offset
        if releases and n in releases:
            buffer.release(releases[n])
        result = buffer.sample(delay, Stub(n, trig))
        out.append((result.segment, result.event, result.lost))
    return out


def test_event_rules_by_hand():
    buffer = model.TraceBuffer()
    triggers = [0, 1, 1, 1, 1, 0, 1, 0, 0, 1, 0, 1, 1, 0]
    out = play(buffer, 2, triggers)
    assert [e for _, e, _ in out] == [0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0]
    assert [s for s, _, _ in out] == [0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2]
    assert [lost for _, _, lost in out] == [0] * 9 + [1, 0, 1, 0, 0]
    assert buffer.lost == 2
    assert [(e.start, e.segment, e.end, e.end_address, e.word_count) for e in buffer.events] == [
        (1, 0, 3, 3, 4), (6, 1, 8, 8, 5)]

    # a trigger high across the release starts nothing, the next rising edge does
    out = play(buffer, 2, [1, 1, 1, 0, 1, 0, 0, 0], start=14, releases={16: 1})
    assert [e for _, e, _ in out] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert [lost for _, _, lost in out] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert buffer.events[-1].segment == 2 and buffer.events[-1].end == 20
    assert buffer.events[-1].word_count == 12                 # since sample 9
    assert buffer.target == 0 and buffer.full == [False, True, True]


def test_zero_delay_and_back_to_back():
    buffer = model.TraceBuffer()
    out = play(buffer, 0, [1, 0, 1, 1, 0, 1])
    assert [e for _, e, _ in out] == [1, 0, 1, 0, 0, 0]
    assert [s for s, _, _ in out] == [0, 1, 1, 2, 2, 2]
    assert [lost for _, _, lost in out] == [0, 0, 0, 0, 0, 1]
    assert [(e.start, e.end, e.word_count) for e in buffer.events] == [(0, 0, 1), (2, 2, 2)]


def test_types_are_ored_during_the_delay():
    buffer = model.TraceBuffer()
    play(buffer, 3, [1, 2, 0, 4, 4, 0])
    assert buffer.events[0].types == 7
    buffer = model.TraceBuffer()
    play(buffer, 2, [1, 2, 0, 4, 4, 0])
    assert buffer.events[0].types == 3


def test_word_count_saturates():
    buffer = model.TraceBuffer(depth=model.Depth(512))
    triggers = [0] * 600 + [1] + [0] * 10
    play(buffer, 10, triggers)
    event = buffer.events[0]
    assert event.word_count == 512 and event.end == 610 and event.end_address == 610 % 512
    words = buffer.valid_words(0)
    assert words[0][0] == (610 - 511) % 512 and words[-1][0] == 610 % 512
    assert words[-1][1][0] & 0xFFF == 610 & 0xFFF


def test_longest_delay_after_a_full_segment():
    # POST_DELAY at its largest after more writes than the segment holds: the count reads the depth
    for words in model.TRACE_DEPTHS:
        depth = model.Depth(words)
        buffer = model.TraceBuffer(depth=depth)
        trigger_at = words + 76
        play(buffer, words - 1, [0] * trigger_at + [1] + [0] * words)
        event = buffer.events[0]
        assert event.end == trigger_at + words - 1
        assert event.word_count == words
        assert event.end_address == (trigger_at - 1) % words
        assert event.info(depth) >> depth.count_shift & (1 << depth.count_bits) - 1 == words


def test_write_address_wraps_at_the_last_word():
    depth = model.Depth(1024)
    buffer = model.TraceBuffer(depth=depth)
    play(buffer, 1023, [0] * 1200 + [1] + [0] * 1023)
    words = buffer.valid_words(0)
    addresses = [address for address, _ in words]
    assert len(words) == 1024 and addresses.index(1023) + 1 == addresses.index(0)
    after_wrap = addresses.index(0)
    # the sample number sits in H, so the word after address 1023 holds the next sample
    assert (words[after_wrap][1][0] - words[after_wrap - 1][1][0]) % 4096 == 1
    assert buffer.memory[0][0][1023] & 0xFFF == 2047 and buffer.memory[0][0][0] & 0xFFF == 2048 % 4096


# TRACE DEPTH

def test_depth_widths():
    assert [(d.address_bits, d.count_bits, d.mbist_bits) for d in map(model.Depth, (512, 1024))] == [
        (9, 10, 26), (10, 11, 27)]
    for bad in (256, 1000, 2048):
        try:
            model.Depth(bad)
        except ValueError:
            pass
        else:
            assert False, "%d words accepted" % bad


def test_depth_from_environment(monkeypatch):
    monkeypatch.delenv("TRACE_WORDS", raising=False)
    assert model.Depth().words == 512
    monkeypatch.setenv("TRACE_WORDS", "1024")
    assert model.Depth().words == 1024
    assert model.TriggerChip().read(model.CHIP_ID) == 0x54524732


def test_identification():
    assert model.Depth(512).chip_id == 0x54524731 and model.Depth(1024).chip_id == 0x54524732
    assert model.Depth(512).idcode == 0x17261001 and model.Depth(1024).idcode == 0x17262001
    assert (model.Depth(1024).idcode >> 12) & 0xFFFF == 0x7262 and model.Depth(1024).idcode >> 28 == 1


def test_event_info_fields():
    # [8:0] end, [18:9] count, [19] thr, [20] tot, [21] shape; then [9:0], [20:10], [21], [22], [23]
    assert model.Depth(512).event_info(511, 512, 0) == 0x401FF
    assert model.Depth(512).event_info(0, 0, 7) == 0x7 << 19
    assert model.Depth(1024).event_info(1023, 1024, 0) == 0x1003FF
    assert [model.Depth(1024).event_info(0, 0, 1 << k) for k in range(3)] == [1 << 21, 1 << 22, 1 << 23]


def test_trace_window_fields():
    wide = model.Depth(1024)
    assert model.Depth(512).trace_address(2, 2, 511) == 0x95FF
    assert wide.trace_address(2, 2, 1023) == 0xABFF
    assert wide.trace_end == 0xB000 and model.Depth(512).trace_end == 0x9800
    # software for the 512 map reads PMT 2, segment 1 at 0x9200 + w, which is PMT 1, segment 0 here
    assert model.Depth(512).trace_fields(0x9200 + 7) == (2, 1, 7)
    assert wide.trace_fields(0x9200 + 7) == (1, 0, 512 + 7)


def test_post_delay_width():
    for words in model.TRACE_DEPTHS:
        chip = model.TriggerChip(trace_words=words)
        chip.write(model.POST_DELAY, 0xFFFFFFFF)
        assert chip.read(model.POST_DELAY) == words - 1


def test_trace_read_of_the_last_word():
    # the low gain carries the sample number, a pulse on PMTs 1 and 2 at sample 1030 starts the event
    chip = model.TriggerChip(trace_words=1024)
    for p in range(3):
        chip.write(model.THRESHOLD + p, 100)
    chip.write(model.CONTROL, model.THR_EN)
    chip.write(model.POST_DELAY, 1023)
    rows = [([4000 if n == 1030 else 5, 4000 if n == 1030 else 5, 5], [n % 4096] * 3, 0) for n in range(2100)]
    _, results = model.run(None, rows, chip=chip)
    assert [r.n for r in results if r.event] == [1030]
    assert chip.buffer.full == [True, False, False]
    depth = chip.depth
    assert chip.read(depth.trace_address(2, 0, 1023)) >> 12 & 0xFFF == 2047
    assert chip.read(depth.trace_address(2, 0, 0)) >> 12 & 0xFFF == 2048
    assert chip.read(depth.trace_address(3, 0, 1023)) == 0
    assert chip.read(model.EVENT + 2) == depth.event_info(2053 % 1024, 1024, model.TYPE_THR)


# MEMORY TEST

def test_march_fits_the_limit():
    assert model.Depth(512).march_cycles == 30720 and model.Depth(1024).march_cycles == 40960
    assert all(model.Depth(words).march_cycles < model.MBIST_LIMIT for words in model.TRACE_DEPTHS)
    assert 6 * model.MARCH_OPERATIONS * 1024 > model.MBIST_LIMIT
    assert sum(1 for _ in model.march_reads(model.Depth(1024))) == 4 * 5 * 1024


def opposite_pairs(backgrounds, distance):
    """Bit pairs at this distance that some background sets to opposite values."""
    return {(i, i + distance) for i in range(32 - distance) for b in backgrounds
            if (b >> i) & 1 != (b >> (i + distance)) & 1}


def test_backgrounds_separate_near_bits():
    four = model.Depth(1024).backgrounds
    six = model.Depth(512).backgrounds
    assert four == (0, 0x55555555, 0x33333333, 0x0F0F0F0F) and six[:4] == four and len(six) == 6
    for distance in range(1, 8):
        assert len(opposite_pairs(four, distance)) == 32 - distance
    assert opposite_pairs(four, 8) == set()
    for distance in range(1, 32):
        assert len(opposite_pairs(six, distance)) == 32 - distance


def test_mbist_status_with_faults():
    narrow = model.Depth(512)
    wide = model.Depth(1024)
    assert model.mbist_status(narrow) == 0b1101 and model.mbist_status(wide) == 0b1101
    # a stuck 0 is found by r0 of the first background, whose expected word is all ones
    assert model.mbist_status(narrow, [(6, 100, 5, 0)]) == 0b0101 | 1 << (4 + 6) | 6 << 13 | 100 << 17
    assert model.mbist_status(narrow, [(6, 300, 9, 0), (8, 300, 9, 0)]) == \
        0b0101 | (1 << 10 | 1 << 12) | 6 << 13 | 300 << 17
    # a stuck 1 waits for r1 of up(r1, w0), after SRAM 6 was found in up(r0, w1)
    assert model.mbist_status(narrow, [(2, 40, 21, 1), (6, 100, 5, 0)]) == \
        0b0101 | (1 << 6 | 1 << 10) | 6 << 13 | 100 << 17
    # the failing address has ten bits in the derivative
    status = model.mbist_status(wide, [(4, 700, 30, 1)])
    assert status >> 17 == 700 and status >> 26 == 1 and (status >> 13) & 0xF == 4
    assert status < 1 << wide.mbist_bits
    # the derivative's fault run with two addresses of ten bits
    assert model.mbist_status(wide, [(4, 1000, 17, 1), (8, 700, 3, 0)]) == \
        0b0101 | (1 << 8 | 1 << 12) | 8 << 13 | 700 << 17
    try:
        model.mbist_status(narrow, [(4, 700, 30, 1)])
    except ValueError:
        pass
    else:
        assert False, "address 700 accepted in 512 words"


def test_bridges_need_their_background():
    # bits 1, 2 and 4 bridged to bit 0 are told apart only by 0x55555555, 0x33333333 and 0x0F0F0F0F
    bridges = [(0, 10, 1, 0), (3, 20, 2, 0), (7, 30, 4, 0)]
    for words in model.TRACE_DEPTHS:
        depth = model.Depth(words)
        assert model.mbist_status(depth, bridges=bridges) == 0b0101 | (1 << 4 | 1 << 7 | 1 << 11) | 0 << 13 | 10 << 17
    for dropped in range(1, 4):
        depth = model.Depth(1024)
        depth.backgrounds = tuple(b for index, b in enumerate(depth.backgrounds) if index != dropped)
        flags = (model.mbist_status(depth, bridges=bridges) >> 4) & 0x1FF
        assert flags == (1 << 0 | 1 << 3 | 1 << 7) & ~(1 << (0, 3, 7)[dropped - 1])


# REGISTERS

def test_register_access():
    chip = model.TriggerChip(trace_words=512)
    assert chip.read(model.CHIP_ID) == 0x54524731
    assert chip.read(model.GAIN_RATIO) == 512 and chip.read(model.THRESHOLD + 2) == 262143
    chip.write(model.CHIP_ID, 0)
    chip.write(model.POST_DELAY, 0xFFFFFFFF)
    assert chip.read(model.CHIP_ID) == 0x54524731 and chip.read(model.POST_DELAY) == 511
    assert chip.read(0x000F) == 0 and chip.read(model.RELEASE) == 0
    assert chip.read(model.STATUS) == 1 << 6
    chip.buffer.lost = 9
    chip.write(model.LOST, 1234)
    assert chip.read(model.LOST) == 0
    chip.write(model.RELEASE, 7)
    assert chip.buffer.full == [False] * 3
    assert chip.read(model.TRACE + 5) == 0
