# Self-checks of the reference model against independent computations
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ddc_model as model
import make_cases

TABLE = model.sine_table()


# NCO and mixer

def test_sine_table_formula():
    for k, word in enumerate(TABLE):
        assert model.wrap(word, 16) == round(32767 * math.sin(math.pi * k / 512))
        assert model.wrap(word >> 16, 16) == round(32767 * math.cos(math.pi * k / 512))


def test_nco_against_float_sine():
    # Table rounding 0.5, dropped second-order term 0.62, floor of the product 1,
    # truncation of theta below bit 28 0.2 and of e 0.03 LSB.
    bound = 2.4
    generator = random.Random(11)
    thetas = [generator.getrandbits(48) for _ in range(50000)]
    thetas += [q << 46 | (1 << 38) - 1 for q in range(4)] + [(1 << 48) - 1, 0]
    for theta in thetas:
        sine, cosine = model.nco_sin_cos(theta, TABLE)
        angle = 2 * math.pi * theta / 2**48
        assert abs(sine - 32767 * math.sin(angle)) <= bound, hex(theta)
        assert abs(cosine - 32767 * math.cos(angle)) <= bound, hex(theta)


def test_nco_phase_follows_rate():
    frequency, rate = 0x0123456789AB, 0xFFFFFF000123
    nco = model.Nco(TABLE)
    nco.load(frequency, rate)
    for n in range(3000):
        expected = (n * frequency + rate * n * (n - 1) // 2) & model.MASK48
        assert nco.phase == expected
        nco.step()


def test_mixer_against_complex_product():
    generator = random.Random(12)
    for _ in range(20000):
        sample_i, sample_q = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
        theta = generator.getrandbits(48)
        sine, cosine = model.nco_sin_cos(theta, TABLE)
        product = complex(sample_i, sample_q) * complex(cosine, -sine) / 32768
        mixed_i, mixed_q = model.mix(sample_i, sample_q, sine, cosine)
        assert abs(mixed_i - product.real) <= 0.5 and abs(mixed_q - product.imag) <= 0.5
        assert -(1 << 17) <= mixed_i < (1 << 17) and -(1 << 17) <= mixed_q < (1 << 17)


# CIC

@pytest.mark.parametrize("decim_log2", [4, 5, 8])
def test_cic_against_direct_convolution(decim_log2):
    decim = 1 << decim_log2
    response = np.ones(1, dtype=np.int64)
    for _ in range(5):
        response = np.convolve(response, np.ones(decim, dtype=np.int64))
    assert response.sum() == decim**5 and len(response) == 5 * (decim - 1) + 1
    assert model.cic_impulse_response(decim) == response.tolist()

    generator = np.random.default_rng(decim_log2)
    samples = generator.integers(-(1 << 17), 1 << 17, size=40 * decim)
    samples[10 * decim:14 * decim] = (1 << 17) - 1
    samples[20 * decim:24 * decim] = -(1 << 17)
    direct = np.convolve(samples, response)

    cic = model.Cic(decim_log2)
    shift = 5 * decim_log2 + 2
    for n, value in enumerate(samples.tolist()):
        cic.integrate(value)
        if n % decim == decim - 1:
            y = cic.comb()
            assert y == int(direct[n])
            expected = max(-32768, min(32767, (int(direct[n]) + (1 << (shift - 1))) >> shift))
            assert cic.scale(y) == expected


# Compensation FIR

def test_fir_against_numpy_convolve():
    generator = np.random.default_rng(3)
    for taps in (1, 2, 8, 16, 32, 128):
        coefficients = generator.integers(-32768, 32768, size=taps)
        inputs = generator.integers(-32768, 32768, size=300)
        direct = np.convolve(inputs, coefficients)
        history = []
        for m, value in enumerate(inputs.tolist()):
            history.insert(0, value)
            del history[taps:]
            expected = max(-32768, min(32767, (int(direct[m]) + (1 << 14)) >> 15))
            assert model.fir_output(history, coefficients.tolist()) == expected


# Farrow resampler

def lagrange(points, delay):
    """Cubic through (0, x0), (-1, x1), (-2, x2), (-3, x3), evaluated at -delay."""
    total = 0.0
    for j, value in enumerate(points):
        weight = 1.0
        for k in range(4):
            if k != j:
                weight *= (-delay + k) / (-j + k)
        total += weight * value
    return total


def test_farrow_against_lagrange():
    # Three floors of at most one unit before the division by 6, the rounding, and
    # 10923 / 65536 being 5.1e-6 above one sixth.
    generator = random.Random(13)
    for _ in range(50000):
        points = [generator.randint(-12000, 12000) for _ in range(4)]
        mu = generator.randrange(1 << 16)
        exact = lagrange(points, 1 + mu / 65536)
        u1 = -2 * points[0] - 3 * points[1] + 6 * points[2] - points[3]
        bound = 1.0 + 6e-6 * (abs(u1) + 12 * 12000)
        assert abs(model.farrow(*points, mu) - exact) <= bound, (points, mu)
    assert model.farrow(5, 7, 9, 11, 0) == 7
    assert model.farrow(-32768, 32767, 32767, -32768, 0x8000) == 32767


# Ephemeris

def exact_ephemeris(seconds, picoseconds, epoch, coefficients, length_log2, count, channel):
    """Ephemeris from the physical units, in rationals."""
    time = seconds + Fraction(picoseconds, 10**12)
    period = Fraction(1, 80000)
    index = 0 if seconds < epoch else min(math.floor((time - epoch) / period), 2**32 - 1)
    segment = min(index // 2**length_log2, count - 1)
    u = index - segment * 2**length_log2
    c = [Fraction(value, 2**32) for value in coefficients[segment]]
    delay = c[0] + c[1] * u + c[2] * u**2 + c[3] * u**3
    rate = c[1] + 2 * c[2] * u + 3 * c[3] * u**2
    acceleration = 2 * c[2] + 6 * c[3] * u
    sample_period_fs = Fraction(390625, 32) * 1000
    freq_offset, carrier_factor = channel
    carrier_ratio = Fraction(carrier_factor, 2**24)
    doppler = math.floor(carrier_ratio * rate / 1024 * 2**48)
    frequency_word = freq_offset - doppler
    return {
        "index": index, "segment": segment, "u": u,
        "delay": delay * 2**32, "rate": rate * 2**32, "acceleration": acceleration * 2**32,
        "delay_fs": math.floor(delay * sample_period_fs),
        "frequency": frequency_word,
        "rate_word": -math.floor(carrier_ratio * acceleration / 1024**2 * 2**48),
        "frequency_hz": math.floor(Fraction(frequency_word, 2**48) * 81_920_000 * 2**20),
    }


def test_ephemeris_against_fractions():
    generator = random.Random(14)
    checked = {"delay_fs": 0, "frequency": 0, "rate": 0, "saturated": 0}
    for trial in range(3000):
        count = generator.randint(1, 16)
        length_log2 = generator.randint(0, 20)
        epoch = generator.randint(0, 100)
        seconds = epoch + generator.randint(-2, 40) if trial % 50 else epoch + 60000
        picoseconds = generator.randrange(10**12)
        coefficients = [[generator.randint(-2**55, 2**55), generator.randint(-2**40, 2**40),
                         generator.randint(-2**20, 2**20), generator.randint(-2**4, 2**4)]
                        for _ in range(count)]
        words = [None] * 256
        for segment, values in enumerate(coefficients):
            for j, value in enumerate(values):
                words[128 + 8 * segment + 2 * j] = value & model.MASK32
                words[129 + 8 * segment + 2 * j] = (value >> 32) & model.MASK32
        channel = (generator.randint(-2**40, 2**40), generator.randrange(2**32))

        evaluation = model.evaluate_ephemeris(seconds, picoseconds, epoch, words, 1,
                                              length_log2, count)
        targets = model.channel_targets(evaluation, *channel)
        exact = exact_ephemeris(seconds, max(picoseconds, 0), epoch, coefficients,
                                length_log2, count, channel)
        assert (evaluation.index, evaluation.segment, evaluation.u) == \
               (exact["index"], exact["segment"], exact["u"])
        assert evaluation.delay == model.wrap(int(exact["delay"]), 64)
        assert evaluation.rate == model.wrap(int(exact["rate"]), 64)
        assert evaluation.acceleration == model.wrap(int(exact["acceleration"]), 64)
        checked["saturated"] += exact["index"] == 2**32 - 1
        if abs(exact["delay"]) < 2**63:
            assert evaluation.delay_fs == model.wrap(exact["delay_fs"], 64)
            checked["delay_fs"] += 1
        if abs(exact["rate"]) < 2**63:
            assert targets.frequency == model.wrap(exact["frequency"], 48)
            assert targets.frequency_hz == math.floor(
                Fraction(model.wrap(exact["frequency"], 48), 2**48) * 81_920_000 * 2**20)
            checked["frequency"] += 1
        if abs(exact["acceleration"]) < 2**63:
            assert targets.rate == model.wrap(exact["rate_word"], 48)
            checked["rate"] += 1
    assert min(checked.values()) >= 50


def test_evaluation_index_steps_by_one_per_period():
    seconds, ps32 = 7, 123_456_789 << 5
    first = model.evaluation_index(*model.stamp(seconds, ps32), 0)
    for load in range(1, 300000, 997):
        time = model.stamp(*model.advance_time(seconds, ps32, load * model.EVALUATION_CYCLES))
        assert model.evaluation_index(*time, 0) == first + load


# Channel

def direct_channel(samples_before, samples_after, coefficients, decim_log2, frequency, delay):
    """Outputs by instant of the chain of one channel by convolution, mixer outputs before the restart kept."""
    decim = 1 << decim_log2
    nco = model.Nco(TABLE)
    nco.load(frequency, 0)
    mixed = list(samples_before) + [model.mix(*sample, *nco.step()) for sample in samples_after]
    offset = len(samples_before)
    response = np.array(model.cic_impulse_response(decim), dtype=np.int64)
    shift = 5 * decim_log2 + 2
    mu = model.resampler_split(delay, decim_log2)[0]
    outputs = {}
    for part in range(2):
        cic = np.convolve(np.array([value[part] for value in mixed], dtype=np.int64), response)
        instants = range(decim - 1, len(mixed), decim)
        scaled = np.array([model.saturate((int(cic[n]) + (1 << (shift - 1))) >> shift)
                           for n in instants], dtype=np.int64)
        fir = np.convolve(scaled, np.array(coefficients, dtype=np.int64))[:len(scaled)]
        fir = [model.saturate((int(value) + (1 << 14)) >> 15) for value in fir]
        outputs[part] = [None] * 3 + [model.farrow(fir[m], fir[m - 1], fir[m - 2], fir[m - 3], mu)
                                      for m in range(3, len(fir))]
    return list(zip(outputs[0], outputs[1]))


def constant_loads(frequency, delay):
    while True:
        yield model.Load(frequency, 0, delay)


@pytest.mark.parametrize("decim_log2,taps", [(4, 16), (4, 1), (5, 8)])
def test_channel_against_direct_chain(decim_log2, taps):
    generator = random.Random(decim_log2 * 100 + taps)
    coefficients = [generator.randint(1000, 9000) * generator.choice([-1, 1]) for _ in range(taps)]
    adc = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
           for _ in range(1024)]
    frequency, delay = 0x0ABCDEF01234, model.wrap(0x123456789ABCDEF, 64)
    outputs = 100
    run = model.run_channel(lambda n: adc[n % 1024], TABLE, decim_log2, coefficients,
                            constant_loads(frequency, delay), outputs)
    assert run.delivered[0].instant == taps + 6
    assert run.delivered[0].sample == (taps + 7) * (1 << decim_log2) - 1

    # garbage before the restart must not reach a delivered output, but does reach the one before
    span = (taps + 7) * (1 << decim_log2)
    before = [(generator.randint(-46000, 46000), generator.randint(-46000, 46000))
              for _ in range(span)]
    zero = [(0, 0)] * span
    length = (taps + 7 + outputs) * (1 << decim_log2)
    samples = [adc[n % 1024] for n in range(length)]
    with_garbage = direct_channel(before, samples, coefficients, decim_log2, frequency, delay)
    with_zeros = direct_channel(zero, samples, coefficients, decim_log2, frequency, delay)
    first = span // (1 << decim_log2) + taps + 6
    assert [(out.i, out.q) for out in run.delivered] == with_garbage[first:first + outputs]
    assert with_zeros[first:first + outputs] == with_garbage[first:first + outputs]

    # the delivered instant is the first whose whole span lies after the restart
    decim = 1 << decim_log2
    mu = model.resampler_split(delay, decim_log2)[0] / 65536
    farrow_weights = [lagrange([int(j == k) for k in range(4)], 1 + mu) for j in range(4)]
    response = np.convolve(model.cic_impulse_response(decim),
                           np.kron(coefficients, [1] + [0] * (decim - 1))[:(taps - 1) * decim + 1])
    response = np.convolve(response, np.kron(farrow_weights, [1] + [0] * (decim - 1))[:3 * decim + 1])
    oldest = [(m + 1) * decim - len(response) for m in (taps + 5, taps + 6)]
    assert response[-1] != 0 and oldest[0] < 0 <= oldest[1]


@pytest.mark.parametrize("step", [1, -1, 2])
def test_drop_and_repeat(step):
    generator = random.Random(15)
    adc = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000))
           for _ in range(1024)]
    decim_log2, coefficients = 4, [4096] * 8
    base = 0x0000123456789ABC

    def stepping_loads():
        load = 0
        while True:
            yield model.Load(0x012345678, 0, base + step * load * (1 << (32 + decim_log2)))
            load += 1

    steady = model.run_channel(lambda n: adc[n % 1024], TABLE, decim_log2, coefficients,
                               constant_loads(0x012345678, base), 400)
    moving = model.run_channel(lambda n: adc[n % 1024], TABLE, decim_log2, coefficients,
                               stepping_loads(), 300)
    by_instant = {out.instant: (out.i, out.q) for out in steady.delivered}
    if abs(step) > 1:
        assert moving.restarts[:3] == [0, 1024, 2048]
        return
    expected = []
    for instant in range(14, 400):
        if instant % 64 == 0 and step < 0:
            continue
        expected.append(by_instant[instant])
        if instant % 64 == 0 and step > 0:
            expected.append(by_instant[instant])
    assert [(out.i, out.q) for out in moving.delivered] == expected[:300]
    assert moving.restarts == [0]


