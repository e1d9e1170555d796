#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model.bbe_model import Engine, control, step, tile_end, trapezoid  # noqa: E402

# BENCH COMMAND CODES
OP_TRAP = 0x01
OP_GAP = 0x02
OP_CFG_WRITE = 0x03
OP_CFG_READ = 0x04
OP_COMMIT = 0x05
OP_WAIT_PENDING = 0x06
OP_WAIT_IDLE = 0x07
OP_WAIT_OUT = 0x08
OP_WAIT_TRAP = 0x09
OP_WAIT_CORE = 0x0A
OP_WAIT_CFG = 0x0B
OP_CORE_RESET = 0x0C
OP_CORE_RELEASE = 0x0D
OP_CFG_RESET = 0x0E
OP_CFG_RELEASE = 0x0F
OP_TRAP_GAPS = 0x10
OP_COV_READY = 0x11
OP_COV_STALL = 0x12
OP_FIGURE = 0x14
OP_WATCHDOG = 0x15
OP_FIGURE_LIMIT = 0x16

KIND_BEAT = 0x1
KIND_SEGMENT = 0x2
KIND_END = 0x3

# REGISTERS
CONTROL = 0x8
COMMIT = 0x9
STATUS = 0xA
BUSY = 1 << 0
COMMIT_PENDING = 1 << 1
CONFIGURED = 1 << 2
ERR_OVERFLOW = 1 << 8
ERR_UNSORTED = 1 << 9
ERR_LAYER = 1 << 10
ERR_COMMIT = 1 << 11
# The model has no timing, so BUSY and COMMIT_PENDING are only compared where the bench knows them.
STATUS_MASK = CONFIGURED | ERR_OVERFLOW | ERR_UNSORTED | ERR_LAYER | ERR_COMMIT
STATUS_ALL = STATUS_MASK | BUSY | COMMIT_PENDING

OR, AND, AND_NOT, XOR = range(4)
L0, L1, L2, L3, T0, T1, T2, T3, T4 = range(9)
EDGE_MAX = 16384


def rect(layer, top, bottom, left, right):
    return trapezoid(layer, top, bottom, left, right, 0, 0)


def trap_top(data):
    return (data >> 5) & 0xFF


def trap_fields(data):
    layer = (data >> 2) & 0x7
    top = (data >> 5) & 0xFF
    bottom = (data >> 13) & 0x1FF
    return layer, top, bottom


