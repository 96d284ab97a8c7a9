#!/usr/bin/env python3
"""Cycle model of a partition's build: shared window, lanes, crossbar queues and node banks."""

import argparse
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


@dataclass
class Build:
    kmers: int
    cycles: int
    window_cycles: int
    lookups: int = 0
    probes: int = 0
    drains: int = 0
    inserts: int = 0
    full: bool = False


def window_slots(region, lanes):
    """Groups of up to LANES k-mers in the order the shared window issues them, one a cycle."""
    per_beat = [[] for _ in region.code_beats]
    for kmer in region.kmers():
        per_beat[kmer.beat].append(kmer)
    slots = []
    for kmers in per_beat:
        if not kmers:
            slots.append([])
            continue
        for start in range(0, len(kmers), lanes):
            group = kmers[start:start + lanes]
            slots.append([(lane, kmer.key) for lane, kmer in enumerate(group)])
    return slots


def simulate(region, lanes, depth, buffer_depth):
    """Builds one region cycle by cycle and returns its build cycles and port use."""
    slots = window_slots(region, lanes)
    total = sum(len(slot) for slot in slots)
    build = Build(kmers=total, cycles=0, window_cycles=len(slots))
    if total == 0:
        return build

    table = [[[None] * m.BUCKET_SLOTS for _ in range(m.BUCKETS)] for _ in range(lanes)]
    queues = [[deque() for _ in range(lanes)] for _ in range(lanes)]
    pointer = [0] * lanes
    compares = [dict() for _ in range(lanes)]
    probes = [dict() for _ in range(lanes)]
    granted_at = [set() for _ in range(lanes)]
    entries = [deque() for _ in range(lanes)]
    hashed = [None] * lanes
    queued = [None] * lanes
    writes_left = total
    last_write = 0
    next_slot = 0

    t = 1
    while writes_left:
        full = [[len(queues[lane][bank]) >= depth for bank in range(lanes)] for lane in range(lanes)]

        # Compare against the bucket image with every older insert applied
        for bank in range(lanes):
            op = compares[bank].pop(t, None)
            if op is None:
                continue
            key, first, step = op
            slots_of = table[bank][(first + step) % m.BUCKETS]
            if key not in slots_of and None in slots_of:
                slots_of[slots_of.index(None)] = key
                entries[bank].append(t + 1)
                build.inserts += 1
            elif key not in slots_of:
                if step + 1 < m.PROBE_LIMIT:
                    probes[bank][t + 1] = (key, first, step + 1)
                    continue
                build.full = True
            writes_left -= 1
            last_write = max(last_write, t + WRITE_AFTER_COMPARE)

        # One port a bank: a returning probe, else a grant that leaves a buffer entry for
        # every k-mer not yet past its compare, else a buffer drain
        for bank in range(lanes):
            granted_at[bank].discard(t - 3)
            probe = probes[bank].pop(t, None)
            if probe is not None:
                compares[bank][t + COMPARE_AFTER_GRANT] = probe
                granted_at[bank].add(t)
                build.probes += 1
                continue
            valid = sum(1 for ready in entries[bank] if ready <= t)
            claim = 1 + len(granted_at[bank])
            granted = None
            if buffer_depth - valid >= claim:
                for offset in range(lanes):
                    lane = (pointer[bank] + offset) % lanes
                    queue = queues[lane][bank]
                    if queue and queue[0][1] <= t:
                        granted = lane
                        break
            if granted is not None:
                key, _ = queues[granted][bank].popleft()
                pointer[bank] = (granted + 1) % lanes
                compares[bank][t + COMPARE_AFTER_GRANT] = (key, m.home(key, lanes)[1], 0)
                granted_at[bank].add(t)
                build.lookups += 1
            elif entries[bank] and entries[bank][0] <= t:
                entries[bank].popleft()
                build.drains += 1

        # Lanes: the queued k-mer enters its lane-bank queue unless that queue was full at
        # the start of the cycle, and the hashed k-mer moves up behind it
        stalled = [False] * lanes
        for lane in range(lanes):
            if queued[lane] is not None:
                bank = m.home(queued[lane], lanes)[0]
                if not full[lane][bank]:
                    queues[lane][bank].append((queued[lane], t + 1))
                    queued[lane] = None
            if hashed[lane] is not None:
                if queued[lane] is None:
                    queued[lane] = hashed[lane]
                    hashed[lane] = None
                else:
                    stalled[lane] = True

        # The window holds its group while any lane it offers a k-mer to is stalled
        if next_slot < len(slots):
            group = slots[next_slot]
            if not any(stalled[lane] for lane, _ in group):
                for lane, key in group:
                    hashed[lane] = key
                next_slot += 1
        t += 1

    # Build cycles count the header's cycle (0) through the last edge-count write
    build.cycles = last_write + 1
    return build


