#!/usr/bin/env python3
"""Reference model of Arno-LRE, from the read intake to the result words."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

LANES = 4
SLOT_CODES = 8192
BUCKETS = 256
BUCKET_SLOTS = 2
PROBE_LIMIT = BUCKETS
COUNT_MAX = 255
NEG = -32768
SCORE_MIN = -32767
MAX_PATHS = 8
K_MIN = 15
K_MAX = 31

STATUS_OK = 0
STATUS_CYCLE = 1
STATUS_TABLE_FULL = 2
STATUS_NO_REFERENCE = 3
STATUS_NAMES = {0: "ok", 1: "cycle", 2: "table full", 3: "no reference"}

RESET_K = 25
RESET_THRESHOLD = 10
RESET_PRUNE = 2

BASES = "ACGT"

# Test record widths in hex digits
TOP_DIGITS = 88
PART_DIGITS = 9
EXPECTED_DIGITS = 10

EXPECTED_LAST = 1 << 32
EXPECTED_NO_COMPARE = 1 << 33
EXPECTED_MAY_MISS = 1 << 34


def encode(text):
    return [BASES.index(c) for c in text]


def decode(bases):
    return "".join(BASES[b] for b in bases)


# Scores

def log_weight(x):
    m = x.bit_length() - 1
    return 16 * m + ((16 * x) >> m) % 16


def saturate(y):
    return max(y, SCORE_MIN)


# Node table hash

def rotl16(value, amount):
    value &= 0xFFFF
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def kmer_hash(key):
    return ((key & 0xFFFF)
            ^ rotl16(key >> 16, 3)
            ^ rotl16(key >> 32, 7)
            ^ rotl16(key >> 48, 11))


def home(key, lanes=LANES):
    h = kmer_hash(key)
    return ((h >> 8) * lanes) >> 8, h & 0xFF


# Read intake

@dataclass
class Beat:
    bases: list
    qualities: list
    keep: int = 0xFFFFFFFF
    last: bool = False
    user: int = 0
    tid: int = 0
    write: tuple = None
    wait: bool = False
    core_reset: bool = False
    apb_reset: bool = False
    hold_results: bool = False
    slots_full: bool = False
    prompt: bool = False

    def pack(self):
        value = 0
        for i in range(32):
            base = self.bases[i] if i < len(self.bases) else 0
            quality = self.qualities[i] if i < len(self.qualities) else 0
            value |= (((quality & 0x3F) << 2) | (base & 3)) << (8 * i)
        value |= (self.keep & 0xFFFFFFFF) << 256
        value |= int(self.last) << 288
        value |= (self.user & 7) << 289
        value |= (self.tid & 0xFF) << 292
        if self.write is not None:
            k, threshold, prune = self.write
            value |= 1 << 300
            value |= (k & 0x1F) << 301
            value |= (threshold & 0x3F) << 306
            value |= (prune & 0xFF) << 312
        value |= int(self.wait) << 320
        value |= int(self.core_reset) << 321
        value |= int(self.apb_reset) << 322
        value |= int(self.hold_results) << 323
        value |= int(self.slots_full) << 324
        value |= int(self.prompt) << 325
        return value

    @classmethod
    def unpack(cls, value):
        data = [(value >> (8 * i)) & 0xFF for i in range(32)]
        write = None
        if (value >> 300) & 1:
            write = ((value >> 301) & 0x1F, (value >> 306) & 0x3F, (value >> 312) & 0xFF)
        return cls(bases=[d & 3 for d in data],
                   qualities=[d >> 2 for d in data],
                   keep=(value >> 256) & 0xFFFFFFFF,
                   last=bool((value >> 288) & 1),
                   user=(value >> 289) & 7,
                   tid=(value >> 292) & 0xFF,
                   write=write,
                   wait=bool((value >> 320) & 1),
                   core_reset=bool((value >> 321) & 1),
                   apb_reset=bool((value >> 322) & 1),
                   hold_results=bool((value >> 323) & 1),
                   slots_full=bool((value >> 324) & 1),
                   prompt=bool((value >> 325) & 1))

    def width(self):
        n = 0
        while n < 32 and (self.keep >> n) & 1:
            n += 1
        return n


@dataclass
class StoredRead:
    bases: list
    masks: list
    reference: bool = False


@dataclass
class StoredRegion:
    tag: int
    k: int
    prune: int
    threshold: int
    first_beat: int
    reads: list = field(default_factory=list)
    truncated: bool = False
    dropping: bool = False
    reference_seen: bool = False
    codes: int = 0
    close_beat: int = -1
    closed_by: str = ""

    @property
    def reference_present(self):
        return any(read.reference for read in self.reads)

    def dispatch_order(self):
        reference = [read for read in self.reads if read.reference]
        others = [read for read in self.reads if not read.reference]
        return reference + others


class Intake:
    """Masks, packs and frames regions beat by beat, as the top's intake sees them."""

    def __init__(self):
        self.regions = []
        self.cut = []
        self.open = None
        self.core_reset()

    def core_reset(self, beat_index=-1):
        self.k = RESET_K
        self.threshold = RESET_THRESHOLD
        self.prune = RESET_PRUNE
        if self.open is not None:
            self.open.close_beat = beat_index
            self.open.closed_by = "core reset"
            self.cut.append(self.open)
        self.open = None
        self.read = None

    def write_registers(self, k, threshold, prune):
        # A k outside the specification's range ends with an error and changes nothing
        if K_MIN <= k <= K_MAX:
            self.k = k
        self.threshold = threshold & 0x3F
        self.prune = prune & 0xFF

    def accept(self, beat, index):
        n = beat.width()
        if n == 0:
            return

        if beat.user & 4:
            if self.open is not None:
                self.open.truncated = True
                self.close(index, "start of region")
            self.open = StoredRegion(tag=beat.tid, k=self.k, prune=self.prune,
                                     threshold=self.threshold, first_beat=index)
            self.read = None
        elif self.open is None:
            return

        if self.read is None:
            self.read = {"bases": [], "qualities": [], "reference": bool(beat.user & 1)}
        self.read["bases"].extend(beat.bases[:n])
        self.read["qualities"].extend(beat.qualities[:n])

        if beat.last or beat.user & 2:
            self.store(self.read)
            self.read = None
        if beat.user & 2:
            self.close(index, "end of region")

    def store(self, read):
        region = self.open
        is_reference = read["reference"] and not region.reference_seen
        if read["reference"]:
            region.reference_seen = True
        if region.dropping:
            return
        length = len(read["bases"])
        codes = (length + 7) // 8 * 8
        if region.codes + codes > SLOT_CODES:
            region.dropping = True
            region.truncated = True
            return
        region.codes += codes
        if is_reference:
            masks = [0] * length
        else:
            masks = [int(q < region.threshold) for q in read["qualities"]]
        region.reads.append(StoredRead(bases=list(read["bases"]), masks=masks,
                                       reference=is_reference))

    def close(self, index, reason):
        self.open.close_beat = index
        self.open.closed_by = reason
        self.regions.append(self.open)
        self.open = None
        self.read = None


