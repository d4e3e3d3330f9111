"""Egress frames, reference device output and the query-node checker."""

import random
import struct
import zlib
from dataclasses import replace

import pytest

from orcmodel.arrow import decode_dictionary, decode_span
from orcmodel.cases import malformed_cases
from orcmodel.column import RowGroupPositions, StringColumnStripe, encode_string_column
from orcmodel.descriptor import Stripe
from orcmodel.errors import MalformedStream
from orcmodel.egress import (DICTIONARY_ROW_GROUP, INDICES, LINK_A, LINK_B, OFFSETS, TYPE_BATCH_CLOSE,
                             TYPE_DATA, TYPE_REGISTER, TYPE_STATUS, TYPE_STRIPE_CLOSE, TYPE_SYNC,
                             VALIDITY, VALUES, BatchClose, EgressChecker, EgressFrame, StripeClose,
                             check_egress, expected_batches, expected_outcome, link_words,
                             parse_link_words, payload_rate, reference_egress)
from orcmodel.ingress import IngressClose
from orcmodel.links import IDLE, START_OF_FRAME, parse_return_nibbles
from orcmodel.vectors import (RECORD_BATCH, RECORD_BUFFER, RECORD_END, LaneCase, lane_cases,
                              parse_expect, read_hex, read_span, standard_stripes, write_lane_vectors)

EPOCH = 3

# Stripe numbers past 4,095, so frames carry only their low 12 bits
FIRST = 0x1014
SECOND = FIRST + 1
THIRD = FIRST + 2


def sample_stripe(number, seed, rows=2600, stride=800):
    rng = random.Random(seed)
    words = [b"", b"red", b"green", b"blue", b"y" * 900]
    sparse = [None if rng.random() < 0.4 else rng.choice(words) for _ in range(rows)]
    text = [bytes(rng.randrange(32, 127) for _ in range(rng.randrange(40))) for _ in range(rows)]
    unique = [f"{seed}-{row:05d}".encode() for row in range(rows)]
    columns = [
        (3, encode_string_column(sparse, stride, encoding="dictionary")),
        (4, encode_string_column(text, stride, encoding="direct")),
        (6, encode_string_column(sparse, stride, encoding="direct")),
        (7, encode_string_column(unique, stride, encoding="dictionary")),
        (8, encode_string_column([None] * rows, stride, encoding="direct")),
    ]
    selected = [group != 1 for group in range(len(columns[0][1].row_groups))]
    return Stripe(number, columns, selected)


def failing_stripe(number):
    stripe = sample_stripe(number, 9)
    orc_column, column = stripe.columns[1]
    stripe.columns[1] = (orc_column, replace(column, data=column.data[:-3]))
    return stripe


@pytest.fixture(scope="module")
def stripes():
    return [sample_stripe(FIRST, 1), sample_stripe(SECOND, 2)]


@pytest.fixture(scope="module")
def reference(stripes):
    return reference_egress(stripes, epoch=EPOCH)


def check(stripes, frames_a, frames_b, seed=0):
    order = [LINK_A] * len(frames_a) + [LINK_B] * len(frames_b)
    random.Random(seed).shuffle(order)
    return check_egress(stripes, frames_a, frames_b, EPOCH, order)


def renumber(frames):
    return [replace(frame, sequence=number) for number, frame in enumerate(frames)]


def frame_index(frames, **fields):
    return next(index for index, frame in enumerate(frames)
                if all(getattr(frame, name) == value for name, value in fields.items()))


# Frame format

def test_word_3_fields_and_layout():
    frame = EgressFrame(TYPE_DATA, epoch=0x5A, sequence=77, stripe=0xABC, row_group=0x123,
                        column=0x2A, kind=3, offset=2048, payload=b"\x01\x02\x03\x04\x05")
    words = frame.words()
    assert words[0] == START_OF_FRAME
    assert words[1] == 1 | 0x5A << 8 | 5 << 16
    assert words[2] == 77
    assert words[3] == 0xABC | 0x123 << 12 | 0x2A << 24 | 3 << 30
    assert words[4] == 2048
    assert words[5:7] == [0x04030201, 0x00000005]
    assert len(words) == 8
    assert words[7] == zlib.crc32(struct.pack("<6I", *words[1:7]))


