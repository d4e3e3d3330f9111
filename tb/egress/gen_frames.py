"""Frame FIFO contents for the egress testbench, cut from the reference model's output."""

import argparse
import os
import pickle
import random
import sys
from dataclasses import replace

from orcmodel.egress import (LINK_A, TYPE_BATCH_CLOSE, TYPE_DATA, BatchClose, reference_egress)
from orcmodel.vectors import standard_stripes

TAG_HEADER = 0x01
TAG_OFFSET = 0x02
TAG_PAYLOAD = 0x00
TAG_LAST = 0x80

# Standard stripes by scenario: small and large frames, dictionary and direct columns
STRIPES = {
    "traffic": [3, 15, 13, 24, 19],
    "empty_frames": [15, 19],
    "credits": [4, 22, 14],
    "resets": [21, 25, 17, 18],
    "traffic_long": None,
    "resets_long": [5, 6, 7, 8, 9, 10, 11, 12, 26],
    "credits_long": [0, 1, 2, 16, 27],
    "traffic_junk": [3, 15, 13, 24, 19],
    "drain": [13, 2],
}


def scenario_base(scenario):
    return scenario if scenario in STRIPES else scenario.rsplit("_", 1)[0]


def add_empty_frames(links, rng, count):
    """Insert empty data frames, and count them in their batch's close records on both links."""
    for _ in range(count):
        link = rng.randrange(2)
        frames = links[link]
        candidates = [index for index, frame in enumerate(frames) if frame.type == TYPE_DATA]
        if not candidates:
            continue
        index = rng.choice(candidates)
        frame = frames[index]
        frames.insert(index + 1, replace(frame, payload=b""))
        key = (frame.stripe, frame.column, frame.row_group)
        for side in links:
            for position, other in enumerate(side):
                if other.type == TYPE_BATCH_CLOSE and (other.stripe, other.column, other.row_group) == key:
                    record = BatchClose.unpack(other.payload)
                    if link == LINK_A:
                        record.frames_a += 1
                    else:
                        record.frames_b += 1
                    side[position] = replace(other, payload=record.pack())
                    break


def build(scenario, seed):
    chosen = STRIPES[scenario_base(scenario)]
    every = standard_stripes()
    stripes = every if chosen is None else [every[index] for index in chosen]
    frames_a, frames_b = reference_egress(stripes, link_split="random", seed=seed)
    links = [list(frames_a), list(frames_b)]
    if scenario_base(scenario) == "empty_frames":
        add_empty_frames(links, random.Random(seed), 6)
    return stripes, links


def fifo_words(frame, junk_tail=False):
    length = len(frame.payload)
    word3 = frame.header_words()[2]
    words = [(TAG_HEADER, frame.type | length << 8 | word3 << 32),
             (TAG_OFFSET | (TAG_LAST if length == 0 else 0), frame.offset)]
    for start in range(0, length, 8):
        chunk = frame.payload[start:start + 8]
        if junk_tail:
            chunk += bytes(0xE0 + index for index in range(8 - len(chunk)))
        tag = TAG_LAST if start + 8 >= length else TAG_PAYLOAD
        words.append((tag, int.from_bytes(chunk.ljust(8, b"\0"), "little")))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    if scenario_base(options.scenario) not in STRIPES:
        sys.exit(f"unknown scenario {options.scenario}")
    os.makedirs(options.out, exist_ok=True)
    stripes, links = build(options.scenario, options.seed)

    counts = []
    junk_tail = options.scenario.startswith("traffic_junk")
    for name, frames in zip("ab", links):
        lines = [f"{tag:02x}{data:016x}" for frame in frames for tag, data in fifo_words(frame, junk_tail)]
        with open(os.path.join(options.out, f"link_{name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        counts.append(len(lines))
    with open(os.path.join(options.out, "sizes.txt"), "w") as handle:
        handle.write(f"{counts[0]} {counts[1]}\n")
    with open(os.path.join(options.out, "frames.pickle"), "wb") as handle:
        pickle.dump({"stripes": stripes, "links": links, "scenario": options.scenario, "seed": options.seed},
                    handle)
    print(f"{options.scenario}: {len(stripes)} stripes, {len(links[0])} and {len(links[1])} frames, "
          f"{counts[0]} and {counts[1]} FIFO words")


if __name__ == "__main__":
    main()
