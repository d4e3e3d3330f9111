#!/usr/bin/env python3
"""Scheduler testbench cases, with the spans and close records that the descriptor calls for."""

import argparse
import functools
import os
import random
import struct
import sys
from dataclasses import dataclass, field

from orcmodel.arrow import DICTIONARY_LIMIT_BYTES, DICTIONARY_LIMIT_ENTRIES
from orcmodel.cases import standard_cases
from orcmodel.column import RowGroupPositions, StringColumnStripe, encode_string_column
from orcmodel.descriptor import (COLUMN_ENTRY_SIZE, DESCRIPTOR_ALIGN, DICTIONARY_V2, HEADER_SIZE,
                                 MAX_DESCRIPTOR_SIZE, MAX_PRESENT_BITS_DISCARD,
                                 MAX_PRESENT_BYTES_DISCARD, MAX_RLE_DISCARD, MAX_ROW_GROUP_ROWS,
                                 MAX_STREAM_AREA, POSITION_ENTRY_SIZE, ROW_GROUP_ENTRY_SIZE, Stripe,
                                 build_stripe_image, check_descriptor, read_descriptor)

GENERATOR = "tb/scheduler/gen_cases.py"

KIB = 1024
MIB = 1024 * KIB
MIN_TARGET = 64 * KIB
DICTIONARY_ROW_GROUP = 4095

CAUSE_DESCRIPTOR = 7
PRESENT, LENGTH, DATA, DICTIONARY_DATA = range(4)
UNCHECKED = -1


# Stripes of a case

@dataclass
class Failure:
    span: int                # index in the expected span order, or -1 for a dictionary batch
    column: int              # column of the failing span
    cause: int
    row_group: int
    counts: int              # row counts the lane takes before it fails
    latency: int


@dataclass
class CaseStripe:
    number: int
    image: bytes = b""
    buffer: int = 0
    length: int = 0
    dropped: bool = False
    cause: int = 0
    frame: int = 0
    failure: Failure | None = None
    rule: str = ""           # descriptor rule that the image breaks


@dataclass
class Trigger:
    kind: str                # reset or lost
    stripe: int
    spans: int
    delay: int
    cycles: int


@dataclass
class Case:
    name: str
    stripes: list = field(default_factory=list)
    lanes: int = 0xFF
    triggers: list = field(default_factory=list)
    profile: str = "random"


# Row streams and span cutting

def row_streams(entry):
    """(stream, position field) pairs that carry row data: PRESENT, DATA, and LENGTH for DIRECT_V2."""
    streams = [(PRESENT, 0), (DATA, 2)]
    if entry.encoding != DICTIONARY_V2:
        streams.append((LENGTH, 1))
    return streams


def oversize(entry):
    return (entry.encoding == DICTIONARY_V2
            and (entry.dictionary_size > DICTIONARY_LIMIT_ENTRIES
                 or entry.streams[DICTIONARY_DATA][1] > DICTIONARY_LIMIT_BYTES))


def group_sizes(descriptor, column):
    entry = descriptor.columns[column]
    count = descriptor.row_group_count
    sizes = []
    for group in range(count):
        size = 0
        for stream, place in row_streams(entry):
            here = descriptor.positions[group][column][place]
            after = (descriptor.positions[group + 1][column][place] if group + 1 < count
                     else entry.streams[stream][1])
            if after < here:
                raise ValueError(f"column {column} stream {stream} goes backwards at row group {group}")
            size += after - here
        sizes.append(size)
    return sizes


