#!/usr/bin/env python3
# Twinspot-PLB reference model

import argparse
import random
import sys
import zlib

POOLS = 32
POOL_DEPTH = 4
LANES = 4
RESPONDERS = 8
REDIRECT_ENTRIES = 32
BUCKETS = 4096
RESPONDER_CREDITS = 16
BUCKET_LOAD_MAX = 1023
KEY_MASK = (1 << 48) - 1

# One cycle per stage without contention
STAGES = ("L1", "L2", "L3", "L4", "Q", "R")
LATENCY_CYCLES = len(STAGES)

FREE = "FREE"
PARK = "PARK"
RELEASE = "RELEASE"
REDIRECT = "REDIRECT"


# Hash and mapping

def key_of(desc):
    return desc & KEY_MASK


def bucket_of(key):
    return zlib.crc32((key & KEY_MASK).to_bytes(6, "little")) & (BUCKETS - 1)


def initial_owner(bucket, pools=POOLS):
    return bucket % pools


def responder_of(pool):
    return pool % RESPONDERS


# Ownership and migration

class ModelError(Exception):
    pass


class Entry:

    def __init__(self):
        self.state = FREE
        self.bucket = None
        self.old = None
        self.new = None
        self.marker_sent = False


class Ownership:
    """Transaction-level ownership tables and redirect entries.

    Every request resolves when it is accepted, so the pool returned by
    accept() is exactly the pool on which the request leaves.
    """

    def __init__(self, pools=POOLS):
        if not 12 <= pools <= 40:
            raise ModelError(f"POOLS {pools} outside 12..40")
        self.pools = pools
        self.owner = [initial_owner(bucket, pools) for bucket in range(BUCKETS)]
        self.entries = [Entry() for _ in range(REDIRECT_ENTRIES)]
        self.parked = [[] for _ in range(LANES)]
        self.marker_drops = 0
        self.migrations = 0
        self.events = []
        self.predicted = []
        self.time = 0

    def live_entry(self, bucket):
        matches = [index for index, entry in enumerate(self.entries)
                   if entry.state != FREE and entry.bucket == bucket]
        if len(matches) > 1:
            raise ModelError(f"bucket {bucket} matches entries {matches}")
        return matches[0] if matches else None

    def live_buckets(self):
        return {entry.bucket for entry in self.entries if entry.state != FREE}

    def resolve(self, desc):
        bucket = bucket_of(key_of(desc))
        index = self.live_entry(bucket)
        if index is None:
            return self.owner[bucket], None
        return self.entries[index].new, index

    def accept(self, lane, desc):
        pool, index = self.resolve(desc)
        if index is not None and self.entries[index].state == PARK:
            self.parked[lane].append(desc)
        self.events.append(("rx", self.tick(), lane, desc))
        self.predicted.append((lane, desc, pool))
        return pool

    def install(self, index, bucket, old, new):
        entry = self.entries[index]

        # check the engine's install rules
        if entry.state != FREE:
            raise ModelError(f"entry {index} is {entry.state}")
        if any(other.state in (PARK, RELEASE) for other in self.entries):
            raise ModelError("an entry is already in PARK or RELEASE")
        if self.live_entry(bucket) is not None:
            raise ModelError(f"bucket {bucket} is live")
        if self.owner[bucket] != old:
            raise ModelError(f"bucket {bucket} is owned by {self.owner[bucket]}, not {old}")
        if not 0 <= new < self.pools or new == old:
            raise ModelError(f"bad new pool {new}")

        entry.state = PARK
        entry.bucket = bucket
        entry.old = old
        entry.new = new
        entry.marker_sent = False
        self.events.append(("move", self.tick(), index, bucket, old, new))

    def send_marker(self, index):
        entry = self.entries[index]
        if entry.state != PARK or entry.marker_sent:
            raise ModelError(f"entry {index} cannot send a marker")
        entry.marker_sent = True
        return index

    def marker_return(self, tag, responder):
        entry = self.entries[tag]
        taken = (entry.state == PARK and entry.marker_sent
                 and responder == responder_of(entry.old))
        if not taken:
            self.marker_drops += 1
            return False
        entry.state = RELEASE
        return True

    def release_complete(self, index):
        entry = self.entries[index]
        if entry.state != RELEASE:
            raise ModelError(f"entry {index} is {entry.state}, not RELEASE")
        released = [lane_parked[:] for lane_parked in self.parked]
        for lane_parked in self.parked:
            lane_parked.clear()
        entry.state = REDIRECT
        self.migrations += 1
        return released

    def tables_written(self, index):
        entry = self.entries[index]
        if entry.state != REDIRECT:
            raise ModelError(f"entry {index} is {entry.state}, not REDIRECT")
        self.owner[entry.bucket] = entry.new
        entry.state = FREE

    def tick(self):
        self.time += 1
        return self.time

    def check(self, outputs):
        """Check (responder, desc, pool, marker) outputs given in output order."""
        events = list(self.events)
        start = self.time + 1
        for offset, (responder, desc, pool, marker) in enumerate(outputs):
            events.append(("rsp", start + offset, responder, desc, pool, marker))
        errors = check_events(events, self.pools)

        # compare each request with its predicted pool
        expected = {}
        for lane, desc, pool in self.predicted:
            expected.setdefault(desc, []).append(pool)
        for responder, desc, pool, marker in outputs:
            if marker or not expected.get(desc):
                continue
            want = expected[desc].pop(0)
            if pool != want:
                errors.append(f"desc {desc:016x} left on pool {pool}, model says {want}")
        return errors


