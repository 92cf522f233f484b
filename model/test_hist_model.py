# ===========================================================================
# test_hist_model.py : hand-worked checks of the reference model
# ===========================================================================

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hist_model as model


# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

# Position p = A >> 10, so one encoder unit is 1/64 of a column.
IDENTITY_TABLE = [((entry * 1024) << 14) | 256 for entry in range(256)]


def drive(sequencer, steps, first_cycle=0):
    closes = []
    tags = {}
    for offset, (index, weight, map_enable, reverse) in enumerate(steps):
        cycle = first_cycle + offset
        issued, running, tag = sequencer.step(cycle, index, weight, map_enable, reverse)
        closes.extend((cycle, column) for column in issued)
        tags[cycle] = (running, tag)
    return closes, tags


def hold(index, cycles, weight=0):
    return [(index, weight, True, False)] * cycles


# ---------------------------------------------------------------------------
# Angle tracker
# ---------------------------------------------------------------------------

def test_tracker_three_samples():
    # 100 at 10 jumps. 110 at 125: n = 120 * 4096 - 409600 = 81920, q = 81920 // 115 = 712
    # from cycle 156. 120 at 240: A = 409600 + 712 * 86 = 470832 in cycle 242,
    # n = 130 * 4096 - 470832 = 61648, q = 536 from cycle 271.
    tracker = model.Tracker()
    samples = {10: 100, 125: 110, 240: 120}
    angle = [tracker.step(samples.get(cycle))[0] for cycle in range(280)]
    assert angle[11] == 0
    assert angle[12] == 409600
    assert angle[156] == 409600
    assert angle[157] == 410312
    assert angle[242] == 470832
    assert angle[271] == 491480
    assert angle[272] == 492016


def test_tracker_reverse_and_cancel():
    tracker = model.Tracker()
    samples = {0: 1000, 100: 1010, 120: 1020, 200: 900, 300: 910}
    trace = [tracker.step(samples.get(cycle)) for cycle in range(320)]

    # Sample at 120 comes 20 cycles after the one at 100, so 100's quotient
    # never applies. 120's quotient: n = 1030 * 4096 - 1000 * 4096 = 122880,
    # N = 20, q = 6144 from cycle 151.
    assert trace[150][0] == 1000 * 4096
    assert trace[151][0] == 1000 * 4096
    assert trace[152][0] == 1000 * 4096 + 6144

    # d < 0 at 200: jump and reverse from 202. d >= 0 at 300 with reverse: jump, clear.
    assert trace[201][1] is False
    assert trace[202] == (900 * 4096, True)
    assert trace[250][0] == 900 * 4096
    assert trace[302] == (910 * 4096, False)


def test_tracker_wide_steps():
    tracker = model.Tracker()
    samples = {0: 0, 100: 40000, 200: 0, 300: 0, 400: 33000}
    trace = [tracker.step(samples.get(cycle))[0:2] for cycle in range(440)]

    # 0 to 40000 is a step forward: T = min(80000, 65535) * 4096 from A = 0,
    # n = 268431360, N = 100, q = 2684313 from cycle 131.
    assert trace[102] == (0, False)
    assert trace[131] == (0, False)
    assert trace[132] == (2684313, False)

    # 40000 to 0 is a step back although it differs by more than 32767: jump
    # and reverse from 202. The next 0 clears the flag with a jump.
    assert trace[201][1] is False
    assert trace[202] == (0, True)
    assert trace[302] == (0, False)

    # 0 to 33000 is a step forward: n = 65535 * 4096, N = 100, q = 2684313 from 431.
    assert trace[402] == (0, False)
    assert trace[432] == (2684313, False)


# ---------------------------------------------------------------------------
# Grid mapper
# ---------------------------------------------------------------------------

def test_mapper_segment():
    table = [0] * 256
    table[5] = (1000 << 14) | 300
    table[6] = (((1 << 18) - 10) << 14) | 0x3FFF
    angle = (5 << 20) | (2000 << 8) | 0xAB
    # p = 1000 + 300 * 2000 // 1024 = 1585 = 6 * 256 + 49
    assert model.map_angle(table, angle) == (6, 49)
    assert model.map_angle(table, (6 << 20) | (4095 << 8)) == (1023, 255)


