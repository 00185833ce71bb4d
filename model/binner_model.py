"""Binner reference model"""

from fractions import Fraction

NUM_SLICES = 16
NUM_PARTS = 8
TILES = 16
SLOTS = 8
WINDOW_W = 16
WINDOW_H = 8

# Drain timing fixed by the port contract
DECISION_TO_PORT = 5
RETURN_TO_DECISION = 7

# Reset values of the settings registers
CTRL_RESET = 0x2
ID_VALUE = (NUM_PARTS << 8) | NUM_SLICES


def fp32_value(bits):
    """Exact value of an FP32 word, denormals taken as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction(0x800000 | mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def truncate_significant(value, bits):
    """Truncate a positive rational toward zero to a number of significant bits."""
    if value <= 0:
        return Fraction(0)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - bits + 1)
    return (value // ulp) * ulp


class Settings:
    """Working copy of the settings, as loaded at a pass's first beat."""

    def __init__(self, start=None, scale=None, far=0, x0=0, y0=0, threshold=0):
        self.start = list(start) if start else [0] * NUM_SLICES
        self.scale = list(scale) if scale else [0] * NUM_SLICES
        self.far = far
        self.x0 = x0
        self.y0 = y0
        self.threshold = threshold

    def copy(self):
        return Settings(self.start, self.scale, self.far, self.x0, self.y0, self.threshold)

    def register_writes(self):
        """(address, data) pairs that program these settings."""
        writes = [(0x008, self.threshold), (0x00C, (self.y0 << 16) | self.x0), (0x010, self.far)]
        for s in range(NUM_SLICES):
            writes.append((0x040 + 4 * s, self.start[s]))
            writes.append((0x080 + 4 * s, self.scale[s]))
        return writes


def quantize(depth, settings):
    """Slice and fine key of a depth, or None when it is out of range."""
    exponent = (depth >> 23) & 0xFF
    if depth >> 31 or exponent == 0xFF:
        return None
    if depth < settings.start[0] or depth >= settings.far:
        return None
    slice_index = max(s for s in range(NUM_SLICES) if settings.start[s] <= depth)

    # difference truncated to 24 significant bits
    diff = fp32_value(depth) - fp32_value(settings.start[slice_index])
    diff = truncate_significant(diff, 24)
    if diff < Fraction(2) ** -126:
        diff = Fraction(0)
    if diff == 0:
        return slice_index, 0

    # exact product with the scale, clamped
    scale = settings.scale[slice_index]
    if scale >> 31:
        return slice_index, 0
    if (scale >> 23) & 0xFF == 0xFF:
        return slice_index, 255
    key = int(diff * fp32_value(scale))
    return slice_index, min(255, key)


class Beat:
    """One Gaussian beat on gs_data."""

    def __init__(self, gid=0, depth=0, x_min=0, x_max=0, y_min=0, y_max=0, last=0, reserved=0):
        self.gid = gid
        self.depth = depth
        self.x_min = x_min
        self.x_max = x_max
        self.y_min = y_min
        self.y_max = y_max
        self.last = last
        self.reserved = reserved

    def word(self):
        return ((self.reserved << 121) | (self.last << 120) | (self.y_max << 104) | (self.y_min << 88)
                | (self.x_max << 72) | (self.x_min << 56) | (self.depth << 24) | self.gid)

    def is_empty(self):
        return self.x_min > self.x_max or self.y_min > self.y_max


def clip(beat, settings):
    """Clipped bounds in window coordinates, or None outside the window."""
    cx_min = max(beat.x_min, settings.x0)
    cx_max = min(beat.x_max, settings.x0 + WINDOW_W - 1)
    cy_min = max(beat.y_min, settings.y0)
    cy_max = min(beat.y_max, settings.y0 + WINDOW_H - 1)
    if cx_min > cx_max or cy_min > cy_max:
        return None
    return (cx_min - settings.x0, cx_max - settings.x0, cy_min - settings.y0, cy_max - settings.y0)


def covered_tiles(bounds, part):
    """Local tiles of one partition's group inside window bounds, in binning order."""
    wx_min, wx_max, wy_min, wy_max = bounds
    gx, gy = part % 4, part // 4
    tiles = []
    for ly in range(4):
        y = gy * 4 + ly
        if not wy_min <= y <= wy_max:
            continue
        for lx in range(4):
            x = gx * 4 + lx
            if wx_min <= x <= wx_max:
                tiles.append(ly * 4 + lx)
    return tiles


class PassResult:
    """Everything a pass produces at the ports, independent of timing."""

    def __init__(self, settings):
        self.settings = settings
        self.lists = [dict() for _ in range(NUM_PARTS)]
        self.spills = [[] for _ in range(NUM_PARTS)]
        self.drop_window = 0
        self.drop_depth = 0

    def sorted_lists(self, part):
        """Lists of a partition in drain order, each sorted by key with ties in slot order."""
        result = []
        for address in sorted(self.lists[part]):
            entries = self.lists[part][address]
            ordered = sorted(entries, key=lambda entry: entry >> 24)
            result.append((address >> 4, address & 0xF, ordered))
        return result

    def overflow(self, part):
        return len(self.spills[part])


