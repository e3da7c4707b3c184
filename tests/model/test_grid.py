import pytest

import link_harness as harness
from link_harness import Fault
from salado.case import write_case

EVENTS = 80
SHIFT = 30
LATENCY = 576
WARM = 28           # eighth event after the first acquisition


def start_bits(lines):
    return {event: start for event, care, start, _ in lines if care}


def test_first_acquisition_uses_earliest_bank_3_header():
    delays = [45] * 36
    delays[18:27] = [60, 55, 50, 58, 52, 61, 57, 54, 59]
    delays[2] = 25
    run = harness.make_run(EVENTS, [], delays=delays)
    lines = harness.expected_lines(run)
    cared = [line for line in lines if line[1]]
    assert len(cared) >= EVENTS - 30
    for event, _, start, _ in cared:
        assert start == 192 * event + 50 + LATENCY

    # Link 2 lies 25 bits before the reference, so it is outside its window
    inputs = harness.run_links(EVENTS, [], delays=delays)
    for event in range(24, EVENTS):
        assert harness.zeroed(inputs[event]) == {2: "window"}


def common_shift(delays, extra=()):
    return [Fault(SHIFT, link, "delay", value=delays[link] + 12) for link in range(36)] + list(extra)


def test_common_shift_acquires_again():
    delays = [20] * 36
    run = harness.make_run(EVENTS, common_shift(delays), delays=delays)
    lines = harness.expected_lines(run)
    starts = start_bits(lines)

    # Zeros from the shift until the links are Locked again 20 frames later
    inputs = harness.run_links(EVENTS, common_shift(delays), delays=delays)
    for event in range(SHIFT, SHIFT + 20):
        assert len(harness.zeroed(inputs[event])) == 36
    for event in range(SHIFT + 20, EVENTS):
        assert harness.zeroed(inputs[event]) == {}

    # Four events with every bank 3 header 12 bits late, then the grid follows them
    for event in range(WARM, SHIFT):
        assert starts[event] == 192 * event + 20 + LATENCY
    care = {event: care for event, care, _, _ in lines}
    assert not any(care[event] for event in range(SHIFT + 24, SHIFT + 30))
    for event in range(SHIFT + 34, EVENTS):
        assert starts[event] == 192 * event + 32 + LATENCY


def bank_3_offsets():
    delays = [48] * 36
    delays[18:27] = [40, 43, 47, 41, 45, 44, 46, 42, 48]
    return delays


def test_stored_offsets_set_the_reference_on_reacquisition():
    # Link 18 comes back 7 bits later than the others, so the earliest header (link 21,
    # 53) differs from header - offset on the majority (52)
    delays = bank_3_offsets()
    late = Fault(SHIFT, 18, "delay", value=delays[18] + 19)
    faults = [fault for fault in common_shift(delays) if fault.link != 18] + [late]
    run = harness.make_run(EVENTS, faults, delays=delays)
    starts = start_bits(harness.expected_lines(run))
    for event in range(WARM, SHIFT):
        assert starts[event] == 192 * event + 40 + LATENCY
    for event in range(SHIFT + 34, EVENTS):
        assert starts[event] == 192 * event + 52 + LATENCY


def test_stored_offsets_keep_timing_when_reference_link_is_down():
    delays = bank_3_offsets()
    dead = Fault(SHIFT, 18, "dead", length=10)
    run = harness.make_run(EVENTS, common_shift(delays, [dead]), delays=delays)
    starts = start_bits(harness.expected_lines(run))
    for event in range(WARM, SHIFT):
        assert starts[event] == 192 * event + 40 + LATENCY

    # Link 18 is Locked again from event 59, so either way the grid has acquired by 60
    for event in range(SHIFT + 40, EVENTS):
        assert starts[event] == 192 * event + 52 + LATENCY


def test_single_link_shift_does_not_acquire():
    delays = [30] * 36
    run = harness.make_run(EVENTS, [Fault(SHIFT, 21, "delay", value=31)], delays=delays)
    lines = harness.expected_lines(run)
    for event, care, start, _ in lines:
        if event >= WARM:
            assert care and start == 192 * event + 30 + LATENCY


def test_provisional_reference_then_full_acquisition():
    # Link 22 is dead until event 299, so the grid times out 256 events after the other
    # bank 3 links lock, takes the earliest Locked header (40), and acquires again by the
    # earliest header (35) once link 22 is Locked from event 320
    delays = [45] * 36
    delays[18:27] = [40, 42, 44, 41, 35, 43, 46, 47, 48]
    events = 345
    run = harness.make_run(events, [Fault(0, 22, "dead", length=300)], delays=delays)
    lines = harness.expected_lines(run)
    assert min(event for event, _, _, _ in lines) >= 256
    starts = start_bits(lines)
    provisional = [event for event in starts if event < 320]
    final = [event for event in starts if event >= 335]
    assert len(provisional) >= 10 and len(final) >= 5
    for event in provisional:
        assert starts[event] == 192 * event + 40 + LATENCY
    for event in final:
        assert starts[event] == 192 * event + 35 + LATENCY