@pytest.mark.parametrize("frame", [
    EgressFrame(TYPE_DATA, 1, 5, 0xFFF, 4095, 63, 2, 1024 * 40, bytes(range(256)) * 4),
    EgressFrame(TYPE_DATA, 1, 6, 1, 2, 3, 0, 0, b""),
    EgressFrame(TYPE_BATCH_CLOSE, 1, 7, 9, 4, 2, 0, 0, BatchClose(10, 2, 33, 1, 0, 17, 0, 9).pack()),
    EgressFrame(TYPE_STRIPE_CLOSE, 1, 8, 9, payload=StripeClose(9, 1, 4, 2, 3, 5, 0).pack()),
    EgressFrame(TYPE_REGISTER, 1, 9, payload=struct.pack("<HBBI", 0x10, 7, 0, 12)),
    EgressFrame(TYPE_STATUS, 1, 10),
    EgressFrame(TYPE_SYNC, 2, 0),
], ids=["data", "empty_data", "batch_close", "stripe_close", "register", "status", "sync"])
def test_frame_round_trip(frame):
    words = link_words([frame, frame])
    assert words[:64] == [IDLE] * 64
    assert parse_link_words(words) == [frame, frame]


def test_close_record_layout():
    record = BatchClose(10, 2, 33, 1, 4, 0x1234, 3, 0xDEADBEEF).pack()
    assert struct.unpack("<5IHBBII", record) == (10, 2, 33, 1, 4, 0x1234, 3, 0, 0xDEADBEEF, 0)
    record = StripeClose(0x01020304, 1, 5, 2, 77, 12, 9000).pack()
    assert len(record) == 32
    assert struct.unpack("<IBBBBIII12x", record) == (0x01020304, 1, 5, 2, 0, 77, 12, 9000)


def test_parse_reports_crc_and_length():
    frames = [EgressFrame(TYPE_DATA, sequence=n, payload=bytes(16)) for n in range(3)]
    words = link_words(frames)
    words[64 + 10 + 6] ^= 1 << 9
    words[64 + 20 + 1] |= 0x0500 << 16
    parsed = parse_link_words(words)
    assert [frame.error for frame in parsed] == [None, "crc", "length"]


# Expected batches

def test_expected_batches(stripes):
    stripe = stripes[0]
    batches = expected_batches(stripe)
    selected = [group for group, flag in enumerate(stripe.selected) if flag]
    plain = [(index, group) for index in range(5) for group in selected]
    assert set(batches) == set(plain) | {(3, DICTIONARY_ROW_GROUP)}

    decoded = decode_span(stripe.columns[1][1], 2, 1)
    batch = batches[1, 2]
    assert batch.buffers[VALUES] == decoded.values
    assert batch.buffers[OFFSETS] == struct.pack(f"<{len(decoded.offsets)}I", *decoded.offsets)
    assert (batch.rows, batch.nulls, batch.flags, batch.orc_column) == (800, 0, 0, 4)

    nulls = batches[4, 0]
    assert nulls.nulls == 800 and nulls.value_bytes == 0 and nulls.buffers[VALIDITY] == bytes(100)

    encoded = batches[3, 0]
    assert encoded.flags == 1 and set(encoded.buffers) == {VALIDITY, INDICES}
    assert encoded.value_bytes == 0
    dictionary = batches[3, DICTIONARY_ROW_GROUP]
    assert dictionary.flags == 3 and set(dictionary.buffers) == {OFFSETS, VALUES}
    assert dictionary.rows == 2600 and dictionary.value_bytes == len(stripe.columns[3][1].dictionary_data)


