"""Reference model self-test."""

import random
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import daroca_model as model  # noqa: E402
import link  # noqa: E402

passed = 0
failed = 0


def first_difference(got, expected, path=""):
    """Path and values of the first mismatch inside nested lists and tuples."""
    sequences = (list, tuple)
    if isinstance(got, sequences) and isinstance(expected, sequences):
        for index, (left, right) in enumerate(zip(got, expected)):
            if left != right:
                return first_difference(left, right, f"{path}[{index}]")
        return f"{path} has length {len(got)}, expected {len(expected)}"
    return f"{path} is {got!r}, expected {expected!r}"


def compare(got, expected):
    """(True, "") on a match, else (False, a description)."""
    if got == expected:
        return True, ""
    text = f"got {got!r}, expected {expected!r}"
    if len(text) > 300:
        text = first_difference(got, expected)
    return False, text


def check(name, got, expected):
    global passed, failed
    ok, message = compare(got, expected)
    if ok:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name}: {message}")


def flat(width, height, value):
    return [[value] * width for _ in range(height)]


def copy(image):
    return [line[:] for line in image]


def random_raw(width, height, seed):
    generator = random.Random(seed)
    return [[generator.randrange(4096) for _ in range(width)] for _ in range(height)]


def raises(action):
    try:
        action()
    except ValueError:
        return True
    return False


def words_to_pixels(words, width):
    """Pixels of a line whose payload ends after `words`, zero-padded."""
    bits = 0
    for word in words:
        bits = (bits << 32) | word
    bit_count = 32 * len(words)
    bits <<= 12 * width
    return [(bits >> (bit_count + 12 * (width - 1 - k))) & 0xFFF for k in range(width)]


def fc_frame_starts(words):
    """Word indices of the SOFs in an encoded word list."""
    return [i for i, (word, kflags) in enumerate(words) if word in (link.SOFI3, link.SOFN3) and kflags == 0b1000]


def container_payload(width, height):
    words = [0] * link.CONTAINER_HEADER_WORDS
    words[link.CONTAINER_GEOMETRY_WORD] = (width << 16) | height
    words[link.CONTAINER_FORMAT_WORD] = link.PIXEL_FORMAT_BAYER12
    return words


IDLE_WORD = (link.IDLE, link.ORDERED_SET_FLAGS)


def link_round_trip(raws, cfg, faults=None, max_payload_words=528, start_position=0, gap=0, invalid_every=0):
    """Encode frames, pack them into cycles, deframe and unpack."""
    cycles = []
    for count, raw in enumerate(raws):
        words = link.encode_frame(raw, cfg, container_count=count, max_payload_words=max_payload_words,
                                  faults=faults)
        cycles += link.pack_cycles(words, start_position, gap, invalid_every)
    entries, link_events = link.deframe_cycles(cycles, cfg)
    frames, core_events = model.unpack_stream(entries, cfg)
    return frames, link_events | core_events, entries


def test_crc():
    value = link.crc32_bzip2_bytes(b"123456789")
    check("check value of 123456789", hex(value), "0xfc891918")
    check("word CRC equals byte CRC", link.crc32_bzip2([0x31323334, 0x35363738]),
          link.crc32_bzip2_bytes(b"12345678"))

    # corrupt one expected value on purpose
    ok, message = compare(value, 0xFC891918 ^ 1)
    print(f"corrupted expectation gives: {message}")
    check("corrupted expected value is reported as a mismatch", ok, False)


def test_config():
    check("geometry 8 x 8 and 4096 x 4096 accepted", (model.geometry_valid(8, 8), model.geometry_valid(4096, 4096)),
          (True, True))
    check("odd HEIGHT refused", model.geometry_valid(64, 15), False)
    check("odd WIDTH refused", model.geometry_valid(63, 16), False)
    check("HEIGHT 6 and 4098 refused", (model.geometry_valid(64, 6), model.geometry_valid(64, 4098)), (False, False))
    check("Config with an odd HEIGHT raises", raises(lambda: model.Config(height=15)), True)
    check("Config with LINK_TIMEOUT 15 raises", raises(lambda: model.Config(link_timeout=15)), True)
    check("Config with GRAD_DIRS 5 raises", raises(lambda: model.Config(grad_dirs=5)), True)
    cfg = model.Config()
    cfg.height = 17
    check("odd HEIGHT set after construction is caught", raises(lambda: model.unpack_stream([], cfg)), True)


