"""Daroca-ISP reference model."""

from dataclasses import dataclass

PIXEL_MAX = 4095
ROW_STRIDE = 4096
DEFECT_LIST_ENTRIES = 1024
GEOMETRY_MIN = 8
GEOMETRY_MAX = 4096
LINK_TIMEOUT_MIN = 16
LINK_TIMEOUT_MAX = (1 << 20) - 1
MIRROR_SHIFT = 4

BAYER_TILES = {
    0: (("R", "G"), ("G", "B")),
    1: (("G", "R"), ("B", "G")),
    2: (("G", "B"), ("R", "G")),
    3: (("B", "G"), ("G", "R")),
}

GRADIENT_ORDER = ("H", "V", "A", "D")

# FIFO marker codes, bits 127:124 of a marker entry
FRAME_START = 1
LINE_START = 2
FRAME_END = 3
FRAME_CUT = 4

IRQ_BITS = {
    "FRAME_DONE": 0,
    "CRC_ERROR": 1,
    "FC_ERROR": 2,
    "HEADER_ERROR": 3,
    "OVERFLOW": 4,
    "LINK_TIMEOUT": 5,
    "LINE_SHORT": 6,
    "LINE_LONG": 7,
    "LINE_MISSING": 8,
    "LINE_ORDER": 9,
}


@dataclass
class Config:
    """Programmed configuration of one frame."""

    width: int = 64
    height: int = 16
    gain_en: bool = False
    static_en: bool = False
    dynamic_en: bool = False
    bayer: int = 0
    hot: int = 256
    cold: int = 256
    grad_dirs: int = 4
    link_timeout: int = 1024

    def __post_init__(self):
        self.validate()

    def validate(self):
        """Raise ValueError for a field that its register would refuse."""
        if not geometry_valid(self.width, self.height):
            raise ValueError(f"geometry {self.width} x {self.height} is not even and 8 to 4096")
        if self.bayer not in BAYER_TILES:
            raise ValueError(f"BAYER {self.bayer} is not 0 to 3")
        if not (0 <= self.hot <= PIXEL_MAX and 0 <= self.cold <= PIXEL_MAX):
            raise ValueError(f"HOT {self.hot} or COLD {self.cold} is not 0 to 4095")
        if self.grad_dirs not in (2, 3, 4):
            raise ValueError(f"GRAD_DIRS {self.grad_dirs} is not 2, 3 or 4")
        if not LINK_TIMEOUT_MIN <= self.link_timeout <= LINK_TIMEOUT_MAX:
            raise ValueError(f"LINK_TIMEOUT {self.link_timeout} is not 16 to 2**20 - 1")


def geometry_valid(width, height):
    """True when GEOMETRY accepts the width and height."""
    return all(size % 2 == 0 and GEOMETRY_MIN <= size <= GEOMETRY_MAX for size in (width, height))


def clamp(value):
    """Limit a value to 0..4095."""
    return min(PIXEL_MAX, max(0, value))


def irq_mask(events):
    """IRQ_STATUS bits for a set of event names."""
    mask = 0
    for name in events:
        mask |= 1 << IRQ_BITS[name]
    return mask


# Table words

def gain_word(gain, offset):
    """TABLE_DATA word of a gain entry."""
    return ((offset & 0xFFF) << 16) | (gain & 0xFFF)


def gain_entry(word):
    """(gain, signed offset) of a gain TABLE_DATA word."""
    offset = (word >> 16) & 0xFFF
    if offset >= 2048:
        offset -= 4096
    return word & 0xFFF, offset


def defect_word(valid, row, column):
    """TABLE_DATA word of a defect-list entry."""
    return (int(bool(valid)) << 31) | ((row & 0xFFF) << 16) | (column & 0xFFF)


def defect_entry(word):
    """(valid, row, column) of a defect-list TABLE_DATA word."""
    return (word >> 31) & 1, (word >> 16) & 0xFFF, word & 0xFFF


# Border mirroring