@pytest.mark.parametrize("error_hz", [1500.0, -4000.0])
def test_carrier_loop_pulls_in_a_frequency_error(error_hz):
    adc = [(round(20000 * math.cos(2 * math.pi * 3 * n / 1024)),
            round(20000 * math.sin(2 * math.pi * 3 * n / 1024))) for n in range(1024)]
    frequency = make_cases.frequency_word(3 * 80_000 + error_hz)
    for loop_control, locked in ((0x8801, True), (0x8800, False)):
        run = model.run_channel(lambda n: adc[n % 1024], TABLE, 4, [8192] * 4,
                                constant_loads(frequency, 0), 4000, loop_control=loop_control)
        tail = run.delivered[-500:]
        worst = max(abs(math.atan2(out.q, out.i)) for out in tail)
        assert (worst < 0.01) == locked
        assert min(math.hypot(out.i, out.q) for out in tail) > 4900


# Registers

def test_register_rules():
    registers = model.Registers()
    registers.write(0x0400, 1)
    registers.write(0x0480, 2)
    registers.write(0x0003, 1)
    registers.write(0x0400, 3)
    assert registers.coefficient_memory[0] is None and registers.coefficient_memory[128] == 2
    registers.settle()
    registers.write(0x0400, 3)
    assert registers.coefficient_memory[0] == 3
    registers.write(0x0000, 1)
    registers.write(0x0105, 7)
    registers.write(0x0205, 8)
    assert registers.tables[0][5] is None and registers.tables[1][5] == 8
    registers.write(0x0001, 15)
    registers.write(0x0002, 200)
    assert (registers.decim_log2, registers.fir_taps) == (8, 128)
    registers.write(0x0001, 2)
    assert (registers.decim_log2, registers.fir_taps) == (4, 16)
    registers.write(0x0011, 0x18000)
    registers.write(0x0010, 1)
    assert registers.freq_offset(0) == -(1 << 47) + 1
    registers.write(0x000B, 5)
    registers.write(0x0013, 5)
    assert 0x000B in registers.ignored and 0x0013 in registers.ignored