def test_expected_failure():
    outcome = expected_outcome(failing_stripe(30))
    assert outcome.failures == [(2, 1, 3)]
    assert (1, 3) not in outcome.batches and (1, 2) in outcome.batches


# Reference output accepted

@pytest.mark.parametrize("split", ["alternate", "a", "b", "random"])
def test_reference_accepted(stripes, split):
    frames_a, frames_b = reference_egress(stripes, split, EPOCH, seed=5)
    report = check(stripes, frames_a, frames_b, seed=len(split))
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    expected = sum(len(expected_batches(stripe)) for stripe in stripes)
    assert report.batches_checked == expected
    assert all(record.status == 0 for record in report.stripes.values())
    assert report.stripes[SECOND].batches == len(expected_batches(stripes[1]))


def test_reference_through_link_words(stripes, reference):
    checker = EgressChecker(stripes, EPOCH)
    checker.receive_words(LINK_A, link_words(reference[0]))
    checker.receive_words(LINK_B, link_words(reference[1]))
    report = checker.finish()
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]


def test_failures_accepted(stripes):
    items = [stripes[0], IngressClose(SECOND, 8, 4), failing_stripe(THIRD)]
    frames_a, frames_b = reference_egress(items, epoch=EPOCH)
    report = check(items, frames_a, frames_b)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    assert (report.stripes[SECOND].cause, report.stripes[SECOND].row_group) == (8, 4)
    failed = report.stripes[THIRD]
    assert (failed.cause, failed.column, failed.row_group) == (2, 1, 3)


@pytest.fixture(scope="module")
def standard():
    return standard_stripes()


def test_standard_stripes_accepted(standard):
    frames_a, frames_b = reference_egress(standard, "random", EPOCH, seed=11)
    report = check(standard, frames_a, frames_b, seed=12)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    assert report.batches_checked == sum(len(expected_batches(stripe)) for stripe in standard)
    assert sorted(report.stripes) == [stripe.number for stripe in standard]
    assert all(record.status == 0 for record in report.stripes.values())
    flags = {batch.flags for stripe in standard for batch in expected_batches(stripe).values()}
    assert flags == {0, 1, 3}


@pytest.mark.parametrize("case", malformed_cases(), ids=lambda case: case[0])
def test_malformed_stripe_fails(case):
    name, column, first, _, cause, _ = case
    stripe = Stripe(40, [(1, column)], [group >= first for group in range(len(column.row_groups))])
    frames_a, frames_b = reference_egress([stripe], epoch=EPOCH)
    report = check([stripe], frames_a, frames_b)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    record = report.stripes[40]
    assert record.status == 1
    if cause == 5:
        assert record.cause == 7
    else:
        assert (record.cause, record.column, record.row_group) == (cause, 0, first)


def test_stripe_numbers_sharing_low_bits():
    items = [sample_stripe(7, 4, rows=300, stride=100), sample_stripe(7 + 4096, 5, rows=300, stride=100)]
    frames_a, frames_b = reference_egress(items, epoch=EPOCH)
    report = check_egress(items, frames_a, frames_b, EPOCH)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    assert sorted(report.stripes) == [7, 4103]

    frames_a = list(frames_a)
    index = frame_index(frames_a, type=TYPE_DATA, kind=VALUES, column=1, row_group=2)
    assert frame_index(frames_a[index + 1:], type=TYPE_DATA, kind=VALUES, column=1, row_group=2) > 0
    payload = bytearray(frames_a[index].payload)
    payload[0] ^= 1
    frames_a[index] = replace(frames_a[index], payload=bytes(payload))
    report = check_egress(items, frames_a, frames_b, EPOCH)
    assert [(m.kind, m.stripe) for m in report.mismatches] == [("batch_content", 7)]


