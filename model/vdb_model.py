#!/usr/bin/env python3
# Reference model of vdb_top: dense edges, new vertices, registers and table contents

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gen_h3 import h3_rows  # noqa: E402

WAYS = 4
ROWS_PER_WAY = 256
PARTITIONS = 4
PENDING_ENTRIES = 16
STASH_ENTRIES = 16
KICK_LIMIT_RESET = 8
FAILED_RETRY_LIMIT = 64
ID_MASK = 0xFFFFFFFF
KEY_MASK = (1 << 64) - 1

H3_ROWS = h3_rows()


# hash
def h3_hash(key):
    value = 0
    for index, row in enumerate(H3_ROWS):
        value |= ((key & row).bit_count() & 1) << index
    return value


def partition_of(hash_value):
    return hash_value & 0x3


def buckets_of(hash_value):
    return tuple((hash_value >> (2 + 8 * way)) & 0xFF for way in range(WAYS))


def compose_hash(partition, buckets):
    value = partition & 0x3
    for way, bucket in enumerate(buckets):
        value |= (bucket & 0xFF) << (2 + 8 * way)
    return value


class Partition:
    # Final contents of one partition after every write-back has been inserted.
    # Lookups are not modelled, only membership through find().

    def __init__(self, stash_entries=STASH_ENTRIES):
        self.rows = [[None] * ROWS_PER_WAY for _ in range(WAYS)]
        self.stash = [None] * stash_entries
        self.overflow = []
        self.overflow_way = []
        self.retry_index = 0
        self.failed_retries = 0
        self.chain_pointer = 0
        self.kicks = 0
        self.overflows = 0
        self.chains = []

    def stash_level(self):
        return sum(entry is not None for entry in self.stash)

    def insert(self, key, dense_id, buckets, kick_limit):
        if not 1 <= kick_limit <= 255:
            raise ValueError(f"kick limit {kick_limit} outside 1 to 255")
        self.failed_retries = 0
        outcome, chain_kicks = self._place((key, dense_id, tuple(buckets)), kick_limit)
        if outcome[0] == "overflow":
            self.overflow.append(outcome[1])
            self.overflow_way.append(outcome[2])
            self.overflows = (self.overflows + 1) & ID_MASK
            outcome = ("overflow", len(self.overflow) - 1)
        if chain_kicks:
            self.chains.append((key, chain_kicks) + outcome)
        return outcome

    def retry(self, kick_limit):
        # Retries go round the overflow list, which holds the entries in the order in which they
        # overflowed. The RTL goes round by pending-table index and can take another entry, one
        # more reason why rows and kick counts can differ from the RTL's (see Block._resolve).
        index = self.retry_index if self.retry_index < len(self.overflow) else 0
        outcome, _ = self._place(self.overflow[index], kick_limit, self.overflow_way[index])
        if outcome[0] == "overflow":
            self.overflow[index] = outcome[1]
            self.overflow_way[index] = outcome[2]
            self.retry_index = index + 1
            self.failed_retries += 1
            return False
        del self.overflow[index]
        del self.overflow_way[index]
        self.retry_index = index
        self.failed_retries = 0
        return True

    def retry_until_free(self, kick_limit, free_below):
        # Retries run until the overflow entries number fewer than free_below, or until
        # FAILED_RETRY_LIMIT retries in a row have placed nothing. Only a write-back, through
        # insert(), or a new partition after a core reset lets them run again.
        while len(self.overflow) >= free_below:
            if self.failed_retries >= FAILED_RETRY_LIMIT:
                return False
            self.retry(kick_limit)
        return True

    def _place(self, carried, kick_limit, first_way=None):
        buckets = carried[2]

        # lowest empty way
        for way in range(WAYS):
            if self.rows[way][buckets[way]] is None:
                self.rows[way][buckets[way]] = carried
                return ("way", way), 0

        # Eviction chain. A retry starts at the way after the last kick of the chain that left
        # its entry in overflow, since that way would only take the previous key back.
        way = self.chain_pointer if first_way is None else first_way
        self.chain_pointer = (self.chain_pointer + 1) % WAYS
        chain_kicks = 0
        while True:
            row = carried[2][way]
            victim = self.rows[way][row]
            self.rows[way][row] = carried
            carried = victim
            chain_kicks += 1
            self.kicks = (self.kicks + 1) & ID_MASK

            empty = [other for other in range(WAYS)
                     if other != way and self.rows[other][carried[2][other]] is None]
            if empty:
                self.rows[empty[0]][carried[2][empty[0]]] = carried
                return ("way", empty[0]), chain_kicks
            if chain_kicks >= kick_limit:
                for index, entry in enumerate(self.stash):
                    if entry is None:
                        self.stash[index] = carried
                        return ("stash", index), chain_kicks
                return ("overflow", carried, (way + 1) % WAYS), chain_kicks
            way = (way + 1) % WAYS

    def find(self, key):
        buckets = buckets_of(h3_hash(key))
        candidates = [self.rows[way][buckets[way]] for way in range(WAYS)]
        for entry in candidates + self.stash + self.overflow:
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    def check(self):
        keys = []
        for way in range(WAYS):
            for row, entry in enumerate(self.rows[way]):
                if entry is None:
                    continue
                if entry[2] != buckets_of(h3_hash(entry[0])):
                    raise AssertionError(f"key {entry[0]:016x} carries wrong buckets")
                if entry[2][way] != row:
                    raise AssertionError(f"key {entry[0]:016x} in way {way} row {row}, bucket {entry[2][way]}")
                keys.append(entry[0])
        keys += [entry[0] for entry in self.stash + self.overflow if entry is not None]
        if len(keys) != len(set(keys)):
            raise AssertionError("a key is held twice")
        return len(keys)


