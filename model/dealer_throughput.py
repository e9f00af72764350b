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
import statistics

LANES = 8
PIPES = 8
PIPES_PER_TILE = 2
ROWEND_CREDITS = 16
CREDIT_DELAY = 14        # cycles from an element's issue to its row-end credit

# Rule steps, each on by default; --plain turns them all off for comparison
STEPS = ("spare_entry", "window_load", "skip_open", "spill_first", "yield_lanes", "merge")
OPTIONS = ("skid",)

# Dealt buses. A lane keeps its bus lane on "lane" (one bus to every tile)
# and on "pair" (a bus for each tile pair). On "tile-steer" and "pair-steer"
# any key may take any lane of its own tile's or tile pair's bus, and on
# "pipe-steer" any of the two lanes that its own pipe owns.
BUSES = ("lane", "pair", "tile-steer", "pair-steer", "pipe-steer")
STEER_LANES = {"tile-steer": 4, "pair-steer": 8, "pipe-steer": 2}
WORKLOADS = ("lists", "empty", "long")

# Compactor side of the credit loops (with --credits)
ROW_CREDITS = 256
STAGE_CREDITS = 256
RETIRE_LANES = 16        # order slots in a result offset beat
ORDER_READY = 6          # grant to the order slot in the offset packer's window
ARRIVAL = 10             # deal to the row end in the offset packer, less the queue place
RETURN = 4               # retire decision to a credit that can be granted
SURVIVOR_TAKE = 5        # arrival to the value packer taking a survivor
SURVIVOR_SHARE = 0.5

# Order slot kinds
EMPTY, ROW, END = 0, 1, 2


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


def list_slots(beats, ends):
    """Order slots of the lists workload: a row for each list, in the beat of
    its last key, and the query's end marker in its last beat."""
    slots = []
    for index, flags in enumerate(beats):
        kinds = [ROW for _, last in flags if last]
        if index in ends:
            kinds.append(END)
        slots.append(kinds)
    return slots


