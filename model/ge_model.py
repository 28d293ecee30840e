"""Transaction-level reference model of the Creedite-GE cluster and tile.

Events go in, and final vertex records, outgoing events and counters come out.
The model works through the updates with a worklist, which is exact for MIN
mode (the result is a fixpoint) and for ADD mode under the disjointness rule.
Counts that depend on event order in the hardware are reported as unchecked.
"""

from collections import Counter, deque
from dataclasses import dataclass

VALUE_MAX = (1 << 30) - 1
INDEX_COUNT = 2048
TILES = 8
LANES = 2
EDGES_PER_BEAT = 8
BEAT_BYTES = 32
BURST_BEATS = 4
PAGE_BYTES = 4096
DEGREE_MAX = 1023
BEAT_INDEX_MAX = (1 << 22) - 1
WEIGHT_MAX = (1 << 14) - 1
ADDR_MAX = (1 << 40) - 1

MODE_MIN = 0
MODE_ADD = 1

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

COUNTER_NAMES = (
    "evt_accepted",
    "evt_delivered",
    "link_sent",
    "link_received",
    "link_dropped",
    "axi_errors",
    "lane_events",
    "edge_beats",
)


class CaseError(ValueError):
    """A case that the hardware gives no defined result for."""


# vertex id and word formats

def vertex_id(cluster, tile, index):
    return (cluster << 14) | (tile << 11) | index


def split_vertex(vid):
    return (vid >> 14) & 0xF, (vid >> 11) & 0x7, vid & 0x7FF


def event_word(vid, value):
    return (vid << 30) | value


def split_event(word):
    return (word >> 30) & 0x3FFFF, word & VALUE_MAX


def link_word(slice_number, vid, value):
    return (slice_number << 56) | event_word(vid, value)


def edge_word(dst, weight):
    return (weight << 18) | dst


def saturate(value):
    return min(value, VALUE_MAX)


# index hash, as the interface specification gives it

def index_hash(x):
    high = (x >> 8) & 0x7
    middle = ((x >> 2) & 0x3F) ^ high
    low = (x ^ (x >> 2) ^ (x >> 4) ^ (x >> 6) ^ (x >> 8) ^ ((x >> 10) & 1)) & 0x3
    return (high << 8) | (middle << 2) | low


def index_unhash(h):
    high = (h >> 8) & 0x7
    middle = ((h >> 2) & 0x3F) ^ high
    upper = (high << 8) | (middle << 2)
    low = (h ^ (upper >> 2) ^ (upper >> 4) ^ (upper >> 6) ^ (upper >> 8) ^ ((upper >> 10) & 1)) & 0x3
    return upper | low


def bin_of(index):
    return index_hash(index) & 0xFF


def record_bank_of(index):
    return index_hash(index) & 0x3


def bin_members(bin_number):
    """The eight indices that share one bin, in increasing order."""
    return sorted(index_unhash((upper << 8) | bin_number) for upper in range(8))


@dataclass
class Record:
    value: int = 0
    pending: int = 0
    beat: int = 0
    degree: int = 0

    def pack(self):
        return (self.value << 34) | (self.pending << 33) | (self.beat << 10) | self.degree

    @staticmethod
    def unpack(word):
        return Record((word >> 34) & VALUE_MAX, (word >> 33) & 1, (word >> 10) & BEAT_INDEX_MAX, word & 0x3FF)

    def check(self):
        if not 0 <= self.value <= VALUE_MAX:
            raise CaseError(f"record value {self.value} out of range")
        if self.pending not in (0, 1):
            raise CaseError("pending must be 0 or 1")
        if not 0 <= self.degree <= DEGREE_MAX:
            raise CaseError(f"degree {self.degree} out of range")
        if not 0 <= self.beat <= BEAT_INDEX_MAX:
            raise CaseError(f"edge list beat {self.beat} out of range")


# edge lists in memory

def list_beats(degree):
    return (degree + EDGES_PER_BEAT - 1) // EDGES_PER_BEAT


def bursts(edge_base, beat, degree):
    """Bursts of one edge list: at most four beats, never across 4 KB."""
    if edge_base % BEAT_BYTES:
        raise CaseError("edge base must be 32-byte aligned")
    result = []
    address = edge_base + BEAT_BYTES * beat
    remaining = list_beats(degree)
    while remaining:
        to_page = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
        length = min(BURST_BEATS, remaining, to_page)
        result.append((address, length))
        address += BEAT_BYTES * length
        remaining -= length
    if address - BEAT_BYTES > ADDR_MAX:
        raise CaseError("edge list runs past the 40-bit address space")
    return result


