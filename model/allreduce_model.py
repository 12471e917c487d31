import random
from collections import namedtuple
from dataclasses import dataclass, field

from float_add import FORMATS, flit_sum, join_flit

CHUNK_FLITS = 32
LENGTH_MAX = (1 << 21) - 1
MESSAGE_MAX = 15
GRANT_MAX = 32

CHILD0 = 0
CHILD1 = 1
PARENT = 2
ROLE_PARENT = 3                 # parent's role code on trn_rx_tuser and trn_rx_credit_role

Flit = namedtuple("Flit", "chunk word last data")
Grant = namedtuple("Grant", "count message")
Tag = namedtuple("Tag", "message chunk")


@dataclass(frozen=True)
class Config:
    format: int                 # 0 FP32, 1 BF16
    interior_tree: int
    message: int
    length: int

    def __post_init__(self):
        if self.format not in (0, 1):
            raise ValueError(f"format {self.format} is neither 0 nor 1")
        if self.interior_tree not in (0, 1):
            raise ValueError(f"interior tree {self.interior_tree} is neither 0 nor 1")
        if not 0 <= self.message <= MESSAGE_MAX:
            raise ValueError(f"message {self.message} does not fit in 4 bits")
        if not 1 <= self.length <= LENGTH_MAX:
            raise ValueError(f"length {self.length} is outside 1 to {LENGTH_MAX}")

    @property
    def leaf_tree(self):
        return 1 - self.interior_tree

    @property
    def element_format(self):
        return FORMATS[self.format]


# CHUNKS

def chunk_count(length):
    return (length + CHUNK_FLITS - 1) // CHUNK_FLITS


def chunk_length(length, chunk):
    count = chunk_count(length)
    if not 0 <= chunk < count:
        raise ValueError(f"chunk {chunk} is outside a message of {count} chunks")
    if chunk < count - 1:
        return CHUNK_FLITS
    return length - CHUNK_FLITS * (count - 1)


def tree_of(chunk):
    return chunk % 2


def chunks_of_tree(length, tree):
    return list(range(tree, chunk_count(length), 2))


def chunk_flits(chunk, words):
    last = len(words) - 1
    return [Flit(chunk, word, word == last, data) for word, data in enumerate(words)]


# SIDEBAND

def transmit_tuser(chunk, destination, tree, message):
    return chunk | (destination << 16) | (tree << 18) | (message << 19)


def receive_tuser(chunk, role, tree, message):
    return chunk | (role << 16) | (tree << 18) | (message << 19)


def dma_tag(message, chunk):
    return chunk | (message << 16)


def decode_tuser(tuser):
    return {
        "chunk": tuser & 0xFFFF,
        "role": (tuser >> 16) & 3,
        "tree": (tuser >> 18) & 1,
        "message": (tuser >> 19) & 0xF,
    }


def decode_tag(tag):
    return Tag(message=(tag >> 16) & 0xF, chunk=tag & 0xFFFF)


# NODE MODEL

@dataclass
class Inbound:
    """Chunk data arriving at the node, as lists of 512-bit words per chunk.

    child0 and child1 hold the interior tree's chunks, host and broadcast hold
    every chunk of the message.
    """
    child0: dict = field(default_factory=dict)
    child1: dict = field(default_factory=dict)
    host: dict = field(default_factory=dict)
    broadcast: dict = field(default_factory=dict)


@dataclass
class Outbound:
    transmit: dict              # (tree, destination) -> [Flit]
    grants: dict                # (tree, role) -> [Grant], role as on trn_rx_credit_role
    dma_requests: dict          # tree -> [Tag], ascending within a tree
    host_writes: dict           # tree -> [Flit], whole chunks in ascending order
    message: int


def check_inbound(config, inbound):
    length = config.length
    expected = {
        "child0": chunks_of_tree(length, config.interior_tree),
        "child1": chunks_of_tree(length, config.interior_tree),
        "host": list(range(chunk_count(length))),
        "broadcast": list(range(chunk_count(length))),
    }
    for name, chunks in expected.items():
        given = getattr(inbound, name)
        if sorted(given) != chunks:
            raise ValueError(f"{name} holds chunks {sorted(given)}, expected {chunks}")
        for chunk in chunks:
            if len(given[chunk]) != chunk_length(length, chunk):
                raise ValueError(f"{name} chunk {chunk} has {len(given[chunk])} words, "
                                 f"expected {chunk_length(length, chunk)}")