def test_gain():
    cfg = model.Config(width=8, height=8, gain_en=True)
    table = [(1536, -10), (4095, 100), (1024, -2048), (512, 0), (511, 0), (1024, 2047), (0, 7), (1024, 0)]
    raw = [[1000, 4095, 10, 1, 1, 3000, 4095, 1234]] * 8
    check("gain rounding and clamping", model.column_gain(raw, table, cfg)[0],
          [1490, 4095, 0, 1, 0, 4095, 7, 1234])
    cfg.gain_en = False
    check("gain disabled passes pixels", model.column_gain(raw, table, cfg)[0], raw[0])
    check("gain table word round trip", model.gain_entry(model.gain_word(1536, -10)), (1536, -10))


def test_mirroring():
    check("mirror indices of a size 8", [model.mirror_index(i, 8) for i in range(-2, 10)],
          [2, 3, 0, 1, 2, 3, 4, 5, 6, 7, 4, 5])
    tiny = [[10 * r + c for c in range(8)] for r in range(8)]
    padded = model.pad_mirrored(tiny, 2)
    check("row -2 reads row 2", padded[0], [22, 23, 20, 21, 22, 23, 24, 25, 26, 27, 24, 25])
    check("row -1 reads row 3", padded[1][2:10], tiny[3])
    check("row 8 reads row 4", padded[10][2:10], tiny[4])
    check("row 9 reads row 5", padded[11][2:10], tiny[5])
    check("column -1 reads column 3", [line[1] for line in padded[2:10]], [line[3] for line in tiny])
    check("column 9 reads column 5", [line[11] for line in padded[2:10]], [line[5] for line in tiny])

    phases = [(model.mirror_index(i, size) - i) % 2 for size in (8, 10) for i in range(-2, size + 2)]
    check("mirroring keeps the Bayer phase", set(phases), {0})
    own = [i for size in (8, 10) for i in range(size)
           if i in (model.mirror_index(i - 2, size), model.mirror_index(i + 2, size))]
    check("no same-colour tap reads the pixel itself", own, [])
    check("index three outside is refused", raises(lambda: model.mirror_index(-3, 8)), True)


def test_dynamic_defects():
    cfg = model.Config(width=8, height=8, dynamic_en=True)
    image = flat(8, 8, 100)
    sites = [(1, 1), (1, 3), (1, 5), (3, 1), (3, 5), (5, 1), (5, 3), (5, 5)]
    for (r, c), value in zip(sites, range(10, 90, 10)):
        image[r][c] = value
    image[3][3] = 4000
    expected = copy(image)
    expected[3][3] = 45
    check("hot pixel replaced by (s3 + s4 + 1) >> 1", model.defect_replace(image, [], cfg), expected)
    cfg.dynamic_en = False
    check("dynamic test off keeps the hot pixel", model.defect_replace(image, [], cfg), image)

    cfg.dynamic_en = True
    image = flat(8, 8, 1000)
    image[4][4] = 0
    check("cold pixel replaced", model.defect_replace(image, [], cfg), flat(8, 8, 1000))
    image[4][4] = 1000 - 256
    check("cold test is strict", model.defect_replace(image, [], cfg), image)

    # taps of (1, 1) are rows and columns 1 and 3 after mirroring
    image = flat(8, 8, 100)
    image[1][1] = 4000
    image[1][3] = 200
    image[3][1] = 300
    image[3][3] = 150
    expected = copy(image)
    expected[1][1] = 175
    check("hot pixel in row 1 and column 1 replaced by its median", model.defect_replace(image, [], cfg), expected)

    image = flat(8, 8, 100)
    for r, c in [(1, 4), (4, 1), (6, 6), (0, 7)]:
        image[r][c] = 4000
    check("hot pixels in row 1, column 1, row 6 and a corner replaced", model.defect_replace(image, [], cfg),
          flat(8, 8, 100))
    image = flat(8, 8, 3000)
    image[6][1] = 0
    check("cold pixel in row HEIGHT-2 replaced", model.defect_replace(image, [], cfg), flat(8, 8, 3000))


