"""Transaction-level model of wgacc, exact to the bit at the wavelet links."""

from collections import deque

from . import fp

STORE_LINES = 256
LINE_ACTIVATIONS = 16
BANK_ROWS = 128
MAX_ROW_INDEX = 1 << 16
COUNT_LIMIT = 255

# fabric registers after hresetn
RESET_CHANNELS = 0x00020100
RESET_TILE_SIZE = 0x00000101
RESET_TILE_BASE = 0x00000000

# START outcomes
ACCEPTED = "accepted"
GEOMETRY_ERROR = "geometry_error"
REFUSED = "command_refused"


def geometry_error(rows, groups, row_base, group_base):
    """Return the reason a tile geometry is refused, or None."""
    if rows < 1 or groups < 1:
        return "rows and groups must be at least 1"
    if rows * groups > BANK_ROWS:
        return "rows x groups above %d" % BANK_ROWS
    if group_base + groups > STORE_LINES:
        return "group_base + groups above %d" % STORE_LINES
    if row_base + rows > MAX_ROW_INDEX:
        return "row_base + rows above %d" % MAX_ROW_INDEX
    return None


class Tile:
    """One open tile: its geometry and its bank of FP32 words."""

    def __init__(self, rows, groups, row_base=0, group_base=0):
        reason = geometry_error(rows, groups, row_base, group_base)
        if reason:
            raise ValueError(reason)
        self.rows = rows
        self.groups = groups
        self.row_base = row_base
        self.group_base = group_base
        self.bank = [[fp.POSITIVE_ZERO] * LINE_ACTIVATIONS for _ in range(rows * groups)]

    def holds(self, row):
        return self.row_base <= row < self.row_base + self.rows

    def bank_row(self, row, group):
        return (row - self.row_base) * self.groups + group

    def accumulate(self, row, delta, store):
        for group in range(self.groups):
            line = store[self.group_base + group]
            words = self.bank[self.bank_row(row, group)]
            for column in range(LINE_ACTIVATIONS):
                words[column] = fp.multiply_add(words[column], delta, line[column])

    def word(self, row, column):
        """Word at tile row `row - row_base` and column `column` (0 .. 16G-1)."""
        group, lane = divmod(column, LINE_ACTIVATIONS)
        return self.bank[self.bank_row(row, group)][lane]

    def drain_words(self):
        # bank rows in order give tile rows in order, each in column order
        return [word for words in self.bank for word in words]


