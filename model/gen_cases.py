#!/usr/bin/env python3
"""Majalengka-DCE test vector generator"""

import argparse
import os
import random
import struct
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dce_model as dce  # noqa: E402

GENERATOR = "model/gen_cases.py"
SEED = 0x4D444345

TOP_BEAT = 0
TOP_RESET = 1
TOP_PAUSE = 2
TOP_END = 3
TOP_CHECK = 4
TOP_HOLD = 5

LANE_VALUE = 0
LANE_MASK = 1
LANE_SEQUENCE = 2
LANE_END = 3
LANE_RESET = 4
LANE_PAUSE = 5

OUT_BEAT = 0
OUT_SEGMENT = 1
OUT_LAST_BEAT = 2
OUT_END = 3

COLLIDING_FLIPS = (0x81, 0x81 << 14, 0x81 << 40, 0x81 << 55, 1 << 63 | 1 << 56, 0x4001)


# Value helpers

def value_in_set(row, rng):
    value = rng.getrandbits(64) & ~0x7F
    return value | (row ^ dce.set_of(value))


def collision_family(row, size, rng):
    values = [value_in_set(row, rng)]
    while len(values) < size:
        if rng.random() < 0.5:
            candidate = values[0] ^ rng.choice(COLLIDING_FLIPS)
        else:
            candidate = value_in_set(row, rng)
        if dce.set_of(candidate) != row:
            raise dce.ModelError("flip 0x%x leaves set %d" % (candidate ^ values[0], row))
        if candidate not in values:
            values.append(candidate)
    return values


