#!/usr/bin/env python3
# ============================================================================
# offered_queue.py  Link queue of a scenario's expected frames
# ============================================================================
"""Reads the expect.txt that refmodel gen wrote for a scenario and serves its
frames, in the order they are offered, from one queue at the link's frame
rate. A data envelope is offered at its entry's last byte at the PHY pins,
or at the latest time it is decided where it has no last byte, and an event
is offered once, as one frame for all its lanes, at the latest time of its
cause. The count of a queue includes the frame being sent.

usage: offered_queue.py EXPECT_DIR [--frame NS] [--limit N] [--from NS]
         [--to NS]

The script prints the offered rate, the largest count and when it was
reached. With --limit it
exits with status 1 when the count exceeds N, and with status 2 when the file
cannot be read or holds no frame.
"""

import argparse
import sys

FIELDS = 28


def read_frames(path):
    frames = []
    events = set()
    with open(path) as expect:
        for number, line in enumerate(expect, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "1" and len(fields) == 4:
                continue
            if fields[0] != "2" or len(fields) != FIELDS:
                raise ValueError(f"{path} line {number}: not a lane or envelope record")
            values = [int(field, 16) for field in fields]
            word0 = values[12]
            kind = word0 & 0xFF
            channel = (word0 >> 16) & 0xFF
            decided = values[5]
            last_byte = values[10]

            # data envelope: one frame
            if kind == 1:
                frames.append((last_byte or decided, "data", channel, values[13], values[26]))
                continue

            # event: one frame for all lanes
            key = (kind, channel, values[13], values[2], decided)
            if key not in events:
                events.add(key)
                frames.append((decided, "event", channel, values[13], kind))
    return sorted(frames)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("expect_dir")
    parser.add_argument("--frame", type=float, default=60.0, help="frame time in ns")
    parser.add_argument("--limit", type=int)
    parser.add_argument("--from", dest="start", type=float, default=0.0)
    parser.add_argument("--to", dest="stop", type=float, default=float("inf"))
    args = parser.parse_args()

    try:
        frames = read_frames(args.expect_dir + "/expect.txt")
    except (OSError, ValueError) as error:
        print(f"offered_queue.py: {error}")
        return 2
    frames = [frame for frame in frames if args.start <= frame[0] <= args.stop]
    if not frames:
        print("offered_queue.py: no frame in the window")
        return 2

    # single server, first come first served
    finishes = []
    free_at = 0.0
    worst = (0, None)
    for frame in frames:
        offered = frame[0]
        finishes = [finish for finish in finishes if finish > offered]
        free_at = max(free_at, offered) + args.frame
        finishes.append(free_at)
        if len(finishes) > worst[0]:
            worst = (len(finishes), frame)

    count, frame = worst
    print(f"frames {len(frames)}, from {frames[0][0]} to {frames[-1][0]} ns")
    span = frames[-1][0] - frames[0][0]
    if span > 0:
        print(f"offered rate {(len(frames) - 1) / span * 1e3:.2f} M frames/s, "
              f"link {1e3 / args.frame:.2f} M frames/s")
    print(f"largest queue {count} frames at {frame[0]} ns, {frame[1]} of channel {frame[2]} "
          f"packet {frame[3]}")
    if args.limit is not None:
        passed = count <= args.limit
        print(f"{'PASS' if passed else 'FAIL'}: largest queue {count}, limit {args.limit}")
        return 0 if passed else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
