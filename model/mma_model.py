import re
from collections import deque
from pathlib import Path

ROWS = 32
ROW_BITS = 256
ALL_ONES = (1 << ROW_BITS) - 1
BLOCK_ID = 0x4D4D4131

OP_NOP = 0
OP_MOPA = 1
OP_ZERO = 2
OP_LOAD = 3
OP_STORE = 4
OP_STATUS = 5
OP_RESERVED = 6
OP_CFG = 7

CFG_CTRL = 0
CFG_CLEAR = 1
CTRL_RESET = 2

COUNTED = {OP_MOPA: 0, OP_ZERO: 1, OP_LOAD: 2, OP_STORE: 3, OP_STATUS: 4}


def package_lanes(path=None):
    """Read LANES from a lanes package (rtl/mma_lanes_pkg.sv by default), so that the model follows the build."""
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "mma_lanes_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"LANES not found in {path}")
    return int(match.group(1))


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def opcode(cmd):
    return field(cmd, 21, 3)


# COMMAND ENCODERS

def mopa(tile, int16=False, row_signed=True, col_signed=True, junk=0):
    cmd = OP_MOPA << 21
    cmd |= int(int16) << 20
    cmd |= int(row_signed) << 19
    cmd |= int(col_signed) << 18
    cmd |= tile & 7
    unused = (0x3FFF8 if int16 else 0x3FFFC) & junk
    return cmd | unused


def zero(mask, junk=0):
    return (OP_ZERO << 21) | (mask & 0xFF) | (junk & 0x1FFF00)


def load(junk=0):
    return (OP_LOAD << 21) | (junk & 0x1FFFFF)


def store(row, tag, junk=0):
    return (OP_STORE << 21) | (row & 31) | ((tag & 0xFF) << 8) | (junk & 0x1F00E0)


def status(tag, junk=0):
    return (OP_STATUS << 21) | ((tag & 0xFF) << 8) | (junk & 0x1F00FF)


def cfg(register, data, junk=0):
    return (OP_CFG << 21) | ((register & 3) << 16) | (data & 0xFFFF) | (junk & 0x1C0000)


def nop(junk=0, reserved=False):
    code = OP_RESERVED if reserved else OP_NOP
    return (code << 21) | (junk & 0x1FFFFF)


# MODEL

class MmaModel:
    """Commands execute one at a time in acceptance order.

    ZA bits that are undefined after a reset are tracked per bit in a mask.
    A compare must use the mask that comes with every stored row.
    """

    def __init__(self, lanes=None):
        self.lanes = package_lanes() if lanes is None else lanes
        self.za = [0] * ROWS
        self.defined = [0] * ROWS
        self.reset()

    def reset(self):
        self.commands = deque()
        self.load_rows = deque()
        self.counters = [0] * 5
        self.ctrl = CTRL_RESET
        self.defined = [0] * ROWS
        self.rows_out = []

    # PORT EVENTS

    def operand(self, cmd, col=0, row=0, col_pred=0, row_pred=0):
        self.commands.append((cmd, col, row, col_pred, row_pred))
        self.run()

    def load_row(self, index, data):
        self.load_rows.append((index & 31, data & ALL_ONES))
        self.run()

    def run(self):
        while self.commands:
            cmd = self.commands[0][0]
            if opcode(cmd) == OP_LOAD and not self.load_rows:
                return
            self.execute(*self.commands.popleft())

    def take_rows(self):
        rows = self.rows_out
        self.rows_out = []
        return rows

    # EXECUTION

    def execute(self, cmd, col, row, col_pred, row_pred):
        code = opcode(cmd)
        if code == OP_MOPA:
            if field(cmd, 20, 1):
                self.mopa_int16(cmd, col, row, col_pred, row_pred)
            else:
                self.mopa_int8(cmd, col, row, col_pred, row_pred)
        elif code == OP_ZERO:
            mask = field(cmd, 0, 8)
            for index in range(ROWS):
                if mask >> (index % 8) & 1:
                    self.za[index] = 0
                    self.defined[index] = ALL_ONES
        elif code == OP_LOAD:
            index, data = self.load_rows.popleft()
            self.za[index] = data
            self.defined[index] = ALL_ONES
        elif code == OP_STORE:
            index = field(cmd, 0, 5)
            self.rows_out.append((field(cmd, 8, 8), self.za[index], self.defined[index]))
        elif code == OP_STATUS:
            self.rows_out.append((field(cmd, 8, 8), self.status_vector(), ALL_ONES))
        elif code == OP_CFG:
            register = field(cmd, 16, 2)
            if register == CFG_CTRL:
                self.ctrl = field(cmd, 0, 2)
            elif register == CFG_CLEAR:
                self.counters = [0] * 5
        if code in COUNTED and self.ctrl & 2:
            slot = COUNTED[code]
            self.counters[slot] = (self.counters[slot] + 1) & 0xFFFFFFFF

    def status_vector(self):
        words = self.counters + [self.ctrl, self.lanes, BLOCK_ID]
        vector = 0
        for index, word in enumerate(words):
            vector |= (word & 0xFFFFFFFF) << (32 * index)
        return vector

    def mopa_int8(self, cmd, col, row, col_pred, row_pred):
        tile = field(cmd, 0, 2)
        row_signed = field(cmd, 19, 1)
        col_signed = field(cmd, 18, 1)
        r8 = [field(row, 8 * a, 8) for a in range(32)]
        c8 = [field(col, 8 * a, 8) for a in range(32)]
        if row_signed:
            r8 = [to_signed(v, 8) for v in r8]
        if col_signed:
            c8 = [to_signed(v, 8) for v in c8]
        for i in range(8):
            index = 4 * i + tile
            for j in range(8):
                total = 0
                for b in range(4):
                    if field(row_pred, 4 * i + b, 1) and field(col_pred, 4 * j + b, 1):
                        total += r8[4 * i + b] * c8[4 * j + b]
                self.add_element(index, 32 * j, 32, total)

    def mopa_int16(self, cmd, col, row, col_pred, row_pred):
        tile = field(cmd, 0, 3)
        row_signed = field(cmd, 19, 1)
        col_signed = field(cmd, 18, 1)
        r16 = [field(row, 16 * h, 16) for h in range(16)]
        c16 = [field(col, 16 * h, 16) for h in range(16)]
        if row_signed:
            r16 = [to_signed(v, 16) for v in r16]
        if col_signed:
            c16 = [to_signed(v, 16) for v in c16]
        for i in range(4):
            index = 8 * i + tile
            for j in range(4):
                total = 0
                for b in range(4):
                    if field(row_pred, 8 * i + 2 * b, 1) and field(col_pred, 8 * j + 2 * b, 1):
                        total += r16[4 * i + b] * c16[4 * j + b]
                self.add_element(index, 64 * j, 64, total)

    def add_element(self, index, lsb, width, value):
        mask = ((1 << width) - 1) << lsb
        old = (self.za[index] & mask) >> lsb
        new = (old + value) & ((1 << width) - 1)
        self.za[index] = (self.za[index] & ~mask) | (new << lsb)
        # an element with any undefined bit is undefined after an add
        if self.defined[index] & mask != mask:
            self.defined[index] &= ~mask


def rows_match(expected, got):
    """Compare a row-out transfer with the model's (tag, data, mask)."""
    tag, data, mask = expected
    got_tag, got_data = got
    return tag == got_tag and (data & mask) == (got_data & mask)
