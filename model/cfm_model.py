#!/usr/bin/env python3
"""Bit-exact reference model of the census flow matcher, one beat at a time."""

import argparse
import sys
from dataclasses import dataclass, field

BUCKETS = 512
CELLS = 512
FRAME_BITS = 18
COUNT_BITS = 24
LIMIT_BITS = 11
DEFAULT_CONFIG = (32, 32, 8)

FRAME_MASK = (1 << FRAME_BITS) - 1
COUNT_MASK = (1 << COUNT_BITS) - 1
LIMIT_MASK = (1 << LIMIT_BITS) - 1

COUNTER_NAMES = ("signatures", "overflows", "matches", "conflicts", "no_matches", "rejects")


def bucket_of(signature):
    return (signature & 0x1FF) ^ ((signature >> 9) & 0x1FF) ^ ((signature >> 18) & 0x3F)


def cell_of(x, y):
    return (((y >> 7) & 0xF) << 5) | ((x >> 6) & 0x1F)


def next_frame(number):
    number = (number + 1) & FRAME_MASK
    return number if number else 1


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def make_beat(signature, x, y, frame_start=False, reserved=0):
    return ((reserved & 0x1FFFF) << 47) | (int(frame_start) << 46) | ((y & 0x7FF) << 35) \
        | ((x & 0x7FF) << 24) | (signature & 0xFFFFFF)


def split_beat(beat):
    return beat & 0xFFFFFF, (beat >> 24) & 0x7FF, (beat >> 35) & 0x7FF, bool((beat >> 46) & 1)


def make_entry(tag, signature, x, y):
    return ((tag & FRAME_MASK) << 46) | ((y & 0x7FF) << 35) | ((x & 0x7FF) << 24) | (signature & 0xFFFFFF)


def split_entry(entry):
    return (entry >> 46) & FRAME_MASK, entry & 0xFFFFFF, (entry >> 24) & 0x7FF, (entry >> 35) & 0x7FF


def make_vector(frame, x, y, dx, dy):
    return ((frame & FRAME_MASK) << 46) | ((dy & 0xFFF) << 34) | ((dx & 0xFFF) << 22) \
        | ((y & 0x7FF) << 11) | (x & 0x7FF)


def split_vector(word):
    return ((word >> 46) & FRAME_MASK, word & 0x7FF, (word >> 11) & 0x7FF,
            to_signed12(word >> 22), to_signed12(word >> 34))


@dataclass
class Outcome:
    """What one beat did, for the generator's hazard checks."""
    frame: int
    bucket: int
    cell: int
    way: int                  # way written in the current set, -1 on overflow
    candidates: list          # ways of the previous set that matched
    grid_valid: bool
    prediction: tuple
    kind: str                 # vector, reject, conflict or no_match
    motion: tuple = None      # (dx, dy) of the single candidate
    vector: int = None        # output beat when passed