class Block:

    def __init__(self, base_id=0, kick_limit=KICK_LIMIT_RESET, stash_entries=STASH_ENTRIES):
        self.base_id = base_id & ID_MASK
        self.kick_limit = kick_limit
        self.stash_entries = stash_entries
        self.reset()

    def reset(self):
        self.ids = {}
        self.next_id = self.base_id
        self.id_wrapped = False
        self.edges_in = 0
        self.edges_out = 0
        self.new_vertices = 0
        self.dense = []
        self.vertices = []
        self.partitions = [Partition(self.stash_entries) for _ in range(PARTITIONS)]
        self.refusing = [None] * PARTITIONS

    def _resolve(self, key):
        if key in self.ids:
            return self.ids[key]

        # new vertex
        dense_id = self.next_id
        self.ids[key] = dense_id
        self.vertices.append((key, dense_id))
        self.new_vertices = (self.new_vertices + 1) & ID_MASK
        self.next_id = (self.next_id + 1) & ID_MASK
        if self.next_id == 0:
            self.id_wrapped = True

        # Write-backs reach each partition in retirement order, which is the order of
        # the dense IDs, so inserting here gives the same table as the RTL.
        hash_value = h3_hash(key)
        index = partition_of(hash_value)
        partition = self.partitions[index]
        partition.insert(key, dense_id, buckets_of(hash_value), self.kick_limit)

        # From 15 overflow entries on, a new key and one more lookup can take every pending
        # entry, and the RTL then retries overflow entries until one is free. The RTL may also
        # retry earlier, while in-flight keys hold the other entries, so from the first overflow
        # on the model's rows and kick counts can differ from the RTL's. IDs and membership do
        # not. Where 64 retries in a row free no entry, the partition refuses lookups, and the
        # block stops somewhere after this edge, so its outputs are only a prefix of the model's.
        if self.refusing[index] is None and len(partition.overflow) >= PENDING_ENTRIES - 1:
            if not partition.retry_until_free(self.kick_limit, PENDING_ENTRIES - 1):
                self.refusing[index] = len(self.dense) + 1
        return dense_id

    def edge(self, source, destination):
        for key in (source, destination):
            if not 0 <= key <= KEY_MASK:
                raise ValueError(f"external ID {key:#x} is not 64 bits")
        self.edges_in = (self.edges_in + 1) & ID_MASK
        source_id = self._resolve(source)
        destination_id = self._resolve(destination)
        self.dense.append((source_id, destination_id))
        self.edges_out = (self.edges_out + 1) & ID_MASK
        return source_id, destination_id

    def run(self, edges):
        for source, destination in edges:
            self.edge(source, destination)
        return self

    def find(self, key):
        return self.partitions[partition_of(h3_hash(key))].find(key)

    def status(self):
        value = 0
        for index, partition in enumerate(self.partitions):
            if partition.overflows:
                value |= 1 << index
        if self.id_wrapped:
            value |= 1 << 4
        return value

    def registers(self):
        values = {
            "STATUS": self.status(),
            "EDGES_IN": self.edges_in,
            "EDGES_OUT": self.edges_out,
            "NEW_VERTICES": self.new_vertices,
            "NEXT_ID": self.next_id,
        }
        for index, partition in enumerate(self.partitions):
            values[f"KICKS[{index}]"] = partition.kicks
        for index, partition in enumerate(self.partitions):
            values[f"STASH_LEVEL[{index}]"] = partition.stash_level()
        for index, partition in enumerate(self.partitions):
            values[f"OVERFLOWS[{index}]"] = partition.overflows
        return values


# edge files
def parse_edges(lines):
    edges = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 2:
            raise ValueError(f"line {number}: expected two hex IDs, got {line.strip()!r}")
        try:
            source, destination = (int(field, 16) for field in fields)
        except ValueError:
            raise ValueError(f"line {number}: not hex: {line.strip()!r}") from None
        if not (0 <= source <= KEY_MASK and 0 <= destination <= KEY_MASK):
            raise ValueError(f"line {number}: ID wider than 64 bits")
        edges.append((source, destination))
    return edges


def report(block):
    lines = [f"dense {source:08x} {destination:08x}" for source, destination in block.dense]
    lines += [f"vertex {key:016x} {dense_id:08x}" for key, dense_id in block.vertices]
    lines += [f"{name} 0x{value:08x}" for name, value in block.registers().items()]
    for index, edges in enumerate(block.refusing):
        if edges is not None:
            lines.append(f"refusing partition {index} after {edges} edges")
    return "\n".join(lines)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Expected outputs and registers of vdb_top for an edge list")
    parser.add_argument("--edges", required=True, help="one edge a line: source and destination ID in hex")
    parser.add_argument("--base-id", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--kick-limit", type=lambda text: int(text, 0), default=KICK_LIMIT_RESET)
    parser.add_argument("--stash-entries", type=int, default=STASH_ENTRIES)
    options = parser.parse_args(arguments)

    if not 1 <= options.kick_limit <= 255:
        parser.error("--kick-limit must be 1 to 255")
    if not 4 <= options.stash_entries <= 16:
        parser.error("--stash-entries must be 4 to 16")
    try:
        with open(options.edges) as handle:
            edges = parse_edges(handle)
    except (OSError, ValueError) as error:
        print(f"{options.edges}: {error}", file=sys.stderr)
        return 1

    block = Block(options.base_id, options.kick_limit, options.stash_entries)
    print(report(block.run(edges)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
