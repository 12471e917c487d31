import random
import struct
from fractions import Fraction

import numpy as np
import pytest

import allreduce_model as model
import gen_vectors
from float_add import BF16, FP32, add, element_sum, flit_sum, is_nan, join_flit, split_flit, to_units

ROOT = gen_vectors.ROOT


# INDEPENDENT REFERENCE
# Exact rational arithmetic with the host's float conversions, sharing no code with float_add.

def bf16_value(bits):
    return Fraction(struct.unpack(">f", struct.pack(">I", bits << 16))[0])


def bf16_bits(value):
    bits = struct.unpack(">I", struct.pack(">f", float(value)))[0]
    assert bits & 0xFFFF == 0
    return bits >> 16


def bf16_reference(a, b):
    x, y = bf16_value(a), bf16_value(b)
    total = x + y
    if total == 0:
        return 0x8000 if a & b & 0x8000 else 0
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    spacing = Fraction(2) ** (max(exponent, -126) - 7)
    rounded = round(magnitude / spacing) * spacing
    if rounded >= Fraction(2) ** 128:
        result = 0x7F80
    else:
        result = bf16_bits(rounded)
    return result | (0x8000 if total < 0 else 0)


def random_operand(fmt, rng):
    kind = rng.randrange(5)
    if kind == 4:
        return rng.choice(model.special_values(fmt))
    if kind == 0:
        return rng.getrandbits(fmt.width)
    if kind == 1:
        return rng.getrandbits(1) << (fmt.width - 1) | rng.getrandbits(fmt.fraction_bits + 2)
    return rng.getrandbits(1) << (fmt.width - 1) | rng.randint(110, 140) << fmt.fraction_bits \
        | rng.getrandbits(fmt.fraction_bits)


# ADDITION

def test_numpy_float32_keeps_subnormals():
    tiny = np.array([1, 1], dtype=np.uint32).view(np.float32)
    assert (tiny + tiny).view(np.uint32).tolist() == [2, 2]


def test_fp32_matches_numpy_on_a_million_pairs():
    rng = random.Random(11)
    count = 1_000_000
    a = [random_operand(FP32, rng) for _ in range(count)]
    b = [random_operand(FP32, rng) for _ in range(count)]
    left = np.array(a, dtype=np.uint32)
    right = np.array(b, dtype=np.uint32)
    with np.errstate(all="ignore"):
        reference = (left.view(np.float32) + right.view(np.float32)).view(np.uint32).tolist()

    mismatches = []
    nan_results = 0
    for x, y, want in zip(a, b, reference):
        got = add(FP32, x, y)
        if is_nan(FP32, want):
            nan_results += 1
            if not is_nan(FP32, got):
                mismatches.append((x, y, got, want))
        elif got != want:
            mismatches.append((x, y, got, want))
    assert not mismatches[:10]
    assert nan_results > 1000


def test_bf16_matches_exact_rounding():
    rng = random.Random(12)
    mismatches = []
    for _ in range(200_000):
        a = random_operand(BF16, rng)
        b = random_operand(BF16, rng)
        if is_nan(BF16, a) or is_nan(BF16, b):
            continue
        if (a & 0x7FFF) == 0x7F80 or (b & 0x7FFF) == 0x7F80:
            continue
        got = add(BF16, a, b)
        want = bf16_reference(a, b)
        if got != want:
            mismatches.append((hex(a), hex(b), hex(got), hex(want)))
    assert not mismatches[:10]


def test_bf16_exhaustive_against_one():
    for a in range(0x10000):
        if is_nan(BF16, a) or (a & 0x7FFF) == 0x7F80:
            continue
        assert add(BF16, a, 0x3F80) == bf16_reference(a, 0x3F80), hex(a)


