# Search range R of the estimator. The RTL package sets it from 2 to 6 and
# the case generator copies that value here.
SEARCH_RANGE = 4
TILE_SIZE = 64
BEATS_PER_TILE = 1024
LANES = 4

REGISTER_ID = 0x52445231
DEFAULT_EXCEED = 40
DEFAULT_COUNT = 63

# Register addresses
ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_TILES = 0x008
ADDRESS_DISCARDS = 0x00C
ADDRESS_CANDIDATES = 0x010
ADDRESS_SHIFT = 0x020
ADDRESS_THRESH = 0x100

STATUS_SHORT = 1
STATUS_LONG = 2
STATUS_ORPHAN = 4
STATUS_SITE_OPEN = 8


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def to_unsigned8(value):
    return value & 0xFF


# PROJECTIONS

def projections(tile):
    rows = [sum(row) for row in tile]
    columns = [sum(tile[y][x] for y in range(TILE_SIZE)) for x in range(TILE_SIZE)]
    return rows, columns


# SHIFT ESTIMATE

def sad_profile(current, reference, search_range=None):
    """SAD(s) for s = -(R+1)..+(R+1) over entries R+1..62-R."""
    if search_range is None:
        search_range = SEARCH_RANGE
    profile = {}
    for shift in range(-(search_range + 1), search_range + 2):
        total = 0
        for index in range(search_range + 1, 63 - search_range):
            total += abs(current[index + shift] - reference[index])
        profile[shift] = total
    return profile


def estimate_axis(current, reference, search_range=None):
    """Shift in 1/16 pixel (signed) for one axis, and the SAD profile."""
    if search_range is None:
        search_range = SEARCH_RANGE
    profile = sad_profile(current, reference, search_range)
    return pick_shift(profile, search_range), profile