def test_payload_rate(stripes, reference):
    rate = payload_rate(*reference)
    assert 0 < rate < 2 * 120e6 * 1024 * 16 / (262 * 16 + 1) / 1e6


# Faults, each reported as its own mismatch

def test_flipped_bit(stripes, reference):
    words = link_words(reference[0])
    words[64 + 300] ^= 1 << 17
    checker = EgressChecker(stripes, EPOCH)
    checker.receive_words(LINK_A, words)
    checker.receive_words(LINK_B, link_words(reference[1]))
    report = checker.finish()
    assert report.of_kind("crc") and report.of_kind("crc")[0].link == LINK_A
    assert [mismatch.detail for mismatch in report.of_kind("sequence_gap")] == ["sequence 1 to 1 missing"]


def test_dropped_frame(stripes, reference):
    frames_a, frames_b = reference
    index = frame_index(frames_b, type=TYPE_DATA, kind=VALUES, column=1, row_group=2)
    lost = frames_b[index]
    report = check(stripes, frames_a, frames_b[:index] + frames_b[index + 1:])
    assert report.of_kind("sequence_gap")[0].link == LINK_B
    uncovered = report.of_kind("uncovered")
    assert [(m.stripe, m.column, m.row_group) for m in uncovered] == [(FIRST, 1, 2)]
    assert f"first at {lost.offset}" in uncovered[0].detail
    assert report.of_kind("close_count")[0].link == LINK_B


def test_duplicated_frame(stripes, reference):
    frames_a, frames_b = reference
    index = frame_index(frames_a, type=TYPE_DATA, column=2, row_group=0)
    report = check(stripes, frames_a[:index + 1] + frames_a[index:], frames_b)
    assert [mismatch.kind for mismatch in report.mismatches] == ["sequence_behind"]


def test_duplicated_frame_with_its_own_sequence_number(stripes, reference):
    frames_a, frames_b = reference
    index = frame_index(frames_a, type=TYPE_DATA, column=2, row_group=0)
    report = check(stripes, renumber(frames_a[:index + 1] + frames_a[index:]), frames_b)
    assert [(m.stripe, m.column, m.row_group) for m in report.of_kind("overlap")] == [(FIRST, 2, 0)]
    assert report.of_kind("close_count")


def test_wrong_close_count(stripes, reference):
    frames_a, frames_b = reference
    key = dict(type=TYPE_BATCH_CLOSE, column=0, row_group=2)
    bad = []
    for frames in (frames_a, frames_b):
        frames = list(frames)
        index = frame_index(frames, **key)
        record = BatchClose.unpack(frames[index].payload)
        frames[index] = replace(frames[index], payload=replace(record, frames_a=record.frames_a + 1).pack())
        bad.append(frames)
    report = check(stripes, *bad)
    counts = report.of_kind("close_count")
    assert [(m.link, m.column, m.row_group) for m in counts] == [(LINK_A, 0, 2)]
    assert "record counts" in counts[0].detail


def test_close_copies_differ(stripes, reference):
    frames_a, frames_b = reference
    frames_b = list(frames_b)
    index = frame_index(frames_b, type=TYPE_BATCH_CLOSE, column=1, row_group=0)
    record = BatchClose.unpack(frames_b[index].payload)
    frames_b[index] = replace(frames_b[index], payload=replace(record, nulls=record.nulls + 1).pack())
    report = check(stripes, frames_a, frames_b)
    assert [(m.kind, m.column, m.row_group) for m in report.mismatches] == [
        ("close_copies_differ", 1, 0)]


def test_wrong_value_byte(stripes, reference):
    frames_a, frames_b = reference
    frames_a = list(frames_a)
    index = frame_index(frames_a, type=TYPE_DATA, kind=VALUES, column=1, row_group=3)
    payload = bytearray(frames_a[index].payload)
    payload[5] ^= 0x20
    frames_a[index] = replace(frames_a[index], payload=bytes(payload))
    report = check(stripes, frames_a, frames_b)
    assert [(m.kind, m.column, m.row_group) for m in report.mismatches] == [("batch_content", 1, 3)]
    assert f"differs from byte {frames_a[index].offset + 5}" in report.mismatches[0].detail