def cut_rows(lengths, tail, closed):
    """One query's rows cut into beats, with the order slots that each beat
    takes. A row goes with the beat in which it ends, and a row that ends at a
    beat edge with the earlier beat. A beat of more than 16 rows passes as
    more than one segment, the later ones without lanes."""
    flags = []
    ends_at = []
    for length in lengths:
        for index in range(length):
            flags.append((index == 0, index == length - 1))
        ends_at.append(len(flags))
    beats = [flags[start:start + LANES] for start in range(0, len(flags), LANES)]
    if tail or not beats:
        beats.append([])
    slots = [[] for _ in beats]
    for length, offset in zip(lengths, ends_at):
        slots[max(0, (offset - 1) // LANES)].append(ROW if length else EMPTY)
    if closed:
        slots[-1].append(END)
    split_beats = []
    split_slots = []
    for flags, kinds in zip(beats, slots):
        split_beats.append(flags)
        split_slots.append(kinds[:RETIRE_LANES])
        for start in range(RETIRE_LANES, len(kinds), RETIRE_LANES):
            assert ROW not in kinds[start:], "a list whose row spills into a segment without lanes"
            split_beats.append([])
            split_slots.append(kinds[start:start + RETIRE_LANES])
    return split_beats, split_slots


def make_workload(workload, depth, elements, rng, rows):
    """Beats, query ends, order slots and measured spans of the empty-row and
    long-list workloads."""
    beats = []
    slots = []
    ends = set()
    spans = []
    count = 0
    while count < elements:
        if workload == "empty":
            number = rows if rows else 2 * (elements - count)
            lengths = [row % 2 for row in range(number)]
        else:
            # The testbench's long list, among short rows: its rate is taken
            # from the third beat after it starts to the third before it ends.
            lengths = [rng.randint(1, 4) for _ in range(3)]
            start = sum(lengths)
            lengths.append(1000)
            lengths += [rng.randint(1, depth) for _ in range(20)]
            lengths += [depth + 1, 2 * depth, depth]
            spans.append((len(beats) + (start + 7) // LANES + 2, len(beats) + (start + 1000) // LANES - 2))
        count += sum(lengths)
        closed = workload == "long" or rows > 0
        tail = closed and sum(lengths) % LANES == 0 and rng.random() < 0.5
        query_beats, query_slots = cut_rows(lengths, tail, closed)
        beats += query_beats
        slots += query_slots
        if closed:
            ends.add(len(beats) - 1)
    return beats, ends, slots, spans


def grant(lanes, room, used, capacity, bus_lane, skip_pipes):
    """Lanes that go: a prefix of each pipe's lanes, within its room, on free bus lanes."""
    granted = []
    stopped = set(skip_pipes)
    count = [0] * PIPES
    for entry in lanes:
        lane, pipe = entry[0], entry[1]
        place = bus_lane(lane, pipe)
        if pipe in stopped or used.get(place, 0) >= capacity or count[pipe] >= room[pipe]:
            stopped.add(pipe)
        else:
            count[pipe] += 1
            used[place] = used.get(place, 0) + 1
            granted.append(entry)
    return granted


class Retirement:
    """The offset packer's retirement of order slots, in row order. Each
    cycle it retires the ready slots of one result offset beat from the
    first one left, at most two non-empty rows of a pipe and one query end.
    It takes the next beat in the cycle after the last lane of a beat, and
    the next query two cycles after an end."""

    def __init__(self, slot_lists):
        self.kind = []
        self.position = []
        self.query = []
        query = 0
        position = 1
        for kinds in slot_lists:
            for kind in kinds:
                self.kind.append(kind)
                self.query.append(query)
                self.position.append(position)
                position += 1
                if kind == END:
                    query += 1
                    position = 1
        count = len(self.kind)
        self.pipe = [0] * count
        self.order_ready = [None] * count
        self.row_ready = [None] * count
        self.head = 0
        self.start = 0

    def step(self, cycle):
        """Slots retired in this cycle, and the non-empty rows of each pipe."""
        rows = [0] * PIPES
        retired = 0
        if self.head >= len(self.kind) or cycle < self.start:
            return retired, rows
        query = self.query[self.head]
        beat = self.position[self.head] // RETIRE_LANES
        while self.head < len(self.kind):
            slot = self.head
            if self.query[slot] != query or self.position[slot] // RETIRE_LANES != beat:
                self.start = cycle + 1
                break
            ready = self.order_ready[slot]
            if ready is None or ready > cycle:
                break
            if self.kind[slot] == ROW:
                if self.row_ready[slot] is None or self.row_ready[slot] > cycle:
                    break
                if rows[self.pipe[slot]] == 2:
                    break
                rows[self.pipe[slot]] += 1
            retired += 1
            self.head += 1
            if self.kind[slot] == END:
                self.start = cycle + 2
                break
        return retired, rows


def run(depth, elements, seed, steps, window_beats=2, buses=1, rows=0, query_gap=0, warmup=1000,
        bus="lane", credits=False, deal_delay=0, workload="lists", row_credits=ROW_CREDITS,
        rowend_credits=ROWEND_CREDITS, spread=False):
    rng = random.Random(seed)
    spans = []
    if workload == "lists":
        beats, query_ends = make_beats(depth, elements, rng, rows)
        slot_lists = list_slots(beats, query_ends) if credits else None
    else:
        beats, query_ends, slot_lists, spans = make_workload(workload, depth, elements, rng, rows)
        elements = sum(len(flags) for flags in beats)

    # Bus lanes that a lane may take, and how many keys each carries a cycle
    if bus == "lane":
        capacity = buses
        bus_lane = lambda lane, pipe: lane
    elif bus == "pair":
        capacity = buses
        bus_lane = lambda lane, pipe: (pipe // (2 * PIPES_PER_TILE), lane)
    elif bus == "tile-steer":
        capacity = STEER_LANES[bus] * buses
        bus_lane = lambda lane, pipe: pipe // PIPES_PER_TILE
    elif bus == "pair-steer":
        capacity = STEER_LANES[bus] * buses
        bus_lane = lambda lane, pipe: pipe // (2 * PIPES_PER_TILE)
    else:
        capacity = STEER_LANES[bus] * buses
        bus_lane = lambda lane, pipe: pipe

    # Ties in the ranking go to the lower pipe number, or with spread to
    # pipes of alternate tile pairs and tiles first.
    tie = [0, 4, 2, 6, 1, 5, 3, 7] if spread else list(range(PIPES))
    tie_rank = [tie.index(pipe) for pipe in range(PIPES)]

    occupancy = [0] * PIPES
    rowend = [rowend_credits if credits else ROWEND_CREDITS] * PIPES
    returns = {}
    window = []          # segments oldest first, each a list of (lane, pipe, last, slot)
    open_pipe = None
    next_beat = 0
    next_entry = 0       # first cycle in which the next beat may enter
    dealt = 0
    cycle = 0
    window_start = None
    loaded = True        # the new-beat register holds a beat not yet given pipes
    skid = False         # a beat waits in the skid register
    entered = [None] * len(beats)

    if credits:
        retirement = Retirement(slot_lists)
        first_slot = []
        total = 0
        for kinds in slot_lists:
            first_slot.append(total)
            total += len(kinds)
        row_credit = row_credits
        stage = [STAGE_CREDITS] * PIPES
        credit_returns = {}
        survivors = random.Random(seed + 1000)

    while dealt < elements:
        cycle += 1
        if cycle == warmup:
            window_start = (cycle, dealt)
        for pipe, count in returns.pop(cycle, {}).items():
            rowend[pipe] += count
        if credits:
            back = credit_returns.pop(cycle, None)
            if back:
                row_credit += back[0]
                for pipe in range(PIPES):
                    rowend[pipe] += back[1][pipe]
                    stage[pipe] += back[2][pipe]

        # New beat enters and takes its pipes
        arrived = False
        if (len(window) < window_beats and next_beat < len(beats) and cycle >= next_entry
                and (loaded or "skid" not in steps)):
            flags = beats[next_beat]
            load = list(occupancy)
            if "window_load" in steps:
                for segment in window:
                    for entry in segment:
                        load[entry[1]] += 1
            continuing = bool(flags) and not flags[0][0]
            eligible = [p for p in range(PIPES) if rowend[p] > 0]
            if "skip_open" in steps and continuing and open_pipe in eligible:
                eligible.remove(open_pipe)
            ranked = sorted(eligible, key=lambda p: (load[p], tie_rank[p]))
            starts = sum(1 for first, _ in flags if first)
            slots_needed = len(slot_lists[next_beat]) if credits else 0
            if credits and slots_needed > row_credit:
                pass
            elif not flags:
                if credits:
                    row_credit -= slots_needed
                    for slot in range(first_slot[next_beat], first_slot[next_beat] + slots_needed):
                        retirement.order_ready[slot] = cycle + ORDER_READY
                entered[next_beat] = cycle
                next_beat += 1
                arrived = True
            elif starts <= len(ranked):
                order = list(range(starts))
                if "spill_first" in steps and not flags[-1][1] and starts > 1:
                    order = [starts - 1] + order[:-1]
                if credits:
                    row_credit -= slots_needed
                    slot = first_slot[next_beat]
                    for number in range(slots_needed):
                        retirement.order_ready[slot + number] = cycle + ORDER_READY
                    row_slots = [slot + number for number, kind in enumerate(slot_lists[next_beat])
                                 if kind == ROW]
                new = []
                k = 0
                ended = 0
                for lane, (first, last) in enumerate(flags):
                    if first:
                        open_pipe = ranked[order.index(k)]
                        rowend[open_pipe] -= 1
                        k += 1
                    slot = None
                    if last and credits:
                        slot = row_slots[ended]
                        retirement.pipe[slot] = open_pipe
                        ended += 1
                    new.append((lane, open_pipe, last, slot))
                window.append(new)
                entered[next_beat] = cycle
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
            if credits:
                free = min(free, stage[pipe])
            room.append(free)

        # Bus lanes: held pipes that finish first, then the later beats
        # oldest first, then held pipes that cannot finish this cycle. A
        # later beat's pipe waits while an older beat holds lanes for it.
        held = window[0] if window else []
        waiting = [0] * PIPES
        for entry in held:
            waiting[entry[1]] += 1
        if "yield_lanes" in steps:
            slow = set(p for p in range(PIPES) if waiting[p] > room[p])
        else:
            slow = set()
        used = {}
        strong = grant([e for e in held if e[1] not in slow], room, used, capacity, bus_lane, set())
        granted = [strong]
        older_pipes = set(entry[1] for entry in held)
        for segment in window[1:]:
            granted.append(grant(segment, room, used, capacity, bus_lane, older_pipes))
            older_pipes |= set(entry[1] for entry in segment)
        # Held lanes that cannot finish take the bus lanes that no later
        # lane is granted, up to the first one that is
        granted[0] = strong + grant([e for e in held if e[1] in slow], room, used, capacity, bus_lane, set())
        remaining = [[e for e in segment if e not in go] for segment, go in zip(window, granted)]
        gone = [e for go in granted for e in go]

        # Occupancy copies and row-end credits
        sent = [0] * PIPES
        for entry in gone:
            sent[entry[1]] += 1
        for pipe in range(PIPES):
            issue = 1 if occupancy[pipe] > 0 else 0
            occupancy[pipe] += sent[pipe] - issue
            assert occupancy[pipe] <= depth, "occupancy copy above the queue depth"
            dealt += sent[pipe]
        if credits:
            # A lane's place in its queue sets the cycle in which its key
            # reaches the compactor, and with it the credits that it returns.
            place = [occupancy[pipe] - sent[pipe] for pipe in range(PIPES)]
            for lane, pipe, last, slot in sorted(gone):
                place[pipe] += 1
                arrival = cycle + place[pipe] + ARRIVAL + deal_delay
                stage[pipe] -= 1
                if survivors.random() < SURVIVOR_SHARE:
                    due = arrival + SURVIVOR_TAKE + RETURN
                else:
                    due = arrival + RETURN
                credit_returns.setdefault(due, [0, [0] * PIPES, [0] * PIPES])[2][pipe] += 1
                if last:
                    retirement.row_ready[slot] = arrival
        else:
            for _, pipe, last, _ in gone:
                if last:
                    due = cycle + occupancy[pipe] + CREDIT_DELAY
                    returns.setdefault(due, {}).setdefault(pipe, 0)
                    returns[due][pipe] += 1

        # Retirement and the row and row-end credits that it returns
        if credits:
            retired, rows_done = retirement.step(cycle)
            if retired:
                back = credit_returns.setdefault(cycle + RETURN, [0, [0] * PIPES, [0] * PIPES])
                back[0] += retired
                for pipe in range(PIPES):
                    back[1][pipe] += rows_done[pipe]

        # Window shift. A beat keeps its pipes while the beat before it
        # waits too, unless their lanes and pipes are apart and they fit in
        # one register.
        window = []
        for segment in remaining:
            if not segment:
                continue
            if window and "merge" in steps:
                lanes_before = set(entry[0] for entry in window[-1])
                pipes_before = set(entry[1] for entry in window[-1])
                if not (lanes_before & set(entry[0] for entry in segment)) \
                        and not (pipes_before & set(entry[1] for entry in segment)):
                    window[-1] = sorted(window[-1] + segment, key=lambda entry: entry[0])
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

    if spans:
        rates = []
        for first, last in spans:
            keys = sum(len(beats[index]) for index in range(first, last))
            rates.append(keys / (entered[last] - entered[first]))
        return sum(rates) / len(rates)
    start_cycle, start_dealt = window_start
    return (dealt - start_dealt) / (cycle - start_cycle)


def input_bound(depth, elements, seed, rows, query_gap, workload):
    """Elements a cycle if every beat entered in the cycle in which it arrives."""
    rng = random.Random(seed)
    if workload == "lists":
        beats, ends = make_beats(depth, elements, rng, rows)
    else:
        beats, ends, _, _ = make_workload(workload, depth, elements, rng, rows)
    return sum(len(flags) for flags in beats) / (len(beats) + query_gap * len(ends))


def seed_list(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elements", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=seed_list, help="seeds to average, such as 1-5")
    parser.add_argument("--depth", type=int, action="append", help="queue depth, every planned one if left out")
    parser.add_argument("--plain", action="store_true", help="turn every rule step off")
    parser.add_argument("--without", action="append", default=[], choices=STEPS)
    parser.add_argument("--with", dest="options", action="append", default=[], choices=OPTIONS)
    parser.add_argument("--window", type=int, default=2, help="beats in the window")
    parser.add_argument("--buses", type=int, default=1, help="key buses, each taking one key a lane")
    parser.add_argument("--bus", default="lane", choices=BUSES, help="how the dealt lanes reach the tiles")
    parser.add_argument("--spread", action="store_true", help="ranking ties go to alternate tiles")
    parser.add_argument("--rows", type=int, default=0, help="rows a query, 0 for one endless query")
    parser.add_argument("--query-gap", type=int, default=0, help="idle input cycles between queries")
    parser.add_argument("--workload", default="lists", choices=WORKLOADS,
                        help="lists of 1 to depth keys, rows alternating 0 and 1 key, or a long list")
    parser.add_argument("--credits", action="store_true",
                        help="row, row-end and staging credits returned by the compactor's retirement")
    parser.add_argument("--deal-delay", type=int, default=0, help="pipeline cycles added on the dealt path")
    parser.add_argument("--row-credits", type=int, default=ROW_CREDITS)
    parser.add_argument("--rowend-credits", type=int, default=ROWEND_CREDITS)
    parser.add_argument("--bound", action="store_true", help="also print the input port's own bound")
    args = parser.parse_args()
    steps = set() if args.plain else set(STEPS) - set(args.without)
    steps |= set(args.options)
    options = dict(bus=args.bus, credits=args.credits, deal_delay=args.deal_delay, workload=args.workload,
                   row_credits=args.row_credits, rowend_credits=args.rowend_credits, spread=args.spread)
    for depth in args.depth or (4, 8, 12, 16):
        if args.seeds is None:
            rate = run(depth, args.elements, args.seed, steps, args.window, args.buses, args.rows,
                       args.query_gap, **options)
            print(f"FIGURE elements_per_cycle depth {depth:2d}: {rate:6.3f}")
        else:
            rates = [run(depth, args.elements, seed, steps, args.window, args.buses, args.rows,
                         args.query_gap, **options) for seed in args.seeds]
            print(f"FIGURE elements_per_cycle depth {depth:2d}: {statistics.mean(rates):6.3f}"
                  f" (seeds {args.seeds[0]} to {args.seeds[-1]}: {min(rates):.3f} to {max(rates):.3f})")
        if args.bound:
            seeds = args.seeds or [args.seed]
            bound = statistics.mean(input_bound(depth, args.elements, seed, args.rows, args.query_gap,
                                                args.workload) for seed in seeds)
            print(f"FIGURE input_bound depth {depth:2d}: {bound:6.3f}")


if __name__ == "__main__":
    main()