def mirror_index(index, size):
    """Index read for a coordinate at most two outside the frame.

    Whole 2 x 2 tiles are mirrored, so an outside coordinate moves by 4
    toward the inside and keeps its Bayer phase.
    """
    if not -2 <= index < size + 2:
        raise ValueError(f"index {index} is more than two outside 0..{size - 1}")
    if index < 0:
        return index + MIRROR_SHIFT
    if index >= size:
        return index - MIRROR_SHIFT
    return index


def pad_mirrored(image, border):
    """Image grown by `border` mirrored pixels on every side."""
    height = len(image)
    width = len(image[0])
    columns = [mirror_index(c, width) for c in range(-border, width + border)]
    padded = []
    for r in range(-border, height + border):
        source = image[mirror_index(r, height)]
        padded.append([source[c] for c in columns])
    return padded


# Column gain and offset

def column_gain(raw, gain_table, cfg):
    """Apply the per-column gain (1/1024 units) and signed offset."""
    if not cfg.gain_en:
        return [list(row) for row in raw]

    result = []
    for row in raw:
        line = []
        for column, pixel in enumerate(row):
            gain, offset = gain_table[column]
            line.append(clamp(((pixel * gain + 512) >> 10) + offset))
        result.append(line)
    return result


# Defect replacement

def _entry_position(defect_list, index):
    """Raster position of a valid list entry, else None."""
    if index >= DEFECT_LIST_ENTRIES or index >= len(defect_list):
        return None
    valid, row, column = defect_list[index]
    if not valid:
        return None
    return ROW_STRIDE * (row & 0xFFF) + (column & 0xFFF)


def static_matches(defect_list, width, height):
    """Set of (row, column) matched by the two-entry static-list rule."""
    matches = set()
    pointer = 0
    for row in range(height):
        for column in range(0, width, 2):
            even = ROW_STRIDE * row + column
            odd = even + 1
            first = _entry_position(defect_list, pointer)
            second = _entry_position(defect_list, pointer + 1)

            # consume and match as for one pair
            first_taken = first is not None and first <= odd
            second_taken = first_taken and second is not None and second <= odd
            if first == even:
                matches.add((row, column))
            if first == odd or (second_taken and second == odd):
                matches.add((row, column + 1))
            pointer += int(first_taken) + int(second_taken)
    return matches


def defect_replace(image, defect_list, cfg):
    """Replace flagged pixels by the median of their eight same-colour neighbours.

    The neighbours are the eight window taps around the pixel after
    mirroring, which never read the pixel itself. Entries past the end of a
    list shorter than 1,024 count as invalid.
    """
    height = len(image)
    width = len(image[0])
    padded = pad_mirrored(image, 2)
    if cfg.static_en:
        listed = static_matches(defect_list, width, height)
    else:
        listed = set()

    offsets = [(dr, dc) for dr in (-2, 0, 2) for dc in (-2, 0, 2) if (dr, dc) != (0, 0)]
    result = []
    for r in range(height):
        line = []
        for c in range(width):
            pixel = image[r][c]
            around = sorted(padded[r + 2 + dr][c + 2 + dc] for dr, dc in offsets)
            outlier = pixel > around[7] + cfg.hot or pixel + cfg.cold < around[0]
            if (cfg.dynamic_en and outlier) or (r, c) in listed:
                pixel = (around[3] + around[4] + 1) >> 1
            line.append(pixel)
        result.append(line)
    return result


# Demosaic

def site_colour(row, column, bayer):
    """Colour letter of a site, also valid for mirrored coordinates."""
    return BAYER_TILES[bayer][row & 1][column & 1]


def _neighbour_green(at, row, column):
    """Green estimate at a red or blue site that is not the pair's X site."""
    left = at(row, column - 1)
    right = at(row, column + 1)
    up = at(row - 1, column)
    down = at(row + 1, column)
    across = abs(left - right)
    along = abs(up - down)
    if across < along:
        return (left + right + 1) >> 1
    if along < across:
        return (up + down + 1) >> 1
    return (left + right + up + down + 2) >> 2


