import copy

RANGES = 512
DOPPLERS = 16
LANES = 8
BEATS_PER_MAP = RANGES * DOPPLERS // LANES
TRACK_STEPS = 6
NO_PREDECESSOR = 15
BACKPOINTER_MACROS = 8
MAGNITUDE_MAX = 4095

# REGISTER ADDRESSES
ID = 0x00
APPLY = 0x01
STATUS = 0x02
DETECTIONS = 0x03
REPORTS = 0x04
DROP_FULL = 0x05
DROP_STALE = 0x06
FRAMING = 0x07
SHIFT_LO = 0x10
SHIFT_HI = 0x11
THRESH = 0x20

ID_VALUE = 0x7BD00100 | LANES
THRESHOLD_RESET = 0xFFFF
APPLY_THRESHOLDS = 1
APPLY_SHIFTS = 2


def shift_value(nibble):
    """Signed value of a 4-bit shift-table entry."""
    return nibble - 16 if nibble & 8 else nibble


def pack_shifts(shifts):
    """SHIFT_LO and SHIFT_HI words for sixteen signed shifts."""
    words = [0, 0]
    for doppler, shift in enumerate(shifts):
        if not -8 <= shift <= 7:
            raise ValueError(f"shift {shift} out of range")
        words[doppler // 8] |= (shift & 15) << (4 * (doppler % 8))
    return words


def pack_beat(magnitudes):
    """96-bit map_data word for the eight magnitudes of one beat."""
    word = 0
    for lane, magnitude in enumerate(magnitudes):
        if not 0 <= magnitude <= MAGNITUDE_MAX:
            raise ValueError(f"magnitude {magnitude} out of range")
        word |= magnitude << (12 * lane)
    return word


def unpack_beat(word):
    return [(word >> (12 * lane)) & MAGNITUDE_MAX for lane in range(LANES)]


def map_beats(magnitudes):
    """The 1,024 map_data words of a map given as magnitudes[range][doppler]."""
    beats = []
    for range_bin in range(RANGES):
        for half in range(2):
            beats.append(pack_beat(magnitudes[range_bin][8 * half:8 * half + 8]))
    return beats


def integrate_cell(magnitude, previous_metrics, shifts, range_bin, doppler):
    """New metric and backpointer of one cell; previous_metrics is None at a dwell start."""
    best = 0
    backpointer = NO_PREDECESSOR
    if previous_metrics is not None:
        centre = range_bin - shifts[doppler]
        for index in range(9):
            row = centre + index // 3 - 1
            if not 0 <= row < RANGES:
                continue
            candidate = previous_metrics[row][(doppler + index % 3 - 1) % DOPPLERS]
            if backpointer == NO_PREDECESSOR or candidate > best:
                best = candidate
                backpointer = index
    metric = magnitude + best - (best >> 3)
    if metric >= 1 << 16:
        raise OverflowError(f"metric {metric} exceeds 16 bits")
    return metric, backpointer


def integrate_map(magnitudes, previous_metrics, shifts):
    """Metrics and backpointers of a whole map, each as [range][doppler]."""
    metrics = [[0] * DOPPLERS for _ in range(RANGES)]
    backpointers = [[NO_PREDECESSOR] * DOPPLERS for _ in range(RANGES)]
    for range_bin in range(RANGES):
        for doppler in range(DOPPLERS):
            metrics[range_bin][doppler], backpointers[range_bin][doppler] = integrate_cell(
                magnitudes[range_bin][doppler], previous_metrics, shifts, range_bin, doppler)
    return metrics, backpointers


def trace(range_bin, doppler, first_backpointer, shifts, older_backpointers):
    """Six backpointers of a track; older_backpointers[k-1] holds map n-k as [range][doppler]."""
    track = [first_backpointer]
    backpointer = first_backpointer
    for step in range(1, TRACK_STEPS):
        if backpointer != NO_PREDECESSOR:
            range_bin = range_bin - shifts[doppler] + backpointer // 3 - 1
            doppler = (doppler + backpointer % 3 - 1) % DOPPLERS
            backpointer = older_backpointers[step - 1][range_bin][doppler]
        track.append(backpointer)
    return track


def traceback_reads(map_number, doppler, track):
    """Macro reads of a reported track as (macro, doppler, nibble), from bp2 on, since bp1 comes with the start."""
    reads = []
    for step in range(1, TRACK_STEPS):
        backpointer = track[step - 1]
        if backpointer == NO_PREDECESSOR:
            break
        doppler = (doppler + backpointer % 3 - 1) % DOPPLERS
        reads.append(((map_number - step) % BACKPOINTER_MACROS, doppler, track[step]))
    return reads


def traceback_cells(map_number, range_bin, doppler, track, shifts):
    """Cells whose backpointers a reported track reads from the macros, as (map, range, doppler)."""
    cells = []
    for step in range(1, TRACK_STEPS):
        backpointer = track[step - 1]
        if backpointer == NO_PREDECESSOR:
            break
        range_bin = range_bin - shifts[doppler] + backpointer // 3 - 1
        doppler = (doppler + backpointer % 3 - 1) % DOPPLERS
        cells.append((map_number - step, range_bin, doppler))
    return cells


def steps_of(track):
    steps = 0
    for backpointer in track:
        if backpointer == NO_PREDECESSOR:
            break
        steps += 1
    return steps


def report_word(metric, map_number, range_bin, doppler, track):
    word = metric << 48
    word |= (map_number & 255) << 40
    word |= range_bin << 31
    word |= doppler << 27
    word |= steps_of(track) << 24
    for step, backpointer in enumerate(track):
        word |= backpointer << (4 * step)
    return word


def decode_report(word):
    return {
        "metric": word >> 48,
        "map": (word >> 40) & 255,
        "range": (word >> 31) & 511,
        "doppler": (word >> 27) & 15,
        "steps": (word >> 24) & 7,
        "track": [(word >> (4 * step)) & 15 for step in range(TRACK_STEPS)],
    }


class Detection:
    def __init__(self, map_number, range_bin, doppler, metric, track, beat_index):
        self.map_number = map_number
        self.range_bin = range_bin
        self.doppler = doppler
        self.metric = metric
        self.track = track
        self.beat_index = beat_index       # position in the beat stream given to the model
        self.counted = True                # still in DETECTIONS at the end

    @property
    def half(self):
        return self.doppler // LANES

    @property
    def word(self):
        return report_word(self.metric, self.map_number, self.range_bin, self.doppler, self.track)

    @property
    def steps(self):
        return steps_of(self.track)

    def __repr__(self):
        return (f"Detection(map={self.map_number}, range={self.range_bin}, doppler={self.doppler}, "
                f"metric={self.metric}, track={self.track})")


class Integrator:
    """The block after a core reset, fed with transferred beats and register writes in order."""

    def __init__(self):
        self.reset()

    # RESET

    def reset(self):
        self.shadow_shifts = [0] * DOPPLERS
        self.shadow_thresholds = [THRESHOLD_RESET] * DOPPLERS
        self.thresholds_pending = False
        self.shifts_pending = False
        self.thresholds = [THRESHOLD_RESET] * DOPPLERS
        self.shifts = [0] * DOPPLERS
        self.framing_faults = 0
        self.detections = []
        self.maps_started = 0
        self.map_number = None
        self.dwell_start = False
        self.dwell_number = -1
        self.dwell_of_map = {}
        self.shifts_of_dwell = {}
        self.inside = False
        self.discarding = True
        self.next_starts_dwell = True
        self.beat_in_map = 0
        self.beats_seen = 0
        self.metrics = None
        self.backpointers = None
        self.previous_metrics = None
        self.backpointer_history = {}

    # REGISTERS

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == SHIFT_LO or address == SHIFT_HI:
            base = 8 * (address - SHIFT_LO)
            for index in range(8):
                self.shadow_shifts[base + index] = shift_value((value >> (4 * index)) & 15)
        elif THRESH <= address < THRESH + DOPPLERS:
            self.shadow_thresholds[address - THRESH] = value & 0xFFFF
        elif address == APPLY:
            if value & APPLY_THRESHOLDS:
                self.thresholds_pending = True
            if value & APPLY_SHIFTS:
                self.shifts_pending = True
        elif address == DETECTIONS:
            for detection in self.detections:
                detection.counted = False
        elif address == FRAMING:
            self.framing_faults = 0

    def read(self, address):
        """Register values that do not depend on timing; None for the others."""
        if address == ID:
            return ID_VALUE
        if address == APPLY:
            return int(self.thresholds_pending) | (int(self.shifts_pending) << 1)
        if address == DETECTIONS:
            return sum(1 for detection in self.detections if detection.counted)
        if address == FRAMING:
            return self.framing_faults
        if address in (SHIFT_LO, SHIFT_HI):
            base = 8 * (address - SHIFT_LO)
            word = 0
            for index in range(8):
                word |= (self.shadow_shifts[base + index] & 15) << (4 * index)
            return word
        if THRESH <= address < THRESH + DOPPLERS:
            return self.shadow_thresholds[address - THRESH]
        if address in (STATUS, REPORTS, DROP_FULL, DROP_STALE):
            return None
        return 0

    # FRAMING

    def beat(self, data, first, restart):
        """One transferred beat; returns the detections it made."""
        self.beats_seen += 1
        if self.inside and first:
            self.framing_faults += 1
            self._end_map()
            self.next_starts_dwell = True
        elif not self.inside and not first:
            if not self.discarding:
                self.framing_faults += 1
                self.discarding = True
                self.next_starts_dwell = True
            return []
        if first:
            self._start_map(restart)
        made = self._integrate_beat(unpack_beat(data))
        self.beat_in_map += 1
        if self.beat_in_map == BEATS_PER_MAP:
            self._end_map()
        return made

    def _start_map(self, restart):
        self.map_number = self.maps_started
        self.maps_started += 1
        self.dwell_start = bool(restart) or self.next_starts_dwell
        self.next_starts_dwell = False
        self.discarding = False
        self.inside = True
        self.beat_in_map = 0
        if self.thresholds_pending:
            self.thresholds = list(self.shadow_thresholds)
            self.thresholds_pending = False
        if self.dwell_start:
            if self.shifts_pending:
                self.shifts = list(self.shadow_shifts)
                self.shifts_pending = False
            self.dwell_number += 1
            self.shifts_of_dwell[self.dwell_number] = list(self.shifts)
            self.previous_metrics = None
        self.dwell_of_map[self.map_number] = self.dwell_number
        self.metrics = [[0] * DOPPLERS for _ in range(RANGES)]
        self.backpointers = [[NO_PREDECESSOR] * DOPPLERS for _ in range(RANGES)]
        self.backpointer_history[self.map_number] = self.backpointers

    def _end_map(self):
        self.inside = False
        self.previous_metrics = self.metrics
        for old in [number for number in self.backpointer_history if number < self.map_number - TRACK_STEPS]:
            del self.backpointer_history[old]

    # INTEGRATION AND DETECTION

    def _integrate_beat(self, magnitudes):
        range_bin, half = divmod(self.beat_in_map, 2)
        shifts = self.shifts_of_dwell[self.dwell_of_map[self.map_number]]
        made = []
        for lane in range(LANES):
            doppler = LANES * half + lane
            metric, backpointer = integrate_cell(
                magnitudes[lane], self.previous_metrics, shifts, range_bin, doppler)
            self.metrics[range_bin][doppler] = metric
            self.backpointers[range_bin][doppler] = backpointer
            if metric > self.thresholds[doppler]:
                made.append(self._detect(range_bin, doppler, metric, backpointer, shifts))
        self.detections.extend(made)
        return made

    def _detect(self, range_bin, doppler, metric, backpointer, shifts):
        older = []
        for step in range(1, TRACK_STEPS):
            number = self.map_number - step
            same_dwell = self.dwell_of_map.get(number) == self.dwell_of_map[self.map_number]
            older.append(self.backpointer_history[number] if same_dwell else None)
        track = trace(range_bin, doppler, backpointer, shifts, older)
        return Detection(self.map_number, range_bin, doppler, metric, track, self.beats_seen - 1)

    # STATE FOR COMPARING BRANCHES

    def signature(self):
        """State that later maps depend on, without the detections already made."""
        return (tuple(self.shadow_shifts), tuple(self.shadow_thresholds), self.thresholds_pending,
                self.shifts_pending, tuple(self.thresholds), tuple(self.shifts), self.framing_faults,
                self.maps_started, self.inside, self.discarding, self.next_starts_dwell,
                self.beat_in_map)

    def clone(self):
        return copy.deepcopy(self)


def metric_fixed_point():
    """Largest metric reached by a cell whose magnitude and best predecessor are both maximal."""
    metric = 0
    while True:
        following = MAGNITUDE_MAX + metric - (metric >> 3)
        if following == metric:
            return metric
        metric = following
