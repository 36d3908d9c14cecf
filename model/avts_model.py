"""Reference model of the AVTS block: TMDS coding, packets, line timing, resampler and servo."""

import math

# Control tokens, q[9:0] with q[0] sent first, keyed by (C1, C0)
CONTROL_TOKENS = {
    (0, 0): 0b1101010100,
    (0, 1): 0b0010101011,
    (1, 0): 0b0101010100,
    (1, 1): 0b1010101011,
}
CONTROL_DECODE = {q: pair for pair, q in CONTROL_TOKENS.items()}

TERC4_CODES = [
    0b1010011100, 0b1001100011, 0b1011100100, 0b1011100010,
    0b0101110001, 0b0100011110, 0b0110001110, 0b0100111100,
    0b1011001100, 0b0100111001, 0b0110011100, 0b1011000110,
    0b1010001110, 0b1001110001, 0b0101100011, 0b1011000011,
]
TERC4_DECODE = {q: d for d, q in enumerate(TERC4_CODES)}

# Guard bands per lane (0, 1, 2)
VIDEO_GUARD = (0b1011001100, 0b0100110011, 0b1011001100)
ISLAND_GUARD = 0b0100110011

# Preambles as (C1, C0) on lanes 1 and 2
VIDEO_PREAMBLE = ((0, 1), (0, 0))
ISLAND_PREAMBLE = ((0, 1), (0, 1))
PREAMBLE_LENGTH = 8
GUARD_LENGTH = 2

# 1080p60 horizontal timing, in characters from the start of the front porch
LINE_LENGTH = 2200
ACTIVE_WIDTH = 1920
FRONT_PORCH = 88
SYNC_WIDTH = 44
BACK_PORCH = 148
SYNC_START = FRONT_PORCH
ACTIVE_START = FRONT_PORCH + SYNC_WIDTH + BACK_PORCH
VIDEO_PREAMBLE_START = ACTIVE_START - GUARD_LENGTH - PREAMBLE_LENGTH

PACKET_LENGTH = 32
BCH_POLYNOMIAL = 0x83

PHASES = 32
TAPS = 64
PROTOTYPE_LENGTH = PHASES * TAPS


def ones(value):
    return bin(value).count("1")


def bit(value, index):
    return (value >> index) & 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# DVI 1.0 video encoder, section 3.3.3

def tmds_encode(data, disparity):
    """Encode one byte; returns (q, new disparity)."""
    count = ones(data)
    use_xnor = count > 4 or (count == 4 and bit(data, 0) == 0)
    q_m = bit(data, 0)
    for i in range(1, 8):
        step = bit(q_m, i - 1) ^ bit(data, i)
        if use_xnor:
            step ^= 1
        q_m |= step << i
    if not use_xnor:
        q_m |= 1 << 8

    word = q_m & 0xFF
    q_m8 = bit(q_m, 8)
    ones_m = ones(word)
    zeros_m = 8 - ones_m
    if disparity == 0 or ones_m == zeros_m:
        inverted = not q_m8
        q = (int(inverted) << 9) | (q_m8 << 8) | (word ^ 0xFF if inverted else word)
        if q_m8 == 0:
            disparity += zeros_m - ones_m
        else:
            disparity += ones_m - zeros_m
    elif (disparity > 0 and ones_m > zeros_m) or (disparity < 0 and zeros_m > ones_m):
        q = (1 << 9) | (q_m8 << 8) | (word ^ 0xFF)
        disparity += 2 * q_m8 + zeros_m - ones_m
    else:
        q = (q_m8 << 8) | word
        disparity += -2 * (1 - q_m8) + ones_m - zeros_m
    return q, disparity


def tmds_encode_stream(data, disparity=0):
    codes = []
    for byte in data:
        q, disparity = tmds_encode(byte, disparity)
        codes.append(q)
    return codes, disparity


def tmds_decode(q):
    word = q & 0xFF
    if bit(q, 9):
        word ^= 0xFF
    data = bit(word, 0)
    for i in range(1, 8):
        step = bit(word, i) ^ bit(word, i - 1)
        if not bit(q, 8):
            step ^= 1
        data |= step << i
    return data