@pytest.mark.parametrize("fmt", [FP32, BF16])
def test_special_operands(fmt):
    inf = fmt.infinity
    ninf = inf | fmt.sign_bit
    one = 127 << fmt.fraction_bits
    signalling = inf | 3
    negative_quiet = fmt.sign_bit | inf | fmt.quiet_bit | 1

    assert add(fmt, inf, ninf) == fmt.canonical_nan
    assert add(fmt, signalling, one) == signalling | fmt.quiet_bit
    assert add(fmt, one, negative_quiet) == negative_quiet
    assert add(fmt, fmt.sign_bit, fmt.sign_bit) == fmt.sign_bit
    assert add(fmt, 0, fmt.sign_bit) == 0
    assert add(fmt, one, one | fmt.sign_bit) == 0
    assert add(fmt, fmt.max_finite, fmt.max_finite) == inf

    assert element_sum(fmt, signalling, inf | 5, inf | 7) == signalling | fmt.quiet_bit
    assert element_sum(fmt, one, inf | 5, inf | 7) == inf | 5 | fmt.quiet_bit
    assert element_sum(fmt, inf, ninf, inf | 7) == inf | 7 | fmt.quiet_bit
    assert element_sum(fmt, inf, ninf, inf | 7, canonical_nan=True) == fmt.canonical_nan
    assert element_sum(fmt, fmt.max_finite, fmt.max_finite, ninf) == fmt.canonical_nan
    assert element_sum(fmt, fmt.sign_bit, fmt.sign_bit, fmt.sign_bit) == fmt.sign_bit
    assert element_sum(fmt, fmt.sign_bit, fmt.sign_bit, 0) == 0


def test_sum_order_is_child_pair_first():
    tie = (127 - 24) << 23
    one = 127 << 23
    assert element_sum(FP32, one, tie, tie) == one
    assert element_sum(FP32, tie, tie, one) == one + 1


def test_fp32_sum_matches_numpy_without_nans():
    rng = random.Random(13)
    triples = [[random_operand(FP32, rng) for _ in range(3)] for _ in range(20_000)]
    values = np.array(triples, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        reference = ((values[:, 0] + values[:, 1]) + values[:, 2]).view(np.uint32).tolist()
    for (a, b, c), want in zip(triples, reference):
        if is_nan(FP32, want):
            assert is_nan(FP32, element_sum(FP32, a, b, c))
        else:
            assert element_sum(FP32, a, b, c) == want


def test_flit_lanes():
    elements = list(range(1, 33))
    assert split_flit(BF16, join_flit(BF16, elements)) == elements
    data = join_flit(FP32, [127 << 23] * 16)
    assert flit_sum(FP32, data, data, data) == join_flit(FP32, [(128 << 23) | (1 << 22)] * 16)


# VECTOR FILE

def test_vector_files_are_current(tmp_path):
    for canonical_nan, committed in gen_vectors.OUTPUTS.items():
        fresh = tmp_path / committed.name
        gen_vectors.main(["--output", str(fresh)] + (["--canonical-nan"] if canonical_nan else []))
        assert fresh.read_text() == committed.read_text()
        assert gen_vectors.check(committed, canonical_nan) == []


def test_directed_vectors_tell_the_revisions_apart(tmp_path):
    committed = gen_vectors.DIRECTED_OUTPUT
    fresh = tmp_path / committed.name
    gen_vectors.main(["--canonical-nan", "--directed", "--output", str(fresh)])
    assert fresh.read_text() == committed.read_text()
    assert gen_vectors.check(committed, canonical_nan=True) == []

    # Every line with a NaN operand differs under the base rule, and no other line does.
    lines = committed.read_text().splitlines()
    differing = {int(error.split(":")[1]) for error in gen_vectors.check(committed, canonical_nan=False)}
    with_nan = {number for number, line in enumerate(lines, 1) if not line.startswith("//") and "nan" in line}
    assert differing == with_nan and len(with_nan) >= 30


def test_vector_check_fails_on_a_wrong_result(tmp_path):
    lines = gen_vectors.OUTPUTS[False].read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if "nan host after infinity difference" in line)
    fields = lines[index].split(" //")[0].split("_")
    fields[4] = "7fc00000"
    lines[index] = "_".join(fields)
    broken = tmp_path / "broken.hex"
    broken.write_text("\n".join(lines) + "\n")
    errors = gen_vectors.check(broken, canonical_nan=False)
    assert len(errors) == 1 and f":{index + 1}:" in errors[0]
    assert gen_vectors.main(["--check", str(broken)]) == 1


def test_vector_file_covers_every_class():
    lines = gen_vectors.OUTPUTS[False].read_text().splitlines()
    rows = gen_vectors.parse(gen_vectors.OUTPUTS[False])
    assert 200 <= len(rows) <= 400
    comments = {"fp32": "", "bf16": ""}
    for line in lines:
        if not line.startswith("//"):
            comment = line.split("// ", 1)[1]
            comments[comment[:4]] += comment + "\n"
    for label in ("zero signs", "subnormal", "overflow", "infinity difference", "nan operand 0",
                  "nan operand 1", "nan operand 2", "cancel", "tie"):
        assert label in comments["fp32"]
        assert label in comments["bf16"]


