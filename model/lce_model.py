#!/usr/bin/env python3
# ============================================================================
# lce_model.py : reference model of the line format and store
# ============================================================================

import argparse
import random
import sys

WORDS          = 16
WORD_BITS      = 32
WORD_MASK      = (1 << WORD_BITS) - 1
HEADER_BITS    = 32
SECTOR_BITS    = 256
LINE_BITS      = 512

TAG_ZERO       = 0
TAG_INDEX      = 1
TAG_LITERAL    = 2
TAG_RESERVED   = 3

FORMAT_RAW     = 0
FORMAT_ONE     = 1
FORMAT_TWO     = 2
FORMAT_INVALID = 3

INDEX_CONTROL  = 1
INDEX_CODING   = 11
LAST_INDEX     = 11

STATUS_DONE     = 0
STATUS_UNMAPPED = 2


def index_bits(dict_entries):
    if dict_entries <= 4:
        return 2
    if dict_entries <= 8:
        return 3
    return 4


def join_words(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & WORD_MASK) << (WORD_BITS * position)
    return value


def split_words(value):
    return [(value >> (WORD_BITS * position)) & WORD_MASK for position in range(WORDS)]


def beat_count(line_format):
    return 1 if line_format == FORMAT_ONE else 2


# ============================================================================
# Line format
# ============================================================================

def compress(words, dict_entries=4, store_raw=False):
    """Return (format, size_bits, image) for a line of 16 words.

    With store_raw set the line is stored raw whatever its coded size.
    """
    assert len(words) == WORDS
    if store_raw:
        return FORMAT_RAW, LINE_BITS, join_words(words)
    width = index_bits(dict_entries)
    dictionary = []
    header = 0
    payload = 0
    payload_bits = 0

    for position, word in enumerate(words):
        word &= WORD_MASK
        if word == 0:
            tag = TAG_ZERO
        elif word in dictionary:
            tag = TAG_INDEX
            payload |= dictionary.index(word) << payload_bits
            payload_bits += width
        else:
            tag = TAG_LITERAL
            payload |= word << payload_bits
            payload_bits += WORD_BITS
            if len(dictionary) < dict_entries:
                dictionary.append(word)
        header |= tag << (2 * position)

    size_bits = HEADER_BITS + payload_bits
    if size_bits <= SECTOR_BITS:
        return FORMAT_ONE, size_bits, header | (payload << HEADER_BITS)
    if size_bits < LINE_BITS:
        return FORMAT_TWO, size_bits, header | (payload << HEADER_BITS)
    return FORMAT_RAW, LINE_BITS, join_words(words)


def decompress(line_format, bits, dict_entries=4, beats=None, errors=None):
    """Return the 16 words of a stored or returned line.

    beats is the beat count of a memory return, or None for a store read.
    Error names are added to errors, when a set is given.
    """
    if errors is None:
        errors = set()
    zeros = [0] * WORDS

    if line_format == FORMAT_INVALID:
        errors.add("return_format")
        return zeros
    if beats is not None and beats != beat_count(line_format):
        errors.add("return_framing")
        return zeros

    # Bits past the delivered sectors read as zero.
    bits &= (1 << (SECTOR_BITS * beat_count(line_format))) - 1
    if line_format == FORMAT_RAW:
        return split_words(bits)

    width = index_bits(dict_entries)
    position_bit = HEADER_BITS
    literals = []
    codes = []

    for position in range(WORDS):
        tag = (bits >> (2 * position)) & 3
        if tag == TAG_RESERVED:
            errors.add("return_tag")
            break
        if tag == TAG_INDEX:
            codes.append((TAG_INDEX, (bits >> position_bit) & ((1 << width) - 1)))
            position_bit += width
        elif tag == TAG_LITERAL:
            value = (bits >> position_bit) & WORD_MASK
            literals.append(value)
            codes.append((TAG_LITERAL, value))
            position_bit += WORD_BITS
        else:
            codes.append((TAG_ZERO, 0))

    # An index past the literals of a malformed line resolves to zero.
    dictionary = literals[:dict_entries]
    words = []
    for tag, value in codes:
        if tag == TAG_INDEX:
            words.append(dictionary[value] if value < len(dictionary) else 0)
        else:
            words.append(value)
    return words + zeros[len(words):]


def sector_beats(line_format, image):
    """Return the beats of a line on mc_write or mc_return, low sector first."""
    beats = [image & ((1 << SECTOR_BITS) - 1)]
    if line_format != FORMAT_ONE:
        beats.append(image >> SECTOR_BITS)
    return beats


# ============================================================================
# Store seen at the ports
# ============================================================================

