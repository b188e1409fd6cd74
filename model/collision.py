#!/usr/bin/env python3
"""Row reorderings that hash alike, and how the key and check fields see sample and row order."""

import argparse
import itertools
import random
import sys
import time

MASK32 = 0xFFFFFFFF
MODULUS = 1 << 32
KNOWN_PAIR = ((32, 0, 0, 32, 0, 32, 32, 0), (0, 32, 32, 0, 32, 0, 0, 32))


def row_hash(samples, base):
    value = 0
    for sample in samples:
        value = (value * base + sample) & MASK32
    return value


def twos(value):
    value &= MASK32
    if value == 0:
        return 32
    return (value & -value).bit_length() - 1


def two_valued(base):
    """Every pair of distinct two-valued rows that are reorderings of each other.

    Rows a/b with pattern m hash to b * S + (a - b) * P(m), so two patterns with the
    same count of a's collide exactly when (a - b) * (P(m1) - P(m2)) = 0 mod 2^32.
    """
    weights = [pow(base, 7 - i, MODULUS) for i in range(8)]
    pattern_sum = [sum(weights[i] for i in range(8) if mask >> i & 1) & MASK32 for mask in range(256)]

    by_count = {}
    for mask in range(256):
        by_count.setdefault(bin(mask).count("1"), []).append(mask)
    pattern_pairs = [pair for masks in by_count.values() for pair in itertools.combinations(masks, 2)]
    pattern_twos = [twos(pattern_sum[m1] - pattern_sum[m2]) for m1, m2 in pattern_pairs]

    rows = 0
    example = None
    for difference in range(1, 256):
        needed = 32 - twos(difference)
        colliding = [pair for pair, power in zip(pattern_pairs, pattern_twos) if power >= needed]
        rows += len(colliding) * (256 - difference)
        if colliding and example is None:
            m1, m2 = colliding[0]
            example = (difference, m1, m2)

    return {
        "pattern_pairs": len(pattern_pairs),
        "colliding_row_pairs": rows,
        "largest_power": max(pattern_twos),
        "example": example,
    }


def example_rows(difference, m1, m2):
    return ([difference if m1 >> (7 - i) & 1 else 0 for i in range(8)],
            [difference if m2 >> (7 - i) & 1 else 0 for i in range(8)])


def small_differences(base, limit):
    """Difference vectors e (sum 0, |e_i| <= limit) with sum e_i * base^(7-i) = 0 mod 2^32.

    Any such e is s - t for rows s, t that are reorderings of each other, and every
    pair of reorderings whose samples differ by at most limit gives one. Meet in the
    middle over the two halves of the row.
    """
    weights = [pow(base, 7 - i, MODULUS) for i in range(8)]
    steps = range(-limit, limit + 1)

    left = {}
    for half in itertools.product(steps, repeat=4):
        value = (half[0] * weights[0] + half[1] * weights[1] + half[2] * weights[2] + half[3] * weights[3]) & MASK32
        left.setdefault((value, sum(half)), []).append(half)

    found = []
    for half in itertools.product(steps, repeat=4):
        value = (half[0] * weights[4] + half[1] * weights[5] + half[2] * weights[6] + half[3] * weights[7]) & MASK32
        for other in left.get(((-value) & MASK32, -sum(half)), []):
            vector = other + half
            if any(vector):
                found.append(vector)

    found.sort(key=lambda vector: (max(map(abs, vector)), sum(map(abs, vector))))
    return found


def reordering(difference):
    """Rows s and t, a reordering of s, with s - t equal to the difference vector."""
    for order in itertools.permutations(range(1, 8)):
        cycle = (0,) + order
        levels = [0]
        for position in cycle[:-1]:
            levels.append(levels[-1] - difference[position])
        low = min(levels)
        if max(levels) - low > 255:
            continue
        first = [0] * 8
        for position, level in zip(cycle, levels):
            first[position] = level - low
        second = [first[i] - difference[i] for i in range(8)]
        if sorted(first) == sorted(second):
            return first, second
    return None


