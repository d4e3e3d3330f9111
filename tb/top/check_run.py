#!/usr/bin/env python3
"""Post-run checker of a top-level testbench scenario."""

import argparse
import os
import pickle
import re
import sys
from collections import Counter
from dataclasses import replace

from orcmodel.egress import (COUNTED_TYPES, LINK_A, LINK_B, STATUS_COMPLETE, STATUS_FAILED, TYPE_DATA,
                             TYPE_REGISTER, TYPE_STRIPE_CLOSE, TYPE_SYNC, EgressChecker, EgressFrame,
                             StripeClose, StripeOutcome, egress_length_ok)
from orcmodel.ingress import HEADER_WORDS as INGRESS_HEADER_WORDS
from orcmodel.links import (IDLE_NIBBLE, START_NIBBLE, START_OF_FRAME, FrameReceiver, pair_bits_to_words,
                            parse_return_nibbles)

EGRESS_HEADER_WORDS = 4
RESYNC_CAUSE = 15
CORE_RESET_CAUSE = 14

# Kinds a resynchronised link may leave behind in a stripe it failed with cause 15
RESYNC_DEBRIS = {"uncovered", "close_count", "missing_close_copy", "missing_close", "batch_content"}


# Frame files

def read_frame_file(path):
    """(time, words) of every frame line."""
    frames = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            frames.append((float(fields[0]), [int(word, 16) for word in fields[1:]]))
    return frames


def egress_frame(words):
    receiver = FrameReceiver(EGRESS_HEADER_WORDS, egress_length_ok)
    receiver.aligned = True
    raw = None
    for word in words:
        raw = receiver.push(word) or raw
    if raw is None:
        raw = receiver.cut()
    return EgressFrame.from_raw(raw)


def ingress_log(path):
    """Time of each stripe's first frame, as the sender logged it."""
    starts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[1] == "frame" and int(fields[4]) & 1:
                starts.setdefault(int(fields[2]), float(fields[0]))
    return starts


def stripe_begins(path):
    """Time at which the sender began each stripe's first frame."""
    begins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[1] == "begin":
                begins.setdefault(int(fields[2]), float(fields[0]))
    return begins


def skipped_stripes(path):
    """Stripes whose later frames the sender left out after a board reset."""
    with open(path) as handle:
        return {int(fields[2]) for fields in map(str.split, handle) if len(fields) == 5 and fields[1] == "skip"}


def board_reset_end(path):
    """End of the last board reset in the query node's log, or zero."""
    end = 0.0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[1] == "board_reset":
                end = float(fields[0]) + float(fields[2])
    return end


# Egress checking

class TopChecker(EgressChecker):
    """The model's query-node checker, with the outcomes that depend on the design's timing."""

    def __init__(self, expected, ingress_starts):
        super().__init__(expected["items"], epoch=0, window=16)
        self.allowed = expected["allowed"]
        self.required = expected.get("required", {})
        self.copy_rules = expected.get("close_copies", {})
        self.close_copies = Counter()
        self.resync_allowed = expected["resync_allowed"]
        self.ingress_starts = ingress_starts
        self.now = 0.0
        self.syncs = [0, 0]
        self.resynced = {}
        self.closes = [[], []]
        self.counted = [0, 0]
        self.counted_before = {}

    def receive_at(self, time, link, frame):
        self.now = time
        if frame.error is None and frame.type in COUNTED_TYPES:
            if frame.type == TYPE_REGISTER and len(frame.payload) == 8:
                self.counted_before.setdefault(frame.payload[2], (list(self.counted), time))
            if frame.type == TYPE_STRIPE_CLOSE and len(frame.payload) == 32:
                record = StripeClose.unpack(frame.payload)
                self.closes[link].append((time, record))
                self.close_copies[link, self.syncs[link], record.stripe] += 1

        # A frame that failed its CRC was still sent, so it counts toward the upper bound
        if frame.type in COUNTED_TYPES:
            self.counted[link] += 1
        self.receive(link, frame)

    def resync(self, link, frame):
        self.syncs[link] += 1
        if self.syncs[link] > 1 and not self.resync_allowed:
            self.mismatch("unexpected_resync", link, detail=f"sync frame to epoch {frame.epoch} at "
                          f"{self.now:.0f} ns")
        if frame.sequence or frame.payload:
            self.mismatch("bad_frame", link, detail="sync frame with a sequence number or payload")
        self.links[link] = type(self.links[link])(frame.epoch)

        # Stripes that had begun at ingress and had no stripe close yet may fail with cause 15. The
        # model's own rule looks at self.closed, which also holds stripes with a finished batch.
        for number in self.expected:
            started = self.ingress_starts.get(number)
            if number not in self.records and started is not None and started < self.now:
                self.resync_stripes.add(number)
                self.resynced.setdefault(number & 0xFFF, number)

    def stripe_close(self, link, frame):
        """A copy written again after a link reset says failed with cause 15 where the copy sent before
        the reset may say complete. The query node has failed the stripe at the sync and takes the
        failed copy, and so does this checker, if that copy keeps the other's batch count and rows."""
        record = StripeClose.unpack(frame.payload)
        state = self.stripes.get(self.stripe_key(link, frame.stripe))
        other = state.closes[1 - link] if state is not None else None
        if other is not None and other != record:
            failed, complete = (record, other) if record.status == STATUS_FAILED else (other, record)
            if (complete.status == STATUS_COMPLETE and failed.cause == RESYNC_CAUSE
                    and (failed.column, failed.row_group) == (0, 0)
                    and (failed.stripe, failed.batches, failed.rows) == (complete.stripe, complete.batches,
                                                                          complete.rows)
                    and record.stripe in self.resync_stripes):
                state.closes[1 - link] = failed
                frame = replace(frame, payload=failed.pack())
        super().stripe_close(link, frame)

    def finish_stripe(self, record):
        cause = self.required.get(record.stripe)
        if cause is not None:
            self.records[record.stripe] = record
            self.closed.setdefault(record.stripe, set())
            if record.status != STATUS_FAILED or record.cause != cause:
                self.mismatch("stripe_close", stripe=record.stripe, detail=f"expected a failed close with "
                              f"cause {cause}: {record}")
            return
        causes = self.allowed.get(record.stripe, ())
        if record.status == STATUS_FAILED and record.cause in causes:
            self.records[record.stripe] = record
            self.closed.setdefault(record.stripe, set())
            return
        super().finish_stripe(record)

    def tolerated(self, mismatch, uncovered):
        """Debris of a stripe that a resynchronisation failed with cause 15, or that a core reset
        failed with cause 14 where the scenario allows it. A core reset empties both frame FIFOs and
        the assembler's batch counts, so such a stripe may also lose frames and close with a batch
        count of its own. Wrong content is only accepted in a batch that also lost bytes."""
        if (mismatch.kind in ("missing_close_copy", "missing_stripe")
                and mismatch.stripe in self.copy_rules.get("copy_may_be_lost", ())):
            return True
        if mismatch.kind not in RESYNC_DEBRIS or mismatch.stripe is None:
            return False
        if mismatch.kind == "batch_content" and (mismatch.stripe & 0xFFF, mismatch.column,
                                                 mismatch.row_group) not in uncovered:
            return False
        number = self.resynced.get(mismatch.stripe & 0xFFF)
        record = self.records.get(number)
        if record is not None and record.status == STATUS_FAILED and record.cause == RESYNC_CAUSE:
            return True
        for number, record in self.records.items():
            if (number & 0xFFF == mismatch.stripe & 0xFFF and record.status == STATUS_FAILED
                    and record.cause == CORE_RESET_CAUSE and CORE_RESET_CAUSE in self.allowed.get(number, ())):
                return True
        return False


