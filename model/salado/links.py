from bisect import bisect_left
from collections import Counter, deque
from dataclasses import dataclass, field

from . import frames as frame_format
from .algorithm import LinkFlags

LINKS = 36
FRAME_BITS = 192
ALIGNMENT_FRAMES = 18
SCAN_FRAMES = 15
CONFIRM_FRAMES = 2
CRC_LIMIT = 4
CRC_HISTORY = 16
WINDOW_EARLY = -12
WINDOW_LATE = 24
GUARD = 8
REFERENCE_LINKS = tuple(range(18, 27))
LEFT_LINKS = tuple(range(18))
# A left-side header of the second event after a restart is judged against the old reference
# before this bit of the new one, and against the new one from LEFT_NEW_FROM on
LEFT_OLD_BEFORE = 6
LEFT_NEW_FROM = 16
# A bank 2 or 3 header of that event that starts 64 bit times or more before the new reference,
# plus the new grid bit (0 to 3), is placed before the grid moves and judged against the old one
RIGHT_NEW_EARLY = 64
RIGHT_OLD_EARLY = 67
REACQUIRE_EVENTS = 4
# A move this many bit times later or more, less the old grid bit (0 to 3), restarts the grid
# after the marker of the next event, which is then still sent at the old reference
LATE_MOVE = 92
GRID_BITS = 4
ACQUIRE_TIMEOUT = 256
CARE_AFTER = 8
LATENCY_BITS = 576
PATTERN = format(frame_format.IDLE_PATTERN, "024b")

FAULT_KINDS = ("crc", "header", "idle", "slip", "dead", "delay", "number", "mask", "drift", "offset")
REASONS = ("good", "crc", "search", "alignment", "window", "disagree", "masked", "no_majority")

LOCKED, SEARCH, ALIGNMENT = 0, 1, 2


@dataclass
class Fault:
    event: int
    link: int
    kind: str
    word: int = None
    bit: int = None
    length: int = 1
    value: int = None

    def __post_init__(self):
        if self.kind not in FAULT_KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")


@dataclass
class EventInputs:
    event: int
    acquired: bool
    reference: int
    raw: list
    event_number: int
    link_flags: LinkFlags
    reasons: list
    care: bool
    headers: list = field(default_factory=list)
    acquisition: bool = False
    provisional: bool = False
    switch_band: list = field(default_factory=list)
    move: int = None


# SENDER SIDE

def _frame_words(number, towers, faults):
    words = frame_format.input_frame(number, towers)
    for fault in faults:
        if fault.kind == "number":
            words = frame_format.input_frame(fault.value, towers)
    for fault in faults:
        if fault.kind == "crc":
            word = 1 if fault.word is None else fault.word
            words[word] ^= 1 << (0 if fault.bit is None else fault.bit)
        elif fault.kind == "header":
            words[0] ^= 1 << (0 if fault.bit is None else fault.bit)
        elif fault.kind == "idle":
            word = 14 if fault.word is None else fault.word
            words[word] ^= 1 << (0 if fault.bit is None else fault.bit)
    return words


