#!/usr/bin/env python3
"""Scenario programs and expected results for the top-level testbench."""

import argparse
import functools
import os
import pickle
import random
import struct
import sys
from dataclasses import dataclass, replace

from orcmodel.cases import LETTERS, malformed_cases, standard_cases, text, with_nulls
from orcmodel.column import encode_string_column
from orcmodel.descriptor import Stripe, build_stripe_image
from orcmodel.egress import LINK_A, LINK_B, TYPE_SYNC, EgressFrame, reference_egress
from orcmodel.ingress import (BUFFER_FREED, CAUSE_CLOCK_LOSS, CAUSE_SDRAM_RESET, CLOCK_STOP, INGRESS_RESET,
                              SDRAM_RESET, IngressClose, IngressModel, flip_bit, stripe_frames)
from orcmodel.egress import expected_outcome
from orcmodel.errors import CAUSE_BAD_CODE
from orcmodel.rlev2 import PATCHED_BASE, IntWriterV2
from orcmodel.links import IDLE
from orcmodel.vectors import standard_stripes

GENERATOR = "tb/top/gen_scenario.py"

# Program record tags, as in tb_top_pkg
SEND_WORD = 0x00
SEND_START = 0x01
SEND_IDLE = 0x02
SEND_CLOCK_STOP = 0x03
SEND_WAIT_CLOSED = 0x04
SEND_SET_FLAG = 0x05
SEND_WAIT_FLAG = 0x06
SEND_PAUSE = 0x07
START_FIRST = 1 << 31
START_LAST = 1 << 30
START_IGNORE = 1 << 29
START_LAST_TOKEN = 1 << 28
START_CUT = 1 << 27

NODE_WAIT_TIME = 0x10
NODE_WAIT_SENDER = 0x11
NODE_WAIT_FRAMES = (0x12, 0x13)
NODE_WAIT_CLOSED = 0x14
NODE_WAIT_RESPONSE = 0x15
NODE_WAIT_BLOCKED = 0x16
NODE_SET_FLAG = 0x17
NODE_WAIT_QUIET = 0x18
NODE_STALL = 0x20
NODE_RESUME = 0x21
NODE_DROP = 0x22
NODE_WINDOW = 0x23
NODE_REPEAT = 0x24
NODE_READ = 0x30
NODE_WRITE = 0x31
NODE_WRITE_DATA = 0x32
NODE_RESYNC = 0x33
NODE_CLOCK_STOP = 0x34
NODE_LAPSE = 0x35
NODE_BOARD_RESET = 0x40
NODE_WAIT_REFRESH = 0x41
NODE_WAIT_SYNC = 0x42
NODE_WAIT_WRITE = 0x43
PROGRAM_END = 0xFF

ALIGN_IDLES = [IDLE] * 64

REGISTERS = {
    "ID": 0x000, "VERSION": 0x004, "DOMAIN_RESET": 0x008, "STATUS": 0x00C,
    "INGRESS_CRC_ERRORS": 0x010, "INGRESS_DROPPED": 0x014, "INGRESS_LOST_STRIPES": 0x018,
    "INGRESS_CLOCK_LOSSES": 0x01C, "STRIPES_COMPLETE": 0x020, "STRIPES_FAILED": 0x024,
    "LAST_FAILURE": 0x028, "RETURN_CRC_ERRORS": 0x02C, "EGRESS_A_RESYNCS": 0x030,
    "EGRESS_B_RESYNCS": 0x034, "STATUS_INTERVAL": 0x050, "SDRAM_BUSY_CYCLES": 0x060,
    "SDRAM_CYCLES": 0x064, "SDRAM_WRITE_BYTES": 0x068, "SDRAM_READ_BYTES": 0x06C,
    "EGRESS_A_FRAMES": 0x070, "EGRESS_B_FRAMES": 0x074, "LANE_STATUS": 0x080, "SCRATCH": 0x0FC,
}
UNMAPPED = 0x038
ID_VALUE = 0x43524F50

RESET_INGRESS = 1
RESET_SDRAM = 2
RESET_CORE = 4
RESET_EGRESS = (8, 16)


@dataclass
class RegisterCheck:
    tag: int
    address: int
    name: str
    expect: tuple            # ("equal", v), ("mask", m, v), ("unmapped",), ("any",), ("at_least", v),
                             # ("optional", v) for a read that may go unanswered, or ("run", what)
                             # for a value the checker takes from the run itself


