# ------------------------------------------------------------------
# events.py - reflectogram event search
# ------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

N_SAMPLES = 2048
THRESHOLD_ENTRIES = 64
THRESHOLD_SHIFT = 5
THRESHOLD_W = 18
EVENTS_REPORTED = 8
COUNT_MAX = 255
DELTA_LIMIT = 8
FIRST_CANDIDATE = 1
LAST_CANDIDATE = N_SAMPLES - 2
MERGE_DISTANCE = 48
MERGE_DISTANCE_W = 8


@dataclass(frozen=True)
class Event:
    index: int
    position: int
    amplitude: int
    polarity: int

    @property
    def delta(self):
        return self.position - 16 * self.index


def interpolate(a, b, c):
    """Parabolic offset of the extremum in 1/16 sample, toward zero, clamped."""
    numerator = 8 * (a - c)
    denominator = a - 2 * b + c
    magnitude = abs(numerator) // abs(denominator)
    delta = -magnitude if (numerator < 0) != (denominator < 0) else magnitude
    return max(-DELTA_LIMIT, min(DELTA_LIMIT, delta))


def is_event(a, b, c, threshold):
    if abs(b) < threshold:
        return 0
    if b > 0 and b > a and b >= c:
        return 1
    if b < 0 and b < a and b <= c:
        return -1
    return 0


def search(r, thresholds, search_start, search_stop, merge_distance=MERGE_DISTANCE):
    """Returns (events, count): the first eight events and the saturated count.

    Candidates are n = max(search_start, 1) .. min(search_stop, 2046). An
    extremum of the same polarity as the last event and at most
    merge_distance samples after it replaces that event when it is larger
    and is dropped otherwise, so only distinct events are kept and counted.
    """
    r = [int(v) for v in r]
    thresholds = [int(v) for v in thresholds]
    if len(r) != N_SAMPLES or len(thresholds) != THRESHOLD_ENTRIES:
        raise ValueError("need 2048 samples and 64 thresholds")
    events = []
    count = 0
    last_event = None
    first = max(search_start, FIRST_CANDIDATE)
    last = min(search_stop, LAST_CANDIDATE)
    for n in range(first, last + 1):
        a, b, c = r[n - 1], r[n], r[n + 1]
        sign = is_event(a, b, c, thresholds[n >> THRESHOLD_SHIFT])
        if sign == 0:
            continue
        event = Event(n, 16 * n + interpolate(a, b, c), b, 0 if sign > 0 else 1)

        # merge into the last event
        if (last_event is not None and last_event.polarity == event.polarity
                and n - last_event.index <= merge_distance):
            if abs(b) > abs(last_event.amplitude):
                if events and events[-1] is last_event:
                    events[-1] = event
                last_event = event
            continue

        # new distinct event
        count = min(count + 1, COUNT_MAX)
        last_event = event
        if len(events) < EVENTS_REPORTED:
            events.append(event)
    return events, count


def thresholds_flat(level):
    return np.full(THRESHOLD_ENTRIES, level, dtype=np.int64)
