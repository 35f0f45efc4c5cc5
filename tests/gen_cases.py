#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from sre_model import (  # noqa: E402
    ADDRESS_CONFIG, ADDRESS_COUNTS, ADDRESS_ID, ADDRESS_IRQ_ENABLE, ADDRESS_IRQ_STATUS, ADDRESS_STATUS,
    ADDRESS_THR, MASK32, THR_WORDS, WAIT_FABRIC_RELEASE, WAIT_RECORD, WAIT_STATUS, WAIT_SWEEP,
    CoreConfig, SreModel, control_word, count_updates, db_code,
)
from sre_model import IRQ_DONE, IRQ_SHORT  # noqa: E402

OP_AHB_WRITE = 0x01
OP_AHB_READ = 0x02
OP_SLOT = 0x03
OP_EST = 0x04
OP_CTRL = 0x05
OP_REQ = 0x06
OP_BEAT = 0x07
OP_ALT = 0x08
OP_WAIT = 0x09
OP_CORE_RESET = 0x0A
OP_FABRIC_RESET = 0x0B
OP_POLL = 0x0C
OP_FIGURE = 0x0D
OP_MIDPASS = 0x0E
OP_END_MIDPASS = 0x0F
OP_IRQ = 0x10
OP_END = 0xFF

LANE_MAX = 2047
STATUS_ADDRESSES = (ADDRESS_STATUS, ADDRESS_COUNTS, ADDRESS_IRQ_STATUS)

# rough core cycles per event, used only for the printed estimate
CYCLES_AHB = 25
CYCLES_RECORD = 40
CYCLES_SLOT_SPACING = 64


def pack_lanes(values):
    packed = 0
    for lane, value in enumerate(values):
        packed |= (value & 0xFFF) << (12 * lane)
    return packed


def unpack_lanes(packed):
    values = []
    for lane in range(8):
        value = (packed >> (12 * lane)) & 0xFFF
        values.append(value - 4096 if value & 0x800 else value)
    return values


def power_for_code(code):
    low = 0
    high = 8 * LANE_MAX * LANE_MAX
    while low < high:
        middle = (low + high) // 2
        if db_code(middle) >= code:
            high = middle
        else:
            low = middle + 1
    if db_code(low) != code:
        raise ValueError(f"no single-beat power has code {code}")
    return low


def lanes_for_power(power, rng):
    values = []
    remaining = power
    while remaining > 0:
        value = min(LANE_MAX, math.isqrt(remaining))
        values.append(value)
        remaining -= value * value
    if len(values) > 16:
        raise ValueError(f"power {power} needs more than 16 lanes")
    values += [0] * (16 - len(values))
    rng.shuffle(values)
    values = [-value if rng.random() < 0.5 else value for value in values]
    return values[:8], values[8:]


def random_lanes(rng, amplitude):
    values = [rng.randint(-amplitude, amplitude) for _ in range(16)]
    values = [max(-2048, min(LANE_MAX, value)) for value in values]
    return values[:8], values[8:]


def threshold_words(rows):
    words = []
    for row in rows:
        for half in range(2):
            word = 0
            for byte in range(4):
                word |= (row[4 * half + byte] & 0xFF) << (8 * byte)
            words.append(word)
    return words


class Case:
    def __init__(self, name, seed, revision="base"):
        self.name = name
        self.rng = random.Random(seed)
        self.model = SreModel(revision)
        self.lines = []
        self.cycles = 0
        self.last_strobe = -CYCLES_SLOT_SPACING
        self.requests = []
        self.in_midpass = False

    # encoding

    def emit(self, value):
        self.lines.append(f"{value & (2 ** 64 - 1):016x}")

    def event(self, op, fields=0):
        self.emit(op << 56 | fields)

    def comment(self, text):
        self.lines.append(f"// {text}")

    # waits the model asks for

    def wait(self, cycles):
        self.event(OP_WAIT, cycles & MASK32)
        self.model.wait(cycles)
        self.cycles += cycles

    def settle_record(self):
        if self.model.record_measuring:
            self.wait(WAIT_RECORD)

    def settle_status(self):
        if self.model.status_settling:
            self.wait(WAIT_STATUS)

    def settle_fabric(self):
        if self.model.fabric_releasing:
            self.wait(WAIT_FABRIC_RELEASE)

    # register interface

    def write(self, address, data):
        self.settle_fabric()
        if address == ADDRESS_IRQ_STATUS:
            self.settle_status()
        self.event(OP_AHB_WRITE, (address & 0xFFF) << 32 | (data & MASK32))
        self.model.ahb_write(address, data)
        self.cycles += CYCLES_AHB

    def read(self, address):
        self.settle_fabric()
        if address in STATUS_ADDRESSES:
            self.settle_status()
        value, mask = self.model.ahb_read(address)
        self.event(OP_AHB_READ, (address & 0xFFF) << 32 | value)
        self.emit(mask)
        self.cycles += CYCLES_AHB
        return value

    def write_config(self, top, pool):
        self.write(ADDRESS_CONFIG, pool << 8 | top)

    def write_thresholds(self, rows):
        for index, word in enumerate(threshold_words(rows)):
            self.write(ADDRESS_THR + 4 * index, word)

    def poll(self):
        self.settle_fabric()
        if self.model.copy_bits_stale:
            self.wait(WAIT_SWEEP)
        self.event(OP_POLL)
        self.model.poll()
        self.cycles += 4 * CYCLES_AHB

    def read_summary(self):
        self.read(ADDRESS_STATUS)
        self.read(ADDRESS_COUNTS)
        self.read(ADDRESS_IRQ_STATUS)

    def check_irq(self):
        self.settle_fabric()
        self.settle_status()
        level = self.model.irq()
        if level is None:
            raise ValueError("irq level left open by the model")
        self.event(OP_IRQ, int(level))
        self.cycles += CYCLES_AHB

    # demodulator interface

    def slot(self, number):
        self.settle_record()
        if self.model.sweeping:
            self.wait(WAIT_SWEEP)
        self.event(OP_SLOT, number & 0xFFFF)
        self.model.slot(number & 0xFFFF)
        self.cycles = max(self.cycles + 1, self.last_strobe + CYCLES_SLOT_SPACING)
        self.last_strobe = self.cycles

    def estimate(self, kind, subchannel, i_lanes, q_lanes):
        i_word = pack_lanes(i_lanes)
        q_word = pack_lanes(q_lanes)
        self.event(OP_EST, kind << 8 | subchannel)
        self.emit(i_word & (2 ** 64 - 1))
        self.emit((q_word & MASK32) << 32 | i_word >> 64)
        self.emit(q_word >> 32)
        self.model.estimate(kind, subchannel, i_lanes, q_lanes)
        self.cycles += 1

    def estimate_code(self, kind, subchannel, code):
        i_lanes, q_lanes = lanes_for_power(power_for_code(code), self.rng)
        self.estimate(kind, subchannel, i_lanes, q_lanes)

    def estimate_random(self, kind, subchannel, low_code, high_code):
        amplitude = int(round(10 ** (self.rng.uniform(low_code, high_code) / 20) / math.sqrt(16 / 3)))
        self.estimate(kind, subchannel, *random_lanes(self.rng, max(1, min(LANE_MAX, amplitude))))

    def control(self, slot, first, count, period, priority):
        self.event(OP_CTRL)
        word = control_word(slot, first, count, period, priority) | self.rng.getrandbits(25) << 39
        self.emit(word)
        self.cycles += CYCLES_RECORD
        return self.model.control(word)

    # mac interface

    def request(self, start, length, subchannels, priority, period, concurrent=False, figure=None, abort_delay=None):
        self.settle_record()
        if abort_delay is not None:
            if self.model.status_settling:
                self.wait(WAIT_STATUS)
            self.settle_fabric()
        if figure is not None:
            self.event(OP_FIGURE, figure)
        fields = (start & 0xFFFF) | (length & 0x1FF) << 16 | (subchannels & 31) << 25 | (priority & 7) << 30
        fields |= (period & 0x3FF) << 33
        if abort_delay is not None:
            fields |= 1 << 43 | (abort_delay & 0xFFF) << 44
        self.event(OP_REQ, fields)
        results = self.model.request(start & 0xFFFF, length, subchannels, priority, period, concurrent, abort_delay)
        for index, result in enumerate(results):
            if index:
                self.event(OP_ALT)
            for beat in result.beats:
                self.event(OP_BEAT, beat.offset | beat.subchannel << 8 | beat.level << 13 | beat.priorities << 18
                           | beat.rssi << 26 | int(beat.last) << 39 | int(beat.empty) << 40 | beat.threshold << 41
                           | int(beat.short) << 46)
        if abort_delay is not None:
            self.cycles += abort_delay + WAIT_SWEEP
        else:
            self.cycles += min(3072, 300 + 4 * length + len(results[0].beats))
        self.requests.append((start, length, subchannels, priority, period, abort_delay, results))
        return results

    def midpass(self, delay):
        self.event(OP_MIDPASS, delay & 0xFFFF)
        self.in_midpass = True

    def end_midpass(self):
        self.event(OP_END_MIDPASS)
        self.model.end_pass()
        self.in_midpass = False

    def core_reset(self, length=8):
        self.settle_status()
        self.settle_fabric()
        self.event(OP_CORE_RESET, length)
        self.model.core_reset()
        self.cycles += length

    def fabric_reset(self, length=8):
        self.settle_status()
        self.event(OP_FABRIC_RESET, length)
        self.model.fabric_reset()
        self.cycles += 5 * length

    def finish(self, directory):
        self.event(OP_END)
        path = Path(directory) / f"{self.name}.hex"
        path.write_text("\n".join(self.lines) + "\n")
        return path

    def data_lines(self):
        return sum(1 for line in self.lines if not line.startswith("//"))


