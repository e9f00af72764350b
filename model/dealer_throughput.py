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


def make_beats(depth, elements, rng, rows=0):
    """Back-to-back lists cut into beats of (first, last) flags per lane,
    and the indices of the beats that end a query."""
    if rows == 0:
        flags = []
        while len(flags) < elements:
            length = rng.randint(1, depth)
            for index in range(length):
                flags.append((index == 0, index == length - 1))
        flags = flags[:elements]
        return [flags[start:start + LANES] for start in range(0, len(flags), LANES)], set()

    # Queries of whole rows. A query whose last beat is full ends in an
    # empty beat half of the time, as the testbench's empty tail does.
    beats = []
    ends = set()
    count = 0
    while count < elements:
        flags = []
        for _ in range(rows):
            length = rng.randint(1, depth)
            for index in range(length):
                flags.append((index == 0, index == length - 1))
        count += len(flags)
        beats += [flags[start:start + LANES] for start in range(0, len(flags), LANES)]
        if len(flags) % LANES == 0 and rng.random() < 0.5:
            beats.append([])
        ends.add(len(beats) - 1)
    return beats, ends


def grant(lanes, room, used, buses, skip_pipes):
    """Lanes that go: a prefix of each pipe's lanes, within its room, on free bus lanes."""
    granted = []
    stopped = set(skip_pipes)
    count = [0] * PIPES
    for entry in lanes:
        lane, pipe, _ = entry
        if pipe in stopped or used[lane] >= buses or count[pipe] >= room[pipe]:
            stopped.add(pipe)
        else:
            count[pipe] += 1
            granted.append(entry)
    for lane, _, _ in granted:
        used[lane] += 1
    return granted


def run(depth, elements, seed, steps, window_beats=2, buses=1, rows=0, query_gap=0, warmup=1000):
    rng = random.Random(seed)
    beats, query_ends = make_beats(depth, elements, rng, rows)
    occupancy = [0] * PIPES
    rowend = [ROWEND_CREDITS] * PIPES
    returns = {}
    window = []          # segments oldest first, each a list of (lane, pipe, last)
    open_pipe = None
    next_beat = 0
    next_entry = 0       # first cycle in which the next beat may enter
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
        arrived = False
        if (len(window) < window_beats and next_beat < len(beats) and cycle >= next_entry
                and (loaded or "skid" not in steps)):
            flags = beats[next_beat]
            load = list(occupancy)
            if "window_load" in steps:
                for segment in window:
                    for _, pipe, _ in segment:
                        load[pipe] += 1
            continuing = bool(flags) and not flags[0][0]
            eligible = [p for p in range(PIPES) if rowend[p] > 0]
            if "skip_open" in steps and continuing and open_pipe in eligible:
                eligible.remove(open_pipe)
            ranked = sorted(eligible, key=lambda p: (load[p], p))
            starts = sum(1 for first, _ in flags if first)
            if not flags:
                next_beat += 1
                arrived = True
            elif starts <= len(ranked):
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
                window.append(new)
                next_beat += 1
                arrived = True
        if arrived and next_beat - 1 in query_ends:
            next_entry = cycle + query_gap + 1

        # Room, counting the entry that issues this cycle
        room = []
        for pipe in range(PIPES):
            free = depth - occupancy[pipe]
            if "spare_entry" in steps and occupancy[pipe] > 0:
                free += 1
            room.append(free)

        # Bus lanes: held pipes that finish first, then the later beats
        # oldest first, then held pipes that cannot finish this cycle. A
        # later beat's pipe waits while an older beat holds lanes for it.
        held = window[0] if window else []
        waiting = [0] * PIPES
        for _, pipe, _ in held:
            waiting[pipe] += 1
        if "yield_lanes" in steps:
            slow = set(p for p in range(PIPES) if waiting[p] > room[p])
        else:
            slow = set()
        used = [0] * LANES
        strong = grant([e for e in held if e[1] not in slow], room, used, buses, set())
        granted = [strong]
        older_pipes = set(pipe for _, pipe, _ in held)
        for segment in window[1:]:
            granted.append(grant(segment, room, used, buses, older_pipes))
            older_pipes |= set(pipe for _, pipe, _ in segment)
        # Held lanes that cannot finish take the bus lanes that no later
        # lane is granted, up to the first one that is
        granted[0] = strong + grant([e for e in held if e[1] in slow], room, used, buses, set())
        remaining = [[e for e in segment if e not in go] for segment, go in zip(window, granted)]
        gone = [e for go in granted for e in go]

        # Occupancy copies and row-end credits
        sent = [0] * PIPES
        for _, pipe, _ in gone:
            sent[pipe] += 1
        for pipe in range(PIPES):
            issue = 1 if occupancy[pipe] > 0 else 0
            occupancy[pipe] += sent[pipe] - issue
            assert occupancy[pipe] <= depth, "occupancy copy above the queue depth"
            dealt += sent[pipe]
        for _, pipe, last in gone:
            if last:
                due = cycle + occupancy[pipe] + CREDIT_DELAY
                returns.setdefault(due, {}).setdefault(pipe, 0)
                returns[due][pipe] += 1

        # Window shift. A beat keeps its pipes while the beat before it
        # waits too, unless their lanes and pipes are apart and they fit in
        # one register.
        window = []
        for segment in remaining:
            if not segment:
                continue
            if window and "merge" in steps:
                lanes_before = set(lane for lane, _, _ in window[-1])
                pipes_before = set(pipe for _, pipe, _ in window[-1])
                if not (lanes_before & set(lane for lane, _, _ in segment)) \
                        and not (pipes_before & set(pipe for _, pipe, _ in segment)):
                    window[-1] = sorted(window[-1] + segment)
                    continue
            window.append(segment)

        # With the skid register the boundary stage runs only while the skid
        # register was empty at the start of the cycle, so a stall costs a
        # cycle of supply afterwards.
        advance = not skid
        if len(window) < window_beats:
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
    parser.add_argument("--window", type=int, default=2, help="beats in the window")
    parser.add_argument("--buses", type=int, default=1, help="key buses, each taking one key a lane")
    parser.add_argument("--rows", type=int, default=0, help="rows a query, 0 for one endless query")
    parser.add_argument("--query-gap", type=int, default=0, help="idle input cycles between queries")
    args = parser.parse_args()
    steps = set() if args.plain else set(STEPS) - set(args.without)
    steps |= set(args.options)
    for depth in (4, 8, 12, 16):
        rate = run(depth, args.elements, args.seed, steps, args.window, args.buses, args.rows, args.query_gap)
        print(f"FIGURE elements_per_cycle depth {depth:2d}: {rate:6.3f}")


if __name__ == "__main__":
    main()