def row_costs(traps, steps):
    """max(P, R, S) for every row of a tile, after the throughput rule of the interface.

    Trapezoids that cover nothing, layers 4 to 7 among them, are not stored, so they read nothing."""
    traps = [data for data in traps if trap_fields(data)[0] < 4 and trap_fields(data)[2] > trap_fields(data)[1]]
    live = list(range(len(traps)))
    costs = []
    for row in range(64):
        reads = [index for index in live if trap_fields(traps[index])[1] <= 4 * row + 3]
        spans = [0] * 8
        for index in reads:
            spans[trap_fields(traps[index])[0]] += 1
        pairs = sum((count + 1) // 2 for count in spans)
        banks = max(sum(1 for index in reads if index % 2 == bank) for bank in (0, 1))
        costs.append(max(pairs, banks, steps, 1))
        live = [index for index in live if not (index in reads and trap_fields(traps[index])[2] <= 4 * row + 4)]
    return costs


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.engine = Engine()
        self.commands = []
        self.expected = []
        self.segment = 0        # expected beats so far in this reset segment
        self.tile_first = 0     # segment beat of the last finished tile's row 0
        self.steps = 1
        self.cycles = 3000      # estimate for the watchdog
        self.slow = 1.0         # cov_ready share stretches the estimate

    def command(self, op, arg=0, data=0):
        self.commands.append((op << 160) | (arg << 128) | data)

    # TRAPEZOID STREAM
    def beat(self, data):
        self.engine.beat(data)
        self.command(OP_TRAP, 0, data)

    def gap(self, cycles):
        self.command(OP_GAP, cycles)

    def tile(self, traps, stripe_end=False, commit_at=None, busy_at=None):
        """Sends a tile; commit_at puts a commit on the port before that beat (or after the tile end).

        busy_at holds that beat back until STATUS has shown BUSY for the beats before it."""
        beats = traps + [tile_end(stripe_end)]
        if commit_at is not None:
            # The tile is rasterized with this commit, so the model applies it ahead of every beat.
            assert self.engine.commit()
            self.steps = self.engine.cfg_read(CONTROL) & 0xF
        for index, data in enumerate(beats):
            if index == commit_at:
                self.commit_port()
            if index == busy_at:
                self.held()
            self.beat(data)
        if commit_at == len(beats):
            self.commit_port()
        self.collect()
        self.tile_first = self.segment - 2 * (64 if stripe_end else 63)
        accepted = [data for data in traps if trap_fields(data)[0] < 4][:512]
        self.cycles += int((sum(row_costs(accepted, self.steps)) + 300) * self.slow)

    def collect(self):
        for data, last in self.engine.take_output():
            self.expected.append((KIND_BEAT << 164) | (int(last) << 160) | data)
            self.segment += 1

    # CONFIGURATION PORT
    def write(self, address, data):
        self.engine.cfg_write(address, data)
        self.command(OP_CFG_WRITE, address, data)
        self.cycles += 40

    def read(self, address, mask=0xFFFFFFFF):
        value = self.engine.cfg_read(address) & mask
        self.read_expect(address, value, mask)

    def read_expect(self, address, value, mask=0xFFFFFFFF):
        self.command(OP_CFG_READ, address, (mask << 32) | value)
        self.cycles += 40

    def status(self, mask=STATUS_MASK):
        self.read(STATUS, mask)

    def program(self, steps, control_word):
        for address, word in enumerate(steps):
            self.write(address, word)
        self.write(CONTROL, control_word)

    def commit(self, wait=True):
        accepted = self.engine.commit()
        if accepted:
            self.steps = self.engine.cfg_read(CONTROL) & 0xF
        self.commit_port(wait)
        return accepted

    def commit_port(self, wait=True):
        """The commit access alone, for a commit that the model has already applied."""
        self.command(OP_COMMIT, 0, self.random.getrandbits(32))
        self.cycles += 60
        if wait:
            self.wait_pending()

    def wait_pending(self):
        self.command(OP_WAIT_PENDING)
        self.cycles += 400

    def switch(self, steps, control_word, idle=False):
        """New configuration for the tiles that follow, by the rule of the configuration timing."""
        self.program(steps, control_word)
        if idle:
            self.idle()
        else:
            self.began()
        assert self.commit()

    # WAITS
    def began(self):
        self.command(OP_WAIT_OUT, self.tile_first + 1)

    def drained(self):
        self.command(OP_WAIT_OUT, self.segment)

    def idle(self):
        self.drained()
        self.command(OP_WAIT_IDLE)
        self.cycles += 400

    def held(self):
        """Reads BUSY at 1 once every beat so far has been taken and its state has reached STATUS."""
        self.command(OP_WAIT_TRAP)
        self.wait_core(100)
        self.wait_cfg(4)
        self.read_expect(STATUS, BUSY, BUSY)

    def settle(self):
        """Lets the status of every beat so far reach the configuration side.

        A bad layer is only found when its tile is rasterized, so this waits for the rows as well.
        """
        self.command(OP_WAIT_TRAP)
        self.drained()
        self.command(OP_WAIT_CORE, 24)
        self.command(OP_WAIT_CFG, 4)
        self.cycles += 100

    def wait_core(self, cycles):
        self.command(OP_WAIT_CORE, cycles)
        self.cycles += cycles

    def wait_cfg(self, cycles):
        self.command(OP_WAIT_CFG, cycles)
        self.cycles += 11 * cycles

    # RESETS
    def core_reset(self, hold=16):
        self.collect()
        self.expected.append(KIND_SEGMENT << 164)
        self.engine.core_reset()
        self.segment = 0
        self.tile_first = 0
        self.steps = 1
        self.command(OP_CORE_RESET)
        self.wait_core(hold)

    def core_release(self):
        self.command(OP_CORE_RELEASE)

    def cfg_reset(self, hold=4):
        self.engine.cfg_reset()
        self.command(OP_CFG_RESET)
        self.wait_cfg(hold)
        self.command(OP_CFG_RELEASE)

    # BENCH SETTINGS
    def trap_gaps(self, percent):
        self.command(OP_TRAP_GAPS, percent)

    def cov_ready(self, percent):
        self.command(OP_COV_READY, percent)
        self.slow = max(1.0, 100.0 / max(percent, 1) / 2.0)

    def cov_stall(self, cycles):
        self.command(OP_COV_STALL, cycles)
        self.cycles += cycles

    def figure(self, name, first, last, mean=None, row=None):
        """Cycles a row at the output from beat first to beat last of this segment, failing above the limits."""
        assert len(name) <= 12
        if mean is not None or row is not None:
            self.command(OP_FIGURE_LIMIT, round(100 * (mean or 0)), row or 0)
        self.command(OP_FIGURE, first, int.from_bytes(name.encode().rjust(12, b"\0"), "big") << 32 | last)

    # FILES
    def write_files(self):
        self.collect()
        self.expected.append(KIND_END << 164)
        commands = [(OP_WATCHDOG << 160) | (4 * self.cycles + 20000) << 128] + self.commands
        assert len(commands) < 16384 and len(self.expected) < 16384
        banner = "// generated by tests/cases/make_cases.py\n"
        (HERE / f"{self.name}.cmd.hex").write_text(banner + "".join(f"{word:042x}\n" for word in commands))
        (HERE / f"{self.name}.exp.hex").write_text(banner + "".join(f"{word:042x}\n" for word in self.expected))
        beats = sum(1 for word in self.expected if word >> 164 == KIND_BEAT)
        print(f"{self.name}: {len(commands)} commands, {beats} beats, watchdog {4 * self.cycles + 20000} cycles")

    # SHAPES
    def random_trap(self, layer, top, rows=(1, 64), width=(64, 4000), slope=12000):
        height = 4 * self.random.randint(*rows) + self.random.randint(-3, 3)
        bottom = max(top + 1, min(top + height, 256))
        left = self.random.randint(-1500, EDGE_MAX - 300)
        right = left + self.random.randint(*width)
        return trapezoid(layer, top, bottom, left, min(right, 65535),
                         self.random.randint(-slope, slope), self.random.randint(-slope, slope))

    def random_tile(self, count, layers, rows=(1, 64), width=(64, 4000), slope=12000):
        tops = sorted(self.random.randint(0, 255) for _ in range(count))
        return [self.random_trap(self.random.randrange(layers), top, rows, width, slope) for top in tops]

    def random_program(self, count, layers):
        steps = []
        written = []
        for index in range(count):
            sources = list(range(layers)) + [T0 + number for number in written]
            if index > 0 and self.random.random() < 0.2:
                sources.append(T0 + self.random.randrange(5))
            a = self.random.choice(sources)
            b = self.random.choice(sources)
            dst = self.random.randrange(5)
            steps.append(step(self.random.randrange(4), a, b, dst))
            written.append(dst)
        return steps + [step(self.random.randrange(4), self.random.randrange(9), self.random.randrange(9),
                             self.random.randrange(5)) for _ in range(8 - count)]


# Offset of the commit that lands at the next tile's start, from the output of a row of the tile before
TILE_REFERENCE_ROW = 40
TILE_REFERENCE_WAIT = 146

# PROGRAMS
# Eight steps whose last step reads L0, the first layer that row k + 2 writes.
WORKLOAD_PROGRAM = [
    step(OR, L0, L1, 0),
    step(AND_NOT, L2, L3, 1),
    step(XOR, T0, T1, 2),
    step(AND, L1, L2, 3),
    step(OR, T2, T3, 4),
    step(AND_NOT, T4, L3, 0),
    step(OR, T0, L2, 1),
    step(XOR, T1, L0, 0),
]
WORKLOAD_CONTROL = control(8, 4, bias_on=True)

# Reads T3 before writing it, so the first row after a core reset sees the cleared temporary.
CARRY_PROGRAM = [
    step(OR, L0, T3, 0),
    step(AND_NOT, T0, L1, 1),
    step(OR, L2, L3, 3),
    step(XOR, T1, T3, 2),
    step(OR, T2, L0, 0),
] + [0] * 3
CARRY_CONTROL = control(5, 4, bias_on=True, bias_plus=True)

PASS_PROGRAM = [step(OR, L0, L0, 0)] + [0] * 7


def workload_tile(case, shift):
    """16 full-height trapezoids, four per layer, layers interleaved L0 L1 L2 L3 L0 ..."""
    traps = []
    for index in range(16):
        left = 1000 * index + shift + case.random.randint(-200, 200)
        width = case.random.randint(500, 1500)
        traps.append(trapezoid(index % 4, 0, 256, left, left + width,
                               case.random.randint(-1500, 1500), case.random.randint(-1500, 1500)))
    return traps


def lane_tile(case, most_rows):
    """16 lanes of back-to-back shapes in pairs that keep the banks even, 16 live entries in every row."""
    lanes = []
    for pair in range(8):
        row = 0
        while row < 64:
            rows = min(case.random.randint(1, most_rows), 64 - row)
            for lane in (2 * pair, 2 * pair + 1):
                left = 1000 * lane + case.random.randint(0, 300)
                lanes.append((4 * row, trapezoid(lane % 4, 4 * row, 4 * (row + rows), left, left + 600,
                                                 case.random.randint(-900, 900), case.random.randint(-900, 900))))
            row += rows
    return [data for _, data in sorted(lanes, key=lambda item: item[0])]


def deep_tile(case, short):
    """About 512 entries, two rows tall, four pairs starting in every row, so that both banks read every address.

    Both entries of a pair share a layer and a top, one in each bank. Every row reads eight pairs, and
    the pairs that end in a row are its oldest, so none is picked in the row's last two cycles. The
    short pairs of row 0 (1 to 4) set which bank address is the last one read in each row.
    """
    starts = [(0, 1, 4 + slot) for slot in range(short)]
    starts += [(row, 2, 4 * (row % 2) + slot) for row in range(63) for slot in range(4)]
    traps = []
    for row, rows, slot in sorted(starts, key=lambda item: (item[0], item[1])):
        for side in range(2):
            left = 2000 * slot + 1000 * side + case.random.randint(0, 300)
            traps.append(trapezoid(slot % 4, 4 * row, 4 * (row + rows), left, left + 600,
                                   case.random.randint(-900, 900), case.random.randint(-900, 900)))
    return traps


def bank_tile(case):
    """Two entries start in each of rows 0 to 15: a long one to the tile's bottom at an even
    index and a one-row one at the odd index after it. From row 16 on, the even bank alone holds
    the 16 live entries, four per layer."""
    traps = []
    for row in range(16):
        left = 1000 * row + case.random.randint(0, 300)
        traps.append(trapezoid(row % 4, 4 * row, 256, left, left + 600,
                               case.random.randint(-900, 900), case.random.randint(-900, 900)))
        left = case.random.randint(0, 15000)
        traps.append(rect((row + 1) % 4, 4 * row, 4 * row + 4, left, left + 1200))
    return traps


def group_tile(case):
    """512 entries in 32 groups of 16, four per layer, each group two rows tall from top 8g to 8g + 8,
    so every row reads 16 entries and every entry ends on a row boundary."""
    traps = []
    for group in range(32):
        for index in range(16):
            left = 1000 * index + case.random.randint(0, 300)
            traps.append(trapezoid(index % 4, 8 * group, 8 * group + 8, left, left + 600,
                                   case.random.randint(-900, 900), case.random.randint(-900, 900)))
    return traps


def odd_span_tile(case, counts):
    """Full-height trapezoids, counts[layer] of each layer, taken in layer order L0 L1 L2 L3 L0 ..."""
    layers = [layer for turn in range(4) for layer in range(4) if counts[layer] > turn]
    traps = []
    for index, layer in enumerate(layers):
        left = 1000 * index + case.random.randint(0, 300)
        traps.append(trapezoid(layer, 0, 256, left, left + 600,
                               case.random.randint(-900, 900), case.random.randint(-900, 900)))
    return traps


def pair_rows_tile(case, offset):
    """Row 0 holds 2 * offset one-row shapes. Each odd row then starts three at consecutive indices from
    an even one, and each even row one more, so the odd rows take bank 0 addresses offset + 2g and
    offset + 2g + 1 with one bank 1 entry, and the list is empty when they start."""
    counts = [2 * offset] + [3, 1] * 31 + [0]
    traps = []
    for row, count in enumerate(counts):
        for number in range(count):
            left = case.random.randint(0, 15000) if row == 0 else 5000 * number + case.random.randint(0, 3000)
            traps.append(rect(0, 4 * row, 4 * row + 4, left, left + case.random.randint(100, 1200)))
    return traps


def banded_tile(case, layers, count, rows=(1, 6)):
    """Random trapezoids with a few per row, so that rows run at the step rate."""
    return case.random_tile(count, layers, rows=rows)


# TESTS
def workload():
    case = Case("workload", 1)
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)
    tiles = 6
    for number in range(tiles):
        case.tile(workload_tile(case, 37 * number), stripe_end=number == tiles - 1)
    case.figure("row_cycles", 128, 128 * (tiles - 1), mean=8.0, row=8)
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