def check_egress(expected, directory, problems):
    starts = ingress_log(os.path.join(directory, "ingress.log"))
    checker = TopChecker(expected, starts)
    arrivals = []
    for link, name in ((LINK_A, "frames_a.txt"), (LINK_B, "frames_b.txt")):
        for time, words in read_frame_file(os.path.join(directory, name)):
            arrivals.append((time, link, words))
    arrivals.sort(key=lambda arrival: (arrival[0], arrival[1]))
    arrivals = [(time, link, egress_frame(words)) for time, link, words in arrivals]
    for time, link, frame in arrivals:
        checker.receive_at(time, link, frame)
    report = checker.finish()

    uncovered = {(mismatch.stripe & 0xFFF, mismatch.column, mismatch.row_group)
                 for mismatch in report.mismatches if mismatch.kind == "uncovered"}
    tolerated = [mismatch for mismatch in report.mismatches if checker.tolerated(mismatch, uncovered)]
    for mismatch in report.mismatches:
        if mismatch not in tolerated:
            problems.append(f"egress: {mismatch}")

    # A stripe closes once. Only a sync frame, which fails every open stripe at the query node, lets
    # its number come again on that link.
    for (link, syncs, number), count in sorted(checker.close_copies.items()):
        if count > 1:
            problems.append(f"egress: stripe {number:#x} closed {count} times on link {'AB'[link]} "
                            f"after its sync frame {syncs}")
    failed = sum(1 for record in report.stripes.values() if record.status == STATUS_FAILED)
    print(f"egress: {len(arrivals)} frames, {report.batches_checked} batches checked, "
          f"{len(report.stripes)} stripes closed ({failed} failed), {len(tolerated)} resync leftovers accepted, "
          f"sync frames A {checker.syncs[0]} B {checker.syncs[1]}")
    return checker, report, arrivals


# Stripe close copies across egress link resets

def reset_writes(path):
    """Send times of the DOMAIN_RESET writes: (time, link) of each egress link reset, and the times of
    core and board resets."""
    links, cores = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 10 and fields[1:4] == ["send", "type", "2"] and fields[7] == "008":
                value = int(fields[9], 16)
                links += [(float(fields[0]), link) for link in (LINK_A, LINK_B) if value >> (3 + link) & 1]
                if value & 4:
                    cores.append(float(fields[0]))
            elif len(fields) == 3 and fields[1] == "board_reset":
                cores.append(float(fields[0]))
    return links, cores


def resync_commands(path):
    """Send times of the query node's resynchronise frames, as (time, link)."""
    commands = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[1:4] == ["send", "type", "4"]:
                commands.append((float(fields[0]), int(fields[5])))
    return commands