def double_bits(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def zigzag_of_width(width, rng):
    if width == 0:
        return 0
    return 1 << (width - 1) | rng.getrandbits(width - 1)


def width_sweep_page(width, rng):
    """Values whose deltas take every width from 1 to the given one, in random order."""
    widths = list(range(1, width + 1))
    rng.shuffle(widths)
    values = [rng.getrandbits(64)]
    for code_width in widths:
        values.append(dce.unzigzag(values[-1], zigzag_of_width(code_width, rng)))
    return values


# Typical time-series columns

class Timestamps:
    def __init__(self, rng, start=1_700_000_000_000_000, step=1000, jitter=3):
        self.rng = rng
        self.time = start
        self.step = step
        self.jitter = jitter

    def next(self):
        self.time += self.step
        return self.time + self.rng.randint(-self.jitter, self.jitter)


class Sensor:
    def __init__(self, rng, level=21500, spread=4):
        self.rng = rng
        self.level = level
        self.spread = spread

    def next(self):
        self.level += self.rng.randint(-self.spread, self.spread)
        return self.level & dce.WORD_MASK


class StatusCodes:
    def __init__(self, rng, codes=(200, 200, 200, 200, 201, 204, 304, 404, 500)):
        self.rng = rng
        self.codes = codes
        self.current = codes[0]

    def next(self):
        if self.rng.random() < 0.3:
            self.current = self.rng.choice(self.codes)
        return self.current


class Constant:
    def __init__(self, value):
        self.value = value

    def next(self):
        return self.value


class Counter:
    def __init__(self, rng, limit=3):
        self.rng = rng
        self.count = 0
        self.limit = limit

    def next(self):
        self.count += self.rng.randint(0, self.limit)
        return self.count


class NoisyEnum:
    def __init__(self, rng, states=(1, 2, 3, 5, 8), noise=0.05):
        self.rng = rng
        self.states = states
        self.noise = noise

    def next(self):
        if self.rng.random() < self.noise:
            return self.rng.getrandbits(64)
        return self.rng.choice(self.states)


class Temperature:
    def __init__(self, rng, level=215):
        self.rng = rng
        self.level = level

    def next(self):
        self.level += self.rng.choice((-1, 0, 0, 0, 1))
        return double_bits(self.level / 10.0)


class ByteCounter:
    def __init__(self, rng):
        self.rng = rng
        self.total = 0x1_0000_0000

    def next(self):
        self.total += self.rng.randint(0, 1500)
        return self.total


class RandomWords:
    def __init__(self, rng):
        self.rng = rng

    def next(self):
        return self.rng.getrandbits(64)


class LowCardinality:
    """Values drawn from collision families that share sets, with runs of repeats."""

    def __init__(self, rng, families=6, noise=0.02):
        self.rng = rng
        self.pool = []
        rows = rng.sample(range(dce.SETS), families)
        for row in rows:
            self.pool.extend(collision_family(row, rng.randint(2, 7), rng))
        self.pool.extend((0, 0x81, 0x81 << 7))
        self.weights = [1.0 / (index + 1) for index in range(len(self.pool))]
        rng.shuffle(self.pool)
        self.noise = noise
        self.previous = self.pool[0]

    def next(self):
        roll = self.rng.random()
        if roll < 0.25:
            return self.previous
        if roll < 0.25 + self.noise:
            self.previous = self.rng.getrandbits(64)
        else:
            self.previous = self.rng.choices(self.pool, self.weights)[0]
        return self.previous


class Drifting:
    """Frequency-friendly values whose common set changes from page to page."""

    def __init__(self, rng, distinct=24, noise=0.1):
        self.rng = rng
        self.distinct = distinct
        self.noise = noise
        self.renew()

    def renew(self):
        self.pool = [self.rng.getrandbits(40) for _ in range(self.distinct)]
        self.weights = [1.0 / (index + 1) ** 0.8 for index in range(self.distinct)]

    def next(self):
        if self.rng.random() < self.noise:
            return self.rng.getrandbits(64)
        return self.rng.choices(self.pool, self.weights)[0]


def workload_columns(rng):
    return [
        Timestamps(rng),
        Sensor(rng),
        StatusCodes(rng),
        Constant(0x0000_0000_0000_002A),
        Counter(rng),
        NoisyEnum(rng),
        Temperature(rng),
        ByteCounter(rng),
    ]


# Top-level case

class TopCase:
    def __init__(self, name, depth):
        self.name = name
        self.model = dce.TopModel(depth)
        self.words = []
        self.rows = 0

    def row(self, values, last=False):
        data = dce.row_beat(values)
        self.words.append((TOP_BEAT << 516) | (int(last) << 512) | data)
        self.model.beat(data, False, last)
        self.rows += 1

    def rows_from(self, columns, count, last=True):
        for index in range(count):
            self.row([column.next() for column in columns], last and index == count - 1)

    def configure(self, data, last=False):
        self.words.append((TOP_BEAT << 516) | (1 << 513) | (int(last) << 512) | data)
        self.model.configure(data)

    def masks(self, masks):
        self.configure(dce.form_mask_beat(masks))

    def bases(self, bases):
        self.configure(dce.sequence_base_beat(bases))

    def clear(self):
        self.configure(dce.OPCODE_ERROR_CLEAR)

    def reset(self, cycles, mid_traffic=True):
        self.words.append((TOP_RESET << 516) | (int(mid_traffic) << 16) | cycles)
        self.model.reset()

    def pause(self, cycles):
        self.words.append((TOP_PAUSE << 516) | cycles)

    def hold(self, cycles):
        self.words.append((TOP_HOLD << 516) | cycles)

    def check(self, expected=None):
        if expected is not None and expected != self.model.error:
            raise dce.ModelError("%s: error flag would be %d, case expects %d"
                                 % (self.name, self.model.error, expected))
        self.words.append((TOP_CHECK << 516) | int(self.model.error))

    def write(self, folder, header):
        self.words.append(TOP_END << 516)
        for lane in self.model.lanes:
            if lane.open_values:
                raise dce.ModelError("%s: lane %d ends with an open page" % (self.name, lane.lane))
        write_words(os.path.join(folder, "top_in.hex"), header, ["%0130x" % word for word in self.words])
        beats = []
        for lane in self.model.lanes:
            lane.verify()
            lines = output_lines(lane.segments)
            write_words(os.path.join(folder, "top_out_lane%d.hex" % lane.lane), header, lines)
            beats.append(sum(len(segment) for segment in lane.segments))
        return beats

    def pages(self):
        return [page for lane in self.model.lanes for page in lane.pages]


# Lane-level case

class LaneCase:
    def __init__(self, name, depth, lane):
        self.name = name
        self.lane = lane
        self.model = dce.LaneModel(lane, depth)
        self.words = []
        self.rows = 0

    def value(self, value, last=False):
        self.words.append((LANE_VALUE << 80) | (int(last) << 64) | (value & dce.WORD_MASK))
        self.model.value(value, last)
        self.rows += 1

    def page(self, values, mask=None):
        if mask is not None:
            self.mask(mask)
        for index, value in enumerate(values):
            self.value(value, index == len(values) - 1)

    def values_from(self, column, count, last=True):
        for index in range(count):
            self.value(column.next(), last and index == count - 1)

    def mask(self, mask):
        self.words.append((LANE_MASK << 80) | mask)
        self.model.set_mask(mask)

    def base(self, base):
        self.words.append((LANE_SEQUENCE << 80) | base)
        self.model.load_sequence(base)

    def reset(self, cycles, mid_traffic=True):
        self.words.append((LANE_RESET << 80) | (int(mid_traffic) << 16) | cycles)
        self.model.reset_segment()

        # Drive the mask's reset value, because at the lane ports the level belongs to the testbench
        self.mask(dce.ALL_FORMS)

    def pause(self, cycles):
        self.words.append((LANE_PAUSE << 80) | cycles)

    def write(self, folder, header):
        self.words.append(LANE_END << 80)
        if self.model.open_values:
            raise dce.ModelError("%s: ends with an open page" % self.name)
        self.check_last_marks()
        self.model.verify()
        write_words(os.path.join(folder, "lane_in.hex"), header, ["%021x" % word for word in self.words])
        write_words(os.path.join(folder, "lane_out.hex"), header, output_lines(self.model.segments))
        write_words(os.path.join(folder, "lane_meta.hex"), header, ["%x" % self.lane])
        return [sum(len(segment) for segment in self.model.segments)]

    def check_last_marks(self):
        # Mark every 512th value with in_last so the case holds whether the lane counts or not
        count = 0
        for word in self.words:
            kind = word >> 80
            if kind == LANE_RESET:
                count = 0
            elif kind == LANE_VALUE:
                count += 1
                if word >> 64 & 1:
                    count = 0
                elif count == dce.PAGE_VALUES:
                    raise dce.ModelError("%s: value 512 of a page without in_last" % self.name)

    def pages(self):
        return self.model.pages


def output_lines(segments):
    lines = []
    for index, segment in enumerate(segments):
        if index:
            lines.append("%0129x" % (OUT_SEGMENT << 512))
        for beat, last in segment:
            lines.append("%0129x" % (((OUT_LAST_BEAT if last else OUT_BEAT) << 512) | beat))
    lines.append("%0129x" % (OUT_END << 512))
    return lines


def write_words(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


# Top-level cases

def top_workload(case, rng):
    columns = workload_columns(rng)
    case.check(0)
    case.rows_from(columns, 8 * dce.PAGE_VALUES, last=False)
    case.check(0)


def top_backpressure(case, rng):
    case.masks([0b100] * dce.LANES)
    columns = [Drifting(rng, distinct=12 + 3 * lane, noise=0.05 + 0.03 * lane) for lane in range(dce.LANES)]
    for _ in range(5):
        case.rows_from(columns, dce.PAGE_VALUES, last=False)
        for column in columns:
            column.renew()
    case.check(0)


def top_short_pages(case, rng):
    columns = [LowCardinality(rng) for _ in range(dce.LANES)]

    # Send a full page, a 100-row page, then full pages
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.rows_from(columns, 100)
    case.rows_from(columns, dce.PAGE_VALUES)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)

    # Send 20 one-row pages back to back
    for _ in range(20):
        case.rows_from(columns, 1)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)

    # Send tlast on every row for 64 rows under mixed masks
    case.masks([0b001, 0b010, 0b100, 0b111, 0b110, 0b101, 0b011, 0b100])
    for _ in range(64):
        case.rows_from(columns, 1)
    case.check(0)


