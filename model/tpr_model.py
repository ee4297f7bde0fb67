from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil

CLUSTERS = 8
INIT_CREDIT = 32
QUEUE_WORDS = 64
ORDER_DEPTH = 2048
SLOTS = 512
LOAD_BITS = 22
LOAD_MAX = (1 << LOAD_BITS) - 1
SUB_LANES = 4
MAX_SPLIT_LEVEL = 6
UV_UNITS = 64

TRIANGLE = 0
QUAD = 1
ISOLINE = 2
RESERVED_DOMAIN = 3

INTEGER = 0
POW2 = 1
FRACTIONAL_ODD = 2
FRACTIONAL_EVEN = 3

OUTER_USED = {TRIANGLE: (0, 1, 2), QUAD: (0, 1, 2, 3), ISOLINE: (0, 1)}
INNER_USED = {TRIANGLE: (4,), QUAD: (4, 5), ISOLINE: ()}

BEAT_DESCRIPTOR = 0b01
BEAT_CONSTANTS = 0b10


# fp16 decode

@dataclass(frozen=True)
class Half:
    sign: int
    kind: str
    magnitude: Fraction | None

    @property
    def is_nan(self):
        return self.kind == "nan"

    @property
    def is_zero(self):
        return self.kind == "zero"

    @property
    def is_negative(self):
        return self.sign == 1 and self.kind not in ("nan", "zero")


def decode_half(bits):
    if not 0 <= bits <= 0xFFFF:
        raise ValueError(f"not a 16-bit value: {bits:#x}")
    sign = bits >> 15
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0x1F:
        return Half(sign, "nan" if mantissa else "infinity", None)
    if exponent == 0:
        if mantissa == 0:
            return Half(sign, "zero", Fraction(0))
        return Half(sign, "subnormal", Fraction(mantissa, 1 << 24))
    return Half(sign, "normal", Fraction(1024 + mantissa) * Fraction(2) ** (exponent - 25))


def encode_half(value):
    """FP16 bits of a non-negative value that FP16 holds exactly."""
    value = Fraction(value)
    if value < 0:
        raise ValueError(f"negative value {value}")
    if value < Fraction(1, 1 << 14):
        mantissa = value * (1 << 24)
        exponent_field = 0
    else:
        exponent = 15
        while Fraction(2) ** exponent > value:
            exponent -= 1
        mantissa = (value / Fraction(2) ** exponent - 1) * 1024
        exponent_field = exponent + 15
        if exponent_field >= 0x1F:
            raise ValueError(f"{value} is beyond FP16")
    if mantissa.denominator != 1:
        raise ValueError(f"{value} is not exact in FP16")
    return exponent_field << 10 | int(mantissa)


# factor processing

def is_culled(domain, factors):
    if domain == RESERVED_DOMAIN:
        return True
    for f in OUTER_USED[domain]:
        half = decode_half(factors[f])
        if half.is_zero or half.is_negative or half.is_nan:
            return True
    return False


def limit_factor(half):
    if half.is_nan or half.is_zero or half.is_negative:
        return Fraction(1)
    if half.kind == "infinity" or half.magnitude > 64:
        return Fraction(64)
    if half.magnitude < 1:
        return Fraction(1)
    return half.magnitude


def round_factor(value, partition):
    if partition == INTEGER:
        return ceil(value)
    if partition == POW2:
        result = 1
        while result < value:
            result *= 2
        return result
    if partition == FRACTIONAL_ODD:
        result = ceil(min(value, Fraction(63)))
        return result if result % 2 else result + 1
    if partition == FRACTIONAL_EVEN:
        result = ceil(value)
        return result + 1 if result % 2 else result
    raise ValueError(f"partitioning mode {partition}")


def process_factors(domain, partition, factors):
    """Six processed factors of a patch that is not culled; unused ones are 1."""
    processed = [1] * 6
    for f in OUTER_USED[domain] + INNER_USED[domain]:
        processed[f] = round_factor(limit_factor(decode_half(factors[f])), partition)
    return processed


def weight(domain, partition):
    fractional = partition in (FRACTIONAL_ODD, FRACTIONAL_EVEN)
    if domain == TRIANGLE:
        return 7 if fractional else 6
    return 9 if fractional else 8


def product_terms(domain, processed):
    o0, o1, o2, o3, i0, i1 = processed
    if domain == TRIANGLE:
        return i0, i0, o0 + o1 + o2
    if domain == QUAD:
        return i0, i1, o0 + o1 + o2 + o3
    if domain == ISOLINE:
        return o0, o1, o0
    raise ValueError(f"domain {domain}")


