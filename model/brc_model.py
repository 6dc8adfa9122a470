"""BRC reference model"""

from dataclasses import dataclass, field

from .qm_coder import (ABORT, ESC, NEWLEN, SDNORM, SDRST, STUFF, ByteFeed,
                       QmDecoder, QmEncoder)

MAX_WIDTH = 5120
LINE_WORDS = 80
MACRO_WORDS = 1024
TP_CONTEXT = 0x195
DIFF_TP_CONTEXT = 0xFFF
PACKET_WORDS = 16

# Rows are kept with white margins so that contexts need no bounds checks.
PAD = 16
PAD_RIGHT = 3


class StreamError(Exception):
    pass


def band_macros(band_lines):
    macros = 1
    while 2 * band_lines * -(-LINE_WORDS // macros) > MACRO_WORDS:
        macros += 1
    return macros


def band_address(band_lines, half, line, word):
    macros = band_macros(band_lines)
    stride = -(-LINE_WORDS // macros)
    return word % macros, (half * band_lines + line) * stride + word // macros


def padded(row):
    return bytearray(PAD) + bytearray(row) + bytearray(PAD_RIGHT)


def unpadded(row, width):
    return bytes(row[PAD:PAD + width])


def line_words(row):
    """Pack a line MSB first into 64-bit words, zeros past the width."""
    words = []
    for start in range(0, len(row), 64):
        word = 0
        chunk = row[start:start + 64]
        for pixel in chunk:
            word = (word << 1) | pixel
        words.append(word << (64 - len(chunk)))
    return words


def bits_value(row):
    """Pixel i of a rotated or low-resolution line is bit i."""
    value = 0
    for i, pixel in enumerate(row):
        value |= pixel << i
    return value


def stream_words(data):
    """Pack bytes big-endian into 16-bit words, padding an odd count with 0x00."""
    data = bytes(data)
    if len(data) % 2:
        data += b"\x00"
    return [(data[k] << 8) | data[k + 1] for k in range(0, len(data), 2)]


def word_bytes(words):
    out = bytearray()
    for word in words:
        out.append((word >> 8) & 0xFF)
        out.append(word & 0xFF)
    return bytes(out)


# Template coding shared by the input stream and the base layer

def encode_template_lines(encoder, rows, first, last, width, tx, tpgdon, typical_state):
    """Code lines first..last-1 of padded rows; returns the last typical flag."""
    zero = bytearray(PAD + width + PAD_RIGHT)
    for y in range(first, last):
        r0 = rows[y]
        r1 = rows[y - 1] if y >= 1 else zero
        r2 = rows[y - 2] if y >= 2 else zero

        # code the line flag
        if tpgdon:
            typical = int(r0 == r1)
            encoder.encode(TP_CONTEXT, typical ^ typical_state)
            typical_state = typical
            if typical:
                continue

        # code every pixel
        window2 = (r2[PAD - 1] << 2) | (r2[PAD] << 1) | r2[PAD + 1]
        window1 = (r1[PAD - 2] << 4) | (r1[PAD - 1] << 3) | (r1[PAD] << 2) | (r1[PAD + 1] << 1) | r1[PAD + 2]
        for x in range(PAD, PAD + width):
            cx = (window2 << 7) | (window1 << 2) | (r0[x - 1] << 1) | r0[x - tx]
            encoder.encode(cx, r0[x])
            window2 = ((window2 << 1) & 7) | r2[x + 2]
            window1 = ((window1 << 1) & 31) | r1[x + 3]
    return typical_state


def decode_template_lines(decoder, rows, first, last, width, tx, tpgdon, typical_state):
    """Decode lines first..last-1, appending padded rows; returns the typical flag."""
    zero = bytearray(PAD + width + PAD_RIGHT)
    for y in range(first, last):
        r1 = rows[y - 1] if y >= 1 else zero
        r2 = rows[y - 2] if y >= 2 else zero

        # read the line flag
        if tpgdon:
            typical_state ^= decoder.decode(TP_CONTEXT)
            if typical_state:
                rows.append(bytearray(r1))
                continue

        # decode every pixel
        r0 = bytearray(PAD + width + PAD_RIGHT)
        window2 = (r2[PAD - 1] << 2) | (r2[PAD] << 1) | r2[PAD + 1]
        window1 = (r1[PAD - 2] << 4) | (r1[PAD - 1] << 3) | (r1[PAD] << 2) | (r1[PAD + 1] << 1) | r1[PAD + 2]
        for x in range(PAD, PAD + width):
            cx = (window2 << 7) | (window1 << 2) | (r0[x - 1] << 1) | r0[x - tx]
            r0[x] = decoder.decode(cx)
            window2 = ((window2 << 1) & 7) | r2[x + 2]
            window1 = ((window1 << 1) & 31) | r1[x + 3]
        rows.append(r0)
    return typical_state


# Input stream writer

@dataclass
class Markers:
    """Marker use of one image, by stripe index."""
    sdrst: set = field(default_factory=set)
    newlen: dict = field(default_factory=dict)
    abort_before: int = None
    abort_inside: tuple = None
    bad_end: tuple = None


def image_header(width, height, stripe, tx, tpgdon):
    return bytes([width >> 8, width & 0xFF, height >> 8, height & 0xFF,
                  stripe, tx, 1 if tpgdon else 0, 0])


def encode_image(pixels, width, height, stripe, tx, tpgdon, markers=None):
    """Write one image as input stream bytes, padded to a whole word.

    pixels holds the lines as sequences of 0/1. height is the header YD and may
    be changed on the way by NEWLEN entries in markers.
    """
    markers = markers or Markers()
    rows = [padded(line) for line in pixels]
    states = bytearray(1024)
    typical_state = 0
    out = bytearray(image_header(width, height, stripe, tx, tpgdon))
    lines_coded = 0
    index = 0
    while True:

        # abort at the stripe start
        if markers.abort_before == index:
            out += bytes([ESC, ABORT])
            break

        # code the stripe
        last = min(lines_coded + stripe, height)
        encoder = QmEncoder(states)
        typical_state = encode_template_lines(encoder, rows, lines_coded, last, width, tx,
                                              tpgdon, typical_state)
        data = encoder.flush()
        lines_coded = last

        # end the stripe
        if markers.abort_inside is not None and markers.abort_inside[0] == index:
            cut = markers.abort_inside[1]
            if cut > 0 and data[cut - 1] == ESC:
                cut += 1
            out += data[:cut] + bytes([ESC, ABORT])
            break
        out += data
        if markers.bad_end is not None and markers.bad_end[0] == index:
            out += bytes([ESC, markers.bad_end[1]])
            break
        if index in markers.sdrst:
            out += bytes([ESC, SDRST])
            states[:] = bytes(1024)
        else:
            out += bytes([ESC, SDNORM])
        if lines_coded >= height:
            break

        # change the height
        if index in markers.newlen:
            height = markers.newlen[index]
            out += bytes([ESC, NEWLEN, height >> 8, height & 0xFF])
            if lines_coded >= height:
                break
        index += 1

    if len(out) % 2:
        out.append(0x00)
    return bytes(out)


def encode_stream(images):
    """Concatenate images given as keyword dictionaries for encode_image."""
    out = bytearray()
    for image in images:
        out += encode_image(**image)
    return stream_words(out)


# Input parser and decoder

@dataclass
class Image:
    width: int
    height: int
    stripe: int
    tx: int
    tpgdon: int
    rows: list = field(default_factory=list)
    end: str = "open"
    final_height: int = 0

    @property
    def lines(self):
        return [unpadded(row, self.width) for row in self.rows]


@dataclass
class ParseResult:
    images: list
    error: str = None


def check_header(header):
    width = (header[0] << 8) | header[1]
    height = (header[2] << 8) | header[3]
    stripe, tx, options, reserved = header[4], header[5], header[6], header[7]
    if not 1 <= width <= MAX_WIDTH:
        raise StreamError(f"width {width}")
    if height == 0:
        raise StreamError("height 0")
    if stripe == 0:
        raise StreamError("stripe 0")
    if not 2 <= tx <= 15:
        raise StreamError(f"TX {tx}")
    if options & 0xFE or reserved:
        raise StreamError("reserved header bits")
    return Image(width, height, stripe, tx, options & 1)


def next_marker(data, position):
    """Skip stripe bytes to the next marker; returns (marker, position after it)."""
    while True:
        if position + 1 >= len(data):
            raise EOFError
        if data[position] == ESC:
            if data[position + 1] != STUFF:
                return data[position + 1], position + 2
            position += 2
        else:
            position += 1


def parse_image(data, position, image):
    """Decode one image from its first stripe byte; returns the end position."""
    states = bytearray(1024)
    typical_state = 0
    height = image.height
    while True:

        # look for a marker at the stripe start
        if position + 1 >= len(data):
            raise EOFError
        if data[position] == ESC and data[position + 1] == ABORT:
            image.end = "abort"
            return position + 2
        if data[position] == ESC and data[position + 1] not in (STUFF, SDNORM, SDRST):
            raise StreamError(f"marker 0x{data[position + 1]:02x} at stripe start")

        # decode the stripe
        first = len(image.rows)
        last = min(first + image.stripe, height)
        feed = ByteFeed(data, position)
        decoder = QmDecoder(states, feed)
        typical_state = decode_template_lines(decoder, image.rows, first, last, image.width,
                                              image.tx, image.tpgdon, typical_state)

        # act on the stripe's marker
        marker, position = next_marker(data, feed.position)
        if marker == ABORT:
            image.end = "abort"
            return position
        if marker not in (SDNORM, SDRST):
            raise StreamError(f"marker 0x{marker:02x} at stripe end")
        if marker == SDRST:
            states[:] = bytes(1024)
        if len(image.rows) >= height:
            image.end = "normal"
            return position

        # take a new height
        if position + 1 >= len(data):
            raise EOFError
        if data[position] == ESC and data[position + 1] == NEWLEN:
            if position + 3 >= len(data):
                raise EOFError
            height = (data[position + 2] << 8) | data[position + 3]
            position += 4
            if height == 0:
                raise StreamError("NEWLEN 0")
            image.final_height = height
            if len(image.rows) >= height:
                image.end = "normal"
                return position


def decode_stream(words):
    """Parse one input segment (words up to an input-port reset)."""
    data = word_bytes(words)
    images = []
    position = 0
    error = None
    while position < len(data):
        if position + 8 > len(data):
            break
        try:
            image = check_header(data[position:position + 8])
        except StreamError as problem:
            error = str(problem)
            break
        image.final_height = image.height
        images.append(image)
        try:
            position = parse_image(data, position + 8, image)
        except StreamError as problem:
            image.end = "error"
            error = str(problem)
            break
        except EOFError:
            break
        position += position % 2
    return ParseResult(images, error)


# Bands

@dataclass
class Band:
    image: int
    number: int
    first: int
    lines: int
    width: int
    half: int
    rows: list
    rotated: list = None
    low: list = None
    base_bytes: bytes = None
    diff_bytes: bytes = None
    base_words: list = None
    diff_words: list = None
    base_packets: list = None
    diff_packets: list = None
    diff_coded: int = 0


def split_bands(images, band_lines, half=0):
    """Close bands of each image in turn; returns (bands, next half)."""
    bands = []
    for index, image in enumerate(images):
        lines = image.lines

        # An image still open closes only its full bands.
        if image.end == "open":
            lines = lines[:len(lines) - len(lines) % band_lines]
        for number, start in enumerate(range(0, len(lines), band_lines)):
            rows = lines[start:start + band_lines]
            bands.append(Band(index, number, int(number == 0), len(rows), image.width, half, rows))
            half ^= 1
    return bands, half


# Rotation and resolution reduction

def rotate(rows, width):
    """Turn a band counter-clockwise: rotated line r, pixel i is line i, column W-1-r."""
    return [bytes(row[width - 1 - r] for row in rows) for r in range(width)]


def reduce_resolution(high):
    """Half-resolution image of the rotated band, filtered as the chip does."""
    height = len(high)
    width = len(high[0])
    low_height = (height + 1) // 2
    low_width = (width + 1) // 2

    def h(y, x):
        if 0 <= y < height and 0 <= x < width:
            return high[y][x]
        return 0

    low = [bytearray(low_width) for _ in range(low_height)]

    def l(j, i):
        if 0 <= j < low_height and 0 <= i < low_width:
            return low[j][i]
        return 0

    for j in range(low_height):
        for i in range(low_width):
            y = 2 * j
            x = 2 * i
            total = (4 * h(y, x)
                     + 2 * (h(y - 1, x) + h(y + 1, x) + h(y, x - 1) + h(y, x + 1))
                     + h(y - 1, x - 1) + h(y - 1, x + 1) + h(y + 1, x - 1) + h(y + 1, x + 1)
                     - 3 * (l(j - 1, i - 1) + l(j - 1, i) + l(j - 1, i + 1) + l(j, i - 1)))
            low[j][i] = int(total > 4)
    return [bytes(row) for row in low]


# Deterministic prediction

def dp_entries():
    """Table entry for each 13-bit index, derived from the filter."""
    entries = []
    for index in range(8192):
        bit = [(index >> (12 - k)) & 1 for k in range(13)]
        low, low_nw, low_n, low_ne, low_w = bit[0:5]
        h_nw, h_n, h_ne, h_w, h_c, h_e, h_sw, h_s = bit[5:13]
        partial = (4 * h_c + 2 * (h_n + h_s + h_w + h_e) + h_nw + h_ne + h_sw
                   - 3 * (low_nw + low_n + low_ne + low_w))
        matches = [pixel for pixel in (0, 1) if int(partial + pixel > 4) == low]
        entries.append(2 + matches[0] if len(matches) == 1 else 0)
    return entries


def dp_table(entries=None):
    """Pack the entries into 512 words of 32 bits."""
    entries = dp_entries() if entries is None else entries
    words = []
    for word in range(512):
        value = 0
        for k in range(16):
            value |= entries[word * 16 + k] << (2 * k)
        words.append(value)
    return words


def dp_unpack(words):
    return [(words[k >> 4] >> (2 * (k & 15))) & 3 for k in range(8192)]


def dp_index(high, low, j, i):
    """Index of pixel (2j+1, 2i+1) from padded rotated and low-resolution rows."""
    zero_high = bytes(len(high[0]))
    zero_low = bytes(len(low[0]))
    above = high[2 * j - 1] if j > 0 else zero_high
    middle = high[2 * j]
    below = high[2 * j + 1]
    low_above = low[j - 1] if j > 0 else zero_low
    low_row = low[j]
    x = PAD + 2 * i
    k = PAD + i
    return ((low_row[k] << 12) | (low_above[k - 1] << 11) | (low_above[k] << 10)
            | (low_above[k + 1] << 9) | (low_row[k - 1] << 8)
            | (above[x - 1] << 7) | (above[x] << 6) | (above[x + 1] << 5)
            | (middle[x - 1] << 4) | (middle[x] << 3) | (middle[x + 1] << 2)
            | (below[x - 1] << 1) | below[x])


# Layer encoders and decoders

def encode_base(low, trace=None):
    """Base layer stripe of one band: coder bytes and SDNORM."""
    rows = [padded(row) for row in low]
    encoder = QmEncoder(bytearray(1024))
    encoder.trace = trace
    encode_template_lines(encoder, rows, 0, len(rows), len(low[0]), 2, False, 0)
    return encoder.flush() + bytes([ESC, SDNORM])


def decode_base(data, low_height, low_width):
    rows = []
    decoder = QmDecoder(bytearray(1024), ByteFeed(data))
    decode_template_lines(decoder, rows, 0, low_height, low_width, 2, False, 0)
    return [unpadded(row, low_width) for row in rows]


def uniform_blocks(low_rows, j, low_width):
    """Colour of each 3x3 low-resolution neighbourhood around line j, None if mixed."""
    zero = bytearray(PAD + low_width + PAD_RIGHT)
    above = low_rows[j - 1] if j > 0 else zero
    below = low_rows[j + 1] if j + 1 < len(low_rows) else zero
    row = low_rows[j]
    colours = []
    for i in range(low_width):
        k = PAD + i
        total = (above[k - 1] + above[k] + above[k + 1] + row[k - 1] + row[k] + row[k + 1]
                 + below[k - 1] + below[k] + below[k + 1])
        colours.append(0 if total == 0 else 1 if total == 9 else None)
    return colours


def typical_pair(high_rows, colours, j, width):
    """Line pair j is typical when every uniform neighbourhood's block matches."""
    height = len(high_rows)
    for i, colour in enumerate(colours):
        if colour is None:
            continue
        for y in (2 * j, 2 * j + 1):
            if y >= height:
                continue
            for x in (2 * i, 2 * i + 1):
                if x < width and high_rows[y][PAD + x] != colour:
                    return 0
    return 1


def diff_layer(coder, high, low, entries, decoding=False):
    """Walk the differential layer in coding order with an encoder or a decoder.

    When decoding, high holds blank padded rows that are filled in place.
    Returns the number of coded pixel symbols.
    """
    height = len(high)
    width = len(high[0]) - PAD - PAD_RIGHT
    low_width = len(low[0]) - PAD - PAD_RIGHT
    zero_high = bytearray(PAD + width + PAD_RIGHT)
    zero_low = bytearray(PAD + low_width + PAD_RIGHT)
    coded = 0
    for y in range(height):
        j = y >> 1

        # code the pair's typical flag
        if y % 2 == 0:
            colours = uniform_blocks(low, j, low_width)
            if decoding:
                typical = coder.decode(DIFF_TP_CONTEXT)
            else:
                typical = typical_pair(high, colours, j, width)
                coder.encode(DIFF_TP_CONTEXT, typical)

        row = high[y]
        above = high[y - 1] if y >= 1 else zero_high
        low_above = low[j - 1] if j >= 1 else zero_low
        low_row = low[j]
        low_below = low[j + 1] if j + 1 < len(low) else zero_low
        for x in range(width):
            i = x >> 1

            # skip predicted pixels
            if typical and colours[i] is not None:
                if decoding:
                    row[PAD + x] = colours[i]
                continue
            if y & x & 1:
                entry = entries[dp_index(high, low, j, i)]
                if entry >= 2:
                    if decoding:
                        row[PAD + x] = entry - 2
                    continue

            # code the pixel
            k = PAD + i
            p = PAD + x
            cx = (((y & 1) << 11) | ((x & 1) << 10) | (low_above[k] << 9) | (low_row[k - 1] << 8)
                  | (low_row[k] << 7) | (low_below[k] << 6) | (above[p - 1] << 5) | (above[p] << 4)
                  | (above[p + 1] << 3) | (above[p + 2] << 2) | (row[p - 1] << 1) | row[p - 2])
            if decoding:
                row[p] = coder.decode(cx)
            else:
                coder.encode(cx, row[p])
            coded += 1
    return coded


def encode_diff(high, low, entries, trace=None):
    """Differential layer stripe of one band: coder bytes and SDNORM."""
    encoder = QmEncoder(bytearray(4096))
    encoder.trace = trace
    coded = diff_layer(encoder, [padded(row) for row in high], [padded(row) for row in low], entries)
    return encoder.flush() + bytes([ESC, SDNORM]), coded


def decode_diff(data, low, height, width, entries):
    high = [bytearray(PAD + width + PAD_RIGHT) for _ in range(height)]
    decoder = QmDecoder(bytearray(4096), ByteFeed(data))
    diff_layer(decoder, high, [padded(row) for row in low], entries, decoding=True)
    return [unpadded(row, width) for row in high]


# Packets

def packet_header(layer, first, number, width, count):
    return (layer << 15) | (first << 14) | ((number & 1) << 13) | ((width - 1) << 7) | count


def make_packets(words, layer, first, number, width):
    packets = []
    for start in range(0, len(words), PACKET_WORDS):
        payload = words[start:start + PACKET_WORDS]
        packets.append([packet_header(layer, first, number, width, len(payload))] + payload)
    return packets


def join_packets(packets):
    """Split one layer's packets back into band streams of words.

    A band stream ends in SDNORM, or SDNORM and the pad byte, and nowhere else
    can 0xFF be followed by 0x02, so the marker marks the last packet.
    """
    streams = []
    current = []
    for packet in packets:
        count = packet[0] & 0x7F
        if count != len(packet) - 1 or not 1 <= count <= PACKET_WORDS:
            raise ValueError(f"packet header 0x{packet[0]:04x} with {len(packet) - 1} words")
        current += packet[1:]
        tail = word_bytes(current[-2:])
        if tail.endswith(b"\xff\x02") or tail.endswith(b"\xff\x02\x00"):
            streams.append(current)
            current = []
    if current:
        raise ValueError("layer ends inside a band stream")
    return streams


# Whole chip

@dataclass
class ChipResult:
    images: list
    bands: list
    base_packets: list
    diff_packets: list
    errors: list
    images_ended: int
    bands_closed: int


def process_band(band, entries):
    band.rotated = rotate(band.rows, band.width)
    band.low = reduce_resolution(band.rotated)
    band.base_bytes = encode_base(band.low)
    band.diff_bytes, band.diff_coded = encode_diff(band.rotated, band.low, entries)
    band.base_words = stream_words(band.base_bytes)
    band.diff_words = stream_words(band.diff_bytes)
    band.base_packets = make_packets(band.base_words, 0, band.first, band.number, (band.lines + 1) // 2)
    band.diff_packets = make_packets(band.diff_words, 1, band.first, band.number, band.lines)


def chip(segments, band_lines=32, table=None):
    """Run input segments through the chip from a core reset.

    segments is a list of word lists with an input-port reset between them, or
    a single word list. table is the loaded prediction table (512 words).
    """
    if segments and isinstance(segments[0], int):
        segments = [segments]
    entries = dp_unpack(table) if table is not None else dp_entries()
    images = []
    bands = []
    errors = []
    half = 0
    for count, words in enumerate(segments):
        parsed = decode_stream(words)

        # An image still open at an input-port reset ends as an abort would end it.
        if count + 1 < len(segments):
            for image in parsed.images:
                if image.end == "open":
                    image.end = "reset"
        if parsed.error:
            errors.append(parsed.error)
        new_bands, half = split_bands(parsed.images, band_lines, half)
        for band in new_bands:
            band.image += len(images)
        images += parsed.images
        bands += new_bands

    for band in bands:
        process_band(band, entries)
    base_packets = [packet for band in bands for packet in band.base_packets]
    diff_packets = [packet for band in bands for packet in band.diff_packets]
    ended = sum(1 for image in images if image.end != "open")
    return ChipResult(images, bands, base_packets, diff_packets, errors, ended, len(bands))
