import numpy as np

from .solver import ELEMENTS, PAIRS, block_scale


def coherency_float(subband_words):
    """Scaled V of one subband as an (8, 8, 2, 2) complex array, in units of 1."""
    _, coherency = block_scale(subband_words)
    result = np.zeros((ELEMENTS, ELEMENTS, 2, 2), dtype=np.complex128)
    for p in range(ELEMENTS):
        for q in range(ELEMENTS):
            if p != q:
                m = coherency[p][q]
                result[p, q] = [[complex(*m[i][k]) for k in range(2)] for i in range(2)]
    return result / 2.0 ** 15


def matrix_float(m, scale=14):
    return np.array([[complex(*m[i][k]) for k in range(2)] for i in range(2)]) / 2.0 ** scale


def als(coherency, brightness, sweep_limit, tolerance, jones_init=None):
    """Same sweep order, averaging and stop rule as the integer solver."""
    jones = (np.array(jones_init, dtype=np.complex128) if jones_init is not None
             else np.tile(np.eye(2, dtype=np.complex128), (ELEMENTS, 1, 1)))
    sweeps = 0
    for sweep in range(sweep_limit):
        sweeps += 1
        largest = 0.0
        for p in range(ELEMENTS):
            n = np.zeros((2, 2), dtype=np.complex128)
            g = np.zeros((2, 2), dtype=np.complex128)
            for q in range(ELEMENTS):
                if q == p:
                    continue
                z = brightness @ jones[q].conj().T
                n += coherency[p, q] @ z.conj().T
                g += z @ z.conj().T
            candidate = n @ np.linalg.inv(g)
            new = candidate if sweep % 2 == 0 else 0.5 * (jones[p] + candidate)
            old = jones[p]
            largest = max(largest, np.max(np.abs(np.concatenate([(new - old).real.ravel(),
                                                                  (new - old).imag.ravel()]))))
            jones[p] = new
        if largest < tolerance:
            break
    return jones, sweeps


def weights(jones):
    return np.linalg.inv(jones)


def calibration_error(weights_, coherency, brightness):
    """RMS of W_p V_pq W_q^H - B over the cross pairs, relative to |B|."""
    residual = []
    for p, q in PAIRS:
        corrected = weights_[p] @ coherency[p, q] @ weights_[q].conj().T
        residual.append(corrected - brightness)
    residual = np.array(residual)
    return float(np.sqrt(np.mean(np.abs(residual) ** 2)) / np.sqrt(np.mean(np.abs(brightness) ** 2)))


def common_factor_error(jones, jones_true):
    """Relative error of J_p = J_true,p A for the best common 2x2 A."""
    jones = np.asarray(jones)
    jones_true = np.asarray(jones_true)
    stacked_true = jones_true.reshape(-1, 2)
    stacked = jones.reshape(-1, 2)
    factor, *_ = np.linalg.lstsq(stacked_true, stacked, rcond=None)
    residual = stacked - stacked_true @ factor
    return float(np.linalg.norm(residual) / np.linalg.norm(stacked))