class Scenario:
    """Sender and query-node programs built step by step, with the ingress model kept in step."""

    def __init__(self, name, seed=1, stripe_bytes=48 << 20):
        self.name = name
        self.stripe_bytes = stripe_bytes
        self.rng = random.Random(f"{name}/{seed}")
        self.ingress = []
        self.node = []
        self.model = IngressModel()
        self.model.feed(ALIGN_IDLES)
        self.earlier_models = []
        self.cut_stripes = []
        self.sent_since_reset = 0
        self.stripes = {}
        self.registers = []
        self.allowed = {}
        self.required = {}
        self.resync_allowed = False
        self.counters_reset = False
        self.plusargs = {}
        self.frames = []
        self.next_tag = 1
        self.sender_flags = 0
        self.node_flags = 0
        self.sent_bytes = 0
        self.extra_us = 0.0
        self.close_copies = {}
        self.rate = False

    # Ingress

    def wait_for_token(self):
        """The sender waits on ing_ready, which stands for the decoder freeing a buffer."""
        if self.model.free_buffers == 0 and self.model.held:
            self.model.feed([BUFFER_FREED])

    def send_stripe(self, stripe, flip=None, stop_after=None, stop_ns=6000, violate=False, last_token=False,
                    drop=(), swap=None, frames_sent=None, cut=False, resume_from=None, stop_words=None):
        image = build_stripe_image(stripe)
        frames = stripe_frames(image, stripe.number)
        left = frames[stop_after + 1] if stop_words is not None else None
        if flip is not None:
            frames = flip_bit(frames, *flip)
        if swap is not None:
            first, second = swap
            frames[first], frames[second] = frames[second], frames[first]
        frames = [frame for index, frame in enumerate(frames) if index not in drop]
        if stop_after is not None:
            frames = frames[:stop_after + 1]
        if frames_sent is not None:
            frames = frames[:frames_sent]
        if resume_from is not None:
            frames = frames[resume_from:]

        self.stripes[stripe.number] = stripe
        if cut:
            self.cut_stripes.append(stripe.number)
        for frame in frames:
            words = frame.words()
            flags = len(words) - 1
            flags |= START_FIRST if frame.first else 0
            flags |= START_LAST if frame.last else 0
            if frame.first and violate:
                flags |= START_IGNORE
            elif frame.first:
                self.wait_for_token()
            if frame.first and last_token:
                flags |= START_LAST_TOKEN
            self.ingress.append((SEND_START, flags))
            self.ingress += [(SEND_WORD, word) for word in words[1:]]
            self.frames.append(words)
            self.sent_bytes += len(frame.payload)
            if cut:
                continue
            self.model.feed(words)
            self.sent_since_reset += len(frame.payload)

        if left is not None:
            # The next frame is begun and the clock stops after stop_words of its words, so the frame before
            # has only just passed its CRC. The model never sees the cut frame.
            words = left.words()[1:stop_words + 1]
            self.ingress.append((SEND_START, len(words) | START_CUT))
            self.ingress += [(SEND_WORD, word) for word in words]
            self.ingress.append((SEND_CLOCK_STOP, stop_ns))
            self.model.feed([CLOCK_STOP] + ALIGN_IDLES)
            self.extra_us += stop_ns / 1000 + 10
        elif stop_after is not None:
            # 2 us of idles, as after a last frame, so the frame before the stop has surely been taken
            self.ingress.append((SEND_IDLE, 240))
            self.ingress.append((SEND_CLOCK_STOP, stop_ns))
            self.model.feed([CLOCK_STOP] + ALIGN_IDLES)
            self.extra_us += stop_ns / 1000 + 10
        return stripe.number

    def clock_stop(self, stop_ns=6000):
        """A stop after a stripe's last frame, which the sender holds off for 2 us."""
        self.ingress.append((SEND_CLOCK_STOP, stop_ns))
        self.model.feed([CLOCK_STOP] + ALIGN_IDLES)
        self.extra_us += stop_ns / 1000 + 10

    def pause(self, ns):
        self.ingress.append((SEND_PAUSE, ns))
        self.extra_us += ns / 1000

    def settle(self):
        """The sender waits until every stripe so far has closed, so both buffers are free. The query
        node waits for the same closes first, under the longer limit of a close wait, because a heavy
        stripe decodes for longer than a sender wait may last."""
        self.ingress.append((SEND_WAIT_CLOSED, self.distinct_closes()))
        self.node.append((NODE_WAIT_CLOSED, self.distinct_closes()))
        self.ingress.append((SEND_PAUSE, 2000))
        while self.model.held:
            self.model.feed([BUFFER_FREED])

    def sender_flag(self):
        self.sender_flags += 1
        self.ingress.append((SEND_SET_FLAG, self.sender_flags))
        return self.sender_flags

    def sender_waits_for_node(self):
        self.node_flags += 1
        self.node.append((NODE_SET_FLAG, self.node_flags))
        self.ingress.append((SEND_WAIT_FLAG, self.node_flags))

    def ingress_reset(self):
        """DOMAIN_RESET bit 0 while the sender waits mid-stripe. The sender drops the stripe's other frames."""
        self.node.append((NODE_WAIT_SENDER, self.sender_flag()))
        self.write("DOMAIN_RESET", RESET_INGRESS)
        self.node.append((NODE_WAIT_TIME, 8000))
        self.sender_waits_for_node()
        self.model.feed([INGRESS_RESET] + ALIGN_IDLES)

    def board_reset(self, low_ns):
        """reset_n held low by the board. The device starts as from power-up, except that ingress
        and the scheduler keep their stripe numbers, so the counters restart and the stripe being
        received closes with cause 13. The SDRAM controller reruns its power-up, during which
        refreshes lapse."""
        self.node.append((NODE_LAPSE, 1))
        self.node.append((NODE_BOARD_RESET, low_ns))
        self.earlier_models.append(self.model)
        self.model = IngressModel()
        self.model.feed(ALIGN_IDLES)

        # Ingress and the scheduler keep their stripe numbers through a board reset, so the fence
        # that ingress writes after it closes the stripe that the reset cut, with cause 13
        for number in self.cut_stripes[len(self.earlier_models) - 1:]:
            self.model.closes.append(IngressClose(number, CAUSE_SDRAM_RESET))
        self.sent_since_reset = 0
        self.resync_allowed = True
        self.extra_us += low_ns / 1000 + 150

    def sdram_reset(self, delay_ns=0):
        """DOMAIN_RESET bit 1 while the sender waits between frames or stripes. The SDRAM model may
        miss refreshes while the controller is in reset."""
        self.node.append((NODE_WAIT_SENDER, self.sender_flag()))
        if delay_ns:
            self.node.append((NODE_WAIT_TIME, delay_ns))
        self.node.append((NODE_LAPSE, 1))
        self.write("DOMAIN_RESET", RESET_SDRAM)
        self.read("ID", ("equal", ID_VALUE), wait=False)
        self.node.append((NODE_WAIT_TIME, 200000))
        self.node.append((NODE_LAPSE, 0))
        self.sender_waits_for_node()
        self.model.feed([SDRAM_RESET] + ALIGN_IDLES)
        self.extra_us += 250

    # Query node

    def tag(self):
        self.next_tag = self.next_tag % 255 + 1
        return self.next_tag

    def read(self, name, expect, offset=0, wait=True):
        address = REGISTERS[name] + offset if isinstance(name, str) else name
        tag = self.tag()
        self.node.append((NODE_READ, tag << 16 | address))
        if wait:
            self.node.append((NODE_WAIT_RESPONSE, tag))
        label = name if isinstance(name, str) else f"{address:#05x}"
        self.registers.append(RegisterCheck(tag, address, f"{label}{'+' + str(offset) if offset else ''}",
                                            expect))

    def write(self, name, value):
        address = REGISTERS[name] if isinstance(name, str) else name
        self.node.append((NODE_WRITE, self.tag() << 16 | address))
        self.node.append((NODE_WRITE_DATA, value))

    def wait_sender(self):
        self.node.append((NODE_WAIT_SENDER, self.sender_flag()))

    def wait_frames(self, link, count):
        self.node.append((NODE_WAIT_FRAMES[link], count))

    def stall(self, link, microseconds):
        self.node.append((NODE_STALL, link))
        self.node.append((NODE_WAIT_TIME, int(microseconds * 1000)))
        self.node.append((NODE_RESUME, link))
        self.extra_us += microseconds

    def drop_credit(self, link, count=1):
        self.node.append((NODE_DROP, count << 8 | link))

    def egress_reset(self, link):
        self.write("DOMAIN_RESET", RESET_EGRESS[link])
        self.resync_allowed = True

    def query_reset(self, link):
        self.node.append((NODE_RESYNC, link))
        self.resync_allowed = True

    # Results

    def dump(self, lanes=True):
        """Registers once every stripe has closed and both links are quiet."""
        self.node.append((NODE_WAIT_CLOSED, self.distinct_closes()))
        self.node.append((NODE_WAIT_QUIET, 5000))
        self.read("EGRESS_A_FRAMES", ("run", "egress_a_frames"))
        self.read("EGRESS_B_FRAMES", ("run", "egress_b_frames"))
        self.read("ID", ("equal", ID_VALUE))
        self.read("VERSION", ("any",))
        self.write("ID", 0)
        self.read("ID", ("equal", ID_VALUE))
        self.write("SCRATCH", 0xA5C30F1E)
        self.read("SCRATCH", ("equal", 0xA5C30F1E))
        self.read(UNMAPPED, ("unmapped",))
        self.read("STATUS", ("mask", 0xF3F, 0x03F))
        self.read("INGRESS_CRC_ERRORS", ("equal", self.model.crc_errors))
        self.read("INGRESS_DROPPED", ("equal", self.model.dropped))
        self.read("INGRESS_LOST_STRIPES", ("equal", self.model.lost_stripes))
        self.read("INGRESS_CLOCK_LOSSES", ("equal", self.model.clock_losses))
        self.read("STRIPES_COMPLETE", ("run", "stripes_complete"))
        self.read("STRIPES_FAILED", ("run", "stripes_failed"))
        self.read("LAST_FAILURE", ("run", "last_failure"))
        self.read("RETURN_CRC_ERRORS", ("equal", 0))
        self.read("EGRESS_A_RESYNCS", ("run", "egress_a_resyncs"))
        self.read("EGRESS_B_RESYNCS", ("run", "egress_b_resyncs"))
        self.read("STATUS_INTERVAL", ("equal", 1500))
        self.read("SDRAM_CYCLES", ("at_least", 1))
        # Without a stripe the SDRAM may still be in its power-up wait at these reads
        self.read("SDRAM_BUSY_CYCLES", ("run", "sdram_busy") if self.stripes else ("any",))
        self.read("SDRAM_WRITE_BYTES", ("run", "sdram_write_bytes"))
        self.read("SDRAM_READ_BYTES", ("run", "sdram_read_bytes"))
        if lanes:
            for lane in range(8):
                self.read("LANE_STATUS", ("mask", 1, 0), offset=4 * lane)

    def distinct_closes(self):
        numbers = set()
        for model in self.earlier_models + [self.model]:
            numbers |= {number for number, _ in model.committed}
            numbers |= {close.stripe for close in model.closes}
        return len({number & 0xFFF for number in numbers})

    def expected(self, loopback=False, plant=""):
        """Plain data for the checker: the egress checker's items and everything else it compares."""
        items = []
        models = self.earlier_models + [self.model]
        for number, image in [entry for model in models for entry in model.committed]:
            stripe = self.stripes[number]
            if build_stripe_image(stripe) != image:
                raise RuntimeError(f"stripe {number:#x} was not committed as it was built")
            items.append(stripe)

        # A committed stripe lost to an sdram reset keeps its batches, which may have gone out before
        # the reset, and must still close with cause 13 whatever frame index the record gives
        lost = {close.stripe for model in models for close in model.closes if close.cause == CAUSE_SDRAM_RESET}
        required = {number: CAUSE_SDRAM_RESET for number in lost}
        required.update(self.required)
        committed_numbers = {number for number, _ in self.model.committed}
        items += [close for model in models for close in model.closes
                  if close.cause != CAUSE_SDRAM_RESET or close.stripe not in committed_numbers]

        # Such a stripe's words may have been lost in the stripe FIFO, so it is neither surely written
        # nor surely read
        read = [image for number, image in self.model.committed if number not in lost]
        return dict(
            name=self.name, items=items,
            registers=[(check.tag, check.address, check.name, check.expect) for check in self.registers],
            allowed=self.allowed, resync_allowed=self.resync_allowed, counters_reset=self.counters_reset,
            required=required,
            committed_bytes=sum(len(image) for image in read),
            descriptor_bytes=sum(struct.unpack_from("<I", image, 16)[0] for image in read),
            sent_bytes=self.sent_since_reset, loopback=loopback, plant=plant, ingress_frames=self.frames,
            cut_stripes=self.cut_stripes, board_resets=len(self.earlier_models),
            closes=self.distinct_closes(), close_copies=self.close_copies, rate=self.rate,
            images={number: build_stripe_image(stripe) for number, stripe in self.stripes.items()})

    def timeout_us(self):
        return 400 + self.sent_bytes / 40 + 2 * self.extra_us


