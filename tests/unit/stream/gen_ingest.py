#!/usr/bin/env python3
"""Writes the ingest bench vectors (pixel beats, slot outcomes, expected banks and quarter words)."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from fre_model import REGION, bank_words, quarter_image, quarter_words  # noqa: E402

DONE = 0
FRAMING = 1
MARK = 2

BEATS = 2048


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []        # (first, last, data)
        self.slots = []        # (hunt_board, outcome, image number)
        self.images = []

    def image(self, kind="random"):
        rng = self.rng
        if kind == "bright":
            return [[255] * REGION for _ in range(REGION)]
        if kind == "checker":
            return [[255 if (x // 3 + y // 5) % 2 else 0 for x in range(REGION)] for y in range(REGION)]
        return [[rng.randrange(256) for _ in range(REGION)] for _ in range(REGION)]

    @staticmethod
    def words(image):
        words = []
        for row in range(REGION):
            for word in range(16):
                value = 0
                for pixel in range(8):
                    value |= image[row][word * 8 + pixel] << (8 * pixel)
                words.append(value)
        return words

    def region(self, image, mark, first_at=None, last_at=BEATS - 1):
        """Beats of one region. first_at/last_at move or drop the flags to break the framing."""
        beats = []
        for index, value in enumerate(self.words(image)):
            first = index == 0 or index == first_at
            last = index == last_at or (index == 0 and mark)
            beats.append((int(first), int(last), value))
        return beats

    def junk(self, count, allow_first):
        for _ in range(count):
            choice = self.rng.randrange(10)
            first = int(allow_first and choice == 0)
            last = int(choice == 1)
            self.beats.append((first, last, self.rng.getrandbits(64)))

    def good(self, hunt_board, kind="random"):
        image = self.image(kind)
        self.beats.extend(self.region(image, hunt_board))
        self.slots.append((int(hunt_board), DONE, len(self.images)))
        self.images.append(image)

    def expect(self, hunt_board, outcome):
        self.slots.append((int(hunt_board), outcome, 0))


def build(rng, random_jobs):
    stream = Stream(rng)

    # stray beats, an unmarked region and then the board
    stream.junk(20, allow_first=True)
    stream.beats.extend(stream.region(stream.image(), mark=False))
    stream.junk(5, allow_first=False)
    stream.good(True)

    # two slots with stray beats before each
    stream.junk(7, allow_first=True)
    stream.good(True, "bright")
    stream.junk(9, allow_first=False)
    stream.good(False, "checker")

    # pix_first inside a region begins the next slot
    stream.good(True)
    broken = stream.region(stream.image(), mark=False)[:700]
    stream.beats.extend(broken)
    stream.expect(False, FRAMING)
    stream.good(False)

    # early pix_last, the rest of the region is hunted away
    stream.beats.extend(stream.region(stream.image(), mark=True, last_at=1000))
    stream.expect(True, FRAMING)
    stream.good(False)

    # pix_last on beat 2046 and again on 2047
    early = stream.region(stream.image(), mark=True, last_at=2046)
    early[-1] = (0, 1, early[-1][2])
    stream.beats.extend(early)
    stream.expect(True, FRAMING)
    stream.good(False)

    # missing pix_last
    stream.beats.extend(stream.region(stream.image(), mark=True, last_at=None))
    stream.expect(True, FRAMING)
    stream.good(False)

    # board mark where slot 1 should begin, kept for the next job
    stream.good(True)
    stream.junk(4, allow_first=False)
    stream.expect(False, MARK)
    stream.good(True)

    # board mark inside a region: framing error, then a mark error, then it begins a board
    marked = stream.region(stream.image(), mark=True)[:500]
    stream.beats.extend(marked)
    stream.expect(True, FRAMING)
    stream.expect(False, MARK)
    stream.good(True)

    # pix_first inside the last slot's region stays buffered and is hunted away by slot 0
    stream.beats.extend(stream.region(stream.image(), mark=True, first_at=900)[:900])
    stream.beats.extend(stream.region(stream.image(), mark=False)[:30])
    stream.expect(True, FRAMING)
    stream.junk(3, allow_first=False)
    stream.good(True)

    # random full jobs
    for _ in range(random_jobs):
        slots = rng.randrange(1, 5)
        stream.junk(rng.randrange(4), allow_first=True)
        stream.good(True)
        for _ in range(slots - 1):
            stream.junk(rng.randrange(4), allow_first=False)
            stream.good(False)
    return stream


def ending_beats(stream):
    """Index of the beat after which each slot's ingest is over, by the rules of the pixel stream."""
    beats = stream.beats
    at = 0
    ends = []
    for hunt_board, outcome, _ in stream.slots:
        while True:
            first, last, _ = beats[at]
            if first and (last or not hunt_board):
                break
            at += 1
        if first and last and not hunt_board:
            seen, end = MARK, at                 # kept for the next slot
        else:
            for index in range(1, BEATS):
                at += 1
                first, last, _ = beats[at]
                if first:
                    seen, end = FRAMING, at      # kept as beat 0 of the next slot
                    break
                if last != (index == BEATS - 1):
                    seen, end = FRAMING, at
                    at += 1
                    break
                if index == BEATS - 1:
                    seen, end = DONE, at
                    at += 1
        assert seen == outcome, (len(ends), seen, outcome)
        ends.append(end)
    return ends


def write(stream, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "beats.hex", "w") as out:
        for first, last, data in stream.beats:
            out.write(f"{first * 2 + last:01x}{data:016x}\n")
    with open(folder / "slots.hex", "w") as out:
        for (hunt_board, outcome, number), ending in zip(stream.slots, ending_beats(stream)):
            out.write(f"{ending:05x}{hunt_board:01x}{outcome:01x}{number:02x}\n")
    with open(folder / "banks.hex", "w") as out, open(folder / "quarter.hex", "w") as quarter_out:
        for image in stream.images:
            for bank in bank_words(image):
                for value in bank:
                    out.write(f"{value:016x}\n")
            for value in quarter_words(quarter_image(image)):
                quarter_out.write(f"{value:08x}\n")
    with open(folder / "sizes.hex", "w") as out:
        out.write(f"{len(stream.beats):08x}\n{len(stream.slots):08x}\n{len(stream.images):08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/unit/stream/ingest"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    stream = build(random.Random(args.seed), args.jobs)
    write(stream, args.out)
    print(f"{len(stream.beats)} beats, {len(stream.slots)} slots, {len(stream.images)} regions in {args.out}")


if __name__ == "__main__":
    main()