def top_incompressible(case, rng):
    columns = [RandomWords(rng) for _ in range(dce.LANES)]
    for mask in (0b001, 0b010, 0b100):
        case.masks([mask] * dce.LANES)
        case.rows_from(columns, 3 * dce.PAGE_VALUES, last=False)
    case.check(0)


def top_room(case, rng):
    masks = [0b111] * dce.LANES
    masks[3] = 0b100
    case.masks(masks)
    columns = workload_columns(rng)
    columns[3] = RandomWords(rng)
    case.rows_from(columns, 5 * dce.PAGE_VALUES, last=False)
    case.check(0)


def top_reset(case, rng):
    columns = workload_columns(rng)
    columns[5] = LowCardinality(rng)

    # Leave settings away from their reset values, then reset one cycle mid-page
    case.masks([0b010, 0b100, 0b010, 0b100, 0b110, 0b011, 0b101, 0b010])
    case.bases([0x1000 + 17 * lane for lane in range(dce.LANES)])
    case.configure(0x00)
    case.check(1)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.rows_from(columns, 300, last=False)
    case.reset(1)

    # Start right away with zero in every lane
    case.row([0] * dce.LANES)
    case.row([0] * dce.LANES)
    case.row([0x81] * dce.LANES)
    case.rows_from(columns, 197)
    case.check(0)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.rows_from(columns, 100, last=False)
    case.reset(7)

    # Reset at a page end and after a configuration beat
    case.rows_from(columns, 64)
    case.bases([0xFFFF] * dce.LANES)
    case.rows_from(columns, 150)
    case.reset(1)
    case.row([0] * dce.LANES, True)
    case.masks([0b100] * dce.LANES)
    case.reset(32)

    # Reset twice back to back
    case.reset(1)
    case.rows_from(columns, 40)
    case.reset(3, mid_traffic=False)

    # Finish with full pages after a quiet reset
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.rows_from(columns, 77)
    case.check(0)


