# Bench case generator

import argparse
import copy
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model.bodkin_model import (CTRL_ADDRESS, COEF_H_ADDRESS, COEF_V_ADDRESS, DELAY_ADDRESS,
                                STATUS_ADDRESS, Xpic, pack_pair, to_unsigned)
from model.channel import Link, qam_levels, quantize, random_symbols

TAPS = 10
SCALE = 0.55
CENTRE_SLOT = 5
PAUSE_CYCLES = 400
GENERATOR = "model/make_cases.py"

WRITE = 1
READ = 2
PAUSE = 3
ATTACH = 4


def ctrl_word(enable=1, adapt=(1, 1), track=0, qam=1, mu_shift=10):
    return enable | (adapt[0] << 1) | (adapt[1] << 2) | (track << 3) | (qam << 4) | (mu_shift << 8)


def coefficient_address(engine, word):
    return (COEF_H_ADDRESS if engine == 0 else COEF_V_ADDRESS) + 4 * word


def centre_start(gain=1.0 / SCALE, slot=CENTRE_SLOT):
    """Accumulator writes that put gain on the centre tap of lanes (0, h) and (1, v)."""
    value = to_unsigned(int(round(gain * 16384)), 16)
    return [(coefficient_address(0, 4 * slot + 0), value),
            (coefficient_address(1, 4 * slot + 1), value)]


def diversity_start(link, slot=CENTRE_SLOT):
    """Maximum-ratio weights on the centre taps of the co-polar lanes of both antennas."""
    writes = []
    gains = [link.paths[(lane_input, lane_input % 2)][0].gain for lane_input in range(4)]
    for lane_input, gain in enumerate(gains):
        partner = gains[lane_input ^ 2]
        weight = np.conj(gain) / (abs(gain) ** 2 + abs(partner) ** 2) / SCALE
        value = pack_pair(int(round(weight.real * 16384)), int(round(weight.imag * 16384)), 16)
        writes.append((coefficient_address(lane_input % 2, 4 * slot + lane_input), value))
    return writes


def dump_start(model):
    """Accumulator writes that restore every nonzero word of a model."""
    writes = []
    for engine in range(2):
        for word, value in enumerate(model.accumulators[engine]):
            if value != (0, 0):
                writes.append((coefficient_address(engine, word), pack_pair(*value, 16)))
    return writes


def dual_link(rng, xpd_db=17.0, echo=1.0, b_delay=1.0, rolloff=0.25):
    """Cross-polarized link with one echo on every co-polar path and skewed antenna B."""
    cross = 10.0 ** (-xpd_db / 20.0)

    def phase():
        return np.exp(2j * np.pi * rng.random())

    link = Link(rolloff=rolloff)
    link.add(0, 0, 1.0, 0.0)
    link.add(0, 0, echo * 0.25 * phase(), 3.0)
    link.add(1, 1, 1.0, 0.0)
    link.add(1, 1, echo * 0.20 * phase(), 2.0)
    link.add(0, 1, cross * phase(), 0.4)
    link.add(1, 0, cross * phase(), -0.3)
    gain = 0.9 * phase()
    link.add(2, 0, gain, b_delay)
    link.add(2, 0, echo * 0.30 * phase(), b_delay + 1.5)
    link.add(3, 1, gain * phase() ** 0.1, b_delay)
    link.add(3, 1, echo * 0.25 * phase(), b_delay + 3.0)
    link.add(2, 1, cross * phase(), b_delay + 0.2)
    link.add(3, 0, cross * phase(), b_delay - 0.2)
    return link


def receive(link, symbols, snr_db, rng, drift=None):
    power = np.mean(np.abs(symbols) ** 2)
    noise = SCALE * np.sqrt(power) * 10.0 ** (-snr_db / 20.0)
    return quantize(SCALE * link.receive(symbols, drift=drift, noise=noise, rng=rng))


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.setup = []
        self.samples = None
        self.events = []
        self.traced_words = []
        self.symbols = None
        self.qam_by_symbol = None

    def start(self, coefficients, ctrl, delays=None):
        self.setup = list(coefficients)
        for lane_input, delay in enumerate(delays or []):
            if delay:
                self.setup.append((DELAY_ADDRESS + 4 * lane_input, delay))
        self.setup.append((CTRL_ADDRESS, ctrl))
        self.start_ctrl = ctrl