# Stripes

def renumber(stripe, number):
    return Stripe(number, stripe.columns, list(stripe.selected))


def mixed_stripe(number, rng, rows, stride, oversize=False):
    """Direct, dictionary, empty and all-null columns, with every third row group skipped."""
    words = [text(rng, rng.randrange(1, 9)) for _ in range(30)]
    columns = [
        (1, encode_string_column(with_nulls(rng, [text(rng, rng.randrange(24)) for _ in range(rows)], 0.1),
                                 stride, encoding="direct")),
        (2, encode_string_column(with_nulls(rng, [rng.choice(words) for _ in range(rows)], 0.2), stride,
                                 encoding="dictionary")),
        (3, encode_string_column([rng.choice([b"", b"q", None]) for _ in range(rows)], stride,
                                 encoding="direct")),
        (4, encode_string_column([None] * rows, stride, encoding="direct")),
    ]
    if oversize:
        # 17 entries of about 1 KiB put the dictionary just over 16 KiB
        keys = [bytes([65 + index]) * (964 + index) for index in range(17)]
        values = keys + [rng.choice(keys) if rng.random() < 0.9 else None for _ in range(rows - len(keys))]
        columns.append((5, encode_string_column(values, stride, encoding="dictionary")))
    groups = len(columns[0][1].row_groups)
    selected = [group % 3 != 1 for group in range(groups)]
    return Stripe(number, columns, selected)


@functools.lru_cache(maxsize=None)
def standard_named():
    return {name: stripe for (name, _, _), stripe in zip(standard_cases(), standard_stripes())}


def standard_stripe(name, number):
    return renumber(standard_named()[name], number)


def malformed_stripe(number, name):
    for case_name, column, _, _, _, _ in malformed_cases():
        if case_name == name:
            return Stripe(number, [(7, column)])
    raise KeyError(name)


# Scenarios

def ci(scenario):
    rng = scenario.rng
    scenario.plusargs.update(ingress_ppm=180, ingress_wander_ppm=60, ingress_wander_us=150, osc_ppm=-40,
                             return_ppm=-150, return_wander_ppm=40, return_wander_us=90, ingress_slip=1,
                             credit_window=16)
    scenario.send_stripe(mixed_stripe(0xFFE, rng, 240, 40))
    scenario.send_stripe(standard_stripe("tail_split_5777", 0xFFF))
    scenario.send_stripe(mixed_stripe(0x1000, rng, 300, 50), flip=(1, 4 * 32 + 77))

    # Egress A reset while a stripe is going out, then a register read at once
    scenario.send_stripe(mixed_stripe(0x1001, rng, 400, 80))
    scenario.wait_sender()
    scenario.wait_frames(LINK_A, 3)
    scenario.egress_reset(LINK_A)
    scenario.read("ID", ("equal", ID_VALUE), wait=False)

    # Clock stop in the middle of a stripe, then a credit stall with a lost credit
    scenario.send_stripe(mixed_stripe(0x1002, rng, 500, 60), stop_after=1)
    scenario.send_stripe(mixed_stripe(0x1003, rng, 360, 60, oversize=True))
    scenario.wait_sender()
    scenario.wait_frames(LINK_B, 4)
    scenario.drop_credit(LINK_A)
    scenario.stall(LINK_B, 30)
    scenario.dump()


def smoke(scenario):
    """Two small stripes and the final reads, the quickest run that decodes anything."""
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0x100, rng, 240, 40))
    scenario.send_stripe(standard_stripe("tail_split_5777", 0x101))
    scenario.dump(lanes=False)


def startup(scenario):
    """Power-up, register reads, a board reset and the reads after it, with no stripe. The four-state
    run on the netlist uses it because Icarus is slow on the whole design."""
    scenario.plusargs.update(drain_us=5)
    scenario.node.append((NODE_WAIT_SYNC, LINK_A))
    scenario.read("ID", ("equal", ID_VALUE))
    scenario.write("SCRATCH", 0x0F1E2D3C)
    scenario.read("SCRATCH", ("equal", 0x0F1E2D3C))
    scenario.board_reset(2000)
    scenario.node.append((NODE_WAIT_SYNC, LINK_A))
    scenario.read("ID", ("equal", ID_VALUE))
    scenario.read("STATUS_INTERVAL", ("equal", 1500))


def early_sdram(scenario):
    """SDRAM read data at the early corner of the assumed board figures."""
    rng = scenario.rng
    scenario.plusargs.update(sdram_read_delay_ns=6.5)
    scenario.send_stripe(mixed_stripe(0x180, rng, 1200, 200, oversize=True))
    scenario.send_stripe(mixed_stripe(0x181, rng, 600, 100))
    scenario.dump()


def loopback(scenario):
    """The CI stripes and credit events, without register traffic, against the loopback stand-in."""
    rng = scenario.rng
    scenario.plusargs.update(ingress_ppm=250, ingress_wander_ppm=50, ingress_wander_us=60, osc_ppm=-90,
                             return_ppm=-200, return_wander_ppm=50, return_wander_us=70, ingress_slip=3,
                             ingress_skew_bits=4, ingress_skew_mask="24", credit_window=16,
                             loop_ready_period_us=25, loop_ready_low_us=2)
    scenario.send_stripe(mixed_stripe(0xFFE, rng, 240, 40))
    scenario.send_stripe(mixed_stripe(0xFFF, rng, 300, 50), flip=(1, 4 * 32 + 77), last_token=True)
    scenario.send_stripe(mixed_stripe(0x1000, rng, 500, 60), stop_after=1)
    scenario.send_stripe(mixed_stripe(0x1001, rng, 360, 60, oversize=True), last_token=True)
    scenario.clock_stop(4000)
    scenario.send_stripe(mixed_stripe(0x1002, rng, 200, 50))
    scenario.wait_frames(LINK_B, 4)
    scenario.drop_credit(LINK_A)
    scenario.stall(LINK_B, 30)
    scenario.node.append((NODE_STALL, LINK_A))
    scenario.node.append((NODE_WAIT_BLOCKED, LINK_A))
    scenario.node.append((NODE_WAIT_TIME, 3000))
    scenario.drop_credit(LINK_A)
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_WAIT_TIME, 5000))


def standard(scenario):
    scenario.plusargs.update(ingress_ppm=120, ingress_wander_ppm=80, ingress_wander_us=400, osc_ppm=35,
                             return_ppm=-90, credit_window=64)
    for stripe in standard_stripes():
        scenario.send_stripe(stripe)
    scenario.dump()