def late_move(delays, bits):
    return [Fault(SHIFT, link, "delay", value=delays[link] + bits) for link in range(36)]


def moved_event(inputs, bits):
    moved = [item.event for item in inputs if item.move is not None]
    assert len(moved) == 1 and inputs[moved[0]].move == bits
    return moved[0]


def test_late_move_sends_next_event_at_old_reference():
    # Headers 93 bits late lie outside their windows. The grid restarts after the marker of
    # e + 1, so e + 1 leaves at the old reference, zeroed, and e + 2 is the first at the new one.
    delays = [20] * 36
    inputs = harness.run_links(EVENTS, late_move(delays, 93), delays=delays)
    event = moved_event(inputs, 93)
    assert len(harness.zeroed(inputs[event + 1])) == 36
    starts = {line[0]: line[2] for line in harness.expected_lines(harness.make_run(EVENTS, late_move(delays, 93),
                                                                                    delays=delays))}
    assert starts[event] == 192 * event + 20 + LATENCY
    assert starts[event + 1] == 192 * (event + 1) + 20 + LATENCY
    assert starts[event + 2] == 192 * (event + 2) + 113 + LATENCY


def test_move_below_late_range_sends_next_event_at_new_reference():
    delays = [20] * 36
    inputs = harness.run_links(EVENTS, late_move(delays, 88), delays=delays)
    event = moved_event(inputs, 88)
    starts = {line[0]: line[2] for line in harness.expected_lines(harness.make_run(EVENTS, late_move(delays, 88),
                                                                                    delays=delays))}
    assert starts[event + 1] == 192 * (event + 1) + 108 + LATENCY


@pytest.mark.parametrize("bits", [89, 91])
def test_case_refuses_move_that_grid_bit_decides(tmp_path, bits):
    delays = [20] * 36
    with pytest.raises(ValueError, match="grid bit"):
        write_case(harness.make_run(EVENTS, late_move(delays, bits), delays=delays), str(tmp_path))


@pytest.mark.parametrize("move", range(-96, -75))
def test_move_far_earlier(move):
    # Every sender restarts 192 + move bits later for an even move and -move bits earlier for
    # an odd one. Link 0 starts 3 bits after the reference, link 1 exactly 16 and the others
    # 17, bank 3 within 4.
    later = move % 2 == 0
    delays = [57] * 36
    delays[18:27] = [40, 42, 44, 41, 43, 40, 44, 42, 41]
    delays[0], delays[1] = 43, 56
    step = move + (192 if later else 0)
    faults = [Fault(SHIFT, link, "delay", value=delays[link] + step) for link in range(36)]
    inputs = harness.run_links(EVENTS, faults, delays=delays)
    first, last = [item.event for item in inputs if item.acquisition]
    assert first == 19 and last == SHIFT + 23 + int(later)

    # e leaves at the old reference, e + 1 is judged against it, e + 2 at the new one
    assert inputs[last].reference == 192 * last + 40
    assert inputs[last + 1].reference == 192 * (last + 1) + 40 + move
    assert harness.zeroed(inputs[last + 1]) == {link: "window" for link in range(36)}
    assert harness.zeroed(inputs[last + 2]) == {0: "window"}
    assert inputs[last + 2].reference == inputs[last + 1].reference + 192
    for event in range(last + 3, EVENTS):
        assert harness.zeroed(inputs[event]) == {}


# BANK 3 HEADERS PAST +95 BITS
# A later move pushes the headers of the late bank 3 links past +95 bits of the old
# reference, where a header position wraps to -96, so their displacement must be taken
# modulo the interval.

SPREAD = (0, 1, 3, 17, 19, 21, 22, 24, 24)
NARROW = (0, 3, 4, 4, 3, 4, 1, 4, 2)


def bank_3_at(offsets, later=17):
    delays = [45] * 36
    delays[18:27] = [40 + offset for offset in offsets]
    delays[:18] = [40 + later] * 18
    return delays


@pytest.mark.parametrize("bits", [76, 80, 84, 88])
def test_later_move_with_wrapped_headers_sends_e_at_old_reference(bits):
    delays = bank_3_at(SPREAD)
    inputs = harness.run_links(EVENTS, late_move(delays, bits), delays=delays)
    event = moved_event(inputs, bits)
    assert inputs[event].reference == 192 * event + 40
    assert inputs[event + 1].reference == 192 * (event + 1) + 40 + bits
    assert harness.zeroed(inputs[event + 1]) == {link: "window" for link in range(36)}
    for later in range(event + 2, EVENTS):
        assert inputs[later].reference == 192 * later + 40 + bits
        assert harness.zeroed(inputs[later]) == {}