class Result:
    def __init__(self, model, outputs, events):
        self.model = model
        self.outputs = outputs
        self.events = events


def simulate(case, taps=TAPS):
    """Run a case through the model, filling in the data of every read event.

    An event is (sample_count, kind, address, data) or (sample_count, plan), where plan is called
    with the model at that pause and returns a list of (kind, address, data). The bench pauses the
    stream at the count for every kind but ATTACH, a coefficient write that it issues while frames
    run, once the sample at the count has been registered. The model attaches it to the word's
    first visit issued from frame count / 2 on.
    """
    model = Xpic(taps)
    model.traced_words = set(case.traced_words)
    for address, data in case.setup:
        model.apb_write(address, data)
    frames = len(case.samples[0]) // 2
    pending = sorted(enumerate(case.events), key=lambda item: (item[1][0], item[0]))
    resolved = []
    outputs = []
    cursor = 0
    for frame in range(frames + 1):
        while cursor < len(pending) and pending[cursor][1][0] == 2 * frame:
            event = pending[cursor][1]
            accesses = event[1](model) if len(event) == 2 else [event[1:]]
            for kind, address, data in accesses:
                if kind == WRITE:
                    model.apb_write(address, data)
                elif kind == ATTACH:
                    model.apb_write_attached(address, data)
                elif kind == READ:
                    data = model.apb_read(address)
                resolved.append((event[0], kind, address, data))
            cursor += 1
        if frame == frames:
            break
        pair = [case.samples[i][2 * frame:2 * frame + 2] for i in range(4)]
        outputs.append(model.run_frame(pair))
    if cursor != len(pending):
        raise ValueError("%s: event beyond the last sample" % case.name)
    if model.attached_writes:
        raise ValueError("%s: an attached write found no visit" % case.name)
    return Result(model, outputs, resolved)


# Figures of merit against the transmitted symbols
def figures(case, result, blocks=6):
    """Per block of frames: output lag, MSE against the sent symbols and symbol errors."""
    if case.symbols is None:
        return []
    output = np.array([[complex(*pair[0]), complex(*pair[1])] for pair in result.outputs]).T
    power = np.mean(np.abs(case.symbols) ** 2)
    first_frame = 16
    size = (output.shape[1] - first_frame) // blocks
    lines = []
    for block in range(blocks):
        frames = np.arange(first_frame + block * size, first_frame + (block + 1) * size)
        best = None
        for lag in range(0, 16):
            mse = np.mean(np.abs(output[:, frames] - case.symbols[:, frames - lag]) ** 2)
            if best is None or mse < best[1]:
                best = (lag, mse)
        lag, mse = best
        orders = np.array([case.qam_by_symbol[frame - lag] for frame in frames])
        errors = 0
        for qam in set(orders.tolist()):
            levels = qam_levels(qam)
            chosen = frames[orders == qam]

            def decide(values):
                return levels[np.argmin(np.abs(values[..., None] - levels), axis=-1)]

            decided = decide(output[:, chosen].real) + 1j * decide(output[:, chosen].imag)
            errors += int(np.sum(decided != case.symbols[:, chosen - lag]))
        label = "/".join(str(4 ** (qam + 1)) for qam in sorted(set(orders.tolist())))
        lines.append((frames[0], frames[-1] + 1, lag, label, mse,
                      10.0 * np.log10(mse / power), errors, 2 * size))
    return lines


# Case definitions
def acquisition(seed, snr_db, echo, b_delay=1.0, diversity=False, rolloff=0.25, frames=2000):
    """Coefficients of a link after a 16-QAM acquisition."""
    rng = np.random.default_rng(seed)
    link = dual_link(rng, echo=echo, b_delay=b_delay, rolloff=rolloff)
    symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case = Case("acquisition", "")
    case.samples = receive(link, symbols, snr_db, rng)
    start = diversity_start(link) if diversity else centre_start()
    case.start(start, ctrl_word(qam=1, mu_shift=10))
    return link, simulate(case).model


