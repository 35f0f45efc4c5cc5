from dataclasses import dataclass, field

LOG2_FRAC = (0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
             19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31)

MASK32 = 0xFFFFFFFF
SLOT_MODULUS = 65536
HISTORY_DEPTH = 512
TABLE_DEPTH = 2048
RESULT_LIMIT = 64
SUBCHANNELS = 32
NO_SAMPLE = 255

ADDRESS_ID = 0x000
ADDRESS_CONFIG = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_COUNTS = 0x00C
ADDRESS_IRQ_STATUS = 0x010
ADDRESS_IRQ_ENABLE = 0x014
ADDRESS_THR = 0x040
THR_WORDS = 16

# IRQ_STATUS and IRQ_ENABLE: bit 0 pass done; revision eco2 adds bit 1, short pass
IRQ_DONE = 1
IRQ_SHORT = 2

ID_VALUE = 0x53524501
CONFIG_MASK = 0x1F1F
CONFIG_RESET = (27 << 8) | 31
THR_RESET = 0x50505050

# revision eco3: a larger pool size is stored as 27, a longer window taken as 256 slots
POOL_LIMIT = 27
WINDOW_LIMIT = 256

# the changes that each revision holds; eco3 contains eco2
REVISION_CHANGES = {
    "base": (),
    "eco1": ("eco1",),
    "eco2": ("eco2",),
    "eco3": ("eco2", "eco3"),
}

# minimum waits in core cycles that make an outcome independent of timing
WAIT_RECORD = 48
WAIT_SWEEP = 400
WAIT_STATUS = 200
WAIT_FABRIC_RELEASE = 40


class TimingHazard(Exception):
    pass


def db_code(value):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    fraction = ((value << 5) >> exponent) & 31
    return ((32 * exponent + LOG2_FRAC[fraction]) * 771) >> 13


def db_average(total, count):
    if count == 0:
        return 0
    return max(0, db_code(total) - db_code(count))


def beat_power(i_lanes, q_lanes):
    return sum(value * value for value in i_lanes) + sum(value * value for value in q_lanes)


