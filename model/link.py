"""ARINC 818 link encoder and deframer model."""

# Ordered sets
IDLE = 0xBC95B5B5
SOFI3 = 0xBCB55656
SOFN3 = 0xBCB53636
EOFT = 0xBC957575
EOFN = 0xBC95D5D5
# The same EOFs sent with positive running disparity (K28.5 D21.5 first)
EOFT_POSITIVE = 0xBCB57575
EOFN_POSITIVE = 0xBCB5D5D5
EOFS = (EOFT, EOFN, EOFT_POSITIVE, EOFN_POSITIVE)
ORDERED_SET_FLAGS = 0b1000

# FC header fields
R_CTL_VIDEO = 0x44
TYPE_VIDEO = 0x61
END_SEQUENCE = 1 << 19
PARAMETER_LINE_START = 1 << 31
PARAMETER_ANCILLARY = 1 << 30
HEADER_WORDS = 6
MAX_PAYLOAD_WORDS = 528
OVERLONG_WORD = 536
SOURCE_ID = 0x000002
DESTINATION_ID = 0x000001

# ADVB container
CONTAINER_HEADER_WORDS = 22
CONTAINER_GEOMETRY_WORD = 10
CONTAINER_FORMAT_WORD = 11
PIXEL_FORMAT_BAYER12 = 0x0C

FRAME_GAP_IDLES = 6

# FIFO marker codes
FRAME_START = 1
LINE_START = 2
FRAME_END = 3
FRAME_CUT = 4


# CRC-32/BZIP2

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()
CRC_INITIAL = 0xFFFFFFFF


def crc_update_bytes(crc, data):
    """Advance a CRC-32/BZIP2 register over bytes, before the final XOR."""
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def crc_update_word(crc, word):
    """Advance a CRC-32/BZIP2 register over one word, MSB first."""
    return crc_update_bytes(crc, word.to_bytes(4, "big"))


def crc32_bzip2_bytes(data):
    """CRC-32/BZIP2 of a byte string."""
    return crc_update_bytes(CRC_INITIAL, data) ^ 0xFFFFFFFF


def crc32_bzip2(words):
    """CRC-32/BZIP2 of 32-bit words, each most significant byte first."""
    return crc32_bzip2_bytes(b"".join(word.to_bytes(4, "big") for word in words))


# Encoder

