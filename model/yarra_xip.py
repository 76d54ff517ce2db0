"""Reference model of the Yarra-XIP read function (AES-128, XTS-AES-128, AXI4 read bursts)."""

from dataclasses import dataclass

LINE_BYTES = 32
LINE_MASK = (1 << 19) - 1
ADDRESS_MASK = (1 << 24) - 1

FIXED = 0
INCR = 1
WRAP = 2

OKAY = 0
SLVERR = 2


class IllegalRequest(ValueError):
    pass


# GF(2^8) arithmetic, FIPS 197, Section 4.2

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def gf_inverse(value):
    # b^254 is the multiplicative inverse, and maps 0 to 0 as Section 5.1.1 requires
    result = 1
    for _ in range(254):
        result = gf_multiply(result, value)
    return result


# S-box, FIPS 197, Section 5.1.1

def build_sbox():
    table = []
    for value in range(256):
        inverse = gf_inverse(value)
        out = 0
        for i in range(8):
            bit = (inverse >> i) & 1
            bit ^= (inverse >> ((i + 4) % 8)) & 1
            bit ^= (inverse >> ((i + 5) % 8)) & 1
            bit ^= (inverse >> ((i + 6) % 8)) & 1
            bit ^= (inverse >> ((i + 7) % 8)) & 1
            bit ^= (0x63 >> i) & 1
            out |= bit << i
        table.append(out)
    return table


SBOX = build_sbox()
INV_SBOX = [0] * 256
for _index, _value in enumerate(SBOX):
    INV_SBOX[_value] = _index


# Key expansion, FIPS 197, Section 5.2

def expand_key(key):
    key = bytes(key)
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")

    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = xtime(rcon)
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])

    round_keys = []
    for r in range(11):
        round_keys.append(bytes(sum(words[4 * r:4 * r + 4], [])))
    return round_keys


# Round steps on a 16-byte state, byte r + 4c holding s[r][c]

def add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def sub_bytes(state):
    return [SBOX[b] for b in state]


def inv_sub_bytes(state):
    return [INV_SBOX[b] for b in state]


def shift_rows(state):
    return [state[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4)]


def inv_shift_rows(state):
    return [state[r + 4 * ((c - r) % 4)] for c in range(4) for r in range(4)]


def mix_column(column, matrix):
    out = []
    for r in range(4):
        value = 0
        for i in range(4):
            value ^= gf_multiply(matrix[(i - r) % 4], column[i])
        out.append(value)
    return out


def mix_columns(state, matrix=(2, 3, 1, 1)):
    out = []
    for c in range(4):
        out += mix_column(state[4 * c:4 * c + 4], matrix)
    return out


def inv_mix_columns(state):
    return mix_columns(state, (0x0E, 0x0B, 0x0D, 0x09))


# Cipher and inverse cipher, FIPS 197, Sections 5.1 and 5.3

def aes_encrypt(key, block):
    round_keys = expand_key(key)
    state = add_round_key(list(block), round_keys[0])
    for r in range(1, 10):
        state = sub_bytes(state)
        state = shift_rows(state)
        state = mix_columns(state)
        state = add_round_key(state, round_keys[r])
    state = sub_bytes(state)
    state = shift_rows(state)
    state = add_round_key(state, round_keys[10])
    return bytes(state)


def aes_decrypt(key, block):
    round_keys = expand_key(key)
    state = add_round_key(list(block), round_keys[10])
    for r in range(9, 0, -1):
        state = inv_shift_rows(state)
        state = inv_sub_bytes(state)
        state = add_round_key(state, round_keys[r])
        state = inv_mix_columns(state)
    state = inv_shift_rows(state)
    state = inv_sub_bytes(state)
    state = add_round_key(state, round_keys[0])
    return bytes(state)


# XTS-AES-128, IEEE 1619

def multiply_alpha(tweak):
    # Byte-wise doubling of IEEE 1619, Section 5.2: byte 0 is the least significant
    out = bytearray(16)
    out[0] = ((tweak[0] << 1) & 0xFF) ^ (0x87 if tweak[15] & 0x80 else 0)
    for k in range(1, 16):
        out[k] = ((tweak[k] << 1) & 0xFF) | (tweak[k - 1] >> 7)
    return bytes(out)


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def block_tweaks(key2, tweak_value, count):
    tweak = aes_encrypt(key2, tweak_value.to_bytes(16, "little"))
    tweaks = []
    for _ in range(count):
        tweaks.append(tweak)
        tweak = multiply_alpha(tweak)
    return tweaks


def xts_encrypt(key1, key2, tweak_value, plaintext):
    if len(plaintext) == 0 or len(plaintext) % 16:
        raise ValueError("data unit must be a whole number of 16-byte blocks")
    blocks = [plaintext[i:i + 16] for i in range(0, len(plaintext), 16)]
    out = b""
    for block, tweak in zip(blocks, block_tweaks(key2, tweak_value, len(blocks))):
        out += xor_bytes(aes_encrypt(key1, xor_bytes(block, tweak)), tweak)
    return out


def xts_decrypt(key1, key2, tweak_value, ciphertext):
    if len(ciphertext) == 0 or len(ciphertext) % 16:
        raise ValueError("data unit must be a whole number of 16-byte blocks")
    blocks = [ciphertext[i:i + 16] for i in range(0, len(ciphertext), 16)]
    out = b""
    for block, tweak in zip(blocks, block_tweaks(key2, tweak_value, len(blocks))):
        out += xor_bytes(aes_decrypt(key1, xor_bytes(block, tweak)), tweak)
    return out


# Keys and lines

def key_from_words(words):
    words = list(words)
    if len(words) != 4:
        raise ValueError("a key is four 32-bit APB words")
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words)


