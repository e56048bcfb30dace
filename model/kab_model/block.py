"""Block-level model of Kamsack-ABE: stream packets, tile words and expected output beats."""

import math
import random
from dataclasses import dataclass

from kab_model import numerics

W = numerics.W
HEAD_DIM = 64
KEYS = 64
ROWS = 8
SLICES = HEAD_DIM // W
CHUNKS = 8
KEYS_PER_CHUNK = KEYS // CHUNKS
CHUNK_BEATS = 1 + KEYS_PER_CHUNK * 8
GROUP_BEATS = 1 + 2 + ROWS * 8
SIGNATURE = 0x4B414243
SHADOW_WORDS = 35

CONFIG = 1
KV_CHUNK = 2
Q_GROUP = 3

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


@dataclass
class KvBlock:
    k: list
    v: list


@dataclass
class QGroup:
    q0: int
    q: list
    do: list
    l: list
    d: list


@dataclass
class Job:
    c: int
    scale: int
    causal: bool
    groups_per_pass: int
    blocks: list
    groups: list
    order: list = None

    @property
    def kv_blocks(self):
        return len(self.blocks)

    @property
    def k(self):
        return numerics.fp32_div_rne(self.scale, self.c)

    def packet_order(self):
        if self.order is not None:
            return self.order
        return sustained_order(self.kv_blocks, self.groups_per_pass)


@dataclass
class Packet:
    token: tuple
    beats: list

    def tlast(self):
        return [index == len(self.beats) - 1 for index in range(len(self.beats))]


# packet order