@dataclass
class TopRun:
    regions: list
    cut: list
    may_miss: set


def run_intake(beats):
    intake = Intake()
    may_miss = set()
    last_wait = -1
    for index, beat in enumerate(beats):
        if beat.wait:
            last_wait = index
        if beat.write is not None:
            intake.write_registers(*beat.write)
        if beat.core_reset:
            # Results of regions closed after the last wait may still be in flight at the reset
            for number, region in enumerate(intake.regions):
                if region.close_beat >= last_wait:
                    may_miss.add(number)
            intake.core_reset(index)
        intake.accept(beat, index)
    return TopRun(regions=intake.regions, cut=intake.cut, may_miss=may_miss)


# Dispatch onto the partition base stream

def header_word(tag, k, prune, reference_present, truncated):
    return ((tag & 0xFF)
            | (k & 0x1F) << 8
            | (prune & 0xFF) << 13
            | int(reference_present) << 21
            | int(truncated) << 22)


def read_codes(read):
    codes = []
    for i, (base, mask) in enumerate(zip(read.bases, read.masks)):
        end = int(i == len(read.bases) - 1)
        codes.append(end << 3 | mask << 2 | base)
    return codes


def dispatch(region):
    header = header_word(region.tag, region.k, region.prune,
                         region.reference_present, region.truncated)
    if not region.reference_present:
        return [(header, True)]
    beats = [header]
    for read in region.dispatch_order():
        codes = read_codes(read)
        for start in range(0, len(codes), 8):
            word = 0
            for i, code in enumerate(codes[start:start + 8]):
                word |= code << (4 * i)
            beats.append(word)
    return [(word, i == len(beats) - 1) for i, word in enumerate(beats)]


# Partition

@dataclass
class Kmer:
    key: int
    pred: int
    in_edge: bool
    beat: int


