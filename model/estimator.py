# ==============================================================================
# estimator.py  Bit-accurate reference model of the range estimator
# ==============================================================================

from dataclasses import dataclass, field

PHOTON_LIMIT = 512
COARSE_BINS = 64
ACC_BITS = 48
TAU_MAX = (1 << 20) - 1
SIGNAL_MAX = 65535
SHOT_MAX = 65535

FLAG_EMPTY = 1 << 44
FLAG_OVERFLOW = 1 << 45
FLAG_CLAMP = 1 << 46
FLAG_CURVATURE = 1 << 47
FLAG_LOW_SIGNAL = 1 << 48
FLAG_SUSPECT = 1 << 49
FLAGS = FLAG_EMPTY | FLAG_OVERFLOW | FLAG_CLAMP | FLAG_CURVATURE | FLAG_LOW_SIGNAL


# ------------------------------------------------------------------------------
# Integer operators
# ------------------------------------------------------------------------------

def sra(x, n):
    return x >> n if n >= 0 else x << -n


def shl(x, n):
    return sra(x, -n)


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def bitlen(x):
    assert x >= 0
    return x.bit_length()


def nbits(x):
    return bitlen(x) + 1 if x >= 0 else bitlen(-x - 1) + 1


def norm(x, width):
    k = max(0, nbits(x) - width)
    return sra(x, k), k


def just(x, width):
    assert x > 0, "just() of a value that is not positive"
    length = bitlen(x)
    if length <= width:
        m = x << (width - length)
    else:
        m = x >> (length - width)
    return m, length


def wrap(x, bits=ACC_BITS):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def signed_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------------------
# Reciprocal unit
# ------------------------------------------------------------------------------