def field_changes(multiplier, trials, seed):
    """Swap two samples of a row or two rows of a random block and count field changes."""
    generator = random.Random(seed)
    results = {}

    for kind in ("samples", "rows"):
        key_changes = 0
        check_changes = 0
        lowest = 32
        key_kept_rows = set()
        done = 0
        while done < trials:
            block = [[generator.randrange(256) for _ in range(8)] for _ in range(8)]
            changed = [row[:] for row in block]
            if kind == "samples":
                row = generator.randrange(8)
                i, j = generator.sample(range(8), 2)
                if block[row][i] == block[row][j]:
                    continue
                changed[row][i], changed[row][j] = changed[row][j], changed[row][i]
            else:
                i, j = generator.sample(range(8), 2)
                if block[i] == block[j]:
                    continue
                changed[i], changed[j] = changed[j], changed[i]

            before = block_value(block, multiplier)
            after = block_value(changed, multiplier)
            if (before >> 16) == (after >> 16):
                key_kept_rows.add(row if kind == "samples" else (i, j))
            key_changes += (before >> 16) != (after >> 16)
            check_changes += (before & 0xFFFF) != (after & 0xFFFF)
            lowest = min(lowest, twos(before ^ after) if before != after else 32)
            done += 1

        results[kind] = (key_changes, check_changes, lowest, sorted(key_kept_rows))
    return results


def block_value(block, multiplier):
    value = 0
    for row in block:
        value = (value * multiplier + row_hash(row, 33)) & MASK32
    return value


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=16, help="largest sample difference in the wider search")
    parser.add_argument("--trials", type=int, default=100000, help="swaps per kind in the field check")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)
    failures = 0

    # Two-valued rows
    print("Two-valued rows of eight samples, all reorderings (6,307 pattern pairs per value pair)")
    for base in (257, 33):
        result = two_valued(base)
        print("  B = %3d: %d colliding row pairs, largest power of two in a pattern difference 2^%d"
              % (base, result["colliding_row_pairs"], result["largest_power"]))
        if result["example"]:
            first, second = example_rows(*result["example"])
            print("           first found: %s / %s -> 0x%08X" % (first, second, row_hash(first, base)))

    first, second = KNOWN_PAIR
    known = row_hash(first, 257)
    print("  B = 257 known pair %s / %s -> 0x%08X / 0x%08X"
          % (",".join(map(str, first)), ",".join(map(str, second)), known, row_hash(second, 257)))
    if known != row_hash(second, 257) or known != 0xE381C080:
        print("  known pair does not collide")
        failures += 1
    if two_valued(33)["colliding_row_pairs"] != 0:
        failures += 1

    # Reorderings with small sample differences
    print("Reorderings whose samples differ by at most %d at each position" % options.limit)
    for base in (257, 33):
        start = time.time()
        found = small_differences(base, options.limit)
        elapsed = time.time() - start
        pairs = len(found) // 2
        if not found:
            print("  B = %3d: none (%.1f s)" % (base, elapsed))
            continue
        smallest = found[0]
        print("  B = %3d: %d difference vectors up to sign, smallest largest step %d (%.1f s)"
              % (base, pairs, max(map(abs, smallest)), elapsed))
        rows = reordering(smallest)
        if rows:
            print("           e = %s, e.g. %s / %s -> 0x%08X / 0x%08X"
                  % (list(smallest), rows[0], rows[1], row_hash(rows[0], base), row_hash(rows[1], base)))

    # Field order sensitivity
    print("Block hash fields after a swap, %d random blocks each (C = 0x2C9277B5, then two-term C for comparison)"
          % options.trials)
    for multiplier in (0x2C9277B5, 33, 65537):
        results = field_changes(multiplier, options.trials, options.seed)
        for kind, (key_changes, check_changes, lowest, kept) in results.items():
            print("  C = 0x%08X, two %-7s swapped: key changed %6d (%.3f%%), check changed %6d (%.3f%%), lowest changed bit %d"
                  % (multiplier, kind, key_changes, 100.0 * key_changes / options.trials,
                     check_changes, 100.0 * check_changes / options.trials, lowest))
            if kind == "samples" and kept:
                print("      key unchanged only for swaps within rows %s" % kept)
            if multiplier == 0x2C9277B5 and (key_changes == 0 or check_changes == 0):
                failures += 1

    print("COLLISION %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
