# CONSTANTS

WIDTH = 256
ROW_BEATS = 64
STAGES = 4
CHORDS = 3
LAG_LIMIT_ROWS = 128

BYPASS = 0
EROSION = 1
DILATION = 2

OP_NONE = 0
OP_WRITE = 1
OP_READ = 2
OP_COMMIT = 3

NODES = 1 + STAGES
TOPHAT_NODE = 0

TOPHAT_CONTROL = 0
TOPHAT_HEIGHT = 1
TOPHAT_THRESHOLD = 2
TOPHAT_FLUSH = 3
STAGE_CONTROL = 0
STATUS = 15

TOPHAT_MASKS = {TOPHAT_CONTROL: 0x0003, TOPHAT_HEIGHT: 0xFFFF, TOPHAT_THRESHOLD: 0x00FF}


def stage_masks(chords=CHORDS):
    """Writable bits of each stage register; a stage built with fewer chords stores fewer."""
    masks = {STAGE_CONTROL: 0x0003 | ((1 << chords) - 1) << 4}
    for chord in range(chords):
        masks[1 + chord] = 0x0F1F
    return masks


STAGE_MASKS = stage_masks()

# Status bits
PENDING = 1 << 0
REFUSED = 1 << 1
WRITE_REFUSED = 1 << 1
LAG_REFUSED = 1 << 2
COMMIT_CANCELLED = 1 << 3
EARLY_TLAST = 1 << 4
LATE_TLAST = 1 << 5
EARLY_TUSER = 1 << 6
MISSING_TUSER = 1 << 7
FLUSHED = 1 << 8
CLK_STICKY = 0x1FC

# Input beat kinds
BEAT_DROPPED = 1
BEAT_FIRST = 2


# REGISTER SETS

def default_registers():
    """Staged or active register set: node -> {register: value}."""
    registers = {TOPHAT_NODE: {TOPHAT_CONTROL: 0, TOPHAT_HEIGHT: 0, TOPHAT_THRESHOLD: 0}}
    for stage in range(STAGES):
        registers[1 + stage] = {reg: 0 for reg in STAGE_MASKS}
    return registers


def copy_registers(registers):
    return {node: dict(values) for node, values in registers.items()}


def stage_control(op, enable):
    return (op & 3) | ((enable & 0xF) << 4)


def chord_register(rx, ry):
    return (rx & 0x1F) | ((ry & 0xF) << 8)


class StageConfig:
    def __init__(self, control, chords):
        self.op = control & 3
        if self.op == 3:
            self.op = BYPASS
        self.enable = (control >> 4) & 0xF
        self.chords = []
        for chord in range(CHORDS):
            if self.enable >> chord & 1:
                value = chords[chord]
                self.chords.append((value & 0x1F, (value >> 8) & 0xF))

    def h_max(self):
        if self.op == BYPASS or not self.chords:
            return 1
        return max(2 * ry + 1 for _, ry in self.chords)


class EngineConfig:
    """Active configuration seen by one stripe."""

    def __init__(self, registers):
        tophat = registers[TOPHAT_NODE]
        self.mode = tophat[TOPHAT_CONTROL] & 3
        self.height = tophat[TOPHAT_HEIGHT]
        self.threshold = tophat[TOPHAT_THRESHOLD]
        self.stages = []
        for stage in range(STAGES):
            values = registers[1 + stage]
            chords = [values[1 + chord] for chord in range(CHORDS)]
            self.stages.append(StageConfig(values[STAGE_CONTROL], chords))

    def lag_rows(self):
        return sum(stage.h_max() + 2 for stage in self.stages)

    def lag_accepted(self):
        if self.mode not in (1, 2):
            return True
        return self.lag_rows() <= LAG_LIMIT_ROWS


# PIXEL FUNCTION

def _window(values, radius, pick, neutral):
    if radius == 0:
        return list(values)
    extended = [neutral] * radius + list(values) + [neutral] * radius
    size = 2 * radius + 1
    return [pick(extended[i:i + size]) for i in range(len(values))]