def link_stream(sent_link, faults, delay, total_bits=None, idle_starts=None, received=False):
    """Bit string of one link in the common bit base, first bit first.

    A drift moves the link's phase at the pins by one bit, which leaves the sent bits alone.
    The receiver, whose sample then crosses a bit edge, sees it as a bit repeated (value 1)
    or lost (value -1) at its word and bit, so `received` applies it that way.
    """
    events = len(sent_link)
    if total_bits is None:
        total_bits = (events + 1) * FRAME_BITS
    by_event = {}
    for fault in faults:
        by_event.setdefault(fault.event, []).append(fault)
    dead_until = -1
    dead_value = "0"
    slips = 0
    pieces = []
    length = 0
    pending, pending_start = "", 0

    for event in range(events):
        event_faults = by_event.get(event, ())
        for fault in event_faults:
            if fault.kind == "delay":
                delay = fault.value
            elif fault.kind == "dead":
                dead_until = max(dead_until, event + fault.length - 1)
                dead_value = "1" if fault.value else "0"
        start = FRAME_BITS * event + delay + slips
        number, towers = sent_link[event]
        bits = format(frame_format.frame_to_int(_frame_words(number, towers, event_faults)), "0192b")

        # A slip repeats one bit, so the rest of the stream arrives one bit later.
        idle_start = start + 168
        for fault in event_faults:
            repeated = fault.kind == "slip" or (received and fault.kind == "drift" and fault.value > 0)
            lost = received and fault.kind == "drift" and fault.value < 0
            if repeated or lost:
                index = 12 * (1 if fault.word is None else fault.word) + 11 - (0 if fault.bit is None else fault.bit)
                bits = bits[:index + 1] + bits[index:] if repeated else bits[:index] + bits[index + 1:]
                slips += 1 if repeated else -1
                if index < 168:
                    idle_start += 1 if repeated else -1
        if event <= dead_until:
            bits = dead_value * len(bits)
        elif idle_starts is not None:
            idle_starts.append(idle_start)

        # A later start drops the tail of the previous frame, an earlier one leaves filler zeros.
        if start < pending_start + len(pending):
            pending = pending[:max(start - pending_start, 0)]
        pieces.append(pending)
        length = pending_start + len(pending)
        if start > length:
            pieces.append("0" * (start - length))
        pending, pending_start = bits, start

    pieces.append(pending)
    stream = "".join(pieces)
    if len(stream) < total_bits:
        stream += "0" * (total_bits - len(stream))
    return stream[:total_bits]


# RECEIVER

