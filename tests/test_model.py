# ============================================================================
# test_model.py -- rules of the reference model, one test each
# ============================================================================

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ulbf_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

SETTLE_SLOTS = 180
SETTLED_DB = 1.0


# ----------------------------------------------------------------------------
# Common stimulus
# ----------------------------------------------------------------------------

def flat_vector(value_i, value_q=0):
    return m.pack_vector([(value_i, value_q)] * m.ANTENNAS)


def slot(samples=None, valid=True, first=False, guard=False, uplink=True):
    return m.Slot(samples or [(0, 0)] * m.ANTENNAS, valid, first, guard, uplink)


def one_antenna(value_i, value_q=0, antenna=0):
    samples = [(0, 0)] * m.ANTENNAS
    samples[antenna] = (value_i, value_q)
    return samples


def ramp_beam(vector, guard_log2=4, preset=0, start=None):
    beam = m.Beam()
    settings = m.Settings(guard_log2=guard_log2)
    if start is not None:
        beam.accumulators = list(start)
    beam.step(slot(uplink=False), (vector, preset), settings)
    return beam, settings


def plane_wave_slots(count, rms, rng, angle=20):
    waveform = g.constant_envelope(count, rng)
    field = rms * np.outer(waveform, g.steering(angle))
    return g.quantize_samples(field)


# ----------------------------------------------------------------------------
# Beam sum and weights
# ----------------------------------------------------------------------------

def test_beam_sum_is_exact_complex_product_without_conjugation():
    beam = m.Beam()
    weights = [(3 * n - 20, 7 - n) for n in range(m.ANTENNAS)]
    beam.accumulators = [v << 8 for pair in weights for v in pair]
    samples = [(100 * n - 700, 2047 - 150 * n) for n in range(m.ANTENNAS)]
    out = beam.step(slot(samples), settings=m.Settings())
    expected = sum(complex(*s) * complex(*w) for s, w in zip(samples, weights))
    gain = 0
    assert out.applied_gain == gain
    assert out.value_i == m.apply_gain(int(expected.real), gain)
    assert out.value_q == m.apply_gain(int(expected.imag), gain)


def test_beam_sum_extremes_fit_27_bits():
    largest = m.ANTENNAS * 2 * 2048 * 512
    assert largest <= 1 << 26


def test_vector_packing_puts_i_low_and_q_high():
    vector = m.pack_vector([(n - 8, -n) for n in range(m.ANTENNAS)])
    assert vector & 0x3FF == (-8) & 0x3FF
    assert (vector >> 10) & 0x3FF == 0
    assert m.unpack_vector(vector)[5] == (-3, -5)
    assert (vector >> 300) & 0xFFFFF == ((7 & 0x3FF) | ((-15 & 0x3FF) << 10))


def test_applied_weight_is_accumulator_floor():
    beam = m.Beam()
    beam.accumulators = [-1, 255, 256, -257] + [0] * 28
    assert beam.weights()[:2] == [(-1, 0), (1, -2)]


def test_accumulators_are_zero_after_reset():
    beam = m.Beam()
    assert beam.accumulators == [0] * 32
    assert beam.weights() == [(0, 0)] * m.ANTENNAS


# ----------------------------------------------------------------------------
# Stage buffer and interpolator
# ----------------------------------------------------------------------------

def test_stage_buffer_is_first_in_first_out_with_its_presets():
    beam = m.Beam(weight_stages=2)
    settings = m.Settings()
    beam.step(slot(), (flat_vector(10), 11), settings)
    beam.step(slot(), (flat_vector(20), 22), settings)
    beam.step(slot(guard=True), None, settings)
    assert beam.ramp_target[0] == 10 << 8
    assert beam.gain == 11 << 4
    for _ in range(15):
        beam.step(slot(), None, settings)
    beam.step(slot(guard=True), None, settings)
    assert beam.ramp_target[0] == 20 << 8
    assert beam.gain == 22 << 4