# shared scenario pieces

def tilted_rows(base, step=2):
    return [[max(0, min(255, base + step * q + p - 7)) for q in range(8)] for p in range(8)]


def flat_rows(value):
    return [[value] * 8 for _ in range(8)]


def full_slot(case, number, pool, low_code=20, high_code=70):
    case.slot(number)
    for subchannel in range(pool):
        case.estimate_random(1, subchannel, low_code, high_code)
        case.estimate_random(0, subchannel, low_code - 5, high_code - 20)


def pick_period(rng):
    return rng.choices((20, 50, 100, 200, 500, 1000, 0), weights=(6, 10, 30, 14, 10, 10, 20))[0]


def tune_rows(case, start, length, priority, target):
    best = None
    for base, step in ((base, step) for base in range(0, 120) for step in (1, 2, 3)):
        rows = tilted_rows(base, step)
        config = CoreConfig.from_registers(case.model.config_register, threshold_words(rows))
        updates = count_updates(case.model.table, config, start, length, priority)
        if best is None or abs(updates - target) < abs(best[1] - target):
            best = (rows, updates)
    return best


def measured_workload(case, pool, figure, second):
    rng = case.rng
    case.write_config(31, pool)
    case.poll()
    first_slot = 20000
    slots = 64
    records_per_slot = 2048 // slots
    window = first_slot + slots + 4
    case.comment(f"{slots} slots of estimates with {records_per_slot} control records each")
    for index in range(slots):
        full_slot(case, first_slot + index, pool)
        if index == 0:
            continue
        for _ in range(records_per_slot):
            count = rng.randint(1, min(4, pool))
            first = rng.randint(0, pool - count)
            case.control(window - rng.randint(1, 1000), first, count, pick_period(rng), rng.randint(0, 7))
    case.slot(first_slot + slots)
    for _ in range(records_per_slot):
        count = rng.randint(1, min(4, pool))
        first = rng.randint(0, pool - count)
        case.control(window - rng.randint(1, 1000), first, count, pick_period(rng), rng.randint(0, 7))
    rows, updates = tune_rows(case, window, 256, 3, 3000)
    case.comment(f"thresholds for about 3000 map updates ({updates})")
    case.write_thresholds(rows)
    case.poll()
    case.comment("measured request")
    case.request(window, 256, 1, 3, 100, figure=figure)
    case.comment("second request")
    case.request(window + 2, second[0], second[1], second[2], second[3])
    case.read_summary()
    return updates


# cases

