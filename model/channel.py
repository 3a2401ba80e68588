import dataclasses
import math

import numpy as np

SYMBOL_RATE = 25e9
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0
GUARD = 64


@dataclasses.dataclass
class Channel:
    alpha: float = 0.0          # rotation, degrees
    phi: float = 0.0            # rotation phase, degrees
    dgd: float = 0.0            # ps
    pdl: float = 0.0            # dB
    cd: float = 0.0             # ps/nm
    phase: float = 0.0          # carrier phase, degrees
    snr: float = 20.0           # dB, per sample and polarization
    scale: float = 64.0         # QPSK component after equalization
    rolloff: float = 0.25


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(2, 2, count))
    return (1 - 2 * bits[:, 0, :]) + 1j * (1 - 2 * bits[:, 1, :])


def raised_cosine(frequency, rolloff):
    """Spectrum of the raised-cosine pulse, frequency in units of the symbol rate."""
    f = np.abs(frequency)
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    response = np.where(f <= low, 1.0, 0.0)
    band = (f > low) & (f < high)
    response[band] = 0.5 * (1 + np.cos(math.pi / rolloff * (f[band] - low)))
    return response


def pdl_gamma(pdl_db):
    ratio = 10 ** (pdl_db / 10)
    return (ratio - 1) / (ratio + 1)


def transfer_matrix(channel, frequency):
    """Channel matrix of the constrained CMA paper (section 4, equation 8) at each frequency (Hz)."""
    omega = 2 * math.pi * frequency
    alpha = math.radians(channel.alpha)
    phi = math.radians(channel.phi)
    tau = channel.dgd * 1e-12
    gamma = pdl_gamma(channel.pdl)
    beta2 = WAVELENGTH ** 2 * channel.cd * 1e-12 / 1e-9 / (4 * math.pi * LIGHT_SPEED)
    dispersion = np.exp(1j * beta2 * omega ** 2)
    rotation = np.array([[math.cos(alpha), np.exp(-1j * phi) * math.sin(alpha)],
                         [-np.exp(1j * phi) * math.sin(alpha), math.cos(alpha)]])
    matrix = np.zeros((len(frequency), 2, 2), dtype=complex)
    for row in range(2):
        matrix[:, row, 0] = rotation[row, 0] * np.exp(1j * omega * tau / 2) * math.sqrt(1 + gamma)
        matrix[:, row, 1] = rotation[row, 1] * np.exp(-1j * omega * tau / 2) * math.sqrt(1 - gamma)
    return matrix * dispersion[:, None, None]


def burst(channel, rng, symbols=None, count=256):
    """Received preamble as `count` tuples of eight 8-bit samples, and the sent symbols."""
    if symbols is None:
        symbols = qpsk(rng, count)
    padded = np.concatenate([qpsk(rng, GUARD), symbols, qpsk(rng, GUARD)], axis=1)
    total = padded.shape[1]

    # pulse shaping at two samples per symbol
    upsampled = np.zeros((2, 2 * total), dtype=complex)
    upsampled[:, ::2] = padded
    frequency = np.fft.fftfreq(2 * total, d=0.5)
    spectrum = np.fft.fft(upsampled, axis=1) * 2 * raised_cosine(frequency, channel.rolloff)

    # fibre and carrier phase
    matrix = transfer_matrix(channel, frequency * SYMBOL_RATE)
    received = np.einsum("fij,jf->if", matrix, spectrum)
    signal = np.fft.ifft(received, axis=1) * np.exp(1j * math.radians(channel.phase))
    signal = signal[:, 2 * GUARD:2 * (GUARD + count)] * channel.scale

    # noise against the mean power of both polarizations
    power = np.mean(np.abs(signal) ** 2)
    sigma = math.sqrt(power / 10 ** (channel.snr / 10) / 2)
    signal = signal + sigma * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))

    parts = np.stack([signal[0].real, signal[0].imag, signal[1].real, signal[1].imag])
    samples = np.clip(np.rint(parts), -128, 127).astype(int)
    preamble = []
    for n in range(count):
        first = samples[:, 2 * n]
        second = samples[:, 2 * n + 1]
        preamble.append(tuple(int(v) for v in np.concatenate([first, second])))
    return preamble, symbols


def beat_words(preamble):
    """The 64 capture beats of a preamble as 256-bit integers."""
    words = []
    for beat in range(64):
        value = 0
        for m in range(4):
            symbol = preamble[4 * beat + m]
            lane = 0
            for byte, sample in enumerate(symbol):
                lane |= (sample & 0xFF) << (8 * byte)
            value |= lane << (64 * m)
        words.append(value)
    return words