class Receiver:
    """Frame-level state of one link receiver, driven by its bit stream."""

    def __init__(self, stream, first_start):
        self.starts = []
        self.kinds = []
        self.data = []
        self._run(stream, first_start)

    def _record(self, start, kind, data=None):
        self.starts.append(start)
        self.kinds.append(kind)
        self.data.append(data)

    def _idle(self, stream, start):
        return stream[start + 168:start + 192] == PATTERN

    def _run(self, stream, start):
        end = len(stream)
        state = SEARCH
        history = deque(maxlen=CRC_HISTORY)
        crc = frame_format.crc12
        while start + FRAME_BITS <= end:
            if state == LOCKED:
                value = int(stream[start:start + FRAME_BITS], 2)
                words = frame_format.int_to_frame(value)
                crc_ok = crc(words[:13]) == words[13]
                self._record(start, LOCKED, (crc_ok, words))
                history.append(not crc_ok)
                start += FRAME_BITS
                if not self._idle(stream, start - FRAME_BITS) or sum(history) >= CRC_LIMIT:
                    state = SEARCH
                    history.clear()
                continue

            # A pattern belongs to the period in which its last bit arrives, and Alignment
            # starts with the first frame of the new timing that begins after that period.
            self._record(start, SEARCH)
            found = stream.find(PATTERN, max(start - 23, 0), start + FRAME_BITS)
            if found < 0:
                start += FRAME_BITS
                continue
            boundary = found + 24
            if boundary < start + FRAME_BITS:
                boundary += FRAME_BITS
            scan_ok = False
            final_ok = True
            for index in range(ALIGNMENT_FRAMES):
                frame_start = boundary + FRAME_BITS * index
                if frame_start + FRAME_BITS > end:
                    return
                self._record(frame_start, ALIGNMENT)
                idle_ok = self._idle(stream, frame_start)
                if index < SCAN_FRAMES:
                    scan_ok = scan_ok or idle_ok
                elif index >= ALIGNMENT_FRAMES - CONFIRM_FRAMES:
                    final_ok = final_ok and idle_ok
            start = boundary + FRAME_BITS * ALIGNMENT_FRAMES
            state = LOCKED if scan_ok and final_ok else SEARCH

    def period(self, centre):
        index = bisect_left(self.starts, centre - FRAME_BITS // 2)
        if index < len(self.starts) and self.starts[index] < centre + FRAME_BITS // 2:
            return self.starts[index], self.kinds[index], self.data[index]
        return None, SEARCH, None


# EVENT GRID

def _in_window(offset):
    return WINDOW_EARLY <= offset <= WINDOW_LATE


def in_guard_band(offset):
    return WINDOW_EARLY - GUARD <= offset <= WINDOW_EARLY or WINDOW_LATE <= offset <= WINDOW_LATE + GUARD


def _nearest(bits, base):
    """bits moved by whole intervals to lie 96 bits before to 95 after base, as a header position does"""
    return base + (bits - base + FRAME_BITS // 2) % FRAME_BITS - FRAME_BITS // 2


def _earliest(headers):
    """The header that every other one follows within 96 bit times. The positions are compared
    around the interval, because a header late in one interval follows one early in the next."""
    headers = sorted(headers)
    for header in headers:
        if all((other - header) % FRAME_BITS <= FRAME_BITS // 2 for other in headers):
            return header
    return headers[0]


def _majority(values):
    if not values:
        return None
    value, count = Counter(values).most_common(1)[0]
    return value if 2 * count > len(values) else None


class LinkLayer:
    """guard_decisions maps a left-side link to the window decision taken for its headers in a
    guard band, which the specification leaves to the design."""

    def __init__(self, params, guard_decisions=None):
        self.params = params
        self.guard_decisions = guard_decisions or {}

    def receivers(self, sent_events, faults, delays):
        per_link = [[] for _ in range(LINKS)]
        for fault in faults:
            if fault.kind != "mask":
                per_link[fault.link].append(fault)
        receivers = []
        for link in range(LINKS):
            stream = link_stream(sent_events[link], per_link[link], delays[link], received=True)
            receivers.append(Receiver(stream, delays[link]))
        return receivers

    def _mask(self, faults, events):
        masks = [self.params.link_mask] * events
        for fault in faults:
            if fault.kind == "mask":
                for event in range(fault.event, min(fault.event + fault.length, events)):
                    masks[event] |= 1 << fault.link
        return masks

    def run(self, sent_events, faults, delays):
        events = len(sent_events[0])
        receivers = self.receivers(sent_events, faults, delays)
        masks = self._mask(faults, events)

        # A host write marks a bank 3 link's stored offset invalid from its event on
        cleared = {}
        for fault in faults:
            if fault.kind == "offset":
                cleared.setdefault(fault.event, []).append(fault.link)

        offsets = [None] * LINKS
        acquired = False
        provisional = False
        reference_base = None
        last_acquisition = None
        first_locked = None
        displaced = 0
        pending = None
        old_base = None
        moved_at = None
        late_move = False
        results = []

        for event in range(events):
            for link in cleared.get(event, ()):
                offsets[link] = None
            mask = masks[event]
            centre = reference_base + FRAME_BITS * event if acquired else FRAME_BITS * event + FRAME_BITS // 2
            periods = [receivers[link].period(centre) for link in range(LINKS)]
            locked = [link for link in range(LINKS)
                      if periods[link][1] == LOCKED and not mask >> link & 1]
            reference_locked = [link for link in REFERENCE_LINKS if link in locked]
            reference_unmasked = [link for link in REFERENCE_LINKS if not mask >> link & 1]
            all_locked = bool(reference_locked) and len(reference_locked) == len(reference_unmasked)
            acquisition = False

            # FIRST ACQUISITION
            if not acquired:
                if reference_locked and first_locked is None:
                    first_locked = event
                timed_out = first_locked is not None and event - first_locked >= ACQUIRE_TIMEOUT
                if (all_locked or timed_out) and reference_locked:
                    reference, provisional = self._acquire(periods, reference_locked, offsets, all_locked)
                    reference_base = reference - FRAME_BITS * event
                    acquired = True
                    acquisition = True
                    last_acquisition = event
                else:
                    results.append(EventInputs(event, False, None, None, 0, LinkFlags(), ["search"] * LINKS,
                                               False))
                    continue

            reference = reference_base + FRAME_BITS * event
            if acquisition:
                centre = reference
                periods = [receivers[link].period(centre) for link in range(LINKS)]

            # The grid moves between the headers of the two events that follow a re-acquisition,
            # so the first of them is judged against the old reference although it is sent at the
            # new one. The left side keeps the old timing until the boundary of the second, and a
            # right header of the second that starts long before the new reference is placed
            # before the move.
            # After a late move the first of them is also sent at the old reference.
            old_reference = None if moved_at is None else old_base + FRAME_BITS * event
            judged = [reference] * LINKS
            sent = reference
            switch_band = []
            if moved_at is not None and event == moved_at + 1:
                judged = [old_reference] * LINKS
                if late_move:
                    sent = old_reference
                periods = [receivers[link].period(old_reference) for link in range(LINKS)]
            elif moved_at is not None and event == moved_at + 2:
                for link in range(LINKS):
                    start, kind, _ = periods[link]
                    if start is None or kind != LOCKED:
                        continue
                    if link in LEFT_LINKS:
                        old, new = start - reference < LEFT_OLD_BEFORE, start - reference >= LEFT_NEW_FROM
                    else:
                        old, new = reference - start >= RIGHT_OLD_EARLY, reference - start < RIGHT_NEW_EARLY
                    if old:
                        judged[link] = old_reference
                    elif not new and _in_window(start - reference) != _in_window(start - old_reference):
                        switch_band.append((link, start - reference))

            # LINK STATUS
            reasons = []
            candidates = {}
            headers = []
            outside = 0
            for link in range(LINKS):
                start, kind, data = periods[link]
                headers.append(None if start is None or kind != LOCKED else start - judged[link])
                if mask >> link & 1:
                    reasons.append("masked")
                elif kind == SEARCH:
                    reasons.append("search")
                elif kind == ALIGNMENT:
                    reasons.append("alignment")
                elif not self._accepted(link, start - judged[link]):
                    reasons.append("window")
                    outside += 1
                elif not data[0]:
                    reasons.append("crc")
                else:
                    reasons.append("good")
                    candidates[link] = data[1]

            # EVENT NUMBER VOTE
            number = _majority([words[0] for words in candidates.values()])
            raw = [[[0] * LINKS for _ in range(6)] for _ in range(2)]
            tower_clamped = False
            disagreement = False
            good = 0
            for link, words in candidates.items():
                if number is None:
                    reasons[link] = "no_majority"
                elif words[0] != number:
                    reasons[link] = "disagree"
                    disagreement = True
                else:
                    good += 1
                    for index in range(12):
                        word = words[1 + index]
                        tower_clamped = tower_clamped or word > 0x3FF
                        raw[index // 6][index % 6][link] = word if word < 0x3FF else 0x3FF
            flags = LinkFlags(tower_clamped=tower_clamped, disagreement=disagreement,
                              no_majority=number is None, zeroed=LINKS - good)

            care = event >= last_acquisition + CARE_AFTER
            results.append(EventInputs(event, True, sent, raw, 0 if number is None else number, flags,
                                       reasons, care, headers, acquisition, provisional, switch_band))
            # The event after an acquisition was collected before the grid moved, so it counts for nothing
            if acquisition or event == last_acquisition + 1:
                continue

            # RE-ACQUISITION
            if pending is None:
                valid = [link for link in reference_locked if offsets[link] is not None]
                shift = _majority([_nearest(periods[link][0] - judged[link] - offsets[link], 0) for link in valid])
                if (locked and 2 * outside > len(locked)) or (shift is not None and shift != 0):
                    displaced += 1
                else:
                    displaced = 0
                if displaced >= REACQUIRE_EVENTS or (provisional and all_locked):
                    pending = event
            if pending is not None and reference_locked and (all_locked or event - pending >= ACQUIRE_TIMEOUT):
                new_reference, provisional = self._acquire(periods, reference_locked, offsets, all_locked)
                new_reference = _nearest(new_reference, reference)
                old_base = reference_base
                moved_at = event
                late_move = new_reference - reference >= LATE_MOVE
                results[-1].move = new_reference - reference
                reference_base = new_reference - FRAME_BITS * event
                results[-1].care = False
                results[-1].acquisition = True
                last_acquisition = event
                pending = None
                displaced = 0
        return results

    def _accepted(self, link, offset):
        if link in self.guard_decisions and link in LEFT_LINKS and in_guard_band(offset):
            return self.guard_decisions[link]
        return _in_window(offset)

    def _acquire(self, periods, reference_locked, offsets, all_locked):
        headers = {link: periods[link][0] for link in reference_locked}
        valid = [link for link in reference_locked if offsets[link] is not None]
        if valid:
            first = headers[valid[0]] - offsets[valid[0]]
            reference = _majority([_nearest(headers[link] - offsets[link], first) for link in valid])
            return first if reference is None else reference, False
        reference = _earliest(headers.values())
        if all_locked:
            for link, header in headers.items():
                offsets[link] = (header - reference) % FRAME_BITS
            return reference, False
        return reference, True
