#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import random
import sys

BANKS = 6
CANDIDATES = 12
LOOKUPS = 3
LOOKUPS_PER_BLOCK = CANDIDATES * LOOKUPS
FIELD_PAST = 0
FIELD_CURRENT = 1
FIELD_NEXT = 2
LOOKUP_FIELDS = (FIELD_CURRENT, FIELD_NEXT, FIELD_PAST)

OFFSETS = (
    (0, 0),
    (-1, 0), (1, 0), (0, -1), (0, 1),
    (-1, -1), (1, -1), (-1, 1), (1, 1),
    (-2, 0), (2, 0),
    (0, 0),
)
ZERO_VECTOR_CANDIDATE = 11

VX_RANGE = (-1024, 1023)
VY_RANGE = (-256, 255)

# lane cycle codes
ISSUED = 0
NO_CREDIT = 1
NOT_READY = 2
ROW_TAIL = 3
DENIED = 4
CODE_NAMES = ("issued", "credit", "not_ready", "row_tail", "denied")


class Config:
    def __init__(self, lanes=4, slots=10, width=200, margin=8, height=20, left_edge=False,
                 right_edge=False, queues=True, steer=True, credit_delay=2, ingest_age=8,
                 score_cycles=4, row_gap=4, written_gap=3, seed=1, check=False):
        self.lanes = lanes
        self.slots = slots
        self.width = width
        self.margin = margin
        self.height = height
        self.left_edge = left_edge
        self.right_edge = right_edge
        self.queues = queues
        self.steer = steer
        self.credit_delay = credit_delay
        self.ingest_age = ingest_age
        self.score_cycles = score_cycles
        self.row_gap = row_gap
        self.written_gap = written_gap
        self.seed = seed
        self.check = check
        self.stored = width + 2 * margin
        self.beats = (self.stored + 3) // 4
        if not 1 <= slots <= 16:
            raise ValueError("slot count must fit the 4-bit tag")
        if self.stored > 256:
            raise ValueError("stored width above 256")
        if width < lanes:
            raise ValueError("fewer output columns than lanes")


def bank_of(field, column):
    return 2 * field + ((column >> 2) & 1)


def word_address(row, column):
    return ((row & 7) << 5) | (column >> 3)


class Window:
    def __init__(self, config, row, column):
        margin = config.margin
        self.row_low = max(row - 3, 0)
        self.row_high = min(row + 3, config.height - 1)
        self.column_low = max(column - margin, margin if config.left_edge else 0)
        self.column_high = min(column + margin,
                               margin + config.width - 1 if config.right_edge
                               else 2 * margin + config.width - 1)

    def clamp(self, x, y):
        return (min(max(x, self.column_low), self.column_high),
                min(max(y, self.row_low), self.row_high))


def chain_positions(config, records, row, column, k):
    window = Window(config, row, column)
    dx, dy = OFFSETS[k]
    x1, y1 = window.clamp(column + dx, row + dy)
    if k == ZERO_VECTOR_CANDIDATE:
        v0x, v0y = 0, 0
    else:
        v0x, v0y = records[FIELD_CURRENT][y1][x1]
    x2, y2 = window.clamp(x1 + ((4 + (v0x >> 2)) >> 3), y1 + ((4 + (v0y >> 2)) >> 3))
    bx, by = records[FIELD_NEXT][y2][x2]
    x3, y3 = window.clamp(x1 + ((4 - (bx >> 2)) >> 3), y1 + ((4 - (by >> 2)) >> 3))
    return ((x1, y1), (x2, y2), (x3, y3))