def node_outbound(config, inbound, canonical_nan=False):
    """Expected outbound streams of one node for one message."""
    check_inbound(config, inbound)
    fmt = config.element_format
    interior = config.interior_tree
    leaf = config.leaf_tree
    message = config.message

    transmit = {(interior, CHILD0): [], (interior, CHILD1): [], (interior, PARENT): [],
                (leaf, PARENT): []}
    grants = {(interior, CHILD0): [], (interior, CHILD1): [], (interior, ROLE_PARENT): [],
              (leaf, ROLE_PARENT): []}
    dma_requests = {0: [], 1: []}
    host_writes = {0: [], 1: []}

    for chunk in range(chunk_count(config.length)):
        tree = tree_of(chunk)
        size = chunk_length(config.length, chunk)
        host = inbound.host[chunk]
        broadcast = inbound.broadcast[chunk]

        # upward
        if tree == interior:
            child0 = inbound.child0[chunk]
            child1 = inbound.child1[chunk]
            sums = [flit_sum(fmt, a, b, c, canonical_nan) for a, b, c in zip(child0, child1, host)]
            transmit[(tree, PARENT)] += chunk_flits(chunk, sums)
            grants[(tree, CHILD0)].append(Grant(size, message))
            grants[(tree, CHILD1)].append(Grant(size, message))
        else:
            transmit[(tree, PARENT)] += chunk_flits(chunk, host)
        dma_requests[tree].append(Tag(message, chunk))

        # downward
        grants[(tree, ROLE_PARENT)].append(Grant(size, message))
        if tree == interior:
            transmit[(tree, CHILD0)] += chunk_flits(chunk, broadcast)
            transmit[(tree, CHILD1)] += chunk_flits(chunk, broadcast)
        host_writes[tree] += chunk_flits(chunk, broadcast)

    return Outbound(transmit, grants, dma_requests, host_writes, message)


# STIMULUS

def special_values(fmt):
    top = fmt.sign_bit
    return [
        0, top, fmt.infinity, top | fmt.infinity, fmt.canonical_nan,
        fmt.infinity | 1, top | fmt.infinity | fmt.quiet_bit | 5,
        1, top | fmt.fraction_mask, fmt.max_finite, top | fmt.max_finite,
        1 << fmt.fraction_bits,
    ]


def random_element(fmt, rng, special_share):
    if rng.random() < special_share:
        return rng.choice(special_values(fmt))
    exponent = rng.randint(100, 154) if fmt.exponent_bits == 8 else rng.randrange(fmt.exponent_max)
    return (rng.getrandbits(1) << (fmt.width - 1)) | (exponent << fmt.fraction_bits) \
        | rng.getrandbits(fmt.fraction_bits)


def random_flit(fmt, rng, special_share=0.05):
    count = 512 // fmt.width
    return join_flit(fmt, [random_element(fmt, rng, special_share) for _ in range(count)])


def random_inbound(config, seed, special_share=0.05):
    rng = random.Random(seed)
    fmt = config.element_format
    inbound = Inbound()
    for chunk in range(chunk_count(config.length)):
        size = chunk_length(config.length, chunk)
        if tree_of(chunk) == config.interior_tree:
            inbound.child0[chunk] = [random_flit(fmt, rng, special_share) for _ in range(size)]
            inbound.child1[chunk] = [random_flit(fmt, rng, special_share) for _ in range(size)]
        inbound.host[chunk] = [random_flit(fmt, rng, special_share) for _ in range(size)]
        inbound.broadcast[chunk] = [random_flit(fmt, rng, special_share) for _ in range(size)]
    return inbound


# CHECKER
# Observed port activity comes in as raw records in port order:
#   transmit    (tuser, tlast, tdata) per trn_tx flit
#   grants      (tree, role, count, message) per trn_rx_credit grant
#   dma_requests  tag per dma_rd request
#   host_writes (tuser, tlast, tdata) per dma_wr transfer