def test_static_list():
    cfg = model.Config(width=8, height=8, static_en=True)
    image = flat(8, 8, 100)
    image[0][2] = 3000
    image[0][5] = 3000
    unsorted = [(1, 0, 5), (1, 0, 2), (0, 0, 0)]
    expected = copy(image)
    expected[0][5] = 100
    check("unsorted list consumes the late entry unmatched", model.defect_replace(image, unsorted, cfg), expected)
    cfg.static_en = False
    check("static list off", model.defect_replace(image, unsorted, cfg), image)

    check("both entries matched in one pair",
          model.static_matches([(1, 0, 4), (1, 0, 5), (0, 0, 0)], 8, 8), {(0, 4), (0, 5)})
    check("second entry waits for its pair",
          model.static_matches([(1, 0, 3), (1, 0, 4), (1, 2, 7)], 8, 8), {(0, 3), (0, 4), (2, 7)})
    check("second entry never matches the even pixel",
          model.static_matches([(1, 0, 1), (1, 0, 0)], 8, 8), {(0, 1)})
    check("no match past an invalid entry",
          model.static_matches([(1, 1, 1), (0, 0, 0), (1, 2, 2)], 8, 8), {(1, 1)})


def test_demosaic():
    levels = {"R": 1000, "G": 2000, "B": 3000}
    for bayer in range(4):
        cfg = model.Config(width=8, height=8, bayer=bayer)
        image = [[levels[model.site_colour(r, c, bayer)] for c in range(8)] for r in range(8)]
        check(f"uniform colour restored, BAYER {bayer}", model.demosaic(image, cfg), [[(1000, 2000, 3000)] * 8] * 8)

    cfg = model.Config(width=8, height=8, bayer=0)
    image = flat(8, 8, 1000)
    image[4][4] = 1400
    rgb = model.demosaic(image, cfg)
    check("single bright red site, X pixel", rgb[4][4], (1400, 1200, 1200))
    check("single bright red site, green pixel", rgb[4][5], (1100, 1000, 1000))

    # edges in H and V, flat along A
    image = flat(8, 8, 1000)
    image[4][5] = 1400
    image[3][4] = 600
    image[5][5] = 1100
    cases = [
        (4, (1000, 1000, 1025), (1400, 1400, 1450)),
        (3, (1000, 1000, 1025), (1400, 1400, 1450)),
        (2, (1000, 1200, 1225), (1300, 1400, 1450)),
    ]
    for directions, x_pixel, green_pixel in cases:
        cfg = model.Config(width=8, height=8, bayer=0, grad_dirs=directions)
        rgb = model.demosaic(image, cfg)
        check(f"edge case GRAD_DIRS {directions}, X pixel", rgb[4][4], x_pixel)
        check(f"edge case GRAD_DIRS {directions}, green pixel", rgb[4][5], green_pixel)
    cfg = model.Config(width=8, height=8, bayer=3)
    rgb = model.demosaic(image, cfg)
    check("edge case BGGR, X pixel", rgb[4][4], (1025, 1000, 1000))
    check("edge case BGGR, green pixel", rgb[4][5], (1450, 1400, 1400))

    # top-left pair, row -1 reads row 1 at output row 0 and column -1 reads column 3
    cfg = model.Config(width=8, height=8, bayer=0)
    image = flat(8, 8, 1000)
    image[3][1] = 1400
    rgb = model.demosaic(image, cfg)
    check("blue site in row 3 not read by output row 0, X pixel", rgb[0][0], (1000, 1000, 1000))
    check("blue site in row 3 not read by output row 0, green pixel", rgb[0][1], (1000, 1000, 1000))
    image = flat(8, 8, 1000)
    image[1][3] = 1400
    rgb = model.demosaic(image, cfg)
    check("blue site in column 3 seen as column -1 and in row 1 as row -1, X pixel", rgb[0][0], (1000, 1000, 1200))
    check("blue site in column 3 seen as column -1, green pixel", rgb[0][1], (1000, 1000, 1000))

    # record the window taps that one pair reads
    for bayer in range(4):
        taps = set()

        def at(row, column):
            taps.add((row - 4, column - 4))
            return 1000

        model.demosaic_pair(at, 4, 4, model.Config(width=8, height=8, bayer=bayer))
        extent = (min(t[0] for t in taps), max(t[0] for t in taps), min(t[1] for t in taps), max(t[1] for t in taps))
        check(f"BAYER {bayer} pair reads rows -2..2 and columns -2..3", extent, (-2, 2, -2, 3))


