#!/usr/bin/env python3
import argparse
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from salado.case import write_case  # noqa: E402
from salado.generator import SCENARIOS, build_run, default_delays, make_run, simulate, typical_grid  # noqa: E402
from salado.generator import link_inputs  # noqa: E402
from salado.links import ACQUIRE_TIMEOUT, ALIGNMENT_FRAMES, LEFT_LINKS, LINKS, REFERENCE_LINKS, WINDOW_LATE, Fault  # noqa: E402
from salado.params import Params, read_params  # noqa: E402
from salado.streams import write_expected  # noqa: E402

import host_cases  # noqa: E402

ORIGIN = "tb/top/prepare.py"
CASES = os.path.join(ROOT, "tests", "cases")

# Short waits of the ECP5 models, slow link drift and a drifting oscillator in every run
COMMON = ["+EHXPLLL_LOCK_NS=2000", "+LINK_DRIFT_PS=150", "+LINK_DRIFT_US=15", "+OSC_PPM=35",
          "+OSC_DRIFT_PPM=20", "+OSC_DRIFT_US=40", "+RXC_PPM=-60"]


# CASES BUILT HERE

def split_delays(rng, early):
    """Headers one bit either side of a crossing boundary, with bank 3 on both sides."""
    boundary = 12 * rng.randrange(3, 7)
    while True:
        early_links = set(rng.sample(range(LINKS), early))
        bank3_early = early_links & set(REFERENCE_LINKS)
        if bank3_early and len(bank3_early) < len(REFERENCE_LINKS):
            break
    return [boundary - 1 if link in early_links else boundary for link in range(LINKS)]


def split_case(folder, name, early, events, seed):
    rng = random.Random(f"{name}:{seed}")
    run = build_run(name, seed, rng, events, typical_grid, delays=split_delays(rng, early))
    write_case(run, folder, ORIGIN)


def latest_delays(rng):
    """One link of every bank one bit before the late guard band, the latest header the model decides."""
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    for first in range(0, LINKS, 9):
        bank = [link for link in range(first, first + 9) if delays[link] != reference]
        delays[rng.choice(bank)] = reference + WINDOW_LATE - 1
    return delays


def latest_case(folder, name, events, seed):
    rng = random.Random(f"{name}:{seed}")
    run = build_run(name, seed, rng, events, typical_grid, delays=latest_delays(rng))
    write_case(run, folder, ORIGIN)


def late_guard_case(folder, name, events, seed):
    """Headers in the late guard band: bank 2 links at +24 and +25 and a bank 3 link at +24, which
    are judged exactly, and a bank 7 link at +28 and a bank 6 link at +32, which may go either way.
    The case's expectation accepts both left-side links, and one file for each other pair of
    decisions is written beside it."""
    rng = random.Random(f"{name}:{seed}")
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    first, second = rng.sample(range(27, 36), 2)
    third = rng.choice([link for link in REFERENCE_LINKS if delays[link] != reference])
    fourth, fifth = rng.choice(range(0, 9)), rng.choice(range(9, 18))
    for link, offset in ((first, WINDOW_LATE), (second, WINDOW_LATE + 1), (third, WINDOW_LATE),
                         (fourth, WINDOW_LATE + 4), (fifth, WINDOW_LATE + 8)):
        delays[link] = reference + offset
    run = build_run(name, seed, rng, events, typical_grid, delays=delays)
    run.guard_decisions = {fourth: True, fifth: True}
    write_case(run, folder, ORIGIN)
    paths = []
    for accepted in ((True, False), (False, True), (False, False)):
        run.guard_decisions = {fourth: accepted[0], fifth: accepted[1]}
        tag = "_".join(f"{link}{'accepted' if taken else 'rejected'}" for link, taken in zip((fourth, fifth), accepted))
        paths.append(os.path.join(folder, f"expected_{tag}.txt"))
        write_expected(run, simulate(run), paths[-1], ORIGIN)
    return paths


def dying_case(folder, name, events, seed):
    """One link of every bank dies right after a good frame, each at its own header phase."""
    rng = random.Random(f"{name}:{seed}")
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    chosen = [rng.choice([link for link in range(first, first + 9) if delays[link] != reference])
              for first in range(0, LINKS, 9)]
    faults = []
    for index, (link, offset) in enumerate(zip(chosen, (-10, 0, 11, 22))):
        delays[link] = reference + offset
        for event in range(20 + 6 * index, events - 30, 45):
            faults.append(Fault(event, link, "dead", length=1 + index, value=index % 2))
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


def late_reference_case(folder, name, events, seed):
    """The earliest bank 3 link is dead past the acquisition time-out, so the first reference is provisional."""
    rng = random.Random(f"{name}:{seed}")
    delays, _, earliest = host_cases.late_reference_delays(rng)
    faults = [Fault(0, earliest, "dead", length=ACQUIRE_TIMEOUT + 44, value=0)]
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


# Restarts come from event 30 on, one every 36 events, which leaves room for the eight events
# compared from each re-acquisition
RESTART_FIRST = 30
RESTART_EVERY = 36
FAR_LEFT = (0, 3, 5, 17, 20)    # left offsets on both sides of the open band of e + 2


def restart_case(folder, name, moves, reference, left, seed):
    """Every sender restarts at once, and each restart moves the headers by the next of `moves`
    (bits on the grid, negative for earlier). Moves earlier are sent in turn as a restart 192 + d
    bits later and as one -d bits earlier, so the delays stay within an interval. The reference
    link's first header is at bit `reference`, so references 40 to 43 put the grid at each of its
    four bits for one power-up. The other bank 3 links follow within 4 bits, bank 2 within 17, and
    each left link starts at one of the offsets in `left`."""
    rng = random.Random(f"{name}:{seed}")
    delays = [reference + rng.randint(0, 17) for _ in range(LINKS)]
    for link in REFERENCE_LINKS:
        delays[link] = reference + rng.randint(0, 4)
    delays[rng.choice(REFERENCE_LINKS)] = reference
    for link in LEFT_LINKS:
        delays[link] = reference + rng.choice(left)

    current = list(delays)
    faults = []
    for index, move in enumerate(moves):
        current = [delay + move + (192 if move < 0 and index % 2 == 0 else 0) for delay in current]
        faults += [Fault(RESTART_FIRST + RESTART_EVERY * index, link, "delay", value=current[link])
                   for link in range(LINKS)]
    events = RESTART_FIRST + RESTART_EVERY * len(moves) + 4
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


# LATER RESTARTS PAST +95 BITS
# After a later move of 72 to 95 bits, the bank 3 headers at large offsets start past +95 bits
# of the old reference, so their header positions wrap to the early side while the move must
# still be taken as later.

def later_restart_case(folder, name, moves, offsets, reference, seed):
    """Every sender restarts at once, each time the next of `moves` bits later, sent in turn as a
    restart that many bits later and as one 192 less that many bits earlier, so the delays stay
    within an interval. Bank 3 starts at `offsets` after bit `reference`, bank 2 up to 8 bits
    after it and each left link 17 or 18 bits after it."""
    rng = random.Random(f"{name}:{seed}")
    delays = [reference + rng.randint(0, 8) for _ in range(LINKS)]
    for link, offset in zip(REFERENCE_LINKS, offsets):
        delays[link] = reference + offset
    for link in LEFT_LINKS:
        delays[link] = reference + rng.choice((17, 18))

    current = list(delays)
    faults = []
    for index, move in enumerate(moves):
        current = [delay + move - (192 if index % 2 else 0) for delay in current]
        faults += [Fault(RESTART_FIRST + RESTART_EVERY * index, link, "delay", value=current[link])
                   for link in range(LINKS)]
    events = RESTART_FIRST + RESTART_EVERY * len(moves) + 4
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


