# Hand-worked cases for the reference model

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import collisions  # noqa: E402
import gen_h3  # noqa: E402
import vdb_model  # noqa: E402
from vdb_model import Block, Partition, buckets_of, compose_hash, h3_hash, partition_of  # noqa: E402

A = 0x0123456789ABCDEF
B = 0xFEDCBA9876543210
C = 0x0000000000000000
D = 0xFFFFFFFFFFFFFFFF


def expect(block, dense=None, vertices=None, **registers):
    if dense is not None and block.dense != dense:
        raise AssertionError(f"dense {block.dense} != {dense}")
    if vertices is not None and block.vertices != vertices:
        raise AssertionError(f"vertices {block.vertices} != {vertices}")
    values = block.registers()
    for name, value in registers.items():
        name = re.sub(r"_(\d)$", r"[\1]", name)
        if values[name] != value:
            raise AssertionError(f"{name} = {values[name]:#x}, expected {value:#x}")
    for partition in block.partitions:
        partition.check()


def insert_all(partition, keys, kick_limit=255):
    for dense_id, key in enumerate(keys):
        hash_value = h3_hash(key)
        partition.insert(key, dense_id, buckets_of(hash_value), kick_limit)


# hash
def test_hash_matches_generator():
    rows = gen_h3.h3_rows()
    for key in (A, B, C, D, 1 << 63, 0x5555555555555555):
        assert h3_hash(key) == gen_h3.h3(key, rows)
    assert h3_hash(0) == 0


def test_hash_fields():
    value = compose_hash(2, (0x11, 0x22, 0x33, 0x44))
    assert value == 0x44332211 << 2 | 2
    assert partition_of(value) == 2
    assert buckets_of(value) == (0x11, 0x22, 0x33, 0x44)


def test_collision_keys_hash_as_asked():
    target = compose_hash(1, (7, 8, 9, 10))
    keys = collisions.keys_with_hash(target, 20)
    assert len(set(keys)) == 20
    assert {h3_hash(key) for key in keys} == {target}
    assert len(collisions.NULLSPACE) == 64 - 34
    keys = collisions.partition_keys(3, 50)
    assert len(set(keys)) == 50
    assert {partition_of(h3_hash(key)) for key in keys} == {3}


# dense IDs
def test_first_edge():
    block = Block().run([(A, B)])
    expect(block, dense=[(0, 1)], vertices=[(A, 0), (B, 1)],
           EDGES_IN=1, EDGES_OUT=1, NEW_VERTICES=2, NEXT_ID=2, STATUS=0)


def test_self_loop_gives_one_vertex():
    block = Block().run([(A, A), (A, B), (B, B)])
    expect(block, dense=[(0, 0), (0, 1), (1, 1)], vertices=[(A, 0), (B, 1)],
           EDGES_IN=3, NEW_VERTICES=2, NEXT_ID=2)


def test_repeats_across_edges():
    block = Block().run([(A, B), (B, C), (C, A), (D, B), (A, D)])
    expect(block, dense=[(0, 1), (1, 2), (2, 0), (3, 1), (0, 3)],
           vertices=[(A, 0), (B, 1), (C, 2), (D, 3)],
           EDGES_IN=5, EDGES_OUT=5, NEW_VERTICES=4, NEXT_ID=4)


def test_destination_before_source_order():
    block = Block().run([(B, A), (A, B)])
    expect(block, dense=[(0, 1), (1, 0)], vertices=[(B, 0), (A, 1)])


def test_base_id():
    block = Block(base_id=0x1000).run([(A, B), (B, C)])
    expect(block, dense=[(0x1000, 0x1001), (0x1001, 0x1002)], NEXT_ID=0x1003)


def test_id_wrap():
    block = Block(base_id=0xFFFFFFFE).run([(A, A)])
    expect(block, NEXT_ID=0xFFFFFFFF, STATUS=0)
    block.edge(B, C)
    expect(block, dense=[(0xFFFFFFFE, 0xFFFFFFFE), (0xFFFFFFFF, 0)],
           vertices=[(A, 0xFFFFFFFE), (B, 0xFFFFFFFF), (C, 0)], NEXT_ID=1, STATUS=0x10)

    # Old keys keep their IDs after the wrap, and the flag stays set.
    block.edge(A, B)
    assert block.dense[-1] == (0xFFFFFFFE, 0xFFFFFFFF)
    expect(block, STATUS=0x10)