class EdgeMemory:
    """Edge list beats by beat index relative to the edge base."""

    def __init__(self):
        self.beats = {}
        self.errors = {}

    def put_list(self, beat, edges):
        for position, (dst, weight) in enumerate(edges):
            if not 0 <= weight <= WEIGHT_MAX:
                raise CaseError(f"weight {weight} out of range")
            if not 0 <= dst < (1 << 18):
                raise CaseError(f"destination {dst:#x} out of range")
            words = self.beats.setdefault(beat + position // EDGES_PER_BEAT, [0] * EDGES_PER_BEAT)
            words[position % EDGES_PER_BEAT] = edge_word(dst, weight)

    def set_error(self, beat, response=RESP_SLVERR):
        if response not in (RESP_SLVERR, RESP_DECERR):
            raise CaseError("an error beat needs SLVERR or DECERR")
        self.errors[beat] = response

    def beat_word(self, beat):
        words = self.beats.get(beat, [0] * EDGES_PER_BEAT)
        return sum(word << (32 * k) for k, word in enumerate(words))

    def edges(self, beat, degree):
        """Edges of a list as (dst, weight, beat), error beats included."""
        for i in range(degree):
            word = self.beats.get(beat + i // EDGES_PER_BEAT, [0] * EDGES_PER_BEAT)[i % EDGES_PER_BEAT]
            yield word & 0x3FFFF, word >> 18, beat + i // EDGES_PER_BEAT


class Model:
    """One cluster, or one tile of it when `tile` is given.

    In tile form, events whose cluster and tile fields name this tile come back
    into it (the testbench plays the crossbar), and all others leave as remote
    events. In cluster form, events for another cluster leave on the link.
    """

    def __init__(self, mode, cluster=0, slice_number=0, edge_base=0, tile=None, memory=None):
        if mode not in (MODE_MIN, MODE_ADD):
            raise CaseError("mode must be MIN (0) or ADD (1)")
        if not 0 <= cluster < 16 or not 0 <= slice_number < 256:
            raise CaseError("cluster or slice out of range")
        if edge_base % BEAT_BYTES or not 0 <= edge_base <= ADDR_MAX:
            raise CaseError("edge base must be a 32-byte aligned 40-bit address")
        self.mode = mode
        self.cluster = cluster
        self.slice = slice_number
        self.edge_base = edge_base
        self.tile = tile
        self.memory = memory if memory is not None else EdgeMemory()
        self.records = {}
        self.written = set()
        self.injected = []
        self.link_words = []
        self.remote = []
        self.counters = Counter({name: 0 for name in COUNTER_NAMES})
        self.received = Counter()
        self.propagations = Counter()
        self.order_free = True

    # inputs

    def write_record(self, tile, index, record):
        record.check()
        self._check_place(tile, index)
        self.records[(tile, index)] = record
        self.written.add((tile, index))

    def record(self, tile, index):
        return self.records.get((tile, index), Record())

    def inject(self, vid, value):
        """An event straight into the tile's input (tile form only)."""
        if self.tile is None:
            raise CaseError("a cluster takes events only from the link")
        if not 0 <= value <= VALUE_MAX:
            raise CaseError(f"event value {value} out of range")
        self.injected.append((vid, value))

    def link_in(self, word):
        if self.tile is not None:
            raise CaseError("a tile has no link")
        self.link_words.append(word)

    def _check_place(self, tile, index):
        if not 0 <= index < INDEX_COUNT or not 0 <= tile < TILES:
            raise CaseError(f"vertex place {tile}/{index} out of range")
        if self.tile is not None and tile != self.tile:
            raise CaseError(f"tile {tile} is not the modelled tile {self.tile}")

    # routing

    def _local(self, vid):
        cluster, tile, index = split_vertex(vid)
        if cluster != self.cluster:
            return None
        if self.tile is not None and tile != self.tile:
            return None
        return tile, index

    def _route(self, vid, value, work):
        self.counters["lane_events"] += 1
        place = self._local(vid)
        if self.tile is None:
            self.counters["evt_accepted"] += 1
            self.counters["evt_delivered"] += 1
        if place is None:
            if self.tile is None:
                self.counters["link_sent"] += 1
                self.remote.append(link_word(self.slice, vid, value))
            else:
                self.remote.append(event_word(vid, value))
            return
        work.append((place, value))

    # updates

    def _propagate(self, place, work):
        record = self.record(*place)
        self.propagations[place] += 1
        for address, length in bursts(self.edge_base, record.beat, record.degree):
            first = (address - self.edge_base) // BEAT_BYTES
            for beat in range(first, first + length):
                self.counters["edge_beats"] += 1
                if beat in self.memory.errors:
                    self.counters["axi_errors"] += 1
        for dst, weight, beat in self.memory.edges(record.beat, record.degree):
            if beat in self.memory.errors:
                continue
            if self.mode == MODE_MIN:
                value = saturate(record.value + weight)
            else:
                value = (record.value * weight) >> 14
            self._route(dst, value, work)

    def _apply(self, place, value, work):
        self.received[place] += 1
        record = self.record(*place)
        if self.mode == MODE_MIN:
            if value < record.value:
                record.value = value
                self.records[place] = record
                self._propagate(place, work)
        else:
            record.value = saturate(record.value + value)
            self.records[place] = record

    def _check_disjoint(self, sources):
        """ADD mode: pending sources and every destination must be disjoint."""
        destinations = set()
        for vid, _ in self.injected:
            destinations.add(self._injected_place(vid))
        for word in self.link_words:
            if (word >> 56) == self.slice:
                destinations.add(self._link_place(word))
        for place in sources:
            record = self.record(*place)
            for dst, _, _ in self.memory.edges(record.beat, record.degree):
                local = self._local(dst)
                if local is not None:
                    destinations.add(local)
        clash = sorted(destinations & set(sources))
        if clash:
            tile, index = clash[0]
            raise CaseError(f"ADD mode: vertex {tile}/{index} is both a pending source and a destination")

    def _injected_place(self, vid):
        _, _, index = split_vertex(vid)
        return self.tile, index

    def _link_place(self, word):
        _, tile, index = split_vertex((word >> 30) & 0x3FFFF)
        return tile, index

    def run(self):
        """Work every event through to the final records, counts and outputs."""
        sources = sorted(place for place, record in self.records.items() if record.pending)
        if self.mode == MODE_ADD:
            self._check_disjoint(sources)
        work = deque()
        for vid, value in self.injected:
            place = self._injected_place(vid)
            work.append((place, value))
        for word in self.link_words:
            if (word >> 56) != self.slice:
                self.counters["link_dropped"] += 1
                continue
            self.counters["link_received"] += 1
            self.counters["evt_accepted"] += 1
            self.counters["evt_delivered"] += 1
            place = self._link_place(word)
            work.append((place, word & VALUE_MAX))

        # Pending records go first, as the sweep may send them before any
        # event lands. In MIN mode the order matters only for the counts.
        for place in sources:
            record = self.record(*place)
            record.pending = 0
            self.records[place] = record
            self._propagate(place, work)
        while work:
            place, value = work.popleft()
            self._apply(place, value, work)

        if self.mode == MODE_MIN:
            self.order_free = self._min_counts_fixed(sources)
        return self

    def _min_counts_fixed(self, sources):
        """MIN-mode counts are fixed when no vertex with edges can be lowered twice.

        That holds when every vertex with edges gets at most one event and is
        not also a pending source. Otherwise the hardware may merge two events
        or apply them one by one, and send the list once or twice.
        """
        for place, count in self.received.items():
            if self.record(*place).degree == 0:
                continue
            if count > 1 or place in sources:
                return False
        return True

    # results

    def expected_counters(self):
        """Counter values, or None where the hardware's event order decides."""
        fixed = self.order_free
        result = {}
        for name in COUNTER_NAMES:
            order_dependent = name in ("evt_accepted", "evt_delivered", "link_sent", "axi_errors", "lane_events", "edge_beats")
            result[name] = self.counters[name] if fixed or not order_dependent else None
        return result

    def remote_summary(self):
        """Outgoing events: an exact multiset, or the least value per destination."""
        if self.order_free:
            return "exact", Counter(self.remote)
        least = {}
        for word in self.remote:
            key = word & ~VALUE_MAX
            least[key] = min(least.get(key, VALUE_MAX), word & VALUE_MAX)
        return "least", least