# ---------------------------------------------------------------------------
# Sequencer and photon split
# ---------------------------------------------------------------------------

def test_photon_split_at_column_edge():
    sequencer = model.Sequencer()
    sequencer.start(0, 0, 10, True, False)
    steps = []
    for index in range(1, 6):
        steps += hold(index - 1, 600)
    steps += [(5, 64, True, False), (5, 64, True, False), (4, 200, True, False)]
    closes, tags = drive(sequencer, steps)

    # Crossing into 5 happens in cycle 3000 and closes column 3 ahead of its photons.
    assert closes[-1] == (3000, 3)
    running, tag = tags[3000]
    assert running and tag == model.Tag(5, 64, True, True)

    partition = model.Partition(0)
    partition.add_photon(tags[3001][1], 17)
    partition.add_photon(tags[3002][1], 17)
    assert partition.columns[4][17] == 192 + 256
    assert partition.columns[5][17] == 64


def test_virtual_columns():
    sequencer = model.Sequencer()
    sequencer.start(0, 0, 2, True, False)
    steps = hold(0, 10, 100) + hold(1, 10) + hold(2, 100, 50) + hold(3, 600, 5)
    closes, tags = drive(sequencer, steps)

    partition = model.Partition(0)
    partition.add_photon(tags[5][1], 40)
    partition.add_photon(tags[50][1], 41)
    assert set(partition.columns) == {0, 1}
    assert partition.columns[0][40] == 100
    assert partition.columns[1][41] == 206

    # Column 0 closes at g_max 2 in cycle 20. The crossing to N + 1 waits for
    # the close spacing, so photons at index 3 before cycle 580 are dropped.
    assert tags[200] == (True, None)
    assert closes == [(20, 0), (580, 1)]
    assert tags[580][1] == model.Tag(3, 5, False, False)
    assert sequencer.frames[0].end == 580
    assert tags[581] == (False, None)


def test_early_end():
    sequencer = model.Sequencer()
    sequencer.start(0, 0, 10, True, False)
    steps = hold(0, 10) + hold(1, 10) + hold(2, 10) + hold(3, 300)
    steps += [(3, 10, False, False)] * 1000
    closes, tags = drive(sequencer, steps)

    # The crossing into 3 waits for the spacing from cycle 20, and mapping goes
    # off first, in cycle 330, with g_max = 2. Columns 1 and 2 then close one
    # spacing apart.
    assert closes == [(20, 0), (580, 1), (1140, 2)]
    assert sequencer.frames[0].end == 330
    assert tags[329] == (True, None)
    assert tags[330] == (True, None)
    assert tags[331] == (False, None)


def test_early_end_closes():
    sequencer = model.Sequencer()
    sequencer.start(0, 0, 10, True, False)
    steps = hold(0, 10) + hold(1, 10) + hold(2, 600) + hold(3, 700)
    steps += [(3, 0, True, True)] * 1200
    closes, _ = drive(sequencer, steps)

    # Column 0 at 20, column 1 at 620. Reverse in cycle 1320 ends the frame at
    # g_max 3: column 2 at 1320, column 3 at 1880.
    assert closes == [(20, 0), (620, 1), (1320, 2), (1880, 3)]


# ---------------------------------------------------------------------------
# Histogram, filter and peak finder
# ---------------------------------------------------------------------------

def test_count_saturates():
    partition = model.Partition(0)
    tag = model.Tag(1, 0, True, False)
    for _ in range(65):
        partition.add_photon(tag, 3)
    assert partition.columns[0][3] == 16383