@dataclass
class StreamRegion:
    header: int
    code_beats: list

    @property
    def tag(self):
        return self.header & 0xFF

    @property
    def k(self):
        return (self.header >> 8) & 0x1F

    @property
    def prune(self):
        return (self.header >> 13) & 0xFF

    @property
    def reference_present(self):
        return bool((self.header >> 21) & 1)

    @property
    def truncated(self):
        return bool((self.header >> 22) & 1)

    def reads(self):
        """Reads as lists of (base, mask) with the code beat of each base."""
        reads = []
        current = []
        for beat_index, word in enumerate(self.code_beats):
            for i in range(8):
                code = (word >> (4 * i)) & 0xF
                current.append((code & 3, (code >> 2) & 1, beat_index))
                if code & 8:
                    reads.append(current)
                    current = []
                    break
        return reads

    def reference_too_short(self):
        reads = self.reads()
        return not reads or len(reads[0]) < self.k

    def issues_kmers(self):
        return self.reference_present and not self.reference_too_short()

    def kmers(self):
        if not self.issues_kmers():
            return []
        k = self.k
        mask = (1 << (2 * k)) - 1
        issued = []
        for read in self.reads():
            key = 0
            run = 0
            for p, (base, masked, beat) in enumerate(read):
                if masked:
                    run = 0
                    key = 0
                    continue
                run += 1
                key = ((key << 2) | base) & mask
                if run >= k:
                    pred = read[p - k][0] if p >= k else 0
                    issued.append(Kmer(key=key, pred=pred, in_edge=run > k, beat=beat))
        return issued


def parse_stream(words):
    """Splits (base_data, base_last) beats into regions."""
    regions = []
    header = None
    codes = []
    for data, last in words:
        if header is None:
            header = data
        else:
            codes.append(data)
        if last:
            regions.append(StreamRegion(header=header, code_beats=codes))
            header = None
            codes = []
    if header is not None:
        raise ValueError("base stream ends inside a region")
    return regions


class NodeTable:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.banks = [[[None] * BUCKET_SLOTS for _ in range(BUCKETS)] for _ in range(lanes)]

    def lookup(self, key):
        """Returns (bank, bucket, slot, steps, new), or None when its bank has no free slot."""
        bank, first = home(key, self.lanes)
        for step in range(PROBE_LIMIT):
            bucket = (first + step) % BUCKETS
            slots = self.banks[bank][bucket]
            if key in slots:
                return bank, bucket, slots.index(key), step, False
            if None in slots:
                slot = slots.index(None)
                slots[slot] = key
                return bank, bucket, slot, step, True
        return None


def bank_keys(keys, lanes=LANES):
    """Number of distinct keys that fall into each bank."""
    counts = [0] * lanes
    for key in set(keys):
        counts[home(key, lanes)[0]] += 1
    return counts


def bank_overflows(keys, lanes=LANES):
    """The table-full rule: some bank gets more distinct keys than its slots."""
    return max(bank_keys(keys, lanes)) > BUCKETS * BUCKET_SLOTS


@dataclass
class Haplotype:
    bases: list
    score: int
    deviations: list


@dataclass
class RegionResult:
    tag: int
    status: int
    k: int
    prune: int
    truncated: bool
    insertions: int
    haplotypes: list
    distinct: int = 0
    bank_peak: int = 0
    max_steps: int = 0
    probe_steps: int = 0
    trace: list = field(default_factory=list)
    counts: dict = field(default_factory=dict)

    def words(self):
        head = ((self.tag & 0xFF)
                | self.status << 8
                | len(self.haplotypes) << 11
                | (self.k & 0x1F) << 15
                | (self.prune & 0xFF) << 20
                | int(self.truncated) << 28)
        words = [head, self.insertions & 0xFFFFFFFF, 0]
        for haplotype in self.haplotypes:
            length = len(haplotype.bases)
            words.append(length | (haplotype.score & 0xFFFF) << 16)
            for start in range(0, length, 16):
                word = 0
                for j, base in enumerate(haplotype.bases[start:start + 16]):
                    word |= base << (2 * j)
                words.append(word)
        return words

    def load(self, lanes=LANES):
        return self.distinct / (BUCKETS * BUCKET_SLOTS * lanes)


