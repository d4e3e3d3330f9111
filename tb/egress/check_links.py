"""Egress testbench checker: link pins, frames, credits, resets and registers of one run."""

import argparse
import os
import pickle
import struct
import sys
from dataclasses import dataclass, field

from orcmodel.egress import (COUNTED_TYPES, TYPE_REGISTER, TYPE_STATUS, TYPE_STRIPE_CLOSE, TYPE_SYNC,
                             EgressChecker, EgressFrame)
from orcmodel.links import IDLE, START_OF_FRAME, crc32, parse_return_nibbles, words_to_bytes

US = 1_000_000
CORE_PS = 40_000 / 3
STATUS_RESET = 1500
STATUS_TOLERANCE = 300_000
SYNC_AFTER_RESET = 10 * US
FIRST_SYNC_SLACK = 2 * US
RESYNC_SLACK = 5 * US
CREDIT_SLACK = 1 * US
RESUME_LIMIT = 3 * US
RESET_SLACK_WORDS = 8
FRAMES_PER_IDLE = 16
REBOOT_PS = 1000 * US
ADDRESS_STATUS_INTERVAL = 0x050

LINKS = "ab"


# Spreading tables: bit p of the sample taken c-th in a nibble goes to word bit 4p + 3 - c
SPREAD = [[sum(((byte >> pair) & 1) << (4 * pair + 3 - position) for pair in range(8)) for byte in range(256)]
          for position in range(4)]


@dataclass
class LinkFrame:
    start: int
    end: int
    header: list
    payload: bytes
    padding: bytes
    crc_ok: bool
    length_ok: bool = True
    back_to_back: bool = False
    incarnation: object = None
    written: int | None = None

    @property
    def type(self):
        return self.header[0] & 0xFF if self.header else None

    @property
    def epoch(self):
        return self.header[0] >> 8 & 0xFF

    @property
    def sequence(self):
        return self.header[1] if len(self.header) > 1 else None

    @property
    def good(self):
        return self.crc_ok and self.length_ok

    def key(self):
        return (self.type, len(self.payload), self.header[2], self.header[3], bytes(self.payload))


@dataclass
class Event:
    kind: str
    time: int
    fields: list


@dataclass
class Report:
    failures: list = field(default_factory=list)
    notes: list = field(default_factory=list)

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


# Input files

def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) < 2:
                continue
            events.append(Event(parts[0], int(parts[1]), parts[2:]))
    return events


def read_capture(path):
    """Sample times and samples, 64 a line. Only the last line may be shorter."""
    times, samples = [], bytearray()
    short = False
    with open(path) as handle:
        for line in handle:
            stamp, data = line.split()
            if short or len(data) > 128 or len(data) % 2:
                raise ValueError(f"{path}: short capture line")
            short = len(data) != 128
            times.append(int(stamp))
            samples += bytes.fromhex(data)
    return times, samples


def sample_time(times, index):
    line, position = divmod(index, 64)
    start = times[line]
    if line + 1 < len(times):
        step = (times[line + 1] - start) / 64
    elif line > 0:
        step = (start - times[line - 1]) / 64
    else:
        step = 1042
    return int(start + position * step)


def words_at(samples, first):
    """Words whose first sample is at first, first + 4, and so on."""
    spread0, spread1, spread2, spread3 = SPREAD
    return [spread0[samples[index]] | spread1[samples[index + 1]] | spread2[samples[index + 2]]
            | spread3[samples[index + 3]] for index in range(first, len(samples) - 3, 4)]


def align(samples):
    """First sample of the word grid on which 64 idle words follow each other."""
    best = None
    for phase in range(4):
        run = 0
        for count, word in enumerate(words_at(samples, phase)):
            run = run + 1 if word == IDLE else 0
            if run == 64:
                start = phase + 4 * (count - 63)
                if best is None or start < best:
                    best = start
                break
    return best


# Link parsing