def top_config(case, rng):
    columns = [LowCardinality(rng, families=4) for _ in range(dce.LANES)]
    columns[0] = Counter(rng, 5)
    columns[1] = StatusCodes(rng)
    mixed = [0b001, 0b010, 0b100, 0b011, 0b101, 0b110, 0b111, 0b010]
    case.check(0)

    # Change masks in the middle of a page
    case.rows_from(columns, 40, last=False)
    case.masks(mixed)
    case.check(0)
    case.rows_from(columns, 60)

    # Decode back-to-back beats, the last setting of each field winning
    case.masks([0b100] * dce.LANES)
    case.masks(mixed[::-1])
    case.bases(list(range(100, 108)))
    case.bases([0x0200 + lane for lane in range(dce.LANES)])
    case.rows_from(columns, 30, last=False)
    case.configure(dce.form_mask_beat([0b001] * dce.LANES), last=True)
    case.rows_from(columns, 50)
    case.rows_from(columns, 64)

    # Unknown opcodes
    for opcode in (0x00, 0x04, 0x81, 0xFF):
        case.configure(opcode | dce.form_mask_beat(mixed) & ~0xFF)
        case.check(1)
        case.clear()
        case.check(0)

    # Reserved bits of each opcode, each beat otherwise valid and different
    case.rows_from(columns, 20, last=False)
    case.configure(dce.form_mask_beat([0b100] * dce.LANES) | 1 << 32)
    case.check(1)
    case.configure(dce.form_mask_beat([0b010] * dce.LANES) | 1 << 511)
    case.check(1)
    case.rows_from(columns, 20)
    case.clear()
    case.check(0)
    case.configure(dce.sequence_base_beat([0x7000] * dce.LANES) | 1 << 136)
    case.check(1)
    case.clear()
    case.configure(dce.sequence_base_beat([0x7100] * dce.LANES) | 1 << 511)
    case.check(1)
    case.clear()
    case.check(0)
    case.rows_from(columns, 50)

    # Erroneous error clear beats
    case.configure(dce.OPCODE_ERROR_CLEAR | 1 << 8)
    case.check(1)
    case.configure(dce.OPCODE_ERROR_CLEAR | 1 << 511)
    case.check(1)
    case.clear()
    case.check(0)

    # Zero mask for one lane
    zero = [0b100] * dce.LANES
    zero[5] = 0
    case.rows_from(columns, 10, last=False)
    case.configure(dce.form_mask_beat(zero))
    case.check(1)
    case.rows_from(columns, 40, last=False)
    case.bases([0x0300 + 16 * lane for lane in range(dce.LANES)])
    case.rows_from(columns, 50)
    case.rows_from(columns, 70)
    case.clear()
    case.clear()
    case.check(0)

    # Wrap the sequence number and set bases between pages
    case.bases([0xFFFF - lane for lane in range(dce.LANES)])
    case.masks([0b111] * dce.LANES)
    for count in (33, 1, 2, 3):
        case.rows_from(columns, count)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.masks(mixed)
    case.rows_from(columns, dce.PAGE_VALUES, last=False)
    case.rows_from(columns, 45)
    case.check(0)


