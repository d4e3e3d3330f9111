"""Checker self-test: a clean synthetic run passes, and each rule fires on a run with its own fault."""

import os
import pickle
import random
import struct
import sys
import tempfile
from dataclasses import replace

import check_links
from orcmodel.column import encode_string_column
from orcmodel.descriptor import Stripe
from orcmodel.egress import TYPE_STATUS, TYPE_SYNC, EgressFrame, reference_egress
from orcmodel.links import IDLE, RawFrame, ReturnFrame, crc32, words_to_bytes

US = 1_000_000
SAMPLE_PS = 2083
WORD_PS = 4 * SAMPLE_PS
EPOCH = 5
ID_VALUE = 0x43524F50

# A resynchronise command on link A arrives while this frame is on the wire, and the next three are lost
RESYNC_ON_WIRE = 20
RESYNC_LOST = 3


def small_stripe():
    rng = random.Random(7)
    values = [None if rng.random() < 0.2 else bytes(rng.randrange(97, 123) for _ in range(rng.randrange(30)))
              for _ in range(900)]
    return Stripe(0x123, [(1, encode_string_column(values, 30, encoding="direct"))],
                  [group % 5 != 3 for group in range(30)])


class SyntheticRun:
    """Both links, the return link and the event log of a run that keeps every rule."""

    def __init__(self, resync=False):
        self.stripes = [small_stripe()]
        self.model = [list(frames) for frames in reference_egress(self.stripes, link_split="random", seed=3)]
        self.events = []
        self.returns = []
        self.words = [[], []]
        self.counted = [0, 0]
        self.total = [0, 0]
        self.epoch = [EPOCH, EPOCH]
        self.resync_end = None
        self.resync_lost = []
        self.link_start = [1 * US, 1 * US]
        self.response_tags = 0
        self.responses = {}
        self.return_edit = lambda nibbles: nibbles
        self.return_tail_bits = []

        for link, name in enumerate("ab"):
            self.event(0, f"H 0 {name} 1")
            self.event(1 * US, f"H {1 * US} {name} 0")
        self.event(0, "H 0 core 1")
        self.event(US // 2, f"H {US // 2} core 0")
        self.event(0, "H 0 return 1")
        self.event(US, f"H {US} return 0")

        # Sync, then the credit of its epoch
        for link in range(2):
            self.idle_until(link, 12 * US)
            self.send(link, EgressFrame(TYPE_SYNC, epoch=EPOCH))
        self.command(1, 0, EPOCH, 0, 10_000, "credit", start=13 * US)
        self.command(1, 1, EPOCH, 0, 10_000, "credit", start=13 * US + 400_000)
        self.event(14 * US, f"M {14 * US} counters cleared")
        self.read(0x000, ID_VALUE, "read", start=14 * US, answer_at=15 * US, send=False)

        # Counted frames, an idle word after every 16th
        for link in range(2):
            self.idle_until(link, 16 * US)
            frames = list(self.model[link])
            if link == 0:
                frames.insert(2, self.response_frame(0))
            lost = range(RESYNC_ON_WIRE + 1, RESYNC_ON_WIRE + 1 + RESYNC_LOST) if resync and link == 0 else ()
            model_index = 0
            run = 0
            for position, frame in enumerate(frames):
                if position in lost:
                    model_index += 1
                    continue
                time = self.now(link)
                if frame.type == 4:
                    self.event(time - US, f"W {time - US} 0 r0 {time - 2 * US}")
                else:
                    self.event(time - US, f"W {time - US} {link} {model_index} {time - 2 * US}")
                    model_index += 1
                self.send(link, replace(frame, epoch=self.epoch[link], sequence=self.sequence(link)))
                if frame.type == 3:
                    self.event(time + US // 10, f"CS {time + US // 10} {link}")
                run += 1
                if run == 16:
                    self.words[link].append(IDLE)
                    run = 0
                if lost and position == RESYNC_ON_WIRE:
                    self.resynchronise(time, [model_index + count for count in range(RESYNC_LOST)])
                    run = 0

        # Status frames 20 us after the last frame, then the counter read
        for link in range(2):
            self.words[link].append(IDLE)
            self.idle_until(link, self.now(link) + 20 * US)
            self.send(link, EgressFrame(TYPE_STATUS, epoch=self.epoch[link], sequence=self.sequence(link)))
        end = max(self.now(0), self.now(1)) + 2 * US
        counted_a = self.total[0]
        self.read(0x070, 0, "frames-a", start=end, answer_at=end + 2 * US, data=counted_a)
        for link in range(2):
            self.idle_until(link, end + 10 * US)
            self.words[link] += [IDLE] * (-len(self.words[link]) % 16)
        self.event(end + 12 * US, f"Z {end + 12 * US} failures 0 eye 0 0 flash_clock 0")

    # Building blocks

    def event(self, time, line):
        self.events.append((time, line))

    def now(self, link):
        return self.link_start[link] + len(self.words[link]) * WORD_PS

    def idle_until(self, link, time):
        while self.now(link) < time:
            self.words[link].append(IDLE)

    def send(self, link, frame):
        self.words[link] += frame.words()
        if frame.type in (1, 2, 3, 4):
            self.counted[link] += 1
            self.total[link] += 1

    def sequence(self, link):
        return self.counted[link]

    def command(self, kind, link_or_tag, epoch, address, value, label, start, corrupt=0):
        end = start + 333_000
        self.returns.append((start, ReturnFrame(kind, link_or_tag, epoch, address, value)))
        self.event(start, f"R {start} {end} {kind} {link_or_tag} {epoch} {address} {value} {corrupt} {label}")
        return end

    def read(self, address, expected, label, start, answer_at, data=None, send=True):
        tag = self.response_tags
        self.response_tags += 1
        mask = 0xFFFFFFFF if data is None else 0
        self.event(start, f"C {start} {tag} read {address} {expected} {mask} 0 {label}")
        self.command(3, tag, 0, address, 0, label, start)
        value = expected if data is None else data
        self.event(answer_at, f"Q {answer_at} {tag} {address} 0 {value} 0 1")
        self.responses[tag] = (address, tag, 0, value)
        if send:
            self.idle_until(0, answer_at + US)
            time = self.now(0)
            self.event(time - 1000, f"W {time - 1000} 0 r{tag} {time - 2000}")
            self.send(0, replace(self.response_frame(tag), epoch=self.epoch[0], sequence=self.sequence(0)))

    def resynchronise(self, on_wire_start, lost_ids):
        """Link A takes a command naming its epoch while a frame is on the wire, and loses the frames
        written behind it. The last of them is begun just after the command ends, before the take."""
        end = self.command(4, 0, self.epoch[0], 0, 0, "resync", start=on_wire_start - 300_000)
        self.resync_end = end
        self.event(end + 150_000, f"LD {end + 150_000} 0")
        self.resync_lost = lost_ids
        for count, frame_id in enumerate(lost_ids):
            written = end - 100_000 * (len(lost_ids) - 1 - count) + 150_000
            self.event(written, f"W {written} 0 {frame_id} {written - 50_000}")

        # Sync of the next epoch behind the frame on the wire, then its credit
        self.words[0].append(IDLE)
        self.epoch[0] += 1
        self.counted[0] = 0
        self.send(0, EgressFrame(TYPE_SYNC, epoch=self.epoch[0]))
        credit_end = self.command(1, 0, self.epoch[0], 0, 10_000, "credit", start=self.now(0) + US // 2)
        self.idle_until(0, credit_end + 2 * US)

    def response_frame(self, tag):
        address, tag, status, value = self.responses[tag]
        return EgressFrame(4, payload=struct.pack("<HBBI", address, tag, status, value))

    # Files

    def write(self, folder):
        with open(os.path.join(folder, "frames.pickle"), "wb") as handle:
            pickle.dump({"stripes": self.stripes, "links": self.model, "scenario": "synthetic", "seed": 0}, handle)
        with open(os.path.join(folder, "events.log"), "w") as handle:
            for _, line in sorted(self.events, key=lambda item: item[0]):
                handle.write(line + "\n")
        for link, name in enumerate("ab"):
            samples = bytearray()
            for word in self.words[link]:
                for position in range(4):
                    samples.append(sum(((word >> (4 * pair + 3 - position)) & 1) << pair for pair in range(8)))
            write_capture(os.path.join(folder, f"capture_{name}.txt"), samples, self.link_start[link])
        nibbles = [0xC] * 1024
        for _, frame in sorted(self.returns, key=lambda item: item[0]):
            nibbles += frame.nibbles() + [0xC] * 8
        nibbles += [0xC] * (-len(nibbles) % 16)
        nibbles = self.return_edit(nibbles)
        bits = bytearray(nibble >> shift & 1 for nibble in nibbles for shift in (3, 2, 1, 0))
        write_capture(os.path.join(folder, "return.txt"), bits + bytearray(self.return_tail_bits), 0, pad=False)


def write_capture(path, samples, start, pad=True):
    if pad:
        samples = samples + bytearray(-len(samples) % 64)
    with open(path, "w") as handle:
        for line in range(0, len(samples), 64):
            handle.write(f"{start + line * SAMPLE_PS} {samples[line:line + 64].hex()}\n")


# Faults, each with the text its failure must contain

def frame_positions(words):
    positions = []
    index = 0
    while index < len(words):
        if words[index] == 0x55555555:
            positions.append(index)
            index += 6 + -(-(words[index + 1] >> 16) // 4)
        else:
            index += 1
    return positions


def rebuild(run, link, index, change):
    """Replace the frame at a position with a changed copy, keeping its CRC good."""
    words = run.words[link]
    start = frame_positions(words)[index]
    length = 6 + -(-(words[start + 1] >> 16) // 4)
    body = words_to_bytes(words[start + 1:start + length - 1])
    payload_length = words[start + 1] >> 16
    raw = RawFrame(words[start + 1:start + 5], body[16:16 + payload_length], None)
    new = change(EgressFrame.from_raw(raw)).words()
    run.words[link] = words[:start] + new + words[start + length:]


def replace_lines(run, test, change):
    run.events = [(time, change(line) if test(line) else line) for time, line in run.events]


def fault_crc(run):
    run.words[0][frame_positions(run.words[0])[5] + 6] ^= 0x100


def fault_junk(run):
    words = run.words[1]
    middle = next(index for index in range(frame_positions(words)[0] + 8, len(words))
                  if words[index - 1] == words[index] == words[index + 1] == IDLE)
    words[middle] = 0x12345678


def fault_no_idle(run):
    words = run.words[0]
    positions = frame_positions(words)
    for previous, position in zip(positions[1:], positions[2:]):
        end = previous + 6 + -(-(words[previous + 1] >> 16) // 4)
        if position == end + 1 and words[end] == IDLE:
            del words[end]
            words.append(IDLE)
            return


def fault_sequence(run):
    rebuild(run, 0, 6, lambda frame: replace(frame, sequence=frame.sequence + 1))


def fault_credit(run):
    replace_lines(run, lambda line: line.startswith("R") and line.endswith(" 1 0 5 0 10000 0 credit"),
                  lambda line: line.replace(" 10000 0 credit", " 4 0 credit"))


def fault_epoch(run):
    rebuild(run, 1, 4, lambda frame: replace(frame, epoch=EPOCH + 1))


def fault_padding(run):
    words = run.words[1]
    for position in frame_positions(words):
        length = words[position + 1] >> 16
        if length % 4:
            crc_index = position + 5 + -(-length // 4)
            words[crc_index - 1] |= 0xAA << 24
            words[crc_index] = crc32(words_to_bytes(words[position + 1:crc_index]))
            return


def fault_status_early(run):
    words = run.words[0]
    status = frame_positions(words)[-2]
    frame = words[status:status + 6]
    del words[status:status + 6]
    position = status - 2000
    words[position:position + 6] = frame


def fault_status_missing(run):
    words = run.words[1]
    status = frame_positions(words)[-1]
    words[status:status + 6] = [IDLE] * 6
    run.words[1] += [IDLE] * 3000 + EgressFrame(TYPE_STATUS, epoch=EPOCH, sequence=run.sequence(1)).words()


def fault_before_credit(run):
    late = 40 * US
    replace_lines(run, lambda line: line.startswith("R") and line.endswith(" 1 1 5 0 10000 0 credit"),
                  lambda line: f"R {late} {late + 333000} " + line.split(" ", 3)[3])


def fault_dropped(run):
    words = run.words[1]
    positions = frame_positions(words)
    start, after = positions[7], positions[8]
    del words[start:after]
    for index in range(7, len(frame_positions(words))):
        rebuild(run, 1, index, lambda frame: replace(frame, sequence=frame.sequence - 1)
                if frame.type != TYPE_SYNC else frame)


def fault_repeat(run):
    words = run.words[1]
    positions = frame_positions(words)
    copy = words[positions[7]:positions[8]]
    words[positions[8]:positions[8]] = copy
    for index in range(8, len(frame_positions(words))):
        rebuild(run, 1, index, lambda frame: replace(frame, sequence=frame.sequence + 1)
                if frame.type != TYPE_SYNC else frame)


def fault_content(run):
    def change(frame):
        payload = bytearray(frame.payload)
        if payload:
            payload[0] ^= 0x20
        return replace(frame, payload=bytes(payload))
    positions = frame_positions(run.words[0])
    for index in range(3, len(positions)):
        start = positions[index]
        if run.words[0][start + 1] & 0xFF == 1 and run.words[0][start + 1] >> 16:
            rebuild(run, 0, index, change)
            return


def fault_register_data(run):
    rebuild(run, 0, 3, lambda frame: replace(frame, payload=frame.payload[:4] + struct.pack("<I", ID_VALUE + 1)))
    replace_lines(run, lambda line: line.startswith("Q") and line.split()[2] == "0",
                  lambda line: line.replace(f" {ID_VALUE} ", f" {ID_VALUE + 1} "))


def fault_counter(run):
    last = len(frame_positions(run.words[0])) - 1
    rebuild(run, 0, last, lambda frame: replace(frame, payload=frame.payload[:4] + struct.pack("<I", 9999)))
    replace_lines(run, lambda line: line.startswith("Q") and line.split()[2] == "1",
                  lambda line: " ".join(line.split()[:5] + ["9999", "0", "1"]))


def fault_response_link(run):
    replace_lines(run, lambda line: line.startswith("Q") and line.split()[2] == "1",
                  lambda line: " ".join(line.split()[:6] + ["1", "1"]))


def fault_quiet(run):
    replace_lines(run, lambda line: line == f"H {US} a 0", lambda line: f"H {4 * US} a 0")


def fault_first_not_sync(run):
    words = run.words[1]
    first = frame_positions(words)[0]
    words[first:first + 6] = [IDLE] * 6


def fault_late_sync(run):
    words = run.words[0]
    positions = frame_positions(words)
    words[positions[10]:positions[10]] = EgressFrame(TYPE_SYNC, epoch=EPOCH).words() + [IDLE]


def fault_testbench_line(run):
    run.event(20 * US, f"V {20 * US} frame port A accepted a word while the core is in reset")


def fault_eye(run):
    run.events = [(time, line.replace("eye 0 0", "eye 3 0")) for time, line in run.events]


def fault_no_end(run):
    run.events = [(time, line) for time, line in run.events if not line.startswith("Z")]


def fault_flash(run):
    run.event(30 * US, f"F {30 * US} 3c")


def fault_reboot(run):
    run.command(2, 9, 0, 0x048, 0x5EB0075E, "reboot", start=20 * US)
    run.event(21 * US, f"B {21 * US} {521 * US}")


def fault_return_capture(run):
    run.returns.pop(1)


def return_starts(nibbles):
    starts, position = [], 0
    while position < len(nibbles):
        if nibbles[position:position + 8] == [5] * 8:
            starts.append(position)
            position += 40
        else:
            position += 1
    return starts


def end_inside_return_frame(run, nibbles_kept, tail_bits=(), noted=True):
    """The run ends while a credit frame is on the return pin."""
    frame = ReturnFrame(1, 0, EPOCH, 0, 10_040)
    time = max(time for time, _ in run.events) - US
    if noted:
        run.event(time, f"E {time} 1 0 {EPOCH} 0 10040 0 credit")
    run.return_edit = lambda nibbles: nibbles + frame.nibbles()[:nibbles_kept]
    run.return_tail_bits = list(tail_bits)


def fault_return_flipped(run):
    def flip(nibbles):
        nibbles[return_starts(nibbles)[1] + 20] ^= 2
        return nibbles
    run.return_edit = flip


def fault_return_cut_inside(run):
    def cut(nibbles):
        start = return_starts(nibbles)[1]
        return nibbles[:start + 20] + nibbles[start + 40:]
    run.return_edit = cut


def fault_return_last_cut(run):
    run.return_edit = lambda nibbles: nibbles[:return_starts(nibbles)[-1] + 30]


def fault_return_unnoted_cut(run):
    end_inside_return_frame(run, 21, noted=False)


def fault_sweep(run):
    run.event(15 * US, f"C {15 * US} 40 read 32 0 0 0 sweep-0")
    run.command(3, 40, 0, 32, 0, "sweep-0", start=15 * US + 500_000)


def fault_core_without_resync(run):
    run.event(30 * US, f"H {30 * US} core 1")
    run.event(32 * US, f"H {32 * US} core 0")


def fault_other_epoch_resync(run):
    run.command(4, 1, EPOCH + 4, 0, 0, "resync-other-epoch", start=16 * US + 200_000)
    words = run.words[1]
    positions = frame_positions(words)
    position = next(position for position in positions if run.link_start[1] + position * WORD_PS > 17 * US)
    words[position:position] = EgressFrame(TYPE_SYNC, epoch=EPOCH + 1).words()


def close_sent_times(run):
    return [time for time, line in run.events if line.startswith("CS ")]


def fault_close_sent_missing(run):
    first = close_sent_times(run)[0]
    run.events = [(time, line) for time, line in run.events if not (line.startswith("CS ") and time == first)]


def fault_close_sent_stale(run):
    start = close_sent_times(run)[0] - US // 10 - US // 2
    run.event(start, f"H {start} core 1")
    run.event(start + 100_000, f"H {start + 100_000} core 0")


def fault_link_down_extra(run):
    run.event(20 * US, f"LD {20 * US} 1")


def ignored_resync(run):
    run.command(4, 1, EPOCH + 1, 0, 0, "resync-other-epoch", start=30 * US)


def fault_link_down_ignored_resync(run):
    ignored_resync(run)
    run.event(30 * US + 483_000, f"LD {30 * US + 483_000} 1")


# Faults on a run in which link A acts on a resynchronise command

def fault_lost_long_after_resync(run):
    words = run.words[0]
    positions = frame_positions(words)
    sync = next(index for index, position in enumerate(positions)
                if words[position + 1] & 0xFF == TYPE_SYNC and words[position + 1] >> 8 & 0xFF == EPOCH + 1)
    index = next(index for index in range(sync + 6, len(positions)) if words[positions[index] + 1] & 0xFF == 1)
    del words[positions[index]:positions[index + 1]]
    words += [IDLE] * (positions[index + 1] - positions[index])
    for later in range(index, len(frame_positions(words))):
        rebuild(run, 0, later, lambda frame: replace(frame, sequence=frame.sequence - 1)
                if frame.type != TYPE_SYNC else frame)


def fault_lost_begun_after_fifo_reset(run):
    last = run.resync_lost[-1]
    run.events = [(time, line) for time, line in run.events if not line.startswith(f"W {time} 0 {last} ")]
    first = run.resync_end + 300_000
    run.event(first + 50_000, f"W {first + 50_000} 0 {last} {first}")


def fault_resync_without_link_down(run):
    run.events = [(time, line) for time, line in run.events if not line.startswith("LD ")]


def fault_drained_count(run):
    # Only the first response is sent between the two reads, but the counter rises by two
    before = run.sequence(0)
    start = run.now(0) + US
    run.read(0x070, 0, "drain-frames-before", start=start, answer_at=start + US, data=before)
    start = run.now(0) + US
    run.read(0x070, 0, "drain-frames-after", start=start, answer_at=start + US, data=before + 2)


FAULTS = [
    (fault_crc, "CRC error"),
    (fault_junk, "between frames"),
    (fault_no_idle, "without an idle word"),
    (fault_sequence, "sequence"),
    (fault_credit, "beyond its credit"),
    (fault_epoch, "frame of epoch"),
    (fault_padding, "nonzero padding"),
    (fault_status_early, "status frame"),
    (fault_status_missing, "nothing sent"),
    (fault_before_credit, "before any credit"),
    (fault_dropped, "never sent"),
    (fault_repeat, "repeat of an earlier frame"),
    (fault_content, "not written into the FIFO"),
    (fault_register_data, "expected 0x43524f50"),
    (fault_counter, "frames-a read"),
    (fault_response_link, "while link A was synced"),
    (fault_quiet, "or the 10 us after"),
    (fault_first_not_sync, "first frame is not a sync"),
    (fault_late_sync, "was credited"),
    (fault_testbench_line, "testbench:"),
    (fault_eye, "forwarded clock edges"),
    (fault_no_end, "did not reach its end"),
    (fault_flash, "flash saw bytes"),
    (fault_reboot, "reboot pulse"),
    (fault_return_capture, "return capture"),
    (fault_return_flipped, "return capture"),
    (fault_return_cut_inside, "return capture"),
    (fault_return_last_cut, "return capture"),
    (fault_return_unnoted_cut, "return capture"),
    (fault_sweep, "got no response"),
    (fault_core_without_resync, "no resynchronisation after the core reset"),
    (fault_other_epoch_resync, "not the current 5"),
    (fault_close_sent_missing, "0 close_sent events"),
    (fault_close_sent_stale, "before the core reset"),
    (fault_link_down_extra, "outside a reset of the link"),
    (fault_link_down_ignored_resync, "which names another epoch"),
    (fault_drained_count, "EGRESS_A_FRAMES rose by 2 between"),
]

RESYNC_FAULTS = [
    (fault_lost_long_after_resync, "never sent, and no reset or resynchronise command"),
    (fault_lost_begun_after_fifo_reset, "never sent, and no reset or resynchronise command"),
    (fault_resync_without_link_down, "0 link_down events for the resynchronise command"),
]


def run_checker(run):
    with tempfile.TemporaryDirectory() as folder:
        run.write(folder)
        report, lines, _ = check_links.check_run(folder)
    return report


def ignored_resync_run():
    run = SyntheticRun()
    ignored_resync(run)
    return run


CLEAN_VARIANTS = [
    ("with a resynchronise command on link A", lambda: SyntheticRun(resync=True)),
    ("with a resynchronise command naming another epoch on link B", ignored_resync_run),
]

# Clean runs that end with a return frame on the pin: cut in its body, in its start word, in its first
# nibble, not yet begun, and whole but not yet logged
ENDINGS = [
    ("cut in the body", dict(nibbles_kept=21)),
    ("cut in the start word", dict(nibbles_kept=5)),
    ("cut in the first nibble", dict(nibbles_kept=0, tail_bits=(0, 1))),
    ("not begun", dict(nibbles_kept=0)),
    ("whole", dict(nibbles_kept=40)),
]


def main():
    failures = 0
    clean = run_checker(SyntheticRun())
    if clean.failures:
        failures += 1
        print("FAIL clean run: " + "; ".join(clean.failures[:5]))
    else:
        print("PASS clean run")
    for name, build in CLEAN_VARIANTS:
        report = run_checker(build())
        if report.failures:
            failures += 1
            print(f"FAIL clean run {name}: " + "; ".join(report.failures[:5]))
        else:
            print(f"PASS clean run {name}")
    for name, options in ENDINGS:
        run = SyntheticRun()
        end_inside_return_frame(run, **options)
        report = run_checker(run)
        if report.failures:
            failures += 1
            print(f"FAIL clean run, return frame {name} at the end: " + "; ".join(report.failures[:5]))
        else:
            print(f"PASS clean run, return frame {name} at the end")
    faults = [(fault, text, False) for fault, text in FAULTS] + [(fault, text, True) for fault, text in RESYNC_FAULTS]
    for fault, text, resync in faults:
        run = SyntheticRun(resync=resync)
        fault(run)
        report = run_checker(run)
        caught = [failure for failure in report.failures if text in failure]
        if caught:
            print(f"PASS {fault.__name__}: {caught[0]}")
        else:
            failures += 1
            print(f"FAIL {fault.__name__}: no failure containing {text!r} ({report.failures[:3]})")
    print(f"{len(faults) + len(CLEAN_VARIANTS) + len(ENDINGS) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