def parse_link(name, times, samples, report):
    first = align(samples)
    if first is None:
        report.fail(f"link {name}: never aligned on 64 idle words")
        return [], []
    words = words_at(samples, first)
    word_start = [sample_time(times, first + 4 * index) for index in range(len(words))]
    word_end = [sample_time(times, first + 4 * index + 3) for index in range(len(words))]

    frames, junk = [], []
    index = 0
    previous_end_index = None
    while index < len(words):
        word = words[index]
        if word == IDLE:
            index += 1
            continue
        if word != START_OF_FRAME:
            junk.append((word_start[index], word))
            index += 1
            continue

        start_index = index
        if index + 1 >= len(words):
            frames.append(LinkFrame(word_start[index], word_end[-1], [], b"", b"", False, False))
            break
        header0 = words[index + 1]
        length = header0 >> 16
        if length > 1024:
            frames.append(LinkFrame(word_start[index], word_end[index + 1], [header0], b"", b"", False, False))
            index += 2
            continue
        total = 1 + 4 + -(-length // 4) + 1
        if index + total > len(words):
            frames.append(LinkFrame(word_start[index], word_end[-1], words[index + 1:index + 5], b"", b"",
                                    False, True))
            break
        body_words = words[index + 1:index + total - 1]
        body = words_to_bytes(body_words)
        payload_area = body[16:]
        frame = LinkFrame(word_start[index], word_end[index + total - 1], body_words[:4], payload_area[:length],
                          payload_area[length:], crc32(body) == words[index + total - 1])
        frame.back_to_back = previous_end_index == start_index - 1
        frames.append(frame)
        previous_end_index = index + total - 1
        index += total
    return frames, junk


# Timelines from the event log

def reset_windows(events, link):
    windows, start = [], None
    for event in events:
        if event.kind == "H" and event.fields[0] == link:
            if event.fields[1] == "1":
                start = event.time
            elif start is not None:
                windows.append((start, event.time))
                start = None
    if start is not None:
        windows.append((start, 1 << 62))
    return windows


def core_windows(events):
    return reset_windows(events, "core")


def inside(windows, time, before=0, after=0):
    return any(start - before <= time <= end + after for start, end in windows)


def sent_frames(events):
    """Return frames on the pins: (start, end, kind, link_or_tag, epoch, address, value, corrupt, label)."""
    frames = []
    for event in events:
        if event.kind == "R":
            fields = event.fields
            frames.append(dict(start=event.time, end=int(fields[0]), kind=int(fields[1]),
                               link_or_tag=int(fields[2]), epoch=int(fields[3]), address=int(fields[4]),
                               value=int(fields[5]), corrupt=fields[6] == "1",
                               label=" ".join(fields[7:])))
    return frames


def interval_changes(events, sent):
    """(time, status interval in ps) from the start, register writes and core resets."""
    changes = [(0, STATUS_RESET * CORE_PS)]
    for frame in sent:
        if frame["kind"] == 2 and frame["address"] == ADDRESS_STATUS_INTERVAL and not frame["corrupt"]:
            changes.append((frame["end"], frame["value"] * CORE_PS))
    for start, end in core_windows(events):
        if start > 0:
            changes.append((start, STATUS_RESET * CORE_PS))
    return sorted(changes)


def interval_at(changes, time):
    value = changes[0][1]
    for when, interval in changes:
        if when <= time:
            value = interval
    return value


# Link rules

@dataclass
class Incarnation:
    epoch: int
    sync_start: int
    credited: int | None = None
    next_sequence: int = 0


def check_link(link, frames, junk, events, sent, report, summary):
    name = LINKS[link].upper()
    resets = reset_windows(events, LINKS[link])
    resets_after_start = [window for window in resets if window[0] > 0]
    power_up = resets[0] if resets and resets[0][0] == 0 else (0, 0)
    changes = interval_changes(events, sent)
    credits = [frame for frame in sent if frame["kind"] == 1 and not frame["corrupt"]
               and frame["link_or_tag"] == link]
    resync_commands = [frame for frame in sent if frame["kind"] == 4 and not frame["corrupt"]
                       and frame["link_or_tag"] == link]
    cut_allowed = list(resets_after_start)

    def near_reset(time):
        return inside(resets_after_start, time, before=RESET_SLACK_WORDS * 8333)

    # Words between frames
    for time, word in junk:
        if not near_reset(time):
            report.fail(f"link {name}: word {word:#010x} between frames at {time / US:.3f} us")
    summary["junk"] = len(junk)

    # Frame format
    good = []
    cut = []
    for frame in frames:
        if not frame.good:
            window = next((window for window in cut_allowed if frame.start <= window[0] + 8333 <= frame.end + 8333
                           or window[0] <= frame.start <= window[0] + RESET_SLACK_WORDS * 8333), None)
            if window is not None:
                cut_allowed.remove(window)
                summary["cut_by_reset"] = summary.get("cut_by_reset", 0) + 1
                cut.append(frame.start)
                continue
            what = "length out of range" if not frame.length_ok else "CRC error"
            report.fail(f"link {name}: {what} in the frame starting at {frame.start / US:.3f} us")
            continue
        if frame.type not in COUNTED_TYPES | {TYPE_STATUS, TYPE_SYNC}:
            report.fail(f"link {name}: unknown frame type {frame.type} at {frame.start / US:.3f} us")
            continue
        if frame.padding.strip(b"\0"):
            report.fail(f"link {name}: nonzero padding in the frame at {frame.start / US:.3f} us")
        if frame.type in (TYPE_STATUS, TYPE_SYNC):
            if frame.payload or frame.header[2] or frame.header[3]:
                report.fail(f"link {name}: type {frame.type} frame at {frame.start / US:.3f} us has words 3 and 4 "
                            f"{frame.header[2]:#x} {frame.header[3]:#x} and {len(frame.payload)} payload bytes")
            if frame.type == TYPE_SYNC and frame.sequence != 0:
                report.fail(f"link {name}: sync frame at {frame.start / US:.3f} us carries word 2 "
                            f"{frame.sequence}")
        good.append(frame)

    # Idle after every 16th frame
    run = longest = 0
    for frame in frames:
        run = run + 1 if frame.back_to_back else 1
        longest = max(longest, run)
        if run == FRAMES_PER_IDLE + 1:
            report.fail(f"link {name}: {run} frames without an idle word, ending at {frame.end / US:.3f} us")
    summary["longest_run"] = longest

    # Quiet during and after each reset
    for start, end in resets:
        quiet_end = end + SYNC_AFTER_RESET
        for frame in frames:
            if start + RESET_SLACK_WORDS * 8333 < frame.start < quiet_end:
                report.fail(f"link {name}: frame at {frame.start / US:.3f} us within the reset at "
                            f"{start / US:.3f} us or the 10 us after its end at {end / US:.3f} us")
                break

    # Epochs, sequence numbers, credits, sync and status timing
    incarnation = None
    incarnations = []
    previous = None
    epochs = []
    for frame in good:
        credit_ends = [credit for credit in credits if credit["end"] < frame.start]
        if frame.type == TYPE_SYNC:
            reset_before = [window for window in resets if window[1] < frame.start]
            last_reset = reset_before[-1] if reset_before else None
            commands_before = [command for command in resync_commands if command["end"] < frame.start]
            new = incarnation is None or frame.epoch != incarnation.epoch
            if not new and last_reset is not None and last_reset[1] > incarnation.sync_start:
                new = True
                if incarnation.credited is not None:
                    report.fail(f"link {name}: sync after the reset ending at {last_reset[1] / US:.3f} us keeps "
                                f"epoch {frame.epoch} although that epoch had been credited")
            if not new and commands_before and commands_before[-1]["end"] > incarnation.sync_start \
                    and incarnation.credited is not None:
                report.fail(f"link {name}: sync after the resynchronise command at "
                            f"{commands_before[-1]['end'] / US:.3f} us keeps epoch {frame.epoch}")
            if new and incarnation is not None and incarnation.credited is None and last_reset is not None \
                    and last_reset[1] > incarnation.sync_start and frame.epoch != incarnation.epoch \
                    and not any(command["end"] > incarnation.sync_start and command["epoch"] == incarnation.epoch
                                for command in commands_before):
                report.fail(f"link {name}: epoch {incarnation.epoch} was never credited, but the reset ending at "
                            f"{last_reset[1] / US:.3f} us moved the link on to epoch {frame.epoch}")
            if new:
                incarnation = Incarnation(frame.epoch, frame.start)
                incarnations.append(incarnation)
                epochs.append((frame.start, frame.epoch))
            elif incarnation.credited is not None and frame.start > incarnation.credited + CREDIT_SLACK:
                report.fail(f"link {name}: sync frame at {frame.start / US:.3f} us after epoch {frame.epoch} was "
                            f"credited at {incarnation.credited / US:.3f} us")
            elif previous is not None and previous.type == TYPE_SYNC and not near_reset(previous.end):
                gap = frame.start - previous.end
                interval = interval_at(changes, previous.end)
                if abs(gap - interval) > STATUS_TOLERANCE:
                    report.fail(f"link {name}: sync frames {gap / US:.3f} us apart at {frame.start / US:.3f} us, "
                                f"status interval {interval / US:.3f} us")
            previous = frame
            continue

        if incarnation is None:
            report.fail(f"link {name}: type {frame.type} frame at {frame.start / US:.3f} us before any sync frame")
            previous = frame
            continue
        if frame.epoch != incarnation.epoch:
            report.fail(f"link {name}: frame of epoch {frame.epoch} at {frame.start / US:.3f} us in epoch "
                        f"{incarnation.epoch}")
            previous = frame
            continue

        matching = [credit for credit in credit_ends if credit["epoch"] == incarnation.epoch
                    and credit["end"] > incarnation.sync_start]
        if incarnation.credited is None:
            if not matching:
                report.fail(f"link {name}: type {frame.type} frame at {frame.start / US:.3f} us before any credit "
                            f"of epoch {incarnation.epoch}")
            else:
                incarnation.credited = matching[0]["end"]

        frame.incarnation = incarnation
        if frame.type == TYPE_STATUS:
            if frame.sequence != incarnation.next_sequence:
                report.fail(f"link {name}: status frame at {frame.start / US:.3f} us names sequence "
                            f"{frame.sequence}, next is {incarnation.next_sequence}")
            if previous is not None and not near_reset(previous.end):
                gap = frame.start - previous.end
                interval = interval_at(changes, previous.end)
                changed = interval != interval_at(changes, frame.start)
                if not changed and abs(gap - interval) > STATUS_TOLERANCE:
                    report.fail(f"link {name}: status frame {gap / US:.3f} us after the previous frame at "
                                f"{frame.start / US:.3f} us, status interval {interval / US:.3f} us")
            summary["status_frames"] = summary.get("status_frames", 0) + 1
        else:
            if frame.sequence != incarnation.next_sequence:
                report.fail(f"link {name}: sequence {frame.sequence} at {frame.start / US:.3f} us, expected "
                            f"{incarnation.next_sequence} in epoch {incarnation.epoch}")
            room = [(credit["value"] - frame.sequence) & 0xFFFFFFFF for credit in matching]
            if not any(0 < value < 1 << 31 for value in room):
                limits = [credit["value"] for credit in matching]
                report.fail(f"link {name}: sequence {frame.sequence} of epoch {incarnation.epoch} sent at "
                            f"{frame.start / US:.3f} us beyond its credit (limits so far "
                            f"{max(limits) if limits else 'none'})")
            incarnation.next_sequence = (frame.sequence + 1) & 0xFFFFFFFF
            summary["counted"] = summary.get("counted", 0) + 1
        previous = frame

    # Gaps with no status frame, while the link runs
    for before, after in zip(good, good[1:]):
        if after.type == TYPE_SYNC or before.type == TYPE_SYNC and after.type == TYPE_SYNC:
            continue
        gap = after.start - before.end
        interval = interval_at(changes, before.end)
        if interval != interval_at(changes, after.start) or near_reset(before.end) or near_reset(after.start):
            continue
        if gap > interval + STATUS_TOLERANCE:
            report.fail(f"link {name}: nothing sent for {gap / US:.3f} us before {after.start / US:.3f} us, "
                        f"status interval {interval / US:.3f} us")

    # First sync frame after every reset and every resynchronise command. A
    # reset that another one follows before its sync is due is timed from the
    # last reset of the burst, since the idle time restarts at every reset.
    for index, (start, end) in enumerate(resets):
        later = [other for other in resets[index + 1:]
                 if other[0] <= end + SYNC_AFTER_RESET + FIRST_SYNC_SLACK]
        if later:
            continue
        syncs = [frame for frame in good if frame.type == TYPE_SYNC and frame.start > end]
        if not syncs:
            report.fail(f"link {name}: no sync frame after the reset ending at {end / US:.3f} us")
        elif syncs[0].start > end + SYNC_AFTER_RESET + FIRST_SYNC_SLACK:
            report.fail(f"link {name}: first sync frame {(syncs[0].start - end) / US:.3f} us after the reset "
                        f"ending at {end / US:.3f} us")
    # A resynchronise command acts only when it names the link's current epoch
    cores = [window for window in core_windows(events) if window[0] > 0]
    for command in resync_commands:
        if inside(resets, command["end"], after=SYNC_AFTER_RESET) or inside(cores, command["end"], after=RESYNC_SLACK):
            continue
        current = [incarnation for incarnation in incarnations if incarnation.sync_start < command["end"]]
        if not current:
            continue
        if command["epoch"] == current[-1].epoch:
            later = [frame for frame in good if frame.type == TYPE_SYNC and frame.start > command["end"]
                     and frame.epoch != command["epoch"]]
            if not later or later[0].start > command["end"] + RESYNC_SLACK:
                report.fail(f"link {name}: no sync frame of a new epoch within {RESYNC_SLACK / US:.0f} us of the "
                            f"resynchronise command ending at {command['end'] / US:.3f} us")
        else:
            stepped = [incarnation for incarnation in incarnations
                       if command["end"] < incarnation.sync_start <= command["end"] + RESYNC_SLACK]
            if stepped:
                report.fail(f"link {name}: the resynchronise command at {command['end'] / US:.3f} us names epoch "
                            f"{command['epoch']}, not the current {current[-1].epoch}, but the link moved to "
                            f"epoch {stepped[0].epoch}")

    # A core reset resets the core side of both frame FIFOs, so both links resynchronise
    for start, end in cores:
        if not any(start <= incarnation.sync_start <= end + SYNC_AFTER_RESET + RESYNC_SLACK
                   for incarnation in incarnations):
            report.fail(f"link {name}: no resynchronisation after the core reset from {start / US:.3f} to "
                        f"{end / US:.3f} us")

    if not good or good[0].type != TYPE_SYNC:
        report.fail(f"link {name}: the first frame is not a sync frame")
    summary["epochs"] = [epoch for _, epoch in epochs]
    summary["syncs"] = sum(1 for frame in good if frame.type == TYPE_SYNC)
    return good, incarnations, cut


def resync_outcomes(link, events, sent, incarnations):
    """Each resynchronise command for the link with whether it acts, or None
    when a reset of the link or the core leaves that open. The sync rule in
    check_link decides the same way, and the two must agree."""
    resets = reset_windows(events, LINKS[link])
    cores = [window for window in core_windows(events) if window[0] > 0]
    outcomes = []
    for command in sent:
        if command["kind"] != 4 or command["corrupt"] or command["link_or_tag"] != link:
            continue
        current = [incarnation for incarnation in incarnations if incarnation.sync_start < command["end"]]
        if inside(resets, command["end"], after=SYNC_AFTER_RESET) or inside(cores, command["end"], after=RESYNC_SLACK) \
                or not current:
            outcomes.append((command, None))
        else:
            outcomes.append((command, command["epoch"] == current[-1].epoch))
    return outcomes


# Frames written into the FIFO against frames on the link

def response_key(address, tag, status, data):
    payload = struct.pack("<HBBI", address, tag, status, data)
    return (TYPE_REGISTER, 8, 0, 0, payload)


def model_key(frame):
    words = frame.header_words()
    return (frame.type, len(frame.payload), words[2], frame.offset, bytes(frame.payload))


# The link takes a resynchronise command about 0.1 us after its frame ends on
# the return pin, and we allow 0.15 us. The write side of the frame FIFO goes
# into reset within 4 core cycles of the take, link_down is logged 2 core
# cycles after that, and the handshake ends the reset 4 link and 5 core cycles
# after it began. A frame begun before the end may be lost.
RESYNC_TAKE = 150_000
LINK_PS = 8333
FIFO_RESET_AFTER_COMMAND = RESYNC_TAKE + 9 * CORE_PS + 4 * LINK_PS
FIFO_RESET_AFTER_LINK_DOWN = 3 * CORE_PS + 4 * LINK_PS


def check_exactly_once(link, links, good, events, sent, incarnations, report, summary):
    name = LINKS[link].upper()
    responses = {}
    written = []
    for event in events:
        if event.kind == "Q":
            tag, address, status, data = (int(value) for value in event.fields[:4])
            responses[tag] = response_key(address, tag, status, data)
        elif event.kind == "W" and int(event.fields[0]) == link:
            frame_id = event.fields[1]
            if frame_id.startswith("r"):
                key = responses.get(int(frame_id[1:]))
            else:
                key = model_key(links[link][int(frame_id)])
            written.append((frame_id, int(event.fields[2]), event.time, key))

    losses = [("reset", start, end) for start, end in reset_windows(events, LINKS[link]) if start > 0]
    losses += [("core reset", start, end) for start, end in core_windows(events) if start > 0]

    # An acting command loses what its link held, but nothing begun after its FIFO reset
    downs = [event.time for event in events if event.kind == "LD" and int(event.fields[0]) == link]
    fifo_resets = []
    for command, acts in resync_outcomes(link, events, sent, incarnations):
        if acts is False:
            continue
        end = command["end"] + FIFO_RESET_AFTER_COMMAND
        down = next((time for time in downs if command["end"] <= time <= command["end"] + LINK_DOWN_LIMIT), None)
        if down is not None:
            end = min(end, down + FIFO_RESET_AFTER_LINK_DOWN)
        fifo_resets.append((command["end"], end))

    def lost_ok(entry, after_time, before_time):
        _, first, last, _ = entry
        for kind, start, end in losses:
            if after_time - 3 * US <= end and start <= before_time and first <= end + 2 * US:
                return kind
        for start, end in fifo_resets:
            if after_time <= end and start <= before_time and first <= end:
                return "resynchronise command"
        return None

    received = [frame for frame in good if frame.type in COUNTED_TYPES]
    lost_ids = []
    position = 0
    previous_time = 0
    lost = {}
    for frame in received:
        key = frame.key()
        match = next((index for index in range(position, min(len(written), position + 20000))
                      if written[index][3] == key), None)
        if match is None:
            earlier = any(entry[3] == key for entry in written[:position])
            what = "a repeat of an earlier frame" if earlier else "not written into the FIFO in this order"
            report.fail(f"link {name}: frame of type {frame.type} sequence {frame.sequence} at "
                        f"{frame.start / US:.3f} us is {what}")
            continue
        for entry in written[position:match]:
            kind = lost_ok(entry, previous_time, frame.start)
            if kind is None:
                report.fail(f"link {name}: frame {entry[0]} written at {entry[2] / US:.3f} us never sent, and no "
                            "reset or resynchronise command explains it")
            else:
                lost[kind] = lost.get(kind, 0) + 1
                lost_ids.append(entry[0])
        frame.written = written[match][2]
        position = match + 1
        previous_time = frame.start
    for entry in written[position:]:
        kind = lost_ok(entry, previous_time, 1 << 62)
        if kind is None:
            report.fail(f"link {name}: frame {entry[0]} written at {entry[2] / US:.3f} us never sent")
        else:
            lost[kind] = lost.get(kind, 0) + 1
            lost_ids.append(entry[0])
    steps = []
    for frame in received:
        if frame.written is not None:
            words = 2 + -(-len(frame.payload) // 8)
            steps += [(frame.written, words), (frame.start, -words)]
    fill = deepest = 0
    for _, change in sorted(steps):
        fill += change
        deepest = max(deepest, fill)
    summary["written"] = len(written)
    summary["lost"] = lost
    summary["deepest_fifo_words"] = deepest
    return lost_ids


# Close-copy events to the assembler: close_sent for each stripe close frame
# staged since the last core reset, and link_down once per reset of the link
# and per resynchronise command that acts

CLOSE_EVENT_SLACK = US // 2
LINK_DOWN_LIMIT = 2 * US


def check_close_events(link, good, events, sent, incarnations, report, summary):
    name = LINKS[link].upper()
    cores = [window for window in core_windows(events) if window[0] > 0]
    closes = [frame for frame in good if frame.type == TYPE_STRIPE_CLOSE]
    reported = [event.time for event in events if event.kind == "CS" and int(event.fields[0]) == link]

    def reset_between(first, last):
        return next((start for start, _ in cores if first <= start <= last), None)

    for time in reported:
        near = [frame for frame in closes if abs(frame.start - time) <= CLOSE_EVENT_SLACK]
        if not near:
            report.fail(f"link {name}: close_sent at {time / US:.3f} us with no stripe close frame starting "
                        "on the wire")
            continue
        frame = near[0]
        if frame.written is not None and (start := reset_between(frame.written, time)) is not None:
            report.fail(f"link {name}: close_sent at {time / US:.3f} us for the stripe close frame written at "
                        f"{frame.written / US:.3f} us, before the core reset at {start / US:.3f} us")
    for frame in closes:
        if frame.written is None or reset_between(frame.written, frame.start) is not None:
            continue
        if inside(cores, frame.start, before=CLOSE_EVENT_SLACK, after=CLOSE_EVENT_SLACK):
            continue
        count = sum(1 for time in reported if abs(frame.start - time) <= CLOSE_EVENT_SLACK)
        if count != 1:
            report.fail(f"link {name}: {count} close_sent events for the stripe close frame started at "
                        f"{frame.start / US:.3f} us")

    downs = [event.time for event in events if event.kind == "LD" and int(event.fields[0]) == link]
    resets = [start for start, _ in reset_windows(events, LINKS[link]) if start > 0]
    matched = set()
    for start in resets:
        found = [time for time in downs if start <= time <= start + LINK_DOWN_LIMIT]
        matched.update(found)
        core_near = inside(cores, start, before=US, after=LINK_DOWN_LIMIT)
        if len(found) > 1 or (not found and not core_near):
            report.fail(f"link {name}: {len(found)} link_down events for the reset at {start / US:.3f} us")

    # A command that a reset leaves open may bring one link_down
    outcomes = resync_outcomes(link, events, sent, incarnations)
    delays = []
    for command, acts in outcomes:
        if acts is False:
            continue
        found = [time for time in downs if command["end"] <= time <= command["end"] + LINK_DOWN_LIMIT
                 and time not in matched]
        if acts is None:
            matched.update(found[:1])
            continue
        matched.update(found)
        delays += [round((time - command["end"]) / US, 3) for time in found]
        if len(found) != 1:
            report.fail(f"link {name}: {len(found)} link_down events for the resynchronise command ending at "
                        f"{command['end'] / US:.3f} us")
    ignored = [command["end"] for command, acts in outcomes if acts is False]
    for time in downs:
        if time in matched:
            continue
        after_ignored = [end for end in ignored if end <= time <= end + LINK_DOWN_LIMIT]
        if after_ignored:
            report.fail(f"link {name}: link_down at {time / US:.3f} us after the resynchronise command ending at "
                        f"{after_ignored[-1] / US:.3f} us, which names another epoch")
        else:
            report.fail(f"link {name}: link_down at {time / US:.3f} us outside a reset of the link or a "
                        "resynchronise command")
    summary["close_sent"] = len(reported)
    summary["link_down"] = len(downs)
    if delays:
        summary["link_down_after_resync_us"] = delays


# Frames held back by credit, and how soon a credit released them

def check_resume(link, good, events, sent, report, summary):
    name = LINKS[link].upper()
    resets = [window for window in reset_windows(events, LINKS[link]) if window[0] > 0]
    credits = [frame for frame in sent if frame["kind"] == 1 and not frame["corrupt"] and frame["link_or_tag"] == link]
    held = 0
    slowest = 0
    for previous, frame in zip(good, good[1:]):
        if frame.type not in COUNTED_TYPES or frame.incarnation is None or frame.written is None:
            continue
        allowing = [credit for credit in credits if credit["epoch"] == frame.incarnation.epoch
                    and credit["end"] > frame.incarnation.sync_start
                    and 0 < (credit["value"] - frame.sequence) & 0xFFFFFFFF < 1 << 31]
        if not allowing:
            continue
        first = min(allowing, key=lambda credit: credit["end"])
        if frame.written >= first["end"] or previous.end >= first["end"]:
            continue
        held += 1
        delay = frame.start - first["end"]
        slowest = max(slowest, delay)
        if delay > RESUME_LIMIT and not inside(resets, frame.start, before=RESUME_LIMIT + SYNC_AFTER_RESET):
            report.fail(f"link {name}: sequence {frame.sequence} waited for the credit ending at "
                        f"{first['end'] / US:.3f} us and went out only at {frame.start / US:.3f} us")
    summary["held_by_credit"] = held
    summary["slowest_release_us"] = round(slowest / US, 3)


# Register responses

def check_registers(events, sent, good_frames, incarnations, cut_frames, lost_ids, report, summary):
    order = []
    for event in events:
        if event.kind == "C":
            fields = event.fields
            entry = dict(time=event.time, tag=int(fields[0]), kind=fields[1], address=int(fields[2]),
                         expect=int(fields[3]), mask=int(fields[4]), status=int(fields[5]),
                         label=" ".join(fields[6:]), frame=None)
            order.append(entry)
    pending = {}
    for entry in order:
        pending.setdefault((entry["tag"], entry["kind"]), []).append(entry)
    for frame in sent:
        if frame["kind"] in (2, 3):
            kind = "write" if frame["kind"] == 2 else "read"
            queue = pending.get((frame["link_or_tag"], kind), [])
            match = next((entry for entry in queue if entry["frame"] is None), None)
            if match is not None:
                match["frame"] = frame

    cores = [window for window in core_windows(events) if window[0] > 0]
    returns = [window for window in reset_windows(events, "return") if window[0] > 0]
    clear_time = next((event.time for event in events if event.kind == "M"), 0)

    responses = []
    for link, frames in enumerate(good_frames):
        for frame in frames:
            if frame.type == TYPE_REGISTER:
                address, tag, status, data = struct.unpack("<HBBI", frame.payload)
                responses.append(dict(link=link, time=frame.start, address=address, tag=tag, status=status,
                                      data=data, used=False))
    responses.sort(key=lambda response: response["time"])
    placements = {}
    for event in events:
        if event.kind == "Q":
            placements.setdefault(int(event.fields[0]), []).append(
                dict(time=event.time, link=int(event.fields[4]), synced=int(event.fields[5])))

    counted_since = lambda link, start, end: sum(
        1 for frame in good_frames[link] if frame.type in COUNTED_TYPES and start <= frame.start <= end)

    # Counters start from the clear, or from the last core reset before the read
    def expected_special(entry, sent_end):
        base = max([clear_time] + [end for _, end in cores if end <= sent_end])
        label = entry["label"]
        if label in ("frames-a", "frames-b"):
            link = 0 if label == "frames-a" else 1
            counted = counted_since(link, base, sent_end)
            return range(counted, counted + 1 + sum(1 for time in cut_frames[link] if base <= time <= sent_end))
        if label in ("resyncs-a", "resyncs-b"):
            link = 0 if label == "resyncs-a" else 1
            return sum(1 for incarnation in incarnations[link] if base <= incarnation.sync_start <= sent_end)
        if label == "crc-errors":
            return sum(1 for frame in sent if base <= frame["end"] <= sent_end
                       and not inside(returns, frame["end"], after=12 * US)
                       and (frame["corrupt"] or frame["label"] in ("unknown-type", "unknown-link")))
        return None

    sweep = []
    span = {}
    checked = 0
    for entry in order:
        frame = entry["frame"]
        if entry["kind"] != "read":
            continue
        if frame is None:
            report.fail(f"register read tag {entry['tag']} ({entry['label']}) never left the query node")
            continue
        optional = inside(cores, frame["end"], before=2 * US, after=2 * US) or \
            inside(returns, frame["end"], after=12 * US) or f"r{entry['tag']}" in lost_ids
        answers = [response for response in responses if not response["used"] and response["tag"] == entry["tag"]
                   and response["time"] > frame["end"]]
        answer = answers[0] if answers else None
        if frame["corrupt"]:
            if answer is not None and answer["time"] < frame["end"] + 20 * US:
                report.fail(f"register read tag {entry['tag']} was corrupted on the return link but answered")
                answer["used"] = True
            continue
        if answer is None:
            if not optional:
                report.fail(f"register read tag {entry['tag']} of {entry['address']:#05x} ({entry['label']}) "
                            "got no response")
            continue
        answer["used"] = True
        checked += 1
        if answer["address"] != entry["address"]:
            report.fail(f"register read tag {entry['tag']}: response names address {answer['address']:#x}, "
                        f"read {entry['address']:#x}")
        if answer["status"] != entry["status"]:
            report.fail(f"register read tag {entry['tag']} of {entry['address']:#05x}: status {answer['status']}, "
                        f"expected {entry['status']}")
        special = expected_special(entry, frame["end"])
        if entry["label"] in SPAN_LABELS:
            span[entry["label"]] = (frame["end"], answer["data"])
        elif entry["label"].startswith("sweep"):
            sweep.append((int(entry["label"].split("-")[1]), answer["data"]))
            if answer["data"] not in (0, 1):
                report.fail(f"STRIPES_COMPLETE read {answer['data']} after a clear with one event near it "
                            f"({entry['label']})")
        elif special is not None:
            if isinstance(special, range) and answer["data"] not in special:
                report.fail(f"register {entry['label']} read {answer['data']}, expected {special.start} to "
                            f"{special.stop - 1}")
            elif not isinstance(special, range) and answer["data"] != special:
                report.fail(f"register {entry['label']} read {answer['data']}, expected {special}")
            summary.setdefault("counters", []).append(f"{entry['label']}={answer['data']}")
        elif answer["data"] & entry["mask"] != entry["expect"] & entry["mask"]:
            report.fail(f"register read tag {entry['tag']} of {entry['address']:#05x} ({entry['label']}): "
                        f"{answer['data']:#010x}, expected {entry['expect']:#010x} under mask {entry['mask']:#010x}")

        # Link choice
        placement = next((place for place in placements.get(entry["tag"], []) if place["time"] > frame["end"]), None)
        if placement is not None and answer["link"] != placement["link"]:
            report.fail(f"register response tag {entry['tag']} left on link {LINKS[answer['link']].upper()}, "
                        f"placed on {LINKS[placement['link']].upper()}")
        if placement is not None and placement["link"] == 1:
            summary["responses_on_b"] = summary.get("responses_on_b", 0) + 1
            time = placement["time"]
            resyncing = any(incarnation.sync_start - 3 * US <= time <= (incarnation.credited or 1 << 62) + 3 * US
                            for incarnation in incarnations[0])
            if not resyncing and not inside(reset_windows(events, "a"), time, after=SYNC_AFTER_RESET + 5 * US):
                report.fail(f"register response tag {entry['tag']} went on link B at {time / US:.3f} us while "
                            "link A was synced")

    for response in responses:
        if not response["used"]:
            report.fail(f"register response tag {response['tag']} on link {LINKS[response['link']].upper()} at "
                        f"{response['time'] / US:.3f} us answers no read")
    if sweep:
        values = {value for _, value in sweep}
        if values != {0, 1}:
            report.fail(f"the clear sweep never straddled the clear (values {sorted(values)})")
        summary["sweep"] = "".join(str(value) for _, value in sorted(sweep))
    summary["responses_checked"] = checked
    if any(entry["label"] in SPAN_LABELS for entry in order):
        check_drained_span(span, good_frames, cut_frames, events, report, summary)


# EGRESS_A_FRAMES against the counted frames on link A between two reads that
# bracket a drained reset of the link. Link A has nothing to send around
# either read, so no frame is in flight while the register is sampled.

SPAN_LABELS = ("drain-frames-before", "drain-frames-after")


def check_drained_span(span, good_frames, cut_frames, events, report, summary):
    if set(span) != set(SPAN_LABELS):
        report.fail("drained reset: EGRESS_A_FRAMES was not read both before and after it")
        return
    (start, before), (end, after) = (span[label] for label in SPAN_LABELS)
    if not any(start < window[0] < end for window in reset_windows(events, "a")):
        report.fail(f"drained reset: no reset of link A between the reads at {start / US:.3f} and {end / US:.3f} us")
    for time in cut_frames[0]:
        if start < time <= end:
            report.fail(f"drained reset: the frame starting at {time / US:.3f} us on link A was cut")
    counted = (after - before) & 0xFFFFFFFF
    on_wire = sum(1 for frame in good_frames[0] if frame.type in COUNTED_TYPES and start < frame.start <= end)
    summary["drained_span"] = f"{counted} counted, {on_wire} on link A"
    if counted != on_wire:
        report.fail(f"drained reset: EGRESS_A_FRAMES rose by {counted} between the reads at {start / US:.3f} and "
                    f"{end / US:.3f} us, but {on_wire} counted frames started on link A")


# Flash, reboot and return link

def check_side_pins(events, sent, report, summary):
    flash_bytes = [int(event.fields[0], 16) for event in events if event.kind == "F"]
    written = []
    pending = None
    for frame in sent:
        if frame["kind"] != 2 or frame["corrupt"]:
            continue
        if frame["address"] == 0x044:
            pending = frame["value"] & 0xFF
        elif frame["address"] == 0x040 and frame["value"] & 0x100 and pending is not None:
            written.append(pending)
    if flash_bytes != written:
        report.fail(f"flash saw bytes {[hex(value) for value in flash_bytes]}, "
                    f"written {[hex(value) for value in written]}")
    summary["flash_bytes"] = len(flash_bytes)

    pulses = [(event.time, int(event.fields[0])) for event in events if event.kind == "B"]
    reboots = [frame for frame in sent if frame["kind"] == 2 and frame["address"] == 0x048 and not frame["corrupt"]]
    good_writes = [frame for frame in reboots if frame["value"] == 0x5EB0075E]
    if len(pulses) != len(good_writes):
        report.fail(f"{len(pulses)} reboot pulses for {len(good_writes)} writes of the reboot key")
    for (start, end), write in zip(pulses, good_writes):
        length = end - start
        if start < write["end"] or abs(length - REBOOT_PS) > REBOOT_PS // 100:
            report.fail(f"reboot pulse from {start / US:.3f} us to {end / US:.3f} us for the write at "
                        f"{write['end'] / US:.3f} us")
    if reboots:
        ending = [event for event in events if event.kind == "Z"]
        if good_writes and ending and not pulses and ending[0].time < good_writes[0]["end"] + REBOOT_PS:
            report.fail("run ended before the reboot pulse could end")
    summary["reboot_pulses"] = len(pulses)


def check_return_capture(path, events, sent, report):
    times, samples = read_capture(path)
    bits = [sample & 1 for sample in samples]
    for phase in range(4):
        nibbles = [bits[index] << 3 | bits[index + 1] << 2 | bits[index + 2] << 1 | bits[index + 3]
                   for index in range(phase, len(bits) - 3, 4)]
        if nibbles[:64] == [0xC] * 64:
            break
    else:
        report.fail("return capture: no idle nibbles at the start")
        return
    frames, bad, cut = parse_return_nibbles(nibbles)

    # Bits after the last whole nibble that are not the start of an idle nibble begin a frame
    tail = bits[phase + 4 * len(nibbles):]
    if not cut and tail != [1, 1, 0, 0][:len(tail)]:
        cut = 1

    # The frame still on the pin at the end is cut, whole or not yet begun in the capture
    unfinished = [dict(kind=int(fields[0]), link_or_tag=int(fields[1]), epoch=int(fields[2]),
                       address=int(fields[3]), value=int(fields[4]), corrupt=fields[5] == "1")
                  for fields in (event.fields for event in events if event.kind == "E")]
    if cut:
        choices = [sent] if unfinished else []
    else:
        choices = [sent, sent + unfinished] if unfinished else [sent]
    got = [(frame.type, frame.link_or_tag, frame.epoch, frame.address, frame.value) for frame in frames]
    for choice in choices:
        expected = [(frame["kind"], frame["link_or_tag"], frame["epoch"], frame["address"], frame["value"])
                    for frame in choice if not frame["corrupt"]]
        if got == expected and bad == sum(1 for frame in choice if frame["corrupt"]):
            return
    good = sum(1 for frame in sent if not frame["corrupt"])
    ending = " and one frame unfinished at the end" if unfinished else ""
    report.fail(f"return capture: the model parser finds {len(got)} good, {bad} bad and {cut} cut frames, the "
                f"query node logged {good} good and {len(sent) - good} corrupted{ending}")


# Content of whole batches and stripes

def check_content(stripes, good_frames, report, summary):
    checker = EgressChecker(stripes)
    merged = sorted(((frame.start, link, frame) for link, frames in enumerate(good_frames) for frame in frames),
                    key=lambda item: (item[0], item[1]))
    for _, link, frame in merged:
        words = frame.header + [0] * (4 - len(frame.header))
        checker.receive(link, EgressFrame(type=words[0] & 0xFF, epoch=words[0] >> 8 & 0xFF, sequence=words[1],
                                          stripe=words[2] & 0xFFF, row_group=words[2] >> 12 & 0xFFF,
                                          column=words[2] >> 24 & 0x3F, kind=words[2] >> 30, offset=words[3],
                                          payload=frame.payload, padding=frame.padding))
    result = checker.finish()
    for mismatch in result.mismatches[:20]:
        report.fail(f"reference checker: {mismatch}")
    if len(result.mismatches) > 20:
        report.fail(f"reference checker: {len(result.mismatches) - 20} more mismatches")
    summary["batches_checked"] = result.batches_checked
    summary["stripes_closed"] = len(result.stripes)


def check_run(folder):
    """Every rule on one run folder. Returns the report and the summary lines."""
    report = Report()
    path = lambda name: os.path.join(folder, name)
    lines = []
    try:
        with open(path("frames.pickle"), "rb") as handle:
            generated = pickle.load(handle)
        events = read_events(path("events.log"))
    except (OSError, ValueError, pickle.PickleError) as error:
        report.fail(f"run folder {folder}: {error}")
        return report, lines, None

    ending = [event for event in events if event.kind == "Z"]
    if not ending:
        report.fail("the simulation did not reach its end")
    for event in events:
        if event.kind == "V":
            report.fail("testbench: " + " ".join(event.fields))
    if ending:
        fields = ending[0].fields
        if fields[3] != "0" or fields[4] != "0":
            report.fail(f"forwarded clock edges too close to data changes (A {fields[3]}, B {fields[4]})")
        if fields[6] != "0":
            report.fail(f"flash clock errors: {fields[6]}")

    sent = sent_frames(events)
    summaries = [{}, {}]
    good_frames, incarnations, cut_frames = [], [], []
    lost_ids = [f"{event.fields[1]}" for event in events if event.kind == "X"]
    for link in range(2):
        try:
            times, samples = read_capture(path(f"capture_{LINKS[link]}.txt"))
        except (OSError, ValueError) as error:
            report.fail(f"capture of link {LINKS[link].upper()}: {error}")
            good_frames.append([])
            incarnations.append([])
            cut_frames.append([])
            continue
        frames, junk = parse_link(LINKS[link].upper(), times, samples, report)
        good, link_incarnations, link_cut = check_link(link, frames, junk, events, sent, report, summaries[link])
        cut_frames.append(link_cut)
        good_frames.append(good)
        incarnations.append(link_incarnations)
        lost_ids += check_exactly_once(link, generated["links"], good, events, sent, link_incarnations, report,
                                       summaries[link])
        check_resume(link, good, events, sent, report, summaries[link])
        check_close_events(link, good, events, sent, link_incarnations, report, summaries[link])

    summary = {}
    check_registers(events, sent, good_frames, incarnations, cut_frames, lost_ids, report, summary)
    check_side_pins(events, sent, report, summary)
    try:
        check_return_capture(path("return.txt"), events, sent, report)
    except (OSError, ValueError) as error:
        report.fail(f"return capture: {error}")
    if not lost_ids:
        check_content(generated["stripes"], good_frames, report, summary)
    else:
        summary["reference_checker"] = "not run, frames were lost to resets or resynchronise commands"

    # First write after each reset ends, in core cycles
    for event in events:
        if event.kind == "A":
            link, domain = int(event.fields[0]), event.fields[1]
            name = "core" if domain == "core" else LINKS[link]
            releases = [end for start, end in reset_windows(events, name) if end <= event.time and start > 0]
            if releases:
                cycles = round((event.time - releases[-1]) / CORE_PS)
                summaries[link].setdefault(f"first_write_after_{domain}_reset_cycles", []).append(cycles)

    for link in range(2):
        lines.append(f"link {LINKS[link].upper()}: " + ", ".join(f"{key} {value}"
                                                              for key, value in summaries[link].items()))
    lines.append("run: " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    return report, lines, generated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder of one scenario")
    options = parser.parse_args()

    report, lines, generated = check_run(options.run)
    for line in lines:
        print(line)
    for failure in report.failures[:40]:
        print("FAIL " + failure)
    if len(report.failures) > 40:
        print(f"FAIL {len(report.failures) - 40} more failures")
    name = f"{generated['scenario']} seed {generated['seed']}" if generated else options.run
    print(f"{'PASS' if not report.failures else 'FAIL'} {name}: {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