def test_output_pairs():
    cfg = model.Config(width=8, height=8)
    rgb = [[(r, c, 7) for c in range(8)] for r in range(8)]
    pairs = model.output_pairs(rgb, cfg)
    check("pair count", len(pairs), 32)
    check("first pair flags and data", pairs[0], (1, 1, 0, 0, (1 << 48) | (7 << 36) | 7))
    check("last pair of row 0", pairs[3][:4], (0, 0, 1, 0))
    check("last pair of the frame", pairs[-1][:4], (0, 0, 1, 1))
    check("odd pixel in bits 71:36", pairs[-1][4] >> 36, (7 << 24) | (7 << 12) | 7)


def test_link_entries():
    cfg = model.Config(width=8, height=8)
    raw = random_raw(8, 8, 1)
    entries, events = link.deframe(link.encode_frame(raw, cfg), cfg)
    check("first entry is FRAME_START", entries[0], (1, 1 << 124))
    check("second entry is LINE_START 0", entries[1], (1, 2 << 124))
    words = link.line_words(raw[0]) + [0]
    check("line 0 payload entry, first word in bits 127:96", entries[2],
          (0, words[0] << 96 | words[1] << 64 | words[2] << 32 | words[3]))
    check("last entry is FRAME_END", entries[-1], (1, 3 << 124))
    check("no link events", events, set())


def test_round_trips():
    cfg = model.Config()
    raws = [random_raw(64, 16, 2), random_raw(64, 16, 3)]
    for position in range(4):
        frames, events, _ = link_round_trip(raws, cfg, start_position=position, invalid_every=3)
        check(f"two frames, start position {position}, invalid cycles", (frames, events), (raws, set()))

    faults = {"ancillary_fc_frame_after_line": [3, 15]}
    frames, events, _ = link_round_trip(raws[:1], cfg, faults, max_payload_words=10)
    check("lines over three FC frames, ancillary FC frames", (frames, events), (raws[:1], set()))

    cfg = model.Config(width=70, height=10)
    raw = random_raw(70, 10, 4)
    frames, events, _ = link_round_trip([raw], cfg, max_payload_words=5, start_position=1)
    check("WIDTH 70 with a padded last entry", (frames, events), ([raw], set()))


def test_link_faults():
    cfg = model.Config()
    raw = random_raw(64, 16, 2)

    frames, events, _ = link_round_trip([raw], cfg, {"crc_error_frame": 2})
    check("CRC error keeps the payload", (frames, events), ([raw], {"CRC_ERROR"}))

    frames, events, _ = link_round_trip([raw], cfg, {"drop_fc_frame": 3})
    expected = copy(raw)
    expected[2] = [0] * 64
    check("dropped FC frame gives a missing row", (frames, events), ([expected], {"LINE_MISSING"}))

    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (4, 3)})
    expected = copy(raw)
    expected[3] = [0] * 64
    check("FC frame shorter than its header", (frames, events), ([expected], {"FC_ERROR", "LINE_MISSING"}))

    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (4, 16)})
    expected = copy(raw)
    expected[3] = raw[3][:24] + [0] * 40
    check("truncated FC frame gives a short line", (frames, events), ([expected], {"CRC_ERROR", "LINE_SHORT"}))

    frames, events, _ = link_round_trip([raw], cfg, {"header_width": 32})
    check("container width mismatch", (frames, events), ([raw], {"HEADER_ERROR"}))
    frames, events, _ = link_round_trip([raw], cfg, {"short_container": 21})
    check("container of 21 words", (frames, events), ([raw], {"HEADER_ERROR"}))

    frames, events, _ = link_round_trip([raw], cfg, {"k_in_payload": 5})
    check("K flag inside the payload", (frames, events), ([raw], {"FC_ERROR"}))

    frames, events, _ = link_round_trip([raw], cfg, {"bad_type": 6})
    expected = copy(raw)
    expected[5] = [0] * 64
    check("FC frame with another TYPE is dropped", (frames, events), ([expected], {"LINE_MISSING"}))

    frames, events, _ = link_round_trip([raw], cfg, {"line_number_offset": {5: -2}})
    expected = copy(raw)
    expected[5] = [0] * 64
    check("LINE out of order", (frames, events), ([expected], {"LINE_ORDER", "LINE_MISSING"}))

    frames, events, _ = link_round_trip([raw], cfg, {"bad_r_ctl": 0})
    check("container with another R_CTL starts no frame", (frames, events), ([], set()))

    frames, events, _ = link_round_trip([raw], cfg, {"extra_line_words": {2: 520}}, max_payload_words=600)
    check("FC frame over 535 words", (frames, events), ([raw], {"FC_ERROR", "LINE_LONG"}))

    try:
        link.encode_frame(raw, cfg, faults={"crc_eror_frame": 1})
        rejected = False
    except ValueError:
        rejected = True
    check("misspelt fault name is rejected", rejected, True)

    frames, events, _ = link_round_trip([raw], cfg, {"extra_line_words": {2: 4}})
    check("four extra words make a long line", (frames, events), ([raw], {"LINE_LONG"}))

    frames, events, _ = link_round_trip([raw], cfg, {"missing_eof": 4})
    check("missing EOF, the next idle cuts the FC frame before its CRC word", (frames, events), ([raw], {"FC_ERROR"}))

    narrow = model.Config(width=70, height=10)
    raw70 = random_raw(70, 10, 4)
    frames, events, _ = link_round_trip([raw70], narrow, {"extra_line_words": {2: 1}})
    check("one extra word fits the last entry of a WIDTH 70 line", (frames, events), ([raw70], set()))
    frames, events, _ = link_round_trip([raw70], narrow, {"extra_line_words": {2: 2}})
    check("two extra words overrun a WIDTH 70 line", (frames, events), ([raw70], {"LINE_LONG"}))


