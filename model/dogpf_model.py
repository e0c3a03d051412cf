from dataclasses import dataclass, field

SLOTS = 1024
LANES = 4
PARTICLE_BEATS = SLOTS // LANES
ROWS_BY_CELLS = {32: 4, 64: 8, 128: 8}

PREDICT_RESET = 0x00014280
SEED_RESET = 0x00000001
PREDICT_MASK = 0x000177FF
LANE_SALTS = (0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)
COMB_SALT = 0x27D4EB2F

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# FIELD HELPERS

def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat12(value):
    return max(-2048, min(2047, value))


def ceilpos(numerator, divisor):
    if numerator <= 0:
        return 0
    return (numerator - 1) // divisor + 1


def output_weight(total):
    # Rounded mean of the tile, kept at 1 for any mass so that a tile fed back keeps it.
    if total == 0:
        return 0
    return max(1, (total + 512) >> 10)


# BANK SPREADING

def pick_step(first, teeth, per_bank):
    """Step t onto the first min(teeth, 4) slots whose bank has the fewest picks."""
    best = 0
    for step in range(1, min(teeth, LANES)):
        if per_bank[(first + step) % LANES] < per_bank[(first + best) % LANES]:
            best = step
    return best


def stored_word(word, step):
    """Bank word: the particle with its step t in the low bits of the weight field."""
    return (word & ((1 << 48) - 1)) | step << 48


def fill_slots(slots):
    """Resampler fill: slot s takes the written slot p <= s + 3 with the largest p
    whose start p - t is at most s, else the particle of slot s - 1."""
    filled = []
    carry = 0
    for slot in range(SLOTS):
        for written in range(min(SLOTS - 1, slot + LANES - 1), slot - 1, -1):
            word = slots[written]
            if word is not None and written - ((word >> 48) & 0x3) <= slot:
                carry = word
                break
        filled.append(carry)
    return filled


@dataclass
class Particle:
    x: int          # 4.8 unsigned, cells
    y: int
    vx: int         # 4.8 signed, cells per frame
    vy: int
    w: int

    def word(self):
        return ((self.x & 0xFFF)
                | (self.y & 0xFFF) << 12
                | (self.vx & 0xFFF) << 24
                | (self.vy & 0xFFF) << 36
                | (self.w & 0xFFFF) << 48)

    @classmethod
    def from_word(cls, word):
        return cls(x=word & 0xFFF,
                   y=(word >> 12) & 0xFFF,
                   vx=sext(word >> 24, 12),
                   vy=sext(word >> 36, 12),
                   w=(word >> 48) & 0xFFFF)


@dataclass
class PredictSettings:
    dt: int
    pos_shift: int
    vel_shift: int
    noise_en: int

    @classmethod
    def from_register(cls, value):
        return cls(dt=value & 0xFF,
                   pos_shift=(value >> 8) & 0x7,
                   vel_shift=(value >> 12) & 0x7,
                   noise_en=(value >> 16) & 0x1)


@dataclass
class Arrival:
    word: int       # stored particle, w' in bits 63:48
    weight: int     # w'
    cell: int       # None when the particle left the tile


@dataclass
class TileResult:
    number: int
    in_beats: list
    rs_beats: list
    oc_beats: list
    total_weight: int
    offset: int
    conflicts: int
    written: list = field(repr=False)
    arrivals: list = field(repr=False)


# BLOCK MODEL

