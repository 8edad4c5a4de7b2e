"""Szeged-MLSE reference model"""

LEVELS = (-3, -1, 1, 3)
METRIC_BITS = 7
METRIC_MASK = (1 << METRIC_BITS) - 1
IDENTITY_OFF_DIAGONAL = 32
LATENCY = 20
BLOCK_SYMBOLS = 96
PACKET_FIRST_SLOT = 36
PACKET_TYPE = 0b100101


def default_targets():
    return [[5 * LEVELS[b] + 2 * LEVELS[a] for b in range(4)] for a in range(4)]


def to_signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def branch_metric(sample, target):
    error = sample - target
    return min(error * error, 31)


def less(x, y):
    # 7-bit modulo order: exact while the true values differ by less than 64
    return ((x - y) & METRIC_MASK) >= 64


def argmin_index(values):
    best = 0
    for index in range(1, len(values)):
        if less(values[index], values[best]):
            best = index
    return best


def identity():
    return [[0 if a == c else IDENTITY_OFF_DIAGONAL for c in range(4)] for a in range(4)]


def minplus(left, right):
    """Product and argmin; entries are 7-bit modulo values."""
    product = [[0] * 4 for _ in range(4)]
    choice = [[0] * 4 for _ in range(4)]
    for a in range(4):
        for c in range(4):
            candidates = [(left[a][b] + right[b][c]) & METRIC_MASK for b in range(4)]
            best = argmin_index(candidates)
            product[a][c] = candidates[best]
            choice[a][c] = best
    return product, choice


class Segment:
    """Matrices and argmins of one tile's segment."""

    def __init__(self, symbols, targets, pair_cache):
        self.pairs = []
        for first in range(0, len(symbols), 2):
            key = (symbols[first], symbols[first + 1])
            if key not in pair_cache:
                m0 = [[branch_metric(key[0], targets[a][b]) for b in range(4)] for a in range(4)]
                m1 = [[branch_metric(key[1], targets[a][b]) for b in range(4)] for a in range(4)]
                pair_cache[key] = minplus(m0, m1)
            self.pairs.append(pair_cache[key])
        pair_matrices = [pair[0] for pair in self.pairs]
        self.front = minplus(pair_matrices[0], pair_matrices[1])
        if len(self.pairs) == 3:
            self.back = None
            self.matrix, self.choice = minplus(self.front[0], pair_matrices[2])
        else:
            self.back = minplus(pair_matrices[2], pair_matrices[3])
            self.matrix, self.choice = minplus(self.front[0], self.back[0])

    def resolve(self, start, end):
        """States after each symbol of the segment, from start and end states."""
        middle = self.choice[start][end]
        first = self.front[1][start][middle]
        if self.back is None:
            states = [first, middle, end]
        else:
            third = self.back[1][middle][end]
            states = [first, middle, third, end]
        decisions = []
        previous = start
        for pair, after in zip(self.pairs, states):
            decisions.append(pair[1][previous][after])
            decisions.append(after)
            previous = after
        return decisions


def trailing_zeros(value):
    count = 0
    while value & 1 == 0:
        value >>= 1
        count += 1
    return count


def node_level(tile):
    return 1 + trailing_zeros(tile + 1)


class Block:
    """The tile-side work on one block: segments, tree and resolve."""

    def __init__(self, symbols, targets, segment_length, pair_cache):
        self.tiles = BLOCK_SYMBOLS // segment_length
        self.segment_length = segment_length
        self.segments = [
            Segment(symbols[k * segment_length:(k + 1) * segment_length], targets, pair_cache)
            for k in range(self.tiles)
        ]
        self.node_choice = {}
        self.root = self.span(0, 15)

    def span(self, low, high):
        """Matrix of leaves low..high as the lanes carry it."""
        if low >= self.tiles:
            return identity()
        if low == high:
            return self.segments[low].matrix
        half = (high - low + 1) // 2
        node = low + half - 1
        west = self.span(low, node)
        east = self.span(node + 1, high)
        product, choice = minplus(west, east)
        self.node_choice[node] = choice
        return product

    def decisions(self, start, end):
        states = {-1: start, 15: end}
        for level in (4, 3, 2, 1):
            for node in sorted(self.node_choice):
                if node_level(node) != level:
                    continue
                reach = 1 << (level - 1)
                states[node] = self.node_choice[node][states[node - reach]][states[node + reach]]
        result = []
        for k in range(self.tiles):
            tile_end = states[k] if k in states else states[15]
            result.extend(self.segments[k].resolve(states[k - 1], tile_end))
        return result


def packet_levels(symbols):
    """Target levels of a well-formed packet, or None."""
    fields = symbols[PACKET_FIRST_SLOT:PACKET_FIRST_SLOT + 24]
    levels = fields[:16]
    check = 0
    for value in levels:
        check ^= value & 0x3F
    if fields[16] & 0x3F != PACKET_TYPE:
        return None
    if fields[17] & 0x3F != check:
        return None
    if any(value & 0x3F for value in fields[18:24]):
        return None
    return [[levels[4 * a + b] for b in range(4)] for a in range(4)]


