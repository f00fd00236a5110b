"""Microprogram of the fit cluster and an interpreter that runs it bit for bit.

The sequencer's ROM is generated from PROGRAM by model/gen_sequencer_rom.py.
"""

from fre_arith import wrap, saturate, bit_length, scaled_div, isqrt, round_half_bit

# EXTERNAL SOURCES
SRC_POINT_V = 0
SRC_CENTER_X = 1
SRC_CENTER_Y = 2
SRC_SLOTS = 3
SRC_ANY_FAIL = 4
SRC_MEAS_X = 8       # + slot
SRC_MEAS_Y = 12
SRC_NOM_X = 16
SRC_NOM_Y = 20

# OUTPUT FIELDS
OUT_CENTER_X = 0
OUT_CENTER_Y = 1
OUT_RADIUS = 2
OUT_A = 3
OUT_B = 4
OUT_TX = 5
OUT_C = 6
OUT_D = 7
OUT_TY = 8

# OPCODES
OPCODES = [
    "NOP", "LI", "ADD", "SUB", "ADDI", "SLLI", "SRAI", "SRAR",
    "ABS", "OR", "MAX", "BLEN", "RND", "MUL", "MAC", "MSU",
    "LDA", "RDA", "RDAR", "DIVA", "SQRT", "EXT", "PT", "BLT",
    "BGE", "BEQ", "BNE", "JMP", "OUT", "FAIL", "DONE",
]
OPCODE = {name: index for index, name in enumerate(OPCODES)}

MAC_OPS = {"MUL", "MAC", "MSU", "LDA", "RDA", "RDAR"}
DIV_OPS = {"DIVA", "SQRT"}
BRANCH_OPS = {"BLT", "BGE", "BEQ", "BNE", "JMP", "PT"}


class Assembler:
    def __init__(self):
        self.code = []
        self.labels = {}

    def label(self, name):
        self.labels[name] = len(self.code)

    def op(self, name, rd=0, ra=0, rb=0, imm=0):
        self.code.append([name, rd, ra, rb, imm])

    def resolve(self):
        for word in self.code:
            if isinstance(word[4], str):
                word[4] = self.labels[word[4]]
        return [tuple(word) for word in self.code]


