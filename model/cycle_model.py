#!/usr/bin/env python3
"""Cycle model of a partition's build: k-mer window, lanes, crossbar queues and node banks."""

import argparse
import multiprocessing
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lre_model as m  # noqa: E402

DEFAULT_CASE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"

# Issue to edge-count write: hash, queue, grant, read, compare, count, write
ISSUE_TO_WRITE = 7

WINDOWS = ("beat", "lookahead", "independent")

# Depths of the RTL's lane-bank queues and insert write buffers
QUEUE_DEPTH = 8
BUFFER_DEPTH = 16


@dataclass
class Build:
    kmers: int
    cycles: int
    lookups: int = 0
    probes: int = 0
    drains: int = 0
    reads: int = 0
    skips: int = 0
    inserts: int = 0
    full: bool = False
    clean: int = 0
    worst_clean: int = 0
    worst: int = 0


class Window:
    """Port register and shared k-mer window, one cycle at a time.

    beat: each beat's k-mers go to lanes 0, 1, ... by their order in the beat, a group a cycle,
    and the port register takes the next beat once the last group has left.
    lookahead: k-mers go in stream order to lane (running count mod LANES), and the port register
    takes the next beat while at most LANES k-mers are left after this cycle's issue.
    independent: as lookahead, but the next k-mers go to the lanes that are not stalled.
    In beat and lookahead a stalled lane holds the whole group.
    """

    def __init__(self, beats, lanes, mode):
        if mode not in WINDOWS:
            raise ValueError(f"unknown window {mode}")
        self.beats = beats
        self.lanes = lanes
        self.mode = mode
        self.port = 0
        self.entered = 1
        self.merged = False
        self.pending = deque()
        self.next_lane = 0
        self.accepted = {}
        self.held = 0

    def done(self):
        return self.port >= len(self.beats) and not self.pending

    def step(self, t, stalled):
        """Returns the (lane, k-mer) pairs issued in cycle t."""
        if self.port < len(self.beats) and not self.merged:
            # A beat in the port register in cycle c was accepted in cycle c - 1
            for kmer in self.beats[self.port]:
                self.accepted[kmer] = self.entered - 1
            self.pending.extend(self.beats[self.port])
            self.merged = True

        wanted = min(self.lanes, len(self.pending))
        if self.mode == "independent":
            order = [(self.next_lane + j) % self.lanes for j in range(self.lanes)]
            targets = [lane for lane in order if not stalled[lane]][:wanted]
        else:
            first = 0 if self.mode == "beat" else self.next_lane
            targets = [(first + j) % self.lanes for j in range(wanted)]
            if any(stalled[lane] for lane in targets):
                targets = []
        issued = [(lane, self.pending.popleft()) for lane in targets]
        if issued:
            self.next_lane = (issued[-1][0] + 1) % self.lanes
        self.held = wanted - len(issued)

        left = 0 if self.mode == "beat" else self.lanes
        if self.port < len(self.beats) and len(self.pending) <= left:
            self.port += 1
            self.entered = t + 1
            self.merged = False
        return issued


def beat_kmers(region):
    """K-mer numbers of each code beat, in stream order, and the keys."""
    kmers = region.kmers()
    beats = [[] for _ in region.code_beats]
    for number, kmer in enumerate(kmers):
        beats[kmer.beat].append(number)
    return beats, [kmer.key for kmer in kmers]


def window_alone(region, lanes, mode):
    """Build cycles and worst latency with no stall, conflict or probe."""
    beats, keys = beat_kmers(region)
    window = Window(beats, lanes, mode)
    stalled = [False] * lanes
    last = 0
    worst = 0
    t = 1
    while not window.done():
        for _, kmer in window.step(t, stalled):
            last = t
            worst = max(worst, t + ISSUE_TO_WRITE - window.accepted[kmer] + 1)
        t += 1
    return (last + ISSUE_TO_WRITE + 1 if keys else 0), worst


class Lookup:
    """A k-mer in the bank pipeline: its bucket, probe step and buffer entry."""

    __slots__ = ("kmer", "key", "bucket", "probe", "target", "outcome")

    def __init__(self, kmer, key, bucket, probe=0):
        self.kmer = kmer
        self.key = key
        self.bucket = bucket
        self.probe = probe
        self.target = None
        self.outcome = None


