# ------------------------------------------------------------------
# transmit.py  coded store image and burst bit sequences
# ------------------------------------------------------------------

from .coding import burst_coded_bits, coded_length, encode

PILOT = 0xE4B1D287A
PILOT_BITS = 36
CODED_BASE = 256


def pilot_bits():
    """x_0 .. x_35, taken from bit 35 of PILOT down to bit 0."""
    return [(PILOT >> (PILOT_BITS - 1 - n)) & 1 for n in range(PILOT_BITS)]


def coded_store(data):
    """Store bytes of the coded area, {address: byte}, as the encoder writes them."""
    coded = encode(data)
    image = {}
    for index, bit in enumerate(coded):
        address = CODED_BASE + index // 8
        image[address] = image.get(address, 0) | (bit << (index % 8))
    return image


def burst_bits(data, k):
    """The 80 bits x_0 .. x_79 of burst k of a telegram (bytes)."""
    return pilot_bits() + burst_coded_bits(encode(data), k)


def coded_store_length(length):
    """Bytes of the coded area for a telegram of `length` bytes."""
    return (coded_length(length) + 7) // 8