def test_wrap_sets_flag_when_last_id_is_issued():
    block = Block(base_id=0xFFFFFFFF).run([(A, A)])
    expect(block, NEXT_ID=0, STATUS=0x10)


def test_counters_wrap():
    block = Block()
    block.edges_in = block.edges_out = 0xFFFFFFFF
    block.edge(A, B)
    expect(block, EDGES_IN=0, EDGES_OUT=0)


def test_core_reset_clears_core_state():
    block = Block(base_id=5).run([(A, B)])
    block.reset()
    block.edge(B, A)
    expect(block, dense=[(5, 6)], vertices=[(B, 5), (A, 6)], EDGES_IN=1, NEXT_ID=7)


def test_bad_ids_are_refused():
    with pytest.raises(ValueError):
        Block().edge(1 << 64, 0)
    with pytest.raises(ValueError):
        Block(kick_limit=0).edge(A, B)


# table
def test_lowest_empty_way():
    keys = collisions.keys_with_hash(compose_hash(0, (3, 4, 5, 6)), 4)
    block = Block().run([(keys[0], keys[1]), (keys[2], keys[3])])
    rows = block.partitions[0].rows
    assert [rows[way][3 + way][0] for way in range(4)] == keys
    expect(block, KICKS_0=0, STASH_LEVEL_0=0)


def test_chain_of_two_kicks_by_hand():
    wall = collisions.keys_with_hash(compose_hash(2, (255, 255, 255, 255)), 4)
    last = collisions.solve(compose_hash(2, (255, 0, 0, 255)))
    first = collisions.solve(compose_hash(2, (0, 0, 255, 255)))
    start = collisions.solve(compose_hash(2, (0, 255, 255, 255)))
    block = Block().run([(wall[0], wall[1]), (wall[2], wall[3]), (last, first), (start, start)])

    # The start key kicks way 0, its victim kicks way 1, and that victim finds way 2 empty.
    rows = block.partitions[2].rows
    assert rows[0][0][0] == start
    assert rows[1][0][0] == first
    assert rows[2][0][0] == last
    assert block.partitions[2].chains == [(start, 2, "way", 2)]
    expect(block, KICKS_2=2, STASH_LEVEL_2=0, OVERFLOWS_2=0, STATUS=0)


@pytest.mark.parametrize("length", [1, 3, 4, 5, 8, 9, 16, 31])
def test_chain_of_exact_length(length):
    keys = collisions.chain_keys(1, length)
    block = Block(kick_limit=length).run(collisions.as_edges(keys))
    partition = block.partitions[1]
    assert partition.chains[-1][:3] == (keys[-1], length, "way")
    ahead = collisions.chain_length_ahead(length)
    expect(block, KICKS_1=length + ahead, STASH_LEVEL_1=0, NEW_VERTICES=len(keys))


def test_chain_cut_at_kick_limit():
    keys = collisions.chain_keys(3, 6)
    block = Block(kick_limit=4).run(collisions.as_edges(keys))
    partition = block.partitions[3]
    assert partition.chains[-1] == (keys[-1], 4, "stash", 0)
    expect(block, KICKS_3=4, STASH_LEVEL_3=1, OVERFLOWS_3=0)
    assert all(block.find(key) == block.ids[key] for key in keys)


def test_chain_pointer_and_stash_order():
    keys = collisions.keys_with_hash(compose_hash(0, (9, 9, 9, 9)), 6)
    block = Block(kick_limit=1).run(collisions.as_edges(keys))
    partition = block.partitions[0]

    # The first chain kicks way 0, the second way 1, and each victim takes the lowest free stash entry.
    assert [entry[0] for entry in partition.stash[:2]] == [keys[0], keys[1]]
    assert partition.rows[0][9][0] == keys[4]
    assert partition.rows[1][9][0] == keys[5]
    assert partition.chain_pointer == 2
    expect(block, KICKS_0=2, STASH_LEVEL_0=2)


