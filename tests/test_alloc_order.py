"""The allocator model: the figures that the specification quotes, and the bench's worst order."""

import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import alloc_order  # noqa: E402


def pairs_order():
    order = []
    for s in range(8):
        for _ in range(4):
            order += [s, s + 8]
    return order


def with_rule(rule, function, *args):
    saved = alloc_order.RULE[0]
    alloc_order.RULE[0] = rule
    try:
        return function(*args)
    finally:
        alloc_order.RULE[0] = saved


def test_pairs_order_both_rules():
    assert with_rule("1.0", alloc_order.alloc_cycles, pairs_order()) == (34, 32)
    assert with_rule("1.1", alloc_order.alloc_cycles, pairs_order())[0] == 17


def test_bench_order_matches_model():
    text = open(os.path.join(ROOT, "tb", "ddu_worst_order_pkg.sv")).read()
    cycles = int(re.search(r"WORST_ORDER_CYCLES = (\d+);", text).group(1))
    body = text[text.index("WORST_ORDER[64] = '{"):]
    order = [int(v) for v in re.findall(r"\d+", body[body.index("{") + 1:body.index("}")])]
    assert len(order) == 64 and all(0 <= s < 16 for s in order)
    assert alloc_order.judged(order) == cycles


def test_no_bank_or_slot_twice():
    rnd = random.Random(7)
    for _ in range(300):
        order = [rnd.randrange(16) if rnd.random() < 0.5 else rnd.choice((0, 8, 1, 9)) for _ in range(64)]
        alloc_order.alloc_cycles(order)  # raises on a slot or bank taken twice


def test_hashed_batches_mean():
    rnd = random.Random(5)
    cycles = [alloc_order.alloc_cycles([rnd.randrange(16) for _ in range(64)])[0] for _ in range(2000)]
    assert abs(sum(cycles) / len(cycles) - 18.05) < 0.01
    assert max(cycles) == 20
