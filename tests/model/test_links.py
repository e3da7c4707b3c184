import pytest

import link_harness as harness
import spec_reference as reference
from link_harness import Fault

EVENTS = 72
FIRST = 30          # every fault lies well after the links have settled
LINK = 4            # bank 7
SETTLED = 24


def zeroed_between(inputs, first=SETTLED, last=EVENTS - 1):
    return {event: harness.zeroed(inputs[event]) for event in range(first, last + 1)
            if harness.zeroed(inputs[event])}


def expect(spans, link=LINK):
    expected = {}
    for first, last, reason in spans:
        for event in range(first, last + 1):
            expected.setdefault(event, {})[link] = reason
    return expected


def realignment(start):
    # One frame in Search, then R = 18 frames of Alignment
    return [(start, start, "search"), (start + 1, start + 18, "alignment")]


def test_clean_run_all_good():
    inputs = harness.run_links(EVENTS, [])
    assert zeroed_between(inputs) == {}
    for event in range(SETTLED, EVENTS):
        assert harness.number(inputs[event]) == harness.sent_number(event)
        assert harness.flags(inputs[event]) == 0
        assert harness.raw(inputs[event]) == harness.sent_raw(event)


def test_crc_only_fault():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "crc")])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST, "crc")])
    assert harness.flags(inputs[FIRST]) == 1 << 6
    assert harness.raw(inputs[FIRST]) == harness.sent_raw(FIRST, zeroed={LINK})
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)


def test_header_flip():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "header", bit=0)])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST, "crc")])
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)


def test_idle_loss():
    # Frame n is judged by its CRC and passes, zeros from n + 1 for R + 1 = 19 frames
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "idle", word=14)])
    assert zeroed_between(inputs) == expect(realignment(FIRST + 1))
    for event in range(FIRST + 1, FIRST + 20):
        assert harness.flags(inputs[event]) == 1 << 6


@pytest.mark.parametrize("word, bit", [(0, 11), (2, 11), (2, 4), (12, 0), (13, 11)])
def test_one_bit_slip_before_crc_end(word, bit):
    # A repeated first bit leaves the CRC word unchanged only when all its bits are equal
    frame = reference.input_frame(harness.sent_number(FIRST), harness.sent_towers(FIRST, LINK))
    assert frame[13] not in (0x000, 0xFFF)
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "slip", word=word, bit=bit)])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST, "crc")] + realignment(FIRST + 1))


@pytest.mark.parametrize("word, bit", [(13, 0), (14, 11)])
def test_one_bit_slip_after_crc(word, bit):
    # The CRC word arrives whole, so the frame is good and only the idle words fail
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "slip", word=word, bit=bit)])
    assert zeroed_between(inputs) == expect(realignment(FIRST + 1))


@pytest.mark.parametrize("word, bit", [(14, 0), (15, 5)])
def test_one_bit_slip_inside_idle_pattern(word, bit):
    # The repeated bit breaks this frame's pattern, so Search first finds the next
    # frame's pattern, whose last bit falls one bit into the following period
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "slip", word=word, bit=bit)])
    assert zeroed_between(inputs) == expect([(FIRST + 1, FIRST + 2, "search"), (FIRST + 3, FIRST + 20, "alignment")])


@pytest.mark.parametrize("word, bit", [(14, 8), (15, 5), (15, 0)])
def test_slip_inside_idle_pattern_fails_alignment(word, bit):
    # Dead in f, so Search in f + 1 and Alignment in f + 2 to f + 19. The slip breaks the
    # pattern of confirmation frame f + 18, and the pattern of f + 19 then ends on the first
    # bit of the Search period f + 20, which it belongs to.
    faults = [Fault(FIRST, LINK, "dead"), Fault(FIRST + 18, LINK, "slip", word=word, bit=bit)]
    inputs = harness.run_links(EVENTS, faults)
    spans = [(FIRST, FIRST, "crc")] + realignment(FIRST + 1) + realignment(FIRST + 20)
    assert zeroed_between(inputs) == expect(spans)
    assert harness.raw(inputs[FIRST + 39]) == harness.sent_raw(FIRST + 39)


def test_slipped_link_stays_one_bit_later():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "slip", word=2, bit=11)])
    for event in range(FIRST + 20, EVENTS):
        assert harness.zeroed(inputs[event]) == {}
        assert harness.raw(inputs[event]) == harness.sent_raw(event)


@pytest.mark.parametrize("length", [1, 3, 10])
def test_dead_link(length):
    # Dead from a to b = a + k - 1, zeros from a to b + R + 1
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "dead", length=length)])
    zeroed = zeroed_between(inputs)
    last = FIRST + length - 1 + 19
    assert sorted(zeroed) == list(range(FIRST, last + 1))
    assert all(set(zeroed[event]) == {LINK} for event in zeroed)
    assert zeroed[FIRST][LINK] == "crc"
    assert zeroed[last][LINK] == "alignment"
    assert zeroed[last - 17][LINK] == "alignment" and zeroed[last - 18][LINK] == "search"