def make_converge16():
    frames = 3000
    rng = np.random.default_rng(16)
    link = dual_link(rng)
    case = Case("converge16", "16-QAM from the centre start, noise 28 dB")
    case.symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case.qam_by_symbol = [1] * frames
    case.samples = receive(link, case.symbols, 28.0, rng)
    case.start(centre_start(), ctrl_word(qam=1, mu_shift=10))
    return case


def make_converge1024():
    frames = 5000
    switch = 2000
    rng = np.random.default_rng(1024)
    link = dual_link(rng, echo=0.3)
    low = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    high = random_symbols(rng, 2 * frames, 4).reshape(2, frames)
    case = Case("converge1024", "16-QAM acquisition, then 1024-QAM from frame %d, noise 42 dB" % switch)
    case.symbols = low.copy()
    case.symbols[:, switch - 2:] = high[:, switch - 2:]
    case.qam_by_symbol = [1] * (switch - 2) + [4] * (frames - switch + 2)
    case.samples = receive(link, case.symbols, 42.0, rng)
    case.start(centre_start(), ctrl_word(qam=1, mu_shift=10))
    case.events = [(2 * switch, WRITE, CTRL_ADDRESS, ctrl_word(qam=4, mu_shift=13))]
    return case


def make_workload():
    frames = 4000
    link, start = acquisition(seed=300, snr_db=36.0, echo=0.8)
    rng = np.random.default_rng(301)
    case = Case("workload", "256-QAM steady state with adaptation and tracking, noise 36 dB")
    case.symbols = random_symbols(rng, 2 * frames, 3).reshape(2, frames)
    case.qam_by_symbol = [3] * frames
    case.samples = receive(link, case.symbols, 36.0, rng)
    case.start(dump_start(start), ctrl_word(track=1, qam=3, mu_shift=12))
    return case


def recentre(model, lane_input, move):
    """Writes that move every coefficient of one input by move logical taps, toward older taps
    for a positive move, leaving the filter output unchanged when D drops by move."""
    taps = model.taps
    offset = model.offsets[lane_input]
    writes = []
    for engine in range(2):
        for tap in range(taps):
            source = tap - move
            value = (0, 0)
            if 0 <= source < taps:
                value = model.accumulators[engine][4 * ((source + offset) % taps) + lane_input]
            word = 4 * ((tap + offset) % taps) + lane_input
            writes.append((WRITE, coefficient_address(engine, word), pack_pair(*value, 16)))
    return writes


def make_tracker():
    frames = 640
    moves = [3, 3, -3, -3]
    link, start_model = acquisition(seed=400, snr_db=30.0, echo=0.8, b_delay=0.0, diversity=True)
    rng = np.random.default_rng(401)
    case = Case("tracker", "16-QAM, windows re-centred by the trackers after off-centre starts and loads")
    case.symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case.qam_by_symbol = [1] * frames
    case.samples = receive(link, case.symbols, 30.0, rng)
    coefficients = []
    for lane_input, move in enumerate(moves):
        coefficients += [(address, data) for _, address, data in recentre(start_model, lane_input, move)]
    delays = [4 - move for move in moves]
    case.start(coefficients, ctrl_word(track=1, qam=1, mu_shift=10), delays=delays)

    # Find the third shift of input 0 and place a load on it
    shifts = simulate(case).model.shifts
    load_frame = [shift.frame for shift in shifts if shift.input == 0][2]

    def reload(model):
        accesses = [(READ, DELAY_ADDRESS + 4 * lane_input, 0) for lane_input in range(4)]
        for lane_input, move in enumerate(moves):
            accesses += recentre(model, lane_input, -move)
            accesses.append((WRITE, DELAY_ADDRESS + 4 * lane_input, model.delays[lane_input] + move))
        return accesses

    case.events = [(2 * load_frame, reload)]
    for lane_input in range(4):
        case.events.append((2 * frames - 2, READ, DELAY_ADDRESS + 4 * lane_input, 0))
    return case


