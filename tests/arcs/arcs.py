#!/usr/bin/env python3
"""Arc-covering test of the exchange tracker control and the configuration decoder.

The method is that of N. A. Avdeev, P. N. Bibilo and V. I. Romanov, "Verification and circuit
implementation of parallel automata" (2020, DOI 10.31857/S0544126919060024), section 5, and of
chapter 4 (the BypassGraph program) of the master's thesis on covering tests built from the
state graphs of finite state machines.
"""

import argparse
import collections
import heapq
import os
import random
import sys

SEED = 1
STEPS = 2000000
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Core cycles per input on the bench, the weights of the cover. An idle line first waits
# IDLE_CYCLES for the tap to settle.
FRAME_CYCLES = 4
WRITE_CYCLES = 45
READ_CYCLES = 23
IDLE_CYCLES = 12

# A tracker write keeps clear of frames on both sides, so that earlier inserts reach the
# memory first and the testbench model has restarted the entry's age before the next lookup
WRITE_IDLE_BEFORE = 4
WRITE_IDLE_AFTER = 24

# AGE_PERIOD is 1 for about AGE_STEP_IDLE + 50 cycles, one or two ticks, or for about
# AGE_OUT_IDLE + 50 cycles, at least three ticks
AGE_STEP_IDLE = 330
AGE_OUT_IDLE = 780

# Flows and rules of the setup
ORIGINATOR = 0x0A0B0C
RESPONDER = 0x0D0E0F
RULE_TRACK = 0x10
RULE_PLAIN = 0x11
RULE_WRITTEN = 0x12
LUN_LOW = 0x0100
LUN_HIGH = 0x01FF

# Register map
ADDR_ID = 0x00000
ADDR_CONTROL = 0x00001
ADDR_AGE_PERIOD = 0x00002
ADDR_CAPTURE_STATUS = 0x00003
ADDR_FRAMES = 0x00010
BASE_EXACT = 0x10000
BASE_TRACKER = 0x20000
BASE_ACTION = 0x30000
BASE_WILDCARD = 0x40000
WC_ENTRIES = 20
BASE_POLICER = 0x50000


