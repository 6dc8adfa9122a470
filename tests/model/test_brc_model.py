# Chip model tests

import random

import pytest

from model.brc_model import (Markers, band_address, band_macros, chip,
                             decode_base, decode_diff, dp_entries, dp_index,
                             dp_table, dp_unpack, encode_image, encode_stream,
                             join_packets, padded, reduce_resolution, rotate,
                             stream_words)


def random_image(generator, width, height, density):
    return [[int(generator.random() < density) for _ in range(width)] for _ in range(height)]


def structured_image(generator, width, height):
    rows = []
    for y in range(height):
        kind = (y // 5) % 4
        if kind == 0:
            row = [0] * width
        elif kind == 1:
            row = [int((x // 7 + y) % 3 == 0) for x in range(width)]
        elif kind == 2 and rows:
            row = list(rows[-1])
        else:
            row = [int(generator.random() < 0.1) for _ in range(width)]
        rows.append(row)
    return rows


def single(pixels, **options):
    image = dict(pixels=pixels, width=len(pixels[0]), height=len(pixels), stripe=8, tx=2,
                 tpgdon=True)
    image.update(options)
    return image


def decoded(result, index=0):
    return [list(line) for line in result.images[index].lines]


@pytest.mark.parametrize("seed", range(4))
def test_round_trip_random(seed):
    generator = random.Random(seed)
    width = generator.randrange(1, 300)
    height = generator.randrange(1, 80)
    pixels = random_image(generator, width, height, generator.choice([0.02, 0.3, 0.5]))
    tx = generator.randrange(2, 16)
    stripe = generator.randrange(1, 40)
    tpgdon = bool(seed & 1)
    result = chip(encode_stream([single(pixels, stripe=stripe, tx=tx, tpgdon=tpgdon)]))
    assert result.images[0].end == "normal"
    assert decoded(result) == pixels
    print(f"seed {seed}: {width}x{height} TX {tx} L0 {stripe} TPGDON {int(tpgdon)} ok")


@pytest.mark.parametrize("tpgdon", [False, True])
def test_round_trip_structured(tpgdon):
    generator = random.Random(5)
    pixels = structured_image(generator, 130, 61)
    result = chip(encode_stream([single(pixels, stripe=13, tx=9, tpgdon=tpgdon)]))
    assert decoded(result) == pixels


def test_full_width_lines():
    generator = random.Random(9)
    pixels = [[0] * 5120, [int(generator.random() < 0.5) for _ in range(5120)]]
    result = chip(encode_stream([single(pixels, stripe=1)]))
    assert decoded(result) == pixels


def test_back_to_back_images_and_markers():
    generator = random.Random(3)
    first = random_image(generator, 77, 40, 0.2)
    second = structured_image(generator, 200, 50)
    third = random_image(generator, 33, 20, 0.5)
    images = [
        single(first, stripe=8, markers=Markers(sdrst={1, 3})),
        single(second, height=65535, stripe=16, markers=Markers(newlen={1: 50})),
        single(third, height=65535, stripe=10, markers=Markers(newlen={1: 20})),
    ]
    result = chip(encode_stream(images))
    assert [image.end for image in result.images] == ["normal"] * 3
    assert decoded(result, 0) == first
    assert decoded(result, 1) == second
    assert decoded(result, 2) == third
    assert result.images_ended == 3
    assert [band.lines for band in result.bands] == [32, 8, 32, 18, 20]
    assert [band.half for band in result.bands] == [0, 1, 0, 1, 0]
    assert [band.first for band in result.bands] == [1, 0, 1, 0, 1]


def test_sdrst_changes_the_stream():
    pixels = structured_image(random.Random(4), 90, 40)
    plain = encode_image(**single(pixels))
    reset = encode_image(**single(pixels, markers=Markers(sdrst={0})))
    assert plain != reset
    assert decoded(chip(stream_words(reset))) == pixels


def test_abort_rules():
    generator = random.Random(8)
    pixels = random_image(generator, 64, 64, 0.3)
    follow = random_image(generator, 40, 10, 0.3)

    # abort at a stripe start inside the second band
    result = chip(encode_stream([single(pixels, markers=Markers(abort_before=5)),
                                 single(follow)]))
    assert result.images[0].end == "abort"
    assert [band.lines for band in result.bands] == [32, 8, 10]
    assert decoded(result, 1) == follow

    # abort right after the first band closes frees the open half
    result = chip(encode_stream([single(pixels, markers=Markers(abort_before=4)),
                                 single(follow)]))
    assert [band.lines for band in result.bands] == [32, 10]
    assert [band.half for band in result.bands] == [0, 1]

    # abort inside stripe data completes that stripe on zeros
    result = chip(encode_stream([single(pixels, markers=Markers(abort_inside=(2, 5)))]))
    assert result.images[0].end == "abort"
    assert len(result.images[0].rows) == 24
    assert decoded(result)[:16] == pixels[:16]


def test_stream_error_and_reset():
    generator = random.Random(12)
    pixels = random_image(generator, 50, 30, 0.3)
    follow = random_image(generator, 20, 5, 0.3)
    broken = encode_stream([single(pixels, markers=Markers(bad_end=(1, 0x07)))])
    junk = encode_stream([single(follow)])
    result = chip([broken + junk, junk])
    assert result.errors == ["marker 0x07 at stripe end"]
    assert [image.end for image in result.images] == ["error", "normal"]
    assert [band.lines for band in result.bands] == [16, 5]

    # an illegal header starts no image
    bad_header = encode_stream([single(follow, tx=1)])
    result = chip([bad_header, junk])
    assert result.errors == ["TX 1"]
    assert len(result.images) == 1


def test_rotation():
    rows = [bytes([1, 0, 0]), bytes([0, 0, 1])]
    assert rotate(rows, 3) == [bytes([0, 1]), bytes([0, 0]), bytes([1, 0])]


def test_dp_table_layout():
    entries = dp_entries()
    table = dp_table(entries)
    assert len(table) == 512
    assert all(0 <= word < 1 << 32 for word in table)
    assert dp_unpack(table) == entries
    assert set(entries) == {0, 2, 3}


def dp_mismatches(entries, seed):
    """Count DP-predicted pixels of random rotated bands that disagree with the pixel."""
    generator = random.Random(seed)
    used = {}
    wrong = 0
    for _ in range(40):
        width = generator.randrange(2, 33)
        height = generator.randrange(2, 60)
        high = random_image(generator, width, height, generator.choice([0.2, 0.5, 0.8]))
        low = reduce_resolution([bytes(row) for row in high])
        high_rows = [padded(row) for row in high]
        low_rows = [padded(row) for row in low]
        for j in range(height // 2):
            for i in range(width // 2):
                index = dp_index(high_rows, low_rows, j, i)
                if entries[index] >= 2:
                    used[index] = used.get(index, 0) + 1
                    if entries[index] - 2 != high[2 * j + 1][2 * i + 1]:
                        wrong += 1
    return wrong, used


def test_dp_table_matches_filter():
    wrong, used = dp_mismatches(dp_entries(), 21)
    assert wrong == 0
    assert len(used) > 100
    print(f"DP: {sum(used.values())} predicted pixels over {len(used)} entries, none wrong")


def test_wrong_dp_entry_is_caught():
    entries = dp_entries()
    _, used = dp_mismatches(entries, 21)
    index = max(used, key=used.get)
    entries[index] ^= 1
    wrong, _ = dp_mismatches(entries, 21)
    assert wrong > 0


@pytest.mark.parametrize("seed", range(3))
def test_layers_decode(seed):
    generator = random.Random(40 + seed)
    width = generator.randrange(1, 200)
    pixels = structured_image(generator, width, 32) if seed else random_image(generator, width, 32, 0.4)
    result = chip(encode_stream([single(pixels, height=32)]))
    entries = dp_entries()
    for band in result.bands:
        low = decode_base(band.base_bytes, len(band.low), len(band.low[0]))
        assert low == band.low
        high = decode_diff(band.diff_bytes, band.low, len(band.rotated), band.lines, entries)
        assert high == band.rotated
        print(f"band {band.number}: {band.diff_coded} of {band.width * band.lines} pixels coded")


def test_short_bands_and_packets():
    generator = random.Random(30)
    pages = [structured_image(generator, 150, 41), random_image(generator, 70, 33, 0.3),
             random_image(generator, 300, 1, 0.5)]
    result = chip(encode_stream([single(page) for page in pages]))
    assert [band.lines for band in result.bands] == [32, 9, 32, 1, 1]
    for layer, packets in ((0, result.base_packets), (1, result.diff_packets)):
        streams = join_packets(packets)
        expected = [band.base_words if layer == 0 else band.diff_words for band in result.bands]
        assert streams == expected
        for packet in packets:
            assert packet[0] != 0xFFFF
            assert packet[0] >> 15 == layer
            assert 0xFFFF not in packet[1:]
    headers = [packet[0] for packet in result.diff_packets]
    assert ((headers[0] >> 7) & 0x3F) + 1 == 32
    assert any(((header >> 7) & 0x3F) == 0 for header in headers)
    assert all(((packet[0] >> 7) & 0x3F) + 1 == 5 for packet in result.bands[1].base_packets)


def test_band_buffer_map():
    for band_lines in range(24, 49):
        macros = band_macros(band_lines)
        seen = set()
        for half in (0, 1):
            for line in range(band_lines):
                for word in range(80):
                    place = band_address(band_lines, half, line, word)
                    assert place[1] < 1024
                    assert place not in seen
                    seen.add(place)
        assert macros <= 8
    assert band_macros(32) == 5
