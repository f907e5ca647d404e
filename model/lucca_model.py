#!/usr/bin/env python3
"""Lucca-CMS reference model at the ports and registers."""

import argparse
import random
import sys
from pathlib import Path

POLYNOMIALS = (0x04C11DB7, 0x1EDC6F41, 0x741B8CD7, 0x814141AB, 0xF4ACFB13, 0xA833982B)

KEY_BITS = 128
MASK32 = 0xFFFFFFFF
LANES = 8
TAGS = 16
BLOOM_WORDS = 4096
SKETCH_COUNTERS = 1 << 21
SWEEP_ROTATIONS = 129
STARTUP_ROTATIONS = SKETCH_COUNTERS // LANES
THRESHOLD_DELAY = 4
SCRUB_AGE_LIMIT = TAGS - 2


def crc32(polynomial, start, value, width=KEY_BITS):
    """MSB first, unreflected, no final XOR: bit width-1 of value enters first."""
    state = start
    for position in reversed(range(width)):
        feedback = ((state >> 31) ^ (value >> position)) & 1
        state = (state << 1) & MASK32
        if feedback:
            state ^= polynomial
    return state


def crc32_bytes(polynomial, start, message):
    return crc32(polynomial, start, int.from_bytes(message, "big"), 8 * len(message))


def seed_term(polynomial, seed):
    return crc32(polynomial, seed, 0)


def saturate(value):
    return min(value, MASK32)


class Report:
    """One key's answer. A field is None where the specification leaves it open."""

    def __init__(self, estimate, new_flow, heavy):
        self.estimate = estimate
        self.new_flow = new_flow
        self.heavy = heavy

    def __repr__(self):
        return f"Report(estimate={self.estimate}, new_flow={self.new_flow}, heavy={self.heavy})"

    def __eq__(self, other):
        return (self.estimate, self.new_flow, self.heavy) == (other.estimate, other.new_flow, other.heavy)