def make_delays():
    frames = 600
    leads = [0, 0, 194, 37]
    delays = [0, 0, 192, 37]
    rng = np.random.default_rng(192)
    link = dual_link(rng, echo=0.8, b_delay=0.0)
    extra = max(leads) // 2 + 1
    case = Case("delays", "D of 0, 0, 192 and 37, input 2 held at the limit, then loads")
    symbols = random_symbols(rng, 2 * (frames + extra), 1).reshape(2, frames + extra)
    received = receive(link, symbols, 30.0, rng)
    case.samples = [received[i][leads[i]:leads[i] + 2 * frames] for i in range(4)]
    case.symbols = symbols[:, :frames]
    case.qam_by_symbol = [1] * frames

    # Input 2 leads by two samples more than its delay, so its taps sit two older
    start = diversity_start(link)
    moved = 4 * 4 * (leads[2] - delays[2])
    start = [(address + moved if (address & 0xFF) >> 2 == 4 * CENTRE_SLOT + 2 else address, data)
             for address, data in start]
    case.start(start, ctrl_word(track=1, qam=1, mu_shift=10), delays=delays)

    reads = [(READ, DELAY_ADDRESS + 4 * lane_input, 0) for lane_input in range(4)]
    status = [(READ, STATUS_ADDRESS, 0)]
    case.events = [(300 * 2, lambda model: reads + status),
                   (300 * 2, WRITE, STATUS_ADDRESS, 0x3C),
                   (300 * 2, WRITE, DELAY_ADDRESS + 0, 192),
                   (300 * 2, WRITE, DELAY_ADDRESS + 8, 0),
                   (302 * 2, lambda model: reads),
                   (frames * 2 - 2, lambda model: reads + status)]
    return case


def make_apbcoef():
    frames = 800
    rng = np.random.default_rng(7)
    link = dual_link(rng)
    case = Case("apbcoef", "16-QAM with direct coefficient reads and writes at pauses, traced words")
    case.symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case.qam_by_symbol = [1] * frames
    case.samples = receive(link, case.symbols, 28.0, rng)
    case.start(centre_start(), ctrl_word(qam=1, mu_shift=10))
    case.traced_words = [(0, 4 * CENTRE_SLOT + 0), (1, 4 * 7 + 3)]
    watched = [(0, 4 * CENTRE_SLOT + 0), (0, 4 * 6 + 0), (0, 4 * 4 + 1), (0, 4 * 5 + 2),
               (1, 4 * CENTRE_SLOT + 1), (1, 4 * 6 + 1), (1, 4 * 7 + 3), (1, 4 * TAPS - 1)]
    reads = [(READ, coefficient_address(engine, word), 0) for engine, word in watched]
    writes = [(WRITE, coefficient_address(0, 4 * 6 + 0), pack_pair(-900, 450, 16)),
              (WRITE, coefficient_address(1, 4 * 5 + 2), pack_pair(1200, -700, 16)),
              (WRITE, coefficient_address(1, 4 * TAPS - 1), pack_pair(-32768, 32767, 16))]

    def nudge(model):
        value = model.accumulators[0][4 * CENTRE_SLOT + 0]
        return [(WRITE, coefficient_address(0, 4 * CENTRE_SLOT + 0),
                 pack_pair(value[0] + 700, value[1] - 300, 16))]

    case.events = [(200 * 2, lambda model: reads),
                   (200 * 2, lambda model: writes),
                   (200 * 2, lambda model: reads),
                   (200 * 2, PAUSE, 0, 0),
                   (201 * 2, WRITE, coefficient_address(1, 4 * TAPS - 1), 0),
                   (201 * 2, lambda model: reads),
                   (203 * 2, lambda model: reads),
                   (450 * 2, lambda model: reads),
                   (450 * 2, nudge),
                   (450 * 2, lambda model: reads),
                   (frames * 2 - 2, lambda model: reads)]
    return case


