# ==============================================================================
# likelihood.py  Double-precision log-likelihood and its maximum
# ==============================================================================

import math

import numpy as np

import pulse

_erfc = np.frompyfunc(math.erfc, 1, 1)
SQRT2 = math.sqrt(2.0)


def _phi(z):
    return np.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)


def _cdf(z):
    return 0.5 * _erfc(-z / SQRT2).astype(float)


def shape(x, sigma=pulse.SIGMA):
    return _cdf((x + 0.5) / sigma) - _cdf((x - 0.5) / sigma)


def shape_d1(x, sigma=pulse.SIGMA):
    return -(_phi((x + 0.5) / sigma) - _phi((x - 0.5) / sigma)) / sigma


def shape_d2(x, sigma=pulse.SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return (-a * _phi(a) + b * _phi(b)) / (sigma * sigma)


def shape_d3(x, sigma=pulse.SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return -((a * a - 1.0) * _phi(a) - (b * b - 1.0) * _phi(b)) / sigma ** 3


def shape_integral(x, sigma=pulse.SIGMA):
    a = (x + 0.5) / sigma
    b = (x - 0.5) / sigma
    return sigma * ((a * _cdf(a) + _phi(a)) - (b * _cdf(b) + _phi(b)))


# ------------------------------------------------------------------------------
# Pixel parameters in double precision
# ------------------------------------------------------------------------------

def parameters(header):
    """rho and s from the header, with the same signal floor as the lane."""
    window = 2 if header.peak in (0, 63) else 3
    s_big = max(256 * (header.n_peak + header.n_left + header.n_right) - window * header.bg_q, 256)
    rho = header.bg_q / (64.0 * s_big)
    s = s_big / (256.0 * max(header.shots, 1))
    return rho, s


class Likelihood:
    """l(tau) = sum log(h(t - tau) + rho) + s sum integral_t^(t+D) h(x - tau) dx"""

    def __init__(self, photons, rho, s, dead_time):
        self.times = np.asarray(photons, dtype=float)
        self.rho = rho
        self.s = s
        self.dead_time = dead_time

    def _near(self, tau):
        keep = (self.times > tau - 160.0 - self.dead_time) & (self.times < tau + 160.0)
        return self.times[keep]

    def value(self, taus):
        taus = np.atleast_1d(np.asarray(taus, dtype=float))
        times = self._near(0.5 * (taus.min() + taus.max()))
        x = times[None, :] - taus[:, None]
        rate = np.log(shape(x) + self.rho).sum(axis=1)
        hidden = (shape_integral(x + self.dead_time) - shape_integral(x)).sum(axis=1)
        return rate + self.s * hidden

    def derivatives(self, tau):
        x = self._near(tau) - tau
        q = shape(x) + self.rho
        g = shape_d1(x) / q
        gradient = g.sum() + self.s * (shape(x) - shape(x + self.dead_time)).sum()
        curvature = (shape_d2(x) / q - g * g).sum() + self.s * (shape_d1(x) - shape_d1(x + self.dead_time)).sum()
        return gradient, curvature

    def maximum(self, centre, half_width=128.0, step=0.25):
        """Highest maximum of l within centre +- half_width, refined to 1e-9 bin."""
        grid = np.arange(centre - half_width, centre + half_width + step, step)
        values = self.value(grid)
        best = grid[int(np.argmax(values))]
        low, high = best - step, best + step
        tau = best
        for _ in range(100):
            gradient, curvature = self.derivatives(tau)
            if gradient > 0:
                low = tau
            else:
                high = tau
            candidate = tau - gradient / curvature if curvature < 0 else 0.5 * (low + high)
            if not low < candidate < high:
                candidate = 0.5 * (low + high)
            if abs(candidate - tau) < 1e-9:
                return candidate
            tau = candidate
        return tau

    def newton_passes(self, tau0, step_limit, passes=3):
        """The lane's three passes without rounding: same start, clamp and curvature rule."""
        tau = tau0
        for _ in range(passes):
            gradient, curvature = self.derivatives(tau)
            if curvature >= 0:
                step = math.copysign(step_limit, gradient) if gradient != 0 else 0.0
            else:
                step = max(-step_limit, min(step_limit, -gradient / curvature))
            tau = min(max(tau + step, 0.0), 4096.0 - 1.0 / 256)
        return tau
