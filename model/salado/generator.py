import random
from dataclasses import dataclass, field

from . import links as link_layer
from .algorithm import process_event, pileup, find_seeds
from .links import Fault, LinkLayer, REFERENCE_LINKS
from .params import Params

SIDES, RINGS, COLUMNS, LINKS = 2, 6, 36, 36
WARM_UP = 27  # first event compared after the first acquisition
BANK_6_LINKS = tuple(range(9, 18))


@dataclass
class Run:
    name: str
    seed: int
    event_numbers: list          # [link][event]
    towers: list                 # [link][event] -> [side][ring] words
    delays: list                 # [link], bits
    faults: list = field(default_factory=list)
    params: Params = field(default_factory=Params)
    guard_decisions: dict = field(default_factory=dict)   # left-side link -> accepted in a guard band

    @property
    def events(self):
        return len(self.event_numbers[0])

    def sent_events(self):
        return [list(zip(self.event_numbers[link], self.towers[link])) for link in range(LINKS)]


# TOWER PATTERNS

def empty_grid():
    return [[[0] * COLUMNS for _ in range(RINGS)] for _ in range(SIDES)]


def add_noise(rng, grid, level, occupancy=0.6):
    draw = rng.random
    scale = (level + 1) / occupancy
    for side in grid:
        for row in side:
            for column in range(COLUMNS):
                value = draw()
                if value < occupancy:
                    row[column] = min(row[column] + int(value * scale), 0xFFF)


def add_jet(rng, grid, side, column, ring, energy, spread=0.25):
    grid[side][ring][column] = min(grid[side][ring][column] + energy, 0xFFF)
    for dc in range(-2, 3):
        for dr in range(-2, 3):
            if (dc, dr) == (0, 0) or not 0 <= ring + dr < RINGS:
                continue
            share = spread / (abs(dc) + abs(dr)) ** 1.5
            deposit = int(energy * share * rng.uniform(0.3, 1.0))
            target = grid[side][ring + dr]
            position = (column + dc) % COLUMNS
            target[position] = min(target[position] + deposit, 0xFFF)


def typical_grid(rng):
    grid = empty_grid()
    add_noise(rng, grid, 6)
    for side in range(SIDES):
        for _ in range(rng.randrange(0, 6)):
            add_jet(rng, grid, side, rng.randrange(COLUMNS), rng.randrange(RINGS), rng.randrange(20, 400))
    return grid


def dense_pileup_grid(rng):
    grid = empty_grid()
    for side in range(SIDES):
        for ring in range(RINGS):
            level = rng.randrange(10, 60) + 10 * ring
            for column in range(COLUMNS):
                grid[side][ring][column] = rng.randrange(level)
    for side in range(SIDES):
        for _ in range(rng.randrange(2, 8)):
            add_jet(rng, grid, side, rng.randrange(COLUMNS), rng.randrange(RINGS), rng.randrange(50, 500), 0.3)
    return grid


def overlapping_grid(rng):
    grid = empty_grid()
    add_noise(rng, grid, 4)
    for side in range(SIDES):
        for _ in range(rng.randrange(1, 4)):
            column, ring = rng.randrange(COLUMNS), rng.randrange(RINGS)
            energy = rng.randrange(60, 450)
            add_jet(rng, grid, side, column, ring, energy, 0.45)
            for _ in range(rng.randrange(1, 4)):
                dc = rng.choice([-4, -3, 3, 4, rng.randrange(-4, 5)])
                dr = rng.randrange(-4, 5) if abs(dc) >= 3 else rng.choice([-4, -3, 3, 4])
                column2, ring2 = (column + dc) % COLUMNS, min(max(ring + dr, 0), RINGS - 1)
                add_jet(rng, grid, side, column2, ring2, rng.randrange(40, 450), 0.45)
    return grid


