import random
import unittest

import tbd_model as model
from tbd_model import BEATS_PER_MAP, DOPPLERS, NO_PREDECESSOR, RANGES


def empty_map():
    return [[0] * DOPPLERS for _ in range(RANGES)]


def feed_map(integrator, magnitudes, restart=False):
    made = []
    for index, word in enumerate(model.map_beats(magnitudes)):
        made += integrator.beat(word, index == 0, restart and index == 0)
    return made


def set_thresholds(integrator, thresholds):
    for doppler, value in enumerate(thresholds):
        integrator.write(model.THRESH + doppler, value)


def set_shifts(integrator, shifts):
    low, high = model.pack_shifts(shifts)
    integrator.write(model.SHIFT_LO, low)
    integrator.write(model.SHIFT_HI, high)


class HandWorkedTrack(unittest.TestCase):
    """A bird of magnitude 1,000 moving two range bins a map in Doppler 4."""

    def setUp(self):
        self.integrator = model.Integrator()
        self.shifts = [0] * DOPPLERS
        self.shifts[4] = 2
        set_shifts(self.integrator, self.shifts)
        thresholds = [0xFFFF] * DOPPLERS
        thresholds[4] = 2000
        set_thresholds(self.integrator, thresholds)
        self.integrator.write(model.APPLY, 3)
        self.made = []
        for number in range(3):
            magnitudes = empty_map()
            magnitudes[100 + 2 * number][4] = 1000
            self.made.append(feed_map(self.integrator, magnitudes, restart=number == 0))

    def test_metrics_and_backpointers(self):
        metrics = self.integrator.metrics
        backpointers = self.integrator.backpointers
        self.assertEqual(metrics[104][4], 2641)
        self.assertEqual(backpointers[104][4], 4)
        self.assertEqual(metrics[103][4], 1641)
        self.assertEqual(backpointers[103][4], 7)
        self.assertEqual(metrics[105][4], 1641)
        self.assertEqual(backpointers[105][4], 1)

    def test_one_detection(self):
        self.assertEqual([len(made) for made in self.made], [0, 0, 1])
        detection = self.made[2][0]
        self.assertEqual((detection.map_number, detection.range_bin, detection.doppler), (2, 104, 4))
        self.assertEqual(detection.track, [4, 4, 15, 15, 15, 15])
        self.assertEqual(detection.steps, 2)
        expected = (2641 << 48) | (2 << 40) | (104 << 31) | (4 << 27) | (2 << 24) | 0xFFFF44
        self.assertEqual(detection.word, expected)
        self.assertEqual(model.decode_report(expected)["track"], [4, 4, 15, 15, 15, 15])

    def test_traceback_reads(self):
        detection = self.made[2][0]
        reads = model.traceback_reads(detection.map_number, detection.doppler, detection.track)
        self.assertEqual(reads, [(1, 4, 4), (0, 4, NO_PREDECESSOR)])

    def test_traceback_cells(self):
        detection = self.made[2][0]
        cells = model.traceback_cells(detection.map_number, detection.range_bin, detection.doppler,
                                      detection.track, self.shifts)
        self.assertEqual(cells, [(1, 102, 4), (0, 100, 4)])

    def test_apply_cleared(self):
        self.assertEqual(self.integrator.read(model.APPLY), 0)
        self.assertEqual(self.integrator.read(model.DETECTIONS), 1)


