import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import gen_cases
import lanus_eq_model as lanus

# code 0 worked by hand from TS 25.213 section 5.2.2: x(0) = 1 and y(0..17) = 1 give I = +1, -1, -1, -1 and the
# Q taps see only zeros of x and an even count of ones of y
FIRST_CHIPS_OF_CODE_ZERO = [(1, 1), (-1, 1), (-1, 1), (-1, 1)]


def test_scrambling_code_two_ways():
    for number in (0, 1, 16, 1600, 4000, 8191):
        real, imaginary = lanus.frame_code(lanus.start_state(number))
        direct = channel.scrambling_code(number)
        assert np.array_equal(real, direct.real.astype(np.int64)), number
        assert np.array_equal(imaginary, direct.imag.astype(np.int64)), number
    real, imaginary = lanus.frame_code(lanus.start_state(0))
    direct = channel.scrambling_code(0)
    for chip, (expected_real, expected_imaginary) in enumerate(FIRST_CHIPS_OF_CODE_ZERO):
        assert (real[chip], imaginary[chip]) == (expected_real, expected_imaginary)
        assert (direct[chip].real, direct[chip].imag) == (expected_real, expected_imaginary)


def test_ovsf_codes():
    codes = channel.ovsf_codes(16)
    assert np.array_equal(codes @ codes.T, 16 * np.eye(16, dtype=np.int64))
    assert np.array_equal(codes, lanus.OVSF16)
    pilot = channel.ovsf_codes(256)[0]
    assert np.all(pilot == 1)
    for code in range(1, 16):
        assert np.dot(np.tile(codes[code], 16), pilot) == 0


def clean_run(transmit_code, receive_code, chips=1400):
    transmitter = channel.Transmitter(dict(gen_cases.ACTIVE_CODES), gen_cases.GRID, gen_cases.PILOT_AMPLITUDE, 7)
    powers = 10.0 ** (np.array(gen_cases.PATH_POWERS_DB) / 10.0)
    path = channel.Channel(gen_cases.PATH_DELAYS, powers, seed=gen_cases.CHANNEL_SEED, offset=gen_cases.CHANNEL_OFFSET)
    chip_power = transmitter.chip_power()
    signal = path.signal_power(chip_power)
    gain = gen_cases.SAMPLE_RMS * np.sqrt(2.0) / np.sqrt(signal)
    sent, levels = transmitter.chips(chips, [(0, transmit_code)])
    received = path.receive(sent, 0.0, 3)
    words = channel.pack_chips(*channel.quantize(received, gain))
    solution, error = channel.lmmse_taps(path, path.gains, gain, signal * 1e-5, chip_power, gen_cases.CENTRED_DELAY, 12)
    taps = channel.quantize_taps(solution)
    case = gen_cases.Case("clean", 24)
    case.configure(taps, gen_cases.CENTRED_DELAY, adapt=False)
    if receive_code:
        case.write(lanus.SCRAMBLING_CODE, receive_code)
        case.wait(8400)
    case.chips(words, 0, chips, {0})
    case.finish()
    return gen_cases.run_model(case)


def slicer_errors_small(model):
    mask = gen_cases.code_mask(gen_cases.ACTIVE_CODES)
    modulation = gen_cases.modulation_word(gen_cases.ACTIVE_CODES)
    worst = 0
    for record in model.trace_symbols:
        errors = lanus.symbol_errors(record["symbols"], mask, modulation, gen_cases.SLICER_UNIT)
        worst = max(worst, max(abs(part) for error in errors for part in error))
    return worst < gen_cases.SLICER_UNIT // 8, worst


def test_ideal_taps_give_small_errors():
    model = clean_run(0, 0)
    assert len(model.trace_symbols) > 80
    passed, worst = slicer_errors_small(model)
    assert passed, worst


def test_wrong_code_is_caught():
    passed, worst = slicer_errors_small(clean_run(16, 16))
    assert passed, worst
    passed, worst = slicer_errors_small(clean_run(16, 17))
    assert not passed, worst


def test_frame_wraps_on_its_own():
    case = gen_cases.Case("wrap", 24)
    total = lanus.FRAME_CHIPS + lanus.HALF_SLOT_CHIPS + 11 + 2
    for index in range(total):
        case.chip(0x0101010101010101 * (index % 3), frame=index == 0)
    case.finish()
    model = gen_cases.run_model(case)
    half_slots = [half_slot for segment, last, half_slot, data in model.words if last]
    assert half_slots == list(range(30)) + [0]


def small_case(codes, adapt):
    words = [0x0102030405060708 * (index % 5) for index in range(400)]
    case = gen_cases.Case("small", 24)
    zero = np.zeros((2, 24), dtype=np.int64)
    case.configure((zero, zero), 0, adapt=adapt, codes=codes)
    return case, words


def test_arm_before_the_first_frame_start_acts_at_once():
    case, words = small_case(gen_cases.ACTIVE_CODES, True)
    case.read(lanus.CTRL, expect=lanus.CTRL_ADAPT)
    case.read(lanus.CODE_MASK, expect=gen_cases.code_mask(gen_cases.ACTIVE_CODES))
    case.read(lanus.MODULATION, expect=gen_cases.modulation_word(gen_cases.ACTIVE_CODES))
    case.chips(words, 0, 300, {0})
    case.write(lanus.CODE_MASK, 0x0006)
    case.write(lanus.CTRL, lanus.CTRL_ADAPT | lanus.CTRL_ARM)
    case.read(lanus.CTRL, expect=lanus.CTRL_ADAPT | lanus.CTRL_ARM)
    case.read(lanus.CODE_MASK, expect=gen_cases.code_mask(gen_cases.ACTIVE_CODES))
    case.chips(words, 300, 100)
    case.finish()
    model = gen_cases.run_model(case)
    assert all(record["errors"][1] != (0, 0) for record in model.trace_symbols)


