# ============================================================================
# svt_model.py  Bit-exact reference model of Hati-SVT
# ============================================================================

NUM_PARTITIONS = 8
NUM_STATIONS = 8
NUM_LOCAL = 32
NUM_ANTENNAS = 4
NUM_SEGMENTS = 16

MU_RESET = 0x40
CAL_RESET = 0x0000_0400

ADDR_CTRL = 0x000
ADDR_MU = 0x004
ADDR_FLUSH = 0x008
ADDR_STATUS = 0x00C
ADDR_TONES = 0x010
ADDR_GROUPS = 0x014
ADDR_VECTORS = 0x018
ADDR_DROPPED = 0x01C
ADDR_CONFLICTS = 0x020
ADDR_ABORTS = 0x024
ADDR_FLOORS = 0x028
ADDR_CAL = 0x100
ADDR_CAL_END = 0x200

COUNTERS = ["tones", "groups", "vectors", "dropped", "conflicts", "aborts", "floors"]
COUNTER_ADDR = {
    "tones": ADDR_TONES,
    "groups": ADDR_GROUPS,
    "vectors": ADDR_VECTORS,
    "dropped": ADDR_DROPPED,
    "conflicts": ADDR_CONFLICTS,
    "aborts": ADDR_ABORTS,
    "floors": ADDR_FLOORS,
}

# Cycles after which a tone or a refresh is taken as settled inside the core
GROUP_TONES = 16  # the most tones that a partition takes into one group
SETTLE_TONE = 100
SETTLE_CLOSE = 150
SETTLE_PAIR = 30


class ModelError(Exception):
    pass


# ============================================================================
# Integer helpers
# ============================================================================

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clz(value, width):
    return width - value.bit_length()


def clrsb(value, width):
    if value < 0:
        value = -value - 1
    return width - 1 - value.bit_length()


def block_shift(vector, width):
    return min(min(clrsb(re, width), clrsb(im, width)) for re, im in vector)


def isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) & ~1)
    while bit > value:
        bit >>= 2
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cshift(a, shift):
    if shift >= 0:
        return (a[0] >> shift, a[1] >> shift)
    return (a[0] << -shift, a[1] << -shift)


def cshl(a, shift):
    return (a[0] << shift, a[1] << shift)


def conj(a):
    return (a[0], -a[1])


# ============================================================================
# Tone distribution
# ============================================================================