# Order checker

class Request:

    def __init__(self, cycle, lane, desc):
        self.cycle = cycle
        self.lane = lane
        self.desc = desc
        self.key = key_of(desc)
        self.bucket = bucket_of(self.key)
        self.out_cycle = None
        self.pool = None
        self.epoch = None


def check_events(events, pools=POOLS, allow_pending=False):
    """Check accepts, responder outputs and moves against the order rules.

    Events are ("rx", cycle, lane, desc), ("rsp", cycle, responder, desc,
    pool, marker) and ("move", cycle, entry, bucket, old, new). Returns a
    list of error strings, empty when the log is clean.
    """
    errors = []
    streams = {}
    pending = {}
    outputs = []
    markers = []
    moves = {}
    next_out = {}
    last_cycle = {}
    events = sorted(events, key=lambda event: event[1])

    for event in events:
        kind, cycle = event[0], event[1]

        # record an accept
        if kind == "rx":
            lane, desc = event[2], event[3]
            if not 0 <= lane < LANES:
                errors.append(f"cycle {cycle}: lane {lane} out of range")
                continue
            request = Request(cycle, lane, desc)
            streams.setdefault((lane, request.key), []).append(request)
            pending.setdefault(desc, []).append(request)
            continue

        # record a logged install
        if kind == "move":
            index, bucket, old, new = event[2:6]
            moves.setdefault(bucket, []).append((cycle, index, old, new))
            continue

        # check one responder output
        responder, desc, pool, marker = event[2:6]
        if not 0 <= pool < pools:
            errors.append(f"cycle {cycle}: pool {pool} out of range")
        if responder != responder_of(pool):
            errors.append(f"cycle {cycle}: pool {pool} left on responder {responder}")
        if marker:
            if desc >= REDIRECT_ENTRIES:
                errors.append(f"cycle {cycle}: marker descriptor {desc:x} is not an entry index")
            markers.append((cycle, pool, desc))
            continue
        candidates = pending.get(desc)
        if not candidates:
            errors.append(f"cycle {cycle}: desc {desc:016x} left without a waiting accept")
            continue
        request = candidates.pop(0)
        request.out_cycle = cycle
        request.pool = pool
        outputs.append(request)

        # keep each lane's order per initiator
        stream = streams[(request.lane, request.key)]
        first = next_out.get((request.lane, request.key), 0)
        if stream[first] is not request:
            errors.append(f"cycle {cycle}: lane {request.lane} initiator {request.key:012x} "
                          f"desc {desc:016x} overtook desc {stream[first].desc:016x}")
        while first < len(stream) and stream[first].out_cycle is not None:
            first += 1
        next_out[(request.lane, request.key)] = first
        previous = last_cycle.get((request.lane, request.key))
        if previous is not None and previous >= cycle:
            errors.append(f"cycle {cycle}: lane {request.lane} initiator {request.key:012x} "
                          f"left two requests in cycle {cycle}")
        last_cycle[(request.lane, request.key)] = cycle

    # report requests that never left
    if not allow_pending:
        for waiting in pending.values():
            for request in waiting:
                errors.append(f"cycle {request.cycle}: desc {request.desc:016x} "
                              f"on lane {request.lane} never left")

    by_bucket = {}
    for request in outputs:
        by_bucket.setdefault(request.bucket, []).append(request)
    for bucket in set(by_bucket) | set(moves):
        errors += check_bucket(bucket, by_bucket.get(bucket, []), moves.get(bucket, []),
                               markers, pools)
    return errors