class StoreModel:
    """Newest data of every line, the lines still buffered, and memory.

    The order of drains and the choice of hit or miss belong to the design.
    The model gives the outcomes that every order must keep: a fill returns
    the newest evicted data of its line, and mc_write carries the newest
    data of the line in its compressed form.

    A line is coded with the value of CODING.store_raw when it is evicted.
    A line evicted while a write of CODING is still in progress may be coded
    with either value, which the caller gives as store_raw.
    """

    def __init__(self, dict_entries=4):
        self.dict_entries = dict_entries
        self.store_raw = False
        self.buffered = {}
        self.coding = {}
        self.memory = {}
        self.newest = {}

    def evict(self, addr, words, store_raw=None):
        self.buffered[addr] = list(words)
        self.coding[addr] = self.store_raw if store_raw is None else store_raw
        self.newest[addr] = list(words)

    def drain(self, addr):
        """Return (format, beats) as mc_write carries them, and update memory."""
        words = self.buffered.pop(addr)
        store_raw = self.coding.pop(addr)
        line_format, _, image = compress(words, self.dict_entries, store_raw)
        self.memory[addr] = (line_format, image)
        return line_format, sector_beats(line_format, image)

    def fetch(self, addr):
        """Return ("hit", words) for a buffered line, else ("miss", None)."""
        if addr in self.buffered:
            return "hit", list(self.buffered[addr])
        return "miss", None

    def memory_return(self, addr, background=None):
        """Return (format, beats) that the memory controller gives for a read."""
        if addr in self.memory:
            line_format, image = self.memory[addr]
            return line_format, sector_beats(line_format, image)
        words = background if background is not None else [0] * WORDS
        return FORMAT_RAW, sector_beats(FORMAT_RAW, join_words(words))

    def expected_fill(self, addr, background=None):
        """Return the words that cache_fill must deliver for a fetch of addr."""
        outcome, words = self.fetch(addr)
        if outcome == "hit":
            return words
        line_format, beats = self.memory_return(addr, background)
        image = 0
        for number, beat in enumerate(beats):
            image |= beat << (SECTOR_BITS * number)
        return decompress(line_format, image, self.dict_entries, beats=len(beats))

    def flush(self):
        """Drain every buffered line and return their (address, format, beats)."""
        return [(addr,) + self.drain(addr) for addr in list(self.buffered)]

    def write_register(self, index, value):
        """Return the status of a ring write. Only CODING and CONTROL.flush are kept."""
        if index > LAST_INDEX:
            return STATUS_UNMAPPED
        if index == INDEX_CODING:
            self.store_raw = bool(value & 1)
        elif index == INDEX_CONTROL and value & 1:
            self.flush()
        return STATUS_DONE

    def read_coding(self):
        return int(self.store_raw)

    def core_reset(self):
        """A core reset loses every buffered line and clears store_raw; memory
        keeps what it took."""
        self.buffered.clear()
        self.coding.clear()
        self.store_raw = False
        self.newest = {addr: decompress(*self.memory[addr], self.dict_entries) for addr in self.memory}


# ============================================================================
# Self-test
# ============================================================================

def build_line(randomizer, literals, indexes, dict_entries):
    """Return a line with the given numbers of literal and index words."""
    values = randomizer.sample(range(1, 1 << WORD_BITS), literals)
    dictionary = values[:dict_entries]
    sequence = list(values)
    for _ in range(indexes):
        sequence.append(randomizer.choice(dictionary))
    words = [0] * WORDS
    positions = sorted(randomizer.sample(range(WORDS), len(sequence)))
    for position, word in zip(positions, sequence):
        words[position] = word
    return words


