#!/usr/bin/env python3
import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dogpf_model import (Block, Particle, SLOTS, LANES, PARTICLE_BEATS, ROWS_BY_CELLS,
                         PREDICT_RESET, SEED_RESET, ceilpos, resampled_particles)

# TILE GEOMETRY
CELLS = 32
ROWS = ROWS_BY_CELLS[CELLS]
COLS = CELLS // ROWS
X_RANGE = 256 * COLS
Y_RANGE = 256 * ROWS
HALF = CELLS // 2
LAST_QUARTER = CELLS - CELLS // 4
HEAVY_CELL = CELLS * 5 // 8
BACK_BEAT = 192

# Per-tile stimulus flags, read by the testbench
IN_GAPS = 1 << 0           # random in_valid gaps
RS_STALLS = 1 << 1         # random rs_ready low
OC_STALLS = 1 << 2         # random oc_ready low
RS_BOUNDARY = 1 << 3       # rs_ready toggled around the tile's first and last beats
IN_BOUNDARY = 1 << 4       # in_valid gaps at the header and the first particle beat
PARTICLE_GAP = 1 << 5      # one idle cycle before the first particle beat
OC_HOLD = 1 << 6           # oc_ready low from 8 cycles after the tile's last input beat
HOLD_END_SHIFT = 16        # last cycle of that hold in bits 31:16, 300 when 0
RANDOM_TRAFFIC = IN_GAPS | RS_STALLS | OC_STALLS

# Tile kinds, printed by the testbench
KINDS = {
    "random": 0,
    "dr1_low_light": 1,
    "dr1_high_light": 2,
    "dr1_last_quarter": 3,
    "dr1_heavy_cell": 4,
    "dr2_forced_conflicts": 5,
    "dr2_full_rate": 6,
    "dr3_low_cells": 7,
    "dr4_boundary": 8,
    "dr5_one_cell": 9,
    "dr5_all_leave": 10,
    "dr5_zero_weight": 11,
    "dr5_zero_likelihood": 12,
    "dr5_w700": 13,
    "dr5_w2047": 14,
    "dr5_largest": 15,
    "single_particle": 16,
    "identity": 17,
    "sorted_halves": 18,
    "bank_pileup": 19,
    "frame": 20,
    "r1_back_sorted": 21,
    "r1_back_shuffled": 22,
    "r2_oc_hold": 23,
    "r5_likelihood_8": 24,
    "r5_feedback": 25,
    "spread_pileup": 26,
    "r5_truncation": 27,
}

HEADER_WORDS = 8
SEGMENT_WORDS = 8
TILE_WORDS = 4
WRITE_REGISTERS = 1

NOISE_OFF = PREDICT_RESET & ~(1 << 16)
FIELDS_BUT_WEIGHT = (1 << 48) - 1
FEEDBACK_PREDICT = 0x0001_4380
FEEDBACK_FRAMES = 12


# DETERMINISTIC RANDOM SOURCE