def test_arm_between_marker_and_frame_start_is_refused():
    case, words = small_case(None, False)
    case.chip(words[0], frame=True)
    case.write(lanus.CTRL, lanus.CTRL_ARM)
    case.chips(words, 1, 40)
    case.finish()
    try:
        gen_cases.run_model(case)
    except lanus.TimingError as error:
        assert "frame marker" in str(error), error
        return
    raise AssertionError("the model took an ARM write whose outcome depends on where the marker is taken")


def test_taps_beyond_taps_read_zero_without_flag():
    case, words = small_case(None, True)
    case.write(lanus.TAP_BASE + 24, 0x12345678)
    case.write(lanus.TAP_BASE + 32 + 31, 0x12345678)
    case.read(lanus.FLAGS, expect=0)
    case.read(lanus.TAP_BASE + 24, expect=0)
    case.write(lanus.TAP_BASE + 23, 0x12345678)
    case.read(lanus.FLAGS, expect=lanus.FLAG_TAP_REJECTED)
    case.chips(words, 0, 40, {0})
    case.finish()
    gen_cases.run_model(case)


def test_limits_reach():
    case, scenario = gen_cases.limits(24)
    model = gen_cases.run_model(case)
    records = {record["symbol"]: record for record in model.trace_symbols}

    # y clipped both ways, z, h and the CPICH sum at their limits, pilot error saturated
    clipped = np.array([entry[2:] for entry in model.trace_clipped])
    assert clipped.max() > 2047 and clipped.min() < -2047
    period = records[15]
    assert period["transform"][0][0] == -65504 and period["symbols"][0] == (-32752, 0)
    assert period["period_sum"] == (-1048064, 0) and period["errors"][0] == (32767, 32767)

    # both parts of the chip errors at full scale, both clipped on one chip, and the gradient near its two-part bound
    two_part = records[gen_cases.TWO_PART_SYMBOL]
    real, imaginary = two_part["chip_errors"]
    assert np.all(np.maximum(np.abs(real), np.abs(imaginary)) >= 2047)
    outside = [((values + 16) >> 5 > 2047) | ((values + 16) >> 5 < -2048) for values in two_part["scrambled"]]
    assert np.any(outside[0] & outside[1])
    gradient_real = two_part["gradient"][0][1]
    assert gradient_real[0] > 0.68 * 2 ** 23 and gradient_real[1] < -0.68 * 2 ** 23

    # step divisor floor with zero input power, and taps at both limits
    assert any(record.get("power") == 0 and record["normalized_step"] == 65535 for record in model.trace_symbols)
    taps = np.concatenate([np.concatenate([entry[3], entry[4]]) for entry in model.trace_taps])
    assert taps.max() == 32767 and taps.min() == -32768


def test_case_files_reproduce():
    case, scenario = gen_cases.limits(24)
    model = gen_cases.run_model(case)
    folder = tempfile.mkdtemp()
    saved = gen_cases.CASES_FOLDER
    gen_cases.CASES_FOLDER = folder
    try:
        gen_cases.write_case(case, model)
    finally:
        gen_cases.CASES_FOLDER = saved
    lines, operations = lanus.load_case(os.path.join(folder, case.name))
    again = lanus.Model(24).run(lines, operations)
    assert again.words == model.words
    assert again.commits == model.commits
    for index, operation in enumerate(operations):
        if operation["kind"] == lanus.OP_READ:
            assert again.results[index] == operation["data"]


def test_adapt_case_is_committed():
    case, scenario = gen_cases.adapt(32)
    folder = tempfile.mkdtemp()
    gen_cases.write_case(case, gen_cases.run_model(case), folder)
    committed = os.path.join(gen_cases.CASES_FOLDER, "taps32", "adapt")
    for name in ("chips.hex", "ops.hex", "symbols.hex", "commits.hex"):
        with open(os.path.join(folder, "adapt", name)) as written, open(os.path.join(committed, name)) as kept:
            assert written.read() == kept.read(), name


class ShortPowerModel(lanus.Model):
    # the input power without the newest chip of the window, as a divider that starts too early would take it
    def gradient(self, record):
        gradient_real, gradient_imaginary, power = super().gradient(record)
        segment = self.segment
        newest = segment.padding + 2 * int(record["window_ends"][-1])
        real = segment.samples_real[:, newest:newest + 2]
        imaginary = segment.samples_imaginary[:, newest:newest + 2]
        return gradient_real, gradient_imaginary, power - int(np.sum(real * real + imaginary * imaginary))


def test_adapt_case_needs_the_whole_power():
    case, scenario = gen_cases.adapt(32)
    model = gen_cases.run_model(case)
    short = ShortPowerModel(32).run(case.lines, case.operations)
    first = [record for record in model.trace_symbols if record["used"]][0]
    assert first["symbol"] == 0
    tap_reads = [index for index, operation in enumerate(case.operations)
                 if operation["kind"] == lanus.OP_READ and operation["address"] >= lanus.TAP_BASE]
    first_reads = tap_reads[:64]
    assert all(model.results[index] is not None for index in first_reads)
    assert model.commits[:2] == short.commits[:2]
    assert any(model.results[index] != short.results[index] for index in first_reads)


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
            print("pass", name)
        except AssertionError as error:
            failures += 1
            print("FAIL", name, error)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
