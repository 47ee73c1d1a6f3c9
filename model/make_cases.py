#!/usr/bin/env python3
# ============================================================================
# make_cases.py : format test cases for the compressor
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lce_model

DICT_ENTRIES = 4
RANDOM_CASES = 40
RAW_CASES    = 5
SEED         = 7


def distinct_values(randomizer, count):
    return randomizer.sample(range(1, 1 << lce_model.WORD_BITS), count)


def place(words, positions):
    line = [0] * lce_model.WORDS
    for position, word in zip(positions, words):
        line[position] = word
    return line


def size_of(literals, indexes, dict_entries):
    return lce_model.HEADER_BITS + lce_model.WORD_BITS * literals + lce_model.index_bits(dict_entries) * indexes


def mixes(dict_entries):
    """Return every (literals, indexes) pair that a line can hold."""
    pairs = []
    for literals in range(lce_model.WORDS + 1):
        for indexes in range(lce_model.WORDS - literals + 1):
            if literals or not indexes:
                pairs.append((literals, indexes))
    return pairs


def boundary_sizes(dict_entries, boundary):
    """Return the largest size below a boundary, the boundary if reachable
    and the two smallest sizes above it."""
    sizes = sorted({size_of(literals, indexes, dict_entries) for literals, indexes in mixes(dict_entries)})
    below = [size for size in sizes if size < boundary][-1:]
    at    = [size for size in sizes if size == boundary]
    above = [size for size in sizes if size > boundary][:2]
    return below + at + above


def mixed_line(randomizer, values, literals, indexes, dict_entries):
    """Return a line of the given literal and index counts, indexes cycling
    through the dictionary and each placed after its literal."""
    dictionary = min(literals, dict_entries)
    sequence = list(values[:literals])
    for number in range(indexes):
        entry = number % dictionary
        first = sequence.index(values[entry])
        sequence.insert(randomizer.randrange(first + 1, len(sequence) + 1), values[entry])
    positions = sorted(randomizer.sample(range(lce_model.WORDS), len(sequence)))
    return place(sequence, positions)


def corner_cases(randomizer, dict_entries):
    length = lce_model.WORDS
    values = distinct_values(randomizer, length)
    cases = []

    # zero, equal and distinct words
    cases.append([0] * length)
    cases.append([values[0]] * length)
    cases.append([0xFFFFFFFF] * length)
    cases.append(list(values))
    cases.append([0] * 15 + [0x80000000])
    cases.append([0x00000001] + [0] * 15)

    if dict_entries < length:
        # one value more than the dictionary holds, so its repeats stay literals
        extra = values[:dict_entries + 1]
        tail = [extra[dict_entries] if number % 2 else extra[number // 2 % dict_entries]
                for number in range(length - dict_entries - 1)]
        cases.append(extra + tail)
        cases.append(extra + [0] * (length - dict_entries - 1))

        # every dictionary entry used as an index
        cases.append(values[:dict_entries] + [values[dict_entries - 1 - number % dict_entries]
                                              for number in range(length - dict_entries)])
        cases.append([values[number % dict_entries] for number in range(length)])

        # repeats that miss the dictionary, 512 and 544 coded bits
        cases.append(values[:dict_entries] + [values[dict_entries]] * (length - dict_entries - 1) + [0])
        cases.append(values[:dict_entries] + [values[dict_entries]] * (length - dict_entries))

    # sector boundaries: the largest size below, the boundary and the two
    # smallest sizes above, in every mix that reaches them
    for boundary in (lce_model.SECTOR_BITS, lce_model.LINE_BITS):
        for size in boundary_sizes(dict_entries, boundary):
            for literals, indexes in mixes(dict_entries):
                if size_of(literals, indexes, dict_entries) == size:
                    cases.append(mixed_line(randomizer, values, literals, indexes, dict_entries))

    # 256 and 512 bits with the zeros at either end
    cases.append(values[:7] + [0] * 9)
    cases.append([0] * 9 + values[:7])
    cases.append(place(values[:7], [0, 2, 3, 7, 9, 12, 15]))
    cases.append(values[:15] + [0])
    cases.append([0] + values[:15])
    cases.append(values[:15] + [values[2]])

    # zero runs between literals and indexes
    cases.append([values[0], 0, values[0], 0] * 4)
    cases.append([0, 0, 0, values[1], values[1], 0, 0, values[2]] * 2)
    return cases


def random_cases(randomizer):
    cases = []
    for _ in range(RANDOM_CASES):
        pool = distinct_values(randomizer, randomizer.randrange(1, 17)) + [0] * randomizer.randrange(0, 3)
        cases.append([randomizer.choice(pool) for _ in range(lce_model.WORDS)])
    for _ in range(RAW_CASES):
        cases.append([randomizer.getrandbits(lce_model.WORD_BITS) for _ in range(lce_model.WORDS)])
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dict-entries", type=int, default=DICT_ENTRIES)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases", "format_cases.hex"))
    arguments = parser.parse_args()

    randomizer = random.Random(SEED)
    cases = corner_cases(randomizer, arguments.dict_entries) + random_cases(randomizer)

    lines = [f"// generated by model/make_cases.py --dict-entries {arguments.dict_entries}, do not edit"]
    for words in cases:
        line_format, _, image = lce_model.compress(words, arguments.dict_entries)
        fields = words + [line_format] + lce_model.split_words(image)
        lines.append(" ".join(f"{field:08x}" for field in fields))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