def split_transmit(records):
    streams = {}
    errors = []
    for index, (tuser, last, data) in enumerate(records):
        fields = decode_tuser(tuser)
        key = (fields["tree"], fields["role"])
        if fields["role"] == 3:
            errors.append(f"trn_tx flit {index} has destination 3")
        streams.setdefault(key, []).append((fields["message"], Flit(fields["chunk"], None, bool(last), data)))
    return streams, errors


def compare_stream(name, expected, observed, message):
    errors = []
    for index, (want, got) in enumerate(zip(expected, observed)):
        got_message, got_flit = got
        if got_message != message:
            errors.append(f"{name} flit {index}: message {got_message}, expected {message}")
        if got_flit.chunk != want.chunk:
            errors.append(f"{name} flit {index}: chunk {got_flit.chunk}, expected {want.chunk}")
        if got_flit.last != want.last:
            errors.append(f"{name} flit {index} (chunk {want.chunk} word {want.word}): "
                          f"tlast {int(got_flit.last)}, expected {int(want.last)}")
        if got_flit.data != want.data:
            errors.append(f"{name} flit {index} (chunk {want.chunk} word {want.word}): "
                          f"data {got_flit.data:0128x}, expected {want.data:0128x}")
        if len(errors) > 20:
            return errors
    if len(observed) != len(expected):
        errors.append(f"{name}: {len(observed)} flits, expected {len(expected)}")
    return errors


def check_transmit(outbound, records):
    observed, errors = split_transmit(records)
    for key in sorted(set(outbound.transmit) | set(observed)):
        name = f"trn_tx tree {key[0]} destination {key[1]}"
        errors += compare_stream(name, outbound.transmit.get(key, []), observed.get(key, []),
                                 outbound.message)
    return errors


def check_grants(outbound, records):
    observed = {}
    for tree, role, count, message in records:
        observed.setdefault((tree, role), []).append(Grant(count, message))
    errors = []
    for key in sorted(set(outbound.grants) | set(observed)):
        want = outbound.grants.get(key, [])
        got = observed.get(key, [])
        if want != got:
            errors.append(f"grants to tree {key[0]} role {key[1]}: {got}, expected {want}")
    return errors


def check_dma_requests(outbound, tags):
    observed = {0: [], 1: []}
    for tag in tags:
        request = decode_tag(tag)
        observed[tree_of(request.chunk)].append(request)
    errors = []
    for tree in (0, 1):
        if observed[tree] != outbound.dma_requests[tree]:
            errors.append(f"dma_rd requests of tree {tree}: {observed[tree]}, "
                          f"expected {outbound.dma_requests[tree]}")
    return errors


def check_host_writes(outbound, records):
    errors = []
    observed = {0: [], 1: []}
    open_chunk = None
    for index, (tuser, last, data) in enumerate(records):
        tag = decode_tag(tuser)
        if open_chunk is not None and tag.chunk != open_chunk:
            errors.append(f"dma_wr flit {index}: chunk {tag.chunk} starts inside chunk {open_chunk}")
        open_chunk = None if last else tag.chunk
        observed[tree_of(tag.chunk)].append((tag.message, Flit(tag.chunk, None, bool(last), data)))
    if open_chunk is not None:
        errors.append(f"dma_wr ends inside chunk {open_chunk}")
    for tree in (0, 1):
        errors += compare_stream(f"dma_wr tree {tree}", outbound.host_writes[tree], observed[tree],
                                 outbound.message)
    return errors


def check_node(outbound, transmit=(), grants=(), dma_requests=(), host_writes=()):
    return (check_transmit(outbound, list(transmit)) + check_grants(outbound, list(grants))
            + check_dma_requests(outbound, list(dma_requests))
            + check_host_writes(outbound, list(host_writes)))


# RECEIVE DISPATCH
# The cases that do not depend on slot timing, as the receive dispatch table gives them.