def test_three_crc_failures_in_sixteen_frames_keep_lock():
    faults = [Fault(FIRST + offset, LINK, "crc") for offset in (0, 5, 10)]
    inputs = harness.run_links(EVENTS, faults)
    assert zeroed_between(inputs) == expect([(FIRST + offset, FIRST + offset, "crc") for offset in (0, 5, 10)])


def test_four_crc_failures_in_sixteen_frames_realign():
    faults = [Fault(FIRST + offset, LINK, "crc") for offset in (0, 5, 10, 15)]
    inputs = harness.run_links(EVENTS, faults)
    spans = [(FIRST + offset, FIRST + offset, "crc") for offset in (0, 5, 10, 15)]
    assert zeroed_between(inputs) == expect(spans + realignment(FIRST + 16))


def test_four_crc_failures_over_seventeen_frames_keep_lock():
    faults = [Fault(FIRST + offset, LINK, "crc") for offset in (0, 5, 10, 16)]
    inputs = harness.run_links(EVENTS, faults)
    assert zeroed_between(inputs) == expect([(FIRST + offset, FIRST + offset, "crc") for offset in (0, 5, 10, 16)])


def test_header_flips_count_as_crc_failures():
    faults = [Fault(FIRST, LINK, "header", bit=3), Fault(FIRST + 1, LINK, "crc"),
              Fault(FIRST + 2, LINK, "header", bit=11), Fault(FIRST + 3, LINK, "crc")]
    inputs = harness.run_links(EVENTS, faults)
    assert zeroed_between(inputs) == expect([(FIRST, FIRST + 3, "crc")] + realignment(FIRST + 4))


def test_failure_history_cleared_by_realignment():
    # Two failures before the realignment and two after it do not add up to four
    faults = [Fault(FIRST, LINK, "crc"), Fault(FIRST + 1, LINK, "crc"), Fault(FIRST + 2, LINK, "idle", word=15),
              Fault(FIRST + 22, LINK, "crc"), Fault(FIRST + 23, LINK, "crc")]
    inputs = harness.run_links(EVENTS, faults)
    spans = [(FIRST, FIRST + 1, "crc")] + realignment(FIRST + 3) + [(FIRST + 22, FIRST + 23, "crc")]
    assert zeroed_between(inputs) == expect(spans)


def test_faults_on_two_links_are_independent():
    faults = [Fault(FIRST, 4, "crc"), Fault(FIRST, 20, "idle", word=14)]
    inputs = harness.run_links(EVENTS, faults)
    expected = expect([(FIRST, FIRST, "crc")], link=4)
    for event, links in expect(realignment(FIRST + 1), link=20).items():
        expected.setdefault(event, {}).update(links)
    assert zeroed_between(inputs) == expected
    assert harness.flags(inputs[FIRST]) == 1 << 6


# EVENT NUMBER VOTE

def test_vote_single_disagreement():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "number", value=0x999)])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST, "disagree")])
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)
    assert harness.flags(inputs[FIRST]) == 1 << 3 | 1 << 6


def test_vote_seventeen_disagree():
    links = list(range(0, 34, 2))
    inputs = harness.run_links(EVENTS, [Fault(FIRST, link, "number", value=0x999) for link in links])
    assert zeroed_between(inputs) == {FIRST: {link: "disagree" for link in links}}
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)
    assert harness.flags(inputs[FIRST]) == 1 << 3 | 17 << 6


def test_vote_no_majority_at_eighteen():
    links = list(range(0, 36, 2))
    inputs = harness.run_links(EVENTS, [Fault(FIRST, link, "number", value=0x999) for link in links])
    assert zeroed_between(inputs) == {FIRST: {link: "no_majority" for link in range(36)}}
    assert harness.number(inputs[FIRST]) == 0
    assert harness.flags(inputs[FIRST]) & 0x3F == 1 << 4
    assert harness.flags(inputs[FIRST]) >> 6 == 36
    assert harness.raw(inputs[FIRST]) == harness.sent_raw(FIRST, zeroed=set(range(36)))


