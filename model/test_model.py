#!/usr/bin/env python3
"""Self-checks of the AVTS reference model and of the case files it writes."""

import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import avts_model as model
import gen_cases

CASES = os.path.join(HERE, os.pardir, "tests", "cases")
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def pixels_of_line(seed):
    rng = random.Random(seed)
    return [rng.randrange(1 << 24) for _ in range(model.ACTIVE_WIDTH)]


# TMDS video coding

@check
def tmds_known_codes():
    assert model.tmds_encode(0x00, 0) == (0b0100000000, -8)
    assert model.tmds_encode(0xFF, 0) == (0b1000000000, -8)
    assert model.tmds_encode(0x55, 0) == (0b0100110011, 0)
    assert model.tmds_encode(0x00, -8) == (0b1111111111, 2)
    assert model.tmds_encode(0x10, 0)[0] == 0b0111110000


@check
def tmds_round_trip_and_balance():
    rng = random.Random(1)
    data = [rng.randrange(256) for _ in range(20000)]
    disparity = 0
    total = 0
    for byte in data:
        q, disparity = model.tmds_encode(byte, disparity)
        assert model.tmds_decode(q) == byte
        assert -10 <= disparity <= 10
        total += 2 * model.ones(q) - 10
    assert total == disparity


@check
def tmds_every_byte_every_disparity():
    for disparity in range(-8, 9, 2):
        for byte in range(256):
            q, _ = model.tmds_encode(byte, disparity)
            assert model.tmds_decode(q) == byte
            assert not model.is_control(q)


# Control tokens and TERC4

@check
def control_tokens_known():
    assert model.control_token(0, 0) == 0x354
    assert model.control_token(0, 1) == 0x0AB
    assert model.control_token(1, 0) == 0x154
    assert model.control_token(1, 1) == 0x2AB


@check
def terc4_known_codes():
    assert model.terc4_encode(0b0000) == 0b1010011100
    assert model.terc4_encode(0b0111) == 0b0100111100
    assert model.terc4_encode(0b1000) == model.VIDEO_GUARD[0]
    assert model.terc4_encode(0b1111) == 0b1011000011
    assert model.island_guard(0, hsync=1, vsync=0) == model.terc4_encode(0b1101)


@check
def terc4_round_trip():
    codes = set()
    for value in range(16):
        q = model.terc4_encode(value)
        assert model.terc4_decode(q) == value
        assert not model.is_control(q)
        codes.add(q)
    assert len(codes) == 16
    assert model.terc4_decode(model.ISLAND_GUARD) is None
    assert model.terc4_decode(model.control_token(0, 0)) is None


# BCH parity

def codeword_syndrome(data_bytes, parity):
    # Feeding the parity after the data leaves the register at zero
    return model.bch_parity(list(data_bytes) + [parity])


@check
def bch_zero_and_syndrome():
    assert model.bch_parity([0, 0, 0]) == 0
    assert model.bch_parity([0] * 7) == 0
    rng = random.Random(2)
    for size in (3, 7):
        for _ in range(200):
            data = [rng.randrange(256) for _ in range(size)]
            assert codeword_syndrome(data, model.bch_parity(data)) == 0


@check
def bch_linearity():
    rng = random.Random(3)
    for _ in range(100):
        first = [rng.randrange(256) for _ in range(7)]
        second = [rng.randrange(256) for _ in range(7)]
        mixed = [x ^ y for x, y in zip(first, second)]
        assert model.bch_parity(mixed) == model.bch_parity(first) ^ model.bch_parity(second)