class Block:
    """State of one dogpf instance from reset, fed one tile at a time."""

    def __init__(self, cells=64):
        assert cells in ROWS_BY_CELLS
        self.cells = cells
        self.rows = ROWS_BY_CELLS[cells]
        self.cols = cells // self.rows
        self.reset()

    def reset(self):
        self.predict = PREDICT_RESET
        self.seed = SEED_RESET
        self.tile_number = 0
        self.conflicts = 0
        self.reload_generators()

    def reload_generators(self):
        self.lane_state = [((self.seed ^ salt) | 1) & MASK32 for salt in LANE_SALTS]
        self.comb_state = ((self.seed ^ COMB_SALT) | 1) & MASK32

    def write_predict(self, value):
        self.predict = value & PREDICT_MASK

    def write_seed(self, value):
        self.seed = value & MASK32
        self.reload_generators()

    def clear_conflicts(self):
        self.conflicts = 0

    def next_offset(self, total_weight):
        """Comb offset that the next snapshot would draw, without stepping."""
        return ((xorshift(self.comb_state) >> 16) * total_weight) >> 16

    # PREDICT AND WEIGHT UPDATE

    def predict_particle(self, lane, particle, likelihoods):
        settings = PredictSettings.from_register(self.predict)
        state = xorshift(self.lane_state[lane])
        self.lane_state[lane] = state

        if settings.noise_en:
            nx = sext(state, 8) >> settings.pos_shift
            ny = sext(state >> 8, 8) >> settings.pos_shift
            nvx = sext(state >> 16, 8) >> settings.vel_shift
            nvy = sext(state >> 24, 8) >> settings.vel_shift
        else:
            nx = ny = nvx = nvy = 0

        x = particle.x + ((particle.vx * settings.dt) >> 7) + nx
        y = particle.y + ((particle.vy * settings.dt) >> 7) + ny
        vx = sat12(particle.vx + nvx)
        vy = sat12(particle.vy + nvy)

        inside = 0 <= x < 256 * self.cols and 0 <= y < 256 * self.rows
        if inside:
            cell = (y >> 8) * self.cols + (x >> 8)
            weight = min(0xFFFF, (particle.w * likelihoods[cell]) >> 12)
        else:
            cell = None
            weight = 0

        stored = Particle(x & 0xFFF, y & 0xFFF, vx, vy, weight)
        return Arrival(stored.word(), weight, cell)

    # ONE TILE

    def run_tile(self, likelihoods, particles):
        assert len(likelihoods) == self.cells
        assert len(particles) == SLOTS
        in_beats = self.input_beats(likelihoods, particles)

        # arrival
        arrivals = []
        count = [0] * self.cells
        mass = [0] * self.cells
        for index, particle in enumerate(particles):
            arrival = self.predict_particle(index % LANES, particle, likelihoods)
            arrivals.append(arrival)
            if arrival.cell is not None:
                count[arrival.cell] += 1
                mass[arrival.cell] += arrival.weight

        # snapshot, prefix and comb offset
        prefix = []
        total = 0
        for cell in range(self.cells):
            prefix.append(total)
            total += mass[cell]
        assert total < 1 << 26
        self.comb_state = xorshift(self.comb_state)
        offset = ((self.comb_state >> 16) * total) >> 16

        # scatter
        running = list(prefix)
        slots = [None] * SLOTS
        tile_conflicts = 0
        for beat in range(PARTICLE_BEATS):
            per_bank = [0] * LANES
            for lane in range(LANES):
                arrival = arrivals[beat * LANES + lane]
                if arrival.cell is None:
                    continue
                cumulative = running[arrival.cell] + arrival.weight
                running[arrival.cell] = cumulative
                if total == 0:
                    continue
                first = ceilpos(1024 * (cumulative - arrival.weight) - offset, total)
                after = ceilpos(1024 * cumulative - offset, total)
                if after > first:
                    step = pick_step(first, after - first, per_bank)
                    slot = first + step
                    assert slots[slot] is None
                    slots[slot] = stored_word(arrival.word, step)
                    per_bank[slot % LANES] += 1
            tile_conflicts += sum(n - 1 for n in per_bank if n > 1)
        self.conflicts = min(MASK32, self.conflicts + tile_conflicts)

        # resampler fill and packer
        written = [word is not None for word in slots]
        assert total == 0 or any(written[:LANES])
        mean_weight = output_weight(total)
        resampled = []
        for carry in fill_slots(slots):
            if total == 0:
                resampled.append(0)
            else:
                resampled.append((carry & ((1 << 48) - 1)) | mean_weight << 48)
        rs_beats = []
        for row in range(PARTICLE_BEATS):
            beat = 0
            for lane in range(LANES):
                beat |= resampled[row * LANES + lane] << (64 * lane)
            rs_beats.append(beat)

        # occupancy
        oc_beats = []
        for cell in range(self.cells):
            oc_beats.append(mass[cell]
                            | count[cell] << 26
                            | cell << 40
                            | (self.tile_number & 0xFFFF) << 48)

        result = TileResult(number=self.tile_number, in_beats=in_beats,
                            rs_beats=rs_beats, oc_beats=oc_beats,
                            total_weight=total, offset=offset,
                            conflicts=tile_conflicts, written=written,
                            arrivals=arrivals)
        self.tile_number += 1
        return result

    # STREAM FORMAT

    def input_beats(self, likelihoods, particles):
        beats = []
        for header in range(self.cells // 16):
            beat = 0
            for index in range(16):
                beat |= (likelihoods[16 * header + index] & 0xFFFF) << (16 * index)
            beats.append(beat)
        for base in range(0, SLOTS, LANES):
            beat = 0
            for lane in range(LANES):
                beat |= particles[base + lane].word() << (64 * lane)
            beats.append(beat)
        return beats


def resampled_particles(result):
    """Output particles of a tile, in slot order, as Particle objects."""
    particles = []
    for beat in result.rs_beats:
        for lane in range(LANES):
            particles.append(Particle.from_word((beat >> (64 * lane)) & MASK64))
    return particles