def test_chain_runs_through_every_way_to_the_limit():
    keys = collisions.stash_keys(2, 5)
    block = Block(kick_limit=6).run(collisions.as_edges(keys))

    # Six kicks walk ways 0, 1, 2, 3, 0 and 1, and the sixth victim goes to the stash.
    partition = block.partitions[2]
    assert partition.chains == [(keys[4], 6, "stash", 0)]
    assert partition.stash[0][0] == keys[0]
    assert [partition.rows[way][32 + way][0] for way in range(4)] == [keys[3], keys[4], keys[1], keys[2]]
    expect(block, KICKS_2=6, STASH_LEVEL_2=1)


def test_stash_fill_and_overflow():
    keys = collisions.stash_keys(1, 4 + 16 + 3)
    block = Block(kick_limit=2).run(collisions.as_edges(keys))
    expect(block, KICKS_1=19 * 2, STASH_LEVEL_1=16, OVERFLOWS_1=3, STATUS=0x2)
    assert block.refusing == [None] * 4
    assert all(block.find(key) == dense_id for dense_id, key in enumerate(keys))


def test_smaller_stash():
    keys = collisions.stash_keys(0, 4 + 4 + 1)
    block = Block(kick_limit=1, stash_entries=4).run(collisions.as_edges(keys))
    expect(block, KICKS_0=5, STASH_LEVEL_0=4, OVERFLOWS_0=1, STATUS=0x1)


def test_partition_refuses_when_pending_entries_overflow():
    keys = collisions.stash_keys(3, 4 + 16 + 16)
    block = Block(kick_limit=1).run(collisions.as_edges(keys))
    expect(block, OVERFLOWS_3=16, STASH_LEVEL_3=16, STATUS=0x8)
    assert block.refusing == [None, None, None, 18]

    # Sixteen stash chains and 16 overflow chains of one kick each, and the 64 failed retries
    # after the 15th overflow, in edge 18.
    expect(block, KICKS_3=16 + 16 + 64)


def test_random_load_keeps_every_key():
    keys = collisions.partition_keys(0, 900, seed=7)
    partition = Partition()
    insert_all(partition, keys, kick_limit=8)
    assert partition.check() == 900
    assert all(partition.find(key) == dense_id for dense_id, key in enumerate(keys))
    assert partition.kicks > 0


# checks against bad input
def test_wrong_expectation_is_caught():
    block = Block().run([(A, B)])
    with pytest.raises(AssertionError):
        expect(block, dense=[(0, 0)])
    with pytest.raises(AssertionError):
        expect(block, NEW_VERTICES=1)


def test_table_check_catches_misplaced_row():
    keys = collisions.keys_with_hash(compose_hash(0, (1, 2, 3, 4)), 2)
    partition = Partition()
    insert_all(partition, keys)
    partition.rows[1][3] = partition.rows[1][2]
    with pytest.raises(AssertionError):
        partition.check()


# command line
def run_cli(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "model", script), *arguments],
                          capture_output=True, text=True)


def test_cli_edges(tmp_path):
    edges = tmp_path / "edges.txt"
    edges.write_text(f"# two edges\n{A:x} {B:x}\n\n0x{B:x} {A:016x}\n")
    result = run_cli("vdb_model.py", "--edges", str(edges), "--base-id", "0x10")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[:4] == ["dense 00000010 00000011", "dense 00000011 00000010",
                         f"vertex {A:016x} 00000010", f"vertex {B:016x} 00000011"]
    assert "NEXT_ID 0x00000012" in lines


def test_cli_rejects_bad_file(tmp_path):
    edges = tmp_path / "edges.txt"
    edges.write_text("12 34 56\n")
    assert run_cli("vdb_model.py", "--edges", str(edges)).returncode != 0
    assert run_cli("vdb_model.py", "--edges", str(tmp_path / "missing.txt")).returncode != 0
    edges.write_text("12 34\n")
    assert run_cli("vdb_model.py", "--edges", str(edges), "--kick-limit", "0").returncode != 0


def test_cli_chain_case_round_trip(tmp_path):
    result = run_cli("collisions.py", "--edges", "chain", "0", "5")
    assert result.returncode == 0, result.stderr
    edges = tmp_path / "chain.txt"
    edges.write_text(result.stdout)
    result = run_cli("vdb_model.py", "--edges", str(edges), "--kick-limit", "5")
    assert result.returncode == 0, result.stderr
    assert "KICKS[0] 0x00000005" in result.stdout.splitlines()


