from collections import namedtuple
from dataclasses import dataclass
from itertools import accumulate

# REGISTER MAP
STEP_ADDRESSES = range(0x0, 0x8)
CONTROL = 0x8
COMMIT = 0x9
STATUS = 0xA

STEP_MASK = 0x7FF3
CONTROL_MASK = 0x77F
DEFAULT_CONTROL = 0x11
DEFAULT_STEP = 0x0

STATUS_CONFIGURED = 1 << 2
STATUS_ERR_OVERFLOW = 1 << 8
STATUS_ERR_UNSORTED = 1 << 9
STATUS_ERR_LAYER = 1 << 10
STATUS_ERR_COMMIT = 1 << 11

# GEOMETRY
TILE_ROWS = 64
TILE_COLUMNS = 64
SUBROWS = 256
SAMPLES = 256
EDGE_MAX = 16384
COVERAGE_MAX = 16
TILE_CAPACITY = 512
LAYERS = 4
TEMPORARIES = 5
BEAT_PIXELS = 32
PIXEL_BITS = 5

# BOOLEAN OPS
OR, AND, AND_NOT, XOR = range(4)

OPERATIONS = {
    OR: lambda a, b: max(a, b),
    AND: lambda a, b: min(a, b),
    AND_NOT: lambda a, b: min(a, COVERAGE_MAX - b),
    XOR: lambda a, b: max(min(a, COVERAGE_MAX - b), min(b, COVERAGE_MAX - a)),
}

ZERO_ROW = (0,) * TILE_COLUMNS


# BEAT FORMAT
TILE_END_BIT = 1 << 0
STRIPE_END_BIT = 1 << 1

BEAT_FIELDS = (
    ("layer", 2, 3, False),
    ("top", 5, 8, False),
    ("bottom", 13, 9, False),
    ("x_left", 22, 17, True),
    ("x_right", 39, 17, True),
    ("slope_left", 56, 24, True),
    ("slope_right", 80, 24, True),
)

Trapezoid = namedtuple("Trapezoid", [name for name, _, _, _ in BEAT_FIELDS])


def _pack(value, width, signed, name):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {low} to {high}")
    return value & ((1 << width) - 1)


def _unpack(word, low, width, signed):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def trapezoid(layer, top, bottom, x_left, x_right, slope_left, slope_right) -> int:
    fields = Trapezoid(layer, top, bottom, x_left, x_right, slope_left, slope_right)
    data = 0
    for (name, low, width, signed), value in zip(BEAT_FIELDS, fields):
        data |= _pack(value, width, signed, name) << low
    return data


def tile_end(stripe_end: bool = False) -> int:
    return TILE_END_BIT | (STRIPE_END_BIT if stripe_end else 0)


def decode_beat(data):
    return Trapezoid(*(_unpack(data, low, width, signed) for _, low, width, signed in BEAT_FIELDS))


def step(op, a, b, dst) -> int:
    return (_pack(op, 2, False, "op") | _pack(a, 4, False, "a") << 4
            | _pack(b, 4, False, "b") << 8 | _pack(dst, 3, False, "dst") << 12)


def control(steps, layers, bias_on=False, bias_plus=False, bias_erode=False) -> int:
    return (_pack(steps, 4, False, "steps") | _pack(layers, 3, False, "layers") << 4
            | int(bias_on) << 8 | int(bias_plus) << 9 | int(bias_erode) << 10)


# CONFIGURATION
@dataclass(frozen=True)
class Configuration:
    steps: tuple
    layers: int
    bias_on: bool
    bias_plus: bool
    bias_erode: bool

    @classmethod
    def decode(cls, step_words, control_word):
        """Configuration from register values, or None when a commit must refuse it."""
        count = control_word & 0xF
        layers = (control_word >> 4) & 0x7
        if not 1 <= count <= len(STEP_ADDRESSES) or not 1 <= layers <= LAYERS:
            return None
        steps = []
        for word in step_words[:count]:
            op, a, b, dst = word & 0x3, (word >> 4) & 0xF, (word >> 8) & 0xF, (word >> 12) & 0x7
            if a > 8 or b > 8 or dst >= TEMPORARIES:
                return None
            steps.append((op, a, b, dst))
        return cls(tuple(steps), layers, bool(control_word >> 8 & 1), bool(control_word >> 9 & 1),
                   bool(control_word >> 10 & 1))


DEFAULT_CONFIGURATION = Configuration.decode([DEFAULT_STEP], DEFAULT_CONTROL)


# RASTER
def _edge(x, slope, offset):
    return min(max(x + ((slope * offset) >> 8), 0), EDGE_MAX)