def turnaround(scenario):
    """One-frame stripes at the minimum turnaround, and one sent inside it with no buffer free."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16)
    number = 0x200
    scenario.send_stripe(mixed_stripe(number, rng, 200, 50))

    # Both buffers free, then a heavy stripe held by a credit stall and two one-frame stripes
    for violate in (False, True):
        scenario.settle()
        scenario.wait_sender()
        scenario.node.append((NODE_STALL, LINK_A))
        scenario.node.append((NODE_STALL, LINK_B))
        scenario.send_stripe(short_strings_stripe(number + 1, rng, 30000, 5000))
        scenario.send_stripe(one_frame_stripe(number + 2, rng), last_token=True)
        scenario.wait_sender()
        scenario.send_stripe(one_frame_stripe(number + 3, rng), violate=violate)
        scenario.node.append((NODE_WAIT_TIME, 40000))
        scenario.node.append((NODE_RESUME, LINK_A))
        scenario.node.append((NODE_RESUME, LINK_B))
        scenario.extra_us += 400
        number += 3
    scenario.send_stripe(mixed_stripe(number + 1, rng, 200, 50))
    scenario.dump()


def short_strings_stripe(number, rng, rows, stride):
    values = [text(rng, rng.randrange(1, 3)) for _ in range(rows)]
    return Stripe(number, [(1, encode_string_column(values, stride, encoding="direct"))])


def frame_count(stripe):
    return len(stripe_frames(build_stripe_image(stripe), stripe.number))


def dictionary_abort_stripe(number, rng):
    """Five row groups, 0, 2 and 4 selected. Column 0 has a code past its dictionary at the first row,
    so its lane fails at once, while the lanes of column 1 load a dictionary of about 16,000 bytes
    whose LENGTH stream holds a PATCHED_BASE run and so fetch its patch list."""
    rows, stride = 1000, 200

    # Column 0: the top key is taken out of the dictionary after encoding
    keys = sorted({text(rng, rng.randrange(2, 7)) for _ in range(8)})
    values = [b"~~"] + [rng.choice(keys) for _ in range(rows - 1)]
    bad = encode_string_column(values, stride, encoding="dictionary")
    lengths = IntWriterV2(False, "auto", True)
    for key in keys:
        lengths.write(len(key))
    bad.length = lengths.getvalue()
    bad.dictionary_data = b"".join(keys)
    bad.dictionary_size = len(keys)

    # Column 1: short entries with a long one every 25th
    entries, total = [], 0
    while total < 15800:
        index = len(entries)
        length = rng.randrange(300, 700) if index % 25 == 7 else rng.randrange(6, 14)
        entries.append(b"%04d" % index + b"k" * (length - 4))
        total += length
    values = entries + [rng.choice(entries) for _ in range(rows - len(entries))]
    rng.shuffle(values)
    loaded = encode_string_column(values, stride, encoding="dictionary", int_mode="patched_base")
    if PATCHED_BASE not in loaded.run_kinds["LENGTH"] or len(loaded.dictionary_data) > 16384:
        raise RuntimeError(f"stripe {number:#x}: column 1 has no PATCHED_BASE length run or is oversize")

    stripe = Stripe(number, [(1, bad), (2, loaded)], [group % 2 == 0 for group in range(rows // stride)])
    if expected_outcome(stripe).failures[:1] != [(CAUSE_BAD_CODE, 0, 0)]:
        raise RuntimeError(f"stripe {number:#x} does not fail with cause 4 in column 0, row group 0")
    return stripe


def one_frame_stripe(number, rng):
    values = with_nulls(rng, [text(rng, rng.randrange(6)) for _ in range(20)], 0.2)
    return Stripe(number, [(1, encode_string_column(values, 10, encoding="direct"))])


def clock_stops(scenario):
    rng = scenario.rng
    scenario.plusargs.update(ingress_ppm=-220, osc_ppm=60)
    scenario.send_stripe(mixed_stripe(0x300, rng, 600, 100))
    scenario.clock_stop(3000)
    scenario.send_stripe(mixed_stripe(0x301, rng, 300, 100))
    scenario.send_stripe(mixed_stripe(0x302, rng, 3000, 500), stop_after=6, stop_ns=10000)
    scenario.send_stripe(mixed_stripe(0x303, rng, 300, 100))
    scenario.clock_stop(20000)
    scenario.send_stripe(one_frame_stripe(0x304, rng))
    scenario.dump()


def credits(scenario):
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, return_ppm=300, return_wander_ppm=100, return_wander_us=50)
    scenario.send_stripe(mixed_stripe(0x400, rng, 2000, 250))
    scenario.wait_sender()
    for link in (LINK_A, LINK_B):
        scenario.node.append((NODE_STALL, link))
        scenario.node.append((NODE_WAIT_BLOCKED, link))
        scenario.node.append((NODE_WAIT_TIME, 45000))
        scenario.drop_credit(link)
        scenario.node.append((NODE_RESUME, link))
        scenario.extra_us += 70
    scenario.send_stripe(mixed_stripe(0x401, rng, 2000, 250, oversize=True))
    scenario.node.append((NODE_WINDOW, 17))
    scenario.wait_sender()
    scenario.node.append((NODE_CLOCK_STOP, 30000))
    scenario.extra_us += 40
    scenario.send_stripe(mixed_stripe(0x402, rng, 800, 200))
    scenario.dump()


def resets(scenario):
    """Egress B reset by register and a query-node reset of link A, both in mid-traffic."""
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0x500, rng, 1500, 300))
    scenario.wait_sender()
    scenario.wait_frames(LINK_B, 2)
    scenario.egress_reset(LINK_B)
    scenario.read("ID", ("equal", ID_VALUE), wait=False)
    scenario.send_stripe(mixed_stripe(0x501, rng, 1200, 300))
    scenario.wait_sender()
    scenario.wait_frames(LINK_A, 3)
    scenario.query_reset(LINK_A)
    scenario.send_stripe(mixed_stripe(0x502, rng, 300, 100))

    # A stripe sent once both links are back must decode in full
    scenario.node.append((NODE_WAIT_TIME, 60000))
    scenario.extra_us += 60
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0x503, rng, 300, 100))
    scenario.dump()


def ingress_reset(scenario):
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0x580, rng, 600, 100))
    scenario.send_stripe(mixed_stripe(0x581, rng, 3000, 500), frames_sent=4)
    scenario.ingress.append((SEND_IDLE, 32))
    scenario.ingress_reset()
    scenario.read("ID", ("equal", ID_VALUE), wait=False)
    scenario.send_stripe(mixed_stripe(0x582, rng, 300, 100))
    scenario.dump()


def domain_reset(scenario, bit, cause, counters_reset=False):
    rng = scenario.rng
    first = 0x600 if cause == 13 else 0x680
    numbers = [scenario.send_stripe(mixed_stripe(first, rng, 2500, 500))]
    numbers.append(scenario.send_stripe(mixed_stripe(first + 1, rng, 2500, 500)))
    scenario.wait_sender()
    scenario.wait_frames(LINK_A, 6)
    if bit == RESET_SDRAM:
        scenario.node.append((NODE_LAPSE, 1))
    scenario.write("DOMAIN_RESET", bit)

    # A command that reaches the core while it is in reset gets no response, and a core reset
    # resynchronises both links
    if bit == RESET_CORE:
        scenario.read("ID", ("optional", ID_VALUE), wait=False)
        scenario.resync_allowed = True
    else:
        scenario.read("ID", ("equal", ID_VALUE), wait=False)
    scenario.node.append((NODE_WAIT_TIME, 200000 if bit == RESET_SDRAM else 20000))
    if bit == RESET_SDRAM:
        scenario.node.append((NODE_LAPSE, 0))
    for number in numbers:
        scenario.allowed[number] = {cause}
    scenario.counters_reset = counters_reset
    scenario.pause(250000 if bit == RESET_SDRAM else 30000)
    scenario.send_stripe(mixed_stripe(first + 2, rng, 600, 100))
    scenario.dump()


def sdram_reset(scenario):
    domain_reset(scenario, RESET_SDRAM, 13)


def core_reset(scenario):
    domain_reset(scenario, RESET_CORE, 14, counters_reset=True)


def ingress_faults(scenario):
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0x700, rng, 300, 100))
    scenario.send_stripe(mixed_stripe(0x701, rng, 600, 100), drop=(0,))
    scenario.send_stripe(mixed_stripe(0x702, rng, 600, 100), swap=(1, 2))
    scenario.send_stripe(mixed_stripe(0x704, rng, 300, 100))
    scenario.send_stripe(mixed_stripe(0x705, rng, 600, 100), flip=(1, 32 + 20))
    scenario.send_stripe(mixed_stripe(0x706, rng, 300, 100))
    scenario.send_stripe(mixed_stripe(0x718, rng, 300, 100))
    scenario.dump()


def lane_faults(scenario):
    rng = scenario.rng
    number = 0x800
    for name in ("patch_width_over_64", "length_run_truncated", "length_over_2_31", "code_over_dictionary",
                 "length_offset_past_end", "dictionary_lengths_short_of_data"):
        scenario.send_stripe(mixed_stripe(number, rng, 200, 50))
        scenario.send_stripe(malformed_stripe(number + 1, name))
        number += 2
    scenario.send_stripe(standard_stripe("present_discard_129_7", number))
    scenario.dump()


def drift(scenario):
    rng = scenario.rng
    scenario.plusargs.update(ingress_ppm=-300, ingress_wander_ppm=150, ingress_wander_us=40, osc_ppm=250,
                             osc_wander_ppm=50, osc_wander_us=300, return_ppm=300, return_wander_ppm=120,
                             return_wander_us=30, ingress_slip=2, ingress_skew_bits=4, ingress_skew_mask="81")
    scenario.send_stripe(standard_stripe("tail_split_direct", 0x900))
    scenario.send_stripe(standard_stripe("tail_split_present", 0x901))
    scenario.send_stripe(standard_stripe("all_null_dictionary", 0x902))
    scenario.send_stripe(mixed_stripe(0x903, rng, 3000, 300))
    scenario.dump()


def board_reset_credits(scenario):
    """Credits repeated every 2 us across a board reset that cuts a stripe. The query node is not
    reset and keeps its pace, and reads ID as soon as link A syncs again."""
    rng = scenario.rng
    scenario.plusargs.update(credit_repeat_ns=2000)
    scenario.send_stripe(mixed_stripe(0xA00, rng, 600, 100))
    scenario.settle()
    scenario.node.append((NODE_WAIT_QUIET, 5000))
    scenario.sender_waits_for_node()
    scenario.wait_sender()
    scenario.send_stripe(mixed_stripe(0xA01, rng, 2500, 250), cut=True)
    scenario.node.append((NODE_WAIT_TIME, 8000))
    scenario.board_reset(2000)

    scenario.node.append((NODE_WAIT_SYNC, LINK_A))
    scenario.read("ID", ("equal", ID_VALUE))
    scenario.write("SCRATCH", 0x5A5A0001)
    scenario.read("SCRATCH", ("equal", 0x5A5A0001))
    scenario.send_stripe(mixed_stripe(0xA02, rng, 600, 100))
    scenario.send_stripe(mixed_stripe(0xA03, rng, 300, 100))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_LAPSE, 0))
    scenario.dump()


def board_reset_sdram(scenario):
    """A board reset 6.5 us after the ACTIVE that follows a refresh, while a stripe is written, so
    a row is open when the reset comes."""
    rng = scenario.rng
    scenario.plusargs.update(board_reset_row_age_ns=6000)
    scenario.wait_sender()
    scenario.send_stripe(mixed_stripe(0xB00, rng, 2500, 250), cut=True)

    # The second refresh falls in steady writing, so its ACTIVE comes right after it
    scenario.node.append((NODE_WAIT_REFRESH, 0))
    scenario.node.append((NODE_WAIT_REFRESH, 0))
    scenario.node.append((NODE_WAIT_TIME, 6500))
    scenario.board_reset(3000)

    scenario.send_stripe(mixed_stripe(0xB01, rng, 600, 100))
    scenario.send_stripe(mixed_stripe(0xB02, rng, 300, 100))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_LAPSE, 0))
    scenario.dump()


def board_reset_long_row(scenario):
    """reset_n held low for 150 us from 6.5 us after the ACTIVE that follows a refresh, while a stripe is
    written. The row open at the reset must close within tRAS maximum."""
    rng = scenario.rng
    scenario.plusargs.update(board_reset_row_age_ns=6000)
    scenario.wait_sender()
    scenario.send_stripe(mixed_stripe(0xE00, rng, 2500, 250), cut=True)
    scenario.node.append((NODE_WAIT_REFRESH, 0))
    scenario.node.append((NODE_WAIT_REFRESH, 0))
    scenario.node.append((NODE_WAIT_TIME, 6500))
    scenario.board_reset(150000)

    scenario.send_stripe(mixed_stripe(0xE01, rng, 600, 100))
    scenario.send_stripe(mixed_stripe(0xE02, rng, 300, 100))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_LAPSE, 0))
    scenario.dump()


def board_reset_after_write(scenario):
    """reset_n low for 3 us from the SDRAM clock edge that takes a WRITE of a stripe being written, so
    the WRITE is still on the pins when the reset comes."""
    rng = scenario.rng
    scenario.wait_sender()
    scenario.send_stripe(mixed_stripe(0xE80, rng, 2500, 250), cut=True)
    scenario.node.append((NODE_WAIT_TIME, 10000))
    scenario.node.append((NODE_WAIT_WRITE, 0))
    scenario.board_reset(3000)

    scenario.send_stripe(mixed_stripe(0xE81, rng, 600, 100))
    scenario.send_stripe(mixed_stripe(0xE82, rng, 300, 100))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_LAPSE, 0))
    scenario.dump()


def egress_reset_burst(scenario):
    """Three egress B resets before the first credit of the new epoch, with a stripe open on B."""
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0xC00, rng, 300, 100))
    scenario.send_stripe(mixed_stripe(0xC01, rng, 2500, 250))
    scenario.wait_sender()
    scenario.wait_frames(LINK_B, 2)
    scenario.node.append((NODE_STALL, LINK_B))
    scenario.node.append((NODE_WAIT_BLOCKED, LINK_B))
    scenario.egress_reset(LINK_B)
    for _ in range(2):
        scenario.node.append((NODE_WAIT_SYNC, LINK_B))
        scenario.egress_reset(LINK_B)
    scenario.node.append((NODE_WAIT_SYNC, LINK_B))
    scenario.node.append((NODE_WAIT_TIME, 5000))
    scenario.node.append((NODE_RESUME, LINK_B))
    scenario.extra_us += 100

    scenario.node.append((NODE_WAIT_TIME, 60000))
    scenario.extra_us += 60
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0xC02, rng, 300, 100))
    scenario.dump()


def ingress_stop_status(scenario):
    """STATUS and led[1] while the ingress clock is stopped for 10 us."""
    rng = scenario.rng
    scenario.plusargs.update(check_stop_led=1)
    scenario.send_stripe(mixed_stripe(0xD00, rng, 300, 100))
    scenario.wait_sender()
    scenario.clock_stop(10000)

    # The stop begins at most 2 us after the flag, so this read lands 5 to 7 us into it
    scenario.node.append((NODE_WAIT_TIME, 7000))
    scenario.read("STATUS", ("mask", 0x6, 0x0))
    scenario.send_stripe(mixed_stripe(0xD01, rng, 300, 100))
    scenario.dump()


def sdram_begun(scenario):
    """An sdram reset while the sender holds between frames of a begun stripe, first right after
    start-up with one frame sent, then with all but the last frame sent."""
    rng = scenario.rng
    scenario.plusargs.update(closed_wait_us=300)
    scenario.send_stripe(mixed_stripe(0xA00, rng, 600, 100), frames_sent=1)
    scenario.ingress.append((SEND_IDLE, 240))
    scenario.sdram_reset()
    scenario.send_stripe(one_frame_stripe(0xA01, rng))
    scenario.settle()

    stripe = mixed_stripe(0xA02, rng, 600, 100)
    scenario.send_stripe(stripe, frames_sent=frame_count(stripe) - 1)
    scenario.ingress.append((SEND_IDLE, 240))
    scenario.sdram_reset()
    scenario.send_stripe(mixed_stripe(0xA03, rng, 300, 100))
    scenario.dump()


def sdram_waiting(scenario):
    """An sdram reset while a stripe decodes and the next one has arrived whole, first as soon as its
    last frame has left the sender and then 20 us later. Both links are stalled, so the decoding
    stripe cannot finish before the reset."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, closed_wait_us=300)
    number = 0xA80
    scenario.send_stripe(mixed_stripe(number, rng, 300, 100))
    for delay_ns in (0, 20000):
        scenario.settle()
        scenario.wait_sender()
        scenario.node.append((NODE_STALL, LINK_A))
        scenario.node.append((NODE_STALL, LINK_B))
        scenario.send_stripe(mixed_stripe(number + 1, rng, 2500, 500))
        scenario.send_stripe(mixed_stripe(number + 2, rng, 600, 100))
        scenario.sdram_reset(delay_ns)
        scenario.node.append((NODE_RESUME, LINK_A))
        scenario.node.append((NODE_RESUME, LINK_B))
        scenario.send_stripe(mixed_stripe(number + 3, rng, 300, 100))
        number += 3
    scenario.dump()


