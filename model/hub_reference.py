# ==========================================================================
# hub_reference.py : packet-level reference model of the hub
# ==========================================================================

from collections import deque
from dataclasses import dataclass, replace

# --------------------------------------------------------------------------
# Link format
# --------------------------------------------------------------------------
TYPE_LMP = 0x00
TYPE_TP = 0x04
TYPE_DP = 0x08
TYPE_ITP = 0x0C

CONTROL = 0
ISOCHRONOUS = 1
BULK = 2
INTERRUPT = 3

MAX_PAYLOAD_BYTES = 1024
MAX_PAYLOAD_WORDS = 128
RING_WORDS = 256
CREDITS_PER_CLASS = 4
HEADER_ENTRIES = 4
MAILBOX_BYTES = 64

# Early free report and link command timeouts, in words and CLK_D2 cycles
EARLY_FREE_LEFT = 22
EARLY_FREE_READ = 40
ACKNOWLEDGE_TIMEOUT = 1500
CREDIT_TIMEOUT = 2500

# --------------------------------------------------------------------------
# Destinations and sources
# --------------------------------------------------------------------------
DESTINATION_HUB = 0
DESTINATION_INVALID = 8
DESTINATION_ITP = 15

DOWNSTREAM_PORTS = range(1, 8)
MAILBOX = 8

# Queue and ring names
HEADER = "header"
PERIODIC = "periodic"
ASYNC = "async"

ERROR_LIMIT = 0xFF
DISCARD_LIMIT = 0xFFFF
WEIGHT_LIMIT = 0xFFFF


class RingOverrun(AssertionError):
    pass


class QueueOverrun(AssertionError):
    pass


# --------------------------------------------------------------------------
# Check codes
# --------------------------------------------------------------------------
def _shift_register(width, polynomial, bits):
    mask = (1 << width) - 1
    state = mask
    for bit in bits:
        feedback = bit ^ (state >> (width - 1))
        state = (state << 1) & mask
        if feedback:
            state ^= polynomial
    return ~state & mask


def _quad_bits(quads):
    for quad in quads:
        for i in range(32):
            yield (quad >> i) & 1


def crc5(command):
    """CRC-5 field of an 11-bit link command or of LCW bits 26:16."""
    return _shift_register(5, 0x05, ((command >> i) & 1 for i in range(11)))


def crc16(dw0, dw1, dw2):
    """CRC-16 field of a header's DW0, DW1 and DW2."""
    return _shift_register(16, 0x100B, _quad_bits((dw0, dw1, dw2)))


def crc32(payload):
    """CRC-32 field of a payload, padding to a whole quad included."""
    return _shift_register(32, 0x04C11DB7, _quad_bits(payload_quads(payload)))