class LuccaModel:
    """Keys are applied one at a time in issue order (rotation, then lane).

    Rotations are numbered by the bench. Requests name the first rotation start
    at which they may take effect, which is the rotation after the write's
    BVALID. Memories that the bench models as zero after reset can be declared
    with zeroed=True, otherwise lookups before the first sweep or start-up
    pass return None in the affected fields.
    """

    def __init__(self, hashes=3, zeroed=False):
        self.bloom_hashes = hashes
        self.seeds_staged = [0] * len(POLYNOMIALS)
        self.seeds = [0] * len(POLYNOMIALS)
        self.threshold = MASK32
        self.threshold_previous = MASK32
        self.threshold_from = 0

        self.bloom = [dict() for _ in range(hashes)]
        self.faults = [dict() for _ in range(hashes)]
        self.bloom_known = zeroed
        self.rows = [dict(), dict()]
        self.rows_known = zeroed

        self.epoch = 0
        self.clear_from = None
        self.startup_from = None
        self.sweep_last = None
        self.startup_last = None

        self.scrub_address = 0
        self.pass_running = False
        self.pass_age = 0
        self.scrub_age = TAGS - 1

        self.corrected = 0
        self.uncorrectable = 0
        self.sweep_keys = 0
        self.refused = 0
        self.next_rotation = 0

    # Registers

    def write_seed(self, index, value):
        self.seeds_staged[index] = value & MASK32

    def write_threshold(self, value, bvalid_rotation):
        self.threshold_previous = self.threshold
        self.threshold = value & MASK32
        self.threshold_from = bvalid_rotation + THRESHOLD_DELAY

    def request_clear(self, rotation):
        self.clear_from = rotation

    def request_startup(self, rotation):
        self.startup_from = rotation

    def rows_clean(self):
        self.scrub_age = 0
        self.rows = [dict(), dict()]
        self.rows_known = True

    def status(self):
        return {
            "clear_pending": self.clear_from is not None,
            "startup_busy": self.startup_last is not None,
            "sweep_busy": self.sweep_last is not None,
            "epoch_tag": self.epoch % TAGS,
            "scrub_age": self.scrub_age,
        }

    def inject_error(self, group, word, kind):
        """kind is 'single' or 'double', seen by the next lookup that reads the word."""
        self.faults[group][word] = kind

    # Hashes

    def hashes(self, key):
        count = self.bloom_hashes + 2
        return [crc32(POLYNOMIALS[h], self.seeds[h], key) for h in range(count)]

    # Rotations

    def rotation(self, number, keys):
        """Apply the keys issued in one rotation, given as (lane, key, length)."""
        while self.next_rotation < number:
            self._start(self.next_rotation)
            self._scrub(LANES)
            self.next_rotation += 1
        self._start(number)

        reports = {}
        for lane, key, length in sorted(keys):
            reports[lane] = self._lookup(number, key, length)
        self._scrub(LANES - len(keys))
        self.next_rotation = number + 1
        return reports

    def _start(self, number):
        if self.sweep_last is not None and number > self.sweep_last:
            self.sweep_last = None
        if self.startup_last is not None and number > self.startup_last:
            self.startup_last = None
            self.scrub_address = 0
            self.pass_running = False
            self.scrub_age = 0
            self.rows_known = True

        busy = self.sweep_last is not None or self.startup_last is not None
        if self.startup_from is not None and self.startup_from <= number and not busy:
            # The start-up pass zeroes both rows and starts a bloom sweep
            self.startup_from = None
            self.startup_last = number + STARTUP_ROTATIONS - 1
            self._sweep(number)
            self.rows = [dict(), dict()]
        elif (self.clear_from is not None and self.clear_from <= number and not busy
              and self.scrub_age <= SCRUB_AGE_LIMIT):
            self.clear_from = None
            self.epoch += 1
            self.scrub_age = min(self.scrub_age + 1, TAGS - 1)
            if self.pass_running:
                self.pass_age = min(self.pass_age + 1, TAGS - 1)
            self._sweep(number)

    def _sweep(self, number):
        self.seeds = list(self.seeds_staged)
        self.sweep_last = number + SWEEP_ROTATIONS - 1
        self.bloom = [dict() for _ in range(self.bloom_hashes)]
        self.faults = [dict() for _ in range(self.bloom_hashes)]
        self.bloom_known = True

    def _scrub(self, slots):
        if self.startup_last is not None:
            return
        while slots > 0:
            if self.scrub_address == 0:
                self.pass_running = True
                self.pass_age = 0
            step = min(slots, SKETCH_COUNTERS - self.scrub_address)
            self.scrub_address += step
            slots -= step
            if self.scrub_address == SKETCH_COUNTERS:
                self.scrub_address = 0
                if self.pass_running:
                    self.pass_running = False
                    self.scrub_age = self.pass_age

    # One key

    def _lookup(self, number, key, length):
        if self.startup_last is not None:
            self.refused = saturate(self.refused + 1)
            return Report(0, False, False)

        hashes = self.hashes(key)
        new_flow = self._bloom(number, hashes[:self.bloom_hashes])
        estimate = self._sketch(hashes[self.bloom_hashes:], length)
        return Report(estimate, new_flow, self._heavy(number, estimate))

    def _bloom(self, number, hashes):
        if self.sweep_last is not None and number <= self.sweep_last:
            self.sweep_keys = saturate(self.sweep_keys + 1)
            return True

        any_clear = False
        for group, value in enumerate(hashes):
            word = (value >> 5) & (BLOOM_WORDS - 1)
            bit = value & 31
            data = self.bloom[group].get(word, 0)
            fault = self.faults[group].pop(word, None)
            if fault == "single":
                self.corrected = saturate(self.corrected + 1)
            elif fault == "double":
                self.uncorrectable = saturate(self.uncorrectable + 1)
                data = MASK32
            if not (data >> bit) & 1:
                any_clear = True
            self.bloom[group][word] = data | (1 << bit)

        if not self.bloom_known:
            return None
        return any_clear

    def _sketch(self, hashes, length):
        if not self.rows_known:
            return None

        counts = []
        for row, value in enumerate(hashes):
            count, epoch = self.rows[row].get(value & (SKETCH_COUNTERS - 1), (0, self.epoch))
            counts.append(count if epoch == self.epoch else 0)
        estimate = saturate(min(counts) + length)
        for row, value in enumerate(hashes):
            self.rows[row][value & (SKETCH_COUNTERS - 1)] = (max(counts[row], estimate), self.epoch)
        return estimate

    def _heavy(self, number, estimate):
        if estimate is None:
            return None
        now = estimate >= self.threshold
        if number >= self.threshold_from:
            return now
        if number >= self.threshold_from - THRESHOLD_DELAY:
            before = estimate >= self.threshold_previous
            return now if now == before else None
        return estimate >= self.threshold_previous


# Test vectors

def hash_vectors(count=32, seed=0x4C55):
    keys = [0, (1 << KEY_BITS) - 1]
    for position in (0, 1, 2, 3, 31, 32, 33, 63, 64, 95, 96, 125, 126, 127):
        keys.append(1 << position)
    generator = random.Random(seed)
    while len(keys) < count:
        keys.append(generator.getrandbits(KEY_BITS))

    lines = []
    for key in keys:
        crcs = "".join(f"{crc32(p, 0, key):08x}" for p in POLYNOMIALS)
        lines.append(f"{key:032x}{crcs}")
    return lines