def ingress_resume(scenario):
    """An ingress register reset between frames of a stripe of nine or more frames, after which the
    sender sends the rest of that stripe once ready is high again, as its rules allow. Once with one
    frame sent before the reset and once with all but three."""
    rng = scenario.rng
    scenario.send_stripe(mixed_stripe(0xB00, rng, 300, 100))
    number = 0xB01
    for early in (True, False):
        stripe = mixed_stripe(number, rng, 900, 150)
        frames = frame_count(stripe)
        if frames < 9:
            raise RuntimeError(f"stripe {number:#x} has only {frames} frames")
        sent = 1 if early else frames - 3
        scenario.send_stripe(stripe, frames_sent=sent)
        scenario.ingress.append((SEND_IDLE, 240))
        scenario.ingress_reset()
        scenario.send_stripe(stripe, resume_from=sent)
        number += 1
    scenario.send_stripe(mixed_stripe(number, rng, 300, 100))
    scenario.dump()


def abort_in_load(scenario):
    """Stripes whose lanes are aborted while they load a dictionary with a patch-list fetch, each
    followed by a clean stripe."""
    rng = scenario.rng
    number = 0xC00
    for _ in range(3):
        scenario.send_stripe(dictionary_abort_stripe(number, rng))
        scenario.send_stripe(mixed_stripe(number + 1, rng, 300, 100))
        number += 2
    scenario.dump()