def receive_drop(config, running, tuser):
    """The counter that drops a flit whatever the slot state, or None."""
    fields = decode_tuser(tuser)
    if not running or fields["message"] != config.message:
        return "STALE_RX"
    if fields["role"] == 2:
        return "RX_MISMATCH"
    if fields["role"] in (0, 1) and fields["tree"] != config.interior_tree:
        return "RX_MISMATCH"
    if fields["chunk"] >= chunk_count(config.length) or tree_of(fields["chunk"]) != fields["tree"]:
        return "RX_MISMATCH"
    return None


# TRANSMIT PICK
# One cycle of the scheduler's pick between the trees. Credits are the four counters that the pick reads.

INTERIOR_CHILD0 = 0
INTERIOR_CHILD1 = 1
INTERIOR_PARENT = 2
LEAF_PARENT = 3
YIELD_CREDITS = 4

PICK_COUNTER = {"bypass": INTERIOR_CHILD0, "forward0": INTERIOR_CHILD0, "forward1": INTERIOR_CHILD1,
                "drain": INTERIOR_PARENT, "send": LEAF_PARENT}


@dataclass
class PickState:
    interior_turn: bool = True      # as after a start
    child_turn: bool = False


def transmit_pick(state, credits, bypass=False, forwards=(False, False), drain=False, send=False,
                  yield_rule=False):
    """Return the flit picked this cycle ('bypass', 'forward0', 'forward1', 'drain', 'send' or None).

    The flags say which candidates hold a flit. Each also needs a credit of its destination, except a drain, whose
    sum took its credit at the start. With yield_rule (the yield revision) a tree whose candidate's destination has
    fewer than YIELD_CREDITS credits gives its turn to a tree whose destination has more. A drain reads the parent's
    counter. The bypass never yields. The turn flags in state are updated as the scheduler's are.
    """
    bypass = bypass and credits[INTERIOR_CHILD0] > 0
    forward_ready = [forwards[0] and credits[INTERIOR_CHILD0] > 0, forwards[1] and credits[INTERIOR_CHILD1] > 0]
    send_ready = send and credits[LEAF_PARENT] > 0
    interior_ready = any(forward_ready) or drain

    if forward_ready[1] and (not forward_ready[0] or state.child_turn):
        candidate = "forward1"
    elif forward_ready[0]:
        candidate = "forward0"
    else:
        candidate = "drain"

    prefer_interior = state.interior_turn
    if yield_rule:
        interior_low = credits[PICK_COUNTER[candidate]] < YIELD_CREDITS
        leaf_low = credits[LEAF_PARENT] < YIELD_CREDITS
        if interior_low != leaf_low:
            prefer_interior = leaf_low

    if bypass:
        pick = "bypass"
    elif interior_ready and (not send_ready or prefer_interior):
        pick = candidate
    elif send_ready:
        pick = "send"
    else:
        pick = None

    if pick == "send":
        state.interior_turn = True
    elif pick is not None:
        state.interior_turn = False
    if pick == "forward1":
        state.child_turn = False
    elif pick in ("bypass", "forward0"):
        state.child_turn = True
    return pick


# TRANSMIT CREDITS
# The credit counters for grants on trn_tx_credit, one grant, start, flit or reset at a time. The live counters are
# by role of the tree: interior child 0, child 1 and parent, then leaf child 0, child 1 and parent. Kept grants are
# by tree and role as on trn_tx_credit_role, each with its own message number. With shared_kept one message number
# is kept for all destinations and a grant for another one clears every kept grant, the rule under which a grant of
# one peer is lost when grants of two peers cross.

CREDIT_MAX = 511                # 9-bit counters
GRANT_COUNT_MAX = 63            # 6-bit trn_tx_credit_count
ROLE_ILLEGAL = 3                # no destination has this trn_tx_credit_role
LIVE_OF_PICK = (0, 1, 2, 5)     # live counter of each of the pick's four counters