def _first_sample(edge):
    # sample k sits at 64k + 32, so this is ceil((edge - 32) / 64)
    return -((32 - edge) // 64)


def rasterize(trapezoids):
    """Coverage rows of one tile as {(layer, row): 64 pixels}; absent keys read 0."""
    marks = {}
    for trap in trapezoids:
        for subrow in range(trap.top, min(trap.bottom, SUBROWS)):
            offset = subrow - trap.top
            first = _first_sample(_edge(trap.x_left, trap.slope_left, offset))
            end = _first_sample(_edge(trap.x_right, trap.slope_right, offset))
            if first >= end:
                continue
            key = (trap.layer, subrow >> 2)
            if key not in marks:
                marks[key] = [0] * (SAMPLES + 1)
            marks[key][first] += 1
            marks[key][end] -= 1

    coverage = {}
    for key, marked in marks.items():
        counts = list(accumulate(marked[:SAMPLES]))
        coverage[key] = tuple(min(sum(counts[4 * p:4 * p + 4]), COVERAGE_MAX) for p in range(TILE_COLUMNS))
    return coverage


# PROGRAM AND BIAS
def combine(configuration, layer_rows, temporaries):
    """Runs the program on one row; layer_rows maps layer to row, temporaries is updated."""
    def operand(code):
        if code < LAYERS:
            return layer_rows.get(code, ZERO_ROW)
        return temporaries[code - LAYERS]

    last = len(configuration.steps) - 1
    for index, (op, a, b, dst) in enumerate(configuration.steps):
        result = tuple(map(OPERATIONS[op], operand(a), operand(b)))
        if index < last:
            temporaries[dst] = result
    return result


def bias(configuration, above, centre, below):
    if not configuration.bias_on:
        return centre
    pick = min if configuration.bias_erode else max
    biased = []
    for p in range(TILE_COLUMNS):
        west = max(p - 1, 0)
        east = min(p + 1, TILE_COLUMNS - 1)
        window = [above[p], centre[west], centre[p], centre[east], below[p]]
        if not configuration.bias_plus:
            window += [above[west], above[east], below[west], below[east]]
        biased.append(pick(window))
    return tuple(biased)


def row_beats(row, last):
    beats = []
    for half in range(TILE_COLUMNS // BEAT_PIXELS):
        data = 0
        for j, pixel in enumerate(row[half * BEAT_PIXELS:(half + 1) * BEAT_PIXELS]):
            data |= pixel << (PIXEL_BITS * j)
        beats.append((data, last and half == 1))
    return beats


# ENGINE
class Engine:
    """Timeless model of bbe: configuration accesses and accepted beats in, coverage beats out.

    A tile runs with the newest configuration committed before it starts, and it starts at
    its tile-end beat unless the bench holds it. Beats already finished stay in the output
    list across a core reset. The hardware drops the ones it has not sent, so a bench that
    resets in mid-traffic compares a prefix. A held tile that has not started is dropped.
    """

    def __init__(self):
        self._staging_steps = [DEFAULT_STEP] * len(STEP_ADDRESSES)
        self._staging_control = DEFAULT_CONTROL
        self._err_commit = False
        self._output = []
        self.core_reset()

    # configuration port
    def cfg_write(self, address: int, data: int) -> None:
        address &= 0xF
        data &= 0xFFFFFFFF
        if address in STEP_ADDRESSES:
            self._staging_steps[address] = data & STEP_MASK
        elif address == CONTROL:
            self._staging_control = data & CONTROL_MASK
        elif address == COMMIT:
            self.commit()

    def cfg_read(self, address: int) -> int:
        address &= 0xF
        if address in STEP_ADDRESSES:
            return self._staging_steps[address]
        if address == CONTROL:
            return self._staging_control
        if address == STATUS:
            status = self._core_errors
            if self._configured:
                status |= STATUS_CONFIGURED
            if self._err_commit:
                status |= STATUS_ERR_COMMIT
            return status
        return 0

    def commit(self) -> bool:
        configuration = Configuration.decode(self._staging_steps, self._staging_control)
        if configuration is None:
            self._err_commit = True
            return False
        self._newest = configuration
        self._configured = True
        return True

    # trapezoid stream
    def beat(self, data: int) -> None:
        data &= (1 << 128) - 1
        if data & TILE_END_BIT:
            self._loaded.append((self._trapezoids, bool(data & STRIPE_END_BIT)))
            self._trapezoids = []
            if not self._holding:
                self.start_tiles()
            return

        # The layer is checked when the tile starts, against the configuration it runs with.
        trap = decode_beat(data)
        if len(self._trapezoids) >= TILE_CAPACITY:
            self._core_errors |= STATUS_ERR_OVERFLOW
        elif self._trapezoids and trap.top < self._trapezoids[-1].top:
            self._core_errors |= STATUS_ERR_UNSORTED
        else:
            self._trapezoids.append(trap)

    # tile start
    def hold_tiles(self) -> None:
        """Keeps loaded tiles from starting until start_tiles().

        A tile normally starts at its tile-end beat. A bench that knows a loaded tile has not
        yet reached its row 0 (the tile before it is still rasterizing) holds it, commits, and
        then starts it, so that the tile takes that commit.
        """
        self._holding = True

    def start_tiles(self) -> None:
        """Starts every loaded tile in order, each with the newest committed configuration."""
        self._holding = False
        while self._loaded:
            trapezoids, stripe_end = self._loaded.pop(0)
            self._finish_tile(trapezoids, stripe_end)

    # resets
    def core_reset(self) -> None:
        self._newest = DEFAULT_CONFIGURATION
        self._configured = False
        self._core_errors = 0
        self._temporaries = [ZERO_ROW] * TEMPORARIES
        self._trapezoids = []
        self._loaded = []
        self._holding = False
        self._waiting_tile = None

    def cfg_reset(self) -> None:
        self._staging_steps = [DEFAULT_STEP] * len(STEP_ADDRESSES)
        self._staging_control = DEFAULT_CONTROL
        self._err_commit = False

    # coverage stream
    def take_output(self) -> list[tuple[int, bool]]:
        beats = self._output
        self._output = []
        return beats

    def _finish_tile(self, trapezoids, stripe_end):
        configuration = self._newest
        kept = [trap for trap in trapezoids if trap.layer < configuration.layers]
        if len(kept) < len(trapezoids):
            self._core_errors |= STATUS_ERR_LAYER
        coverage = rasterize(kept)
        rows = []
        for row in range(TILE_ROWS):
            layer_rows = {layer: coverage[layer, row] for layer in range(LAYERS) if (layer, row) in coverage}
            rows.append(combine(configuration, layer_rows, self._temporaries))

        # row 63 of the tile before, now that its row below exists
        if self._waiting_tile is not None:
            before_configuration, before_rows = self._waiting_tile
            self._emit(before_configuration, before_rows[-2], before_rows[-1], rows[0], True)
            above = before_rows[-1]
        else:
            above = rows[0]

        for row in range(TILE_ROWS - 1):
            self._emit(configuration, above, rows[row], rows[row + 1], False)
            above = rows[row]

        if stripe_end:
            self._emit(configuration, rows[-2], rows[-1], rows[-1], True)
            self._waiting_tile = None
        else:
            self._waiting_tile = (configuration, rows)

    def _emit(self, configuration, above, centre, below, last):
        self._output.extend(row_beats(bias(configuration, above, centre, below), last))


def unpack_row(beats):
    """64 pixels from the two beats of one row."""
    pixels = []
    for data, _ in beats:
        pixels.extend((data >> (PIXEL_BITS * j)) & 0x1F for j in range(BEAT_PIXELS))
    return pixels


def _self_check():
    engine = Engine()
    engine.beat(trapezoid(0, 0, 256, 0, EDGE_MAX, 0, 0))
    engine.beat(tile_end(stripe_end=True))
    beats = engine.take_output()
    assert len(beats) == 2 * TILE_ROWS
    assert [last for _, last in beats].count(True) == 1 and beats[-1][1]
    assert all(pixel == COVERAGE_MAX for pixel in unpack_row(beats[:2]))
    assert engine.cfg_read(STATUS) == 0

    # A layer above the count is stored, then dropped by the configuration its tile starts with.
    engine.hold_tiles()
    engine.beat(trapezoid(3, 0, 256, 0, EDGE_MAX, 0, 0))
    engine.beat(tile_end(stripe_end=True))
    assert engine.take_output() == [] and engine.cfg_read(STATUS) == 0
    engine.cfg_write(CONTROL, control(1, 4))
    engine.cfg_write(0, step(OR, 3, 3, 0))
    engine.commit()
    engine.start_tiles()
    assert all(pixel == COVERAGE_MAX for pixel in unpack_row(engine.take_output()[:2]))
    engine.cfg_write(CONTROL, control(1, 3))
    engine.commit()
    engine.beat(trapezoid(3, 0, 256, 0, EDGE_MAX, 0, 0))
    engine.beat(tile_end(stripe_end=True))
    assert not any(unpack_row(engine.take_output()[:2]))
    assert engine.cfg_read(STATUS) == STATUS_CONFIGURED | STATUS_ERR_LAYER
    print("bbe_model self-check passed")


if __name__ == "__main__":
    _self_check()