def exclusion_level(rsrp, threshold):
    if rsrp <= threshold:
        return 0
    return min(31, (rsrp - threshold + 2) // 3)


def control_word(slot, first, count, period, priority):
    return (slot & 0xFFFF) | (first & 31) << 16 | (count & 31) << 21 | (period & 0x3FF) << 26 | (priority & 7) << 36


@dataclass(frozen=True)
class CoreConfig:
    top: int
    pool: int
    thresholds: tuple

    @classmethod
    def from_registers(cls, config, thr_words):
        rows = []
        for p in range(8):
            row = []
            for q in range(8):
                word = thr_words[2 * p + q // 4]
                row.append((word >> (8 * (q % 4))) & 0xFF)
            rows.append(tuple(row))
        return cls(config & 31, (config >> 8) & 31, tuple(rows))


@dataclass(frozen=True)
class Reservation:
    slot: int
    first: int
    count: int
    period: int
    priority: int
    rsrp: int


@dataclass(frozen=True)
class Beat:
    offset: int
    subchannel: int
    level: int
    priorities: int
    rssi: int
    last: bool
    empty: bool
    threshold: int
    short: bool


@dataclass
class PassResult:
    beats: list
    threshold: int
    short: bool
    candidates: int
    survivors: int
    map_updates: int
    entry_updates: int
    config: CoreConfig

    def summary(self):
        return (self.threshold, self.short, self.candidates, self.survivors)

    def same_stream(self, other):
        return self.beats == other.beats


@dataclass
class PassState:
    results: list
    copy_pending: object
    held: list = field(default_factory=list)


def rssi_averages(history_written, history_codes, now, slot, period):
    if period == 0 or now is None:
        return [NO_SAMPLE] * SUBCHANNELS
    distance = (slot - now) % SLOT_MODULUS
    age = period - distance % period
    used = []
    for _ in range(4):
        if age > HISTORY_DEPTH:
            break
        address = (now - age) % HISTORY_DEPTH
        if history_written[address]:
            used.append(history_codes[address])
        age += period
    if not used:
        return [NO_SAMPLE] * SUBCHANNELS
    return [sum(codes[s] for codes in used) // len(used) for s in range(SUBCHANNELS)]


def merge_tie(mask, bit, revision):
    # The base keeps whichever tied priority arrives first, so the mask allows each of them. Revision eco1 keeps
    # the higher priority (the lower code), so the mask holds exactly one.
    if "eco1" in REVISION_CHANGES[revision]:
        return min(mask, bit)
    return mask | bit


def project(table, config, start, length, priority, revision="base"):
    levels = [[0] * SUBCHANNELS for _ in range(length)]
    masks = [[1] * SUBCHANNELS for _ in range(length)]
    map_updates = 0
    entry_updates = 0
    for record in table:
        if record is None or record.period == 0:
            continue
        distance = (start - record.slot) % SLOT_MODULUS
        if distance < 1 or distance > TABLE_DEPTH - 1:
            continue
        level = exclusion_level(record.rsrp, config.thresholds[priority][record.priority])
        if level == 0:
            continue
        subchannels = [s for s in range(record.first, record.first + record.count) if s < config.pool and s < SUBCHANNELS]
        if not subchannels:
            continue
        groups = len({s >> 2 for s in subchannels})
        bit = 1 << record.priority
        for offset in range((record.period - distance % record.period) % record.period, length, record.period):
            map_updates += groups
            entry_updates += len(subchannels)
            row_levels = levels[offset]
            row_masks = masks[offset]
            for s in subchannels:
                if level > row_levels[s]:
                    row_levels[s] = level
                    row_masks[s] = bit
                elif level == row_levels[s]:
                    row_masks[s] = merge_tie(row_masks[s], bit, revision)
    return levels, masks, map_updates, entry_updates


def count_updates(table, config, start, length, priority):
    return project(table, config, start, length, priority)[2]


def evaluate_pass(table, history_written, history_codes, now, config, start, length, subchannels, priority, period,
                  revision="base"):
    levels, masks, map_updates, entry_updates = project(table, config, start, length, priority, revision)
    pool = config.pool
    candidates = []
    if 0 < subchannels <= pool:
        for offset in range(length):
            averages = rssi_averages(history_written, history_codes, now, start + offset, period)
            row_levels = levels[offset]
            row_masks = masks[offset]
            for first in range(pool - subchannels + 1):
                window = row_levels[first:first + subchannels]
                worst = max(window)
                mask = row_masks[first + window.index(worst)]
                rssi = sum(averages[first:first + subchannels])
                candidates.append((worst, rssi, offset, first, mask))

    histogram = [0] * 32
    for candidate in candidates:
        histogram[candidate[0]] += 1
    total = len(candidates)
    threshold = None
    cumulative = 0
    for level in range(config.top + 1):
        cumulative += histogram[level]
        if 5 * cumulative >= total:
            threshold = level
            break
    short = threshold is None
    if short:
        threshold = config.top

    survivors = sorted(c for c in candidates if c[0] <= threshold)
    sent = survivors[:RESULT_LIMIT]
    beats = []
    for index, (level, rssi, offset, first, mask) in enumerate(sent):
        beats.append(Beat(offset, first, level, mask, rssi, index == len(sent) - 1, False, threshold, short))
    if not beats:
        beats.append(Beat(0, 0, 0, 1, 0, True, True, threshold, short))
    return PassResult(beats, threshold, short, total, len(survivors), map_updates, entry_updates, config)


class SreModel:
    def __init__(self, revision="base"):
        self.revision = revision
        self.changes = REVISION_CHANGES[revision]
        self.config_register = CONFIG_RESET
        self.thr_registers = [THR_RESET] * THR_WORDS
        self.irq_status = 0
        self.irq_enable = 0
        self.short_known = True
        self.status = (0, False, 0, 0)
        self.status_known = True
        self.fabric_releasing = False
        self.status_settling = False
        self.copy_in_flight = False
        self.pass_state = None
        self._clear_core()

    def _clear_core(self):
        self.table = [None] * TABLE_DEPTH
        self.next_entry = 0
        self.history_written = [False] * HISTORY_DEPTH
        self.history_codes = [[0] * SUBCHANNELS for _ in range(HISTORY_DEPTH)]
        self.open_slot = None
        self.sums = [[0] * SUBCHANNELS, [0] * SUBCHANNELS]
        self.counts = [[0] * SUBCHANNELS, [0] * SUBCHANNELS]
        self.snapshot = None
        self.sweeping = True
        self.record_measuring = False
        self.config_options = [self.fabric_config()]
        self.status_copy_known = False
        self.copy_bits_stale = False

    def fabric_config(self):
        return CoreConfig.from_registers(self.config_register, self.thr_registers)

    def core_config(self):
        if len(set(self.config_options)) != 1:
            return None
        return self.config_options[0]

    # resets and waits

    def core_reset(self):
        if self.status_settling:
            raise TimingHazard("core reset while a pass report crosses to the fabric side")
        if self.fabric_releasing:
            raise TimingHazard("core reset asks for a copy before the fabric reset is released")
        self.pass_state = None
        self._clear_core()
        self.copy_in_flight = True
        self.copy_bits_stale = True

    def fabric_reset(self):
        if self.copy_in_flight or not self.status_copy_known:
            raise TimingHazard("fabric reset while a configuration copy may be pending")
        if self.pass_state is not None and self.pass_state.copy_pending is not False:
            raise TimingHazard("fabric reset while a copy waits for the pass")
        if self.status_settling:
            raise TimingHazard("fabric reset while a pass report crosses to the fabric side")
        self.config_register = CONFIG_RESET
        self.thr_registers = [THR_RESET] * THR_WORDS
        self.irq_status = 0
        self.irq_enable = 0
        self.short_known = True
        self.status = (0, False, 0, 0)
        self.status_known = True
        self.fabric_releasing = True

    def wait(self, cycles):
        if cycles >= WAIT_RECORD:
            self.record_measuring = False
        if cycles >= WAIT_SWEEP:
            self.sweeping = False
            self.copy_bits_stale = False
        if cycles >= WAIT_STATUS:
            self.status_settling = False
        if cycles >= WAIT_FABRIC_RELEASE:
            self.fabric_releasing = False

    # demodulator side

    def slot(self, number):
        if self.sweeping:
            raise TimingHazard("slot strobe during the memory sweep")
        if self.record_measuring:
            raise TimingHazard("slot strobe while a control record is measured")
        if self.open_slot is None:
            action = None
            self.snapshot = ([0] * SUBCHANNELS, [0] * SUBCHANNELS)
        else:
            self.snapshot = (list(self.sums[1]), list(self.counts[1]))
            if number == (self.open_slot + 1) % SLOT_MODULUS:
                codes = [db_average(self.sums[0][s], self.counts[0][s]) for s in range(SUBCHANNELS)]
                action = ("write", self.open_slot % HISTORY_DEPTH, codes)
            else:
                action = ("clear",)
        if self.pass_state is not None:
            if action is None:
                raise TimingHazard("first strobe after a core reset during a pass")
            self.pass_state.held.append(action)
        elif action is not None:
            self._apply_history(action)
        self.open_slot = number
        self.sums = [[0] * SUBCHANNELS, [0] * SUBCHANNELS]
        self.counts = [[0] * SUBCHANNELS, [0] * SUBCHANNELS]

    def _apply_history(self, action):
        if action[0] == "write":
            self.history_written[action[1]] = True
            self.history_codes[action[1]] = action[2]
        else:
            self.history_written = [False] * HISTORY_DEPTH

    def estimate(self, kind, subchannel, i_lanes, q_lanes):
        if self.open_slot is None:
            return
        power = beat_power(i_lanes, q_lanes)
        self.sums[kind][subchannel] = min(MASK32, self.sums[kind][subchannel] + power)
        self.counts[kind][subchannel] = min(255, self.counts[kind][subchannel] + 1)

    def control(self, word):
        if self.snapshot is None:
            raise TimingHazard("control record before the first strobe after a core reset")
        self.record_measuring = True
        count = (word >> 21) & 31
        if count == 0:
            return None
        first = (word >> 16) & 31
        sums, counts = self.snapshot
        subchannels = range(first, min(SUBCHANNELS, first + count))
        total = min(MASK32, sum(sums[s] for s in subchannels))
        number = sum(counts[s] for s in subchannels)
        record = Reservation(word & 0xFFFF, first, count, (word >> 26) & 0x3FF, (word >> 36) & 7, db_average(total, number))
        self.table[self.next_entry] = record
        self.next_entry = (self.next_entry + 1) % TABLE_DEPTH
        return record

    # mac side

    def request(self, start, length, subchannels, priority, period, concurrent=False, abort_delay=None):
        if self.pass_state is not None:
            raise TimingHazard("request during a pass")
        if self.record_measuring:
            raise TimingHazard("request while a control record is measured")
        if abort_delay is not None:
            if self.status_settling and abort_delay < WAIT_STATUS:
                raise TimingHazard("abort while a pass report crosses to the fabric side")
            if self.fabric_releasing and abort_delay < WAIT_FABRIC_RELEASE:
                raise TimingHazard("abort asks for a copy before the fabric reset is released")
            self.status_settling = False
            self.fabric_releasing = False
            self.core_reset()
            return []
        self.sweeping = False
        self.copy_bits_stale = False
        # Revision eco3 takes a longer window as 256 slots. W = 0 needs no rule, since a window without slots has
        # no candidate and so gives one empty beat.
        if "eco3" in self.changes:
            length = min(length, WINDOW_LIMIT)
        results = []
        for config in dict.fromkeys(self.config_options):
            result = evaluate_pass(self.table, self.history_written, self.history_codes, self.open_slot,
                                   config, start, length, subchannels, priority, period, self.revision)
            if not any(result.same_stream(other) for other in results):
                results.append(result)
        copy_pending = None if self.copy_in_flight else False
        self.pass_state = PassState(results, copy_pending)
        if not concurrent:
            self.end_pass()
        return results

    def end_pass(self):
        state = self.pass_state
        if state is None:
            return
        self.pass_state = None
        if len(state.held) == 1:
            self._apply_history(state.held[0])
        elif len(state.held) > 1:
            self._apply_history(("clear",))
        if self.copy_in_flight or state.copy_pending:
            self.config_options = [self.fabric_config()]
        self.copy_in_flight = False
        summaries = {result.summary() for result in state.results}
        if len(summaries) == 1:
            self.status = summaries.pop()
            self.status_known = True
        else:
            self.status_known = False
        self.irq_status |= IRQ_DONE
        if "eco2" in self.changes:
            self._report_short(state.results)
        self.status_settling = True
        self.status_copy_known = True

    # revision eco2: sticky short-pass bit, set with the pass-done bit when the summary is short
    def irq_bits(self):
        return IRQ_DONE | IRQ_SHORT if "eco2" in self.changes else IRQ_DONE

    def _report_short(self, results):
        shorts = {result.short for result in results}
        if shorts == {True}:
            self.irq_status |= IRQ_SHORT
        elif len(shorts) > 1 and not self.irq_status & IRQ_SHORT:
            self.short_known = False

    def irq(self):
        if self.fabric_releasing:
            raise TimingHazard("irq checked before the fabric reset is released")
        if self.status_settling:
            raise TimingHazard("irq checked while a pass report crosses to the fabric side")
        if self.irq_status & self.irq_enable:
            return True
        if not self.short_known and self.irq_enable & IRQ_SHORT:
            return None
        return False

    # fabric side

    def poll(self):
        if self.pass_state is not None:
            raise TimingHazard("poll during a pass")
        if self.fabric_releasing:
            raise TimingHazard("poll before the fabric reset is released")
        if self.copy_bits_stale:
            raise TimingHazard("poll may see the copy bits of before the core reset")
        self.config_options = self.config_options[-1:]
        self.copy_in_flight = False
        self.status_copy_known = True

    def ahb_write(self, address, data):
        if self.fabric_releasing:
            raise TimingHazard("register access before the fabric reset is released")
        configuration = address == ADDRESS_CONFIG or ADDRESS_THR <= address < ADDRESS_THR + 4 * THR_WORDS
        if configuration and self.pass_state is not None:
            if self.pass_state.copy_pending is None:
                raise TimingHazard("configuration write during a pass that may hold a pending copy")
            if self.pass_state.copy_pending:
                self.end_pass()
        if address == ADDRESS_CONFIG:
            self.config_register = data & CONFIG_MASK
            if "eco3" in self.changes and self.config_register >> 8 > POOL_LIMIT:
                self.config_register = POOL_LIMIT << 8 | self.config_register & 31
        elif ADDRESS_THR <= address < ADDRESS_THR + 4 * THR_WORDS:
            self.thr_registers[(address - ADDRESS_THR) >> 2] = data & MASK32
        elif address == ADDRESS_IRQ_STATUS:
            if self.status_settling:
                raise TimingHazard("interrupt clear while a pass report crosses to the fabric side")
            self.irq_status &= ~(data & self.irq_bits())
            if data & self.irq_bits() & IRQ_SHORT:
                self.short_known = True
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & self.irq_bits()
        if not configuration:
            return
        if self.pass_state is not None:
            self.pass_state.copy_pending = True
            return
        # a write while a copy is pending ends only after that copy is taken
        if self.copy_in_flight:
            self.config_options = self.config_options[-1:]
        self.config_options.append(self.fabric_config())
        self.copy_in_flight = True
        self.status_copy_known = False

    def ahb_read(self, address):
        if self.fabric_releasing:
            raise TimingHazard("register access before the fabric reset is released")
        if self.status_settling and address in (ADDRESS_STATUS, ADDRESS_COUNTS, ADDRESS_IRQ_STATUS):
            raise TimingHazard("status read while a pass report crosses to the fabric side")
        if address == ADDRESS_ID:
            return ID_VALUE, MASK32
        if address == ADDRESS_CONFIG:
            return self.config_register, MASK32
        if address == ADDRESS_STATUS:
            return self._read_status()
        if address == ADDRESS_COUNTS:
            threshold, short, candidates, survivors = self.status
            mask = MASK32 if self.status_known else ~((0x3FFF << 16) | 0x3FFF) & MASK32
            return candidates | survivors << 16, mask
        if address == ADDRESS_IRQ_STATUS:
            return self.irq_status, MASK32 if self.short_known else MASK32 & ~IRQ_SHORT
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable, MASK32
        if ADDRESS_THR <= address < ADDRESS_THR + 4 * THR_WORDS:
            return self.thr_registers[(address - ADDRESS_THR) >> 2], MASK32
        return 0, MASK32

    def _read_status(self):
        threshold, short, candidates, survivors = self.status
        value = threshold | int(short) << 8
        mask = MASK32
        if not self.status_known:
            mask &= ~0x11F
        state = self.pass_state
        if state is not None and state.copy_pending:
            value |= 1 << 16
        elif (state is not None and state.copy_pending is None) or (state is None and not self.status_copy_known):
            mask &= ~(1 << 16)
        if state is not None or self.status_copy_known:
            value |= 1 << 24
        else:
            mask &= ~(1 << 24)
        return value, mask
