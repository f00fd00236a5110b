#!/usr/bin/env python3
"""Writes the fit cluster's unit-test vectors, with expected values from the reference model."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fit_program  # noqa: E402
from fit_program import fit_circle, fit_transform, FitMachine, OPCODE  # noqa: E402

RAYS = 64
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

CIRCLE = 1
TRANSFORM = 2
END = 0


# INTERPRETER ON SINGLE OPS
def run_op(machine, name, rd=0, ra=0, rb=0, imm=0):
    """Runs one op on the model's interpreter, keeping the machine's registers and accumulator.

    The interpreter reads the module's PROGRAM, so a two-op program stands in for it during the call.
    """
    saved = fit_program.PROGRAM
    fit_program.PROGRAM = [(name, rd, ra, rb, imm), ("DONE", 0, 0, 0, 0)]
    try:
        machine.run(0)
    finally:
        fit_program.PROGRAM = saved


def random_word(rng, bits):
    """Signed value of a random bit length, with the edges of the range favoured."""
    choice = rng.random()
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if choice < 0.1:
        return rng.choice([0, 1, -1, low, high, low + 1, high - 1])
    if choice < 0.3:
        return rng.randint(low, high)
    length = rng.randint(1, bits - 1)
    value = rng.getrandbits(length) | (1 << (length - 1))
    return -value if rng.random() < 0.5 else value


# CIRCLES
def circle_points(rng, radius, offset_x, offset_y, rays, noise):
    """Edge points (u, v) in 1/16 pixel about the ray centre for a circle around (offset_x, offset_y)."""
    points = []
    for ray in rays:
        angle = 2 * math.pi * ray / RAYS
        direction_x = math.cos(angle)
        direction_y = math.sin(angle)
        along = direction_x * offset_x + direction_y * offset_y
        reach = along + math.sqrt(along * along - offset_x ** 2 - offset_y ** 2 + radius * radius)
        x = reach * direction_x + rng.gauss(0, noise)
        y = reach * direction_y + rng.gauss(0, noise)
        points.append((max(-512, min(511, round(16 * x))), max(-512, min(511, round(16 * y)))))
    return points


def random_circle(rng, kind):
    """A circle case: points and the ray centre (Q8.8)."""
    center_x = rng.randint(16 * 256, 112 * 256)
    center_y = rng.randint(16 * 256, 112 * 256)
    radius = rng.uniform(3, 15)
    offset_x = rng.uniform(-2, 2)
    offset_y = rng.uniform(-2, 2)
    noise = rng.choice([0, 0.02, 0.1, 0.3])
    if kind == "full":
        rays = range(RAYS)
    elif kind == "missing":
        rays = sorted(rng.sample(range(RAYS), rng.randint(3, RAYS - 1)))
    elif kind == "few":
        rays = sorted(rng.sample(range(RAYS), rng.randint(3, 6)))
    elif kind == "two":
        rays = sorted(rng.sample(range(RAYS), 2))
    elif kind == "none":
        rays = []
    else:
        raise ValueError(kind)
    points = circle_points(rng, radius, offset_x, offset_y, rays, noise)
    if kind == "few" and rng.random() < 0.3:
        points = [points[0]] * len(points)
    return points, center_x, center_y


def odd_circle(rng, kind):
    """Cases that reach the failure and saturation paths of the program."""
    center_x = rng.randint(0, 65535)
    center_y = rng.randint(0, 65535)
    count = rng.randint(3, RAYS)
    if kind == "random":
        points = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(count)]
    elif kind == "extreme":
        points = [(rng.choice([-512, 511, 0]), rng.choice([-512, 511, 0])) for _ in range(count)]
    elif kind == "line":
        slope = rng.uniform(-3, 3)
        points = []
        for _ in range(count):
            u = rng.randint(-300, 300)
            points.append((u, max(-512, min(511, round(slope * u + rng.gauss(0, 1))))))
    elif kind == "arc":
        radius = rng.uniform(40, 400)
        start = rng.uniform(0, 2 * math.pi)
        points = []
        for index in range(count):
            angle = start + 0.2 * index / count
            x = radius * math.cos(angle) - radius * math.cos(start)
            y = radius * math.sin(angle) - radius * math.sin(start)
            points.append((max(-512, min(511, round(16 * x))), max(-512, min(511, round(16 * y)))))
    elif kind == "edge":
        points, _, _ = random_circle(rng, "full")
        center_x = rng.choice([rng.randint(0, 600), rng.randint(32000, 33000)])
        center_y = rng.choice([rng.randint(0, 600), rng.randint(32000, 33000), rng.randint(0, 32767)])
        center_x &= 0xFFFF
        center_y &= 0xFFFF
    else:
        raise ValueError(kind)
    return points, center_x, center_y


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.measured = [None] * 4
        self.circles = 0
        self.passes = 0
        self.transforms = 0

    def circle(self, slot, points, center_x, center_y, target=None, pace=None):
        """Writes one circle run; target picks the origin so that the measured position lands near it."""
        ok, fit_x, fit_y, radius = fit_circle(points, center_x, center_y)
        if target is not None and ok:
            origin_x = max(0, min(4095, round((target[0] - fit_x) / 256)))
            origin_y = max(0, min(4095, round((target[1] - fit_y) / 256)))
        else:
            origin_x = self.rng.randint(0, 4095)
            origin_y = self.rng.randint(0, 4095)
        if ok:
            self.measured[slot] = (origin_x * 256 + fit_x, origin_y * 256 + fit_y)
        if pace is None:
            pace = self.rng.choice([0, 37, 37, 37, 5, 90])
        self.lines.append(f"{CIRCLE} {slot} {center_x} {center_y} {origin_x} {origin_y} {pace} {len(points)} "
                          f"{int(ok)} {fit_x & 0xFFFF} {fit_y & 0xFFFF} {radius & 0xFFFF}")
        for u, v in points:
            self.lines.append(f"{u} {v}")
        self.circles += 1
        self.passes += ok
        return ok

    def transform(self, slots, failed, nominal):
        measured = [self.measured[slot] if slot < slots and not failed[slot] else (0, 0) for slot in range(4)]
        ok, terms = fit_transform(slots, any(failed[:slots]), measured, nominal)
        if not ok:
            terms = (0, 0, 0, 0, 0, 0)
        a, b, tx, c, d, ty = terms
        failed_mask = sum(1 << slot for slot in range(4) if failed[slot])
        fields = " ".join(f"{x} {y}" for x, y in nominal)
        self.lines.append(f"{TRANSFORM} {slots} {failed_mask} {fields} {int(ok)} "
                          f"{a & 0x3FFFFF} {b & 0x3FFFFF} {tx & 0xFFFFF} {c & 0x3FFFFF} {d & 0x3FFFFF} {ty & 0xFFFFF}")
        self.transforms += 1
        return ok


# TRANSFORMS
def board(writer, slots, rotation, scale, shift, shear=0.0, collinear=False, fail_slot=None, spread=1400,
          center=2048.0, coincident=False):
    """Runs circles on the slots with measured positions from a known transform, then the transform."""
    rng = writer.rng
    nominal = []
    for slot in range(4):
        if coincident and slot > 0:
            nominal.append(nominal[0])
        elif collinear:
            step = rng.uniform(-1, 1)
            nominal.append((center + spread * step, center + 0.5 * spread * step))
        else:
            nominal.append((center + rng.uniform(-spread, spread), center + rng.uniform(-spread, spread)))
    cos_r = math.cos(rotation) * scale
    sin_r = math.sin(rotation) * scale
    failed = [False] * 4
    for slot in range(slots):
        x, y = nominal[slot][0] - center, nominal[slot][1] - center
        target = (256 * (center + cos_r * x - sin_r * y + shear * y + shift[0]),
                  256 * (center + sin_r * x + cos_r * y + shift[1]))
        kind = "two" if slot == fail_slot else "full"
        points, center_x, center_y = random_circle(rng, kind)
        failed[slot] = not writer.circle(slot, points, center_x, center_y, target=target)
    nominal_q8 = [(max(0, min((1 << 20) - 1, round(256 * x))), max(0, min((1 << 20) - 1, round(256 * y))))
                  for x, y in nominal]
    for slot in range(slots, 4):
        nominal_q8[slot] = (rng.randint(0, (1 << 20) - 1), rng.randint(0, (1 << 20) - 1))
    return writer.transform(slots, failed, nominal_q8)


def fit_vectors(rng, count):
    writer = Writer(rng)

    # circles on every slot
    for index in range(count):
        kind = rng.choice(["full", "full", "missing", "missing", "few", "two"])
        points, center_x, center_y = random_circle(rng, kind)
        writer.circle(index % 4, points, center_x, center_y)
    for kind in ["none", "two", "two"]:
        points, center_x, center_y = random_circle(rng, kind)
        writer.circle(rng.randrange(4), points, center_x, center_y)
    for index in range(count // 4):
        kind = rng.choice(["random", "extreme", "line", "arc", "edge"])
        points, center_x, center_y = odd_circle(rng, kind)
        writer.circle(rng.randrange(4), points, center_x, center_y)

    # loop rate with points always offered
    for _ in range(4):
        points, center_x, center_y = random_circle(rng, "full")
        writer.circle(rng.randrange(4), points, center_x, center_y, pace=0)

    # transforms
    outcomes = []
    for index in range(max(4, count // 8)):
        slots = 2 + index % 3
        rotation = rng.uniform(-0.2, 0.2) if rng.random() < 0.7 else rng.uniform(-math.pi, math.pi)
        scale = rng.uniform(0.9, 1.1)
        shift = (rng.uniform(-60, 60), rng.uniform(-60, 60))
        shear = rng.uniform(-0.02, 0.02) if slots > 2 else 0.0
        outcomes.append(board(writer, slots, rotation, scale, shift, shear=shear, spread=rng.choice([300, 1400, 1900])))

    # half turns, whose translation overflows
    outcomes.append(board(writer, 2, math.pi, 1.0, (0, 0)))
    outcomes.append(board(writer, 4, math.pi, 1.0, (0, 0)))

    # singular fits
    outcomes.append(board(writer, 3, 0.05, 1.0, (10, -5), collinear=True))
    outcomes.append(board(writer, 4, 0.0, 1.0, (0, 0), collinear=True))
    outcomes.append(board(writer, 2, 0.0, 1.0, (0, 0), coincident=True))

    # failed slot and single slot
    outcomes.append(board(writer, 3, 0.01, 1.0, (3, 4), fail_slot=1))
    outcomes.append(board(writer, 4, 0.01, 1.0, (3, 4), fail_slot=3))
    outcomes.append(board(writer, 1, 0.0, 1.0, (0, 0)))

    # identity and a sheared affine
    outcomes.append(board(writer, 2, 0.0, 1.0, (0, 0)))
    outcomes.append(board(writer, 3, 0.0, 1.0, (0, 0)))
    outcomes.append(board(writer, 4, 0.3, 1.02, (20, -30), shear=0.01))

    # linear terms and translations out of range
    outcomes.append(board(writer, 2, 0.2, 2.5, (0, 0), spread=500))
    outcomes.append(board(writer, 3, 0.0, 2.2, (0, 0), spread=500))
    outcomes.append(board(writer, 4, 0.0, 1.0, (-3300, -100), center=3600.0, spread=300))
    outcomes.append(board(writer, 3, 0.0, 1.0, (-100, -3300), center=3600.0, spread=300))

    writer.lines.append(f"{END}")
    summary = (f"fit: {writer.circles} circles ({writer.passes} succeed), {writer.transforms} transforms "
               f"({sum(outcomes)} succeed)")
    return writer.lines, summary


# DIVIDE AND SQUARE ROOT
EDGE_ACCUMULATORS = [0, 1, -1, 3, (1 << 63) - 1, -(1 << 63), 1 << 31, -(1 << 31), 1 << 62]
EDGE_DIVISORS = [0, 1, -1, 3, -7, (1 << 31) - 1, -(1 << 31)]
EDGE_SHIFTS = [-(1 << 31), -65, -64, -63, -1, 0, 1, 31, 32, 62, 63, 64, (1 << 31) - 1]
EDGE_WORDS = [0, 1, -1, 2, 3, 4, 0x7FFFFF, -0x800000, 0x800000, (1 << 31) - 1, -(1 << 31), 46340 ** 2, 46340 ** 2 - 1,
              1 << 30]


def divide_line(machine, accumulator, divisor, shift, immediate, rd):
    machine.acc = accumulator
    machine.regs[1] = divisor
    machine.regs[2] = shift
    run_op(machine, "DIVA", rd=rd, ra=1, rb=2, imm=immediate)
    return (f"{OPCODE['DIVA']} {accumulator & MASK64:016x} {divisor & MASK32:08x} {shift & MASK32:08x} "
            f"{immediate & 0xFFFF:04x} {rd} {machine.regs[rd] & MASK32:08x}")


def root_line(machine, radicand):
    machine.regs[1] = radicand
    run_op(machine, "SQRT", rd=5, ra=1)
    return f"{OPCODE['SQRT']} 0 {radicand & MASK32:08x} 0 0 5 {machine.regs[5] & MASK32:08x}"


def divsqrt_vectors(rng, count):
    machine = FitMachine()
    lines = []
    for accumulator in EDGE_ACCUMULATORS:
        for divisor in EDGE_DIVISORS:
            for shift in EDGE_SHIFTS:
                for immediate in (0, 32767, -32768):
                    lines.append(divide_line(machine, accumulator, divisor, shift, immediate, rng.randrange(32)))
    for radicand in EDGE_WORDS:
        lines.append(root_line(machine, radicand))
    for index in range(count):
        if index % 4 == 3:
            radicand = random_word(rng, 32)
            if rng.random() < 0.2:
                root = rng.randint(0, 46340)
                radicand = root * root + rng.choice([-1, 0, 1])
            lines.append(root_line(machine, radicand))
            continue
        accumulator = random_word(rng, 64)
        divisor = random_word(rng, 32)
        if rng.random() < 0.6:
            shift = rng.randint(-80, 80)
        else:
            shift = random_word(rng, 32)
        immediate = rng.choice([0, 11, 21, -20, rng.randint(-70, 70), -32768, 32767])
        if rng.random() < 0.4 and divisor != 0:
            # numerator chosen so that the quotient lies near the 32-bit range
            shift = rng.randint(-64, 63)
            immediate = 0
            quotient = random_word(rng, 33)
            scaled = quotient * divisor
            accumulator = scaled >> shift if shift >= 0 else scaled << -shift
            accumulator = max(-(1 << 63), min((1 << 63) - 1, accumulator + rng.randint(-3, 3)))
        lines.append(divide_line(machine, accumulator, divisor, shift, immediate, rng.randrange(32)))
    lines.append("0")
    return lines, f"divsqrt: {len(lines) - 1} ops"


# MAC
def mac_vectors(rng, count):
    machine = FitMachine()
    lines = []
    names = ["MUL", "MAC", "MAC", "MSU", "LDA", "RDA", "RDA", "RDAR"]
    cases = []
    for a in EDGE_WORDS:
        for b in EDGE_WORDS:
            cases += [("MUL", a, b, 0), ("RDA", 0, 0, rng.randint(0, 63)), ("MSU", a, b, 0), ("MSU", a, b, 0),
                      ("RDAR", 0, rng.choice(EDGE_SHIFTS), 0), ("RDA", 0, 0, 0)]
    cases += [("MUL" if index == 0 else rng.choice(names), None, None, None) for index in range(count)]
    for name, a, b, immediate in cases:
        if a is None:
            a = random_word(rng, 32)
            b = random_word(rng, 32) if name != "RDAR" or rng.random() < 0.3 else rng.randint(-10, 80)
            immediate = rng.randint(0, 63)
        rd = rng.randrange(32)
        machine.regs[1] = a
        machine.regs[2] = b
        run_op(machine, name, rd=rd, ra=1, rb=2, imm=immediate)
        result = machine.regs[rd] if name in ("RDA", "RDAR") else 0
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
        lines.append(f"{OPCODE[name]} {a & MASK32:08x} {b & MASK32:08x} {immediate} {rd} {gap} "
                     f"{machine.acc & MASK64:016x} {result & MASK32:08x}")
    lines.append("0")
    return lines, f"mac: {len(lines) - 1} ops"


# ALU
def alu_vectors(rng, count):
    machine = FitMachine()
    lines = []
    names = ["LI", "ADD", "SUB", "ADDI", "SLLI", "SRAI", "SRAR", "ABS", "OR", "MAX", "BLEN", "RND"]
    cases = [(name, a, b) for name in names for a in EDGE_WORDS for b in EDGE_WORDS + EDGE_SHIFTS]
    cases += [(rng.choice(names), None, None) for _ in range(count)]
    for name, a, b in cases:
        if a is None:
            a = random_word(rng, 32)
            b = random_word(rng, 32) if name != "SRAR" or rng.random() < 0.3 else rng.randint(-5, 40)
        if name in ("SLLI", "SRAI"):
            immediate = rng.randint(0, 31)
        else:
            immediate = random_word(rng, 16)
        rd = rng.randrange(32)
        machine.regs[1] = a
        machine.regs[2] = b
        run_op(machine, name, rd=rd, ra=1, rb=2, imm=immediate)
        less = int(a < b)
        equal = int(a == b)
        lines.append(f"{OPCODE[name]} {a & MASK32:08x} {b & MASK32:08x} {immediate & 0xFFFF:04x} {rd} "
                     f"{machine.regs[rd] & MASK32:08x} {less} {equal}")
    lines.append("0")
    return lines, f"alu: {len(lines) - 1} ops"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "unit" / "fit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--circles", type=int, default=160)
    parser.add_argument("--ops", type=int, default=20000)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name, build, count in (("fit", fit_vectors, args.circles), ("divsqrt", divsqrt_vectors, args.ops),
                               ("mac", mac_vectors, args.ops), ("alu", alu_vectors, args.ops)):
        rng = random.Random(f"{args.seed}-{name}")
        lines, summary = build(rng, count)
        (args.out / f"{name}_vectors.txt").write_text("\n".join(lines) + "\n")
        print(summary)


if __name__ == "__main__":
    main()