# Stripe close copies across link and core resets

def empty_stripe(number, rng):
    """No row group selected, so the stripe close is all the stripe sends."""
    values = [text(rng, rng.randrange(1, 6)) for _ in range(40)]
    return Stripe(number, [(1, encode_string_column(values, 10, encoding="direct"))], [False] * 4)


FILLER_TAG = 0

# A link reset of a link that has been idle for up to 20 us is followed by its 2.6 us reset and about
# 10.7 us of idle words before the first sync frame, which the 21 us status check does not allow for
STATUS_LIMIT_ACROSS_RESET_NS = 36000


def block_link_a(scenario, queued):
    """Stall link A once every stripe so far has closed and both links are quiet, so its credit stands
    exactly one window ahead, and spend that window on register responses, which go to link A while it
    is synced. The next two responses fill its staging slots and the rest wait in its frame FIFO."""
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_WAIT_QUIET, 5000))
    scenario.node.append((NODE_STALL, LINK_A))
    for _ in range(16):
        scenario.read("ID", ("equal", ID_VALUE), wait=False)
    scenario.node.append((NODE_WAIT_BLOCKED, LINK_A))

    # A link reset loses the queued responses, and there are more of them than tags, so they share a
    # tag that no checked read uses. The query node holds 64 commands at most.
    scenario.close_copies["filler_read"] = (FILLER_TAG, REGISTERS["ID"], ID_VALUE)
    for first in range(0, queued, 32):
        for _ in range(min(32, queued - first)):
            scenario.node.append((NODE_READ, FILLER_TAG << 16 | REGISTERS["ID"]))
        scenario.node.append((NODE_WAIT_TIME, 12000))
    scenario.extra_us += 20 + queued * 0.4


def close_copy_in_merge(scenario):
    """Link A is reset while the close copy of a stripe with no selected row group waits at its frame
    FIFO. Three turns queue 129, 130 and 131 responses ahead of it. The FIFO takes a header only with
    room for 131 words and a response is 3 words, so 128 responses in the FIFO leave the copy waiting
    in the merge path, one fewer lets it into the FIFO, and one more keeps it in the record writer."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, status_limit_ns=STATUS_LIMIT_ACROSS_RESET_NS)
    scenario.resync_allowed = True
    scenario.close_copies["merge_path_hits"] = 1
    number = 0xE00
    scenario.send_stripe(mixed_stripe(number, rng, 300, 100))
    for queued in (129, 130, 131):
        number += 1
        block_link_a(scenario, queued)
        scenario.sender_waits_for_node()
        scenario.send_stripe(empty_stripe(number, rng))
        scenario.wait_sender()
        scenario.node.append((NODE_WAIT_TIME, 30000))
        scenario.egress_reset(LINK_A)
        scenario.node.append((NODE_WAIT_SYNC, LINK_A))
        scenario.node.append((NODE_RESUME, LINK_A))
        scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
        scenario.extra_us += 100

    # A stripe after the last resynchronisation decodes in full
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(number + 1, rng, 300, 100))
    scenario.dump()


def close_copy_core_reset(scenario):
    """A stripe close frame waits in a staging slot of link A across a core reset. A stripe taken after
    the reset then closes, its copy waits in the frame FIFO of link A behind its batch closes, link A
    is given one credit, which sends the old frame, and link A is reset."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, status_limit_ns=STATUS_LIMIT_ACROSS_RESET_NS)
    scenario.resync_allowed = True
    scenario.counters_reset = True
    scenario.close_copies["reset_rule_stripes"] = 1
    scenario.send_stripe(mixed_stripe(0xE80, rng, 300, 100))

    # Old close frame in a staging slot of the blocked link
    block_link_a(scenario, 0)
    scenario.sender_waits_for_node()
    stale = scenario.send_stripe(empty_stripe(0xE81, rng))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_WAIT_TIME, 5000))

    # A core reset keeps no record of that copy, so it may never come on link A
    scenario.write("DOMAIN_RESET", RESET_CORE)
    scenario.read("ID", ("optional", ID_VALUE), wait=False)
    scenario.close_copies["copy_may_be_lost"] = [stale]
    scenario.node.append((NODE_WAIT_TIME, 30000))

    # Newer close copy behind two batch closes in the FIFO of link A, which has no credit yet
    scenario.sender_waits_for_node()
    scenario.send_stripe(one_frame_stripe(0xE82, rng))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_WAIT_TIME, 5000))

    # A window of one frame sends the old frame, and perhaps one more before the stall
    scenario.node.append((NODE_WINDOW, 1))
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.wait_frames(LINK_A, 1)
    scenario.node.append((NODE_STALL, LINK_A))
    scenario.node.append((NODE_WAIT_TIME, 3000))
    scenario.egress_reset(LINK_A)
    scenario.node.append((NODE_WAIT_SYNC, LINK_A))
    scenario.node.append((NODE_WINDOW, 16))
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.extra_us += 150

    scenario.node.append((NODE_WAIT_TIME, 60000))
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0xE83, rng, 300, 100))
    scenario.dump()


def long_strings_stripe(number, rng):
    """One row group of 48 strings of 80 bytes, so most of its data frames are full."""
    values = [text(rng, 80) for _ in range(48)]
    return Stripe(number, [(1, encode_string_column(values, 48, encoding="direct"))])


