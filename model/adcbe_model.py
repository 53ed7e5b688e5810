# -----------------------------------------------------------------------------
# adcbe_model.py    Bit-accurate reference model of the back end
# -----------------------------------------------------------------------------

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES          = 8
RINGS          = 32
CODE_MODULUS   = 8192
MID_CODE       = 4096
GAIN_UNITY     = 0x4000
TAP_UNITY      = 0x4000
SKEW_UNITY     = 0x8000

# Maximally flat central-difference differentiator for each K, Q2.14
RESET_TAPS     = {3: (0x3000, 0xF666, 0x0111),
                  4: (0x3333, 0xF333, 0x0270, 0xFFC5),
                  5: (0x3555, 0xF0C3, 0x03CF, 0xFF5D, 0x000D),
                  6: (0x36DB, 0xEEDB, 0x0514, 0xFEDB, 0x002B, 0xFFFD)}

# Halfband taps hc[0..14] in Q0.15
HALFBAND       = (-554, 0, 1323, 0, -2976, 0, 10256, 16384,
                  10256, 0, -2976, 0, 1323, 0, -554)

# Lane coefficient addresses
COEF_OFFSET    = 0
COEF_GAIN      = 4
COEF_SKEW      = 8
COEF_FRAME     = 12
COEF_STATUS    = 13
COEF_TAP       = 16

# Link opcodes
OP_WRITE        = 0x1
OP_READ         = 0x2
OP_BAND_STORE   = 0x3
OP_BAND_LOAD    = 0x4
OP_CAPTURE_ARM  = 0x5
OP_CAPTURE_READ = 0x6
OP_ESTIMATOR    = 0x7
OP_RESYNC       = 0x8

# Reply status
STATUS_OK       = 0
STATUS_OPCODE   = 1
STATUS_ADDRESS  = 2
STATUS_BUSY     = 3
STATUS_EMPTY    = 4

# Estimator commands
EST_START       = 1
EST_STOP        = 2
EST_RESTART     = 3

# Register map
REG_BROADCAST   = 0x100
REG_ID          = 0x200
REG_CONFIG      = 0x201
REG_STATUS      = 0x202
REG_EST_CTRL    = 0x210
REG_EST_STEP    = 0x211
REG_EST_ROUNDS  = 0x212
REG_BAND_VALID  = 0x220

ID_VALUE        = 0xADCB0001
SCAN_CHAINS     = 56
EST_CTRL_RESET  = 0x8707
EST_STEP_RESET  = 0x010101

BANDS           = 16
CAPTURE_FRAMES  = 128
CAPTURE_WORDS   = 2048


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def sat16(value):
    return np.clip(value, -32768, 32767)


def sat_signed16(value):
    return max(-32768, min(32767, value))