def line_words(pixels):
    """12-bit pixels packed MSB first into 32-bit words, last word zero-padded."""
    bits = 0
    for pixel in pixels:
        bits = (bits << 12) | (pixel & 0xFFF)
    bit_count = 12 * len(pixels)
    word_count = -(-bit_count // 32)
    bits <<= 32 * word_count - bit_count
    return [(bits >> (32 * (word_count - 1 - i))) & 0xFFFFFFFF for i in range(word_count)]


def _index_set(value):
    if value is None:
        return set()
    if isinstance(value, int):
        return {value}
    return set(value)


def _fc_header(frame, sequence_count, container_count):
    f_ctl = END_SEQUENCE if frame["end_sequence"] else 0
    parameter = frame["line"] & 0xFFF
    if frame["line_start"]:
        parameter |= PARAMETER_LINE_START
    if frame["ancillary"]:
        parameter |= PARAMETER_ANCILLARY
    return [
        (frame["r_ctl"] << 24) | DESTINATION_ID,
        SOURCE_ID,
        (frame["type"] << 24) | f_ctl,
        sequence_count & 0xFFFF,
        ((container_count & 0xFFFF) << 16) | 0xFFFF,
        parameter,
    ]


def _fc_frame(sof, payload, line=0, line_start=False, ancillary=False):
    return {
        "sof": sof,
        "payload": payload,
        "line": line,
        "line_start": line_start,
        "ancillary": ancillary,
        "end_sequence": False,
        "r_ctl": R_CTL_VIDEO,
        "type": TYPE_VIDEO,
    }


def _filler_words(count, seed):
    # Start with SOF and EOF values without K flags, to catch a receiver
    # that matches ordered sets on the data bits alone.
    words = [SOFI3, EOFN]
    for i in range(count):
        words.append(0x5A000000 | ((seed & 0xFF) << 16) | (i & 0xFFFF))
    return words[:count]


FAULT_NAMES = {
    "crc_error_frame",
    "drop_fc_frame",
    "k_in_payload",
    "missing_eof",
    "bad_r_ctl",
    "bad_type",
    "truncate_fc_frame",
    "no_end_sequence",
    "header_width",
    "header_height",
    "pixel_format",
    "short_container",
    "ancillary_fc_frame_after_line",
    "line_number_offset",
    "extra_line_words",
    "insert_words",
}


def encode_frame(raw, cfg, container_count=0, max_payload_words=528, ancillary_words=8, faults=None):
    """One video frame as a list of (word32, kflags4).

    The container FC frame (SOFi3) carries the 22-word container header and
    `ancillary_words` of ancillary data. Each line follows in SOFn3 FC frames
    of at most `max_payload_words`. Every FC frame is followed by 6 idles.
    The container describes the geometry of `raw` itself. FC frame indices in
    `faults` count from 0 at the container, including inserted ancillary FC
    frames. Faults:

    crc_error_frame i, drop_fc_frame i, k_in_payload i, missing_eof i,
    bad_r_ctl i, bad_type i (each an index or a collection of indices);
    truncate_fc_frame (i, n): EOF after the first n words after the SOF;
    no_end_sequence: End_Sequence left clear in the last FC frame;
    header_width w, header_height h, pixel_format f: container fields;
    short_container n: only n container payload words;
    ancillary_fc_frame_after_line k (or a collection): ancillary FC frame;
    line_number_offset: int added to every LINE, or {row: offset};
    extra_line_words {row: n}: n filler words appended to a line;
    insert_words (i, n, words) or a list of them: (word32, kflags4) words
    placed after the first n words that follow the SOF of FC frame i, so
    n beyond the CRC word places them after the EOF.
    """
    faults = dict(faults or {})
    unknown = set(faults) - FAULT_NAMES
    if unknown:
        raise ValueError(f"unknown faults {sorted(unknown)}")
    width = len(raw[0])
    height = len(raw)

    # build the container
    container = [0] * CONTAINER_HEADER_WORDS
    container[0] = (container_count & 0xFFFF) << 16
    header_width = faults.get("header_width", width)
    header_height = faults.get("header_height", height)
    container[CONTAINER_GEOMETRY_WORD] = ((header_width & 0xFFFF) << 16) | (header_height & 0xFFFF)
    container[CONTAINER_FORMAT_WORD] = faults.get("pixel_format", PIXEL_FORMAT_BAYER12) & 0xFF
    container_payload = container + _filler_words(ancillary_words, 0)
    if "short_container" in faults:
        container_payload = container_payload[: faults["short_container"]]
    frames = [_fc_frame(SOFI3, container_payload)]

    # split the lines into FC frames
    offsets = faults.get("line_number_offset", 0)
    ancillary_after = _index_set(faults.get("ancillary_fc_frame_after_line"))
    extra_words = faults.get("extra_line_words", {})
    for row in range(height):
        if isinstance(offsets, dict):
            line = row + offsets.get(row, 0)
        else:
            line = row + offsets
        words = line_words(raw[row]) + _filler_words(extra_words.get(row, 0), row + 1)
        for start in range(0, len(words), max_payload_words):
            chunk = words[start : start + max_payload_words]
            frames.append(_fc_frame(SOFN3, chunk, line=line, line_start=start == 0))
        if row in ancillary_after:
            filler = _filler_words(ancillary_words, row + 1)
            frames.append(_fc_frame(SOFN3, filler, line=row, ancillary=True))

    if not faults.get("no_end_sequence", False):
        frames[-1]["end_sequence"] = True
    for index in _index_set(faults.get("bad_r_ctl")):
        frames[index]["r_ctl"] = 0x22
    for index in _index_set(faults.get("bad_type")):
        frames[index]["type"] = 0x08

    # serialise with per-frame faults
    crc_errors = _index_set(faults.get("crc_error_frame"))
    dropped = _index_set(faults.get("drop_fc_frame"))
    k_words = _index_set(faults.get("k_in_payload"))
    missing_eof = _index_set(faults.get("missing_eof"))
    truncate = faults.get("truncate_fc_frame")
    insertions = faults.get("insert_words", [])
    if isinstance(insertions, tuple):
        insertions = [insertions]
    words = []
    for index, frame in enumerate(frames):
        if index in dropped:
            continue
        header = _fc_header(frame, index, container_count)
        body = header + frame["payload"]
        crc = crc32_bzip2(body)
        if index in crc_errors:
            crc ^= 1
        body.append(crc)
        flags = [0] * len(body)

        # flag byte 0 only, so the word stays a data word and not an ordered set
        if index in k_words:
            flags[HEADER_WORDS] = 0b0001
        if truncate is not None and truncate[0] == index:
            body = body[: truncate[1]]
            flags = flags[: truncate[1]]

        framed = list(zip(body, flags))
        if index not in missing_eof:
            eof = EOFT if frame["end_sequence"] else EOFN
            framed.append((eof, ORDERED_SET_FLAGS))

        # insert from the back so that earlier positions stay valid
        for target, position, extra in sorted(insertions, key=lambda item: -item[1]):
            if target == index:
                framed[position:position] = list(extra)
        words.append((frame["sof"], ORDERED_SET_FLAGS))
        words.extend(framed)
        words.extend([(IDLE, ORDERED_SET_FLAGS)] * FRAME_GAP_IDLES)
    return words


def fc_frame_words(sof, payload, r_ctl=R_CTL_VIDEO, type_code=TYPE_VIDEO, parameter=0, end_sequence=False):
    """One FC frame from SOF to EOF as (word32, kflags4), with a correct CRC."""
    f_ctl = END_SEQUENCE if end_sequence else 0
    header = [(r_ctl << 24) | DESTINATION_ID, SOURCE_ID, (type_code << 24) | f_ctl, 0, 0xFFFF, parameter]
    body = header + list(payload)
    body.append(crc32_bzip2(body))
    eof = EOFT if end_sequence else EOFN
    return [(sof, ORDERED_SET_FLAGS)] + [(word, 0) for word in body] + [(eof, ORDERED_SET_FLAGS)]


# Link cycles

INVALID_DATA = sum(SOFI3 << (32 * i) for i in range(4))
INVALID_KCHAR = 0x8888


def pack_cycles(words, start_position=0, idle_gap_cycles=0, invalid_every=0):
    """Link cycles (valid, kchar16, data128) carrying the words.

    The first word lands at word position `start_position`, idles fill the
    positions before it and the rest of the last cycle, and
    `idle_gap_cycles` cycles of idles follow. With `invalid_every` n > 0 a
    cycle with link_valid low follows every n valid cycles. Invalid cycles
    carry SOFi3 in every word, so a receiver that ignores link_valid fails.
    """
    idle = (IDLE, ORDERED_SET_FLAGS)
    stream = [idle] * start_position + list(words)
    stream += [idle] * (-len(stream) % 4)
    stream += [idle] * (4 * idle_gap_cycles)

    cycles = []
    valid_run = 0
    for base in range(0, len(stream), 4):
        if invalid_every and valid_run == invalid_every:
            cycles.append((0, INVALID_KCHAR, INVALID_DATA))
            valid_run = 0
        data = 0
        kchar = 0
        for i, (word, kflags) in enumerate(stream[base : base + 4]):
            data |= word << (32 * i)
            kchar |= kflags << (4 * i)
        cycles.append((1, kchar, data))
        valid_run += 1
    return cycles


def insert_stall(cycles, position, count):
    """Cycles with `count` cycles of link_valid low placed before cycle `position`."""
    return cycles[:position] + [(0, INVALID_KCHAR, INVALID_DATA)] * count + cycles[position:]


def cycle_words(cycles):
    """Words of the valid cycles as (word32, kflags4, cycle_index)."""
    words = []
    for index, (valid, kchar, data) in enumerate(cycles):
        if not valid:
            continue
        for i in range(4):
            words.append(((data >> (32 * i)) & 0xFFFFFFFF, (kchar >> (4 * i)) & 0xF, index))
    return words


# Deframer

class _FcFrame:
    def __init__(self, sof):
        self.sof = sof
        self.count = 0
        self.released = 0
        self.header = []
        self.held = None
        self.crc = CRC_INITIAL
        self.container = []
        self.video = False
        self.end_sequence = False
        self.ancillary = False
        self.overlong = False


class _Deframer:
    def __init__(self, cfg):
        self.cfg = cfg
        self.entries = []
        self.events = set()
        self.in_frame = False
        self.pending = []
        self.fc = None
        self.cycle = 0
        self.last_word_cycle = 0

    # FIFO writes

    def flush_payload(self):
        if not self.pending:
            return
        words = self.pending + [0] * (4 - len(self.pending))
        data = (words[0] << 96) | (words[1] << 64) | (words[2] << 32) | words[3]
        self.entries.append((0, data))
        self.pending = []

    def write_marker(self, code, line=0):
        self.flush_payload()
        self.entries.append((1, (code << 124) | (line & 0xFFF)))

    def cut_frame(self):
        self.write_marker(FRAME_CUT)
        self.in_frame = False

    # FC frame steps

    def header_done(self):
        fc = self.fc
        header = fc.header
        fc.video = header[0] >> 24 == R_CTL_VIDEO and header[2] >> 24 == TYPE_VIDEO
        fc.end_sequence = bool(header[2] & END_SEQUENCE)
        fc.ancillary = bool(header[5] & PARAMETER_ANCILLARY)
        if not fc.video:
            return

        if fc.sof == SOFI3:
            if self.in_frame:
                self.cut_frame()
            self.write_marker(FRAME_START)
            self.in_frame = True
        elif self.in_frame and header[5] & PARAMETER_LINE_START and not fc.ancillary:
            self.write_marker(LINE_START, header[5])
        if self.in_frame:
            self.last_word_cycle = self.cycle

    def payload_word(self, word):
        fc = self.fc
        if not fc.video:
            return
        if fc.sof == SOFI3:
            if len(fc.container) < CONTAINER_HEADER_WORDS:
                fc.container.append(word)
            return
        if fc.ancillary or not self.in_frame:
            return
        self.pending.append(word)
        if len(self.pending) == 4:
            self.flush_payload()

    def release(self, word):
        fc = self.fc
        fc.released += 1
        fc.crc = crc_update_word(fc.crc, word)
        if fc.released <= HEADER_WORDS:
            fc.header.append(word)
            if fc.released == HEADER_WORDS:
                self.header_done()
            return
        if not fc.overlong:
            self.payload_word(word)

    def check_container(self, fc):
        if fc.sof != SOFI3 or not fc.video:
            return
        if len(fc.container) < CONTAINER_HEADER_WORDS:
            self.events.add("HEADER_ERROR")
            return
        geometry = (self.cfg.width << 16) | self.cfg.height
        if fc.container[CONTAINER_GEOMETRY_WORD] != geometry:
            self.events.add("HEADER_ERROR")
        if fc.container[CONTAINER_FORMAT_WORD] & 0xFF != PIXEL_FORMAT_BAYER12:
            self.events.add("HEADER_ERROR")

    def frame_word(self, word):
        fc = self.fc
        fc.count += 1
        if fc.count == OVERLONG_WORD:
            self.events.add("FC_ERROR")
            fc.overlong = True

        # hold one word back, it is the CRC if an EOF follows
        if fc.held is not None:
            self.release(fc.held)
        fc.held = word
        if fc.video and self.in_frame:
            self.last_word_cycle = self.cycle

    def cut_fc_frame(self):
        self.events.add("FC_ERROR")
        self.check_container(self.fc)
        self.fc = None

    def end_by_eof(self):
        fc = self.fc
        self.fc = None
        if fc.count <= HEADER_WORDS:
            self.events.add("FC_ERROR")
            return

        if fc.held != fc.crc ^ 0xFFFFFFFF:
            self.events.add("CRC_ERROR")
        self.check_container(fc)
        if not (fc.video and self.in_frame):
            return
        self.last_word_cycle = self.cycle
        if fc.end_sequence:
            self.write_marker(FRAME_END)
            self.in_frame = False

    def time_out(self):
        self.events.add("LINK_TIMEOUT")
        if self.fc is not None:
            self.cut_fc_frame()
        self.cut_frame()

    def take(self, word, kflags, cycle):
        self.cycle = cycle
        if self.in_frame and cycle - self.last_word_cycle > self.cfg.link_timeout:
            self.time_out()

        ordered = kflags == ORDERED_SET_FLAGS and word >> 24 == 0xBC
        if ordered:
            if self.fc is not None:
                if word in EOFS:
                    self.end_by_eof()
                    return
                self.cut_fc_frame()
            if word in (SOFI3, SOFN3):
                self.fc = _FcFrame(word)
            return
        if self.fc is None:
            return
        if kflags:
            self.events.add("FC_ERROR")
        self.frame_word(word)

    def finish(self):
        if self.in_frame:
            self.time_out()


def deframe(words, cfg):
    """FIFO entries (marker_bit, data128) and link-side events of a word stream.

    `words` holds (word32, kflags4) or (word32, kflags4, cycle_index), as
    from cycle_words(). Without cycle indices, words are taken as four per
    clk_rx cycle. The writer never meets a full FIFO, so OVERFLOW is not
    modelled, and the path is taken as enabled throughout.

    The header of an FC frame takes effect when the word after header word
    5 arrives, so an FC frame cut or ended by an EOF within 6 words after
    its SOF neither starts, cuts nor marks anything. An FC frame belongs to
    the open video frame once its header shows R_CTL 0x44 and TYPE 0x61,
    and only its words restart the time-out count. The open frame is cut by
    the time-out before the first word whose cycle is more than
    LINK_TIMEOUT cycles after that of the last such word, and at the end of
    the input. The time-out ends any open FC frame as a cut, with its last
    word dropped. The logic adds a few cycles of latency, so cases should
    keep their gaps at least 8 cycles away from LINK_TIMEOUT.

    An FC frame over 535 words passes no payload from word 535 on, but an
    EOF still ends it, checks its CRC over every word and applies its
    End_Sequence bit. An ANCILLARY FC frame writes no LINE_START marker.
    """
    cfg.validate()
    deframer = _Deframer(cfg)
    for index, item in enumerate(words):
        if len(item) == 3:
            word, kflags, cycle = item
        else:
            word, kflags = item
            cycle = index // 4
        deframer.take(word, kflags, cycle)
    deframer.finish()
    return deframer.entries, deframer.events


def deframe_cycles(cycles, cfg):
    """deframe() of link cycles (valid, kchar16, data128)."""
    return deframe(cycle_words(cycles), cfg)
