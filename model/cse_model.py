"""Bit-exact reference model of the cell-search engine."""

import numpy as np

SEQ_LEN = 127
WINDOW = 256
MAX_BEATS = 32768
LIST_DEPTH = 4
RESPONSE_BEATS = 2 * SEQ_LEN


# Sequences of 3GPP TS 38.211, section 7.4.2

def m_sequence(start, tap):
    """x(i+7) = (x(i+tap) + x(i)) mod 2, with start giving x(0) to x(6)."""
    x = list(start)
    for i in range(SEQ_LEN - 7):
        x.append((x[i + tap] + x[i]) % 2)
    return np.array(x, dtype=np.int64)


def pss_sequence(nid2):
    """d_PSS of 3GPP TS 38.211, section 7.4.2.2, as +1/-1."""
    x = m_sequence([0, 1, 1, 0, 1, 1, 1], 4)
    n = np.arange(SEQ_LEN)
    return 1 - 2 * x[(n + 43 * nid2) % SEQ_LEN]


def sss_x0():
    """x0 of 3GPP TS 38.211, section 7.4.2.3."""
    return m_sequence([1, 0, 0, 0, 0, 0, 0], 4)


def sss_x1(tap=1):
    """x1 of 3GPP TS 38.211, section 7.4.2.3 (the tap is 1; other values plant an error)."""
    return m_sequence([1, 0, 0, 0, 0, 0, 0], tap)


def sss_sequence(nid1, nid2, x1_tap=1):
    """d_SSS of 3GPP TS 38.211, section 7.4.2.3, as +1/-1."""
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(SEQ_LEN)
    s0 = 1 - 2 * sss_x0()[(n + m0) % SEQ_LEN]
    s1 = 1 - 2 * sss_x1(x1_tap)[(n + m1) % SEQ_LEN]
    return s0 * s1


# Shared arithmetic

def round_only(value, shift):
    """Shift right with rounding to nearest, ties away from zero."""
    value = np.asarray(value, dtype=np.int64)
    if shift > 0:
        magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
        value = np.sign(value) * magnitude
    return value