class Workload:
    def __init__(self, config):
        generator = random.Random(config.seed)
        self.records = [
            [[(generator.randint(*VX_RANGE), generator.randint(*VY_RANGE))
              for _ in range(config.stored)]
             for _ in range(config.height)]
            for _ in range(3)
        ]
        self.blocks = []
        for row in range(config.height):
            lanes = []
            for lane in range(config.lanes):
                blocks = []
                for j in range(lane, config.width, config.lanes):
                    column = config.margin + j
                    block = []
                    for k in range(CANDIDATES):
                        positions = chain_positions(config, self.records, row, column, k)
                        block.append(tuple(
                            (bank_of(field, x), word_address(y, x), y)
                            for field, (x, y) in zip(LOOKUP_FIELDS, positions)))
                    blocks.append(block)
                lanes.append(blocks)
            self.blocks.append(lanes)


class Candidate:
    __slots__ = ("lane", "block", "k", "lookups", "stage", "ready", "in_flight", "first",
                 "bank_wait", "lane_wait", "row")

    def __init__(self, lane, block, k, lookups, row):
        self.lane = lane
        self.block = block
        self.k = k
        self.lookups = lookups
        self.stage = 0
        self.ready = 0
        self.in_flight = False
        self.first = None
        self.bank_wait = False
        self.lane_wait = False
        self.row = row


class Request:
    __slots__ = ("lane", "candidate", "bank", "address", "arrival", "row", "held")

    def __init__(self, lane, candidate, bank, address, arrival, row):
        self.lane = lane
        self.candidate = candidate
        self.bank = bank
        self.address = address
        self.arrival = arrival
        self.row = row
        self.held = False


class Block:
    __slots__ = ("specs", "remaining", "scored", "done_at")

    def __init__(self, specs):
        self.specs = specs
        self.remaining = list(range(CANDIDATES))
        self.scored = 0
        self.done_at = None


class Lane:
    def __init__(self, index, config):
        self.index = index
        self.credits = [2] * BANKS
        self.credit_returns = collections.deque()
        self.free_slots = config.slots
        self.slot_returns = collections.deque()
        self.active = []
        self.blocks = []
        self.head = 0
        self.unissued = 0
        self.unscored = 0
        self.start = None
        self.finish = None
        self.denied_bank = None
        self.denied_cycle = -1
        self.codes = bytearray()

    def load_row(self, specs, start):
        self.blocks = [Block(block) for block in specs]
        self.head = 0
        self.unissued = len(self.blocks) * CANDIDATES
        self.unscored = self.unissued
        self.start = start
        self.finish = None


class Bank:
    def __init__(self, lanes):
        self.queues = [collections.deque() for _ in range(lanes)]
        self.ingest = None
        self.pointer = 0
        self.sram = None
        self.read_register = None
        self.accesses = bytearray()