class Block:
    """Core of wgacc as the wavelet links and the commands see it.

    Events are applied in the order in which the block takes them. Timing is
    not modelled, so a DRAIN returns its whole tile at once and the other bank
    is always clear by the next DRAIN.
    """

    def __init__(self, store=None):
        # Activations survive a core reset but are undefined after power-up,
        # so a fresh model starts from a zero store unless it is given one.
        if store is None:
            store = [[0] * LINE_ACTIVATIONS for _ in range(STORE_LINES)]
        self.store = store
        self.fabric_reset()
        self.reset()

    def reset(self):
        """Core reset. The core then reloads its channel numbers from CHANNELS."""
        self._load_channels(self.channels)
        self.load_pointer = 0
        self.line = []
        self.tile = None
        self.waiting = deque()
        self.dropped_other = 0
        self.dropped_outside = 0

    # commands

    def set_channels(self, activation, delta, egress):
        self.channels = (egress & 0x1F) << 16 | (delta & 0x1F) << 8 | activation & 0x1F
        self._load_channels(self.channels)

    def _load_channels(self, value):
        self.activation_channel = value & 0x1F
        self.delta_channel = value >> 8 & 0x1F
        self.egress_channel = value >> 16 & 0x1F

    def set_load_pointer(self, group):
        self.load_pointer = group & 0xFF
        self.line = []

    def start(self, rows, groups, row_base=0, group_base=0):
        if geometry_error(rows, groups, row_base, group_base):
            self.geometry_error = True
            return GEOMETRY_ERROR
        if self.tile is not None:
            self.command_refused = True
            return REFUSED
        self.tile = Tile(rows, groups, row_base, group_base)
        self._release_waiting()
        return ACCEPTED

    def drain(self):
        """Close the open tile and return its egress wavelets as (tag, data) pairs.

        Returns None, and sets command_refused, when no tile is open.
        """
        if self.tile is None:
            self.command_refused = True
            return None
        words = self.tile.drain_words()
        self.tile = None
        return [(self.egress_channel, word) for word in words]

    def write_register(self, address, value):
        """Apply a host write to CHANNELS, TILE_SIZE, TILE_BASE, LOAD_POINTER or COMMAND.

        Returns the drained tile for a DRAIN, as drain() does, and None otherwise.
        """
        if address == 0x004:
            self.set_channels(value & 0x1F, value >> 8 & 0x1F, value >> 16 & 0x1F)
        elif address == 0x008:
            self.tile_size = value & 0xFFFF
        elif address == 0x00C:
            self.tile_base = value & 0xFFFFFF
        elif address == 0x010:
            self.set_load_pointer(value & 0xFF)
        elif address == 0x014:
            command = value & 3
            if command == 1:
                self.start(self.tile_size & 0xFF, self.tile_size >> 8,
                           self.tile_base & 0xFFFF, self.tile_base >> 16)
            elif command == 2:
                return self.drain()
        return None

    def fabric_reset(self):
        """Fabric reset. The core keeps its channel numbers and its tiles."""
        self.channels = RESET_CHANNELS
        self.tile_size = RESET_TILE_SIZE
        self.tile_base = RESET_TILE_BASE
        self.geometry_error = False
        self.command_refused = False

    # ingress

    def wavelet(self, tag, data):
        """Take one ingress wavelet."""
        if self.waiting:
            self.waiting.append((tag, data))
        else:
            self._classify(tag, data)

    def activation(self, low, high):
        self.wavelet(self.activation_channel, (high & 0xFFFF) << 16 | (low & 0xFFFF))

    def delta(self, row, value):
        self.wavelet(self.delta_channel, (row & 0xFFFF) << 16 | (value & 0xFFFF))

    def load_line(self, activations):
        """Send one line of 16 BF16 activations as eight wavelets."""
        for index in range(0, LINE_ACTIVATIONS, 2):
            self.activation(activations[index], activations[index + 1])

    def _classify(self, tag, data):
        if tag == self.activation_channel:
            self._load(data)
        elif tag == self.delta_channel:
            self._delta(data)
        else:
            self.dropped_other += 1

    def _load(self, data):
        self.line += [data & 0xFFFF, data >> 16 & 0xFFFF]
        if len(self.line) == LINE_ACTIVATIONS:
            self.store[self.load_pointer] = self.line
            self.load_pointer = (self.load_pointer + 1) % STORE_LINES
            self.line = []

    def _delta(self, data):
        value = data & 0xFFFF
        row = data >> 16 & 0xFFFF
        if fp.is_zero_bf16(value):
            return
        if self.tile is None:
            # A nonzero delta holds the ingress until a tile opens.
            self.waiting.append((self.delta_channel, data))
            return
        if not self.tile.holds(row):
            self.dropped_outside += 1
            return
        self.tile.accumulate(row, value, self.store)

    def _release_waiting(self):
        # The delta at the head was classified when it arrived. The wavelets
        # behind it are classified now, with the channel numbers of now.
        pending = list(self.waiting)
        self.waiting.clear()
        if not pending:
            return
        self._delta(pending[0][1])
        for tag, data in pending[1:]:
            self._classify(tag, data)

    # status

    def counts(self):
        """Drop counts and load state as CORE_STATUS shows them."""
        return {
            "line_partly_filled": bool(self.line),
            "load_pointer": self.load_pointer,
            "dropped_other": min(self.dropped_other, COUNT_LIMIT),
            "dropped_outside": min(self.dropped_outside, COUNT_LIMIT),
        }


def run(events, block=None):
    """Apply a list of events and return the egress wavelets of each drained tile.

    Events are tuples: ("activation", low, high), ("line", [16 values]),
    ("delta", row, value), ("wavelet", tag, data),
    ("start", rows, groups, row_base, group_base), ("drain",),
    ("channels", activation, delta, egress), ("load_pointer", group),
    ("write", address, value), ("reset",), ("fabric_reset",).
    """
    block = block or Block()
    tiles = []
    for event in events:
        kind, arguments = event[0], event[1:]
        if kind == "activation":
            block.activation(*arguments)
        elif kind == "line":
            block.load_line(*arguments)
        elif kind == "delta":
            block.delta(*arguments)
        elif kind == "wavelet":
            block.wavelet(*arguments)
        elif kind == "start":
            block.start(*arguments)
        elif kind == "drain":
            words = block.drain()
            if words is not None:
                tiles.append(words)
        elif kind == "channels":
            block.set_channels(*arguments)
        elif kind == "load_pointer":
            block.set_load_pointer(*arguments)
        elif kind == "write":
            words = block.write_register(*arguments)
            if words is not None:
                tiles.append(words)
        elif kind == "reset":
            block.reset()
        elif kind == "fabric_reset":
            block.fabric_reset()
        else:
            raise ValueError("unknown event %r" % (kind,))
    return tiles