@pytest.mark.parametrize("bits", [92, 93, 94, 95])
def test_late_move_with_wrapped_headers_sends_e_plus_1_at_old_reference(bits):
    delays = bank_3_at(NARROW)
    inputs = harness.run_links(EVENTS, late_move(delays, bits), delays=delays)
    event = moved_event(inputs, bits)
    assert inputs[event + 1].reference == 192 * (event + 1) + 40
    assert harness.zeroed(inputs[event + 1]) == {link: "window" for link in range(36)}
    assert inputs[event + 2].reference == 192 * (event + 2) + 40 + bits
    assert harness.zeroed(inputs[event + 2]) == {}


def test_displacement_vote_counts_wrapped_headers():
    # Only bank 3 moves, link 26 is masked, and four of the other eight headers wrap, so the
    # first re-acquisition comes from the displacement vote alone. The links left behind are
    # then outside their windows, which starts more re-acquisitions that keep the reference.
    delays = bank_3_at((0, 1, 3, 5, 17, 19, 21, 22, 24))
    faults = [Fault(SHIFT, link, "delay", value=delays[link] + 84) for link in range(18, 26)]
    inputs = harness.run_links(EVENTS, faults, delays=delays, mask=1 << 26)
    moves = [(item.event, item.move) for item in inputs if item.move is not None]
    event = moves[0][0]
    assert moves[0][1] == 84 and all(move == 0 for _, move in moves[1:])
    assert inputs[event + 2].reference == 192 * (event + 2) + 124


def test_stored_offsets_set_the_reference_with_wrapped_headers():
    # Link 18 comes back 7 bits later than the others, and four of the other eight headers
    # wrap, so only a vote modulo the interval gives the majority of header - offset
    delays = bank_3_at((0, 1, 3, 5, 8, 17, 19, 21, 24))
    faults = late_move(delays, 84)
    faults[18] = Fault(SHIFT, 18, "delay", value=delays[18] + 91)
    inputs = harness.run_links(EVENTS, faults, delays=delays)
    event = moved_event(inputs, 84)
    assert inputs[event + 1].reference == 192 * (event + 1) + 124


# STORED OFFSETS CLEARED
# Bank 3 lies 0 to 4 bits after the reference, bank 2 up to 8 and the left links 17 or 18

def cleared_delays():
    delays = [40 + link % 9 for link in range(36)]
    delays[18:27] = [40, 42, 44, 41, 43, 40, 44, 42, 41]
    for link in range(18):
        delays[link] = 57 + link % 2
    return delays


def cleared(event=SHIFT - 5):
    return [Fault(event, link, "offset") for link in range(18, 27)]


def restart(delays, step):
    return [Fault(SHIFT, link, "delay", value=delays[link] + step) for link in range(36)]


def first_locked(inputs):
    return next(item.event for item in inputs[SHIFT + 1:]
                if any(reason not in ("search", "alignment") for reason in item.reasons))


def test_cleared_offsets_leave_a_shift_within_the_window():
    # With the offsets kept, this shift re-acquires (test_common_shift_acquires_again)
    delays = [20] * 36
    inputs = harness.run_links(EVENTS, common_shift(delays, cleared()), delays=delays)
    assert [item.event for item in inputs if item.acquisition] == [19]
    assert all(harness.zeroed(item) == {} for item in inputs[SHIFT + 20:])


@pytest.mark.parametrize("step", [95, 95 - 192])
def test_earliest_header_follows_across_the_interval_boundary(step):
    # After a move of 95 bits most bank 3 headers lie in the next interval, 96 to 99 bits
    # after the old reference, and still follow the header at 95 bits
    delays = cleared_delays()
    inputs = harness.run_links(EVENTS, restart(delays, step) + cleared(), delays=delays)
    event = moved_event(inputs, 95)
    assert event == first_locked(inputs) + 3
    assert inputs[event + 1].reference == 192 * (event + 1) + 40
    assert inputs[event + 2].reference == 192 * (event + 2) + 135

    # e + 2 carries the towers of the sender event that starts at the new reference
    sent = event + 2 + (1 if step < 0 else 0)
    assert harness.zeroed(inputs[event + 2]) == {}
    assert harness.number(inputs[event + 2]) == harness.sent_number(sent)
    assert harness.raw(inputs[event + 2]) == harness.sent_raw(sent)
    # The card's last event would hold a sender event after the run
    for item in inputs[event + 3:EVENTS - 1]:
        assert harness.zeroed(item) == {}
        assert item.headers[18:27] == [delay - 40 for delay in delays[18:27]]


def test_offsets_kept_vote_across_the_interval_boundary():
    delays = cleared_delays()
    inputs = harness.run_links(EVENTS, restart(delays, 95), delays=delays)
    event = moved_event(inputs, 95)
    assert inputs[event + 2].reference == 192 * (event + 2) + 135