class Simulator:
    def __init__(self, config, workload=None):
        self.config = config
        self.workload = workload or Workload(config)
        self.lanes = [Lane(index, config) for index in range(config.lanes)]
        self.banks = [Bank(config.lanes) for _ in range(BANKS)]
        self.arrivals = [[] for _ in range(BANKS)]
        self.ingest_arrival = None
        self.accept_plan = [False] * BANKS
        self.accept_pointers = [0] * config.lanes
        self.new_pointers = [0] * config.lanes
        self.row = -1
        self.row_starts = []
        self.row_finish = []
        self.written_at = [None] * config.height
        self.writes_done = [0] * config.height
        self.ingest_index = 0
        self.ingest_total = config.height * 3 * config.beats
        self.candidates = []
        self.ingest_waits = []
        self.request_waits = []
        self.holds = 0
        self.records = 0
        self.cycle = 0

    # row control
    def rows_written_cycle(self, row):
        last = min(row + 3, self.config.height - 1)
        cycles = self.written_at[:last + 1]
        if any(c is None for c in cycles):
            return None
        return max(cycles) + self.config.written_gap

    def try_row_start(self, t):
        next_row = self.row + 1
        if next_row >= self.config.height:
            return
        if self.row >= 0:
            if len(self.row_finish) <= self.row:
                return
            if t < self.row_finish[self.row] + self.config.row_gap:
                return
        written = self.rows_written_cycle(next_row)
        if written is None or t < written:
            return
        self.row = next_row
        self.row_starts.append(t)
        for lane in self.lanes:
            lane.load_row(self.workload.blocks[next_row][lane.index], t)

    def note_lane_finish(self):
        if len(self.row_finish) > self.row and self.row >= 0:
            return
        if all(lane.finish is not None for lane in self.lanes):
            self.row_finish.append(max(lane.finish for lane in self.lanes))

    def ingest_row_allowed(self, row, t):
        before = row - 5
        if before < 0:
            return True
        if len(self.row_finish) <= before:
            return False
        return t >= self.row_finish[before] + 3

    # return ports
    def plan_accepts(self):
        plan = [False] * BANKS
        pointers = list(self.accept_pointers)
        waiting = [[] for _ in range(self.config.lanes)]
        for b, bank in enumerate(self.banks):
            if bank.read_register is not None:
                waiting[bank.read_register.lane].append(b)
        for lane, banks in enumerate(waiting):
            if not banks:
                continue
            pointer = pointers[lane]
            banks.sort(key=lambda b: (b - pointer) % BANKS)
            taken = banks[:2]
            for b in taken:
                plan[b] = True
            pointers[lane] = (taken[-1] + 1) % BANKS
        return plan, pointers

    def accept(self, t):
        config = self.config
        for b, bank in enumerate(self.banks):
            request = bank.read_register
            if request is None:
                continue
            candidate = request.candidate
            if not self.accept_plan[b]:
                candidate.bank_wait = True
                request.held = True
                continue
            self.records += 1
            self.holds += request.held
            bank.read_register = None
            lane = self.lanes[request.lane]
            candidate.stage += 1
            candidate.in_flight = False
            if candidate.stage < LOOKUPS:
                candidate.ready = t + 1
                continue
            score = t + 1 + config.score_cycles
            lane.active.remove(candidate)
            lane.slot_returns.append(t + 2)
            block = candidate.block
            block.scored += 1
            if block.done_at is None or score > block.done_at:
                block.done_at = score
            lane.unscored -= 1
            if lane.unscored == 0:
                lane.finish = max(other.done_at for other in lane.blocks)
            self.candidates.append((score - candidate.first + 1, candidate.bank_wait,
                                    candidate.lane_wait, candidate.row))
        self.accept_pointers = self.new_pointers

    # banks
    def arbitrate(self, t):
        config = self.config
        ingest_arrival = self.ingest_arrival
        self.ingest_arrival = None
        for b, bank in enumerate(self.banks):
            request = bank.sram
            bank.sram = None
            if request is not None:
                if config.check and bank.read_register is not None:
                    raise AssertionError("read register overwritten at bank %d" % b)
                bank.read_register = request

        # the read register has one entry and the sram data last one cycle, so a read is granted
        # only when the record it will replace is taken next cycle
        self.accept_plan, self.new_pointers = self.plan_accepts()

        for b, bank in enumerate(self.banks):
            free = bank.read_register is None or self.accept_plan[b]
            arrivals = self.arrivals[b]
            self.arrivals[b] = []
            contenders = [None] * config.lanes
            for request in arrivals:
                queue = bank.queues[request.lane]
                if not queue:
                    contenders[request.lane] = request
            if config.queues:
                for lane, queue in enumerate(bank.queues):
                    if queue:
                        contenders[lane] = queue[0]
            write = bank.ingest
            if ingest_arrival is not None and ingest_arrival[0] == b:
                if config.check and write is not None:
                    raise AssertionError("second ingest write at bank %d" % b)
                write = ingest_arrival
            granted = None
            grant_write = False
            if write is not None and t - write[2] >= config.ingest_age:
                grant_write = True
            elif free and any(c is not None for c in contenders):
                for step in range(config.lanes):
                    lane = (bank.pointer + step) % config.lanes
                    if contenders[lane] is not None:
                        granted = contenders[lane]
                        break
                bank.pointer = (granted.lane + 1) % config.lanes
            elif write is not None:
                grant_write = True

            if grant_write:
                self.ingest_waits.append(t - write[2])
                bank.ingest = None
                row = write[3]
                self.writes_done[row] += 1
                if self.writes_done[row] == 3 * config.beats:
                    self.written_at[row] = t
                bank.accesses.append(1)
            else:
                bank.ingest = write
                bank.accesses.append(1 if granted is not None else 0)

            if granted is not None:
                bank.sram = granted
                self.request_waits.append(t - granted.arrival)
                if granted.arrival != t:
                    granted.candidate.bank_wait = True
                if config.queues:
                    # the return pulse is registered at the bank and crosses in the next cycle
                    lane = self.lanes[granted.lane]
                    lane.credit_returns.append((t + config.credit_delay, b))
                    queue = bank.queues[granted.lane]
                    if queue and queue[0] is granted:
                        queue.popleft()

            for request in arrivals:
                if request is granted:
                    continue
                if config.queues:
                    queue = bank.queues[request.lane]
                    queue.append(request)
                    if config.check and len(queue) > 2:
                        raise AssertionError("queue overflow at bank %d lane %d" % (b, request.lane))
                else:
                    self.deny(request, t)

    def deny(self, request, t):
        candidate = request.candidate
        lane = self.lanes[request.lane]
        candidate.in_flight = False
        candidate.bank_wait = True
        candidate.ready = t + 1
        lane.denied_bank = request.bank
        lane.denied_cycle = t
        lane.codes[t - 1] = DENIED

    # lanes
    def select(self, lane, t):
        config = self.config
        while lane.credit_returns and lane.credit_returns[0][0] <= t:
            lane.credits[lane.credit_returns.popleft()[1]] += 1
        while lane.slot_returns and lane.slot_returns[0] <= t:
            lane.slot_returns.popleft()
            lane.free_slots += 1
        if config.check:
            for b in range(BANKS):
                if not 0 <= lane.credits[b] <= 2:
                    raise AssertionError("credit count %d at lane %d bank %d" %
                                         (lane.credits[b], lane.index, b))
        if lane.start is None or t < lane.start or lane.finish is not None:
            return ROW_TAIL
        credits = lane.credits
        saw_ready = False

        retries = []
        for candidate in lane.active:
            if candidate.in_flight or candidate.ready > t:
                continue
            if candidate.stage == 0:
                retries.append(candidate)
                continue
            bank, address, row = candidate.lookups[candidate.stage]
            if credits[bank] > 0:
                if t > candidate.ready:
                    candidate.lane_wait = True
                self.issue(lane, candidate, t)
                return ISSUED
            saw_ready = True

        avoid = None
        if not config.queues and config.steer and lane.denied_cycle == t - 1:
            avoid = lane.denied_bank
        fallback = None
        for candidate in retries:
            if candidate.lookups[0][0] == avoid:
                if fallback is None:
                    fallback = candidate
                continue
            self.issue(lane, candidate, t)
            return ISSUED

        if lane.unissued == 0 or lane.free_slots == 0:
            if fallback is not None:
                self.issue(lane, fallback, t)
                return ISSUED
            if lane.unissued == 0:
                return ROW_TAIL
            return NO_CREDIT if saw_ready else NOT_READY
        while lane.head < len(lane.blocks) and lane.blocks[lane.head].scored == CANDIDATES \
                and lane.blocks[lane.head].done_at < t:
            lane.head += 1
        for block in lane.blocks[lane.head:lane.head + 2]:
            for position, k in enumerate(block.remaining):
                bank = block.specs[k][0][0]
                if credits[bank] <= 0:
                    saw_ready = True
                    continue
                if bank == avoid:
                    if fallback is None:
                        fallback = (block, position, k)
                    continue
                self.start_candidate(lane, block, position, k, t)
                return ISSUED
        if isinstance(fallback, Candidate):
            self.issue(lane, fallback, t)
            return ISSUED
        if fallback is not None:
            self.start_candidate(lane, *fallback, t)
            return ISSUED
        return NO_CREDIT if saw_ready else NOT_READY

    def start_candidate(self, lane, block, position, k, t):
        del block.remaining[position]
        lane.unissued -= 1
        lane.free_slots -= 1
        candidate = Candidate(lane.index, block, k, block.specs[k], self.row)
        lane.active.append(candidate)
        self.issue(lane, candidate, t)

    def issue(self, lane, candidate, t):
        bank, address, row = candidate.lookups[candidate.stage]
        if self.config.queues:
            lane.credits[bank] -= 1
        candidate.in_flight = True
        if candidate.first is None:
            candidate.first = t + 1
        self.arrivals[bank].append(Request(lane.index, candidate, bank, address, t + 1, row))

    # ingest
    def ingest_step(self, t):
        config = self.config
        if self.ingest_index >= self.ingest_total:
            return
        per_row = 3 * config.beats
        row, rest = divmod(self.ingest_index, per_row)
        field, beat = divmod(rest, config.beats)
        if not self.ingest_row_allowed(row, t + 1):
            return
        bank = 2 * field + (beat & 1)
        if self.banks[bank].ingest is not None:
            return
        self.ingest_arrival = (bank, word_address(row, 4 * beat), t + 1, row)
        self.ingest_index += 1

    def run(self, limit=2000000):
        config = self.config
        t = 0
        while len(self.row_finish) < config.height:
            if t > limit:
                raise RuntimeError("no progress by cycle %d" % t)
            self.try_row_start(t)
            self.accept(t)
            self.arbitrate(t)
            for lane in self.lanes:
                lane.codes.append(self.select(lane, t))
            self.ingest_step(t)
            if self.row >= 0:
                self.note_lane_finish()
            t += 1
        self.cycle = t
        return self.results()

    def results(self):
        config = self.config
        first = self.row_finish[1]
        last = self.row_finish[config.height - 1]
        cycles = last - first
        blocks = (config.height - 2) * config.width
        counts = [0] * len(CODE_NAMES)
        for lane in self.lanes:
            for code in lane.codes[first + 1:last + 1]:
                counts[code] += 1
        lane_cycles = cycles * config.lanes
        loads = [sum(bank.accesses[first + 1:last + 1]) / cycles for bank in self.banks]
        free_of_bank_waits = [c[0] for c in self.candidates if not c[1]]
        free_of_waits = [c[0] for c in self.candidates if not c[1] and not c[2]]
        return {
            "lanes": config.lanes,
            "slots": config.slots,
            "queues": config.queues,
            "steer": config.steer,
            "cycles": cycles,
            "blocks": blocks,
            "cycles_per_block": cycles / blocks,
            "ratio": cycles * config.lanes / (LOOKUPS_PER_BLOCK * blocks),
            "bank_load": sum(loads) / BANKS,
            "bank_load_max": max(loads),
            "score_time_no_bank_wait": max(free_of_bank_waits) if free_of_bank_waits else None,
            "score_time_no_wait": max(free_of_waits) if free_of_waits else None,
            "score_time_max": max(c[0] for c in self.candidates),
            "candidates": len(self.candidates),
            "no_bank_wait_share": len(free_of_bank_waits) / len(self.candidates),
            "lost": 1 - counts[ISSUED] / lane_cycles,
            "lost_by_cause": {CODE_NAMES[i]: counts[i] / lane_cycles
                              for i in range(1, len(CODE_NAMES))},
            "ingest_wait_max": max(self.ingest_waits),
            "request_wait_share": sum(1 for w in self.request_waits if w) / len(self.request_waits),
            "request_wait_mean": sum(self.request_waits) / len(self.request_waits),
            "request_wait_max": max(self.request_waits),
            "hold_share": self.holds / self.records,
            "score_time_mean": sum(c[0] for c in self.candidates) / len(self.candidates),
            "total_cycles": self.cycle,
        }