def tied_grid(rng):
    grid = empty_grid()
    for side in range(SIDES):
        ring = rng.randrange(RINGS)
        energy = rng.randrange(20, 500)
        choice = rng.randrange(5)
        if choice == 0:
            column = rng.randrange(COLUMNS)
            grid[side][ring][column] = energy
            grid[side][ring][(column + 1) % COLUMNS] = energy
        elif choice == 1:
            grid[side][ring][35] = energy
            grid[side][ring][0] = energy
        elif choice == 2 and ring < RINGS - 1:
            column = rng.randrange(COLUMNS)
            grid[side][ring][column] = energy
            grid[side][ring + 1][column] = energy
        else:
            # identical clusters give equal window sums and equal jet Et
            columns = rng.sample(range(0, COLUMNS, 6), rng.randrange(2, 5))
            halo = [rng.randrange(energy // 4 + 1) for _ in range(4)]
            for column in columns:
                grid[side][ring][column] = energy
                grid[side][ring][(column + 1) % COLUMNS] = halo[0]
                grid[side][ring][(column - 1) % COLUMNS] = halo[1]
                grid[side][ring][(column + 2) % COLUMNS] = halo[2]
                grid[side][ring][(column - 2) % COLUMNS] = halo[3]
        if rng.random() < 0.5:
            add_jet(rng, grid, side, rng.randrange(COLUMNS), rng.randrange(RINGS), energy, 0.2)
    return grid


def saturated_grid(rng):
    grid = typical_grid(rng)
    for side in range(SIDES):
        for _ in range(rng.randrange(1, 6)):
            column, ring = rng.randrange(COLUMNS), rng.randrange(RINGS)
            add_jet(rng, grid, side, column, ring, rng.randrange(0x300, 0x1000), 0.8)
            grid[side][ring][column] = rng.randrange(0x3FF, 0x1000)
    if rng.random() < 0.2:
        for side in grid:
            for row in side:
                for column in range(COLUMNS):
                    row[column] = 0xFFF
    return grid


def wrap_grid(rng):
    grid = empty_grid()
    add_noise(rng, grid, 3)
    for side in range(SIDES):
        for _ in range(rng.randrange(1, 3)):
            column = rng.choice([34, 35, 0, 1])
            add_jet(rng, grid, side, column, rng.randrange(RINGS), rng.randrange(30, 450), 0.4)
        if rng.random() < 0.4:
            ring = rng.randrange(RINGS)
            energy = rng.randrange(30, 600)
            grid[side][ring][35] = max(grid[side][ring][35], energy)
            grid[side][ring][0] = grid[side][ring][35]
    return grid


def max_occupancy_grid(rng):
    while True:
        grid = empty_grid()
        phase = rng.randrange(3)
        rings = (rng.randrange(3),)
        rings = (rings[0], rings[0] + 3)
        for side in range(SIDES):
            for ring in rings:
                for column in range(phase, COLUMNS, 3):
                    grid[side][ring][column] = rng.randrange(350, 1024)
            for column in range(COLUMNS):
                for ring in range(RINGS):
                    if grid[side][ring][column] == 0 and rng.random() < 0.5:
                        grid[side][ring][column] = rng.randrange(0, 60)
        corrected, _ = pileup(grid, Params.default())
        if all(len(find_seeds(corrected[side], 1)) == 24 for side in range(SIDES)):
            return grid


def empty_event(rng):
    return empty_grid()


PATTERNS = {
    "typical": typical_grid,
    "dense_pileup": dense_pileup_grid,
    "overlapping_jets": overlapping_grid,
    "tied_jets": tied_grid,
    "saturated": saturated_grid,
    "wrap_seeds": wrap_grid,
    "max_occupancy": max_occupancy_grid,
    "empty": empty_event,
}


# RUN BUILDING

def default_delays(rng, early=-10, late=22):
    base = rng.randrange(30, 90)
    delays = [base + rng.randint(early, late) for _ in range(LINKS)]
    for link in REFERENCE_LINKS:
        delays[link] = base + rng.randint(0, late)
    delays[rng.choice(REFERENCE_LINKS)] = base
    return delays


def build_run(name, seed, rng, events, pattern, numbers=None, delays=None, faults=None, params=None):
    if numbers is None:
        start = rng.randrange(4096)
        numbers = [(start + event) % 4096 for event in range(events)]
    grids = [pattern(rng) for _ in range(events)]
    towers = [[[[grids[event][side][ring][link] for ring in range(RINGS)] for side in range(SIDES)]
               for event in range(events)] for link in range(LINKS)]
    run = Run(name=name, seed=seed, event_numbers=[list(numbers) for _ in range(LINKS)], towers=towers,
              delays=delays if delays is not None else default_delays(rng), faults=faults or [],
              params=params or Params.default())
    remove_false_idles(run)
    return run


def remove_false_idles(run, attempts=100):
    """Change a tower word wherever data copies the idle pattern, so Search only finds true idles."""
    for link in range(LINKS):
        faults = [fault for fault in run.faults if fault.link == link and fault.kind != "mask"]
        for _ in range(attempts):
            genuine = []
            stream = link_layer.link_stream(list(zip(run.event_numbers[link], run.towers[link])), faults,
                                            run.delays[link], idle_starts=genuine)
            genuine = set(genuine)
            false = []
            position = stream.find(link_layer.PATTERN)
            while position >= 0:
                if position not in genuine:
                    false.append(position)
                position = stream.find(link_layer.PATTERN, position + 1)
            if not false:
                break
            for position in false:
                event, offset = divmod(position - run.delays[link], 192)
                word = offset // 12
                if word >= 14:
                    event, word = event + 1, 1
                event = min(max(event, 0), run.events - 1)
                word = min(max(word, 1), 12) - 1
                run.towers[link][event][word // 6][word % 6] ^= 1
        else:
            raise RuntimeError(f"link {link}: false idle pattern persists")


def physics_scenario(pattern_name, params_hook=None):
    def scenario(rng, events):
        params = Params.default()
        if params_hook:
            params_hook(rng, params)
        return build_run(pattern_name, 0, rng, events, PATTERNS[pattern_name], params=params)
    return scenario


def _saturating_calibration(rng, params):
    params.calibration = [[rng.choice([4096, 6144, 12000, 0xFFFF]) for _ in range(RINGS)] for _ in range(SIDES)]


BLOCK = 80


def _blocks(events, size=BLOCK):
    """Fault blocks after the warm-up, so that long runs repeat the pattern."""
    blocks = [(first, min(first + size, events)) for first in range(WARM_UP + 1, events, size)]
    blocks = [block for index, block in enumerate(blocks) if index == 0 or block[1] - block[0] >= size // 2]
    return blocks or [(WARM_UP + 1, max(events, WARM_UP + 2))]


def _span(rng, low, high):
    return low if high <= low else rng.randrange(low, high)


def _fault_run(name, blocks, size=BLOCK, **options):
    def scenario(rng, events):
        faults = []
        for first, last in _blocks(events, size):
            faults += blocks(rng, first, last)
        return build_run(name, 0, rng, events, typical_grid, faults=faults, **options)
    return scenario


# FAULT SCENARIOS

def _crc_block(rng, first, last):
    return [Fault(_span(rng, first, last - 2), link, "crc", word=rng.randrange(1, 14), bit=rng.randrange(12))
            for link in rng.sample(range(LINKS), 10)]


def _idle_block(rng, first, last):
    others = [link for link in range(LINKS) if link not in REFERENCE_LINKS]
    links = [rng.choice(REFERENCE_LINKS)] + rng.sample(others, 3)
    return [Fault(_span(rng, first, last - 25), link, "idle", word=rng.choice([14, 15]), bit=rng.randrange(12))
            for link in links]


def _header_block(rng, first, last):
    return [Fault(_span(rng, first, last - 2), rng.randrange(LINKS), "header", bit=rng.randrange(12))
            for _ in range(8)]


def bit_slip(rng, events):
    delays = default_delays(rng, late=21)
    slips = [0] * LINKS
    moved = []
    faults = []
    for first, last in _blocks(events):
        # every slip moves its link one bit later, so the previous block's links are moved back first
        for link in moved:
            faults.append(Fault(_span(rng, first, first + 10), link, "delay", value=delays[link] - slips[link]))
        moved = rng.sample(range(LINKS), 5)
        for word, link in zip((0, 2, 7, 13, 15), moved):
            faults.append(Fault(_span(rng, first + 30, last - 25), link, "slip", word=word, bit=rng.randrange(12)))
            slips[link] += 1
    return build_run("bit_slip", 0, rng, events, typical_grid, delays=delays, faults=faults)


def _dead_block(rng, first, last):
    links = rng.sample([link for link in range(LINKS) if link not in REFERENCE_LINKS], 4)
    faults = [Fault(_span(rng, first, last - 30), link, "dead", length=length, value=rng.randrange(2))
              for length, link in zip((1, 3, 10), links)]
    faults.append(Fault(_span(rng, first, last - 30), rng.choice(REFERENCE_LINKS), "dead", length=2))
    return faults


def outside_window(rng, events):
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    others = [link for link in range(LINKS) if link not in REFERENCE_LINKS]
    late, early = rng.sample(others, 2)
    delays[late] = reference + rng.randrange(35, 80)
    delays[early] = reference - rng.randrange(23, 30)
    faults = []
    for first, last in _blocks(events):
        movers = [rng.choice([link for link in others if link not in (late, early)]),
                  rng.choice([link for link in REFERENCE_LINKS if delays[link] != reference])]
        for link in movers:
            start = _span(rng, first, last - 60)
            faults.append(Fault(start, link, "delay", value=reference + rng.randrange(35, 70)))
            faults.append(Fault(start + 25, link, "delay", value=delays[link]))
    return build_run("outside_window", 0, rng, events, typical_grid, delays=delays, faults=faults)


def _number_block(rng, first, last):
    faults = []
    chosen = sorted(rng.sample(range(first, max(last - 2, first + 6)), 6))
    for event in chosen[:4]:
        for link in rng.sample(range(LINKS), rng.randrange(1, 4)):
            faults.append(Fault(event, link, "number", value=rng.randrange(4096)))
    value = rng.randrange(4096)
    for link in rng.sample(range(LINKS), 18):
        faults.append(Fault(chosen[4], link, "number", value=value))
    for link in rng.sample(range(LINKS), 17):
        faults.append(Fault(chosen[5], link, "number", value=value))
    return faults


def _persistent_block(rng, first, last):
    links = rng.sample(range(LINKS), 3)
    start = _span(rng, first, last - 45)
    faults = []
    # four failures within 16 frames, three within 16, four spread over 17
    for link, offsets in zip(links, ((0, 4, 9, 15), (0, 7, 15), (0, 5, 11, 16))):
        for offset in offsets:
            faults.append(Fault(start + offset, link, "crc", word=rng.randrange(1, 13), bit=rng.randrange(12)))
    return faults


def _stepped(name, step):
    def scenario(rng, events):
        start = (4096 - step * (events // 2) + rng.randrange(-3, 4)) % 4096
        numbers = [(start + step * event) % 4096 for event in range(events)]
        return build_run(name, 0, rng, events, typical_grid, numbers=numbers)
    return scenario


SHIFT_BLOCK = 60


def _shift_all(rng, events, shift, jump_numbers, name):
    """Move every link by the same number of bits, back and forth, once per block."""
    if jump_numbers:
        # Left-side headers stay clear of the band in which the second event after the restart
        # may be judged against either reference
        delays = default_delays(rng)
        reference = min(delays[link] for link in REFERENCE_LINKS)
        allowed = [*range(-10, link_layer.LEFT_OLD_BEFORE), *range(link_layer.LEFT_NEW_FROM, 23)]
        for link in link_layer.LEFT_LINKS:
            if link_layer.LEFT_OLD_BEFORE <= delays[link] - reference < link_layer.LEFT_NEW_FROM:
                delays[link] = reference + rng.choice(allowed)
    else:
        delays = default_delays(rng, early=-10 + abs(shift), late=22 - abs(shift))
    current = list(delays)
    faults = []
    jumps = []
    for index, (first, last) in enumerate(_blocks(events, SHIFT_BLOCK)):
        at = _span(rng, first, first + 5)
        step = shift if index % 2 == 0 else -shift
        current = [delay + step for delay in current]
        faults += [Fault(at, link, "delay", value=current[link]) for link in range(LINKS)]
        jumps.append((at, rng.randrange(4096) if jump_numbers else 0))
    start = rng.randrange(4096)
    numbers = []
    for event in range(events):
        offset = sum(jump for at, jump in jumps if event >= at)
        numbers.append((start + event + offset) % 4096)
    return build_run(name, 0, rng, events, typical_grid, numbers=numbers, delays=delays, faults=faults)


def upstream_jump(rng, events):
    return _shift_all(rng, events, rng.choice([-1, 1]) * rng.randrange(45, 70), True, "upstream_jump")


def common_shift(rng, events):
    return _shift_all(rng, events, rng.choice([-6, -3, -1, 1, 2, 5]), False, "common_shift")


def stuck_link(rng, events):
    """One bank 6 and one bank 3 link held at opposite levels through most of the run, then released."""
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    links = [rng.choice(BANK_6_LINKS), next(link for link in REFERENCE_LINKS if delays[link] == reference)]
    values = rng.sample((0, 1), 2)

    # Both links are good again in the last `tail` events, which holds them for 10,000 frames in 10,100 events
    first = WARM_UP + 1
    tail = 8 if events < 400 else 52
    length = max(events - tail - (first + 1) - (link_layer.ALIGNMENT_FRAMES + 1), 1)
    faults = [Fault(first + index, link, "dead", length=length, value=value)
              for index, (link, value) in enumerate(zip(links, values))]
    return build_run("stuck_link", 0, rng, events, typical_grid, delays=delays, faults=faults)


BANK_2_LINKS = tuple(range(27, 36))


def eye_drift(rng, events):
    """A bank 6 and a bank 2 link each drift one bit later and back while Locked.

    The phase at the pins moves by a whole bit over words 2 to 11 of one frame, so the sample
    crosses one bit edge inside that frame, after about half a bit, and ends where it started
    in its bit. The receiver then sees a repeated or lost bit (Fault kind drift, word 6).
    """
    delays = default_delays(rng)
    reference = min(delays[link] for link in REFERENCE_LINKS)
    movers = [rng.choice([link for link in bank if -9 <= delays[link] - reference <= 20])
              for bank in (BANK_6_LINKS, BANK_2_LINKS)]
    faults = []
    for first, last in _blocks(events):
        for offset, link, value in ((2, movers[0], 1), (8, movers[1], -1), (40, movers[0], -1), (46, movers[1], 1)):
            if first + offset + link_layer.ALIGNMENT_FRAMES + 2 < last:
                faults.append(Fault(first + offset, link, "drift", word=6, bit=5, value=value))
    return build_run("eye_drift", 0, rng, events, typical_grid, delays=delays, faults=faults)


def masked_links(rng, events):
    params = Params.default()
    masked = rng.sample(range(LINKS), 3) + [rng.choice(REFERENCE_LINKS)]
    for link in masked:
        params.link_mask |= 1 << link
    return build_run("masked_links", 0, rng, events, typical_grid, params=params)


SCENARIOS = {
    "typical": physics_scenario("typical"),
    "dense_pileup": physics_scenario("dense_pileup"),
    "overlapping_jets": physics_scenario("overlapping_jets"),
    "tied_jets": physics_scenario("tied_jets"),
    "saturated": physics_scenario("saturated", _saturating_calibration),
    "wrap_seeds": physics_scenario("wrap_seeds"),
    "max_occupancy": physics_scenario("max_occupancy"),
    "empty": physics_scenario("empty"),
    "random_params": lambda rng, events: build_run("random_params", 0, rng, events, dense_pileup_grid,
                                                   params=Params.random(rng)),
    "crc_only": _fault_run("crc_only", _crc_block),
    "idle_loss": _fault_run("idle_loss", _idle_block),
    "header_flip": _fault_run("header_flip", _header_block),
    "bit_slip": bit_slip,
    "dead_link": _fault_run("dead_link", _dead_block),
    "outside_window": outside_window,
    "number_disagree": _fault_run("number_disagree", _number_block),
    "step_1_wrap": _stepped("step_1_wrap", 1),
    "step_16_wrap": _stepped("step_16_wrap", 16),
    "upstream_jump": upstream_jump,
    "persistent_crc": _fault_run("persistent_crc", _persistent_block),
    "common_shift": common_shift,
    "masked_links": masked_links,
    "stuck_link": stuck_link,
    "eye_drift": eye_drift,
}


def make_run(name, seed, events):
    rng = random.Random(f"{name}:{seed}")
    run = SCENARIOS[name](rng, events)
    run.name, run.seed = name, seed
    return run


# SIMULATION

def link_inputs(run):
    return LinkLayer(run.params, run.guard_decisions).run(run.sent_events(), run.faults, run.delays)


def guard_band_headers(inputs, decided=()):
    """Locked headers whose window decision the design does not guarantee, as (event, link, offset).

    The right-side links are judged exactly, and a left-side link in `decided` has its decision
    given with the run.
    """
    found = []
    for item in inputs:
        found += [(item.event, link, offset) for link, offset in item.switch_band]
        if not item.headers:
            continue
        for link in link_layer.LEFT_LINKS:
            offset = item.headers[link]
            if offset is not None and link not in decided and link_layer.in_guard_band(offset):
                found.append((item.event, link, offset))
    return found


def undecided_moves(inputs):
    """Re-acquisitions whose first event at the new reference the design's grid bit decides, as (event, bits)."""
    low = link_layer.LATE_MOVE - link_layer.GRID_BITS
    return [(item.event, item.move) for item in inputs
            if item.move is not None and low < item.move < link_layer.LATE_MOVE]


def simulate(run, inputs=None):
    if inputs is None:
        inputs = link_inputs(run)
    results = []
    for item in inputs:
        if not item.acquired:
            results.append(None)
            continue
        result = process_event(item.raw, item.event_number, item.link_flags, run.params)
        result.event = item.event
        result.care = item.care
        result.output_start_bit = item.reference + link_layer.LATENCY_BITS
        result.reasons = item.reasons
        results.append(result)
    return results
