#!/usr/bin/env python3
"""Writes the edge sampler bench vectors (images, ray centres, expected edge points)."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from fre_model import REGION, bank_words, edge_points  # noqa: E402


def disk(center_x, center_y, radius, inner, outer, noise, rng):
    image = []
    for y in range(REGION):
        row = []
        for x in range(REGION):
            distance = ((x - center_x) ** 2 + (y - center_y) ** 2) ** 0.5
            # a one-pixel ramp keeps the edge sub-pixel
            weight = min(1.0, max(0.0, radius + 0.5 - distance))
            value = outer + (inner - outer) * weight + rng.uniform(-noise, noise)
            row.append(max(0, min(255, int(round(value)))))
        image.append(row)
    return image


def flat(level):
    return [[level] * REGION for _ in range(REGION)]


def build(rng, random_cases):
    images = []
    cases = []

    def add(image, center_x, center_y, edge_min):
        if image is not None:
            images.append(image)
        cases.append((len(images) - 1, center_x, center_y, edge_min))

    # full rays around a centred disk
    add(disk(64.3, 63.8, 10.0, 220, 30, 4, rng), 64 * 256 + 77, 63 * 256 + 205, 0x200)
    add(None, 64 * 256, 64 * 256, 0x200)
    add(None, 64 * 256 + 255, 63 * 256 + 1, 0x1000)

    # rays cut short at every edge and corner
    add(disk(8.0, 60.0, 6.0, 30, 200, 3, rng), 8 * 256 + 128, 60 * 256 + 64, 0x200)
    add(disk(120.0, 118.0, 6.5, 250, 10, 2, rng), 120 * 256 + 40, 118 * 256 + 200, 0x200)
    add(None, 126 * 256 + 255, 126 * 256 + 255, 0x100)
    add(None, 0, 0, 0x100)
    add(disk(2.0, 125.0, 3.0, 180, 60, 0, rng), 1 * 256 + 250, 125 * 256 + 3, 0x200)

    # centre outside the region: no reads, no points
    add(None, 127 * 256, 64 * 256, 0)
    add(None, 64 * 256, 0xFFFF, 0)

    # flat image: no points, and a point on every ray with edge_min 0
    add(flat(77), 64 * 256 + 100, 50 * 256 + 30, 0x200)
    add(None, 64 * 256 + 100, 50 * 256 + 30, 1)
    add(None, 30 * 256 + 7, 90 * 256 + 220, 0)

    # noise and extreme contrast
    add([[rng.randrange(256) for _ in range(REGION)] for _ in range(REGION)], 50 * 256 + 13, 70 * 256 + 99, 0x3000)
    add(None, 7 * 256 + 255, 7 * 256 + 255, 0xFFFF)
    add(disk(70.0, 40.0, 12.0, 255, 0, 0, rng), 70 * 256, 40 * 256, 0xFF00)

    # random disks and centres
    for _ in range(random_cases):
        center_x = rng.uniform(-4, 131)
        center_y = rng.uniform(-4, 131)
        radius = rng.uniform(3, 16)
        inner, outer = rng.sample(range(256), 2)
        image = disk(center_x, center_y, radius, inner, outer, rng.uniform(0, 10), rng)
        ray_x = max(0, min(0xFFFF, int((center_x + rng.uniform(-2, 2)) * 256)))
        ray_y = max(0, min(0xFFFF, int((center_y + rng.uniform(-2, 2)) * 256)))
        add(image, ray_x, ray_y, rng.choice([0, 0x100, 0x200, 0x800, rng.randrange(0x10000)]))
    return images, cases


def write(images, cases, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "images.hex", "w") as out:
        for image in images:
            for bank in bank_words(image):
                for value in bank:
                    out.write(f"{value:016x}\n")
    total = 0
    full_rays = []
    with open(folder / "cases.hex", "w") as out, open(folder / "points.hex", "w") as points_out:
        for number, center_x, center_y, edge_min in cases:
            points, rays = edge_points(images[number], center_x, center_y, edge_min)
            for u, v in points:
                points_out.write(f"{(u & 0x3FF) << 10 | (v & 0x3FF):05x}\n")
            total += len(points)
            full_rays.append(all(length == 32 for _, _, length in rays))
            out.write(f"{int(full_rays[-1]):01x}{number:03x}{center_x:04x}{center_y:04x}{edge_min:04x}{len(points):02x}\n")
    with open(folder / "sizes.hex", "w") as out:
        out.write(f"{len(cases):08x}\n{len(images):08x}\n{total:08x}\n")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/unit/stream/edge"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=24)
    args = parser.parse_args()
    images, cases = build(random.Random(args.seed), args.cases)
    total = write(images, cases, args.out)
    print(f"{len(cases)} cases, {len(images)} images, {total} points in {args.out}")


if __name__ == "__main__":
    main()