@dataclass
class Credits:
    shared_kept: bool = False
    live: list = field(default_factory=lambda: [0] * 6)
    kept: dict = field(default_factory=dict)        # (tree, role) -> Grant
    running: bool = False
    started: bool = False       # a message has started since the engine reset
    message: int = 0            # the running message, or the last one started
    interior_tree: int = 0
    counts: dict = field(default_factory=lambda: {"STALE_CREDIT": 0, "CREDIT_OVERFLOW": 0})

    def live_index(self, tree, role):
        return role if tree == self.interior_tree else 3 + role

    def live_count(self, tree, role):
        return self.live[self.live_index(tree, role)]

    def _drop(self, counter):
        self.counts[counter] += 1
        return counter

    def grant(self, tree, role, count, message):
        """Take one grant. Return the counter that counts it, 'STALE_CREDIT' or 'CREDIT_OVERFLOW', or None."""
        if tree not in (0, 1) or not 0 <= role <= 3 or not 0 <= count <= GRANT_COUNT_MAX \
                or not 0 <= message <= MESSAGE_MAX:
            raise ValueError(f"grant tree {tree} role {role} count {count} message {message} does not fit its port")
        if role == ROLE_ILLEGAL:
            return self._drop("STALE_CREDIT")
        if self.running and message == self.message:
            index = self.live_index(tree, role)
            if self.live[index] + count > CREDIT_MAX:
                return self._drop("CREDIT_OVERFLOW")
            self.live[index] += count
            return None
        if not self.running and self.started and message == self.message:
            return self._drop("STALE_CREDIT")

        key = (tree, role)
        kept = self.kept.get(key)
        if kept is not None and kept.message == message:
            if kept.count + count > CREDIT_MAX:
                return self._drop("CREDIT_OVERFLOW")
            self.kept[key] = Grant(kept.count + count, message)
            return None
        if self.shared_kept:
            replaced = any(other.message != message for other in self.kept.values())
            if replaced:
                self.kept.clear()
        else:
            replaced = kept is not None
        self.kept[key] = Grant(count, message)
        return self._drop("STALE_CREDIT") if replaced else None

    def start(self, message, interior_tree):
        """Each live counter takes its destination's kept grant of the new message, or 0. Other kept grants are dropped
        without being counted."""
        for index in range(6):
            tree = interior_tree if index < 3 else 1 - interior_tree
            kept = self.kept.get((tree, index % 3))
            self.live[index] = kept.count if kept is not None and kept.message == message else 0
        self.kept.clear()
        self.running = True
        self.started = True
        self.message = message
        self.interior_tree = interior_tree

    def consume(self, counter):
        """One flit sent, on one of the pick's four counters (INTERIOR_CHILD0 to LEAF_PARENT)."""
        index = LIVE_OF_PICK[counter]
        if not self.running or self.live[index] == 0:
            raise ValueError(f"flit on counter {counter} without a credit")
        self.live[index] -= 1

    def end(self):
        self.running = False

    def engine_reset(self):
        self.live = [0] * 6
        self.kept = {}
        self.running = False
        self.started = False
        self.message = 0
        self.interior_tree = 0
        self.counts = {name: 0 for name in self.counts}


# EVENT COUNTERS
# COUNT_DONE counts modulo 65,536 and the six error counters saturate at 0xFFFF. An EVENTS bit is set when its counter
# counts up and cleared by writing 1 to it. An engine reset clears the counters and not EVENTS, and sets ABORTED
# when STATUS.BUSY is 1.

EVENT_NAMES = ("DONE", "RX_MISMATCH", "CREDIT_OVERFLOW", "DMA_MISMATCH", "STALE_RX", "STALE_CREDIT", "STALE_DMA",
               "ABORTED")
COUNT_MAX = 0xFFFF


def event_bit(name):
    return 1 << EVENT_NAMES.index(name)


@dataclass
class EventCounters:
    counts: dict = field(default_factory=lambda: {name: 0 for name in EVENT_NAMES[:7]})
    events: int = 0

    def count(self, name):
        before = self.counts[name]
        if name == "DONE":
            self.counts[name] = (before + 1) & COUNT_MAX
        else:
            self.counts[name] = min(before + 1, COUNT_MAX)
        if self.counts[name] != before:
            self.events |= event_bit(name)

    def clear(self, mask):
        self.events &= ~mask

    def engine_reset(self, busy):
        self.counts = {name: 0 for name in self.counts}
        if busy:
            self.events |= event_bit("ABORTED")
