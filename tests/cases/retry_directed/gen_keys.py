#!/usr/bin/env python3
# Keys of one partition that share one set of four buckets, and one key with other buckets,
# for retry_directed_tb.sv

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from vdb_model import H3_ROWS, buckets_of, h3_hash, partition_of  # noqa: E402

KEY_BITS = 64
PARTITION = 2
KEYS = 40
SEED = 0x5244_5459


# keys that hash to zero, reduced to a basis over GF(2)
def null_basis(rows):
    pivots = {}
    for row in rows:
        for bit in reversed(range(KEY_BITS)):
            if not row >> bit & 1:
                continue
            if bit in pivots:
                row ^= pivots[bit]
            else:
                pivots[bit] = row
                break
    # reduced form, each pivot bit in its own row only
    for bit in sorted(pivots):
        for other in pivots:
            if other != bit and pivots[other] >> bit & 1:
                pivots[other] ^= pivots[bit]
    basis = []
    for free in range(KEY_BITS):
        if free in pivots:
            continue
        vector = 1 << free
        for bit, row in pivots.items():
            if row >> free & 1:
                vector |= 1 << bit
        basis.append(vector)
    return basis


def main():
    basis = null_basis(H3_ROWS)
    generator = random.Random(SEED)
    while True:
        base = generator.getrandbits(KEY_BITS)
        if partition_of(h3_hash(base)) == PARTITION:
            break
    hash_value = h3_hash(base)
    buckets = buckets_of(hash_value)
    bucket_word = sum(bucket << (8 * way) for way, bucket in enumerate(buckets))

    # The last key shares no bucket with the others, so it finds empty rows.
    while True:
        other = generator.getrandbits(KEY_BITS)
        other_hash = h3_hash(other)
        other_buckets = buckets_of(other_hash)
        if partition_of(other_hash) == PARTITION and all(a != b for a, b in zip(other_buckets, buckets)):
            break
    other_word = sum(bucket << (8 * way) for way, bucket in enumerate(other_buckets))

    print("// Written by tests/cases/retry_directed/gen_keys.py: "
          f"{KEYS} keys of partition {PARTITION} with buckets {' '.join(f'{b:02x}' for b in buckets)}, "
          f"then one with buckets {' '.join(f'{b:02x}' for b in other_buckets)}, "
          "as {bucket[31:0], key[63:0]}")
    for index in range(KEYS):
        key = base
        for bit, vector in enumerate(basis):
            if index >> bit & 1:
                key ^= vector
        if h3_hash(key) != hash_value:
            sys.exit(f"key {index} has another hash")
        print(f"{bucket_word:08x}{key:016x}")
    print(f"{other_word:08x}{other:016x}")


if __name__ == "__main__":
    main()