def test_missing_close_copy(stripes, reference):
    frames_a, frames_b = reference
    index = frame_index(frames_b, type=TYPE_BATCH_CLOSE, column=4, row_group=3, stripe=SECOND & 0xFFF)
    report = check(stripes, frames_a, renumber(frames_b[:index] + frames_b[index + 1:]))
    missing = report.of_kind("missing_close_copy")
    assert [(m.link, m.stripe, m.column, m.row_group) for m in missing] == [(LINK_B, SECOND, 4, 3)]


def test_missing_stripe_close(stripes, reference):
    frames_a, frames_b = reference
    def keep(frames):
        return renumber([frame for frame in frames
                         if not (frame.type == TYPE_STRIPE_CLOSE and frame.stripe == SECOND & 0xFFF)])

    report = check(stripes, keep(frames_a), keep(frames_b))
    assert [(m.kind, m.stripe) for m in report.mismatches] == [("missing_stripe", SECOND)]


def test_old_epoch(stripes, reference):
    frames_a, frames_b = reference
    frames_a = list(frames_a)
    frames_a[4] = replace(frames_a[4], epoch=EPOCH - 1)
    report = check(stripes, frames_a, frames_b)
    epochs = report.of_kind("epoch")
    assert len(epochs) == 1 and epochs[0].link == LINK_A
    assert report.of_kind("sequence_gap")


def test_swap_that_matters(stripes, reference):
    frames_a, frames_b = reference
    frames_a = list(frames_a)
    close = frame_index(frames_a, type=TYPE_BATCH_CLOSE, column=1, row_group=0)
    data = close - 1
    assert frames_a[data].type == TYPE_DATA and (frames_a[data].column, frames_a[data].row_group) == (1, 0)
    frames_a[data], frames_a[close] = frames_a[close], frames_a[data]
    report = check(stripes, renumber(frames_a), frames_b)
    late = report.of_kind("data_after_close")
    assert [(m.link, m.column, m.row_group) for m in late] == [(LINK_A, 1, 0)]


def test_swap_that_does_not_matter(stripes, reference):
    frames_a, frames_b = reference
    frames_a = list(frames_a)
    first = frame_index(frames_a, type=TYPE_DATA, kind=VALIDITY, column=1, row_group=0)
    second = frame_index(frames_a, type=TYPE_DATA, kind=VALUES, column=1, row_group=0)
    frames_a[first], frames_a[second] = frames_a[second], frames_a[first]
    report = check(stripes, renumber(frames_a), frames_b)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]


def test_stripe_close_before_batch_close(stripes, reference):
    frames_a, frames_b = reference
    frames_a = list(frames_a)
    close = frame_index(frames_a, type=TYPE_STRIPE_CLOSE, stripe=FIRST & 0xFFF)
    batch = close - 1
    frames_a[batch], frames_a[close] = frames_a[close], frames_a[batch]
    late = frames_a[close]
    report = check(stripes, renumber(frames_a), frames_b)
    counts = [m for m in report.of_kind("close_count") if m.column is None]
    assert [(m.link, m.stripe) for m in counts] == [(LINK_A, FIRST)]
    assert "15 batch closes came before it" in counts[0].detail
    missing = report.of_kind("missing_batch")
    assert [(m.stripe, m.column, m.row_group) for m in missing] == [(FIRST, late.column, late.row_group)]