def read_probe(path):
    """The close probe's events: resynchronise commands taken, with the stripes held then, and applied,
    close records taken from the scheduler, stripe close headers taken into a frame FIFO, links reported
    down, with the headers queued on the other link and the stripes held then, and frame FIFO resets."""
    taken, applied, records, queued, downs, fifo_resets = [], [], [], [], [], []
    with open(path) as handle:
        for fields in map(str.split, handle):
            if len(fields) < 3 or fields[0].startswith("#"):
                continue
            time, event = float(fields[0]), fields[2]
            if event == "resync_taken":
                taken.append((time, int(fields[1]), [int(number) for number in fields[3:]]))
            elif event == "resync_applied":
                applied.append((time, int(fields[1])))
            elif event == "close_record":
                records.append((time, int(fields[3]), int(fields[4])))
            elif event == "close_taken":
                queued.append((time, int(fields[1]), int(fields[3])))
            elif event == "down":
                downs.append((time, int(fields[1]), int(fields[3]), [int(number) for number in fields[4:]]))
            elif event == "fifo_reset":
                fifo_resets.append((time, int(fields[1])))
    return taken, applied, records, queued, downs, fifo_resets


def check_close_copies(expected, directory, checker, arrivals, problems):
    """A stripe close copy not yet sent on a link when the link is reset, or takes a resynchronise
    command, must come on that link as failed after the resynchronisation. Two kinds of copy are known
    to have been unsent: one whose copy on the other link had already arrived when the reset was asked
    for (unless a core reset came in between) and one that the probe saw waiting at the link's frame
    FIFO across the reset. A command is also checked against the stripes that the probe saw held and the
    copies it saw queued when the link took the command."""
    wanted = expected.get("close_copies", {})
    syncs = [[time for time, link_, frame in arrivals if link_ == link and frame.error is None
              and frame.type == TYPE_SYNC] for link in (LINK_A, LINK_B)]

    def copy_after(link, since, matches):
        """The first copy on a link after the first sync that follows a time, with the sync's time."""
        sync = next((time for time in syncs[link] if time > since), None)
        if sync is None:
            return None, None
        return sync, next((record for time, record in checker.closes[link] if time > sync and matches(record)), None)

    def judge(link, since, matches, name, why):
        sync, record = copy_after(link, since, matches)
        where = f"stripe {name} on link {'AB'[link]}, {why}"

        # A copy that arrives between the request and the sync left before the reset took effect
        if any(since < time < (sync or float("inf")) and matches(copy) for time, copy in checker.closes[link]):
            return False
        if sync is None:
            problems.append(f"close copies: {where}: no sync frame followed the reset")
        elif record is None:
            problems.append(f"close copies: {where}: no stripe close came after the sync at {sync:.0f} ns")
        elif record.status != STATUS_FAILED:
            problems.append(f"close copies: {where}: the copy after the sync at {sync:.0f} ns is {record}")
        return True

    link_resets, core_resets = reset_writes(os.path.join(directory, "node.log"))
    register_resets = list(link_resets)

    # The query node repeats a command until the sync, so only the first of a series asks for one
    for requested, link in resync_commands(os.path.join(directory, "node.log")):
        if not any(time < requested and link_ == link and not any(time < sync < requested for sync in syncs[link])
                   for time, link_ in link_resets):
            link_resets.append((requested, link))
    link_resets.sort()
    seen, ruled = set(), set()
    for requested, link in link_resets:
        other = 1 - link
        core = max((time for time in core_resets if time < requested), default=-1.0)
        sent = {record.stripe for time, record in checker.closes[link] if time < requested}
        for time, record in checker.closes[other]:
            number = record.stripe
            if core < time < requested and number not in sent and number not in seen:
                seen.add(number)
                if judge(link, requested, lambda copy, number=number: copy.stripe == number, f"{number:#x}",
                         f"closed on link {'AB'[other]} before the reset asked for at {requested:.0f} ns"):
                    ruled.add(number)

    hits = windows = 0
    held = [0, 0]
    probe = os.path.join(directory, "close_probe.txt")
    if os.path.exists(probe):
        with open(probe) as handle:
            for fields in map(str.split, handle):
                if len(fields) == 4 and fields[2] == "close_in_path":
                    hits += 1
                    time, link, low = float(fields[0]), int(fields[1]), int(fields[3])
                    judge(link, time, lambda copy, low=low: copy.stripe & 0xFFF == low, f"{low:#05x} (low bits)",
                          f"waiting in the merge path across the reset that ended at {time:.0f} ns")
        events = read_probe(probe)
        windows = check_commands(events, checker, arrivals, syncs, judge, problems)
        held = check_link_resets(events, checker, arrivals, syncs, register_resets, problems)
    elif any(wanted.get(name) for name in ("merge_path_hits", "resync_window_closes", "reset_held_stripes",
                                           "reset_held_frames")):
        problems.append("close copies: the run wrote no close probe log")

    if hits < wanted.get("merge_path_hits", 0):
        problems.append(f"close copies: {hits} close copies waited in the merge path across a link reset, "
                        f"the scenario needs {wanted['merge_path_hits']}")
    if len(ruled) < wanted.get("reset_rule_stripes", 0):
        problems.append(f"close copies: {len(ruled)} stripes had closed on one link and not the other when "
                        f"that link was reset, the scenario needs {wanted['reset_rule_stripes']}")
    if windows < wanted.get("resync_window_closes", 0):
        problems.append(f"close copies: {windows} close records were taken and queued between a resynchronise "
                        f"command and its sync, the scenario needs {wanted['resync_window_closes']}")
    if held[0] < wanted.get("reset_held_stripes", 0):
        problems.append(f"link resets: {held[0]} stripes were held when a link register reset was reported, the "
                        f"scenario needs {wanted['reset_held_stripes']}")
    if held[1] < wanted.get("reset_held_frames", 0):
        problems.append(f"link resets: {held[1]} data frames of stripes held at a link register reset came on the "
                        f"other link after it, the scenario needs {wanted['reset_held_frames']}")
    print(f"close copies: {len(link_resets)} link resets or commands asked for, {len(ruled)} stripes closed on "
          f"the other link before one, {hits} copies in the merge path across one, {windows} close records taken "
          "between a command and its sync")
    print(f"link resets: {held[0]} stripes held when a link register reset was reported, {held[1]} data frames "
          "of them on the other link after the report, each already queued there")