def payload_quads(payload):
    padded = bytes(payload) + bytes(-len(payload) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def payload_words(length):
    return (length + 7) // 8


def link_quads(length=None, gen2=True):
    """Quads of a header packet (length None) or of a data packet on the link."""
    if length is None:
        return 5
    header = 6 if gen2 else 5
    return header + 1 + (length + 3) // 4 + 2


# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------
@dataclass
class Packet:
    dw0: int
    dw1: int
    dw2: int = 0
    payload: bytes = b""
    good: bool = True

    @property
    def type(self):
        return self.dw0 & 0x1F

    @property
    def route(self):
        return (self.dw0 >> 5) & 0xFFFFF

    @property
    def weight(self):
        return (self.dw0 >> 5) & 0xFFFF

    @property
    def transfer(self):
        return (self.dw1 >> 5) & 0x3

    @property
    def length(self):
        return (self.dw1 >> 16) & 0xFFFF

    @property
    def header_only(self):
        return self.type in (TYPE_TP, TYPE_ITP, TYPE_LMP)

    @property
    def periodic(self):
        return self.transfer in (ISOCHRONOUS, INTERRUPT)

    def with_weight(self, weight):
        dw0 = (self.dw0 & ~(0xFFFF << 5)) | ((weight & 0xFFFF) << 5)
        return replace(self, dw0=dw0)


def make_packet(kind=TYPE_DP, route=0, address=0, endpoint=0, direction=0,
                transfer=BULK, payload=b"", dw2=0, good=True):
    """Build a packet from its fields (interface section 5.2)."""
    if kind != TYPE_DP:
        payload = b""
    if len(payload) > MAX_PAYLOAD_BYTES:
        raise ValueError("payload over 1,024 bytes")
    dw0 = (kind & 0x1F) | ((route & 0xFFFFF) << 5) | ((address & 0x7F) << 25)
    dw1 = (endpoint & 0xF) | ((direction & 1) << 4) | ((transfer & 3) << 5)
    dw1 |= len(payload) << 16
    return Packet(dw0=dw0, dw1=dw1, dw2=dw2, payload=bytes(payload), good=good)


@dataclass
class Departure:
    source: int
    queue: str
    packet: Packet
    destinations: list
    dropped: bool = False


@dataclass
class Descriptor:
    packet: Packet
    weight: int
    destination: int
    ring: str
    words: int


# --------------------------------------------------------------------------
# Buffer ring of one slice
# --------------------------------------------------------------------------
class Ring:

    def __init__(self):
        self.words = [0] * RING_WORDS
        self.clear()

    def clear(self):
        self.write_pointer = 0
        self.read_pointer = 0
        self.used = 0

    def write(self, payload):
        quads = payload_quads(payload)
        count = payload_words(len(payload))
        if self.used + count > RING_WORDS:
            raise RingOverrun("ring overrun")
        for i in range(count):
            low = quads[2 * i]
            high = quads[2 * i + 1] if 2 * i + 1 < len(quads) else 0
            self.words[(self.write_pointer + i) % RING_WORDS] = low | (high << 32)
        self.write_pointer = (self.write_pointer + count) % RING_WORDS
        self.used += count

    def read(self, length):
        count = payload_words(length)
        data = bytearray()
        for i in range(count):
            data += self.words[(self.read_pointer + i) % RING_WORDS].to_bytes(8, "little")
        self.read_pointer = (self.read_pointer + count) % RING_WORDS
        self.used -= count
        return bytes(data[:length])


# --------------------------------------------------------------------------
# One port: partition state and its slice
# --------------------------------------------------------------------------
class Port:

    def __init__(self, number, descriptors):
        self.number = number
        self.descriptors = descriptors
        self.link_up = True
        self.gen2 = True
        self.in_reset = False
        self.rings = {ASYNC: Ring(), PERIODIC: Ring()}
        self.clear_link()
        self.clear_state()

    def clear_link(self):
        self.outstanding = {1: 0, 2: 0}
        self.letters = {1: 0, 2: 0}

    def clear_state(self):
        self.queues = {HEADER: deque(), PERIODIC: deque(), ASYNC: deque()}
        self.reserved = {ASYNC: 0, PERIODIC: 0}
        for ring in self.rings.values():
            ring.clear()
        self.header_errors = 0
        self.payload_errors = 0

    def size(self, queue):
        return HEADER_ENTRIES if queue == HEADER else self.descriptors

    def classes(self):
        return (1, 2) if self.gen2 else (1,)

    def class_of(self, packet):
        if self.gen2 and packet.type == TYPE_DP and not packet.periodic:
            return 2
        return 1

    def fed_by(self, credit_class):
        if not self.gen2:
            return (HEADER, PERIODIC, ASYNC), (PERIODIC, ASYNC)
        if credit_class == 2:
            return (ASYNC,), (ASYNC,)
        return (HEADER, PERIODIC), (PERIODIC,)

    def may_credit(self, credit_class):
        wanted = self.outstanding[credit_class] + 1
        if wanted > CREDITS_PER_CLASS:
            return False
        queues, rings = self.fed_by(credit_class)
        for queue in queues:
            if len(self.queues[queue]) + wanted > self.size(queue):
                return False
        for ring in rings:
            if RING_WORDS - self.reserved[ring] < MAX_PAYLOAD_WORDS * wanted:
                return False
        return True

    def head_weight(self):
        for queue in (ASYNC, PERIODIC):
            if self.queues[queue]:
                return self.queues[queue][0].weight
        return 0

    def count_error(self, name):
        setattr(self, name, min(getattr(self, name) + 1, ERROR_LIMIT))


# --------------------------------------------------------------------------
# The hub
# --------------------------------------------------------------------------
class Hub:

    def __init__(self, descriptors=8, hub_depth=0):
        if not 4 <= descriptors <= 12:
            raise ValueError("descriptors must be 4 to 12")
        if not 0 <= hub_depth <= 4:
            raise ValueError("hub depth must be 0 to 4")
        self.hub_depth = hub_depth
        self.ports = [Port(number, descriptors) for number in range(8)]
        self.router_discards = 0
        self.merge_discards = 0
        self.mailbox = None
        self.response = None
        self.last_header = 0
        self.last_periodic = 0
        self.last_async = 0
        self.service = {port: 0 for port in DOWNSTREAM_PORTS}
        self.early_free_off = False

    # Link and reset control
    def set_link(self, port, up, gen2=True):
        """Set a port's link state as its PCS reports it."""
        state = self.ports[port]
        if not up or gen2 != state.gen2:
            state.clear_link()
        state.link_up = up
        state.gen2 = gen2

    def set_port_reset(self, port, asserted):
        """Hold a port's partition and slice in reset, or release both."""
        state = self.ports[port]
        state.in_reset = asserted
        if asserted:
            state.clear_link()
            state.clear_state()

    def active(self, port):
        state = self.ports[port]
        return state.link_up and not state.in_reset

    # Credits
    def advertise(self, port):
        """Advertise every credit that the rule allows, as (class, letter) pairs."""
        state = self.ports[port]
        sent = []
        if not self.active(port):
            return sent
        for credit_class in state.classes():
            while state.may_credit(credit_class):
                state.outstanding[credit_class] += 1
                sent.append((credit_class, "ABCD"[state.letters[credit_class]]))
                state.letters[credit_class] = (state.letters[credit_class] + 1) % 4
        return sent

    def outstanding(self, port, credit_class):
        return self.ports[port].outstanding[credit_class]

    # Receive
    def route(self, dw0):
        """Destination code of the hub's nibble of the route string."""
        shift = 5 + 4 * self.hub_depth
        nibble = (dw0 >> shift) & 0xF
        return nibble if nibble <= 7 else DESTINATION_INVALID

    def receive(self, port, packet):
        """Take one whole packet from a port's link partner and return the outcome."""
        state = self.ports[port]
        if not self.active(port):
            return "ignored"

        # Credit of the class
        credit_class = state.class_of(packet)
        if state.outstanding[credit_class] == 0:
            state.count_error("header_errors")
            return "no credit"
        state.outstanding[credit_class] -= 1

        if packet.type == TYPE_LMP:
            return "dropped"
        if packet.type == TYPE_DP and not packet.good:
            state.count_error("payload_errors")
            return "dropped"

        # Tagging
        weight = 0
        destination = 0
        if port == 0 and packet.type == TYPE_ITP:
            destination = DESTINATION_ITP
        elif port == 0:
            destination = self.route(packet.dw0)
        elif packet.type == TYPE_DP:
            weight = packet.weight or (8 if state.gen2 else 4)

        # Queue and ring
        if packet.header_only:
            queue = HEADER
            ring = None
        else:
            queue = PERIODIC if packet.periodic else ASYNC
            ring = queue
        if len(state.queues[queue]) >= state.size(queue):
            raise QueueOverrun("%s queue of port %d overrun" % (queue, port))
        words = 0
        if ring is not None:
            words = payload_words(packet.length)
            state.rings[ring].write(packet.payload)
            state.reserved[ring] += words
        state.queues[queue].append(Descriptor(packet, weight, destination, ring, words))
        return "queued"

    # Buffer read
    def _pop(self, port, queue):
        state = self.ports[port]
        entry = state.queues[queue].popleft()
        packet = entry.packet
        if entry.ring is not None:
            payload = state.rings[entry.ring].read(packet.length)
            state.reserved[entry.ring] -= entry.words
            packet = replace(packet, payload=payload)
        return entry, packet

    # Upstream merge
    @staticmethod
    def _next_after(last, waiting, order):
        start = order.index(last) + 1 if last in order else 0
        for i in range(len(order)):
            candidate = order[(start + i) % len(order)]
            if candidate in waiting:
                return candidate
        return None

    def _weight_sum(self):
        total = 0
        for port in DOWNSTREAM_PORTS:
            total += self.ports[port].head_weight()
        return min(total, WEIGHT_LIMIT)

    def _choose_async(self):
        waiting = [p for p in DOWNSTREAM_PORTS if self.ports[p].queues[ASYNC]]
        if not waiting:
            return None
        weight = {p: self.ports[p].queues[ASYNC][0].weight for p in waiting}
        below = [p for p in waiting if self.service[p] < weight[p]]
        if not below:
            for port in self.service:
                self.service[port] = 0
            below = waiting
        chosen = self._next_after(self.last_async, below, list(DOWNSTREAM_PORTS))
        self.service[chosen] += 1
        self.last_async = chosen
        return chosen

    def next_upstream(self):
        """Send the merge's next packet on port 0, or discard it while port 0 is down."""
        weight_sum = self._weight_sum()

        # Header-only packets and the mailbox response
        waiting = [p for p in DOWNSTREAM_PORTS if self.ports[p].queues[HEADER]]
        if self.response is not None:
            waiting.append(MAILBOX)
        if waiting:
            source = self._next_after(self.last_header, waiting, list(DOWNSTREAM_PORTS) + [MAILBOX])
            self.last_header = source
            if source == MAILBOX:
                packet = self.response
                self.response = None
            else:
                packet = self._pop(source, HEADER)[1]
            queue = HEADER
        else:
            # Periodic round robin, then async weighted sum
            waiting = [p for p in DOWNSTREAM_PORTS if self.ports[p].queues[PERIODIC]]
            if waiting:
                source = self._next_after(self.last_periodic, waiting, list(DOWNSTREAM_PORTS))
                self.last_periodic = source
                queue = PERIODIC
            else:
                source = self._choose_async()
                queue = ASYNC
            if source is None:
                return None
            packet = self._pop(source, queue)[1]

        if packet.type == TYPE_DP:
            packet = packet.with_weight(weight_sum)
        if not self.active(0):
            self.merge_discards = min(self.merge_discards + 1, DISCARD_LIMIT)
            return Departure(source, queue, packet, [], dropped=True)
        return Departure(source, queue, packet, [0])

    # Downstream router
    def next_downstream(self):
        """Route the next packet of port 0's queues, or discard it."""
        state = self.ports[0]
        for queue in (HEADER, PERIODIC, ASYNC):
            if state.queues[queue]:
                break
        else:
            return None
        entry, packet = self._pop(0, queue)

        if entry.destination == DESTINATION_ITP:
            destinations = [p for p in DOWNSTREAM_PORTS if self.active(p)]
        elif entry.destination == DESTINATION_HUB:
            fits = packet.length <= MAILBOX_BYTES and self.mailbox is None
            destinations = [DESTINATION_HUB] if fits else []
            if fits:
                self.mailbox = packet
        elif entry.destination in DOWNSTREAM_PORTS and self.active(entry.destination):
            destinations = [entry.destination]
        else:
            destinations = []

        if not destinations:
            self.router_discards = min(self.router_discards + 1, DISCARD_LIMIT)
            return Departure(0, queue, packet, [], dropped=True)
        return Departure(0, queue, packet, destinations)

    # Early free report
    def early_free_point(self, departure):
        """Words read when the top reports the departure's ring words, or None
        when it reports them after the last read. CTRL bit 9 is taken as
        unchanged from the start of the read to the report."""
        words = payload_words(departure.packet.length) if departure.packet.type == TYPE_DP else 0
        if departure.dropped or self.early_free_off or words < EARLY_FREE_LEFT + EARLY_FREE_READ:
            return None
        ports = [0] if departure.source != 0 else departure.destinations
        for port in ports:
            if port == DESTINATION_HUB and departure.source == 0:
                return None
            if not self.active(port) or not self.ports[port].gen2:
                return None
        return words - EARLY_FREE_LEFT

    # Mailbox
    def mailbox_pop(self):
        """Empty the mailbox and return the packet it held."""
        packet = self.mailbox
        self.mailbox = None
        return packet

    def mailbox_send(self, packet):
        """Queue the controller's response as the merge's eighth source."""
        if self.response is not None:
            raise ValueError("a response is still pending")
        if packet.length > MAILBOX_BYTES:
            raise ValueError("response over 64 bytes")
        self.response = packet

    # Registers
    def discards_register(self):
        return self.router_discards | (self.merge_discards << 16)

    def clear_discards(self):
        self.router_discards = 0
        self.merge_discards = 0


# --------------------------------------------------------------------------
# Link command timeouts of one transmitter
# --------------------------------------------------------------------------
class LinkTimers:
    """Acknowledge and credit timers of each class, advanced in CLK_D2 cycles.

    A recovery request, once raised, stays until the link goes down."""

    def __init__(self, gen2=True):
        self.classes = (1, 2) if gen2 else (1,)
        self.link_down()

    def link_down(self):
        self.held = {c: 0 for c in self.classes}
        self.waiting = {c: False for c in self.classes}
        self.acknowledge = {c: 0 for c in self.classes}
        self.credit = {c: 0 for c in self.classes}
        self.recovery = False

    def header_started(self, credit_class):
        self.held[credit_class] += 1

    def retired(self, counts):
        """An LGOOD retired headers, given as {class: count}."""
        for credit_class, count in counts.items():
            self.held[credit_class] -= count
        for credit_class in self.classes:
            self.acknowledge[credit_class] = 0

    def lbad(self):
        """An LBAD restarts no timer, so a retry that keeps drawing LBAD ends
        in a recovery request."""

    def lcrd(self, credit_class):
        self.credit[credit_class] = 0

    def wait_for_credit(self, credit_class, waiting):
        self.waiting[credit_class] = waiting
        if not waiting:
            self.credit[credit_class] = 0

    def run(self, cycles):
        """Advance by the given cycles and return whether recovery is requested."""
        for _ in range(cycles):
            if self.recovery:
                break
            for credit_class in self.classes:
                if self.held[credit_class]:
                    self.acknowledge[credit_class] += 1
                if self.waiting[credit_class]:
                    self.credit[credit_class] += 1
                if (self.acknowledge[credit_class] >= ACKNOWLEDGE_TIMEOUT
                        or self.credit[credit_class] >= CREDIT_TIMEOUT):
                    self.recovery = True
        return self.recovery

