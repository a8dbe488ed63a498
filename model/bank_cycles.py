#!/usr/bin/env python3
"""Cycle model of the heap bank phase of Rosetown-ECR."""

import argparse
import random
import struct
import sys
from collections import deque

EXPERTS = 32
LANES = 16
ODD_WORDS_PER_EXPERT = 21
EVEN_WORDS_PER_EXPERT = 10
MACRO_WORDS = 128
ODD, EVEN = 0, 1

INPUT_LATENCY = 5
READY_LATENCY = 4
COUNT_OFFSET_CYCLES = 200
PIPELINE_CYCLES = 100
BATCH_LIMIT = {8: 10000, 6: 12000}


# Sizes as in the RTL package

def bank_first_expert(banks, bank):
    return (bank * EXPERTS) // banks


def queue_headroom(banks):
    return 20 if banks == 8 else 30


def queue_depth(banks):
    return 32 if banks == 8 else 42


# Scores and order

def random_bf16(rng):
    bits = struct.unpack("<I", struct.pack("<f", rng.gauss(0.0, 1.0)))[0]
    rounded = bits + 0x7FFF + ((bits >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def score_key(score):
    return (~score & 0xFFFF) if score & 0x8000 else (score | 0x8000)


def worse(a, b):
    """Entry a = (key, token) ranks below entry b."""
    return a[0] < b[0] or (a[0] == b[0] and a[1] > b[1])


# Heap geometry

def level_of(index):
    return (index + 1).bit_length() - 1


def word_address(expert, index):
    """Macro and word of the sibling pair that holds heap index (level 1 or deeper)."""
    level = level_of(index)
    pair = (index - ((1 << level) - 1)) // 2
    if level % 2:
        base = {1: 0, 3: 1, 5: 5}[level]
        return ODD, ODD_WORDS_PER_EXPERT * expert + base + pair
    base = {2: 0, 4: 2}[level]
    return EVEN, EVEN_WORDS_PER_EXPERT * expert + base + pair


def pair_word(heap, size, index):
    """Contents of the pair holding index, None where the heap index is not valid."""
    left = index if index % 2 else index - 1
    return tuple(heap[i] if i < size else None for i in (left, left + 1))


class Step:
    __slots__ = ("reads", "writes")

    def __init__(self):
        self.reads = []
        self.writes = []


def plan_insertion(heap, size, capacity, expert, entry):
    """Update one expert's heap in place and return (steps, new size, kept).

    Each step is one cycle: the reads it issues, with the words they must return, and the pair writes that are
    known at its end and go to the write buffers.
    """
    before = list(heap)
    touched = []

    def read(step, index):
        macro, address = word_address(expert, index)
        step.reads.append((macro, address, pair_word(before, size, index)))

    # Full heap: root check, with the level-1 read issued in the same cycle
    if size == capacity:
        first = Step()
        if size > 1:
            read(first, 1)
        if not worse(heap[0], entry):
            return [first], size, False

        heap[0] = entry
        steps = [first]
        position = 0
        while True:
            step = steps[-1]
            left = 2 * position + 1
            if left >= size:
                break
            child = left
            if left + 1 < size and worse(heap[left + 1], heap[left]):
                child = left + 1
            if not worse(heap[child], entry):
                if position:
                    touched.append((step, position))
                break
            heap[position], heap[child] = heap[child], entry
            if position:
                touched.append((step, position))
            position = child
            if 2 * position + 1 >= size:
                touched.append((step, position))
                break
            step = Step()
            read(step, 2 * position + 1)
            steps.append(step)
        new_size = size

    # Filling heap: append and sift up
    else:
        heap[size] = entry
        new_size = size + 1
        position = size
        step = Step()
        steps = [step]
        if position and position % 2 == 0:
            read(step, position)
        while position:
            parent = (position - 1) // 2
            if parent:
                read(step, parent)
            if worse(heap[position], heap[parent]):
                heap[position], heap[parent] = heap[parent], heap[position]
                touched.append((step, position))
                position = parent
                if position:
                    step = Step()
                    steps.append(step)
            else:
                touched.append((step, position))
                break

    for step, index in touched:
        macro, address = word_address(expert, index)
        step.writes.append((macro, address, pair_word(heap, new_size, index)))
    return steps, new_size, True


# One heap bank

class Bank:
    def __init__(self, banks, bank, capacity):
        self.first = bank_first_expert(banks, bank)
        self.count = bank_first_expert(banks, bank + 1) - self.first
        self.capacity = capacity
        self.heaps = [[None] * capacity for _ in range(self.count)]
        self.sizes = [0] * self.count
        self.memory = [[None] * MACRO_WORDS for _ in (ODD, EVEN)]
        self.buffer = [None, None]
        self.queue = deque()
        self.landing = deque()
        self.fill_max = 0
        self.steps = None
        self.busy_cycles = 0
        self.stall_cycles = 0
        self.inserted = 0
        self.dropped = 0
        self.history = [[(0, 0, False)] for _ in range(self.count)]

    def shadow(self, local, cycle):
        """Root key and full bit that the filter sees at this cycle."""
        for visible, key, full in reversed(self.history[local]):
            if visible <= cycle - 1:
                return key, full
        return 0, False

    def fill(self):
        return len(self.queue)

    def idle(self):
        return not self.queue and not self.landing and self.steps is None and self.buffer == [None, None]

    def drain(self, busy):
        for macro in (ODD, EVEN):
            if self.buffer[macro] is not None and not busy[macro]:
                address, word = self.buffer[macro]
                self.memory[macro][address] = word
                self.buffer[macro] = None

    def check_read(self, macro, address, expected):
        if self.buffer[macro] is not None and self.buffer[macro][0] == address:
            word = self.buffer[macro][1]
            bypass = True
        else:
            word = self.memory[macro][address]
            bypass = False
        for got, want in zip(word if word else (None, None), expected):
            if want is not None and got != want:
                raise AssertionError(f"read of macro {macro} word {address} returned a stale entry")
        return bypass

    def cycle(self, now):
        # Queue writes from the crossbar
        while self.landing and self.landing[0][0] <= now:
            self.queue.append(self.landing.popleft()[1])
        self.fill_max = max(self.fill_max, len(self.queue))

        # Next insertion
        if self.steps is None and self.queue:
            local, entry = self.queue.popleft()
            self.local = local
            steps, size, kept = plan_insertion(self.heaps[local], self.sizes[local], self.capacity, local, entry)
            self.sizes[local] = size
            self.inserted += kept
            self.dropped += not kept
            self.steps = deque(steps)

        if self.steps is None:
            self.drain([False, False])
            return

        # Port use, with reads of a buffered word taken from the buffer
        step = self.steps[0]
        busy = [False, False]
        for macro, address, expected in step.reads:
            if not self.check_read(macro, address, expected):
                busy[macro] = True

        # A write whose buffer cannot empty this cycle holds the step for a cycle
        self.busy_cycles += 1
        if any(self.buffer[macro] is not None and busy[macro] for macro, _, _ in step.writes):
            self.stall_cycles += 1
            self.drain([False, False])
            return

        self.drain(busy)
        for macro, address, word in step.writes:
            assert self.buffer[macro] is None
            self.buffer[macro] = (address, word)
        self.steps.popleft()

        # Publish the settled root once the insertion is over
        if not self.steps:
            self.steps = None
            local = self.local
            full = self.sizes[local] == self.capacity
            root = self.heaps[local][0]
            state = (now + 1, root[0], full)
            self.history[local].append(state)

    def final_check(self):
        for local in range(self.count):
            size = self.sizes[local]
            heap = self.heaps[local]
            for index in range(1, size):
                macro, address = word_address(local, index)
                word = self.memory[macro][address]
                if word[(index + 1) % 2] != heap[index]:
                    raise AssertionError(f"expert {self.first + local} heap index {index} not in its macro")
                assert not worse(heap[index], heap[(index - 1) // 2])


# Bank phase of one batch

def random_scores(seed, tokens):
    rng = random.Random(seed)
    return [[random_bf16(rng) for _ in range(EXPERTS)] for _ in range(tokens)]


def span(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def read_case(path):
    """A directed batch: capacity, token count, idle cycles after each token, and scores by token and expert."""
    case = {"capacity": 63, "tokens": 1, "gap": 0, "default": 0}
    rows = []
    with open(path) as text:
        for line in text:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "score":
                rows.append(fields[1:])
            else:
                case[fields[0]] = int(fields[1], 0)
    scores = [[case["default"]] * EXPERTS for _ in range(case["tokens"])]
    for row in rows:
        tokens, experts, first = span(row[0]), span(row[1]), int(row[2], 0)
        step = int(row[3]) if len(row) > 3 else 0
        for offset, token in enumerate(tokens):
            for expert in experts:
                scores[token][expert] = first + step * offset
    return case, scores


def run_batch(banks, scores, capacity, headroom, depth, gap=0):
    tokens = len(scores)
    bank_list = [Bank(banks, bank, capacity) for bank in range(banks)]
    owner = []
    for bank in bank_list:
        owner += [(bank, local) for local in range(bank.count)]
    threshold = depth - headroom

    beats = 2 * tokens
    beat = 0
    valid_from = 0
    room_history = deque([True] * READY_LATENCY, maxlen=READY_LATENCY)
    now = 0
    stalls = 0
    last_accept = 0
    while True:
        # Shared ready, from the fill of every queue four cycles back
        ready = room_history[0]
        valid = beat < beats and now >= valid_from
        if valid and not ready:
            stalls += 1

        # Accepted beat, filtered at the next cycle, lands in the queues five cycles on
        if valid and ready:
            token, half = divmod(beat, 2)
            for lane in range(LANES):
                expert = LANES * half + lane
                bank, local = owner[expert]
                key = score_key(scores[token][expert])
                shadow_key, full = bank.shadow(local, now + 1)
                if not full or key > shadow_key:
                    bank.landing.append((now + INPUT_LATENCY, (local, (key, token))))
            last_accept = now
            beat += 1
            if half:
                valid_from = now + 1 + gap

        for bank in bank_list:
            bank.cycle(now)
            if bank.fill_max > depth:
                raise OverflowError(f"bank queue reached {bank.fill_max} of {depth} entries at cycle {now}")
        room_history.append(all(bank.fill() <= threshold for bank in bank_list))

        now += 1
        if beat == beats and now > last_accept + INPUT_LATENCY and all(bank.idle() for bank in bank_list):
            break

    # Every expert must end with exactly its best entries
    entries = 0
    for bank in bank_list:
        bank.final_check()
        entries += sum(bank.sizes)
        for local in range(bank.count):
            expert = bank.first + local
            offered = sorted(((score_key(scores[token][expert]), -token) for token in range(tokens)), reverse=True)
            best = sorted((key, -token) for key, token in bank.heaps[local][:bank.sizes[local]])
            if best != sorted(offered[:capacity]):
                raise AssertionError(f"expert {expert} did not keep its best {capacity} entries")
    busiest = max(bank_list, key=lambda bank: bank.busy_cycles)
    return {
        "phase": now,
        "busiest": busiest.busy_cycles,
        "port_stalls": busiest.stall_cycles,
        "queue_stalls": stalls,
        "fill": max(bank.fill_max for bank in bank_list),
        "inserted": busiest.inserted,
        "dropped": busiest.dropped,
        "entries": entries,
        "batch": now + COUNT_OFFSET_CYCLES + 2 * entries + PIPELINE_CYCLES,
    }


def report(banks, seed, result, depth):
    print(f"{banks:>5} {seed:>4} {result['phase']:>6} {result['busiest']:>7} {result['port_stalls']:>5} "
          f"{result['queue_stalls']:>6} {result['fill']:>4} / {depth:<2} {result['inserted']:>7} "
          f"{result['dropped']:>6} {result['batch']:>6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banks", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--tokens", type=int, default=1024)
    parser.add_argument("--capacity", type=int, default=63)
    parser.add_argument("--headroom", type=int, help="override the queue headroom of every bank count")
    parser.add_argument("--depth", type=int, help="override the queue depth of every bank count")
    parser.add_argument("--case", help="run one directed batch from a case file instead of random batches")
    args = parser.parse_args()
    if args.case:
        case, case_scores = read_case(args.case)

    failed = False
    print(f"{'banks':>5} {'seed':>4} {'phase':>6} {'busiest':>7} {'port':>5} {'queue':>6} {'fill':>9} "
          f"{'inserts':>7} {'drops':>6} {'batch':>6}")
    for banks in args.banks:
        if not 6 <= banks <= 8:
            parser.error("the bank count must lie in 6 to 8")
        depth = args.depth if args.depth is not None else queue_depth(banks)
        headroom = args.headroom if args.headroom is not None else queue_headroom(banks)
        worst = 0
        broken = False
        for seed in range(1, 2 if args.case else args.seeds + 1):
            try:
                if args.case:
                    result = run_batch(banks, case_scores, case["capacity"], headroom, depth, case["gap"])
                else:
                    scores = random_scores(seed, args.tokens)
                    result = run_batch(banks, scores, args.capacity, headroom, depth)
            except (OverflowError, AssertionError) as error:
                where = "" if args.case else f" seed {seed}"
                print(f"FAIL banks {banks}{where}: {error}")
                broken = True
                continue
            worst = max(worst, result["batch"])
            report(banks, 0 if args.case else seed, result, depth)

        if broken:
            failed = True
            continue
        if args.case:
            print(f"CASE {args.case} banks={banks} passed")
            continue
        limit = BATCH_LIMIT.get(banks)
        print(f"MODEL batch_cycles {worst} banks={banks} limit={limit if limit else 'none'}")
        if limit is not None and worst > limit:
            print(f"FAIL banks {banks}: {worst} cycles exceed the limit of {limit}")
            failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