class Graph:
    """Pruned de Bruijn graph of a region's nodes and in-edge counts."""

    def __init__(self, counts, k, prune):
        self.counts = counts
        self.k = k
        self.mask = (1 << (2 * k)) - 1
        self.threshold = max(prune, 1)
        self.out = {}
        for node in counts:
            first = node >> (2 * (k - 1))
            edges = []
            for b in range(4):
                successor = ((node << 2) | b) & self.mask
                if successor in counts:
                    count = counts[successor][first]
                    if count >= self.threshold:
                        edges.append((b, successor, count))
            self.out[node] = edges

    def topological_order(self):
        """Kahn's order over every node, or None when the pruned graph has a cycle."""
        indegree = dict.fromkeys(self.out, 0)
        for edges in self.out.values():
            for _, successor, _ in edges:
                indegree[successor] += 1
        ready = [node for node, degree in indegree.items() if degree == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for _, successor, _ in self.out[node]:
                indegree[successor] -= 1
                if indegree[successor] == 0:
                    ready.append(successor)
        if len(order) != len(self.out):
            return None
        return order

    def weight(self, node, base):
        total = sum(count for _, _, count in self.out[node])
        for b, _, count in self.out[node]:
            if b == base:
                return log_weight(count) - log_weight(total)
        raise KeyError(base)


def score_graph(graph, order, sink):
    score = {}
    back = {}
    for node in reversed(order):
        if node == sink:
            score[node] = 0
            continue
        total = sum(count for _, _, count in graph.out[node])
        best = NEG
        pointer = None
        for b, successor, count in graph.out[node]:
            if score[successor] == NEG:
                continue
            value = saturate(log_weight(count) - log_weight(total) + score[successor])
            if pointer is None or value > best:
                best = value
                pointer = b
        score[node] = best
        if pointer is not None:
            back[node] = pointer
    return score, back


def best_paths(graph, score, back, source, sink, limit=MAX_PATHS):
    successor_on = {node: {b: s for b, s, _ in edges} for node, edges in graph.out.items()}

    def follow(node):
        nodes = [node]
        bases = []
        while node != sink:
            b = back[node]
            node = successor_on[node][b]
            nodes.append(node)
            bases.append(b)
        return nodes, bases

    nodes, bases = follow(source)
    path = (score[source], nodes, bases, -1, [])
    accepted = []
    candidates = []
    created = 0
    while True:
        accepted.append(path)
        if len(accepted) == limit:
            break
        path_score, nodes, bases, last, deviations = path
        for i in range(last + 1, len(nodes) - 1):
            node = nodes[i]
            for b, successor, _ in graph.out[node]:
                if b == back.get(node) or score[successor] == NEG:
                    continue
                value = saturate(path_score + graph.weight(node, b) + score[successor] - score[node])
                tail_nodes, tail_bases = follow(successor)
                candidates.append((value, created, nodes[:i + 1] + tail_nodes,
                                   bases[:i] + [b] + tail_bases, i, deviations + [(i, b)]))
                created += 1
        if not candidates:
            break
        pick = max(range(len(candidates)), key=lambda n: (candidates[n][0], -candidates[n][1]))
        value, _, nodes, bases, last, deviations = candidates.pop(pick)
        path = (value, nodes, bases, last, deviations)

    haplotypes = []
    for path_score, nodes, bases, _, deviations in accepted:
        first = [(source >> (2 * (graph.k - 1 - i))) & 3 for i in range(graph.k)]
        haplotypes.append(Haplotype(bases=first + bases, score=path_score, deviations=deviations))
    return haplotypes


def solve(region, lanes=LANES):
    """Builds and searches one region from its partition stream."""
    result = RegionResult(tag=region.tag, status=STATUS_OK, k=region.k, prune=region.prune,
                          truncated=region.truncated, insertions=0, haplotypes=[])
    if not region.issues_kmers():
        result.status = STATUS_NO_REFERENCE
        return result

    kmers = region.kmers()
    reference_kmers = len(region.reads()[0]) - region.k + 1
    result.insertions = len(kmers)

    # Build
    table = NodeTable(lanes)
    counts = {}
    full = False
    for kmer in kmers:
        found = table.lookup(kmer.key)
        result.trace.append((kmer, found))
        if found is None:
            full = True
            continue
        result.max_steps = max(result.max_steps, found[3])
        result.probe_steps += found[3]
        entry = counts.setdefault(kmer.key, [0, 0, 0, 0])
        if kmer.in_edge:
            entry[kmer.pred] = min(entry[kmer.pred] + 1, COUNT_MAX)
    distinct = {kmer.key for kmer in kmers}
    result.distinct = len(distinct)
    result.bank_peak = max(bank_keys(distinct, lanes))
    result.counts = counts
    if full:
        result.status = STATUS_TABLE_FULL
        return result

    # Prune, cycle check and scores
    graph = Graph(counts, region.k, region.prune)
    order = graph.topological_order()
    if order is None:
        result.status = STATUS_CYCLE
        return result
    source = kmers[0].key
    sink = kmers[reference_kmers - 1].key
    score, back = score_graph(graph, order, sink)
    if score[source] == NEG:
        return result
    result.haplotypes = best_paths(graph, score, back, source, sink)
    return result


def run_partition(words, lanes=LANES):
    return [solve(region, lanes) for region in parse_stream(words)]


# Test case files

def write_hex(path, records, digits, comment):
    lines = [f"// {comment}", f"{len(records):0{digits}x}"]
    lines += [f"{record:0{digits}x}" for record in records]
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    if not values:
        raise ValueError(f"{path}: no records")
    count = values[0]
    records = values[1:]
    if count != len(records):
        raise ValueError(f"{path}: header says {count} records, file holds {len(records)}")
    return records


def expected_records(results, may_miss=()):
    records = []
    for number, result in enumerate(results):
        words = result.words()
        for i, word in enumerate(words):
            record = word
            if i == len(words) - 1:
                record |= EXPECTED_LAST
            if i == 2 and result.status != STATUS_NO_REFERENCE:
                record |= EXPECTED_NO_COMPARE
            if number in may_miss:
                record |= EXPECTED_MAY_MISS
            records.append(record)
    return records


def part_records(regions):
    records = []
    for region in regions:
        for data, last in dispatch(region):
            records.append(data | int(last) << 32)
    return records


def run_case(beats, lanes=LANES):
    """Returns the top run, the partition stream records, the results and the expected records."""
    top = run_intake(beats)
    stream = part_records(top.regions)
    results = run_partition([(r & 0xFFFFFFFF, bool(r >> 32)) for r in stream], lanes)
    return top, stream, results, expected_records(results, top.may_miss)


def describe(results, lanes=LANES):
    lines = []
    for result in results:
        scores = " ".join(str(h.score) for h in result.haplotypes)
        lines.append(f"tag {result.tag:3d}  k {result.k:2d}  prune {result.prune:3d}  "
                     f"status {STATUS_NAMES[result.status]:<12s}  haplotypes {len(result.haplotypes)}  "
                     f"k-mers {result.insertions:5d}  nodes {result.distinct:5d}  "
                     f"load {100 * result.load(lanes):5.1f}%  truncated {int(result.truncated)}"
                     + (f"  scores {scores}" if scores else ""))
    return "\n".join(lines)


CASE_FILES = ("top_beats.hex", "part_beats.hex", "expected.hex", "case.txt")


def check_case(folder, lanes=LANES):
    """Recomputes a case from its top beats and compares every file that derives from them."""
    folder = Path(folder)
    beats = [Beat.unpack(v) for v in read_hex(folder / "top_beats.hex")]
    _, stream, results, expected = run_case(beats, lanes)
    errors = []
    if read_hex(folder / "part_beats.hex") != stream:
        errors.append("part_beats.hex differs from the dispatch of top_beats.hex")
    stored = read_hex(folder / "expected.hex")
    if stored != expected:
        for i, (a, b) in enumerate(zip(stored, expected)):
            if a != b:
                errors.append(f"expected.hex record {i}: file {a:010x}, model {b:010x}")
                break
        if len(stored) != len(expected):
            errors.append(f"expected.hex holds {len(stored)} records, model gives {len(expected)}")
    return results, errors


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="lre_model",
        description="Arno-LRE reference model: runs test cases from their beat files.")
    parser.add_argument("--lanes", type=int, default=LANES, help="hash lanes per partition (default 4)")
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="run a top_beats.hex file and print the results")
    top.add_argument("file")
    top.add_argument("--words", action="store_true", help="print the result words too")
    part = commands.add_parser("part", help="run a part_beats.hex file and print the results")
    part.add_argument("file")
    part.add_argument("--words", action="store_true", help="print the result words too")
    check = commands.add_parser("check", help="check case folders against the model")
    check.add_argument("folders", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "check":
        failed = 0
        for folder in args.folders:
            present = [name for name in CASE_FILES if (Path(folder) / name).exists()]
            if not present:
                print(f"{folder}: holds none of the case files, not a case")
                continue
            if len(present) < len(CASE_FILES):
                missing = ", ".join(name for name in CASE_FILES if name not in present)
                print(f"{folder}: FAIL, missing {missing}")
                failed += 1
                continue
            results, errors = check_case(folder, args.lanes)
            print(f"{folder}: {len(results)} results, " + ("FAIL" if errors else "pass"))
            for error in errors:
                print(f"  {error}")
            failed += bool(errors)
        return 1 if failed else 0

    if args.command == "top":
        beats = [Beat.unpack(v) for v in read_hex(args.file)]
        _, _, results, _ = run_case(beats, args.lanes)
    else:
        records = read_hex(args.file)
        results = run_partition([(r & 0xFFFFFFFF, bool(r >> 32)) for r in records], args.lanes)
    print(describe(results, args.lanes))
    if args.words:
        for result in results:
            print(" ".join(f"{w:08x}" for w in result.words()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