def wrapping_offsets(rng, moves, widest=WINDOW_LATE):
    """Bank 3 offsets from 0 to `widest`, five to seven of them large enough that their headers
    pass +95 bits after every move of `moves`."""
    low = 96 - min(moves)
    wrapped = rng.randint(5, 7)
    offsets = [rng.randint(low, widest) for _ in range(wrapped)] + [rng.randint(0, widest) for _ in range(8 - wrapped)]
    rng.shuffle(offsets)
    return tuple([0] + offsets)


# STORED OFFSETS CLEARED
# The host clears every stored offset before each restart, so that only the window count can
# start the re-acquisition. Its read and its clear take about 18 us at the RGMII pins (45
# events), so the restarts lie 90 events apart and each clear starts 60 events ahead.

CLEARED_FIRST = 90
CLEARED_EVERY = 90
CLEAR_LEAD = 60
CLEARED_LEFT = (17, 18)
CLEARED_LATER = (82, 83, 84, 85, 86, 87, 88, 92, 93, 94, 95)


def cleared_offsets_case(folder, name, moves, reference, seed):
    """Every sender restarts at once, each restart moving the headers by the next of `moves`
    (bits on the grid, negative for earlier), and the stored offsets are cleared before it. A
    restart is sent as d, 192 + d or d - 192 bits, whichever keeps the reference link nearest
    the middle of the interval. The reference link's first header is at bit `reference`, the
    other bank 3 links follow within 4 bits, bank 2 within 8 and the left links 17 or 18 bits
    after it. Returns the host's clears as from-until event pairs, the event of its last read
    and the offsets that the first acquisition measures."""
    rng = random.Random(f"{name}:{seed}")
    delays = [reference + rng.randint(0, 8) for _ in range(LINKS)]
    for link in REFERENCE_LINKS:
        delays[link] = reference + rng.randint(0, 4)
    delays[rng.choice(REFERENCE_LINKS)] = reference
    for link in LEFT_LINKS:
        delays[link] = reference + rng.choice(CLEARED_LEFT)

    base = reference
    current = list(delays)
    faults = []
    clears = []
    for index, move in enumerate(moves):
        restart = CLEARED_FIRST + CLEARED_EVERY * index
        step = min((move, move + 192, move - 192), key=lambda bits: abs(base + bits - 96))
        base += step
        current = [delay + step for delay in current]
        faults += [Fault(restart, link, "delay", value=current[link]) for link in range(LINKS)]
        faults += [Fault(restart, link, "offset") for link in REFERENCE_LINKS]
        clears.append((restart - CLEAR_LEAD, restart))
    events = CLEARED_FIRST + CLEARED_EVERY * (len(moves) - 1) + 50
    read_event = events - 16
    run = build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults)

    # One acquisition before the first clear and one for each restart with its move, each
    # decided before the host's next read
    acquisitions = [(item.event, item.move) for item in link_inputs(run) if item.acquisition]
    reads = [start for start, _ in clears] + [read_event]
    if [move for _, move in acquisitions] != [None, *moves] or \
            any(event >= read - 2 for (event, _), read in zip(acquisitions, reads)):
        raise RuntimeError(f"{name}: acquisitions at (event, move) {acquisitions} for moves {moves}")
    write_case(run, folder, ORIGIN)
    return clears, read_event, host_cases.measured_offsets(run)


def cleared_offsets_plusargs(folder, clears, read_event, offsets, seed):
    path = os.path.join(folder, "host_measured.txt")
    write_host_file(path, offsets)
    return ["+HOST_TEST=cleared_offsets", f"+HOST_MEASURED={path}",
            "+CLEAR_OFFSETS=" + ":".join(f"{start}-{restart}" for start, restart in clears),
            f"+OFFSETS_READ_AT={read_event}", "+SLOT=6", "+OTHER_SLOT=7", "+HOST_BUDGET_US=1000",
            f"+SEED={seed}", f"+ECP5_SEED={seed}"]


def cleared_offsets_runs(cases, wanted):
    runs = []

    def add(name, moves, reference, seed):
        if wanted(name):
            folder = os.path.join(cases, name)
            made = cleared_offsets_case(folder, name, moves, reference, 1)
            runs.append((name, "pass", folder, cleared_offsets_plusargs(folder, *made, seed)))

    # Stored offsets cleared before restarts 95, 93 and 88 bits later, reference at bit 40
    add("cleared_later_95_93_88", (95, 93, 88), 40, 51)
    # The same moves in another order, reference at bit 42
    add("cleared_later_88_95_93", (88, 95, 93), 42, 52)
    # Stored offsets cleared before restarts 92, 86 and 94 bits later, reference at bit 41
    add("cleared_later_92_86_94", (92, 86, 94), 41, 53)
    return runs


# LEFT HEADERS 92 TO 95 BITS LATE
# Bank 3 and both left banks restart later with the stored offsets cleared while bank 2 stays,
# so the left headers start 92 to 95 bits after the old reference. At the first Locked event of
# the moved links the window count exceeds half only with the left headers of that event. The
# first round follows the power-up and each later one a clock loss, because the left gearing
# clock takes a new phase to the grid at every lock. Bank 2 follows the previous move while the
# clock is stopped, so that it lies 22 to 24 bits after the reference again.

LEFT_BAND_FIRST = 90
LEFT_BAND_EVERY = 160
LEFT_BAND_LOSS_LEAD = 115      # from a loss to the next restart: recovery, then the host's clear
LEFT_BAND_STILL = tuple(range(27, 36))
LEFT_BAND_MOVED = LEFT_LINKS + REFERENCE_LINKS
LEFT_BAND_MOVES = (77, 77, 76, 77, 75, 77, 74)