def patch_cost(domain, partition, processed):
    a, b, c = product_terms(domain, processed)
    return (a * b + c) * weight(domain, partition) // 8 + 4


@dataclass(frozen=True)
class CostResult:
    culled: bool
    factors: tuple
    cost: int


def cost_lane(domain, partition, factors):
    """Culled flag, processed factors and cost; a culled patch gives zeros."""
    if is_culled(domain, factors):
        return CostResult(True, (0,) * 6, 0)
    processed = process_factors(domain, partition, factors)
    return CostResult(False, tuple(processed), patch_cost(domain, partition, processed))


# splitting

def split_level(cost, threshold):
    if cost <= threshold:
        return 0
    for level in range(1, MAX_SPLIT_LEVEL + 1):
        if cost >> level <= threshold:
            return level
    return MAX_SPLIT_LEVEL


def sub_range(level, index):
    """(u0, u1, v0, v1) of sub-patch index at split level, in 1/64 of the domain."""
    levels_u = (level + 1) // 2
    levels_v = level // 2
    step_u = UV_UNITS >> levels_u
    step_v = UV_UNITS >> levels_v
    u0 = (index % (1 << levels_u)) * step_u
    v0 = (index >> levels_u) * step_v
    return u0, u0 + step_u, v0, v0 + step_v


# patches, items and batches

@dataclass
class Patch:
    id: int
    domain: int
    partition: int
    factors: tuple
    constants: int = 0
    slot: int = 0
    culled: bool = False
    processed: tuple = (0,) * 6
    cost: int = 0

    @classmethod
    def from_intake(cls, id, domain, partition, factors, constants=0, slot=0):
        result = cost_lane(domain, partition, factors)
        return cls(id, domain, partition, tuple(factors), constants, slot,
                   result.culled, result.factors, result.cost)


@dataclass
class Item:
    patch: Patch
    index: int
    level: int
    cost: int
    reuse: bool

    @property
    def uv(self):
        return sub_range(self.level, self.index)

    @property
    def first_of_patch(self):
        return self.index == 0

    @property
    def last_of_patch(self):
        return self.index == (1 << self.level) - 1


@dataclass
class Batch:
    split: bool
    items: list

    @property
    def cost(self):
        return sum(item.cost for item in self.items)

    @property
    def beats(self):
        if self.split:
            return len(self.items) + 1
        return 2 * len(self.items)

    @property
    def words(self):
        if self.split:
            return 2 + ceil(len(self.items) / 4)
        return 2 * len(self.items)

    @property
    def first_of_patch(self):
        return self.items[0].first_of_patch

    @property
    def last_of_patch(self):
        return self.items[-1].last_of_patch

    @property
    def id(self):
        return self.items[0].patch.id

    def token(self, cluster):
        return make_token(self, cluster)

    def beat_list(self):
        return batch_beats(self)


def form_batches(patches, threshold, sub_lanes=SUB_LANES):
    """Batches of one intake transfer (lane 0 first), culled patches dropped."""
    batches = []
    pending = []
    for patch in patches:
        if patch.culled:
            continue
        level = split_level(patch.cost, threshold)
        if level == 0:
            pending.append(Item(patch, 0, 0, patch.cost, False))
            continue
        if pending:
            batches.append(Batch(False, pending))
            pending = []
        count = 1 << level
        for first in range(0, count, sub_lanes):
            items = [Item(patch, j, level, patch.cost >> level, j != first)
                     for j in range(first, min(count, first + sub_lanes))]
            batches.append(Batch(True, items))
    if pending:
        batches.append(Batch(False, pending))
    return batches


# beats and tokens

def descriptor_beat(item):
    u0, u1, v0, v1 = item.uv
    patch = item.patch
    beat = BEAT_DESCRIPTOR << 142
    beat |= int(item.reuse) << 141
    beat |= int(item.first_of_patch) << 139
    beat |= int(item.last_of_patch) << 138
    beat |= int(item.level > 0) << 137
    beat |= item.index << 131
    beat |= item.level << 128
    beat |= u0 << 121
    beat |= u1 << 114
    beat |= v0 << 107
    beat |= v1 << 100
    beat |= item.cost << 84
    beat |= patch.id << 68
    beat |= patch.domain << 66
    beat |= patch.partition << 64
    beat |= patch.slot << 55
    for f, value in enumerate(patch.processed):
        beat |= value << (7 * f)
    return beat


def constants_beat(patch, last):
    return (BEAT_CONSTANTS << 142) | (int(last) << 140) | patch.constants


def batch_beats(batch):
    descriptors = [descriptor_beat(item) for item in batch.items]
    if batch.split:
        return descriptors + [constants_beat(batch.items[0].patch, True)]
    constants = [constants_beat(item.patch, i == len(batch.items) - 1)
                 for i, item in enumerate(batch.items)]
    return descriptors + constants