class Crossbar:
    """Lane-bank queues and one round-robin arbiter per bank, as in lre_xbar.

    A push in cycle t is seen by the arbiter from t + 1, and a queue that is full at the start of
    a cycle takes no push in it, even when the bank pops it in that cycle.
    """

    def __init__(self, lanes, depth):
        self.lanes = lanes
        self.depth = depth
        self.queues = [[deque() for _ in range(lanes)] for _ in range(lanes)]
        self.pointer = [0] * lanes

    def full(self, lane, bank):
        return len(self.queues[lane][bank]) >= self.depth

    def push(self, lane, bank, item, t):
        self.queues[lane][bank].append((item, t + 1))

    def pop(self, bank, t):
        """Returns the (lane, item) that the bank's arbiter grants in cycle t, or None."""
        for offset in range(self.lanes):
            lane = (self.pointer[bank] + offset) % self.lanes
            queue = self.queues[lane][bank]
            if queue and queue[0][1] <= t:
                self.pointer[bank] = (lane + 1) % self.lanes
                return lane, queue.popleft()[0]
        return None


class Bank:
    """Node bank register for register, as in lre_node_bank.

    A grant in cycle t (cycle 5 of its k-mer) is in the address stage in t + 1, where it reads the
    node table unless its bucket sits in the write buffer or in the k-mer just ahead. It compares
    in t + 2 and writes its count in t + 4, or it re-enters the address stage from the count stage
    with the next bucket. The buffer keeps one entry per bucket and drains one entry in every cycle
    in which the address stage leaves the port free: the lowest entry that was valid, and not
    draining, in the cycle before.
    """

    def __init__(self, buffer_depth):
        self.depth = buffer_depth
        self.table = [[None] * m.BUCKET_SLOTS for _ in range(m.BUCKETS)]
        self.valid = [False] * buffer_depth
        self.bucket = [0] * buffer_depth
        self.pick = None
        self.address = None
        self.compare = None
        self.count = None
        self.write = None
        self.reads = 0
        self.skips = 0
        self.drains = 0
        self.inserts = 0
        self.probes = 0
        self.full = False

    def accept(self):
        """A grant needs a free buffer entry beyond one for each k-mer in the address and compare
        stages, and waits while a probe re-enters."""
        if self.count is not None and self.count.outcome == "probe":
            return False
        claim = 1 + (self.address is not None) + (self.compare is not None)
        return self.valid.count(False) >= claim

    def busy(self):
        return (self.address is not None or self.compare is not None or self.count is not None
                or self.write is not None or any(self.valid))

    def step(self, grant):
        """Runs one cycle with the crossbar's grant (a Lookup or None) and returns the Lookup that
        writes its count in this cycle, or None."""
        address = self.address
        compare = self.compare

        # Address stage: buffer hit, follow, target entry, node table port
        skip = False
        if address is not None:
            hit = None
            for i in range(self.depth):
                if self.valid[i] and self.bucket[i] == address.bucket:
                    hit = i
            follow = compare is not None and compare.bucket == address.bucket
            if hit is not None:
                address.target = hit
            elif follow:
                address.target = compare.target
            else:
                # The grant rule leaves a free entry that the k-mer ahead has not claimed
                claimed = compare.target if compare is not None else None
                address.target = next((i for i in range(self.depth)
                                       if not self.valid[i] and i != claimed), None)
                if address.target is None:
                    raise RuntimeError("no free write buffer entry for a k-mer in the address stage")
            skip = hit is not None or follow
            if skip:
                self.skips += 1
            else:
                self.reads += 1
        drain = None
        if self.pick is not None and (address is None or skip):
            drain = self.pick
            self.drains += 1
        waiting = [i for i in range(self.depth) if self.valid[i] and i != drain]
        self.pick = waiting[0] if waiting else None

        # Compare stage against the newest image of the bucket
        inserted = False
        if compare is not None:
            slots = self.table[compare.bucket]
            if compare.key in slots:
                compare.outcome = "found"
            elif None in slots:
                slots[slots.index(None)] = compare.key
                compare.outcome = "found"
                inserted = True
                self.inserts += 1
            elif compare.probe == m.PROBE_LIMIT - 1:
                compare.outcome = "drop"
                self.full = True
            else:
                compare.outcome = "probe"

        # Write buffer: an insert into an entry wins over its drain
        if inserted:
            self.valid[compare.target] = True
            self.bucket[compare.target] = compare.bucket
        if drain is not None and not (inserted and drain == compare.target):
            self.valid[drain] = False

        # Stage registers
        retired = self.write
        count = self.count
        self.write = count if count is not None and count.outcome != "probe" else None
        self.count = compare
        if count is not None and count.outcome == "probe":
            entering = Lookup(count.kmer, count.key, (count.bucket + 1) % m.BUCKETS, count.probe + 1)
            self.probes += 1
        else:
            entering = grant
        self.compare = address
        self.address = entering
        return retired