def column_target(entry):
    total = sum(entry.streams[stream][1] for stream, _ in row_streams(entry))
    return max(total // 8, MIN_TARGET), total


def cut_spans(descriptor):
    """Spans in queue order: (column, first row group, count), ordered by last row group, then column.

    Raises if a span end depends on whether the eighth is rounded down or up, since the
    specification does not say.
    """
    selected = [flags & 1 for _, flags in descriptor.row_groups]
    count = descriptor.row_group_count
    spans = []
    for column, entry in enumerate(descriptor.columns):
        target, total = column_target(entry)
        sizes = group_sizes(descriptor, column)
        first, size = None, 0
        for group in range(count):
            if not selected[group]:
                continue
            if first is None:
                first, size = group, 0
            size += sizes[group]
            if total % 8 and total // 8 >= MIN_TARGET and size == total // 8:
                raise ValueError(f"column {column} reaches exactly the rounded-down target at "
                                 f"row group {group}")
            if size >= target or group == count - 1 or not selected[group + 1]:
                spans.append((group, column, first, group - first + 1))
                first = None
    spans.sort()
    return [(column, first, number) for _, column, first, number in spans]


def expected_spans(descriptor):
    spans = cut_spans(descriptor)
    covered = set()
    for column, first, number in spans:
        for group in range(first, first + number):
            if (column, group) in covered:
                raise ValueError(f"row group {group} of column {column} is in two spans")
            covered.add((column, group))
    wanted = {(column, group) for column in range(descriptor.column_count)
              for group in range(descriptor.row_group_count) if descriptor.row_groups[group][1] & 1}
    if covered != wanted:
        raise ValueError("the spans do not cover the selected row groups")
    return spans


# Columns

def synthetic_column(rng, encoding, rows, sizes, present=True, dictionary_size=0, dictionary_bytes=0,
                     dictionary_lengths=0, end_positions=False):
    """A column whose streams are filler bytes and whose positions give the row groups the
    encoded sizes asked for. sizes holds (PRESENT, LENGTH, DATA) bytes for each row group, and
    for DICTIONARY_V2 the LENGTH part is ignored. Lanes are played by the testbench, so the
    stream bytes are never decoded."""
    dictionary = encoding == "DICTIONARY_V2"
    offsets = [0, 0, 0]
    groups = []
    for group, (group_rows, size) in enumerate(zip(rows, sizes)):
        present_position = None
        if present:
            present_position = (offsets[0], rng.randrange(MAX_PRESENT_BYTES_DISCARD + 1),
                                rng.randrange(MAX_PRESENT_BITS_DISCARD + 1))
        discard = rng.randrange(MAX_RLE_DISCARD + 1)
        if dictionary:
            groups.append(RowGroupPositions(group_rows, present_position, None, (offsets[2], discard)))
        else:
            groups.append(RowGroupPositions(group_rows, present_position, (offsets[1], discard),
                                            (offsets[2],)))
        offsets = [offsets[0] + size[0], offsets[1] + (0 if dictionary else size[1]), offsets[2] + size[2]]
    lengths = offsets
    if dictionary:
        lengths[1] = dictionary_lengths
    if end_positions:
        # The last row group needs nothing from any stream
        last = groups[-1]
        if present:
            last.present = (lengths[0], 0, 0)
        if dictionary:
            last.data = (lengths[2], 0)
        else:
            last.length = (lengths[1], 0)
            last.data = (lengths[2],)
    return StringColumnStripe(
        encoding=encoding,
        present=bytes(lengths[0]) if present else None,
        length=bytes(lengths[1]),
        data=bytes(lengths[2]),
        dictionary_data=bytes(dictionary_bytes) if dictionary else None,
        dictionary_size=dictionary_size,
        row_groups=groups)


def stream_sizes(rng, group_bytes, dictionary):
    """Spread a row group's encoded bytes over PRESENT, LENGTH and DATA."""
    present = group_bytes // 16
    if dictionary:
        return (present, 0, group_bytes - present)
    length = group_bytes // 8
    return (present, length, group_bytes - present - length)


@functools.cache
def model_values():
    return {name: (values, options) for name, values, options in standard_cases()}


def model_columns(names, stride, rows):
    values = model_values()
    columns = []
    for index, name in enumerate(names):
        column_values, options = values[name]
        options = {key: value for key, value in options.items() if key != "stride"}
        repeated = [column_values[row % len(column_values)] for row in range(rows)]
        columns.append((index + 1, encode_string_column(repeated, stride, **options)))
    return columns


def image_of(number, columns, selected=None):
    stripe = Stripe(number, columns, list(selected) if selected is not None else [])
    return build_stripe_image(stripe)


def good(image, number):
    failure = check_descriptor(image, number)
    if failure is not None:
        raise ValueError(f"stripe {number} should pass its check: {failure.reason}")
    return image


# Descriptor rules

def put(image, offset, fmt, value):
    struct.pack_into("<" + fmt, image, offset, value)


def get(image, offset, fmt):
    return struct.unpack_from("<" + fmt, image, offset)[0]


def column_field(column, offset):
    return HEADER_SIZE + COLUMN_ENTRY_SIZE * column + offset


def position_field(descriptor, group, column, offset):
    return descriptor.position_table + POSITION_ENTRY_SIZE * (group * descriptor.column_count + column) + offset


@functools.cache
def rule_columns():
    return model_columns(["direct_random", "dictionary_words", "forced_direct_repetitive"], 250, 3000)


def rule_base(number):
    """Three columns of 3,000 rows in 12 row groups: DIRECT_V2 with nulls, DICTIONARY_V2 with
    nulls, and DIRECT_V2 without a PRESENT stream."""
    return good(image_of(number, rule_columns()), number)


def descriptor_rules():
    """(name, field the model must name, change) for every descriptor rule. A change takes the
    image as a bytearray and its parsed descriptor, and returns the image length to announce
    (None for the whole image)."""
    rules = []

    def rule(name, field_name):
        def wrap(change):
            rules.append((name, field_name, change))
            return change
        return wrap

    # Header
    @rule("magic", "magic")
    def _(image, d):
        put(image, 0, "I", 0x5344524E)

    @rule("version", "version")
    def _(image, d):
        put(image, 4, "H", 2)

    @rule("column_count_zero", "column_count")
    def _(image, d):
        put(image, 6, "H", 0)

    @rule("column_count_65", "column_count")
    def _(image, d):
        put(image, 6, "H", 65)

    @rule("row_group_count_zero", "row_group_count")
    def _(image, d):
        put(image, 8, "I", 0)

    @rule("row_group_count_4096", "row_group_count")
    def _(image, d):
        put(image, 8, "I", 4096)

    @rule("descriptor_size_unaligned", "descriptor_size")
    def _(image, d):
        put(image, 16, "I", d.size + 8)

    @rule("descriptor_size_over_limit", "descriptor_size")
    def _(image, d):
        put(image, 16, "I", MAX_DESCRIPTOR_SIZE + DESCRIPTOR_ALIGN)

    @rule("stream_area_over_48_mib", "stream_area_size")
    def _(image, d):
        put(image, 20, "I", MAX_STREAM_AREA + 8)

    @rule("image_short", "stream_area_size")
    def _(image, d):
        return len(image) - 8

    @rule("stripe_number", "stripe_number")
    def _(image, d):
        put(image, 32, "I", d.stripe_number + 1)

    # Table placement
    @rule("row_group_table_unaligned", "row_group_table")
    def _(image, d):
        put(image, 24, "I", d.row_group_table + 4)

    @rule("row_group_table_in_column_table", "row_group_table")
    def _(image, d):
        put(image, 24, "I", HEADER_SIZE + COLUMN_ENTRY_SIZE * d.column_count - 8)

    @rule("row_group_table_past_size", "row_group_table")
    def _(image, d):
        put(image, 24, "I", d.size - ROW_GROUP_ENTRY_SIZE * d.row_group_count + 8)

    @rule("position_table_unaligned", "position_table")
    def _(image, d):
        put(image, 28, "I", d.position_table + 4)

    @rule("position_table_overlap", "position_table")
    def _(image, d):
        put(image, 28, "I", d.row_group_table + 8)

    @rule("position_table_past_size", "position_table")
    def _(image, d):
        end = d.size - POSITION_ENTRY_SIZE * d.row_group_count * d.column_count + 8
        put(image, 28, "I", end)

    # Column table
    @rule("encoding_2", "encoding")
    def _(image, d):
        put(image, column_field(1, 2), "B", 2)

    @rule("direct_with_dictionary_size", "dictionary_size")
    def _(image, d):
        put(image, column_field(0, 4), "I", 5)

    @rule("present_extent_past_area", "present_extent")
    def _(image, d):
        offset = d.columns[0].streams[PRESENT][0]
        put(image, column_field(0, 12), "I", d.stream_area_size - offset + 1)

    @rule("length_extent_past_area", "length_extent")
    def _(image, d):
        put(image, column_field(0, 16), "I", d.stream_area_size)

    @rule("data_extent_past_area", "data_extent")
    def _(image, d):
        put(image, column_field(1, 28), "I", d.stream_area_size)

    @rule("dictionary_data_extent_past_area", "dictionary_data_extent")
    def _(image, d):
        length = d.columns[1].streams[DICTIONARY_DATA][1]
        put(image, column_field(1, 32), "I", d.stream_area_size - length + 8)

    @rule("present_extent_without_flag", "present_extent")
    def _(image, d):
        put(image, column_field(0, 3), "B", 0)

    @rule("direct_with_dictionary_data", "dictionary_data_extent")
    def _(image, d):
        put(image, column_field(2, 32), "I", 0)
        put(image, column_field(2, 36), "I", 8)

    # Row group table
    @rule("rows_zero", "rows")
    def _(image, d):
        entry = d.row_group_table + ROW_GROUP_ENTRY_SIZE * 3
        put(image, 12, "I", d.stripe_rows - get(image, entry, "I"))
        put(image, entry, "I", 0)

    @rule("rows_over_limit", "rows")
    def _(image, d):
        entry = d.row_group_table + ROW_GROUP_ENTRY_SIZE * 7
        put(image, 12, "I", d.stripe_rows - get(image, entry, "I") + MAX_ROW_GROUP_ROWS + 1)
        put(image, entry, "I", MAX_ROW_GROUP_ROWS + 1)

    @rule("stripe_rows_mismatch", "stripe_rows")
    def _(image, d):
        put(image, 12, "I", d.stripe_rows + 1)

    # Positions
    @rule("present_position_without_stream", "present_position")
    def _(image, d):
        put(image, position_field(d, 4, 2, 13), "B", 1)

    @rule("present_offset_past_end", "present_offset")
    def _(image, d):
        put(image, position_field(d, 5, 0, 0), "I", d.columns[0].streams[PRESENT][1] + 1)

    @rule("present_bytes_130", "present_bytes_discard")
    def _(image, d):
        put(image, position_field(d, 6, 1, 12), "B", MAX_PRESENT_BYTES_DISCARD + 1)

    @rule("present_bits_8", "present_bits_discard")
    def _(image, d):
        put(image, position_field(d, 2, 0, 13), "B", MAX_PRESENT_BITS_DISCARD + 1)

    @rule("dictionary_with_length_offset", "length_offset")
    def _(image, d):
        put(image, position_field(d, 4, 1, 4), "I", 1)

    @rule("length_offset_past_end", "length_offset")
    def _(image, d):
        put(image, position_field(d, 7, 0, 4), "I", d.columns[0].streams[LENGTH][1] + 1)

    @rule("data_offset_past_end", "data_offset")
    def _(image, d):
        put(image, position_field(d, 2, 1, 8), "I", d.columns[1].streams[DATA][1] + 1)

    @rule("rle_discard_512", "rle_discard")
    def _(image, d):
        put(image, position_field(d, 6, 0, 14), "H", MAX_RLE_DISCARD + 1)

    @rule("position_in_skipped_row_group", "rle_discard")
    def _(image, d):
        entry = d.row_group_table + ROW_GROUP_ENTRY_SIZE * 9
        put(image, entry + 4, "I", 0)
        put(image, position_field(d, 9, 1, 14), "H", MAX_RLE_DISCARD + 1)

    @rule("last_row_group_position", "data_offset")
    def _(image, d):
        put(image, position_field(d, 11, 2, 8), "I", d.columns[2].streams[DATA][1] + 1)

    return rules


def broken_stripe(name, field_name, change, number):
    image = bytearray(rule_base(number))
    descriptor = read_descriptor(bytes(image))
    length = change(image, descriptor)
    image = bytes(image)
    if length is None:
        length = len(image)
    failure = check_descriptor(image[:length], number)
    if failure is None or failure.field != field_name:
        found = "passes" if failure is None else f"fails on {failure.field}"
        raise ValueError(f"rule {name}: the model {found}, {field_name} was meant")
    return CaseStripe(number, image, length=length, rule=name)


# Accepted limits

def limits_stripe(rng, number):
    """Fields at their limits that a scheduler must accept: positions at a stream's end, the
    largest discards, a 2**20-row row group, an empty stream, and tables in reverse order with
    gaps around them."""
    rows = [5, MAX_ROW_GROUP_ROWS, 17, 3]
    sizes = [(40, 300, 900), (10, 0, 20), (0, 0, 0), (8, 16, 64)]
    direct = synthetic_column(rng, "DIRECT_V2", rows, sizes, end_positions=True)
    direct.row_groups[0].present = (0, MAX_PRESENT_BYTES_DISCARD, MAX_PRESENT_BITS_DISCARD)
    direct.row_groups[0].length = (0, MAX_RLE_DISCARD)
    empty = synthetic_column(rng, "DIRECT_V2", rows, [(0, 0, 0)] * 4, present=False)
    dictionary = synthetic_column(rng, "DICTIONARY_V2", rows, [(4, 0, 100), (2, 0, 7), (0, 0, 0), (1, 0, 3)],
                                  dictionary_size=DICTIONARY_LIMIT_ENTRIES,
                                  dictionary_bytes=DICTIONARY_LIMIT_BYTES, dictionary_lengths=700,
                                  end_positions=True)
    image = image_of(number, [(7, direct), (65535, empty), (9, dictionary)], [True, True, False, True])
    return good(reorder_tables(image), number)


def reorder_tables(image):
    """Put the position table first and the row group table after it, with 8-byte gaps, and
    round DESCRIPTOR_SIZE up past a spare 64 bytes."""
    d = read_descriptor(image)
    area = image[d.size:]
    row_table = image[d.row_group_table:d.row_group_table + ROW_GROUP_ENTRY_SIZE * d.row_group_count]
    entries = d.row_group_count * d.column_count
    position_table = image[d.position_table:d.position_table + POSITION_ENTRY_SIZE * entries]
    columns_end = HEADER_SIZE + COLUMN_ENTRY_SIZE * d.column_count
    position_at = columns_end + 8
    row_at = position_at + len(position_table) + 8
    size = row_at + len(row_table) + 64
    size += -size % DESCRIPTOR_ALIGN
    descriptor = bytearray(size)
    descriptor[:columns_end] = image[:columns_end]
    descriptor[position_at:position_at + len(position_table)] = position_table
    descriptor[row_at:row_at + len(row_table)] = row_table
    put(descriptor, 16, "I", size)
    put(descriptor, 24, "I", row_at)
    put(descriptor, 28, "I", position_at)
    return bytes(descriptor) + area


def place_row_table(image, entry):
    """Move the row group table so that its first entry is entry 0 to 7 of a 64-byte block,
    with the position table after it."""
    d = read_descriptor(image)
    area = image[d.size:]
    row_table = image[d.row_group_table:d.row_group_table + ROW_GROUP_ENTRY_SIZE * d.row_group_count]
    entries = d.row_group_count * d.column_count
    position_table = image[d.position_table:d.position_table + POSITION_ENTRY_SIZE * entries]
    columns_end = HEADER_SIZE + COLUMN_ENTRY_SIZE * d.column_count
    row_at = columns_end + (8 * entry - columns_end) % 64
    position_at = row_at + len(row_table) + 8
    size = position_at + len(position_table)
    size += -size % DESCRIPTOR_ALIGN
    descriptor = bytearray(size)
    descriptor[:columns_end] = image[:columns_end]
    descriptor[row_at:row_at + len(row_table)] = row_table
    descriptor[position_at:position_at + len(position_table)] = position_table
    put(descriptor, 16, "I", size)
    put(descriptor, 24, "I", row_at)
    put(descriptor, 28, "I", position_at)
    return bytes(descriptor) + area


def row_count_fetches(descriptor, spans):
    """Reads of row counts that the spans call for: for each 64-byte block of the row group
    table that a span touches, one read of the 16-byte units that hold the span's entries
    there, as (byte offset, units)."""
    fetches = []
    for _, first, count in spans:
        blocks = {}
        for group in range(first, first + count):
            offset = descriptor.row_group_table + ROW_GROUP_ENTRY_SIZE * group
            low, high = blocks.get(offset // 64, (offset, offset))
            blocks[offset // 64] = (min(low, offset), max(high, offset))
        for low, high in blocks.values():
            start = low - low % 16
            fetches.append((start, (high - start) // 16 + 1))
    return fetches


# Row count stripes

def row_count_stripe(rng, number):
    """One span of 4,095 row groups, each with its own row count, whose first entry sits at
    entry 5 of a block, so the first read takes three counts and the last four."""
    rows = [rng.randrange(1, MAX_ROW_GROUP_ROWS + 1) for _ in range(4095)]
    column = synthetic_column(rng, "DIRECT_V2", rows, [(0, 1, 1)] * 4095, present=False)
    image = good(place_row_table(image_of(number, [(1, column)]), 5), number)
    descriptor = read_descriptor(image)
    if cut_spans(descriptor) != [(0, 0, 4095)] or descriptor.row_group_table % 64 != 40:
        raise ValueError("row count stripe is not one span from entry 5")
    return image


MID_BLOCK_SPANS = [1, 7, 8, 2, 9, 16, 3, 17, 1, 6, 24, 5, 4, 33, 1, 12, 2, 10, 1, 8]


def mid_block_stripe(rng, number):
    """Spans of 1 to 33 row groups, one skipped row group apart, that start and end at every
    entry of a block, among them a span of exactly one block. Three columns share the spans,
    so three lanes read the same blocks."""
    selected = []
    for length in MID_BLOCK_SPANS:
        selected += [False] * bool(selected) + [True] * length
    groups = len(selected)
    rows = [rng.randrange(1, MAX_ROW_GROUP_ROWS + 1) for _ in range(groups)]
    columns = [
        (1, synthetic_column(rng, "DIRECT_V2", rows, [(1, 2, 3)] * groups)),
        (2, synthetic_column(rng, "DIRECT_V2", rows, [(0, 4, 5)] * groups, present=False)),
        (3, synthetic_column(rng, "DICTIONARY_V2", rows, [(1, 0, 2)] * groups, dictionary_size=40,
                             dictionary_bytes=200, dictionary_lengths=30)),
    ]
    image = good(place_row_table(image_of(number, columns, selected), 3), number)
    descriptor = read_descriptor(image)
    spans = cut_spans(descriptor)
    entries = [(descriptor.row_group_table // 8 + first, count) for column, first, count in spans if column == 0]
    if [count for _, count in entries] != MID_BLOCK_SPANS:
        raise ValueError("mid-block stripe is not cut at its skipped row groups")
    starts = {entry % 8 for entry, _ in entries}
    ends = {(entry + count - 1) % 8 for entry, count in entries}
    whole_block = (0, 8) in {(entry % 8, count) for entry, count in entries}
    if starts != set(range(8)) or ends != set(range(8)) or not whole_block:
        raise ValueError("mid-block stripe misses a start or end entry, or a span of one block")
    return image


# Span cutting stripes

def example_stripe(number):
    """The design specification's example: 12 row groups of 200 KiB, row group 5 skipped."""
    rng = random.Random(number)
    sizes = [stream_sizes(rng, 200 * KIB, False)] * 12
    column = synthetic_column(rng, "DIRECT_V2", [1000] * 12, sizes)
    image = good(image_of(number, [(3, column)], [group != 5 for group in range(12)]), number)
    spans = cut_spans(read_descriptor(image))
    wanted = [(0, 0, 2), (0, 2, 2), (0, 4, 1), (0, 6, 2), (0, 8, 2), (0, 10, 2)]
    if spans != wanted:
        raise ValueError(f"the example cuts into {spans}")
    return image


def target_stripe(number):
    """Spans that reach the target exactly, just under and just over it, and a target at its
    lower bound. Columns 0 and 1 hold 8 MiB of row streams (a 1 MiB target), column 2 holds
    250 KiB (the 64 KiB bound)."""
    rng = random.Random(number)
    groups = [512 * KIB, 512 * KIB, MIB - 8, 8, MIB + 8, 300 * KIB, 300 * KIB, 300 * KIB, 124 * KIB]
    groups.append(8 * MIB - sum(groups))
    rows = [rng.randrange(1, 5000) for _ in groups]
    direct = synthetic_column(rng, "DIRECT_V2", rows, [(0, size // 4, size - size // 4) for size in groups],
                              present=False)
    shifted = groups[1:] + groups[:1]
    dictionary = synthetic_column(rng, "DICTIONARY_V2", rows, [(size // 8, 0, size - size // 8) for size in shifted],
                                  dictionary_size=900, dictionary_bytes=9000, dictionary_lengths=4 * MIB)
    small = [25 * KIB] * 10
    bound = synthetic_column(rng, "DIRECT_V2", rows, [stream_sizes(rng, size, False) for size in small])
    image = good(image_of(number, [(1, direct), (2, dictionary), (3, bound)]), number)
    descriptor = read_descriptor(image)
    if [column_target(entry)[0] for entry in descriptor.columns] != [MIB, MIB, MIN_TARGET]:
        raise ValueError("target stripe has the wrong targets")
    return image


def random_stripe(rng, number, column_count, group_count, skip_rate, area_bytes, oversize_rate=0.2):
    """Columns of every kind with row groups of uneven encoded size."""
    while True:
        image = random_image(rng, number, column_count, group_count, skip_rate, area_bytes, oversize_rate)
        try:
            cut_spans(read_descriptor(image))
        except ValueError:
            continue
        return image


def random_image(rng, number, column_count, group_count, skip_rate, area_bytes, oversize_rate):
    rows = [rng.randrange(1, 20000) for _ in range(group_count)]
    selected = [rng.random() >= skip_rate for _ in range(group_count)]
    columns = []
    per_column = area_bytes // column_count
    for index in range(column_count):
        kind = rng.choice(["direct", "direct_plain", "dictionary", "empty"])
        column_bytes = rng.randrange(per_column // 8, per_column + 1)
        weights = [rng.random() ** 3 for _ in range(group_count)]
        scale = column_bytes / sum(weights)
        group_bytes = [int(weight * scale) for weight in weights]
        if kind == "empty":
            column = synthetic_column(rng, "DIRECT_V2", rows, [(size // 64, 0, 0) for size in group_bytes])
        elif kind == "dictionary":
            large = rng.random() < oversize_rate
            column = synthetic_column(rng, "DICTIONARY_V2", rows,
                                      [stream_sizes(rng, size, True) for size in group_bytes],
                                      present=rng.random() < 0.5,
                                      dictionary_size=rng.randrange(4097, 9000) if large else rng.randrange(1, 4097),
                                      dictionary_bytes=rng.randrange(1, 16385),
                                      dictionary_lengths=rng.randrange(8, 4000))
        else:
            column = synthetic_column(rng, "DIRECT_V2", rows,
                                      [stream_sizes(rng, size, False) for size in group_bytes],
                                      present=kind == "direct")
        columns.append((rng.randrange(1, 65536), column))
    return good(image_of(number, columns, selected), number)


def model_stripe(number, names, stride, rows, skip_every=4):
    columns = model_columns(names, stride, rows)
    groups = len(columns[0][1].row_groups)
    return good(image_of(number, columns, [group % skip_every != 2 for group in range(groups)]), number)


# Failures

def plan_failure(rng, image, span, cause, at_seek=False, latency=None):
    spans = expected_spans(read_descriptor(image))
    column, first, count = spans[span]
    offset = 0 if at_seek else rng.randrange(count)
    return Failure(span, column, cause, first + offset, 0 if at_seek else offset + 1,
                   rng.randrange(1, 200) if latency is None else latency)


def plan_dictionary_failure(image, cause):
    descriptor = read_descriptor(image)
    column = next(index for index, entry in enumerate(descriptor.columns) if oversize(entry))
    return Failure(-1, column, cause, DICTIONARY_ROW_GROUP, 0, 30)


# Cases

def alternate(stripes):
    for index, stripe in enumerate(stripes):
        stripe.buffer = index % 2
    return stripes


def ci_cases(seed):
    rng = random.Random(seed)
    cases = []
    number = 0x7FFFFFF0

    def next_number():
        nonlocal number
        number = (number + 1) & 0xFFFFFFFF
        return number

    # One case per descriptor rule, each followed by a good stripe in the same buffer
    base_good = None
    for name, field_name, change in descriptor_rules():
        bad = broken_stripe(name, field_name, change, next_number())
        following = next_number()
        if base_good is None:
            base_good = rule_base(following)
        image = bytearray(base_good)
        put(image, 32, "I", following)
        cases.append(Case(f"rule_{name}", [bad, CaseStripe(following, bytes(image))]))

    # Accepted limits
    stripe_number = next_number()
    cases.append(Case("limits_accepted", [CaseStripe(stripe_number, limits_stripe(rng, stripe_number))]))
    cases.append(Case("row_groups_4095", [CaseStripe(next_number(), good(image_of(
        number, [(1, synthetic_column(rng, "DIRECT_V2", [1] * 4095, [(0, 1, 1)] * 4095, present=False))]),
        number))]))
    stripe_number = next_number()
    cases.append(Case("columns_64", [CaseStripe(stripe_number, good(image_of(
        stripe_number, [(index, synthetic_column(rng, "DICTIONARY_V2" if index % 3 == 0 else "DIRECT_V2",
                                                 [10, 20, 30], [(1, 2, 3)] * 3, present=index % 2 == 0,
                                                 dictionary_size=5, dictionary_bytes=20, dictionary_lengths=4))
                        for index in range(64)], [True, False, True]), stripe_number))]))
    stripe_number = next_number()
    cases.append(Case("nothing_selected", [CaseStripe(stripe_number, good(image_of(
        stripe_number, [(1, synthetic_column(rng, "DIRECT_V2", [9] * 6, [(1, 2, 3)] * 6))], [False] * 6),
        stripe_number))]))

    # Span cutting
    stripe_number = next_number()
    cases.append(Case("cut_specification_example", [CaseStripe(stripe_number, example_stripe(stripe_number))]))
    stripe_number = next_number()
    cases.append(Case("cut_target_bounds", [CaseStripe(stripe_number, target_stripe(stripe_number))]))
    stripe_number = next_number()
    cases.append(Case("cut_mixed_columns", [CaseStripe(stripe_number, random_stripe(
        rng, stripe_number, 6, 40, 0.15, 24 * MIB))]))
    stripe_number = next_number()
    cases.append(Case("model_columns", [CaseStripe(stripe_number, model_stripe(
        stripe_number, ["direct_random", "dictionary_words", "null_runs", "dictionary_16385_bytes",
                        "tail_split_codes", "all_null_direct"], 250, 4024))]))

    # Stripe order and lanes
    stripes = [CaseStripe(next_number(), None) for _ in range(4)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 4, 24, 0.1, 16 * MIB)
    cases.append(Case("stripe_order", alternate(stripes), profile="slow_lanes"))
    stripes = [CaseStripe(next_number(), None) for _ in range(2)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 3, 16, 0.1, 12 * MIB)
    cases.append(Case("two_lanes", alternate(stripes), lanes=0x60))
    stripes = [CaseStripe(next_number(), None) for _ in range(2)]
    for stripe in stripes:
        columns = [(1, synthetic_column(rng, "DICTIONARY_V2", [100] * 32,
                                        [(0, 0, rng.randrange(300 * KIB, 700 * KIB)) for _ in range(32)],
                                        dictionary_size=300, dictionary_bytes=3000, dictionary_lengths=400)),
                   (2, synthetic_column(rng, "DIRECT_V2", [100] * 32, [(0, 100, 200)] * 32)),
                   (3, synthetic_column(rng, "DICTIONARY_V2", [100] * 32,
                                        [(0, 0, rng.randrange(200 * KIB, 500 * KIB)) for _ in range(32)],
                                        present=False, dictionary_size=30, dictionary_bytes=100,
                                        dictionary_lengths=40))]
        stripe.image = good(image_of(stripe.number, columns), stripe.number)
    cases.append(Case("dictionary_affinity", alternate(stripes), profile="fast_lanes"))

    # Lane failures, one cause each
    image = random_stripe(rng, next_number(), 4, 30, 0.0, 24 * MIB, oversize_rate=0)
    cases.append(Case("fail_overrun_early", [CaseStripe(number, image,
                                                        failure=plan_failure(rng, image, 1, 2))],
                      profile="slow_lanes"))
    image = random_stripe(rng, next_number(), 3, 20, 0.1, 16 * MIB, oversize_rate=0)
    cases.append(Case("fail_position_at_seek", [CaseStripe(number, image,
                                                           failure=plan_failure(rng, image, 3, 5, at_seek=True))]))
    image = model_stripe(next_number(), ["dictionary_16385_bytes", "direct_random"], 500, 4024)
    cases.append(Case("fail_dictionary_batch", [CaseStripe(number, image,
                                                           failure=plan_dictionary_failure(image, 6))]))
    stripes = [CaseStripe(next_number(), None), CaseStripe(next_number(), None)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 3, 12, 0.0, 8 * MIB, oversize_rate=0)
    last = len(expected_spans(read_descriptor(stripes[0].image))) - 1
    stripes[0].failure = plan_failure(rng, stripes[0].image, last, 1, latency=3000)
    cases.append(Case("fail_last_span_next_stripe_runs", alternate(stripes)))
    image = model_stripe(next_number(), ["dictionary_words", "codes_delta", "null_runs"], 200, 2500)
    cases.append(Case("fail_bad_code", [CaseStripe(number, image, failure=plan_failure(rng, image, 2, 4))]))
    image = random_stripe(rng, next_number(), 2, 16, 0.0, 8 * MIB, oversize_rate=0)
    cases.append(Case("fail_bad_length", [CaseStripe(number, image,
                                                     failure=plan_failure(rng, image, 0, 3, latency=1))],
                      profile="fast_lanes"))

    # Stripe events without a buffer
    stripes = [CaseStripe(next_number(), None, buffer=0)]
    stripes[0].image = model_stripe(number, ["direct_random", "dictionary_words"], 250, 3000)
    for cause, frame in ((8, 3), (12, 0), (11, 7), (9, 0), (10, 41)):
        stripes.append(CaseStripe(next_number(), dropped=True, cause=cause, frame=frame))
    stripes.append(CaseStripe(next_number(), None, buffer=1))
    stripes[-1].image = model_stripe(number, ["null_runs", "dictionary_16385_bytes"], 500, 2000)
    cases.append(Case("dropped_events", stripes))

    # Resets
    stripes = [CaseStripe(next_number(), None) for _ in range(4)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 3, 16, 0.1, 12 * MIB)
    cases.append(Case("core_reset_mid_stripe", alternate(stripes), profile="slow_lanes",
                      triggers=[Trigger("reset", 1, 3, 5, 12)]))
    stripes = [CaseStripe(next_number(), None) for _ in range(3)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 3, 16, 0.1, 12 * MIB)
    cases.append(Case("core_reset_during_check", alternate(stripes),
                      triggers=[Trigger("reset", 0, 0, 20, 3)]))
    stripes = [CaseStripe(next_number(), None) for _ in range(4)]
    for stripe in stripes:
        stripe.image = random_stripe(rng, stripe.number, 3, 16, 0.1, 12 * MIB)
    cases.append(Case("memory_lost_mid_stripe", alternate(stripes), profile="slow_lanes",
                      triggers=[Trigger("lost", 1, 4, 10, 200)]))

    # Row counts, with a generator of their own so that the cases above keep their stripes
    rows_rng = random.Random(seed + 4095)
    stripe_number = next_number()
    cases.append(Case("row_counts_4095", [CaseStripe(stripe_number, row_count_stripe(rows_rng, stripe_number))]))
    stripe_number = next_number()
    cases.append(Case("row_counts_mid_block", [CaseStripe(stripe_number, mid_block_stripe(rows_rng, stripe_number))],
                      profile="fast_lanes"))
    return cases


def long_cases(seed):
    rng = random.Random(seed)
    cases = []
    for index in range(12):
        stripes = [CaseStripe(0x100 * index + stripe, None) for stripe in range(rng.randrange(2, 6))]
        for stripe in stripes:
            stripe.image = random_stripe(rng, stripe.number, rng.randrange(1, 12), rng.randrange(1, 200),
                                         rng.choice([0, 0.1, 0.5]), rng.randrange(1, 40) * MIB)
        if rng.random() < 0.5:
            victim = rng.randrange(len(stripes))
            spans = expected_spans(read_descriptor(stripes[victim].image))
            if spans:
                stripes[victim].failure = plan_failure(rng, stripes[victim].image, rng.randrange(len(spans)),
                                                       rng.randrange(1, 7))
        lanes = rng.choice([0xFF, 0xFF, 0x81, 0x3C, 0x01])
        cases.append(Case(f"random_{index}", alternate(stripes), lanes=lanes,
                          profile=rng.choice(["random", "slow_lanes", "fast_lanes"])))
    number = 0x9000
    rows = [rng.randrange(1, 300) for _ in range(4095)]
    columns = [(index, synthetic_column(rng, "DIRECT_V2", rows,
                                        [(0, 8, rng.randrange(0, 150)) for _ in range(4095)],
                                        present=False)) for index in range(64)]
    image = good(image_of(number, columns, [group % 7 != 0 for group in range(4095)]), number)
    cases.append(Case("largest_descriptor", [CaseStripe(number, image)], profile="fast_lanes"))
    return cases


# Files

PROFILES = {
    # ready delay, row stall %, done latency range, request stall %, data latency, release stall %,
    # close stall %, event gap
    "random": None,
    "slow_lanes": (60, 50, 400, 3000, 30, 40, 40, 40, 200),
    "fast_lanes": (0, 0, 0, 2, 0, 2, 0, 0, 0),
}


def profile_values(rng, name):
    values = PROFILES[name]
    if values is None:
        values = (rng.randrange(40), rng.randrange(60), rng.randrange(30), rng.randrange(30, 600),
                  rng.randrange(50), rng.randrange(2, 40), rng.randrange(50), rng.randrange(50),
                  rng.randrange(100))
    return values


def hex_words(data):
    data = data + bytes(-len(data) % 16)
    return [int.from_bytes(data[start:start + 16], "little") for start in range(0, len(data), 16)]


def write_case(directory, case, rng):
    lines = [f"# generated by {GENERATOR}, case {case.name}", f"case {case.name}"]
    lines.append("profile {} {}".format(case.lanes, " ".join(str(value) for value in profile_values(rng, case.profile))))
    effort = 20000
    for index, stripe in enumerate(case.stripes):
        if stripe.dropped:
            lines.append(f"stripe {index} 1 {stripe.number} 0 0 {stripe.cause} {stripe.frame} 0 0")
            lines.append(f"close {index} 1 {stripe.cause} {UNCHECKED} {stripe.frame} 0")
            continue
        length = stripe.length or len(stripe.image)
        if stripe.rule:
            descriptor_bytes = min(len(stripe.image), 64 * KIB)
            lines.append(f"stripe {index} 0 {stripe.number} {stripe.buffer} {length} 0 0 0 0")
            lines.append(f"close {index} 1 {CAUSE_DESCRIPTOR} {UNCHECKED} {UNCHECKED} 0")
            lines.append(f"memory {index} 0 {descriptor_bytes // 16}")
            lines += [f"{word:032x}" for word in hex_words(stripe.image[:descriptor_bytes])]
            if not case.triggers:
                lines.append(f"fetches {index} 0")
            effort += 40 * descriptor_bytes // 16
            continue

        descriptor = read_descriptor(stripe.image)
        spans = expected_spans(descriptor)
        # Row count reads are known only where every span runs to its end
        failure_free = not case.triggers and stripe.failure is None
        selected_rows = sum(rows for rows, flags in descriptor.row_groups if flags & 1)
        lines.append(f"stripe {index} 0 {stripe.number} {stripe.buffer} {length} 0 0 {descriptor.size} 1")
        for column, entry in enumerate(descriptor.columns):
            extents = " ".join(f"{offset} {size}" for offset, size in entry.streams)
            lines.append(f"column {index} {column} {entry.column_id} {entry.encoding} {entry.flags & 1} "
                         f"{entry.dictionary_size} {int(oversize(entry))} {extents}")
        for group, (rows, flags) in enumerate(descriptor.row_groups):
            lines.append(f"group {index} {group} {rows} {flags & 1}")
        dictionary_columns = {column for column, _, _ in spans if oversize(descriptor.columns[column])}
        for column in sorted(dictionary_columns):
            lines.append(f"dictionary {index} {column}")
        for column, first, count in spans:
            present_offset, length_offset, data_offset, present_bytes, present_bits, discard = \
                descriptor.positions[first][column]
            lines.append(f"span {index} {column} {first} {count} {present_offset} {present_bytes} "
                         f"{present_bits} {length_offset} {data_offset} {discard}")
        if failure_free:
            fetches = row_count_fetches(descriptor, spans)
            lines.append(f"fetches {index} {len(fetches)}")
            lines += [f"{offset} {units}" for offset, units in fetches]
        failure = stripe.failure
        if failure is None:
            lines.append(f"close {index} 0 0 {UNCHECKED} {UNCHECKED} {selected_rows}")
        else:
            lines.append(f"fail {index} {failure.span} {failure.column} {failure.cause} {failure.row_group} "
                         f"{failure.counts} {failure.latency}")
            lines.append(f"close {index} 1 {failure.cause} {failure.column} {failure.row_group} {UNCHECKED}")
        lines.append(f"memory {index} 0 {descriptor.size // 16}")
        lines += [f"{word:032x}" for word in hex_words(stripe.image[:descriptor.size])]
        effort += 40 * descriptor.size // 16 + 4000 * (len(spans) + len(dictionary_columns)) \
            + 300 * descriptor.row_group_count
    for trigger in case.triggers:
        lines.append(f"{trigger.kind} {trigger.stripe} {trigger.spans} {trigger.delay} {trigger.cycles}")
    lines.append(f"limit {effort * 4}")
    lines.append("finish")
    path = os.path.join(directory, f"{case.name}.case")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


PLANTS = {
    # name: (record to change, field, change, case whose first such record is changed)
    "rows": ("group", 3, lambda value: value + 1, "cut_specification_example"),
    "position": ("span", 10, lambda value: value ^ 1, "cut_target_bounds"),
    "span": ("span", 4, lambda value: value + 1, "cut_specification_example"),
    "cause": ("close", 3, lambda value: 5, "rule_magic"),
    "orc_id": ("column", 3, lambda value: value ^ 1, "fail_dictionary_batch"),
    "extent": ("column", 13, lambda value: value + 8, "fail_dictionary_batch"),
    "dictionary": ("dictionary", None, None, "fail_dictionary_batch"),
    "selected": ("group", 4, lambda value: 0, "cut_specification_example"),
    "base": ("stripe", 8, lambda value: value + 64, "cut_specification_example"),
}


def plant(path, name):
    """Change one expected value in a written case, so that a run shows the check that catches it."""
    record, place, change, _ = PLANTS[name]
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == record:
            if place is None:
                del lines[number]
            else:
                fields[place] = str(change(int(fields[place])))
                lines[number] = " ".join(fields)
            break
    else:
        raise ValueError(f"no {record} record to plant {name} in")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the scheduler testbench cases.")
    parser.add_argument("out_dir")
    parser.add_argument("--set", choices=["ci", "long"], default="ci")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="keep the cases whose name contains this text")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="corrupt one expected value")
    arguments = parser.parse_args()

    cases = ci_cases(arguments.seed) if arguments.set == "ci" else long_cases(arguments.seed)
    if arguments.only:
        cases = [case for case in cases if arguments.only in case.name]
    if not cases:
        print(f"no case matches {arguments.only}", file=sys.stderr)
        return 1

    if arguments.plant:
        cases = [case for case in cases if case.name == PLANTS[arguments.plant][3]]

    os.makedirs(arguments.out_dir, exist_ok=True)
    rng = random.Random(arguments.seed * 7919)
    paths = [write_case(arguments.out_dir, case, rng) for case in cases]
    if arguments.plant:
        plant(paths[0], arguments.plant)
    with open(os.path.join(arguments.out_dir, "cases.txt"), "w") as handle:
        handle.write("\n".join(paths) + "\n")
    print(f"{len(paths)} scheduler cases written to {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