def simulate(arguments):
    options = dict(arguments)
    return Simulator(Config(**options)).run()


def policy_name(result):
    if result["queues"]:
        return "queues"
    return "no queues, steered" if result["steer"] else "no queues"


def score_text(value):
    return "-" if value is None else "%d" % value


def figure_rows(results):
    rows = []
    for r in results:
        rows.append((
            "%d" % r["lanes"], "%d" % r["slots"], policy_name(r),
            "%.3f" % r["cycles_per_block"], "%.3f" % r["ratio"],
            "%.3f (%.3f)" % (r["bank_load"], r["bank_load_max"]),
            score_text(r["score_time_no_wait"]), score_text(r["score_time_no_bank_wait"]),
            "%d" % r["score_time_max"], "%.1f%%" % (100 * r["lost"]),
        ))
    return rows


def detail_rows(results):
    rows = []
    for r in results:
        lost = r["lost_by_cause"]
        rows.append((
            "%d" % r["lanes"], "%d" % r["slots"], policy_name(r),
            "%.1f%%" % (100 * lost["credit"]), "%.1f%%" % (100 * lost["not_ready"]),
            "%.1f%%" % (100 * lost["row_tail"]), "%.1f%%" % (100 * lost["denied"]),
            "%.0f%%" % (100 * r["request_wait_share"]), "%.2f" % r["request_wait_mean"],
            "%d" % r["request_wait_max"], "%.1f%%" % (100 * r["hold_share"]),
            "%.1f" % r["score_time_mean"], "%d" % r["ingest_wait_max"],
        ))
    return rows


