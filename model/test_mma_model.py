import random
import sys
from pathlib import Path

from gen_cases import Case, IssueSchedule, OperandPool
from mma_model import (ALL_ONES, BLOCK_ID, MmaModel, cfg, load, mopa, nop, package_lanes, rows_match, status,
                       store, zero)

ROOT = Path(__file__).resolve().parent.parent


def put_bytes(values, first):
    vector = 0
    for offset, value in enumerate(values):
        vector |= (value & 0xFF) << (8 * (first + offset))
    return vector


def put_halfwords(values, first):
    vector = 0
    for offset, value in enumerate(values):
        vector |= (value & 0xFFFF) << (16 * (first + offset))
    return vector


def element(row, lsb, width):
    return (row >> lsb) & ((1 << width) - 1)


def check(name, got, expected):
    if got != expected:
        raise AssertionError(f"{name}: expected {expected:#x}, got {got:#x}")


def stored_row(model, index, tag=0):
    model.operand(store(index, tag))
    rows = model.take_rows()
    assert len(rows) == 1
    return rows[0][1]


# INT8

def int8_case(row_signed, col_signed, row_pred=0xFFFFFFFF, col_pred=0xFFFFFFFF):
    # ZA1.S element (2, 3) is ZA row 9, bits 127 to 96
    model = MmaModel(lanes=32)
    model.operand(zero(0xFF))
    row = put_bytes([0x80, 0x7F, 0x01, 0xFF], 8)
    col = put_bytes([0x80, 0x80, 0x05, 0x07], 12)
    model.operand(mopa(1, row_signed=row_signed, col_signed=col_signed), col, row, col_pred, row_pred)
    return model


def test_int8_signedness():
    expected = {
        (True, True): 126,
        (False, True): 0xFFFF877E,
        (False, False): 0x867E,
        (True, False): 0xFFFFFF7E,
    }
    for (row_signed, col_signed), value in expected.items():
        model = int8_case(row_signed, col_signed)
        row9 = stored_row(model, 9)
        check(f"int8 {row_signed} {col_signed}", element(row9, 96, 32), value)
        check("int8 rest of row 9", row9 & ~(0xFFFFFFFF << 96), 0)
        for index in range(32):
            if index != 9:
                check(f"int8 row {index}", stored_row(model, index), 0)


def test_int8_predicates():
    model = int8_case(True, True, row_pred=0xFFFFFFFF & ~(1 << 9))
    check("row predicate", element(stored_row(model, 9), 96, 32), 16382)
    model = int8_case(True, True, col_pred=0xFFFFFFFF & ~(1 << 14))
    check("column predicate", element(stored_row(model, 9), 96, 32), 121)


def test_int8_wrap():
    model = MmaModel(lanes=32)
    model.load_row(4, 0x7FFFFFFF | (0xFFFFFFFF << 32))
    model.operand(load())
    # ZA0.S row 1 is ZA row 4, elements 0 and 1 get 1 * 1
    row = put_bytes([1], 4)
    col = put_bytes([1], 0) | put_bytes([1], 4)
    model.operand(mopa(0), col, row, 0xFFFFFFFF, 0xFFFFFFFF)
    row4 = stored_row(model, 4)
    check("wrap to negative", element(row4, 0, 32), 0x80000000)
    check("wrap to zero", element(row4, 32, 32), 0)
    check("no carry into element 2", element(row4, 64, 32), 0)


# INT16

def test_int16_signedness():
    # ZA3.D element (1, 2) is ZA row 11, bits 191 to 128
    row = put_halfwords([0x8000, 0x7FFF], 4)
    col = put_halfwords([0x8000, 0xFFFF], 8)
    expected = {
        (True, True): 0x3FFF8001,
        (False, False): 0xBFFE8001,
        (True, False): 0x3FFE8001,
    }
    for (row_signed, col_signed), value in expected.items():
        model = MmaModel(lanes=32)
        model.operand(zero(0xFF))
        model.operand(mopa(3, int16=True, row_signed=row_signed, col_signed=col_signed),
                      col, row, 0xFFFFFFFF, 0xFFFFFFFF)
        row11 = stored_row(model, 11)
        check(f"int16 {row_signed} {col_signed}", element(row11, 128, 64), value)
        check("int16 rest of row 11", row11 & ~(((1 << 64) - 1) << 128), 0)