def rotate_left(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def key_bytes(key, count):
    return [(key >> (8 * k)) & 0xFF for k in range(count)]


def exact_hash(flow_key, way):
    result = 0
    for k, value in enumerate(key_bytes(flow_key, 6)):
        result ^= rotate_left(value, way * (k + 1))
    return result


def exchange_key(ox_id):
    return (ox_id << 48) | (RESPONDER << 24) | ORIGINATOR


def tracker_index(key):
    """IX: OX_ID[7:0] XOR the seven bytes of {OX_ID[15:8], responder, originator}."""
    index = (key >> 48) & 0xFF
    for value in key_bytes((key >> 56) << 48 | key & 0xFFFFFFFFFFFF, 7):
        index ^= value
    return index


def action_word(destination, lun_check=False, truncation=0, track=False):
    return (LUN_LOW | LUN_HIGH << 16 | destination << 32 | lun_check << 34 | truncation << 41 | track << 48)


def tracker_word(key, rule):
    return 1 << 63 | rule << 56 | ((key >> 56) & 0xFF) << 48 | (key & 0xFFFFFFFFFFFF)


def exact_entry(flow_key, way, rule):
    return BASE_EXACT + 256 * way + exact_hash(flow_key, way), 1 << 63 | rule << 48 | flow_key


FLOW_FORWARD = ORIGINATOR << 24 | RESPONDER
FLOW_BACKWARD = RESPONDER << 24 | ORIGINATOR

# Three exchanges of the flow whose OX_ID bytes XOR to the same value, so all share one bucket
OX_IDS = (0x3A5C, 0x5C3A, 0x6600)
BUCKET = tracker_index(exchange_key(OX_IDS[0]))
assert all(tracker_index(exchange_key(ox_id)) == BUCKET for ox_id in OX_IDS)

# Exchange of the decoder test, and a bucket that only configuration writes touch
DECODER_OX_ID = 0x0101
DECODER_BUCKET = tracker_index(exchange_key(DECODER_OX_ID))
SPARE_BUCKET = BUCKET ^ 0x80
assert len({BUCKET, DECODER_BUCKET, SPARE_BUCKET}) == 3


# Tracker bucket automaton

# A way holds None (free), EXPIRED, or (rule, aged) for a live entry. Aged means one age
# step since the last insert, hit or write. Only key equality matters to the control, so a
# frame names its key by role: that of way 0, that of way 1, or one live in neither way.
EXPIRED = 'x'
TRACKER_INITIAL = (None, None)
ROLES = ('way 0', 'way 1', 'new')


def way_name(content):
    if content is None:
        return '-'
    if content == EXPIRED:
        return 'x'
    return content[0] + ('+' if content[1] else '')


def tracker_vertex(state):
    return '/'.join(way_name(content) for content in state)


def tracker_letters():
    letters = [('age', None)]
    for kind in ('command', 'lun fail', 'untracked', 'follower', 'status'):
        letters += [(kind, role) for role in ROLES]
    for way in (0, 1):
        letters += [('clear', way), ('write', (way, 'own')), ('write', (way, 'new'))]
    return letters


def tracker_step(state, letter):
    """Next state and the way that takes the key, or None where the input is not offered."""
    kind, argument = letter
    ways = list(state)
    live = [isinstance(content, tuple) for content in ways]

    # An age step takes fresh entries to aged. Once an entry has aged, a second short step
    # could leave it live or expired, so the step then runs until every live entry expires.
    if kind == 'age':
        if not any(live):
            return None
        if any(live[way] and ways[way][1] for way in (0, 1)):
            return tuple(EXPIRED if live[way] else ways[way] for way in (0, 1)), None
        return tuple((ways[way][0], True) if live[way] else ways[way] for way in (0, 1)), None

    # Configuration writes
    if kind == 'clear':
        ways[argument] = None
        return tuple(ways), None
    if kind == 'write':
        way, role = argument
        if role == 'own' and not live[way]:
            return None
        ways[way] = ('C', False)
        return tuple(ways), way

    # Frames
    way = ROLES.index(argument)
    if way < 2 and not live[way]:
        return None
    if kind == 'command':
        if way == 2:
            free = [w for w in (0, 1) if not live[w]]
            if free:
                way = free[0]
            else:
                way = 1 if ways[1][1] and not ways[0][1] else 0
        ways[way] = ('A', False)
        return tuple(ways), way
    if way == 2:
        return tuple(ways), None
    if kind == 'follower':
        ways[way] = (ways[way][0], False)
        return tuple(ways), way
    ways[way] = None
    return tuple(ways), None


def age_idle(state):
    aged = any(isinstance(content, tuple) and content[1] for content in state)
    return AGE_OUT_IDLE if aged else AGE_STEP_IDLE


def tracker_cost(arc):
    kind = arc[1][0]
    if kind == 'age':
        return 2 * WRITE_CYCLES + IDLE_CYCLES + age_idle(arc[0])
    if kind in ('clear', 'write'):
        return WRITE_CYCLES + 2 * IDLE_CYCLES + WRITE_IDLE_BEFORE + WRITE_IDLE_AFTER
    return FRAME_CYCLES


# Configuration decoder automaton

# The state is CONTROL: bit 0 capture, bit 1 mirror, bit 2 tracker insert, bit 3 events
CONTROL_NAMES = ('capture', 'mirror', 'insert', 'events')
DECODER_INITIAL = 0
REGIONS = ('register', 'counter', 'exact', 'tracker', 'action', 'wildcard', 'policer settings',
           'policer level', 'unmapped')


def decoder_vertex(state):
    return 'ctl%X' % state


def decoder_letters():
    letters = [('toggle', name) for name in CONTROL_NAMES]
    letters += [('frame', kind) for kind in ('capture', 'mirror', 'exchange')]
    letters += [(access, region) for region in REGIONS for access in ('write', 'read')]
    return letters


def decoder_step(state, letter):
    kind, argument = letter
    if kind == 'toggle':
        return state ^ 1 << CONTROL_NAMES.index(argument), None
    return state, None


def decoder_cost(arc):
    kind = arc[1][0]
    if kind == 'frame':
        return 2 * FRAME_CYCLES
    if kind == 'read':
        return READ_CYCLES
    return WRITE_CYCLES


# Graph, reachability and cover

def simulate(initial, letters, step, generator):
    """Arcs (source, letter, target) seen on a pseudo-random walk from the initial state.

    Each input picks a kind of letter, then a letter of that kind, both uniformly among those
    offered in the state, so that the kinds with many arguments do not crowd out the rest.
    """
    offered = {}
    arcs = set()
    state = initial
    for _ in range(STEPS):
        if state not in offered:
            kinds = collections.defaultdict(list)
            for letter in letters:
                result = step(state, letter)
                if result is not None:
                    kinds[letter[0]].append((letter, result[0]))
            offered[state] = list(kinds.values())
        letter, target = generator.choice(generator.choice(offered[state]))
        arcs.add((state, letter, target))
        state = target
    return sorted(arcs, key=repr)


def unreachable(initial, vertices, arcs):
    """Vertices not reached from the initial one, and those with no way back to it."""
    forward = collections.defaultdict(set)
    backward = collections.defaultdict(set)
    for source, _, target in arcs:
        forward[source].add(target)
        backward[target].add(source)

    def closure(links):
        seen = {initial}
        pending = [initial]
        while pending:
            for neighbour in links[pending.pop()]:
                if neighbour not in seen:
                    seen.add(neighbour)
                    pending.append(neighbour)
        return seen

    reached = closure(forward)
    returning = closure(backward)
    return ([v for v in vertices if v not in reached], [v for v in vertices if v not in returning])


def duplicates(arcs, cost):
    """Cheapest repeated traversals that leave every vertex with as many arcs out as in.

    Successive shortest paths of a min-cost flow from the vertices with more arcs in than out
    to those with more out than in, as in the directed Chinese postman problem.
    """
    source_node, sink_node = ('source',), ('sink',)
    excess = collections.Counter()
    cheapest = {}
    for arc in arcs:
        excess[arc[0]] -= 1
        excess[arc[2]] += 1
        pair = (arc[0], arc[2])
        if arc[0] != arc[2] and (pair not in cheapest or cost(arc) < cost(cheapest[pair])):
            cheapest[pair] = arc

    # Edge: [head, capacity, cost, index of the reverse edge, arc]
    network = collections.defaultdict(list)

    def connect(tail, head, capacity, weight, arc=None):
        network[tail].append([head, capacity, weight, len(network[head]), arc])
        network[head].append([tail, 0, -weight, len(network[tail]) - 1, None])

    for (tail, head), arc in cheapest.items():
        connect(tail, head, len(arcs), cost(arc), arc)
    for vertex, amount in excess.items():
        if amount > 0:
            connect(source_node, vertex, amount, 0)
        elif amount < 0:
            connect(vertex, sink_node, -amount, 0)

    potential = collections.defaultdict(int)
    while True:
        distance = {source_node: 0}
        previous = {}
        heap = [(0, 0, source_node)]
        order = 1
        while heap:
            length, _, node = heapq.heappop(heap)
            if length > distance[node]:
                continue
            for index, (head, capacity, weight, _, _) in enumerate(network[node]):
                candidate = length + weight + potential[node] - potential[head]
                if capacity > 0 and candidate < distance.get(head, candidate + 1):
                    distance[head] = candidate
                    previous[head] = (node, index)
                    heapq.heappush(heap, (candidate, order, head))
                    order += 1
        if sink_node not in distance:
            break
        for node, length in distance.items():
            potential[node] += length

        path = []
        node = sink_node
        while node != source_node:
            node, index = previous[node]
            path.append(network[node][index])
        amount = min(edge[1] for edge in path)
        for edge in path:
            edge[1] -= amount
            network[edge[0]][edge[3]][1] += amount

    extra = []
    for edges in network.values():
        for head, capacity, _, reverse, arc in edges:
            if arc is not None:
                extra += [arc] * network[head][reverse][1]
    return extra


def cover(initial, arcs, cost):
    """Cycles from the initial vertex that together traverse every arc."""
    outgoing = collections.defaultdict(list)
    for arc in reversed(sorted(arcs + duplicates(arcs, cost), key=repr)):
        outgoing[arc[0]].append(arc)
    stack = [(initial, None)]
    circuit = []
    while stack:
        vertex, arrival = stack[-1]
        if outgoing[vertex]:
            arc = outgoing[vertex].pop()
            stack.append((arc[2], arc))
        else:
            stack.pop()
            if arrival is not None:
                circuit.append(arrival)
    circuit.reverse()

    cycles = [[]]
    for arc in circuit:
        cycles[-1].append(arc)
        if arc[2] == initial:
            cycles.append([])
    return cycles[:-1]


def analyse(title, initial, vertices, arcs, name, cost=None):
    """Check both ways of reachability, cover the arcs and print the summary."""
    not_reached, not_returning = unreachable(initial, vertices, arcs)
    for vertex in not_reached:
        print('%s: vertex %s is not reachable from %s' % (title, name(vertex), name(initial)))
    for vertex in not_returning:
        print('%s: vertex %s has no path back to %s' % (title, name(vertex), name(initial)))
    if not_reached or not_returning:
        return None
    cycles = cover(initial, arcs, cost or (lambda arc: 1))
    summary = '%-22s %4d vertices %5d arcs %4d cycles %5d inputs' % (
        title, len(vertices), len(arcs), len(cycles), sum(len(cycle) for cycle in cycles))
    if cost:
        summary += ', about %d core cycles' % sum(cost(arc) for cycle in cycles for arc in cycle)
    print(summary)
    return cycles


def letter_name(letter):
    kind, argument = letter
    if argument is None:
        return kind
    if isinstance(argument, tuple):
        return '%s way %d %s' % (kind, argument[0], argument[1])
    if isinstance(argument, int):
        return '%s way %d' % (kind, argument)
    return '%s %s' % (kind, argument)


# Test file

class TestWriter:
    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.last_touch = None
        self.bucket = [None, None]
        self.written_rules = {RULE_TRACK, RULE_PLAIN, RULE_WRITTEN}

    def add(self, text):
        self.lines.append(text)

    def heading(self, title):
        self.add('')
        self.add('# %s' % title)

    def cycles(self, cycles, name, emit):
        for number, cycle in enumerate(cycles, 1):
            self.add('# cycle %d' % number)
            for source, letter, _ in cycle:
                self.add('# %s: %s' % (name(source), letter_name(letter)))
                emit(source, letter)

    def write(self, address, *data):
        self.add('write %x %s' % (address, ' '.join('%x' % (word & (1 << 64) - 1) for word in data)))
        self.last_touch = None

    def read(self, address):
        self.add('read %x' % address)

    def idle(self, cycles):
        self.add('idle %x' % cycles)
        self.last_touch = None

    def frame(self, r_ctl, frame_type, ox_id, from_responder, lun=0, touched_way=None):
        """One frame of the flow.

        Frames that restart the ages of different ways come at least 12 cycles apart, because
        the testbench model can order the two ages only then.
        """
        beats = self.generator.choice((2, 2, 3, 5))
        gap = self.generator.choice((0, 0, 1, 3))
        if touched_way is not None and self.last_touch is not None:
            way, distance = self.last_touch
            if way != touched_way and distance + gap < 12:
                gap = 12 - distance
        if from_responder:
            fields = (r_ctl, frame_type, ORIGINATOR, RESPONDER, 1, ox_id, lun, beats, gap)
        else:
            fields = (r_ctl, frame_type, RESPONDER, ORIGINATOR, 0, ox_id, lun, beats, gap)
        self.add('frame %02x %02x %06x %06x %x %04x %04x %x %x' % fields)
        if self.last_touch is not None:
            self.last_touch = (self.last_touch[0], self.last_touch[1] + gap + beats)
        if touched_way is not None:
            self.last_touch = (touched_way, beats)

    def random_lun(self, inside):
        if inside:
            return self.generator.randint(LUN_LOW, LUN_HIGH)
        return self.generator.choice((self.generator.randint(0, LUN_LOW - 1),
                                      self.generator.randint(LUN_HIGH + 1, 0xFFFF)))

    def setup(self):
        self.add('# Rules and the exact-match entries of both directions of the flow')
        self.write(BASE_ACTION + RULE_TRACK, action_word(1, lun_check=True, track=True))
        self.write(BASE_ACTION + RULE_PLAIN, action_word(2))
        self.write(BASE_ACTION + RULE_WRITTEN, action_word(1, truncation=1))
        self.write(*exact_entry(FLOW_FORWARD, 0, RULE_TRACK))
        self.write(*exact_entry(FLOW_BACKWARD, 1, RULE_PLAIN))

    def tracker_input(self, source, letter):
        """Stimulus of one arc, with the keys of the live entries kept in self.bucket."""
        kind, argument = letter
        target, taken_way = tracker_step(source, letter)
        if kind == 'age':
            self.write(ADDR_AGE_PERIOD, 1)
            self.idle(age_idle(source))
            self.write(ADDR_AGE_PERIOD, 0)
        elif kind == 'clear':
            self.idle(WRITE_IDLE_BEFORE)
            self.write(BASE_TRACKER + 256 * argument + BUCKET, 0)
            self.idle(WRITE_IDLE_AFTER)
        elif kind == 'write':
            way, role = argument
            key = self.bucket[way] if role == 'own' else self.new_key()
            self.idle(WRITE_IDLE_BEFORE)
            word = tracker_word(exchange_key(OX_IDS[key]), RULE_WRITTEN)
            self.write(BASE_TRACKER + 256 * way + BUCKET, word)
            self.idle(WRITE_IDLE_AFTER)
        else:
            key = self.bucket[ROLES.index(argument)] if argument != 'new' else self.new_key()
            ox_id = OX_IDS[key]
            if kind == 'command':
                self.frame(0x06, 0x08, ox_id, False, self.random_lun(True), taken_way)
            elif kind == 'lun fail':
                self.frame(0x06, 0x08, ox_id, False, self.random_lun(False))
            elif kind == 'untracked':
                self.frame(0x06, 0x08, ox_id, True, self.random_lun(True))
            elif kind == 'follower':
                self.frame(self.generator.choice((0x01, 0x05)), 0x08, ox_id, self.generator.random() < 0.5,
                           touched_way=taken_way)
            else:
                self.frame(0x07, 0x08, ox_id, True)
        if kind in ('command', 'write'):
            self.bucket[taken_way] = key
        self.bucket = [self.bucket[way] if isinstance(target[way], tuple) else None for way in (0, 1)]

    def new_key(self):
        return self.generator.choice([key for key in range(len(OX_IDS)) if key not in self.bucket])

    def decoder_input(self, source, letter):
        kind, argument = letter
        generator = self.generator
        if kind == 'toggle':
            self.write(ADDR_CONTROL, source ^ 1 << CONTROL_NAMES.index(argument))
        elif kind == 'frame':
            if argument == 'capture':
                self.frame(0x22, 0x01, generator.randint(0, 0xFFFF), False)
            elif argument == 'mirror':
                self.frame(0x22, 0x01, generator.randint(0, 0xFFFF), True)
            else:
                self.frame(0x06, 0x08, DECODER_OX_ID, False, self.random_lun(True))
                self.frame(0x07, 0x08, DECODER_OX_ID, True)
        elif kind == 'write':
            self.write(*self.decoder_write(argument))
        else:
            self.read(self.decoder_read(argument))

    def decoder_write(self, region):
        """Address and data of a write that changes nothing a frame of the test looks up.

        Reserved fields are written as 0, except in read-only and unmapped words, which ignore
        the write.
        """
        generator = self.generator
        word = generator.getrandbits(64)
        unused_key = generator.getrandbits(48) | 1 << 47
        if region == 'register':
            return generator.choice((ADDR_ID, ADDR_CAPTURE_STATUS)), word
        if region == 'counter':
            return ADDR_FRAMES + generator.randint(0, 7), word & 0xFFFFFFFF
        if region == 'exact':
            return BASE_EXACT + 256 * 3 + generator.randint(0, 255), 1 << 63 | RULE_PLAIN << 48 | unused_key
        if region == 'tracker':
            return BASE_TRACKER + 256 * generator.randint(0, 1) + SPARE_BUCKET, word | 1 << 63
        if region == 'action':
            rule = generator.randint(0x40, 0x7F)
            self.written_rules.add(rule)
            return BASE_ACTION + rule, word & (1 << 49) - 1
        if region == 'wildcard':
            word = 1 << 63 | RULE_PLAIN << 54 | 0x3F << 48 | unused_key
            return BASE_WILDCARD + generator.randint(0, WC_ENTRIES - 1), word
        if region == 'policer settings':
            return BASE_POLICER + 2 * generator.randint(16, 31), word & 0xFFFFFFFFFF
        if region == 'policer level':
            return BASE_POLICER + 2 * generator.randint(16, 31) + 1, generator.randint(-2176, 4096)
        return self.decoder_read(region), word

    def decoder_read(self, region):
        """Address of a read. The action table is not cleared by a reset, so only written rules are read."""
        generator = self.generator
        if region == 'register':
            return generator.choice((ADDR_ID, ADDR_CONTROL, ADDR_AGE_PERIOD, ADDR_CAPTURE_STATUS))
        if region == 'counter':
            return ADDR_FRAMES + generator.randint(0, 7)
        if region == 'exact':
            return BASE_EXACT + generator.randint(0, 0x3FF)
        if region == 'tracker':
            return BASE_TRACKER + generator.randint(0, 0x1FF)
        if region == 'action':
            return BASE_ACTION + generator.choice(sorted(self.written_rules))
        if region == 'wildcard':
            return BASE_WILDCARD + generator.randint(0, WC_ENTRIES - 1)
        if region == 'policer settings':
            return BASE_POLICER + 2 * generator.randint(0, 31)
        if region == 'policer level':
            return BASE_POLICER + 2 * generator.randint(0, 31) + 1
        return generator.choice((0x00004, 0x00018, 0x10400, 0x20200, 0x30080, 0x40020, 0x50040, 0x60000))


def read_graph(path):
    """Initial vertex and arcs of a graph file: 'initial V' and lines 'SOURCE INPUT TARGET'."""
    initial = None
    arcs = []
    with open(path) as graph:
        for line in graph:
            fields = line.split('#')[0].split()
            if len(fields) == 2 and fields[0] == 'initial':
                initial = fields[1]
            elif len(fields) == 3:
                arcs.append(tuple(fields))
            elif fields:
                sys.exit('%s: cannot read "%s"' % (path, line.strip()))
    if initial is None:
        sys.exit('%s: no initial vertex' % path)
    return initial, arcs


def vertices_of(initial, arcs):
    vertices = {initial}
    for source, _, target in arcs:
        vertices.update((source, target))
    return sorted(vertices, key=repr)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--output', default=os.path.join(ROOT, 'tests', 'cases', 'arcs.txt'))
    parser.add_argument('--graph', help='check and cover the graph in this file instead')
    options = parser.parse_args()

    if options.graph:
        initial, arcs = read_graph(options.graph)
        cycles = analyse(os.path.basename(options.graph), initial, vertices_of(initial, arcs), arcs, str)
        if cycles is None:
            return 1
        for number, cycle in enumerate(cycles, 1):
            print('%4d  %s' % (number, ' '.join([initial] + [arc[2] for arc in cycle])))
        return 0

    generator = random.Random(SEED)
    print('%d pseudo-random inputs per automaton, seed %d' % (STEPS, SEED))
    decoder_arcs = simulate(DECODER_INITIAL, decoder_letters(), decoder_step, generator)
    decoder_cycles = analyse('configuration decoder', DECODER_INITIAL,
                             vertices_of(DECODER_INITIAL, decoder_arcs), decoder_arcs, decoder_vertex, decoder_cost)
    tracker_arcs = simulate(TRACKER_INITIAL, tracker_letters(), tracker_step, generator)
    tracker_cycles = analyse('tracker bucket %02x' % BUCKET, TRACKER_INITIAL,
                             vertices_of(TRACKER_INITIAL, tracker_arcs), tracker_arcs, tracker_vertex, tracker_cost)
    if decoder_cycles is None or tracker_cycles is None:
        return 1

    writer = TestWriter(generator)
    writer.add('# Generated by "python3 tests/arcs/arcs.py", do not edit')
    writer.setup()
    writer.heading('Configuration decoder, from CONTROL 0')
    writer.cycles(decoder_cycles, decoder_vertex, writer.decoder_input)
    writer.heading('Tracker bucket %02x, exchanges %s, every CONTROL enable set'
                   % (BUCKET, ' '.join('%04x' % ox_id for ox_id in OX_IDS)))
    writer.write(ADDR_CONTROL, 0xF)
    writer.cycles(tracker_cycles, tracker_vertex, writer.tracker_input)
    writer.add('settle')
    with open(options.output, 'w') as output:
        output.write('\n'.join(writer.lines) + '\n')
    print('wrote %s, %d lines' % (os.path.relpath(options.output), len(writer.lines)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
