# QM coder tests

import random

import pytest

from model.qm_coder import (LSZ, NLPS, NMPS, QM_TABLE, SWITCH, ByteFeed,
                            QmDecoder, QmEncoder, decode_symbols,
                            encode_symbols)

# Test sequence of ITU-T Recommendation T.82, clause 7.1: 256 symbols in two
# contexts, packed sixteen to a word, first symbol in the MSB.
T82_PIX = (0x05E0, 0x0000, 0x8B00, 0x01C4, 0x1700, 0x0034, 0x7FFF, 0x1A3F,
           0x951B, 0x05D8, 0x1D17, 0xE770, 0x0000, 0x0000, 0x0656, 0x0E6A)
T82_CX = (0x0FE0, 0x0000, 0x0F00, 0x00F0, 0xFF00, 0x0000, 0x0000, 0x0000,
          0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000)
T82_CODE = bytes.fromhex("6989995c32eafaa0d5ff00527fff00ff00ff00c0"
                         "0000003fff002d208291")


def t82_symbols():
    symbols = []
    for i in range(256):
        shift = 15 - (i & 15)
        symbols.append(((T82_CX[i >> 4] >> shift) & 1, (T82_PIX[i >> 4] >> shift) & 1))
    return symbols


def skewed_symbols(seed, count, contexts, bias):
    generator = random.Random(seed)
    symbols = []
    for _ in range(count):
        cx = generator.randrange(contexts)
        pix = int(generator.random() < bias[cx % len(bias)])
        symbols.append((cx, pix))
    return symbols


def test_table_shape():
    assert len(QM_TABLE) == 113
    assert LSZ[0] == 0x5A1D
    assert LSZ[112] == 0x59EB
    assert all(0 <= state < 113 for state in NLPS + NMPS)
    assert [i for i in range(113) if SWITCH[i]] == [0, 14, 36, 64, 80, 88, 95, 105, 110, 112]
    print("table: 113 states, switch states as expected")


def test_t82_sequence_encodes():
    code = encode_symbols(t82_symbols())

    # Trailing zero bytes of a stripe carry no information and the
    # recommendation's sequence leaves them out.
    assert code.rstrip(b"\x00") == T82_CODE
    print("T.82 sequence:", code.hex())


def test_t82_sequence_decodes():
    symbols = t82_symbols()
    decoded = decode_symbols(T82_CODE + b"\xff\x02", [cx for cx, _ in symbols])
    assert decoded == [pix for _, pix in symbols]


@pytest.mark.parametrize("seed", range(6))
def test_round_trip_random(seed):
    bias = [0.5, 0.02, 0.98, 0.2, 0.001, 0.7, 0.999, 0.1]
    symbols = skewed_symbols(seed, 20000, 64, bias)
    code = encode_symbols(symbols)
    decoded = decode_symbols(code + b"\xff\x02", [cx for cx, _ in symbols])
    assert decoded == [pix for _, pix in symbols]
    print(f"seed {seed}: {len(symbols)} symbols, {len(code)} bytes")


def test_stuffing_and_carries():
    carries = 0
    longest_stack = 0
    for seed in range(20):
        encoder = QmEncoder(bytearray(4096))
        for cx, pix in skewed_symbols(100 + seed, 5000, 4, [0.5, 0.9, 0.1, 0.97]):
            encoder.encode(cx, pix)
        code = encoder.flush()
        carries += encoder.carries
        longest_stack = max(longest_stack, encoder.max_stack)
        for k in range(len(code) - 1):
            if code[k] == 0xFF:
                assert code[k + 1] == 0x00
        assert code[-1] != 0xFF
    assert carries > 0
    assert longest_stack > 0
    print(f"carries {carries}, longest 0xFF stack {longest_stack}")


def test_marker_feeds_zeros():
    feed = ByteFeed(bytes([0x12, 0xFF, 0x00, 0x34, 0xFF, 0x04, 0x56]))
    assert [feed() for _ in range(5)] == [0x12, 0xFF, 0x34, 0x00, 0x00]
    assert feed.marker == 0x04
    assert feed.position == 4


def test_truncated_stripe_still_decodes():

    # Drop the trailing zero bytes, the decoder is fed zeros at the marker.
    symbols = skewed_symbols(7, 3000, 16, [0.5, 0.05, 0.95])
    code = encode_symbols(symbols).rstrip(b"\x00")
    decoded = decode_symbols(code + b"\xff\x02", [cx for cx, _ in symbols])
    assert decoded == [pix for _, pix in symbols]


def test_decoder_states_match_encoder():
    symbols = skewed_symbols(11, 5000, 32, [0.3, 0.9, 0.01])
    encoder_states = bytearray(4096)
    encoder = QmEncoder(encoder_states)
    for cx, pix in symbols:
        encoder.encode(cx, pix)
    code = encoder.flush()
    decoder_states = bytearray(4096)
    decoder = QmDecoder(decoder_states, ByteFeed(code + b"\xff\x02"))
    for cx, _ in symbols:
        decoder.decode(cx)
    assert decoder_states == encoder_states
