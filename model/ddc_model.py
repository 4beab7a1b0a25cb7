# Bit-accurate reference model of a Coquimbo-DDC channel, its ephemeris and its packets
import math
from dataclasses import dataclass, field

NUM_CHANNELS = 2
EVALUATION_CYCLES = 1024
EVALUATIONS_PER_SECOND = 80000
EVALUATION_PS = 12_500_000
PS_PER_SECOND = 10**12
SAMPLE_PERIOD_PS32 = 390625
CIC_STAGES = 5
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# Sine/cosine table and NCO

def sine_table():
    words = []
    for k in range(256):
        sine = round(32767 * math.sin(2 * math.pi * k / 1024))
        cosine = round(32767 * math.cos(2 * math.pi * k / 1024))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


def nco_sin_cos(theta, table):
    theta &= MASK48
    quadrant = theta >> 46
    k = (theta >> 38) & 0xFF
    d = (theta >> 28) & 0x3FF
    cosine_k = wrap(table[k] >> 16, 16)
    sine_k = wrap(table[k], 16)
    e = (d * 3217) >> 9
    s1 = wrap(sine_k + ((cosine_k * e) >> 20), 17)
    c1 = wrap(cosine_k - ((sine_k * e) >> 20), 17)
    return [(s1, c1), (c1, -s1), (-s1, -c1), (-c1, s1)][quadrant]


class Nco:
    def __init__(self, table):
        self.table = table
        self.phase = 0
        self.frequency = 0
        self.rate = 0

    def load(self, frequency, rate):
        self.frequency = frequency & MASK48
        self.rate = rate & MASK48

    def step(self, frequency_trim=0, phase_trim=0):
        """(sin, cos) of the current sample, then advance to the next one."""
        sine_cosine = nco_sin_cos(self.phase + phase_trim, self.table)
        self.phase = (self.phase + self.frequency + frequency_trim) & MASK48
        self.frequency = (self.frequency + self.rate) & MASK48
        return sine_cosine


def mix(sample_i, sample_q, sine, cosine):
    mixed_i = (sample_i * cosine + sample_q * sine + (1 << 14)) >> 15
    mixed_q = (sample_q * cosine - sample_i * sine + (1 << 14)) >> 15
    return mixed_i, mixed_q


# CIC

class Cic:
    """Five integrators at the input rate and five combs at the output rate, 58 bits wide."""

    WIDTH = 58

    def __init__(self, decim_log2):
        self.decim_log2 = decim_log2
        self.integrators = [0] * CIC_STAGES
        self.delays = [0] * CIC_STAGES

    def integrate(self, value):
        for stage in range(CIC_STAGES):
            value = wrap(self.integrators[stage] + value, self.WIDTH)
            self.integrators[stage] = value

    def comb(self):
        value = self.integrators[-1]
        for stage in range(CIC_STAGES):
            value, self.delays[stage] = wrap(value - self.delays[stage], self.WIDTH), value
        return value

    def scale(self, value):
        shift = CIC_STAGES * self.decim_log2 + 2
        return saturate((value + (1 << (shift - 1))) >> shift)


def cic_impulse_response(decim):
    response = [1]
    for _ in range(CIC_STAGES):
        widened = [0] * (len(response) + decim - 1)
        for index, value in enumerate(response):
            for offset in range(decim):
                widened[index + offset] += value
        response = widened
    return response


# Compensation FIR and Farrow resampler

def fir_output(cic_history, coefficients):
    """cic_history[0] is the newest CIC output."""
    total = sum(h * x for h, x in zip(coefficients, cic_history))
    return saturate((total + (1 << 14)) >> 15)


def farrow(x0, x1, x2, x3, mu):
    u1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    u2 = 3 * x0 - 6 * x1 + 3 * x2
    u3 = -x0 + 3 * x1 - 3 * x2 + x3
    v2 = ((u3 * mu) >> 16) + u2
    v1 = ((v2 * mu) >> 16) + u1
    v0 = (v1 * mu) >> 16
    return saturate(x1 + ((v0 * 10923 + (1 << 15)) >> 16))