@pytest.mark.parametrize("move", [*range(82, 89), *range(92, 96), *range(-96, -75)])
def test_cleared_offsets_restart(move):
    # Only the window count starts the re-acquisition, on the four events from the first
    # Locked one. e leaves at the old reference, and e + 1 too after a move of 92 bits or more.
    delays = cleared_delays()
    step = move + 192 if move < 0 and move % 2 == 0 else move
    inputs = harness.run_links(EVENTS, restart(delays, step) + cleared(), delays=delays)
    event = moved_event(inputs, move)
    assert event == first_locked(inputs) + 3
    assert inputs[event].reference == 192 * event + 40
    late = move >= 92
    assert inputs[event + 1].reference == 192 * (event + 1) + 40 + (0 if late else move)
    assert harness.zeroed(inputs[event + 1]) == {link: "window" for link in range(36)}
    assert inputs[event + 1].link_flags.no_majority
    assert inputs[event + 2].reference == 192 * (event + 2) + 40 + move
    for item in inputs[event + 2:]:
        assert harness.zeroed(item) == {}


# HEADERS OF E + 2 BEFORE THE RESTART
# Bank 3 and the left links restart later while the links of `early` keep their timing, so in
# e + 2 a header that starts 67 bit times or more before the new reference is judged against
# the old one

def keep_timing(move, early):
    # early maps each link that keeps its timing to how far it starts before the new reference
    delays = [57] * 36
    delays[18:27] = [40, 42, 44, 41, 43, 40, 44, 42, 41]
    for link, bits in early.items():
        delays[link] = 40 + move - bits
    faults = [Fault(SHIFT, link, "delay", value=delays[link] + move) for link in range(36) if link not in early]
    return delays, faults


@pytest.mark.parametrize("move", [68, 73, 77])
def test_bank_2_header_far_before_new_reference_is_judged_against_old_one(move):
    # Link 35 starts 63 bits early, too late to be placed before the grid moves
    early = dict(zip(range(27, 36), (67, 68, 70, 72, 74, 75, 76, 77, 63)))
    delays, faults = keep_timing(move, early)
    inputs = harness.run_links(EVENTS, faults, delays=delays)

    # Locked again 20 frames after the restart, then four displaced events
    event = moved_event(inputs, move)
    assert event == SHIFT + 23
    assert harness.zeroed(inputs[event + 1]) == {link: "window" for link in range(27)}

    following = inputs[event + 2]
    assert following.reference == 192 * (event + 2) + 40 + move
    assert following.switch_band == []
    assert harness.zeroed(following) == {35: "window"}
    assert harness.number(following) == harness.sent_number(event + 2)
    assert harness.raw(following) == harness.sent_raw(event + 2, zeroed={35})

    for item in inputs[event + 3:]:
        assert harness.zeroed(item) == {link: "window" for link in range(27, 36)}


def test_bank_3_link_that_keeps_its_timing_is_judged_against_old_reference():
    # Link 26 stays at its offset of 1 bit, 71 bits before the new reference
    early = {link: 70 for link in range(27, 36)} | {26: 71}
    delays, faults = keep_timing(72, early)
    inputs = harness.run_links(EVENTS, faults, delays=delays)
    event = moved_event(inputs, 72)
    assert harness.zeroed(inputs[event + 2]) == {}
    assert harness.raw(inputs[event + 2]) == harness.sent_raw(event + 2)
    for item in inputs[event + 3:]:
        assert harness.zeroed(item) == {link: "window" for link in range(26, 36)}


@pytest.mark.parametrize("early", [64, 65, 66])
def test_case_refuses_bank_2_header_that_grid_bit_decides(tmp_path, early):
    # Link 35 lies 72 - early bits after the old reference, inside its window
    delays, faults = keep_timing(72, {link: 70 for link in range(27, 35)} | {35: early})
    with pytest.raises(ValueError, match=f"link 35, offset {-early}"):
        write_case(harness.make_run(EVENTS, faults, delays=delays), str(tmp_path))


def test_case_takes_bank_2_header_in_band_when_decisions_agree(tmp_path):
    # After a late move of 93 bits, link 35 starts 65 bits before the new reference and 28
    # after the old one, outside its window against both
    delays, faults = keep_timing(93, {link: 86 + link % 8 for link in range(27, 35)} | {35: 65})
    write_case(harness.make_run(EVENTS, faults, delays=delays), str(tmp_path))
    inputs = harness.run_links(EVENTS, faults, delays=delays)
    event = moved_event(inputs, 93)
    assert harness.zeroed(inputs[event + 2]) == {35: "window"}
    assert harness.raw(inputs[event + 2]) == harness.sent_raw(event + 2, zeroed={35})