def lane_position(lane, position):
    # a lane reads table bank lane, then bank lane + 4, one entry a cycle
    return 8 * (position % 256) + lane + 4 * (position // 256)


def contended_record(case, start, bank):
    # With one subchannel and period 16, every occurrence falls on the same map bank, since the bank is the
    # subchannel group plus bits 3:1 of the offset.
    rng = case.rng
    subchannel = rng.randrange(27)
    offset = 2 * ((bank - (subchannel >> 2)) % 8) + rng.randrange(2)
    distance = 16 * rng.randint(8, 60) + (16 - offset) % 16
    return (start - distance, subchannel, 1, 16, rng.randrange(7))


def bank_contention(case):
    rng = case.rng
    start = 20100
    # level 0 for priority 7, the records that take no part
    rows = flat_rows(30)
    rows[3][7] = 255
    case.write_thresholds(rows)
    case.poll()
    case.slot(20065)
    for subchannel in range(27):
        case.estimate_code(1, subchannel, rng.randint(40, 70))
    case.slot(20066)

    table = [None] * 2048
    records = 47
    for lane in range(4):
        for index in range(records):
            bank = 0 if lane == 0 or index == 0 else 2 * lane
            table[lane_position(lane, index * 512 // records)] = contended_record(case, start, bank)
    case.comment("2048 records, lane 0 on map bank 0, lanes 1 to 3 on it once and then on banks 2, 4 and 6")
    for entry in table:
        if entry is None:
            count = rng.randint(1, 4)
            entry = (start - rng.randint(1, 1000), rng.randint(0, 27 - count), count, pick_period(rng), 7)
        case.control(*entry)

    # Each step of 2 slots in the window start moves every update one bank down.
    for step in range(8):
        case.comment(f"map bank {(8 - step) % 8} held by lane 0")
        case.request(start + 2 * step, 256, 1, 3, 100, figure=2)
    case.read_summary()


def case_workload(case):
    updates = measured_workload(case, 27, 0, (100, 4, 6, 20))
    bank_contention(case)
    return updates


def case_narrow(case):
    return measured_workload(case, 4, 1, (256, 2, 1, 50))


def case_reset_core(case):
    rng = case.rng
    case.write_thresholds(flat_rows(30))
    case.poll()

    case.comment("traffic before the first core reset")
    for number in range(100, 106):
        full_slot(case, number, 27)
        for _ in range(8):
            count = rng.randint(1, 4)
            case.control(260 - rng.randint(1, 200), rng.randint(0, 27 - count), count,
                         rng.choice((20, 50, 100)), rng.randint(0, 7))
    case.slot(106)
    case.request(260, 256, 1, 2, 100)
    case.read_summary()
    case.write(ADDRESS_IRQ_STATUS, 1)

    case.comment("core reset in the middle of a pass, then a request right after the sweep")
    case.request(260, 256, 1, 2, 100, abort_delay=100)
    case.request(260, 256, 2, 2, 100)
    case.read_summary()
    case.write(ADDRESS_IRQ_STATUS, 1)

    case.comment("core reset released in the middle of slot 301")
    full_slot(case, 300, 27)
    case.slot(301)
    for subchannel in range(27):
        case.estimate_code(0, subchannel, 66)
        case.estimate_code(1, subchannel, 66)
    case.read(ADDRESS_IRQ_STATUS)
    case.core_reset(8)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_COUNTS)
    case.read(ADDRESS_IRQ_STATUS)
    case.read(ADDRESS_THR)
    for subchannel in range(27):
        case.estimate_code(0, subchannel, 72)
        case.estimate_code(1, subchannel, 72)
    case.slot(302)

    case.comment("record 0 after the reset sees the zero snapshot of the partial slot")
    case.control(303, 0, 27, 1, 0)
    for subchannel in range(27):
        case.estimate_code(0, subchannel, 20 + subchannel)
        case.estimate_code(1, subchannel, 50 + subchannel % 8)
    case.slot(303)
    case.comment("records 1 to 5")
    for index in range(1, 6):
        case.control(304 - index, 4 * index, 3, 7 + index, index)
    case.request(304, 64, 27, 4, 0)
    case.request(304 + 3 * 800, 32, 27, 4, 3)

    case.comment("records 6 to 2047 without reservation")
    for index in range(6, 2048):
        count = rng.randint(1, 4)
        case.control(rng.randint(0, 65535), rng.randint(0, 27 - count), count, 0, rng.randint(0, 7))
        if index in (700, 1400):
            case.slot(304 if index == 700 else 305)
            for subchannel in range(27):
                case.estimate_code(0, subchannel, 30 + (index // 20 + 3 * subchannel) % 40)
    case.slot(306)
    case.comment("records 2048 and 2049 replace records 0 and 1")
    case.control(302, 2, 2, 5, 7)
    case.control(301, 10, 2, 6, 6)
    case.request(307, 64, 27, 4, 0)
    case.request(307, 64, 3, 0, 0)
    case.comment("history: slots 302 to 305 written, 300 and the partial 301 not")
    case.request(307 + 3 * 800, 64, 27, 4, 3)
    case.request(307 + 3 * 800, 64, 1, 4, 3)
    case.read_summary()


def case_config(case):
    rng = case.rng
    case.write_config(31, 27)
    case.write_thresholds(tilted_rows(30))
    case.poll()
    for number in range(400, 410):
        full_slot(case, number, 27)
        for _ in range(15):
            count = rng.randint(1, 4)
            case.control(530 - rng.randint(1, 300), rng.randint(0, 27 - count), count,
                         rng.choice((20, 50, 100, 200)), rng.randint(0, 7))
    case.slot(410)

    case.comment("threshold write during a pass")
    case.request(530, 256, 1, 1, 100, concurrent=True)
    case.midpass(64)
    case.write(ADDRESS_THR + 8, 0x16141210)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_THR + 8)
    case.end_midpass()
    case.request(530, 256, 1, 1, 100)
    case.read_summary()
    case.request(530, 64, 14, 1, 100)

    case.comment("threshold write at request time")
    case.write(ADDRESS_THR + 12, 0x20201E1C)
    case.request(530, 64, 14, 1, 100)
    case.poll()
    case.comment("pool size write at request time")
    case.write_config(31, 20)
    case.request(530, 128, 6, 1, 100)
    case.poll()
    case.read(ADDRESS_STATUS)

    case.comment("two writes during a pass, the second held until the copy")
    case.wait(WAIT_STATUS)
    case.request(530, 256, 1, 1, 100, concurrent=True)
    case.midpass(32)
    case.write_config(31, 24)
    case.write(ADDRESS_THR + 8, 0x16161616)
    case.end_midpass()
    case.poll()
    case.read(ADDRESS_CONFIG)
    case.read(ADDRESS_STATUS)
    case.request(530, 64, 14, 1, 100)
    case.read_summary()

    case.comment("interrupt registers")
    case.write(ADDRESS_IRQ_ENABLE, 1)
    case.read(ADDRESS_IRQ_ENABLE)
    case.write(ADDRESS_IRQ_STATUS, 0)
    case.read(ADDRESS_IRQ_STATUS)
    case.write(ADDRESS_IRQ_STATUS, 1)
    case.read(ADDRESS_IRQ_STATUS)
    case.write(ADDRESS_IRQ_ENABLE, 0xFFFFFFFE)
    case.read(ADDRESS_IRQ_ENABLE)
    case.write(ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(ADDRESS_IRQ_ENABLE)
    case.comment("read-only and unlisted addresses")
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNTS, 0x018, 0x020, 0x03C, 0x080, 0xFFC):
        case.write(address, 0xA5A5A5A5)
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNTS, 0x018, 0x020, 0x03C, 0x080, 0xFFC):
        case.read(address)
    case.write(ADDRESS_CONFIG, 0xFFFFE0E0 | 24 << 8 | 30)
    case.read(ADDRESS_CONFIG)
    case.poll()

    case.comment("fabric reset alone during estimate and record traffic")
    case.slot(411)
    for subchannel in range(0, 27, 3):
        case.estimate_random(1, subchannel, 30, 60)
    case.fabric_reset(8)
    for subchannel in range(1, 27, 3):
        case.estimate_random(1, subchannel, 30, 60)
    for address in (ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_COUNTS, ADDRESS_IRQ_STATUS,
                    ADDRESS_IRQ_ENABLE):
        case.read(address)
    for index in range(THR_WORDS):
        case.read(ADDRESS_THR + 4 * index)
    case.slot(412)
    for _ in range(10):
        count = rng.randint(1, 4)
        case.control(530 - rng.randint(1, 100), rng.randint(0, 27 - count), count, 50, rng.randint(0, 7))
    case.comment("the core keeps its copy")
    case.request(530, 64, 14, 1, 100)
    case.read_summary()
    case.write(ADDRESS_IRQ_ENABLE, 1)
    case.request(530, 64, 6, 5, 50)
    case.comment("the next threshold write copies every register")
    case.write(ADDRESS_THR + 8, 0x14141414)
    case.poll()
    case.request(530, 64, 14, 1, 100)
    case.read_summary()
    case.write(ADDRESS_IRQ_STATUS, 1)

    case.comment("fabric reset during a pass")
    case.wait(WAIT_STATUS)
    case.request(530, 256, 1, 1, 100, concurrent=True)
    case.midpass(40)
    case.fabric_reset(16)
    case.read(ADDRESS_IRQ_ENABLE)
    case.read(ADDRESS_CONFIG)
    case.end_midpass()
    case.read_summary()
    case.read(ADDRESS_IRQ_ENABLE)

    case.comment("a core reset keeps the fabric registers and copies them")
    case.write_thresholds(tilted_rows(36))
    case.write_config(31, 20)
    case.poll()
    case.core_reset(8)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_COUNTS)
    case.read(ADDRESS_IRQ_STATUS)
    case.read(ADDRESS_CONFIG)
    case.read(ADDRESS_THR + 28)
    full_slot(case, 500, 27)
    full_slot(case, 501, 27)
    for _ in range(20):
        count = rng.randint(1, 4)
        case.control(530 - rng.randint(1, 100), rng.randint(0, 27 - count), count, 20, rng.randint(0, 7))
    full_slot(case, 502, 27)
    case.request(530, 128, 8, 6, 20)
    case.poll()
    case.read_summary()

    case.comment("fabric reset then core reset: the core takes the reset values")
    case.fabric_reset(8)
    case.core_reset(8)
    full_slot(case, 503, 27)
    full_slot(case, 504, 27)
    for _ in range(20):
        count = rng.randint(1, 4)
        case.control(530 - rng.randint(1, 100), rng.randint(0, 27 - count), count, 20, rng.randint(0, 7))
    full_slot(case, 505, 27)
    case.request(530, 64, 1, 6, 20)
    case.poll()
    case.read_summary()


def case_empty(case):
    case.write_config(2, 6)
    case.write_thresholds(flat_rows(20))
    case.poll()
    case.slot(600)
    for subchannel in range(6):
        case.estimate_code(1, subchannel, 32 + subchannel)
    case.slot(601)
    case.comment("every candidate at level 4 or more, top level 2")
    case.control(700, 0, 6, 1, 3)
    case.control(650, 2, 2, 7, 5)
    case.request(701, 16, 2, 0, 0)
    case.read_summary()
    case.comment("no candidate: L above N, L of 0")
    case.request(701, 16, 7, 0, 0)
    case.read_summary()
    case.request(701, 16, 0, 0, 100)
    case.read_summary()
    case.comment("window of one slot")
    case.request(701, 1, 1, 0, 0)
    case.read_summary()

    case.comment("level boundaries at excesses of 0, 1, 3 and 4 dB")
    case.write_config(31, 20)
    case.write_thresholds(flat_rows(40))
    case.poll()
    for excess, subchannel in ((0, 0), (1, 1), (3, 2), (4, 3)):
        case.estimate_code(1, subchannel, 40 + excess)
    for subchannel in range(4, 20):
        case.estimate_code(1, subchannel, 58)
    case.slot(602)
    for subchannel in range(4):
        case.control(3999, subchannel, 1, 1, subchannel)
    case.control(3990, 4, 16, 1, 6)
    case.request(4000, 1, 1, 7, 0)
    case.read_summary()
    case.request(4000, 3, 1, 7, 0)
    case.read_summary()
    case.comment("top level 0 with every candidate above it")
    case.write_config(0, 20)
    case.poll()
    case.request(4000, 2, 2, 7, 0)
    case.read_summary()


def history_slot(case, number):
    case.slot(number)
    for subchannel in range(4):
        case.estimate_code(0, subchannel, 10 + (number * (subchannel + 3) + 7 * subchannel) % 60)


def case_history(case):
    case.write_config(31, 27)
    case.poll()
    case.comment("530 continuous slots of RSSI history")
    first = 65000
    for index in range(530):
        history_slot(case, first + index)
    now = (first + 529) % 65536
    case.slot((now + 1) % 65536)
    now = (now + 1) % 65536

    case.comment("period 600: ages up to 512 are used, 513 is not")
    case.request(now + 56, 64, 27, 0, 600)
    case.comment("period 20: four samples, average rounded down")
    case.request(now + 3, 64, 27, 0, 20)
    case.request(now + 3, 64, 1, 0, 20)
    case.comment("period 0: no samples")
    case.request(now + 3, 40, 2, 0, 0)
    case.comment("window before the open slot")
    case.request(now - 40, 64, 27, 0, 7)

    case.comment("one strobe during a pass: written after it, seen by the next pass")
    case.request(now + 1, 256, 1, 0, 20, concurrent=True)
    case.midpass(32)
    for subchannel in range(27):
        case.estimate_code(0, subchannel, 74 - subchannel)
    now = (now + 1) % 65536
    case.slot(now)
    case.end_midpass()
    case.request(now + 1, 64, 27, 0, 20)
    case.request(now + 1, 64, 27, 0, 1)

    case.comment("two strobes during a pass: the history is cleared")
    history_slot(case, (now + 1) % 65536)
    now = (now + 1) % 65536
    case.request(now + 1, 256, 1, 0, 20, concurrent=True)
    case.midpass(16)
    history_slot(case, (now + 1) % 65536)
    history_slot(case, (now + 2) % 65536)
    now = (now + 2) % 65536
    case.end_midpass()
    case.request(now + 1, 64, 27, 0, 20)
    history_slot(case, (now + 1) % 65536)
    history_slot(case, (now + 2) % 65536)
    now = (now + 2) % 65536
    case.request(now + 1, 64, 27, 0, 1)

    case.comment("slot number discontinuity: the history is cleared")
    for _ in range(3):
        history_slot(case, (now + 1) % 65536)
        now = (now + 1) % 65536
    history_slot(case, (now + 100) % 65536)
    now = (now + 100) % 65536
    case.request(now + 1, 64, 27, 0, 5)
    history_slot(case, (now + 1) % 65536)
    history_slot(case, (now + 2) % 65536)
    now = (now + 2) % 65536
    case.request(now + 1, 64, 27, 0, 5)

    case.comment("discontinuity during a pass: cleared when the pass ends")
    case.request(now + 1, 256, 1, 0, 20, concurrent=True)
    case.midpass(24)
    history_slot(case, (now + 9) % 65536)
    now = (now + 9) % 65536
    case.end_midpass()
    case.request(now + 1, 64, 27, 0, 5)
    case.read_summary()


def case_merge(case):
    rng = case.rng
    case.write_config(31, 8)
    rows = flat_rows(30)
    rows[5] = [24 + 2 * q for q in range(8)]
    case.write_thresholds(rows)
    case.poll()

    case.slot(800)
    for subchannel in range(8):
        case.estimate_code(1, subchannel, 38)
    case.slot(801)
    case.comment("level 3 everywhere, ties from many records back to back")
    case.control(900, 0, 8, 1, 2)
    for _ in range(40):
        count = rng.randint(1, 3)
        case.control(900 - rng.randint(0, 7), rng.randint(0, 8 - count), count, rng.choice((1, 2, 4)),
                     rng.randint(0, 7))
    for subchannel in range(8):
        case.estimate_code(1, subchannel, 34)
    case.slot(802)
    case.comment("lower levels on the same entries change nothing")
    for _ in range(24):
        count = rng.randint(1, 3)
        case.control(900 - rng.randint(0, 7), rng.randint(0, 8 - count), count, rng.choice((1, 2, 4)),
                     rng.randint(0, 7))
    case.request(901, 8, 1, 4, 0)
    case.request(901, 8, 2, 4, 0)
    case.comment("tilted thresholds: levels differ by record priority")
    case.request(901, 8, 1, 5, 0)
    case.request(901, 8, 3, 5, 0)

    case.comment("equal highest levels inside a candidate")
    case.write_thresholds(flat_rows(30))
    case.poll()
    levels = {1: (45, 3), 2: (45, 1), 4: (45, 6), 7: (45, 0), 0: (33, 4), 3: (36, 5), 5: (39, 2), 6: (33, 7)}
    for subchannel, (code, _) in sorted(levels.items()):
        case.estimate_code(1, subchannel, code)
    case.slot(803)
    for subchannel, (_, priority) in sorted(levels.items()):
        case.control(2990, subchannel, 1, 1, priority)
    case.control(2995, 3, 2, 1, 4)
    case.request(3000, 8, 3, 0, 0)
    case.request(3000, 10, 2, 0, 0)
    case.read_summary()

    case.comment("many records on one entry with rising and falling levels")
    for subchannel in range(8):
        case.estimate_code(1, subchannel, 31 + 3 * subchannel)
    case.slot(804)
    for index in range(64):
        case.control(4990 - index % 4, rng.randint(0, 7), 1, 1 + index % 2, index % 8)
    case.request(5000, 4, 1, 0, 0)
    case.request(5000, 8, 2, 3, 0)
    case.read_summary()


def random_record(case, base):
    rng = case.rng
    count = rng.choice((0, 1, 1, 2, 3, 4, 6, 27))
    period = rng.choice((0, 1, 3, 20, 50, 100, 600, 1023, rng.randint(1, 1023)))
    case.control((base - rng.randint(0, 2100)) % 65536, rng.randint(0, 31), count, period, rng.randint(0, 7))


def random_scenario(case, actions):
    rng = case.rng
    pool = rng.randint(4, 27)
    case.write_config(rng.choice((31, 31, 31, rng.randint(0, 31))), pool)
    case.write_thresholds([[rng.randint(15, 60) for _ in range(8)] for _ in range(8)])
    case.poll()
    slot_number = rng.randint(0, 65535)
    base = (slot_number + 1500) % 65536

    def open_slot(number):
        case.slot(number)
        for subchannel in range(32):
            if rng.random() < 0.8:
                case.estimate_random(0, subchannel, 15, 60)
            if rng.random() < 0.6:
                case.estimate_random(1, subchannel, 20, 75)

    open_slot(slot_number)
    for _ in range(actions):
        choice = rng.random()
        if choice < 0.25:
            if rng.random() < 0.05:
                slot_number = rng.randint(0, 65535)
            else:
                slot_number = (slot_number + 1) % 65536
            open_slot(slot_number)
        elif choice < 0.47:
            for _ in range(rng.randint(1, 12)):
                random_record(case, base)
        elif choice < 0.69:
            pool = case.model.core_config().pool if case.model.core_config() else pool
            length = rng.choice((1, 2, 17, 64, 100, 256, rng.randint(1, 256)))
            subchannels = rng.choice((0, 1, 1, 2, 3, pool, pool + 1, rng.randint(1, 27)))
            period = rng.choice((0, 1, 5, 20, 100, 600, rng.randint(1, 1023)))
            start = (base + rng.randint(-20, 40)) % 65536
            case.request(start, length, subchannels, rng.randint(0, 7), period)
            if rng.random() < 0.5:
                case.read_summary()
        elif choice < 0.77:
            config_pool = rng.randint(4, 27)
            case.write(ADDRESS_THR + 4 * rng.randint(0, 15), rng.getrandbits(32) & 0x3F3F3F3F | 0x0A0A0A0A)
            case.write_config(rng.choice((31, 31, rng.randint(0, 31))), config_pool)
            if rng.random() < 0.5:
                case.request(base, 64, rng.randint(1, 4), rng.randint(0, 7), 20)
            case.poll()
            pool = config_pool
        elif choice < 0.82:
            case.core_reset(rng.randint(8, 20))
            slot_number = rng.randint(0, 65535)
            open_slot(slot_number)
            case.poll()
        elif choice < 0.86:
            case.fabric_reset(rng.randint(8, 20))
            for address in (ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_THR):
                case.read(address)
        elif choice < 0.93:
            if pool < 16:
                pool = rng.randint(16, 27)
                case.write_config(31, pool)
                case.poll()
            case.wait(WAIT_STATUS)
            case.request(base, 256, 1, rng.randint(0, 7), rng.choice((20, 100)), concurrent=True)
            case.midpass(rng.randint(16, 64))
            content = rng.randint(0, 2)
            if content == 0:
                slot_number = (slot_number + 1) % 65536
                open_slot(slot_number)
            elif content == 1:
                random_record(case, base)
            else:
                case.write(ADDRESS_THR + 4 * rng.randint(0, 15), rng.getrandbits(32) & 0x3F3F3F3F | 0x0A0A0A0A)
                case.read(ADDRESS_STATUS)
            case.end_midpass()
            case.poll()
        else:
            case.read(rng.choice((ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_COUNTS,
                                  ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE, ADDRESS_THR + 4 * rng.randint(0, 15))))
    case.request(base, 256, 2, 0, 100)
    case.read_summary()


def case_random1(case):
    random_scenario(case, 80)


def case_random2(case):
    random_scenario(case, 80)


# revision eco1: directed tests of the tie-break at one map entry

# Each pass reads a window of 16 slots on a pool of 4 subchannels, so its 64 candidates are exactly the map entries
# of subchannel group 0 at offsets 0 to 15: offset o sits in map bank o div 2, half o mod 2, and the subchannel
# picks the byte. Every entry ends at level 3, so k is 3 and every candidate is sent with its priority.
TIE_START = 30000
TIE_PASS_STRIDE = 4096
TIE_WINDOW = 16
TIE_POOL = 4
TIE_PERIOD = 64
TIE_RSRP = 40
TABLE_WORDS = 256

# request priority 6 puts record priority 0 one level lower (2) than the others (3); request priority 2 gives
# every record priority level 3
TIE_LEVEL_REQUEST = 6
TIE_EQUAL_REQUEST = 2
TIE_THRESHOLD = 31
TIE_LOWER_THRESHOLD = 34

# equal-level pairs (lower priority, higher priority), picked by bank and half
TIE_PAIRS = {
    TIE_LEVEL_REQUEST: ((5, 2), (4, 3), (7, 6), (6, 5), (3, 1), (7, 4), (2, 1), (6, 2)),
    TIE_EQUAL_REQUEST: ((4, 0), (1, 0), (7, 0), (5, 3), (6, 4), (3, 2), (7, 5), (2, 0)),
}

# the spacing passes: request priority, then the (scenario, spacing) of bytes 0 to 3 before the rotation by bank.
# "higher second" is the one order in which the revision differs from the base. Each of its spacings stands once at
# every byte position, which with the rotation reaches every (bank, half, byte).
TIE_SPACING_PASSES = (
    (TIE_LEVEL_REQUEST, (("higher level first", 1), ("higher level first", 2), ("higher level first", 3),
                         ("lower level first", 1))),
    (TIE_LEVEL_REQUEST, (("lower level first", 2), ("lower level first", 3), ("higher second", 1),
                         ("lower second", 1))),
    (TIE_EQUAL_REQUEST, (("higher second", 2), ("higher second", 3), ("lower second", 2), ("lower second", 3))),
    (TIE_EQUAL_REQUEST, (("equal", 1), ("equal", 2), ("equal", 3), ("higher second", 1))),
    (TIE_LEVEL_REQUEST, (("higher second", 1), ("higher second", 2), ("higher second", 3), ("higher second", 2))),
    (TIE_EQUAL_REQUEST, (("higher second", 3), ("higher second", 1), ("higher second", 2), ("higher second", 3))),
)

# the crossbar pass: per bank, the two lanes (X, Y) of its pair reach one entry (half, byte) in the same cycle with
# the priorities given as (X, Y). A lone update of priority 0 (level 2) from one lane first sets the bank's
# round-robin pointer, so that X is served first in the first group and Y in the second.
TIE_CROSSBAR_EVENTS = (
    ("alone", "Y", (1, 3), 0),
    ("both", (0, 0), (5, 2)),
    ("both", (0, 1), (2, 5)),
    ("both", (1, 0), (7, 0)),
    ("alone", "X", (1, 3), 0),
    ("both", (0, 2), (2, 5)),
    ("both", (0, 3), (5, 2)),
    ("both", (1, 1), (0, 7)),
    ("both", (1, 2), (4, 4)),
    ("both", (1, 3), (1, 3)),
)


def tie_priorities(scenario, request, bank, half):
    lower, higher = TIE_PAIRS[request][(bank + 3 * half) % 8]
    if scenario == "higher level first":
        return 7, 0
    if scenario == "lower level first":
        return 0, 7
    if scenario == "higher second":
        return lower, higher
    if scenario == "lower second":
        return higher, lower
    return ((bank + 5 * half) % 8,) * 2


# Lane l reads table bank l and then bank l + 4, a word a cycle, so the record at table index n is read at scan
# position n div 8, or 256 + n div 8 when n mod 8 is 4 or more, and its update reaches the map a fixed number of
# cycles later. A lane keeps at most 8 records in flight. A record that makes an update holds its place for 10
# cycles and a dropped one for at most 5, so no read waits while no 5 consecutive positions of a lane hold more than
# 2 records of the pass that runs.
class TieLayout:
    def __init__(self, first_word):
        self.first_word = first_word
        self.records = {}

    def usable(self, lane, position):
        return (self.first_word <= position % TABLE_WORDS and position < 2 * TABLE_WORDS
                and (lane, position) not in self.records)

    def sparse(self, lane, positions, pass_index, apart):
        taken = {p for (l, p), record in self.records.items() if l == lane and record[0] == pass_index}
        if any(p + step in taken for p in positions for step in range(-apart + 1, apart) if step):
            return False
        taken |= set(positions)
        return all(sum(x + k in taken for k in range(5)) <= 2 for x in range(min(positions) - 4, max(positions) + 1))

    def fits(self, places, pass_index, apart=1):
        if not all(self.usable(lane, position) for lane, position in places):
            return False
        lanes = {lane for lane, _ in places}
        return all(self.sparse(lane, [p for l, p in places if l == lane], pass_index, apart) for lane in lanes)

    def candidates(self, earliest=0):
        for word in range(self.first_word, TABLE_WORDS):
            for half in range(2):
                position = word + TABLE_WORDS * half
                if position >= earliest:
                    yield position

    def place_pair(self, lane, spacing, first, second):
        for position in self.candidates():
            places = [(lane, position), (lane, position + spacing)]
            if position % TABLE_WORDS + spacing < TABLE_WORDS and self.fits(places, first[0]):
                self.records[places[0]] = first
                self.records[places[1]] = second
                return position
        raise ValueError("no room left in the table for a tie-break pair")

    def place_together(self, earliest, entries, pass_index):
        # the lanes stay in step, since a lane that loses a grant is a cycle late only until its next free position
        for position in self.candidates(earliest):
            places = [(lane, position) for lane, _ in entries]
            if self.fits(places, pass_index, apart=2):
                for lane, record in entries:
                    self.records[(lane, position)] = record
                return position
        raise ValueError("no room left in the table for a crossbar event")

    def last_word(self):
        return max(position % TABLE_WORDS for _, position in self.records)


def tie_record(pass_index, offset, subchannel, priority):
    return (pass_index, offset, subchannel, priority)


def tie_layout(first_word):
    layout = TieLayout(first_word)
    crossbar_pass = len(TIE_SPACING_PASSES)

    # crossbar pass first, since it needs the same position in two lanes
    latest = {}
    for event in TIE_CROSSBAR_EVENTS:
        for bank in range(8):
            pair = (0, 1) if bank < 4 else (2, 3)
            if event[0] == "alone":
                _, who, (half, byte), priority = event
                lane = pair[0] if who == "X" else pair[1]
                entries = [(lane, tie_record(crossbar_pass, 2 * bank + half, byte, priority))]
            else:
                _, (half, byte), priorities = event
                entries = [(lane, tie_record(crossbar_pass, 2 * bank + half, byte, priority))
                           for lane, priority in zip(pair, priorities)]
            latest[bank] = layout.place_together(latest.get(bank, -1) + 1, entries, crossbar_pass)

    # spacing passes, one lane for each pair of banks, the passes taken in turn so that they share the positions
    units = []
    for pass_index, (request, scenarios) in enumerate(TIE_SPACING_PASSES):
        for bank in range(8):
            for half in range(2):
                for index, (scenario, spacing) in enumerate(scenarios):
                    byte = (index + bank) % 4
                    first, second = tie_priorities(scenario, request, bank, half)
                    units.append((pass_index, bank, half, byte, spacing, first, second))
    units.sort(key=lambda unit: (unit[1] // 2, unit[1], unit[2], unit[3], unit[0]))
    for pass_index, bank, half, byte, spacing, first, second in units:
        offset = 2 * bank + half
        layout.place_pair(bank // 2, spacing, tie_record(pass_index, offset, byte, first),
                          tie_record(pass_index, offset, byte, second))
    return layout


def tie_thresholds():
    rows = flat_rows(TIE_THRESHOLD)
    rows[TIE_LEVEL_REQUEST] = [TIE_LOWER_THRESHOLD] + [TIE_THRESHOLD] * 7
    return rows


def tie_break_tests(case):
    rng = case.rng
    case.comment("tie-break at one map entry: two updates 1, 2 and 3 cycles apart, and two lanes in one cycle")
    case.write_config(31, TIE_POOL)
    case.write_thresholds(tie_thresholds())
    case.poll()
    case.slot(805)
    for subchannel in range(TIE_POOL):
        case.estimate_code(1, subchannel, TIE_RSRP)
    case.slot(806)

    # records without period fill every table index that the layout leaves free
    def filler():
        count = rng.randint(1, 4)
        case.control(rng.randint(0, 65535), rng.randint(0, 31 - count), count, 0, rng.randint(0, 7))

    first_word = -(-case.model.next_entry // 8)
    while case.model.next_entry < 8 * first_word:
        filler()
    layout = tie_layout(first_word)
    for word in range(first_word, layout.last_word() + 1):
        for bank in range(8):
            record = layout.records.get((bank % 4, word + TABLE_WORDS * (bank // 4)))
            if record is None:
                filler()
                continue
            pass_index, offset, subchannel, priority = record
            start = TIE_START + TIE_PASS_STRIDE * pass_index
            distance = TIE_PERIOD - offset if offset else TIE_PERIOD
            case.control(start - distance, subchannel, 1, TIE_PERIOD, priority)

    for pass_index, (request, _) in enumerate(TIE_SPACING_PASSES):
        case.comment(f"spacing pass {pass_index}")
        case.request(TIE_START + TIE_PASS_STRIDE * pass_index, TIE_WINDOW, 1, request, 0)
    case.comment("crossbar pass")
    case.request(TIE_START + TIE_PASS_STRIDE * len(TIE_SPACING_PASSES), TIE_WINDOW, 1, TIE_LEVEL_REQUEST, 0)
    case.read_summary()


# revision eco2: directed tests of the short-pass bit of IRQ_STATUS, its enable and irq

# reservations more than 2,047 slots before the window are not projected, so every candidate is at level 0
SHORT_FAR_START = 7000


def near_pass(case):
    case.request(4000, 2, 2, 7, 0)


def far_pass(case):
    case.request(SHORT_FAR_START, 4, 1, 7, 0)


def short_interrupt_tests(case):
    both = IRQ_DONE | IRQ_SHORT
    case.comment("short-pass interrupt: top level 0, every candidate at level 1 or more in a short pass")
    case.write(ADDRESS_IRQ_ENABLE, 0)
    case.write(ADDRESS_IRQ_STATUS, both)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()
    near_pass(case)
    case.read_summary()
    case.check_irq()

    case.comment("each enable alone raises irq")
    for enable in (IRQ_SHORT, IRQ_DONE, both, 0):
        case.write(ADDRESS_IRQ_ENABLE, enable)
        case.read(ADDRESS_IRQ_ENABLE)
        case.check_irq()

    case.comment("a write of 0 or to undefined bits clears nothing, a write of 1 only its own bit")
    for data in (0, 0xFFFFFFFC, IRQ_DONE):
        case.write(ADDRESS_IRQ_STATUS, data)
        case.read(ADDRESS_IRQ_STATUS)
    for enable in (IRQ_DONE, IRQ_SHORT):
        case.write(ADDRESS_IRQ_ENABLE, enable)
        case.check_irq()

    case.comment("a pass that is not short leaves the short-pass bit as it was")
    far_pass(case)
    case.read_summary()
    case.check_irq()
    case.write(ADDRESS_IRQ_STATUS, IRQ_SHORT)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()
    far_pass(case)
    case.read_summary()
    case.check_irq()

    case.comment("the bit stays set through later passes")
    near_pass(case)
    case.write(ADDRESS_IRQ_STATUS, IRQ_DONE)
    for _ in range(2):
        far_pass(case)
        case.read_summary()
        case.check_irq()

    case.comment("enable read-back ignores undefined bits")
    for data in (0xFFFFFFFF, 0xFFFFFFFC, 0xFFFFFFFE):
        case.write(ADDRESS_IRQ_ENABLE, data)
        case.read(ADDRESS_IRQ_ENABLE)
        case.check_irq()

    case.comment("a fabric reset clears both bits and both enables")
    case.write(ADDRESS_IRQ_ENABLE, both)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()
    case.fabric_reset(8)
    for address in (ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE, ADDRESS_STATUS):
        case.read(address)
    case.check_irq()
    case.comment("the core keeps its copy, so a short pass sets the bit again")
    case.write(ADDRESS_IRQ_ENABLE, IRQ_SHORT)
    near_pass(case)
    case.read_summary()
    case.check_irq()

    case.comment("a core reset alone sets no bit and clears none")
    case.core_reset(8)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()
    case.write(ADDRESS_IRQ_STATUS, both)
    case.core_reset(8)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()

    case.comment("the table again, every candidate at level 6")
    case.write_config(0, 20)
    case.write_thresholds(flat_rows(40))
    case.poll()
    case.slot(610)
    for subchannel in range(20):
        case.estimate_code(1, subchannel, 58)
    case.slot(611)
    case.control(3990, 0, 20, 1, 6)
    near_pass(case)
    case.read_summary()
    case.write(ADDRESS_IRQ_STATUS, both)
    case.comment("a short pass ended by a core reset reports nothing")
    case.request(4000, 2, 2, 7, 0, abort_delay=100)
    case.read(ADDRESS_IRQ_STATUS)
    case.check_irq()
    case.comment("the emptied table then gives a pass that is not short")
    case.poll()
    near_pass(case)
    case.read_summary()
    case.check_irq()


def case_empty_eco2(case):
    case_empty(case)
    short_interrupt_tests(case)


# revision eco3: pool sizes above 27 and window lengths outside 1 to 256

def same_results(results, expected, what):
    if [(result.beats, result.summary()) for result in results] != [(result.beats, result.summary()) for result in expected]:
        raise ValueError(f"{what}: the model gives another result")


def pool_limit_tests(case):
    case.comment("every pool size written to CONFIG and read back, sizes above 27 as 27")
    for pool in range(32):
        case.write_config(31 - pool, pool)
        case.read(ADDRESS_CONFIG)
    case.poll()

    case.comment("reservations on subchannels 20 to 23 and 24 to 30")
    case.write_thresholds(tilted_rows(30))
    case.poll()
    full_slot(case, 506, 27)
    case.control(520, 24, 7, 20, 2)
    case.control(515, 20, 4, 50, 1)

    case.comment("passes with N of 31 and 28 equal those with N of 27")
    passes = {}
    for pool in (31, 28, 27):
        case.write_config(31, pool)
        case.poll()
        case.read(ADDRESS_CONFIG)
        passes[pool] = [case.request(530, 64, 1, 1, 100), case.request(530, 16, 4, 2, 20)]
        case.read_summary()
    for pool in (31, 28):
        for request in range(2):
            same_results(passes[pool][request], passes[27][request], f"pool size {pool}")

    case.comment("pool size 30 written during a pass: read back as 27, copied when the pass ends")
    case.write_config(31, 20)
    case.poll()
    case.wait(WAIT_STATUS)
    case.request(530, 256, 1, 1, 100, concurrent=True)
    case.midpass(32)
    case.write_config(31, 30)
    case.read(ADDRESS_CONFIG)
    case.read(ADDRESS_STATUS)
    case.end_midpass()
    case.poll()
    same_results(case.request(530, 64, 1, 1, 100), passes[27][0], "pool size 30 during a pass")
    case.read_summary()


def long_window_tests(case):
    case.comment("windows longer than 256 slots are taken as 256")
    for subchannels, priority, period, lengths in ((1, 1, 100, (257, 384, 511)), (3, 4, 20, (449,))):
        expected = case.request(530, 256, subchannels, priority, period)
        case.read_summary()
        for length in lengths:
            results = case.request(530, length, subchannels, priority, period)
            case.read_summary()
            same_results(results, expected, f"window of {length} slots")


def zero_window_tests(case):
    both = IRQ_DONE | IRQ_SHORT
    case.comment("window of length 0: one empty beat with k 0, not short, and no candidate")
    case.slot(620)
    for subchannel in range(20):
        case.estimate_code(1, subchannel, 58)
    case.slot(621)
    case.control(3990, 0, 20, 1, 6)
    near_pass(case)
    case.read_summary()
    case.write(ADDRESS_IRQ_STATUS, both)
    case.write(ADDRESS_IRQ_ENABLE, IRQ_SHORT)
    for subchannels, period in ((2, 0), (1, 100), (0, 0)):
        case.request(4000, 0, subchannels, 7, period)
        case.read_summary()
        case.check_irq()
    case.write(ADDRESS_IRQ_ENABLE, both)
    case.check_irq()
    case.comment("the same request with a window of 2 slots is short")
    near_pass(case)
    case.read_summary()
    case.check_irq()


def case_config_eco3(case):
    case_config(case)
    pool_limit_tests(case)
    long_window_tests(case)


def case_empty_eco3(case):
    case_empty_eco2(case)
    zero_window_tests(case)


def case_merge_eco1(case):
    case_merge(case)
    tie_break_tests(case)


CASES = (
    ("workload", 101, case_workload),
    ("narrow", 102, case_narrow),
    ("reset_core", 103, case_reset_core),
    ("config", 104, case_config),
    ("empty", 105, case_empty),
    ("history", 106, case_history),
    ("merge", 107, case_merge),
    ("random1", 108, case_random1),
    ("random2", 109, case_random2),
)

# a revision's cases are the base cases written by its model, with the named ones replaced
REVISION_CASES = {
    "eco1": {"merge": case_merge_eco1},
    "eco2": {"empty": case_empty_eco2},
    "eco3": {"empty": case_empty_eco3, "config": case_config_eco3},
}


def generate(directory, names=None, report=sys.stdout, revision="base"):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    built = []
    for name, seed, function in CASES:
        if names and name not in names:
            continue
        function = REVISION_CASES.get(revision, {}).get(name, function)
        case = Case(name, seed, revision)
        updates = function(case)
        case.finish(directory)
        built.append((case, updates))
        if report:
            beats = [len(r[6][0].beats) if r[6] else 0 for r in case.requests]
            print(f"{name:12s} lines {case.data_lines():7d}  estimated cycles {case.cycles:7d}  "
                  f"requests {len(case.requests):3d}  beats {sum(beats):5d}", file=report)
            if updates is not None:
                result = case.requests[0][6][0]
                print(f"{'':12s} map updates {updates} (entries {result.entry_updates}), C {result.candidates}, "
                      f"k {result.threshold}, short {int(result.short)}, survivors {result.survivors}, "
                      f"beats {len(result.beats)}", file=report)
    return built


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def decode_beat(word):
    return (word & 0xFF, (word >> 8) & 31, (word >> 13) & 31, (word >> 18) & 0xFF, (word >> 26) & 0x1FFF,
            bool(word >> 39 & 1), bool(word >> 40 & 1), (word >> 41) & 31, bool(word >> 46 & 1))


def check_case(path, revision="base"):
    words = read_words(path)
    model = SreModel(revision)
    problems = []
    index = 0
    while index < len(words):
        word = words[index]
        op = word >> 56
        index += 1
        if op == OP_AHB_WRITE:
            model.ahb_write((word >> 32) & 0xFFF, word & MASK32)
        elif op == OP_AHB_READ:
            mask = words[index] & MASK32
            index += 1
            value, model_mask = model.ahb_read((word >> 32) & 0xFFF)
            if mask != model_mask or (value ^ word) & mask:
                problems.append(f"word {index - 2}: read {word:016x} mask {mask:08x}, model {value:08x}/{model_mask:08x}")
        elif op == OP_SLOT:
            model.slot(word & 0xFFFF)
        elif op == OP_EST:
            i_word = words[index] | (words[index + 1] & MASK32) << 64
            q_word = words[index + 1] >> 32 | words[index + 2] << 32
            index += 3
            model.estimate((word >> 8) & 1, word & 31, unpack_lanes(i_word), unpack_lanes(q_word))
        elif op == OP_CTRL:
            model.control(words[index])
            index += 1
        elif op == OP_REQ:
            blocks = [[]]
            while index < len(words) and words[index] >> 56 in (OP_BEAT, OP_ALT):
                if words[index] >> 56 == OP_ALT:
                    blocks.append([])
                else:
                    blocks[-1].append(decode_beat(words[index]))
                index += 1
            concurrent = index < len(words) and words[index] >> 56 == OP_MIDPASS
            abort_delay = (word >> 44) & 0xFFF if word >> 43 & 1 else None
            results = model.request(word & 0xFFFF, (word >> 16) & 0x1FF, (word >> 25) & 31, (word >> 30) & 7,
                                    (word >> 33) & 0x3FF, concurrent, abort_delay)
            expected = [[(b.offset, b.subchannel, b.level, b.priorities, b.rssi, b.last, b.empty, b.threshold,
                          b.short) for b in result.beats] for result in results]
            if abort_delay is not None:
                expected = [[]]
            if sorted(blocks) != sorted(expected):
                problems.append(f"word {index}: request {word:016x} blocks differ from the model")
        elif op == OP_WAIT:
            model.wait(word & MASK32)
        elif op == OP_CORE_RESET:
            model.core_reset()
        elif op == OP_FABRIC_RESET:
            model.fabric_reset()
        elif op == OP_POLL:
            model.poll()
        elif op == OP_END_MIDPASS:
            model.end_pass()
        elif op == OP_IRQ:
            level = model.irq()
            if level is None or int(level) != word & 1:
                problems.append(f"word {index - 1}: irq {word & 1}, model {level}")
        elif op == OP_END:
            return problems
        elif op not in (OP_FIGURE, OP_MIDPASS):
            problems.append(f"word {index - 1}: unknown opcode {op:02x}")
    problems.append("no END event")
    return problems


def main():
    parser = argparse.ArgumentParser(description="write the test cases of tests/cases")
    parser.add_argument("--output", help="folder of the cases (tests/cases, or tests/cases/REVISION)")
    parser.add_argument("--revision", default="base", choices=["base", *REVISION_CASES],
                        help="model revision; a revision's cases go to their own folder")
    parser.add_argument("--check", action="store_true", help="replay the written files through the model")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    output = Path(__file__).resolve().parent / "cases"
    if arguments.revision != "base":
        output = output / arguments.revision
    output = Path(arguments.output) if arguments.output else output
    built = generate(output, arguments.names, revision=arguments.revision)
    if arguments.check:
        failed = 0
        for case, _ in built:
            problems = check_case(output / f"{case.name}.hex", arguments.revision)
            failed += bool(problems)
            print(f"{case.name:12s} replay {'ok' if not problems else problems[:3]}")
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
