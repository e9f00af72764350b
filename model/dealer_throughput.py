#!/usr/bin/env python3
"""Cycle model of the dealer's dealing rule.

Back-to-back lists of 1 to DISPATCH_DEPTH keys, cut into full value beats,
pass a window of two beats: the held beat (lanes left from earlier cycles)
and the new beat (boundaries known, pipes given as it enters). Every pipe
issues one element a cycle while its queue is not empty, and credits come
back promptly. The figure is elements per cycle over the middle of the run.
"""

import argparse
import random

LANES = 8
PIPES = 8
ROWEND_CREDITS = 16
CREDIT_DELAY = 14        # cycles from an element's issue to its row-end credit

# Rule steps, each on by default; --plain turns them all off for comparison
STEPS = ("spare_entry", "window_load", "skip_open", "spill_first", "yield_lanes", "merge")
OPTIONS = ("skid",)


def make_beats(depth, elements, rng):
    """Back-to-back lists cut into beats of (first, last) flags per lane."""
    flags = []
    while len(flags) < elements:
        length = rng.randint(1, depth)
        for index in range(length):
            flags.append((index == 0, index == length - 1))
    flags = flags[:elements]
    return [flags[start:start + LANES] for start in range(0, len(flags), LANES)]


def grant(lanes, room, taken, skip_pipes):
    """Lanes that go: a prefix of each pipe's lanes, within its room, on free bus lanes."""
    granted = []
    stopped = set(skip_pipes)
    count = [0] * PIPES
    for entry in lanes:
        lane, pipe, _ = entry
        if pipe in stopped or lane in taken or count[pipe] >= room[pipe]:
            stopped.add(pipe)
        else:
            count[pipe] += 1
            granted.append(entry)
    return granted


def run(depth, elements, seed, steps, warmup=1000):
    rng = random.Random(seed)
    beats = make_beats(depth, elements, rng)
    occupancy = [0] * PIPES
    rowend = [ROWEND_CREDITS] * PIPES
    returns = {}
    held = []            # lanes left in the held beat: (lane, pipe, last)
    new = None           # lanes of the new beat once it has its pipes
    open_pipe = None
    next_beat = 0
    dealt = 0
    cycle = 0
    window_start = None
    loaded = True        # the new-beat register holds a beat not yet given pipes
    skid = False         # a beat waits in the skid register

    while dealt < elements:
        cycle += 1
        if cycle == warmup:
            window_start = (cycle, dealt)
        for pipe, count in returns.pop(cycle, {}).items():
            rowend[pipe] += count

        # New beat enters and takes its pipes
        if new is None and next_beat < len(beats) and (loaded or "skid" not in steps):
            flags = beats[next_beat]
            load = list(occupancy)
            if "window_load" in steps:
                for _, pipe, _ in held:
                    load[pipe] += 1
            continuing = not flags[0][0]
            eligible = [p for p in range(PIPES) if rowend[p] > 0]
            if "skip_open" in steps and continuing and open_pipe in eligible:
                eligible.remove(open_pipe)
            ranked = sorted(eligible, key=lambda p: (load[p], p))
            starts = sum(1 for first, _ in flags if first)
            if starts <= len(ranked):
                order = list(range(starts))
                if "spill_first" in steps and not flags[-1][1] and starts > 1:
                    order = [starts - 1] + order[:-1]
                new = []
                k = 0
                for lane, (first, last) in enumerate(flags):
                    if first:
                        open_pipe = ranked[order.index(k)]
                        rowend[open_pipe] -= 1
                        k += 1
                    new.append((lane, open_pipe, last))
                next_beat += 1

        # Room, counting the entry that issues this cycle
        room = []
        for pipe in range(PIPES):
            free = depth - occupancy[pipe]
            if "spare_entry" in steps and occupancy[pipe] > 0:
                free += 1
            room.append(free)

        # Bus lanes: held pipes that finish first, then the new beat, then
        # held pipes that cannot finish this cycle
        new_lanes = new if new is not None else []
        held_pipes = set(pipe for _, pipe, _ in held)
        waiting = [0] * PIPES
        for _, pipe, _ in held:
            waiting[pipe] += 1
        if "yield_lanes" in steps:
            slow = set(p for p in range(PIPES) if waiting[p] > room[p])
        else:
            slow = set()
        strong = grant([e for e in held if e[1] not in slow], room, set(), set())
        new_go = grant(new_lanes, room, set(lane for lane, _, _ in strong), held_pipes)
        # Held lanes that cannot finish take the bus lanes that no new lane
        # is granted, up to the first one that is
        taken = set(lane for lane, _, _ in new_go)
        held_go = strong + grant([e for e in held if e[1] in slow], room, taken, set())
        remaining_held = [e for e in held if e not in held_go]
        remaining_new = [e for e in new_lanes if e not in new_go]

        # Occupancy copies and row-end credits
        sent = [0] * PIPES
        for _, pipe, _ in held_go + new_go:
            sent[pipe] += 1
        for pipe in range(PIPES):
            issue = 1 if occupancy[pipe] > 0 else 0
            occupancy[pipe] += sent[pipe] - issue
            assert occupancy[pipe] <= depth, "occupancy copy above the queue depth"
            dealt += sent[pipe]
        for _, pipe, last in held_go + new_go:
            if last:
                due = cycle + occupancy[pipe] + CREDIT_DELAY
                returns.setdefault(due, {}).setdefault(pipe, 0)
                returns[due][pipe] += 1

        # Window shift. The new beat keeps its pipes while both beats wait,
        # unless their lanes and pipes are apart and they fit in one register.
        held_lanes = set(lane for lane, _, _ in remaining_held)
        new_lanes_left = set(lane for lane, _, _ in remaining_new)
        held_pipes_left = set(pipe for _, pipe, _ in remaining_held)
        new_pipes_left = set(pipe for _, pipe, _ in remaining_new)
        if not remaining_held:
            held, new = remaining_new, None
        elif not remaining_new:
            held, new = remaining_held, None
        elif "merge" in steps and not (held_lanes & new_lanes_left) and not (held_pipes_left & new_pipes_left):
            held, new = sorted(remaining_held + remaining_new), None
        else:
            held, new = remaining_held, remaining_new

        # With the skid register the boundary stage runs only while the skid
        # register was empty at the start of the cycle, so a stall costs a
        # cycle of supply afterwards.
        advance = not skid
        if new is None:
            if skid:
                loaded, skid = True, False
            else:
                loaded = advance
        else:
            loaded = False
            if advance:
                skid = True

        # The tail, once the last beat has entered, is left out
        if next_beat == len(beats):
            break

    start_cycle, start_dealt = window_start
    return (dealt - start_dealt) / (cycle - start_cycle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elements", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plain", action="store_true", help="turn every rule step off")
    parser.add_argument("--without", action="append", default=[], choices=STEPS)
    parser.add_argument("--with", dest="options", action="append", default=[], choices=OPTIONS)
    args = parser.parse_args()
    steps = set() if args.plain else set(STEPS) - set(args.without)
    steps |= set(args.options)
    for depth in (4, 8, 12, 16):
        rate = run(depth, args.elements, args.seed, steps)
        print(f"FIGURE elements_per_cycle depth {depth:2d}: {rate:6.3f}")


if __name__ == "__main__":
    main()