def apply_stage(rows, widths, stage):
    """One stage over a stripe. widths[y] is the number of real pixels of row y."""
    if stage.op == BYPASS:
        return [list(row) for row in rows]
    pick = min if stage.op == EROSION else max
    neutral = 255 if stage.op == EROSION else 0
    height = len(rows)
    if not stage.chords:
        return [[neutral] * WIDTH for _ in range(height)]

    # Fill pixels are ignored like pixels outside the stripe
    masked = []
    for y, row in enumerate(rows):
        masked.append([value if x < widths[y] else neutral for x, value in enumerate(row)])

    results = []
    for rx, ry in stage.chords:
        columns = [_window(column, ry, pick, neutral) for column in zip(*masked)]
        column_rows = [list(row) for row in zip(*columns)]
        results.append([_window(row, rx, pick, neutral) for row in column_rows])
    merged = []
    for y in range(height):
        merged.append([pick(values) for values in zip(*[result[y] for result in results])])
    return merged


def unpack_beat(data):
    return [(data >> (8 * i)) & 0xFF for i in range(4)]


def pack_beat(pixels):
    return pixels[0] | pixels[1] << 8 | pixels[2] << 16 | pixels[3] << 24


def stripe_output(rows, config):
    """rows: list of rows, each the list of real beats (1..64 tdata words).
    Returns the output beats (tdata, tuser[4:0], tlast)."""
    widths = [4 * len(row) for row in rows]
    original = []
    for row in rows:
        pixels = []
        for data in row:
            pixels.extend(unpack_beat(data))
        original.append(pixels + [0] * (WIDTH - len(pixels)))

    result = original
    for stage in config.stages:
        result = apply_stage(result, widths, stage)

    beats = []
    for y, row in enumerate(rows):
        for beat in range(ROW_BEATS):
            first = 1 if (y == 0 and beat == 0) else 0
            last = 1 if beat == ROW_BEATS - 1 else 0
            if beat >= len(row):
                beats.append((0, first, last))
                continue
            pixels = []
            mask = 0
            for i in range(4):
                x = 4 * beat + i
                o = original[y][x]
                r = result[y][x]
                if config.mode == 1:
                    value = max(o - r, 0)
                elif config.mode == 2:
                    value = max(r - o, 0)
                else:
                    value = r
                pixels.append(value)
                if value > config.threshold:
                    mask |= 1 << i
            beats.append((pack_beat(pixels), first | mask << 1, last))
    return beats


# ENGINE

class Stripe:
    def __init__(self, config):
        self.config = config
        self.rows = []
        self.row = []