def test_vote_counts_only_good_links():
    # 10 CRC failures leave 26 good links, 13 of which disagree: no majority
    crc_links = list(range(0, 10))
    number_links = list(range(10, 23))
    faults = [Fault(FIRST, link, "crc") for link in crc_links]
    faults += [Fault(FIRST, link, "number", value=0x123) for link in number_links]
    inputs = harness.run_links(EVENTS, faults)
    assert harness.number(inputs[FIRST]) == 0
    assert harness.flags(inputs[FIRST]) >> 6 == 36
    assert harness.flags(inputs[FIRST]) & (1 << 4)

    # 12 disagreeing of 26 leaves a majority of 14
    faults = faults[:-1]
    inputs = harness.run_links(EVENTS, faults)
    zeroed = zeroed_between(inputs)[FIRST]
    assert zeroed == {**{link: "crc" for link in crc_links}, **{link: "disagree" for link in number_links[:-1]}}
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)
    assert harness.flags(inputs[FIRST]) == 1 << 3 | 22 << 6


def test_vote_with_masked_links():
    masked = [link for link in range(36) if not 18 <= link <= 26][:20]
    mask = sum(1 << link for link in masked)
    good = [link for link in range(36) if link not in masked]

    # 16 good links, 8 disagree: no majority
    faults = [Fault(FIRST, link, "number", value=0x321) for link in good[:8]]
    inputs = harness.run_links(EVENTS, faults, mask=mask)
    assert harness.number(inputs[FIRST]) == 0
    assert harness.flags(inputs[FIRST]) == 1 << 4 | 36 << 6

    # 7 disagree: 9 of 16 is a majority
    inputs = harness.run_links(EVENTS, faults[:7], mask=mask)
    assert harness.number(inputs[FIRST]) == harness.sent_number(FIRST)
    assert harness.flags(inputs[FIRST]) == 1 << 3 | (20 + 7) << 6


# MASK, WINDOW, FLAGS

def test_masked_links_always_zero():
    mask = 1 << 4 | 1 << 30
    inputs = harness.run_links(EVENTS, [], mask=mask)
    for event in range(SETTLED, EVENTS):
        assert harness.zeroed(inputs[event]) == {4: "masked", 30: "masked"}
        assert harness.flags(inputs[event]) == 2 << 6
        assert harness.raw(inputs[event]) == harness.sent_raw(event, zeroed={4, 30})


def test_link_outside_window():
    # The reference is the earliest bank 3 header, and 40 bits later is outside the window
    delays = [10] * 36
    delays[LINK] = 50
    inputs = harness.run_links(EVENTS, [], delays=delays)
    for event in range(SETTLED, EVENTS):
        assert harness.zeroed(inputs[event]) == {LINK: "window"}
        assert harness.flags(inputs[event]) == 1 << 6


def test_links_inside_window_edges():
    # 11 bits early and 23 bits late are inside, clear of the guard bands
    delays = [20] * 36
    delays[3] = 9
    delays[5] = 43
    inputs = harness.run_links(EVENTS, [], delays=delays)
    assert zeroed_between(inputs) == {}


def test_tower_clamped_flag_from_good_links_only():
    words = {(FIRST, LINK): 0xFFF, (FIRST + 1, LINK): 0x400, (FIRST + 2, LINK): 0x3FF, (FIRST + 3, 7): 0xFFF}
    faults = [Fault(FIRST + 3, 7, "crc")]
    inputs = harness.run_links(EVENTS, faults, big_words=words)
    assert harness.flags(inputs[FIRST]) & 1
    assert harness.flags(inputs[FIRST + 1]) & 1
    assert not harness.flags(inputs[FIRST + 2]) & 1
    assert harness.flags(inputs[FIRST + 3]) == 1 << 6
    assert max(max(max(ring) for ring in side) for side in harness.raw(inputs[FIRST])) == 0x3FF


def test_all_words_above_saturation():
    inputs = harness.run_links(EVENTS, [], big_words={FIRST: 0xFFF, FIRST + 1: 0x400})
    for event in (FIRST, FIRST + 1):
        assert harness.raw(inputs[event]) == [[[0x3FF] * 36 for _ in range(6)] for _ in range(2)]
        assert harness.flags(inputs[event]) == 1
        assert harness.zeroed(inputs[event]) == {}


def test_host_mask_for_five_events():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "mask", length=5)])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST + 4, "masked")])
    assert harness.flags(inputs[FIRST + 4]) == 1 << 6


def test_delay_change_outside_window():
    # The moved frame fails its CRC, the link realigns and then stays outside its window
    delays = [harness.BASE_DELAY] * 36
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "delay", value=harness.BASE_DELAY + 40)], delays=delays)
    spans = [(FIRST, FIRST, "crc")] + realignment(FIRST + 1) + [(FIRST + 20, EVENTS - 1, "window")]
    assert zeroed_between(inputs) == expect(spans)


def test_delay_change_inside_window():
    inputs = harness.run_links(EVENTS, [Fault(FIRST, LINK, "delay", value=harness.BASE_DELAY + 20)])
    assert zeroed_between(inputs) == expect([(FIRST, FIRST, "crc")] + realignment(FIRST + 1))