def _circle(asm):
    op = asm.op
    asm.label("circle")
    op("LI", rd=0, imm=0)
    for reg in range(4, 13):
        op("LI", rd=reg, imm=0)

    # per-point sums
    asm.label("point")
    op("PT", rd=1, imm="solve")
    op("EXT", rd=2, imm=SRC_POINT_V)
    op("MUL", ra=1, rb=1)
    op("MAC", ra=2, rb=2)
    op("RDA", rd=3, imm=7)
    op("ADDI", rd=4, ra=4, imm=1)
    op("ADD", rd=5, ra=5, rb=1)
    op("ADD", rd=6, ra=6, rb=2)
    op("ADD", rd=10, ra=10, rb=3)
    for total, left, right in ((7, 1, 1), (8, 2, 2), (9, 1, 2), (11, 1, 3), (12, 2, 3)):
        op("LDA", ra=total)
        op("MAC", ra=left, rb=right)
        op("RDA", rd=total, imm=0)
    op("JMP", imm="point")

    # centred sums
    asm.label("solve")
    op("LI", rd=13, imm=3)
    op("BLT", ra=4, rb=13, imm="fail")
    for target, total, left, right in ((14, 7, 5, 5), (15, 9, 5, 6), (16, 8, 6, 6), (17, 11, 5, 10), (18, 12, 6, 10)):
        op("MUL", ra=4, rb=total)
        op("MSU", ra=left, rb=right)
        op("RDA", rd=target, imm=0)

    # shifts to 24-bit operands
    op("ABS", rd=19, ra=15)
    op("OR", rd=19, ra=19, rb=14)
    op("OR", rd=19, ra=19, rb=16)
    op("BLEN", rd=19, ra=19)
    op("ADDI", rd=19, ra=19, imm=-23)
    op("MAX", rd=19, ra=19, rb=0)
    op("ABS", rd=20, ra=17)
    op("ABS", rd=21, ra=18)
    op("OR", rd=20, ra=20, rb=21)
    op("BLEN", rd=20, ra=20)
    op("ADDI", rd=20, ra=20, imm=-23)
    op("MAX", rd=20, ra=20, rb=0)
    for reg in (14, 15, 16):
        op("SRAR", rd=reg, ra=reg, rb=19)
    for reg in (17, 18):
        op("SRAR", rd=reg, ra=reg, rb=20)

    # determinant
    op("MUL", ra=14, rb=16)
    op("MSU", ra=15, rb=15)
    op("RDA", rd=21, imm=15)
    op("BLEN", rd=22, ra=21)
    op("ADDI", rd=22, ra=22, imm=-16)
    op("MAX", rd=22, ra=22, rb=0)
    op("RDAR", rd=21, rb=22)
    op("BGE", ra=0, rb=21, imm="fail")
    op("SUB", rd=23, ra=20, rb=19)
    op("SUB", rd=23, ra=23, rb=22)

    # centre offsets, Q8.9
    op("MUL", ra=16, rb=17)
    op("MSU", ra=15, rb=18)
    op("DIVA", rd=13, ra=21, rb=23, imm=11)
    op("MUL", ra=14, rb=18)
    op("MSU", ra=15, rb=17)
    op("DIVA", rd=12, ra=21, rb=23, imm=11)

    # centre in region coordinates
    op("EXT", rd=1, imm=SRC_CENTER_X)
    op("SLLI", rd=1, ra=1, imm=1)
    op("ADD", rd=1, ra=1, rb=13)
    op("RND", rd=1, ra=1)
    op("EXT", rd=2, imm=SRC_CENTER_Y)
    op("SLLI", rd=2, ra=2, imm=1)
    op("ADD", rd=2, ra=2, rb=12)
    op("RND", rd=2, ra=2)
    op("LI", rd=3, imm=32767)
    op("BLT", ra=1, rb=0, imm="fail")
    op("BLT", ra=3, rb=1, imm="fail")
    op("BLT", ra=2, rb=0, imm="fail")
    op("BLT", ra=3, rb=2, imm="fail")

    # radius, Q8.9 then rounded
    op("LI", rd=3, imm=1)
    op("SLLI", rd=3, ra=3, imm=17)
    op("LI", rd=8, imm=1)
    op("SLLI", rd=8, ra=8, imm=16)
    op("MUL", ra=10, rb=3)
    op("MAC", ra=4, rb=8)
    op("SLLI", rd=9, ra=13, imm=6)
    op("MSU", ra=9, rb=5)
    op("SLLI", rd=9, ra=12, imm=6)
    op("MSU", ra=9, rb=6)
    op("DIVA", rd=9, ra=4, rb=0, imm=0)
    op("LDA", ra=9)
    op("MAC", ra=13, rb=13)
    op("MAC", ra=12, rb=12)
    op("RDA", rd=9, imm=0)
    op("BLT", ra=9, rb=0, imm="fail")
    op("SQRT", rd=9, ra=9)
    op("RND", rd=9, ra=9)
    op("LI", rd=3, imm=16384)
    op("BGE", ra=9, rb=3, imm="fail")
    op("OUT", ra=1, imm=OUT_CENTER_X)
    op("OUT", ra=2, imm=OUT_CENTER_Y)
    op("OUT", ra=9, imm=OUT_RADIUS)
    op("DONE")
    asm.label("fail")
    op("FAIL")


def _zero_unused(asm, tag):
    op = asm.op
    for slot in (2, 3):
        op("LI", rd=3, imm=slot + 1)
        op("BGE", ra=1, rb=3, imm=f"{tag}_keep{slot}")
        for base in (8, 12, 16, 20):
            op("LI", rd=base + slot, imm=0)
        asm.label(f"{tag}_keep{slot}")


