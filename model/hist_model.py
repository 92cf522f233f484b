# ===========================================================================
# hist_model.py : bit-exact reference model of the histogrammer
# ===========================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "hist_pkg.sv"


def package_value(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise RuntimeError(f"{name} not found in {PACKAGE.name}")
    return int(match.group(1))


LANES          = 4
BINS           = 1024
COUNT_MAX      = (1 << 14) - 1
STRENGTH_MAX   = (1 << 24) - 1
ANGLE_MAX      = (1 << 28) - 1
INCREMENT_MAX  = (1 << 24) - 1
POSITION_MAX   = (1 << 18) - 1
INTERVAL_MAX   = 4095
SAMPLE_MAX     = 65535
FILTER_TAPS    = package_value("FILTER_TAPS")
CLOSE_SPACING  = package_value("CLOSE_SPACING")
READY_LAG      = package_value("READY_LAG")
DIV_APPLY      = package_value("DIV_APPLY")
JUMP_DELAY     = 2
RECORDS_KEPT   = 2


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Configuration and stimulus
# ---------------------------------------------------------------------------

@dataclass
class Config:
    columns: int = 0x40
    threshold: int = 0x400
    coef: list = field(default_factory=lambda: [1] * 8)
    fire_offset: list = field(default_factory=lambda: [0] * LANES)

    def field_columns(self):
        return min(max(self.columns, 2), 1022)


@dataclass
class Stimulus:
    cycles: int
    table: list
    config: Config = field(default_factory=Config)
    config_changes: list = field(default_factory=list)
    encoder: dict = field(default_factory=dict)
    photons: dict = field(default_factory=dict)
    frame_starts: list = field(default_factory=list)
    map_enable: list = field(default_factory=list)


@dataclass
class Record:
    bin: int
    column: int
    channel: int
    rank: int
    last: int
    intensity: int
    strength: int
    close_cycle: int

    def word(self):
        return (self.bin
                | self.column << 10
                | self.channel << 20
                | self.rank << 22
                | self.last << 23
                | self.intensity << 24
                | self.strength << 40)


@dataclass
class Frame:
    start: int
    end: int = None
    closes: list = field(default_factory=list)


@dataclass
class Result:
    records: list
    frames: list
    closes: list
    range_drops: list
    spacing_drops: int
    frames_started: int
    points: int
    busy_drops: int = 0

    def ready(self, cycle):
        return any(frame.start + READY_LAG <= cycle and (frame.end is None or cycle <= frame.end + READY_LAG)
                   for frame in self.frames)


def frame_starts_from_ready(ready):
    starts = []
    previous = False
    for cycle, value in enumerate(ready):
        if value and not previous:
            starts.append(cycle - READY_LAG)
        previous = value
    return starts


# ---------------------------------------------------------------------------
# Angle tracker
# ---------------------------------------------------------------------------

class Tracker:

    def __init__(self):
        self.angle = 0
        self.increment = 0
        self.reverse = False
        self.previous_sample = None
        self.previous_cycle = None
        self.jumps = {}
        self.reverse_changes = {}
        self.quotient_job = None
        self.increment_change = None
        self.cycle = -1

    def step(self, sample=None):
        # Angle and increment of this cycle
        self.cycle += 1
        cycle = self.cycle
        if cycle > 0:
            self.angle = min(self.angle + self.increment, ANGLE_MAX)
        if cycle in self.jumps:
            self.angle = self.jumps.pop(cycle)
            self.increment = 0
        if self.increment_change is not None and self.increment_change[0] == cycle:
            self.increment = self.increment_change[1]
            self.increment_change = None
        if cycle in self.reverse_changes:
            self.reverse = self.reverse_changes.pop(cycle)

        # Quotient from the angle two cycles after its sample
        if self.quotient_job is not None and self.quotient_job[0] == cycle:
            _, sample_cycle, target, interval = self.quotient_job
            numerator = max(0, target - self.angle)
            quotient = min(numerator // interval, INCREMENT_MAX)
            self.increment_change = (sample_cycle + DIV_APPLY, quotient)
            self.quotient_job = None

        if sample is not None:
            self.take_sample(cycle, sample & 0xFFFF)
        return self.angle, self.reverse

    def take_sample(self, cycle, sample):
        # A new sample cancels a quotient that is not yet applied.
        self.quotient_job = None
        self.increment_change = None

        if self.previous_sample is None:
            self.jumps[cycle + JUMP_DELAY] = sample << 12
        else:
            interval = min(cycle - self.previous_cycle, INTERVAL_MAX)
            if sample < self.previous_sample:
                self.jumps[cycle + JUMP_DELAY] = sample << 12
                self.reverse_changes[cycle + JUMP_DELAY] = True
            elif self.reverse:
                self.jumps[cycle + JUMP_DELAY] = sample << 12
                self.reverse_changes[cycle + JUMP_DELAY] = False
            else:
                difference = sample - self.previous_sample
                target = min(sample + difference, SAMPLE_MAX) << 12
                self.quotient_job = (cycle + JUMP_DELAY, cycle, target, interval)
        self.previous_sample = sample
        self.previous_cycle = cycle


# ---------------------------------------------------------------------------
# Grid mapper
# ---------------------------------------------------------------------------

def map_angle(table, angle):
    entry = table[(angle >> 20) & 0xFF]
    base = (entry >> 14) & 0x3FFFF
    slope = entry & 0x3FFF
    position = min(base + (slope * ((angle >> 8) & 0xFFF)) // 1024, POSITION_MAX)
    return position >> 8, position & 0xFF


# ---------------------------------------------------------------------------
# Column sequencer
# ---------------------------------------------------------------------------

@dataclass
class Tag:
    index: int
    weight: int
    lower_enable: bool
    upper_enable: bool


class Sequencer:

    def __init__(self):
        self.running = False
        self.columns = None
        self.g_max = None
        self.last_close = None
        self.pending_closes = []
        self.rearmed = True
        self.reverse_seen = False
        self.disable_seen = False
        self.frames = []

    def spacing_allows(self, cycle):
        return self.last_close is None or cycle - self.last_close >= CLOSE_SPACING

    def issue(self, cycle, column, closes):
        self.last_close = cycle
        closes.append(column)
        self.frames[-1].closes.append((cycle, column))

    def start(self, cycle, index, columns, map_enable, reverse):
        if self.running or self.pending_closes:
            raise ModelError(f"frame start in cycle {cycle} while a frame is open")
        if not map_enable or reverse:
            raise ModelError(f"frame start in cycle {cycle} without mapping or during flyback")
        if not self.rearmed:
            raise ModelError(f"frame start in cycle {cycle} before the frame was re-armed")
        if index != 0:
            raise ModelError(f"frame start in cycle {cycle} at grid index {index}")
        self.running = True
        self.columns = columns
        self.g_max = 0
        self.frames.append(Frame(start=cycle))

    def end(self, cycle):
        self.running = False
        self.rearmed = False
        self.reverse_seen = False
        self.disable_seen = False
        self.frames[-1].end = cycle

    def step(self, cycle, index, weight, map_enable, reverse):
        closes = []
        tag = None
        running = self.running

        # Crossing, end of frame and tag
        if self.running:
            if not map_enable or reverse:
                self.end(cycle)
                if self.g_max - 1 >= 0:
                    self.pending_closes.append(self.g_max - 1)
                if self.g_max <= self.columns - 1:
                    self.pending_closes.append(self.g_max)
            elif index > self.g_max:
                if self.g_max + 1 < 2 or self.spacing_allows(cycle):
                    self.g_max += 1
                    if self.g_max >= 2:
                        self.issue(cycle, self.g_max - 2, closes)
                    if self.g_max == self.columns + 1:
                        self.end(cycle)
            tag = self.tag(index, weight)

        # Closes left open by an early end
        if not self.running and self.pending_closes and self.spacing_allows(cycle):
            self.issue(cycle, self.pending_closes.pop(0), closes)

        # Re-arming after an ended frame
        if not self.running:
            self.reverse_seen |= reverse
            self.disable_seen |= not map_enable
            if (self.reverse_seen and not reverse) or (self.disable_seen and map_enable):
                self.rearmed = True

        return closes, running, tag

    def tag(self, index, weight):
        if index > self.g_max:
            return None
        if index < self.g_max:
            weight = 0
        return Tag(self.g_max, weight, 1 <= self.g_max <= self.columns, self.g_max <= self.columns - 1)


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

def matched_filter(counts, coef, taps=FILTER_TAPS):
    delay = (taps - 1) // 2
    strength = []
    for b in range(BINS):
        total = 0
        for k in range(taps):
            source = b - delay + k
            if 0 <= source < BINS:
                total += coef[k] * counts[source]
        strength.append(min(total, STRENGTH_MAX))
    return strength


def find_peaks(strength, counts, threshold):
    def y(b):
        return strength[b] if 0 <= b < BINS else 0

    def x(b):
        return counts[b] if 0 <= b < BINS else 0

    peaks = []
    for b in range(BINS):
        if y(b) <= threshold or y(b) <= y(b - 1):
            continue
        end = b
        while end + 1 < BINS and y(end + 1) == y(b):
            end += 1
        if y(end + 1) < y(b):
            peaks.append((b, y(b), x(b - 1) + x(b) + x(b + 1)))
    peaks.sort(key=lambda peak: (-peak[1], peak[0]))
    return peaks[:RECORDS_KEPT]


class Partition:

    def __init__(self, channel):
        self.channel = channel
        self.columns = {}

    def add(self, column, bin_index, weight):
        if weight == 0:
            return
        counts = self.columns.setdefault(column, [0] * BINS)
        counts[bin_index] = min(counts[bin_index] + weight, COUNT_MAX)

    def add_photon(self, tag, bin_index):
        if tag.lower_enable:
            self.add(tag.index - 1, bin_index, 256 - tag.weight)
        if tag.upper_enable:
            self.add(tag.index, bin_index, tag.weight)

    def close(self, column, config):
        counts = self.columns.pop(column, None)
        if counts is None:
            return []
        strength = matched_filter(counts, config.coef, FILTER_TAPS)
        return find_peaks(strength, counts, config.threshold)


# ---------------------------------------------------------------------------
# Point merger
# ---------------------------------------------------------------------------

def merge_column(column, close_cycle, reports):
    records = []
    for channel, peaks in enumerate(reports):
        for rank, (bin_index, strength, intensity) in enumerate(peaks):
            records.append(Record(bin_index, column, channel, rank, 0, intensity, strength, close_cycle))
    if records:
        records[-1].last = 1
    return records


# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

def enable_at(changes, cycle, default=True):
    value = default
    for change_cycle, enabled in changes:
        if change_cycle <= cycle:
            value = enabled
    return value


def config_at(stimulus, cycle):
    config = stimulus.config
    for change_cycle, changed in stimulus.config_changes:
        if change_cycle <= cycle:
            config = changed
    return config


def run(stimulus):
    tracker = Tracker()
    sequencer = Sequencer()
    partitions = [Partition(channel) for channel in range(LANES)]
    records = []
    closes = []
    range_drops = [0] * LANES
    spacing_drops = 0
    starts = set(stimulus.frame_starts)
    map_changes = sorted(stimulus.map_enable)
    shadow = stimulus.config
    ready_until = -1
    ready_from = None

    for cycle in range(stimulus.cycles):
        angle, reverse = tracker.step(stimulus.encoder.get(cycle))
        index, weight = map_angle(stimulus.table, angle)
        map_enable = enable_at(map_changes, cycle)

        # Frame start with its shadow configuration
        if cycle in starts:
            shadow = config_at(stimulus, cycle)
            sequencer.start(cycle, index, shadow.field_columns(), map_enable, reverse)
            ready_from = cycle + READY_LAG

        column_closes, running, tag = sequencer.step(cycle, index, weight, map_enable, reverse)
        if running:
            ready_until = cycle + READY_LAG

        # Closes go ahead of the photons of their cycle.
        for column in column_closes:
            reports = [partition.close(column, shadow) for partition in partitions]
            closes.append((cycle, column))
            records.extend(merge_column(column, cycle, reports))

        # Photons
        lane_photons = stimulus.photons.get(cycle, [])
        if lane_photons and (ready_from is None or not ready_from <= cycle <= ready_until):
            raise ModelError(f"photon accepted in cycle {cycle} while tdc_ready is low")
        for lane, stamp in lane_photons:
            distance = (stamp - shadow.fire_offset[lane]) & 0xFFFF
            if distance >= BINS:
                range_drops[lane] += 1
            elif running and tag is None:
                spacing_drops += 1
            elif running:
                partitions[lane].add_photon(tag, distance)

    return Result(records=records,
                  frames=sequencer.frames,
                  closes=closes,
                  range_drops=range_drops,
                  spacing_drops=spacing_drops,
                  frames_started=len(sequencer.frames),
                  points=len(records))