@check
def bch_single_flip_fails():
    rng = random.Random(4)
    for size in (3, 7):
        data = [rng.randrange(256) for _ in range(size)]
        parity = model.bch_parity(data)
        for position in range(8 * size + 8):
            flipped = list(data)
            flipped_parity = parity
            if position < 8 * size:
                flipped[position // 8] ^= 1 << (position % 8)
            else:
                flipped_parity ^= 1 << (position - 8 * size)
            assert not model.bch_check(flipped, flipped_parity), position


@check
def bch_double_flip_fails():
    data = [0x02, 0x1F, 0x01]
    parity = model.bch_parity(data)
    word = data[0] | data[1] << 8 | data[2] << 16 | parity << 24
    for first in range(32):
        for second in range(first + 1, 32):
            bad = word ^ (1 << first) ^ (1 << second)
            bad_data = [bad & 0xFF, (bad >> 8) & 0xFF, (bad >> 16) & 0xFF]
            assert not model.bch_check(bad_data, bad >> 24)


# Packets

@check
def acr_packet_round_trip():
    packet = model.acr_packet(0x12345, 0x6789A)
    chars = model.packet_characters(packet, 1, 0)
    decoded, header_ok, subs_ok = model.decode_packet(chars)
    assert decoded == packet and header_ok and all(subs_ok)
    fields = model.packet_fields(decoded)
    assert fields == {"type": "acr", "cts": 0x12345, "n": 0x6789A}
    assert packet.subpackets[0][1:4] == [0x01, 0x23, 0x45]


@check
def packet_lane0_flags():
    packet = model.acr_packet(74250, 6144)
    chars = model.packet_characters(packet, 1, 0)
    header_bits = packet.header_bits()
    for index, char in enumerate(chars):
        value = model.terc4_decode(char[0])
        assert model.bit(value, 3) == int(index != 0)
        assert model.bit(value, 2) == header_bits[index]
        assert value & 3 == 0b01


@check
def packet_subpacket_lanes():
    rng = random.Random(5)
    subs = [[rng.randrange(256) for _ in range(7)] for _ in range(4)]
    packet = model.Packet([0x81, 0x01, 0x0A], subs)
    chars = model.packet_characters(packet, 0, 0)
    for j in range(4):
        bits = packet.subpacket_bits(j)
        for i in range(32):
            assert model.bit(model.terc4_decode(chars[i][1]), j) == bits[2 * i]
            assert model.bit(model.terc4_decode(chars[i][2]), j) == bits[2 * i + 1]


@check
def packet_corruption_detected():
    packet = model.audio_packet_layout0([(1, -1)], [True])
    chars = list(model.packet_characters(packet, 0, 0))
    value = model.terc4_decode(chars[7][1])
    chars[7] = (chars[7][0], model.terc4_encode(value ^ 0b0100), chars[7][2])
    _, header_ok, subs_ok = model.decode_packet(chars)
    assert header_ok and subs_ok == [True, True, False, True]


@check
def audio_layout0_fields():
    frames = [(-(1 << 23), (1 << 23) - 1), (5, -5), (0x123456, -0x123456)]
    packet = model.audio_packet_layout0(frames, [False, True, False])
    assert packet.header == [0x02, 0x07, 0x02]
    decoded, header_ok, subs_ok = model.decode_packet(model.packet_characters(packet, 0, 1))
    fields = model.packet_fields(decoded)
    assert header_ok and all(subs_ok)
    assert fields["layout"] == 0 and fields["present"] == 0b0111 and fields["block"] == 0b0010
    assert fields["samples"][:3] == frames


@check
def audio_layout1_fields():
    channels = [100 * c - 350 for c in range(8)]
    packet = model.audio_packet_layout1(channels, True)
    assert packet.header == [0x02, 0x1F, 0x01]
    fields = model.packet_fields(packet)
    assert fields["layout"] == 1 and fields["block"] == 1
    assert [s for pair in fields["samples"] for s in pair] == channels


# Line generator and decoder

@check
def line_timing():
    pixels = pixels_of_line(6)
    chars = model.line_characters(pixels, vsync=0)
    assert len(chars) == model.LINE_LENGTH
    decoded, packets = model.decode_characters(chars)
    assert packets == []
    active = [i for i, entry in enumerate(decoded) if entry["de"]]
    assert active == list(range(280, 2200))
    assert [entry["pixel"] for entry in decoded[280:]] == pixels
    sync = [i for i, entry in enumerate(decoded) if entry["hsync"]]
    assert sync == list(range(88, 132))
    assert all(chars[i][1:] == (0x0AB, 0x354) for i in range(270, 278))
    assert chars[278] == chars[279] == model.VIDEO_GUARD
    assert all(entry["vsync"] == 0 for entry in decoded)


@check
def line_with_islands():
    pixels = pixels_of_line(7)
    audio = model.audio_packet_layout1(list(range(8)), False)
    acr = model.acr_packet(74250, 6144)
    chars = model.line_characters(pixels, vsync=1, islands=[(27, [acr, audio]), (150, [audio])])
    decoded, packets = model.decode_characters(chars)
    assert [p for p, _, _ in packets] == [acr, audio, audio]
    assert all(ok and all(subs) for _, ok, subs in packets)
    assert all(chars[i][1:] == (0x0AB, 0x0AB) for i in range(19, 27))
    assert chars[27][1:] == (model.ISLAND_GUARD, model.ISLAND_GUARD)
    assert chars[27 + 2 + 64][1:] == (model.ISLAND_GUARD, model.ISLAND_GUARD)
    first_flags = [i for i in range(29, 29 + 64) if not model.bit(model.terc4_decode(chars[i][0]), 3)]
    assert first_flags == [29]
    sync = [i for i, entry in enumerate(decoded) if entry["hsync"]]
    assert sync == list(range(88, 132))
    assert all(entry["vsync"] == 1 for entry in decoded)
    assert [entry["pixel"] for entry in decoded[280:]] == pixels


@check
def line_overlap_refused():
    acr = model.acr_packet(74250, 6144)
    try:
        model.line_characters(pixels_of_line(8), islands=[(250, [acr])])
    except AssertionError:
        return
    raise AssertionError("island over the video preamble was accepted")


@check
def video_port_pairs():
    first, second = pixels_of_line(9), pixels_of_line(10)
    acr = model.acr_packet(74250, 6144)
    stream = (model.line_characters(first, islands=[(31, [acr])])
              + model.line_characters(second, islands=[(59, [acr, acr])]))
    words = model.video_port_words(stream)
    assert words[0] == (0, 0, 0, 0, 0)
    pixel_words = [w for w in words if w[0]]
    assert len(pixel_words) == 1920
    assert [w[3] for w in words[1:961]] == first[0::2]
    assert [w[4] for w in words[1:961]] == first[1::2]
    assert [w[3] for w in pixel_words[960:]] == second[0::2]
    hsync_words = [i for i, w in enumerate(words) if w[1]]
    assert hsync_words == list(range(961 + 44, 961 + 66))
    assert all(w[2] == 0 for w in words)
    assert all(w[3] == w[4] == 0 for w in words if not w[0])


# Coefficients and resampler

@check
def coefficient_phases():
    coef = model.make_coefficients()
    for p in range(model.PHASES):
        assert abs(sum(coef[p]) - 32768) <= 4
    assert max(abs(c) for row in coef for c in row) <= 32767
    for k in range(1, model.TAPS):
        assert coef[0][k] == coef[0][model.TAPS - k]
    for p in range(1, model.PHASES):
        for k in range(model.TAPS):
            assert coef[p][k] == coef[model.PHASES - p][model.TAPS - 1 - k]


@check
def coefficient_interpolation():
    coef = [[0] * model.TAPS for _ in range(model.PHASES)]
    coef[31][5] = 1000
    coef[0][6] = -1000
    coef[3][63] = 7
    assert model.interpolated_coefficient(coef, 31, 0, 5) == 1000
    assert model.interpolated_coefficient(coef, 31, 128, 5) == 0
    assert model.interpolated_coefficient(coef, 31, 255, 5) == 1000 + ((255 * -2000) >> 8)
    assert model.interpolated_coefficient(coef, 31, 255, 5) == -993
    assert model.interpolated_coefficient(coef, 2, 1, 63) == 0
    assert model.interpolated_coefficient(coef, 3, 255, 63) == 7 + ((255 * -7) >> 8) == 0
    coef[1][0] = -1
    assert model.interpolated_coefficient(coef, 0, 1, 0) == -1
    assert model.tap(coef, model.PHASES, model.TAPS - 1) == 0


@check
def resampler_impulse_and_rounding():
    coef = [[0] * model.TAPS for _ in range(model.PHASES)]
    coef[4][10] = 16384
    samples = [0] * 100
    samples[90] = 3
    assert model.resample(samples, 99, 4, 0, coef) == 0
    samples[89] = 3
    assert model.resample(samples, 99, 4, 0, coef) == 2
    samples[89] = -3
    assert model.resample(samples, 99, 4, 0, coef) == -1


@check
def resampler_gain_and_saturation():
    coef = model.make_coefficients()
    dc = [1 << 22] * 64
    for p in range(model.PHASES):
        assert abs(model.resample(dc, 63, p, 0, coef) - (1 << 22)) <= 1024
        # The floored interpolation loses up to 64 LSB of coefficient sum
        for a in (1, 100, 255):
            assert abs(model.resample(dc, 63, p, a, coef) - (1 << 22)) <= 6144
    full = [(1 << 23) - 1] * 64
    steep = [[32767] * model.TAPS for _ in range(model.PHASES)]
    assert model.resample(full, 63, 0, 0, steep) == (1 << 23) - 1
    assert model.resample([-(1 << 23)] * 64, 63, 0, 0, steep) == -(1 << 23)


@check
def resample_at_fields():
    coef = model.make_coefficients()
    samples = [(i * 7919) % 1000 - 500 for i in range(200)]
    position = 150 << 24 | 21 << 19 | 77 << 11 | 0x5A5
    assert model.resample_at(samples, position, coef) == model.resample(samples, 150, 21, 77, coef)


# Servo

@check
def servo_settles():
    for ppm in (-1000, 1000):
        result = model.simulate_audio_clock(ppm, seconds=0.25, offset=16)
        assert result.hist_range == 0
        tail = result.distance[-200:]
        assert all(abs(d - 32) <= 0.5 for d in tail), (min(tail), max(tail))
        assert abs(sum(result.step[-200:]) / 200 / model.ONE - result.source_hz / 48000) < 2e-6


# Case files

def read_case(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.TITLE
    return [int(line, 16) for line in lines[1:]]


@check
def case_files_present():
    expected = {"tmds_vectors.hex": 1024, "bch_header.hex": 256, "bch_subpacket.hex": 256,
                "coef_lowpass.hex": 1024, "audio_frames.hex": 4096,
                "resampler_vectors.hex": 2048}
    for name, count in expected.items():
        assert len(read_case(name)) == count, name


@check
def case_tmds_and_bch():
    disparity = 0
    for value in read_case("tmds_vectors.hex"):
        q, disparity = model.tmds_encode(value >> 10, disparity)
        assert q == value & 0x3FF
    for value in read_case("bch_header.hex"):
        data = [(value >> (8 * i)) & 0xFF for i in range(3)]
        assert model.bch_check(data, value >> 24)
    for value in read_case("bch_subpacket.hex"):
        data = [(value >> (8 * i)) & 0xFF for i in range(7)]
        assert model.bch_check(data, value >> 56)


@check
def case_resampler():
    words = read_case("coef_lowpass.hex")
    assert words == model.coefficient_words(model.make_coefficients())
    coef = [[0] * model.TAPS for _ in range(model.PHASES)]
    for index, word in enumerate(words):
        p, t = divmod(index, 32)
        coef[p][2 * t] = model.to_signed(word, 16)
        coef[p][2 * t + 1] = model.to_signed(word >> 16, 16)
    frames = read_case("audio_frames.hex")
    flags = [i // 8 for i, value in enumerate(frames) if value >> 24]
    assert flags == [5, 197, 389]
    assert all(value >> 24 == 0 or i % 8 == 0 for i, value in enumerate(frames))
    channels = [[model.to_signed(frames[8 * f + c], 24) for f in range(512)] for c in range(8)]
    peak = max(abs(s) for channel in channels for s in channel)
    assert 0.45 * (1 << 23) < peak < 0.55 * (1 << 23)
    vectors = read_case("resampler_vectors.hex")
    seen = set()
    for value in vectors:
        n, p, a = value >> 40, (value >> 35) & 0x1F, (value >> 27) & 0xFF
        c, y = (value >> 24) & 7, model.to_signed(value, 24)
        assert 63 <= n <= 511
        assert model.resample(channels[c], n, p, a, coef) == y
        seen.add((n, p, a))
    assert all((n, p, a) in seen for n in (63, 511) for p in range(32) for a in (0, 255))


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