def positive_eofs(words, seed):
    """The same words with each EOF in either disparity form, at random."""
    rng = random.Random(seed)
    positive = {link.EOFT: link.EOFT_POSITIVE, link.EOFN: link.EOFN_POSITIVE}
    return [(positive[word] if word in positive and kflags == link.ORDERED_SET_FLAGS and rng.random() < 0.5
             else word, kflags) for word, kflags in words]


def test_deframer_rules():
    cfg = model.Config()
    raw = random_raw(64, 16, 2)
    line_3_gone = copy(raw)
    line_3_gone[3] = [0] * 64

    # EOFs sent with positive running disparity end FC frames as the others do
    second = random_raw(64, 16, 5)
    words = positive_eofs(link.encode_frame(raw, cfg) + link.encode_frame(second, cfg, container_count=1), 7)
    check("EOFs of either disparity are all taken", sum(word in (link.EOFT_POSITIVE, link.EOFN_POSITIVE)
                                                         for word, _ in words) > 0, True)
    entries, link_events = link.deframe_cycles(link.pack_cycles(words), cfg)
    frames, core_events = model.unpack_stream(entries, cfg)
    check("EOFs of either disparity", (frames, link_events | core_events), ([raw, second], set()))
    words = positive_eofs(link.encode_frame(raw, cfg, faults={"crc_error_frame": 4}), 3)
    entries, link_events = link.deframe_cycles(link.pack_cycles(words), cfg)
    check("CRC error before an EOF of either disparity", "CRC_ERROR" in link_events, True)

    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (4, 6)})
    check("EOF 6 words after the SOF drops the FC frame", (frames, events), ([line_3_gone], {"FC_ERROR", "LINE_MISSING"}))
    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (4, 7)})
    check("EOF 7 words after the SOF opens the line and checks the CRC",
          (frames, events), ([line_3_gone], {"CRC_ERROR", "LINE_SHORT"}))
    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (0, 6)})
    check("container ended 6 words after the SOF starts no frame", (frames, events), ([], {"FC_ERROR"}))
    frames, events, _ = link_round_trip([raw], cfg, {"truncate_fc_frame": (0, 7)})
    check("container ended 7 words after the SOF starts the frame",
          (frames, events), ([raw], {"CRC_ERROR", "HEADER_ERROR"}))

    # header and 10 payload words, the 10th dropped as a possible CRC word
    cut_line = copy(raw)
    cut_line[3] = raw[3][:24] + [0] * 40
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 16, [IDLE_WORD])})
    check("idle inside an FC frame cuts it", (frames, events), ([cut_line], {"FC_ERROR", "LINE_SHORT"}))
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 16, [(0xBC95F5F5, 0b1000)])})
    check("unknown primitive inside an FC frame cuts it", (frames, events), ([cut_line], {"FC_ERROR", "LINE_SHORT"}))
    ancillary = link.fc_frame_words(link.SOFN3, [0x5A5A5A5A] * 8, parameter=link.PARAMETER_ANCILLARY | 3)
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 16, ancillary)})
    check("SOFn3 inside an FC frame cuts it", (frames, events), ([cut_line], {"FC_ERROR", "LINE_SHORT"}))
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (0, 6, [IDLE_WORD])})
    check("container cut 6 words after the SOF starts no frame", (frames, events), ([], {"FC_ERROR"}))
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (0, 7, [IDLE_WORD])})
    check("container cut 7 words after the SOF starts the frame", (frames, events), ([raw], {"FC_ERROR", "HEADER_ERROR"}))

    frames, events, _ = link_round_trip([raw], cfg, {"bad_type": 6, "crc_error_frame": 6})
    expected = copy(raw)
    expected[5] = [0] * 64
    check("CRC checked on a non-video FC frame", (frames, events), ([expected], {"CRC_ERROR", "LINE_MISSING"}))
    frames, events, _ = link_round_trip([raw], cfg, {"bad_r_ctl": 0, "crc_error_frame": 3})
    check("CRC checked outside a video frame", (frames, events), ([], {"CRC_ERROR"}))
    frames, events, _ = link_round_trip([raw], cfg, {"extra_line_words": {2: 520}, "crc_error_frame": 3},
                                        max_payload_words=600)
    check("CRC checked on an FC frame over 535 words", (frames, events), ([raw], {"CRC_ERROR", "FC_ERROR", "LINE_LONG"}))

    # foreign SOFi3 FC frames after the EOF of line 3
    container = container_payload(64, 16)
    for name, options in [("R_CTL 0x22", {"r_ctl": 0x22}), ("TYPE 0x08", {"type_code": 0x08})]:
        foreign = [IDLE_WORD] * 6 + link.fc_frame_words(link.SOFI3, container, **options)
        frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 99, foreign)})
        check(f"SOFi3 with {name} neither starts nor cuts", (frames, events), ([raw], set()))
    foreign = [IDLE_WORD] * 6 + link.fc_frame_words(link.SOFI3, [0x12345678] * 3, r_ctl=0x22)
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 16, foreign)})
    check("non-video SOFi3 inside an FC frame cuts only the FC frame",
          (frames, events), ([cut_line], {"FC_ERROR", "LINE_SHORT"}))
    video = [IDLE_WORD] * 6 + link.fc_frame_words(link.SOFI3, container)
    frames, events, _ = link_round_trip([raw], cfg, {"insert_words": (4, 99, video)})
    first = [raw[r] if r < 4 else [0] * 64 for r in range(16)]
    second = [raw[r] if r >= 4 else [0] * 64 for r in range(16)]
    check("video SOFi3 cuts the frame and starts the next", (frames, events), ([first, second], {"LINE_MISSING"}))


