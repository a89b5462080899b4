# ==============================================================================
# pulse.py  Laser pulse shape and pulse-table entries
# ==============================================================================

import math

SIGMA = 3.5
TABLE_SIZE = 256
TABLE_CENTRE = 128
FIELD_FRACTION = 20
FIELD_BITS = 21


def _phi(z):
    return math.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)


def _cdf(z):
    return 0.5 * math.erfc(-z / math.sqrt(2.0))


# Continuous shape and its range derivatives
# The photon time is rounded to the nearest bin, so the rate in the bin at
# offset x = t - tau is the Gaussian integrated over [x - 1/2, x + 1/2].

def shape(x, sigma=SIGMA):
    return _cdf((x + 0.5) / sigma) - _cdf((x - 0.5) / sigma)


def shape_d1(x, sigma=SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return -(_phi(a) - _phi(b)) / sigma


def shape_d2(x, sigma=SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return (-a * _phi(a) + b * _phi(b)) / (sigma * sigma)


def shape_integral(x, sigma=SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return sigma * ((a * _cdf(a) + _phi(a)) - (b * _cdf(b) + _phi(b)))


# Table entries

def _field(value):
    code = int(math.floor(value * (1 << FIELD_FRACTION) + 0.5))
    limit = 1 << (FIELD_BITS - 3)
    if not -limit < code < limit:
        raise ValueError("pulse-table value %g is not below 0.25" % value)
    return code


def table_fields(sigma=SIGMA):
    entries = []
    for k in range(TABLE_SIZE):
        x = k - TABLE_CENTRE
        entries.append((_field(shape(x, sigma)),
                        _field(shape_d1(x, sigma)),
                        _field(shape_d2(x, sigma))))
    return entries


def pack_entry(h, h1, h2):
    mask = (1 << FIELD_BITS) - 1
    return (h & mask) | ((h1 & mask) << 21) | ((h2 & mask) << 42)


def unpack_entry(word):
    fields = []
    for position in (0, 21, 42):
        value = (word >> position) & ((1 << FIELD_BITS) - 1)
        if value >> (FIELD_BITS - 1):
            value -= 1 << FIELD_BITS
        fields.append(value)
    return tuple(fields)


def table_words(sigma=SIGMA):
    return [pack_entry(*fields) for fields in table_fields(sigma)]