def self_test(count, seed):
    randomizer = random.Random(seed)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # hand-coded images
    line = [0x12345678] * WORDS
    expect(compress(line, 8) == (FORMAT_ONE, 109, 0x55555556 | (0x12345678 << 32)), "all-equal image")
    expect(compress([0] * WORDS, 8) == (FORMAT_ONE, 32, 0), "all-zero image")
    line = [0xA, 0xB, 0xB] + [0] * 13
    expect(compress(line, 4) == (FORMAT_ONE, 98, 0x1A | (0xA << 32) | (0xB << 64) | (1 << 96)), "index image")
    line = list(range(1, WORDS + 1))
    expect(compress(line, 8) == (FORMAT_RAW, LINE_BITS, join_words(line)), "raw image")

    # A coded size of exactly 512 bits saves nothing, so the line is raw
    line = list(range(1, WORDS)) + [0]
    expect(compress(line, 4) == (FORMAT_RAW, LINE_BITS, join_words(line)), "512 coded bits stored raw")
    line = [0] + list(range(1, WORDS))
    expect(compress(line, 16) == (FORMAT_RAW, LINE_BITS, join_words(line)), "512 coded bits stored raw, zero first")
    line = list(range(1, WORDS - 1)) + [0, 0]
    expect(compress(line, 4)[:2] == (FORMAT_TWO, HEADER_BITS + WORD_BITS * 14), "480 coded bits stay format 2")

    # Forced raw coding stores the line itself. Its packed image marked as
    # format 0 would fill with the header and the value in words 0 and 1.
    line = [0x12345678] * WORDS
    expect(compress(line, 4, store_raw=True) == (FORMAT_RAW, LINE_BITS, join_words(line)), "forced raw image")
    _, size_bits, packed = compress(line, 4)
    expect(size_bits == 94, "all-equal size at DICT_ENTRIES=4")
    expect(decompress(FORMAT_RAW, packed, 4) == [0x55555556, 0x12345678] + [0] * 14, "packed image read as raw")

    for dict_entries in (4, 8, 16):
        width = index_bits(dict_entries)
        lines = [
            [0] * WORDS,
            [randomizer.randrange(1, 1 << WORD_BITS)] * WORDS,
            randomizer.sample(range(1, 1 << WORD_BITS), WORDS),
        ]
        distinct = randomizer.sample(range(1, 1 << WORD_BITS), dict_entries + 1)
        lines.append([distinct[position % len(distinct)] for position in range(WORDS)])

        # every mix of literal, index and zero words, so both sector
        # boundaries are met wherever they are reachable
        for literals in range(WORDS + 1):
            for indexes in range(WORDS - literals + 1):
                if indexes and not literals:
                    continue
                lines.append(build_line(randomizer, literals, indexes, dict_entries))

        pool = [randomizer.randrange(1, 1 << WORD_BITS) for _ in range(20)]
        for _ in range(count):
            choices = randomizer.sample(pool, randomizer.randrange(1, 20)) + [0]
            lines.append([randomizer.choice(choices) for _ in range(WORDS)])
            lines.append([randomizer.getrandbits(WORD_BITS) for _ in range(WORDS)])

        sizes = set()
        for line in lines:
            line_format, size_bits, image = compress(line, dict_entries)
            sizes.add(size_bits)
            label = f"DICT_ENTRIES={dict_entries} line={[hex(word) for word in line]}"
            expect(decompress(line_format, image, dict_entries) == line, f"round trip {label}")
            expect(image >> size_bits == 0, f"bits above size {label}")
            if line_format == FORMAT_ONE:
                expect(size_bits <= SECTOR_BITS, f"format 1 size {label}")
            elif line_format == FORMAT_TWO:
                expect(SECTOR_BITS < size_bits < LINE_BITS, f"format 2 size {label}")
            else:
                expect(image == join_words(line), f"raw image {label}")
            beats = sector_beats(line_format, image)
            expect(decompress(line_format, image, dict_entries, beats=len(beats)) == line, f"return {label}")

            # error rules of a memory return
            errors = set()
            expect(decompress(FORMAT_INVALID, image, dict_entries, beats=2, errors=errors) == [0] * WORDS, f"format 3 {label}")
            expect(errors == {"return_format"}, f"format 3 error {label}")
            errors = set()
            wrong = 2 if line_format == FORMAT_ONE else 1
            expect(decompress(line_format, image, dict_entries, beats=wrong, errors=errors) == [0] * WORDS, f"beat count {label}")
            expect(errors == {"return_framing"}, f"beat count error {label}")
            if line_format != FORMAT_RAW:
                position = randomizer.randrange(WORDS)
                damaged = image | (TAG_RESERVED << (2 * position))
                errors = set()
                words = decompress(line_format, damaged, dict_entries, errors=errors)
                expect(words[position:] == [0] * (WORDS - position), f"tag 3 zeros {label}")
                expect(errors == {"return_tag"}, f"tag 3 error {label}")

            # forced raw coding
            raw_format, raw_size, raw_image = compress(line, dict_entries, store_raw=True)
            expect((raw_format, raw_size, raw_image) == (FORMAT_RAW, LINE_BITS, join_words(line)), f"forced raw {label}")
            raw_beats = sector_beats(raw_format, raw_image)
            expect(raw_beats == [join_words(line[:8]), join_words(line[8:])], f"forced raw beats {label}")
            expect(decompress(raw_format, raw_image, dict_entries, beats=len(raw_beats)) == line, f"forced raw return {label}")

        # size of a format 1 or 2 line follows from its code counts
        expect(HEADER_BITS + WORD_BITS * 7 in sizes, f"size 256 at DICT_ENTRIES={dict_entries}")
        reachable = {HEADER_BITS + WORD_BITS * literals + width * indexes
                     for literals in range(WORDS + 1) for indexes in range(WORDS - literals + 1)
                     if literals or not indexes}
        expect(sizes >= {size for size in reachable if size < LINE_BITS}, f"sizes missed at DICT_ENTRIES={dict_entries}")

    # bits past one sector are dropped from a format 1 line
    line_format, _, image = compress([5] * WORDS, 8)
    expect(decompress(line_format, image | (1 << 300), 8) == [5] * WORDS, "format 1 upper sector")

    # store outcomes
    store = StoreModel(8)
    first = [randomizer.getrandbits(WORD_BITS) for _ in range(WORDS)]
    second = [0, 7] * 8
    store.evict(100, first)
    expect(store.fetch(100) == ("hit", first), "hit of a buffered line")
    store.evict(100, second)
    expect(store.expected_fill(100) == second, "newest data on a hit")
    line_format, beats = store.drain(100)
    expect((line_format, len(beats)) == (FORMAT_ONE, 1), "drain of a one-sector line")
    expect(store.fetch(100) == ("miss", None), "miss after drain")
    expect(store.expected_fill(100) == second, "newest data from memory")
    expect(store.expected_fill(200, first) == first, "line never written returns raw")
    store.evict(300, first)
    store.core_reset()
    expect(store.fetch(300) == ("miss", None), "buffered line lost at core reset")

    # CODING and forced raw coding
    store = StoreModel(4)
    equal = [0x12345678] * WORDS
    distinct = randomizer.sample(range(1, 1 << WORD_BITS), WORDS)
    expect(store.read_coding() == 0, "CODING after reset")
    store.evict(400, equal)
    expect(store.write_register(INDEX_CODING, 0xFFFFFFFF) == STATUS_DONE, "write of CODING")
    expect(store.read_coding() == 1, "CODING holds bit 0 only")
    expect(store.write_register(INDEX_CONTROL, 0x3) == STATUS_DONE, "flush through CONTROL")
    expect(store.read_coding() == 1, "store_raw kept by a flush")
    expect(store.memory[400][0] == FORMAT_ONE, "line evicted before the write stays compressed")
    for addr, words in ((401, equal), (402, distinct), (403, [0] * WORDS)):
        store.evict(addr, words)
        expect(store.expected_fill(addr) == words, f"hit of a forced raw line {addr}")
        line_format, beats = store.drain(addr)
        expect((line_format, beats) == (FORMAT_RAW, [join_words(words[:8]), join_words(words[8:])]),
               f"forced raw drain {addr}")
        expect(store.expected_fill(addr) == words, f"miss of a forced raw line {addr}")
    expect(store.expected_fill(400) == equal, "miss of a line stored before the write")

    # a line in the boundary window may be coded with either value
    store.evict(404, equal, store_raw=False)
    expect(store.drain(404)[0] == FORMAT_ONE, "old value in the window")
    expect(store.expected_fill(404) == equal, "line coded with the old value")

    expect(store.write_register(LAST_INDEX + 1, 0) == STATUS_UNMAPPED, "write of the first unmapped index")
    expect(store.write_register(255, 0) == STATUS_UNMAPPED, "write of index 255")
    expect(store.read_coding() == 1, "store_raw kept by unmapped writes")
    store.core_reset()
    expect(store.read_coding() == 0, "store_raw cleared by a core reset")
    store.evict(405, equal)
    expect(store.drain(405)[0] == FORMAT_ONE, "compressed again after a core reset")

    for text in failures[:20]:
        print("FAIL", text)
    print(f"{len(failures)} failures")
    return not failures