def check_bucket(bucket, requests, moves, markers, pools):
    errors = []
    history = [initial_owner(bucket, pools)] + [new for _, _, _, new in moves]

    # check logged moves against the history
    for number, (cycle, index, old, new) in enumerate(moves):
        if old != history[number]:
            errors.append(f"cycle {cycle}: move of bucket {bucket} from {old}, owner is {history[number]}")

    # split outputs into epochs in output order
    requests = sorted(requests, key=lambda request: request.out_cycle)
    epoch = 0
    inferred = not moves
    for request in requests:
        if request.pool == history[epoch]:
            request.epoch = epoch
            continue
        later = [number for number in range(epoch + 1, len(history)) if history[number] == request.pool]
        if later:
            epoch = later[0]
        elif inferred:
            history.append(request.pool)
            epoch = len(history) - 1
        else:
            errors.append(f"cycle {request.out_cycle}: bucket {bucket} left on pool {request.pool}, "
                          f"not in its ownership history {history}")
            continue
        request.epoch = epoch
    requests = [request for request in requests if request.epoch is not None]

    # a request accepted after an install takes the new pool
    for number, (cycle, index, old, new) in enumerate(moves):
        for request in requests:
            if request.cycle >= cycle and request.epoch <= number:
                errors.append(f"cycle {request.cycle}: desc {request.desc:016x} accepted in or after the cycle of the move "
                              f"of bucket {bucket} left on old pool {request.pool}")

    # resolve in lane order
    last_epoch = {}
    for request in sorted(requests, key=lambda request: request.cycle):
        if request.epoch < last_epoch.get(request.lane, 0):
            errors.append(f"cycle {request.cycle}: desc {request.desc:016x} on lane {request.lane} "
                          f"took an older owner of bucket {bucket} than an earlier request")
        last_epoch[request.lane] = max(request.epoch, last_epoch.get(request.lane, 0))

    # find the marker between two epochs
    for number in range(1, len(history)):
        before = [request.out_cycle for request in requests if request.epoch < number]
        after = [request.out_cycle for request in requests if request.epoch >= number]
        if not after:
            continue
        low = max(before) if before else -1
        high = min(after)
        logged = moves[number - 1] if number - 1 < len(moves) else None
        if logged:
            low = max(low, logged[0] - 1)
        found = [marker for marker in markers
                 if marker[1] == history[number - 1] and low < marker[0] < high
                 and (logged is None or marker[2] == logged[1])]
        if not found:
            errors.append(f"bucket {bucket}: no marker on pool {history[number - 1]} between "
                          f"cycles {low} and {high} for the move to pool {history[number]}")
    return errors