def seed_vectors(count=16, seed=0x5EED):
    seeds = [0, MASK32, 1 << 0, 1 << 1, 1 << 16, 1 << 31]
    generator = random.Random(seed)
    while len(seeds) < count:
        seeds.append(generator.getrandbits(32))

    lines = []
    for value in seeds:
        terms = "".join(f"{seed_term(p, value):08x}" for p in POLYNOMIALS)
        lines.append(f"{value:08x}{terms}")
    return lines


def write_vectors(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "hash_vectors.hex").write_text("\n".join(hash_vectors()) + "\n")
    (directory / "seed_terms.hex").write_text("\n".join(seed_vectors()) + "\n")


# Self-check

def check():
    results = []

    def expect(name, condition):
        print(f"{'PASS' if condition else 'FAIL'} {name}")
        results.append(condition)

    expect("CRC-32/MPEG-2 of 123456789 is 0x0376E6E7",
           crc32_bytes(0x04C11DB7, MASK32, b"123456789") == 0x0376E6E7)
    expect("six distinct polynomials", len(set(POLYNOMIALS)) == 6)

    generator = random.Random(7)
    linear = True
    for _ in range(64):
        key = generator.getrandbits(KEY_BITS)
        seed = generator.getrandbits(32)
        for p in POLYNOMIALS:
            linear &= crc32(p, seed, key) == crc32(p, 0, key) ^ seed_term(p, seed)
    expect("seeded CRC equals unseeded CRC XOR seed term", linear)

    # Elephant flow across a clear: the new epoch starts from zero
    model = LuccaModel(zeroed=True)
    model.rows_clean()
    flow = 0x0123456789ABCDEF0011223344556677
    model.rotation(0, [(2, flow, 1500)])
    model.request_clear(1)
    first = model.rotation(1, [(2, flow, 1500)])[2]
    expect("first key after a clear counts from zero", first.estimate == 1500)
    expect("keys in the sweep report new flow", first.new_flow is True)
    later = model.rotation(1 + SWEEP_ROTATIONS, [(2, flow, 100)])[2]
    expect("first key after the sweep reports new flow", later.new_flow is True)
    again = model.rotation(2 + SWEEP_ROTATIONS, [(2, flow, 100)])[2]
    expect("second key after the sweep is known", again.new_flow is False and again.estimate == 1700)

    # Clears are held until a scrub pass has started after the reused tag's epoch
    model = LuccaModel(zeroed=True)
    model.rows_clean()
    rotation = 0
    taken = 0
    for _ in range(TAGS):
        model.request_clear(rotation)
        model.rotation(rotation, [])
        rotation += SWEEP_ROTATIONS
        model.rotation(rotation, [(lane, lane, 64) for lane in range(LANES)])
        if model.clear_from is None:
            taken += 1
    expect("clears at full load stop at scrub age 15", taken == TAGS - 1 and model.status()["clear_pending"])
    model.rotation(rotation + 2 * STARTUP_ROTATIONS, [])
    expect("an idle scrub pass releases the held clear", not model.status()["clear_pending"])

    # Start-up pass refusals
    model = LuccaModel()
    model.request_startup(0)
    refused = model.rotation(5, [(0, flow, 64)])[0]
    expect("keys in the start-up pass are refused", refused == Report(0, False, False) and model.refused == 1)
    after = model.rotation(STARTUP_ROTATIONS, [(0, flow, 64)])[0]
    expect("keys after the start-up pass count from zero", after == Report(64, True, False))

    # SEC-DED outcomes
    model = LuccaModel(zeroed=True)
    model.rows_clean()
    word = (crc32(POLYNOMIALS[0], 0, flow) >> 5) & (BLOOM_WORDS - 1)
    model.inject_error(0, word, "double")
    model.rotation(0, [(0, flow, 64)])
    expect("double error reads as ones and is counted",
           model.uncorrectable == 1 and model.bloom[0][word] == MASK32)
    model.inject_error(0, word, "single")
    model.rotation(1, [(0, flow, 64)])
    expect("single error is corrected and counted", model.corrected == 1)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the hex test vectors")
    vectors.add_argument("directory")
    commands.add_parser("check", help="run the model's own checks")
    arguments = parser.parse_args()

    if arguments.command == "vectors":
        write_vectors(arguments.directory)
        return 0
    return 0 if check() else 1


if __name__ == "__main__":
    sys.exit(main())