def resync_close_copy(scenario):
    """A resynchronise command for link A while link A sends a data frame of a decoded stripe whose close
    record waits in the assembler behind the close copy of an empty stripe on link B. Link B has been
    reset with its credits stalled, so that copy goes out only when the query node credits link B, right
    after the command. The close record is then taken while link A finishes its frame, before the sync.
    A second command comes while link A is stalled and idle with a released stripe's copy in its FIFO."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, status_limit_ns=STATUS_LIMIT_ACROSS_RESET_NS)
    scenario.resync_allowed = True
    scenario.close_copies["resync_window_closes"] = 1
    scenario.close_copies["reset_rule_stripes"] = 1
    scenario.send_stripe(mixed_stripe(0xE90, rng, 300, 100))

    # Both links hold what they are given
    block_link_a(scenario, 0)
    scenario.node.append((NODE_STALL, LINK_B))
    scenario.egress_reset(LINK_B)
    scenario.node.append((NODE_WAIT_SYNC, LINK_B))
    scenario.sender_waits_for_node()
    scenario.send_stripe(empty_stripe(0xE91, rng))
    scenario.send_stripe(long_strings_stripe(0xE92, rng))
    scenario.wait_sender()
    scenario.node.append((NODE_WAIT_TIME, 60000))

    # Two frames more on link A, the empty stripe's copy and the validity frame, so that a full data
    # frame waits in front
    scenario.node.append((NODE_WINDOW, 2))
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.node.append((NODE_WAIT_TIME, 400))
    scenario.node.append((NODE_STALL, LINK_A))
    scenario.node.append((NODE_WAIT_TIME, 10000))
    scenario.node.append((NODE_WINDOW, 16))

    # Credit for link A, the command, then credit for link B, each in its own return frame
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.node.append((NODE_WAIT_TIME, 400))
    scenario.query_reset(LINK_A)
    scenario.node.append((NODE_WAIT_TIME, 400))
    scenario.node.append((NODE_RESUME, LINK_B))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.extra_us += 100

    # A stripe taken after the resynchronisation decodes in full
    scenario.node.append((NODE_WAIT_TIME, 20000))
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0xE93, rng, 300, 100))

    # A released stripe's copy queued on the idle link A when it takes the command
    block_link_a(scenario, 0)
    scenario.sender_waits_for_node()
    scenario.send_stripe(empty_stripe(0xE94, rng))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.node.append((NODE_WAIT_TIME, 5000))
    scenario.query_reset(LINK_A)
    scenario.node.append((NODE_WAIT_TIME, 5000))
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.extra_us += 30

    scenario.node.append((NODE_WAIT_TIME, 20000))
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0xE95, rng, 300, 100))
    scenario.dump()


def reset_held_frames(scenario):
    """Egress B reset by register while both links are blocked in the middle of a stripe, so that data
    frames of the held stripe wait behind the full frame FIFO of link A and in the lane output buffers.
    Link B is credited once it has synced, and link A 20 us later."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=16, status_limit_ns=STATUS_LIMIT_ACROSS_RESET_NS)
    scenario.close_copies["reset_held_stripes"] = 1
    scenario.close_copies["reset_held_frames"] = 1
    scenario.send_stripe(mixed_stripe(0xD00, rng, 2500, 250))
    scenario.wait_sender()
    scenario.wait_frames(LINK_A, 2)
    for link in (LINK_A, LINK_B):
        scenario.node.append((NODE_STALL, link))
    for link in (LINK_A, LINK_B):
        scenario.node.append((NODE_WAIT_BLOCKED, link))
    scenario.egress_reset(LINK_B)
    scenario.node.append((NODE_WAIT_SYNC, LINK_B))
    scenario.node.append((NODE_RESUME, LINK_B))
    scenario.node.append((NODE_WAIT_TIME, 20000))
    scenario.node.append((NODE_RESUME, LINK_A))
    scenario.extra_us += 60

    # A stripe sent once both links are back decodes in full
    scenario.node.append((NODE_WAIT_TIME, 60000))
    scenario.extra_us += 60
    scenario.sender_waits_for_node()
    scenario.send_stripe(mixed_stripe(0xD01, rng, 300, 100))
    scenario.dump()


def ingress_drop_fence(scenario):
    """Ingress counters cleared after start-up, then a stripe whose clock stops for 0.92 us eight words
    into its frame 1, just after frame 0 has passed its CRC, and a clean stripe, after which INGRESS_DROPPED
    must read 1. Three more stripes are cut 4, 6 and 10 words into frame 1, so that a cut still lands
    between the CRC and the commit of frame 0 if the ingress pipeline changes. Each cut stripe must close
    once with cause 10 and count once."""
    rng = scenario.rng
    scenario.node.append((NODE_WAIT_SYNC, LINK_A))
    for name in ("INGRESS_CRC_ERRORS", "INGRESS_DROPPED", "INGRESS_LOST_STRIPES", "INGRESS_CLOCK_LOSSES"):
        scenario.write(name, 0)
        scenario.read(name, ("equal", 0))
    scenario.sender_waits_for_node()

    def cut_stripe(number, words):
        scenario.send_stripe(mixed_stripe(number, rng, 1200, 200), stop_after=0, stop_ns=920, stop_words=words)
        scenario.required[number] = CAUSE_CLOCK_LOSS

    cut_stripe(0xF00, 8)
    scenario.send_stripe(mixed_stripe(0xF01, rng, 300, 100))
    scenario.node.append((NODE_WAIT_CLOSED, scenario.distinct_closes()))
    scenario.read("INGRESS_DROPPED", ("equal", 1))
    scenario.sender_waits_for_node()

    for number, words in ((0xF02, 4), (0xF03, 6), (0xF04, 10)):
        cut_stripe(number, words)
    scenario.send_stripe(mixed_stripe(0xF05, rng, 300, 100))
    scenario.dump()


def start_random(scenario):
    """Power-up with reset_n low for 2 us and the ingress clock running from 1 us, then three stripes
    from a number drawn from the seed. Nothing may close before the first of them."""
    rng = scenario.rng
    scenario.plusargs.update(reset_ns=2000, ingress_start_ns=1000)
    number = rng.randrange(1 << 31, (1 << 32) - 3)
    for offset in range(3):
        scenario.send_stripe(mixed_stripe(number + offset, rng, 300, 100))
    scenario.dump()


# Rate runs

RATE_STRIPES = 3
RATE_STRIDE = 10000
RATE_SAMPLE_ROWS = 20000
TRANSLATE = bytes(LETTERS[byte % len(LETTERS)] for byte in range(256))


def random_strings(rng, count, low, high):
    """count strings of low to high bytes, drawn in bulk because a 48 MiB stripe holds millions."""
    lengths = [rng.randint(low, high) for _ in range(count)]
    total = sum(lengths)
    pool = b"".join(rng.randbytes(min(1 << 24, total - start)) for start in range(0, total, 1 << 24))
    pool = pool.translate(TRANSLATE)
    strings, start = [], 0
    for length in lengths:
        strings.append(pool[start:start + length])
        start += length
    return strings


def dictionary_keys(rng, count, low, high):
    keys = set()
    while len(keys) < count:
        keys.update(random_strings(rng, count - len(keys), low, high))
    return sorted(keys)