def left_band_case(folder, name, moves, reference, seed):
    """Each round clears the stored offsets and moves bank 3 and the left senders the next of
    `moves` bits later. The reference link's first header is at bit `reference`, the other bank 3
    links follow within 4 bits, every left link 18 bits and bank 2 22 to 24 bits after it.
    Returns the host's clears as from-until event pairs, the event of its last read, the offsets
    that the first acquisition measures and the event of the first clock loss."""
    rng = random.Random(f"{name}:{seed}")
    delays = [reference + rng.randint(22, 24) for _ in range(LINKS)]
    for link in REFERENCE_LINKS:
        delays[link] = reference + rng.randint(0, 4)
    delays[rng.choice(REFERENCE_LINKS)] = reference
    # One left header counted with its own event is enough for that event to count, so every
    # left link starts at the same offset
    for link in LEFT_LINKS:
        delays[link] = reference + 18

    current = list(delays)
    faults = []
    clears = []
    restarts = []
    losses = []
    for index, move in enumerate(moves):
        restart = LEFT_BAND_FIRST + LEFT_BAND_EVERY * index
        if index:
            losses.append(restart - LEFT_BAND_LOSS_LEAD)
            for link in LEFT_BAND_STILL:
                current[link] += moves[index - 1]
                faults.append(Fault(losses[-1] + 1, link, "delay", value=current[link]))
        for link in LEFT_BAND_MOVED:
            current[link] += move
            faults.append(Fault(restart, link, "delay", value=current[link]))
        faults += [Fault(restart, link, "offset") for link in REFERENCE_LINKS]
        clears.append((restart - CLEAR_LEAD, restart))
        restarts.append(restart)
    # The streams end one interval after the last event, which cuts the last frames of links
    # that start intervals late, so the case runs on until the host's read has ended the scoring
    read_event = restarts[-1] + 34
    events = read_event + 16 + max(current) // 192
    run = build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults)

    inputs = link_inputs(run)
    acquisitions = [(item.event, item.move) for item in inputs if item.acquisition]
    reads = [start for start, _ in clears] + [read_event]
    if [move for _, move in acquisitions] != [None, *moves] or \
            any(event >= read - 2 for (event, _), read in zip(acquisitions, reads)):
        raise RuntimeError(f"{name}: acquisitions at (event, move) {acquisitions} for moves {moves}")

    # The four run from the first Locked event f of the moved links, so e = f + 3. Then e + 1
    # carries bank 2 alone and e + 2 the moved links alone, against the new reference.
    for restart, (decided, move) in zip(restarts, acquisitions[1:]):
        first = next(item.event for item in inputs[restart + 2:]
                     if all(item.reasons[link] == "window" for link in LEFT_BAND_MOVED))
        after, second = inputs[decided + 1], inputs[decided + 2]
        still = [link in LEFT_BAND_STILL for link in range(LINKS)]
        if decided != first + 3 or \
                any(not 92 <= inputs[first].headers[link] <= 95 for link in LEFT_LINKS) or \
                after.reference != inputs[decided].reference + 192 + move or \
                after.reasons != ["good" if kept else "window" for kept in still] or \
                second.reasons != ["window" if kept else "good" for kept in still] or \
                any(second.headers[link] <= -56 for link in LEFT_BAND_STILL):
            raise RuntimeError(f"{name}: the restart of event {restart} is decided at event {decided}, "
                               f"its moved links first Locked at event {first}")
    write_case(run, folder, ORIGIN)
    return clears, read_event, host_cases.measured_offsets(run), losses[0]


def left_band_runs(cases, wanted):
    runs = []

    # Every left header at +95 bits at power-up, then at +95, +94, +95, +93, +95 and +92 after six losses
    if wanted("cleared_left_band_relock"):
        folder = os.path.join(cases, "cleared_left_band_relock")
        clears, read_event, offsets, first_loss = left_band_case(folder, "cleared_left_band_relock",
                                                                 LEFT_BAND_MOVES, 41, 1)
        losses = [f"+LOSS_AT={first_loss}", f"+LOSS_COUNT={len(LEFT_BAND_MOVES) - 1}", f"+LOSS_EVERY={LEFT_BAND_EVERY}"]
        runs.append(("cleared_left_band_relock", "pass", folder,
                     cleared_offsets_plusargs(folder, clears, read_event, offsets, 54) + [phase_plusarg(54)] + losses))
    return runs


def scenario_case(folder, scenario, events, seed):
    write_case(make_run(scenario, seed, events), folder, ORIGIN)


# RISING BIT SHIFT AND FAILED ALIGNMENT

def stepped_shift_case(folder, name, steps, events, seed, early, late):
    """Every sender restarts by the same number of bits at each (event, bits) of steps, from
    headers between early and late bits of the reference. Each moved header must stay within
    96 bits of the reference that it is judged against."""
    rng = random.Random(f"{name}:{seed}")
    delays = default_delays(rng, early=early, late=late)
    current = list(delays)
    faults = []
    for event, bits in steps:
        current = [delay + bits for delay in current]
        faults += [Fault(event, link, "delay", value=current[link]) for link in range(LINKS)]
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


def failed_alignment_case(folder, name, events, seed):
    """One link of every bank is dead for one frame f and repeats a bit inside the idle pattern
    of f + 18, so its Alignment fails and the pattern of f + 19 ends on the first bit of f + 20."""
    rng = random.Random(f"{name}:{seed}")
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    faults = []
    for index, (word, bit) in enumerate(((14, 8), (14, 3), (15, 11), (15, 0))):
        first = 9 * index
        link = rng.choice([link for link in range(first, first + 9) if delays[link] != reference])
        dead = 30 + 3 * index
        faults.append(Fault(dead, link, "dead", value=index % 2))
        faults.append(Fault(dead + ALIGNMENT_FRAMES, link, "slip", word=word, bit=bit))
    write_case(build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults), folder, ORIGIN)


def rising_shift_runs(cases, wanted):
    runs = []

    # Common restarts of -7, +5, -3 and +1 bits, which take the grid bit once through each of its steps up
    if wanted("common_shift_rising"):
        folder = os.path.join(cases, "common_shift_rising")
        stepped_shift_case(folder, "common_shift_rising", ((30, -7), (70, 5), (110, -3), (150, 1)), 190, 1, -3, 15)
        runs.append(("common_shift_rising", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))

    # The same with +93 and -47 bits, where e + 1 and e are the last events at the old reference
    if wanted("common_shift_late"):
        folder = os.path.join(cases, "common_shift_late")
        stepped_shift_case(folder, "common_shift_late", ((30, 93), (70, -47), (110, 93), (150, -47)), 190, 1, -4, 2)
        runs.append(("common_shift_late", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))

    # A failed Alignment on one link of every bank, whose next Search finds a pattern ending one bit into it
    if wanted("failed_alignment_slip"):
        folder = os.path.join(cases, "failed_alignment_slip")
        failed_alignment_case(folder, "failed_alignment_slip", 90, 1)
        runs.append(("failed_alignment_slip", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))
    return runs


# HOST WRITES
# The bench forces these into the core's register port before the streams start, in place
# of the register bus, or the host sends them over Ethernet. Every scalar parameter is
# written, and each table entry that differs from its power-on default.

def host_writes(params, run_bit=True):
    defaults = Params.default()
    writes = [(0x10, 0)] if run_bit else []
    writes += [(0x11, params.seed_threshold), (0x12, params.ht_threshold),
               (0x13, params.link_mask & 0xFFFFFFFF), (0x14, params.link_mask >> 32)]
    for side in range(2):
        for ring in range(6):
            writes.append((0x20 + 6 * side + ring, params.pileup_coefficient[side][ring]))
            writes.append((0x30 + 6 * side + ring, params.calibration[side][ring]))
    for name, base in (("cosine", 0x1000), ("sine", 0x1200)):
        table, default = getattr(params, name), getattr(defaults, name)
        for side in range(2):
            for ring in range(6):
                for column in range(36):
                    if table[side][ring][column] != default[side][ring][column]:
                        writes.append((base + 216 * side + 36 * ring + column, table[side][ring][column] & 0x3FFFF))
    for side in range(2):
        for ring in range(6):
            for et in range(1024):
                if params.rank_table[side][ring][et] != defaults.rank_table[side][ring][et]:
                    writes.append((0x4000 + 1024 * (6 * side + ring) + et, params.rank_table[side][ring][et]))
    if run_bit:
        writes.append((0x10, 1))
    return writes


def write_host_file(path, writes):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"// Generated by {ORIGIN}, do not edit. Register address and data.\n")
        for address, data in writes:
            handle.write(f"{address:05x} {data:08x}\n")