def make_token(batch, cluster):
    token = int(batch.split) << 24
    token |= int(batch.last_of_patch) << 23
    token |= int(batch.first_of_patch) << 22
    token |= len(batch.items) << 19
    token |= cluster << 16
    token |= batch.id
    return token


def decode_token(token):
    return {
        "split": token >> 24 & 1,
        "last_of_patch": token >> 23 & 1,
        "first_of_patch": token >> 22 & 1,
        "items": token >> 19 & 7,
        "cluster": token >> 16 & 7,
        "id": token & 0xFFFF,
    }


# pick and accounting

class Arbiter:
    """The pick loop, one call of clock() per edge.

    Inputs given to clock() at edge t are registered at that edge: a credit or
    a word leaving its queue counts for the pick at t+2, and a completion is
    subtracted by the pick at t+2. A pick at t keeps its cluster's staging busy
    for the picks at t+1 to t+words-1.
    """

    def __init__(self, clusters=CLUSTERS, init_credit=INIT_CREDIT, queue_words=QUEUE_WORDS):
        self.clusters = clusters
        self.init_credit = init_credit
        self.queue_words = queue_words
        self.enable = (1 << clusters) - 1
        self.reset()

    def reset(self):
        n = self.clusters
        self.load = [0] * n
        self.credit = [self.init_credit] * n
        self.free_words = [self.queue_words] * n
        self.staging_busy = [0] * n
        self.error_load_underflow = [False] * n
        self.error_credit_overflow = [False] * n
        self._credit_pins = [0] * n
        self._words_left = [0] * n
        self._done_pins = [0] * n
        self._done_registered = [0] * n
        self.batch_count = 0

    def eligible(self, batch, order_room=True):
        if not order_room:
            return []
        return [k for k in range(self.clusters)
                if self.enable >> k & 1
                and self.credit[k] >= batch.beats
                and self.free_words[k] >= batch.words
                and self.staging_busy[k] == 0]

    def choose(self, batch, order_room=True):
        candidates = self.eligible(batch, order_room)
        if not candidates:
            return None
        return min(candidates, key=lambda k: (self.load[k] + batch.cost, k))

    def update(self, batch, chosen, credit_returned, done_cost, words_freed):
        """Loop state after one edge, with the returns already aligned to it."""
        for k in range(self.clusters):
            picked = chosen == k
            load = self.load[k] + (batch.cost if picked else 0) - done_cost[k]
            if load < 0:
                load = 0
                self.error_load_underflow[k] = True
            if load > LOAD_MAX:
                raise OverflowError(f"cluster {k} load {load} exceeds {LOAD_BITS} bits")
            self.load[k] = load

            credit = self.credit[k] - (batch.beats if picked else 0)
            if credit_returned[k]:
                if credit + 1 > self.init_credit:
                    self.error_credit_overflow[k] = True
                else:
                    credit += 1
            self.credit[k] = credit

            self.free_words[k] += words_freed[k] - (batch.words if picked else 0)
            if not 0 <= self.free_words[k] <= self.queue_words:
                raise OverflowError(f"cluster {k} free queue words {self.free_words[k]}")

            if picked:
                self.staging_busy[k] = batch.words - 1
            elif self.staging_busy[k]:
                self.staging_busy[k] -= 1
        if chosen is not None:
            self.batch_count += 1

    def clock(self, batch=None, credit_pins=None, done_pins=None, words_freed=None, order_room=True):
        """One edge: returns the cluster picked for batch, or None."""
        n = self.clusters
        credit_pins = credit_pins or [0] * n
        done_pins = done_pins or [0] * n
        words_freed = words_freed or [0] * n
        chosen = self.choose(batch, order_room) if batch is not None else None
        empty = Batch(False, [])
        self.update(batch if batch is not None else empty, chosen,
                    self._credit_pins, self._done_registered, self._words_left)
        self._words_left = list(words_freed)
        self._done_registered = list(self._done_pins)
        self._done_pins = list(done_pins)
        self._credit_pins = list(credit_pins)
        return chosen


class OrderRoom:
    """Token count of the order table and the registered order_room.

    The token of a pick at edge t is counted from t+1, and order_room is
    registered from the count, so two picks are not yet seen by it.
    """

    MARGIN = 2

    def __init__(self, depth=ORDER_DEPTH):
        self.depth = depth
        self.held = 0
        self.token_register = 0
        self.room = True

    def clock(self, picked, sent=0):
        """One edge: a pick's token in, sent tokens out (0 to 2); returns the room."""
        arriving = self.held + self.token_register
        self.room = arriving + self.MARGIN <= self.depth
        if sent > min(2, arriving):
            raise ValueError(f"{sent} tokens sent with {arriving} held")
        self.held = arriving - sent
        if self.held > self.depth:
            raise OverflowError(f"order table holds {self.held} tokens")
        self.token_register = int(picked)
        return self.room