def test_unexpected_batch(stripes, reference):
    frames_a, frames_b = reference
    skipped = expected_batches(replace(stripes[0], selected=[True] * 4))[2, 1]
    where = dict(stripe=FIRST & 0xFFF, row_group=1, column=2)
    data = [EgressFrame(TYPE_DATA, EPOCH, kind=kind, payload=buffer, **where)
            for kind, buffer in skipped.buffers.items()]
    record = skipped.close_record(len(data), 0).pack()
    extra_a = data + [EgressFrame(TYPE_BATCH_CLOSE, EPOCH, payload=record, **where)]
    extra_b = [EgressFrame(TYPE_BATCH_CLOSE, EPOCH, payload=record, **where)]
    report = check(stripes, renumber(extra_a + list(frames_a)), renumber(extra_b + list(frames_b)))
    assert [(m.column, m.row_group) for m in report.of_kind("unexpected_batch")] == [(2, 1)]
    assert sorted((m.kind, m.link, m.stripe) for m in report.mismatches if m.kind != "unexpected_batch") == [
        ("close_count", LINK_A, FIRST), ("close_count", LINK_B, FIRST)]


def test_wrong_stripe_rows(stripes, reference):
    frames_a, frames_b = reference
    bad = []
    for frames in reference:
        frames = list(frames)
        index = frame_index(frames, type=TYPE_STRIPE_CLOSE, stripe=SECOND & 0xFFF)
        record = StripeClose.unpack(frames[index].payload)
        frames[index] = replace(frames[index], payload=replace(record, rows=record.rows + 1).pack())
        bad.append(frames)
    report = check(stripes, *bad)
    assert [(m.kind, m.stripe) for m in report.mismatches] == [("stripe_close", SECOND)]


def test_wrong_failure_cause(stripes):
    items = [failing_stripe(THIRD)]
    frames_a, frames_b = reference_egress(items, epoch=EPOCH)
    bad = []
    for frames in (frames_a, frames_b):
        frames = list(frames)
        record = StripeClose.unpack(frames[-1].payload)
        frames[-1] = replace(frames[-1], payload=replace(record, cause=4).pack())
        bad.append(frames)
    report = check(items, *bad)
    assert [(m.kind, m.stripe) for m in report.mismatches] == [("stripe_close", THIRD)]


def test_nonzero_padding(stripes, reference):
    frames_a, frames_b = reference
    index = next(n for n, frame in enumerate(frames_a) if len(frame.payload) % 4)
    words = link_words(frames_a[index:])
    end = 64 + len(frames_a[index].words()) - 2
    words[end] |= 0xFF000000
    body = struct.pack(f"<{end - 64}I", *words[65:end + 1])
    words[end + 1] = zlib.crc32(body)
    checker = EgressChecker(stripes, EPOCH)
    for frame in frames_a[:index]:
        checker.receive(LINK_A, frame)
    checker.receive_words(LINK_A, words)
    checker.receive_words(LINK_B, link_words(frames_b))
    report = checker.finish()
    assert [mismatch.kind for mismatch in report.mismatches] == ["padding"]


def test_lost_final_frame_found_by_status(stripes, reference):
    frames_a, frames_b = reference
    status = EgressFrame(TYPE_STATUS, EPOCH, len(frames_a))
    report = check(stripes, list(frames_a[:-1]) + [status], frames_b)
    assert f"sequence {len(frames_a) - 1} to {len(frames_a) - 1} missing" in \
        report.of_kind("sequence_gap")[0].detail
    assert report.of_kind("missing_close_copy")


def test_nothing_arrived(stripes):
    report = check(stripes, [], [])
    assert [(m.kind, m.stripe) for m in report.mismatches] == [("missing_stripe", FIRST),
                                                                ("missing_stripe", SECOND)]


# Credits and resynchronisation