def top_random(case, rng):
    columns = [LowCardinality(rng, families=rng.randint(3, 8)) for _ in range(dce.LANES)]
    remaining = 3000
    while remaining > 0:
        if rng.random() < 0.25:
            case.masks([rng.randint(1, 7) for _ in range(dce.LANES)])
        if rng.random() < 0.15:
            case.pause(rng.randint(1, 20))
        if rng.random() < 0.2:
            count = min(dce.PAGE_VALUES, remaining)
            case.rows_from(columns, count, last=count < dce.PAGE_VALUES)
        else:
            count = min(rng.choice((1, 2, 3, rng.randint(4, 64), rng.randint(65, 511))), remaining)
            case.rows_from(columns, count)
        remaining -= count
    case.check(0)


def short_page_handoff(case, rng):
    # Give only the lanes of column 4 pages long enough to keep their drains busy
    columns = [Sensor(rng) for _ in range(dce.LANES)]
    columns[3] = RandomWords(rng)
    columns[7] = RandomWords(rng)

    # Send pages A, B and C with the output held so that lane 3 frees its drain from 3 cycles before
    # to 10 cycles after B's last value reaches it, and once long after the round trip
    for hold in list(range(148, 162)) + [400]:
        case.pause(300)
        case.hold(hold)
        case.rows_from(columns, 48)
        case.rows_from(columns, 100)
        case.rows_from(columns, 4)


def reset_under_stall(case, rng):
    columns = [RandomWords(rng) for _ in range(dce.LANES)]

    # Pulse the reset with beats held in the collector, the output released from 12 cycles before
    # the reset pin falls to 4 cycles after it, and once held well past it
    for hold in list(range(57, 74)) + [300]:
        case.pause(300)
        case.hold(hold)
        case.rows_from(columns, 24)
        case.rows_from(columns, 32, last=False)
        case.reset(1)
        case.rows_from(columns, 8)


def check_setting_pages(case, first, base):
    for lane in case.model.lanes:
        page, after = lane.pages[first[lane.lane]:first[lane.lane] + 2]
        if page.form == dce.DELTA or not 2 * page.sizes[dce.DICTIONARY] < page.sizes[dce.DELTA]:
            raise dce.ModelError("lane %d: page before the change does not favour the dictionary" % lane.lane)
        if after.form != dce.DELTA or after.sequence != base + lane.lane:
            raise dce.ModelError("lane %d: page after the change misses the new settings" % lane.lane)


def settings_at_page_start(case, rng):
    noise = [RandomWords(rng) for _ in range(dce.LANES)]
    columns = [Drifting(rng, distinct=6, noise=0.0) for _ in range(dce.LANES)]
    delta_only = [0b001] * dce.LANES
    every_form = [0b111] * dce.LANES

    # Change mask and base in the middle of a full page
    case.masks(every_form)
    first = [len(lane.pages) for lane in case.model.lanes]
    case.rows_from(columns, 300, last=False)
    case.masks(delta_only)
    case.rows_from(columns, 100, last=False)
    case.bases([0x5A00 + lane for lane in range(dce.LANES)])
    case.rows_from(columns, 112, last=False)
    case.rows_from(columns, 64)
    check_setting_pages(case, first, 0x5A00)
    case.masks(every_form)
    case.rows_from(columns, 8)

    # Change them after the last row of a page that waits behind a drain held by the output
    case.pause(300)
    case.hold(400)
    case.rows_from(noise, 100)
    first = [len(lane.pages) for lane in case.model.lanes]
    case.rows_from(columns, 200)
    case.masks(delta_only)
    case.bases([0xA500 + lane for lane in range(dce.LANES)])
    case.rows_from(columns, 64)
    check_setting_pages(case, first, 0xA500)
    case.masks(every_form)
    case.rows_from(columns, 8)