# Control tokens and TERC4

def control_token(c1, c0):
    return CONTROL_TOKENS[(c1, c0)]


def is_control(q):
    return q in CONTROL_DECODE


def terc4_encode(value):
    return TERC4_CODES[value & 0xF]


def terc4_decode(q):
    """Returns the 4-bit value, or None for a character outside the table."""
    return TERC4_DECODE.get(q)


def island_guard(lane, hsync, vsync):
    if lane == 0:
        return terc4_encode(0b1100 | (vsync << 1) | hsync)
    return ISLAND_GUARD


# BCH parity

def bch_parity(data_bytes):
    parity = 0
    for byte in data_bytes:
        for index in range(8):
            feedback = (parity & 1) ^ bit(byte, index)
            parity >>= 1
            if feedback:
                parity ^= BCH_POLYNOMIAL
    return parity


def bch_check(data_bytes, parity):
    return bch_parity(data_bytes) == parity


# Packets

class Packet:
    """Header bytes HB0..HB2 and four subpackets of SB0..SB6."""

    def __init__(self, header, subpackets):
        assert len(header) == 3 and len(subpackets) == 4
        self.header = list(header)
        self.subpackets = [list(sub) for sub in subpackets]
        assert all(len(sub) == 7 for sub in self.subpackets)

    def header_bits(self):
        return _bits(self.header + [bch_parity(self.header)])

    def subpacket_bits(self, index):
        sub = self.subpackets[index]
        return _bits(sub + [bch_parity(sub)])

    def __eq__(self, other):
        return self.header == other.header and self.subpackets == other.subpackets

    def __repr__(self):
        return f"Packet({self.header}, {self.subpackets})"


def _bits(data_bytes):
    return [bit(byte, index) for byte in data_bytes for index in range(8)]