def reset_core():
    case = Case("reset_core", 11)
    case.cov_ready(80)
    case.trap_gaps(10)
    case.switch(CARRY_PROGRAM, CARRY_CONTROL, idle=True)
    case.status()

    # Reset with one tile rasterizing, one waiting and one half loaded
    case.tile(banded_tile(case, 4, 40))
    case.tile(banded_tile(case, 4, 40))
    for data in banded_tile(case, 4, 20):
        case.beat(data)
    case.command(OP_WAIT_OUT, case.tile_first + 20)
    case.core_reset()
    # A one-trapezoid tile waits on the port through the reset.
    case.tile([rect(0, 6, 70, 3000, 9000)])
    case.core_release()
    case.wait_cfg(4)
    case.status()

    # Default configuration: one layer, so layer 1 is dropped
    case.tile([rect(0, 0, 256, 100, 2000), rect(1, 4, 100, 0, EDGE_MAX), rect(0, 8, 40, 5000, 7000)])
    case.settle()
    case.status()

    # Commit again from the staging set that the core reset kept
    case.began()
    assert case.commit()
    case.status()
    for number in range(2):
        case.tile(banded_tile(case, 4, 30), stripe_end=number == 1)

    # Reset with the output stalled, so that finished beats are dropped unsent
    case.cov_ready(100)
    case.tile(banded_tile(case, 4, 30))
    case.tile(banded_tile(case, 4, 30))
    case.command(OP_WAIT_OUT, case.tile_first - 60)
    case.cov_stall(400)
    case.wait_core(300)
    case.core_reset(hold=30)
    case.core_release()
    case.tile([rect(0, 0, 256, 0, EDGE_MAX)])
    case.began()
    case.program(WORKLOAD_PROGRAM, WORKLOAD_CONTROL)
    assert case.commit()
    case.status()
    case.tile(banded_tile(case, 4, 30), stripe_end=True)
    case.idle()

    # A one-cycle reset while the output is stalled, so that the feeder is held with trapezoids in the
    # edge generator, then a tile with shapes in its first rows. Five tiles fill the output buffer and
    # hold the scanner in the fifth, after its last beat has been taken.
    case.cov_stall(5000)
    for number in range(5):
        case.tile(banded_tile(case, 4, 30))
    case.command(OP_WAIT_TRAP)
    case.wait_core(1500)
    case.core_reset(hold=0)
    case.core_release()
    case.tile([rect(0, 0, 6, 2000, 9000), rect(0, 1, 12, 8000, 15000), rect(0, 4, 9, 0, 3000)], stripe_end=True)
    case.idle()

    # A one-cycle reset in mid-tile, while a span pair is issued in every cycle, then a program that reads
    # all four layers over rows where most layers have no span. Both layer sets must read 0 there.
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)
    case.tile(workload_tile(case, 0))
    case.command(OP_WAIT_OUT, case.tile_first + 40)
    case.core_reset(hold=0)
    case.core_release()
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)
    case.tile(sparse_layer_tile(), stripe_end=True)
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


def sparse_layer_tile():
    """Layer 1 alone at the west of rows 0 and 1, then one layer at a time, so that a layer left valid
    by a reset would show: layers 0 to 2 in the empty columns and layer 3 against layer 1."""
    return [rect(1, 0, 8, 0, 6000),
            rect(3, 16, 24, 4000, 9000),
            rect(1, 24, 32, 0, 6000),
            rect(0, 40, 44, 2000, 12000),
            rect(2, 48, 256, 9000, EDGE_MAX)]


def reset_cfg():
    case = Case("reset_cfg", 12)
    case.cov_ready(70)
    case.switch(CARRY_PROGRAM, CARRY_CONTROL, idle=True)

    # A refused commit leaves ERR_COMMIT for the reset to clear.
    case.write(CONTROL, control(0, 4))
    assert not case.commit()
    case.status()

    # Configuration reset with tiles in flight
    case.tile(banded_tile(case, 4, 40))
    case.tile(banded_tile(case, 4, 40))
    case.command(OP_WAIT_OUT, case.tile_first + 10)
    case.cfg_reset()
    case.read(CONTROL)
    for address in range(8):
        case.read(address)
    case.status()

    # The core keeps its configuration.
    case.tile(banded_tile(case, 4, 40))
    case.tile(banded_tile(case, 4, 40))

    # Commit again after the reset
    case.switch(WORKLOAD_PROGRAM, control(8, 4, bias_on=True, bias_erode=True))
    case.status()
    case.tile(workload_tile(case, 100))
    case.tile(banded_tile(case, 4, 40), stripe_end=True)

    # A reset while idle, and an access held from the first cycle after it
    case.idle()
    case.cfg_reset(hold=7)
    case.read(STATUS, STATUS_ALL)
    case.read(CONTROL)
    case.tile(banded_tile(case, 4, 20), stripe_end=True)
    case.idle()
    return case