def faulty_configuration(case, rng):
    columns = [LowCardinality(rng, families=4) for _ in range(dce.LANES)]
    old_masks = [0b010, 0b100, 0b110, 0b010, 0b100, 0b110, 0b010, 0b100]
    new_masks = [0b001] * dce.LANES
    new_bases = [0x7700 + lane for lane in range(dce.LANES)]

    # Start from known settings
    case.masks(old_masks)
    case.bases([0x2000 + 0x100 * lane for lane in range(dce.LANES)])
    case.check(0)
    case.rows_from(columns, 20)

    # Send new masks with an empty one for lane 3
    masks = list(new_masks)
    masks[3] = 0
    case.configure(dce.form_mask_beat(masks))
    case.check(1)
    case.rows_from(columns, 20)
    case.clear()
    case.check(0)

    # Set the lowest and the highest reserved bit of each opcode
    for bit in (32, 511):
        case.configure(dce.form_mask_beat(new_masks) | 1 << bit)
        case.check(1)
        case.rows_from(columns, 20)
        case.clear()
        case.check(0)
    for bit in (8, 511):
        case.configure(dce.OPCODE_ERROR_CLEAR | 1 << bit)
        case.check(1)
        case.rows_from(columns, 20)
        case.configure(dce.OPCODE_ERROR_CLEAR | 1 << bit)
        case.check(1)
        case.clear()
        case.check(0)
    for bit in (136, 511):
        case.configure(dce.sequence_base_beat(new_bases) | 1 << bit)
        case.check(1)
        case.rows_from(columns, 20)
        case.clear()
        case.check(0)
    case.rows_from(columns, 20)


def top_corners(case, rng):
    short_page_handoff(case, rng)
    reset_under_stall(case, rng)
    settings_at_page_start(case, rng)
    faulty_configuration(case, rng)
    case.check(0)


# Lane-level cases

def lane_r1(case, rng):
    row = 0x35
    first, second = collision_family(row, 2, rng)
    filler = [value_in_set(other, rng) for other in range(1, 40)]

    # Case (a): B left in way 0 of a page, then A and B open the next page
    for mask in (0b010, 0b100, 0b111):
        case.page([second] + filler[:10], mask)
        case.page([first, second, first, second, second, first])
        case.page(filler[:7] + [second])
        case.page([first, second, first])
        case.page([second, second, first, second])

    # Case (b): 0 and 0x81 alternating in one set
    for mask in (0b100, 0b010, 0b111):
        case.page([0, 0x81] * 256, mask)
    case.page([0x81, 0] * 200 + [0x81], 0b100)

    # Case (c): constant column across a page end
    for mask in (0b100, 0b010, 0b111):
        case.page([0x1234] * dce.PAGE_VALUES, mask)
        case.page([0x1234] * dce.PAGE_VALUES)
    case.page([0x1234] * 300 + [0x1234 ^ 0x81] * 212, 0b100)

    # Case (d): zero first after reset and at a page start
    case.page([0] * 5 + [7], 0b010)
    case.reset(1, mid_traffic=False)
    case.mask(0b010)
    case.page([0, 0, 0x81, 0])
    case.reset(1, mid_traffic=False)
    case.mask(0b100)
    case.page([0, 0x81, 0, 0, 0x81 << 7])
    case.reset(4, mid_traffic=False)
    case.page([0] * 100)


