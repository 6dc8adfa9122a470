"""QM arithmetic coder"""

# Probability estimation table of ITU-T Recommendation T.82, probability
# estimation table (Table 24), one row per state: LSZ, NLPS, NMPS, SWITCH.
QM_TABLE = (
    (0x5A1D, 1, 1, 1),
    (0x2586, 14, 2, 0),
    (0x1114, 16, 3, 0),
    (0x080B, 18, 4, 0),
    (0x03D8, 20, 5, 0),
    (0x01DA, 23, 6, 0),
    (0x00E5, 25, 7, 0),
    (0x006F, 28, 8, 0),
    (0x0036, 30, 9, 0),
    (0x001A, 33, 10, 0),
    (0x000D, 35, 11, 0),
    (0x0006, 9, 12, 0),
    (0x0003, 10, 13, 0),
    (0x0001, 12, 13, 0),
    (0x5A7F, 15, 15, 1),
    (0x3F25, 36, 16, 0),
    (0x2CF2, 38, 17, 0),
    (0x207C, 39, 18, 0),
    (0x17B9, 40, 19, 0),
    (0x1182, 42, 20, 0),
    (0x0CEF, 43, 21, 0),
    (0x09A1, 45, 22, 0),
    (0x072F, 46, 23, 0),
    (0x055C, 48, 24, 0),
    (0x0406, 49, 25, 0),
    (0x0303, 51, 26, 0),
    (0x0240, 52, 27, 0),
    (0x01B1, 54, 28, 0),
    (0x0144, 56, 29, 0),
    (0x00F5, 57, 30, 0),
    (0x00B7, 59, 31, 0),
    (0x008A, 60, 32, 0),
    (0x0068, 62, 33, 0),
    (0x004E, 63, 34, 0),
    (0x003B, 32, 35, 0),
    (0x002C, 33, 9, 0),
    (0x5AE1, 37, 37, 1),
    (0x484C, 64, 38, 0),
    (0x3A0D, 65, 39, 0),
    (0x2EF1, 67, 40, 0),
    (0x261F, 68, 41, 0),
    (0x1F33, 69, 42, 0),
    (0x19A8, 70, 43, 0),
    (0x1518, 72, 44, 0),
    (0x1177, 73, 45, 0),
    (0x0E74, 74, 46, 0),
    (0x0BFB, 75, 47, 0),
    (0x09F8, 77, 48, 0),
    (0x0861, 78, 49, 0),
    (0x0706, 79, 50, 0),
    (0x05CD, 48, 51, 0),
    (0x04DE, 50, 52, 0),
    (0x040F, 50, 53, 0),
    (0x0363, 51, 54, 0),
    (0x02D4, 52, 55, 0),
    (0x025C, 53, 56, 0),
    (0x01F8, 54, 57, 0),
    (0x01A4, 55, 58, 0),
    (0x0160, 56, 59, 0),
    (0x0125, 57, 60, 0),
    (0x00F6, 58, 61, 0),
    (0x00CB, 59, 62, 0),
    (0x00AB, 61, 63, 0),
    (0x008F, 61, 32, 0),
    (0x5B12, 65, 65, 1),
    (0x4D04, 80, 66, 0),
    (0x412C, 81, 67, 0),
    (0x37D8, 82, 68, 0),
    (0x2FE8, 83, 69, 0),
    (0x293C, 84, 70, 0),
    (0x2379, 86, 71, 0),
    (0x1EDF, 87, 72, 0),
    (0x1AA9, 87, 73, 0),
    (0x174E, 72, 74, 0),
    (0x1424, 72, 75, 0),
    (0x119C, 74, 76, 0),
    (0x0F6B, 74, 77, 0),
    (0x0D51, 75, 78, 0),
    (0x0BB6, 77, 79, 0),
    (0x0A40, 77, 48, 0),
    (0x5832, 80, 81, 1),
    (0x4D1C, 88, 82, 0),
    (0x438E, 89, 83, 0),
    (0x3BDD, 90, 84, 0),
    (0x34EE, 91, 85, 0),
    (0x2EAE, 92, 86, 0),
    (0x299A, 93, 87, 0),
    (0x2516, 86, 71, 0),
    (0x5570, 88, 89, 1),
    (0x4CA9, 95, 90, 0),
    (0x44D9, 96, 91, 0),
    (0x3E22, 97, 92, 0),
    (0x3824, 99, 93, 0),
    (0x32B4, 99, 94, 0),
    (0x2E17, 93, 86, 0),
    (0x56A8, 95, 96, 1),
    (0x4F46, 101, 97, 0),
    (0x47E5, 102, 98, 0),
    (0x41CF, 103, 99, 0),
    (0x3C3D, 104, 100, 0),
    (0x375E, 99, 93, 0),
    (0x5231, 105, 102, 0),
    (0x4C0F, 106, 103, 0),
    (0x4639, 107, 104, 0),
    (0x415E, 103, 99, 0),
    (0x5627, 105, 106, 1),
    (0x50E7, 108, 107, 0),
    (0x4B85, 109, 103, 0),
    (0x5597, 110, 109, 0),
    (0x504F, 111, 107, 0),
    (0x5A10, 110, 111, 1),
    (0x5522, 112, 109, 0),
    (0x59EB, 112, 111, 1),
)

LSZ = tuple(row[0] for row in QM_TABLE)
NLPS = tuple(row[1] for row in QM_TABLE)
NMPS = tuple(row[2] for row in QM_TABLE)
SWITCH = tuple(row[3] for row in QM_TABLE)