@pytest.mark.parametrize("weight_stages", [1, 2, 3, 4])
def test_load_into_full_buffer_is_dropped_and_flag_is_sticky(weight_stages):
    beam = m.Beam(weight_stages)
    settings = m.Settings()
    for k in range(weight_stages):
        beam.step(slot(), (flat_vector(k + 1), k), settings)
    assert not beam.overflow
    beam.step(slot(), (flat_vector(99), 99), settings)
    assert beam.overflow
    assert [entry[1] for entry in beam.stage_buffer] == list(range(weight_stages))
    for _ in range(weight_stages):
        beam.step(slot(guard=True), None, settings)
        for _ in range(16):
            beam.step(slot(), None, settings)
    assert beam.overflow
    beam.reset_half()
    assert not beam.overflow


def test_load_enters_after_pop_of_the_same_step():
    beam = m.Beam(weight_stages=1)
    settings = m.Settings()
    beam.step(slot(), (flat_vector(1), 1), settings)
    beam.step(slot(guard=True), (flat_vector(2), 2), settings)
    assert not beam.overflow
    assert beam.stage_buffer[0][1] == 2


def test_load_of_the_request_step_is_not_popped_in_that_step():
    beam = m.Beam()
    settings = m.Settings()
    beam.step(slot(guard=True), (flat_vector(5), 5), settings)
    assert beam.ramp_left == 0
    assert beam.due == 0
    assert len(beam.stage_buffer) == 1


def test_request_with_empty_buffer_is_consumed():
    beam = m.Beam()
    settings = m.Settings()
    beam.step(slot(guard=True), None, settings)
    assert beam.due == 0
    beam.step(slot(), (flat_vector(5), 5), settings)
    beam.step(slot(), None, settings)
    assert beam.ramp_left == 0
    assert len(beam.stage_buffer) == 1


def test_due_count_saturates_at_seven():
    beam, settings = ramp_beam(flat_vector(100), guard_log2=8)
    beam.step(slot(guard=True), None, settings)
    for _ in range(9):
        beam.step(slot(guard=True), None, settings)
    assert beam.due == 7


@pytest.mark.parametrize("guard_log2", [4, 5, 6, 7, 8])
def test_ramp_steps_truncate_and_last_step_is_exact(guard_log2):
    length = 1 << guard_log2
    start = [(-77 << 8) + 13, (300 << 8) - 5] * m.ANTENNAS
    target = m.pack_vector([(511, -512)] * m.ANTENNAS)
    beam, settings = ramp_beam(target, guard_log2, start=start)
    steps = [int((((511 << 8) - start[0]) / length)), int((((-512 << 8) - start[1]) / length))]
    history = []
    beam.step(slot(guard=True), None, settings)
    history.append(list(beam.accumulators[:2]))
    for _ in range(length):
        beam.step(slot(), None, settings)
        history.append(list(beam.accumulators[:2]))
    for i in range(length - 1):
        assert history[i] == [start[0] + (i + 1) * steps[0], start[1] + (i + 1) * steps[1]]
    assert history[length - 1] == [511 << 8, -512 << 8]
    assert history[length] == [511 << 8, -512 << 8]


def test_negative_step_rounds_toward_zero():
    assert m.divide_toward_zero(-17, 4) == -1
    assert m.divide_toward_zero(17, 4) == 1
    assert m.divide_toward_zero(-15, 4) == 0


def test_guard_length_is_clamped_to_4_to_8():
    for setting, length in ((0, 16), (3, 16), (4, 16), (8, 256), (9, 256), (15, 256)):
        beam, settings = ramp_beam(flat_vector(100), guard_log2=setting)
        beam.step(slot(guard=True), None, settings)
        assert beam.ramp_left == length - 1


def test_first_guard_slot_uses_first_step_and_uplink_uses_target():
    beam, settings = ramp_beam(flat_vector(256), guard_log2=4)
    beam.step(slot(guard=True, uplink=False), None, settings)
    assert beam.weights()[0] == (16, 0)
    for _ in range(15):
        beam.step(slot(uplink=False), None, settings)
    assert beam.weights()[0] == (256, 0)


