# PAM4 upstream channel

import math
import random

ADC_MIDDLE = 32
ADC_MAX = 63


class Channel:
    """One ONU's path to the ADC, in ADC codes."""

    def __init__(self, spacing=6.0, offset=0.0, precursor=0.1, postcursors=(0.2, 0.05),
                 distortion=0.01, noise=1.0, levels=None):
        if levels is None:
            levels = (-3 * spacing, -spacing, spacing, 3 * spacing)
        self.levels = tuple(levels)
        self.offset = offset
        self.precursor = precursor
        self.postcursors = tuple(postcursors)
        self.distortion = distortion
        self.noise = noise


class Receiver:
    """Sum of every burst's signal at the ADC, with idle noise between bursts."""

    def __init__(self, seed, idle_noise=0.8):
        self.random = random.Random(seed)
        self.idle_noise = idle_noise
        self.signal = []
        self.noise = []

    def extend(self, samples):
        while len(self.signal) < samples:
            self.signal.append(0.0)
            self.noise.append(self.idle_noise)

    def symbols(self, count, pattern=None):
        if pattern == "one level":
            return [3] * count
        return [self.random.randrange(4) for _ in range(count)]

    def add_burst(self, channel, first_sample, symbols):
        end = first_sample + len(symbols)
        self.extend(end + 1 + len(channel.postcursors))
        levels = [channel.levels[s] for s in symbols]

        # Apply the linear response
        for i, level in enumerate(levels):
            position = first_sample + i
            if position > 0:
                self.signal[position - 1] += channel.precursor * level
            self.signal[position] += level
            for k, tap in enumerate(channel.postcursors, start=1):
                self.signal[position + k] += tap * level

        # Add the offset, second-order term and noise level
        for i, level in enumerate(levels):
            position = first_sample + i
            earlier = levels[i - 1] if i > 0 else 0.0
            self.signal[position] += channel.offset + channel.distortion * level * earlier
            self.noise[position] = channel.noise

    def codes(self, first_sample, count):
        self.extend(first_sample + count)
        result = []
        for position in range(first_sample, first_sample + count):
            value = ADC_MIDDLE + self.signal[position] + self.random.gauss(0.0, self.noise[position])
            result.append(min(ADC_MAX, max(0, math.floor(value + 0.5))))
        return result