def _sum_products(asm, pairs, negate=()):
    """ACC = sum over slots of left*right for each (left_base, right_base) pair."""
    first = True
    for index, (left, right) in enumerate(pairs):
        for slot in range(4):
            if first:
                name = "MUL"
                first = False
            elif index in negate:
                name = "MSU"
            else:
                name = "MAC"
            asm.op(name, ra=left + slot, rb=right + slot)


def _shift_for(asm, sums, temp_regs, result):
    """result = max(0, bitlength(OR of |sum >> 15|) - 8): the shift that brings every sum to 24 bits."""
    op = asm.op
    for pair, temp in zip(sums, temp_regs):
        _sum_products(asm, [pair])
        op("RDA", rd=temp, imm=15)
        op("ABS", rd=temp, ra=temp)
    op("OR", rd=result, ra=temp_regs[0], rb=temp_regs[1])
    for temp in temp_regs[2:]:
        op("OR", rd=result, ra=result, rb=temp)
    op("BLEN", rd=result, ra=result)
    op("ADDI", rd=result, ra=result, imm=-8)
    op("MAX", rd=result, ra=result, rb=0)


def _divisor(asm, target, shift):
    """target = ACC >> shift with the shift bringing it to 32 bits; fails when not positive."""
    op = asm.op
    op("RDA", rd=target, imm=15)
    op("BLEN", rd=shift, ra=target)
    op("ADDI", rd=shift, ra=shift, imm=-16)
    op("MAX", rd=shift, ra=shift, rb=0)
    op("RDAR", rd=target, rb=shift)
    op("BGE", ra=0, rb=target, imm="tfail")