# Packets

def test_data_packet_round_trip():
    generator = random.Random(16)
    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
               for _ in range(32)]
    words = model.encode_data_packet(9, 0x102, 1234, 999_999_999_999, samples)
    assert len(words) == 37 and words[0] == 0x1069_0025
    assert model.decode_data_packet(words) == {
        "count": 9, "stream_id": 0x102, "seconds": 1234, "picoseconds": 999_999_999_999,
        "samples": samples}
    with pytest.raises(ValueError):
        model.decode_data_packet([words[0] ^ 0x4000_0000] + words[1:])
    with pytest.raises(ValueError):
        model.decode_data_packet(words[:36])


def test_context_packet_round_trip():
    words = model.encode_context_packet(15, 0x101, 77, 12_500_000, -(3 << 40), 6_666_671_142_578,
                                        restart=True, repeat=True)
    assert words[0] == 0x406F_000B and words[5] == 0x84110000 and words[10] == 0b1001
    assert model.decode_context_packet(words) == {
        "count": 15, "stream_id": 0x101, "seconds": 77, "picoseconds": 12_500_000,
        "frequency_hz": -(3 << 40), "delay_fs": 6_666_671_142_578,
        "restart": True, "slip": False, "drop": False, "repeat": True}
    with pytest.raises(ValueError):
        model.decode_context_packet(words[:10] + [0x10])