class Rand:
    """splitmix64, so the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & ((1 << 64) - 1)

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & ((1 << 64) - 1)
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, probability):
        return self.below(1 << 20) < probability * (1 << 20)


# PARTICLE BUILDERS

def cell_position(rng, cell, margin=0):
    column = cell % COLS
    row = cell // COLS
    x = column * 256 + rng.between(margin, 255 - margin)
    y = row * 256 + rng.between(margin, 255 - margin)
    return x, y


def random_particle(rng, weight=None, speed=64, outside=0.0):
    if rng.chance(outside):
        x = rng.below(4096)
        y = rng.between(Y_RANGE + 128, 4095)
        if X_RANGE + 128 <= 4095 and rng.chance(0.5):
            x, y = rng.between(X_RANGE + 128, 4095), rng.below(4096)
    else:
        x = rng.below(X_RANGE)
        y = rng.below(Y_RANGE)
    return Particle(x, y, rng.between(-speed, speed), rng.between(-speed, speed),
                    rng.below(65536) if weight is None else weight)


def random_likelihoods(rng, low=0, high=0xFFFF):
    return [rng.between(low, high) for _ in range(CELLS)]


def predict_noiseless(particle, predict):
    dt = predict & 0xFF
    x = particle.x + ((particle.vx * dt) >> 7)
    y = particle.y + ((particle.vy * dt) >> 7)
    if 0 <= x < X_RANGE and 0 <= y < Y_RANGE:
        return (y >> 8) * COLS + (x >> 8)
    return None


def weight_for(target, likelihood):
    """Smallest input weight whose update by the likelihood gives the target."""
    weight = -(-target * 4096 // likelihood)
    assert weight <= 0xFFFF and (weight * likelihood) >> 12 == target
    return weight


def still_particle_in_cell(rng, cell, weight, margin=0):
    x, y = cell_position(rng, cell, margin)
    return Particle(x, y, 0, 0, weight)


def moving_particle_in_cell(rng, cell, weight, predict):
    """A particle that, without noise, is predicted into the given cell."""
    while True:
        particle = Particle(0, 0, rng.between(-96, 96), rng.between(-96, 96), weight)
        dt = predict & 0xFF
        target_x, target_y = cell_position(rng, cell)
        particle.x = target_x - ((particle.vx * dt) >> 7)
        particle.y = target_y - ((particle.vy * dt) >> 7)
        if 0 <= particle.x < 4096 and 0 <= particle.y < 4096:
            assert predict_noiseless(particle, predict) == cell
            return particle


# CONFLICT-FREE ORDER

def conflict_free_order(block, likelihoods, particles):
    """Reorder a noiseless tile so that no scatter beat sends two particles to one bank.

    The sorted order only fixes the order inside each cell, so beats are filled
    greedily from the heads of the cells, with the bank of each particle's first
    tooth taken from the model's comb offset for the next tile.
    """
    settings = block.predict
    assert not (settings >> 16) & 1
    by_cell = [[] for _ in range(CELLS)]
    for particle in particles:
        cell = predict_noiseless(particle, settings)
        assert cell is not None
        by_cell[cell].append(particle)

    def updated(particle, cell):
        return min(0xFFFF, (particle.w * likelihoods[cell]) >> 12)

    total = sum(updated(p, c) for c in range(CELLS) for p in by_cell[c])
    offset = block.next_offset(total)

    # bank of each particle's first tooth, or None when it holds none
    banks = [[] for _ in range(CELLS)]
    cumulative = 0
    remaining = [0] * LANES
    for cell in range(CELLS):
        for particle in by_cell[cell]:
            weight = updated(particle, cell)
            first = ceilpos(1024 * cumulative - offset, total)
            cumulative += weight
            after = ceilpos(1024 * cumulative - offset, total)
            bank = first % LANES if total and after > first else None
            banks[cell].append(bank)
            if bank is not None:
                remaining[bank] += 1

    heads = [0] * CELLS
    order = []
    for _ in range(PARTICLE_BEATS):
        used = set()
        beat = []
        # written particles first, most loaded bank first
        while len(beat) < LANES:
            best = None
            for cell in range(CELLS):
                if heads[cell] == len(by_cell[cell]):
                    continue
                bank = banks[cell][heads[cell]]
                if bank is None or bank in used:
                    continue
                if best is None or remaining[bank] > remaining[banks[best][heads[best]]]:
                    best = cell
            if best is None:
                break
            bank = banks[best][heads[best]]
            used.add(bank)
            remaining[bank] -= 1
            beat.append(by_cell[best][heads[best]])
            heads[best] += 1
        # then particles without a tooth, from the fullest cell
        while len(beat) < LANES:
            best = None
            for cell in range(CELLS):
                if heads[cell] == len(by_cell[cell]) or banks[cell][heads[cell]] is not None:
                    continue
                if best is None or (len(by_cell[cell]) - heads[cell]
                                    > len(by_cell[best]) - heads[best]):
                    best = cell
            if best is None:
                raise RuntimeError("no conflict-free order found")
            beat.append(by_cell[best][heads[best]])
            heads[best] += 1
        order.extend(beat)
    assert len(order) == SLOTS
    return order


# INDEPENDENT CHECK

def walked_comb(block_before, likelihoods, particles, result):
    """Systematic resampling by walking the comb over the sorted tile.

    The slots come back without their weight field. The testbench holds the
    packer's weight against W on every tile, so it is left out here.
    """
    block = copy.deepcopy(block_before)
    arrivals = []
    for index, particle in enumerate(particles):
        arrivals.append(block.predict_particle(index % LANES, particle, likelihoods))
    order = sorted((a for a in arrivals if a.cell is not None), key=lambda a: a.cell)
    total = sum(a.weight for a in order)
    assert total == result.total_weight
    if total == 0:
        return [0] * SLOTS
    slots = []
    position = 0
    upper = order[0].weight
    for tooth in range(SLOTS):
        point = tooth * total + result.offset
        while 1024 * upper <= point:
            position += 1
            upper += order[position].weight
        word = order[position].word
        slots.append(word & FIELDS_BUT_WEIGHT)
    return slots


def teeth(result):
    """First tooth and number of teeth of every particle, in input order."""
    total = result.total_weight
    running = [0] * CELLS
    for arrival in result.arrivals:
        if arrival.cell is not None:
            running[arrival.cell] += arrival.weight
    before = 0
    for cell in range(CELLS):
        running[cell], before = before, before + running[cell]
    found = []
    for arrival in result.arrivals:
        if arrival.cell is None or total == 0:
            found.append((0, 0))
            continue
        running[arrival.cell] += arrival.weight
        cumulative = running[arrival.cell]
        first = ceilpos(1024 * (cumulative - arrival.weight) - result.offset, total)
        after = ceilpos(1024 * cumulative - result.offset, total)
        found.append((first, after - first))
    return found


def assert_back_pileup(result):
    """Every particle of beats 192 to 255 holds four teeth starting at a multiple of 4."""
    first_weighted = BACK_BEAT * LANES
    for index, (first, count) in enumerate(teeth(result)):
        if index < first_weighted:
            assert count == 0
        else:
            assert count == 4 and first % LANES == 0


# CASE WRITER

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.block = Block(CELLS)
        self.segments = []
        self.tiles = []
        self.in_beats = []
        self.rs_beats = []
        self.oc_beats = []

    def segment(self, predict=PREDICT_RESET, seed=SEED_RESET, write=True):
        if write:
            self.block.write_predict(predict)
            self.block.write_seed(seed)
        self.block.clear_conflicts()
        self.segments.append({"predict": self.block.predict, "seed": self.block.seed,
                              "flags": WRITE_REGISTERS if write else 0,
                              "first": len(self.tiles), "tiles": 0, "conflicts": 0})

    def tile(self, likelihoods, particles, kind="random", flags=0):
        before = copy.deepcopy(self.block)
        result = self.block.run_tile(likelihoods, particles)
        beats = []
        for beat in result.rs_beats:
            for lane in range(LANES):
                beats.append((beat >> (64 * lane)) & ((1 << 64) - 1))
        assert [beat & FIELDS_BUT_WEIGHT for beat in beats] \
            == walked_comb(before, likelihoods, particles, result)
        assert len({beat >> 48 for beat in beats}) == 1

        segment = self.segments[-1]
        segment["tiles"] += 1
        segment["conflicts"] = self.block.conflicts
        self.tiles.append({"flags": flags, "kind": KINDS[kind],
                           "weight": result.total_weight,
                           "conflicts": result.conflicts})
        self.in_beats += result.in_beats
        self.rs_beats += result.rs_beats
        self.oc_beats += result.oc_beats
        return result

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        banner = "// generated by model/gen_cases.py (%s), do not edit\n" % self.description

        def dump(filename, words, digits):
            with open(os.path.join(folder, filename), "w") as handle:
                handle.write(banner)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        info = [len(self.tiles), len(self.segments), len(self.in_beats),
                len(self.rs_beats), len(self.oc_beats), 0, 0, 0]
        for segment in self.segments:
            info += [segment["predict"], segment["seed"], segment["flags"],
                     segment["first"], segment["tiles"], segment["conflicts"], 0, 0]
        for tile in self.tiles:
            info += [tile["flags"], tile["kind"], tile["weight"], tile["conflicts"]]

        dump("info.hex", info, 8)
        dump("in.hex", self.in_beats, 64)
        dump("rs.hex", self.rs_beats, 64)
        dump("oc.hex", self.oc_beats, 16)

    def summary(self):
        lines = ["%s: %d tiles, %d segments" % (self.name, len(self.tiles), len(self.segments))]
        for index, tile in enumerate(self.tiles):
            name = [k for k, v in KINDS.items() if v == tile["kind"]][0]
            lines.append("  tile %2d %-22s W %9d conflicts %4d flags 0x%02x"
                         % (index, name, tile["weight"], tile["conflicts"], tile["flags"]))
        return "\n".join(lines)


# SCENARIOS

def plain_tile(rng, outside=0.05):
    return random_likelihoods(rng, 0x0400, 0x3000), \
        [random_particle(rng, rng.between(0, 4000), outside=outside) for _ in range(SLOTS)]


def sorted_halves(rng, low_first, predict, spaced=False):
    """Sorted tile with likelihood 1 in one half of the cells and 3 in the other.

    Spaced, every other particle has weight 0. With the mass then 1024 a, a
    particle of either half starts one or three teeth after the one before it,
    so the sorted order is itself free of conflicts.
    """
    light = [0x1000 if (cell < HALF) == low_first else 0x3000 for cell in range(CELLS)]
    particles = []
    for cell in range(CELLS):
        for index in range(SLOTS // CELLS):
            weight = 0 if spaced and index % 2 else 1200
            particles.append(moving_particle_in_cell(rng, cell, weight, predict))
    return light, particles


def last_quarter(rng, predict):
    light = random_likelihoods(rng, 0x0800, 0x2000)
    particles = []
    for index in range(SLOTS):
        if index % 4 == 0:
            cell = LAST_QUARTER + rng.below(CELLS - LAST_QUARTER)
            particles.append(moving_particle_in_cell(rng, cell, 3000, predict))
        else:
            particles.append(moving_particle_in_cell(rng, rng.below(LAST_QUARTER), 0, predict))
    return light, particles


def heavy_cell(rng, predict):
    light = [0x1000] * CELLS
    particles = []
    for index in range(SLOTS):
        if index % 64 == 0:
            particles.append(moving_particle_in_cell(rng, HEAVY_CELL, 60000, predict))
        else:
            particles.append(moving_particle_in_cell(rng, rng.below(CELLS), 100, predict))
    return light, particles


def identity_tile(rng, predict, target):
    """Sorted by predicted cell with equal updated weights: one tooth each."""
    light = random_likelihoods(rng, 0x0400, 0x1000)
    cells = sorted(rng.below(CELLS) for _ in range(SLOTS))
    particles = [moving_particle_in_cell(rng, cell, weight_for(target, light[cell]), predict)
                 for cell in cells]
    return light, particles


def forced_conflicts(rng, heavy_particles):
    """Sorted tile in which each of the first particles holds four teeth.

    With W = 1024 a, particle i of weight 4 a has its first tooth at 4 i for any
    comb offset, so every beat of them sends four particles to one bank.
    """
    unit = 60
    particles = []
    light = [0x1000] * CELLS
    rest = SLOTS - heavy_particles
    light_particles = SLOTS - 4 * heavy_particles
    weights = [4 * unit] * heavy_particles + [unit] * light_particles
    weights += [0] * (rest - light_particles)
    for index, weight in enumerate(weights):
        cell = index * CELLS // SLOTS
        particles.append(still_particle_in_cell(rng, cell, weight))
    return light, particles


def low_cells_tail(rng):
    """Random tile whose last two beats land well inside the first half of the cells."""
    light = random_likelihoods(rng, 0x0400, 0xC000)
    particles = [random_particle(rng, rng.between(500, 3000), speed=16) for _ in range(SLOTS)]
    for index in range(SLOTS - 8, SLOTS):
        cell = rng.below(HALF)
        particles[index] = still_particle_in_cell(rng, cell, rng.between(2000, 9000), margin=40)
    return light, particles


def early_weight(rng):
    """Weight concentrated in the first cells, so the first beats are written early."""
    light = [0x8000 if cell < 4 else 0x0100 for cell in range(CELLS)]
    particles = [random_particle(rng, rng.between(1000, 2000), speed=8, outside=0.0)
                 for _ in range(SLOTS)]
    return light, particles


def back_heavy_sorted(rng, predict, weight):
    """Sorted tile whose weight is all in beats 192 to 255, with equal weights.

    W is then 256 w, so weighted particle i holds teeth 4 i to 4 i + 3 whatever
    the comb offset, and all four particles of a beat start in bank 0.
    """
    particles = []
    for index in range(SLOTS):
        cell = index * CELLS // SLOTS
        particles.append(moving_particle_in_cell(
            rng, cell, weight if index >= BACK_BEAT * LANES else 0, predict))
    return [0x1000] * CELLS, particles


def back_heavy_shuffled(rng, predict, target):
    """Beats of one cell each in no cell order, weight in beats 192 to 255.

    Input weights differ from cell to cell and the likelihoods bring every
    updated weight to the target, so each weighted particle again starts on
    tooth 4 k, where k is its rank in sorted order.
    """
    scales = (0x0800, 0x1000, 0x2000, 0x4000)
    light = [scales[rng.below(len(scales))] for _ in range(CELLS)]
    beat_cells = [cell for cell in range(CELLS) for _ in range(PARTICLE_BEATS // CELLS)]
    for index in range(len(beat_cells) - 1, 0, -1):
        other = rng.below(index + 1)
        beat_cells[index], beat_cells[other] = beat_cells[other], beat_cells[index]
    particles = []
    for beat, cell in enumerate(beat_cells):
        weight = weight_for(target, light[cell]) if beat >= BACK_BEAT else 0
        for _ in range(LANES):
            particles.append(moving_particle_in_cell(rng, cell, weight, predict))
    return light, particles


def spread_pileup(rng, unit):
    """Sorted tile that leaves bank 0 two writes a beat even with bank spreading.

    With W = 1024 unit, particles of 4, 1, 4 and 3 units start on teeth 0, 4,
    5 and 9 of every 12, so the particle of one tooth has no bank to move to.
    The first 85 beats build a backlog that the queues must hold.
    """
    pattern = (4, 1, 4, 3)
    weights = [unit * pattern[index % LANES] for index in range(85 * LANES)]
    weights += [4 * unit] + [0] * (SLOTS - len(weights) - 1)
    particles = [still_particle_in_cell(rng, index * CELLS // SLOTS, weight, margin=40)
                 for index, weight in enumerate(weights)]
    return [0x1000] * CELLS, particles


def truncation_edge(rng, still):
    """Weights whose product with the cell's likelihood is at most 7 above a multiple of 4096.

    Any bit lost from a partial product then borrows from the integer part, so
    a rounding or multiplier fault changes w'. Bits 3:0 of the lowest nibble
    product are the exception, because they meet no other term and never reach
    w'. No product saturates.
    """
    light = [rng.between(0x0400, 0xFFFF) for _ in range(CELLS)]
    choices = []
    for likelihood in light:
        choices.append([weight for weight in range(1, 65536)
                        if (weight * likelihood) % 4096 < 8 and weight * likelihood < 1 << 28])
    particles = []
    for _ in range(SLOTS):
        cell = rng.below(CELLS)
        particles.append(still(cell, choices[cell][rng.below(len(choices[cell]))]))
    return light, particles


def scene_likelihoods(rng, objects):
    light = []
    for cell in range(CELLS):
        column, row = cell % COLS, cell // COLS
        value = rng.between(0x0300, 0x0900)
        for x, y, _, _ in objects:
            if abs(column - (x >> 8)) <= 1 and abs(row - (y >> 8)) <= 1:
                value = rng.between(0x2800, 0x4000)
        light.append(value)
    return light


def build_workload():
    case = Case("workload", "frame loop with noise, motion and births")
    rng = Rand(0x574F524B)
    case.segment(PREDICT_RESET, 0x2F6E4D11)

    objects = [[X_RANGE * 15 // 100, Y_RANGE * 20 // 100, 60, 20 * ROWS // 8],
               [X_RANGE * 73 // 100, Y_RANGE * 34 // 100, -40, 50 * ROWS // 8],
               [X_RANGE * 44 // 100, Y_RANGE * 83 // 100, 30, -60 * ROWS // 8]]
    particles = [random_particle(rng, 1024, speed=80, outside=0.0) for _ in range(SLOTS)]
    for _ in range(16):
        light = scene_likelihoods(rng, objects)
        result = case.tile(light, particles, "frame")

        # next frame: resampled tile with births, weights renormalized
        mean = 1024
        particles = resampled_particles(result)
        for index in range(SLOTS):
            if result.total_weight == 0 or rng.chance(0.12):
                x, y, vx, vy = objects[rng.below(len(objects))]
                particles[index] = Particle(
                    min(X_RANGE - 1, max(0, x + rng.between(-200, 200))),
                    min(Y_RANGE - 1, max(0, y + rng.between(-200, 200))),
                    vx + rng.between(-40, 40), vy + rng.between(-40, 40), mean)
            else:
                particles[index].w = mean
        for item in objects:
            item[0] = min(X_RANGE - 148, max(100, item[0] + item[2]))
            item[1] = min(Y_RANGE - 148, max(100, item[1] + item[3]))
    return case


def build_latency():
    case = Case("latency", "conflict-free identity tiles")
    rng = Rand(0x4C415445)
    case.segment(NOISE_OFF, 0x00C0FFEE)
    flags = [0, 0, PARTICLE_GAP, PARTICLE_GAP, IN_BOUNDARY, IN_BOUNDARY, IN_BOUNDARY]
    for index, target in enumerate((1000, 64, 4000, 300, 2500, 1500, 800)):
        light, particles = identity_tile(rng, NOISE_OFF, target)
        result = case.tile(light, particles, "identity", flags[index])
        assert result.conflicts == 0 and all(result.written)
    return case


def build_weights():
    case = Case("weights", "DR1 weight spreads in conflict-free order")
    rng = Rand(0x57454947)
    case.segment(NOISE_OFF, 0x0BADCAFE)
    sequence = [
        ("identity", lambda: identity_tile(rng, NOISE_OFF, 900), False),
        ("dr1_low_light", lambda: sorted_halves(rng, True, NOISE_OFF, spaced=True), False),
        ("dr1_high_light", lambda: sorted_halves(rng, False, NOISE_OFF, spaced=True), False),
        ("dr1_last_quarter", lambda: last_quarter(rng, NOISE_OFF), True),
        ("dr1_heavy_cell", lambda: heavy_cell(rng, NOISE_OFF), True),
        ("dr1_high_light", lambda: sorted_halves(rng, False, NOISE_OFF, spaced=True), False),
        ("dr1_low_light", lambda: sorted_halves(rng, True, NOISE_OFF, spaced=True), False),
        ("identity", lambda: identity_tile(rng, NOISE_OFF, 900), False),
    ]
    for kind, build, reorder in sequence:
        light, particles = build()
        if reorder:
            particles = conflict_free_order(case.block, light, particles)
        result = case.tile(light, particles, kind)
        assert result.conflicts == 0, kind
    return case


def build_random():
    case = Case("random", "random tiles, conflicts and backpressure")
    rng = Rand(0x52414E44)

    case.segment(0x0003_3560, 0x13579BDF)
    for _ in range(2):
        case.tile(*plain_tile(rng), "random", RANDOM_TRAFFIC)
    case.tile(*sorted_halves(rng, True, 0x0003_3560), "sorted_halves", RANDOM_TRAFFIC)
    case.tile(*plain_tile(rng), "dr4_boundary", RS_BOUNDARY)
    case.tile(*early_weight(rng), "dr4_boundary", RS_BOUNDARY | IN_BOUNDARY)
    case.tile(*plain_tile(rng), "random", IN_BOUNDARY | OC_STALLS)
    for _ in range(4):
        case.tile(*low_cells_tail(rng), "dr3_low_cells")

    case.segment(NOISE_OFF, 0x2468ACE0)
    result = case.tile(*forced_conflicts(rng, 64), "dr2_forced_conflicts")
    assert result.conflicts == 0
    case.tile(*plain_tile(rng), "dr2_full_rate")
    case.tile(*plain_tile(rng), "dr2_full_rate")
    result = case.tile(*spread_pileup(rng, 300), "spread_pileup")
    starts = [first for first, count in teeth(result) if count > 0]
    assert starts[:8] == [0, 4, 5, 9, 12, 16, 17, 21] and len(starts) == 341
    case.tile(*plain_tile(rng), "dr2_full_rate")

    case.segment(0x0000_2180, 0xFEDCBA98)
    result = case.tile(*forced_conflicts(rng, 256), "bank_pileup", RS_STALLS)
    assert result.conflicts == 0
    case.tile(*plain_tile(rng, outside=0.3), "random", RANDOM_TRAFFIC)
    case.tile(*plain_tile(rng), "random", IN_GAPS)
    return case


def build_edge():
    case = Case("edge", "DR5 edge tiles")
    rng = Rand(0x45444745)
    case.segment(PREDICT_RESET, 0x0000_0700)

    def still(cell, weight):
        return still_particle_in_cell(rng, cell, weight, margin=40)

    def inner_cell():
        return rng.between(COLS // 2, CELLS - COLS // 2 - 1)

    case.tile(*plain_tile(rng), "random")

    light = random_likelihoods(rng, 0x0800, 0x2000)
    case.tile(light, [still(COLS + 5, rng.between(0, 3000)) for _ in range(SLOTS)], "dr5_one_cell")

    particles = []
    for index in range(SLOTS):
        if index % 2:
            particles.append(random_particle(rng, 5000, outside=1.0))
        else:
            x, y = rng.between(300, X_RANGE - 300), rng.between(300, Y_RANGE - 300)
            speed = 2047 if index % 4 else -2048
            particles.append(Particle(x, y, speed, speed, 5000))
    result = case.tile(random_likelihoods(rng, 0x1000, 0xFFFF), particles, "dr5_all_leave")
    assert result.total_weight == 0

    case.tile(*plain_tile(rng), "random")

    particles = [random_particle(rng, 0) for _ in range(SLOTS)]
    result = case.tile(random_likelihoods(rng), particles, "dr5_zero_weight")
    assert result.total_weight == 0

    particles = [random_particle(rng, rng.between(1, 65535), outside=0.0) for _ in range(SLOTS)]
    result = case.tile([0] * CELLS, particles, "dr5_zero_likelihood")
    assert result.total_weight == 0

    for total, kind in ((700, "dr5_w700"), (2047, "dr5_w2047")):
        weights = [0] * SLOTS
        for _ in range(total):
            weights[rng.below(SLOTS)] += 1
        particles = [still(inner_cell(), weight) for weight in weights]
        result = case.tile([0x1000] * CELLS, particles, kind)
        assert result.total_weight == total

    particles = [random_particle(rng, 0xFFFF, speed=0, outside=0.0) for _ in range(SLOTS)]
    for particle in particles:
        particle.x = min(max(particle.x, 40), X_RANGE - 41)
        particle.y = min(max(particle.y, 40), Y_RANGE - 41)
    result = case.tile([0xFFFF] * CELLS, particles, "dr5_largest")
    assert result.total_weight == SLOTS * 0xFFFF

    particles = [still(inner_cell(), 0) for _ in range(SLOTS)]
    particles[rng.below(SLOTS)].w = 1
    result = case.tile([0x1000] * CELLS, particles, "single_particle")
    assert result.total_weight == 1

    case.tile(*truncation_edge(rng, still), "r5_truncation")

    particles = [still(rng.below(CELLS), 1000) for _ in range(SLOTS)]
    result = case.tile([0x8000] * CELLS, particles, "r5_likelihood_8")
    assert result.total_weight == 8000 * SLOTS

    case.tile(*plain_tile(rng), "random")

    # Each resampled tile is the next frame's input, unchanged. Noise and
    # motion take a few particles out of the tile every frame.
    case.segment(FEEDBACK_PREDICT, 0x0000_0FEE)
    particles = [random_particle(rng, 6, speed=48, outside=0.0) for _ in range(SLOTS)]
    for _ in range(FEEDBACK_FRAMES):
        result = case.tile([0x1000] * CELLS, particles, "r5_feedback")
        particles = resampled_particles(result)
    return case


def build_sorted():
    case = Case("sorted", "R1 sorted tiles with the weight in beats 192 to 255")
    rng = Rand(0x534F5254)
    case.segment(NOISE_OFF, 0x0000_5EED)
    for weight in (1000, 3000, 64, 2500, 1000, 17, 4000, 700, 1200, 255):
        result = case.tile(*back_heavy_sorted(rng, NOISE_OFF, weight), "r1_back_sorted")
        assert_back_pileup(result)

    case.segment(NOISE_OFF, 0x0000_A11E)
    for target in (2000, 1000, 4096, 512, 3000, 2000, 1500, 808):
        result = case.tile(*back_heavy_shuffled(rng, NOISE_OFF, target), "r1_back_shuffled")
        assert_back_pileup(result)
    return case


def build_stall():
    """Tiles at full rate whose occupancy is held until about the next snapshot.

    The next tile's last beat comes 258 cycles after this one's, and its
    snapshot some cycles later, so the hold ends on both sides of it.
    """
    case = Case("stall", "R2 occupancy held across the next snapshot")
    rng = Rand(0x5354414C)
    case.segment(PREDICT_RESET, 0x0000_0B0B)
    for hold_end in (300, None, 264, 268, 272, 276, 280, 290, 540, None):
        flags = OC_HOLD | hold_end << HOLD_END_SHIFT if hold_end else 0
        case.tile(*plain_tile(rng), "r2_oc_hold" if flags else "random", flags)
    return case


def build_basic():
    case = Case("basic", "tiles from reset values")
    rng = Rand(0x42415349)
    case.segment(write=False)
    for _ in range(3):
        case.tile(*plain_tile(rng), "random")
    return case


BUILDERS = [build_workload, build_latency, build_weights, build_random, build_edge, build_basic,
            build_sorted, build_stall]


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    for build in BUILDERS:
        case = build()
        case.write(arguments.out)
        if not arguments.quiet:
            print(case.summary())


if __name__ == "__main__":
    main()
