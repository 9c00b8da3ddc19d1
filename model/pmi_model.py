"""Bit-exact reference model of Luffing-PMI.

Every function mirrors one step of the hardware in integer arithmetic, so the
testbench's expected report beats come straight from here. The cycle timing
is not modelled, only what leaves the block.
"""

import math

# Sizes
RANK1_COUNT = 272
HYPOTHESES = 544
GROUPS = 68
RANK2_GROUP_BASE = 34
MAX_SUBBANDS = 15
FOUR_PORT_RANK1_BASE = 256
EIGHT_PORT_RANK2_BASE = 272
FOUR_PORT_RANK2_BASE = 528
SAT16 = (1 << 16) - 1
SAT32 = (1 << 32) - 1

# Inverse square root of the normalized noise variance, Q1.11
RSQRT = {index: round(2048 * math.sqrt(32 / index)) for index in range(32, 128)}

# Rotation by f * 11.25 degrees, Q1.7
COS8 = [round(128 * math.cos(f * math.pi / 16)) for f in range(8)]
SIN8 = [round(128 * math.sin(f * math.pi / 16)) for f in range(8)]

# log2(1 + (2i + 1) / 256) in 1/64 steps
LOG_TABLE = [round(64 * math.log2(1 + (2 * index + 1) / 256)) for index in range(128)]

# Householder generating vectors, 3GPP TS 36.211 table 6.3.4.2.3-2, as phases in
# units of 45 degrees; a None entry never occurs
HOUSEHOLDER_U = [
    [0, 4, 4, 4], [0, 6, 0, 2], [0, 0, 4, 0], [0, 2, 0, 6],
    [0, 5, 6, 7], [0, 7, 2, 5], [0, 1, 6, 3], [0, 3, 2, 1],
    [0, 4, 0, 0], [0, 6, 4, 6], [0, 0, 0, 4], [0, 2, 4, 2],
    [0, 4, 4, 0], [0, 4, 0, 4], [0, 0, 4, 4], [0, 0, 0, 0],
]

# Rank-2 column pairs of the same table, zero based
HOUSEHOLDER_RANK2 = [
    (0, 3), (0, 1), (0, 1), (0, 1), (0, 3), (0, 3), (0, 2), (0, 2),
    (0, 1), (0, 3), (0, 2), (0, 2), (0, 1), (0, 2), (0, 2), (0, 1),
]

# Rank-2 8-port beam offsets for i2 // 2, 3GPP TS 36.213 table 7.2.4-2
RANK2_BEAM_OFFSETS = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (1, 2), (0, 3), (1, 3)]

# Default CQI thresholds: LTE CQI table efficiencies in 1/64 steps
DEFAULT_CQI_THRESHOLDS = [10, 15, 24, 39, 56, 75, 95, 123, 154, 175, 213, 250, 289, 327, 356]


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate32(value):
    return min(value, SAT32)


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def bit_length(value):
    return value.bit_length()


def householder_column(index, column):
    """Phases (units of 45 degrees) of ports 0..3 of column `column` of 2 W_n,
    turned so that port 0 has phase 0."""
    u = HOUSEHOLDER_U[index]
    phases = []
    for port in range(4):
        # 2 W = 2 I - u u^H, with |u_p| = 1: the diagonal gives 2 - 1 = 1
        if port == column:
            phases.append(0)
        else:
            phases.append((u[port] - u[column] + 4) % 8)
    reference = phases[0]
    return [(phase - reference) % 8 for phase in phases]


def describe(hypothesis):
    """Codebook description of a hypothesis number."""
    if hypothesis < FOUR_PORT_RANK1_BASE:
        i1, i2 = divmod(hypothesis, 16)
        return {"rank": 1, "ports": 8, "i1": i1, "i2": i2}
    if hypothesis < EIGHT_PORT_RANK2_BASE:
        return {"rank": 1, "ports": 4, "i1": 0, "i2": hypothesis - FOUR_PORT_RANK1_BASE}
    if hypothesis < FOUR_PORT_RANK2_BASE:
        i1, i2 = divmod(hypothesis - EIGHT_PORT_RANK2_BASE, 16)
        return {"rank": 2, "ports": 8, "i1": i1, "i2": i2}
    return {"rank": 2, "ports": 4, "i1": 0, "i2": hypothesis - FOUR_PORT_RANK2_BASE}