def test_time_out():
    cfg = model.Config()
    raws = [random_raw(64, 16, 2), random_raw(64, 16, 3)]
    frame_markers = [(1, 1 << 124), (1, 4 << 124), (1, 1 << 124), (1, 3 << 124)]
    for gap, expected_events in [(cfg.link_timeout + 8, {"LINK_TIMEOUT"}), (cfg.link_timeout - 8, set())]:
        first = link.encode_frame(raws[0], cfg, faults={"no_end_sequence": True})
        cycles = link.pack_cycles(first, idle_gap_cycles=gap) + link.pack_cycles(link.encode_frame(raws[1], cfg))
        entries, events = link.deframe_cycles(cycles, cfg)
        frames, core_events = model.unpack_stream(entries, cfg)
        check(f"no End_Sequence, gap of {gap} idle cycles", (frames, events | core_events), (raws, expected_events))
        markers = [entry for entry in entries if entry[0] and entry[1] >> 124 != model.LINE_START]
        check(f"no End_Sequence, gap of {gap} idle cycles, frame markers", markers, frame_markers)

        stalled = link.insert_stall(link.pack_cycles(first), len(link.pack_cycles(first)), gap)
        entries, events = link.deframe_cycles(stalled + link.pack_cycles(link.encode_frame(raws[1], cfg)), cfg)
        frames, core_events = model.unpack_stream(entries, cfg)
        check(f"no End_Sequence, gap of {gap} cycles with link_valid low", (frames, events | core_events),
              (raws, expected_events))

    # stall the link inside the FC frame of line 3
    words = link.encode_frame(raws[0], cfg)
    sof = fc_frame_starts(words)[4]
    stall_cycle = (sof + 1 + 6 + 11) // 4
    passed_words = 4 * stall_cycle - (sof + 1) - 6 - 1
    expected = copy(raws[0])
    expected[3] = words_to_pixels([word for word, _ in words[sof + 7 : sof + 7 + passed_words]], 64)
    for row in range(4, 16):
        expected[row] = [0] * 64
    for gap, expected_result in [
        (cfg.link_timeout + 8, ([expected], {"LINK_TIMEOUT", "FC_ERROR", "LINE_SHORT", "LINE_MISSING"})),
        (cfg.link_timeout - 8, ([raws[0]], set())),
    ]:
        cycles = link.insert_stall(link.pack_cycles(words), stall_cycle, gap)
        entries, events = link.deframe_cycles(cycles, cfg)
        frames, core_events = model.unpack_stream(entries, cfg)
        check(f"stall of {gap} cycles inside an FC frame, {passed_words} payload words passed",
              (frames, events | core_events), expected_result)

    # an FC frame in the gap restarts the count only with a video header
    first = link.encode_frame(raws[0], cfg, faults={"no_end_sequence": True})
    second = link.encode_frame(raws[1], cfg)
    for name, options, expected_events in [
        ("non-video", {"type_code": 0x08}, {"LINK_TIMEOUT"}),
        ("ancillary video", {"parameter": link.PARAMETER_ANCILLARY}, set()),
    ]:
        between = link.fc_frame_words(link.SOFN3, [0x5A5A5A5A] * 8, **options)
        cycles = (link.pack_cycles(first, idle_gap_cycles=cfg.link_timeout - 100)
                  + link.pack_cycles(between, idle_gap_cycles=150) + link.pack_cycles(second))
        entries, events = link.deframe_cycles(cycles, cfg)
        frames, core_events = model.unpack_stream(entries, cfg)
        check(f"{name} FC frame in the gap", (frames, events | core_events), (raws, expected_events))

    short = model.Config(link_timeout=16)
    cycles = link.pack_cycles(link.encode_frame(raws[0], short, faults={"no_end_sequence": True}))
    entries, events = link.deframe_cycles(cycles, short)
    check("link ends inside a frame, cut at the end", (entries[-1], events), ((1, 4 << 124), {"LINK_TIMEOUT"}))