# Counts FP32 cases whose host add keeps under eight units in the last place of the children's sum, at a
# children's exponent of 21 or more, where the normalizer's left shift meets its stop at exponent 1.
def host_add_cancellations(path):
    count = 0
    for _, fmt_code, child0, child1, host, expected in gen_vectors.parse(path):
        partial = add(FP32, child0, child1)
        exponent = partial >> FP32.fraction_bits & FP32.exponent_max
        if fmt_code != 0 or not 21 <= exponent < FP32.exponent_max or is_nan(FP32, host):
            continue
        if (expected >> FP32.fraction_bits & FP32.exponent_max) == FP32.exponent_max:
            continue
        if 0 < abs(to_units(FP32, expected)) < 8 << (exponent - 1):
            count += 1
    return count


def test_vector_files_cancel_in_host_add(tmp_path):
    for committed in gen_vectors.OUTPUTS.values():
        assert host_add_cancellations(committed) >= 16

    lines = gen_vectors.OUTPUTS[False].read_text().splitlines()
    broken = tmp_path / "broken.hex"
    broken.write_text("\n".join(line for line in lines if "cancel to last bits" not in line) + "\n")
    assert host_add_cancellations(broken) == 0


# NODE MODEL

def run_node(config, seed=1):
    inbound = model.random_inbound(config, seed)
    return inbound, model.node_outbound(config, inbound)


def port_records(outbound):
    transmit = []
    for (tree, destination), flits in outbound.transmit.items():
        for flit in flits:
            tuser = model.transmit_tuser(flit.chunk, destination, tree, outbound.message)
            transmit.append((tuser, flit.last, flit.data))
    grants = [(tree, role, grant.count, grant.message)
              for (tree, role), grant_list in outbound.grants.items() for grant in grant_list]
    tags = [model.dma_tag(tag.message, tag.chunk) for tree in (1, 0) for tag in outbound.dma_requests[tree]]
    host_writes = [(model.dma_tag(outbound.message, flit.chunk), flit.last, flit.data)
                   for tree in (1, 0) for flit in outbound.host_writes[tree]]
    return transmit, grants, tags, host_writes


@pytest.mark.parametrize("length", [1, 31, 32, 33, 64, 97])
def test_chunking(length):
    count = model.chunk_count(length)
    sizes = [model.chunk_length(length, c) for c in range(count)]
    assert sum(sizes) == length
    assert all(size == 32 for size in sizes[:-1])
    assert 1 <= sizes[-1] <= 32


def test_node_streams():
    config = model.Config(format=0, interior_tree=1, message=5, length=97)
    inbound, outbound = run_node(config)
    interior, leaf = 1, 0

    assert [f.chunk for f in outbound.transmit[(leaf, model.PARENT)]][::32] == [0, 2]
    assert outbound.transmit[(leaf, model.PARENT)][-1] == model.Flit(2, 31, True, inbound.host[2][31])
    sums = outbound.transmit[(interior, model.PARENT)]
    assert len(sums) == 33 and sums[-1].last and sums[-1].chunk == 3 and sums[-1].word == 0
    assert outbound.transmit[(interior, model.CHILD0)] == outbound.transmit[(interior, model.CHILD1)]
    assert outbound.grants[(interior, model.CHILD0)] == [model.Grant(32, 5), model.Grant(1, 5)]
    assert outbound.grants[(leaf, model.ROLE_PARENT)] == [model.Grant(32, 5), model.Grant(32, 5)]
    assert [t.chunk for t in outbound.dma_requests[interior]] == [1, 3]
    assert [f.data for f in outbound.host_writes[leaf]] == inbound.broadcast[0] + inbound.broadcast[2]

    fmt = config.element_format
    word = sums[5]
    assert word.data == flit_sum(fmt, inbound.child0[1][5], inbound.child1[1][5], inbound.host[1][5])


def test_leaf_and_broadcast_pass_special_values_unchanged():
    config = model.Config(format=1, interior_tree=0, message=2, length=40)
    inbound = model.random_inbound(config, seed=3)
    odd = join_flit(BF16, [0x8000, 0x7F81, 0xFFC1] + [0] * 29)
    inbound.host[1][0] = odd
    inbound.broadcast[0][0] = odd
    outbound = model.node_outbound(config, inbound)
    assert outbound.transmit[(1, model.PARENT)][0].data == odd
    assert outbound.transmit[(0, model.CHILD0)][0].data == odd
    assert outbound.host_writes[0][0].data == odd