def _transform(asm):
    op = asm.op
    asm.label("transform")
    op("LI", rd=0, imm=0)
    op("LI", rd=30, imm=1)
    op("EXT", rd=1, imm=SRC_SLOTS)
    op("EXT", rd=2, imm=SRC_ANY_FAIL)
    op("BNE", ra=2, rb=0, imm="tfail")
    op("LI", rd=3, imm=2)
    op("BLT", ra=1, rb=3, imm="tfail")
    for slot in range(4):
        op("EXT", rd=8 + slot, imm=SRC_NOM_X + slot)
        op("EXT", rd=12 + slot, imm=SRC_NOM_Y + slot)
        op("EXT", rd=16 + slot, imm=SRC_MEAS_X + slot)
        op("EXT", rd=20 + slot, imm=SRC_MEAS_Y + slot)
    _zero_unused(asm, "raw")

    # sums of positions
    for total, base in ((4, 8), (5, 12), (6, 16), (7, 20)):
        op("ADD", rd=total, ra=base, rb=base + 1)
        op("ADD", rd=total, ra=total, rb=base + 2)
        op("ADD", rd=total, ra=total, rb=base + 3)

    # positions about the centroid, times n
    for total, base in ((4, 8), (5, 12), (6, 16), (7, 20)):
        for slot in range(4):
            op("MUL", ra=1, rb=base + slot)
            op("MSU", ra=total, rb=30)
            op("RDA", rd=base + slot, imm=0)
    _zero_unused(asm, "centred")

    # 24-bit shifts of the second moments
    s_xx = (8, 8)
    s_xy = (8, 12)
    s_yy = (12, 12)
    u_xx = (16, 8)
    u_xy = (16, 12)
    v_xx = (20, 8)
    v_xy = (20, 12)
    _shift_for(asm, (s_xx, s_xy, s_yy), (24, 25, 26), 24)
    _shift_for(asm, (u_xx, u_xy, v_xx, v_xy), (25, 26, 27, 28), 25)

    op("LI", rd=3, imm=2)
    op("BEQ", ra=1, rb=3, imm="rigid")

    # least-squares affine
    for pair, target, shift in ((s_xx, 26, 24), (s_xy, 27, 24), (s_yy, 28, 24),
                                 (u_xx, 29, 25), (u_xy, 31, 25), (v_xx, 2, 25), (v_xy, 3, 25)):
        _sum_products(asm, [pair])
        op("RDAR", rd=target, rb=shift)
    op("MUL", ra=26, rb=28)
    op("MSU", ra=27, rb=27)
    _divisor(asm, 8, 9)
    op("SUB", rd=10, ra=25, rb=24)
    op("SUB", rd=10, ra=10, rb=9)
    for target, left, right, minus_left, minus_right in ((11, 29, 28, 31, 27), (12, 31, 26, 29, 27),
                                                        (13, 2, 28, 3, 27), (14, 3, 26, 2, 27)):
        op("MUL", ra=left, rb=right)
        op("MSU", ra=minus_left, rb=minus_right)
        op("DIVA", rd=target, ra=8, rb=10, imm=21)
    op("JMP", imm="coefficients")

    # scaled rigid from two fiducials
    asm.label("rigid")
    _sum_products(asm, (s_xx, s_yy))
    _divisor(asm, 26, 27)
    op("SUB", rd=10, ra=0, rb=27)
    _sum_products(asm, (u_xx, v_xy))
    op("DIVA", rd=11, ra=26, rb=10, imm=21)
    _sum_products(asm, (v_xx, u_xy), negate=(1,))
    op("DIVA", rd=13, ra=26, rb=10, imm=21)
    op("SUB", rd=12, ra=0, rb=13)
    op("ADD", rd=14, ra=11, rb=0)

    # range of the linear terms, Q2.20
    asm.label("coefficients")
    op("LI", rd=15, imm=1)
    op("SLLI", rd=15, ra=15, imm=21)
    op("ADDI", rd=16, ra=15, imm=-1)
    op("SUB", rd=17, ra=0, rb=15)
    for source, target in ((11, 18), (12, 19), (13, 20), (14, 21)):
        op("RND", rd=target, ra=source)
        op("BLT", ra=target, rb=17, imm="tfail")
        op("BLT", ra=16, rb=target, imm="tfail")

    # translations, Q12.8
    op("LI", rd=16, imm=1)
    op("SLLI", rd=16, ra=16, imm=19)
    op("ADDI", rd=17, ra=16, imm=-1)
    op("SUB", rd=16, ra=0, rb=16)
    for measured, linear_x, linear_y, target in ((6, 11, 12, 22), (7, 13, 14, 23)):
        op("MUL", ra=measured, rb=15)
        op("MSU", ra=linear_x, rb=4)
        op("MSU", ra=linear_y, rb=5)
        op("DIVA", rd=target, ra=1, rb=0, imm=-20)
        op("RND", rd=target, ra=target)
        op("BLT", ra=target, rb=16, imm="tfail")
        op("BLT", ra=17, rb=target, imm="tfail")
    for field, reg in ((OUT_A, 18), (OUT_B, 19), (OUT_TX, 22), (OUT_C, 20), (OUT_D, 21), (OUT_TY, 23)):
        op("OUT", ra=reg, imm=field)
    op("DONE")
    asm.label("tfail")
    op("FAIL")


def assemble():
    asm = Assembler()
    _circle(asm)
    _transform(asm)
    program = asm.resolve()
    return program, dict(asm.labels)


PROGRAM, LABELS = assemble()
ENTRY_CIRCLE = LABELS["circle"]
ENTRY_TRANSFORM = LABELS["transform"]


def s24(value):
    return wrap(value, 24)