def check_commands(events, checker, arrivals, syncs, judge, problems):
    """A resynchronise command starts the resynchronisation when the link takes it. Every stripe held
    then fails: the query node reports it failed, no data frame of it comes on that link after the sync,
    and its copy there says failed, with cause 15, column 0 and row group 0 unless it repeats a failed
    record as it was. A copy queued on the link and not yet arrived then goes out as failed after the
    sync. Returns how many held stripes had their close record taken and queued on the link between the
    command and its apply, the case that the command's own timing decides."""
    taken, applied, records, queued = events[:4]
    windows = 0
    for time, link, held in taken:
        name = "AB"[link]
        apply = next((moment for moment, link_ in applied if link_ == link and moment >= time), None)
        sync = next((moment for moment in syncs[link] if moment > time), None)
        if apply is None or sync is None:
            problems.append(f"close copies: the command that link {name} took at {time:.0f} ns was never applied "
                            "or followed by a sync frame")
            continue

        for number in held:
            where = f"stripe {number:#x}, held when link {name} took the command at {time:.0f} ns"
            copy = next(((moment, record) for moment, record in checker.closes[link]
                         if moment > sync and record.stripe == number), None)
            other = [record for moment, record in checker.closes[1 - link] if record.stripe == number]
            final = checker.records.get(number)
            if final is None or final.status != STATUS_FAILED:
                problems.append(f"close copies: {where}: the query node reports {final}")
            if copy is None:
                problems.append(f"close copies: {where}: no copy on link {name} after the sync at {sync:.0f} ns")
                continue
            record = copy[1]
            repeated = record in other and record.status == STATUS_FAILED
            if record.status != STATUS_FAILED or not (
                    repeated or (record.cause, record.column, record.row_group) == (RESYNC_CAUSE, 0, 0)):
                problems.append(f"close copies: {where}: the copy after the sync at {sync:.0f} ns is {record}")
            late = [moment for moment, link_, frame in arrivals if link_ == link and sync < moment < copy[0]
                    and frame.error is None and frame.type == TYPE_DATA and frame.stripe == number & 0xFFF]
            if late:
                problems.append(f"close copies: {where}: {len(late)} data frames of it came on link {name} after "
                                f"the sync, the first at {late[0]:.0f} ns")

            # Taken from the scheduler and queued on the link while the link finished its frame
            record_time = next((moment for moment, stripe, _ in records if stripe == number and moment > time), None)
            if (record_time is not None and record_time < apply
                    and any(record_time <= moment < apply and link_ == link and low == number & 0xFFF
                            for moment, link_, low in queued)):
                windows += 1

        # Copies queued on the link that had not arrived when it took the command
        last = {}
        for moment, link_, low in queued:
            if link_ == link and moment < time:
                last[low] = moment
        for low, moment in sorted(last.items()):
            if not any(moment < arrival <= time and record.stripe & 0xFFF == low
                       for arrival, record in checker.closes[link]):
                judge(link, time, lambda copy, low=low: copy.stripe & 0xFFF == low, f"{low:#05x} (low bits)",
                      f"queued on link {name} when it took the command at {time:.0f} ns")
    return windows