def key_to_words(key):
    key = bytes(key)
    return [int.from_bytes(key[4 * k:4 * k + 4], "little") for k in range(4)]


def as_key(key):
    # Accept the 16 key bytes or the four APB words of a KEYn register
    if isinstance(key, (bytes, bytearray)):
        if len(key) != 16:
            raise ValueError("AES-128 key must be 16 bytes")
        return bytes(key)
    return key_from_words(key)


def line_tweaks(key2, line):
    return block_tweaks(as_key(key2), line & LINE_MASK, 2)


def encrypt_line(key1, key2, line, plaintext32):
    if len(plaintext32) != LINE_BYTES:
        raise ValueError("a line is 32 bytes")
    if not 0 <= line <= LINE_MASK:
        raise ValueError("line number is ARADDR[23:5]")
    return xts_encrypt(as_key(key1), as_key(key2), line, bytes(plaintext32))


def decrypt_line(key1, key2, line, ciphertext32):
    if len(ciphertext32) != LINE_BYTES:
        raise ValueError("a line is 32 bytes")
    if not 0 <= line <= LINE_MASK:
        raise ValueError("line number is ARADDR[23:5]")
    return xts_decrypt(as_key(key1), as_key(key2), line, bytes(ciphertext32))


def line_words(line_bytes):
    return [int.from_bytes(line_bytes[8 * w:8 * w + 8], "little") for w in range(4)]


# AXI4 read bursts

@dataclass(frozen=True)
class RBeat:
    rid: int
    rdata: int
    rresp: int
    rlast: bool


def check_fields(arid, araddr, arlen, arsize, arburst):
    if not 0 <= arid <= 255:
        raise IllegalRequest("ARID is 8 bits")
    if not 0 <= araddr <= ADDRESS_MASK:
        raise IllegalRequest("ARADDR is 24 bits")
    if not 0 <= arlen <= 255:
        raise IllegalRequest("ARLEN is 8 bits")
    if not 0 <= arsize <= 7:
        raise IllegalRequest("ARSIZE is 3 bits")
    if not 0 <= arburst <= 3:
        raise IllegalRequest("ARBURST is 2 bits")


def unsupported(arlen, arsize, arburst):
    return arsize > 3 or arburst == 3 or (arburst == WRAP and arlen + 1 not in (2, 4, 8, 16))


def beat_addresses(araddr, arlen, arsize, arburst, strict=True):
    """Beat addresses of a burst by the AXI4 rules.

    With strict=False, a 4 KB crossing, an unaligned WRAP start and a long
    FIXED burst are handled as the block handles them instead of raising.
    """
    check_fields(0, araddr, arlen, arsize, arburst)
    if arsize > 3:
        raise IllegalRequest("ARSIZE above 3 is wider than the 64-bit data bus")

    size_bytes = 1 << arsize
    length = arlen + 1
    aligned = araddr & ~(size_bytes - 1)

    if arburst == FIXED:
        if strict and length > 16:
            raise IllegalRequest("FIXED bursts are 1 to 16 beats")
        return [araddr] * length

    if arburst == INCR:
        last_byte = aligned + length * size_bytes - 1
        if strict and (araddr >> 12) != (last_byte >> 12):
            raise IllegalRequest("INCR burst crosses a 4 KB boundary")
        addresses = [araddr] + [aligned + n * size_bytes for n in range(1, length)]
        return [address & ADDRESS_MASK for address in addresses]

    if arburst == WRAP:
        if length not in (2, 4, 8, 16):
            raise IllegalRequest("WRAP bursts are 2, 4, 8 or 16 beats")
        if strict and araddr != aligned:
            raise IllegalRequest("WRAP start address must be aligned to the beat size")
        window = length * size_bytes
        boundary = aligned & ~(window - 1)
        addresses = []
        address = aligned
        for _ in range(length):
            addresses.append(address)
            address += size_bytes
            if address == boundary + window:
                address = boundary
        return addresses

    raise IllegalRequest("ARBURST 3 is reserved")


def read_burst(flash, key1, key2, arid, araddr, arlen, arsize, arburst,
               errors=None, disabled=False, strict=True):
    """Return the R beats of one AR request.

    flash maps a line number to its 32 ciphertext bytes. errors maps a line
    number to the error flags of its four flash beats (bit i for beat i).
    key1 and key2 are the four APB words of KEY1 and KEY2, or the key bytes.
    strict=True raises IllegalRequest on a request that AXI4 forbids or the
    block does not support. strict=False answers it as the block does: an
    unsupported request (ARSIZE above 3, ARBURST 3, a WRAP length other than
    2, 4, 8 or 16) gets ARLEN+1 SLVERR beats, and the rest are served.
    """
    check_fields(arid, araddr, arlen, arsize, arburst)
    refused = not strict and unsupported(arlen, arsize, arburst)
    if not refused:
        addresses = beat_addresses(araddr, arlen, arsize, arburst, strict)
    if disabled or refused:
        return [RBeat(arid, 0, SLVERR, n == arlen) for n in range(arlen + 1)]
    errors = errors or {}

    beats = []
    plaintext = {}
    for n, address in enumerate(addresses):
        last = n == arlen
        line = address >> 5
        word = (address >> 3) & 3
        block = word >> 1
        flash_beats = (errors.get(line, 0) >> (2 * block)) & 3
        if flash_beats:
            beats.append(RBeat(arid, 0, SLVERR, last))
            continue

        if line not in plaintext:
            if line not in flash:
                raise KeyError(f"flash image has no line 0x{line:05x}")
            plaintext[line] = line_words(decrypt_line(key1, key2, line, flash[line]))
        beats.append(RBeat(arid, plaintext[line][word], OKAY, last))
    return beats