def round_shift(value, shift, low, high):
    """Shift right with rounding to nearest, ties away from zero, then saturate."""
    return np.clip(round_only(value, shift), low, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Ingest

def ingest(samples, cap_shift, clamps=False):
    """Lag-one products of one burst.

    samples is an integer array (S, 4, 2) of I and Q per antenna. Returns the
    real and imaginary parts of the S-1 products after shift and saturation.
    With clamps set, two boolean arrays follow them, true where the rounded
    real or imaginary part lay outside -128 to 127 and was clamped.
    """
    samples = np.asarray(samples, dtype=np.int64)[:MAX_BEATS]
    i0 = samples[:-1, :, 0]
    q0 = samples[:-1, :, 1]
    i1 = samples[1:, :, 0]
    q1 = samples[1:, :, 1]
    real = (i1 * i0 + q1 * q0).sum(axis=1)
    imag = (q1 * i0 - i1 * q0).sum(axis=1)
    x_re = round_shift(real, cap_shift, -128, 127)
    x_im = round_shift(imag, cap_shift, -128, 127)
    if not clamps:
        return x_re, x_im

    # -128 and 127 themselves are written unchanged and are no clamp
    clamp_re = round_only(real, cap_shift) != x_re
    clamp_im = round_only(imag, cap_shift) != x_im
    return x_re, x_im, clamp_re, clamp_im


# Reference memory

def reference_set(memory, ref_set):
    """Return (c_re, c_im), each (3, 256) of +1/-1, for one set of the memory."""
    c_re = np.zeros((3, WINDOW), dtype=np.int64)
    c_im = np.zeros((3, WINDOW), dtype=np.int64)
    for word_index in range(32):
        word = memory[32 * ref_set + word_index]
        for position in range(8):
            n = 8 * word_index + position
            for h in range(3):
                bit = 6 * position + 2 * h
                c_re[h, n] = 1 - 2 * ((word >> bit) & 1)
                c_im[h, n] = 1 - 2 * ((word >> (bit + 1)) & 1)
    return c_re, c_im


def reference_word(sign_re, sign_im, word_index):
    """Pack window positions 8w to 8w+7 of three hypotheses; signs are (3, 256) of 0/1."""
    word = 0
    for position in range(8):
        n = 8 * word_index + position
        for h in range(3):
            bit = 6 * position + 2 * h
            word |= int(sign_re[h][n]) << bit
            word |= int(sign_im[h][n]) << (bit + 1)
    return word


# Scores and peaks

def offset_count(length):
    return max(min(length, MAX_BEATS) - WINDOW, 0)


def scores(x_re, x_im, c_re, c_im):
    """Exact accumulators A(o, h), returned as integer arrays (O, 3)."""
    offsets = len(x_re) - WINDOW + 1
    if offsets <= 0:
        empty = np.zeros((0, 3), dtype=np.int64)
        return empty, empty.copy()

    # Every partial sum is an integer far below 2^53, so the float product is exact.
    window_re = np.lib.stride_tricks.sliding_window_view(x_re.astype(np.float64), WINDOW)
    window_im = np.lib.stride_tricks.sliding_window_view(x_im.astype(np.float64), WINDOW)
    ref_re = c_re.T.astype(np.float64)
    ref_im = c_im.T.astype(np.float64)
    a_re = window_re @ ref_re + window_im @ ref_im
    a_im = window_im @ ref_re - window_re @ ref_im
    return np.rint(a_re).astype(np.int64), np.rint(a_im).astype(np.int64)


def metrics(a_re, a_im):
    top_re = np.floor_divide(a_re, 64)
    top_im = np.floor_divide(a_im, 64)
    return top_re * top_re + top_im * top_im


def peak_lists(metric, threshold):
    """Top four (metric, offset) per hypothesis with M > threshold."""
    lists = []
    for h in range(3):
        column = metric[:, h]
        offsets = np.nonzero(column > threshold)[0]
        order = np.lexsort((offsets, -column[offsets]))[:LIST_DEPTH]
        lists.append([(int(column[offsets[i]]), int(offsets[i])) for i in order])
    return lists


# Soft values and SSS decoding

def soft_values(response, nid2, soft_shift):
    """response is an integer array (254, 4, 2): PSS subcarriers, then SSS."""
    response = np.asarray(response, dtype=np.int64)
    pss = response[:SEQ_LEN]
    sss = response[SEQ_LEN:]
    total = (sss[:, :, 0] * pss[:, :, 0] + sss[:, :, 1] * pss[:, :, 1]).sum(axis=1)
    return round_shift(pss_sequence(nid2) * total, soft_shift, -511, 511)


def sss_matrix(nid2, x1_tap=1):
    """Rows N_ID1 = 112q + m1 of (1 - 2 x0((n+m0) mod 127)) (1 - 2 x1((n+m1) mod 127))."""
    n = np.arange(SEQ_LEN)
    s0 = 1 - 2 * sss_x0()
    s1 = 1 - 2 * sss_x1(x1_tap)
    rows = []
    for q in range(3):
        m0 = 15 * q + 5 * nid2
        for m1 in range(112):
            rows.append(s0[(n + m0) % SEQ_LEN] * s1[(n + m1) % SEQ_LEN])
    return np.array(rows, dtype=np.int64)


def sss_correlations(y, nid2, x1_tap=1):
    """C(q, m1) for all 336 values of N_ID1, summed directly."""
    return sss_matrix(nid2, x1_tap) @ np.asarray(y, dtype=np.int64)


def sss_decode(y, nid2, x1_tap=1):
    """Return (N_ID1, SSS peak); argmax picks the smallest N_ID1 among equal values."""
    correlation = sss_correlations(y, nid2, x1_tap)
    nid1 = int(np.argmax(correlation))
    return nid1, int(correlation[nid1])


# Words

def cand_word(tag, number, context, nid2, offset):
    return (tag << 28) | (number << 20) | (context << 17) | (nid2 << 15) | offset


def result_word(cell_id, context, offset, metric, sss_peak):
    return ((cell_id << 53) | (context << 50) | (offset << 35) | (metric << 14)
            | ((sss_peak >> 3) & 0x3FFF))


def closing_word(context, number, results, offsets):
    return (1 << 63) | (context << 60) | (number << 52) | (results << 48) | (offsets << 32)


# Ring image

RING_BITS = 397

# Status fields, read-only: (lowest bit, width). Bits 95:87 read 0.
STATUS_FIELDS = {
    "bursts_closed": (0, 16),
    "fft_dropped": (16, 8),
    "transform_max": (24, 8),
    "pass_count": (32, 20),
    "pass_span": (52, 32),
    "idle": (84, 1),
    "flushed": (85, 1),
    "saturated": (86, 1),
}


def ring_image(contexts, soft_shift, ref_write=0, ref_addr=0, ref_data=0, status=None):
    """contexts is a list of eight (cap_shift, threshold, ref_set).

    status maps names of STATUS_FIELDS to values, for an image as a capture
    leaves it. Fields left out read 0.
    """
    image = 0
    for name, value in (status or {}).items():
        low, width = STATUS_FIELDS[name]
        image |= (value & ((1 << width) - 1)) << low
    for c, (cap_shift, threshold, ref_set) in enumerate(contexts):
        base = 96 + 28 * c
        image |= (cap_shift & 0x1F) << base
        image |= (threshold & 0x1FFFFF) << (base + 5)
        image |= (ref_set & 0x3) << (base + 26)
    image |= (soft_shift & 0x1F) << 320
    image |= ref_write << 325
    image |= (ref_addr & 0x7F) << 326
    image |= (ref_data & ((1 << 64) - 1)) << 333
    return image


def ring_fields(image, status=False):
    """Inverse of ring_image for the configuration fields.

    An update takes only these, so the status bits never change the result.
    With status set, a dictionary of the status fields is returned as well.
    """
    contexts = []
    for c in range(8):
        base = 96 + 28 * c
        contexts.append(((image >> base) & 0x1F,
                         (image >> (base + 5)) & 0x1FFFFF,
                         (image >> (base + 26)) & 0x3))
    soft_shift = (image >> 320) & 0x1F
    if not status:
        return contexts, soft_shift

    fields = {name: (image >> low) & ((1 << width) - 1)
              for name, (low, width) in STATUS_FIELDS.items()}
    return contexts, soft_shift, fields


class Status:
    """Saturation flag of the core, as the ring captures it.

    Of the status fields only saturated is kept here, because the others
    count cycles, drops and passes that the model does not time.
    """

    def __init__(self):
        self.saturated = 0

    def note(self, clamped):
        if clamped:
            self.saturated = 1

    def capture(self):
        """Status fields of a capture; the flag is cleared as it is taken."""
        fields = {"saturated": self.saturated}
        self.saturated = 0
        return fields

    def core_reset(self):
        self.saturated = 0


# Whole engine

class Burst:
    def __init__(self, context, number, samples, cap_shift, threshold, ref_set, soft_shift):
        self.context = context
        self.number = number
        self.samples = samples
        self.cap_shift = cap_shift
        self.threshold = threshold
        self.ref_set = ref_set
        self.soft_shift = soft_shift
        self.accumulators = None
        self.metric = None
        self.lists = None
        self.results = []
        self.saturated = None


def score_burst(burst, memory):
    x_re, x_im, clamp_re, clamp_im = ingest(burst.samples, burst.cap_shift, clamps=True)
    burst.saturated = int(clamp_re.any() or clamp_im.any())
    c_re, c_im = reference_set(memory, burst.ref_set)
    a_re, a_im = scores(x_re, x_im, c_re, c_im)
    burst.accumulators = (a_re, a_im)
    burst.metric = metrics(a_re, a_im)
    burst.lists = peak_lists(burst.metric, burst.threshold)


def run_engine(bursts, memory, respond, x1_tap=1, status=None):
    """Run bursts in order through the engine.

    respond(burst_index, nid2, offset) gives the FFT response (254, 4, 2) of a
    candidate. Slot tags alternate from slot 0, one per candidate request.
    Returns the candidate words, the responses used and the result words.
    A Status given as status notes the clamps of every burst, so a capture
    after the run reports them.
    """
    requests = []
    responses = []
    words = []
    for index, burst in enumerate(bursts):
        score_burst(burst, memory)
        if status is not None:
            status.note(burst.saturated)
        for h in range(3):
            for metric, offset in burst.lists[h]:
                slot = len(requests) % 2
                requests.append(cand_word(slot, burst.number, burst.context, h, offset))
                response = np.asarray(respond(index, h, offset), dtype=np.int64)
                responses.append(response)
                y = soft_values(response, h, burst.soft_shift)
                nid1, peak = sss_decode(y, h, x1_tap)
                cell_id = 3 * nid1 + h
                burst.results.append((cell_id, offset, metric, peak))
                words.append(result_word(cell_id, burst.context, offset, metric, peak))
        words.append(closing_word(burst.context, burst.number, len(burst.results),
                                  offset_count(len(burst.samples))))
    return requests, responses, words