def test_saturated_plateau_gives_one_peak():
    counts = [0] * 1024
    for b in range(100, 110):
        counts[b] = 16383
    strength = model.matched_filter(counts, [255] * 6, 6)

    # Windows b - 2 to b + 3 holding five or six saturated bins saturate y.
    assert strength[100] == 4 * 255 * 16383
    assert all(strength[b] == (1 << 24) - 1 for b in range(101, 108))
    assert strength[108] == 4 * 255 * 16383
    assert model.find_peaks(strength, counts, 0x400) == [(101, (1 << 24) - 1, 3 * 16383)]


def test_peak_tie_breaking():
    counts = [0] * 1024
    strength = [0] * 1024
    for b in (10, 500, 900):
        strength[b] = 5000
    strength[300] = 4000
    assert [peak[0] for peak in model.find_peaks(strength, counts, 1000)] == [10, 500]

    strength[700] = 6000
    assert [peak[0] for peak in model.find_peaks(strength, counts, 1000)] == [700, 10]
    assert model.find_peaks(strength, counts, 6000) == []


def test_peak_needs_rise_and_fall():
    counts = [0] * 1024
    strength = [0] * 1024
    strength[0:4] = [3000, 3000, 2000, 2500]
    strength[1020:1024] = [100, 2000, 2000, 2000]
    assert [peak[0] for peak in model.find_peaks(strength, counts, 1000)] == [0, 3]
    strength[3] = 1500
    assert [peak[0] for peak in model.find_peaks(strength, counts, 1000)] == [0, 1021]


# ---------------------------------------------------------------------------
# Records and merger
# ---------------------------------------------------------------------------

def test_record_word():
    record = model.Record(297, 5, 2, 1, 1, 0x1234, 0xABCDEF, 0)
    assert record.word() == 0xABCDEF1234E01529


def test_merger_order():
    reports = [[], [(7, 900, 11), (30, 800, 12)], [], [(2, 950, 13)]]
    records = model.merge_column(9, 1234, reports)
    assert [(r.channel, r.rank, r.bin, r.last) for r in records] == [(1, 0, 7, 0), (1, 1, 30, 0), (3, 0, 2, 1)]
    assert all(r.column == 9 and r.close_cycle == 1234 for r in records)
    assert model.merge_column(9, 1234, [[], [], [], []]) == []


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

def test_single_column_frame():
    # Sample 32 puts A = 131072 from cycle 12, so p = 128: index 0, weight 128.
    # Ten photons at bin 300 give column 0 a count of 1280. With six unit taps,
    # y = 1280 on bins 297 to 302 and the peak is the first bin of that run.
    photons = {cycle: [(0, 300)] for cycle in range(26, 36)}
    photons[30] = [(0, 300), (1, 2000)]
    photons[105] = [(0, 300)]
    stimulus = model.Stimulus(cycles=800,
                              table=IDENTITY_TABLE,
                              encoder={10: 32, 100: 16},
                              photons=photons,
                              frame_starts=[20])
    result = model.run(stimulus)

    assert result.closes == [(102, 0)]
    assert result.frames[0].start == 20 and result.frames[0].end == 102
    assert result.range_drops == [0, 1, 0, 0]
    assert result.spacing_drops == 0
    assert [record.word() for record in result.records] == [297 | 1 << 23 | 1280 << 40]
    assert result.records[0].close_cycle == 102
    assert not result.ready(25) and result.ready(26) and result.ready(108) and not result.ready(109)


def test_photon_while_not_ready():
    stimulus = model.Stimulus(cycles=40,
                              table=IDENTITY_TABLE,
                              encoder={10: 32},
                              photons={22: [(0, 5)]},
                              frame_starts=[20])
    try:
        model.run(stimulus)
    except model.ModelError:
        return
    raise AssertionError("photon in cycle 22 accepted before tdc_ready")


def test_range_offset_wraps():
    config = model.Config(fire_offset=[100, 0, 0, 0])
    photons = {30: [(0, 99), (0, 1123), (0, 1124)]}
    stimulus = model.Stimulus(cycles=40, table=IDENTITY_TABLE, config=config,
                              encoder={10: 32}, photons=photons, frame_starts=[20])
    result = model.run(stimulus)
    assert result.range_drops == [2, 0, 0, 0]


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