def _from_bits(bits):
    return [sum(bits[8 * i + j] << j for j in range(8)) for i in range(len(bits) // 8)]


def acr_packet(cts, n):
    body = [0, (cts >> 16) & 0xF, (cts >> 8) & 0xFF, cts & 0xFF,
            (n >> 16) & 0xF, (n >> 8) & 0xFF, n & 0xFF]
    return Packet([0x01, 0x00, 0x00], [body] * 4)


def _sample_bytes(sample):
    sample &= 0xFFFFFF
    return [sample & 0xFF, (sample >> 8) & 0xFF, sample >> 16]


def _status_byte(left, right):
    # Even parity over sample, V, U and C of each IEC 60958 subframe (V, U, C are zero)
    return (ones(left & 0xFFFFFF) & 1) << 3 | (ones(right & 0xFFFFFF) & 1) << 7


def _audio_subpacket(left, right):
    return _sample_bytes(left) + _sample_bytes(right) + [_status_byte(left, right)]


def audio_packet_layout0(frames, block_starts):
    """Up to four two-channel frames, each (left, right), with a block-start flag each."""
    assert 1 <= len(frames) <= 4 and len(block_starts) == len(frames)
    present = (1 << len(frames)) - 1
    block = sum(int(flag) << j for j, flag in enumerate(block_starts))
    subpackets = [_audio_subpacket(*frame) for frame in frames]
    subpackets += [[0] * 7] * (4 - len(frames))
    return Packet([0x02, present, block], subpackets)


def audio_packet_layout1(channels, block_start):
    """One sample frame of up to eight channels."""
    assert 1 <= len(channels) <= 8
    padded = list(channels) + [0] * (-len(channels) % 2)
    pairs = len(padded) // 2
    subpackets = [_audio_subpacket(padded[2 * j], padded[2 * j + 1]) for j in range(pairs)]
    subpackets += [[0] * 7] * (4 - pairs)
    return Packet([0x02, 0x10 | ((1 << pairs) - 1), int(block_start)], subpackets)


def packet_characters(packet, hsync, vsync, island_first=True):
    """The 32 character times of a packet as (lane 0, lane 1, lane 2) codes.

    hsync and vsync are one value or a list of 32 values. Lane 0 bit 3 is low
    on the first character only if the packet is the first of its island.
    """
    hsyncs = hsync if isinstance(hsync, list) else [hsync] * PACKET_LENGTH
    vsyncs = vsync if isinstance(vsync, list) else [vsync] * PACKET_LENGTH
    header = packet.header_bits()
    subs = [packet.subpacket_bits(j) for j in range(4)]
    chars = []
    for i in range(PACKET_LENGTH):
        lane0 = (int(i != 0 or not island_first) << 3) | (header[i] << 2) | (vsyncs[i] << 1) | hsyncs[i]
        lane1 = sum(subs[j][2 * i] << j for j in range(4))
        lane2 = sum(subs[j][2 * i + 1] << j for j in range(4))
        chars.append((terc4_encode(lane0), terc4_encode(lane1), terc4_encode(lane2)))
    return chars


def decode_packet(chars):
    """Inverse of packet_characters; returns (packet, header_ok, [subpacket_ok] * 4)."""
    values = [tuple(terc4_decode(q) for q in char) for char in chars]
    header_bits = [bit(v[0], 2) for v in values]
    header = _from_bits(header_bits)
    subs = []
    for j in range(4):
        bits = []
        for v in values:
            bits += [bit(v[1], j), bit(v[2], j)]
        subs.append(_from_bits(bits))
    header_ok = bch_check(header[:3], header[3])
    subs_ok = [bch_check(sub[:7], sub[7]) for sub in subs]
    return Packet(header[:3], [sub[:7] for sub in subs]), header_ok, subs_ok


def packet_fields(packet):
    """ACR and audio sample fields of a decoded packet, as a dict."""
    kind = packet.header[0]
    if kind == 0x01:
        sub = packet.subpackets[0]
        return {"type": "acr",
                "cts": (sub[1] & 0xF) << 16 | sub[2] << 8 | sub[3],
                "n": (sub[4] & 0xF) << 16 | sub[5] << 8 | sub[6]}
    if kind == 0x02:
        samples = []
        for sub in packet.subpackets:
            left = to_signed(sub[0] | sub[1] << 8 | sub[2] << 16, 24)
            right = to_signed(sub[3] | sub[4] << 8 | sub[5] << 16, 24)
            samples.append((left, right))
        return {"type": "audio",
                "layout": bit(packet.header[1], 4),
                "present": packet.header[1] & 0xF,
                "block": packet.header[2] & 0xF,
                "samples": samples}
    return {"type": "other"}


# Line generator

def line_syncs(vsync, hsync_active=1):
    """Per-character (hsync, vsync) of one line."""
    syncs = []
    for position in range(LINE_LENGTH):
        in_sync = SYNC_START <= position < SYNC_START + SYNC_WIDTH
        syncs.append((hsync_active if in_sync else 1 - hsync_active, vsync))
    return syncs


def line_characters(pixels=None, vsync=0, islands=()):
    """One 1080p60 line as a list of 2200 (lane 0, lane 1, lane 2) codes.

    The line starts at the front porch. pixels is a list of 1920 {red, green,
    blue} values, or None for a vertical blanking line. islands is a list of
    (offset, [packets]) where offset is the first guard-band character of the
    island, and the island's preamble takes the eight characters before it.
    """
    syncs = line_syncs(vsync)
    lane_ctl = [[(0, 0)] * LINE_LENGTH for _ in range(2)]
    chars = [None] * LINE_LENGTH

    taken = [False] * LINE_LENGTH

    def claim(start, length):
        for position in range(start, start + length):
            assert 0 <= position < LINE_LENGTH and not taken[position], "overlapping periods"
            taken[position] = True

    # Active video
    if pixels is not None:
        assert len(pixels) == ACTIVE_WIDTH
        claim(VIDEO_PREAMBLE_START, ACTIVE_WIDTH + PREAMBLE_LENGTH + GUARD_LENGTH)
        for position in range(VIDEO_PREAMBLE_START, ACTIVE_START - GUARD_LENGTH):
            lane_ctl[0][position], lane_ctl[1][position] = VIDEO_PREAMBLE
        for position in range(ACTIVE_START - GUARD_LENGTH, ACTIVE_START):
            chars[position] = VIDEO_GUARD
        for lane, shift in ((0, 0), (1, 8), (2, 16)):
            codes, _ = tmds_encode_stream([(pixel >> shift) & 0xFF for pixel in pixels])
            for index, q in enumerate(codes):
                position = ACTIVE_START + index
                if chars[position] is None:
                    chars[position] = [0, 0, 0]
                chars[position][lane] = q
        for index in range(ACTIVE_WIDTH):
            chars[ACTIVE_START + index] = tuple(chars[ACTIVE_START + index])

    # Data islands
    for offset, packets in islands:
        length = GUARD_LENGTH + PACKET_LENGTH * len(packets) + GUARD_LENGTH
        assert 1 <= len(packets) <= 18
        claim(offset - PREAMBLE_LENGTH, PREAMBLE_LENGTH + length)
        for position in range(offset - PREAMBLE_LENGTH, offset):
            lane_ctl[0][position], lane_ctl[1][position] = ISLAND_PREAMBLE
        island = []
        for position in range(offset, offset + GUARD_LENGTH):
            hsync, vsync_now = syncs[position]
            island.append(tuple(island_guard(lane, hsync, vsync_now) for lane in range(3)))
        for number, packet in enumerate(packets):
            start = offset + GUARD_LENGTH + PACKET_LENGTH * number
            window = syncs[start:start + PACKET_LENGTH]
            island += packet_characters(packet, [s[0] for s in window], [s[1] for s in window],
                                        island_first=number == 0)
        for position in range(offset + length - GUARD_LENGTH, offset + length):
            hsync, vsync_now = syncs[position]
            island.append(tuple(island_guard(lane, hsync, vsync_now) for lane in range(3)))
        chars[offset:offset + length] = island

    # Control periods
    for position in range(LINE_LENGTH):
        if chars[position] is None:
            hsync, vsync_now = syncs[position]
            chars[position] = (control_token(vsync_now, hsync),
                               CONTROL_TOKENS[lane_ctl[0][position]],
                               CONTROL_TOKENS[lane_ctl[1][position]])
    return chars


# Character decoder

def decode_characters(chars, hsync=0, vsync=0):
    """Classify and decode a character stream as the block's decoder does.

    Returns one dict per character time with kind ('control', 'video_guard',
    'video', 'island_guard', 'packet'), de, hsync, vsync and pixel, and the
    list of decoded packets as (packet, header_ok, subpackets_ok).
    """
    out = []
    packets = []
    preamble = None
    period = None
    count = 0
    packet_chars = []
    for char in chars:
        lane0, lane1, lane2 = char
        entry = {"kind": "control", "de": 0, "pixel": 0}
        if is_control(lane2):
            c1c0 = CONTROL_DECODE.get(lane0)
            if c1c0 is not None:
                vsync, hsync = c1c0
            pair = (CONTROL_DECODE.get(lane1), CONTROL_DECODE[lane2])
            if pair == VIDEO_PREAMBLE:
                preamble = "video"
            elif pair == ISLAND_PREAMBLE:
                preamble = "island"
            else:
                preamble = None
            period = None
            count = 0
        else:
            if period is None:
                period = preamble or "video_raw"
                count = 0
            if period == "video":
                if count < GUARD_LENGTH:
                    entry["kind"] = "video_guard"
                else:
                    entry["kind"] = "video"
                    entry["de"] = 1
                    entry["pixel"] = (tmds_decode(lane2) << 16 | tmds_decode(lane1) << 8
                                      | tmds_decode(lane0))
            elif period == "video_raw":
                entry["kind"] = "video"
                entry["de"] = 1
                entry["pixel"] = (tmds_decode(lane2) << 16 | tmds_decode(lane1) << 8
                                  | tmds_decode(lane0))
            else:
                value = terc4_decode(lane0)
                if value is not None:
                    hsync, vsync = bit(value, 0), bit(value, 1)
                in_packet = (count - GUARD_LENGTH) % PACKET_LENGTH
                trailing = (count >= GUARD_LENGTH and in_packet == 0
                            and lane1 == ISLAND_GUARD and lane2 == ISLAND_GUARD)
                if count < GUARD_LENGTH or trailing or period == "island_end":
                    entry["kind"] = "island_guard"
                    if trailing:
                        period = "island_end"
                else:
                    entry["kind"] = "packet"
                    packet_chars.append(char)
                    if len(packet_chars) == PACKET_LENGTH:
                        packets.append(decode_packet(packet_chars))
                        packet_chars = []
            count += 1
        entry["hsync"] = hsync
        entry["vsync"] = vsync
        out.append(entry)
    return out, packets


# Video port

def video_port_words(chars):
    """Expected video port output for a character stream on aligned, deskewed lanes.

    Words start at the first video guard band that follows a control token on
    lanes 0 and 2, with its first character in the first half. Each word is
    (de, hsync, vsync, pixel0, pixel1), where hsync and vsync are those of the
    earlier character.
    """
    start = None
    for position in range(1, len(chars)):
        previous, current = chars[position - 1], chars[position]
        if (is_control(previous[0]) and is_control(previous[2])
                and current[0] == VIDEO_GUARD[0] and current[2] == VIDEO_GUARD[2]):
            start = position
            break
    assert start is not None, "no video guard band in the stream"
    decoded, _ = decode_characters(chars)
    words = []
    for position in range(start, len(chars) - 1, 2):
        first, second = decoded[position], decoded[position + 1]
        de = first["de"] & second["de"]
        words.append((de, first["hsync"], first["vsync"],
                      first["pixel"] if de else 0, second["pixel"] if de else 0))
    return words


# Coefficients

def bessel_i0(x):
    total = term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def prototype_filter(cutoff=0.45, beta=8.0):
    """Kaiser-windowed sinc of 2048 taps at 32 times the input rate, centred on tap 1024.

    cutoff is in units of the input sample rate.
    """
    center = PROTOTYPE_LENGTH // 2
    band = cutoff / PHASES
    norm = bessel_i0(beta)
    taps = []
    for m in range(PROTOTYPE_LENGTH):
        x = m - center
        sinc = 2 * band if x == 0 else math.sin(2 * math.pi * band * x) / (math.pi * x)
        ratio = x / center
        window = bessel_i0(beta * math.sqrt(max(0.0, 1 - ratio * ratio))) / norm
        taps.append(sinc * window)
    return taps


def make_coefficients(cutoff=0.45, beta=8.0):
    """Q1.15 coefficients as coef[p][k] = prototype[32 * k + p]."""
    taps = prototype_filter(cutoff, beta)
    scale = PHASES * 32768 / sum(taps)
    coef = [[0] * TAPS for _ in range(PHASES)]
    for p in range(PHASES):
        for k in range(TAPS):
            value = math.floor(taps[PHASES * k + p] * scale + 0.5)
            assert -32768 <= value <= 32767
            coef[p][k] = value
    return coef


def coefficient_words(coef):
    """The 1024 words of the coefficient window, word 32 * p + t = {h(p, 2t+1), h(p, 2t)}."""
    words = []
    for p in range(PHASES):
        for t in range(TAPS // 2):
            words.append((coef[p][2 * t + 1] & 0xFFFF) << 16 | (coef[p][2 * t] & 0xFFFF))
    return words


# Resampler

def tap(coef, p, k):
    if p == PHASES:
        p, k = 0, k + 1
    if k == TAPS:
        return 0
    return coef[p][k]


def interpolated_coefficient(coef, p, a, k):
    h0 = tap(coef, p, k)
    h1 = tap(coef, p + 1, k)
    return h0 + ((a * (h1 - h0)) >> 8)


def saturate24(value):
    return saturate(value, -(1 << 23), (1 << 23) - 1)


def resample(samples, n, p, a, coef):
    """One output sample from samples[n], samples[n-1] ... samples[n-63]."""
    assert n >= TAPS - 1
    acc = 0
    for k in range(TAPS):
        acc += samples[n - k] * interpolated_coefficient(coef, p, a, k)
    assert -(1 << 47) <= acc < (1 << 47)
    return saturate24((acc + (1 << 14)) >> 15)


def resample_at(samples, position, coef):
    """Output at read position R (Q16.24)."""
    n = (position >> 24) & 0xFFFF
    p = (position >> 19) & 0x1F
    a = (position >> 11) & 0xFF
    return resample(samples, n, p, a, coef)


# Audio clock loop and servo, behavioural

SERVO_RESET = 0x00200C06
ONE = 1 << 24


class ServoResult:
    """Servo trace at every update, with the loop's final increment."""

    def __init__(self, ppm):
        self.ppm = ppm
        self.distance = []
        self.step = []
        self.jitter_fill = []
        self.times = []
        self.history = []
        self.hist_range = 0
        self.inc = 0
        self.ideal_inc = 0
        self.source_hz = 0
        self.output_hz = 0


def simulate_audio_clock(ppm, seconds=4.0, n=6144, cts=74250, servo=SERVO_RESET,
                         core_hz=75e6 * (1 + 20e-6), usb_hz=60e6, out_rate=6 << 16,
                         update="sof", offset=0):
    """Source at 48 kHz shifted by ppm against the USB time base; returns a ServoResult.

    Time runs in core cycles. The loop ticks at each carry of its phase
    accumulator, and the jitter FIFO, history count W, read position R and
    servo follow the specification's equations. The FIFO is cut to 56 frames
    and the servo preset when the loop closes after the first ACR packet. A
    frame waits while its newest sample is not yet in the history.
    update chooses when the servo runs: at each usb_sof ("sof") or at each
    output frame start ("frame"). offset moves the preset read position back
    by that many samples, so the servo starts with an error to remove.
    """
    kp_shift = servo & 0x1F
    ki_shift = (servo >> 8) & 0x1F
    target = (servo >> 16) & 0xFF
    tmds_hz = 74.25e6 * (1 + ppm * 1e-6)
    source_hz = tmds_hz * n / (128 * cts)
    line_time = LINE_LENGTH / tmds_hz
    sof_time = 7500 / usb_hz
    frame_cycles = 256
    sync_cycles = 3
    result = ServoResult(ppm)

    def cycle(time):
        return math.ceil(time * core_hz)

    # Preset on the first ACR: one interval is counted, then the loop closes
    acr_cycle = cycle(0.002)
    interval_start = 0.002
    interval_end = interval_start + cts / tmds_hz
    preset_cycles = cycle(interval_end) - acr_cycle
    inc = (n << 25) // preset_cycles
    close = cycle(interval_end) + sync_cycles
    interval_index = 1
    next_interval = cycle(interval_end + interval_index * cts / tmds_hz) + sync_cycles

    # State at the close of the loop
    position = 0
    emitted = 0
    expected = 0
    source_index = 0
    fifo = 0
    written = 0
    integ = ONE
    step = ONE
    read = ((-target - offset) << 24) % (1 << 40)
    credit = 0
    busy_until = close
    sof_index = math.ceil(close / core_hz / sof_time)

    def arrival(index):
        return cycle(math.ceil(index / source_hz / line_time) * line_time) + sync_cycles

    while arrival(source_index) <= close:
        source_index += 1
        fifo = min(fifo + 1, 128)
    fifo = min(fifo, 56)

    now = close
    end = cycle(seconds)

    def servo_update():
        phase = (position >> 24) & 0xFF
        distance = to_signed(((written & 0xFFFF) << 8 | phase) - (read >> 16), 24)
        error = distance - (target << 8)
        e24 = error << 16
        new_integ = integ + (e24 >> ki_shift)
        new_step = saturate(new_integ + (e24 >> kp_shift), 0, 8 << 24)
        result.distance.append(distance / 256)
        result.step.append(new_step)
        result.jitter_fill.append(fifo)
        result.times.append(now / core_hz)
        return new_integ, new_step

    while now < end:
        next_tick = now + max(1, -(-((emitted + 1) * (1 << 32) - position) // inc))
        next_source = arrival(source_index)
        next_sof = cycle(sof_index * sof_time)
        waiting = to_signed(written - (read >> 24), 16) < 1
        next_frame = max(busy_until, now) if credit >= (1 << 16) and not waiting else end
        moment = min(next_tick, next_source, next_sof, next_frame, next_interval, end)
        position += inc * (moment - now)
        now = moment

        while position >> 32 > emitted:
            emitted += 1
            if fifo:
                fifo -= 1
                written += 1
        if now == next_source:
            source_index += 1
            if fifo < 128:
                fifo += 1
        if now == next_sof:
            sof_index += 1
            if credit >= (1 << 16) and waiting:
                result.hist_range += 1
            credit += out_rate
            if update == "sof":
                integ, step = servo_update()
        if now == next_interval:
            interval_index += 1
            next_interval = cycle(interval_end + interval_index * cts / tmds_hz) + sync_cycles
            expected += n << 17
            actual = (position >> 32) << 24 | ((position >> 8) & 0xFFFFFF)
            error = expected - actual
            inc += error >> 12
            position += (error << 8) >> 4
        if now == next_frame and credit >= (1 << 16) and not waiting:
            credit -= 1 << 16
            busy_until = now + frame_cycles
            if update == "frame":
                integ, step = servo_update()
            history = to_signed(written - (read >> 24), 16)
            if history > 64:
                result.hist_range += 1
            result.history.append((now / core_hz, history))
            read = (read + step) % (1 << 40)
    result.inc = inc
    result.source_hz = source_hz
    result.ideal_inc = source_hz / core_hz * (1 << 32)
    result.output_hz = out_rate / 65536 / sof_time
    return result


def servo_report(result, target=32, settle_band=1.0):
    """Settling time and the range held after it, as a text line."""
    settled = None
    for index in range(len(result.distance) - 1, -1, -1):
        if abs(result.distance[index] - target) > settle_band:
            settled = result.times[index + 1] if index + 1 < len(result.times) else None
            break
    else:
        settled = result.times[0]
    tail = [d for d, t in zip(result.distance, result.times) if t >= result.times[-1] - 1.0]
    fill = [f for f, t in zip(result.jitter_fill, result.times) if t >= result.times[-1] - 1.0]
    steps = [s for s, t in zip(result.step, result.times) if t >= result.times[-1] - 1.0]
    ratio = sum(steps) / len(steps) / ONE
    spans = [h for t, h in result.history if t >= result.times[-1] - 1.0]
    expected = result.source_hz / result.output_hz
    return (f"{result.ppm:+6d} ppm: settled within {settle_band:g} sample at "
            f"{settled if settled is None else round(settled, 3)} s, last second distance "
            f"{min(tail):.2f} to {max(tail):.2f} (mean {sum(tail) / len(tail):.3f}), "
            f"step {min(steps) / ONE:.6f} to {max(steps) / ONE:.6f} (mean {ratio:.6f}) "
            f"for a rate ratio of {expected:.6f}, loop INC {result.inc} for "
            f"{result.ideal_inc:.0f}, jitter FIFO {min(fill)} to {max(fill)}, "
            f"W - n {min(spans)} to {max(spans)}, HIST_RANGE {result.hist_range}")


if __name__ == "__main__":
    for start in (0, 16):
        for source_ppm in (-1000, 0, 1000):
            print(f"start {start:2d} samples off, " + servo_report(
                simulate_audio_clock(source_ppm, seconds=2.0, offset=start)))
    print("192 kHz, 24 frames per usb_sof:")
    for source_ppm in (-1000, 1000):
        print(servo_report(simulate_audio_clock(source_ppm, seconds=2.0, n=24576,
                                                out_rate=24 << 16)))
    print("servo run at every output frame instead of every usb_sof:")
    print(servo_report(simulate_audio_clock(1000, seconds=2.0, update="frame"), settle_band=4.0))
