"""Cycle model of a partition's slot allocator, and a search for its worst record order.

The allocator takes up to four entries a cycle from the head of the input queue, in
order. Free slots of a row are numbered from 0, counted cyclically from the row's start
bank (the sub-bucket number modulo 8). The record at place p of the cycle's group,
with rank r among the m records of its row in the four head entries, may take free
slots r, r + m, r + 2m and so on, p + 1 of them at most. It takes the first whose bank
no earlier stored record of another row may take; with none left it waits, and so does
every later entry (an allocation retry). A record with r at least the row's free count
passes through. The specification's Throughput section states the rule and the figures
that this model gives.

alloc_cycles() counts the cycles that one batch of a partition takes with every record
queued, close included. search() looks for the order that makes it longest, by
simulated annealing over balanced batches (64 records in 16 sub-buckets). The top
delivers the records of a stack two a beat, one from each of two lanes, and may swap a
beat's two records on the way, so an order is judged by its best case over swaps.

    python3 model/alloc_order.py              search with the default seeds and print
    python3 model/alloc_order.py --emit FILE  also write the worst order as a bench package
    python3 model/alloc_order.py --rule 1.0   search the rule of release 1.0 instead
"""

import argparse
import multiprocessing
import random

SLOTS = 8
SUB_BUCKETS = 16
GROUP = 4
RECORDS = 64


def free_slots(row_bits, start):
    """banks of the free slots of a row, in order from the start bank"""
    return [(start + j) % SLOTS for j in range(SLOTS) if not row_bits[(start + j) % SLOTS]]


def allocate_group(fill, heads):
    """one allocator cycle on the head records (sub-buckets); returns the number taken,
    the bank of each taken record (None for pass-through) and whether a record waited"""
    sharing = {}
    for sub in heads:
        sharing[sub] = sharing.get(sub, 0) + 1
    rank = {}
    banks = []
    candidate_sets = []  # (sub, set of banks) of the stored records so far
    for place, sub in enumerate(heads):
        free = free_slots(fill[sub], sub % SLOTS)
        r = rank.get(sub, 0)
        if r >= len(free):
            rank[sub] = r + 1
            banks.append(None)
            continue
        m = sharing[sub]
        own = [free[i] for i in range(r, len(free), m)][:place + 1]
        excluded = set()
        for other, banks_of in candidate_sets:
            if other != sub:
                excluded |= banks_of
        open_banks = [b for b in own if b not in excluded]
        if not open_banks:
            return place, banks, True
        banks.append(open_banks[0])
        candidate_sets.append((sub, set(own)))
        rank[sub] = r + 1
    return len(heads), banks, False


def allocate_group_1_0(fill, heads):
    """the rule of release 1.0: the r-th free slot of the row only, and a wait when an
    earlier record of another row has chosen its bank"""
    rank = {}
    banks = []
    chosen = []  # (sub, bank) of the stored records so far
    for place, sub in enumerate(heads):
        free = free_slots(fill[sub], sub % SLOTS)
        r = rank.get(sub, 0)
        rank[sub] = r + 1
        if r >= len(free):
            banks.append(None)
            continue
        bank = free[r]
        if any(bank == other_bank and other != sub for other, other_bank in chosen):
            return place, banks, True
        banks.append(bank)
        chosen.append((sub, bank))
    return len(heads), banks, False


RULES = {"1.1": allocate_group, "1.0": allocate_group_1_0}
RULE = ["1.1"]


def alloc_cycles(order):
    """cycles to allocate one batch with all of its records queued, and its retries;
    the close takes one more cycle"""
    fill = [[0] * SLOTS for _ in range(SUB_BUCKETS)]
    queue = list(order)
    cycles = 0
    retries = 0
    while queue:
        heads = queue[:GROUP]
        taken, banks, waited = RULES[RULE[0]](fill, heads)
        used = set()
        for sub, bank in zip(heads[:taken], banks):
            if bank is not None:
                if fill[sub][bank] or bank in used:
                    raise AssertionError("slot or bank taken twice")
                fill[sub][bank] = 1
                used.add(bank)
        retries += waited
        del queue[:taken]
        cycles += 1
    return cycles + 1, retries