class FitMachine:
    """Runs the microprogram with the register file, accumulator and units of the fit cluster."""

    def __init__(self):
        self.regs = [0] * 32
        self.acc = 0
        self.trace = []

    def run(self, entry, points=(), external=None, max_steps=200000):
        external = external or {}
        regs = self.regs
        points = list(points)
        point_index = 0
        current_v = 0
        outputs = {}
        pc = entry
        for _ in range(max_steps):
            name, rd, ra, rb, imm = PROGRAM[pc]
            pc += 1
            a = regs[ra]
            b = regs[rb]
            result = None
            if name == "NOP":
                pass
            elif name == "LI":
                result = imm
            elif name == "ADD":
                result = a + b
            elif name == "SUB":
                result = a - b
            elif name == "ADDI":
                result = a + imm
            elif name == "SLLI":
                result = a << imm
            elif name == "SRAI":
                result = a >> imm
            elif name == "SRAR":
                result = a >> max(0, min(31, b))
            elif name == "ABS":
                result = abs(a)
            elif name == "OR":
                result = a | b
            elif name == "MAX":
                result = max(a, b)
            elif name == "BLEN":
                result = bit_length(a)
            elif name == "RND":
                result = round_half_bit(a)
            elif name == "MUL":
                self.acc = wrap(s24(a) * s24(b), 64)
            elif name == "MAC":
                self.acc = wrap(self.acc + s24(a) * s24(b), 64)
            elif name == "MSU":
                self.acc = wrap(self.acc - s24(a) * s24(b), 64)
            elif name == "LDA":
                self.acc = a
            elif name == "RDA":
                result = saturate(self.acc >> imm, 32)
            elif name == "RDAR":
                result = saturate(self.acc >> max(0, min(63, b)), 32)
            elif name == "DIVA":
                shift = max(-64, min(63, b + imm))
                result = saturate(scaled_div(self.acc, a, shift), 32)
            elif name == "SQRT":
                result = isqrt(a)
            elif name == "EXT":
                if imm == SRC_POINT_V:
                    result = current_v
                else:
                    result = external[imm]
            elif name == "PT":
                if point_index == len(points):
                    pc = imm
                else:
                    result, current_v = points[point_index]
                    point_index += 1
            elif name == "BLT":
                if a < b:
                    pc = imm
            elif name == "BGE":
                if a >= b:
                    pc = imm
            elif name == "BEQ":
                if a == b:
                    pc = imm
            elif name == "BNE":
                if a != b:
                    pc = imm
            elif name == "JMP":
                pc = imm
            elif name == "OUT":
                outputs[imm] = a
            elif name == "FAIL":
                return False, outputs
            elif name == "DONE":
                return True, outputs
            else:
                raise ValueError(name)
            if result is not None:
                regs[rd] = wrap(result, 32)
        raise RuntimeError("fit program did not end")


def fit_circle(points, center_x, center_y):
    """points: (u4, v4) pairs. Returns (ok, centre x, centre y, radius) in Q8.8."""
    machine = FitMachine()
    ok, outputs = machine.run(ENTRY_CIRCLE, points, {SRC_CENTER_X: center_x, SRC_CENTER_Y: center_y})
    if not ok:
        return False, 0, 0, 0
    return True, outputs[OUT_CENTER_X], outputs[OUT_CENTER_Y], outputs[OUT_RADIUS]


def fit_transform(slots, any_fail, measured, nominal):
    """measured, nominal: four (x, y) pairs in Q12.8 (slots beyond 'slots' are ignored)."""
    external = {SRC_SLOTS: slots, SRC_ANY_FAIL: 1 if any_fail else 0}
    for slot in range(4):
        external[SRC_MEAS_X + slot] = measured[slot][0]
        external[SRC_MEAS_Y + slot] = measured[slot][1]
        external[SRC_NOM_X + slot] = nominal[slot][0]
        external[SRC_NOM_Y + slot] = nominal[slot][1]
    machine = FitMachine()
    ok, outputs = machine.run(ENTRY_TRANSFORM, (), external)
    if not ok:
        return False, None
    return True, tuple(outputs[field] for field in (OUT_A, OUT_B, OUT_TX, OUT_C, OUT_D, OUT_TY))