# weighted balancing (tpr_wb)

WEIGHT_BITS = 4
WEIGHT_RESET = 0x11111111
RELOAD_HOLD = 2
OKAY = 0b00
SLVERR = 0b10


def weights_of(word, clusters=CLUSTERS):
    return [word >> (WEIGHT_BITS * k) & 0xF for k in range(clusters)]


def word_of(weights):
    return sum(w << (WEIGHT_BITS * k) for k, w in enumerate(weights))


def weight_write(old, data, strobe):
    """WEIGHT after an AXI4-Lite write and its response; a write that leaves every weight zero is refused."""
    merged = old
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            merged = merged & ~mask | data & mask
    if merged == 0:
        return old, SLVERR
    return merged, OKAY


class WeightedArbiter(Arbiter):
    """The pick loop of tpr_wb.

    Beside each unscaled load the loop keeps a scaled load, charged with the
    batch cost times the cluster's weight and decremented by completions scaled
    the same way. A weight write takes effect at the next edge and holds the
    pick for that edge and the one after. At each held edge every scaled load
    is reloaded as weight times unscaled load, after the completions of that
    edge, and the waiting batch and the registered completions are scaled again
    with the new weights.
    """

    def __init__(self, clusters=CLUSTERS, init_credit=INIT_CREDIT, queue_words=QUEUE_WORDS):
        self.weights = [1] * clusters
        self._weights_pending = None
        super().__init__(clusters, init_credit, queue_words)

    def reset(self):
        super().reset()
        self.scaled_load = [0] * self.clusters
        self.hold = 0
        self.error_scaled_underflow = [False] * self.clusters
        self._done_scaled = [0] * self.clusters
        self._batch = None
        self._batch_scaled = [0] * self.clusters

    @property
    def weight_word(self):
        return word_of(self.weights if self._weights_pending is None else self._weights_pending)

    def write(self, data, strobe=0xF):
        """AXI4-Lite write of WEIGHT, in force from the next edge; returns the response."""
        merged, response = weight_write(self.weight_word, data, strobe)
        if response == OKAY:
            self._weights_pending = weights_of(merged, self.clusters)
        return response

    def restore(self):
        """Both resets together: every weight back to 1, with the same reload as a write."""
        self._weights_pending = weights_of(WEIGHT_RESET, self.clusters)

    def eligible(self, batch, order_room=True):
        return [k for k in super().eligible(batch, order_room) if self.weights[k]]

    def scale(self, batch):
        return [w * batch.cost for w in self.weights]

    def choose(self, batch, order_room=True):
        if self.hold:
            return None
        if batch is not self._batch:
            self._batch = batch
            self._batch_scaled = self.scale(batch)
        candidates = self.eligible(batch, order_room)
        if not candidates:
            return None
        return min(candidates, key=lambda k: (self.scaled_load[k] + self._batch_scaled[k], k))

    def update(self, batch, chosen, credit_returned, done_cost, words_freed):
        held = self.hold > 0
        for k in range(self.clusters):
            scaled = self.scaled_load[k] + (self._batch_scaled[k] if chosen == k else 0) - self._done_scaled[k]
            if scaled < 0:
                scaled = 0
                self.error_scaled_underflow[k] = True
            self.scaled_load[k] = scaled
        super().update(batch, chosen, credit_returned, done_cost, words_freed)
        if held:
            self.scaled_load = [w * load for w, load in zip(self.weights, self.load)]
            if self._batch is not None:
                self._batch_scaled = self.scale(self._batch)
            self.hold -= 1
        for k in range(self.clusters):
            if self.scaled_load[k] > LOAD_MAX:
                raise OverflowError(f"cluster {k} scaled load {self.scaled_load[k]} exceeds {LOAD_BITS} bits")

    def clock(self, batch=None, credit_pins=None, done_pins=None, words_freed=None, order_room=True):
        if self._weights_pending is not None:
            self.weights = self._weights_pending
            self._weights_pending = None
            self.hold = RELOAD_HOLD
        if batch is None:
            self._batch = None
        done_pins = done_pins or [0] * self.clusters
        chosen = super().clock(batch, credit_pins, done_pins, words_freed, order_room)
        if chosen is not None:
            self._batch = None
        self._done_scaled = [w * cost for w, cost in zip(self.weights, self._done_registered)]
        return chosen
