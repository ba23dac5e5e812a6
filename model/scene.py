import cmath
import math
import random
from dataclasses import dataclass, field

from kowari_model import LEADING_SAMPLES, PROLOGUE_PAIRS, PROLOGUE_REFERENCES, pack_pair, preamble_symbols

SAMPLE_UNITY = 64
PULSE_HALF_SPAN = 4  # half-symbol samples either side of the peak
UNSHAPED = {0: 1.0}  # each symbol on its own even sample only


def point(code):
    return cmath.exp(1j * math.pi * code / 4)


def raised_cosine(rolloff):
    pulse = {}
    for offset in range(-PULSE_HALF_SPAN, PULSE_HALF_SPAN + 1):
        t = offset / 2
        sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
        denominator = 1 - (2 * rolloff * t) ** 2
        if abs(denominator) < 1e-9:
            shape = math.pi / 4
        else:
            shape = math.cos(math.pi * rolloff * t) / denominator
        pulse[offset] = sinc * shape
    return pulse


def convolve(first, second):
    result = {}
    for a, u in first.items():
        for b, v in second.items():
            result[a + b] = result.get(a + b, 0) + u * v
    return result


@dataclass
class Path:
    """A link at two samples per symbol: echoes map a half-symbol offset to a gain relative to the main path."""
    gain: float
    phase: float
    echoes: dict = field(default_factory=lambda: {0: 1.0})
    delay: int = 0  # whole symbols

    def response(self, pulse, phase_offset=0.0):
        scale = self.gain * cmath.exp(1j * (self.phase + phase_offset))
        shaped = convolve(pulse, self.echoes)
        return {offset + 2 * self.delay: scale * value for offset, value in shaped.items()}


def echo(magnitude, degrees):
    return magnitude * cmath.exp(1j * math.radians(degrees))


@dataclass
class SceneBurst:
    symbols: list      # transmitted codes, preamble included
    pairs: list
    references: list
    clipped: int


class Scene:
    """The inbound burst and the hub's own outbound carrier as they reach the block's input."""

    def __init__(self, seed, interference, noise, rolloff=0.35):
        self.random = random.Random(seed)
        self.interference = interference
        self.noise = noise
        self.pulse = raised_cosine(rolloff)

    def data_symbol(self, mod_8psk):
        return self.random.randrange(8) if mod_8psk else self.random.choice((1, 3, 5, 7))

    def burst(self, config, path, phase_jitter=0.0, noise=None, interference=None, shaped=True):
        noise = self.noise if noise is None else noise
        interference = interference or self.interference
        pulse = self.pulse if shaped else UNSHAPED
        length = config.length
        preamble = preamble_symbols(config.preamble_seed, min(config.preamble_length, length), config.mod_8psk)
        symbols = preamble + [self.data_symbol(config.mod_8psk) for _ in range(length - len(preamble))]

        # the phase jitter is the remote's own and never turns the outbound path
        phase_offset = self.random.uniform(-phase_jitter, phase_jitter)
        inbound = path.response(pulse, phase_offset)
        outbound = interference.response(pulse)

        first_sample = -LEADING_SAMPLES
        last_sample = 2 * (length + PROLOGUE_PAIRS // 2) - 1
        first_reference = min(-PROLOGUE_REFERENCES, (first_sample - max(outbound)) // 2)
        last_reference = max(length - 1, (last_sample - min(outbound)) // 2 + 1)
        stream = {k: self.random.randrange(8) for k in range(first_reference, last_reference + 1)}

        samples = []
        clipped = 0
        for m in range(first_sample, last_sample + 1):
            value = complex(self.random.gauss(0, noise), self.random.gauss(0, noise))
            for offset, gain in inbound.items():
                if (m - offset) % 2 == 0 and 0 <= (m - offset) // 2 < length:
                    value += gain * point(symbols[(m - offset) // 2])
            for offset, gain in outbound.items():
                if (m - offset) % 2 == 0:
                    value += gain * point(stream[(m - offset) // 2])
            sample, clips = quantize(value)
            samples.append(sample)
            clipped += clips

        pairs = [pack_pair(samples[i], samples[i + 1]) for i in range(0, len(samples), 2)]
        references = [stream[k] for k in range(-PROLOGUE_REFERENCES, length)]
        return SceneBurst(symbols, pairs, references, clipped)


def quantize(value):
    components = []
    clips = 0
    for part in (value.real, value.imag):
        level = math.floor(part * SAMPLE_UNITY + 0.5)
        if not -128 <= level <= 127:
            clips += 1
            level = max(-128, min(127, level))
        components.append(level)
    return tuple(components), clips