def test_int16_predicates():
    row = put_halfwords([0x8000, 0x7FFF], 4)
    col = put_halfwords([0x8000, 0xFFFF], 8)
    even = 0x55555555
    model = MmaModel(lanes=32)
    model.operand(zero(0xFF))
    model.operand(mopa(3, int16=True), col, row, even, even)
    check("odd predicate bits ignored", element(stored_row(model, 11), 128, 64), 0x3FFF8001)
    model = MmaModel(lanes=32)
    model.operand(zero(0xFF))
    # row predicate bit 10 governs halfword 5
    model.operand(mopa(3, int16=True), col, row, 0xFFFFFFFF, 0xFFFFFFFF & ~(1 << 10))
    check("halfword predicate", element(stored_row(model, 11), 128, 64), 0x40000000)


def test_int16_carry_and_wrap():
    model = MmaModel(lanes=32)
    model.load_row(0, 0xFFFFFFFF | (((1 << 64) - 1) << 64))
    model.operand(load())
    row = put_halfwords([1], 0)
    col = put_halfwords([1], 0) | put_halfwords([1], 4)
    model.operand(mopa(0, int16=True), col, row, 0xFFFFFFFF, 0xFFFFFFFF)
    row0 = stored_row(model, 0)
    check("carry from bit 31 to 32", element(row0, 0, 64), 0x100000000)
    check("64-bit wrap", element(row0, 64, 64), 0)


# ZERO, LOAD, STORE

def test_zero_mask():
    model = MmaModel(lanes=32)
    for index in range(32):
        model.load_row(index, 0x1234 + index)
        model.operand(load())
    model.operand(zero(0x05))
    for index in range(32):
        expected = 0 if index % 8 in (0, 2) else 0x1234 + index
        check(f"zero row {index}", stored_row(model, index), expected)


def test_load_order():
    model = MmaModel(lanes=32)
    model.operand(load())
    model.operand(store(7, 0x11))
    check("store waits behind a blocked load", len(model.take_rows()), 0)
    model.load_row(7, 0xAAAA)
    model.load_row(7, 0xBBBB)
    model.operand(store(7, 0x12))
    model.operand(load())
    model.operand(store(7, 0x13))
    rows = model.take_rows()
    check("rows after the load", len(rows), 3)
    check("first load", rows[0][1], 0xAAAA)
    check("tag order", rows[1][0], 0x12)
    check("second load", rows[2][1], 0xBBBB)


# STATUS AND CFG

def status_words(row):
    return [element(row, 32 * w, 32) for w in range(8)]


def test_status_and_cfg():
    model = MmaModel(lanes=32)
    model.operand(zero(0xFF))
    model.operand(mopa(0), 0, 0, 0, 0)
    model.operand(nop(junk=0x1FFFFF))
    model.operand(nop(junk=0x1FFFFF, reserved=True))
    model.operand(status(1))
    model.operand(status(2))
    model.operand(cfg(1, 0xFFFF))
    model.operand(status(3))
    model.operand(cfg(0, 0xFFFD))
    model.operand(store(0, 4))
    model.operand(status(5))
    model.operand(cfg(2, 0x0000))
    model.operand(status(6))
    rows = model.take_rows()
    words = [status_words(row[1]) for row in rows]
    assert [row[0] for row in rows] == [1, 2, 3, 4, 5, 6]
    assert words[0] == [1, 1, 0, 0, 0, 2, 32, BLOCK_ID]
    assert words[1] == [1, 1, 0, 0, 1, 2, 32, BLOCK_ID]
    assert words[2] == [0, 0, 0, 0, 0, 2, 32, BLOCK_ID]
    # CTRL data 0xFFFD keeps bit 0 and clears the counter enable
    assert words[4] == [0, 0, 0, 0, 1, 1, 32, BLOCK_ID]
    assert words[5] == words[4]
    assert MmaModel(lanes=16).status_vector() >> 192 & 0xFFFFFFFF == 16