def test_credit_limits(stripes, reference):
    frames_a, frames_b = reference
    checker = EgressChecker(stripes, EPOCH, window=32)
    assert checker.credit_limit(LINK_A) == (EPOCH, 32)
    for frame in frames_a[:10]:
        checker.receive(LINK_A, frame)
    assert checker.credit_limit(LINK_A) == (EPOCH, 42)
    checker.receive(LINK_A, frames_a[14])
    assert checker.credit_limit(LINK_A) == (EPOCH, 47)
    assert checker.credit_limit(LINK_B) == (EPOCH, 32)

    credit = checker.credit_frames()[0]
    assert (credit.type, credit.link_or_tag, credit.epoch, credit.value) == (1, LINK_A, EPOCH, 47)
    assert parse_return_nibbles(credit.nibbles()) == ([credit], 0, 0)


def test_resync_fails_open_stripes(stripes, reference):
    frames_a, frames_b = reference
    cut = frame_index(frames_a, type=TYPE_STRIPE_CLOSE, stripe=FIRST & 0xFFF) + 1
    after = [frame for frame in frames_a[cut:] if frame.type != TYPE_DATA]
    failed = StripeClose(SECOND, 1, 15, 0, 0, 0, 0).pack()
    new_epoch = [EgressFrame(TYPE_SYNC, EPOCH + 1),
                 EgressFrame(TYPE_STRIPE_CLOSE, EPOCH + 1, 0, stripe=SECOND & 0xFFF, payload=failed)]
    b_cut = frame_index(frames_b, type=TYPE_STRIPE_CLOSE, stripe=FIRST & 0xFFF) + 1
    link_b = list(frames_b[:b_cut]) + [EgressFrame(TYPE_STRIPE_CLOSE, EPOCH, b_cut, stripe=SECOND & 0xFFF,
                                                   payload=failed)]
    report = check_egress(stripes, list(frames_a[:cut]) + new_epoch, link_b, EPOCH)
    assert report.ok, [str(mismatch) for mismatch in report.mismatches[:5]]
    assert report.stripes[SECOND].cause == 15
    assert after

    stale = list(frames_a[:cut]) + new_epoch + [replace(frames_a[cut], sequence=1)]
    report = check_egress(stripes, stale, link_b, EPOCH)
    assert [mismatch.kind for mismatch in report.mismatches] == ["epoch"]


# Lane vectors

def column_from_vectors(fields, rows, memory):
    area = b"".join(word.to_bytes(8, "little") for word in memory)
    streams = [area[fields[f"stream_offset_{n}"]:fields[f"stream_offset_{n}"] + fields[f"stream_length_{n}"]]
               for n in range(4)]
    dictionary = fields["encoding"] == 1
    first = fields["first_row_group"]
    positions = RowGroupPositions(
        rows=rows[0] if rows else 0,
        present=(fields["present_offset"], fields["present_discard_bytes"], fields["present_discard_bits"])
        if fields["has_present"] else None,
        length=None if dictionary else (fields["length_offset"], fields["rle_discard"]),
        data=(fields["data_offset"], fields["rle_discard"]) if dictionary else (fields["data_offset"],))
    later = [RowGroupPositions(count, None, None, (0, 0)) for count in rows[1:]]
    column = StringColumnStripe("DICTIONARY_V2" if dictionary else "DIRECT_V2",
                                streams[0] if fields["has_present"] else None, streams[1], streams[2],
                                streams[3] if dictionary else None, fields["dictionary_size"],
                                [RowGroupPositions(1, None, None, (0,))] * first + [positions] + later)
    return column, first


@pytest.fixture(scope="module")
def vectors(tmp_path_factory):
    directory = tmp_path_factory.mktemp("lane_vectors")
    cases = lane_cases()
    names = write_lane_vectors(directory, cases)
    return directory, cases, names


def test_lane_vector_files(vectors):
    directory, cases, names = vectors
    assert (directory / "cases.txt").read_text().splitlines()[1:] == names
    assert len(set(names)) == len(names)
    assert {case.name.split("_")[0] for case in cases} >= {"malformed", "dictionary"}
    assert any(case.dictionary_batch for case in cases)
    for name in names:
        for suffix, mark in ((".span", "# generated by"), (".mem", "// generated by"),
                             (".expect", "// generated by")):
            first = (directory / (name + suffix)).read_text().splitlines()[0]
            assert first.startswith(mark) and "model/orcmodel/vectors.py" in first
        assert all(len(line) == 16 for line in (directory / (name + ".expect")).read_text().splitlines()[1:])