def parameter_plusargs(build, name, folder):
    """+HOST_WRITES for a case whose parameters differ from the power-on defaults."""
    params = read_params(folder)
    if params == Params.default():
        return []
    path = os.path.join(build, "writes", f"{name}.txt")
    write_host_file(path, host_writes(params))
    return [f"+HOST_WRITES={path}"]


def move_plusargs(folder, late_intervals=0, build=None):
    """+MOVES for a case with phase moves, optionally each one some intervals late."""
    path = os.path.join(folder, "moves.txt")
    if not os.path.isfile(path):
        return []
    if late_intervals:
        with open(path) as handle:
            lines = [line.split() for line in handle if not line.startswith("//")]
        path = os.path.join(build, "moves", f"{os.path.basename(folder)}_late.txt")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(f"// Generated by {ORIGIN}, do not edit. Every move {late_intervals} intervals late.\n")
            for link, first, length, size in lines:
                handle.write(f"{link} {int(first) + 192 * late_intervals} {length} {size}\n")
    return [f"+MOVES={path}"]


PLL_LOCK_NS = 15_000_000


def silent_intervals():
    """Intervals of silence from interval 40, so that the links resume 15.0 ms after the bunch
    clock returns, about 0.17 ms before the card's edge clocks run again. The clock is lost
    from interval 36 for 3 us."""
    returns_ns = 36 * 400 + 3000
    return (returns_ns + PLL_LOCK_NS - 40 * 400) // 400


def phase_plusarg(seed):
    """A fixed PLL output phase, so that a relock samples the links where the first lock did."""
    return f"+EHXPLLL_PHASE_NS={random.Random(f'pll:{seed}').uniform(0.0, 25.0):.3f}"


# HOST RUNS
# A host on the RGMII pins loads, reads and resets the card while the links run. Each run
# has a check run beside it in which one expectation of every check is wrong and must fail.

# The earliest bank 3 link of host_offsets_reset dies just before a clock loss and at a soft
# reset, and stays dead until after the grid has acquired on the acquisition time-out
LOSS_EVENT = 80
SOFT_RESET_EVENT = 520
DEAD_EVENTS = ACQUIRE_TIMEOUT + 90


def host_runs(build, wanted, full=False):
    cases = os.path.join(build, "cases")
    runs = []

    def folder_of(name):
        return os.path.join(cases, name)

    def wants(name):
        return wanted(name) or wanted("check_" + name)

    masked = 5

    # The cases take most of the preparation time, so they are written in parallel
    jobs = {}
    with ProcessPoolExecutor(max_workers=4) as pool:
        if wants("host_load"):
            # In full mode every table entry is loaded and every spy word read, about 14 ms at the pins
            jobs["host_load"] = pool.submit(host_cases.load_case, folder_of("host_load"), "host_load",
                                            24000 if full else 2400, 1, ORIGIN, full)
        if wants("host_r9"):
            jobs["host_r9"] = pool.submit(host_cases.masked_case, folder_of("host_r9"), "host_r9",
                                          3000, 1, ORIGIN, masked)
        if wants("host_resets"):
            jobs["host_resets"] = pool.submit(host_cases.reset_case, folder_of("host_resets"), "host_resets",
                                              1800, 1, ORIGIN)
        if wants("host_offsets"):
            jobs["host_offsets"] = pool.submit(host_cases.offsets_case, folder_of("host_offsets"), "host_offsets",
                                               ACQUIRE_TIMEOUT + 140, 1, ORIGIN)
        if wants("host_meet"):
            jobs["host_meet"] = pool.submit(host_cases.masked_case, folder_of("host_meet"), "host_meet",
                                            3000, 1, ORIGIN, masked)
        if wanted("host_offsets_reset") or wanted("check_offsets_reset"):
            jobs["host_offsets_reset"] = pool.submit(host_cases.reset_offsets_case, folder_of("host_offsets_reset"),
                                                     "host_offsets_reset", 960, 1, ORIGIN,
                                                     (LOSS_EVENT - 1, SOFT_RESET_EVENT), DEAD_EVENTS)
        made = {name: job.result() for name, job in jobs.items()}

    def add(name, folder, plusargs, check_plusargs):
        runs.append((name, "pass", folder, plusargs))
        runs.append(("check_" + name, "fail", folder, check_plusargs + plusargs))

    # Loads of every parameter and part of every table, spy capture and protocol errors, slot 3
    if wants("host_load"):
        folder = folder_of("host_load")
        run = made["host_load"]
        load = os.path.join(folder, "host_load.txt")
        write_host_file(load, host_writes(run.params, run_bit=False))
        offsets = os.path.join(folder, "host_offsets.txt")
        write_host_file(offsets, host_cases.measured_offsets(run))
        plusargs = ["+HOST_TEST=load", f"+HOST_LOAD={load}", f"+HOST_MEASURED={offsets}",
                    f"+HOST_SPY={os.path.join(folder, 'spy.txt')}",
                    f"+HOST_DISAGREE={os.path.join(folder, 'disagree.txt')}", "+SLOT=3", "+OTHER_SLOT=12",
                    f"+HOST_BUDGET_US={12000 if full else 3000}", "+SEED=2", "+ECP5_SEED=2"]
        if full:
            plusargs.append("+HOST_SPY_FULL=1")
        add("host_load", folder, plusargs, ["+HOST_CORRUPT"])

    # Dropped, repeated and reordered requests with spy arm, realign and soft reset, slot 12
    if wants("host_r9"):
        folder = folder_of("host_r9")
        run = made["host_r9"]
        load = os.path.join(folder, "host_load.txt")
        write_host_file(load, host_writes(run.params, run_bit=False))
        add("host_r9", folder, ["+HOST_TEST=r9", f"+HOST_LOAD={load}", f"+MASKED_LINK={masked}",
                                f"+HOST_SPY={os.path.join(folder, 'spy.txt')}",
                                f"+HOST_DISAGREE={os.path.join(folder, 'disagree.txt')}", "+SLOT=12", "+OTHER_SLOT=3",
                                "+HOST_BUDGET_US=1000", "+SEED=3", "+ECP5_SEED=3"], ["+HOST_CORRUPT"])

    # A reset of each domain in mid traffic, with accesses across it, and spy reads across a
    # second clock loss, slot 0
    if wants("host_resets"):
        folder = folder_of("host_resets")
        add("host_resets", folder, ["+HOST_TEST=resets", f"+HOST_DISAGREE={os.path.join(folder, 'disagree.txt')}",
                                    f"+HOST_SPY={os.path.join(folder, 'spy.txt')}", "+SLOT=0", "+OTHER_SLOT=15",
                                    "+LOSS_AT=250", "+LOSS_COUNT=2", "+LOSS_EVERY=250", "+LOSS_NS=20000",
                                    "+HOST_BUDGET_US=1000", "+SEED=4", "+ECP5_SEED=4", phase_plusarg(4)],
            ["+HOST_CORRUPT"])

    # Offsets loaded before a power-up with the earliest bank 3 link dead, slot 15. Its check run
    # leaves the load out, so the card acquires a provisional reference one bit late.
    if wants("host_offsets"):
        folder = folder_of("host_offsets")
        offsets, alternatives = made["host_offsets"]
        path = os.path.join(folder, "host_offsets.txt")
        write_host_file(path, offsets)
        plusargs = ["+HOST_TEST=offsets", f"+HOST_OFFSETS={path}", "+ALTERNATIVES=" + ":".join(alternatives),
                    "+SLOT=15", "+OTHER_SLOT=0",
                    "+HOST_BUDGET_US=1000", "+SEED=10", "+ECP5_SEED=10"]
        runs.append(("host_offsets", "pass", folder, plusargs))
        runs.append(("check_host_offsets", "fail", folder, ["+HOST_SKIP_OFFSETS=1"] + plusargs))

    # One-shot registers written by two hosts, and Ethernet resets right after a new soft-reset
    # tag, slot 5
    if wants("host_meet"):
        folder = folder_of("host_meet")
        run = made["host_meet"]
        load = os.path.join(folder, "host_load.txt")
        write_host_file(load, host_writes(run.params, run_bit=False))
        add("host_meet", folder, ["+HOST_TEST=meet", f"+HOST_LOAD={load}", f"+MASKED_LINK={masked}",
                                  f"+HOST_SPY={os.path.join(folder, 'spy.txt')}",
                                  f"+HOST_DISAGREE={os.path.join(folder, 'disagree.txt')}", "+SLOT=5", "+OTHER_SLOT=6",
                                  "+HOST_BUDGET_US=1200", "+SEED=5", "+ECP5_SEED=5"], ["+HOST_CORRUPT"])

    # Offsets measured at power-up, then the earliest bank 3 link dead across a clock loss and
    # across a soft reset, slot 9. Its check run clears the offsets before each reset, so the
    # card acquires a provisional reference one bit late and its frames leave off the output grid.
    if wanted("host_offsets_reset") or wanted("check_offsets_reset"):
        folder = folder_of("host_offsets_reset")
        offsets, alternatives, dead_link = made["host_offsets_reset"]
        path = os.path.join(folder, "host_measured.txt")
        write_host_file(path, offsets)
        plusargs = ["+HOST_TEST=offsets_reset", f"+HOST_MEASURED={path}", "+ALTERNATIVES=" + ":".join(alternatives),
                    f"+DEAD_LINK={dead_link}", f"+DEAD_EVENTS={DEAD_EVENTS}", f"+SOFT_RESET_EVENT={SOFT_RESET_EVENT}",
                    f"+LOSS_AT={LOSS_EVENT}", "+LOSS_COUNT=1", "+SLOT=9", "+OTHER_SLOT=10", "+HOST_BUDGET_US=1000",
                    "+SEED=11", "+ECP5_SEED=11", phase_plusarg(11)]
        runs.append(("host_offsets_reset", "pass", folder, plusargs))
        runs.append(("check_offsets_reset", "fail", folder, ["+HOST_SKIP_OFFSETS=1"] + plusargs))

    # Table entries read back after a write, slot 7
    if wanted("host_tables"):
        defaults = Params.default()
        writes = []
        for table in range(12):
            side, ring = divmod(table, 6)
            writes.append((0x1000 + 216 * side + 36 * ring + table, defaults.cosine[side][ring][table] & 0x3FFFF))
            writes.append((0x1200 + 216 * side + 36 * ring + 35 - table, defaults.sine[side][ring][35 - table] & 0x3FFFF))
            # Ranks of jet Et above what the case's jets reach
            writes.append((0x4000 + 1024 * table + 1000 + table, 63 - table))
        path = os.path.join(build, "writes", "host_tables.txt")
        write_host_file(path, writes)
        runs.append(("host_tables", "pass", os.path.join(CASES, "typical"),
                     ["+HOST_TEST=tables", f"+HOST_LOAD={path}", "+SLOT=7", "+OTHER_SLOT=8", "+HOST_BUDGET_US=500",
                      "+SEED=1", "+ECP5_SEED=1"]))
    return [run for run in runs if wanted(run[0])]