class CellRules(unittest.TestCase):

    def test_first_map_of_dwell(self):
        self.assertEqual(model.integrate_cell(123, None, [0] * DOPPLERS, 7, 3), (123, NO_PREDECESSOR))

    def test_range_edges(self):
        previous = empty_map()
        shifts = [0] * DOPPLERS
        shifts[0] = -8
        shifts[1] = 7
        cell = lambda range_bin, doppler: model.integrate_cell(0, previous, shifts, range_bin, doppler)[1]
        self.assertEqual(cell(503, 0), 0)
        self.assertEqual(cell(504, 0), 0)
        for range_bin in range(505, RANGES):
            self.assertEqual(cell(range_bin, 0), NO_PREDECESSOR)
        for range_bin in range(0, 6):
            self.assertEqual(cell(range_bin, 1), NO_PREDECESSOR)
        self.assertEqual(cell(6, 1), 6)
        self.assertEqual(cell(7, 1), 3)

    def test_doppler_wrap(self):
        previous = empty_map()
        previous[200][15] = 800
        metric, backpointer = model.integrate_cell(0, previous, [0] * DOPPLERS, 200, 0)
        self.assertEqual((metric, backpointer), (700, 3))
        previous = empty_map()
        previous[201][0] = 800
        metric, backpointer = model.integrate_cell(5, previous, [0] * DOPPLERS, 200, 15)
        self.assertEqual((metric, backpointer), (705, 8))

    def test_tie_lowest_index(self):
        previous = empty_map()
        previous[300][7] = 640
        previous[300][9] = 640
        self.assertEqual(model.integrate_cell(0, previous, [0] * DOPPLERS, 300, 8), (560, 3))
        previous[299][9] = 640
        self.assertEqual(model.integrate_cell(0, previous, [0] * DOPPLERS, 300, 8), (560, 2))

    def test_edge_tie_across_wrap(self):
        previous = empty_map()
        shifts = [0] * DOPPLERS
        shifts[15] = 1
        self.assertEqual(model.integrate_cell(0, previous, shifts, 0, 15), (0, 6))
        shifts[15] = -1
        self.assertEqual(model.integrate_cell(0, previous, shifts, RANGES - 1, 15), (0, 0))
        previous[RANGES - 1][0] = 8
        self.assertEqual(model.integrate_cell(0, previous, shifts, RANGES - 1, 15), (7, 2))
        previous[0][0] = 8
        shifts[15] = 1
        self.assertEqual(model.integrate_cell(0, previous, shifts, 0, 15), (7, 8))

    def test_traceback_reads_wrap(self):
        track = [8, 0, 5, 15, 15, 15]
        self.assertEqual(model.traceback_reads(9, 15, track), [(0, 0, 0), (7, 15, 5), (6, 0, 15)])
        self.assertEqual(model.traceback_reads(3, 2, [15] * 6), [])
        shifts = [0] * 15 + [7]
        self.assertEqual(model.traceback_cells(9, 300, 15, track, shifts), [(8, 294, 0), (7, 293, 15), (6, 286, 0)])
        self.assertEqual(len(model.traceback_reads(200, 0, [4] * 6)), 5)

    def test_metric_bound(self):
        for metric in range(1 << 15):
            self.assertLess(model.MAGNITUDE_MAX + metric - (metric >> 3), 1 << 15)
        self.assertEqual(model.metric_fixed_point(), 32760)

    def test_whole_map_matches_beats(self):
        generator = random.Random(7)
        shifts = [generator.randint(-8, 7) for _ in range(DOPPLERS)]
        integrator = model.Integrator()
        set_shifts(integrator, shifts)
        integrator.write(model.APPLY, 2)
        maps = [[[generator.randint(0, 4095) for _ in range(DOPPLERS)] for _ in range(RANGES)] for _ in range(2)]
        feed_map(integrator, maps[0], restart=True)
        feed_map(integrator, maps[1])
        first, _ = model.integrate_map(maps[0], None, shifts)
        second, backpointers = model.integrate_map(maps[1], first, shifts)
        self.assertEqual(integrator.metrics, second)
        self.assertEqual(integrator.backpointers, backpointers)


class Cluster(unittest.TestCase):
    """One target of magnitude 3,000 at range 100, Doppler 4, threshold 7,500, shifts 0."""

    def test_counts(self):
        integrator = model.Integrator()
        set_thresholds(integrator, [7500] * DOPPLERS)
        integrator.write(model.APPLY, 1)
        counts = []
        for number in range(8):
            magnitudes = empty_map()
            magnitudes[100][4] = 3000
            counts.append(len(feed_map(integrator, magnitudes, restart=number == 0)))
        self.assertEqual(counts, [0, 0, 1, 1, 9, 25, 25, 49])
        last = [detection for detection in integrator.detections if detection.map_number == 7]
        self.assertEqual(sorted({detection.range_bin for detection in last}), list(range(97, 104)))
        self.assertEqual(sorted({detection.doppler for detection in last}), list(range(1, 8)))


class Framing(unittest.TestCase):

    def stream(self, integrator, count, first_at=(), restart_at=()):
        for index in range(count):
            integrator.beat(0, index in first_at, index in restart_at)

    def test_discard_after_reset(self):
        integrator = model.Integrator()
        self.stream(integrator, 5)
        self.assertEqual((integrator.maps_started, integrator.framing_faults), (0, 0))
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.assertEqual((integrator.maps_started, integrator.framing_faults), (1, 0))
        self.assertTrue(integrator.dwell_start)

    def test_misplaced_first(self):
        integrator = model.Integrator()
        self.stream(integrator, 600, first_at={0}, restart_at={0})
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.assertEqual((integrator.maps_started, integrator.framing_faults), (2, 1))
        self.assertTrue(integrator.dwell_start)
        self.assertFalse(integrator.inside)

    def test_first_on_last_beat(self):
        integrator = model.Integrator()
        self.stream(integrator, BEATS_PER_MAP - 1, first_at={0})
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.assertEqual(integrator.framing_faults, 1)

    def test_missing_first(self):
        integrator = model.Integrator()
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.assertFalse(integrator.dwell_start)
        self.stream(integrator, 7)
        self.assertEqual(integrator.framing_faults, 1)
        self.stream(integrator, BEATS_PER_MAP, first_at={0})
        self.assertEqual((integrator.maps_started, integrator.framing_faults), (3, 1))
        self.assertTrue(integrator.dwell_start)