class Engine:
    """Port-level model. Events are applied in the order they reach the engine:
    a commit applies to every stripe that starts after it, and the stripe open
    at the commit keeps the configuration it started with. chords is the CHORDS
    parameter of the stages; node 0 shadows the same chords for its lag check."""

    def __init__(self, chords=CHORDS):
        self.chords = chords
        self.masks = stage_masks(chords)
        self.staged = default_registers()
        self.shadow = default_registers()
        self.active = default_registers()
        self.before_commit = self.active
        self.pending = False
        self.refused = False
        self.write_refused = [False] * STAGES
        self.sticky = 0
        self.open = None
        self.dropping = False
        self.output = []

    # Resets

    def core_reset(self, cancels_commit=False):
        self.active = default_registers()
        self.sticky = COMMIT_CANCELLED if cancels_commit else 0
        self.open = None
        self.dropping = False
        self.pending = False

    def ring_reset(self, cancels_commit=False):
        """cancels_commit: node 0 had taken a commit and the reset came before its mark was sent."""
        if cancels_commit:
            self.active = self.before_commit
            self.sticky |= COMMIT_CANCELLED
        self.staged = default_registers()
        self.shadow = default_registers()
        self.refused = False
        self.write_refused = [False] * STAGES
        self.pending = False

    def settle(self):
        """The commit in flight, if any, has finished."""
        self.pending = False

    # Configuration ring

    def frame(self, word):
        """Returns (expected ring_out word or None, compare mask of the data field)."""
        op = (word >> 29) & 7
        hops = (word >> 25) & 7
        register = (word >> 21) & 0xF
        data = word & 0xFFFF
        if op == OP_NONE:
            return word, 0xFFFF
        out_hops = (hops - NODES) & 7
        header = (word & ~(0xF << 25)) | (out_hops << 25)
        done = 1 << 28
        if op == OP_COMMIT:
            if self.pending:
                self.refused = True
                return None, 0
            self.pending = True
            self._commit()
            return header | done, 0xFFFF
        if op == OP_WRITE:
            # FLUSH still acts while pending, so that a waiting DMA can end its stripe
            if self.pending and not (hops == TOPHAT_NODE and register == TOPHAT_FLUSH):
                self.refused = True
                return None, 0
            if hops >= NODES:
                return header, 0xFFFF
            self._write(hops, register, data)
            return header | done, 0xFFFF
        if op == OP_READ:
            if hops >= NODES:
                return header, 0xFFFF
            value, mask = self._read(hops, register)
            return (header & ~0xFFFF) | done | value, mask
        return header, 0xFFFF

    def _commit(self):
        checked = copy_registers(self.shadow)
        checked[TOPHAT_NODE] = dict(self.staged[TOPHAT_NODE])
        if not EngineConfig(checked).lag_accepted():
            self.sticky |= LAG_REFUSED
            return
        self.before_commit = self.active
        self.active = copy_registers(self.staged)

    def _write(self, node, register, data):
        if node == TOPHAT_NODE:
            if register in TOPHAT_MASKS:
                self.staged[node][register] = data & TOPHAT_MASKS[register]
            elif register == TOPHAT_FLUSH:
                self.flush()
            elif register == STATUS and data & REFUSED:
                self.refused = False
            return
        if register in self.masks:
            self.shadow[node][register] = data & self.masks[register]
            self.staged[node][register] = data & self.masks[register]
        elif register == STATUS and data & WRITE_REFUSED:
            self.write_refused[node - 1] = False

    def _read(self, node, register):
        if register == STATUS:
            if node == TOPHAT_NODE:
                value = self.sticky | (REFUSED if self.refused else 0)
                if self.pending:
                    # Clock-domain bits may still be crossing
                    return value | PENDING, ~CLK_STICKY & 0xFFFF
                return value, 0xFFFF
            value = WRITE_REFUSED if self.write_refused[node - 1] else 0
            if self.pending:
                return value, 0xFFFF & ~PENDING
            return value, 0xFFFF
        return self.staged[node].get(register, 0), 0xFFFF

    # Stream slave

    def beat(self, data, tlast, tuser):
        """Returns BEAT_DROPPED for a beat that is taken and dropped, BEAT_FIRST for the first beat
        of a stripe, else 0."""
        if self.dropping:
            if not tuser:
                if tlast:
                    self.dropping = False
                return BEAT_DROPPED
            self.dropping = False
        if tuser and self.open is not None:
            # With a height of 0, tuser at a row boundary is the normal end of a stripe
            if self.open.config.height != 0 or self.open.row:
                self.sticky |= EARLY_TUSER
            self.end_stripe()
        kind = 0
        if self.open is None:
            self.open = Stripe(EngineConfig(self.active))
            kind = BEAT_FIRST
            if not tuser:
                self.sticky |= MISSING_TUSER
        row = self.open.row
        row.append(data)
        if tlast or len(row) == ROW_BEATS:
            if len(row) < ROW_BEATS:
                self.sticky |= EARLY_TLAST
            elif not tlast:
                self.sticky |= LATE_TLAST
                self.dropping = True
            self._end_row()
        return kind

    def flush(self):
        if self.open is None:
            return
        self.sticky |= FLUSHED
        self.end_stripe()

    def _end_row(self):
        stripe = self.open
        stripe.rows.append(stripe.row)
        stripe.row = []
        if stripe.config.height != 0 and len(stripe.rows) == stripe.config.height:
            self.end_stripe()

    def end_stripe(self):
        stripe = self.open
        if stripe.row:
            stripe.rows.append(stripe.row)
            stripe.row = []
        self.open = None
        self.output.extend(stripe_output(stripe.rows, stripe.config))


# FRAMES

def frame(op, node, register, data=0):
    return (op & 7) << 29 | (node & 7) << 25 | (register & 0xF) << 21 | (data & 0xFFFF)