def backpressure():
    case = Case("backpressure", 13)
    case.switch([step(AND_NOT, L0, L1, 0), step(OR, T0, L1, 1), step(XOR, T1, L0, 0)] + [0] * 5,
                control(3, 2, bias_on=True, bias_plus=True, bias_erode=True), idle=True)

    # A long stall fills the output buffer.
    case.cov_stall(900)
    for number in range(6):
        case.tile(case.random_tile(10, 2, rows=(1, 20)))
    case.drained()

    # Random cov_ready and gaps on trap_valid
    case.cov_ready(30)
    case.trap_gaps(30)
    for number in range(4):
        case.tile(case.random_tile(12, 2, rows=(1, 20)), stripe_end=number == 3)
    case.cov_ready(60)
    case.cov_stall(300)
    for number in range(3):
        case.tile(case.random_tile(12, 2, rows=(1, 30)), stripe_end=number == 2)
    case.idle()
    case.read(STATUS, STATUS_ALL)

    # A tile whose end beat has not come keeps BUSY at 1 with no row in flight, after its first
    # trapezoid and after its last.
    for held in (1, 12):
        case.tile(case.random_tile(12, 2, rows=(1, 30)), stripe_end=True, busy_at=held)
        case.idle()
        case.read(STATUS, STATUS_ALL)
    return case


def boundary_tiles(case, layers):
    """A pair of tiles with shapes on rows 62, 63, 0 and 1, where the bias window crosses the boundary."""
    first = sorted([case.random_trap(case.random.randrange(layers), top, rows=(1, 4))
                    for top in range(236, 256, 3)], key=trap_top)
    second = sorted([case.random_trap(case.random.randrange(layers), top, rows=(1, 3))
                     for top in range(0, 12, 2)], key=trap_top)
    return first, second


def boundary_tile(case, layers):
    """Shapes on rows 0 to 2 and 59 to 63 over a few longer ones."""
    traps = [case.random_trap(case.random.randrange(layers), top, rows=(1, 2), width=(300, 3000))
             for top in list(range(0, 10, 2)) + list(range(236, 256, 3))]
    traps += case.random_tile(8, layers, rows=(8, 40))
    return sorted(traps, key=trap_top)


def commit_switch():
    case = Case("commit_switch", 14)
    case.trap_gaps(15)
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)

    # Commit in mid-tile: rows 62 and 63 keep their program and bias, row 0 takes the new ones.
    first, second = boundary_tiles(case, 4)
    case.tile(sorted(banded_tile(case, 4, 20) + [rect(3, 250, 256, 0, 8000)], key=trap_top))
    case.tile(first)
    case.switch([step(OR, L0, L2, 2), step(AND, T2, L1, 0)] + [0] * 6,
                control(2, 3, bias_on=True, bias_plus=True, bias_erode=True))
    # Layer 3 is over the new layer count and is dropped.
    case.tile(second + [rect(3, 20, 60, 0, EDGE_MAX)])
    case.settle()
    case.status()

    # Commit C1, then P2 while C1 is outstanding, then half of P3 in staging only
    case.program(CARRY_PROGRAM, CARRY_CONTROL)
    case.began()
    assert case.commit(wait=False)
    case.write(CONTROL, control(5, 3, bias_on=True, bias_erode=True))
    assert case.commit(wait=False)
    for address in range(4):
        case.write(address, step(XOR, L1, L0, address))
    case.wait_pending()
    for address in range(5):
        case.read(address)
    case.tile(sorted(banded_tile(case, 4, 30) + [rect(3, 8, 200, 0, 9000)], key=trap_top))
    case.settle()
    case.status()
    case.switch(CARRY_PROGRAM, CARRY_CONTROL)
    case.tile(banded_tile(case, 4, 30))

    # Back-to-back commits, so that the second one always lands in the pending set
    case.program(WORKLOAD_PROGRAM, control(8, 4, bias_on=True, bias_plus=True))
    case.began()
    assert case.commit(wait=False)
    assert case.commit(wait=False)
    for address in range(4):
        case.write(address, step(OR, L3, L3, address))
    case.wait_pending()
    case.tile(banded_tile(case, 4, 30), stripe_end=True)

    # Commit while idle between tiles
    case.switch([step(XOR, L0, L1, 0)] + [0] * 7, control(1, 2), idle=True)
    case.tile(banded_tile(case, 2, 30))

    # A second commit replaces a waiting copy that has not become working.
    case.program(WORKLOAD_PROGRAM, control(8, 4))
    case.began()
    assert case.commit()
    case.program([step(AND_NOT, L3, L2, 0)] + [0] * 7, control(1, 4, bias_on=True))
    assert case.commit()
    case.tile(banded_tile(case, 4, 30))
    case.tile(banded_tile(case, 4, 30), stripe_end=True)

    # The bias mode alone changes in mid-tile.
    modes = [control(8, 4, bias_on=True), control(8, 4, bias_on=True, bias_plus=True, bias_erode=True),
             control(8, 4), control(8, 4, bias_on=True, bias_erode=True), control(8, 4, bias_on=True, bias_plus=True)]
    case.switch(WORKLOAD_PROGRAM, modes[0], idle=True)
    for number, mode in enumerate(modes[1:]):
        case.tile(boundary_tile(case, 4))
        case.switch(WORKLOAD_PROGRAM, mode)
    case.tile(boundary_tile(case, 4), stripe_end=True)
    case.idle()
    case.trap_gaps(0)
    commit_in_row_zero(case)
    commit_at_tile_start(case)
    case.read(STATUS, STATUS_ALL)
    commit_without_spans(case)
    commit_layer_count(case)
    case.read(STATUS, STATUS_ALL)
    return case


def heavy_row_zero(case, count):
    """Row 0 of many one-row shapes of layers 0 and 1 over a few tall ones, all with tops in row 0."""
    traps = []
    for index in range(count):
        left = case.random.randint(0, 15000)
        traps.append(rect(index % 2, index % 4, 4, left, min(left + case.random.randint(64, 1200), EDGE_MAX)))
    tall = [trapezoid(layer, 2, 256, 1000 + 2500 * number, 3500 + 2500 * number,
                      case.random.randint(-2000, 2000), case.random.randint(-2000, 2000))
            for number, layer in enumerate([0, 1, 0, 1, 1, 0])]
    return sorted(traps + tall, key=trap_top)


def commit_in_row_zero(case):
    """Commits that land while row 0 of a tile sends many records, and before the next tile's long row 0."""
    first = ([step(OR, L0, L1, 0)] + [0] * 7, control(1, 2, bias_on=True))
    second = ([step(AND_NOT, L1, L0, 0)] + [0] * 7, control(1, 2, bias_on=True, bias_plus=True, bias_erode=True))
    third = ([step(XOR, L0, L1, 0)] + [0] * 7, control(1, 2))

    # The commit lands in row 0 of the running tile, so only the next tile may switch. Row 0 starts
    # about 20 cycles after the tile-end beat and lasts about 150.
    case.switch(*first, idle=True)
    case.program(*second)
    case.tile(heavy_row_zero(case, 300))
    case.command(OP_WAIT_TRAP)
    case.wait_core(40)
    assert case.commit()
    case.tile(heavy_row_zero(case, 40))

    # The commit lands in mid-tile, and the next tile's row 0 sends many records of row 0.
    case.program(*third)
    case.began()
    assert case.commit()
    case.tile(heavy_row_zero(case, 200))
    case.tile(heavy_row_zero(case, 20), stripe_end=True)
    case.idle()