def sat_unsigned16(value):
    return max(0, min(65535, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sign(value):
    return int(value > 0) - int(value < 0)


def tap_count(diff_taps):
    if diff_taps % 2 or not 6 <= diff_taps <= 12:
        raise ValueError(f"DIFF_TAPS must be even and 6..12, got {diff_taps}")
    return diff_taps // 2


def reset_taps(diff_taps):
    return [to_signed16(tap) for tap in RESET_TAPS[tap_count(diff_taps)]]


def lane_latency(diff_taps):
    return 20 if diff_taps <= 8 else 22


# -----------------------------------------------------------------------------
# Coefficient set
# -----------------------------------------------------------------------------

class Coefficients:
    """Per-ring offset, gain and skew, plus the differentiator taps."""

    def __init__(self, diff_taps=8):
        self.diff_taps = diff_taps
        self.offsets = [0] * RINGS
        self.gains = [GAIN_UNITY] * RINGS
        self.skews = [0] * RINGS
        self.lane_taps = [reset_taps(diff_taps) for _ in range(LANES)]
        self.frame_offsets = [0] * LANES

    @property
    def taps(self):
        return self.lane_taps[0]

    @taps.setter
    def taps(self, values):
        self.lane_taps = [[int(v) for v in values] for _ in range(LANES)]

    def copy(self):
        other = Coefficients(self.diff_taps)
        other.offsets = list(self.offsets)
        other.gains = list(self.gains)
        other.skews = list(self.skews)
        other.lane_taps = [list(taps) for taps in self.lane_taps]
        other.frame_offsets = list(self.frame_offsets)
        return other

    def lane_value(self, lane, coef_addr):
        ring = 4 * lane + (coef_addr & 3)
        if coef_addr < 4:
            return self.offsets[ring] & 0xFFFF
        if coef_addr < 8:
            return self.gains[ring] & 0xFFFF
        if coef_addr < 12:
            return self.skews[ring] & 0xFFFF
        if coef_addr == COEF_FRAME:
            return self.frame_offsets[lane] & 7
        tap = coef_addr - COEF_TAP
        if 0 <= tap < len(self.taps):
            return self.lane_taps[lane][tap] & 0xFFFF
        return 0

    def write_lane(self, lane, coef_addr, data):
        ring = 4 * lane + (coef_addr & 3)
        data &= 0xFFFF
        if coef_addr < 4:
            self.offsets[ring] = to_signed16(data)
        elif coef_addr < 8:
            self.gains[ring] = data
        elif coef_addr < 12:
            self.skews[ring] = to_signed16(data)
        elif coef_addr == COEF_FRAME:
            self.frame_offsets[lane] = data & 7
        elif 0 <= coef_addr - COEF_TAP < len(self.taps):
            self.lane_taps[lane][coef_addr - COEF_TAP] = to_signed16(data)

    def register_writes(self, include_taps=False):
        """(address, data) pairs that program this set through the link."""
        writes = []
        for ring in range(RINGS):
            lane, index = divmod(ring, 4)
            writes.append((lane << 5 | COEF_OFFSET + index, self.offsets[ring] & 0xFFFF))
        for ring in range(RINGS):
            lane, index = divmod(ring, 4)
            writes.append((lane << 5 | COEF_GAIN + index, self.gains[ring] & 0xFFFF))
        for ring in range(RINGS):
            lane, index = divmod(ring, 4)
            writes.append((lane << 5 | COEF_SKEW + index, self.skews[ring] & 0xFFFF))
        if include_taps:
            for index, tap in enumerate(self.taps):
                writes.append((REG_BROADCAST | COEF_TAP + index, tap & 0xFFFF))
        return writes


# -----------------------------------------------------------------------------
# Lane datapath
# -----------------------------------------------------------------------------

def ring_samples(phases):
    """Samples s[f, r] from 13-bit phases p[f, r], frame -1 taken as frame F-1."""
    phases = np.asarray(phases, dtype=np.int64)
    previous = np.roll(phases, 1, axis=0)
    return ((phases - previous) % CODE_MODULUS) - MID_CODE


def offset_gain(samples, offsets, gains):
    offsets = np.asarray(offsets, dtype=np.int64)
    gains = np.asarray(gains, dtype=np.int64)
    v = 8 * np.asarray(samples, dtype=np.int64) - offsets
    return sat16((v * gains + (1 << 14)) >> 15)


def differentiate_stream(x, taps, first, last):
    """d[n] for n = first..last-1 of a flat interleaved stream x."""
    total = np.zeros(x.shape[:-1] + (last - first,), dtype=np.int64)
    for k, tap in enumerate(taps, start=1):
        total += tap * (x[..., first + k:last + k] - x[..., first - k:last - k])
    return sat16((total + (1 << 13)) >> 14)


def skew_correct(x, d, skews):
    skews = np.asarray(skews, dtype=np.int64)
    return sat16(x - ((skews * d + (1 << 14)) >> 15))


def used_valid(valid, half_width):
    """A sample is usable when it and its half_width neighbours on each side are valid."""
    flat = valid.reshape(-1)
    result = flat.copy()
    for k in range(1, half_width + 1):
        result &= np.roll(flat, k) & np.roll(flat, -k)
    return result.reshape(valid.shape)


def lane_output(phases, coefs, valid=None):
    """Corrected samples y[f, r] of a cyclic stream of F frames, and their validity."""
    samples = ring_samples(phases)
    frames = samples.shape[0]
    x = offset_gain(samples, coefs.offsets, coefs.gains)
    if valid is None:
        valid = np.ones(x.shape, dtype=bool)
    x = np.where(valid, x, 0)

    # Cyclic interleaved stream, padded by K samples at each end
    k_max = len(coefs.taps)
    flat = x.reshape(-1)
    padded = np.concatenate([flat[-k_max:], flat, flat[:k_max]])
    d = np.zeros(x.shape, dtype=np.int64)
    for lane in range(LANES):
        lane_d = differentiate_stream(padded, coefs.lane_taps[lane], k_max, k_max + flat.size)
        rings = slice(4 * lane, 4 * lane + 4)
        d[:, rings] = lane_d.reshape(frames, RINGS)[:, rings]

    y = skew_correct(x, d, coefs.skews)
    y_valid = used_valid(valid, k_max)
    return np.where(y_valid, y, 0), y_valid


# -----------------------------------------------------------------------------
# Halfband decimator
# -----------------------------------------------------------------------------

def decimate(y):
    """z[k, i] = z[16k+i] from the cyclic lane output y[f, r]."""
    flat = np.asarray(y, dtype=np.int64).reshape(-1)
    even = flat.size // 2
    total = np.zeros(even, dtype=np.int64)
    for i, tap in enumerate(HALFBAND):
        if tap:
            total += tap * np.roll(flat, i)[0::2]
    z = sat16((total + (1 << 14)) >> 15)
    return z.reshape(-1, RINGS // 2)


# -----------------------------------------------------------------------------
# Capture buffer mapping
# -----------------------------------------------------------------------------

def capture_words(y, first_frame=0):
    """The 2,048 words returned by CAPTURE_READ, capture starting at first_frame."""
    frames = np.asarray(y).shape[0]
    rows = [(first_frame + f) % frames for f in range(CAPTURE_FRAMES)]
    flat = (np.asarray(y, dtype=np.int64)[rows].reshape(-1)) & 0xFFFF
    return [int(flat[2 * i] | flat[2 * i + 1] << 16) for i in range(CAPTURE_WORDS)]


def capture_macro_rows(y, first_frame=0):
    """Row contents of macro A (lanes 0..3) and macro B (lanes 4..7), one row a ck_core cycle."""
    frames = np.asarray(y).shape[0]
    macro_a = []
    macro_b = []
    for cycle in range(2 * CAPTURE_FRAMES):
        frame = (first_frame + cycle // 2) % frames
        half = cycle % 2
        rows = [0, 0]
        for lane in range(LANES):
            ring = 4 * lane + 2 * half
            low = int(y[frame][ring]) & 0xFFFF
            high = int(y[frame][ring + 1]) & 0xFFFF
            rows[lane // 4] |= (low | high << 16) << (32 * (lane % 4))
        macro_a.append(rows[0])
        macro_b.append(rows[1])
    return macro_a, macro_b


# -----------------------------------------------------------------------------
# Profile store mapping
# -----------------------------------------------------------------------------

def band_words(coefs):
    """64-bit words of one band slot: offsets, gains, skews, then the taps."""
    values = ([v & 0xFFFF for v in coefs.offsets]
              + [v & 0xFFFF for v in coefs.gains]
              + [v & 0xFFFF for v in coefs.skews]
              + [v & 0xFFFF for v in coefs.taps])
    while len(values) % 4:
        values.append(0)
    return [sum(values[4 * w + i] << (16 * i) for i in range(4)) for w in range(len(values) // 4)]


def band_location(band):
    """(macro, first word) of a band slot."""
    return band // 8, 32 * (band % 8)


# -----------------------------------------------------------------------------
# Link packets
# -----------------------------------------------------------------------------

def request_header(opcode, band=0, count=0, address=0):
    return (opcode & 0xF) << 28 | (band & 0xF) << 24 | (count & 0xFF) << 16 | address & 0xFFFF


def write_packet(address, data):
    return [request_header(OP_WRITE, address=address), data & 0xFFFFFFFF]


def read_packet(address):
    return [request_header(OP_READ, address=address)]


def band_store_packet(band):
    return [request_header(OP_BAND_STORE, band=band)]


def band_load_packet(band):
    return [request_header(OP_BAND_LOAD, band=band)]


def capture_arm_packet():
    return [request_header(OP_CAPTURE_ARM)]


def capture_read_packet(first_word, count):
    return [request_header(OP_CAPTURE_READ, count=count, address=first_word)]


def estimator_packet(command):
    return [request_header(OP_ESTIMATOR, address=command)]


def resync_packet():
    return [request_header(OP_RESYNC)]


def reply_header(opcode, status, count, address):
    return (opcode & 0xF) << 28 | (status & 0xF) << 24 | (count & 0xFF) << 16 | address & 0xFFFF


def decode_request(word):
    return {
        "opcode": word >> 28 & 0xF,
        "band": word >> 24 & 0xF,
        "count": word >> 16 & 0xFF,
        "address": word & 0xFFFF,
    }


def decode_reply(word):
    return {
        "opcode": word >> 28 & 0xF,
        "status": word >> 24 & 0xF,
        "count": word >> 16 & 0xFF,
        "address": word & 0xFFFF,
    }


def decode_replies(words):
    """Split a reply stream into (opcode, status, address, data words) tuples."""
    replies = []
    position = 0
    while position < len(words):
        header = decode_reply(words[position])
        first = position + 1
        last = first + header["count"]
        if last > len(words):
            raise ValueError(f"reply at word {position} announces {header['count']} words, stream ends early")
        replies.append((header["opcode"], header["status"], header["address"], list(words[first:last])))
        position = last
    return replies


# -----------------------------------------------------------------------------
# Register and packet model
# -----------------------------------------------------------------------------

def decode_est_ctrl(value):
    return {
        "offset": bool(value & 1),
        "gain": bool(value & 2),
        "skew": bool(value & 4),
        "d": max(7, value >> 8 & 0xF),
        "a": min(12, max(4, value >> 12 & 0xF)),
    }


def decode_est_step(value):
    return {"offset": value & 0xFF, "gain": value >> 8 & 0xFF, "skew": value >> 16 & 0xFF}


class Registers:
    """Packet-level model of the configuration registers and the profile store."""

    def __init__(self, diff_taps=8):
        self.diff_taps = diff_taps
        self.coefs = Coefficients(diff_taps)
        self.bands = [None] * BANDS
        self.est_ctrl = EST_CTRL_RESET
        self.est_step = EST_STEP_RESET
        self.est_rounds = 0
        self.est_running = False
        self.capture = None

    def read_register(self, address):
        """Value and status of a READ, None for the value when refused."""
        if address < 0x100:
            return self.coefs.lane_value(address >> 5, address & 0x1F), STATUS_OK
        if address < 0x120:
            return self.coefs.lane_value(0, address & 0x1F), STATUS_OK
        if address == REG_ID:
            return ID_VALUE, STATUS_OK
        if address == REG_CONFIG:
            return self.diff_taps | SCAN_CHAINS << 8, STATUS_OK
        if address == REG_STATUS:
            return 0xFF | self.est_running << 18, STATUS_OK
        if address == REG_EST_CTRL:
            fields = decode_est_ctrl(self.est_ctrl)
            return (self.est_ctrl & 0x7) | fields["d"] << 8 | fields["a"] << 12, STATUS_OK
        if address == REG_EST_STEP:
            return self.est_step, STATUS_OK
        if address == REG_EST_ROUNDS:
            return self.est_rounds & 0xFFFF, STATUS_OK
        if address == REG_BAND_VALID:
            return sum(1 << b for b in range(BANDS) if self.bands[b] is not None), STATUS_OK
        return None, STATUS_ADDRESS

    def write_register(self, address, data):
        if address < 0x100:
            self.coefs.write_lane(address >> 5, address & 0x1F, data)
            return STATUS_OK
        if address < 0x120:
            for lane in range(LANES):
                self.coefs.write_lane(lane, address & 0x1F, data)
            return STATUS_OK
        if address == REG_EST_CTRL:
            self.est_ctrl = data & 0xFF07
            return STATUS_OK
        if address == REG_EST_STEP:
            self.est_step = data & 0xFFFFFF
            return STATUS_OK
        return STATUS_ADDRESS

    def execute(self, packet):
        """Reply words for one request packet."""
        header = decode_request(packet[0])
        opcode = header["opcode"]
        address = header["address"]
        band = header["band"]
        if opcode == OP_WRITE:
            status = self.write_register(address, packet[1])
            return [reply_header(opcode, status, 0, address)]
        if opcode == OP_READ:
            value, status = self.read_register(address)
            if value is None:
                return [reply_header(opcode, status, 0, address)]
            return [reply_header(opcode, status, 1, address), value]
        if opcode == OP_BAND_STORE:
            self.bands[band] = self.coefs.copy()
            self.bands[band].taps = self.coefs.taps
            return [reply_header(opcode, STATUS_OK, 0, address)]
        if opcode == OP_BAND_LOAD:
            if self.bands[band] is None:
                return [reply_header(opcode, STATUS_EMPTY, 0, address)]
            frame_offsets = self.coefs.frame_offsets
            self.coefs = self.bands[band].copy()
            self.coefs.frame_offsets = list(frame_offsets)
            return [reply_header(opcode, STATUS_OK, 0, address)]
        if opcode == OP_ESTIMATOR:
            command = address & 3
            if command == EST_START:
                self.est_running = True
            elif command == EST_STOP:
                self.est_running = False
            return [reply_header(opcode, STATUS_OK, 0, address)]
        if opcode in (OP_CAPTURE_ARM, OP_RESYNC):
            return [reply_header(opcode, STATUS_OK, 0, address)]
        if opcode == OP_CAPTURE_READ:
            count = header["count"]
            if count == 0 or count > 128 or address + count > CAPTURE_WORDS:
                return [reply_header(opcode, STATUS_ADDRESS, 0, address)]
            if self.capture is None:
                raise ValueError("set Registers.capture from capture_words() before reading it")
            return [reply_header(opcode, STATUS_OK, count, address)] + self.capture[address:address + count]
        return [reply_header(opcode, STATUS_OPCODE, 0, address)]


# -----------------------------------------------------------------------------
# Background estimator
# -----------------------------------------------------------------------------

def lfsr_next(state):
    """One step of the 7-bit Fibonacci LFSR x^7 + x^6 + 1, shifting left."""
    feedback = (state >> 6 ^ state >> 5) & 1
    return (state << 1 | feedback) & 0x7F


class Estimator:
    """Accumulators, sampling interval and sign-step update of the estimator."""

    def __init__(self):
        self.lfsr = 0x7F
        self.rounds = 0
        self.clear()

    def clear(self):
        self.s1 = [0] * RINGS
        self.s2 = [0] * RINGS
        self.cross = [0] * RINGS
        self.excluded = [False] * RINGS
        self.frames = 0

    def next_interval(self, d_field):
        """Frames from one sampled frame to the next, advancing the LFSR."""
        interval = (1 << d_field) + (self.lfsr & 0x7F)
        self.lfsr = lfsr_next(self.lfsr)
        return interval

    def accumulate(self, y_frame, y_next_ring0, valid_frame=None, valid_next_ring0=True):
        y = [int(v) for v in y_frame] + [int(y_next_ring0)]
        if valid_frame is None:
            valid_frame = [True] * RINGS
        for ring in range(RINGS):
            if not valid_frame[ring]:
                self.excluded[ring] = True
            self.s1[ring] += y[ring]
            self.s2[ring] += y[ring] * y[ring]
            self.cross[ring] += y[ring] * y[ring + 1]
        if not valid_next_ring0:
            self.excluded[0] = True
        self.frames += 1

    def update(self, coefs, ctrl, step):
        """Apply one round's sign steps to coefs in place, then clear."""
        included = [not e for e in self.excluded]
        if ctrl["offset"] and step["offset"]:
            for ring in range(RINGS):
                if included[ring]:
                    coefs.offsets[ring] = sat_signed16(coefs.offsets[ring] + step["offset"] * sign(self.s1[ring]))
        if ctrl["gain"] and step["gain"]:
            for ring in range(1, RINGS):
                if included[ring] and included[0]:
                    coefs.gains[ring] = sat_unsigned16(coefs.gains[ring] - step["gain"] * sign(self.s2[ring] - self.s2[0]))
        if ctrl["skew"] and step["skew"] and all(included):
            # Cumulative rule: the prefix sum of C_r less its share of the total
            # integrates the pair errors from ring 0, the reference.
            total = sum(self.cross)
            prefix = 0
            for ring in range(1, RINGS):
                prefix += self.cross[ring - 1]
                balance = RINGS * prefix - ring * total
                coefs.skews[ring] = sat_signed16(coefs.skews[ring] - step["skew"] * sign(balance))
        self.rounds += 1
        self.clear()


def estimator_schedule(first_frame, count, d_field=7, lfsr=0x7F):
    """Frame indices of the first count sampled frames and the final LFSR state."""
    frames = []
    frame = first_frame
    for _ in range(count):
        frames.append(frame)
        frame += (1 << d_field) + (lfsr & 0x7F)
        lfsr = lfsr_next(lfsr)
    return frames, lfsr


# -----------------------------------------------------------------------------
# VCO ring stimulus
# -----------------------------------------------------------------------------

class Mismatch:
    """Per-ring analog errors: offset in codes, gain factor, delay in sample periods."""

    def __init__(self, offsets=None, gains=None, delays=None):
        self.offsets = np.zeros(RINGS) if offsets is None else np.asarray(offsets, dtype=float)
        self.gains = np.ones(RINGS) if gains is None else np.asarray(gains, dtype=float)
        self.delays = np.zeros(RINGS) if delays is None else np.asarray(delays, dtype=float)

    def cancelling_coefficients(self, diff_taps=8):
        """Coefficients that cancel these errors, ring 0 taken as gain and delay reference."""
        coefs = Coefficients(diff_taps)
        coefs.offsets = [int(round(8 * e)) for e in self.offsets]
        coefs.gains = [int(round(GAIN_UNITY * self.gains[0] / g)) for g in self.gains]
        coefs.skews = [int(round(SKEW_UNITY * (t - self.delays[0]))) for t in self.delays]
        return coefs


def sample_tones(frames, tones, delays):
    """Sum of tones at each ring instant 32f + r + delay[r].

    Each tone is (bin, amplitude, phase) with bin counted in cycles per
    32*frames samples, so the result is periodic in frames.
    """
    period = RINGS * frames
    instants = (np.arange(frames)[:, None] * RINGS + np.arange(RINGS)[None, :]
                + np.asarray(delays)[None, :])
    signal = np.zeros((frames, RINGS))
    for frequency_bin, amplitude, phase in tones:
        signal += amplitude * np.cos(2 * np.pi * frequency_bin * instants / period + phase)
    return signal


def cyclic_round(values):
    """Round each ring's column so that its phase increments sum to 0 mod 8192.

    The ring's phase then returns to its start after the last frame, so the
    stream can be replayed as a loop. The target is the closing sum nearest
    the unrounded sum, and the largest fractions are rounded up.
    """
    frames = values.shape[0]
    required = (-MID_CODE * frames) % CODE_MODULUS
    result = np.zeros(values.shape, dtype=np.int64)
    for ring in range(values.shape[1]):
        column = values[:, ring]
        target = required + CODE_MODULUS * int(round((column.sum() - required) / CODE_MODULUS))
        base = np.floor(column).astype(np.int64)
        extra = target - int(base.sum())
        shift = extra // frames
        base += shift
        extra -= shift * frames
        fractions = column - np.floor(column)
        order = np.argsort(-fractions, kind="stable")
        base[order[:extra]] += 1
        result[:, ring] = base
    return result


def phases_from_samples(samples, start_phases):
    """13-bit ring phases whose first difference minus mid-code gives samples."""
    samples = np.asarray(samples, dtype=np.int64)
    if samples.min() < -MID_CODE or samples.max() >= MID_CODE:
        raise ValueError("sample outside the 13-bit range")
    increments = samples + MID_CODE
    phases = (np.asarray(start_phases, dtype=np.int64)[None, :] + np.cumsum(increments, axis=0)) % CODE_MODULUS
    if np.any(phases[-1] != np.asarray(start_phases) % CODE_MODULUS):
        raise ValueError("phase sequence does not close over the loop")
    return phases


def ring_stimulus(frames, tones, mismatch, noise_rms=0.0, rng=None):
    """Cyclic ring phases of a tone sum seen through the per-ring mismatches.

    Returns (phases, samples) with samples[f, r] the ideal word-to-sample
    result of ring r in frame f.
    """
    rng = np.random.default_rng(1) if rng is None else rng
    signal = sample_tones(frames, tones, mismatch.delays)
    values = mismatch.offsets[None, :] + mismatch.gains[None, :] * signal
    if noise_rms:
        values = values + rng.normal(0.0, noise_rms, values.shape)
    samples = cyclic_round(values)
    start = rng.integers(0, CODE_MODULUS, RINGS)
    return phases_from_samples(samples, start), samples


# -----------------------------------------------------------------------------
# Vector formatting
# -----------------------------------------------------------------------------

def pack_fields(values, width):
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (width * index)
    return word


def hex_line(word, bits):
    return format(word, f"0{bits // 4}x")


# -----------------------------------------------------------------------------
# Estimator on a looped stream
# -----------------------------------------------------------------------------

def window_output(samples, coefs, frames):
    """y of frames[i] (rings 0..31) and ring 0 of frames[i]+1, from cyclic samples.

    Only the three frames around each sampled frame are processed, which is
    exact because the differentiator reaches at most six rings either side.
    """
    total = samples.shape[0]
    frames = np.asarray(frames)
    rows = np.stack([(frames - 1) % total, frames % total, (frames + 1) % total], axis=1)
    window = samples[rows].reshape(len(frames), 3 * RINGS)
    rings = np.arange(3 * RINGS) % RINGS
    x = offset_gain(window, np.asarray(coefs.offsets)[rings], np.asarray(coefs.gains)[rings])
    first, last = RINGS, 2 * RINGS + 1
    d = np.zeros((len(frames), last - first), dtype=np.int64)
    for lane in range(LANES):
        lane_d = differentiate_stream(x, coefs.lane_taps[lane], first, last)
        for ring in range(4 * lane, 4 * lane + 4):
            d[:, ring] = lane_d[:, ring]
            if ring == 0:
                d[:, RINGS] = lane_d[:, RINGS]
    return skew_correct(x[:, first:last], d, np.asarray(coefs.skews)[rings[first:last]])


def run_estimator(samples, coefs, rounds, ctrl_value=EST_CTRL_RESET, step_value=EST_STEP_RESET,
                  first_frame=0, estimator=None, on_round=None):
    """Run whole estimator rounds on a looped stream of samples, updating coefs in place."""
    estimator = Estimator() if estimator is None else estimator
    ctrl = decode_est_ctrl(ctrl_value)
    step = decode_est_step(step_value)
    frame = first_frame
    for _ in range(rounds):
        frames = []
        for _ in range(1 << ctrl["a"]):
            frames.append(frame)
            frame += estimator.next_interval(ctrl["d"])
        y = window_output(samples, coefs, frames)
        for row in y:
            estimator.accumulate(row[:RINGS], row[RINGS])
        estimator.update(coefs, ctrl, step)
        if on_round is not None:
            on_round(estimator.rounds, coefs)
    return estimator