def bin_pass(beats, settings):
    """Quantize, clip and bin one pass."""
    result = PassResult(settings)
    for beat in beats:
        if beat.is_empty():
            continue
        bounds = clip(beat, settings)
        if bounds is None:
            result.drop_window += 1
            continue
        quantized = quantize(beat.depth, settings)
        if quantized is None:
            result.drop_depth += 1
            continue
        slice_index, key = quantized
        entry = (key << 24) | beat.gid
        for part in range(NUM_PARTS):
            for tile in covered_tiles(bounds, part):
                entries = result.lists[part].setdefault(slice_index * TILES + tile, [])
                if len(entries) < SLOTS:
                    entries.append(entry)
                else:
                    result.spills[part].append((slice_index << 36) | (tile << 32) | entry)
    return result


def live_blocks(return_word, threshold):
    """Block-live bits of a return word against a pass's threshold."""
    if return_word >> 267 & 1:
        return 0
    live = 0
    for block in range(16):
        transmittance = (return_word >> (16 * block)) & 0x7FFF
        if transmittance >= threshold & 0x7FFF:
            live |= 1 << block
    return live


def return_word(kill, slice_index, part, tile, transmittances):
    word = (kill << 267) | (slice_index << 263) | (part << 260) | (tile << 256)
    for block, value in enumerate(transmittances):
        word |= (value & 0xFFFF) << (16 * block)
    return word


class DrainModel:
    """Cycle model of one partition's drain with its render port always ready.

    Decisions take one cycle for a list that is sent and none for a skipped one.
    A return at the pin in cycle c is applied from cycle c + 4, the plan's own
    figure, which is inside the contract's bound of c + 7.
    """

    RETURN_LATENCY = 4

    def __init__(self, lists, threshold, skip=True, buffer_entries=16):
        self.lists = lists
        self.threshold = threshold
        self.skip = skip
        self.buffer_entries = buffer_entries

    def run(self, return_delay, return_policy, start_cycle=0):
        """Sent stream as (offer cycle, slice, tile, mask, entries) and the end-beat cycle.

        return_delay(index) gives cycles between a list's last entry and its return,
        return_policy(slice, tile) gives the return word's transmittances and kill.
        """
        masks = [0xFFFF] * TILES
        pending = []
        sent = []
        cycle = start_cycle
        port_free = start_cycle
        position = 0
        while position < len(self.lists):
            for apply_cycle, tile, live in list(pending):
                if apply_cycle <= cycle:
                    masks[tile] &= live
                    pending.remove((apply_cycle, tile, live))
            if self.skip and not any(masks):
                break
            slice_index, tile, entries = self.lists[position]
            position += 1
            if self.skip and masks[tile] == 0:
                continue
            offer = max(cycle + DECISION_TO_PORT, port_free)
            finish = offer + len(entries) - 1
            port_free = finish + 1
            sent.append((offer, slice_index, tile, masks[tile], entries))
            kill, transmittances = return_policy(slice_index, tile)
            word = return_word(kill, slice_index, 0, tile, transmittances)
            pin = finish + 1 + return_delay(len(sent) - 1)
            pending.append((pin + self.RETURN_LATENCY, tile, live_blocks(word, self.threshold)))
            cycle += 1
            while port_free - (cycle + DECISION_TO_PORT) > self.buffer_entries:
                cycle += 1
        end_cycle = max(cycle + DECISION_TO_PORT, port_free)
        return sent, end_cycle


class Counters:
    """Overflow and drop counters with the contract's wrap and clear rules, and STATUS.SPILLED."""

    def __init__(self):
        self.overflow = [0] * NUM_PARTS
        self.drop_window = 0
        self.drop_depth = 0
        self.spilled = 0

    def add_pass(self, result):
        for part in range(NUM_PARTS):
            self.overflow[part] = (self.overflow[part] + result.overflow(part)) & 0xFFFFFFFF
        self.drop_window = (self.drop_window + result.drop_window) & 0xFFFFFFFF
        self.drop_depth = (self.drop_depth + result.drop_depth) & 0xFFFFFFFF
        if any(result.overflow(part) for part in range(NUM_PARTS)):
            self.spilled = 1

    def clear(self, increment_in_same_cycle=False):
        fill = 1 if increment_in_same_cycle else 0
        self.overflow = [fill] * NUM_PARTS
        self.drop_window = 0
        self.drop_depth = 0
        self.spilled = fill

    def core_reset(self):
        """A core reset clears the counters and SPILLED; an AXI reset alone changes neither."""
        self.__init__()

    def registers(self):
        values = {0x100 + 4 * part: self.overflow[part] for part in range(NUM_PARTS)}
        values[0x120] = self.drop_window
        values[0x124] = self.drop_depth
        return values