def simulate(region, lanes, depth, buffer_depth, mode="lookahead"):
    """Builds one region cycle by cycle and returns its build cycles, port use and latencies."""
    beats, keys = beat_kmers(region)
    total = len(keys)
    build = Build(kmers=total, cycles=0)
    if total == 0:
        return build

    window = Window(beats, lanes, mode)
    crossbar = Crossbar(lanes, depth)
    banks = [Bank(buffer_depth) for _ in range(lanes)]
    homes = [m.home(key, lanes) for key in keys]
    hashed = [None] * lanes
    queued = [None] * lanes
    issued_at = [0] * total
    granted = [0] * total
    probed = [0] * total
    written = [0] * total
    held = [0]
    writes_left = total
    last_write = 0

    t = 1
    while writes_left:
        full = [[crossbar.full(lane, bank) for bank in range(lanes)] for lane in range(lanes)]

        # Banks: the arbiter grants only where the bank accepts
        for bank, unit in enumerate(banks):
            grant = None
            if unit.accept():
                popped = crossbar.pop(bank, t)
                if popped is not None:
                    kmer = popped[1]
                    grant = Lookup(kmer, keys[kmer], homes[kmer][1])
                    granted[kmer] = t
            retired = unit.step(grant)
            if retired is not None:
                writes_left -= 1
                written[retired.kmer] = t
                probed[retired.kmer] = retired.probe
                last_write = t

        # Lanes: the queued k-mer enters its lane-bank queue unless that queue was full at
        # the start of the cycle, and the hashed k-mer moves up behind it
        stalled = [False] * lanes
        for lane in range(lanes):
            if queued[lane] is not None:
                bank = homes[queued[lane]][0]
                if not full[lane][bank]:
                    crossbar.push(lane, bank, queued[lane], t)
                    queued[lane] = None
            if hashed[lane] is not None:
                if queued[lane] is None:
                    queued[lane] = hashed[lane]
                    hashed[lane] = None
                else:
                    stalled[lane] = True

        for lane, kmer in window.step(t, stalled):
            hashed[lane] = kmer
            issued_at[kmer] = t
        held.append(held[-1] + (window.held > 0))
        t += 1

    for unit in banks:
        build.lookups += unit.reads + unit.skips - unit.probes
        build.probes += unit.probes
        build.drains += unit.drains
        build.reads += unit.reads
        build.skips += unit.skips
        build.inserts += unit.inserts
        build.full |= unit.full

    # Latency from acceptance to the count write, also for the k-mers that no stall, queue
    # wait or probe delayed after their beat was accepted
    for kmer in range(total):
        accepted = window.accepted[kmer]
        latency = written[kmer] - accepted + 1
        build.worst = max(build.worst, latency)
        if (probed[kmer] == 0 and granted[kmer] == issued_at[kmer] + 3
                and held[issued_at[kmer]] == held[accepted]):
            build.clean += 1
            build.worst_clean = max(build.worst_clean, latency)

    # Build cycles count the header's cycle (0) through the last edge-count write
    build.cycles = last_write + 1
    return build


def design_cycles(region, lanes=m.LANES):
    """Build cycles of one region at the RTL's depths, 0 for a region that issues no k-mer."""
    if not region.issues_kmers():
        return 0
    return simulate(region, lanes, QUEUE_DEPTH, BUFFER_DEPTH).cycles


def workload_regions(case):
    records = m.read_hex(Path(case) / "part_beats.hex")
    regions = m.parse_stream([(r & 0xFFFFFFFF, bool(r >> 32)) for r in records])
    return [region for region in regions if region.issues_kmers()]


def rate(kmers, cycles, lanes):
    return 1000 * kmers // (lanes * cycles) if cycles else 0


def run_point(job):
    regions, lanes, depth, buffer_depth, mode = job
    return [simulate(region, lanes, depth, buffer_depth, mode) for region in regions]


