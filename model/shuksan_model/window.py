import numpy as np

from .fft import POINTS, digit_reverse

# address bit that moves a digit-reversed response by half a period
HALF_PERIOD_BIT = 1 << 1


def kept(delay, pre, post):
    delay = np.asarray(delay)
    return (delay < post) | (delay >= POINTS - pre)


def window_read(response, port, pre, post):
    """What the forward transform's first stage reads for one port.

    response is the comb's impulse response as the inverse transform left
    it, in digit-reversed order.
    """
    address = np.arange(POINTS)
    source = address ^ HALF_PERIOD_BIT if port & 1 else address
    keep = kept(digit_reverse(address), pre, post)
    return np.where(keep[:, None], np.asarray(response)[source], 0)


def natural_order(response):
    """The impulse response by delay index, as the cir_ taps carry it."""
    natural = np.zeros_like(response)
    natural[digit_reverse(np.arange(POINTS))] = response
    return natural