def commit_at_tile_start(case):
    """Commits swept in one-cycle steps across the start of the next tile.

    Program A reads layer 1 with bias off, B reads layer 0 with a square dilation, and the tile
    draws in layer 1 exactly the dilation of its layer-0 shapes. Whichever copy the tile gets,
    its rows are the same, and only a mix of A's program and B's bias changes them.
    """
    program_a = ([step(OR, L1, L1, 0)], control(1, 2))
    program_b = ([step(OR, L0, L0, 0)], control(1, 2, bias_on=True))
    shapes = []
    for number in range(6):
        top = 4 * (4 + 8 * number)
        left = 256 * case.random.randint(1, 50)
        width = 256 * case.random.randint(1, 10)
        height = 4 * case.random.randint(1, 5)
        shapes.append(rect(0, top, top + height, left, left + width))
        shapes.append(rect(1, top - 4, top + height + 4, left - 256, min(left + width + 256, EDGE_MAX)))
    shapes.sort(key=trap_top)
    for delay in range(11):
        case.switch(WORKLOAD_PROGRAM, control(8, 4), idle=True)
        case.gap(1 + delay)
        case.tile(workload_tile(case, 80 * delay), stripe_end=True)
        reference = case.tile_first + 2 * TILE_REFERENCE_ROW
        case.program(*program_a)
        assert case.commit()
        case.program(*program_b)
        case.tile(shapes)
        case.command(OP_WAIT_OUT, reference)
        case.wait_core(TILE_REFERENCE_WAIT)
        assert case.commit()
        case.tile([], stripe_end=True)
        case.idle()


def long_tile(layers, count, shapes=()):
    """count full-height slivers, so that every row reads count / 2 entries a bank and the tile
    rasterizes for long enough that a commit sent after its first row lands before it ends."""
    traps = [trapezoid(index % layers, 0, 256, 256 * index + 40, 256 * index + 200, 0, 0) for index in range(count)]
    return sorted(traps + list(shapes), key=trap_top)


def layered_tile(case, layers):
    """Shapes of every layer from row 0 on, the layers taken in turn, so that each half of the beats holds all."""
    tops = sorted([0] + [case.random.randint(0, 250) for _ in range(23)])
    return [case.random_trap(index % layers, top, rows=(2, 20), width=(800, 6000), slope=4000)
            for index, top in enumerate(tops)]


def commit_layer_count(case):
    """A commit that changes the layer count while the next tile loads or waits behind a rasterizing tile.

    Tile A rasterizes under two layers. The four-layer commit lands before tile B is sent, after half
    of its beats, or after its tile-end beat, and B's layers 2 and 3 must all be rasterized. Then a
    two-layer commit lands after B (with layers 2 and 3) has loaded, and those layers are dropped.
    """
    two = ([step(XOR, L0, L1, 0)], control(1, 2))
    four = ([step(OR, L0, L2, 0), step(AND_NOT, T0, L3, 1), step(XOR, T1, L1, 0)], control(3, 4))
    two_reading_three = ([step(OR, L0, L3, 0), step(XOR, T0, L1, 0)], control(2, 2, bias_on=True))
    for old, layers, new, where in ((two, 2, four, "before"), (two, 2, four, "half"), (two, 2, four, "loaded"),
                                    (four, 4, two_reading_three, "loaded")):
        case.core_reset()
        case.core_release()
        case.switch(*old, idle=True)
        case.program(*new)
        case.tile(long_tile(layers, 32))
        case.began()
        second = layered_tile(case, 4)
        commit_at = {"before": 0, "half": len(second) // 2, "loaded": len(second) + 1}[where]
        case.tile(second, stripe_end=True, commit_at=commit_at)
        case.settle()
        case.status()
    case.idle()


def commit_without_spans(case):
    """A commit whose tile has no span in its first rows, or none at all.

    Tile A ends with a full row, bias off. A dilating commit lands before tile B starts, and B
    begins in row 10, so B's row 0 is the dilation of A's last row. An empty tile B takes the
    commit too, and so does the tile C after it.
    """
    plain = ([step(OR, L0, L0, 0)], control(1, 1))
    dilate = ([step(OR, L0, L0, 0)], control(1, 1, bias_on=True))
    full_row = [rect(0, 252, 256, 0, EDGE_MAX)]
    late = [rect(0, 40, 60, 3000, 8000), rect(0, 44, 120, 9000, 9600), rect(0, 200, 230, 100, 900)]
    for second, where in ((late, "before"), (late, "loaded"), ([], "before"), ([], "loaded")):
        case.switch(*plain, idle=True)
        case.program(*dilate)
        case.tile(long_tile(1, 32, full_row))
        case.began()
        case.tile(second, stripe_end=bool(second), commit_at=0 if where == "before" else len(second) + 1)
        if not second:
            case.tile([rect(0, 0, 4, 6000, 7000), rect(0, 100, 140, 0, 5000)], stripe_end=True)
        case.idle()


def commit_reset():
    case = Case("commit_reset", 15)
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)
    case.tile(banded_tile(case, 4, 30), stripe_end=True)
    case.idle()

    # Commits while clk_core is in reset: C1, then P2 into the pending set, then half of P3
    case.core_reset(hold=8)
    case.program(CARRY_PROGRAM, CARRY_CONTROL)
    assert case.commit(wait=False)
    case.read_expect(STATUS, COMMIT_PENDING, COMMIT_PENDING | CONFIGURED)
    case.program([step(XOR, L0, L1, 1), step(OR, T1, L2, 0)] + [0] * 6, control(2, 3, bias_on=True))
    assert case.commit(wait=False)
    for address in range(4):
        case.write(address, step(AND, L1, L2, 4))
    case.wait_cfg(10)
    case.read_expect(STATUS, COMMIT_PENDING, COMMIT_PENDING | CONFIGURED)
    case.core_release()
    case.wait_pending()
    case.status()
    case.tile(sorted(banded_tile(case, 3, 30) + [rect(3, 40, 120, 0, EDGE_MAX)], key=trap_top))
    case.tile(banded_tile(case, 3, 30), stripe_end=True)
    case.settle()
    case.status()
    case.idle()

    # Core reset during a commit: either outcome is allowed, so software commits again.
    case.program(WORKLOAD_PROGRAM, control(8, 3, bias_on=True, bias_erode=True))
    assert case.commit(wait=False)
    case.core_reset(hold=3)
    case.core_release()
    case.wait_pending()
    assert case.commit()
    case.wait_cfg(4)
    case.status()
    case.tile(banded_tile(case, 3, 30), stripe_end=True)
    case.idle()

    # Configuration reset during a commit, with a second one pending
    case.program(CARRY_PROGRAM, CARRY_CONTROL)
    assert case.commit(wait=False)
    assert case.commit(wait=False)
    case.cfg_reset(hold=2)
    case.read(CONTROL)
    case.wait_pending()
    case.program(CARRY_PROGRAM, CARRY_CONTROL)
    assert case.commit()
    case.status()
    case.tile(banded_tile(case, 4, 30), stripe_end=True)
    case.idle()

    # Refused commits change nothing but ERR_COMMIT.
    refused = [
        ([0] * 8, control(0, 2)),
        ([0] * 8, control(9, 2)),
        ([0] * 8, control(1, 0)),
        ([0] * 8, control(1, 5)),
        ([step(OR, L0, L1, 0), step(OR, 9, L1, 0)] + [0] * 6, control(2, 2)),
        ([step(OR, L0, L1, 0), step(OR, L1, 9, 0)] + [0] * 6, control(2, 2)),
        ([step(OR, L0, L1, 5), step(OR, L1, L0, 0)] + [0] * 6, control(2, 2)),
    ]
    for number, (steps, control_word) in enumerate(refused):
        case.program(steps, control_word)
        assert not case.commit()
        case.status()
        case.tile(banded_tile(case, 3, 20), stripe_end=number % 3 == 2 or number == len(refused) - 1)
    case.idle()

    # Checks apply only to steps below the count.
    case.switch([step(OR, L0, L1, 0), step(OR, 15, 15, 7)] + [0] * 6, control(1, 2, bias_on=True, bias_plus=True),
                idle=True)
    case.status()
    case.tile(banded_tile(case, 2, 20), stripe_end=True)

    # Register map: masks, read-only and unused addresses
    case.write(CONTROL, 0xFFFFFFFF)
    case.read(CONTROL)
    case.write(5, 0xFFFFFFFF)
    case.read(5)
    case.write(STATUS, 0xFFFFFFFF)
    case.status()
    for address in range(0xB, 0x10):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(COMMIT)
    case.cfg_reset()
    case.read(CONTROL)
    case.read(5)
    case.status()
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