def make_packet(targets, packet_type=PACKET_TYPE, check_flip=0, reserved=0):
    """Symbols of a configuration packet; other slots are zero."""
    symbols = [0] * BLOCK_SYMBOLS
    check = 0
    for a in range(4):
        for b in range(4):
            symbols[PACKET_FIRST_SLOT + 4 * a + b] = targets[a][b]
            check ^= targets[a][b] & 0x3F
    symbols[PACKET_FIRST_SLOT + 16] = to_signed6(packet_type)
    symbols[PACKET_FIRST_SLOT + 17] = to_signed6(check ^ check_flip)
    symbols[PACKET_FIRST_SLOT + 18] = to_signed6(reserved)
    return symbols


class MlseModel:
    """Cycle model of mlse_top at its ports, one call per rising edge."""

    def __init__(self, segment_length=6):
        self.segment_length = segment_length
        self.sync = [0, 0]
        self.reset_register = 0
        self.bank = default_targets()
        self.pair_caches = {}
        self.in_valid = 0
        self.in_cfg = 0
        self.in_symbols = None
        self.cfg_write = 0
        self.cfg_levels = None
        self.valid = [0] * 21
        self.blocks = [None] * 21
        self.metrics = [0, 0, 0, 0]
        self.survivors = [0, 0, 0, 0]
        self.best = {12: 0, 13: 0}
        self.pick = {12: 0, 13: 0}
        self.end_state = 0
        self.first_block = 1
        self.fec_valid = 0
        self.fec_data = None

    def best_and_pick(self):
        best = argmin_index(self.metrics)
        return best, self.survivors[best]

    def step(self, rst_n, eq_valid, eq_cfg, eq_symbols):
        """Advance over one rising edge; rst_n is its level before the edge."""
        in_reset = self.reset_register == 0
        old_valid = list(self.valid)
        old_blocks = list(self.blocks)
        old_bank = self.bank

        # reset synchronizer and internal reset register
        if not rst_n:
            self.sync = [0, 0]
        self.reset_register = self.sync[1]
        self.sync = [1 if rst_n else 0, self.sync[0] if rst_n else 0]

        # target bank and packet decoder
        if in_reset:
            self.bank = default_targets()
        elif self.cfg_write:
            self.bank = self.cfg_levels
        decoded = packet_levels(self.in_symbols) if (self.in_cfg and not in_reset) else None
        self.cfg_write = 1 if decoded is not None else 0
        if self.in_cfg:
            self.cfg_levels = decoded if decoded is not None else self.cfg_levels

        # output register
        if old_valid[19] and not in_reset:
            block = old_blocks[19]
            self.fec_data = block.result
        self.fec_valid = 1 if (old_valid[19] and not in_reset) else 0

        # boundary states of the block at stage 13
        if in_reset:
            self.end_state = 0
            self.first_block = 1
        elif old_valid[13]:
            block = old_blocks[13]
            if old_valid[12]:
                end = self.pick[12]
            elif old_valid[11]:
                end = self.best_and_pick()[1]
            else:
                end = self.best[13]
            start = self.pick[13] if self.first_block else self.end_state
            block.result = block.work.decisions(start, end)
            self.end_state = end
            self.first_block = 0

        # best state and survivor, stages 12 and 13
        if old_valid[12]:
            self.best[13] = self.best[12]
            self.pick[13] = self.pick[12]
        if old_valid[11]:
            self.best[12], self.pick[12] = self.best_and_pick()

        # state-metric update, stage 11
        if in_reset:
            self.metrics = [0, 0, 0, 0]
        elif old_valid[10]:
            root = old_blocks[10].work.root
            new_metrics = []
            new_survivors = []
            for c in range(4):
                candidates = [(self.metrics[a] + root[a][c]) & METRIC_MASK for a in range(4)]
                best = argmin_index(candidates)
                new_metrics.append(candidates[best])
                new_survivors.append(best)
            self.metrics = new_metrics
            self.survivors = new_survivors

        # tile work at stage 2, with the levels in force before this edge
        if old_valid[1] and not in_reset:
            key = tuple(tuple(row) for row in old_bank)
            cache = self.pair_caches.setdefault(key, {})
            old_blocks[1].work = Block(old_blocks[1].symbols, old_bank, self.segment_length, cache)

        # valid pipeline
        for stage in range(20, 0, -1):
            self.valid[stage] = 0 if in_reset else old_valid[stage - 1]
            self.blocks[stage] = old_blocks[stage - 1]

        # input register
        if eq_valid or eq_cfg:
            self.in_symbols = list(eq_symbols)
        accepted_block = (not in_reset) and eq_valid
        self.in_cfg = 1 if ((not in_reset) and eq_cfg and not eq_valid) else 0
        self.in_valid = 1 if accepted_block else 0
        self.valid[0] = self.in_valid
        self.blocks[0] = PendingBlock(eq_symbols) if accepted_block else None
        return self.fec_valid, self.fec_data


class PendingBlock:
    def __init__(self, symbols):
        self.symbols = list(symbols)
        self.work = None
        self.result = None