def joined(records):
    """Validity bits, offsets, values and indices of consecutive batch records as one batch."""
    bits, offsets, values, indices = [], [0], b"", []
    for _, rows, nulls, value_bytes, flags, buffers in records:
        buffers = dict(buffers)
        validity = buffers[VALIDITY]
        bits += [validity[row >> 3] >> (row & 7) & 1 for row in range(rows)]
        assert nulls == rows - sum(bits[-rows:]) if rows else nulls == 0
        if flags & 1:
            indices += list(struct.unpack(f"<{rows}I", buffers[INDICES]))
            assert value_bytes == 0
        else:
            local = struct.unpack(f"<{rows + 1}I", buffers[OFFSETS])
            assert local[0] == 0 and value_bytes == len(buffers[VALUES]) == local[-1]
            offsets += [len(values) + offset for offset in local[1:]]
            values += buffers[VALUES]
    return bits, offsets, values, indices


def test_lane_vectors_decode_back(vectors):
    directory, cases, names = vectors
    for case in cases:
        fields, rows = read_span(directory / f"{case.name}.span")
        column, first = column_from_vectors(fields, rows, read_hex(directory / f"{case.name}.mem"))
        records, failure = parse_expect(read_hex(directory / f"{case.name}.expect"))
        assert (failure is not None) == case.name.startswith("malformed_"), case.name

        if fields["dictionary_batch"]:
            assert (first, rows, len(records)) == (DICTIONARY_ROW_GROUP, [], 1)
            dictionary = decode_dictionary(column)
            assert records[0][5] == [(OFFSETS, struct.pack(f"<{dictionary.rows + 1}I", *dictionary.offsets)),
                                     (VALUES, dictionary.values)]
            continue

        assert len(rows) == fields["row_group_count"] == case.count
        assert [record[:2] for record in records] == [(first + n, rows[n]) for n in range(len(records))]
        if failure is not None:
            assert failure[1] == first + len(records)
            with pytest.raises(MalformedStream) as raised:
                decode_span(column, first, len(records) + 1)
            assert raised.value.cause == failure[0]
        if not records:
            continue

        whole = decode_span(column, first, len(records))
        bits, offsets, values, indices = joined(records)
        assert bits == [whole.validity[row >> 3] >> (row & 7) & 1 for row in range(whole.rows)]
        if records[0][4] & 1:
            assert indices == whole.indices
        else:
            assert (offsets, values) == (whole.offsets, whole.values)


def test_lane_vector_by_hand(tmp_path):
    column = encode_string_column([b"ab", None, b"cde"], stride=2, encoding="direct")
    write_lane_vectors(tmp_path, [LaneCase("small", column, 0, 2)])
    fields, rows = read_span(tmp_path / "small.span")
    assert rows == [2, 1]
    assert (fields["encoding"], fields["has_present"], fields["row_group_count"]) == (0, 1, 2)
    words = read_hex(tmp_path / "small.expect")
    assert words[:8] == [
        RECORD_BATCH << 56 | 0 << 32 | 2, 1 << 32 | 2,
        RECORD_BUFFER << 56 | VALIDITY << 48 | 1, 0x01,
        RECORD_BUFFER << 56 | OFFSETS << 48 | 12, 0x0000000200000000, 0x00000002,
        RECORD_BUFFER << 56 | VALUES << 48 | 2]
    assert words[8] == int.from_bytes(b"ab", "little")
    assert words[9:11] == [RECORD_BATCH << 56 | 1 << 32 | 1, 0 << 32 | 3]
    assert words[-1] == RECORD_END << 56
