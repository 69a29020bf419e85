import itertools

import pytest

from nsrm_model import POSITIONS, NsrmModel, decode, encode

# h(j) typed in from the codeword definition, 3 to 33 without 4, 8, 16 and 32
EXPECTED_POSITIONS = [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20,
                      21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 33]

SAMPLES = [0, 1, 1 << 26, 0x7FFFFFF, 0x5A5A5A5, 0x4000123, 0x2ABCDEF]


def test_positions():
    assert list(POSITIONS) == EXPECTED_POSITIONS


@pytest.mark.parametrize("data, codeword", [
    (0, 0),
    # d[0] sits at position 3, so c[0], c[1] and the parity bit are set
    (1, 1 | 0b000011 << 27 | 1 << 33),
    # d[26] sits at position 33, so c[0] and c[5]
    (1 << 26, 1 << 26 | 0b100001 << 27 | 1 << 33),
    # 16 positions are odd, 15 have each of bits 1 to 4, one has bit 5, 32 ones in all
    (0x7FFFFFF, 0x7FFFFFF | 0b111110 << 27),
])
def test_encode_by_hand(data, codeword):
    assert encode(data) == codeword
    assert decode(codeword) == (data, False, False)


@pytest.mark.parametrize("data", SAMPLES)
def test_single_error_every_bit(data):
    codeword = encode(data)
    for bit in range(34):
        assert decode(codeword ^ 1 << bit) == (data, True, False), f"bit {bit}"


@pytest.mark.parametrize("data", SAMPLES)
def test_double_error_every_pair(data):
    codeword = encode(data)
    for low, high in itertools.combinations(range(34), 2):
        _, corrected, uncorrectable = decode(codeword ^ 1 << low ^ 1 << high)
        assert uncorrectable and not corrected, f"bits {low} and {high}"


def test_odd_syndrome_naming_no_bit():
    # c[5] and d[0], d[1] flipped: syndrome 32 ^ 3 ^ 5 = 38 with odd parity
    codeword = encode(0x123) ^ 1 << 32 ^ 1 << 0 ^ 1 << 1
    assert decode(codeword) == (0x123 ^ 0b11, False, True)


def test_model_methods():
    model = NsrmModel()
    assert model.encode(1) == encode(1)
    assert model.decode(encode(0x4000001) ^ 1 << 33) == (0x4000001, True, False)


def test_zero_codeword_is_unmapped():
    data, corrected, uncorrectable = decode(0)
    assert (data >> 26) & 1 == 0
    assert not corrected and not uncorrectable