def summarize(builds, lanes, partitions):
    kmers = sum(b.kmers for b in builds)
    cycles = sum(b.cycles for b in builds)
    per_partition = []
    for p in range(partitions):
        mine = builds[p::partitions]
        if mine:
            per_partition.append(rate(sum(b.kmers for b in mine), sum(b.cycles for b in mine), lanes))
    return {
        "rate": rate(kmers, cycles, lanes),
        "partition": min(per_partition),
        "region": min(rate(b.kmers, b.cycles, lanes) for b in builds),
        "port": sum(b.reads + b.drains for b in builds) / (lanes * cycles),
        "skips": sum(b.skips for b in builds) / kmers,
        "probes": sum(b.probes for b in builds) / kmers,
        "clean": sum(b.clean for b in builds) / kmers,
        "worst_clean": max(b.worst_clean for b in builds),
        "worst": max(b.worst for b in builds),
        "full": any(b.full for b in builds),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Cycle model of the k-mer window, crossbar and node banks on a case's regions.")
    parser.add_argument("case", nargs="?", default=str(DEFAULT_CASE),
                        help="case folder with part_beats.hex (default the workload)")
    parser.add_argument("--lanes", type=int, default=m.LANES)
    parser.add_argument("--windows", default="lookahead,independent",
                        help=f"windows to model, from {', '.join(WINDOWS)}")
    parser.add_argument("--depths", default="4,8", help="lane-bank queue depths")
    parser.add_argument("--buffers", default="8,16,32", help="insert write buffer depths")
    parser.add_argument("--target", type=int, default=650, help="figure to reach, permille")
    parser.add_argument("--bound", type=int, default=11,
                        help="cycles from a beat's acceptance to its k-mers' count writes")
    parser.add_argument("--partitions", type=int, default=4,
                        help="regions go to partitions in turn for the lowest figure")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    args = parser.parse_args(argv)

    regions = workload_regions(args.case)
    if not regions:
        print(f"{args.case}: no region issues k-mers", file=sys.stderr)
        return 1
    lanes = args.lanes
    windows = args.windows.split(",")
    for mode in windows:
        if mode not in WINDOWS:
            parser.error(f"unknown window {mode}")
    depths = [int(d) for d in args.depths.split(",")]
    buffers = [int(b) for b in args.buffers.split(",")]

    kmers = sum(len(r.kmers()) for r in regions)
    news = sum(len({k.key for k in r.kmers()}) for r in regions)
    print(f"{args.case}: {len(regions)} regions, {kmers} k-mers, new fraction {news / kmers:.3f}, "
          f"LANES {lanes}")
    print()
    print("window alone (no stall, conflict or probe):")
    for mode in windows:
        alone = [window_alone(region, lanes, mode) for region in regions]
        cycles = sum(c for c, _ in alone)
        print(f"  {mode:<12s} {rate(kmers, cycles, lanes)} permille, worst latency "
              f"{max(w for _, w in alone)} cycles")

    jobs = [(regions, lanes, depth, buffer_depth, mode)
            for mode in windows for depth in depths for buffer_depth in buffers]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        outcomes = pool.map(run_point, jobs)

    print()
    print("window       queue  buffer  rate  lowest partition  lowest region  port use  "
          "skips/k-mer  probes/k-mer  clean  worst clean  worst")
    missed = False
    passing = {}
    for (_, _, depth, buffer_depth, mode), builds in zip(jobs, outcomes):
        row = summarize(builds, lanes, args.partitions)
        print(f"{mode:<12s} {depth:5d}  {buffer_depth:6d}  {row['rate']:4d}  {row['partition']:16d}  "
              f"{row['region']:13d}  {row['port']:8.3f}  {row['skips']:11.3f}  {row['probes']:12.3f}  "
              f"{row['clean']:5.3f}  {row['worst_clean']:11d}  {row['worst']:5d}"
              + ("  table full" if row["full"] else ""))
        missed |= row["worst_clean"] > args.bound
        if row["partition"] >= args.target:
            passing.setdefault(mode, []).append((depth, buffer_depth))

    print()
    for mode in windows:
        if mode in passing:
            depth, buffer_depth = min(passing[mode])
            print(f"{mode}: smallest queue depth whose lowest partition reaches {args.target}: "
                  f"{depth} (write buffer {buffer_depth})")
        else:
            print(f"{mode}: no queue and write buffer depth tried reaches {args.target} in every "
                  f"partition")
    outcome = "over" if missed else "within"
    print(f"latency of k-mers without stall, queue wait or probe: {outcome} {args.bound} cycles")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