def test_reset():
    model = MmaModel(lanes=32)
    model.operand(zero(0xFF))
    model.operand(cfg(0, 1))
    model.load_row(3, 0x55)
    model.operand(load())
    model.load_row(4, 0x66)
    model.reset()
    model.operand(status(9))
    model.operand(store(3, 10))
    model.operand(zero(0x08))
    model.operand(store(3, 11))
    rows = model.take_rows()
    assert status_words(rows[0][1])[:6] == [0, 0, 0, 0, 0, 2]
    assert rows[1][2] == 0, "ZA is undefined after reset"
    assert rows[2][2] == ALL_ONES and rows[2][1] == 0
    model.operand(load())
    assert not model.take_rows()
    model.load_row(5, 0x77)
    model.operand(store(5, 12))
    assert model.take_rows()[0][1] == 0x77, "load rows before reset are dropped"


# 16 LANES

def test_lanes_packages():
    check("release package", package_lanes(), 32)
    check("release package by name", package_lanes(ROOT / "rtl" / "mma_lanes_pkg.sv"), 32)
    check("derivative package", package_lanes(ROOT / "rtl" / "mma_lanes_pkg_l16.sv"), 16)
    check("model default", MmaModel().lanes, 32)


def test_lanes_show_only_in_status():
    # the same random stream at both sizes differs in the lanes word alone
    rng = random.Random(16)
    models = {lanes: MmaModel(lanes=lanes) for lanes in (32, 16)}
    commands = [(zero(0xFF), 0, 0, 0, 0)]
    status_tags = set()
    for tag in range(256):
        choice = rng.random()
        if choice < 0.5:
            commands.append((mopa(rng.randrange(8), rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5),
                             rng.getrandbits(256), rng.getrandbits(256), rng.getrandbits(32), rng.getrandbits(32)))
        elif choice < 0.85:
            commands.append((store(rng.randrange(32), tag), 0, 0, 0, 0))
        else:
            commands.append((status(tag), 0, 0, 0, 0))
            status_tags.add(tag)
    for model in models.values():
        for command in commands:
            model.operand(*command)
    wide = models[32].take_rows()
    narrow = models[16].take_rows()
    check("rows out", len(narrow), len(wide))
    lanes_word = 0xFFFFFFFF << 192
    for (tag, data, mask), (narrow_tag, narrow_data, narrow_mask) in zip(wide, narrow):
        check("tag", narrow_tag, tag)
        check("mask", narrow_mask, mask)
        check(f"row of tag {tag} outside the lanes word", narrow_data & ~lanes_word, data & ~lanes_word)
        if tag in status_tags:
            check(f"lanes at 32, tag {tag}", element(data, 192, 32), 32)
            check(f"lanes at 16, tag {tag}", element(narrow_data, 192, 32), 16)
        else:
            check(f"row of tag {tag}", narrow_data, data)


def schedule_edges(lanes, commands):
    # the E-number of the last command of a chain accepted one an edge into an idle block
    schedule = IssueSchedule(Case("schedule", OperandPool(), lanes, 0))
    return [schedule.accept(command) for command in commands][-1]


def test_latency_edges():
    chains = [
        ([store(0, 1)], 9, 9),
        ([mopa(0), store(0, 1)], 9, 10),
        ([mopa(0, int16=True), store(0, 1)], 10, 12),
        ([mopa(1, int16=True), mopa(2), store(2, 1)], 10, 13),
        ([mopa(1)] * 8 + [store(1, 1)], 9, 17),
        ([mopa(5, int16=True)] * 3 + [store(5, 1), store(13, 2)], 12, 18),
    ]
    for commands, edge_32, edge_16 in chains:
        check(f"E-number at 32 lanes, {len(commands)} commands", schedule_edges(32, commands), edge_32)
        check(f"E-number at 16 lanes, {len(commands)} commands", schedule_edges(16, commands), edge_16)


def test_masked_compare():
    assert rows_match((1, 0xF0, 0xF0), (1, 0xFF))
    assert not rows_match((1, 0xF0, 0xFF), (1, 0xFF))
    assert not rows_match((1, 0xF0, 0xF0), (2, 0xF0))


def wrong_case():
    # expected value one off from the hand-worked INT8 case
    model = int8_case(True, True)
    check("deliberately wrong", element(stored_row(model, 9), 96, 32), 127)


def test_wrong_case_fails():
    try:
        wrong_case()
    except AssertionError:
        return
    raise AssertionError("a wrong expected value was not caught")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    # --wrong runs the deliberately wrong case on its own, which must stop with an error
    if "--wrong" in sys.argv:
        wrong_case()
    for test in TESTS:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(TESTS)} model tests passed")