def mixed_rate_columns(rng, rows):
    """Six DIRECT_V2 and three DICTIONARY_V2 columns, decoding to about 1.1 times their encoded size."""
    small = dictionary_keys(rng, 400, 4, 20)
    large = dictionary_keys(rng, 3000, 2, 8)
    columns = [
        random_strings(rng, rows, 0, 40),
        with_nulls(rng, random_strings(rng, rows, 1, 12), 0.05),
        random_strings(rng, rows, 60, 200),
        random_strings(rng, rows, 1, 2),
        with_nulls(rng, random_strings(rng, rows, 0, 600), 0.3),
        [b""] * rows,
        [rng.choice(small) for _ in range(rows)],
        with_nulls(rng, [rng.choice(large) for _ in range(rows)], 0.1),
        [small[row // 700 % len(small)] for row in range(rows)],
    ]
    encodings = ["direct"] * 6 + ["dictionary"] * 3
    return [(index + 1, encode_string_column(values, RATE_STRIDE, encoding=encoding))
            for index, (values, encoding) in enumerate(zip(columns, encodings))]


def dictionary_rate_columns(rng, rows):
    """The dense dictionary column: 4,096 entries of 1 to 3 bytes, codes drawn at random."""
    keys = dictionary_keys(rng, 4096, 1, 3)
    codes = rng.choices(range(len(keys)), k=rows)
    return [(1, encode_string_column([keys[code] for code in codes], RATE_STRIDE, encoding="dictionary"))]


def dense_rate_columns(rng, rows):
    """The worst DIRECT_V2 column of the rate table: random 1- and 2-byte strings."""
    return [(1, encode_string_column(random_strings(rng, rows, 1, 2), RATE_STRIDE, encoding="direct"))]


def stream_area(columns):
    return struct.unpack_from("<I", build_stripe_image(Stripe(0, columns)), 20)[0]


def rate_stripe(number, rng, columns_of, stripe_bytes):
    """A stripe whose stream area comes close to stripe_bytes. The row count is scaled from a
    sample and corrected until the full stripe lands within 3% under the size."""
    per_row = stream_area(columns_of(random.Random(rng.random()), RATE_SAMPLE_ROWS)) / RATE_SAMPLE_ROWS
    rows = int(stripe_bytes / per_row * 0.995)
    while True:
        columns = columns_of(rng, rows)
        area = stream_area(columns)
        if 0.97 * stripe_bytes <= area <= stripe_bytes:
            return Stripe(number, columns)
        rows = int(rows * stripe_bytes / area * 0.99)


def rate_run(scenario, columns_of):
    """Back-to-back stripes with the sender at full link rate and credits open wide. The first
    ingress word and the stripe closes give the rate."""
    rng = scenario.rng
    scenario.plusargs.update(credit_window=64)
    for index in range(RATE_STRIPES):
        scenario.send_stripe(rate_stripe(0xE00 + index, rng, columns_of, scenario.stripe_bytes))
    scenario.rate = True
    scenario.dump()


def rate_mixed(scenario):
    rate_run(scenario, mixed_rate_columns)


def rate_dictionary(scenario):
    rate_run(scenario, dictionary_rate_columns)


def rate_dense(scenario):
    rate_run(scenario, dense_rate_columns)


SCENARIOS = {
    "ci": ci,
    "smoke": smoke,
    "startup": startup,
    "early_sdram": early_sdram,
    "loopback": loopback,
    "standard": standard,
    "turnaround": turnaround,
    "clock_stops": clock_stops,
    "credits": credits,
    "resets": resets,
    "ingress_reset": ingress_reset,
    "sdram_reset": sdram_reset,
    "core_reset": core_reset,
    "ingress_faults": ingress_faults,
    "lane_faults": lane_faults,
    "drift": drift,
    "board_reset_credits": board_reset_credits,
    "board_reset_sdram": board_reset_sdram,
    "egress_reset_burst": egress_reset_burst,
    "reset_held_frames": reset_held_frames,
    "ingress_stop_status": ingress_stop_status,
    "sdram_begun": sdram_begun,
    "sdram_waiting": sdram_waiting,
    "ingress_resume": ingress_resume,
    "abort_in_load": abort_in_load,
    "close_copy_in_merge": close_copy_in_merge,
    "close_copy_core_reset": close_copy_core_reset,
    "resync_close_copy": resync_close_copy,
    "board_reset_long_row": board_reset_long_row,
    "board_reset_after_write": board_reset_after_write,
    "ingress_drop_fence": ingress_drop_fence,
    "start_random": start_random,
    "rate_mixed": rate_mixed,
    "rate_dictionary": rate_dictionary,
    "rate_dense": rate_dense,
}

# Loopback runs with a planted fault, and what the run must report
PLANTS = {
    "": None,
    "payload": "batch_content",
    "sequence": "sequence_gap",
    "sdram": "sdram_model",
    "silent": "watchdog",
    "status": "no frame for",
    "early_status": "status frame after only",
    "eye": "data changed",
    "ready": "ing_ready still high",
    "unknown": "is unknown",
}


# Files

def write_program(path, records, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        handle.writelines(f"{tag:02x}{value & 0xFFFFFFFF:08x}\n" for tag, value in records)


def egress_program(frames, sequence_plant=None, payload_plant=None):
    records = []
    sync = EgressFrame(TYPE_SYNC)
    for index, frame in enumerate([sync] + frames):
        if index - 1 == sequence_plant:
            continue
        if index - 1 == payload_plant:
            payload = bytearray(frame.payload)
            payload[len(payload) // 2] ^= 0x10
            frame = replace(frame, payload=bytes(payload))
        words = frame.words()
        records.append((SEND_START, len(words) - 1))
        records += [(SEND_WORD, word) for word in words[1:]]
    return records


def generate(name, out_dir, seed=1, plant="", stripe_bytes=48 << 20):
    scenario = Scenario(name, seed, stripe_bytes)
    SCENARIOS[name](scenario)
    scenario.ingress.append((PROGRAM_END, 0))
    scenario.node.append((PROGRAM_END, 0))
    loopback_run = name == "loopback"
    expected = scenario.expected(loopback=loopback_run, plant=plant)

    os.makedirs(out_dir, exist_ok=True)
    header = f"generated by {GENERATOR}, scenario {name}, seed {seed}"
    write_program(os.path.join(out_dir, "ingress.hex"), scenario.ingress, header)
    write_program(os.path.join(out_dir, "node.hex"), scenario.node, header)

    plusargs = dict(scenario.plusargs)
    plusargs.setdefault("timeout_us", int(scenario.timeout_us()))
    plusargs.setdefault("closed_wait_us", int(0.7 * plusargs["timeout_us"]))
    plusargs["sdram_dump_bytes"] = min(1 << 20, max((len(image) for image in expected["images"].values()), default=8) + 7 & ~7)
    if loopback_run:
        frames_a, frames_b = reference_egress(expected["items"], link_split="random", seed=seed)
        payload = next(index for index, frame in enumerate(frames_a) if frame.type == 1 and len(frame.payload) > 64)
        write_program(os.path.join(out_dir, "egress_a.hex"),
                      egress_program(frames_a, payload_plant=payload if plant == "payload" else None), header)
        write_program(os.path.join(out_dir, "egress_b.hex"),
                      egress_program(frames_b, sequence_plant=5 if plant == "sequence" else None), header)
        plusargs["loop_egress_a"] = os.path.join(out_dir, "egress_a.hex")
        plusargs["loop_egress_b"] = os.path.join(out_dir, "egress_b.hex")
        plusargs["loop_ingress"] = os.path.join(out_dir, "loop_ingress.txt")
        plusargs["ingress_bits"] = os.path.join(out_dir, "ingress_bits.txt")
        plusargs["return_bits"] = os.path.join(out_dir, "return_bits.txt")
        plusargs["egress_a_bits"] = os.path.join(out_dir, "egress_a_bits.txt")
        if plant:
            plusargs["loop_plant"] = plant
        if plant == "silent":
            plusargs["progress_us"] = 150
    for name_, file_name in (("ingress_program", "ingress.hex"), ("node_program", "node.hex"),
                             ("frames_a", "frames_a.txt"), ("frames_b", "frames_b.txt"),
                             ("ingress_log", "ingress.log"), ("node_log", "node.log"),
                             ("return_frames", "return_frames.txt"), ("sdram_dump", "sdram.txt"),
                             ("sdram_trace", "sdram_trace.txt"), ("close_probe", "close_probe.txt")):
        plusargs[name_] = os.path.join(out_dir, file_name)

    with open(os.path.join(out_dir, "plusargs.txt"), "w") as handle:
        handle.writelines(f"+{key}={value}\n" for key, value in plusargs.items())
    with open(os.path.join(out_dir, "expected.pickle"), "wb") as handle:
        pickle.dump(expected, handle)
    return scenario, expected


def main():
    parser = argparse.ArgumentParser(description="Write the programs and expected results of one scenario.")
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", default="", choices=sorted(PLANTS))
    parser.add_argument("--stripe-mib", type=float, default=48.0, help="stream area of each rate run stripe")
    arguments = parser.parse_args()
    scenario, expected = generate(arguments.scenario, arguments.out_dir, arguments.seed, arguments.plant,
                                  int(arguments.stripe_mib * (1 << 20)))
    items = expected["items"]
    stripes = sum(1 for item in items if not isinstance(item, IngressClose))
    print(f"{arguments.scenario}: {len(scenario.frames)} ingress frames, {scenario.sent_bytes} bytes, "
          f"{stripes} stripes committed, {len(items) - stripes} ingress closes, "
          f"{len(expected['registers'])} register reads, limit {scenario.timeout_us():.0f} us")


if __name__ == "__main__":
    sys.exit(main())
