"""Hand-worked checks of the reference model."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cycle_model as cycle  # noqa: E402
import gen_cases  # noqa: E402
import lre_model as m  # noqa: E402

# Sequences with no repeated 15-mer and no run of three A's
R30 = "CTTAAGGGTTAAGTAAGTGTGATGCATACG"
R110 = ("GTATGTCCAACGGCGAGCTTTACATTTGCTGTGAGAGGTACAGGGATTAGTGAGAAGCC"
        "GTGCGTATCAATTCGTACCTTGGGGGTCGTTACCACTCTGTTCCCACGAGC")
R31 = "GGCATTTCTGGATGGCCAGCTTTTGACATTT"
R60 = "CAGCTGAAGCAGGCACGACAGTGCGACATTATATCACTGTGGTAGGTTAGCTTCATCTAA"


def substitute(text, changes):
    bases = list(text)
    for position, base in changes.items():
        bases[position] = base
    return "".join(bases)


def other_base(base):
    return "ACGT"[("ACGT".index(base) + 1) % 4]


def solve_reads(reads, k=15, prune=2, tag=1):
    """Solves a region whose first read is the reference, through dispatch and the stream."""
    stored = m.StoredRegion(tag=tag, k=k, prune=prune, threshold=0, first_beat=0)
    for i, text in enumerate(reads):
        stored.reads.append(m.StoredRead(bases=m.encode(text), masks=[0] * len(text),
                                         reference=(i == 0)))
    regions = m.parse_stream(m.dispatch(stored))
    assert len(regions) == 1
    return m.solve(regions[0])


def read_beats(text, quality=40, reference=False, qualities=None):
    bases = m.encode(text)
    qualities = qualities or [quality] * len(bases)
    beats = []
    for start in range(0, len(bases), 32):
        chunk = bases[start:start + 32]
        n = len(chunk)
        beats.append(m.Beat(bases=chunk + [0] * (32 - n),
                            qualities=qualities[start:start + 32] + [0] * (32 - n),
                            keep=(1 << n) - 1, last=start + 32 >= len(bases),
                            user=int(reference)))
    return beats


def region_beats(reads, tag, reference_index=0, qualities=None):
    beats = []
    for i, text in enumerate(reads):
        beats += read_beats(text, reference=(i == reference_index),
                            qualities=qualities[i] if qualities else None)
    beats[0].user |= 4
    beats[-1].user |= 2
    for beat in beats:
        beat.tid = tag
    return beats


# Scores and hash

def test_log_weight_values():
    expected = {1: 0, 2: 16, 3: 24, 4: 32, 5: 36, 6: 40, 7: 44, 8: 48, 9: 50,
                255: 127, 510: 143, 1020: 159}
    for x, value in expected.items():
        assert m.log_weight(x) == value, x


def test_hash_of_one_key():
    # 0xCDEF ^ rotl(0x89AB, 3) ^ rotl(0x4567, 7) ^ rotl(0x0123, 11)
    # = 0xCDEF ^ 0x4D5C ^ 0xB3A2 ^ 0x1809 = 0x2B18
    assert m.kmer_hash(0x0123456789ABCDEF) == 0x2B18
    assert m.home(0x0123456789ABCDEF) == (0, 0x18)
    assert m.home(0x0123456789ABCDEF, lanes=3) == (0, 0x18)


# Paths

def test_single_path():
    result = solve_reads([R30, R30])
    assert result.status == m.STATUS_OK
    assert result.insertions == 32
    assert result.distinct == 16
    assert len(result.haplotypes) == 1
    assert m.decode(result.haplotypes[0].bases) == R30
    assert result.haplotypes[0].score == 0

    words = result.words()
    assert words[0] == 1 | 0 << 8 | 1 << 11 | 15 << 15 | 2 << 20
    assert words[1] == 32
    assert words[3] == 30
    packed = sum(m.encode(R30)[j] << (2 * j) for j in range(16))
    assert words[4] == packed
    assert len(words) == 6


def test_two_bubbles_give_four_haplotypes():
    # Counts at the branches: first SNV 5 reference and 2 alternate, second 4 and 3, so
    # w = L(5) - L(7) = -8 and L(2) - L(7) = -28, then L(4) - L(7) = -12 and L(3) - L(7) = -20
    first = {30: other_base(R110[30])}
    second = {55: other_base(R110[55])}
    h1 = substitute(R110, first)
    h2 = substitute(R110, second)
    h12 = substitute(R110, {**first, **second})
    result = solve_reads([R110, R110, h1, h1, h2, h2, h2])
    assert result.status == m.STATUS_OK
    got = [(m.decode(h.bases), h.score) for h in result.haplotypes]
    assert got == [(R110, -20), (h2, -28), (h1, -40), (h12, -48)]
    assert result.haplotypes[3].deviations == [(15, m.encode(first[30])[0]),
                                               (40, m.encode(second[55])[0])]


def test_three_bubbles_give_eight_haplotypes_in_order():
    # Eight reads besides the reference, so every branch has T = 9 and L(9) = 50:
    # SNV 1 counts 5 and 4 (w -14, -18), SNV 2 counts 6 and 3 (-10, -26), SNV 3 counts 7 and 2 (-6, -34)
    sites = [30, 55, 80]
    alternate = {s: other_base(R110[s]) for s in sites}

    def haplotype(pattern):
        return substitute(R110, {s: alternate[s] for s, c in zip(sites, pattern) if c == "A"})

    reads = [R110] + [haplotype(p) for p in ["AAA", "AAA", "AAR", "ARR", "RRR", "RRR", "RRR", "RRR"]]
    result = solve_reads(reads)
    assert result.status == m.STATUS_OK
    assert result.distinct == 96 + 3 * 15
    order = [("RRR", -30), ("ARR", -34), ("RAR", -46), ("AAR", -50),
             ("RRA", -58), ("ARA", -62), ("RAA", -74), ("AAA", -78)]
    got = [(m.decode(h.bases), h.score) for h in result.haplotypes]
    assert got == [(haplotype(p), score) for p, score in order]
    assert len(result.haplotypes[-1].deviations) == 3


def test_ties_take_the_smaller_base_then_creation_order():
    # Reference T, alternates A and G, three counts each: every branch weight is L(3) - L(9) = -26
    reference = substitute(R110, {55: "T"})
    with_a = substitute(R110, {55: "A"})
    with_g = substitute(R110, {55: "G"})
    result = solve_reads([reference, reference, reference, with_a, with_a, with_a,
                          with_g, with_g, with_g])
    got = [(m.decode(h.bases), h.score) for h in result.haplotypes]
    assert got == [(with_a, -26), (with_g, -26), (reference, -26)]


def test_source_is_sink():
    result = solve_reads([R30[:15], R30])
    assert result.status == m.STATUS_OK
    assert [(m.decode(h.bases), h.score) for h in result.haplotypes] == [(R30[:15], 0)]


# Cycles

def test_self_loop_the_source_cannot_reach_is_flagged():
    # A^15 is issued six times in the first read, five of them with predecessor A
    read = "A" * 20 + R60[:40]
    result = solve_reads([R60, R60, R60, read], prune=3)
    assert result.counts[0][0] == 5
    assert result.status == m.STATUS_CYCLE
    assert result.haplotypes == []
    assert result.insertions == 3 * 46 + 46
    assert (result.words()[0] >> 8) & 7 == 1
    assert (result.words()[0] >> 11) & 15 == 0


def test_self_loop_below_prune_count_is_removed():
    read = "A" * 17 + R60[:40]
    result = solve_reads([R60, R60, R60, read], prune=3)
    assert result.counts[0][0] == 2
    assert result.status == m.STATUS_OK
    assert [(m.decode(h.bases), h.score) for h in result.haplotypes] == [(R60, 0)]


def test_prune_count_zero_still_needs_one_count():
    # A^15 is issued once, without an in-edge, so its self-loop has count 0 and is no edge
    read = "A" * 15 + R60[:40]
    result = solve_reads([R60, R60, read], prune=0)
    assert result.counts[0] == [0, 0, 0, 0]
    assert result.status == m.STATUS_OK
    assert [(m.decode(h.bases), h.score) for h in result.haplotypes] == [(R60, 0)]


def test_repeat_in_the_reference_is_a_cycle():
    unit = R60[10:30]
    reference = R60[:40] + unit + R60[40:]
    result = solve_reads([reference, reference, reference])
    assert result.status == m.STATUS_CYCLE


# Counts and the node table

def test_counts_saturate_at_255():
    # Without saturation 301 against 260 would favour the reference; saturated, both
    # branches weigh L(255) - L(510) = -16 and the smaller base A goes first
    assert R31[15] == "C"
    alternate = substitute(R31, {15: "A"})
    result = solve_reads([R31] + [R31] * 300 + [alternate] * 260)
    branch_reference = m.encode(R31[1:16])
    branch_alternate = m.encode(alternate[1:16])
    key_reference = sum(b << (2 * (14 - i)) for i, b in enumerate(branch_reference))
    key_alternate = sum(b << (2 * (14 - i)) for i, b in enumerate(branch_alternate))
    assert result.counts[key_reference][m.encode("G")[0]] == 255
    assert result.counts[key_alternate][m.encode("G")[0]] == 255
    got = [(m.decode(h.bases), h.score) for h in result.haplotypes]
    assert got == [(alternate, -16), (R31, -16)]


def keys_in_bank(rng, bank, count, bucket=None):
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(50)
        where = m.home(key)
        if where[0] == bank and bucket in (None, where[1]) and key not in keys:
            keys.append(key)
    return keys


def test_node_table_probes_past_full_buckets_and_wraps():
    keys = keys_in_bank(random.Random(1), 0, 40, bucket=250)
    table = m.NodeTable()
    for j, key in enumerate(keys):
        assert table.lookup(key) == (0, (250 + j // 2) % 256, j % 2, j // 2, True)
    assert table.lookup(keys[31]) == (0, 9, 1, 15, False)
    assert table.lookup(keys[39]) == (0, 13, 1, 19, False)


def test_bank_fills_at_exactly_512_keys_in_any_order():
    # Two keys a bucket, so the bank holds 512, and the 513th finds no slot in all 256 buckets
    rng = random.Random(6)
    keys = keys_in_bank(rng, 2, 513) + keys_in_bank(rng, 1, 40)
    for trial in range(8):
        order = keys[:]
        rng.shuffle(order)
        table = m.NodeTable()
        failed = [key for key in order if table.lookup(key) is None]
        bank_two = [key for key in order if m.home(key)[0] == 2]
        assert failed == [bank_two[-1]]
        assert all(table.lookup(key) is not None for key in bank_two[:-1])
        assert all(slot is not None for bucket in table.banks[2] for slot in bucket)
    assert m.bank_keys(keys) == [0, 40, 513, 0]
    assert m.bank_overflows(keys) and not m.bank_overflows(keys[:512])


def test_region_table_full_exactly_above_512_keys_in_a_bank():
    full, over, bank = gen_cases.bank_boundary(random.Random(7), 2300, 15)
    below = solve_reads([m.decode(full)], prune=1)
    assert below.bank_peak == 512 and below.status == m.STATUS_OK
    assert below.max_steps > 16
    assert [h.bases for h in below.haplotypes] == [full]
    above = solve_reads([m.decode(over)], prune=1)
    assert above.bank_peak == 513 and above.status == m.STATUS_TABLE_FULL
    assert above.haplotypes == []


def test_region_over_the_table_is_full():
    rng = random.Random(2)
    reference = "".join(rng.choice("ACGT") for _ in range(2100))
    result = solve_reads([reference])
    assert result.distinct == 2086
    assert result.status == m.STATUS_TABLE_FULL
    assert result.bank_peak > 512
    assert result.haplotypes == []
    assert result.words()[1] == 2086


def test_insertions_count_every_kmer_after_the_table_fills():
    # 2086 k-mers of the reference overflow the table, then three reads issue 46 k-mers each
    rng = random.Random(2)
    reference = "".join(rng.choice("ACGT") for _ in range(2100))
    result = solve_reads([reference, R60, R60, R60])
    assert result.status == m.STATUS_TABLE_FULL
    first_failure = next(i for i, (_, found) in enumerate(result.trace) if found is None)
    assert first_failure < 2086
    assert result.insertions == 2086 + 3 * 46
    assert result.words()[1] == 2086 + 3 * 46


def test_cycle_gives_way_to_table_full():
    rng = random.Random(3)
    reference = "".join(rng.choice("ACGT") for _ in range(2100))
    result = solve_reads([reference, "A" * 40, "A" * 40], prune=1)
    assert result.status == m.STATUS_TABLE_FULL


# Intake and dispatch

def test_masked_base_breaks_the_window():
    text = R60[:40]
    qualities = [40] * 40
    qualities[20] = 5
    beats = region_beats([R60, text], tag=4, qualities=[[40] * 60, qualities])
    beats[0].write = (15, 10, 2)
    _, stream, results, _ = m.run_case(beats)
    region = m.parse_stream([(r & 0xFFFFFFFF, bool(r >> 32)) for r in stream])[0]
    kmers = region.kmers()[46:]
    assert len(kmers) == 6 + 5
    assert [k.in_edge for k in kmers] == [False] + [True] * 5 + [False] + [True] * 4


def test_quality_at_the_threshold_is_kept():
    qualities = [10] * 30 + [9] * 30
    beats = region_beats([R60, R60], tag=3, qualities=[[40] * 60, qualities])
    top, _, _, _ = m.run_case(beats)
    assert top.regions[0].reads[1].masks == [0] * 30 + [1] * 30


def test_reference_is_never_masked():
    beats = region_beats([R60, R60], tag=5, qualities=[[2] * 60, [2] * 60])
    top, _, results, _ = m.run_case(beats)
    assert top.regions[0].reads[0].masks == [0] * 60
    assert top.regions[0].reads[1].masks == [1] * 60
    assert results[0].insertions == 60 - 24


def test_stream_codes():
    stored = m.StoredRegion(tag=9, k=15, prune=2, threshold=10, first_beat=0)
    stored.reads.append(m.StoredRead(bases=m.encode("ACGTACGTAC"), masks=[0] * 9 + [1],
                                     reference=True))
    beats = m.dispatch(stored)
    assert beats[0] == (9 | 15 << 8 | 2 << 13 | 1 << 21, False)
    assert beats[1] == (0x32103210, False)
    assert beats[2] == (0xD0, True)


def test_no_reference():
    beats = region_beats([R60, R60], tag=6, reference_index=None)
    _, stream, results, expected = m.run_case(beats)
    assert stream == [6 | 25 << 8 | 2 << 13 | 1 << 32]
    assert results[0].words() == [6 | 3 << 8 | 25 << 15 | 2 << 20, 0, 0]
    assert expected[2] == m.EXPECTED_LAST


def test_reference_shorter_than_k():
    beats = region_beats([R60[:20], R60], tag=7)
    _, stream, results, _ = m.run_case(beats)
    assert (stream[0] >> 21) & 1 == 1
    assert len(stream) == 1 + 3 + 8
    assert results[0].status == m.STATUS_NO_REFERENCE
    assert results[0].words()[1:] == [0, 0]


def test_reference_arriving_third():
    other = substitute(R60, {30: other_base(R60[30])})
    beats = region_beats([R60, other, R60], tag=8, reference_index=2)
    top, stream, results, _ = m.run_case(beats)
    region = m.parse_stream([(r & 0xFFFFFFFF, bool(r >> 32)) for r in stream])[0]
    assert [m.decode(b for b, _, _ in read) for read in region.reads()] == [R60, R60, other]
    first = solve_reads([R60, R60, other], tag=8, k=25)
    assert results[0].words() == first.words()


def test_second_reference_mark_is_an_ordinary_read():
    qualities = [[40] * 60, [5] * 60]
    beats = region_beats([R60, R60], tag=10, qualities=qualities)
    beats[2].user |= 1
    top, _, _, _ = m.run_case(beats)
    assert [read.reference for read in top.regions[0].reads] == [True, False]
    assert top.regions[0].reads[1].masks == [1] * 60


def test_region_larger_than_a_slot():
    rng = random.Random(4)
    reference = "".join(rng.choice("ACGT") for _ in range(100))
    reads = [reference] + [reference] * 80
    top, stream, results, _ = m.run_case(region_beats(reads, tag=11))
    region = top.regions[0]
    assert len(region.reads) == 1 + 77
    assert region.codes == 78 * 104
    assert region.truncated and region.reference_present
    assert (stream[0] >> 22) & 1 == 1
    assert results[0].status == m.STATUS_OK
    assert (results[0].words()[0] >> 28) & 1 == 1


def test_slot_filled_exactly():
    # The reference and 63 reads of 128 bases fill the 8192 codes, a 64th read of one base does not fit
    rng = random.Random(5)
    reference = "".join(rng.choice("ACGT") for _ in range(128))
    top, _, _, _ = m.run_case(region_beats([reference] * 64, tag=24))
    assert top.regions[0].codes == 8192 and not top.regions[0].truncated
    top, _, _, _ = m.run_case(region_beats([reference] * 64 + ["A"], tag=25))
    assert len(top.regions[0].reads) == 64 and top.regions[0].truncated


def test_reference_cut_by_the_slot():
    rng = random.Random(4)
    reference = "".join(rng.choice("ACGT") for _ in range(100))
    reads = [reference] * 80 + [reference]
    _, stream, results, _ = m.run_case(region_beats(reads, tag=12, reference_index=80))
    assert len(stream) == 1
    assert results[0].status == m.STATUS_NO_REFERENCE
    assert results[0].truncated


def test_start_of_region_closes_the_open_region():
    first = region_beats([R60, R60], tag=13)
    first[-1].user &= ~2
    first = first[:-1]
    second = region_beats([R110, R60], tag=14)
    top, _, results, _ = m.run_case(first + second)
    assert [r.tag for r in top.regions] == [13, 14]
    assert top.regions[0].truncated and len(top.regions[0].reads) == 1
    assert not top.regions[1].truncated
    assert [m.decode(read.bases) for read in top.regions[1].reads] == [R110, R60]
    assert top.regions[1].reads[0].reference


def test_partial_beat_inside_a_read_is_appended():
    # Keep runs from bit 0: 0x0000FFFF keeps 16 bases and 0xFFFF00FF only 8
    beats = region_beats([R60, R110], tag=26)
    middle = beats[3]
    assert middle.bases[:32] == m.encode(R110[32:64])
    beats[3:4] = [m.Beat(bases=middle.bases, qualities=middle.qualities, keep=0x0000FFFF,
                         tid=26),
                  m.Beat(bases=middle.bases[16:] + [0] * 16, qualities=middle.qualities[16:] + [0] * 16,
                         keep=0xFFFF00FF, tid=26),
                  m.Beat(bases=middle.bases[24:] + [0] * 24, qualities=middle.qualities[24:] + [0] * 24,
                         keep=0x000000FF, tid=26)]
    top, _, _, _ = m.run_case(beats)
    assert [m.decode(read.bases) for read in top.regions[0].reads] == [R60, R110]


def test_end_of_region_without_tlast_ends_the_read():
    beats = region_beats([R60, R110], tag=27)
    beats[-1].last = False
    more = region_beats([R60, R60], tag=28)
    top, _, results, _ = m.run_case(beats + more)
    assert [r.tag for r in top.regions] == [27, 28]
    assert [m.decode(read.bases) for read in top.regions[0].reads] == [R60, R110]
    assert not top.regions[0].truncated
    assert results[0].insertions == 36 + 86


def test_beats_outside_a_region_are_discarded():
    # A stray read after an end of region, with tuser[0] and tlast, is no region and no read
    first = region_beats([R60, R60], tag=29)
    stray = read_beats(R110, reference=True)
    for beat in stray:
        beat.tid = 30
    stray[-1].user |= 2
    second = region_beats([R60, R110], tag=31)
    top, stream, results, _ = m.run_case(stray + first + stray + second + stray)
    assert [r.tag for r in top.regions] == [29, 31]
    assert [len(r.reads) for r in top.regions] == [2, 2]
    assert [r.tag for r in results] == [29, 31]


def test_beat_without_keep_is_dropped_whole():
    beats = region_beats([R60, R60], tag=15)
    empty = m.Beat(bases=[0] * 32, qualities=[0] * 32, keep=0xFFFFFFFE, last=True, user=6, tid=15)
    top, _, _, _ = m.run_case(beats[:1] + [empty] + beats[1:])
    assert [len(read.bases) for read in top.regions[0].reads] == [60, 60]


def test_region_reprogrammed_while_waiting():
    qualities = [[40] * 60, [15] * 60]
    first = region_beats([R60, R60], tag=16, qualities=qualities)
    second = region_beats([R60, R60], tag=17, qualities=qualities)
    first[0].write = (21, 10, 3)
    first[2].write = (31, 20, 5)
    top, _, results, _ = m.run_case(first + second)
    assert [(r.k, r.prune, r.threshold) for r in top.regions] == [(21, 3, 10), (31, 5, 20)]
    assert top.regions[0].reads[1].masks == [0] * 60
    assert top.regions[1].reads[1].masks == [1] * 60
    assert [((w >> 15) & 31, (w >> 20) & 255) for w in (r.words()[0] for r in results)] == [(21, 3), (31, 5)]


def test_k_outside_range_is_refused():
    beats = region_beats([R60, R60], tag=18)
    beats[0].write = (12, 30, 4)
    top, _, _, _ = m.run_case(beats)
    assert (top.regions[0].k, top.regions[0].threshold, top.regions[0].prune) == (25, 30, 4)


def test_core_reset_drops_the_open_region_and_restores_defaults():
    first = region_beats([R60, R60], tag=19)
    first[0].write = (21, 12, 3)
    cut = region_beats([R60, R60, R60], tag=20)
    cut[3].core_reset = True
    after = region_beats([R60, R60], tag=21)
    top, _, results, expected = m.run_case(first + cut + after)
    assert [r.tag for r in top.regions] == [19, 21]
    assert [r.tag for r in top.cut] == [20]
    assert (top.regions[1].k, top.regions[1].prune) == (25, 2)
    assert top.may_miss == {0}
    assert all(r & m.EXPECTED_MAY_MISS for r in expected[:len(results[0].words())])
    assert not any(r & m.EXPECTED_MAY_MISS for r in expected[len(results[0].words()):])


def test_wait_before_a_reset_clears_may_miss():
    first = region_beats([R60, R60], tag=22)
    second = region_beats([R60, R60], tag=23)
    second[0].wait = True
    second[0].core_reset = True
    top, _, _, _ = m.run_case(first + second)
    assert [r.tag for r in top.regions] == [22, 23]
    assert top.may_miss == set()


# Cycle model

def stream_region(reference, k=15):
    stored = m.StoredRegion(tag=1, k=k, prune=2, threshold=0, first_beat=0)
    stored.reads.append(m.StoredRead(bases=m.encode(reference), masks=[0] * len(reference),
                                     reference=True))
    return m.parse_stream(m.dispatch(stored))[0]


def issue_schedule(region, lanes, mode):
    beats, _ = cycle.beat_kmers(region)
    window = cycle.Window(beats, lanes, mode)
    schedule = []
    t = 1
    while not window.done():
        schedule.append([lane for lane, _ in window.step(t, [False] * lanes)])
        t += 1
    return schedule


def test_beat_window_groups_follow_the_beats():
    # Bases 0-7 end no 15-mer, 8-15 end two, 16-21 end six: groups of 0, 2, 4 and 2
    region = stream_region(R30[:22])
    assert issue_schedule(region, 4, "beat") == [[], [0, 1], [0, 1, 2, 3], [0, 1]]


def test_lookahead_window_hands_out_kmers_in_stream_order():
    region = stream_region(R30[:22])
    assert issue_schedule(region, 4, "lookahead") == [[], [0, 1], [2, 3, 0, 1], [2, 3]]


def test_lookahead_window_overlaps_empty_beats():
    # The second read's first beat ends no k-mer and issues the first read's last two instead
    stored = m.StoredRegion(tag=1, k=15, prune=2, threshold=0, first_beat=0)
    for i in range(2):
        stored.reads.append(m.StoredRead(bases=m.encode(R30), masks=[0] * 30, reference=(i == 0)))
    region = m.parse_stream(m.dispatch(stored))[0]
    assert [len(group) for group in issue_schedule(region, 4, "beat")] == [0, 2, 4, 4, 4, 2] * 2
    lookahead = issue_schedule(region, 4, "lookahead")
    assert [len(group) for group in lookahead] == [0, 2, 4, 4, 4, 2, 2, 4, 4, 4, 2]
    assert cycle.window_alone(region, 4, "beat")[0] == 20
    assert cycle.window_alone(region, 4, "lookahead")[0] == 19


def test_latency_bound_of_the_windows():
    # A beat accepted behind four waiting k-mers issues its last group two cycles later
    region = stream_region(R110)
    assert cycle.window_alone(region, 4, "beat")[1] == 10
    assert cycle.window_alone(region, 4, "lookahead")[1] == 11
    assert cycle.window_alone(region, 4, "independent")[1] == 11
    assert cycle.window_alone(region, 5, "lookahead")[1] == 11
    assert cycle.window_alone(region, 3, "beat")[1] == 11
    assert cycle.window_alone(region, 3, "lookahead")[1] == 12


def test_stalled_lane_holds_only_its_own_kmers_in_the_independent_window():
    stalled = [False, True, False, False]
    held = cycle.Window([list(range(8))], 4, "lookahead")
    assert held.step(1, stalled) == [] and held.held == 4
    free = cycle.Window([list(range(8))], 4, "independent")
    assert free.step(1, stalled) == [(0, 0), (2, 1), (3, 2)] and free.held == 1
    assert free.step(2, [False] * 4) == [(0, 3), (1, 4), (2, 5), (3, 6)]
    assert free.step(3, [False] * 4) == [(0, 7)] and free.done()


def test_lone_kmer_reaches_its_write_eight_cycles_after_extraction():
    # Header in cycle 0, beats extracted in 1 and 2, then hash, queue, grant, read, compare,
    # count and write in 3 to 9
    for mode in cycle.WINDOWS:
        build = cycle.simulate(stream_region(R30[:15]), 4, 4, 4, mode)
        assert (build.kmers, build.cycles, build.inserts) == (1, 10, 1)
        assert (build.clean, build.worst_clean) == (1, 9)


def test_workload_region_meets_the_latency_bound():
    region = cycle.workload_regions(ROOT / "tests" / "cases" / "workload")[0]
    for mode in ("lookahead", "independent"):
        build = cycle.simulate(region, 4, 8, 8, mode)
        assert build.clean > build.kmers // 10
        assert build.worst_clean == 11
        assert build.worst > 11


# Files

def test_beat_record_round_trip():
    beat = read_beats(R60, reference=True)[1]
    beat.write = (27, 33, 200)
    beat.wait = True
    beat.apb_reset = True
    beat.hold_results = True
    beat.slots_full = True
    value = beat.pack()
    assert value >> 325 == 0
    assert m.Beat.unpack(value).pack() == value


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_the_model(name):
    folder = ROOT / "tests" / "cases" / name
    for file in m.CASE_FILES:
        assert (folder / file).exists(), file
    results, errors = m.check_case(folder)
    assert errors == []
    assert results


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_build_cycles_follow_the_cycle_model(name):
    folder = ROOT / "tests" / "cases" / name
    stream = m.read_hex(folder / "part_beats.hex")
    records = m.read_hex(folder / "build_cycles.hex")
    assert records == gen_cases.build_cycle_records(stream)
    assert len({record >> 32 for record in records}) == len(records)


def test_design_cycles_of_a_lone_kmer_and_of_no_reference():
    assert cycle.design_cycles(stream_region(R30[:15])) == 10
    stored = m.StoredRegion(tag=1, k=15, prune=2, threshold=0, first_beat=0)
    region = m.parse_stream(m.dispatch(stored))[0]
    assert cycle.design_cycles(region) == 0


def case_results(name):
    results, errors = m.check_case(ROOT / "tests" / "cases" / name)
    assert errors == []
    return results


def test_table_full_case_is_one_full_region_and_one_well_under():
    full, under = case_results("table_full")
    assert full.status == m.STATUS_TABLE_FULL and full.distinct > 2048 and full.bank_peak > 512
    assert full.haplotypes == []
    assert under.status == m.STATUS_OK and under.load() < 0.5 and under.haplotypes


def test_bank_limit_case_differs_by_one_key_at_the_limit():
    # The two limit regions come first, ahead of the write-buffer and count regions
    below, above = case_results("bank_limit")[:2]
    assert (below.status, below.bank_peak) == (m.STATUS_OK, 512)
    assert (above.status, above.bank_peak) == (m.STATUS_TABLE_FULL, 513)
    assert above.distinct == below.distinct + 1
    assert len(below.haplotypes) == 1 and above.haplotypes == []


def test_bubbles_long_result_overflows_one_merge_buffer():
    # Bases alone overflow one 256x64 buffer, so the merge must stream through both
    long_result = max(case_results("bubbles"), key=lambda result: len(result.words()))
    assert long_result.status == m.STATUS_OK and not long_result.truncated
    assert len({tuple(h.bases) for h in long_result.haplotypes}) == 8
    base_bits = sum(2 * len(h.bases) for h in long_result.haplotypes)
    assert base_bits > 256 * 64
    assert len(long_result.words()) > 256 * 64 // 32
