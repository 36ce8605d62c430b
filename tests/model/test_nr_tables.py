from nr_tables import RELIABILITY, RM_BASIS, SUBBLOCK_PATTERN


def test_reliability_is_permutation():
    assert len(RELIABILITY) == 1024
    assert sorted(RELIABILITY) == list(range(1024))


def test_reliability_head():
    head = [0, 1, 2, 4, 8, 16, 32, 3, 5, 64, 9, 6, 17, 10, 18, 128, 12, 33, 65, 20]
    assert list(RELIABILITY[:20]) == head
    assert list(RELIABILITY[-4:]) == [1019, 1021, 1022, 1023]


def test_reliability_partial_order():
    # an index whose ones are a subset of another's is never more reliable
    rank = {index: position for position, index in enumerate(RELIABILITY)}
    for low in range(1024):
        for high in range(1024):
            if low != high and low & high == low:
                assert rank[low] < rank[high], (low, high)


def test_subblock_pattern():
    assert len(SUBBLOCK_PATTERN) == 32
    assert sorted(SUBBLOCK_PATTERN) == list(range(32))
    assert list(SUBBLOCK_PATTERN[:10]) == [0, 1, 2, 4, 3, 5, 6, 7, 8, 16]


def test_rm_basis_shape():
    assert len(RM_BASIS) == 32
    assert all(len(row) == 11 for row in RM_BASIS)
    assert all(value in (0, 1) for row in RM_BASIS for value in row)


def test_rm_basis_columns():
    assert all(row[0] == 1 for row in RM_BASIS)
    patterns = {tuple(row[1:6]) for row in RM_BASIS}
    assert len(patterns) == 32


def minimum_distance(size):
    rows = [sum(row[n] << n for n in range(size)) for row in RM_BASIS]
    best = 32
    for word in range(1, 1 << size):
        weight = sum(bin(row & word).count("1") & 1 for row in rows)
        best = min(best, weight)
    return best


def test_rm_basis_distance():
    # every single-entry change of a mask column lowers one of these
    expected = {3: 16, 4: 16, 5: 16, 6: 16, 7: 12, 8: 12, 9: 12, 10: 12, 11: 10}
    for size, distance in expected.items():
        assert minimum_distance(size) == distance, size