# ============================================================================
# Case file check
# ============================================================================

def check_cases(path, dict_entries):
    """Compare every case of a format case file with the model."""
    failures = 0
    cases = 0
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            if text.startswith("//") or not text.strip():
                continue
            fields = [int(field, 16) for field in text.split()]
            if len(fields) != 2 * WORDS + 1:
                print(f"FAIL line {number}: {len(fields)} fields")
                failures += 1
                continue
            cases += 1
            words = fields[:WORDS]
            line_format, _, image = compress(words, dict_entries)
            if fields[WORDS] != line_format:
                print(f"FAIL line {number}: format {fields[WORDS]}, model gives {line_format}")
                failures += 1
            elif join_words(fields[WORDS + 1:]) != image:
                print(f"FAIL line {number}: image differs from the model")
                failures += 1
    if cases == 0:
        print("FAIL no cases")
        failures += 1
    print(f"{cases} cases, {failures} failures")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--check", metavar="CASES")
    parser.add_argument("--dict-entries", type=int, default=4)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if not arguments.self_test and not arguments.check:
        parser.error("nothing to do")
    passed = True
    if arguments.self_test:
        passed &= self_test(arguments.count, arguments.seed)
    if arguments.check:
        passed &= check_cases(arguments.check, arguments.dict_entries)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