def test_cli_overflow_case(tmp_path):
    result = run_cli("collisions.py", "--edges", "stash", "3", "36")
    assert result.returncode == 0, result.stderr
    edges = tmp_path / "overflow.txt"
    edges.write_text(result.stdout)
    result = run_cli("vdb_model.py", "--edges", str(edges), "--kick-limit", "1")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "OVERFLOWS[3] 0x00000010" in lines
    assert "STASH_LEVEL[3] 0x00000010" in lines
    assert "STATUS 0x00000008" in lines
    assert lines[-1] == "refusing partition 3 after 18 edges"


def test_overflow_retries_free_entries_while_rows_are_free():
    # At the smallest kick limit entries overflow well before the table is full. Retries must
    # place them, so the partition never refuses while rows are free.
    keys = collisions.partition_keys(1, 880, seed=11)
    block = Block(kick_limit=1, stash_entries=16).run([(key, key) for key in keys])
    partition = block.partitions[1]
    assert partition.overflows >= vdb_model.PENDING_ENTRIES
    assert len(partition.overflow) < vdb_model.PENDING_ENTRIES - 1
    assert block.refusing == [None] * 4
    assert partition.check() == 880
    assert all(block.find(key) == dense_id for dense_id, key in enumerate(keys))


def test_retry_holds_the_carried_entry_when_no_row_is_free():
    # Colliding keys share their four rows, so a retry only swaps which of them overflows.
    # The 17th chain kicks key 16 out of way 0, and its retry kicks key 17 out of way 1.
    keys = collisions.stash_keys(0, 4 + 16 + 1)
    block = Block(kick_limit=1).run(collisions.as_edges(keys))
    partition = block.partitions[0]
    assert partition.overflow[0][0] == keys[16]
    assert partition.overflow_way == [1]
    before = partition.kicks
    assert not partition.retry(1)
    assert partition.overflow[0][0] == keys[17]
    assert partition.overflow_way == [2]
    assert partition.rows[1][1][0] == keys[16]
    assert len(partition.overflow) == 1
    assert partition.kicks == before + 1
    assert partition.overflows == 1
    assert all(block.find(key) == dense_id for dense_id, key in enumerate(keys))


@pytest.mark.parametrize("kick_limit", [1, 8, 255])
def test_retries_take_overflow_entries_in_turn(kick_limit):
    # Entry 0 holds a key of a bucket set that fills its four rows and the stash, which no
    # kick can place. Entry 1 holds C, whose rows in ways 0 to 2 hold keys with an empty row
    # in a higher way. The entries overflow at a kick limit of 1, and the limit under test
    # applies to the retries.
    partition = Partition(stash_entries=6)
    wall = collisions.stash_keys(0, 4 + 6 + 1)
    fillers = [collisions.solve(compose_hash(0, buckets))
               for buckets in ((40, 50, 51, 52), (40, 41, 53, 54), (40, 41, 42, 55))]
    crowded, kicker = collisions.keys_with_hash(compose_hash(0, (40, 41, 42, 43)), 2)
    keys = wall + fillers + [crowded, kicker]
    insert_all(partition, keys, kick_limit=1)

    # Seven chains bring the chain pointer to way 3, so the last key kicks C out of way 3.
    assert len(partition.overflow) == 2
    assert partition.overflow[0][0] in wall
    assert partition.overflow[1][0] == crowded
    assert partition.overflow_way == [3, 0]
    assert partition.rows[3][43][0] == kicker
    kicks = partition.kicks

    # The first retry fails on entry 0 from way 3 on. The second starts at way 0, after the
    # kick that left C in overflow, and the way-0 filler it kicks finds its way-1 row empty.
    assert partition.retry_until_free(kick_limit, 2)
    assert len(partition.overflow) == 1
    assert partition.overflow[0][0] in wall
    assert partition.overflow_way == [(3 + kick_limit) % 4]
    assert partition.rows[0][40][0] == crowded
    assert partition.rows[1][50][0] == fillers[0]
    assert partition.kicks == kicks + kick_limit + 1
    assert partition.overflows == 2
    assert partition.failed_retries == 0
    assert partition.check() == len(keys)
    assert all(partition.find(key) == dense_id for dense_id, key in enumerate(keys))