def check_link_resets(events, checker, arrivals, syncs, register_resets, problems):
    """A link register reset fails every stripe that the scheduler holds when the reset is reported to
    the core (link_down). Such a stripe closes failed, with cause 15 unless the scheduler's own record of
    it had failed, and no data frame of it comes on the reset link after the next sync. On the other
    link a data frame of it may still come if it was already in that link's frame FIFO at the report. The link numbers the frames of its FIFO from zero after the first sync that follows the
    FIFO's last reset, so such a frame must come before that sync, or after it with a sequence number
    below the headers written since that reset, and in any case before the sync that follows the FIFO's
    next reset. Returns how many stripes were held at a report and how many data frames of them came on
    the other link after it."""
    taken, applied, records, queued, downs, fifo_resets = events
    stripes = frames = 0
    for time, link, other_headers, held in downs:
        name, other = "AB"[link], 1 - link

        # Downs and commands before the first sync come from the start-up reset, and a down that follows a
        # command taken on the link is the command's own
        if not syncs[link] or time < syncs[link][0]:
            continue
        previous = max([moment for moment, link_, _, _ in downs if link_ == link and moment < time]
                       + [syncs[link][0]])
        if any(previous < moment <= time and link_ == link for moment, link_, _ in taken):
            continue
        if not any(moment < time and link_ == link for moment, link_ in register_resets):
            problems.append(f"link resets: link {name} went down at {time:.0f} ns with no register reset or "
                            "command before it")
            continue

        sync = next((moment for moment in syncs[link] if moment > time), None)
        if sync is None:
            problems.append(f"link resets: no sync frame followed the reset of link {name} reported at {time:.0f} ns")
            continue

        # Epochs of the other link's FIFO: the one it filled at the report, and the next
        last_reset = max((moment for moment, link_ in fifo_resets if link_ == other and moment <= time),
                         default=-1.0)
        next_reset = min((moment for moment, link_ in fifo_resets if link_ == other and moment > time),
                         default=None)
        queued_from = next((moment for moment in syncs[other] if moment > last_reset), None)
        refilled_from = None
        if next_reset is not None:
            refilled_from = next((moment for moment in syncs[other] if moment > next_reset), None)

        for number in held:
            stripes += 1
            where = f"stripe {number:#x}, held when the reset of link {name} was reported at {time:.0f} ns"
            final = checker.records.get(number)
            own = next((status for moment, stripe, status in records if stripe == number), 0)
            if final is None or final.status != STATUS_FAILED or (not own and final.cause != RESYNC_CAUSE):
                problems.append(f"link resets: {where}: the query node reports {final}")

            for moment, link_, frame in arrivals:
                if (moment <= time or frame.error is not None or frame.type != TYPE_DATA
                        or frame.stripe != number & 0xFFF):
                    continue
                if link_ == link and moment > sync:
                    problems.append(f"link resets: {where}: a data frame of it came on link {name} at "
                                    f"{moment:.0f} ns, after the sync at {sync:.0f} ns")
                elif link_ == other:
                    frames += 1
                    if refilled_from is not None and moment > refilled_from:
                        problems.append(f"link resets: {where}: a data frame of it came on link {'AB'[other]} "
                                        f"at {moment:.0f} ns, after that link's FIFO was reset at "
                                        f"{next_reset:.0f} ns and synced again")
                    elif queued_from is not None and moment > queued_from and frame.sequence >= other_headers:
                        problems.append(f"link resets: {where}: a data frame of it came on link {'AB'[other]} "
                                        f"at {moment:.0f} ns with sequence number {frame.sequence}, but only "
                                        f"{other_headers} frames were queued there at the report")
    return stripes, frames


def check_close_times(checker, begins, problems):
    """A stripe close can only follow the first frame of its stripe, so none may come before the first
    stripe begins. Numbers that were never sent are left to the egress checker."""
    first = min(begins.values(), default=None)
    for link, link_closes in enumerate(checker.closes):
        for time, record in link_closes:
            if first is None or time < first:
                when = "before any stripe was sent"
            elif time < begins.get(record.stripe, first):
                when = f"before its first frame began at {begins[record.stripe] / 1000:.3f} us"
            else:
                continue
            problems.append(f"egress: close of stripe {record.stripe} (status {record.status}, cause "
                            f"{record.cause}) on link {'AB'[link]} at {time / 1000:.3f} us, {when}")


# Registers

def read_times(path):
    """Time at which the query node sent each register read, by tag."""
    times = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[1:4] == ["send", "type", "3"]:
                times[int(fields[5])] = float(fields[0])
    return times


def counted_before(arrivals, time, since=0.0):
    counts = [0, 0]
    for arrival, link, frame in arrivals:
        if since <= arrival < time and frame.error is None and frame.type in COUNTED_TYPES:
            counts[link] += 1
    return counts


def epochs_before(arrivals, time, since=0.0):
    """New epochs seen on each link before a time: sync frames whose epoch differs from the last sync's.
    Counting starts again at the end of a board reset, as the design's counters do."""
    counts, last = [0, 0], [None, None]
    for arrival, link, frame in sorted(arrivals, key=lambda item: item[0]):
        if arrival < since:
            continue
        if arrival >= time:
            break
        if frame.error is None and frame.type == TYPE_SYNC and frame.epoch != last[link]:
            counts[link] += 1
            last[link] = frame.epoch
    return counts


# A link counts a new epoch shortly before its first sync frame leaves, so a sync that follows the response
# closely may already be counted
EPOCH_SLACK_NS = 1000