def test_checker_passes_on_the_model_output():
    config = model.Config(format=1, interior_tree=0, message=9, length=70)
    _, outbound = run_node(config)
    transmit, grants, tags, host_writes = port_records(outbound)
    assert model.check_node(outbound, transmit, grants, tags, host_writes) == []


def test_checker_fails_on_a_wrong_sum():
    config = model.Config(format=0, interior_tree=0, message=9, length=70)
    _, outbound = run_node(config)
    transmit, grants, tags, host_writes = port_records(outbound)
    index = next(i for i, record in enumerate(transmit)
                 if model.decode_tuser(record[0])["role"] == model.PARENT and record[0] & 0xFFFF == 2)
    tuser, last, data = transmit[index]
    transmit[index] = (tuser, last, data ^ (1 << 100))
    errors = model.check_node(outbound, transmit, grants, tags, host_writes)
    assert len(errors) == 1 and "data" in errors[0]


def test_checker_fails_on_order_and_interleaving():
    config = model.Config(format=0, interior_tree=0, message=9, length=70)
    _, outbound = run_node(config)
    transmit, grants, tags, host_writes = port_records(outbound)

    swapped = list(transmit)
    swapped[0], swapped[1] = swapped[1], swapped[0]
    assert model.check_transmit(outbound, swapped)

    interleaved = list(host_writes)
    interleaved.insert(3, interleaved.pop(40))
    errors = model.check_host_writes(outbound, interleaved)
    assert any("starts inside chunk" in error for error in errors)

    assert model.check_grants(outbound, grants[1:])
    assert model.check_dma_requests(outbound, tags[::-1])
    stale = [(t ^ (1 << 19), last, data) for t, last, data in transmit]
    assert any("message" in error for error in model.check_transmit(outbound, stale))


def test_receive_drops():
    config = model.Config(format=0, interior_tree=1, message=4, length=64)
    assert model.receive_drop(config, False, model.receive_tuser(1, 0, 1, 4)) == "STALE_RX"
    assert model.receive_drop(config, True, model.receive_tuser(1, 0, 1, 3)) == "STALE_RX"
    assert model.receive_drop(config, True, model.receive_tuser(1, 2, 1, 4)) == "RX_MISMATCH"
    assert model.receive_drop(config, True, model.receive_tuser(0, 0, 0, 4)) == "RX_MISMATCH"
    assert model.receive_drop(config, True, model.receive_tuser(3, 3, 1, 4)) == "RX_MISMATCH"
    assert model.receive_drop(config, True, model.receive_tuser(1, 1, 1, 4)) is None
    assert model.receive_drop(config, True, model.receive_tuser(0, 3, 0, 4)) is None


def test_config_limits():
    with pytest.raises(ValueError):
        model.Config(format=0, interior_tree=0, message=16, length=1)
    with pytest.raises(ValueError):
        model.Config(format=0, interior_tree=0, message=0, length=0)
    with pytest.raises(ValueError):
        model.node_outbound(model.Config(0, 0, 0, 40), model.Inbound())


# TRANSMIT CREDITS

def crossed_grants_after_reset(shared_kept):
    """Interior parent's grant for message 1, the leaf parent's late grant of the aborted message 0, then the leaf
    parent's grant for message 1, and the start of message 1."""
    credits = model.Credits(shared_kept=shared_kept)
    interior, leaf = 0, 1
    credits.start(0, interior)
    assert credits.grant(interior, model.PARENT, 32, 0) is None
    credits.engine_reset()
    events = [credits.grant(interior, model.PARENT, 32, 1), credits.grant(leaf, model.PARENT, 32, 0),
              credits.grant(leaf, model.PARENT, 32, 1)]
    credits.start(1, interior)
    return credits, events


def test_credits_keep_crossed_grants_after_a_reset():
    credits, events = crossed_grants_after_reset(shared_kept=False)
    assert credits.live_count(0, model.PARENT) == 32 and credits.live_count(1, model.PARENT) == 32
    assert events == [None, None, "STALE_CREDIT"]
    assert credits.counts == {"STALE_CREDIT": 1, "CREDIT_OVERFLOW": 0}
    credits.consume(model.INTERIOR_PARENT)
    credits.consume(model.LEAF_PARENT)
    assert credits.live_count(0, model.PARENT) == 31 and credits.live_count(1, model.PARENT) == 31

    counters = model.EventCounters()
    for event in events:
        if event is not None:
            counters.count(event)
    assert counters.counts["STALE_CREDIT"] == 1 and counters.events == model.event_bit("STALE_CREDIT")