def test_retry_starts_after_the_way_of_its_last_kick():
    # Four entries overflow from chains that kick ways 0 to 3 in turn, which brings the chain
    # pointer back to way 0. Retries started at the pointer would then kick each entry's own
    # way every time and swap the same two full keys back. Started after that way, the
    # fourth entry kicks a key whose way-1 row is empty.
    partition = Partition()
    wall = collisions.stash_keys(0, 4 + 16)
    movable = collisions.solve(compose_hash(0, (40, 41, 42, 43)))
    pairs = [collisions.keys_with_hash(compose_hash(0, buckets), 2)
             for buckets in ((50, 1, 2, 3), (0, 51, 2, 3), (0, 1, 52, 3))]
    pairs.append([collisions.solve(compose_hash(0, (40, 1, 2, 53))),
                  collisions.solve(compose_hash(0, (0, 1, 2, 53)))])
    first = [pair[0] for pair in pairs]
    second = [pair[1] for pair in pairs]
    keys = wall + [movable] + first + second
    insert_all(partition, keys, kick_limit=1)

    assert [entry[0] for entry in partition.overflow] == first
    assert partition.overflow_way == [1, 2, 3, 0]
    assert [partition.rows[way][50 + way][0] for way in range(4)] == second
    assert partition.chain_pointer == 0
    kicks = partition.kicks

    # The first three kick wall keys out of the wall's rows and keep them.
    assert partition.retry_until_free(1, 4)
    assert partition.kicks == kicks + 4
    assert partition.failed_retries == 0
    assert all(entry[0] in wall for entry in partition.overflow)
    assert partition.overflow_way == [2, 3, 0]
    assert [partition.rows[way][way][0] for way in (1, 2, 3)] == first[:3]
    assert partition.rows[0][40][0] == first[3]
    assert partition.rows[1][41][0] == movable
    assert partition.check() == len(keys)
    assert all(partition.find(key) == dense_id for dense_id, key in enumerate(keys))


@pytest.mark.parametrize("kick_limit", [1, 8, 255])
def test_retries_stop_after_64_that_place_nothing(kick_limit):
    # Every key shares one bucket set, so each retry kicks to the limit and overflows again.
    keys = collisions.stash_keys(2, 4 + 16 + 15 + 1)
    partition = Partition()
    insert_all(partition, keys[:-1], kick_limit)
    kicks = (16 + 15) * kick_limit
    assert partition.kicks == kicks
    assert not partition.retry_until_free(kick_limit, 15)
    assert partition.kicks == kicks + 64 * kick_limit
    assert partition.failed_retries == 64

    # No retry starts again until a write-back.
    assert not partition.retry_until_free(kick_limit, 15)
    assert not partition.retry_until_free(kick_limit, 1)
    assert partition.kicks == kicks + 64 * kick_limit

    # The write-back overflows too, and 64 more retries run behind it.
    partition.insert(keys[-1], len(keys) - 1, buckets_of(h3_hash(keys[-1])), kick_limit)
    assert partition.kicks == kicks + 65 * kick_limit
    assert not partition.retry_until_free(kick_limit, 15)
    assert partition.kicks == kicks + 129 * kick_limit
    assert partition.failed_retries == 64
    assert partition.overflows == 16
    assert len(partition.overflow) == 16
    assert all(partition.find(key) == dense_id for dense_id, key in enumerate(keys))


def test_retry_after_a_freed_entry_takes_the_next_one(monkeypatch):
    # Only the retry order and the way kept with each entry are under test, so the chain is
    # replaced by one that frees key 2 and otherwise hands back the way after its start.
    partition = Partition()
    partition.overflow = [(key, key, (0, 0, 0, 0)) for key in (1, 2, 3)]
    partition.overflow_way = [1, 2, 3]
    order = []

    def place(carried, kick_limit, first_way=None):
        order.append((carried[0], first_way))
        if carried[0] == 2:
            return ("way", 0), 1
        return ("overflow", carried, (first_way + 1) % 4), 1

    monkeypatch.setattr(partition, "_place", place)
    for _ in range(5):
        partition.retry(8)
    assert order == [(1, 1), (2, 2), (3, 3), (1, 2), (3, 0)]
    assert [entry[0] for entry in partition.overflow] == [1, 3]
    assert partition.overflow_way == [3, 1]