def lane_collide(case, rng):
    column = LowCardinality(rng, families=10, noise=0.05)
    for index in range(14):
        case.mask(rng.choice((0b010, 0b100, 0b110, 0b111)))
        if rng.random() < 0.3:
            case.pause(rng.randint(1, 30))
        count = dce.PAGE_VALUES if index % 4 == 0 else rng.randint(1, 511)
        if index % 5 == 2:
            case.values_from(column, count // 2, last=False)
            case.base(rng.getrandbits(16))
            count -= count // 2
        case.values_from(column, count)

    # Overfill sets so that most values overflow
    crowded = []
    for row in rng.sample(range(dce.SETS), 3):
        crowded.extend(collision_family(row, 12, rng))
    for mask in (0b010, 0b100):
        case.page([rng.choice(crowded) for _ in range(dce.PAGE_VALUES)], mask)

    # Fill all four ways of every set, then repeat way 3
    half = dce.SETS // 2
    ways = [[value_in_set(row, rng) for _ in range(dce.WAYS)] for row in range(dce.SETS)]
    consecutive = [value for row in range(half) for value in ways[row]]
    interleaved = [ways[row][way] for way in range(dce.WAYS) for row in range(half, dce.SETS)]
    fourth = [values[dce.WAYS - 1] for values in ways]
    case.page(consecutive + fourth[:half], 0b010)
    case.page(interleaved + fourth[half:][::-1], 0b111)

    # Reopen with the values left in way 3
    reopened = rng.sample(fourth, dce.SETS)
    case.page(reopened + reopened[::-1], 0b010)
    for page in case.model.pages[-3:]:
        if page.form != dce.DICTIONARY:
            raise dce.ModelError("way 3 pages are not coded in the dictionary form")
    for page in case.model.pages[-3:-1]:
        if not any(kind == "hit" and way == dce.WAYS - 1 for kind, _, way in page.analysis.codes):
            raise dce.ModelError("way 3 pages have no hit on way 3")


def tie_pages(depth):
    """Pages whose two cheapest enabled forms have equal sizes."""
    index_bits = dce.index_width(depth)
    pages = []
    base = 0x0123_4567_89AB_CDEF

    # Alternate two values so that every size follows from n and W
    for pair in ((0, 1), (0, 2)):
        for n in range(2, 64):
            dictionary = 130 + 10 * (n - 2)
            frequency = 128 + (1 + index_bits) * n
            target = (dictionary, frequency)[pair[1] - 1]
            if (target - 64) % (n - 1) == 0 and 2 <= (target - 64) // (n - 1) <= 64:
                width = (target - 64) // (n - 1)
                other = (base + (1 << (width - 2))) & dce.WORD_MASK
                values = [(base, other)[index % 2] for index in range(n)]
                pages.append((values, 1 << pair[0] | 1 << pair[1], pair[0]))
                break
        else:
            raise dce.ModelError("no tie page for forms %d and %d" % pair)

    # Dictionary against frequency with every value in the table
    for distinct in range(1, depth + 1):
        if (9 * distinct) % (9 - index_bits) == 0:
            n = 9 * distinct // (9 - index_bits)
            if n >= distinct:
                values = [(base + (index % distinct) * 0x1_0000_0001_0001) & dce.WORD_MASK for index in range(n)]
                pages.append((values, 0b111, 1))
                break
    return pages


def lane_forms(case, rng):
    depth = case.model.depth

    # One value in each form
    for mask in (0b111, 0b010, 0b100, 0b110):
        case.page([rng.getrandbits(64)], mask)
    case.page([0], 0b001)

    # Widths 0 and 64, the most negative delta included
    case.page([0xDEAD_BEEF] * 37, 0b001)
    case.page([1 << 63, 0] * 4 + [1 << 63], 0b001)
    case.page([0, (1 << 63) - 1, 0, 1 << 63, (1 << 63) + 5], 0b001)
    case.page([dce.WORD_MASK, 0, dce.WORD_MASK - 1], 0b001)

    # Table of one entry and a full table with entries dropping out
    case.page([0x5555] * 200, 0b100)
    case.page([0xAAAA] * 511 + [0xAAAB], 0b100)
    churn = [rng.getrandbits(64) for _ in range(depth + 6)]
    values = []
    for round_index in range(6):
        for index, value in enumerate(churn):
            values.extend([value] * (1 + (index + round_index) % 3))
    case.page(values[:dce.PAGE_VALUES], 0b100)
    case.page([rng.choice(churn) for _ in range(301)], 0b100)
    for page in case.model.pages[-2:]:
        if page.analysis.k != depth or not page.analysis.table_returns:
            raise dce.ModelError("table pages leave no entry dropping out and returning")

    # 512 distinct values filling all 512 entries, then with overflows
    spread = [value_in_set(index % dce.SETS, rng) for index in range(dce.PAGE_VALUES)]
    rng.shuffle(spread)
    case.page(spread, 0b010)
    case.page(spread, 0b100)
    case.page([rng.getrandbits(64) for _ in range(dce.PAGE_VALUES)], 0b110)

    # Odd page lengths
    for count in (3, 7, 255, 511):
        case.page([rng.choice((10, 11, 12, 1000, rng.getrandbits(20))) for _ in range(count)], 0b111)

    # Ties between forms go to the lower number
    for values, mask, expected in tie_pages(depth):
        case.page(values, mask)
        if case.model.pages[-1].form != expected:
            raise dce.ModelError("tie page chose form %d, not %d" % (case.model.pages[-1].form, expected))
        case.page(values, 0b111)

    # Sweep the widest delta from 1 to 64 bits
    for width in range(1, 65):
        case.page(width_sweep_page(width, rng), 0b001)
        if case.model.pages[-1].analysis.w != width:
            raise dce.ModelError("width sweep page has W %d, not %d" % (case.model.pages[-1].analysis.w, width))


def lane_short_pages(case, rng):
    column = LowCardinality(rng)
    case.values_from(column, dce.PAGE_VALUES)
    case.values_from(column, 100)
    case.values_from(column, dce.PAGE_VALUES)
    case.values_from(column, dce.PAGE_VALUES)
    for _ in range(20):
        case.values_from(column, 1)
    case.values_from(column, dce.PAGE_VALUES)
    for index in range(64):
        case.mask((0b001, 0b010, 0b100, 0b111)[index % 4])
        case.values_from(column, 1)


def lane_backpressure(case, rng):
    case.mask(0b100)
    column = Drifting(rng, distinct=20, noise=0.12)
    for _ in range(5):
        case.values_from(column, dce.PAGE_VALUES)
        column.renew()


def lane_room(case, rng):
    case.mask(0b100)
    column = RandomWords(rng)
    for _ in range(4):
        case.values_from(column, dce.PAGE_VALUES)
    case.mask(0b010)
    case.values_from(column, dce.PAGE_VALUES)


def lane_reset(case, rng):
    column = LowCardinality(rng)
    case.mask(0b100)
    case.base(0x4321)
    case.values_from(column, dce.PAGE_VALUES)
    case.values_from(column, 200, last=False)
    case.reset(1)
    case.value(0)
    case.value(0)
    case.values_from(column, 300)
    case.mask(0b010)
    case.values_from(column, dce.PAGE_VALUES)
    case.values_from(column, 17, last=False)
    case.reset(9)
    case.values_from(column, 64)
    case.base(0xFFFF)
    case.values_from(column, 40, last=False)
    case.reset(1)
    case.reset(2)
    case.values_from(column, dce.PAGE_VALUES)
    case.values_from(column, 3)


def lane_workload(case, rng):
    columns = workload_columns(rng)
    for index in range(8):
        case.values_from(columns[index], dce.PAGE_VALUES)


TOP_CASES = [
    ("workload", top_workload),
    ("backpressure", top_backpressure),
    ("short_pages", top_short_pages),
    ("incompressible", top_incompressible),
    ("room", top_room),
    ("reset", top_reset),
    ("config", top_config),
    ("random", top_random),
    ("corners", top_corners),
]

LANE_CASES = [
    ("r1", 1, lane_r1),
    ("collide", 2, lane_collide),
    ("forms", 5, lane_forms),
    ("lane_short_pages", 0, lane_short_pages),
    ("lane_backpressure", 3, lane_backpressure),
    ("lane_room", 7, lane_room),
    ("lane_reset", 4, lane_reset),
    ("lane_workload", 6, lane_workload),
]


def summarize(name, level, case, beats, verbose):
    pages = case.pages()
    forms = [0, 0, 0]
    for page in pages:
        forms[page.form] += 1
    print("%-18s %-4s rows %5d  words %5d  pages %4d  beats %s  forms d/D/F %d/%d/%d"
          % (name, level, case.rows, len(case.words), len(pages),
             "/".join(str(count) for count in beats), forms[0], forms[1], forms[2]))
    if verbose:
        for page in pages:
            print("    lane %d %s" % (page.lane, page.describe()))


def main():
    parser = argparse.ArgumentParser(description="Generate the Majalengka-DCE test vectors")
    parser.add_argument("--depth", type=int, default=16, help="FREQ_DEPTH of the lanes")
    parser.add_argument("--out", default="tests/cases", help="folder that receives the case folders")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    parser.add_argument("--verbose", action="store_true", help="list every page")
    arguments = parser.parse_args()

    dce.index_width(arguments.depth)
    header = "// generated by %s --depth %d; do not edit" % (GENERATOR, arguments.depth)
    start = time.time()
    selected = set(arguments.case or [])
    known = {name for name, _ in TOP_CASES} | {name for name, _, _ in LANE_CASES}
    if selected - known:
        parser.error("unknown case %s" % ", ".join(sorted(selected - known)))

    # Generate each case from its own seed
    for index, (name, builder) in enumerate(TOP_CASES):
        if selected and name not in selected:
            continue
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        case = TopCase(name, arguments.depth)
        builder(case, random.Random(SEED + index))
        summarize(name, "top", case, case.write(folder, header), arguments.verbose)
    for index, (name, lane, builder) in enumerate(LANE_CASES):
        if selected and name not in selected:
            continue
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        case = LaneCase(name, arguments.depth, lane)
        builder(case, random.Random(SEED + 100 + index))
        summarize(name, "lane", case, case.write(folder, header), arguments.verbose)
    print("generated in %.1f s" % (time.time() - start))


def run():
    try:
        main()
    except dce.ModelError as error:
        print("FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    run()