RECIP_SEED = [((1 << 24) + 64 + j) // (2 * (64 + j)) for j in range(65)]


def recip(m, width):
    assert (1 << (width - 1)) <= m < (1 << width), "reciprocal operand not justified"
    i = sra(m, width - 7) - 64
    d = m % (1 << (width - 7))
    c = RECIP_SEED[i] - RECIP_SEED[i + 1]
    r17 = RECIP_SEED[i] - sra(c * d, width - 7)
    return min(sra(r17, 18 - width), (1 << (width - 1)) - 1)


# ------------------------------------------------------------------------------
# Ingest, coarse histogram and finalize
# ------------------------------------------------------------------------------

@dataclass
class Pixel:
    photons: list = field(default_factory=list)
    shots: int = 0
    overflow: bool = False
    peak: int = 0
    n_peak: int = 0
    n_left: int = 0
    n_right: int = 0
    bg_q: int = 0
    sequence: int = 0
    dead_time: int = 40
    step_limit: int = 2048


def finalize(pixel):
    histogram = [0] * COARSE_BINS
    for t in pixel.photons:
        histogram[t >> 6] += 1

    peak = 0
    for b in range(COARSE_BINS):
        if histogram[b] > histogram[peak]:
            peak = b
    n_left = histogram[peak - 1] if peak > 0 else 0
    n_right = histogram[peak + 1] if peak < COARSE_BINS - 1 else 0
    window = 2 if peak in (0, COARSE_BINS - 1) else 3
    bgsum = len(pixel.photons) - (histogram[peak] + n_left + n_right)

    pixel.peak = peak
    pixel.n_peak = histogram[peak]
    pixel.n_left = n_left
    pixel.n_right = n_right
    pixel.bg_q = (256 * bgsum) // (COARSE_BINS - window)
    return pixel


def ingest(beats, dead_time=40, step_limit=2048, first_sequence=0):
    """Split (tlast, tkeep, tdata) beats into finalized pixels."""
    pixels = []
    current = Pixel()
    for tlast, tkeep, tdata in beats:
        for i in range(4):
            if not (tkeep >> (2 * i)) & 1:
                continue
            record = (tdata >> (16 * i)) & 0xFFFF
            if record & 0x8000:
                current.shots = min(current.shots + 1, SHOT_MAX)
            if record & 0x4000:
                continue
            if len(current.photons) < PHOTON_LIMIT:
                current.photons.append(record & 0xFFF)
            else:
                current.overflow = True
        if tlast:
            current.sequence = (first_sequence + len(pixels)) % 256
            current.dead_time = dead_time
            current.step_limit = step_limit
            pixels.append(finalize(current))
            current = Pixel()
    assert not current.photons and current.shots == 0, "stream ends inside a pixel"
    return pixels


# ------------------------------------------------------------------------------
# Dispatch words
# ------------------------------------------------------------------------------

def header_words(pixel):
    word0 = (pixel.peak
             | pixel.n_peak << 6
             | pixel.n_left << 16
             | pixel.n_right << 26
             | len(pixel.photons) << 36
             | pixel.shots << 46
             | int(pixel.overflow) << 62)
    word1 = (pixel.sequence
             | pixel.bg_q << 8
             | pixel.dead_time << 20
             | pixel.step_limit << 28)
    return word0, word1


def photon_words(photons):
    words = []
    for start in range(0, len(photons), 4):
        word = 0
        for i, t in enumerate(photons[start:start + 4]):
            word |= t << (16 * i)
        words.append(word)
    return words


def dispatch_words(pixel):
    return list(header_words(pixel)) + photon_words(pixel.photons)


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

@dataclass
class Header:
    peak: int
    n_peak: int
    n_left: int
    n_right: int
    count: int
    shots: int
    overflow: bool
    sequence: int
    bg_q: int
    dead_time: int
    step_limit: int


def unpack_header(word0, word1):
    return Header(peak=word0 & 0x3F,
                  n_peak=(word0 >> 6) & 0x3FF,
                  n_left=(word0 >> 16) & 0x3FF,
                  n_right=(word0 >> 26) & 0x3FF,
                  count=(word0 >> 36) & 0x3FF,
                  shots=(word0 >> 46) & 0xFFFF,
                  overflow=bool((word0 >> 62) & 1),
                  sequence=word1 & 0xFF,
                  bg_q=(word1 >> 8) & 0xFFF,
                  dead_time=(word1 >> 20) & 0xFF,
                  step_limit=(word1 >> 28) & 0xFFF)


@dataclass
class Setup:
    s_q: int
    rho_w: int
    tau0: int
    low_signal: bool


def coarse_start(header):
    n3 = header.n_left + header.n_peak + header.n_right
    assert n3 > 0, "start range from an empty window"
    x = 16384 * (header.n_right - header.n_left)
    offset = abs(x) // n3
    return 256 * (64 * header.peak + 32) + (offset if x >= 0 else -offset)


def window_bounds(peak):
    first = max(peak - 1, 0)
    last = min(peak + 1, COARSE_BINS - 1)
    return first, last, 64 * (first + last + 1) - 1


def window_sum(peak, photons):
    first, last, _ = window_bounds(peak)
    return sum(t for t in photons if first <= t >> 6 <= last)


def pixel_setup(header, tsum, width):
    assert header.count > 0
    window = 2 if header.peak in (0, COARSE_BINS - 1) else 3
    low_signal = False

    # signal level
    s_big = 256 * (header.n_peak + header.n_left + header.n_right) - window * header.bg_q
    if s_big < 256:
        s_big = 256
        low_signal = True
    shots = max(header.shots, 1)
    s_q = (s_big << 16) // shots

    # background over signal
    assert s_big > 0, "division by a signal level that is not positive"
    rho_w = (header.bg_q << (width - 7)) // s_big
    if rho_w > (1 << (width - 1)) - 1:
        rho_w = (1 << (width - 1)) - 1
        low_signal = True

    # start range
    # The window centroid divides with a floor, unlike the coarse centroid,
    # which truncates its offset toward zero.
    if low_signal:
        tau0 = coarse_start(header)
    else:
        n3 = header.n_left + header.n_peak + header.n_right
        _, _, middle2 = window_bounds(header.peak)
        tau0 = 128 * middle2 + (32768 * (2 * tsum - n3 * middle2)) // s_big
    tau0 = max(0, min(TAU_MAX, tau0))
    return Setup(s_q=s_q, rho_w=rho_w, tau0=tau0, low_signal=low_signal)


@dataclass
class PassSums:
    r: int = 0
    sg: int = 0
    sc: int = 0
    bh: int = 0
    bd: int = 0
    bc: int = 0


def _shift(x, n, rounding):
    return sra(x + (1 << (n - 1)), n) if rounding else sra(x, n)


def run_pass(photons, tau, rho_w, dead_time, table, width, rounding=True):
    """Accumulate the six 48-bit sums of one pass at range tau.

    rounding=False truncates the table, M1, M2, M4 and M5 shifts as the
    earlier arithmetic did. It serves the accuracy study only.
    """
    tau_int = tau >> 8
    f_w = (tau & 0xFF) << (width - 9)
    q_min = 1 << (width - 11)
    zero = (0, 0, 0)
    sums = PassSums()
    for t in photons:
        k_a = t - tau_int + 128
        k_b = k_a + dead_time
        h_a, h1_a, h2_a = table[k_a] if 0 <= k_a < 256 else zero
        h_b, h1_b, h2_b = table[k_b] if 0 <= k_b < 256 else zero

        a0 = _shift(h_a, 21 - width, rounding)
        a1 = _shift(h1_a, 21 - width, rounding)
        a2 = _shift(h2_a, 21 - width, rounding)
        hc = a0 + _shift(f_w * a1, width - 1, rounding)
        hpc = a1 + _shift(f_w * a2, width - 1, rounding)
        q = max(hc + rho_w, q_min)
        assert q > 0, "rate term is not positive"
        m, length = just(q, width)
        rm = recip(m, width)
        gw = _shift(sat(hpc, width) * rm, width - 1, rounding)
        cw = _shift(a2 * rm, width - 1, rounding)
        gg = gw * gw

        sums.r = wrap(sums.r + shl(rm, 25 - length))
        sums.sg = wrap(sums.sg + shl(gw, 25 - length))
        sums.sc = wrap(sums.sc + shl(cw, 25 - length) - shl(gg, 26 - 2 * length))
        sums.bh = wrap(sums.bh + shl(h_a - h_b, 4))
        sums.bd = wrap(sums.bd + shl(h1_a - h1_b, 4))
        sums.bc = wrap(sums.bc + shl(h2_a - h2_b, 4))
    return sums


@dataclass
class StepResult:
    step: int
    clamp: bool
    curvature: bool
    g: int
    h: int


def newton_step(sums, tau, s_q, step_limit, width):
    f_w = (tau & 0xFF) << (width - 9)

    # boundary terms at the pass fraction
    bdm, kd = norm(sums.bd, width)
    bcm, kc = norm(sums.bc, width)
    t1 = sums.bh + shl(f_w * bdm, kd - (width - 1))
    t2 = sums.bd + shl(f_w * bcm, kc - (width - 1))

    # gradient and curvature
    sm, ks = norm(s_q, width)
    t1m, k1 = norm(t1, width)
    t2m, k2 = norm(t2, width)
    g = sums.sg + shl(sm * t1m, ks + k1 - 24)
    h = sums.sc + shl(sm * t2m, ks + k2 - 24)

    if h >= 0:
        step = step_limit if g > 0 else -step_limit if g < 0 else 0
        return StepResult(step=step, clamp=False, curvature=True, g=g, h=h)

    assert -h > 0, "division by a curvature that is not negative"
    m_h, l_h = just(-h, width)
    r_h = recip(m_h, width)
    gm, kg = norm(g, width)
    step = shl(gm * r_h, kg + 10 - width - l_h)
    clamp = False
    if step > step_limit:
        step, clamp = step_limit, True
    elif step < -step_limit:
        step, clamp = -step_limit, True
    return StepResult(step=step, clamp=clamp, curvature=False, g=g, h=h)


@dataclass
class LaneTrace:
    setup: Setup = None
    taus: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    sums: list = field(default_factory=list)


def result_word(tau, sequence, signal, flags, lane=0):
    return (tau & 0xFFFFF) | (sequence & 0xFF) << 20 | (signal & 0xFFFF) << 28 | flags | (lane & 3) << 52


def lane(words, table, width, lane_index=0, trace=None):
    """Process one pixel given as its dispatch words; return the result word."""
    assert 14 <= width <= 18
    header = unpack_header(words[0], words[1])
    photons = []
    for word in words[2:]:
        photons.extend((word >> (16 * i)) & 0xFFF for i in range(4))
    photons = photons[:header.count]
    flags = FLAG_OVERFLOW if header.overflow else 0

    if header.count == 0:
        return result_word(0, header.sequence, 0, flags | FLAG_EMPTY, lane_index)

    setup = pixel_setup(header, window_sum(header.peak, photons), width)
    if setup.low_signal:
        flags |= FLAG_LOW_SIGNAL
    tau = setup.tau0
    if trace is not None:
        trace.setup = setup
        trace.taus.append(tau)

    # three Newton passes
    for _ in range(3):
        sums = run_pass(photons, tau, setup.rho_w, header.dead_time, table, width)
        result = newton_step(sums, tau, setup.s_q, header.step_limit, width)
        if result.clamp:
            flags |= FLAG_CLAMP
        if result.curvature:
            flags |= FLAG_CURVATURE
        tau = max(0, min(TAU_MAX, tau + result.step))
        if trace is not None:
            trace.sums.append(sums)
            trace.steps.append(result)
            trace.taus.append(tau)

    # signal photons from the last pass
    rm_sum, k_r = norm(sums.r, width)
    signal = header.count * 64 - shl(setup.rho_w * rm_sum, k_r + 6 - 24 - (width - 1))
    signal = max(0, min(SIGNAL_MAX, signal))
    return result_word(tau, header.sequence, signal, flags, lane_index)


# ------------------------------------------------------------------------------
# Result queue
# ------------------------------------------------------------------------------

def queued_word(word):
    """A lane's result word as the top queues it, with SUSPECT added."""
    return word | FLAG_SUSPECT if word & FLAGS else word


def lane_words(beats, table, width, dead_time=40, step_limit=2048, first_sequence=0):
    """The lanes' result words of every pixel in a beat stream, in pixel order."""
    return [lane(dispatch_words(pixel), table, width)
            for pixel in ingest(beats, dead_time, step_limit, first_sequence)]


def estimate(beats, table, width, dead_time=40, step_limit=2048, first_sequence=0):
    """Result words of every pixel in a beat stream as the block sends them."""
    return [queued_word(word)
            for word in lane_words(beats, table, width, dead_time, step_limit, first_sequence)]