def columns_of(hypothesis):
    """Column descriptors: ('beam', m, q) or ('householder', phases)."""
    info = describe(hypothesis)
    i1, i2 = info["i1"], info["i2"]
    if info["ports"] == 8 and info["rank"] == 1:
        return [("beam", (2 * i1 + i2 // 4) % 32, i2 % 4)]
    if info["ports"] == 8:
        first, second = RANK2_BEAM_OFFSETS[i2 // 2]
        cophase = i2 % 2
        return [("beam", (2 * i1 + first) % 32, cophase),
                ("beam", (2 * i1 + second) % 32, cophase + 2)]
    if info["rank"] == 1:
        return [("householder", householder_column(i2, 0))]
    first, second = HOUSEHOLDER_RANK2[i2]
    return [("householder", householder_column(i2, first)),
            ("householder", householder_column(i2, second))]


def power_shift(hypothesis):
    """e0: column power to SNR units is |c|^2 * 2^(e0 - 2 s)."""
    info = describe(hypothesis)
    if info["ports"] == 8:
        return 7 if info["rank"] == 1 else 6
    return 6 if info["rank"] == 1 else 5


# Sample fields

def unpack_sample(word):
    """408-bit link word to (H[rx][port] complex pairs, noise, tag)."""
    matrix = []
    for rx in range(2):
        row = []
        for port in range(8):
            element = (word >> (24 * (8 * rx + port))) & 0xFFFFFF
            row.append((sign_extend(element, 12), sign_extend(element >> 12, 12)))
        matrix.append(row)
    noise = (word >> 384) & 0xFFFF
    tag = (word >> 400) & 0xFF
    return matrix, noise, tag


def pack_sample(matrix, noise, tag):
    word = 0
    for rx in range(2):
        for port in range(8):
            real, imag = matrix[rx][port]
            element = (real & 0xFFF) | ((imag & 0xFFF) << 12)
            word |= element << (24 * (8 * rx + port))
    return word | ((noise & 0xFFFF) << 384) | ((tag & 0xFF) << 400)


# Noise normalization

def normalize(matrix, noise):
    """Scaled matrix hs and block exponent s, with H / sigma = hs * 2^-s."""
    variance = max(noise, 1)
    exponent = (bit_length(variance) - 1) // 2
    index = (variance * 32) >> (2 * exponent)
    scale = RSQRT[index]
    scaled = [[((real * scale + 1024) >> 11, (imag * scale + 1024) >> 11) for real, imag in row] for row in matrix]
    return scaled, exponent


# Lane arithmetic

def rotate(value, angle):
    """Rotate by angle * 11.25 degrees, angle in 0..31."""
    real, imag = value
    fine = angle & 7
    quadrant = angle >> 3
    out_real = (real * COS8[fine] - imag * SIN8[fine] + 64) >> 7
    out_imag = (real * SIN8[fine] + imag * COS8[fine] + 64) >> 7
    for _ in range(quadrant):
        out_real, out_imag = -out_imag, out_real
    return out_real, out_imag


def times_j(value, count):
    real, imag = value
    for _ in range(count % 4):
        real, imag = -imag, real
    return real, imag


def beam(scaled, rx, polarization, m):
    """4-port DFT beam m on one polarization, rounded to 13 bits."""
    base = 4 * polarization
    real, imag = scaled[rx][base]
    for port in range(1, 4):
        rotated = rotate(scaled[rx][base + port], (m * port) % 32)
        real += rotated[0]
        imag += rotated[1]
    return (real + 2) >> 2, (imag + 2) >> 2


def column(scaled, descriptor):
    """Effective channel column: two complex values, 11-bit signed each."""
    out = []
    for rx in range(2):
        if descriptor[0] == "beam":
            _, m, cophase = descriptor
            first = beam(scaled, rx, 0, m)
            second = times_j(beam(scaled, rx, 1, m), cophase)
            out.append(((first[0] + second[0] + 4) >> 3, (first[1] + second[1] + 4) >> 3))
        else:
            phases = descriptor[1]
            real, imag = scaled[rx][0]
            for port in range(1, 4):
                phase = phases[port]
                term = scaled[rx][port]
                if phase % 2:
                    term = rotate(term, 4)
                term = times_j(term, phase // 2)
                real += term[0]
                imag += term[1]
            out.append(((real + 8) >> 4, (imag + 8) >> 4))
    return out


# SINR and scores

def log2_fixed(value):
    """log2 of a 32-bit value >= 1 in 1/64 steps."""
    msb = bit_length(value) - 1
    normalized = (value << (31 - msb)) & SAT32
    index = (normalized >> 24) & 127
    return 64 * msb + LOG_TABLE[index]


def column_power(col):
    return sum(real * real + imag * imag for real, imag in col)


def cross_determinant(first, second):
    """d = h1[0] h2[1] - h1[1] h2[0], complex."""
    (ar, ai), (br, bi) = first
    (cr, ci), (dr, di) = second
    real = (ar * dr - ai * di) - (br * cr - bi * ci)
    imag = (ar * di + ai * dr) - (br * ci + bi * cr)
    return real, imag


def determinant_power(d, amount):
    """|d|^2 with d cut to 12-bit mantissas, shifted by `amount`."""
    real, imag = d
    magnitude = max(abs(real), abs(imag))
    cut = max(0, bit_length(magnitude) - 11)
    real >>= cut
    imag >>= cut
    return saturate32(shift(real * real + imag * imag, 2 * cut + amount))


def layer_scores(scaled, exponent, hypothesis):
    """Per-layer scores log2(1 + SINR) in 1/64 steps."""
    cols = [column(scaled, descriptor) for descriptor in columns_of(hypothesis)]
    base = power_shift(hypothesis)
    amount = base + 8 - 2 * exponent
    if len(cols) == 1:
        a = saturate32(shift(column_power(cols[0]), amount))
        return [log2_fixed(saturate32(256 + a)) - 512]
    a11 = saturate32(shift(column_power(cols[0]), amount))
    a22 = saturate32(shift(column_power(cols[1]), amount))
    d = cross_determinant(cols[0], cols[1])
    dd = determinant_power(d, 2 * base + 8 - 4 * exponent)
    det = saturate32(256 + a11 + a22 + dd)
    log_det = log2_fixed(det)
    return [log_det - log2_fixed(saturate32(256 + a22)),
            log_det - log2_fixed(saturate32(256 + a11))]


def hypothesis_score(scaled, exponent, hypothesis):
    return sum(layer_scores(scaled, exponent, hypothesis))


# Configuration

class Config:
    """Configuration as the block uses it: report_length in beats (the
    REPORT_LENGTH register plus one), subbands as written (0 is taken as 1)."""

    def __init__(self):
        self.report_length = 200
        self.subbands = 13
        self.eight_port = True
        self.restriction = (1 << HYPOTHESES) - 1
        self.thresholds = list(DEFAULT_CQI_THRESHOLDS)

    def copy(self):
        other = Config()
        other.report_length = self.report_length
        other.subbands = self.subbands
        other.eight_port = self.eight_port
        other.restriction = self.restriction
        other.thresholds = list(self.thresholds)
        return other

    def allowed(self, hypothesis):
        return (self.restriction >> hypothesis) & 1 == 1

    def in_codebook(self, hypothesis):
        return (describe(hypothesis)["ports"] == 8) == self.eight_port


# End-of-report work

def cqi(total, count, thresholds):
    if count == 0:
        return 0
    level = 0
    for k in range(15, 0, -1):
        if total >= thresholds[k - 1] * count:
            level = k
            break
    return level


def sum_scale(most_samples):
    """Right shift of every score added into the subband sums: the least n
    with most_samples <= 21 * 2^n, since 21 rank-2 scores of at most 3072 fit
    in 16 bits."""
    scale = 0
    while most_samples > 21 << scale:
        scale += 1
    return scale


def process_report(samples, subbands, config, sequence):
    """samples: stored (word) values in arrival order, each with a subband
    below `subbands`. Returns the report beats."""
    prepared = []
    for word in samples:
        matrix, noise, tag = unpack_sample(word)
        scaled, exponent = normalize(matrix, noise)
        prepared.append((scaled, exponent, tag & 0xF))

    # Search: 16-bit saturating subband sums, scores scaled down so that the
    # fullest subband cannot saturate
    counts = [0] * MAX_SUBBANDS
    for scaled, exponent, subband in prepared:
        counts[subband] += 1
    scale = sum_scale(max(counts))
    sums = {}
    counts = [0] * MAX_SUBBANDS
    for scaled, exponent, subband in prepared:
        first = counts[subband] == 0
        counts[subband] += 1
        for hypothesis in range(HYPOTHESES):
            score = hypothesis_score(scaled, exponent, hypothesis) >> scale
            key = (subband, hypothesis)
            sums[key] = score if first else min(sums[key] + score, SAT16)
    written = [counts[s] > 0 for s in range(MAX_SUBBANDS)]

    # Wideband pass
    def wideband(hypothesis):
        return sum(sums[(s, hypothesis)] for s in range(subbands) if written[s])

    best = {1: None, 2: None}
    for hypothesis in range(HYPOTHESES):
        if not (config.in_codebook(hypothesis) and config.allowed(hypothesis)):
            continue
        rank = describe(hypothesis)["rank"]
        value = wideband(hypothesis)
        if best[rank] is None or value > best[rank][1]:
            best[rank] = (hypothesis, value)
    no_hypothesis = best[1] is None and best[2] is None
    if no_hypothesis:
        chosen = None
        rank = 1
    elif best[2] is not None and (best[1] is None or best[2][1] > best[1][1]):
        chosen, rank = best[2][0], 2
    else:
        chosen, rank = best[1][0], 1

    # Subband pass
    subband_choice = [None] * MAX_SUBBANDS
    if chosen is not None:
        candidates = candidates_of(chosen)
        for s in range(subbands):
            if not written[s]:
                continue
            top = None
            for hypothesis in candidates:
                if not config.allowed(hypothesis):
                    continue
                value = sums[(s, hypothesis)]
                if top is None or value > top[1]:
                    top = (hypothesis, value)
            subband_choice[s] = top[0]

    # CQI pass
    wideband_layers = [0, 0]
    subband_layers = [[0, 0] for _ in range(MAX_SUBBANDS)]
    if chosen is not None:
        for scaled, exponent, subband in prepared:
            for layer, value in enumerate(layer_scores(scaled, exponent, chosen)):
                wideband_layers[layer] += value
            for layer, value in enumerate(layer_scores(scaled, exponent, subband_choice[subband])):
                subband_layers[subband][layer] += value
    total = len(prepared)

    # Report beats
    info = describe(chosen) if chosen is not None else {"i1": 0, "i2": 0}
    wideband_cqi = [cqi(wideband_layers[layer], total, config.thresholds) for layer in range(2)]
    if rank == 1:
        wideband_cqi[1] = 0
    if chosen is None:
        wideband_cqi = [0, 0]
    mask = sum(1 << s for s in range(MAX_SUBBANDS) if written[s])
    header = (1 << 63) | (int(no_hypothesis) << 62) | (int(config.eight_port) << 61)
    header |= (rank - 1) << 60
    header |= (info["i1"] if config.eight_port else 0) << 56
    header |= info["i2"] << 52
    header |= wideband_cqi[0] << 48
    header |= wideband_cqi[1] << 44
    header |= subbands << 40
    header |= mask << 25
    header |= total << 16
    header |= (sequence & 0xFF) << 8
    beats = [header]
    for s in range(subbands):
        beat = s << 59
        if written[s] and chosen is not None:
            choice = describe(subband_choice[s])["i2"]
            layer_cqi = [cqi(subband_layers[s][layer], counts[s], config.thresholds) for layer in range(2)]
            if rank == 1:
                layer_cqi[1] = 0
            beat |= 1 << 58
            beat |= choice << 54
            beat |= layer_cqi[0] << 50
            beat |= layer_cqi[1] << 46
        elif written[s]:
            beat |= 1 << 58
        beat |= counts[s] << 37
        beats.append(beat)
    return beats


def candidates_of(hypothesis):
    """The 16 subband candidates that share the wideband choice's rank and i1."""
    info = describe(hypothesis)
    if info["ports"] == 8:
        base = 0 if info["rank"] == 1 else EIGHT_PORT_RANK2_BASE
        return [base + 16 * info["i1"] + i2 for i2 in range(16)]
    base = FOUR_PORT_RANK1_BASE if info["rank"] == 1 else FOUR_PORT_RANK2_BASE
    return [base + n for n in range(16)]


# Ingress framing and commits

class Ingress:
    """Beat-level framing: first-sample marker, report length, subband checks.
    Each report keeps the set that is live when its first beat arrives, and a
    commit makes the shadow set live for every report that opens after it."""

    def __init__(self):
        self.live = Config()
        self.framed = False
        self.samples = []
        self.beats = 0
        self.length = 0
        self.subbands = 0
        self.config = self.live
        self.unframed_beats = 0
        self.discarded_reports = 0
        self.bad_subband_samples = 0

    def commit(self, shadow):
        self.live = shadow.copy()

    def accept(self, word):
        """Returns (samples, subbands, config) when a report closes, else None."""
        tag = (word >> 400) & 0xFF
        first = tag >> 7
        if first:
            if self.framed and self.beats > 0:
                self.discarded_reports = min(self.discarded_reports + 1, SAT16)
            self.framed = True
            self.samples = []
            self.beats = 0
            self.config = self.live
            self.length = self.config.report_length
            self.subbands = max(self.config.subbands, 1)
        elif not self.framed:
            self.unframed_beats = min(self.unframed_beats + 1, SAT16)
            return None
        self.beats += 1
        if (tag & 0xF) < self.subbands:
            self.samples.append(word)
        else:
            self.bad_subband_samples = min(self.bad_subband_samples + 1, SAT16)
        if self.beats == self.length:
            self.framed = False
            return self.samples, self.subbands, self.config
        return None