def pick_shift(profile, search_range=None):
    """Minimum within -R..+R and the parabolic fraction from its neighbours."""
    if search_range is None:
        search_range = SEARCH_RANGE
    candidates = range(-search_range, search_range + 1)
    best = min(candidates, key=lambda shift: (profile[shift], abs(shift), shift))
    before = profile[best - 1]
    centre = profile[best]
    after = profile[best + 1]
    if best == search_range and after < centre:
        fraction = 8
    elif best == -search_range and before < centre:
        fraction = -8
    else:
        denominator = before - 2 * centre + after
        if denominator < 0:
            raise AssertionError("negative denominator at the SAD minimum")
        if denominator == 0:
            fraction = 0
        else:
            numerator = before - after
            quotient = (16 * abs(numerator)) // denominator
            magnitude = min(8, (quotient + 1) // 2)
            fraction = magnitude if numerator > 0 else -magnitude if numerator < 0 else 0
    return 16 * best + fraction


def estimate(current_projections, reference_projections, search_range=None):
    """(shift_x, shift_y): x from column projections, y from row projections."""
    current_rows, current_columns = current_projections
    reference_rows, reference_columns = reference_projections
    shift_x, _ = estimate_axis(current_columns, reference_columns, search_range)
    shift_y, _ = estimate_axis(current_rows, reference_rows, search_range)
    return shift_x, shift_y


# BILINEAR RESAMPLING

def clamp(value):
    return min(TILE_SIZE - 1, max(0, value))


def resample(tile, shift_x, shift_y):
    integer_x = shift_x >> 4
    fraction_x = shift_x & 15
    integer_y = shift_y >> 4
    fraction_y = shift_y & 15
    weight00 = (16 - fraction_x) * (16 - fraction_y)
    weight01 = fraction_x * (16 - fraction_y)
    weight10 = (16 - fraction_x) * fraction_y
    weight11 = fraction_x * fraction_y
    output = []
    for y in range(TILE_SIZE):
        row0 = tile[clamp(y + integer_y)]
        row1 = tile[clamp(y + integer_y + 1)]
        line = []
        for x in range(TILE_SIZE):
            x0 = clamp(x + integer_x)
            x1 = clamp(x + integer_x + 1)
            value = (weight00 * row0[x0] + weight01 * row0[x1] + weight10 * row1[x0]
                     + weight11 * row1[x1] + 128) >> 8
            if value > 255:
                raise AssertionError("resampled pixel above 255")
            line.append(value)
        output.append(line)
    return output


# STACK ARITHMETIC

def stack_update(old, pixel, exceed_threshold):
    """One die > 0 update of {median, sum, count} with an 8-bit resampled pixel."""
    median, total, count = old
    scaled = 4 * pixel
    residual = abs(scaled - median)
    new_total = min(65535, total + residual)
    new_count = min(63, count + 1) if residual > exceed_threshold else count
    if scaled > median + 4:
        new_median = median + 4
    elif median > scaled + 4:
        new_median = median - 4
    else:
        new_median = scaled
    return new_median, new_total, new_count


def candidate_word(site, lane, y, x, count, dies, total):
    """out_data layout: {site, lane, y, x, count, dies, sum}."""
    return ((site & 0x3FFFFF) << 42) | ((lane & 3) << 40) | ((y & 63) << 34) | ((x & 63) << 28) \
        | ((count & 63) << 22) | ((dies & 63) << 16) | (total & 0xFFFF)


class TileInfo:
    def __init__(self, site, die, last_die, discard=False, exceed=DEFAULT_EXCEED, count=DEFAULT_COUNT):
        self.site = site
        self.die = die
        self.last_die = last_die
        self.discard = discard
        self.exceed = exceed
        self.count = count


# LANE

class Lane:
    """One lane: reference memory, stack memory, estimate and detection."""

    def __init__(self, index):
        self.index = index
        self.stack = [(0, 0, 0)] * (TILE_SIZE * TILE_SIZE)
        self.reference = ([0] * TILE_SIZE, [0] * TILE_SIZE)

    def process(self, tile, info):
        """Returns (shift_x, shift_y, candidates) for one complete tile."""
        if info.discard:
            return 0, 0, []
        current = projections(tile)
        if info.die == 0:
            self.reference = current
            shift_x, shift_y = 0, 0
        else:
            shift_x, shift_y = estimate(current, self.reference)
        samples = resample(tile, shift_x, shift_y)
        candidates = []
        for y in range(TILE_SIZE):
            for x in range(TILE_SIZE):
                address = y * TILE_SIZE + x
                pixel = samples[y][x]
                if info.die == 0:
                    word = (4 * pixel, 0, 0)
                else:
                    word = stack_update(self.stack[address], pixel, info.exceed)
                self.stack[address] = word
                if info.last_die and word[2] >= info.count:
                    candidates.append(candidate_word(info.site, self.index, y, x, word[2],
                                                     info.die + 1, word[1]))
        return shift_x, shift_y, candidates


# TOP

def tile_from_beats(beats, lane):
    """64x64 pixels of one lane from 1024 128-bit beats."""
    tile = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for beat_index, data in enumerate(beats):
        y = beat_index // 16
        lane_word = (data >> (32 * lane)) & 0xFFFFFFFF
        for pixel in range(4):
            x = 4 * (beat_index % 16) + pixel
            tile[y][x] = (lane_word >> (8 * pixel)) & 0xFF
    return tile


def beats_from_tiles(tiles):
    """1024 128-bit beats from four lane tiles."""
    beats = []
    for beat_index in range(BEATS_PER_TILE):
        y = beat_index // 16
        data = 0
        for lane in range(LANES):
            for pixel in range(4):
                x = 4 * (beat_index % 16) + pixel
                data |= (tiles[lane][y][x] & 0xFF) << (32 * lane + 8 * pixel)
        beats.append(data)
    return beats


def header_word(site, die, last_die):
    return ((site & 0x3FFFFF) << 7) | ((die & 63) << 1) | (1 if last_die else 0)


class Top:
    """Framer, site validity, threshold table, counters and four lanes."""

    def __init__(self):
        self.lanes = [Lane(index) for index in range(LANES)]
        self.expected = [[] for _ in range(LANES)]
        self.completed_tiles = []
        self.reset()

    def reset(self):
        self.thresholds = [(DEFAULT_EXCEED, DEFAULT_COUNT)] * 64
        self.active = False
        self.complete = False
        self.beats = []
        self.header = None
        self.discard = False
        self.exceed = DEFAULT_EXCEED
        self.count = DEFAULT_COUNT
        self.site_open = False
        self.open_site = 0
        self.status = 0
        self.tiles = 0
        self.discards = 0
        self.candidates = 0
        self.shifts = [(0, 0)] * LANES

    # REGISTERS
    def write_register(self, address, data, strobe=0xF):
        """Returns the expected response: 0 OKAY, 2 SLVERR."""
        address &= 0xFFC
        if ADDRESS_THRESH <= address < ADDRESS_THRESH + 256 and address % 4 == 0:
            index = (address - ADDRESS_THRESH) // 4
            old = self.thresh_word(index)
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            new = (old & ~mask) | (data & mask)
            self.thresholds[index] = (new & 0x3FF, (new >> 16) & 0x3F)
            return 0
        if address == ADDRESS_STATUS:
            if strobe & 1:
                self.status &= ~(data & 7)
            return 0
        if self.is_mapped(address):
            return 0
        return 2

    def thresh_word(self, index):
        exceed, count = self.thresholds[index]
        return (count << 16) | exceed

    @staticmethod
    def is_mapped(address):
        if address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_TILES, ADDRESS_DISCARDS, ADDRESS_CANDIDATES):
            return True
        if ADDRESS_SHIFT <= address < ADDRESS_SHIFT + 16 and address % 4 == 0:
            return True
        if ADDRESS_THRESH <= address < ADDRESS_THRESH + 256 and address % 4 == 0:
            return True
        return False

    def read_register(self, address):
        """Returns (data, response)."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return REGISTER_ID, 0
        if address == ADDRESS_STATUS:
            return self.status | (STATUS_SITE_OPEN if self.site_open else 0), 0
        if address == ADDRESS_TILES:
            return self.tiles & 0xFFFFFFFF, 0
        if address == ADDRESS_DISCARDS:
            return self.discards & 0xFFFFFFFF, 0
        if address == ADDRESS_CANDIDATES:
            return self.candidates & 0xFFFFFFFF, 0
        if ADDRESS_SHIFT <= address < ADDRESS_SHIFT + 16 and address % 4 == 0:
            shift_x, shift_y = self.shifts[(address - ADDRESS_SHIFT) // 4]
            return (to_unsigned8(shift_y) << 8) | to_unsigned8(shift_x), 0
        if ADDRESS_THRESH <= address < ADDRESS_THRESH + 256 and address % 4 == 0:
            return self.thresh_word((address - ADDRESS_THRESH) // 4), 0
        return 0, 2

    # FRAMING
    def beat(self, data, first, header):
        """One beat accepted at in_ (data 128 bits, header 29 bits)."""
        if first:
            if self.active:
                self.status |= STATUS_SHORT
                self.discard = True
                while len(self.beats) < BEATS_PER_TILE:
                    self.beats.append(0)
                self.end_tile(from_port=False)
            self.start_tile(header)
            self.beats.append(data)
        elif not self.active:
            if self.complete:
                self.status |= STATUS_LONG
            return
        else:
            self.beats.append(data)
        if len(self.beats) == BEATS_PER_TILE:
            self.end_tile(from_port=True)

    def start_tile(self, header):
        self.active = True
        self.complete = False
        self.beats = []
        self.header = header
        self.tiles += 1
        site = header >> 7
        die = (header >> 1) & 63
        orphan = die != 0 and not (self.site_open and site == self.open_site)
        self.discard = orphan
        if orphan:
            self.status |= STATUS_ORPHAN
        self.exceed, self.count = self.thresholds[(die + 1) % 64]

    def end_tile(self, from_port):
        self.active = False
        self.complete = from_port
        site = self.header >> 7
        die = (self.header >> 1) & 63
        last_die = bool(self.header & 1)
        if self.discard:
            self.discards += 1
        if last_die:
            self.site_open = False
        elif die == 0:
            self.site_open = not self.discard
            if not self.discard:
                self.open_site = site
        info = TileInfo(site, die, last_die, self.discard, self.exceed, self.count)
        for lane in self.lanes:
            tile = tile_from_beats(self.beats, lane.index)
            shift_x, shift_y, found = lane.process(tile, info)
            self.shifts[lane.index] = (shift_x, shift_y)
            self.expected[lane.index].extend(found)
            self.candidates += len(found)
        self.completed_tiles.append(info)
        self.beats = []