def _x_site_green(at, row, column, directions):
    """Edge-directed green estimate at the pair's X site."""
    x0 = at(row, column)
    g_left = at(row, column - 1)
    g_right = at(row, column + 1)
    g_up = at(row - 1, column)
    g_down = at(row + 1, column)
    green_sum = g_left + g_right + g_up + g_down

    candidates = {
        "H": (
            abs(g_left - g_right) + abs(2 * x0 - at(row, column - 2) - at(row, column + 2)),
            (2 * g_left + 2 * g_right + 2 * x0 - at(row, column - 2) - at(row, column + 2) + 2) >> 2,
        ),
        "V": (
            abs(g_up - g_down) + abs(2 * x0 - at(row - 2, column) - at(row + 2, column)),
            (2 * g_up + 2 * g_down + 2 * x0 - at(row - 2, column) - at(row + 2, column) + 2) >> 2,
        ),
        "A": (
            abs(at(row - 1, column + 1) - at(row + 1, column - 1))
            + abs(2 * x0 - at(row - 2, column + 2) - at(row + 2, column - 2)),
            (green_sum + 2 * x0 - at(row - 2, column + 2) - at(row + 2, column - 2) + 2) >> 2,
        ),
        "D": (
            abs(at(row - 1, column - 1) - at(row + 1, column + 1))
            + abs(2 * x0 - at(row - 2, column - 2) - at(row + 2, column + 2)),
            (green_sum + 2 * x0 - at(row - 2, column - 2) - at(row + 2, column + 2) + 2) >> 2,
        ),
    }

    # pick the smallest gradient, earlier direction on a tie
    best_gradient, best_estimate = candidates["H"]
    for name in GRADIENT_ORDER[1:directions]:
        gradient, estimate = candidates[name]
        if gradient < best_gradient:
            best_gradient, best_estimate = gradient, estimate
    return clamp(best_estimate)


def _rgb(colours):
    return colours["R"], colours["G"], colours["B"]


def demosaic_pair(at, row, column, cfg):
    """Two (r, g, b) pixels of the pair at (row, column), column even."""
    if site_colour(row, column, cfg.bayer) == "G":
        green_column, x_column = column, column + 1
    else:
        green_column, x_column = column + 1, column
    x_colour = site_colour(row, x_column, cfg.bayer)
    y_colour = "B" if x_colour == "R" else "R"

    # six green estimates
    x_green = _x_site_green(at, row, x_column, cfg.grad_dirs)
    far_column = 2 * green_column - x_column
    far_green = _neighbour_green(at, row, far_column)
    diagonal_green = {}
    for dr in (-1, 1):
        for dc in (-1, 1):
            diagonal_green[(dr, dc)] = _neighbour_green(at, row + dr, x_column + dc)

    # output at the X site
    colour_sum = 4 * x_green
    for (dr, dc), estimate in diagonal_green.items():
        colour_sum += at(row + dr, x_column + dc) - estimate
    x_pixel = {
        x_colour: at(row, x_column),
        "G": x_green,
        y_colour: clamp((colour_sum + 2) >> 2),
    }

    # output at the green site
    g0 = at(row, green_column)
    side = green_column - x_column
    row_sum = 2 * g0 + (at(row, x_column) - x_green) + (at(row, far_column) - far_green)
    column_sum = 2 * g0
    for dr in (-1, 1):
        column_sum += at(row + dr, green_column) - diagonal_green[(dr, side)]
    green_pixel = {
        x_colour: clamp((row_sum + 1) >> 1),
        "G": g0,
        y_colour: clamp((column_sum + 1) >> 1),
    }

    if x_column == column:
        return _rgb(x_pixel), _rgb(green_pixel)
    return _rgb(green_pixel), _rgb(x_pixel)


def demosaic(image, cfg):
    """Edge-directed demosaic, a list of rows of (r, g, b)."""
    height = len(image)
    width = len(image[0])
    padded = pad_mirrored(image, 2)

    def at(row, column):
        return padded[row + 2][column + 2]

    # Read row -1 as row 1 for output row 0, because row 3 has not arrived yet
    def at_top(row, column):
        return at(1 if row == -1 else row, column)

    result = []
    for r in range(height):
        line = []
        for c in range(0, width, 2):
            line.extend(demosaic_pair(at_top if r == 0 else at, r, c, cfg))
        result.append(line)
    return result