def resampler_split(delay, decim_log2):
    """Fractional output periods mu (Q0.16) and whole output periods W of a Q32.32 delay."""
    mu = (delay >> (decim_log2 + 16)) & 0xFFFF
    whole = wrap(delay, 64) >> (32 + decim_log2)
    return mu, whole


# Carrier loop

class CarrierLoop:
    def __init__(self, loop_control):
        self.enabled = bool(loop_control & 1)
        self.shift_frequency = (loop_control >> 4) & 0xF
        self.shift_phase = (loop_control >> 8) & 0xF
        self.shift_integral = (loop_control >> 12) & 0xF
        self.previous = None
        self.frequency_trim = 0
        self.phase_trim = 0

    def update(self, out_i, out_q):
        if not self.enabled:
            return 0, 0
        if self.previous is None:
            frequency_error = 0
        else:
            prev_i, prev_q = self.previous
            frequency_error = saturate((prev_i * out_q - prev_q * out_i) >> 15)
        phase_error = saturate(out_q if out_i >= 0 else -out_q)
        self.previous = (out_i, out_q)
        self.frequency_trim = wrap(
            self.frequency_trim
            + (frequency_error << (24 - self.shift_frequency))
            + (phase_error << (24 - self.shift_integral)), 48)
        self.phase_trim = wrap(phase_error << (32 - self.shift_phase), 48)
        return self.frequency_trim, self.phase_trim


# Ephemeris

@dataclass
class Evaluation:
    index: int
    segment: int
    u: int
    delay: int
    rate: int
    acceleration: int
    delay_fs: int


@dataclass
class ChannelTargets:
    frequency: int
    rate: int
    frequency_hz: int


def segment_coefficients(segment_words, bank, segment):
    base = 128 * bank + 8 * segment
    words = segment_words[base:base + 8]
    if any(word is None for word in words):
        raise ValueError(f"segment {segment} of bank {bank} is not written")
    return [wrap(words[2 * j] | (words[2 * j + 1] << 32), 64) for j in range(4)]