def test_due_ramp_starts_the_slot_after_the_running_ramp_ends():
    beam, settings = ramp_beam(flat_vector(100), guard_log2=4)
    beam.step(slot(guard=True), (flat_vector(-100), 7), settings)
    beam.step(slot(guard=True), None, settings)
    for _ in range(14):
        beam.step(slot(), None, settings)
    assert beam.accumulators[0] == 100 << 8
    assert beam.due == 1
    out = beam.step(slot(), None, settings)
    assert out.ramp_started
    assert beam.gain == 7 << 4


def test_setting_is_sampled_at_ramp_start():
    beam, _ = ramp_beam(flat_vector(100), guard_log2=4)
    beam.step(slot(guard=True), None, m.Settings(guard_log2=4))
    beam.step(slot(), None, m.Settings(guard_log2=8))
    assert beam.ramp_left == 14


def test_bus_words_5_to_7_are_ignored_and_words_0_to_3_held():
    beam = m.Beam()
    vector = g.weight_vector(20)
    words = m.vector_words(vector)
    for w in range(4):
        assert beam.bus_word(w, words[w], 0) is None
    for w in (5, 6, 7):
        assert beam.bus_word(w, 0xDEAD, 0) is None
    assert beam.bus_word(4, words[4], 9) == (vector, 9)
    other = m.vector_words(g.weight_vector(-35))[4]
    held = beam.bus_word(4, other, 3)
    assert held == ((vector & ((1 << 256) - 1)) | other << 256, 3)