def test_shared_kept_grant_loses_crossed_grants():
    credits, events = crossed_grants_after_reset(shared_kept=True)
    assert credits.live_count(0, model.PARENT) == 0 and credits.live_count(1, model.PARENT) == 32
    assert events == [None, "STALE_CREDIT", "STALE_CREDIT"]
    with pytest.raises(ValueError):
        credits.consume(model.INTERIOR_PARENT)


def test_credit_start_drops_other_kept_grants_uncounted():
    credits = model.Credits()
    assert credits.grant(1, model.CHILD0, 32, 2) is None
    assert credits.grant(1, model.CHILD1, 20, 3) is None
    assert credits.grant(1, model.CHILD1, 12, 3) is None
    assert credits.grant(0, model.PARENT, 5, 2) is None
    credits.start(3, interior_tree=1)
    assert credits.live == [0, 32, 0, 0, 0, 0]
    assert credits.kept == {} and credits.counts["STALE_CREDIT"] == 0
    with pytest.raises(ValueError):
        credits.consume(model.INTERIOR_CHILD0)


def test_credit_grant_for_the_completed_message():
    credits = model.Credits()
    credits.start(4, interior_tree=0)
    assert credits.grant(0, model.CHILD0, 8, 4) is None
    credits.end()
    assert credits.grant(0, model.CHILD0, 8, 4) == "STALE_CREDIT"
    assert credits.kept == {} and credits.counts["STALE_CREDIT"] == 1

    # Kept, not counted, while the next message runs, and dropped uncounted by the start after it
    credits.start(5, interior_tree=0)
    assert credits.grant(0, model.CHILD0, 8, 4) is None
    assert credits.kept == {(0, model.CHILD0): model.Grant(8, 4)}
    credits.end()
    credits.start(6, interior_tree=0)
    assert credits.live == [0] * 6 and credits.counts["STALE_CREDIT"] == 1

    # After an engine reset no message has completed
    credits.engine_reset()
    assert credits.grant(0, model.CHILD0, 8, 6) is None
    assert credits.kept == {(0, model.CHILD0): model.Grant(8, 6)} and credits.counts["STALE_CREDIT"] == 0


def test_credit_grant_with_role_3():
    credits = model.Credits()
    assert credits.grant(0, 3, 32, 0) == "STALE_CREDIT"
    credits.start(0, interior_tree=0)
    assert credits.grant(0, 3, 32, 0) == "STALE_CREDIT"
    assert credits.live == [0] * 6 and credits.kept == {} and credits.counts["STALE_CREDIT"] == 2


def test_credit_overflow_at_511():
    credits = model.Credits()
    for _ in range(15):
        assert credits.grant(1, model.PARENT, 32, 7) is None
    assert credits.grant(1, model.PARENT, 31, 7) is None
    assert credits.grant(1, model.PARENT, 1, 7) == "CREDIT_OVERFLOW"
    assert credits.kept[(1, model.PARENT)] == model.Grant(511, 7)

    credits.start(7, interior_tree=0)
    assert credits.live_count(1, model.PARENT) == 511
    assert credits.grant(1, model.PARENT, 1, 7) == "CREDIT_OVERFLOW"
    credits.consume(model.LEAF_PARENT)
    assert credits.grant(1, model.PARENT, 2, 7) == "CREDIT_OVERFLOW"
    assert credits.grant(1, model.PARENT, 1, 7) is None
    assert credits.live_count(1, model.PARENT) == 511
    assert credits.counts == {"STALE_CREDIT": 0, "CREDIT_OVERFLOW": 3}


# EVENT COUNTERS

def test_count_done_wraps_and_errors_saturate():
    counters = model.EventCounters()
    for _ in range(0xFFFF):
        counters.count("DONE")
        counters.count("STALE_CREDIT")
    assert counters.counts["DONE"] == 0xFFFF and counters.counts["STALE_CREDIT"] == 0xFFFF
    counters.clear(0xFF)

    counters.count("DONE")
    counters.count("STALE_CREDIT")
    assert counters.counts["DONE"] == 0 and counters.counts["STALE_CREDIT"] == 0xFFFF
    assert counters.events == model.event_bit("DONE")

    counters.count("DONE")
    assert counters.counts["DONE"] == 1
    counters.engine_reset(busy=True)
    assert set(counters.counts.values()) == {0}
    assert counters.events == model.event_bit("DONE") | model.event_bit("ABORTED")