@dataclass
class Matcher:
    ways: int = 5
    limits: tuple = DEFAULT_CONFIG
    outputs: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)
    frame_configs: list = field(default_factory=list)

    def __post_init__(self):
        self.reset(self.limits)

    # Core reset. The APB side sends its limits again after the sweep, and that first send becomes
    # active before any beat is taken, so the limits programmed over APB apply from frame 0 on.
    def reset(self, limits=DEFAULT_CONFIG):
        self.cur = 0
        self.prev = 0
        self.parity = 0
        self.table = [[[0] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
        self.occupancy = [0] * BUCKETS
        self.grid = [[0] * CELLS for _ in range(2)]
        self.grid_valid = [[False] * CELLS for _ in range(2)]
        self.grid_current = 0
        self.active = tuple(value & LIMIT_MASK for value in limits)
        self.pending = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.frame_configs.append(self.active)

    # BIST and its sweep leave frame state, counters and configuration alone
    def bist(self):
        self.table = [[[0] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
        self.occupancy = [0] * BUCKETS
        self.grid = [[0] * CELLS for _ in range(2)]
        self.grid_valid = [[False] * CELLS for _ in range(2)]

    def configure(self, limit_x, limit_y, agree):
        self.pending = (limit_x & LIMIT_MASK, limit_y & LIMIT_MASK, agree & LIMIT_MASK)

    def last_grid(self, cell):
        """Vector and valid bit that the current frame reads from the last-frame grid."""
        last = 1 - self.grid_current
        valid = self.grid_valid[last][cell]
        word = self.grid[last][cell]
        return valid, to_signed12(word), to_signed12(word >> 12)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNT_MASK

    def frame_start(self):
        self.snapshots.append((self.cur,) + tuple(self.counters[name] for name in COUNTER_NAMES))
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        self.prev = self.cur
        self.cur = next_frame(self.cur)
        self.parity ^= 1

        self.grid_current ^= 1
        self.grid_valid[self.grid_current] = [False] * CELLS
        self.occupancy = [0] * BUCKETS

        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.frame_configs.append(self.active)

    def step(self, beat):
        signature, x, y, starts_frame = split_beat(beat)
        if starts_frame:
            self.frame_start()
        limit_x, limit_y, agree = self.active

        bucket = bucket_of(signature)
        cell = cell_of(x, y)
        self.count("signatures")

        # Prediction from the last-frame grid
        grid_valid, grid_dx, grid_dy = self.last_grid(cell)
        predict_dx, predict_dy = (grid_dx, grid_dy) if grid_valid else (0, 0)

        # Probe the previous set
        previous = self.table[1 - self.parity]
        candidates = []
        motions = {}
        for way in range(self.ways):
            tag, entry_signature, entry_x, entry_y = split_entry(previous[way][bucket])
            dx = x - entry_x
            dy = y - entry_y
            if (tag == self.prev and self.prev != 0 and entry_signature == signature
                    and abs(dx - predict_dx) <= limit_x and abs(dy - predict_dy) <= limit_y):
                candidates.append(way)
                motions[way] = (dx, dy)

        # Write the current set
        filled = self.occupancy[bucket]
        if filled < self.ways:
            self.table[self.parity][filled][bucket] = make_entry(self.cur, signature, x, y)
            self.occupancy[bucket] = filled + 1
            way_written = filled
        else:
            self.count("overflows")
            way_written = -1

        outcome = Outcome(self.cur, bucket, cell, way_written, candidates, grid_valid,
                          (predict_dx, predict_dy), "no_match")
        if not candidates:
            self.count("no_matches")
            return outcome
        if len(candidates) > 1:
            self.count("conflicts")
            outcome.kind = "conflict"
            return outcome

        # Exactly one candidate, then the filter
        self.count("matches")
        dx, dy = motions[candidates[0]]
        outcome.motion = (dx, dy)
        if grid_valid and (abs(dx - grid_dx) > agree or abs(dy - grid_dy) > agree):
            self.count("rejects")
            outcome.kind = "reject"
            return outcome

        self.grid[self.grid_current][cell] = ((dy & 0xFFF) << 12) | (dx & 0xFFF)
        self.grid_valid[self.grid_current][cell] = True
        outcome.kind = "vector"
        outcome.vector = make_vector(self.cur, x, y, dx, dy)
        self.outputs.append(outcome.vector)
        return outcome


def self_test(verbose=True):
    failures = []

    def expect(label, got, want):
        if got != want:
            failures.append(f"{label}: got {got!r}, expected {want!r}")
        elif verbose:
            print(f"ok   {label}")

    # Field packing and the hash
    expect("bucket of 0xABCDEF", bucket_of(0xABCDEF), 0x023)
    expect("bucket of 0x000200", bucket_of(0x000200), 0x001)
    expect("cell of (2047, 2047)", cell_of(2047, 2047), 511)
    expect("cell of (64, 128)", cell_of(64, 128), 0x21)
    expect("frame after 2^18 - 1", next_frame(FRAME_MASK), 1)
    expect("vector word", make_vector(3, 100, 200, -5, 7),
           0x0000C01FFEC64064)

    # One feature over three frames: no vector, then (+5, -2), then a reject
    model = Matcher()
    model.step(make_beat(0x123456, 100, 200, True))
    model.step(make_beat(0x123456, 105, 198, True))
    expect("first vector", model.outputs, [make_vector(2, 105, 198, 5, -2)])
    expect("first vector word", model.outputs[-1], 0x0000BFF801463069)
    outcome = model.step(make_beat(0x123456, 125, 198, True))
    expect("disagreeing vector rejected", (outcome.kind, outcome.motion), ("reject", (20, 0)))
    expect("counters of frames 0 to 2", model.snapshots,
           [(0, 0, 0, 0, 0, 0, 0), (1, 1, 0, 0, 0, 1, 0), (2, 1, 0, 1, 0, 0, 0)])

    # Overflow past five ways, then a conflict on a repeated signature
    model = Matcher()
    model.step(make_beat(0x000001, 0, 0, True))
    for way in range(5):
        outcome = model.step(make_beat(0x000001, 10 * way, 0))
    expect("sixth write overflows", (outcome.way, model.counters["overflows"]), (-1, 1))
    outcome = model.step(make_beat(0x000001, 12, 0, True))
    expect("repeated signature conflicts", (outcome.kind, outcome.candidates), ("conflict", [0, 1, 2, 3, 4]))

    # A BIST in mid-frame: the frame goes on with its counters, and the entries before it are lost
    model = Matcher()
    model.step(make_beat(0x00A001, 100, 200, True))
    model.step(make_beat(0x00B002, 300, 400))
    outcome = model.step(make_beat(0x00A001, 103, 200, True))
    expect("vector before the BIST", outcome.kind, "vector")
    model.bist()
    outcome = model.step(make_beat(0x00B002, 303, 400))
    expect("beat after the BIST", (outcome.kind, outcome.way), ("no_match", 0))
    outcome = model.step(make_beat(0x00A001, 106, 200, True))
    expect("entry written before the BIST is lost", outcome.kind, "no_match")
    outcome = model.step(make_beat(0x00B002, 306, 400))
    expect("entry written after the BIST, no prediction", (outcome.kind, outcome.grid_valid), ("vector", False))
    expect("frame across the BIST counted whole", model.snapshots[-1], (2, 2, 0, 1, 0, 1, 0))

    # Limits programmed before a core reset apply from the first frame after it
    model = Matcher(limits=(48, 20, 3))
    model.step(make_beat(0x00C003, 100, 200, True))
    model.step(make_beat(0x00C003, 140, 200, True))
    expect("window of 48 after a core reset", model.outputs, [make_vector(2, 140, 200, 40, 0)])
    expect("limits of frames 0 to 2", model.frame_configs, [(48, 20, 3)] * 3)

    if failures:
        for line in failures:
            print("FAIL " + line)
        print(f"self-test: {len(failures)} failed")
        return False
    print("self-test: all passed")
    return True


def main():
    parser = argparse.ArgumentParser(description="census flow matcher reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