# RUN LISTS
# Each line: run name, pass or fail expected, case folder, plusargs.

def short_runs(build, wanted):
    cases = os.path.join(build, "cases")
    # The host runs are the longest, so they start first
    runs = host_runs(build, wanted)
    for name in sorted(os.listdir(CASES)):
        folder = os.path.join(CASES, name)
        if os.path.isfile(os.path.join(folder, "links.txt")) and wanted(name):
            runs.append((name, "pass", folder, ["+SEED=1", "+ECP5_SEED=1"] + parameter_plusargs(build, name, folder)
                         + move_plusargs(folder)))

    # Power-ups that differ only in the PLL phase and the CLKDIVF start phases must give the
    # same header offset as the first run of their group (same case and +SEED)
    typical = os.path.join(CASES, "typical")
    for ecp5_seed in (2, 3, 4):
        runs.append((f"powerup_typical_{ecp5_seed}", "pass", typical, ["+SEED=1", f"+ECP5_SEED={ecp5_seed}"]))
    for divider_phase in (0, 1):
        runs.append((f"powerup_typical_divider_{divider_phase}", "pass", typical,
                     ["+SEED=1", "+ECP5_SEED=1", f"+CLKDIVF_PHASE={divider_phase}"]))

    # Reference phases over the whole bit, without the margin from the tap-64 sample. A sweep of
    # 36 seeds gave header offsets from 1636 to 3654 ps, and these hold both ends and the middle.
    for seed in (19, 13, 26, 11, 8, 4, 3, 9, 2, 32, 34, 31):
        runs.append((f"phase_{seed}", "pass", typical,
                     [f"+SEED={seed}", f"+ECP5_SEED={seed}", "+PHASE_MARGIN_PS=0", "+ZONE_PS=0", "+LINK_DRIFT_PS=0"]))

    for name, early, seed in (("split_16_20", 16, 1), ("split_18_18", 18, 2)):
        names = [f"{name}_powerup_{ecp5_seed}" for ecp5_seed in (1, 2, 3)]
        if not any(map(wanted, names)):
            continue
        folder = os.path.join(cases, name)
        split_case(folder, name, early, 60, 1)
        for ecp5_seed in (1, 2, 3):
            runs.append((f"{name}_powerup_{ecp5_seed}", "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={ecp5_seed}"]))

    if wanted("split_18_18_relock"):
        folder = os.path.join(cases, "split_18_18_relock")
        split_case(folder, "split_18_18_relock", 18, 230, 2)
        runs.append(("split_18_18_relock", "pass", folder,
                     ["+SEED=5", "+ECP5_SEED=5", phase_plusarg(5), "+LOSS_AT=60", "+LOSS_COUNT=2", "+LOSS_EVERY=80"]))

    # The latest links with two relocks, whose status must still be written before the read
    if wanted("latest_link_relock"):
        folder = os.path.join(cases, "latest_link_relock")
        latest_case(folder, "latest_link_relock", 230, 1)
        runs.append(("latest_link_relock", "pass", folder,
                     ["+SEED=8", "+ECP5_SEED=8", phase_plusarg(8), "+LOSS_AT=60", "+LOSS_COUNT=2", "+LOSS_EVERY=80"]))

    # Headers in the late guard band through two relocks, the right side's judged to the bit
    if wanted("late_guard_band"):
        folder = os.path.join(cases, "late_guard_band")
        alternatives = late_guard_case(folder, "late_guard_band", 230, 1)
        runs.append(("late_guard_band", "pass", folder,
                     ["+SEED=14", "+ECP5_SEED=14", phase_plusarg(14), "+LOSS_AT=60", "+LOSS_COUNT=2", "+LOSS_EVERY=80",
                      "+ALTERNATIVES=" + ":".join(alternatives)]))

    # Deaths right after a good frame at four header phases, whose last good frame must be kept
    if wanted("dying_links"):
        folder = os.path.join(cases, "dying_links")
        dying_case(folder, "dying_links", 200, 1)
        runs.append(("dying_links", "pass", folder, ["+SEED=9", "+ECP5_SEED=9"]))

    # A common shift 6 bits earlier, so that the re-acquisition lowers the transmitter's bit shift
    if wanted("common_shift_earlier"):
        folder = os.path.join(cases, "common_shift_earlier")
        scenario_case(folder, "common_shift", 110, 9)
        runs.append(("common_shift_earlier", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))

    # A common shift 1 bit earlier. These seeds put the grid bit at 1 before it, so the grid keeps its
    # cycle and the first event at the new reference falls due one interval less one bit after the last old one
    if wanted("common_shift_within_cycle"):
        folder = os.path.join(cases, "common_shift_within_cycle")
        scenario_case(folder, "common_shift", 110, 8)
        runs.append(("common_shift_within_cycle", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))

    # Restarts 76 to 96 bits earlier at four grid bits, where e + 1 gives way to idle words and
    # e + 2 leaves at the new reference
    for name, moves, reference, seed in (("restart_80_88_96", (-80, -88, -96), 40, 15),
                                         ("restart_84_92_82", (-84, -92, -82), 41, 16),
                                         ("restart_90_86_94", (-90, -86, -94), 42, 17),
                                         ("restart_96_80_76", (-96, -80, -76), 43, 18)):
        if wanted(name):
            folder = os.path.join(cases, name)
            restart_case(folder, name, moves, reference, FAR_LEFT, 1)
            runs.append((name, "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))

    # Every left header exactly 16 bits after the reference through restarts 42, 46 and 50 bits
    # earlier, which must be good in e + 2. Both seeds give clock phases at which the left window
    # decision meets the left grid's load after a move from grid bit 2 to 0.
    for name, reference, seed in (("restart_left_16_a", 40, 23), ("restart_left_16_b", 42, 22)):
        if wanted(name):
            folder = os.path.join(cases, name)
            restart_case(folder, name, (-42, -46, -50), reference, (16,), 1)
            runs.append((name, "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))

    # Restarts 84, 93 and 88 bits later with bank 3 at +0 to +24 bits, six or seven headers past +95 bits after each
    # Restarts 88, 95 and 84 bits later with bank 3 spread over the window, six to eight headers past +95 bits
    # Restarts 93, 94 and 95 bits later with bank 3 within 4 bits, where e + 1 still leaves at the old reference
    for name, moves, offsets, reference, seed in (
            ("restart_later_84_93_88", (84, 93, 88), (0, 1, 3, 17, 19, 21, 22, 24, 24), 40, 27),
            ("restart_later_88_95_84", (88, 95, 84), (0, 24, 12, 6, 20, 14, 2, 23, 16), 41, 28),
            ("restart_later_93_94_95", (93, 94, 95), (0, 3, 4, 4, 1, 3, 4, 2, 4), 42, 29)):
        if wanted(name):
            folder = os.path.join(cases, name)
            later_restart_case(folder, name, moves, offsets, reference, 1)
            runs.append((name, "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))

    relock_folder = os.path.join(cases, "typical_relock")
    relock_plusargs = ["+SEED=6", "+ECP5_SEED=6", phase_plusarg(6), "+LOSS_AT=55", "+LOSS_COUNT=2", "+LOSS_EVERY=85"]
    if wanted("typical_relock") or wanted("check_restart_frame"):
        scenario_case(relock_folder, "typical", 230, 3)
    if wanted("typical_relock"):
        runs.append(("typical_relock", "pass", relock_folder, relock_plusargs))

    # Two steps of the processing clock tree skew sweep, with both CLKDIVF start phases
    skew_names = [f"skew_{step}_divider_{divider_phase}_short" for step in (2, 6) for divider_phase in (0, 1)]
    if any(map(wanted, skew_names)):
        folder = os.path.join(cases, "typical_skew")
        scenario_case(folder, "typical", 230, 4)
        for step in (2, 6):
            for divider_phase in (0, 1):
                runs.append((f"skew_{step}_divider_{divider_phase}_short", "pass", folder,
                             ["+SEED=12", "+ECP5_SEED=12", phase_plusarg(12), f"+CLKDIVF_PHASE={divider_phase}",
                              f"+EHXPLLL_CLKOS_SKEW_NS={25.0 / 3 * step / 8:.3f}", "+LOSS_AT=60", "+LOSS_COUNT=2",
                              "+LOSS_EVERY=80"]))

    runs.append(("oscillator_drift", "pass", typical,
                 ["+SEED=7", "+ECP5_SEED=7", "+OSC_PPM=-100", "+OSC_DRIFT_PPM=100", "+OSC_DRIFT_US=6",
                  "+RXC_PPM=100"]))

    runs += rising_shift_runs(cases, wanted)
    runs += cleared_offsets_runs(cases, wanted)
    runs += left_band_runs(cases, wanted)

    # The checkers' own tests must fail
    runs.append(("check_bad_word", "fail", typical, ["+SEED=1", "+ECP5_SEED=1", "+BAD_WORD=1"]))
    runs.append(("check_bad_latency", "fail", typical, ["+SEED=1", "+ECP5_SEED=1", "+LATENCY_SHIFT_BITS=1"]))
    # The first event after a re-acquisition expected at the old reference, as a card one event late sends it
    runs.append(("check_late_reacquisition", "fail", os.path.join(CASES, "common_shift"),
                 ["+SEED=1", "+ECP5_SEED=1", "+LATE_REACQUISITION=1"]))
    # The eye drift case with every phase move one frame later than the model has it
    drift = os.path.join(CASES, "eye_drift")
    runs.append(("check_drift_late", "fail", drift, ["+SEED=1", "+ECP5_SEED=1"] + move_plusargs(drift, 1, build)))
    # A frame of zero words with its CRC, off the grid before the idle words that follow a clock loss
    runs.append(("check_restart_frame", "fail", relock_folder, relock_plusargs + ["+PLANT_RESTART_FRAME=1"]))
    # The frame before a re-acquisition 60 bits earlier, less those 60 bits, in the idle slot after it
    runs.append(("check_cut_frame", "fail", os.path.join(CASES, "upstream_jump"),
                 ["+SEED=1", "+ECP5_SEED=1", "+PLANT_CUT_FRAME=1"]))
    # A table write with the run bit still set must be refused and flagged
    path = os.path.join(build, "writes", "check_refused_write.txt")
    write_host_file(path, [(0x11, 1), (0x10, 0), (0x10, 1)])
    runs.append(("check_refused_write", "fail", typical, ["+SEED=1", "+ECP5_SEED=1", f"+HOST_WRITES={path}"]))
    return [run for run in runs if wanted(run[0])]


def full_runs(build, events, wanted):
    cases = os.path.join(build, "cases")
    # Only the load differs from the short list, with whole tables and every spy word
    runs = host_runs(build, lambda name: name == "host_load" and wanted(name + "_full"), full=True)
    runs = [(name + "_full", expect, folder, plusargs) for name, expect, folder, plusargs in runs]
    for scenario in sorted(SCENARIOS):
        if scenario == "stuck_link" or not wanted(scenario):
            continue
        folder = os.path.join(cases, scenario)
        scenario_case(folder, scenario, events, 1)
        runs.append((scenario, "pass", folder, ["+SEED=1", "+ECP5_SEED=1"] + parameter_plusargs(build, scenario, folder)
                     + move_plusargs(folder)))

    # Held for 10,000 frames whatever the length of the other cases, so that the 8-bit event index
    # of a dead link's stale status entries wraps many times (39) while its watchdog must keep them missing
    if wanted("stuck_link_10000"):
        folder = os.path.join(cases, "stuck_link_10000")
        scenario_case(folder, "stuck_link", 10100, 1)
        runs.append(("stuck_link_10000", "pass", folder, ["+SEED=1", "+ECP5_SEED=1"]))

    # Acquisition without the earliest bank 3 link, and the reference taken again when it locks
    if wanted("late_reference_link"):
        folder = os.path.join(cases, "late_reference_link")
        late_reference_case(folder, "late_reference_link", ACQUIRE_TIMEOUT + 140, 1)
        # The link locks for the first time since the reset, on its receiver's own frame timing, so
        # the re-acquisition that it starts may come an event either side of the model's
        runs.append(("late_reference_link", "pass", folder, ["+SEED=10", "+ECP5_SEED=10", "+MODEL_CARE=1"]))

    # One clock loss with the recovery waits of the top level and a PLL lock of 15 ms, the data
    # sheet's figure. The links fall silent from interval 40 until shortly before the card can
    # take them, so that the case needs no frames for the wait.
    if wanted("recovery_real_waits"):
        folder = os.path.join(cases, "recovery_real_waits")
        scenario_case(folder, "typical", 560, 5)
        runs.append(("recovery_real_waits", "pass", folder,
                     ["+REAL_WAITS", "+SEED=13", "+ECP5_SEED=13", phase_plusarg(13), f"+EHXPLLL_LOCK_NS={PLL_LOCK_NS}",
                      "+STARTUP_TIMEOUT_US=40000", "+LOSS_AT=36", "+LOSS_COUNT=1", "+GAP_AT=40",
                      f"+GAP_INTERVALS={silent_intervals()}", "+RECOVERY_MAX_US=50000"]))

    # Up to eight clock losses, each followed by at least 60 events of the stream
    loss_every = max((events - 80) // 8, 80)
    loss_count = max(1, min(8, (events - 120) // loss_every + 1))
    for name, early in (("split_16_20", 16), ("split_18_18", 18)):
        group = [(f"{name}_relock", "pass", ["+SEED=11", "+ECP5_SEED=11", phase_plusarg(11), "+LOSS_AT=60",
                                             f"+LOSS_COUNT={loss_count}", f"+LOSS_EVERY={loss_every}"])]
        group += [(f"{name}_powerup_{ecp5_seed}", "pass", ["+SEED=3", f"+ECP5_SEED={ecp5_seed}"])
                  for ecp5_seed in range(20, 26)]
        group = [run for run in group if wanted(run[0])]
        if group:
            folder = os.path.join(cases, name)
            split_case(folder, name, early, events, 1)
            runs += [(run_name, expect, folder, plusargs) for run_name, expect, plusargs in group]

    # Processing clock tree skew over one gearing period, 0 to 8.333 ns in nine steps, with both CLKDIVF
    # start phases and 20 relocks each. The runs share one case and +SEED, so the power-up group
    # check holds every output header of all 18 runs to one offset from its reference header.
    skew_runs = [(f"skew_{step}_divider_{divider_phase}", step, divider_phase)
                 for step in range(9) for divider_phase in (0, 1)]
    skew_runs = [run for run in skew_runs if wanted(run[0])]
    if skew_runs:
        folder = os.path.join(cases, "typical_skew")
        scenario_case(folder, "typical", 60 + 20 * 80 + 40, 4)
        for run_name, step, divider_phase in skew_runs:
            runs.append((run_name, "pass", folder,
                         ["+SEED=12", "+ECP5_SEED=12", phase_plusarg(12), f"+CLKDIVF_PHASE={divider_phase}",
                          f"+EHXPLLL_CLKOS_SKEW_NS={25.0 / 3 * step / 8:.3f}", "+LOSS_AT=60", "+LOSS_COUNT=20",
                          "+LOSS_EVERY=80"]))
    return runs


def sweep_runs(build, wanted):
    """Restarts over moves, grid bits and link phases: every move from 76 to 96 bits earlier,
    three to a case, and left headers exactly 16 bits after the reference through moves of
    4k + 2 bits earlier, each case at references 40 to 43 and three seeds. The link phases keep
    the margin of the short list."""
    cases = os.path.join(build, "cases")
    planned = []
    for reference in range(40, 44):
        for first in range(-76, -83, -1):
            moves = (first, first - 7, first - 14)
            planned.append((f"restart_{-moves[0]}_{-moves[1]}_{-moves[2]}_at_{reference}", moves, reference, FAR_LEFT))
        for moves in ((-42, -46, -50), (-22, -70, -6), (-10, -38, -58)):
            planned.append((f"restart_left_16_{-moves[0]}_{-moves[1]}_{-moves[2]}_at_{reference}", moves, reference,
                            (16,)))

    runs = []
    for index, (name, _, _, _) in enumerate(planned):
        folder = os.path.join(cases, name)
        for seed in range(31 + 3 * index, 34 + 3 * index):
            runs.append((f"{name}_seed_{seed}", "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))
    runs = [run for run in runs if wanted(run[0])]
    needed = {run[2] for run in runs}
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(restart_case, os.path.join(cases, name), name, moves, reference, left, 1)
                for name, moves, reference, left in planned if os.path.join(cases, name) in needed]
        for job in jobs:
            job.result()

    # Restarts 72 to 95 bits later with bank 3 past +95 bits, over four grid bits and three seeds each
    runs += later_restart_sweep(build, wanted)
    # Restarts 68 to 77 bits later with bank 2 kept still, e + 2 judged on the old grid before 64 + g bits
    runs += kept_bank2_sweep(build, wanted)
    # The restarts of cleared_offsets_sweep follow, with the stored offsets cleared before each
    return runs + cleared_offsets_sweep(build, wanted)


# Three moves to a case, each case with one of 84 to 88 or 92 to 95 bits. Moves of 89 to 91
# bits are left out, because the grid bit decides their first event at the new reference.
LATER_MOVES = ((72, 84, 79), (73, 92, 80), (74, 85, 81), (75, 93, 82), (76, 86, 83), (77, 94, 87), (78, 95, 88))
NARROW_MOVES = ((93, 95, 94), (95, 92, 93))


def later_restart_sweep(build, wanted):
    """Later restarts with bank 3 over the window (LATER_MOVES) and within 4 bits
    (NARROW_MOVES), each case at references 40 to 43 and three seeds."""
    cases = os.path.join(build, "cases")
    planned = []
    for reference in range(40, 44):
        for moves in LATER_MOVES:
            planned.append((f"restart_later_{moves[0]}_{moves[1]}_{moves[2]}_at_{reference}", moves, reference, 24))
        for moves in NARROW_MOVES:
            planned.append((f"restart_narrow_{moves[0]}_{moves[1]}_{moves[2]}_at_{reference}", moves, reference, 4))

    runs = []
    for index, (name, _, _, _) in enumerate(planned):
        folder = os.path.join(cases, name)
        for seed in range(201 + 3 * index, 204 + 3 * index):
            runs.append((f"{name}_seed_{seed}", "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))
    runs = [run for run in runs if wanted(run[0])]
    needed = {run[2] for run in runs}
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = []
        for name, moves, reference, widest in planned:
            if os.path.join(cases, name) in needed:
                offsets = wrapping_offsets(random.Random(f"{name}:offsets"), moves, widest)
                jobs.append(pool.submit(later_restart_case, os.path.join(cases, name), name, moves, offsets,
                                        reference, 1))
        for job in jobs:
            job.result()
    return runs


# BANK 2 KEPT STILL
# Bank 3 and the left links restart later while bank 2 keeps its timing, so that bank 2's
# headers of e + 2 start 60 to 63 or 67 to 77 bits before the new reference. From 64 + g bits
# early they are judged against the old reference, inside their windows there.

BANK_2 = tuple(range(27, 36))
KEPT_FIRST = 30
KEPT_EVERY = 60
KEPT_REALIGN = 34     # bank 2 moves onto the next restart's offsets this many events after one


def kept_bank2_case(folder, name, reference, plan, seed):
    """Each restart of `plan` moves bank 3 and the left links d bits later and puts bank 2's
    nine headers the listed numbers of bits before the new reference; between restarts bank 2
    alone restarts onto the next offsets."""
    rng = random.Random(f"{name}:{seed}")
    delays = [0] * LINKS
    for link in REFERENCE_LINKS:
        delays[link] = reference + rng.randint(0, 4)
    delays[rng.choice(REFERENCE_LINKS)] = reference
    for link in LEFT_LINKS:
        delays[link] = reference + rng.choice((17, 18))
    for link, early in zip(BANK_2, plan[0][1]):
        delays[link] = reference + plan[0][0] - early

    base = reference
    current = list(delays)
    faults = []
    for index, (move, _) in enumerate(plan):
        restart = KEPT_FIRST + KEPT_EVERY * index
        step = min((move, move - 192), key=lambda bits: abs(base + bits - 96))
        base += step
        for link in range(LINKS):
            if link not in BANK_2:
                current[link] += step
            elif step != move:
                current[link] -= 192
            else:
                continue
            faults.append(Fault(restart, link, "delay", value=current[link]))
        if index + 1 < len(plan):
            for link, early in zip(BANK_2, plan[index + 1][1]):
                current[link] = base + plan[index + 1][0] - early
                faults.append(Fault(restart + KEPT_REALIGN, link, "delay", value=current[link]))
    events = KEPT_FIRST + KEPT_EVERY * (len(plan) - 1) + 40
    run = build_run(name, seed, rng, events, typical_grid, delays=delays, faults=faults)

    # Every restart is taken as planned, with bank 2 good around its decision
    inputs = link_inputs(run)
    moves = [(item.event, item.move) for item in inputs if item.move is not None]
    if [move for _, move in moves] != [move for move, _ in plan]:
        raise RuntimeError(f"{name}: moves {moves} for plan {plan}")
    for event, _ in moves:
        if any(inputs[at].reasons[link] != "good" for at in (event - 1, event + 1) for link in BANK_2):
            raise RuntimeError(f"{name}: bank 2 not good around the decision on event {event}")
    write_case(run, folder, ORIGIN)


def kept_bank2_sweep(build, wanted):
    """Three restarts of 68 to 77 bits to a case, bank 2 over 60 to 63 and 67 to 77 bits early,
    each case at references 40 to 43 and two seeds."""
    cases = os.path.join(build, "cases")
    rng = random.Random("bank 2 kept")
    spread = []
    planned = []
    for reference in range(40, 44):
        plan = []
        for _ in range(3):
            if len(spread) < len(BANK_2):
                values = [*range(60, 64), *range(67, 78)]
                rng.shuffle(values)
                spread += values
            plan.append((rng.randint(68, 77), tuple(spread[:len(BANK_2)])))
            spread = spread[len(BANK_2):]
        planned.append((f"bank2_kept_at_{reference}", reference, tuple(plan)))

    runs = []
    for index, (name, _, _) in enumerate(planned):
        folder = os.path.join(cases, name)
        for seed in (301 + 2 * index, 302 + 2 * index):
            runs.append((f"{name}_seed_{seed}", "pass", folder, [f"+SEED={seed}", f"+ECP5_SEED={seed}"]))
    runs = [run for run in runs if wanted(run[0])]
    needed = {run[2] for run in runs}
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(kept_bank2_case, os.path.join(cases, name), name, reference, plan, 1)
                for name, reference, plan in planned if os.path.join(cases, name) in needed]
        for job in jobs:
            job.result()
    return runs


def cleared_offsets_sweep(build, wanted):
    """Restarts with the offsets cleared before each: every move from 82 to 88 bits later and
    from 76 to 96 bits earlier, two to a case with one of 92 to 95 bits later among them, each
    case at references 40 to 43 and two seeds."""
    cases = os.path.join(build, "cases")
    others = [move for move in CLEARED_LATER if move < 89] + list(range(-76, -97, -1))
    latest = [move for move in CLEARED_LATER if move > 91]
    planned = []
    for reference in range(40, 44):
        for index in range(len(others) // 2):
            moves = [others[index], others[index + len(others) // 2]]
            moves.insert(index % 3, latest[(index + reference) % len(latest)])
            name = "cleared_" + "_".join(f"{'later' if move > 0 else 'earlier'}_{abs(move)}" for move in moves)
            planned.append((f"{name}_at_{reference}", tuple(moves), reference))

    seeds = {name: range(201 + 2 * index, 203 + 2 * index) for index, (name, _, _) in enumerate(planned)}
    planned = [entry for entry in planned if any(wanted(f"{entry[0]}_seed_{seed}") for seed in seeds[entry[0]])]
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = {name: pool.submit(cleared_offsets_case, os.path.join(cases, name), name, moves, reference, 1)
                for name, moves, reference in planned}
        made = {name: job.result() for name, job in jobs.items()}

    runs = []
    for name, _, _ in planned:
        folder = os.path.join(cases, name)
        for seed in seeds[name]:
            if wanted(f"{name}_seed_{seed}"):
                plusargs = cleared_offsets_plusargs(folder, *made[name], seed)
                runs.append((f"{name}_seed_{seed}", "pass", folder, plusargs))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the cases and the run list of the top-level testbench.")
    parser.add_argument("mode", choices=("short", "full", "sweep"))
    parser.add_argument("--build", required=True, help="build folder of the testbench")
    parser.add_argument("--events", type=int, default=2000, help="events of each full-length case")
    parser.add_argument("--only", nargs="+", metavar="RUN", help="list only these runs, all by default")
    arguments = parser.parse_args()

    def wanted(name):
        return not arguments.only or name in arguments.only

    os.makedirs(arguments.build, exist_ok=True)
    if arguments.mode == "short":
        runs = short_runs(arguments.build, wanted)
    elif arguments.mode == "sweep":
        runs = sweep_runs(arguments.build, wanted)
    else:
        runs = full_runs(arguments.build, arguments.events, wanted)
    if arguments.only:
        unknown = sorted(set(arguments.only) - {name for name, _, _, _ in runs})
        if unknown:
            print(f"not in the {arguments.mode} run list: {', '.join(unknown)}")
            return 1
    if not runs:
        print(f"no cases under {CASES}")
        return 1
    # A plusarg's first match wins, so the run's own plusargs go before the common ones
    with open(os.path.join(arguments.build, "runs.txt"), "w") as handle:
        for name, expect, folder, plusargs in runs:
            handle.write(" ".join([name, expect, folder] + plusargs + COMMON) + "\n")
    print(f"{len(runs)} runs listed in {os.path.join(arguments.build, 'runs.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