def test_command_packet_round_trip():
    writes = [(0x0000, 3), (0x0480, 0xFFFF8000), (0x0012, 0x668A0000)]
    words = model.encode_command_packet(writes, stream_id=5, message_id=6)
    assert words[0] == 0x6000_000A
    assert model.decode_command_packet(words) == writes
    assert model.decode_command_packet(words + [0x0001]) == writes
    assert model.decode_command_packet([0x1000_000A] + words[1:]) == []
    assert model.decode_command_packet(words[:4] + [0xABCD_0007, 1]) == [(0x0007, 1)]


# Generated vectors

def test_cases_up_to_date():
    for name, (files, _) in make_cases.build_cases().items():
        for file_name, text in files.items():
            path = make_cases.CASES / name / file_name
            assert path.read_text() == text, f"{path} is stale, run model/make_cases.py"


def test_case_formats():
    for folder in sorted(make_cases.CASES.iterdir()):
        if not folder.is_dir():
            continue
        lines = {path.name: path.read_text().splitlines()[1:] for path in folder.glob("*.hex")}
        assert len(lines["adc.hex"]) == 1024
        assert all(len(line) == 16 for line in lines["adc.hex"])
        assert lines["config.hex"][-1] == "ffffffffffff"
        assert all(len(line) == 12 for line in lines["config.hex"])
        assert lines["config.hex"][-2] in ("000000000001", "000000000003")
        for expected in [key for key in lines if key.startswith("expected_")]:
            assert all(len(line) == 8 for line in lines[expected])