ESC = 0xFF
STUFF = 0x00
SDNORM = 0x02
SDRST = 0x03
ABORT = 0x04
NEWLEN = 0x05


class QmEncoder:

    def __init__(self, states):
        self.states = states
        self.out = bytearray()
        self.carries = 0
        self.stack_carries = 0
        self.max_stack = 0
        self.trace = None
        self.init()

    def init(self):
        self.a = 0x10000
        self.c = 0
        self.ct = 11
        self.sc = 0
        self.buffer = None

    def emit(self, byte):
        self.out.append(byte)
        if byte == ESC:
            self.out.append(STUFF)

    def byte_out(self):
        temp = self.c >> 19
        if temp > 0xFF:
            self.carries += 1
            self.stack_carries += int(self.sc > 0)
            if self.buffer is not None:
                self.emit(self.buffer + 1)
            for _ in range(self.sc):
                self.emit(0x00)
            self.sc = 0
            self.buffer = temp & 0xFF
        elif temp == 0xFF:
            self.sc += 1
            self.max_stack = max(self.max_stack, self.sc)
        else:
            if self.buffer is not None:
                self.emit(self.buffer)
            for _ in range(self.sc):
                self.emit(0xFF)
            self.sc = 0
            self.buffer = temp

    def encode(self, cx, pix):
        if self.trace is not None:
            self.trace.append((cx, pix))
        state = self.states[cx]
        index = state & 0x7F
        mps = state >> 7
        lsz = LSZ[index]

        # split the interval
        if pix != mps:
            self.a -= lsz
            if self.a >= lsz:
                self.c += self.a
                self.a = lsz
            self.states[cx] = ((mps ^ SWITCH[index]) << 7) | NLPS[index]
        else:
            self.a -= lsz
            if self.a >= 0x8000:
                return
            if self.a < lsz:
                self.c += self.a
                self.a = lsz
            self.states[cx] = (mps << 7) | NMPS[index]

        # renormalise
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
                self.c &= 0x7FFFF
                self.ct = 8
            if self.a >= 0x8000:
                break

    def flush(self):
        temp = (self.a - 1 + self.c) & 0xFFFF0000
        self.c = temp + 0x8000 if temp < self.c else temp
        self.c <<= self.ct

        # settle the held bytes
        if self.c & 0xF8000000:
            if self.buffer is not None:
                self.emit(self.buffer + 1)
            for _ in range(self.sc):
                self.emit(0x00)
        else:
            if self.buffer is not None:
                self.emit(self.buffer)
            for _ in range(self.sc):
                self.emit(0xFF)
        self.sc = 0

        self.emit((self.c >> 19) & 0xFF)
        self.emit((self.c >> 11) & 0xFF)
        return bytes(self.out)


class ByteFeed:
    """Unstuffed bytes of one stripe, then zeros once a marker is met."""

    def __init__(self, data, position=0):
        self.data = data
        self.position = position
        self.marker = None

    def __call__(self):
        if self.marker is not None:
            return 0
        data = self.data
        position = self.position
        if position >= len(data):
            raise EOFError("stream ended inside a stripe")
        byte = data[position]
        if byte != ESC:
            self.position = position + 1
            return byte
        if position + 1 >= len(data):
            raise EOFError("stream ended after 0xFF")
        if data[position + 1] == STUFF:
            self.position = position + 2
            return ESC

        # Leave the marker in place, the parser reads it after the stripe.
        self.marker = data[position + 1]
        return 0


class QmDecoder:

    def __init__(self, states, feed):
        self.states = states
        self.feed = feed
        self.init()

    def init(self):
        self.a = 0x10000
        self.c = (self.feed() << 24) | (self.feed() << 16) | (self.feed() << 8)
        self.ct = 8

    def decode(self, cx):
        state = self.states[cx]
        index = state & 0x7F
        mps = state >> 7
        lsz = LSZ[index]

        self.a -= lsz
        if (self.c >> 16) < self.a:
            if self.a >= 0x8000:
                return mps

            # MPS exchange
            if self.a < lsz:
                pix = 1 - mps
                self.states[cx] = ((mps ^ SWITCH[index]) << 7) | NLPS[index]
            else:
                pix = mps
                self.states[cx] = (mps << 7) | NMPS[index]
        else:

            # LPS exchange
            self.c -= self.a << 16
            if self.a < lsz:
                pix = mps
                self.states[cx] = (mps << 7) | NMPS[index]
            else:
                pix = 1 - mps
                self.states[cx] = ((mps ^ SWITCH[index]) << 7) | NLPS[index]
            self.a = lsz

        # renormalise, one byte in every eight shifts
        while self.a < 0x8000:
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.ct == 0:
                self.c |= self.feed() << 8
                self.ct = 8
        return pix


def encode_symbols(symbols, context_count=4096):
    """Code (cx, pix) pairs as one stripe from fresh states, stuffed, no marker."""
    encoder = QmEncoder(bytearray(context_count))
    for cx, pix in symbols:
        encoder.encode(cx, pix)
    return encoder.flush()


def decode_symbols(data, contexts, context_count=4096):
    """Decode one stripe (stuffed bytes) for the given context sequence."""
    decoder = QmDecoder(bytearray(context_count), ByteFeed(data))
    return [decoder.decode(cx) for cx in contexts]