def parse_log(lines):
    events = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            cycle, kind = int(fields[0]), fields[1]
            if kind == "rx" and len(fields) == 4:
                events.append(("rx", cycle, int(fields[2]), int(fields[3], 16)))
            elif kind == "rsp" and len(fields) == 6:
                events.append(("rsp", cycle, int(fields[2]), int(fields[3], 16),
                               int(fields[4]), int(fields[5])))
            elif kind == "move" and len(fields) == 6:
                events.append(("move", cycle) + tuple(int(field) for field in fields[2:6]))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise ModelError(f"line {number}: cannot read '{line.strip()}'")
    return events


def check_log(lines, pools=POOLS, allow_pending=False):
    if isinstance(lines, str):
        with open(lines) as handle:
            lines = handle.readlines()
    return check_events(parse_log(lines), pools, allow_pending)


# Rebalance candidate

def hottest_coldest(pool_load):
    # max() and min() return the first extreme, so ties go to the lowest pool index
    hot = max(range(len(pool_load)), key=lambda pool: pool_load[pool])
    cold = min(range(len(pool_load)), key=lambda pool: pool_load[pool])
    return hot, cold


def pick_bucket(pool_load, bucket_load, owner, live=(), min_gap=0):
    hot, cold = hottest_coldest(pool_load)
    limit = pool_load[hot] - pool_load[cold]

    # move nothing below the minimum gap
    if limit < min_gap:
        return None

    live = set(live)
    choice = None
    for bucket in range(len(bucket_load)):
        if owner[bucket] != hot or bucket in live:
            continue

        # skip idle buckets, since moving one lowers no load
        if bucket_load[bucket] == 0 or bucket_load[bucket] >= limit:
            continue

        # keep the first of equal loads, the lowest bucket index
        if choice is None or bucket_load[bucket] > bucket_load[choice]:
            choice = bucket
    return choice


class Rebalance:
    """Core registers CONTROL bit 0 and MIN_GAP, and the moves they allow.

    Both calls return a move as (bucket, old, new), ready for
    Ownership.install(), or None when nothing moves.
    """

    def __init__(self, pools=POOLS, enable=True, min_gap=0):
        self.pools = pools
        self.enable = enable
        self.min_gap = min_gap & 0xFFFF

    def own_move(self, pool_load, bucket_load, owner, live=()):
        if not self.enable:
            return None
        bucket = pick_bucket(pool_load, bucket_load, owner, live, self.min_gap)
        if bucket is None:
            return None
        hot, cold = hottest_coldest(pool_load)
        return bucket, hot, cold

    def commanded_move(self, bucket, pool, owner):
        # a ring move reads neither CONTROL bit 0 nor MIN_GAP
        if not 0 <= pool < self.pools:
            raise ModelError(f"move to pool {pool} refused")
        if owner[bucket] == pool:
            return None
        return bucket, owner[bucket], pool


class Window:
    """Load counters of one sampling window and the owners that a pass reads.

    A sample names its bucket and the pool that its request was resolved to,
    as Ownership.accept() returns it.
    """

    def __init__(self, pools=POOLS, window=1024):
        self.pools = pools
        self.window = max(1, window & 0xFFFF)
        self.owner = [initial_owner(bucket, pools) for bucket in range(BUCKETS)]
        self.clear()

    def clear(self):
        self.pool_load = [0] * self.pools
        self.bucket_load = [0] * BUCKETS
        self.samples = 0

    @property
    def ended(self):
        return self.samples >= self.window

    def sample(self, bucket, pool):
        if self.ended:
            raise ModelError("sample after the end of the window")

        # count towards the resolved pool, not the owner at the pass
        # A bucket's load stops at BUCKET_LOAD_MAX, while the pool counts every sample.
        self.pool_load[pool] += 1
        self.bucket_load[bucket] = min(self.bucket_load[bucket] + 1, BUCKET_LOAD_MAX)
        self.samples += 1

    def install(self, bucket, new):
        # A move installed in mid-window leaves the counters as they are.
        self.owner[bucket] = new

    def run_pass(self, engine, live=()):
        move = engine.own_move(self.pool_load, self.bucket_load, self.owner, live)
        if move is not None:
            self.install(move[0], move[2])
        self.clear()
        return move