def check_registers(expected, checker, report, problems, arrivals, requested, since=0.0):
    responses = {}
    filler = expected.get("close_copies", {}).get("filler_read")
    for link, address, tag, status, value in report.register_responses:
        if filler is not None and tag == filler[0]:
            if (address, status, value) != (filler[1], 0, filler[2]):
                problems.append(f"register: filler read answered {value:#x} (status {status}) for {address:#x}")
            continue
        if tag in responses:
            problems.append(f"register: tag {tag} answered twice")
        responses[tag] = (link, address, status, value)

    # Counters count each stripe once, however often its close record came
    closes = max(([record for time, record in link_closes if time >= since] for link_closes in checker.closes),
                 key=len)

    # A copy written again after a link reset is not counted, even where it turns a complete record failed
    complete_copies = {record.stripe: record for link_closes in checker.closes for time, record in link_closes
                       if time >= since and record.status == STATUS_COMPLETE}
    closes = [complete_copies.get(record.stripe, record) if record.cause == RESYNC_CAUSE else record
              for record in closes]
    complete = len({record.stripe for record in closes if record.status == STATUS_COMPLETE})
    failed = [record for record in closes if record.status == STATUS_FAILED]
    failed_stripes = len({record.stripe for record in failed})
    checked = unchecked = 0
    for tag, address, name, expect in expected["registers"]:
        kind = expect[0]
        if tag not in responses:
            if kind == "optional":
                checked += 1
            else:
                problems.append(f"register: no response to the read of {name} (tag {tag})")
            continue
        link, answered, status, value = responses[tag]
        if answered != address:
            problems.append(f"register: tag {tag} answered for address {answered:#x}, read {address:#x}")
            continue
        if kind == "unmapped":
            good = status == 1 and value == 0
            want = "status 1 and zero"
        elif status != 0:
            good, want = False, "status 0"
        elif kind == "any":
            good, want = True, "any value"
        elif kind == "optional":
            good, want = value == expect[1], f"{expect[1]:#x} or no response"
        elif kind == "equal":
            if expected["counters_reset"] and name.startswith(("INGRESS_", "STRIPES_", "RETURN_")):
                unchecked += 1
                continue
            good, want = value == expect[1], f"{expect[1]:#x}"
        elif kind == "mask":
            good, want = value & expect[1] == expect[2], f"{expect[2]:#x} under mask {expect[1]:#x}"
        elif kind == "at_least":
            good, want = value >= expect[1], f"at least {expect[1]}"
        else:
            what = expect[1]
            if expected["counters_reset"] and what not in ("sdram_busy",):
                unchecked += 1
                continue
            # Frames that arrived between the read and its response may or may not be counted
            high, answered_at = checker.counted_before.get(tag, ([0, 0], 0.0))
            base = counted_before(arrivals, since)
            high = [count - earlier for count, earlier in zip(high, base)]
            low = counted_before(arrivals, requested.get(tag, 0.0), since)
            if what in ("egress_a_frames", "egress_b_frames"):
                link = LINK_A if what == "egress_a_frames" else LINK_B
                good = low[link] <= value <= high[link]
                want = f"{low[link]} to {high[link]} counted frames seen on link {'AB'[link]}"
            elif what == "stripes_complete":
                good, want = value == complete, f"{complete} stripes closed complete"
            elif what == "stripes_failed":
                good, want = value == failed_stripes, f"{failed_stripes} stripes closed failed"
            elif what == "last_failure":
                cause = failed[-1].cause if failed else 0
                good, want = value & 0xFF == cause, f"cause {cause} in bits 7-0"
            elif what in ("egress_a_resyncs", "egress_b_resyncs"):
                link = LINK_A if what == "egress_a_resyncs" else LINK_B
                first = epochs_before(arrivals, requested.get(tag, 0.0), since)[link]
                last = epochs_before(arrivals, answered_at + EPOCH_SLACK_NS, since)[link]
                good = first <= value <= last
                want = f"{first} to {last} new epochs seen on link {'AB'[link]}"
            elif what == "sdram_busy":
                good, want = value > 0, "above zero"
            elif what == "sdram_write_bytes":
                low = -(-expected["committed_bytes"] // 64)
                high = -(-expected["sent_bytes"] // 64) + 64
                good, want = low <= value <= high, f"{low} to {high} units of 64 bytes"
            elif what == "sdram_read_bytes":
                low = expected["descriptor_bytes"] // 64
                good, want = value >= low, f"at least {low} units of 64 bytes (the committed descriptors)"
            else:
                raise ValueError(f"unknown run value {what}")
        if good:
            checked += 1
        else:
            problems.append(f"register: {name} read {value:#x} (status {status}), expected {want}")
    print(f"registers: {checked} reads as expected, {unchecked} not checked after a core reset, "
          f"{len(expected['registers']) - checked - unchecked} wrong or missing")


# Rate runs

RATE_TARGET = 320.0          # MB/s of encoded stripe data
EGRESS_PAYLOAD = 900.0       # MB/s of payload over both links
SDRAM_REGISTERS = {0x060: "busy", 0x064: "cycles", 0x068: "write_bursts", 0x06C: "read_bursts"}


def first_word(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "begin":
                return float(fields[0])
    return None


def megabytes_per_second(size, nanoseconds):
    return size / nanoseconds * 1000.0 if nanoseconds > 0 else 0.0


def check_rate(expected, checker, report, arrivals, directory, problems):
    """Encoded stripe bytes over time. The first stripe is written whole before any lane starts on
    it, and the last decodes with no stripe being written beside it, so the sustained rate is taken
    from the first close to the one before last, over the stripes in between. Denser columns are
    allowed the rate at which egress carries 900 MB/s of their output."""
    begin = first_word(os.path.join(directory, "ingress.log"))
    numbers = sorted(number for number, outcome in checker.expected.items()
                     if isinstance(outcome, StripeOutcome))
    closed = {}
    for link_closes in checker.closes:
        for time, record in link_closes:
            closed[record.stripe] = max(closed.get(record.stripe, 0.0), time)
    if begin is None or len(numbers) < 3 or any(number not in closed for number in numbers):
        problems.append(f"rate: needs the first ingress word and at least three closed stripes, got "
                        f"{begin}, {len(numbers)} stripes and {len(closed)} closes")
        return

    encoded = {number: len(expected["images"][number]) for number in numbers}
    decoded = {number: sum(len(data) for batch in checker.expected[number].batches.values()
                           for data in batch.buffers.values()) for number in numbers}
    starts = ingress_log(os.path.join(directory, "ingress.log"))
    print("rate: stripe, first frame sent (us), close (us), encoded bytes, decoded bytes")
    for number in numbers:
        print(f"rate: {number:#x} {starts.get(number, 0.0) / 1000:.1f} {closed[number] / 1000:.1f} "
              f"{encoded[number]} {decoded[number]}")

    middle = numbers[1:-1]
    window = closed[numbers[-2]] - closed[numbers[0]]
    sustained = megabytes_per_second(sum(encoded[number] for number in middle), window)
    whole = megabytes_per_second(sum(encoded.values()), closed[numbers[-1]] - begin)
    ratio = sum(decoded[number] for number in middle) / sum(encoded[number] for number in middle)
    target = min(RATE_TARGET, EGRESS_PAYLOAD / ratio)
    payload = sum(len(frame.payload) for time, _, frame in arrivals
                  if frame.type == TYPE_DATA and frame.error is None
                  and closed[numbers[0]] < time <= closed[numbers[-2]])
    print(f"rate: sustained {sustained:.1f} MB/s over {window / 1000:.1f} us from the first close to the one "
          f"before last, against {target:.1f} MB/s at a decoded ratio of {ratio:.3f}")
    print(f"rate: egress payload {megabytes_per_second(payload, window):.1f} MB/s in the same interval, "
          f"{whole:.1f} MB/s from the first ingress word to the last close")

    values = {SDRAM_REGISTERS[address]: value for _, address, _, status, value in report.register_responses
              if address in SDRAM_REGISTERS and status == 0}
    if len(values) == len(SDRAM_REGISTERS) and values["cycles"]:
        data_cycles = 8 * (values["write_bursts"] + values["read_bursts"])
        print(f"rate: sdram {values['write_bursts'] * 64} bytes written, {values['read_bursts'] * 64} read, "
              f"data on {100 * data_cycles / values['cycles']:.1f}% and busy on "
              f"{100 * values['busy'] / values['cycles']:.1f}% of {values['cycles']} cycles")
    else:
        problems.append("rate: the SDRAM counters were not read back")
    if sustained < target:
        problems.append(f"rate: sustained {sustained:.1f} MB/s is under {target:.1f} MB/s")


# Loopback: the testbench's own bits decoded with the model's functions

def read_bits(path, pairs):
    with open(path) as handle:
        samples = [int(line, 16) for line in handle if not line.startswith("#") and line.strip()]
    return [[sample >> pair & 1 for sample in samples] for pair in range(pairs)]


def nibble_phase(bits):
    counts = [0] * 4
    for start in range(0, len(bits) - 4):
        if bits[start:start + 4] == [1, 1, 0, 0]:
            counts[start % 4] += 1
    return counts.index(max(counts))


def nibbles_of(bits, phase):
    return [bits[start] << 3 | bits[start + 1] << 2 | bits[start + 2] << 1 | bits[start + 3]
            for start in range(phase, len(bits) - 3, 4)]


def link_words(bits):
    """Words of an eight-pair link, each pair aligned and deskewed on the first start of frame."""
    starts = []
    for pair_bits in bits:
        phase = nibble_phase(pair_bits)
        nibbles = nibbles_of(pair_bits, phase)
        run = 0
        first = None
        for index, nibble in enumerate(nibbles):
            if nibble == IDLE_NIBBLE:
                run += 1
            elif nibble == START_NIBBLE and run >= 64:
                first = index
                break
            else:
                run = 0
        if first is None:
            raise ValueError("a pair never shows a start of frame after 64 idle nibbles")
        starts.append(phase + 4 * first)
    length = min(len(pair_bits) - start for pair_bits, start in zip(bits, starts)) // 4 * 4
    return pair_bits_to_words([pair_bits[start:start + length] for pair_bits, start in zip(bits, starts)])


def frames_in(words, header_words):
    """Frames as word lists, taken by their length field the way a receiver does."""
    frames, position = [], 0
    while position < len(words):
        if words[position] != START_OF_FRAME:
            position += 1
            continue
        if position + 1 >= len(words):
            break
        length = words[position + 1] >> 16
        count = 2 + header_words + -(-length // 4)
        frames.append(words[position:position + count])
        position += count
    return frames


def check_loopback(expected, directory, problems):
    sent = expected["ingress_frames"]
    logged = [words for _, words in read_frame_file(os.path.join(directory, "loop_ingress.txt"))]
    if logged != sent:
        problems.append(f"loopback: the testbench receiver logged {len(logged)} ingress frames that differ "
                        f"from the {len(sent)} sent")
    decoded = frames_in(link_words(read_bits(os.path.join(directory, "ingress_bits.txt"), 8)),
                        INGRESS_HEADER_WORDS)
    if decoded[:len(sent)] != sent:
        first = next((index for index, (have, want) in enumerate(zip(decoded, sent)) if have != want),
                     min(len(decoded), len(sent)))
        problems.append(f"loopback: ingress pins decoded by the model's pair order differ from frame {first}")

    egress = [words for _, words in read_frame_file(os.path.join(directory, "frames_a.txt"))]
    decoded = frames_in(link_words(read_bits(os.path.join(directory, "egress_a_bits.txt"), 8)),
                        EGRESS_HEADER_WORDS)
    if decoded[:len(egress)] != egress:
        problems.append("loopback: link A pins decoded by the model's pair order differ from the receiver's log")

    bits = read_bits(os.path.join(directory, "return_bits.txt"), 1)[0]
    frames, bad, cut = parse_return_nibbles(nibbles_of(bits, nibble_phase(bits)))
    monitored = []
    with open(os.path.join(directory, "return_frames.txt")) as handle:
        for line in handle:
            if not line.startswith("#"):
                fields = line.split()
                monitored.append((bytes(int(byte, 16) for byte in fields[1:13]), fields[13]))
    bodies = [frame.body() for frame in frames]
    if bad or [body for body, _ in monitored] != bodies or any(status != "ok" for _, status in monitored):
        problems.append(f"loopback: return pins decode to {len(bodies)} frames ({bad} bad, {cut} cut at the end) "
                        f"by the model, the monitor logged {len(monitored)}")
    credits = sum(1 for frame in frames if frame.type == 1)
    print(f"loopback: {len(logged)} ingress frames logged, {len(decoded)} link A frames and "
          f"{len(frames)} return frames ({credits} credits) decoded from the pins by the model's functions")


# SDRAM contents at the end of the run

def check_sdram(expected, directory):
    """Which stripe image each buffer holds at the end. This is a diagnosis, not a pass criterion,
    because a later stripe may have overwritten part of a buffer."""
    path = os.path.join(directory, "sdram.txt")
    if not os.path.exists(path):
        return
    buffers = [bytearray(), bytearray()]
    known = [[], []]
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            buffer, _, word = line.split()
            value = int(word, 16) if "x" not in word.lower() else 0
            buffers[int(buffer)] += value.to_bytes(8, "little")
            known[int(buffer)].append("x" not in word.lower())
    for buffer, data in enumerate(buffers):
        best = None
        for number, image in expected["images"].items():
            length = min(len(image), len(data))
            first = next((index for index in range(length) if data[index] != image[index]), length)
            if best is None or first > best[1]:
                best = (number, first, len(image))
        if best is None or not any(known[buffer]):
            print(f"sdram: buffer {buffer} was never written")
        elif best[1] >= best[2]:
            print(f"sdram: buffer {buffer} holds the image of stripe {best[0]:#x} intact ({best[2]} bytes)")
        elif best[1] >= len(data):
            print(f"sdram: buffer {buffer} holds the first {len(data)} bytes of the image of stripe {best[0]:#x} "
                  f"intact, as far as the dump goes ({best[2]} bytes)")
        else:
            print(f"sdram: buffer {buffer} matches stripe {best[0]:#x} only up to byte {best[1]} of {best[2]}")


# Run log

def check_log(path, problems):
    with open(path) as handle:
        log = handle.read()
    for line in log.splitlines():
        if (line.startswith("ERROR") or "sdram_model:" in line or "%Error" in line or "%Fatal" in line
                or "internal error" in line or line.startswith("FATAL")):
            problems.append(f"simulation: {line.strip()}")
    if not re.search(r"^run complete at", log, re.MULTILINE):
        problems.append("simulation: the run did not reach its end")


def main():
    parser = argparse.ArgumentParser(description="Check one top-level scenario run against the model.")
    parser.add_argument("directory")
    parser.add_argument("--log", default=None)
    arguments = parser.parse_args()
    directory = arguments.directory
    problems = []

    with open(os.path.join(directory, "expected.pickle"), "rb") as handle:
        expected = pickle.load(handle)
    check_log(arguments.log or os.path.join(directory, "run.log"), problems)
    try:
        checker, report, arrivals = check_egress(expected, directory, problems)
        if not expected["loopback"]:
            check_close_copies(expected, directory, checker, arrivals, problems)

        # The stand-in sends the model's frames without waiting for ingress
        if not expected["loopback"]:
            check_close_times(checker, stripe_begins(os.path.join(directory, "ingress.log")), problems)
        requested = read_times(os.path.join(directory, "node.log"))
        since = board_reset_end(os.path.join(directory, "node.log"))
        if expected.get("board_resets") and not since:
            problems.append("board reset: the query node never held reset_n low")
        for number in expected.get("cut_stripes", []):
            if number not in skipped_stripes(os.path.join(directory, "ingress.log")):
                problems.append(f"board reset: stripe {number:#x} was not cut by it, so the case did not "
                                "reset in mid-stripe")
        check_registers(expected, checker, report, problems, arrivals, requested, since)
        if expected.get("rate"):
            check_rate(expected, checker, report, arrivals, directory, problems)
        if expected["loopback"]:
            check_loopback(expected, directory, problems)
        else:
            check_sdram(expected, directory)
    except Exception as error:  # a checker that cannot finish fails the run

        problems.append(f"checker: {type(error).__name__}: {error}")

    for problem in problems:
        print(f"  {problem}")
    print(f"{'PASS' if not problems else 'FAIL'} {expected['name']}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