def test_unpacker():
    cfg = model.Config(width=8, height=8)
    marker = model.marker_entry
    line = [1, 2, 3, 4, 5, 6, 7, 8]
    words = link.line_words(line) + [0]
    payload = (0, words[0] << 96 | words[1] << 64 | words[2] << 32 | words[3])
    all_rows = [marker(1)] + [entry for n in range(8) for entry in (marker(2, n), payload)] + [marker(3)]

    frames, events = model.unpack_stream(all_rows, cfg)
    check("complete frame, no events", (frames, events), ([[line] * 8], set()))

    frames, events = model.unpack_stream([marker(2, 0), payload, marker(1), marker(2, 1), payload, marker(3)], cfg)
    expected = flat(8, 8, 0)
    expected[1] = line
    check("entries before FRAME_START dropped, rows padded", (frames, events), ([expected], {"LINE_MISSING"}))

    entries = all_rows[:3] + [marker(2, 0), payload] + all_rows[3:]
    frames, events = model.unpack_stream(entries, cfg)
    check("repeated LINE_START of the open row sets LINE_ORDER, its payload dropped",
          (frames, events), ([[line] * 8], {"LINE_ORDER"}))

    entries = all_rows[:-1] + [marker(2, 8), payload, marker(3)]
    frames, events = model.unpack_stream(entries, cfg)
    check("LINE_START at HEIGHT sets LINE_ORDER", (frames, events), ([[line] * 8], {"LINE_ORDER"}))

    entries = all_rows[:5] + [marker(2, 1)] + all_rows[5:]
    frames, events = model.unpack_stream(entries, cfg)
    check("LINE_START below the current row sets LINE_ORDER", (frames, events), ([[line] * 8], {"LINE_ORDER"}))

    entries = all_rows[:3] + [marker(2, 1)] + all_rows[5:]
    frames, events = model.unpack_stream(entries, cfg)
    expected = [line] * 8
    expected[1] = [0] * 8
    check("opened line without payload sets LINE_SHORT only", (frames, events), ([expected], {"LINE_SHORT"}))

    entries = all_rows[:3] + [payload] + all_rows[3:]
    frames, events = model.unpack_stream(entries, cfg)
    check("line stays open after WIDTH pixels, next entry sets LINE_LONG",
          (frames, events), ([[line] * 8], {"LINE_LONG"}))

    wide = model.Config(width=32, height=8)
    wide_line = list(range(1, 33))
    wide_words = link.line_words(wide_line)
    wide_entries = [(0, int.from_bytes(b"".join(w.to_bytes(4, "big") for w in wide_words[i:i + 4]), "big"))
                    for i in range(0, 12, 4)]
    entries = [marker(1), marker(2, 0)] + wide_entries + [marker(3)]
    frames, events = model.unpack_stream(entries, wide)
    check("WIDTH 32 line of three entries, no LINE_LONG", (frames[0][0], events), (wide_line, {"LINE_MISSING"}))
    entries = [marker(1), marker(2, 0)] + wide_entries + [wide_entries[0], marker(3)]
    frames, events = model.unpack_stream(entries, wide)
    check("fourth entry of a WIDTH 32 line sets LINE_LONG", (frames[0][0], events),
          (wide_line, {"LINE_LONG", "LINE_MISSING"}))

    # the 8 bits left after 10 pixels make no pixel, so pixel 10 is padding
    entries = [marker(1), marker(2, 0), wide_entries[0], marker(3)]
    frames, events = model.unpack_stream(entries, wide)
    check("WIDTH 32 line of one entry padded from pixel 10, LINE_SHORT", (frames[0][0], events),
          (wide_line[:10] + [0] * 22, {"LINE_SHORT", "LINE_MISSING"}))

    entries = all_rows[:3] + all_rows[7:]
    frames, events = model.unpack_stream(entries, cfg)
    expected = [line] * 8
    expected[1] = expected[2] = [0] * 8
    check("skipped rows set LINE_MISSING, no LINE_SHORT", (frames, events), ([expected], {"LINE_MISSING"}))

    entries = [marker(1), marker(2, 0), payload, marker(2, 0), payload, marker(2, 8), payload,
               marker(2, 1), marker(1), marker(2, 7)]
    frames, events = model.unpack_stream(entries, cfg)
    expected = flat(8, 8, 0)
    expected[0] = line
    check("repeated and out-of-range LINE_START, empty opened line, FRAME_START cut",
          (frames, events), ([expected], {"LINE_ORDER", "LINE_SHORT", "LINE_MISSING"}))