# Eight steps that read layer 1 last, as late as the next row of its layer set allows.
LAYER_ONE_PROGRAM = [
    step(AND_NOT, L0, L1, 0),
    step(OR, T0, T0, 1),
    step(AND, T1, L0, 2),
    step(XOR, T2, L1, 3),
    step(OR, T3, T0, 4),
    step(AND_NOT, T4, L1, 1),
    step(OR, T1, L0, 2),
    step(OR, L1, T2, 0),
]


def layer_set_tiles(case, stripes):
    """Tiles in which layer 1 ends in a full row k, and rows k + 2 and k + 4 (same layer set) follow.

    stripes holds, for each tile of each stripe, events (k, kind). Rows k + 2 and k + 4 have no
    layer-1 span (kind "empty" or "layer0"), or one narrow layer-1 span in row k + 4 ("later")
    or in row k + 2 ("between"). They may fall into the next tile or the next stripe.
    """
    shapes = [[[] for _ in tiles] for tiles in stripes]
    for stripe, tiles in enumerate(stripes):
        for tile, events in enumerate(tiles):
            for number, (k, kind) in enumerate(events):
                left = 64 * case.random.randint(0, 200)
                top = 4 * k - 4 * (number % 2)
                shapes[stripe][tile].append(rect(1, top, 4 * k + 4, 0, EDGE_MAX))
                for offset in (2, 4):
                    place, row = (stripe, tile + (k + offset) // 64), (k + offset) % 64
                    if place[1] == len(tiles):
                        place = (stripe + 1, 0)
                    if place[0] == len(stripes):
                        continue
                    if kind == "layer0" or (kind == "between" and offset == 4):
                        shape = rect(0, 4 * row, 4 * row + 4, left, left + 2000)
                    elif (kind == "later" and offset == 4) or (kind == "between" and offset == 2):
                        shape = rect(1, 4 * row + 1, 4 * row + 3, left + 300, left + 1500)
                    else:
                        continue
                    shapes[place[0]][place[1]].append(shape)
    return [(sorted(traps, key=trap_top), tile == len(tiles) - 1)
            for tiles in shapes for tile, traps in enumerate(tiles)]


def layer_sets(case):
    """Stale layer entries: rows k, k + 2 and k + 4 share a layer set, and only row k writes layer 1."""
    stripes = [
        [[(1, "empty"), (8, "layer0"), (14, "later"), (21, "between"), (27, "empty"), (34, "layer0"),
          (40, "later"), (47, "between"), (53, "empty"), (62, "layer0")],
         [(4, "later"), (10, "between"), (17, "empty"), (23, "layer0"), (30, "later"), (36, "between"),
          (43, "empty"), (49, "layer0"), (56, "later"), (63, "between")],
         [(5, "empty"), (11, "layer0"), (18, "later"), (62, "later")]],
        [[(4, "between"), (10, "empty"), (17, "layer0"), (23, "later"), (63, "empty")]],
        [[(5, "layer0"), (12, "between"), (63, "empty")], [], [(2, "later"), (9, "empty"), (63, "layer0")]],
        [[(6, "later"), (13, "between"), (40, "empty")]],
    ]
    case.trap_gaps(0)
    case.cov_ready(100)
    for steps, control_word in (([step(OR, L1, L1, 0)], control(1, 2)), (LAYER_ONE_PROGRAM, control(8, 2))):
        case.switch(steps, control_word, idle=True)
        for traps, stripe_end in layer_set_tiles(case, stripes):
            case.tile(traps, stripe_end=stripe_end)
        case.idle()


def stripes():
    case = Case("stripes", 16)
    case.trap_gaps(20)
    case.cov_ready(85)
    case.switch([step(OR, L0, L0, 0), step(AND_NOT, T0, L1, 0)] + [0] * 6,
                control(2, 2, bias_on=True), idle=True)

    # A stripe of two tiles, then one of three, since 64 mod 3 is 1
    case.tile(case.random_tile(30, 2, rows=(2, 30)))
    case.tile(case.random_tile(30, 2, rows=(2, 30)), stripe_end=True)
    for number in range(3):
        case.tile(case.random_tile(30, 2, rows=(2, 30)), stripe_end=number == 2)

    # A stripe of one tile, with shapes on its first and last rows
    case.tile([rect(0, 0, 6, 0, 7000), rect(1, 1, 3, 2000, 12000), rect(0, 250, 256, 3000, EDGE_MAX)], stripe_end=True)

    # A full-tile rectangle at index 1, then one-trapezoid tiles on the same pair
    case.tile([rect(1, 0, 2, 500, 900), rect(0, 0, 256, 0, EDGE_MAX)])
    case.tile([rect(1, 40, 90, 3000, 4000), rect(0, 60, 61, 100, 200)])
    case.tile([rect(1, 100, 180, 6000, 6500)])
    case.tile([rect(0, 12, 13, 8000, 8100)])
    case.tile([rect(0, 30, 200, 1000, 15000)])

    # Rows that start two entries at adjacent bank 0 addresses and one in bank 1, with nothing listed
    for offset in (0, 64, 128, 194):
        case.tile(pair_rows_tile(case, offset))

    # Empty tiles, in mid-stripe and at its end, with idle gaps on the port
    case.gap(40)
    case.tile([])
    case.gap(7)
    case.tile([rect(0, 0, 256, 4000, 4100), rect(1, 128, 256, 0, 1000)])
    case.tile([])
    case.tile([], stripe_end=True)

    # Shapes that cover nothing: bottom at or above top, left at or past right
    case.tile([rect(0, 10, 10, 0, EDGE_MAX), rect(1, 20, 5, 0, EDGE_MAX), rect(0, 30, 90, 5000, 5000),
               rect(1, 40, 300, 9000, 100), rect(0, 200, 511, 100, 3000)], stripe_end=True)
    case.idle()
    layer_sets(case)
    case.read(STATUS, STATUS_ALL)
    return case


def limits():
    case = Case("limits", 17)
    case.trap_gaps(5)
    program = [step(OR, L0, L1, 0)] + [0] * 7
    case.switch(program, control(1, 2), idle=True)

    # Exactly 512 trapezoids
    full = case.random_tile(512, 2, rows=(1, 2), width=(64, 2000))
    case.tile(full)
    case.settle()
    case.status()

    # 16 full-height shapes fill the register list, so the eight shapes of every later row are refused
    # a slot, and those that end are cleared from their banks by address, in both halves of each bank.
    # In rows 1 to 31 the fourth and fifth shapes reach the tile's bottom and stay in their banks,
    # where a clear meant for an index 256 higher must not reach them. Each has a lane of its own, so
    # a lost one shows.
    crowd = [rect(index % 2, 0, 256, 15900 + 30 * index, 15930 + 30 * index) for index in range(16)]
    for row in range(1, 63):
        for number in range(8):
            if row < 32 and number in (3, 4):
                left = 240 * (2 * row + number - 5) + 40
                crowd.append(rect(number % 2, 4 * row, 256, left, left + 150))
            else:
                left = case.random.randint(0, 15000)
                crowd.append(rect(number % 2, 4 * row, 4 * row + 4, left, left + case.random.randint(100, 1200)))
    case.tile(crowd)

    # A dropped trapezoid does not move the sort reference.
    case.tile([rect(0, 100, 120, 0, 3000), rect(1, 90, 110, 3000, 5000), rect(0, 95, 130, 4000, 9000),
               rect(1, 150, 170, 4000, 9000)])
    case.settle()
    case.status()

    # 513th and 514th trapezoids, then an unsorted one
    case.tile(case.random_tile(514, 2, rows=(1, 2), width=(64, 2000)))
    case.settle()
    case.status()
    case.tile([rect(0, 80, 100, 0, 4000), rect(1, 79, 100, 5000, 9000), rect(0, 90, 95, 9000, 12000)],
              stripe_end=True)
    case.settle()
    case.status()

    # A bad layer alone sets only ERR_LAYER.
    case.idle()
    case.core_reset()
    case.core_release()
    case.switch(program, control(1, 2), idle=True)
    case.tile([rect(1, 50, 60, 0, 1000), rect(4, 70, 80, 0, 1000), rect(0, 70, 90, 2000, 3000)], stripe_end=True)
    case.settle()
    case.status()

    # A bad layer is stored, so it becomes the sort reference and fills a place of the 512.
    case.tile([rect(1, 50, 60, 0, 1000), rect(6, 70, 80, 0, 1000), rect(0, 60, 70, 2000, 3000),
               rect(0, 90, 100, 4000, 5000)], stripe_end=True)
    case.settle()
    case.status()
    case.idle()
    case.core_reset()
    case.core_release()
    case.switch(program, control(1, 2), idle=True)
    case.tile(case.random_tile(511, 2, rows=(1, 1), width=(64, 1000)) + [rect(7, 255, 256, 0, 100),
                                                                         rect(1, 255, 256, 200, 9000)],
              stripe_end=True)
    case.settle()
    case.status()

    # Overflow wins over unsorted.
    case.idle()
    case.core_reset()
    case.core_release()
    case.switch(program, control(1, 2), idle=True)
    case.tile(case.random_tile(512, 2, rows=(1, 1), width=(64, 1000)) + [rect(1, 0, 4, 0, 100)], stripe_end=True)
    case.settle()
    case.status()

    # A bad layer below 4 that covers no subrow must set ERR_LAYER alone: bottom at top in mid-tile, in
    # the second tile after a reset (the second trapezoid pair), then bottom below top in the last row,
    # in the first tile (the first pair).
    for before, traps in (([rect(0, 20, 40, 0, 3000)],
                           [rect(0, 10, 40, 0, 3000), rect(3, 61, 61, 0, 1000), rect(1, 70, 90, 2000, 5000)]),
                          ([], [rect(1, 30, 34, 500, 900), rect(2, 254, 7, 0, 4000)])):
        case.idle()
        case.core_reset()
        case.core_release()
        case.switch(program, control(1, 2), idle=True)
        if before:
            case.tile(before)
        case.tile(traps, stripe_end=True)
        case.settle()
        case.status()
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


def scan_cost():
    case = Case("scan_cost", 18)
    case.switch(WORKLOAD_PROGRAM, WORKLOAD_CONTROL, idle=True)

    # (a) tall lines and one-row bars, 480 entries
    tall = [trapezoid(layer, 0, 256, 2000 + 3000 * layer, 2600 + 3000 * layer, 300, -300) for layer in range(4)]
    bars = []
    for row in range(64):
        for number in range(8 if row < 28 else 7):
            left = case.random.randint(0, 15000)
            bars.append(rect(number % 4, 4 * row, 4 * row + 4, left, left + case.random.randint(100, 1400)))
    tile_a = tall + bars

    # (b) 16 lanes of back-to-back shapes, 1 to 16 rows tall
    tile_b = lane_tile(case, 16)

    # (c) a one-row shape, then 16 full-height ones from index 1
    tile_c = [rect(2, 0, 4, 100, 900)] + workload_tile(case, 60)

    # (d) about 512 entries, with every bank address the last read of some row
    tiles = [("bars_cycles", tile_a), ("mixed_cycles", tile_b), ("odd_cycles", tile_c)]
    tiles += [(f"deep{short}_cycles", deep_tile(case, short)) for short in range(1, 5)]
    for number, (name, traps) in enumerate(tiles):
        start = case.segment + (2 if number else 0)
        case.tile(traps)
        case.figure(name, start, start + 2 * 62, mean=8.0, row=8)
        costs = row_costs(traps, 8)
        print(f"  {name}: {len(traps)} entries, rule gives {max(costs)} cycles at most and {sum(costs) / 64:.2f} a row")

    # (e) 16 long entries in the even bank. Row 15 holds 17 spans, five of them in layer 0, so it needs
    # 9 pair cycles, and every other row has at most four spans a layer. Output row j follows the bias
    # strobe of row j, which follows the last step of row j + 1 by 3 cycles. Where the pairs bound the
    # rows, that step comes 11 cycles after the last pair of row j + 1, so the gap before output row j
    # is the gap between the last pairs of rows j and j + 1. Row 15 therefore lengthens the gap before
    # output row 14, and the one before output row 15 while row 16's pairs queue behind it. The figures
    # skip those two gaps.
    start = case.segment + 2
    case.tile(bank_tile(case))
    case.figure("rise_cycles", start, start + 2 * 13, mean=8.0, row=8)
    case.figure("bank_cycles", start + 2 * 15, start + 2 * 62, mean=8.0, row=8)

    # (f) 32 groups of two rows, every row four layers of four spans, the gaps before output rows 1 to 62
    start = case.segment + 2
    case.tile(group_tile(case))
    case.figure("group_cycles", start, start + 2 * 62, mean=8.0, row=8)

    # (g) full-height shapes with an odd span count in every row, eight pairs a row
    for counts in ((4, 4, 4, 3), (4, 3, 3, 3)):
        start = case.segment + 2
        case.tile(odd_span_tile(case, counts))
        case.figure(f"odd{sum(counts)}_cycles", start, start + 2 * 62, mean=8.0, row=8)

    # (h) trapezoids that cover nothing cost no read. Rows 0 to 15 each hold fifteen entries in
    # layers 0 0 0 0 1 1 1 2 2 2 3 3 1 2 3, the fourteenth covering nothing, so 4, 4, 3 and 3 spans;
    # five such tiles back to back. Then sixteen full-height entries, four a layer, with one entry
    # that covers nothing in rows 4, 12, ..., 60: 16 reads a row. Every row takes 8 cycles and
    # every tile 512.
    start = case.segment + 2
    for number in range(5):
        traps = []
        for row in range(16):
            for index, layer in enumerate((0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 1, 2, 3)):
                left = 1000 * index + case.random.randint(0, 300)
                bottom = 4 * row if index == 13 else 4 * row + 4
                traps.append(rect(layer, 4 * row, bottom, left, left + 600))
        case.tile(traps)
    case.figure("emptyA_rows", start, start + 2 * 64 * 4, mean=8.0, row=8)
    start = case.segment + 2
    for number in range(3):
        traps = workload_tile(case, 0)
        for row in range(4, 64, 8):
            top = 4 * row + case.random.randint(0, 3)
            traps.append(trapezoid((row // 8) % 4, top, top - case.random.randint(0, 3), 2000, 9000, 100, -100))
        case.tile(traps)
    case.figure("emptyB_rows", start, start + 2 * 64 * 2, mean=8.0, row=8)
    case.tile(workload_tile(case, 0), stripe_end=True)
    case.idle()
    return case


def edges():
    case = Case("edges", 19)
    case.trap_gaps(10)
    case.cov_ready(90)
    case.switch(PASS_PROGRAM, control(1, 1), idle=True)

    # Sloped tops at 4r + 1 to 4r + 3, and a 64-row sloped trapezoid over rows 1 and 40
    traps = []
    for top in (1, 2, 3, 5, 6, 7, 161, 162, 163):
        for slope in (32, -9000, 150000):
            traps.append(trapezoid(0, top, top + 9, 4000 + (top % 8) * 1500, 4000 + (top % 8) * 1500 + 1200,
                                   slope, slope + 4000))
    traps.append(trapezoid(0, 0, 256, 9000, 9300, -9000, -8000))
    traps.append(trapezoid(0, 1, 256, 12000, 12400, 7000, 9000))
    traps.append(trapezoid(0, 4, 256, 100, 700, 14000, 15000))
    traps.append(trapezoid(0, 4, 256, 15500, 16300, -15000, -14500))
    traps.append(trapezoid(0, 5, 200, 7000, 7100, 3000, 6000))
    case.tile(sorted(traps, key=trap_top))

    # Tops at subrows 2 and 253, the first and last rows
    case.tile([rect(0, 2, 3, 1000, 5000), trapezoid(0, 2, 40, 6000, 6600, 2000, -2000),
               rect(0, 253, 256, 2000, 9000), trapezoid(0, 253, 300, 12000, 12500, 40000, 90000)])

    # Clamps, sample centres and extreme slopes
    clamp = [
        rect(0, 0, 8, -65536, 100),
        rect(0, 8, 16, 16000, 65535),
        rect(0, 16, 24, 32, 96),
        rect(0, 16, 24, 160, 161),
        rect(0, 24, 32, 31, 33),
        trapezoid(0, 32, 64, 8000, 8200, -(1 << 23), (1 << 23) - 1),
        trapezoid(0, 64, 200, -3000, 20000, 60000, -60000),
        trapezoid(0, 100, 256, 0, 64, 0, 1 << 14),
        trapezoid(0, 128, 256, 16384, 16384, -(1 << 15), 0),
    ]
    case.tile(sorted(clamp, key=trap_top))

    # Saturation: 20 overlapping shapes of one layer
    case.tile([rect(0, 4 * index, 200, 0, 4000 + 500 * index) for index in range(20)], stripe_end=True)

    # Each layer alone, then random shapes in all four
    for layer in range(1, 4):
        case.switch([step(OR, layer, layer, 0)] + [0] * 7, control(1, 4), idle=True)
        case.tile(case.random_tile(40, 4, slope=200000), stripe_end=True)
    case.switch(WORKLOAD_PROGRAM, control(8, 4, bias_on=True), idle=True)
    for number in range(3):
        case.tile(case.random_tile(40, 4, slope=60000), stripe_end=number == 2)
    case.idle()
    return case


def programs():
    case = Case("programs", 20)
    case.trap_gaps(15)
    case.cov_ready(80)
    modes = [(False, False, False), (True, False, False), (True, True, False), (True, False, True), (True, True, True)]
    first = True
    for number in range(10):
        layers = 1 + number % 4
        count = case.random.randint(1, 8)
        bias_on, bias_plus, bias_erode = modes[number % len(modes)]
        steps = case.random_program(count, layers)
        case.switch(steps, control(count, layers, bias_on, bias_plus, bias_erode), idle=first)
        first = False
        stripe_end = number % 3 == 2 or number == 9
        case.tile(case.random_tile(case.random.randint(5, 40), layers, rows=(1, 24)), stripe_end=stripe_end)
        if stripe_end:
            first = True
            case.idle()

    # Dense small shapes, so that the bias windows see many different values
    for number, (bias_plus, bias_erode) in enumerate([(False, False), (True, True), (False, True), (True, False)]):
        case.switch([step(OR, L0, L1, 0), step(AND_NOT, T0, L2, 0)] + [0] * 6,
                    control(2, 3, True, bias_plus, bias_erode), idle=number == 0)
        case.tile(case.random_tile(150, 3, rows=(1, 3), width=(64, 900), slope=40000), stripe_end=number == 3)
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


def level_traps(layer, row, values):
    """One-subrow rectangles that give pixel p of the row the coverage values[p]."""
    traps = []
    for subrow in range(4):
        covered = []
        for value in values:
            full, rest = divmod(value, 4)
            count = 4 if full > subrow else rest if full == subrow else 0
            covered += [True] * count + [False] * (4 - count)
        column = 0
        while column < 256:
            if covered[column]:
                end = column
                while end < 256 and covered[end]:
                    end += 1
                traps.append(rect(layer, 4 * row + subrow, 4 * row + subrow + 1, 64 * column, 64 * end))
                column = end
            else:
                column += 1
    return traps


def level_rows(case, count):
    """Rows whose pixels step by 1 from their neighbours on both axes, over the whole range 0 to 16."""
    rows = []
    values = [case.random.randint(0, 16)]
    for _ in range(63):
        values.append(min(max(values[-1] + case.random.choice((-1, 1)), 0), 16))
    for _ in range(count):
        rows.append(values)
        values = [min(max(value + case.random.choice((-1, 0, 1)), 0), 16) for value in values]
    return rows


def bias():
    case = Case("bias", 21)
    modes = [(False, False), (True, False), (False, True), (True, True)]
    for number, (bias_plus, bias_erode) in enumerate(modes):
        case.switch(PASS_PROGRAM, control(1, 1, bias_on=True, bias_plus=bias_plus, bias_erode=bias_erode), idle=True)

        # Levels at the top and bottom of a tile, across the boundary, and in mid-tile
        for tile in range(2):
            traps = []
            first = 24 if tile else 0
            for offset, values in enumerate(level_rows(case, 7 if tile else 6)):
                traps += level_traps(0, first + offset, values)
            if tile == 0:
                for offset, values in enumerate(level_rows(case, 4)):
                    traps += level_traps(0, 60 + offset, values)
            case.tile(traps, stripe_end=tile == 1)
    case.idle()
    case.read(STATUS, STATUS_ALL)
    return case


TESTS = [workload, reset_core, reset_cfg, backpressure, commit_switch, commit_reset, stripes, limits, scan_cost,
         edges, programs, bias]


def main():
    for path in HERE.glob("*.hex"):
        if path.read_text().startswith("// generated by tests/cases/make_cases.py"):
            path.unlink()
    for test in TESTS:
        test().write_files()


if __name__ == "__main__":
    main()