def make_limits():
    """Full-scale coefficients and samples that saturate every output, and trackers run into both
    delay limits. Adaptation is off, so only the trackers move anything."""
    frames = 400
    rng = np.random.default_rng(2047)
    case = Case("limits", "outputs saturated both ways, tracker shifts refused at D = 0 and 192")
    case.samples = [[(int(rng.integers(-511, 512)), int(rng.integers(-511, 512)))
                     for _ in range(2 * frames)] for _ in range(4)]

    # Weight 511/256 on one tap per input, real in lane h and imaginary in lane v
    full = 511 * 64
    taps = [0, 9, 0, 4]
    delays = [2, 190, 0, 37]
    coefficients = []
    for lane_input, tap in enumerate(taps):
        word = 4 * tap + lane_input
        coefficients.append((coefficient_address(0, word), pack_pair(full, 0, 16)))
        coefficients.append((coefficient_address(1, word), pack_pair(0, full, 16)))
    case.start(coefficients, ctrl_word(adapt=(0, 0), track=1, qam=2, mu_shift=10), delays=delays)

    status = [(READ, STATUS_ADDRESS, 0)]
    case.events = [(200 * 2, lambda model: status),
                   (200 * 2, WRITE, STATUS_ADDRESS, 0x3C),
                   (frames * 2 - 2, lambda model: status)]
    return case


def make_short():
    frames = 400
    rng = np.random.default_rng(11)
    link = dual_link(rng)
    case = Case("short", "16-QAM from the centre start, plain stream")
    case.symbols = random_symbols(rng, 2 * frames, 1).reshape(2, frames)
    case.qam_by_symbol = [1] * frames
    case.samples = receive(link, case.symbols, 28.0, rng)
    case.start(centre_start(), ctrl_word(qam=1, mu_shift=9))
    return case


# Extreme samples and working copies
EXTREMES = [(-512, -512), (-512, 511), (511, -512), (511, 511)]


def extreme_word(combination):
    """Accumulator word whose working copy is the combination of -512 and +511."""
    return pack_pair(*(-32768 if part < 0 else 32767 for part in combination), 16)


def make_extremes():
    """Lane products at every sign combination of full-scale samples and working copies. Only tap 0
    carries a coefficient until the last two stretches, and one input at a time is nonzero, so every
    output field shows one product, and a product that wraps shows as a flipped sign."""
    rng = np.random.default_rng(512)
    case = Case("extremes", "full-scale samples and working copies, every sign combination in every lane")
    zero = (0, 0)

    # x = w = -512-512j on lane (0, v) alone
    case.start([(coefficient_address(1, 0), extreme_word((-512, -512)))],
               ctrl_word(adapt=(0, 0), track=0, qam=1))
    samples = [[] for _ in range(4)]
    for _ in range(8):
        samples[0] += [(-512, -512)] * 2
        for lane_input in range(1, 4):
            samples[lane_input] += [zero] * 2

    # Each lane's tap 0 through the four weight signs, one input at a time through the four sample signs
    for phase in range(4):
        writes = [(WRITE, coefficient_address(engine, lane_input),
                   extreme_word(EXTREMES[(phase + lane_input + 2 * engine) % 4]))
                  for engine in range(2) for lane_input in range(4)]
        case.events.append((len(samples[0]), lambda model, writes=writes: writes))
        for lane_input in range(4):
            for combination in EXTREMES:
                for other in range(4):
                    samples[other] += [combination if other == lane_input else zero] * 2
        for _ in range(4):
            for other in range(4):
                samples[other] += [EXTREMES[int(rng.integers(0, 4))] for _ in range(2)]

    # Every slot of every lane at full scale, then adaptation on saturated outputs
    writes = [(WRITE, coefficient_address(engine, word), extreme_word(EXTREMES[int(rng.integers(0, 4))]))
              for engine in range(2) for word in range(4 * TAPS)]
    case.events.append((len(samples[0]), lambda model: writes))
    adapt_at = len(samples[0]) + 2 * 12
    case.events.append((adapt_at, WRITE, CTRL_ADDRESS, ctrl_word(adapt=(1, 1), qam=0, mu_shift=11)))
    for _ in range(2 * 24):
        for other in range(4):
            samples[other].append(EXTREMES[int(rng.integers(0, 4))])
    case.samples = samples
    return case


def check_extremes(case, result):
    # The pair of x = w = -512-512j
    for pair in result.outputs[:8]:
        if pair != [(0, 0), (0, 2047)]:
            raise ValueError("extremes: x = w = -512-512j gives %s" % (pair,))

    # Every weight sign against every sample sign in all eight lanes, one product per output
    seen = set()
    for frame in range(8, 8 + 4 * 20):
        phase = (frame - 8) // 20
        newest = [case.samples[i][2 * frame + 1] for i in range(4)]
        active = [i for i in range(4) if newest[i] != (0, 0)]
        if len(active) == 1:
            lane_input = active[0]
            for engine in range(2):
                seen.add((lane_input, engine, (phase + lane_input + 2 * engine) % 4,
                          EXTREMES.index(newest[lane_input])))
    if len(seen) != 8 * 16:
        raise ValueError("extremes: %d of 128 lane, weight and sample combinations" % len(seen))