def test_speed():
    cfg = model.Config(gain_en=True, static_en=True, dynamic_en=True, bayer=2)
    generator = random.Random(5)
    gains = [(generator.randrange(4096), generator.randrange(-2048, 2048)) for _ in range(4096)]
    defects = sorted({(generator.randrange(16), generator.randrange(64)) for _ in range(40)})
    defect_list = [(1, r, c) for r, c in defects] + [(0, 0, 0)] * (1024 - len(defects))
    raw = random_raw(64, 16, 6)
    start = time.perf_counter()
    model.output_pairs(model.process_frame(raw, gains, defect_list, cfg), cfg)
    elapsed = time.perf_counter() - start
    print(f"64 x 16 frame processed in {elapsed * 1000:.1f} ms")
    check("64 x 16 frame in under 0.2 s", elapsed < 0.2, True)


SECTIONS = [
    ("CRC-32/BZIP2", test_crc),
    ("configuration", test_config),
    ("column gain", test_gain),
    ("mirroring", test_mirroring),
    ("dynamic defects", test_dynamic_defects),
    ("static list", test_static_list),
    ("demosaic", test_demosaic),
    ("output pairs", test_output_pairs),
    ("link entries", test_link_entries),
    ("link round trips", test_round_trips),
    ("link faults", test_link_faults),
    ("deframer rules", test_deframer_rules),
    ("link time-out", test_time_out),
    ("unpacker", test_unpacker),
    ("speed", test_speed),
]

for title, section in SECTIONS:
    print(f"== {title}")
    # count a crash as a failure and go on
    try:
        section()
    except Exception:
        failed += 1
        print(f"FAIL {title}: the section crashed")
        traceback.print_exc(file=sys.stdout)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