# Head-of-line throughput

def throughput(pools=POOLS, cycles=200000, seed=1):
    rng = random.Random(seed)
    owner = [initial_owner(bucket, pools) for bucket in range(BUCKETS)]

    def new_request():
        return owner[bucket_of(rng.getrandbits(48))]

    head = [new_request() for _ in range(LANES)]
    fifo = [0] * pools
    arbiter = [0] * pools
    served = [[pool for pool in range(pools) if responder_of(pool) == responder]
              for responder in range(RESPONDERS)]
    pointer = [0] * RESPONDERS
    credits = [RESPONDER_CREDITS] * RESPONDERS
    returning = [0] * RESPONDERS
    accepted = 0

    for _ in range(cycles):

        # return last cycle's credits
        for responder in range(RESPONDERS):
            credits[responder] = min(RESPONDER_CREDITS, credits[responder] + returning[responder])
            returning[responder] = 0

        # drain one request per responder
        popped = []
        for responder in range(RESPONDERS):
            if credits[responder] == 0:
                continue
            own = served[responder]
            count = len(own)
            for step in range(count):
                slot = (pointer[responder] + step) % count
                if fifo[own[slot]]:
                    popped.append(own[slot])
                    pointer[responder] = (slot + 1) % count
                    credits[responder] -= 1
                    returning[responder] = 1
                    break

        # arbitrate each pool over the lane heads
        # A pool takes a request only if it was not full at the start of the
        # cycle, so a slot freed by this cycle's drain is reused next cycle.
        requesting = {}
        for lane in range(LANES):
            requesting.setdefault(head[lane], []).append(lane)
        for pool, lanes in requesting.items():
            if fifo[pool] >= POOL_DEPTH:
                continue
            winner = min(lanes, key=lambda lane: (lane - arbiter[pool]) % LANES)
            arbiter[pool] = (winner + 1) % LANES
            fifo[pool] += 1
            head[winner] = new_request()
            accepted += 1

        for pool in popped:
            fifo[pool] -= 1

    return accepted / cycles


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="plb_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bucket")
    command.add_argument("key")
    command.add_argument("--pools", type=int, default=POOLS)

    command = commands.add_parser("vectors")
    command.add_argument("--count", type=int, default=64)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("throughput")
    command.add_argument("--pools", type=int, nargs="+", default=[POOLS])
    command.add_argument("--cycles", type=int, default=200000)
    command.add_argument("--seed", type=int, default=1)

    commands.add_parser("latency")

    command = commands.add_parser("check")
    command.add_argument("log")
    command.add_argument("--pools", type=int, default=POOLS)
    command.add_argument("--allow-pending", action="store_true")

    args = parser.parse_args(argv)

    if args.command == "bucket":
        bucket = bucket_of(int(args.key, 0))
        pool = initial_owner(bucket, args.pools)
        print(f"bucket {bucket} pool {pool} responder {responder_of(pool)}")
        return 0

    if args.command == "vectors":
        rng = random.Random(args.seed)
        for _ in range(args.count):
            key = rng.getrandbits(48)
            print(f"{key:012x} {bucket_of(key):03x}")
        return 0

    if args.command == "throughput":
        for pools in args.pools:
            figure = throughput(pools, args.cycles, args.seed)
            prefix = f"pools {pools} " if len(args.pools) > 1 else ""
            print(f"{prefix}requests_per_cycle {figure:.2f}", flush=True)
        return 0

    if args.command == "latency":
        print(f"latency_cycles {LATENCY_CYCLES}")
        return 0

    errors = check_log(args.log, args.pools, args.allow_pending)
    for error in errors:
        print(f"ERROR {error}")
    print(f"check {'FAIL' if errors else 'PASS'} {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
