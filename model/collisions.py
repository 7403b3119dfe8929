#!/usr/bin/env python3
# Keys with chosen H3 values for directed table cases

import argparse
import random
import sys

from vdb_model import H3_ROWS, WAYS, compose_hash

KEY_BITS = 64
WALL_ROW = 255


# GF(2) elimination of the hash matrix
def _eliminate():
    # Each pivot is (column, row, combination): row is in reduced echelon form and
    # combination marks the hash bits whose rows were added to make it.
    pivots = []
    dependent = []
    for index, row in enumerate(H3_ROWS):
        combination = 1 << index
        for column, pivot_row, pivot_combination in pivots:
            if row >> column & 1:
                row ^= pivot_row
                combination ^= pivot_combination
        if row == 0:
            dependent.append(combination)
            continue
        column = row.bit_length() - 1
        pivots = [(other, pivot_row ^ row, pivot_combination ^ combination)
                  if pivot_row >> column & 1 else (other, pivot_row, pivot_combination)
                  for other, pivot_row, pivot_combination in pivots]
        pivots.append((column, row, combination))
    return pivots, dependent


PIVOTS, DEPENDENT = _eliminate()
PIVOT_MASK = sum(1 << column for column, _, _ in PIVOTS)
FREE_COLUMNS = [column for column in range(KEY_BITS) if not PIVOT_MASK >> column & 1]


def nullspace():
    basis = []
    for free in FREE_COLUMNS:
        vector = 1 << free
        for column, row, _ in PIVOTS:
            if row >> free & 1:
                vector |= 1 << column
        basis.append(vector)
    return basis


NULLSPACE = nullspace()


def solve(hash_value, free_bits=0):
    for combination in DEPENDENT:
        if (combination & hash_value).bit_count() & 1:
            raise ValueError(f"hash {hash_value:#011x} is not reachable")
    key = free_bits & ~PIVOT_MASK & ((1 << KEY_BITS) - 1)
    for column, row, combination in PIVOTS:
        rest = row & ~(1 << column)
        bit = ((combination & hash_value).bit_count() + (rest & key).bit_count()) & 1
        key |= bit << column
    return key


def same_hash_keys(key, count):
    if count > 1 << len(NULLSPACE):
        raise ValueError(f"only {1 << len(NULLSPACE)} keys share one hash")
    keys = []
    for index in range(count):
        offset = 0
        for bit, vector in enumerate(NULLSPACE):
            if index >> bit & 1:
                offset ^= vector
        keys.append(key ^ offset)
    return keys


def keys_with_hash(hash_value, count=1):
    return same_hash_keys(solve(hash_value), count)


def partition_keys(partition, count, seed=1):
    generator = random.Random(seed)
    keys = []
    seen = set()
    while len(keys) < count:
        buckets = [generator.randrange(256) for _ in range(WAYS)]
        key = solve(compose_hash(partition, buckets), generator.getrandbits(KEY_BITS))
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys


# eviction chains
def chain_length_ahead(length):
    # The last victim must be placed in its own way by the lowest-empty rule while one of
    # its higher ways stays empty, so it can never sit in way 3. A chain of one kick runs
    # first where needed, to move the chain pointer on.
    return 1 if length % WAYS == 0 else 0


def chain_keys(partition, length):
    # The partition must be empty, as after a core reset.
    if not 1 <= length <= 255:
        raise ValueError("chain length must be 1 to 255")
    next_row = [0] * WAYS

    def fresh(way):
        row = next_row[way]
        next_row[way] += 1
        return row

    def chain(kicks, start_way):
        ways = [(start_way + step) % WAYS for step in range(kicks)]
        rows = [fresh(way) for way in ways]
        keys = []

        # victims, last first, so every lower way they see is already full
        for step in reversed(range(kicks)):
            buckets = [WALL_ROW] * WAYS
            buckets[ways[step]] = rows[step]
            if step + 1 < kicks:
                buckets[ways[step + 1]] = rows[step + 1]
            else:
                spare = ways[step] + 1
                buckets[spare] = fresh(spare)
            keys.append(solve(compose_hash(partition, buckets)))

        # starting key
        buckets = [WALL_ROW] * WAYS
        buckets[ways[0]] = rows[0]
        keys.append(solve(compose_hash(partition, buckets)))
        return keys

    keys = keys_with_hash(compose_hash(partition, [WALL_ROW] * WAYS), WAYS)
    ahead = chain_length_ahead(length)
    if ahead:
        keys += chain(ahead, 0)
    keys += chain(length, ahead)
    return keys


def stash_keys(partition, count):
    # Four keys fill the rows, and every further key runs a chain to the kick limit.
    return keys_with_hash(compose_hash(partition, [partition * 16 + way for way in range(WAYS)]), count)


def as_edges(keys):
    pairs = list(keys) + ([keys[-1]] if len(keys) % 2 else [])
    return [(pairs[index], pairs[index + 1]) for index in range(0, len(pairs), 2)]


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Print colliding keys in hex, in insert order")
    parser.add_argument("--edges", action="store_true", help="pair the keys into edges, the last a self-loop if odd")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("same-hash", help="keys with the H3 value of KEY")
    command.add_argument("key", type=lambda text: int(text, 16))
    command.add_argument("count", type=int)

    command = commands.add_parser("partition", help="keys in one partition with random buckets")
    command.add_argument("partition", type=int, choices=range(4))
    command.add_argument("count", type=int)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("chain", help="keys whose last insert runs a chain of LENGTH kicks")
    command.add_argument("partition", type=int, choices=range(4))
    command.add_argument("length", type=int)

    command = commands.add_parser("stash", help="keys with one hash, filling the rows, then the stash")
    command.add_argument("partition", type=int, choices=range(4))
    command.add_argument("count", type=int)
    options = parser.parse_args(arguments)

    if options.command == "same-hash":
        keys = same_hash_keys(options.key, options.count)
    elif options.command == "partition":
        keys = partition_keys(options.partition, options.count, options.seed)
    elif options.command == "chain":
        keys = chain_keys(options.partition, options.length)
        ahead = chain_length_ahead(options.length)
        print(f"# partition {options.partition}: the last key runs a chain of {options.length} kicks,"
              f" {ahead + options.length} kicks in all, with the kick limit at {options.length} or more")
    else:
        keys = stash_keys(options.partition, options.count)

    if options.edges:
        for source, destination in as_edges(keys):
            print(f"{source:016x} {destination:016x}")
    else:
        for key in keys:
            print(f"{key:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