class Stream:
    """one partition fed with the same order batch after batch, two records a beat

    The input takes one beat a cycle while each stack's lane buffers (128 records) have
    room. A record of batch b may be granted once batch b - 2 has drained and the news
    has come back (HOLD_LATENCY cycles); up to four are granted a cycle, oldest first,
    within the queue's 40 credits, and reach the queue GRANT_LATENCY cycles later. A
    close follows the last record of its batch. The allocator takes up to four head
    entries a cycle as allocate_group() does, a close alone. A closed half drains in
    2 + ceil(slots x 9 / 7) cycles, one half after the other, with slots the non-empty
    sub-buckets plus the pass-through beats.
    """

    GRANT_LATENCY = 4
    HOLD_LATENCY = 9
    LANE_ROOM = 128 - 12
    QUEUE_DEPTH = 40

    def __init__(self, order, batches, pattern=0):
        self.beats = swapped(order, pattern)
        self.batches = batches

    def run(self):
        fill = [[[0] * SLOTS for _ in range(SUB_BUCKETS)] for _ in range(2)]
        passed = [0, 0]
        half_batch = [None, None]
        half_state = ["free", "free"]
        drain_end = [0, 0]
        drain_free = 0
        drained_at = {}
        closed_at = {}
        arrival_start = {}
        backlog = []          # (batch, sub) in arrival order, not yet granted
        flight = []           # (cycle it reaches the queue, entry)
        queue = []
        sent = 0
        closes_sent = 0
        retries = 0
        cycle = 0
        next_record = 0
        total = self.batches * RECORDS
        while len(closed_at) < self.batches and cycle < 100000:
            for h in (0, 1):
                if half_state[h] == "draining" and cycle >= drain_end[h]:
                    half_state[h] = "free"
                    drained_at[half_batch[h]] = cycle
                    fill[h] = [[0] * SLOTS for _ in range(SUB_BUCKETS)]
            # input: one beat a cycle while the lanes have room
            if next_record < total and len(backlog) + 2 <= self.LANE_ROOM:
                for _ in range(2):
                    batch = next_record // RECORDS
                    arrival_start.setdefault(batch, cycle)
                    backlog.append((batch, self.beats[next_record % RECORDS]))
                    next_record += 1
            # grants, oldest first, within the hold and the credits
            credits = self.QUEUE_DEPTH - len(queue) - len(flight)
            granted = 0
            while backlog and granted < 4 and credits > 0:
                batch, sub = backlog[0]
                if batch >= 2 and (batch - 2 not in drained_at or cycle < drained_at[batch - 2] + self.HOLD_LATENCY):
                    break
                flight.append((cycle + self.GRANT_LATENCY, ("record", batch, sub)))
                backlog.pop(0)
                granted += 1
                credits -= 1
                sent += 1
            if closes_sent < self.batches and sent >= (closes_sent + 1) * RECORDS and credits > 0:
                flight.append((cycle + self.GRANT_LATENCY, ("close", closes_sent, None)))
                closes_sent += 1
            while flight and flight[0][0] <= cycle:
                queue.append(flight.pop(0)[1])
            # allocation
            if queue and queue[0][0] == "close":
                batch = queue[0][1]
                h = batch % 2
                if half_state[h] == "filling" and half_batch[h] == batch or half_state[h] == "free":
                    rows = sum(1 for row in fill[h] if any(row))
                    slots = rows + -(-passed[h] // 8) if rows or passed[h] else 1
                    start = max(cycle + 1, drain_free)
                    drain_end[h] = start + 2 + -(-slots * 9 // 7)
                    drain_free = drain_end[h]
                    half_state[h] = "draining"
                    half_batch[h] = batch
                    passed[h] = 0
                    closed_at[batch] = cycle
                    queue.pop(0)
            elif queue:
                heads = []
                for entry in queue[:GROUP]:
                    if entry[0] == "close":
                        break
                    heads.append(entry)
                ready = []
                for entry in heads:
                    h = entry[1] % 2
                    if half_state[h] == "draining" or (half_state[h] == "filling" and half_batch[h] != entry[1]):
                        break
                    ready.append(entry)
                if ready:
                    h0 = ready[0][1] % 2
                    same = [e for e in ready if e[1] % 2 == h0]
                    taken, banks, waited = allocate_group(fill[h0], [e[2] for e in same])
                    retries += waited
                    for entry, bank in zip(same[:taken], banks):
                        if half_state[h0] == "free":
                            half_state[h0] = "filling"
                            half_batch[h0] = entry[1]
                        if bank is None:
                            passed[h0] += 1
                        else:
                            fill[h0][entry[2]][bank] = 1
                    del queue[:taken]
            cycle += 1
        first = self.batches // 3
        rate = (arrival_start[self.batches - 1] - arrival_start[first]) / (self.batches - 1 - first)
        lag = max(closed_at[b] - arrival_start[b] for b in range(first, self.batches))
        return rate, lag, retries


def stream_judged(order, batches=12):
    """the slowest rate, then the longest close lag, over the swaps the top may make"""
    results = [Stream(order, batches, pattern).run() for pattern in SWAPS[:2]]
    rate = max(r[0] for r in results)
    lag = max(r[1] for r in results)
    return rate, lag


def swapped(order, pattern):
    out = list(order)
    for beat in range(len(order) // 2):
        if pattern >> (beat % 16) & 1:
            out[2 * beat], out[2 * beat + 1] = out[2 * beat + 1], out[2 * beat]
    return out


SWAPS = (0, 0xFFFF, 0x5555, 0xAAAA, 0x3333, 0x0F0F)


def judged(order):
    """cycles of an order at its best over the swaps the top may make"""
    return min(alloc_cycles(swapped(order, pattern))[0] for pattern in SWAPS)


def balanced(order):
    return len(order) == RECORDS


def search(seed, iterations=20000):
    rnd = random.Random(seed)
    current = [rnd.randrange(SUB_BUCKETS) for _ in range(RECORDS)]
    value = judged(current)
    best, best_value = list(current), value
    for step in range(iterations):
        trial = list(current)
        move = rnd.randrange(3)
        if move == 0:
            trial[rnd.randrange(RECORDS)] = rnd.randrange(SUB_BUCKETS)
        elif move == 1:
            i, j = rnd.randrange(RECORDS), rnd.randrange(RECORDS)
            trial[i], trial[j] = trial[j], trial[i]
        else:
            i, j = rnd.randrange(RECORDS), rnd.randrange(RECORDS)
            trial.insert(j, trial.pop(i))
        trial_value = judged(trial)
        temperature = max(0.01, 1.0 - step / iterations)
        if trial_value >= value or rnd.random() < 2.718281828 ** ((trial_value - value) / temperature):
            current, value = trial, trial_value
            if value > best_value:
                best, best_value = list(current), value
    return best_value, best, seed


def _search(args):
    RULE[0] = args[2]
    return search(args[0], args[1])


def emit(path, order, value, seeds, iterations):
    with open(path, "w") as out:
        out.write("// Generated by model/alloc_order.py --emit %s (%d seeds, %d steps each): do not edit.\n"
                  % (path, len(seeds), iterations))
        out.write("// The worst balanced order found for one stack: 64 sub-buckets in arrival order,\n")
        out.write("// two a beat. With every record queued it takes %d allocator cycles a batch, close\n" % value)
        out.write("// included, at its best over the swaps of a beat's two records that the top may make.\n")
        out.write("package ddu_worst_order_pkg;\n\n")
        out.write("  localparam int WORST_ORDER_CYCLES = %d;\n\n" % value)
        out.write("  localparam int WORST_ORDER[64] = '{\n")
        for i in range(0, RECORDS, 16):
            out.write("    " + ", ".join("%2d" % s for s in order[i:i + 16]) + ("\n" if i + 16 == RECORDS else ",\n"))
        out.write("  };\n\nendpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--iterations", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--emit", help="bench package to write with the worst order")
    parser.add_argument("--rule", choices=sorted(RULES), default="1.1",
                        help="the allocation rule of this release (1.1) or of release 1.0")
    args = parser.parse_args()
    seeds = list(range(1, args.seeds + 1))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(_search, [(seed, args.iterations, args.rule) for seed in seeds])
    RULE[0] = args.rule
    results.sort(key=lambda item: (-item[0], item[2]))
    for value, order, seed in results:
        print("seed %2d: %d cycles a batch, retries %d" % (seed, value, alloc_cycles(order)[1]))
    value, order, seed = results[0]
    print("worst: %d cycles a batch (seed %d)" % (value, seed))
    print("order: " + " ".join(str(s) for s in order))
    if args.emit:
        if args.rule != "1.1":
            parser.error("--emit writes the order of this release's rule only")
        emit(args.emit, order, value, seeds, args.iterations)


if __name__ == "__main__":
    main()