def workload_regions(case):
    records = m.read_hex(Path(case) / "part_beats.hex")
    regions = m.parse_stream([(r & 0xFFFFFFFF, bool(r >> 32)) for r in records])
    return [region for region in regions if region.issues_kmers()]


def rate(kmers, cycles, lanes):
    return 1000 * kmers // (lanes * cycles) if cycles else 0


def sweep(regions, lanes, depths, buffers, partitions):
    rows = []
    for depth in depths:
        for buffer_depth in buffers:
            builds = [simulate(region, lanes, depth, buffer_depth) for region in regions]
            kmers = sum(b.kmers for b in builds)
            cycles = sum(b.cycles for b in builds)
            per_partition = []
            for p in range(partitions):
                mine = builds[p::partitions]
                if mine:
                    per_partition.append(rate(sum(b.kmers for b in mine), sum(b.cycles for b in mine), lanes))
            port = sum(b.lookups + b.probes + b.drains for b in builds) / (lanes * cycles)
            rows.append((depth, buffer_depth, rate(kmers, cycles, lanes), min(per_partition),
                         min(rate(b.kmers, b.cycles, lanes) for b in builds), port,
                         sum(b.probes for b in builds) / kmers, any(b.full for b in builds)))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Cycle model of the crossbar and node banks on a case's regions.")
    parser.add_argument("case", nargs="?", default=str(DEFAULT_CASE),
                        help="case folder with part_beats.hex (default the workload)")
    parser.add_argument("--lanes", type=int, default=m.LANES)
    parser.add_argument("--depths", default="2,4,6,8", help="lane-bank queue depths")
    parser.add_argument("--buffers", default="2,4,8", help="insert write buffer depths")
    parser.add_argument("--target", type=int, default=650, help="figure to reach, permille")
    parser.add_argument("--partitions", type=int, default=4,
                        help="regions go to partitions in turn for the lowest figure")
    args = parser.parse_args(argv)

    regions = workload_regions(args.case)
    if not regions:
        print(f"{args.case}: no region issues k-mers", file=sys.stderr)
        return 1
    lanes = args.lanes
    depths = [int(d) for d in args.depths.split(",")]
    buffers = [int(b) for b in args.buffers.split(",")]

    kmers = sum(len(r.kmers()) for r in regions)
    window = sum(len(window_slots(r, lanes)) for r in regions)
    news = sum(len({k.key for k in r.kmers()}) for r in regions)
    print(f"{args.case}: {len(regions)} regions, {kmers} k-mers, new fraction {news / kmers:.3f}, "
          f"LANES {lanes}")
    print(f"window alone (no conflicts, pipeline of 8): "
          f"{rate(kmers, window + 8 * len(regions), lanes)} permille")
    print()
    print("queue  buffer  rate  lowest partition  lowest region  port use  probes/k-mer")
    rows = sweep(regions, lanes, depths, buffers, args.partitions)
    for depth, buffer_depth, total, partition, region, port, probes, full in rows:
        print(f"{depth:5d}  {buffer_depth:6d}  {total:4d}  {partition:16d}  {region:13d}  "
              f"{port:8.3f}  {probes:12.3f}" + ("  table full" if full else ""))

    passing = [(depth, buffer_depth) for depth, buffer_depth, _, partition, *_ in rows
               if partition >= args.target]
    print()
    if passing:
        depth, buffer_depth = min(passing)
        print(f"smallest queue depth whose lowest partition reaches {args.target}: "
              f"{depth} (write buffer {buffer_depth})")
    else:
        print(f"no queue and write buffer depth tried reaches {args.target} in every partition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