@pytest.mark.parametrize("half", [0, 1], ids=["word_4_between_clk_smp_edges", "word_4_on_clk_smp_edge"])
def test_words_after_word_4_leave_the_completed_load(half):
    completed = g.weight_vector(-35)
    following = m.vector_words(g.weight_vector(35))
    words = list(enumerate(m.vector_words(completed))) + list(enumerate(following[:4]))
    lines = [m.PartitionLine(slot(uplink=False)) for _ in range(50)]
    for offset, (word, data) in enumerate(words):
        position = 8 + half + offset
        bus = m.BusWord(word, data, 0xC0 if word == 4 else 0)
        setattr(lines[position // 2], "word_b" if position % 2 else "word_a", bus)
    lines[8].slot = slot(guard=True, uplink=False)

    # unity gain (G = 0xC00), one antenna at a time after the ramp
    for n in range(m.ANTENNAS):
        lines[30 + n].slot = slot(one_antenna(1, 0, n), uplink=False)
    _, outputs, _, _ = m.run_partition(lines)
    seen = [(outputs[30 + n].value_i, outputs[30 + n].value_q) for n in range(m.ANTENNAS)]
    assert seen == m.unpack_vector(completed)


# ----------------------------------------------------------------------------
# AGC arithmetic
# ----------------------------------------------------------------------------

def test_gain_mantissa_exponent_and_range():
    assert m.apply_gain(1 << 20, 0) == 256
    assert m.apply_gain(1 << 20, 0x100) == 512
    assert m.apply_gain(1 << 12, 4095) == 32767
    assert m.apply_gain(1 << 8, 0xC00) == 256


def test_rounding_is_half_up_on_both_signs():
    assert m.apply_gain(1 << 11, 0) == 1
    assert m.apply_gain(-(1 << 11), 0) == 0
    assert m.apply_gain(-(1 << 11) - 1, 0) == -1
    assert m.apply_gain(3 << 11, 0) == 2


def test_saturation_at_16_bits():
    assert m.apply_gain(1 << 26, 4095) == 32767
    assert m.apply_gain(-(1 << 26), 4095) == -32768


def test_detector_level():
    assert m.detector_level(0) == 0
    assert m.detector_level(1) == 0
    assert m.detector_level(2) == 8
    assert m.detector_level(3) == 12
    assert m.detector_level(5) == 18
    assert m.detector_level(1 << 24) == 192
    assert m.detector_level((1 << 24) + (1 << 23)) == 196
    assert m.detector_level(0xFFFFFFFF) == 8 * 31 + 7


def test_filter_and_integrator_update():
    beam = m.Beam()
    beam.gain = 1000
    beam.filter_state = 100
    settings = m.Settings(agc_target=192, agc_shift=4)
    out = beam.step(slot(first=True), None, settings)
    level = m.detector_level(out.value_i ** 2 + out.value_q ** 2)
    error = 192 - level
    new_filter = 100 + (((error << 4) - 100) >> 1)
    assert beam.filter_state == new_filter
    assert beam.gain == 1000 + (new_filter >> 4)


def test_integrator_clamps_to_0_and_4095():
    beam = m.Beam()
    beam.gain = 4090
    beam.step(slot(first=True), None, m.Settings(agc_target=255, agc_shift=0))
    assert beam.gain == 4095
    beam.gain = 5
    big = one_antenna(2047, 2047)
    beam.accumulators = [511 << 8] * 32
    for _ in range(4):
        beam.step(slot(big), None, m.Settings(agc_target=0, agc_shift=0))
    assert beam.gain == 0


def test_preset_loads_at_ramp_start_and_clears_filter():
    beam, settings = ramp_beam(flat_vector(100), preset=0x5A)
    beam.filter_state = 1234
    out = beam.step(slot(guard=True, first=True), None, settings)
    assert out.ramp_started
    assert beam.gain == 0x5A << 4
    assert beam.filter_state == 0


def test_filter_cleared_and_gain_held_outside_the_window():
    beam = m.Beam()
    beam.gain = 777
    beam.filter_state = 500
    beam.step(slot(uplink=False), None, m.Settings())
    assert (beam.gain, beam.filter_state) == (777, 0)


def test_window_is_176_slots_from_symbol_start_and_index_saturates():
    beam = m.Beam()
    actives = [beam.step(slot(first=(k == 0)), None, m.Settings()).active for k in range(400)]
    assert actives[:176] == [True] * 176
    assert not any(actives[176:])
    assert beam.symbol_index == 255


def test_gain_update_from_slot_i_first_applies_to_slot_i_plus_3():
    beam = m.Beam()
    beam.accumulators = [100 << 8, 0] * m.ANTENNAS
    samples = [(1000, 0)] * m.ANTENNAS
    outputs = [beam.step(slot(samples, first=(k == 0)), None, m.Settings()) for k in range(12)]
    assert len({out.gain for out in outputs}) > 4
    for i in range(1, 9):
        assert outputs[i + 3].applied_gain == outputs[i].gain
        assert outputs[i + 2].applied_gain == outputs[i - 1].gain


def test_gain_loop_closes_in_5_clk_half_cycles():
    # clk_fast edges of the pipeline timeline, relative to the slot's capture
    detector_input = 18
    gain_product = 16
    cycles = (m.GAIN_DELAY * 4 + gain_product - detector_input) // 2
    assert cycles == 5
    assert cycles <= 9


def test_latency_budget_totals_8_clk_smp_cycles():
    stages = [1, 3, 2, 1, 1]
    assert sum(stages) == 8
    assert m.PARTITION_LATENCY == 5


# ----------------------------------------------------------------------------
# AGC settling and the review findings
# ----------------------------------------------------------------------------

def agc_run(preset_offset, rms=150, uplink_slots=400, seed=5, guard_noise=0.0):
    """A 256-slot guard window, then one uplink symbol of a plane wave."""
    rng = np.random.default_rng(seed)
    vector = g.weight_vector(20)
    settings = m.Settings(guard_log2=8)
    samples = plane_wave_slots(uplink_slots, rms, rng)
    noise = g.quantize_samples(guard_noise / math.sqrt(2) * (rng.normal(size=(256, 16))
                                                            + 1j * rng.normal(size=(256, 16))))

    def run(preset):
        beam = m.Beam()
        beam.step(slot(uplink=False), (vector, preset), settings)
        guard = [beam.step(slot(noise[k], guard=(k == 0), uplink=False), None, settings)
                 for k in range(256)]
        uplink = [beam.step(slot(samples[k], first=(k == 0)), None, settings)
                  for k in range(uplink_slots)]
        return guard, uplink

    _, uplink = run(64)
    correct = round(uplink[300].gain / 16)
    _, uplink = run(correct)
    correct = round(uplink[300].gain / 16)
    guard, uplink = run(correct + preset_offset)
    return correct, guard, uplink


def settled_slot(outputs):
    """First slot from which every output is within 1 dB of the target power."""
    errors = [abs(g.power_db(out.value_i, out.value_q)) for out in outputs]
    late = [k for k, e in enumerate(errors) if e > SETTLED_DB]
    return late[-1] + 1 if late else 0


@pytest.mark.parametrize("direction", [+1, -1])
def test_agc_settles_within_180_slots_after_20db_step(direction):
    correct, _, uplink = agc_run(direction * g.STEP_20DB_PRESET)
    assert abs(g.power_db(uplink[0].value_i, uplink[0].value_q)) > 15
    assert settled_slot(uplink) <= SETTLE_SLOTS


def test_agc_gain_held_from_slot_178():
    _, _, uplink = agc_run(g.STEP_20DB_PRESET)
    held = {out.applied_gain for out in uplink[178:]}
    assert len(held) == 1
    assert uplink[178].applied_gain == uplink[175].gain


def test_guard_noise_40db_below_target_leaves_the_preset():
    correct, guard, uplink = agc_run(0, guard_noise=150 * 4 / 100)
    late = guard[-64:]
    power = np.mean([out.value_i ** 2 + out.value_q ** 2 for out in late])
    assert -43 < 10 * math.log10(power / g.TARGET_POWER) < -37
    assert {out.gain for out in guard} == {correct << 4}
    assert uplink[0].applied_gain == correct << 4
    assert uplink[2].applied_gain == correct << 4


def test_output_valid_only_for_valid_uplink_slots_and_zero_otherwise():
    beam = m.Beam()
    beam.accumulators = [100 << 8] * 32
    beam.gain = 2000
    beam.gain_history = m.deque([2000] * 3)
    samples = [(500, 500)] * m.ANTENNAS
    for valid in (False, True):
        for uplink in (False, True):
            for first in (False, True):
                out = beam.step(slot(samples, valid=valid, uplink=uplink, first=first), None, m.Settings())
                assert out.valid == (valid and uplink)
                assert out.first == (valid and uplink and first)
                if not out.valid:
                    assert out.data == 0
                else:
                    assert out.data != 0


def fast_release_run(delay, reset):
    case = g.BeamCase("fast_release", 260, seed=3)
    g.beam_start(case)
    case.field.wave(0, 260, 20, 250, kind="constant")
    case.symbol(12, 240)
    case.load(20, g.weight_vector(20), 46)
    case.guard[30] = True
    if reset:
        case.fast_reset(200, 208, delay, delay)
    return case.simulate(1)[0]


@pytest.mark.parametrize("delay", range(4))
def test_rst_fast_n_alone_withholds_the_slots_whose_stages_see_it(delay):
    plain = fast_release_run(delay, False)
    results = fast_release_run(delay, True)
    low = range(4 * 200 - 3 + delay, 4 * 207 + delay + 1)
    withheld = {k for k in range(260) if any(4 * k + stage in low for stage in range(5, 13))}
    closed = {p for p in range(260) if 4 * p in low}
    assert len(low) == 32
    assert min(withheld) == 197 and max(withheld) == 205 + (delay > 0)
    assert all(plain[k + m.PARTITION_LATENCY].valid for k in withheld)
    for t in range(260):
        got = (results[t].valid, results[t].first, results[t].data)
        if t - m.PARTITION_LATENCY in withheld or t in closed:
            assert got == (False, False, 0)
        else:
            assert got == (plain[t].valid, plain[t].first, plain[t].data)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def top_with_schedule(entries, vectors=8):
    top = m.Top()
    for v in range(vectors):
        for w, word in enumerate(m.vector_words(flat_vector(v + 1))):
            addr = m.ADDR_CODEBOOK + 0x4000 + 0x40 * v + 8 * w
            assert top.write(addr, word & 0xFFFFFFFF) == m.RESP_OKAY
            assert top.write(addr + 4, word >> 32) == m.RESP_OKAY
    for entry in entries:
        value = sum(((entry + b) % vectors | (entry & 0xFF) << 8) << (16 * b) for b in range(4))
        assert top.write(m.ADDR_SCHEDULE + 8 * entry, value & 0xFFFFFFFF) == m.RESP_OKAY
        assert top.write(m.ADDR_SCHEDULE + 8 * entry + 4, value >> 32) == m.RESP_OKAY
    assert top.write(m.ADDR_CONTROL, 0x41) == m.RESP_OKAY
    return top


def test_smp_guard_is_ctl_guard_8_slots_earlier():
    top = top_with_schedule(range(256))
    markers = []
    original = m.Beam.step

    def spy(self, slot_in, load=None, settings=m.Settings()):
        if self is top.beams[0]:
            markers.append(slot_in.guard)
        return original(self, slot_in, load, settings)

    m.Beam.step = spy
    try:
        top.run([m.TopSlot(guard=(k == 3)) for k in range(20)])
    finally:
        m.Beam.step = original
    assert [k for k, marker in enumerate(markers) if marker] == [11]


def test_symbol_index_frame_and_wrap():
    top = top_with_schedule([])
    top.step(m.TopSlot(symbol=True, frame=True))
    assert top.symbol_index == 0
    for _ in range(256):
        top.step(m.TopSlot(symbol=True))
    assert top.symbol_index == 0
    top.step(m.TopSlot(frame=True))
    assert top.symbol_index == 0
    top.step(m.TopSlot(symbol=True))
    top.step(m.TopSlot(symbol=True, frame=True))
    assert top.symbol_index == 0


def test_guard_fetches_next_entry_with_same_cycle_symbol_first():
    top = top_with_schedule(range(256))
    top.step(m.TopSlot(symbol=True, frame=True))
    top.step(m.TopSlot(symbol=True, guard=True))
    assert top.load_log[0][2] == 2
    for _ in range(10):
        top.step(m.TopSlot())
    top.step(m.TopSlot(symbol=True, frame=True, guard=True))
    assert top.load_log[-1][2] == 1
    top.symbol_index = 255
    for _ in range(10):
        top.step(m.TopSlot())
    top.step(m.TopSlot(guard=True))
    assert top.load_log[-1][2] == 0


def test_bank_swap_takes_effect_at_next_guard():
    top = top_with_schedule(range(256))
    assert top.active_bank == 0 and top.swap_pending
    assert top.read(m.ADDR_CONTROL)[1] & 1 == 0
    assert top.read(m.ADDR_STATUS)[1] & 3 == 2
    top.run([m.TopSlot() for _ in range(5)])
    assert top.active_bank == 0
    top.step(m.TopSlot(guard=True))
    assert top.active_bank == 1 and not top.swap_pending
    assert top.read(m.ADDR_STATUS)[1] & 3 == 1


def test_guard_under_8_cycles_is_overrun_but_requests_a_ramp():
    top = top_with_schedule(range(256))
    top.step(m.TopSlot(guard=True))
    for _ in range(6):
        top.step(m.TopSlot())
    top.step(m.TopSlot(guard=True))
    assert top.guard_overrun
    assert len(top.load_log) == 4
    for _ in range(7):
        top.step(m.TopSlot())
    top.step(m.TopSlot(guard=True))
    assert len(top.load_log) == 8
    top.run([m.TopSlot() for _ in range(3)])
    assert top.beams[0].due + int(top.beams[0].ramp_left > 0) >= 1


def test_loads_enter_at_slot_a4_for_beams_0_1_and_a5_for_2_3():
    top = top_with_schedule(range(256))
    top.run([m.TopSlot() for _ in range(10)])
    top.step(m.TopSlot(guard=True))
    assert sorted(top.pending_loads) == [(14, 0), (14, 1), (15, 2), (15, 3)]
    top.run([m.TopSlot() for _ in range(4)])
    assert [len(beam.stage_buffer) for beam in top.beams] == [1, 1, 0, 0]
    top.step(m.TopSlot())
    assert [len(beam.stage_buffer) for beam in top.beams] == [1, 1, 1, 1]


def test_host_writes_and_reads():
    top = m.Top()
    assert top.read(m.ADDR_ID) == (m.RESP_OKAY, 0x554C4246)
    assert top.read(m.ADDR_CONTROL) == (m.RESP_OKAY, 0x40)
    assert top.read(m.ADDR_AGC_CONFIG) == (m.RESP_OKAY, 192 | 4 << 8)
    assert top.write(m.ADDR_CODEBOOK + 0x40 * 3, 1) == m.RESP_OKAY
    assert top.write(m.ADDR_CODEBOOK + 0x40 * 3 + 4, 1) == m.RESP_SLVERR
    assert top.read(m.ADDR_CODEBOOK + 0x40 * 3) == (m.RESP_SLVERR, 0)
    assert top.write(m.ADDR_CODEBOOK + 0x4000 + 8 * 5, 1) == m.RESP_DECERR
    assert top.write(m.ADDR_SCHEDULE + 16, 0x11223344) == m.RESP_OKAY
    assert top.read(m.ADDR_WDATA_LOW) == (m.RESP_OKAY, 0x11223344)
    assert top.write(m.ADDR_SCHEDULE + 20, 0x55667788) == m.RESP_OKAY
    assert top.read(m.ADDR_SCHEDULE + 16) == (m.RESP_OKAY, 0x11223344)
    assert top.read(m.ADDR_SCHEDULE + 20) == (m.RESP_OKAY, 0x55667788)
    assert top.write(m.ADDR_CODEBOOK + 0x4000 + 0x40 * 7 + 8 * 4, 0xAA) == m.RESP_OKAY
    assert top.write(m.ADDR_CODEBOOK + 0x4000 + 0x40 * 7 + 8 * 4 + 4, 0xBB) == m.RESP_OKAY
    assert top.read(m.ADDR_CODEBOOK + 0x4000 + 0x40 * 7 + 8 * 4 + 4) == (m.RESP_OKAY, 0xBB)
    assert top.read(0x0014) == (m.RESP_DECERR, 0)
    top.guard_overrun = True
    assert top.write(m.ADDR_STATUS, 0x8) == m.RESP_OKAY
    assert not top.guard_overrun


def test_continuous_valid_gives_beam_valid_only_on_uplink_slots():
    case, check = g.case_downlink_valid(2)
    top, slots, outputs = case.simulate(2)
    check(top, outputs)
    for s, out in zip(slots, outputs):
        assert out[0].valid == (s.tvalid and s.uplink)
        assert m.beam_stream_word(out) >> 128 & 1 == (s.tvalid and s.uplink)


@pytest.mark.parametrize("builder", g.TOP_CASES + g.BEAM_CASES, ids=lambda b: b.__name__)
def test_cases_meet_their_own_checks(builder):
    case, check = builder(m.WEIGHT_STAGES_DEFAULT)
    if isinstance(case, g.TopCase):
        top, _, outputs = case.simulate(m.WEIGHT_STAGES_DEFAULT)
        check(top, outputs)
    else:
        check(*case.simulate(m.WEIGHT_STAGES_DEFAULT))


def test_committed_cases_match_the_generator(tmp_path):
    committed = pathlib.Path(__file__).resolve().parent / "cases"
    first = (committed / "workload" / "stim.hex").read_text().splitlines()[0]
    stages = int(first.split("--weight-stages")[1].split(",")[0])
    for builder in g.TOP_CASES + g.BEAM_CASES:
        case, _ = builder(stages)
        case.write(tmp_path / case.name, stages)
        for generated in sorted((tmp_path / case.name).iterdir()):
            assert generated.read_text() == (committed / case.name / generated.name).read_text()
