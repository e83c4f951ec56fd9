# Bodkin-XPIC reference model

CTRL_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
DELAY_ADDRESS = 0x010
COEF_H_ADDRESS = 0x200
COEF_V_ADDRESS = 0x300
DELAY_MAX = 192


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(low, high, bits):
    return to_unsigned(low, bits) | (to_unsigned(high, bits) << bits)


def unpack_pair(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


def working_copy(accumulator):
    return tuple(saturate(round_shift(part, 6), 10) for part in accumulator)


def slice_symbol(y, qam):
    qam = min(qam, 4)
    step = 1 << (8 - qam)
    k = 9 - qam
    decision = ((y >> k) << k) + step
    return min(max(decision, -(512 - step)), 512 - step)


class Settings:
    def __init__(self, ctrl):
        self.enable = ctrl & 1
        self.adapt = ((ctrl >> 1) & 1, (ctrl >> 2) & 1)
        self.track = (ctrl >> 3) & 1
        self.qam = (ctrl >> 4) & 7
        self.mu_shift = (ctrl >> 8) & 31


class FrameContext:
    def __init__(self, newest, delays, offsets):
        self.newest = newest
        self.delays = list(delays)
        self.offsets = list(offsets)
        self.errors = [(0, 0), (0, 0)]


class Shift:
    def __init__(self, frame, lane_input, direction, delay, offset, slot):
        self.frame = frame
        self.input = lane_input
        self.direction = direction
        self.delay = delay
        self.offset = offset
        self.slot = slot


class Xpic:
    """clk_dsp domain of bodkin_xpic, one call of run_frame per frame."""

    def __init__(self, taps=12):
        if not 10 <= taps <= 14:
            raise ValueError("TAPS must be 10 to 14")
        self.taps = taps
        self.ctrl = 0x00000C10
        self.traced_words = set()
        self.reset()

    # rst_dsp_n followed by the clearing sweep
    def reset(self):
        taps = self.taps
        self.frame = 0
        self.history = [[] for _ in range(4)]
        self.delays = [0] * 4
        self.offsets = [0] * 4
        self.delay_loads = [None] * 4
        self.accumulators = [[(0, 0)] * (4 * taps) for _ in range(2)]
        self.weights = [[[(0, 0)] * taps for _ in range(4)] for _ in range(2)]
        self.contexts = {}
        self.settings = Settings(self.ctrl)
        self.delay_limit = 0
        self.measuring = [False] * 4
        self.skip_sweep = [False] * 4
        self.tap_count = 0
        self.energy_sum = [0] * 4
        self.energy_moment = [0] * 4
        self.requests = [0] * 4
        self.clear_pending = [None] * 4
        self.entering_written = [[False] * 4 for _ in range(2)]
        self.attached_writes = {}
        self.attached_log = []
        self.shifts = []
        self.trace = []

    # APB side
    def apb_write(self, address, data):
        address &= 0xFFC
        if address == CTRL_ADDRESS:
            self.ctrl = data & 0x1F7F
        elif address == STATUS_ADDRESS:
            self.delay_limit &= ~((data >> 2) & 0xF)
        elif DELAY_ADDRESS <= address < DELAY_ADDRESS + 16:
            value = data & 0xFF
            if value > DELAY_MAX:
                raise ValueError("delay above 192 is refused with PSLVERR")
            self.delay_loads[(address - DELAY_ADDRESS) >> 2] = value
        elif self._coefficient(address) is not None:
            engine, word = self._coefficient(address)
            self._direct_write(engine, word, data)
        else:
            raise ValueError("unmapped APB write at 0x%03x" % address)

    # Coefficient write attached to the word's next sweep visit
    def apb_write_attached(self, address, data):
        if self._coefficient(address & 0xFFC) is None:
            raise ValueError("attached write to 0x%03x, which is no coefficient" % address)
        engine, word = self._coefficient(address & 0xFFC)
        if (engine, word) in self.attached_writes:
            raise ValueError("a second attached write to word %d of engine %d" % (word, engine))
        self.attached_writes[(engine, word)] = unpack_pair(data, 16)

    def apb_read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return 0x58504900 | self.taps
        if address == CTRL_ADDRESS:
            return self.ctrl
        if address == STATUS_ADDRESS:
            return (self.delay_limit << 2) | (self.settings.enable << 9)
        if DELAY_ADDRESS <= address < DELAY_ADDRESS + 16:
            lane_input = (address - DELAY_ADDRESS) >> 2
            return self.delays[lane_input] | (self.offsets[lane_input] << 8)
        if self._coefficient(address) is not None:
            if self.attached_writes:
                raise ValueError("a direct access while an attached write waits for its visit")
            engine, word = self._coefficient(address)
            return pack_pair(*self.accumulators[engine][word], 16)
        raise ValueError("unmapped APB read at 0x%03x" % address)

    def _coefficient(self, address):
        for engine, base in enumerate((COEF_H_ADDRESS, COEF_V_ADDRESS)):
            word = (address - base) >> 2
            if base <= address < base + 0x100 and word < 4 * self.taps:
                return engine, word
        return None

    # Direct access while no frame runs
    def _direct_write(self, engine, word, data):
        if self.attached_writes:
            raise ValueError("a direct access while an attached write waits for its visit")
        value = unpack_pair(data, 16)
        self.accumulators[engine][word] = value
        self.weights[engine][word % 4][word // 4] = working_copy(value)

        # A write to the word of an entering slot stands in this engine
        pending = self.clear_pending[word % 4]
        if pending is not None and pending.slot == word // 4:
            self.entering_written[engine][word % 4] = True

    def sample(self, lane_input, index):
        if index < 0:
            return (0, 0)
        return self.history[lane_input][index]

    # One frame, in the order of its cycles
    def run_frame(self, pair):
        taps = self.taps
        frame = self.frame
        sweep = frame % 4

        # Apply the control bundle and delay loads
        self.settings = Settings(self.ctrl)
        settings = self.settings
        starting = []
        for lane_input in range(4):
            if self.delay_loads[lane_input] is not None:
                self.delays[lane_input] = self.delay_loads[lane_input]
                self.delay_loads[lane_input] = None
                self.requests[lane_input] = 0
            elif not 0 <= self.delays[lane_input] + self.requests[lane_input] <= DELAY_MAX:
                self.delay_limit |= 1 << lane_input
            elif self.requests[lane_input]:
                starting.append(self._start_shift(lane_input))
            self.requests[lane_input] = 0

        # Write the two new samples
        for lane_input in range(4):
            self.history[lane_input].extend(pair[lane_input])
        newest = len(self.history[0]) - 1
        context = FrameContext(newest, self.delays, self.offsets)
        self.contexts[frame] = context
        self.contexts.pop(frame - 3, None)

        # Read the window
        window = [[self.sample(i, newest - self.delays[i] - t) for t in range(taps)]
                  for i in range(4)]

        # Issue the LMS accesses
        writebacks = self._lms_accesses(frame, sweep, settings)

        # Start a tracker measurement
        if sweep == 0:
            self.tap_count = 0
            for lane_input in range(4):
                self.measuring[lane_input] = bool(settings.track) and not self.skip_sweep[lane_input]
                self.skip_sweep[lane_input] = False
                self.energy_sum[lane_input] = 0
                self.energy_moment[lane_input] = 0

        # Step through cycles 6 to F + 5
        lanes = [[[0, 0] for _ in range(4)] for _ in range(2)]
        for cycle in range(6, taps + 6):
            if cycle == 6:
                for shift in starting:
                    for engine in range(2):
                        self.weights[engine][shift.input][shift.slot] = (0, 0)
            access = cycle - 6
            engine_writes = writebacks[access]
            for engine, lane_input, slot, value in engine_writes:
                self.weights[engine][lane_input][slot] = working_copy(value)
            tap = cycle - 6
            for engine in range(2):
                for lane_input in range(4):
                    x_i, x_q = window[lane_input][tap]
                    slot = (tap + self.offsets[lane_input]) % taps
                    w_i, w_q = self.weights[engine][lane_input][slot]
                    lanes[engine][lane_input][0] += x_i * w_i - x_q * w_q
                    lanes[engine][lane_input][1] += x_i * w_q + x_q * w_i
            if cycle < taps and self.tap_count < taps:
                self._tracker_read()

        # Combine and slice
        outputs = []
        for engine in range(2):
            parts = []
            errors = []
            for part in range(2):
                total = sum(lanes[engine][i][part] for i in range(4))
                y = saturate(round_shift(total, 8), 12)
                decision = slice_symbol(y, settings.qam)
                parts.append(y)
                errors.append(saturate(decision - y, 12))
            outputs.append(tuple(parts))
            context.errors[engine] = tuple(errors)

        self.frame += 1
        return outputs

    def _lms_accesses(self, frame, sweep, settings):
        taps = self.taps
        source = self.contexts.get(frame - 2)
        writebacks = [[] for _ in range(taps)]
        for access in range(taps):
            update = sweep * taps + access
            lane_input = update % 4
            tap = update // 4
            if source is None:
                offset = 0
                x_i = x_q = 0
                errors = [(0, 0), (0, 0)]
            else:
                offset = source.offsets[lane_input]
                index = source.newest - source.delays[lane_input] - tap
                x_i, x_q = self.sample(lane_input, index)
                errors = source.errors
            slot = (tap + offset) % taps
            word = 4 * slot + lane_input

            # Entering slot of a recent shift
            pending = self.clear_pending[lane_input]
            hit = pending is not None and pending.slot == slot
            early = hit and frame - pending.frame in (0, 1)
            if hit and not early:
                self.clear_pending[lane_input] = None

            for engine in range(2):
                stored = self.accumulators[engine][word]
                written = self.entering_written[engine][lane_input]
                accumulator = (0, 0) if hit and not early and not written else stored
                e_i, e_q = errors[engine]
                delta = (0, 0)
                if settings.adapt[engine]:
                    gradient_i = x_i * e_i + x_q * e_q
                    gradient_q = x_i * e_q - x_q * e_i
                    delta = (round_shift(gradient_i, settings.mu_shift),
                             round_shift(gradient_q, settings.mu_shift))
                value = (saturate(accumulator[0] + delta[0], 16),
                         saturate(accumulator[1] + delta[1], 16))
                if early:
                    value = stored if written else (0, 0)
                attached = self.attached_writes.pop((engine, word), None)
                if attached is not None:
                    value = attached
                    self.attached_log.append((frame, engine, word))
                    if hit:
                        self.entering_written[engine][lane_input] = True
                self.accumulators[engine][word] = value
                writebacks[access].append((engine, lane_input, slot, value))
                if (engine, word) in self.traced_words:
                    self.trace.append((frame, engine, word, pack_pair(*value, 16)))
        return writebacks

    def _tracker_read(self):
        taps = self.taps
        tap = self.tap_count
        for lane_input in range(4):
            if not self.measuring[lane_input]:
                continue
            slot = (tap + self.offsets[lane_input]) % taps
            energy = 0
            for engine in range(2):
                w_i, w_q = self.weights[engine][lane_input][slot]
                energy += w_i * w_i + w_q * w_q
            self.energy_sum[lane_input] += energy
            self.energy_moment[lane_input] += tap * energy
        self.tap_count += 1
        if self.tap_count == taps:
            for lane_input in range(4):
                if self.measuring[lane_input]:
                    self._decide(lane_input)
                self.measuring[lane_input] = False

    def _decide(self, lane_input):
        taps = self.taps
        total = self.energy_sum[lane_input]
        moment = self.energy_moment[lane_input]
        if total == 0:
            return
        if 2 * moment > (taps + 1) * total:
            direction = 1
        elif 2 * moment < (taps - 3) * total:
            direction = -1
        else:
            return
        self.requests[lane_input] = direction

    def _start_shift(self, lane_input):
        taps = self.taps
        direction = self.requests[lane_input]
        old_offset = self.offsets[lane_input]
        new_offset = (old_offset + direction) % taps
        slot = old_offset if direction > 0 else new_offset
        self.delays[lane_input] += direction
        self.offsets[lane_input] = new_offset
        shift = Shift(self.frame, lane_input, direction, self.delays[lane_input], new_offset, slot)
        self.clear_pending[lane_input] = shift
        for engine in range(2):
            self.entering_written[engine][lane_input] = False
        self.skip_sweep[lane_input] = True
        self.shifts.append(shift)
        return shift