FIGURE_HEADER = ("LANES", "Slots", "Policy", "Cycles per block", "Ratio", "Bank load (max)",
                 "Issue to score, no wait", "Issue to score, no bank wait",
                 "Issue to score, worst", "Issue cycles lost")
DETAIL_HEADER = ("LANES", "Slots", "Policy", "Lost, no credit", "Lost, nothing ready",
                 "Lost, row tail", "Lost, refused", "Requests that waited", "Mean wait",
                 "Longest wait", "Records held", "Mean issue to score", "Longest ingest wait")


def text_table(header, rows, title):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    lines = [title]
    for row in (header,) + tuple(rows):
        lines.append("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    return "\n".join(lines)


def rst_table(header, rows, title):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in (header,) + tuple(rows):
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--slots", type=int, nargs="+", default=[8, 10, 12])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=200)
    parser.add_argument("--height", type=int, default=20)
    parser.add_argument("--no-queue-lanes", type=int, nargs="*", default=[4])
    parser.add_argument("--no-queue-slots", type=int, default=12)
    parser.add_argument("--credit-delay", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    options = parser.parse_args(argv)

    common = {"seed": options.seed, "width": options.width, "height": options.height,
              "credit_delay": options.credit_delay, "check": options.check}
    jobs = []
    for lanes in options.lanes:
        for slots in options.slots:
            jobs.append(dict(common, lanes=lanes, slots=slots))
    for lanes in options.no_queue_lanes:
        jobs.append(dict(common, lanes=lanes, slots=options.no_queue_slots, queues=False))
        jobs.append(dict(common, lanes=lanes, slots=options.no_queue_slots, queues=False,
                         steer=False))
    with multiprocessing.Pool(min(options.jobs, 4)) as pool:
        results = pool.map(simulate, [sorted(job.items()) for job in jobs])
    render = rst_table if options.format == "rst" else text_table
    print(render(FIGURE_HEADER, figure_rows(results), "Block interval and issue-to-score time"))
    print()
    print(render(DETAIL_HEADER, detail_rows(results), "Lost issue cycles and waits"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