def sustained_order(kv_blocks, groups):
    """Packet tokens of the order that sustains one pair per cycle."""
    order = [("config",)]
    order += [("kv", 0, n) for n in range(CHUNKS)]
    order += [("q", 0, i) for i in range(groups)]
    for p in range(1, kv_blocks):
        order += [("kv", p, n) for n in range(CHUNKS // 2)]
        order += [("q", p, 0)]
        order += [("kv", p, n) for n in range(CHUNKS // 2, CHUNKS)]
        order += [("q", p, i) for i in range(1, groups)]
    return order


def check_order(kv_blocks, groups, order):
    """Raise ValueError unless ``order`` is a legal job, by rules 1 to 4."""
    if not order or order[0] != ("config",):
        raise ValueError("a job starts with its CONFIG")
    chunks = [t for t in order[1:] if t[0] == "kv"]
    queries = [t for t in order[1:] if t[0] == "q"]
    if len(chunks) + len(queries) != len(order) - 1:
        raise ValueError("unknown token in the job")
    if chunks != [("kv", b, n) for b in range(kv_blocks) for n in range(CHUNKS)]:
        raise ValueError("rule 1: chunks out of order")
    if queries != [("q", p, i) for p in range(kv_blocks) for i in range(groups)]:
        raise ValueError("rule 2: groups out of order")
    position = {token: index for index, token in enumerate(order)}
    for b in range(2, kv_blocks):
        if position[("kv", b, 0)] < position[("q", b - 2, groups - 1)]:
            raise ValueError(f"rule 3: block {b} before pass {b - 2} ends")
    for n in range(2, len(queries)):
        block = (n - 2) // groups
        if position[queries[n]] < position[("kv", block, CHUNKS - 1)]:
            raise ValueError(f"rule 4: group {n} of the job before block {block}")


# packets

def config_beat(c, scale, causal, kv_blocks, groups, signature=SIGNATURE, kind=CONFIG):
    beat = kind & 0xF
    beat |= (c & MASK32) << 32
    beat |= (scale & MASK32) << 64
    beat |= (1 if causal else 0) << 96
    beat |= (kv_blocks & MASK16) << 128
    beat |= (groups & MASK16) << 144
    beat |= (signature & MASK32) << 224
    return beat


def pack_elements(elements):
    """A 256-bit beat from 16 BF16 patterns, element 0 in the low bits."""
    beat = 0
    for index, value in enumerate(elements):
        beat |= (value & MASK16) << (16 * index)
    return beat


def kv_chunk_packet(block_index, chunk, block):
    beats = [KV_CHUNK | (chunk & 7) << 16 | (block_index & MASK16) << 32]
    for m in range(KEYS_PER_CHUNK):
        key = KEYS_PER_CHUNK * chunk + m
        for b in range(4):
            beats.append(pack_elements(block.k[key][16 * b:16 * b + 16]))
        for b in range(4):
            beats.append(pack_elements(block.v[key][16 * b:16 * b + 16]))
    return Packet(("kv", block_index, chunk), beats)


def q_group_packet(pass_index, group_index, group):
    beats = [Q_GROUP | (group.q0 & MASK16) << 32]
    beats.append(sum((group.l[r] & MASK32) << (32 * r) for r in range(ROWS)))
    beats.append(sum((group.d[r] & MASK32) << (32 * r) for r in range(ROWS)))
    for r in range(ROWS):
        for b in range(4):
            beats.append(pack_elements(group.q[r][16 * b:16 * b + 16]))
        for b in range(4):
            beats.append(pack_elements(group.do[r][16 * b:16 * b + 16]))
    return Packet(("q", pass_index, group_index), beats)


def job_packets(job):
    """The job's packets in its packet order."""
    packets = []
    for token in job.packet_order():
        if token[0] == "config":
            beat = config_beat(job.c, job.scale, job.causal, job.kv_blocks, job.groups_per_pass)
            packets.append(Packet(token, [beat]))
        elif token[0] == "kv":
            packets.append(kv_chunk_packet(token[1], token[2], job.blocks[token[1]]))
        else:
            p, i = token[1], token[2]
            group = job.groups[p * job.groups_per_pass + i]
            packets.append(q_group_packet(p, i, group))
    return packets


# expected output

def pair(job, group, row, block, key, block_index):
    """``(p, ds)`` BF16 bits of one query row against one key."""
    s = numerics.dot(group.q[row], block.k[key])
    dp = numerics.dot(group.do[row], block.v[key])
    query_pos = (group.q0 + row) & MASK16
    key_pos = (KEYS * block_index + key) & MASK16
    return numerics.softcap(s, dp, group.l[row], group.d[row], job.c, job.k,
                            job.scale, query_pos, key_pos, job.causal)


def expected_beats(job):
    """Output beats of the job in link order, each a 64-bit integer."""
    beats = []
    for p, block in enumerate(job.blocks):
        for i in range(job.groups_per_pass):
            group = job.groups[p * job.groups_per_pass + i]
            for key in range(KEYS):
                pairs = [pair(job, group, row, block, key, p) for row in range(ROWS)]
                for even in range(0, ROWS, 2):
                    beat = 0
                    for half, (pv, ds) in enumerate(pairs[even:even + 2]):
                        beat |= (pv | ds << 16) << (32 * half)
                    beats.append(beat)
    return beats


# tile view

def shadow_words(job, group, row):
    """The 35 words of a tile's shadow row set for one query row."""
    words = []
    for source in (group.q[row], group.do[row]):
        for w in range(16):
            words.append(sum((source[4 * w + e] & MASK16) << (16 * e) for e in range(4)))
    words.append((group.l[row] & MASK32) | (group.d[row] & MASK32) << 32)
    words.append((job.c & MASK32) | (job.k & MASK32) << 32)
    query_pos = (group.q0 + row) & MASK16
    words.append((job.scale & MASK32) | query_pos << 32 | (1 if job.causal else 0) << 48)
    return words


def key_slices(k_row, v_row):
    """``(k, v)`` of each slice of a key, W elements each."""
    slices = []
    for s in range(SLICES):
        k = sum((k_row[W * s + i] & MASK16) << (16 * i) for i in range(W))
        v = sum((v_row[W * s + i] & MASK16) << (16 * i) for i in range(W))
        slices.append((k, v))
    return slices


# test data

def bf16(value):
    return numerics.float_to_bf16(value)


def fp32(value):
    return numerics.float_to_fp32(value)


def random_row(rng, spread=1.0):
    return [bf16(rng.gauss(0.0, spread)) for _ in range(HEAD_DIM)]


def random_block(rng, spread=1.0):
    return KvBlock([random_row(rng, spread) for _ in range(KEYS)],
                   [random_row(rng, spread) for _ in range(KEYS)])


def row_statistics(job_c, job_scale, causal, q_row, do_row, query_pos, blocks):
    """L and D of a query row over the job's keys, as FP32 bits.

    These follow the forward pass in double precision so that P lands in
    (0, 1) and dS in a useful range, and are only test data.
    """
    c = numerics.fp32_to_float(job_c)
    scale = numerics.fp32_to_float(job_scale)
    logits = []
    gradients = []
    for b, block in enumerate(blocks):
        for key in range(KEYS):
            if causal and ((KEYS * b + key) & MASK16) > (query_pos & MASK16):
                continue
            s = numerics.fp32_to_float(numerics.dot(q_row, block.k[key]))
            dp = numerics.fp32_to_float(numerics.dot(do_row, block.v[key]))
            if math.isinf(s) or math.isinf(dp):
                continue
            logits.append(c * math.tanh(scale * s / c))
            gradients.append(dp)
    if not logits:
        return fp32(0.0), fp32(0.0)
    top = max(logits)
    total = sum(math.exp(x - top) for x in logits)
    l = top + math.log(total)
    d = sum(math.exp(x - l) * g for x, g in zip(logits, gradients))
    return fp32(l), fp32(d)


def random_group(rng, q0, spread=1.0):
    return QGroup(q0 & MASK16,
                  [random_row(rng, spread) for _ in range(ROWS)],
                  [random_row(rng, spread) for _ in range(ROWS)],
                  [0] * ROWS, [0] * ROWS)


def fill_statistics(job, passes_see_all=True):
    """Set L and D of every group from the job's keys."""
    for index, group in enumerate(job.groups):
        blocks = job.blocks if passes_see_all else [job.blocks[index // job.groups_per_pass]]
        for r in range(ROWS):
            l, d = row_statistics(job.c, job.scale, job.causal, group.q[r], group.do[r],
                                  group.q0 + r, blocks)
            group.l[r] = l
            group.d[r] = d


def random_job(seed, kv_blocks, groups, c=30.0, scale=0.125, causal=False,
               repeat_rows=False, q0=None, spread=1.0):
    """A job of random data with realistic L and D."""
    rng = random.Random(seed)
    blocks = [random_block(rng, spread) for _ in range(kv_blocks)]
    first = [random_group(rng, (64 * kv_blocks - 8 * groups if q0 is None else q0) + 8 * i, spread)
             for i in range(groups)]
    all_groups = []
    for p in range(kv_blocks):
        for i in range(groups):
            if repeat_rows or p == 0:
                all_groups.append(first[i])
            else:
                all_groups.append(random_group(rng, first[i].q0, spread))
    job = Job(fp32(c), fp32(scale), causal, groups, blocks, all_groups)
    fill_statistics(job)
    return job