def process_frame(raw, gain_table, defect_list, cfg):
    """Gain, defect replacement and demosaic of one raw frame."""
    cfg.validate()
    gained = column_gain(raw, gain_table, cfg)
    fixed = defect_replace(gained, defect_list, cfg)
    return demosaic(fixed, cfg)


# Output

def pixel_word(pixel):
    """36-bit pixel, red in bits 35:24, green 23:12, blue 11:0."""
    red, green, blue = pixel
    return (red << 24) | (green << 12) | blue


def output_pairs(rgb, cfg):
    """Output pairs as (sof, sol, eol, eof, data72) in transfer order."""
    height = len(rgb)
    width = len(rgb[0])
    last_pair = width // 2 - 1
    pairs = []
    for r in range(height):
        for p in range(width // 2):
            data = (pixel_word(rgb[r][2 * p + 1]) << 36) | pixel_word(rgb[r][2 * p])
            sof = int(r == 0 and p == 0)
            sol = int(p == 0)
            eol = int(p == last_pair)
            eof = int(r == height - 1 and p == last_pair)
            pairs.append((sof, sol, eol, eof, data))
    return pairs


# Unpacker

def marker_entry(code, line=0):
    """FIFO marker entry as (marker_bit, data128)."""
    return 1, (code << 124) | (line & 0xFFF)


def entries_per_line(width):
    """Payload entries that one line may use."""
    return -(-12 * width // 128)


class _Unpacker:
    def __init__(self, cfg):
        self.width = cfg.width
        self.height = cfg.height
        self.line_limit = entries_per_line(cfg.width)
        self.frames = []
        self.events = set()
        self.rows = None
        self.line = None

    def start_frame(self):
        self.rows = []
        self.line = None

    def open_line(self):
        self.line = []
        self.line_entries = 0
        self.bits = 0
        self.bit_count = 0

    def complete_line(self):
        if self.line is None:
            return
        if len(self.line) < self.width:
            self.events.add("LINE_SHORT")
            self.line.extend([0] * (self.width - len(self.line)))
        self.rows.append(self.line)
        self.line = None

    def pad_rows(self, count):
        if len(self.rows) < count:
            self.events.add("LINE_MISSING")
        while len(self.rows) < count:
            self.rows.append([0] * self.width)

    def end_frame(self):
        self.complete_line()
        self.pad_rows(self.height)
        self.frames.append(self.rows)
        self.rows = None

    def line_start(self, number):
        self.complete_line()
        if len(self.rows) <= number < self.height:
            self.pad_rows(number)
            self.open_line()
        else:
            self.events.add("LINE_ORDER")

    def payload(self, data):
        if self.line is None:
            return
        self.line_entries += 1
        if self.line_entries > self.line_limit:
            self.events.add("LINE_LONG")
            return

        # unpack 12-bit pixels, most significant bit first
        self.bits = (self.bits << 128) | data
        self.bit_count += 128
        while self.bit_count >= 12 and len(self.line) < self.width:
            self.bit_count -= 12
            self.line.append((self.bits >> self.bit_count) & 0xFFF)
        self.bits &= (1 << self.bit_count) - 1

    def take(self, marker, data):
        code = data >> 124
        if self.rows is None:
            if marker and code == FRAME_START:
                self.start_frame()
            return
        if not marker:
            self.payload(data)
        elif code == FRAME_START:
            self.end_frame()
            self.start_frame()
        elif code == LINE_START:
            self.line_start(data & 0xFFF)
        elif code in (FRAME_END, FRAME_CUT):
            self.end_frame()


def unpack_stream(entries, cfg):
    """Raw frames rebuilt from FIFO entries, with the core-side events.

    Only frames that end (FRAME_END, FRAME_CUT or a new FRAME_START) are
    returned. The path is taken as enabled throughout, so the stall time-out
    of a disabled path is not modelled. Marker codes other than 1 to 4 are
    ignored.
    """
    cfg.validate()
    unpacker = _Unpacker(cfg)
    for marker, data in entries:
        unpacker.take(marker, data)
    return unpacker.frames, unpacker.events