def partition_of(group):
    return (group + group // 8) % 8


def local_of(group):
    return group // 8


def group_of(partition, local):
    return 8 * local + (partition - local) % 8


# ============================================================================
# Words
# ============================================================================

def pack_complex(values, width):
    word = 0
    mask = (1 << width) - 1
    for index, (re, im) in enumerate(values):
        word |= (re & mask) << (2 * width * index)
        word |= (im & mask) << (2 * width * index + width)
    return word


def pack_tone(y, xa, xb, sta_a, sta_b, tone, segment):
    word = pack_complex(y, 12)
    word |= pack_complex([xa, xb], 12) << 96
    if sta_a is not None:
        word |= ((sta_a & 7) | 8) << 144
    if sta_b is not None:
        word |= ((sta_b & 7) | 8) << 148
    word |= (tone & 0xFFF) << 152
    word |= (segment & 0xF) << 164
    return word


def unpack_tone(word):
    def field(low, width):
        return signed(word >> low, width)
    y = [(field(24 * k, 12), field(24 * k + 12, 12)) for k in range(4)]
    xa = (field(96, 12), field(108, 12))
    xb = (field(120, 12), field(132, 12))
    sta_a = (word >> 144) & 7 if (word >> 147) & 1 else None
    sta_b = (word >> 148) & 7 if (word >> 151) & 1 else None
    tone = (word >> 152) & 0xFFF
    segment = (word >> 164) & 0xF
    return y, xa, xb, sta_a, sta_b, tone, segment


def pack_vector(v12, station, group, age):
    word = pack_complex(v12, 12)
    word |= (station & 7) << 96
    word |= (group & 0xFF) << 99
    word |= (age & 0x1F) << 107
    return word


def unpack_vector(word):
    v12 = [(signed(word >> (24 * k), 12), signed(word >> (24 * k + 12), 12))
           for k in range(4)]
    return v12, (word >> 96) & 7, (word >> 99) & 0xFF, (word >> 107) & 0x1F


def cal_word(re, im):
    return (re & 0xFFF) | ((im & 0xFFF) << 16)


def cal_value(word):
    return (signed(word, 12), signed(word >> 16, 12))


def merge_strobes(old, new, strobes):
    mask = 0
    for byte in range(4):
        if (strobes >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & 0xFFFF_FFFF) | (new & mask)


# ============================================================================
# Refresh arithmetic
# ============================================================================

class Stats:
    """Ranges of the intermediate values, for the width checks."""

    def __init__(self):
        self.overflow = []
        self.sh_min = None
        self.sh_max = None
        self.d_bits = 0
        self.sat_h = 0
        self.sat_e = 0
        self.sat_v = 0
        self.floor_t_zero = 0
        self.floor_shift = 0

    def check(self, name, value, width):
        if not fits(value, width):
            self.overflow.append((name, value, width))

    def note_shift(self, sh):
        self.sh_min = sh if self.sh_min is None else min(self.sh_min, sh)
        self.sh_max = sh if self.sh_max is None else max(self.sh_max, sh)


def refresh(h, g, p, mu, cal, v, age, valid, stats=None):
    """One station refresh. Returns (h', v', age', vector or None)."""
    stats = stats or Stats()

    # NLMS step
    q = p + (1 << 14)
    if not 0 <= q < (1 << 28):
        stats.overflow.append(("q", q, 28))
    z = clz(q, 28)
    qn = (q << z) >> 16
    r = (1 << 23) // qn
    w = mu * r
    if w >= (1 << 20):
        stats.overflow.append(("w", w, 20))
    if w == 0:
        lw = 20
        big_w = 0
    else:
        lw = clz(w, 20)
        big_w = (w << lw) >> 9
    for re, im in g:
        stats.check("g", re, 34)
        stats.check("g", im, 34)
    lg = block_shift(g, 34)
    big_g = [cshift(cshl(gk, lg), 18) for gk in g]
    sh = lw + lg + 1 - z
    stats.note_shift(sh)
    h_new = []
    for k in range(NUM_ANTENNAS):
        dk = (big_g[k][0] * big_w, big_g[k][1] * big_w)
        dk = cshift(dk, sh)
        stats.d_bits = max(stats.d_bits, max(abs(dk[0]), abs(dk[1])).bit_length() + 1)
        hk = (h[k][0] + dk[0], h[k][1] + dk[1])
        hs = (sat(hk[0], 24), sat(hk[1], 24))
        if hs != hk:
            stats.sat_h += 1
        h_new.append(hs)

    # Calibration
    hd = [conj(cmul(cshift(h_new[k], 8), cal[k])) for k in range(NUM_ANTENNAS)]
    for re, im in hd:
        stats.check("HD", re, 29)
        stats.check("HD", im, 29)
    lh = block_shift(hd, 29)
    d16 = [cshift(cshl(x, lh), 13) for x in hd]

    # Power step
    if valid:
        start = [cshift(x, 3) for x in v]
    else:
        start = [cshift(x, 4) for x in d16]
    t = (0, 0)
    for k in range(NUM_ANTENNAS):
        term = cmul_conj(d16[k], start[k])
        t = (t[0] + term[0], t[1] + term[1])
    stats.check("t", t[0], 31)
    stats.check("t", t[1], 31)
    s = conj(t)
    ls = block_shift([s], 31)
    big_s = cshift(cshl(s, ls), 19)
    age_new = 1 if not valid else min(age + 1, 255)

    # Floor
    if t == (0, 0) or lh + ls > 40:
        if t == (0, 0):
            stats.floor_t_zero += 1
        else:
            stats.floor_shift += 1
        return h_new, [cshift(x, 1) for x in d16], age_new, None

    u = [cmul(x, big_s) for x in d16]
    for re, im in u:
        stats.check("u", re, 29)
        stats.check("u", im, 29)
    lu = block_shift(u, 29)
    big_u = [cshift(cshl(x, lu), 13) for x in u]
    n = sum(x[0] * (x[0] >> 4) + x[1] * (x[1] >> 4) for x in big_u)
    stats.check("n", n, 31)
    if n < (1 << 24):
        stats.overflow.append(("n below 2^24", n, 31))
    j = max(0, (n.bit_length() - 23) >> 1)
    m = n >> (2 * j)
    sq = isqrt(m)
    if sq == 0:
        raise ModelError("reciprocal square root of zero")
    rs = ((1 << 22) - 1) // sq
    v_new = []
    for x in big_u:
        raw = ((x[0] * rs) >> (10 + j), (x[1] * rs) >> (10 + j))
        vs = (sat(raw[0], 15), sat(raw[1], 15))
        if vs != raw:
            stats.sat_v += 1
        v_new.append(vs)
    v12 = [cshift(x, 3) for x in v_new]
    return h_new, v_new, age_new, (v12, min(age_new, 31))


# ============================================================================
# Partition
# ============================================================================

class Entry:
    __slots__ = ("h", "v", "age", "valid", "known")

    def __init__(self):
        self.h = [(0, 0)] * NUM_ANTENNAS
        self.v = [(0, 0)] * NUM_ANTENNAS
        self.age = 0
        self.valid = False
        self.known = True


class Slot:
    __slots__ = ("station", "h", "big_h", "v", "age", "valid", "g", "p", "marked")

    def __init__(self, station, entry):
        self.station = station
        self.valid = entry.valid
        self.h = list(entry.h) if entry.valid else [(0, 0)] * NUM_ANTENNAS
        self.v = list(entry.v)
        self.age = entry.age if entry.valid else 0
        self.big_h = [cshift(x, 8) for x in self.h]
        self.g = [(0, 0)] * NUM_ANTENNAS
        self.p = 0
        self.marked = False


class Group:
    def __init__(self, local, cycle):
        self.local = local
        self.tones = 0
        self.pair_fixed = False
        self.slots = [None, None]
        self.opened = cycle
        self.fixed_at = None


class Partition:
    def __init__(self, index):
        self.index = index
        self.entries = [[Entry() for _ in range(NUM_LOCAL)] for _ in range(NUM_STATIONS)]
        self.group = None


# ============================================================================
# Block
# ============================================================================

class SvtModel:
    def __init__(self):
        self.stats = Stats()
        self.cycle = 0
        self.ctrl = 0
        self.mu = MU_RESET
        self.cal = [[CAL_RESET] * NUM_ANTENNAS for _ in range(NUM_SEGMENTS)]
        self.staging = [CAL_RESET] * 3
        self.staging_known = [False] * 3
        # The core's reset pin is still low, so STATUS reads its reset bit
        self.core_held = False
        self.reset_core()

    # ------------------------------------------------------------------ state

    def reset_core(self):
        self.last_tone = -10**9
        self.last_close = -10**9
        self.partitions = [Partition(p) for p in range(NUM_PARTITIONS)]
        self.distributor = [None] * NUM_PARTITIONS
        self.counters = {name: 0 for name in COUNTERS}
        self.known = {name: True for name in COUNTERS}

    def reset_axi(self):
        self.require_settled_refresh("AXI reset")
        if self.cycle - self.last_tone < SETTLE_TONE:
            for name in ("dropped", "conflicts"):
                self.known[name] = False
        self.set_enable(False)
        self.mu = MU_RESET
        self.cal = [[CAL_RESET] * NUM_ANTENNAS for _ in range(NUM_SEGMENTS)]
        self.staging = [CAL_RESET] * 3
        self.staging_known = [False] * 3

    def reset(self, core, axi):
        if axi and not core:
            self.reset_axi()
        elif axi:
            self.ctrl = 0
            self.mu = MU_RESET
            self.cal = [[CAL_RESET] * NUM_ANTENNAS for _ in range(NUM_SEGMENTS)]
            self.staging = [CAL_RESET] * 3
            self.staging_known = [False] * 3
        if core:
            self.reset_core()

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF_FFFF

    def advance(self, cycles):
        self.cycle += cycles

    def require_settled_refresh(self, what):
        if self.cycle - self.last_close < SETTLE_CLOSE:
            raise ModelError(f"{what} {self.cycle - self.last_close} cycles after a last tone")

    def require_settled_tones(self, what):
        if self.cycle - self.last_tone < SETTLE_TONE:
            raise ModelError(f"{what} {self.cycle - self.last_tone} cycles after a tone")

    @property
    def enabled(self):
        return bool(self.ctrl & 1)

    def open_groups(self):
        return [part for part in self.partitions if part.group is not None]

    def set_enable(self, enable):
        if self.enabled and not enable:
            for part in self.open_groups():
                if self.cycle - part.group.opened < SETTLE_PAIR:
                    raise ModelError("enable cleared before the group's first tone settled")
                part.group = None
                self.count("aborts")
        self.ctrl = 1 if enable else 0

    # ------------------------------------------------------------------ tones

    def tone(self, word):
        """Takes one tone at the decoder port. Returns the vectors it sends."""
        if self.core_held:
            raise ModelError("tone while the core is held in reset")
        self.last_tone = self.cycle
        y, xa, xb, sta_a, sta_b, tone, segment = unpack_tone(word)
        if not self.enabled:
            self.count("dropped")
            return []
        self.count("tones")

        group = tone >> 4
        position = tone & 15
        last = position == 15
        partition = partition_of(group)
        local = local_of(group)
        previous = self.distributor[partition]
        restart = (previous is not None and not previous[2]
                   and previous[0] == local and position <= previous[1])
        self.distributor[partition] = (local, position, last)
        if last:
            self.last_close = self.cycle
        cal = [cal_value(word) for word in self.cal[segment]]
        return self.partition_tone(self.partitions[partition], y, xa, xb, sta_a,
                                   sta_b, local, last, restart, cal)

    def partition_tone(self, part, y, xa, xb, sta_a, sta_b, local, last, restart, cal):
        # Slot conflict
        if sta_a is not None and sta_a == sta_b:
            sta_b = None
            self.count("conflicts")

        # Abort and open: a restart, another local group, or a tone that
        # would be the 17th of the open group
        if part.group is not None and (restart or part.group.local != local
                                       or part.group.tones == GROUP_TONES):
            part.group = None
            self.count("aborts")
        if part.group is None:
            part.group = Group(local, self.cycle)
        group = part.group
        group.tones += 1

        # Station pair
        stations = (sta_a, sta_b)
        if not group.pair_fixed and (sta_a is not None or sta_b is not None):
            group.pair_fixed = True
            group.fixed_at = self.cycle
            for index, station in enumerate(stations):
                if station is not None:
                    entry = part.entries[station][local]
                    if not entry.known:
                        raise ModelError(f"group reads an unknown entry of station {station}")
                    group.slots[index] = Slot(station, entry)

        # Use or drop
        used = True
        for index, station in enumerate(stations):
            if station is None:
                continue
            slot = group.slots[index]
            if slot is None or slot.station != station:
                used = False
        if used:
            self.accumulate(group, y, xa if sta_a is not None else (0, 0),
                            xb if sta_b is not None else (0, 0))
        else:
            self.count("dropped")

        if not last:
            return []

        # Close
        self.count("groups")
        part.group = None
        vectors = []
        for slot in group.slots:
            if slot is None or slot.marked:
                continue
            h_new, v_new, age_new, vector = refresh(slot.h, slot.g, slot.p, self.mu, cal,
                                                    slot.v, slot.age, slot.valid, self.stats)
            entry = part.entries[slot.station][local]
            entry.h = h_new
            entry.v = v_new
            entry.age = age_new
            entry.valid = True
            entry.known = True
            if vector is None:
                self.count("floors")
                continue
            v12, age = vector
            vectors.append(pack_vector(v12, slot.station, group_of(part.index, local), age))
            self.count("vectors")
        return vectors

    def accumulate(self, group, y, xa, xb):
        slot_a, slot_b = group.slots
        zero = [(0, 0)] * NUM_ANTENNAS
        big_ha = slot_a.big_h if slot_a else zero
        big_hb = slot_b.big_h if slot_b else zero
        errors = []
        for k in range(NUM_ANTENNAS):
            pa = cmul(big_ha[k], xa)
            pb = cmul(big_hb[k], xb)
            pk = (pa[0] + pb[0], pa[1] + pb[1])
            self.stats.check("P", pk[0], 30)
            self.stats.check("P", pk[1], 30)
            raw = (((y[k][0] << 13) - pk[0]) >> 11, ((y[k][1] << 13) - pk[1]) >> 11)
            ek = (sat(raw[0], 16), sat(raw[1], 16))
            if ek != raw:
                self.stats.sat_e += 1
            errors.append(ek)
        for slot, x in ((slot_a, xa), (slot_b, xb)):
            if slot is None:
                continue
            slot.g = [(gk[0] + ek[0], gk[1] + ek[1])
                      for gk, ek in zip(slot.g, (cmul_conj(e, x) for e in errors))]
            slot.p += x[0] * x[0] + x[1] * x[1]
            if slot.p >= (1 << 28):
                self.stats.overflow.append(("p", slot.p, 28))

    # ------------------------------------------------------------------ flush

    # A timed flush is one that the caller has placed to the cycle against
    # the pair decisions near it. A flush that reaches a partition in the
    # cycle its open group's pair is fixed is taken after the decision, so
    # the caller makes that call after the tone that fixed the pair.
    def flush(self, mask, timed=False):
        if mask == 0:
            return
        self.require_settled_refresh("flush")
        for part in self.partitions:
            for station in range(NUM_STATIONS):
                if (mask >> station) & 1:
                    for entry in part.entries[station]:
                        entry.valid = False
                        entry.known = True
            group = part.group
            if group is None:
                continue
            if not timed and not group.pair_fixed and self.cycle - group.opened < SETTLE_PAIR:
                raise ModelError("flush against a group whose pair may be unsettled")
            if not timed and group.pair_fixed and self.cycle - group.fixed_at < SETTLE_PAIR:
                raise ModelError("flush right after a group's pair was fixed")
            for slot in group.slots:
                if slot is not None and (mask >> slot.station) & 1:
                    slot.marked = True

    def forget_entries(self):
        for part in self.partitions:
            for row in part.entries:
                for entry in row:
                    entry.known = False

    # ------------------------------------------------------------------ registers

    def axi_write(self, address, data, strobes=0xF):
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        if address == ADDR_CTRL:
            new = merge_strobes(self.ctrl, data, strobes) & 1
            if self.enabled and not new:
                self.require_settled_tones("enable cleared")
            self.set_enable(bool(new))
        elif address == ADDR_MU:
            new = merge_strobes(self.mu, data, strobes) & 0xFF
            if new != self.mu:
                self.require_settled_refresh("MU change")
            self.mu = new
        elif address == ADDR_FLUSH:
            self.flush(merge_strobes(0, data, strobes) & 0xFF)
        elif ADDR_CAL <= address < ADDR_CAL_END:
            segment = (address - ADDR_CAL) >> 4
            antenna = (address >> 2) & 3
            if antenna < 3:
                if strobes != 0xF and self.staging[antenna] != self.cal[segment][antenna]:
                    raise ModelError("partial strobes on a staged word with another base")
                merged = merge_strobes(self.staging[antenna], data, strobes)
                self.staging[antenna] = merged & 0x0FFF_0FFF
                if strobes == 0xF:
                    self.staging_known[antenna] = True
            else:
                if not all(self.staging_known):
                    raise ModelError("calibration commit with an unknown staging register")
                merged = merge_strobes(self.cal[segment][3], data, strobes) & 0x0FFF_0FFF
                self.cal[segment] = list(self.staging) + [merged]

    def axi_read(self, address):
        address &= 0xFFC
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_MU:
            return self.mu
        if address == ADDR_STATUS:
            return 0b10 if self.core_held else 0
        for name, counter_address in COUNTER_ADDR.items():
            if address == counter_address:
                if not self.known[name]:
                    raise ModelError(f"counter {name} is not known here")
                return self.counters[name]
        if ADDR_CAL <= address < ADDR_CAL_END:
            segment = (address - ADDR_CAL) >> 4
            return self.cal[segment][(address >> 2) & 3]
        return 0
