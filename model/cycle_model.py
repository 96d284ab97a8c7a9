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

# Bank pipeline offsets from the grant (cycle 5): compare in 7, edge-count write in 9
COMPARE_AFTER_GRANT = 2
WRITE_AFTER_COMPARE = 2

# Issue to edge-count write: hash, queue, grant, read, compare, count, write
ISSUE_TO_WRITE = 7

WINDOWS = ("beat", "lookahead", "independent")


@dataclass
class Build:
    kmers: int
    cycles: int
    lookups: int = 0
    probes: int = 0
    drains: int = 0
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


def simulate(region, lanes, depth, buffer_depth, mode="lookahead"):
    """Builds one region cycle by cycle and returns its build cycles, port use and latencies."""
    beats, keys = beat_kmers(region)
    total = len(keys)
    build = Build(kmers=total, cycles=0)
    if total == 0:
        return build

    window = Window(beats, lanes, mode)
    table = [[[None] * m.BUCKET_SLOTS for _ in range(m.BUCKETS)] for _ in range(lanes)]
    queues = [[deque() for _ in range(lanes)] for _ in range(lanes)]
    pointer = [0] * lanes
    compares = [dict() for _ in range(lanes)]
    probes = [dict() for _ in range(lanes)]
    granted_at = [set() for _ in range(lanes)]
    entries = [deque() for _ in range(lanes)]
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
        full = [[len(queues[lane][bank]) >= depth for bank in range(lanes)] for lane in range(lanes)]

        # Compare against the bucket image with every older insert applied
        for bank in range(lanes):
            op = compares[bank].pop(t, None)
            if op is None:
                continue
            kmer, first, step = op
            key = keys[kmer]
            slots_of = table[bank][(first + step) % m.BUCKETS]
            if key not in slots_of and None in slots_of:
                slots_of[slots_of.index(None)] = key
                entries[bank].append(t + 1)
                build.inserts += 1
            elif key not in slots_of:
                if step + 1 < m.PROBE_LIMIT:
                    probes[bank][t + 1] = (kmer, first, step + 1)
                    continue
                build.full = True
            writes_left -= 1
            written[kmer] = t + WRITE_AFTER_COMPARE
            last_write = max(last_write, written[kmer])

        # One port a bank: a returning probe, else a grant that leaves a buffer entry for
        # every k-mer not yet past its compare, else a buffer drain
        for bank in range(lanes):
            granted_at[bank].discard(t - 3)
            probe = probes[bank].pop(t, None)
            if probe is not None:
                compares[bank][t + COMPARE_AFTER_GRANT] = probe
                granted_at[bank].add(t)
                probed[probe[0]] += 1
                build.probes += 1
                continue
            valid = sum(1 for ready in entries[bank] if ready <= t)
            claim = 1 + len(granted_at[bank])
            winner = None
            if buffer_depth - valid >= claim:
                for offset in range(lanes):
                    lane = (pointer[bank] + offset) % lanes
                    queue = queues[lane][bank]
                    if queue and queue[0][1] <= t:
                        winner = lane
                        break
            if winner is not None:
                kmer, _ = queues[winner][bank].popleft()
                pointer[bank] = (winner + 1) % lanes
                compares[bank][t + COMPARE_AFTER_GRANT] = (kmer, m.home(keys[kmer], lanes)[1], 0)
                granted_at[bank].add(t)
                granted[kmer] = t
                build.lookups += 1
            elif entries[bank] and entries[bank][0] <= t:
                entries[bank].popleft()
                build.drains += 1

        # Lanes: the queued k-mer enters its lane-bank queue unless that queue was full at
        # the start of the cycle, and the hashed k-mer moves up behind it
        stalled = [False] * lanes
        for lane in range(lanes):
            if queued[lane] is not None:
                bank = m.home(keys[queued[lane]], lanes)[0]
                if not full[lane][bank]:
                    queues[lane][bank].append((queued[lane], t + 1))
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
        "port": sum(b.lookups + b.probes + b.drains for b in builds) / (lanes * cycles),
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
    parser.add_argument("--depths", default="4,8,16", help="lane-bank queue depths")
    parser.add_argument("--buffers", default="4,8,16", help="insert write buffer depths")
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
          "probes/k-mer  clean  worst clean  worst")
    missed = False
    passing = {}
    for (_, _, depth, buffer_depth, mode), builds in zip(jobs, outcomes):
        row = summarize(builds, lanes, args.partitions)
        print(f"{mode:<12s} {depth:5d}  {buffer_depth:6d}  {row['rate']:4d}  {row['partition']:16d}  "
              f"{row['region']:13d}  {row['port']:8.3f}  {row['probes']:12.3f}  "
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