class ShortMaps(unittest.TestCase):
    """Maps cut to one beat by framing faults, each taking a table."""

    def bird(self, integrator, maps, threshold):
        """A bird of magnitude 1,000 moving two range bins a map in Doppler 4, from a dwell start."""
        shifts = [0] * DOPPLERS
        shifts[4] = 2
        set_shifts(integrator, shifts)
        thresholds = [0xFFFF] * DOPPLERS
        thresholds[4] = threshold
        set_thresholds(integrator, thresholds)
        integrator.write(model.APPLY, 3)
        made = []
        for number in range(maps):
            magnitudes = empty_map()
            magnitudes[100 + 2 * number][4] = 1000
            made += feed_map(integrator, magnitudes, restart=number == 0)
        return shifts, made

    def test_last_beat_keeps_its_thresholds(self):
        hit = model.pack_beat([9] * model.LANES)
        for own, taken, dopplers in ((0xFFFF, 0, []), (0, 0xFFFF, list(range(8, 16)))):
            integrator = model.Integrator()
            set_thresholds(integrator, [own] * DOPPLERS)
            integrator.write(model.APPLY, 1)
            integrator.beat(0, True, True)
            set_thresholds(integrator, [taken] * DOPPLERS)
            integrator.write(model.APPLY, 1)
            made = integrator.beat(hit, False, False)
            integrator.beat(0, True, True)
            integrator.write(model.APPLY, 1)
            integrator.beat(0, True, False)
            self.assertEqual([detection.doppler for detection in made], dopplers)
            self.assertTrue(all(detection.metric == 9 and detection.range_bin == 0 for detection in made))
            self.assertEqual(integrator.thresholds, [taken] * DOPPLERS)
            self.assertEqual(integrator.read(model.APPLY), 0)
            self.assertEqual(integrator.framing_faults, 2)

    def test_track_keeps_its_dwell_shifts(self):
        integrator = model.Integrator()
        shifts, made = self.bird(integrator, 4, 2000)
        set_shifts(integrator, [-3] * DOPPLERS)
        integrator.write(model.APPLY, 2)
        for restart in (True, False, False):
            integrator.beat(0, True, restart)
        detection = made[0]
        dwell = integrator.dwell_of_map[detection.map_number]
        self.assertEqual((detection.map_number, detection.track), (2, [4, 4, 15, 15, 15, 15]))
        self.assertEqual(integrator.dwell_of_map[6], dwell + 3)
        self.assertEqual(integrator.shifts, [-3] * DOPPLERS)
        self.assertEqual(integrator.shifts_of_dwell[dwell], shifts)
        self.assertEqual(model.traceback_cells(2, detection.range_bin, detection.doppler, detection.track,
                                               integrator.shifts_of_dwell[dwell]), [(1, 102, 4), (0, 100, 4)])

    def test_six_steps_before_a_short_map(self):
        integrator = model.Integrator()
        _, made = self.bird(integrator, 7, 4600)
        made += feed_map(integrator, empty_map())
        integrator.beat(0, True, False)
        integrator.beat(0, True, False)
        self.assertEqual(len(made), 1)
        detection = made[0]
        self.assertEqual((detection.map_number, detection.range_bin, detection.track), (6, 112, [4] * 6))
        macros = [macro for macro, _, _ in model.traceback_reads(6, 4, detection.track)]
        self.assertEqual(macros, [5, 4, 3, 2, 1])
        self.assertEqual(9 % model.BACKPOINTER_MACROS, macros[-1])
        self.assertEqual((integrator.maps_started, integrator.framing_faults), (10, 1))


class Apply(unittest.TestCase):

    def test_thresholds_at_next_map(self):
        integrator = model.Integrator()
        integrator.write(model.THRESH + 3, 0x12345)
        self.assertEqual(integrator.read(model.THRESH + 3), 0x2345)
        integrator.write(model.APPLY, 1)
        self.assertEqual(integrator.read(model.APPLY), 1)
        integrator.beat(0, True, False)
        self.assertEqual(integrator.thresholds[3], 0x2345)
        self.assertEqual(integrator.read(model.APPLY), 0)

    def test_shifts_wait_for_dwell(self):
        integrator = model.Integrator()
        integrator.beat(0, True, True)
        for _ in range(BEATS_PER_MAP - 1):
            integrator.beat(0, False, False)
        set_shifts(integrator, [3] * DOPPLERS)
        integrator.write(model.APPLY, 2)
        integrator.beat(0, True, False)
        self.assertEqual(integrator.read(model.APPLY), 2)
        self.assertEqual(integrator.shifts, [0] * DOPPLERS)
        for _ in range(BEATS_PER_MAP - 1):
            integrator.beat(0, False, False)
        integrator.beat(0, True, True)
        self.assertEqual(integrator.read(model.APPLY), 0)
        self.assertEqual(integrator.shifts, [3] * DOPPLERS)

    def test_pack_shifts(self):
        self.assertEqual(model.pack_shifts([-8, 7] + [0] * 14), [0x78, 0])
        integrator = model.Integrator()
        integrator.write(model.SHIFT_HI, 0x8000000F)
        self.assertEqual(integrator.shadow_shifts[8], -1)
        self.assertEqual(integrator.shadow_shifts[15], -8)


if __name__ == "__main__":
    unittest.main()
