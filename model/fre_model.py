"""Bit-exact reference model of the fiducial registration engine."""

import math

from fre_arith import normalize16, trunc_div, wrap
from fit_program import fit_circle, fit_transform

REGION = 128
QUARTER = 32
COARSE = 8
FINE = 32
COARSE_POSITIONS = 25
FINE_POSITIONS = 5
RAYS = 64
SAMPLES = 32
SCORE_MIN_RESET = 0x8000


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# cos(2*pi*k/64) * 128 for k = 0..16, rounded to nearest, ties away from zero
RAY_COS = [round_away(128 * math.cos(2 * math.pi * k / RAYS)) for k in range(17)]


def ray_step(ray):
    """Half-pixel step of a ray in Q8.8, from the quarter-wave table."""
    quadrant, index = divmod(ray, 16)
    cos_part = RAY_COS[index]
    sin_part = RAY_COS[16 - index]
    if quadrant == 0:
        return cos_part, sin_part
    if quadrant == 1:
        return -sin_part, cos_part
    if quadrant == 2:
        return -cos_part, -sin_part
    return sin_part, -cos_part


# INGEST
def bank_words(image):
    """The four banks' contents: bank r mod 4 holds row r at (r div 4)*16 + x div 8."""
    banks = [[0] * 512 for _ in range(4)]
    for row in range(REGION):
        for word in range(16):
            value = 0
            for pixel in range(8):
                value |= image[row][word * 8 + pixel] << (8 * pixel)
            banks[row % 4][(row // 4) * 16 + word] = value
    return banks


def quarter_image(image):
    quarter = [[0] * QUARTER for _ in range(QUARTER)]
    for qy in range(QUARTER):
        for qx in range(QUARTER):
            total = 0
            for dy in range(4):
                for dx in range(4):
                    total += image[4 * qy + dy][4 * qx + dx]
            quarter[qy][qx] = (total + 8) >> 4
    return quarter


def quarter_words(quarter):
    words = [0] * 256
    for qy in range(QUARTER):
        for group in range(8):
            value = 0
            for pixel in range(4):
                value |= quarter[qy][group * 4 + pixel] << (8 * pixel)
            words[qy * 8 + group] = value
    return words


# SCORE
def score(numerator, template_var, image_var):
    """r*|r| as a signed 17-bit value with +1.0 = 32768, from normalized 16-bit mantissas."""
    if template_var == 0 or image_var == 0 or numerator == 0:
        return 0
    mant_n, exp_n = normalize16(abs(numerator))
    mant_t, exp_t = normalize16(template_var)
    mant_i, exp_i = normalize16(image_var)
    square = mant_n * mant_n
    product = mant_t * mant_i
    shift = 15 + 2 * exp_n - exp_t - exp_i
    if shift >= 0:
        quotient = (square << shift) // product
    else:
        quotient = square // (product << (-shift))
    quotient = min(quotient, 32768)
    return quotient if numerator > 0 else -quotient


def template_sums(template, size):
    count = size * size
    sum_t = sum(template[y][x] for y in range(size) for x in range(size))
    sum_tt = sum(template[y][x] ** 2 for y in range(size) for x in range(size))
    template_var = count * sum_tt - sum_t * sum_t
    return count, sum_t, template_var


def position_score(template, image, x0, y0, size, count, sum_t, template_var):
    sum_ti = 0
    sum_i = 0
    sum_ii = 0
    for y in range(size):
        row_t = template[y]
        row_i = image[y0 + y]
        for x in range(size):
            pixel = row_i[x0 + x]
            sum_ti += row_t[x] * pixel
            sum_i += pixel
            sum_ii += pixel * pixel
    numerator = count * sum_ti - sum_t * sum_i
    image_var = count * sum_ii - sum_i * sum_i
    return score(numerator, template_var, image_var), (sum_ti, sum_i, sum_ii)


def peak(scores):
    """Highest score, first in raster order on ties."""
    best = None
    for y, row in enumerate(scores):
        for x, value in enumerate(row):
            if best is None or value > best[0]:
                best = (value, x, y)
    return best


def coarse_search(quarter, coarse_template):
    count, sum_t, template_var = template_sums(coarse_template, COARSE)
    if template_var == 0:
        return None
    scores = [[position_score(coarse_template, quarter, x, y, COARSE, count, sum_t, template_var)[0]
               for x in range(COARSE_POSITIONS)] for y in range(COARSE_POSITIONS)]
    return scores


def fine_corner(coarse_peak):
    return max(0, min(92, 4 * coarse_peak - 2))


def fine_search(image, fine_template, corner_x, corner_y):
    count, sum_t, template_var = template_sums(fine_template, FINE)
    if template_var == 0:
        return None
    return [[position_score(fine_template, image, corner_x + i, corner_y + j, FINE, count, sum_t, template_var)[0]
             for i in range(FINE_POSITIONS)] for j in range(FINE_POSITIONS)]


def parabola_offset(left, middle, right):
    """Vertex of the parabola through three scores, in 1/256 pixel, truncated."""
    denominator = left - 2 * middle + right
    if denominator == 0:
        return 0
    return trunc_div((left - right) * 128, denominator)


def subpixel(scores, peak_x, peak_y):
    if 0 < peak_x < FINE_POSITIONS - 1:
        offset_x = parabola_offset(scores[peak_y][peak_x - 1], scores[peak_y][peak_x], scores[peak_y][peak_x + 1])
    else:
        offset_x = 0
    if 0 < peak_y < FINE_POSITIONS - 1:
        offset_y = parabola_offset(scores[peak_y - 1][peak_x], scores[peak_y][peak_x], scores[peak_y + 1][peak_x])
    else:
        offset_y = 0
    return offset_x, offset_y


# EDGE SAMPLER
def bilinear(image, pos_x, pos_y):
    xi = pos_x >> 8
    yi = pos_y >> 8
    fx = pos_x & 255
    fy = pos_y & 255
    top = image[yi][xi] * (256 - fx) + image[yi][xi + 1] * fx
    bottom = image[yi + 1][xi] * (256 - fx) + image[yi + 1][xi + 1] * fx
    return (top * (256 - fy) + bottom * fy) >> 8


def sample_inside(pos_x, pos_y):
    xi = pos_x >> 8
    yi = pos_y >> 8
    return 0 <= xi <= REGION - 2 and 0 <= yi <= REGION - 2


def edge_points(image, center_x, center_y, edge_min):
    """Edge point of each ray as (u4, v4) about the centre, in 1/16 pixel, rounded."""
    points = []
    rays = []
    for ray in range(RAYS):
        step_x, step_y = ray_step(ray)
        values = []
        for j in range(SAMPLES):
            pos_x = center_x + j * step_x
            pos_y = center_y + j * step_y
            if not sample_inside(pos_x, pos_y):
                break
            values.append(bilinear(image, pos_x, pos_y))
        best_j = 0
        best_gradient = -1
        for j in range(1, len(values)):
            gradient = abs(values[j] - values[j - 1])
            if gradient > best_gradient:
                best_gradient = gradient
                best_j = j
        if len(values) >= 2 and best_gradient >= edge_min:
            offset_x = best_j * step_x - (step_x >> 1)
            offset_y = best_j * step_y - (step_y >> 1)
            points.append(((offset_x + 8) >> 4, (offset_y + 8) >> 4))
            rays.append((ray, best_j, len(values)))
        else:
            rays.append((ray, None, len(values)))
    return points, rays


# ONE FIDUCIAL
class FiducialResult:
    def __init__(self):
        self.ok = False
        self.center_x = 0
        self.center_y = 0
        self.radius = 0
        self.score = 0
        self.detail = {}

    def beat_score(self):
        return min(self.score, 32767)

    def beat(self):
        if not self.ok:
            return 0
        return (self.center_x & 0xFFFF) | (self.radius & 0xFFFF) << 32 | (self.center_y & 0xFFFF) << 16 \
            | (self.beat_score() & 0xFFFF) << 48


def measure(image, coarse_template, fine_template, edge_min, score_min=SCORE_MIN_RESET):
    result = FiducialResult()
    quarter = quarter_image(image)
    coarse_scores = coarse_search(quarter, coarse_template)
    if coarse_scores is None:
        result.detail["fail"] = "flat coarse template"
        return result
    coarse_value, coarse_x, coarse_y = peak(coarse_scores)
    corner_x = fine_corner(coarse_x)
    corner_y = fine_corner(coarse_y)
    fine_scores = fine_search(image, fine_template, corner_x, corner_y)
    if fine_scores is None:
        result.detail["fail"] = "flat fine template"
        return result
    fine_value, fine_x, fine_y = peak(fine_scores)
    offset_x, offset_y = subpixel(fine_scores, fine_x, fine_y)
    center_x = (corner_x + fine_x + 15) * 256 + 128 + offset_x
    center_y = (corner_y + fine_y + 15) * 256 + 128 + offset_y
    result.detail.update(coarse=(coarse_value, coarse_x, coarse_y), fine=(fine_value, fine_x, fine_y),
                         corner=(corner_x, corner_y), offset=(offset_x, offset_y),
                         ray_center=(center_x, center_y))
    result.score = fine_value

    # score test on the saturated beat field, before the edge sampler
    if result.beat_score() < wrap(score_min, 16):
        result.detail["fail"] = "score"
        return result

    points, rays = edge_points(image, center_x, center_y, edge_min)
    ok, fit_x, fit_y, radius = fit_circle(points, center_x, center_y)
    result.detail["points"] = len(points)
    if not ok:
        result.detail["fail"] = "circle fit"
        return result
    result.ok = True
    result.center_x = fit_x
    result.center_y = fit_y
    result.radius = radius
    return result


# BOARD
def transform_beats(slots, results, origins, nominals):
    """The two transform beats and their error flag."""
    any_fail = any(not result.ok for result in results[:slots])
    measured = []
    for slot in range(4):
        if slot < slots and results[slot].ok:
            measured.append((origins[slot][0] * 256 + results[slot].center_x,
                             origins[slot][1] * 256 + results[slot].center_y))
        else:
            measured.append((0, 0))
    nominal = [tuple(nominals[slot]) if slot < len(nominals) else (0, 0) for slot in range(4)]
    ok, terms = fit_transform(slots, any_fail, measured, nominal)
    if not ok:
        return [(0, True), (0, True)]
    a, b, tx, c, d, ty = terms
    beat0 = (a & 0x3FFFFF) | (b & 0x3FFFFF) << 22 | (tx & 0xFFFFF) << 44
    beat1 = (c & 0x3FFFFF) | (d & 0x3FFFFF) << 22 | (ty & 0xFFFFF) << 44
    return [(beat0, False), (beat1, False)]


def board(job, regions):
    """job: slots, slot types, origins, nominal positions, edge and score thresholds and templates.
    regions: one image per slot, or None for a slot whose region had a framing error.
    Returns the result stream as (data, error) pairs, first and last beats implied by position."""
    results = []
    stream = []
    for slot in range(job["slots"]):
        image = regions[slot]
        kind = job["types"][slot]
        if image is None:
            result = FiducialResult()
            result.detail["fail"] = "framing"
        else:
            result = measure(image, job["coarse"][kind], job["fine"][kind], job["edge_min"],
                             job.get("score_min", SCORE_MIN_RESET))
        results.append(result)
        stream.append((result.beat(), not result.ok))
    stream.extend(transform_beats(job["slots"], results, job["origins"], job["nominals"]))
    return stream, results


def score_failures(results):
    """Slots that set STATUS.SCORE_FAILED, as a mask: a search that ended with its peak below
    SCORE_MIN. A flat template fails the search itself, with a peak of 0, and sets nothing."""
    mask = 0
    for slot, result in enumerate(results):
        if result.detail.get("fail") == "score":
            mask |= 1 << slot
    return mask