def make_entering():
    """Writes to the word of an entering slot, with adaptation off so that the word must stay: one
    served directly after the stream stops in the frame of a shift, one attached to the update of
    frame N + 1 of a later shift. Every accumulator is 0 except the oldest tap of every lane, so the
    trackers shift every eight frames."""
    rng = np.random.default_rng(26)
    frames = 64
    case = Case("entering", "APB writes to the word of a slot that a tracker shift has brought in")
    case.samples = [[(int(rng.integers(-300, 301)), int(rng.integers(-300, 301))) for _ in range(2 * frames)]
                    for _ in range(4)]
    oldest = [(coefficient_address(engine, 4 * (TAPS - 1) + lane_input), pack_pair(16384, 0, 16))
              for engine in range(2) for lane_input in range(4)]
    case.start(oldest, ctrl_word(adapt=(0, 0), track=1, qam=1))
    delay_reads = [(READ, DELAY_ADDRESS + 4 * lane_input, 0) for lane_input in range(4)]

    # Stop after the frame in which every input has shifted once
    first = simulate(case).model.shifts[:4]
    if sorted(shift.input for shift in first) != [0, 1, 2, 3] or len({shift.frame for shift in first}) != 1:
        raise ValueError("entering: the four inputs do not shift together first")
    stop = 2 * (first[0].frame + 1)
    direct_value = 0xF4481388
    restart_end = stop + 2 * 12
    case.events = [(stop, lambda model: delay_reads),
                   (stop, WRITE, coefficient_address(0, 4 * first[0].slot), direct_value),
                   (stop + 2, READ, coefficient_address(0, 4 * first[0].slot), 0),
                   (restart_end, READ, coefficient_address(0, 4 * first[0].slot), 0),
                   (restart_end, READ, coefficient_address(1, 4 * first[0].slot), 0)]

    # Find a later shift N of input 0, at least three frames after the restart
    probe_case = copy.copy(case)
    probe_case.traced_words = [(0, word) for word in range(0, 4 * TAPS, 4)]
    probe = simulate(probe_case).model
    later = [shift for shift in probe.shifts if shift.input == 0 and shift.frame >= restart_end // 2 + 3]
    if not later:
        raise ValueError("entering: input 0 shifts no more after the restart")
    shift = later[0]
    word = 4 * shift.slot

    # The bench issues the write as frame N - 2 starts. It must attach to the update of frame N + 1,
    # whichever of frames N - 2 to N it reaches clk_dsp in.
    visits = [entry[0] for entry in probe.trace if entry[2] == word]
    if shift.frame + 1 not in visits or any(shift.frame - 2 <= frame <= shift.frame for frame in visits):
        raise ValueError("entering: word %d is visited in frames %s around the shift at %d"
                         % (word, visits, shift.frame))
    attached_value = pack_pair(-4000, 6000, 16)
    end = 2 * (shift.frame + 12)
    case.events += [(2 * (shift.frame - 1), ATTACH, coefficient_address(0, word), attached_value),
                    (end, READ, coefficient_address(0, word), 0),
                    (end, READ, coefficient_address(0, 4 * first[0].slot), 0),
                    (end, lambda model: delay_reads)]
    case.samples = [samples[:end] for samples in case.samples]
    case.attached_word = (shift.frame + 1, 0, word)
    return case


def check_entering(case, result):
    if result.model.attached_log != [case.attached_word]:
        raise ValueError("entering: the attached write landed at %s" % result.model.attached_log)
    reads = [(address, data) for _, kind, address, data in result.events if kind == READ]
    written = {address: data for _, kind, address, data in result.events if kind in (WRITE, ATTACH)}
    last = {}
    for address, data in reads:
        last[address] = data
    for address, data in written.items():
        if last.get(address) != data:
            raise ValueError("entering: 0x%03x reads 0x%08x at the end, written 0x%08x"
                             % (address, last.get(address, 0), data))


CASES = {
    "converge16": make_converge16,
    "converge1024": make_converge1024,
    "workload": make_workload,
    "tracker": make_tracker,
    "delays": make_delays,
    "apbcoef": make_apbcoef,
    "limits": make_limits,
    "short": make_short,
    "extremes": make_extremes,
    "entering": make_entering,
}

CHECKS = {
    "extremes": check_extremes,
    "entering": check_entering,
}


# Case files
def write_lines(path, case, lines):
    with open(path, "w") as handle:
        handle.write("// generated by %s (%s)\n" % (GENERATOR, case.name))
        for line in lines:
            handle.write(line + "\n")


def info_words(case, result):
    model = result.model
    info = [0] * 32
    info[0] = len(case.samples[0])
    info[1] = len(result.outputs)
    info[2] = len(case.setup)
    info[3] = len(result.events)
    info[4] = (case.start_ctrl >> 4) & 7
    info[5] = (case.start_ctrl >> 8) & 31
    info[6] = case.start_ctrl
    info[7] = len(model.trace)
    for lane_input in range(4):
        info[8 + lane_input] = model.delays[lane_input] | (model.offsets[lane_input] << 8)
    info[12] = model.delay_limit << 2
    info[13] = len(model.shifts)
    for index, shift in enumerate(model.shifts[:16]):
        info[14 + index] = ((shift.delay << 24) | ((shift.direction > 0) << 23)
                            | (shift.input << 20) | shift.frame)
    info[30] = PAUSE_CYCLES
    info[31] = model.taps
    return info


def write_case(case, result, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("events.hex", "trace.hex"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    write_lines(os.path.join(folder, "info.hex"), case,
                ["%08x" % word for word in info_words(case, result)])
    write_lines(os.path.join(folder, "setup.hex"), case,
                ["%03x%08x" % (address, data) for address, data in case.setup])

    afe = []
    for index in range(len(case.samples[0])):
        word = 0
        for lane_input in range(4):
            sample_i, sample_q = case.samples[lane_input][index]
            word |= pack_pair(sample_i, sample_q, 10) << (20 * lane_input)
        afe.append("%020x" % word)
    write_lines(os.path.join(folder, "samples.hex"), case, afe)

    expected = []
    for (h_i, h_q), (v_i, v_q) in result.outputs:
        word = pack_pair(h_i, h_q, 12) | (pack_pair(v_i, v_q, 12) << 24)
        expected.append("%012x" % word)
    write_lines(os.path.join(folder, "expected.hex"), case, expected)

    if result.events:
        write_lines(os.path.join(folder, "events.hex"), case,
                    ["%08x%02x%03x%08x" % (count, kind, address, data)
                     for count, kind, address, data in result.events])
    if result.model.trace:
        write_lines(os.path.join(folder, "trace.hex"), case,
                    ["%06x%02x%02x%08x" % entry for entry in result.model.trace])


def report(case, result):
    model = result.model
    print("%s: %s" % (case.name, case.description))
    print("  %d frames, %d setup writes, %d events, %d trace entries"
          % (len(result.outputs), len(case.setup), len(result.events), len(model.trace)))
    lines = figures(case, result)
    if lines:
        print("  %-13s %-4s %-9s %7s %9s %14s" % ("frames", "lag", "QAM", "MSE", "MSE (dB)", "symbol errors"))
        for first, last, lag, order, mse, decibel, errors, total in lines:
            print("  %5d-%-7d %-4d %-9s %7.1f %9.1f %7d / %d"
                  % (first, last, lag, order, mse, decibel, errors, total))
    for shift in model.shifts:
        print("  shift at frame %d: input %d, D %+d to %d, offset %d, entering slot %d"
              % (shift.frame, shift.input, shift.direction, shift.delay, shift.offset, shift.slot))
    print("  final D %s, offsets %s, delay_limit 0x%x"
          % (model.delays, model.offsets, model.delay_limit))


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of Bodkin-XPIC")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        case = CASES[name]()
        result = simulate(case)
        if name in CHECKS:
            CHECKS[name](case, result)
        report(case, result)
        write_case(case, result, arguments.out)


if __name__ == "__main__":
    main()