def evaluation_index(seconds, picoseconds, epoch):
    if seconds < epoch:
        return 0
    index = ((seconds - epoch) * EVALUATIONS_PER_SECOND + picoseconds // EVALUATION_PS) & MASK64
    return min(index, MASK32)


def evaluate_ephemeris(seconds, picoseconds, epoch, segment_words, bank,
                       segment_length_log2, segment_count):
    index = evaluation_index(seconds, picoseconds, epoch)
    segment = min(index >> segment_length_log2, segment_count - 1)
    u = index - (segment << segment_length_log2)
    c0, c1, c2, c3 = segment_coefficients(segment_words, bank, segment)
    delay = wrap(((c3 * u + c2) * u + c1) * u + c0, 64)
    rate = wrap((3 * c3 * u + 2 * c2) * u + c1, 64)
    acceleration = wrap(6 * c3 * u + 2 * c2, 64)
    delay_fs = wrap((delay * 390625000) >> 37, 64)
    return Evaluation(index, segment, u, delay, rate, acceleration, delay_fs)


def channel_targets(evaluation, freq_offset, carrier_factor):
    frequency = wrap(freq_offset - ((carrier_factor * evaluation.rate) >> 18), 48)
    rate = wrap(-((carrier_factor * evaluation.acceleration) >> 28), 48)
    frequency_hz = wrap((frequency * 625) >> 11, 64)
    return ChannelTargets(frequency, rate, frequency_hz)


# Time

def advance_time(seconds, ps32, cycles):
    """Sample time (seconds, picoseconds with five fraction bits) after a number of clk_adc cycles."""
    total = ps32 + cycles * SAMPLE_PERIOD_PS32
    carry, ps32 = divmod(total, PS_PER_SECOND << 5)
    return (seconds + carry) & MASK32, ps32


def stamp(seconds, ps32):
    return seconds, ps32 >> 5


# Registers

class Registers:
    def __init__(self):
        self.run = 0
        self.decim_log2_field = 4
        self.fir_taps_field = 1
        self.bank_select = 0
        self.segment_length_log2 = 16
        self.segment_count_field = 1
        self.pps_seconds = 0
        self.stream_id_base = 0
        self.context_interval = 0
        self.loop_control = 0
        self.ephemeris_epoch = 0
        self.freq_offset_low = [0] * NUM_CHANNELS
        self.freq_offset_high = [0] * NUM_CHANNELS
        self.carrier_factor = [0] * NUM_CHANNELS
        self.tables = [[None] * 256 for _ in range(NUM_CHANNELS)]
        self.coefficient_memory = [None] * 256
        self.segment_memory = [None] * 256
        self.swap_pending = False
        self.ignored = []

    def settle(self):
        """The clk_adc side has taken the configuration and reported the bank swap back."""
        self.swap_pending = False

    def write(self, address, data):
        address &= 0xFFFF
        data &= MASK32
        simple = {
            0x000: ("run", 0x3),
            0x001: ("decim_log2_field", 0xF),
            0x002: ("fir_taps_field", 0xFF),
            0x004: ("segment_length_log2", 0x1F),
            0x005: ("segment_count_field", 0x1F),
            0x006: ("pps_seconds", MASK32),
            0x007: ("stream_id_base", MASK32),
            0x008: ("context_interval", 0xFFFF),
            0x009: ("loop_control", 0xFFFF),
            0x00A: ("ephemeris_epoch", MASK32),
        }
        if address in simple:
            name, mask = simple[address]
            setattr(self, name, data & mask)
        elif address == 0x003:
            self.bank_select = data & 0x3
            self.swap_pending = True
        elif 0x010 <= address < 0x010 + 16 * NUM_CHANNELS and (address & 0xF) < 3:
            channel, register = (address - 0x010) >> 4, address & 0xF
            if register == 0:
                self.freq_offset_low[channel] = data
            elif register == 1:
                self.freq_offset_high[channel] = data & 0xFFFF
            else:
                self.carrier_factor[channel] = data
        elif 0x100 <= address < 0x100 + 256 * NUM_CHANNELS:
            channel, word = (address - 0x100) >> 8, address & 0xFF
            if (self.run >> channel) & 1:
                self.ignored.append(address)
            else:
                self.tables[channel][word] = data
        elif 0x400 <= address < 0x600:
            memory_select = (address >> 8) - 4
            word = address & 0xFF
            if self.swap_pending or (word >> 7) == (self.bank_select >> memory_select) & 1:
                self.ignored.append(address)
            elif memory_select == 0:
                self.coefficient_memory[word] = data
            else:
                self.segment_memory[word] = data
        else:
            self.ignored.append(address)

    @property
    def decim_log2(self):
        return clamp(self.decim_log2_field, 4, 8)

    @property
    def fir_taps(self):
        return clamp(self.fir_taps_field, 1, min(1 << self.decim_log2, 128))

    @property
    def segment_count(self):
        return clamp(self.segment_count_field, 1, 16)

    def freq_offset(self, channel):
        return wrap((self.freq_offset_high[channel] << 32) | self.freq_offset_low[channel], 48)

    def coefficients(self):
        bank = self.bank_select & 1
        words = self.coefficient_memory[128 * bank:128 * bank + self.fir_taps]
        if any(word is None for word in words):
            raise ValueError(f"coefficient bank {bank} is not written")
        return [wrap(word, 16) for word in words]

    def table(self, channel):
        if any(word is None for word in self.tables[channel]):
            raise ValueError(f"sine/cosine table of channel {channel} is not written")
        return list(self.tables[channel])

    def evaluate(self, seconds, picoseconds):
        return evaluate_ephemeris(seconds, picoseconds, self.ephemeris_epoch,
                                  self.segment_memory, (self.bank_select >> 1) & 1,
                                  self.segment_length_log2, self.segment_count)

    def loads(self, channel, seconds, ps32):
        """Targets and delay of the loads from a restart on, the first evaluation starting at the given time."""
        load = 0
        while True:
            evaluation = self.evaluate(*stamp(*advance_time(seconds, ps32, load * EVALUATION_CYCLES)))
            targets = channel_targets(evaluation, self.freq_offset(channel),
                                      self.carrier_factor[channel])
            yield Load(targets.frequency, targets.rate, evaluation.delay)
            load += 1


# Channel

@dataclass
class Load:
    frequency: int
    rate: int
    delay: int


@dataclass
class Output:
    i: int
    q: int
    instant: int
    sample: int
    repeat: bool = False


@dataclass
class ChannelRun:
    delivered: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    restarts: list = field(default_factory=list)


def run_channel(adc, table, decim_log2, coefficients, loads, outputs, loop_control=0,
                trim_latency=24):
    """Delivered outputs of one channel restarted at a load cycle.

    adc(n) gives the (I, Q) sample n cycles after the restart, loads yields the NCO
    targets and resampler delay of each evaluation load from the restart on.
    """
    decim = 1 << decim_log2
    taps = len(coefficients)
    first_deliverable = taps + 6
    run = ChannelRun()
    loads = iter(loads)
    nco = Nco(table)
    sample = 0

    # Stop a channel that keeps restarting instead of looping for ever.
    sample_limit = 2 * (outputs + taps + 8) * decim + 2 * EVALUATION_CYCLES
    while len(run.delivered) < outputs:
        if sample >= sample_limit:
            raise RuntimeError("channel did not deliver the requested outputs")
        cycle = sample % EVALUATION_CYCLES

        # restart and loads
        if cycle == 0:
            load = next(loads)
            nco.load(load.frequency, load.rate)
            pending_delay = load.delay
            new_whole = resampler_split(load.delay, decim_log2)[1]
            if sample == 0 or abs(new_whole - whole) > 1:
                run.restarts.append(sample)
                nco.phase = 0
                cic_i, cic_q = Cic(decim_log2), Cic(decim_log2)
                cic_history = []
                fir_history = []
                instant = 0
                mu, whole = resampler_split(load.delay, decim_log2)
                pending_delay = None
                loop = CarrierLoop(loop_control)
                frequency_trim = phase_trim = 0
                scheduled_trims = []

        # NCO and mixer
        while scheduled_trims and scheduled_trims[0][0] <= sample:
            _, frequency_trim, phase_trim = scheduled_trims.pop(0)
        mixed_i, mixed_q = mix(*adc(sample), *nco.step(frequency_trim, phase_trim))

        # CIC, FIR and resampler at the output instant
        cic_i.integrate(mixed_i)
        cic_q.integrate(mixed_q)
        if sample % decim == decim - 1:
            cic_history.insert(0, (cic_i.scale(cic_i.comb()), cic_q.scale(cic_q.comb())))
            del cic_history[taps:]
            fir_i = fir_output([value[0] for value in cic_history], coefficients)
            fir_q = fir_output([value[1] for value in cic_history], coefficients)
            fir_history.insert(0, (fir_i, fir_q))
            del fir_history[4:]
            window = fir_history + [(0, 0)] * (4 - len(fir_history))

            step = 0
            previous_mu = mu
            if pending_delay is not None:
                mu, new_whole = resampler_split(pending_delay, decim_log2)
                step, whole = new_whole - whole, new_whole
                pending_delay = None

            # A repeat gives the instant two outputs, the first still at the previous mu,
            # so that each output lies one output period after the one before it
            copies = [] if step < 0 else [(False, mu)] if step == 0 else [(False, previous_mu), (True, mu)]
            if step < 0:
                run.dropped.append(instant)
            for repeat, output_mu in copies:
                out_i = farrow(*[value[0] for value in window], output_mu)
                out_q = farrow(*[value[1] for value in window], output_mu)
                if instant >= first_deliverable and len(run.delivered) < outputs:
                    run.delivered.append(Output(out_i, out_q, instant, sample, repeat))
                trims = loop.update(out_i, out_q)
                if loop.enabled:
                    scheduled_trims.append((sample + trim_latency, *trims))
            instant += 1

        sample += 1

    return run


# VITA 49.2 packets

DATA_WORDS = 37
CONTEXT_WORDS = 11
SAMPLES_PER_PACKET = 32
CONTEXT_CIF0 = 0x84110000
EVENT_BITS = ("restart", "slip", "drop", "repeat")


def _header(packet_type, count, size):
    return (packet_type << 28) | (0b01 << 22) | (0b10 << 20) | ((count & 0xF) << 16) | size


def _check_header(word, packet_type, size):
    if word & 0xFFF0FFFF != _header(packet_type, 0, size):
        raise ValueError(f"bad header {word:08x}")
    return (word >> 16) & 0xF


def encode_data_packet(count, stream_id, seconds, picoseconds, samples):
    if len(samples) != SAMPLES_PER_PACKET:
        raise ValueError("a data packet holds 32 samples")
    words = [_header(0b0001, count, DATA_WORDS), stream_id & MASK32, seconds & MASK32,
             picoseconds >> 32, picoseconds & MASK32]
    words += [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in samples]
    return words


def decode_data_packet(words):
    if len(words) != DATA_WORDS:
        raise ValueError(f"data packet of {len(words)} words")
    count = _check_header(words[0], 0b0001, DATA_WORDS)
    picoseconds = (words[3] << 32) | words[4]
    if words[3] >> 8 or picoseconds >= PS_PER_SECOND:
        raise ValueError("picoseconds out of range")
    samples = [(wrap(word >> 16, 16), wrap(word, 16)) for word in words[5:]]
    return {"count": count, "stream_id": words[1], "seconds": words[2],
            "picoseconds": picoseconds, "samples": samples}


def encode_context_packet(count, stream_id, seconds, picoseconds, frequency_hz, delay_fs,
                          restart=False, slip=False, drop=False, repeat=False):
    events = sum(int(flag) << bit for bit, flag in enumerate((restart, slip, drop, repeat)))
    return [_header(0b0100, count, CONTEXT_WORDS), stream_id & MASK32, seconds & MASK32,
            picoseconds >> 32, picoseconds & MASK32, CONTEXT_CIF0,
            (frequency_hz >> 32) & MASK32, frequency_hz & MASK32,
            (delay_fs >> 32) & MASK32, delay_fs & MASK32, events]


def decode_context_packet(words):
    if len(words) != CONTEXT_WORDS:
        raise ValueError(f"context packet of {len(words)} words")
    count = _check_header(words[0], 0b0100, CONTEXT_WORDS)
    if words[5] != CONTEXT_CIF0:
        raise ValueError(f"bad CIF0 {words[5]:08x}")
    if words[10] & ~0xF:
        raise ValueError(f"reserved event bits set in {words[10]:08x}")
    packet = {"count": count, "stream_id": words[1], "seconds": words[2],
              "picoseconds": (words[3] << 32) | words[4],
              "frequency_hz": wrap((words[6] << 32) | words[7], 64),
              "delay_fs": wrap((words[8] << 32) | words[9], 64)}
    packet.update({name: bool((words[10] >> bit) & 1) for bit, name in enumerate(EVENT_BITS)})
    return packet


def encode_command_packet(writes, stream_id=0, message_id=0):
    words = [0, stream_id & MASK32, 0, message_id & MASK32]
    for address, data in writes:
        words += [address & 0xFFFF, data & MASK32]
    words[0] = (0b0110 << 28) | len(words)
    return words


def decode_command_packet(words):
    """Register writes of one control packet, taken the way the DDC's parser takes them."""
    if not words or words[0] >> 28 != 0b0110:
        return []
    body = words[4:]
    return [(body[k] & 0xFFFF, body[k + 1] & MASK32) for k in range(0, len(body) - 1, 2)]
